TOP_UNIT_DIR := build/top/unit
TOP_UNIT_ENGINE ?= build/top/stub/pdec_engine.sv
TOP_UNIT_SEED ?= 1
TOP_UNIT_TESTS := dispatch config malformed merger reset random

TOP_UNIT_RTL := \
	rtl/pdec_pkg.sv \
	rtl/clock_gate.sv \
	rtl/sync_2ff.sv \
	rtl/top_reset_stage.sv \
	rtl/top_reset.sv \
	rtl/top_ingress.sv \
	rtl/top_dispatch.sv \
	rtl/top_spine.sv \
	rtl/top_result_buffer.sv \
	rtl/top_merger.sv \
	rtl/pdec_top.sv

# these tests need every context busy before the first result
TOP_UNIT_ARGS_dispatch := +stub_delay=1500
TOP_UNIT_ARGS_merger := +stub_delay=1500

.PHONY: top-unit-sim top-unit-lint

$(TOP_UNIT_DIR)/top_unit_tb: $(TOP_UNIT_RTL) tb/top_unit/top_unit_tb.sv tb/macros/icg_cell.sv $(TOP_UNIT_ENGINE)
	verilator --binary --timing --assert -j 4 -Wno-fatal --timescale 1ns/1ps --x-assign unique --x-initial unique \
		--top-module top_unit_tb --Mdir $(TOP_UNIT_DIR) -o top_unit_tb \
		$(TOP_UNIT_RTL) tb/macros/icg_cell.sv $(TOP_UNIT_ENGINE) tb/top_unit/top_unit_tb.sv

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

top-unit-lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM --top-module pdec_top \
		$(TOP_UNIT_RTL) tb/macros/icg_cell.sv $(TOP_UNIT_ENGINE)
