SHELL := /bin/bash
.DEFAULT_GOAL := help

include flow/flow.mk
include checks/simulation.mk
include checks/physical.mk
include eco/eco.mk
include grade/grade.mk
include lp/lp.mk
include scripts/power/power.mk
include scripts/same_design.mk
include tb/unit/unit.mk

SIGNOFF_OUT := build/signoff_runs

.PHONY: help
help:
	@echo "make ci        checks of every landing (README)"
	@echo "make bench     the top-level testbench in Verilator"
	@echo "make bench-seeds  every testbench run over 32 seeds"
	@echo "make unit-benches  every unit bench on the RTL of each release (tb/unit)"
	@echo "make same-design  each release's layout inputs against its release commit's"
	@echo "make cases     regenerate tests/cases from the reference model"
	@echo "make model     the Murphi models of the rewrite protocol"
	@echo "make signoff   every level from a clean checkout, then the sign-off command"
	@echo "make handoff   the hand-off views of both routed levels in build/handoff"
	@echo "make eco-layout  release 1.1's ECO on release 1.0's top (eco/)"
	@echo "make grade-TARGET  TARGET in the copy of release 2.0, the 125 MHz grade (grade/)"
	@echo "make signoff-grade  both grade levels from a clean checkout, then the sign-off command"
	@echo "make fresh-signoff RELEASE=1.1|2.0  a release's sign-off in a fresh clone beside the checkout"

# reference model and cases
.PHONY: cases check-cases model-selfcheck
cases:
	python3 model/generate_cases.py

check-cases: cases
	git diff --exit-code --stat -- tests/cases
	test -z "$$(git status --porcelain -- tests/cases)"

model-selfcheck:
	python3 model/selfcheck.py
	! python3 model/selfcheck.py --wrong > /dev/null

# protocol models, outside CI
.PHONY: model
model:
	bash murphi/run.sh build/murphi

# testbench
.PHONY: bench
bench:
	bash tb/run_bench.sh

# The bench must fail when it expects the old rule that a block arriving
# behind two waiting verdicts is assigned, and when it expects the verify
# latency budget of the other releases (48 cycles in 1.0 and 1.1, 49 in 2.0).
OTHER_LATENCY_BUDGET := 49
.PHONY: bench-fails
bench-fails:
	bash tb/run_bench.sh build/bench_fails > /dev/null
	-build/bench_fails/obj/Vreschen_raw_tb +test=equalizer +expect_assigned +period_ns=8.695 \
	  > build/bench_fails/expect_assigned.log 2>&1
	grep -q 'BENCH FAIL' build/bench_fails/expect_assigned.log
	-build/bench_fails/obj/Vreschen_raw_tb +test=gaps +latency_budget=$(OTHER_LATENCY_BUDGET) +period_ns=8.695 \
	  > build/bench_fails/latency_budget.log 2>&1
	grep -q 'worst verify latency .* of the case, expected the budget of $(OTHER_LATENCY_BUDGET) cycles' \
	  build/bench_fails/latency_budget.log

# every configuration runs the runs of tb/runs.txt, and the check must fail
# on a configuration that drops one
.PHONY: check-runs check-runs-fails
check-runs:
	python3 tb/check_runs.py

check-runs-fails:
	rm -rf build/check_runs_fails
	mkdir -p build/check_runs_fails
	cp designs/*.json build/check_runs_fails/
	python3 -c 'import json, sys; path = sys.argv[1]; design = json.load(open(path)); \
	  del design["bench"]["plusargs"][3]; json.dump(design, open(path, "w"), indent=2)' build/check_runs_fails/reschen_raw_125.json
	! python3 tb/check_runs.py --designs build/check_runs_fails > build/check_runs_fails/check.log
	grep -q "^build/check_runs_fails/reschen_raw_125.json: runs differ from tb/runs.txt; missing \['+test=noise" build/check_runs_fails/check.log

# every run over 32 seeds, outside CI, and over three more seeds in CI
.PHONY: bench-seeds bench-seeds-ci bench-seeds-fails
bench-seeds:
	bash tb/run_seeds.sh build/bench_seeds "$$(seq -s ' ' 1 32)"

bench-seeds-ci:
	bash tb/run_seeds.sh build/bench_seeds_ci "2 3 4"

# the sweep must count the runs that fail
bench-seeds-fails:
	! BENCH_EXTRA=+expect_assigned bash tb/run_seeds.sh build/bench_seeds_fails "2 3" > build/bench_seeds_fails.log 2>&1
	grep -q '^equalizer  failed for seeds 2 3$$' build/bench_seeds_fails.log
	grep -q '^24 runs over seeds 2 3, 2 failed$$' build/bench_seeds_fails.log

# sign-off command, one folder a run
.PHONY: signoff-function signoff-early
signoff-function:
	signoff run signoff/read_lane.toml --only lock,design,bench --out $(SIGNOFF_OUT)/read_lane.function
	signoff run signoff/reschen_raw.toml --only lock,design,bench --out $(SIGNOFF_OUT)/reschen_raw.function

signoff-early: lane-place top-synth
	signoff run signoff/read_lane.toml --early build/flow/read_lane/placed.odb --out $(SIGNOFF_OUT)/read_lane.early
	signoff run signoff/reschen_raw.toml --early $(TOP_NETLIST) --out $(SIGNOFF_OUT)/reschen_raw.early

# every landing
.PHONY: ci
ci:
	bash scripts/ci.sh

# every level from a clean checkout to GDS, the sign-off command at each
# level and the project's own checks; hours, so outside CI
.PHONY: signoff
signoff:
	bash scripts/signoff.sh
