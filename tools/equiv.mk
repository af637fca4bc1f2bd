EQUIV_BLOCK ?= pdec_engine
# the engine's final netlist, spare cells and all
EQUIV_NETLIST ?= build/$(EQUIV_BLOCK)/6_final.v

.PHONY: check-equiv

check-equiv: $(EQUIV_NETLIST)
	tools/equiv.sh $(EQUIV_BLOCK) $(EQUIV_NETLIST)

build/%/3_gplace.v: build/%/3_gplace.odb
	@test -e $@
