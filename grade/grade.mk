# hzc_1200: the 1.2 GHz speed grade of release 1.1's function
#
# Sources: release 1.0's RTL, bench and specification with ECO 1's patches
# and the grade's own timing patch (grade/timing.patch), applied to a copy
# in build/hzc_1200/src. Release 1.0's files are never written. The stages
# are the main Makefile's rules run with LEVEL=hzc_1200, which read the
# grade's build folder, sources and mode SDCs (constraints/hzc_1200).

GRADE := build/hzc_1200
GRADE_SRC := $(GRADE)/src
GRADE_PATCHES := $(ECO1_PATCHES) $(wildcard grade/timing.patch)
GRADE_MAKE := $(MAKE) LEVEL=hzc_1200
SIGNOFF_GRADE := signoff run -j $(THREADS) signoff/hzc_1200.toml

.PHONY: grade-src grade-sdc test-grade grade-synth grade-place grade-early grade-image

# patched sources
# The design file is release 1.0's with the grade's file lists, clock and
# flow entries; every bench run, seed and time-out stays.
$(GRADE)/stamps/src.md5: $(GRADE_PATCHES) design.json $(wildcard rtl/*.v tb/*) doc/interface.rst doc/plan.rst grade/design.py FORCE
	@mkdir -p $(@D) $(GRADE)/logs
	@md5sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(GRADE_SRC)/design.json: $(GRADE)/stamps/src.md5
	rm -rf $(GRADE_SRC)
	mkdir -p $(GRADE_SRC)
	cp -r rtl tb doc design.json $(GRADE_SRC)/
	for patch in $(GRADE_PATCHES); do patch -s -p1 -d $(GRADE_SRC) < $$patch || exit 1; done
	python3 grade/design.py $@ $(GRADE_SRC) 0.833 constraints/hzc_1200/func.sdc

grade-src: $(GRADE_SRC)/design.json

# mode SDCs
# constraints/hzc_1200 holds release 1.0's mode SDCs with the core period
# at 833 ps, as scripts/grade_sdc.py writes them; the build fails where the
# committed copies differ from what the script writes now.
grade-sdc:
	@mkdir -p $(GRADE)/sdc
	python3 scripts/grade_sdc.py hzc_1200 833 $(GRADE)/sdc
	diff constraints/hzc_1200/func.sdc $(GRADE)/sdc/func.sdc
	diff constraints/hzc_1200/shift.sdc $(GRADE)/sdc/shift.sdc

# stages, by the main rules
grade-synth: grade-src grade-sdc
	$(GRADE_MAKE) synth
grade-place: grade-synth
	$(GRADE_MAKE) place
grade-early: grade-place
	$(GRADE_MAKE) early
grade-image: grade-place
	klayout -zz -rd def_file=$(GRADE)/3_place.def -rd png=runs/hzc_1200_place.png -r scripts/layout_image.py

test-grade:
	bash tests/check_grade.sh
