# Release 2.0, the 125 MHz grade of release 1.1. Its changes to the
# specification, RTL, constraints and flow are grade/release_2_0.patch, laid
# over release 1.1's patch in a copy of the repository at build/g125, which
# builds in its own build folder. Releases 1.0 and 1.1 stay as they are.
GRADE := build/g125
GRADE_REPAIR := repair/release_2_2.patch
GRADE_PATCH := grade/release_2_0.patch
GRADE_COPIED := Makefile rtl tb tests constraints flow scripts checks eco grade lp compact repair designs signoff doc model murphi

# The grade builds on seven threads, so that release 1.0's top, the start of
# its frozen comparison, can build beside it on eight.
GRADE_CORES ?= 7

# The copy is refreshed in place and files whose content is unchanged keep
# their dates, so that its stages follow content.
.PHONY: grade-src
grade-src:
	rm -rf $(GRADE).new
	mkdir -p $(GRADE).new $(GRADE)
	cp -r $(GRADE_COPIED) $(GRADE).new/
	patch -d $(GRADE).new -p1 --quiet --fuzz=0 --no-backup-if-mismatch < eco/release_1_1.patch
	patch -d $(GRADE).new -p1 --quiet --fuzz=0 --no-backup-if-mismatch < $(GRADE_PATCH)
	patch -d $(GRADE).new -p1 --quiet --fuzz=0 --no-backup-if-mismatch < $(GRADE_REPAIR)
	rsync -rlc --delete --exclude /build $(GRADE).new/ $(GRADE)/
	rm -rf $(GRADE).new

# any target of the copy, for example make grade-lane-place or grade-handoff
grade-%: grade-src
	$(MAKE) --no-print-directory -C $(GRADE) FLOW_CORES=$(GRADE_CORES) HANDOFF_REPOSITORY=$(CURDIR) $*

# both grade levels from a clean checkout to GDS, the sign-off command at
# each and the own checks at 8.0 ns; hours, so outside CI
.PHONY: signoff-grade
signoff-grade:
	bash scripts/signoff_grade.sh

# A release's sign-off in a fresh clone of HEAD beside this checkout, with an
# empty build folder and the release bars: RELEASE = 1.1 (releases 1.0 and
# 1.1), 2.2, 1.4 or 3.2. Releases 1.2, 1.3, 2.0, 2.1, 3.0 and 3.1 are built
# from their own commits, since HEAD's copies carry the later repairs.
RELEASE ?= 2.2
FRESH ?= ../reschen-raw-$(RELEASE)
FRESH_TARGET := $(if $(filter 2.2,$(RELEASE)),signoff-grade,$(if $(filter 1.4,$(RELEASE)),signoff-lp,$(if $(filter 3.2,$(RELEASE)),signoff-compact,signoff)))
.PHONY: fresh-signoff
fresh-signoff:
	test "$(RELEASE)" = 1.1 -o "$(RELEASE)" = 2.2 -o "$(RELEASE)" = 1.4 -o "$(RELEASE)" = 3.2
	test ! -e $(FRESH)
	git clone --quiet $(CURDIR) $(FRESH)
	$(MAKE) --no-print-directory -C $(FRESH) SIGNOFF_BARS=--release $(FRESH_TARGET)
