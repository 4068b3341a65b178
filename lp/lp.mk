# Release 1.2, the power recovery of release 1.1 at 115 MHz. Its changes to
# the RTL, flow and documents are lp/release_1_2.patch, laid over release
# 1.1's patch in a copy of the repository at build/lp12, which builds in its
# own build folder. Releases 1.0, 1.1 and 2.0 stay as they are.
LP := build/lp12
LP_REPAIR := repair/release_1_4.patch
LP_PATCH := lp/release_1_2.patch
LP_COPIED := Makefile rtl tb tests constraints flow scripts checks eco grade lp compact repair designs signoff doc model murphi

# seven threads, so that release 1.0's top, the start of the frozen
# comparison, can build beside it on eight
LP_CORES ?= 7

# The copy is refreshed in place and files whose content is unchanged keep
# their dates, so that its stages follow content.
.PHONY: lp-src
lp-src:
	rm -rf $(LP).new
	mkdir -p $(LP).new $(LP)
	cp -r $(LP_COPIED) $(LP).new/
	patch -d $(LP).new -p1 --quiet --fuzz=0 --no-backup-if-mismatch < eco/release_1_1.patch
	patch -d $(LP).new -p1 --quiet --fuzz=0 --no-backup-if-mismatch < $(LP_PATCH)
	patch -d $(LP).new -p1 --quiet --fuzz=0 --no-backup-if-mismatch < $(LP_REPAIR)
	rsync -rlc --delete --exclude /build $(LP).new/ $(LP)/
	rm -rf $(LP).new

# any target of the copy, for example make lp-lane-place or lp-handoff
lp-%: lp-src
	$(MAKE) --no-print-directory -C $(LP) FLOW_CORES=$(LP_CORES) HANDOFF_REPOSITORY=$(CURDIR) $*

# release 1.2's levels from a clean checkout to GDS, the sign-off command at
# each and the own checks; hours, so outside CI
.PHONY: signoff-lp
signoff-lp:
	bash scripts/signoff_lp.sh

# The top's own logic and SRAMs, its power less its four lanes', from the
# reports of one release run. Run from the checkout.
OWN_TOP ?= build/signoff/reschen_raw_lp/report.json
OWN_LANE ?= build/signoff/read_lane_lp/report.json
.PHONY: lp-power-target lp-power-target-fails
lp-power-target:
	python3 scripts/power/own_part.py --top $(OWN_TOP) --lane $(OWN_LANE)

# Reports written here, one pair with sound figures that must pass, then a
# top below its four lanes and a lane run of another GDS, which must fail.
OWN_FAILS := build/lp_power_target_fails
OWN_GDS := build/lp12/build/flow/read_lane/6_final.gds
lp-power-target-fails:
	rm -rf $(OWN_FAILS)
	mkdir -p $(OWN_FAILS)/lane $(OWN_FAILS)/other
	python3 -c 'import json, sys; folder, gds = sys.argv[1:3]; \
	  lane = {"name": "read_lane_lp", "verdict": "PASS", "figures": {"power_mw": 12.5}, \
	    "checks": {"power": {"status": "pass"}}, "inputs": {gds: "1" * 64}}; \
	  json.dump(lane, open(folder + "/lane/report.json", "w")); \
	  lane["inputs"][gds] = "2" * 64; json.dump(lane, open(folder + "/other/report.json", "w")); \
	  levels = {"status": "pass", "items": [{"name": "read_lane", "status": "pass", "text": folder + "/lane/report.json says PASS"}]}; \
	  note = "each read_lane counts with the 12.50 mW of its own run"; \
	  top = lambda mw: {"name": "reschen_raw_lp", "verdict": "PASS", "figures": {"power_mw": mw}, "inputs": {gds: "1" * 64}, \
	    "checks": {"power": {"status": "pass", "notes": [note]}, "levels": levels}}; \
	  json.dump(top(68.0), open(folder + "/sound.json", "w")); json.dump(top(49.0), open(folder + "/below.json", "w"))' \
	  $(OWN_FAILS) $(OWN_GDS)
	python3 scripts/power/own_part.py --top $(OWN_FAILS)/sound.json --lane $(OWN_FAILS)/lane/report.json > $(OWN_FAILS)/sound.log
	grep -q '^own part  18.0 mW, target 20.69 mW$$' $(OWN_FAILS)/sound.log
	! python3 scripts/power/own_part.py --top $(OWN_FAILS)/below.json --lane $(OWN_FAILS)/lane/report.json > $(OWN_FAILS)/below.log
	grep -q "^the top's 49.0 mW is below 4 lane figures, 50.0 mW$$" $(OWN_FAILS)/below.log
	! python3 scripts/power/own_part.py --top $(OWN_FAILS)/sound.json --lane $(OWN_FAILS)/other/report.json > $(OWN_FAILS)/other.log
	grep -q 'the lane GDS $(OWN_GDS) hashed 111111111111, the lane run hashed 222222222222$$' $(OWN_FAILS)/other.log

# The kit's antenna deck made strict, on release 1.2's routed top: a diode
# or a driver counts only where it joins the net at or below the checked
# metal (checks/strict_antenna). About 10 minutes on one thread, so outside
# CI. STRICT_GDS names another GDS; L15's, before the final ECO's diodes on
# vf_data[80], failed it with ratios of 330.2 and 331.7.
STRICT_GDS ?= build/lp12/build/flow/reschen_raw/6_final.gds
.PHONY: lp-strict-antenna
lp-strict-antenna:
	bash checks/strict_antenna/run.sh $(STRICT_GDS) reschen_raw build/checks/strict_antenna/lp_top
