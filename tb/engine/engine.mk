ENGINE_BUILD := build/engine
ENGINE_RTL := rtl/pdec_pkg.sv rtl/clock_gate.sv rtl/sram_bank.sv rtl/sram_chan.sv rtl/sram_psum.sv \
	rtl/sram_surv.sv rtl/eng_reset_stage.sv rtl/eng_pattern_rom.sv rtl/eng_column_rom.sv rtl/eng_c0_rom.sv \
	rtl/eng_input.sv rtl/ctx_ctrl.sv rtl/ptr_xbar.sv rtl/fg_lanes.sv rtl/pm_sel.sv rtl/psum.sv \
	rtl/crc_chk.sv rtl/surv_tb.sv rtl/eng_result.sv rtl/pdec_engine.sv
ENGINE_MACROS := $(wildcard tb/macros/*.sv)
ENGINE_SIM := $(ENGINE_BUILD)/obj/Vengine_tb
ENGINE_CASES ?= smoke workload mixed_n cfg_change malformed early_term hold_out random_mix reset_mid
ENGINE_DIRECTED ?= noiseless full512
ENGINE_TABLES_DIR ?= rtl

.PHONY: engine-sim engine-build engine-lint engine-tables-check engine-directed engine-yosys

$(ENGINE_SIM): $(ENGINE_RTL) $(ENGINE_MACROS) tb/engine/engine_tb.sv
	@mkdir -p $(ENGINE_BUILD)
	verilator --binary --timing --timescale 1ns/1ps -j 4 --assert -Wno-fatal -Wno-lint -Wno-style \
		--top-module engine_tb --Mdir $(ENGINE_BUILD)/obj -o Vengine_tb \
		$(ENGINE_RTL) $(ENGINE_MACROS) tb/engine/engine_tb.sv > $(ENGINE_BUILD)/verilate.log 2>&1 \
		|| (tail -40 $(ENGINE_BUILD)/verilate.log; exit 1)

engine-build: $(ENGINE_SIM)

# every case runs, then the summary line decides
engine-sim: $(ENGINE_SIM) engine-directed
	@passed=0; failed=0; \
	for c in $(ENGINE_CASES:%=tests/cases/%) $(ENGINE_DIRECTED:%=$(ENGINE_BUILD)/cases/%); do \
		name=$$(basename $$c); \
		if [ ! -f $$c.in.hex ] || [ ! -f $$c.out.hex ]; then \
			echo "ENGINE FAIL $$c: no vector files"; failed=$$((failed + 1)); continue; \
		fi; \
		timeout 600 $(ENGINE_SIM) +case=$$c > $(ENGINE_BUILD)/$$name.log 2>&1; \
		grep -E "^ENGINE" $(ENGINE_BUILD)/$$name.log; \
		if grep -q "^ENGINE PASS" $(ENGINE_BUILD)/$$name.log && ! grep -q "^ENGINE FAIL" $(ENGINE_BUILD)/$$name.log; then \
			passed=$$((passed + 1)); \
		else \
			echo "ENGINE FAIL $$c, see $(ENGINE_BUILD)/$$name.log"; failed=$$((failed + 1)); \
		fi; \
	done; \
	figure=$$(sed -n 's/^ENGINE cycles_per_candidate \([0-9]*\).*/\1/p' $(ENGINE_BUILD)/workload.log); \
	test -n "$$figure" || { echo "ENGINE FAIL no cycle figure from the workload case"; failed=$$((failed + 1)); }; \
	echo "FIGURE engine_unit_cycles_per_candidate $$figure"; \
	echo "engine-sim: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

engine-directed:
	python3 tb/engine/gen_directed.py --out $(ENGINE_BUILD)/cases

engine-lint:
	verilator --lint-only -Wall --top-module pdec_engine tb/engine/engine_lint.vlt $(ENGINE_RTL) $(ENGINE_MACROS)

# the committed ROMs must equal a fresh generation
engine-tables-check:
	@rm -rf $(ENGINE_BUILD)/tables
	python3 tb/engine/gen_engine_tables.py --out $(ENGINE_BUILD)/tables
	@for f in eng_pattern_rom.sv eng_column_rom.sv eng_c0_rom.sv; do \
		cmp $(ENGINE_BUILD)/tables/$$f $(ENGINE_TABLES_DIR)/$$f || { echo "engine-tables-check: $$f differs"; exit 1; }; \
	done
	@echo "engine-tables-check: 3 passed, 0 failed"

# the macro and ICG models are kept as blackboxes
ENGINE_BLACKBOXES := fakeram_256x64 fakeregfile_128x64 fakeram7_64x256 fakeram7_256x32 ICGx1_ASAP7_75t_R

engine-yosys:
	@mkdir -p $(ENGINE_BUILD)
	TMPDIR=/tmp yosys -p "read_slang $(ENGINE_RTL) $(ENGINE_MACROS) --top pdec_engine \
		$(ENGINE_BLACKBOXES:%=--blackboxed-module %); \
		hierarchy -check -top pdec_engine; synth -run begin:fine; stat" > $(ENGINE_BUILD)/yosys.log 2>&1 \
		|| { tail -20 $(ENGINE_BUILD)/yosys.log; exit 1; }
	@! grep -q "^Warning" $(ENGINE_BUILD)/yosys.log || { grep "^Warning" $(ENGINE_BUILD)/yosys.log; exit 1; }
	@grep -E "^ +[0-9]+ +cells$$" $(ENGINE_BUILD)/yosys.log | tail -1
	@echo "engine-yosys: 1 passed, 0 failed"
