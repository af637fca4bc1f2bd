BENCH_DIR ?= build/bench
BENCH_RTL ?= rtl/pdec_pkg.sv $(filter-out rtl/pdec_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_MACROS ?= $(sort $(wildcard tb/macros/*.sv))
BENCH_SOURCES = $(BENCH_RTL) $(BENCH_MACROS) tb/pdec_tb.sv
BENCH_EXE = $(BENCH_DIR)/obj/Vpdec_tb
BENCH_PERIOD_NS ?= 0.943
BENCH_PLUSARGS ?=

# one run for each case
BENCH_CASES = smoke workload mixed_n cfg_change reset_mid hold_out malformed early_term random_mix tables list hold_scan
BENCH_ARGS_smoke = +test=smoke +seed=1
BENCH_ARGS_workload = +test=workload
BENCH_ARGS_mixed_n = +test=mixed_n +seed=2
BENCH_ARGS_cfg_change = +test=cfg_change +seed=3
BENCH_ARGS_reset_mid = +test=reset_mid +seed=4
BENCH_ARGS_hold_out = +test=hold_out
BENCH_ARGS_malformed = +test=malformed +seed=5
BENCH_ARGS_early_term = +test=early_term +seed=6
BENCH_ARGS_random_mix = +test=random_mix +seed=7
BENCH_ARGS_tables = +test=tables +seed=9
BENCH_ARGS_list = +test=list +seed=8
BENCH_ARGS_hold_scan = +test=hold_out +test_mode=1 +sweep=reset_sweep

.PHONY: bench bench-build bench-run

bench-build: $(BENCH_EXE)

$(BENCH_EXE): $(BENCH_SOURCES) tb/bench.mk
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal \
	  --top-module pdec_tb -Mdir $(BENCH_DIR)/obj -o Vpdec_tb \
	  $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 || { tail -n 30 $(BENCH_DIR)/build.log; exit 1; }

# A run passes only on a clean exit whose last line before the simulator's own
# closing lines is BENCH PASS, with no failure, error or assertion message.
bench-run: $(BENCH_EXE)
	@test -n "$(BENCH_ARGS_$(TEST))" || { echo "bench: unknown TEST '$(TEST)'"; exit 1; }
	@mkdir -p $(BENCH_DIR)/logs
	@start=$$(date +%s%N); \
	$(BENCH_EXE) $(BENCH_ARGS_$(TEST)) $(BENCH_PLUSARGS) +period_ns=$(BENCH_PERIOD_NS) \
	  > $(BENCH_DIR)/logs/$(TEST).log 2>&1; status=$$?; \
	tenths=$$((($$(date +%s%N) - start) / 100000000)); \
	if [ $$status -eq 0 ] && [ "$$(sed -n '/^- .*: Verilog \$$finish/q;p' $(BENCH_DIR)/logs/$(TEST).log | tail -n 1)" = "BENCH PASS" ] && \
	   ! grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' -e 'Assertion failed' -e 'readmem file not found' $(BENCH_DIR)/logs/$(TEST).log; then \
	  printf 'bench: %-12s PASS %4d.%d s\n' $(TEST) $$((tenths / 10)) $$((tenths % 10)); \
	else \
	  printf 'bench: %-12s FAIL %4d.%d s (exit %s)\n' $(TEST) $$((tenths / 10)) $$((tenths % 10)) $$status; \
	  grep -m 3 -e 'BENCH FAIL' -e '%Error' -e '%Fatal' -e 'Assertion failed' -e 'readmem file not found' $(BENCH_DIR)/logs/$(TEST).log; \
	  exit 1; \
	fi

bench: $(BENCH_EXE)
	@failed=0; \
	for test in $(BENCH_CASES); do \
	  $(MAKE) --no-print-directory -f tb/bench.mk bench-run TEST=$$test || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0 || { echo "bench: $$failed of $(words $(BENCH_CASES)) runs failed"; exit 1; }
