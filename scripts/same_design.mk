# each release's layout inputs against its release commit's
.PHONY: same-design same-design-fails
same-design: eco-src grade-src compact-src
	bash scripts/same_design.sh

# The comparison must fail on one changed RTL line in a copy of release 2.0,
# and on a scratch patch that adds one RTL hunk to release 3.0's tree.
SAME_DESIGN_FAILS := build/same_design/fails
same-design-fails: grade-src compact-src
	rm -rf $(SAME_DESIGN_FAILS)
	mkdir -p $(SAME_DESIGN_FAILS)
	rsync -a --exclude /build build/g125/ $(SAME_DESIGN_FAILS)/g125/
	sed -i 's/^  localparam int QUEUE_DEPTH = 2;$$/  localparam int QUEUE_DEPTH = 3;/' $(SAME_DESIGN_FAILS)/g125/rtl/copy_store.sv
	! cmp -s build/g125/rtl/copy_store.sv $(SAME_DESIGN_FAILS)/g125/rtl/copy_store.sv
	! SAME_DESIGN_WORK=$(SAME_DESIGN_FAILS)/work bash scripts/same_design.sh 2.0 $(SAME_DESIGN_FAILS)/g125 > $(SAME_DESIGN_FAILS)/compare.log 2>&1
	grep -q '^2.0  rtl/copy_store.sv differs from 2a7b275 in $(SAME_DESIGN_FAILS)/g125, not named$$' $(SAME_DESIGN_FAILS)/compare.log
	grep -q '^release 2.0: .* 1 failing$$' $(SAME_DESIGN_FAILS)/compare.log
	rm -rf $(SAME_DESIGN_FAILS)/tree_3.0 $(SAME_DESIGN_FAILS)/rtl_hunk
	mkdir -p $(SAME_DESIGN_FAILS)/rtl_hunk/a/rtl $(SAME_DESIGN_FAILS)/rtl_hunk/b/rtl
	SAME_DESIGN_WORK=$(SAME_DESIGN_FAILS)/tree bash scripts/same_design.sh 3.0 > $(SAME_DESIGN_FAILS)/tree.log 2>&1
	mv $(SAME_DESIGN_FAILS)/tree/tree_3.0 $(SAME_DESIGN_FAILS)/tree_3.0
	cp $(SAME_DESIGN_FAILS)/tree_3.0/rtl/copy_store.sv $(SAME_DESIGN_FAILS)/rtl_hunk/a/rtl/
	sed 's/^  localparam int QUEUE_DEPTH = 2;$$/  localparam int QUEUE_DEPTH = 3;/' $(SAME_DESIGN_FAILS)/rtl_hunk/a/rtl/copy_store.sv \
	  > $(SAME_DESIGN_FAILS)/rtl_hunk/b/rtl/copy_store.sv
	! (cd $(SAME_DESIGN_FAILS)/rtl_hunk && diff -u a/rtl/copy_store.sv b/rtl/copy_store.sv) > $(SAME_DESIGN_FAILS)/rtl_hunk.patch
	test "$$(grep -c '^@@' $(SAME_DESIGN_FAILS)/rtl_hunk.patch)" -eq 1
	patch -d $(SAME_DESIGN_FAILS)/tree_3.0 -p1 --quiet --fuzz=0 < $(SAME_DESIGN_FAILS)/rtl_hunk.patch
	! SAME_DESIGN_WORK=$(SAME_DESIGN_FAILS)/work_3.0 bash scripts/same_design.sh 3.0 $(SAME_DESIGN_FAILS)/tree_3.0 > $(SAME_DESIGN_FAILS)/compare_3.0.log 2>&1
	grep -q '^3.0  rtl/copy_store.sv differs from b303691 in $(SAME_DESIGN_FAILS)/tree_3.0, not named$$' $(SAME_DESIGN_FAILS)/compare_3.0.log
	grep -q '^release 3.0: .* 1 failing$$' $(SAME_DESIGN_FAILS)/compare_3.0.log
