# Release 1.2, the power recovery of release 1.1 at 115 MHz. Its changes to
# the RTL, flow and documents are lp/release_1_2.patch, laid over release
# 1.1's patch in a copy of the repository at build/lp12, which builds in its
# own build folder. Releases 1.0, 1.1 and 2.0 stay as they are.
LP := build/lp12
LP_PATCH := lp/release_1_2.patch
LP_COPIED := Makefile rtl tb tests constraints flow scripts checks eco grade lp designs signoff doc model murphi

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
	rsync -rlc --delete --exclude /build $(LP).new/ $(LP)/
	rm -rf $(LP).new

# any target of the copy, for example make lp-lane-place or lp-handoff
lp-%: lp-src
	$(MAKE) --no-print-directory -C $(LP) FLOW_CORES=$(LP_CORES) HANDOFF_REPOSITORY=$(CURDIR) $*
