# hzc_1200: the 1.2 GHz speed grade of release 1.1's function
#
# Sources: release 1.0's RTL, bench and specification with ECO 1's patches
# and the grade's own timing patch (grade/timing.patch), applied to a copy
# in build/hzc_1200/src. Release 1.0's files are never written. The stages
# are the main Makefile's rules run with LEVEL=hzc_1200, which read the
# grade's build folder, sources and mode SDCs (constraints/hzc_1200).

GRADE := build/hzc_1200
GRADE_SRC := $(GRADE)/src
GRADE_PATCHES := $(ECO1_PATCHES) grade/spec.patch $(wildcard grade/timing.patch)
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

# routed block, by the main rules
grade-gds: grade-synth
	$(GRADE_MAKE) gds

# hand-off views of release 2.0
# As release 1.1's: functional models at SS with aging, TT and FF, shift
# models at SS with aging and FF, the L's footprint as every model's area,
# and SDCs with the port budgets as numbers for each mode and corner. Each
# model is written in a session of its own corner.
GRADE_ENV := HZC_LEVEL=hzc_1200 HZC_BUILD_DIR=$(GRADE)
GRADE_HANDOFF := $(GRADE)/handoff
GRADE_SDCS := constraints/tech.sdc constraints/hzc_1200/func.sdc constraints/hzc_1200/shift.sdc
GRADE_VIEWS := $(CORNERS:%=hzc_%.lib) hzc_shift_slow.lib hzc_shift_fast.lib
$(GRADE)/views/hzc_%.lib: $(GRADE)/final.odb flow/finish.tcl scripts/corner_timing.tcl scripts/model_derates.tcl scripts/model_area.tcl $(GRADE_SDCS)
	$(GRADE_ENV) VIEW_CORNER=$* $(OPENROAD) flow/finish.tcl > $(GRADE)/logs/6_view_$*.log
	$(GRADE_ENV) MODELS=$@ $(OPENROAD) scripts/model_area.tcl >> $(GRADE)/logs/6_view_$*.log
$(GRADE)/views/hzc_shift_%.lib: $(GRADE)/final.odb scripts/mode_model.tcl scripts/corner_timing.tcl scripts/model_derates.tcl scripts/model_area.tcl $(GRADE_SDCS)
	$(GRADE_ENV) VIEW_MODE=shift VIEW_CORNER=$* $(OPENROAD) scripts/mode_model.tcl > $(GRADE)/logs/6_view_shift_$*.log
$(GRADE_HANDOFF)/sdc.done: $(GRADE)/final.odb scripts/handoff_sdc.sh scripts/handoff_sdc.tcl $(GRADE_SDCS)
	mkdir -p $(GRADE_HANDOFF)
	$(GRADE_ENV) STAGE_DIR=$(GRADE) bash scripts/handoff_sdc.sh
	cp constraints/tech.sdc $(GRADE_HANDOFF)/tech.sdc
	touch $@
# Filled once, so that checks beside sign-off do not write what it reads.
$(GRADE_HANDOFF)/copied: $(GRADE)/final.gds $(addprefix $(GRADE)/views/,$(GRADE_VIEWS)) $(GRADE_HANDOFF)/sdc.done scripts/tech_setup.tcl
	mkdir -p $(GRADE_HANDOFF)
	cp $(GRADE)/final.gds $(GRADE_HANDOFF)/hzc.gds
	cp $(GRADE)/hzc.lef $(GRADE_HANDOFF)/hzc.lef
	cp $(GRADE)/final.v $(GRADE_HANDOFF)/hzc.v
	cp $(GRADE)/final.spef $(GRADE_HANDOFF)/hzc.spef
	cp $(addprefix $(GRADE)/views/,$(GRADE_VIEWS)) $(GRADE_HANDOFF)/
	cp scripts/tech_setup.tcl $(GRADE_HANDOFF)/
	touch $@

.PHONY: grade-gds grade-views update-grade-views signoff-grade release-grade grade-checks grade-layout-checks grade-sdc-checks grade-bench release-2.0 image-grade
grade-views: grade-gds
	$(MAKE) $(GRADE_HANDOFF)/copied

