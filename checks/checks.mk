include tools/checks.mk

CHECKS_DIR := build/checks
CHECK_THREADS ?= 4
CHECKS := slvt_share engine_utilization top_channels ingress_latency decision_loop xcheck scan_shift flat_timing spare_cells spare_fixes

# databases and netlists; the SLVT share takes each level's final netlist once it exists
SLVT_ENGINE ?= $(firstword $(wildcard build/pdec_engine/6_final.v) build/pdec_engine/1_synth.v)
SLVT_TOP ?= $(firstword $(wildcard build/pdec_top/6_final.v) build/pdec_top/1_synth.v)
ENGINE_GPLACE ?= build/pdec_engine/3_gplace.odb
TOP_GPLACE ?= build/pdec_top/3_gplace.odb
ENGINE_PLACED ?= build/pdec_engine/4_place.odb
TOP_PLACED ?= build/pdec_top/4_place.odb
ENGINE_FINAL ?= build/pdec_engine/6_final.odb
TOP_FINAL ?= build/pdec_top/6_final.odb
TOP_FINAL_SPEF ?= build/pdec_top/6_final.spef
ENGINE_SYNTH ?= build/pdec_engine/1_synth.v
TOP_SYNTH ?= build/pdec_top/1_synth.v
ENGINE_SCAN_CHAINS ?= build/pdec_engine/scan_chains.tsv
TOP_SCAN_CHAINS ?= build/pdec_top/scan_chains.tsv
FLAT_TOP_NETLIST ?= build/pdec_top/6_final.v
FLAT_ENGINE_NETLIST ?= build/pdec_engine/6_final.v
FLAT_TOP_SPEF ?= build/pdec_top/6_final.spef
FLAT_ENGINE_SPEF ?= build/pdec_engine/6_final.spef
FLAT_TOP_SPEF_SS ?= $(FLAT_TOP_SPEF)
FLAT_TOP_SPEF_FF ?= $(FLAT_TOP_SPEF)
FLAT_ENGINE_SPEF_SS ?= $(FLAT_ENGINE_SPEF)
FLAT_ENGINE_SPEF_FF ?= $(FLAT_ENGINE_SPEF)

