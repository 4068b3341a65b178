SHELL := /bin/bash
.DEFAULT_GOAL := help

include flow/flow.mk
include checks/simulation.mk
include checks/physical.mk
include eco/eco.mk
include grade/grade.mk
include lp/lp.mk
include compact/compact.mk
include scripts/power/power.mk
include scripts/power/estimate.mk
include checks/lockstep/lockstep.mk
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
	@echo "make lp-TARGET  TARGET in the copy of release 1.2, the power recovery (lp/)"
	@echo "make signoff-lp  both release 1.2 levels from a clean checkout, the sign-off command and the own checks"
	@echo "make lp-power-target  the top's own power of release 1.2, from one release run's sign-off reports"
	@echo "make lp-strict-antenna  the kit's antenna deck made strict on release 1.2's routed top (10 minutes)"
	@echo "make compact-TARGET  TARGET of release 1.2's copy on release 3.0's compact top (compact/)"
	@echo "make signoff-compact  release 3.0 from a clean checkout, the sign-off command and the own checks"
	@echo "make fresh-signoff RELEASE=1.1|2.2|1.4|3.2  a release's sign-off in a fresh clone beside the checkout"
	@echo "make check-power-keys  no [power] or [sim] key in signoff/ beyond the locked limits'"
	@echo "make check-patches  every patch dry-run on the checkout in its layer, at fuzz 0"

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
	grep -q "^build/check_runs_fails/reschen_raw_125.json: runs differ from build/g125/tb/runs.txt; missing \['+test=noise" build/check_runs_fails/check.log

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

# No sign-off configuration or file that it includes may carry a [power] or
# [sim] key beyond the locked limits', so none can move the workload, its
# window or a macro's figure.
.PHONY: check-power-keys check-power-keys-fails
check-power-keys:
	python3 scripts/check_power_keys.py

POWER_KEYS_FAILS := build/check_power_keys_fails
check-power-keys-fails:
	rm -rf $(POWER_KEYS_FAILS)
	mkdir -p $(dir $(POWER_KEYS_FAILS))
	cp -r signoff $(POWER_KEYS_FAILS)
	printf '\n[power]\nfrom_ns = 1.0\n' >> $(POWER_KEYS_FAILS)/read_lane_lp.toml
	! python3 scripts/check_power_keys.py --signoff $(POWER_KEYS_FAILS) > $(POWER_KEYS_FAILS).log
	grep -q '^$(POWER_KEYS_FAILS)/read_lane_lp.toml: \[power\] from_ns is not allowed in a sign-off configuration$$' \
	  $(POWER_KEYS_FAILS).log
	grep -q ' 1 failing$$' $(POWER_KEYS_FAILS).log

# every patch in its layer at fuzz 0
.PHONY: check-patches check-patches-fails
check-patches:
	bash scripts/check_patches.sh

# The check must fail on a sentence added inside the context of release
# 1.1's hunk in the section of the verification chapter on what is not checked.
PATCHES_FAILS := build/check_patches_fails
check-patches-fails:
	rm -rf $(PATCHES_FAILS)
	mkdir -p $(PATCHES_FAILS)/checkout
	rsync -a --exclude /build --exclude /.git ./ $(PATCHES_FAILS)/checkout/
	context=$$(awk '/^\+\+\+ b\/doc\/verification.rst/ { file = 1; next } /^diff / { file = 0 } \
	  file && /^@@ .* Not checked$$/ { hunk = 1; next } hunk && /^ ./ { line = substr($$0, 2) } \
	  hunk && /^[-+]/ { print line; exit }' eco/release_1_1.patch); \
	test -n "$$context" && CONTEXT="$$context" awk '{ print } $$0 == ENVIRON["CONTEXT"] && !done { \
	  print "Survivors that only cost power are listed with their reasons."; done = 1 }' doc/verification.rst \
	  > $(PATCHES_FAILS)/checkout/doc/verification.rst
	! cmp -s doc/verification.rst $(PATCHES_FAILS)/checkout/doc/verification.rst
	! bash scripts/check_patches.sh $(PATCHES_FAILS)/checkout $(PATCHES_FAILS)/work > $(PATCHES_FAILS)/check.log
	grep -q '^eco/release_1_1.patch does not apply to $(PATCHES_FAILS)/checkout at fuzz 0:$$' $(PATCHES_FAILS)/check.log
	grep -q 'Hunk #[0-9]* FAILED' $(PATCHES_FAILS)/check.log
