EQUIV_BLOCK ?= pdec_engine
# the final netlist, which in release 1.1 is the ECO of release 1.0's routed engine
EQUIV_NETLIST ?= build/$(EQUIV_BLOCK)/6_final.v

.PHONY: check-equiv

check-equiv: $(EQUIV_NETLIST)
	tools/equiv.sh $(EQUIV_BLOCK) $(EQUIV_NETLIST)

build/%/3_gplace.v: build/%/3_gplace.odb
	@test -e $@
