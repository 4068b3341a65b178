# each release's layout inputs against its release commit's
.PHONY: same-design same-design-fails
same-design: eco-src grade-src lp-src
	bash scripts/same_design.sh

# the comparison must fail on one changed RTL line in a copy of release 2.0
SAME_DESIGN_FAILS := build/same_design/fails
same-design-fails: grade-src
	rm -rf $(SAME_DESIGN_FAILS)
	mkdir -p $(SAME_DESIGN_FAILS)
	rsync -a --exclude /build build/g125/ $(SAME_DESIGN_FAILS)/g125/
	sed -i 's/^  localparam int QUEUE_DEPTH = 2;$$/  localparam int QUEUE_DEPTH = 3;/' $(SAME_DESIGN_FAILS)/g125/rtl/copy_store.sv
	! cmp -s build/g125/rtl/copy_store.sv $(SAME_DESIGN_FAILS)/g125/rtl/copy_store.sv
	! SAME_DESIGN_WORK=$(SAME_DESIGN_FAILS)/work bash scripts/same_design.sh 2.0 $(SAME_DESIGN_FAILS)/g125 > $(SAME_DESIGN_FAILS)/compare.log 2>&1
	grep -q '^2.0  rtl/copy_store.sv differs from 2a7b275 in $(SAME_DESIGN_FAILS)/g125, not named$$' $(SAME_DESIGN_FAILS)/compare.log
	grep -q '^release 2.0: .* 1 failing$$' $(SAME_DESIGN_FAILS)/compare.log
