EQUIV_BLOCK ?= pdec_engine
EQUIV_NETLIST ?= build/$(EQUIV_BLOCK)/3_gplace.v

.PHONY: check-equiv

check-equiv: $(EQUIV_NETLIST)
	tools/equiv.sh $(EQUIV_BLOCK) $(EQUIV_NETLIST)

build/%/3_gplace.v: build/%/3_gplace.odb
	@test -e $@
