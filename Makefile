.DEFAULT_GOAL := check
THREADS ?= 8

include model/model.mk
include tb/bench.mk
include tb/engine/engine.mk
include flow/flow.mk
include tools/equiv.mk
include checks/checks.mk
include flow/handoff.mk

.PHONY: check check-function check-flow check-equiv sim clean

# the test command: function sign-off, the engine's flow through global placement with its checks,
# early sign-off of both levels, and equivalence of the placed engine netlist with the RTL; the
# function checks run beside the flow and equivalence, each part's output kept together
check:
	$(MAKE) --no-print-directory -j 3 --output-sync=target check-function check-flow check-equiv

# coverage and mutants of the top cover every module; the engine's own draw runs in the whole sign-off
check-function:
	signoff run signoff/pdec_top.toml --only lock,design,bench,coverage,mutants -j 7 --out build/signoff/ci_top

check-flow: ci-flow

sim: bench engine-sim

clean:
	rm -rf build/*