update-grade-views:
	mkdir -p views/release_2.0
	cp $(GRADE_HANDOFF)/hzc.lef $(GRADE_HANDOFF)/hzc_*.lib $(GRADE_HANDOFF)/*.sdc views/release_2.0/

# sign-off of the grade
# frozen compares with release 1.0's database after pin placement.
signoff-grade:
	@test -f build/hzc/2_3_pins.odb || { echo "frozen needs release 1.0's database after pins: make build/hzc/2_3_pins.odb"; exit 1; }
	$(SIGNOFF_GRADE) --out build/signoff_grade $(RECORD) 2>&1 | tee $(GRADE)/logs/signoff.log
	grep -q '^SIGNOFF PASS' $(GRADE)/logs/signoff.log

release-grade:
	$(SIGNOFF_GRADE) --release --out build/signoff_grade_release 2>&1 | tee $(GRADE)/logs/signoff_release.log
	grep -q '^SIGNOFF PASS' $(GRADE)/logs/signoff_release.log

# own checks on the grade's final database
grade-checks: grade-layout-checks grade-sdc-checks grade-bench

grade-layout-checks:
	$(MAKE) $(GRADE_HANDOFF)/copied
	$(GRADE_ENV) CHECK_DB=$(GRADE)/final.odb START_DB=$(GRADE)/2_floorplan.odb $(OPENROAD) scripts/check_floorplan.tcl | tee $(GRADE)/logs/check_floorplan.log
	$(GRADE_ENV) CHECK_DB=$(GRADE)/final.odb CHECK_SDC=constraints/hzc_1200/func.sdc $(OPENROAD) scripts/check_clock_layers.tcl | tee $(GRADE)/logs/check_clock_layers.log
	$(GRADE_ENV) CHECK_DB=$(GRADE)/final.odb $(OPENROAD) scripts/check_vt_share.tcl | tee $(GRADE)/logs/check_vt_share.log
	for corner in slow typical fast; do \
	  for mode in func shift; do \
	    $(GRADE_ENV) CHECK_DB=$(GRADE)/final.odb CHECK_SDC=constraints/hzc_1200/$$mode.sdc CORNER=$$corner MODE=$$mode $(OPENROAD) scripts/check_skew.tcl || exit 1; \
	    $(GRADE_ENV) CHECK_DB=$(GRADE)/final.odb CHECK_SDC=constraints/hzc_1200/$$mode.sdc CORNER=$$corner MODE=$$mode $(OPENROAD) scripts/check_clock_slew.tcl || exit 1; \
	  done; \
	done 2>&1 | tee $(GRADE)/logs/check_clock.log
	$(GRADE_ENV) scripts/scan_shift/run.sh $(GRADE)/final.odb $(GRADE)/reports/scan_chains.txt $(GRADE)/scan_shift
	$(GRADE_ENV) CHECK_LEF=$(GRADE)/hzc.lef $(OPENROAD) scripts/check_abstract.tcl | tee $(GRADE)/logs/check_abstract.log
	for corner in $(CORNERS); do $(GRADE_ENV) STAGE_DIR=$(GRADE) CHECK_AREA=1 CORNER=$$corner $(OPENROAD) scripts/check_views.tcl || exit 1; done 2>&1 | tee $(GRADE)/logs/check_views.log
	for corner in slow fast; do $(GRADE_ENV) STAGE_DIR=$(GRADE) VIEW_MODE=shift CHECK_AREA=1 CORNER=$$corner $(OPENROAD) scripts/check_views.tcl || exit 1; done 2>&1 | tee $(GRADE)/logs/check_shift_views.log
	$(GRADE_ENV) STAGE_DIR=$(GRADE) bash tests/check_shift_views.sh | tee $(GRADE)/logs/test_shift_views.log

grade-sdc-checks:
	$(MAKE) $(GRADE_HANDOFF)/copied
	test -f build/signoff_grade/report.json || { echo "the hand-off SDC check needs the grade's sign-off run"; exit 1; }
	$(GRADE_ENV) STAGE_DIR=$(GRADE) SIGNOFF_DIR=build/signoff_grade bash scripts/check_handoff_sdc.sh | tee $(GRADE)/logs/check_handoff_sdc.log
	$(GRADE_ENV) STAGE_DIR=$(GRADE) SIGNOFF_DIR=build/signoff_grade bash tests/check_handoff_sdc.sh | tee $(GRADE)/logs/test_handoff_sdc.log

# the white-box bench on the grade's sources, and the grade's own scripts
grade-bench: grade-src
	WHITEBOX_SOURCES=$(GRADE_SRC) WHITEBOX_OUT=$(GRADE)/whitebox bash tests/whitebox/run.sh | tee $(GRADE)/logs/whitebox.log
	XCHECK_DESIGN=$(GRADE_SRC)/design.json XCHECK_OUT=$(GRADE)/xcheck bash scripts/xcheck/run.sh | tail -3
	bash tests/check_grade.sh | tee $(GRADE)/logs/check_grade.log
	$(GRADE_MAKE) check-derates

# Release 2.0 from a clean checkout: release 1.0 to its pins, which frozen
# reads, then the grade to its views, its sign-off and every own check on
# its database. The layout checks run beside sign-off. The target fails
# unless sign-off says SIGNOFF PASS and every own check passes.
release-2.0:
	rm -rf $(GRADE) build/signoff_grade build/signoff_grade_release
	$(MAKE) build/hzc/2_3_pins.odb
	$(MAKE) grade-views
	@failed=""; \
	{ $(MAKE) grade-layout-checks > build/grade-layout-checks.log 2>&1 || echo grade-layout-checks > build/grade-checks.failed; } & \
	$(MAKE) signoff-grade RECORD=$(RECORD) || failed="$$failed sign-off"; \
	wait; \
	cat build/grade-layout-checks.log; \
	! test -f build/grade-checks.failed || failed="$$failed grade-layout-checks"; \
	rm -f build/grade-checks.failed; \
	for target in grade-sdc-checks grade-bench; do \
	  $(MAKE) $$target 2>&1 | tee $(GRADE)/logs/make_$$target.log || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "make release-2.0: FAILED:$$failed"; exit 1; fi; \
	echo "make release-2.0: SIGNOFF PASS for hzc_1200, and every own check passed"

# layout picture of the grade
image-grade: $(GRADE)/final.gds
	klayout -zz -rd def_file=$(GRADE)/final.def -rd png=runs/hzc_1200_route.png -rd wires=1 -r scripts/layout_image.py
