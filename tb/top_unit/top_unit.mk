TOP_UNIT_DIR := build/top/unit
TOP_UNIT_ENGINE ?= tb/top_unit/pdec_engine.sv
TOP_UNIT_SEED ?= 1
TOP_UNIT_TESTS := dispatch config malformed merger reset random

TOP_UNIT_RTL := \
	rtl/pdec_pkg.sv \
	rtl/clock_gate.sv \
	rtl/sync_2ff.sv \
	rtl/reset_bypass.sv \
	rtl/top_reset_stage.sv \
	rtl/top_reset.sv \
	rtl/top_ingress.sv \
	rtl/top_dispatch.sv \
	rtl/top_spine.sv \
	rtl/top_result_buffer.sv \
	rtl/top_merger.sv \
	rtl/pdec_top.sv

# these tests need every context busy before the first result
TOP_UNIT_ARGS_dispatch := +model_delay=1500
TOP_UNIT_ARGS_merger := +model_delay=1500

.PHONY: top-unit-sim top-unit-lint

top-unit-sim: $(TOP_UNIT_DIR)/top_unit_tb
	@failed=""; \
	for test in $(TOP_UNIT_TESTS); do \
		log=$(TOP_UNIT_DIR)/$$test.log; \
		args="+test=$$test +verilator+rand+reset+2 +verilator+seed+$(TOP_UNIT_SEED)"; \
		case $$test in \
			dispatch) args="$$args $(TOP_UNIT_ARGS_dispatch)";; \
			merger) args="$$args $(TOP_UNIT_ARGS_merger)";; \
		esac; \
		timeout 300 $(TOP_UNIT_DIR)/top_unit_tb $$args > $$log 2>&1; \
		status=$$?; \
		if [ $$status -eq 0 ] && grep -v "^- " $$log | tail -n 1 | grep -q "^TOP UNIT PASS" && ! grep -q "%Error" $$log; then \
			echo "pass $$test"; \
		else \
			echo "FAIL $$test (exit $$status, $$log)"; \
			failed="$$failed $$test"; \
		fi; \
	done; \
	test -z "$$failed"

$(TOP_UNIT_DIR)/top_unit_tb: $(TOP_UNIT_RTL) tb/top_unit/top_unit_tb.sv tb/macros/icg_cell.sv tb/macros/ao22_cell.sv tb/macros/inv_cell.sv $(TOP_UNIT_ENGINE)
	verilator --binary --timing --assert -j 4 -Wno-fatal --timescale 1ns/1ps --x-assign unique --x-initial unique \
		--top-module top_unit_tb --Mdir $(TOP_UNIT_DIR) -o top_unit_tb \
		$(TOP_UNIT_RTL) tb/macros/icg_cell.sv tb/macros/ao22_cell.sv tb/macros/inv_cell.sv $(TOP_UNIT_ENGINE) tb/top_unit/top_unit_tb.sv

# lint runs on the whole design with the engine's own RTL, and only the top's files must be clean
TOP_UNIT_LINT_FILES = rtl/pdec_pkg.sv $(filter-out rtl/pdec_pkg.sv,$(sort $(wildcard rtl/*.sv))) $(sort $(wildcard tb/macros/*.sv))

top-unit-lint:
	@mkdir -p $(TOP_UNIT_DIR)
	@verilator --lint-only -Wall -Wno-fatal --top-module pdec_top $(TOP_UNIT_LINT_FILES) > $(TOP_UNIT_DIR)/lint.log 2>&1; \
	status=$$?; \
	if [ $$status -ne 0 ] || grep -E "^%(Warning|Error)[^:]*: rtl/(top_|pdec_top)" $(TOP_UNIT_DIR)/lint.log; then \
		echo "FAIL top lint (exit $$status, $(TOP_UNIT_DIR)/lint.log)"; \
		exit 1; \
	fi; \
	echo "pass top lint"
