.DEFAULT_GOAL := check
THREADS ?= 8

include model/model.mk
include tb/bench.mk
include tb/engine/engine.mk
include flow/flow.mk
include tools/equiv.mk
include checks/checks.mk

.PHONY: check check-function check-flow check-equiv sim clean

# the test command: function sign-off, the engine's flow through global placement with its checks,
# early sign-off of both levels, and equivalence of the placed engine netlist with the RTL
check: check-function check-flow check-equiv

# coverage and mutants of the top cover every module; the engine's own draw runs in the whole sign-off
check-function:
	signoff run signoff/pdec_top.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci_top

check-flow: ci-flow

sim: bench engine-sim

clean:
	rm -rf build/*