ENGINE_ORDER := u_engine_0,u_engine_3,u_engine_1,u_engine_4,u_engine_2,u_engine_5
TOP_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/pdec_top.json'))['files']))")
MACRO_MODELS = $(sort $(wildcard tb/macros/*.sv))
# netlists take the kit's logic cells from its Liberty; tb/macros holds models of the two that the RTL
# instantiates in the reset bypass
KIT_CELL_MODELS := tb/macros/ao22_cell.sv tb/macros/inv_cell.sv
NETLIST_MACRO_MODELS = $(filter-out $(KIT_CELL_MODELS),$(MACRO_MODELS))
KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM

.PHONY: checks checks-bad $(CHECKS)

# every check runs, then the summary line decides
checks:
	@mkdir -p $(CHECKS_DIR)
	@failed=0; \
	for check in $(CHECKS); do \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory -f checks/checks.mk $$check || failed=$$((failed + 1)); \
	  echo "checks: $$check took $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "checks: $$(( $(words $(CHECKS)) - failed )) passed, $$failed failed"; \
	test $$failed -eq 0

# share of SLVT cells at each level
slvt_share:
	@python3 checks/slvt_share.py pdec_engine=$(SLVT_ENGINE) pdec_top=$(SLVT_TOP)

FLOORPLAN_DIR := $(CHECKS_DIR)/floorplan

# utilization of the placed engine, as the floorplan check measures it
engine_utilization:
	@mkdir -p $(FLOORPLAN_DIR)
	@CHECK_BLOCK=pdec_engine CHECK_DB=$(ENGINE_PLACED) THREADS=$(CHECK_THREADS) \
	  $(CHECK_PNR) flow/check_floorplan.tcl > $(FLOORPLAN_DIR)/pdec_engine.log 2>&1 || true
	@python3 checks/utilization.py $(FLOORPLAN_DIR)/pdec_engine.log

# channels of the top: the floorplan check judges those inside a row, the script the gap between the rows
top_channels:
	@mkdir -p $(FLOORPLAN_DIR)
	@CHECK_BLOCK=pdec_top CHECK_DB=$(TOP_PLACED) THREADS=$(CHECK_THREADS) \
	  $(CHECK_PNR) flow/check_floorplan.tcl > $(FLOORPLAN_DIR)/pdec_top.log 2>&1 || true
	@CHANNEL_DB=$(TOP_PLACED) CHANNEL_FLOORPLAN_LOG=$(FLOORPLAN_DIR)/pdec_top.log \
	  $(CHECK_PNR) checks/top_channels.tcl > $(FLOORPLAN_DIR)/channels.log 2>&1; status=$$?; \
	  grep "^CHECK top_channels " $(FLOORPLAN_DIR)/channels.log || \
	    echo "CHECK top_channels FAIL cannot run: see $(FLOORPLAN_DIR)/channels.log"; \
	  test $$status -eq 0

# registers on the beat's data path from the top's ingress pins to the channel-buffer write, over the RTL
# of both levels as elaborated, with every register kept
INGRESS_DIR := $(CHECKS_DIR)/ingress
ENGINE_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/pdec_engine.json'))['files']))")
INGRESS_TOP_RTL ?= $(TOP_RTL)
INGRESS_ENGINE_RTL ?= $(ENGINE_RTL)
INGRESS_CELLS = $(foreach group,INVBUF AO SEQ,$(lastword $(sort $(wildcard $(KIT_LIB)/asap7sc7p5t_$(group)_RVT_SS_nldm_2*.lib*)))) \
  $(sort $(wildcard $(KIT_LIB)/fake*.lib))
ingress_elaborate = TMPDIR=/tmp yosys -q -l $(INGRESS_DIR)/$(1).log -p "read_liberty -lib $(INGRESS_CELLS); \
  read_slang -j $(CHECK_THREADS) --ignore-assertions --top $(1) $(3) $(2); hierarchy -top $(1); \
  write_json $(INGRESS_DIR)/$(1).json"

ingress_latency:
	@mkdir -p $(INGRESS_DIR)
	@rm -f $(INGRESS_DIR)/*.json
	@$(call ingress_elaborate,pdec_engine,$(INGRESS_ENGINE_RTL)) > /dev/null 2>&1 || true
	@$(call ingress_elaborate,pdec_top,$(INGRESS_TOP_RTL),--blackboxed-module pdec_engine) > /dev/null 2>&1 || true
	@python3 checks/ingress_latency.py --top $(INGRESS_DIR)/pdec_top.json --engine $(INGRESS_DIR)/pdec_engine.json

# loop assertions in every bench run, a copy with a six-cycle loop that must trip them, and the
# registers on the loop in the engine's netlist
LOOP_DIR := $(CHECKS_DIR)/loop
LOOP_CASES = $(shell sed -n 's/^BENCH_CASES = //p' tb/bench.mk)
LOOP_RTL = rtl/pdec_pkg.sv $(filter-out rtl/pdec_pkg.sv rtl/ctx_ctrl.sv,$(sort $(wildcard rtl/*.sv))) $(LOOP_DIR)/mutant/rtl/ctx_ctrl.sv
LOOP_DESIGN_RTL ?=

decision_loop:
	@rm -rf $(LOOP_DIR)
	@python3 checks/scratch_copy.py rtl/ctx_ctrl.sv $(LOOP_DIR)/mutant/rtl \
	  "next_wait = op_info[c] ? 3'd6 : 3'd3;" "next_wait = op_info[c] ? 3'd5 : 3'd3;"
	@$(MAKE) --no-print-directory -f tb/bench.mk bench BENCH_DIR=$(LOOP_DIR)/design \
	  $(if $(LOOP_DESIGN_RTL),BENCH_RTL="$(LOOP_DESIGN_RTL)") > $(LOOP_DIR)/design.log 2>&1 || true
	@$(MAKE) --no-print-directory -f tb/bench.mk bench-run TEST=smoke BENCH_DIR=$(LOOP_DIR)/mutant \
	  BENCH_RTL="$(LOOP_RTL)" > $(LOOP_DIR)/mutant.log 2>&1 || true
	@python3 checks/decision_loop.py --logs $(LOOP_DIR)/design/logs --cases "$(LOOP_CASES)" \
	  --mutant-log $(LOOP_DIR)/mutant/logs/smoke.log --rtl rtl/ctx_ctrl.sv rtl/pdec_engine.sv --netlist $(ENGINE_SYNTH)

# four-state run of the top's RTL: no unknown control output once reset has acted
XCHECK_DIR := $(CHECKS_DIR)/xcheck
XCHECK_RTL ?= $(TOP_RTL)
XCHECK_SEED ?= 1

xcheck:
	@mkdir -p $(XCHECK_DIR)
	@printf '%s\n' $(XCHECK_RTL) $(MACRO_MODELS) tb/xcheck_tb.sv > $(XCHECK_DIR)/files.f
	@$(call check_sim,$(XCHECK_DIR)/files.f,$(XCHECK_DIR),xcheck_tb,$(XCHECK_SEED),$(CHECK_SIM_NO_ASSERT)) \
	  > $(XCHECK_DIR)/sim.log 2>&1; \
	  python3 checks/sim_verdict.py xcheck $(XCHECK_DIR)/sim.log $$? --marker XCHECK

# scan shift and capture on the routed netlists, with cell models from the kit's Liberty
SCAN_DIR := $(CHECKS_DIR)/scan
SCAN_ENGINE_NETLIST ?= $(SCAN_DIR)/pdec_engine.v
SCAN_TOP_NETLIST ?= $(SCAN_DIR)/pdec_top.v
SCAN_SEED ?= 1
SCAN_WORK ?= $(SCAN_DIR)
SCAN_LEVELS := engine $(if $(wildcard build/pdec_top/6_final.odb),$(if $(wildcard $(TOP_SCAN_CHAINS)),top))
SCAN_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF AO OA SIMPLE SEQ,$(lastword $(sort $(wildcard $(KIT_LIB)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))))

$(SCAN_DIR)/%.v: build/%/6_final.odb checks/write_netlist.tcl
	@mkdir -p $(@D)
	@NETLIST_DB=$< NETLIST_OUT=$@ $(CHECK_PNR) checks/write_netlist.tcl > $(@:.v=.log) 2>&1 || \
	  { echo "scan: no netlist from $<, see $(@:.v=.log)"; rm -f $@; exit 1; }

# the kit's cells, less the clock gate, whose model is in tb/macros
$(SCAN_DIR)/cells.v:
	@mkdir -p $(@D)
	@TMPDIR=/tmp yosys -q -l $(SCAN_DIR)/cells.log \
	  -p "$(foreach lib,$(SCAN_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@"

scan_shift: $(SCAN_DIR)/cells.v
	@rm -rf $(SCAN_WORK)/*.verdict $(SCAN_WORK)/engine $(SCAN_WORK)/top
	@$(MAKE) --no-print-directory -f checks/checks.mk $(SCAN_ENGINE_NETLIST) > /dev/null || true
	@mkdir -p $(SCAN_WORK)/engine
	@python3 checks/scan_probes.py --netlist $(SCAN_ENGINE_NETLIST) --top pdec_engine --chains $(ENGINE_SCAN_CHAINS) \
	  --out $(SCAN_WORK)/engine/scan_device.svh > $(SCAN_WORK)/engine/probes.log 2>&1 && \
	  printf '%s\n' $(SCAN_DIR)/cells.v $(NETLIST_MACRO_MODELS) $(SCAN_ENGINE_NETLIST) tb/scan_tb.sv > $(SCAN_WORK)/engine/files.f && \
	  $(call check_sim,$(SCAN_WORK)/engine/files.f,$(SCAN_WORK)/engine,scan_tb,$(SCAN_SEED)) > $(SCAN_WORK)/engine/sim.log 2>&1; \
	  python3 checks/sim_verdict.py scan_shift $(SCAN_WORK)/engine/sim.log $$? --marker SCAN --verdict $(SCAN_WORK)/engine.verdict || true
	@if [ "$(filter top,$(SCAN_LEVELS))" = top ]; then \
	  $(MAKE) --no-print-directory -f checks/checks.mk $(SCAN_TOP_NETLIST) > /dev/null; \
	  mkdir -p $(SCAN_WORK)/top; \
	  python3 checks/scan_probes.py --netlist $(SCAN_TOP_NETLIST) --netlist $(SCAN_ENGINE_NETLIST) --top pdec_top \
	    --chains $(TOP_SCAN_CHAINS) --block-chains $(ENGINE_SCAN_CHAINS) --blocks $(ENGINE_ORDER) \
	    --out $(SCAN_WORK)/top/scan_device.svh > $(SCAN_WORK)/top/probes.log 2>&1 && \
	  printf '%s\n' $(SCAN_DIR)/cells.v $(NETLIST_MACRO_MODELS) $(SCAN_ENGINE_NETLIST) $(SCAN_TOP_NETLIST) tb/scan_tb.sv > $(SCAN_WORK)/top/files.f && \
	  $(call check_sim,$(SCAN_WORK)/top/files.f,$(SCAN_WORK)/top,scan_tb,$(SCAN_SEED)) > $(SCAN_WORK)/top/sim.log 2>&1; \
	  python3 checks/sim_verdict.py scan_shift $(SCAN_WORK)/top/sim.log $$? --marker SCAN --verdict $(SCAN_WORK)/top.verdict || true; \
	  sed -i 's/^\(PASS\|FAIL\) /\1 top: /' $(SCAN_WORK)/top.verdict; \
	fi
	@sed -i 's/^\(PASS\|FAIL\) /\1 engine: /' $(SCAN_WORK)/engine.verdict 2>/dev/null || true
	@python3 checks/combine.py scan_shift $(SCAN_LEVELS:%=$(SCAN_WORK)/%.verdict)

# flat timing of the final netlists with their parasitics, every mode at SS and FF
FLAT_DIR := $(CHECKS_DIR)/flat
FLAT_MODES := func shift
FLAT_ENGINE_SDC_DIR ?= constraints

flat_timing:
	@mkdir -p $(FLAT_DIR)
	@rm -f $(FLAT_DIR)/*.verdict
	@for mode in $(FLAT_MODES); do \
	  FLAT_MODE=$$mode FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_ENGINE_NETLIST=$(FLAT_ENGINE_NETLIST) FLAT_PARASITICS=spef \
	  FLAT_TOP_SPEF_SS=$(FLAT_TOP_SPEF_SS) FLAT_TOP_SPEF_FF=$(FLAT_TOP_SPEF_FF) \
	  FLAT_ENGINE_SPEF_SS=$(FLAT_ENGINE_SPEF_SS) FLAT_ENGINE_SPEF_FF=$(FLAT_ENGINE_SPEF_FF) \
	  FLAT_ENGINE_SDC=$(FLAT_ENGINE_SDC_DIR)/pdec_engine_$$mode.sdc FLAT_TABLE=$(FLAT_DIR)/$$mode.tsv \
	  FLAT_REPORT=$(FLAT_DIR)/$$mode.txt FLAT_VERDICT=$(FLAT_DIR)/$$mode.verdict THREADS=$(CHECK_THREADS) \
	  $(CHECK_PNR) checks/flat_timing.tcl > $(FLAT_DIR)/$$mode.log 2>&1; \
	done; \
	python3 checks/combine.py flat_timing $(FLAT_MODES:%=$(FLAT_DIR)/%.verdict)

# spare cells of each level's final layout, through the floorplan check, against those that global
# placement put down; every spare line must pass and no other line may fail
SPARE_DIR := $(CHECKS_DIR)/spare
SPARE_LEVELS ?= pdec_engine pdec_top
SPARE_LINES := kit reach ties keep-outs placement
spare_db_pdec_engine = $(ENGINE_FINAL)
spare_db_pdec_top = $(TOP_FINAL)
spare_reference_pdec_engine = $(ENGINE_GPLACE)
spare_reference_pdec_top = $(TOP_GPLACE)

spare_cells:
	@mkdir -p $(SPARE_DIR)
	@rm -f $(SPARE_LEVELS:%=$(SPARE_DIR)/%.log)
	@$(foreach level,$(SPARE_LEVELS),CHECK_BLOCK=$(level) CHECK_DB=$(spare_db_$(level)) \
	  CHECK_REFERENCE=$(spare_reference_$(level)) THREADS=$(CHECK_THREADS) \
	  $(CHECK_PNR) flow/check_floorplan.tcl > $(SPARE_DIR)/$(level).log 2>&1 || true;)
	@status=0; verdict=""; \
	for level in $(SPARE_LEVELS); do \
	  log=$(SPARE_DIR)/$$level.log; \
	  missing=$$(for line in $(SPARE_LINES); do grep -q "^pass spare $$line: " $$log 2>/dev/null || printf ' %s' $$line; done); \
	  failures=$$(grep -c "^FAIL" $$log 2>/dev/null); \
	  if [ -z "$$missing" ] && [ "$${failures:-0}" -eq 0 ] && grep -q "^floorplan check of $$level: passed" $$log; then \
	    cells=$$(sed -n 's/^pass spare kit: \(.* um2\),.*/\1/p' $$log); \
	    farthest=$$(sed -n 's/^pass spare reach: .*the farthest \([0-9.]* um\).*/\1/p' $$log); \
	    verdict="$$verdict; $$level: $$cells, farthest site $$farthest"; \
	  else \
	    status=1; problem="$${failures:-0} failed"; \
	    grep -q "^floorplan check of $$level: " $$log 2>/dev/null || problem="the floorplan check did not finish"; \
	    verdict="$$verdict; $$level: $$problem$${missing:+, no passing spare line for$$missing}"; \
	    verdict="$$verdict$$({ grep "^FAIL spare" $$log; grep "^FAIL" $$log; } 2>/dev/null | sed -n '1s/^FAIL /, such as /p'), see $$log"; \
	  fi; \
	done; \
	echo "CHECK spare_cells $$([ $$status -eq 0 ] && echo PASS || echo FAIL) $${verdict#; }"; \
	test $$status -eq 0

# what a fix finds among the spare cells of each level's final layout: the second-nearest cluster of
# every site, and at the top the spare registers within reach of each spine slice register and their
# clock arrival at SS and at FF, each corner in a session of its own
FIX_DIR := $(CHECKS_DIR)/spare_fixes
FIX_LEVELS ?= pdec_engine pdec_top
FIX_CORNERS := SS FF
fix_db_pdec_engine = $(ENGINE_FINAL)
fix_db_pdec_top = $(TOP_FINAL)

spare_fixes:
	@mkdir -p $(FIX_DIR)
	@rm -f $(FIX_DIR)/*.verdict
	@$(foreach level,$(FIX_LEVELS),FIX_BLOCK=$(level) FIX_DB=$(fix_db_$(level)) FIX_REPORT=$(FIX_DIR)/$(level)_second.txt \
	  FIX_VERDICT=$(FIX_DIR)/$(level)_second.verdict THREADS=$(CHECK_THREADS) \
	  $(CHECK_PNR) checks/spare_fixes.tcl > $(FIX_DIR)/$(level)_second.log 2>&1 || true;)
	@$(if $(filter pdec_top,$(FIX_LEVELS)),$(foreach corner,$(FIX_CORNERS),FIX_BLOCK=pdec_top FIX_DB=$(TOP_FINAL) \
	  FIX_SPEF=$(TOP_FINAL_SPEF) FIX_CORNER=$(corner) FIX_REPORT=$(FIX_DIR)/pdec_top_registers_$(corner).tsv \
	  FIX_VERDICT=$(FIX_DIR)/pdec_top_registers_$(corner).verdict THREADS=$(CHECK_THREADS) \
	  $(CHECK_PNR) checks/spare_fixes.tcl > $(FIX_DIR)/pdec_top_registers_$(corner).log 2>&1 || true;))
	@python3 checks/combine.py spare_fixes $(FIX_LEVELS:%=$(FIX_DIR)/%_second.verdict) \
	  $(if $(filter pdec_top,$(FIX_LEVELS)),$(FIX_CORNERS:%=$(FIX_DIR)/pdec_top_registers_%.verdict))

# every check once on a bad input, which it must refuse
BAD_DIR := $(CHECKS_DIR)/bad
BAD_CHECKS := $(CHECKS:%=bad-%) bad-flat_budget bad-flat_unconnected
expect_fail = $(MAKE) --no-print-directory -f checks/checks.mk $(1) $(2) && \
  { echo "BAD $(1): passed on a bad input"; exit 1; } || echo "BAD $(1): refused the bad input"

.PHONY: $(BAD_CHECKS)

checks-bad:
	@mkdir -p $(BAD_DIR)
	@failed=0; \
	for check in $(BAD_CHECKS); do \
	  $(MAKE) --no-print-directory -f checks/checks.mk $$check || failed=$$((failed + 1)); \
	done; \
	echo "checks-bad: $$(( $(words $(BAD_CHECKS)) - failed )) passed, $$failed failed"; \
	test $$failed -eq 0

bad-slvt_share:
	@mkdir -p $(BAD_DIR)
	@python3 checks/bad_inputs.py slvt $(TOP_SYNTH) $(BAD_DIR)/top_slvt.v
	@$(call expect_fail,slvt_share,SLVT_TOP=$(BAD_DIR)/top_slvt.v)

bad-engine_utilization:
	@mkdir -p $(BAD_DIR)
	@BAD_KIND=sparse BAD_DB=$(ENGINE_PLACED) BAD_OUT=$(BAD_DIR)/engine_sparse.odb \
	  $(CHECK_PNR) checks/bad_layouts.tcl > $(BAD_DIR)/engine_sparse.log 2>&1
	@$(call expect_fail,engine_utilization,ENGINE_PLACED=$(BAD_DIR)/engine_sparse.odb FLOORPLAN_DIR=$(BAD_DIR)/floorplan)

bad-top_channels:
	@mkdir -p $(BAD_DIR)
	@BAD_KIND=wide_channel BAD_DB=$(TOP_PLACED) BAD_OUT=$(BAD_DIR)/top_wide_channel.odb \
	  $(CHECK_PNR) checks/bad_layouts.tcl > $(BAD_DIR)/top_wide_channel.log 2>&1
	@$(call expect_fail,top_channels,TOP_PLACED=$(BAD_DIR)/top_wide_channel.odb FLOORPLAN_DIR=$(BAD_DIR)/floorplan)

# one more register in front of the channel buffer's data pins
bad-ingress_latency:
	@python3 checks/scratch_copy.py rtl/eng_input.sv $(BAD_DIR)/rtl "assign chan_wdata = {8'd0, beat_frozen, beat_llr};" \
	  "always_ff @(posedge clk) chan_wdata <= {8'd0, beat_frozen, beat_llr};"
	@$(call expect_fail,ingress_latency,INGRESS_ENGINE_RTL="$(subst rtl/eng_input.sv,$(BAD_DIR)/rtl/eng_input.sv,$(ENGINE_RTL))" INGRESS_DIR=$(BAD_DIR)/ingress)

bad-decision_loop:
	@$(call expect_fail,decision_loop,LOOP_DIR=$(BAD_DIR)/loop LOOP_DESIGN_RTL="$(subst $(LOOP_DIR),$(BAD_DIR)/loop,$(LOOP_RTL))")

bad-xcheck:
	@python3 checks/scratch_copy.py rtl/top_ingress.sv $(BAD_DIR)/rtl "skid_valid <= 1'b0;" "skid_valid <= skid_valid;"
	@$(call expect_fail,xcheck,XCHECK_RTL="$(subst rtl/top_ingress.sv,$(BAD_DIR)/rtl/top_ingress.sv,$(TOP_RTL))" XCHECK_DIR=$(BAD_DIR)/xcheck)

bad-scan_shift: $(SCAN_ENGINE_NETLIST) $(SCAN_DIR)/cells.v
	@mkdir -p $(BAD_DIR)
	@python3 checks/bad_inputs.py registered_scan_enable $(SCAN_ENGINE_NETLIST) $(BAD_DIR)/engine_registered_scan_enable.v
	@$(call expect_fail,scan_shift,SCAN_ENGINE_NETLIST=$(BAD_DIR)/engine_registered_scan_enable.v SCAN_LEVELS=engine SCAN_WORK=$(BAD_DIR)/scan)

bad-flat_timing:
	@$(call expect_fail,flat_timing,FLAT_TOP_SPEF=$(BAD_DIR)/missing.spef FLAT_ENGINE_SPEF=$(BAD_DIR)/missing.spef FLAT_DIR=$(BAD_DIR)/flat)

# the engine without the spare cluster farthest from the others
bad-spare_cells:
	@mkdir -p $(BAD_DIR)
	@BAD_KIND=spare_cluster BAD_DB=$(ENGINE_FINAL) BAD_OUT=$(BAD_DIR)/engine_spare_cluster.odb THREADS=$(CHECK_THREADS) \
	  $(CHECK_PNR) checks/bad_layouts.tcl > $(BAD_DIR)/engine_spare_cluster.log 2>&1
	@$(call expect_fail,spare_cells,ENGINE_FINAL=$(BAD_DIR)/engine_spare_cluster.odb SPARE_LEVELS=pdec_engine SPARE_DIR=$(BAD_DIR)/spare)

# the engine with a hole of clusters around its middle one, and the top without the clusters beside
# spine slice 0's configuration register or with their registers clocked early (where FIX_LEVELS
# holds the top); each must be refused on its own
bad-spare_fixes:
	@mkdir -p $(BAD_DIR)
	@BAD_KIND=spare_hole BAD_DB=$(ENGINE_FINAL) BAD_OUT=$(BAD_DIR)/engine_spare_hole.odb THREADS=$(CHECK_THREADS) \
	  $(CHECK_PNR) checks/bad_layouts.tcl > $(BAD_DIR)/engine_spare_hole.log 2>&1
	@$(call expect_fail,spare_fixes,ENGINE_FINAL=$(BAD_DIR)/engine_spare_hole.odb FIX_LEVELS=pdec_engine FIX_DIR=$(BAD_DIR)/spare_hole)
ifneq ($(filter pdec_top,$(FIX_LEVELS)),)
	@BAD_KIND=spare_slice BAD_DB=$(TOP_FINAL) BAD_OUT=$(BAD_DIR)/top_spare_slice.odb THREADS=$(CHECK_THREADS) \
	  $(CHECK_PNR) checks/bad_layouts.tcl > $(BAD_DIR)/top_spare_slice.log 2>&1
	@$(call expect_fail,spare_fixes,TOP_FINAL=$(BAD_DIR)/top_spare_slice.odb FIX_LEVELS=pdec_top FIX_CORNERS=SS FIX_DIR=$(BAD_DIR)/spare_slice)
	@BAD_KIND=spare_early_clock BAD_DB=$(TOP_FINAL) BAD_OUT=$(BAD_DIR)/top_spare_early_clock.odb THREADS=$(CHECK_THREADS) \
	  $(CHECK_PNR) checks/bad_layouts.tcl > $(BAD_DIR)/top_spare_early_clock.log 2>&1
	@$(call expect_fail,spare_fixes,TOP_FINAL=$(BAD_DIR)/top_spare_early_clock.odb FIX_LEVELS=pdec_top FIX_CORNERS=SS FIX_DIR=$(BAD_DIR)/spare_early_clock)
endif

# a result output budget tighter than what the top leaves the farthest instance
bad-flat_budget:
	@python3 checks/scratch_copy.py constraints/pdec_engine_func.sdc $(BAD_DIR)/sdc "-max 645 \$$result" "-max 300 \$$result"
	@cp constraints/pdec_engine_shift.sdc $(BAD_DIR)/sdc/
	@$(call expect_fail,flat_timing,FLAT_ENGINE_SDC_DIR=$(BAD_DIR)/sdc FLAT_DIR=$(BAD_DIR)/flat_budget)

# the top's netlist with engine 3's result credit pin left unconnected, so that a port group has no path
bad-flat_unconnected:
	@mkdir -p $(BAD_DIR)
	@python3 checks/bad_inputs.py disconnected_pin $(FLAT_TOP_NETLIST) $(BAD_DIR)/top_disconnected_pin.v
	@$(call expect_fail,flat_timing,FLAT_TOP_NETLIST=$(BAD_DIR)/top_disconnected_pin.v FLAT_DIR=$(BAD_DIR)/flat_unconnected)
