# ECO 2: the register crossing's request falls with reg_ack
#
# ECO 2 is made twice, each time on a routed database of its own level:
# with LEVEL=hzc (the default) on release 1.1's database (build/hzc_eco1),
# which gives release 1.2 in build/hzc_eco2, and with LEVEL=hzc_1200 on
# release 2.0's (build/hzc_1200), which gives release 2.1 in
# build/hzc_1200_eco2. The sources are the level's with the patches in
# eco2/ applied after every released patch, in a copy under the ECO's build
# folder, and the synthesis, SDCs and technology set-up are the level's.

ECO2_LEVEL := $(LEVEL)_eco2
ECO2 := build/$(ECO2_LEVEL)
ECO2_SRC := $(ECO2)/src
ECO2_LOGS := $(ECO2)/logs
ECO2_HANDOFF := $(ECO2)/handoff
ECO2_PATCHES := $(if $(filter hzc,$(LEVEL)),$(ECO1_PATCHES),$(GRADE_PATCHES)) \
  eco2/rtl.patch $(wildcard eco2/bench.patch eco2/spec.patch)
ECO2_PERIOD := $(if $(filter hzc,$(LEVEL)),0.909,0.833)
ECO2_RELEASE := $(if $(filter hzc,$(LEVEL)),1.2,2.1)
ECO2_START_RELEASE := $(if $(filter hzc,$(LEVEL)),release 1.1,release 2.0)
ECO2_SDCS := constraints/tech.sdc $(SDC_DIR)/func.sdc $(SDC_DIR)/shift.sdc
ECO2_SIGNOFF_OUT := build/signoff_$(if $(filter hzc,$(LEVEL)),eco2,grade_eco2)
SIGNOFF_ECO2 := signoff run -j $(THREADS) signoff/$(ECO2_LEVEL).toml

# The start database is read, never remade, from here, so no rule names a
# target, stamp or set-up file of the start's build as a prerequisite.
ECO2_START := $(if $(filter hzc,$(LEVEL)),$(ECO1),$(BUILD))
define eco2_start
@test -f $(ECO2_START)/final.odb || { echo "ECO 2 starts from $(ECO2_START)/final.odb, which is missing"; exit 1; }
endef

.PHONY: eco2-formal eco2-src eco2-synth eco2-patch eco2 eco2-views update-eco2-frozen update-eco2-views signoff-eco2 eco2-ci release-eco2 eco2-checks eco2-layout-checks eco2-sdc-checks eco2-bench image-eco2 release-1.2 release-2.1

# patched sources
$(ECO2)/stamps/src.md5: $(ECO2_PATCHES) design.json $(wildcard rtl/*.v tb/*) doc/interface.rst doc/plan.rst grade/design.py FORCE
	@mkdir -p $(@D) $(ECO2_LOGS)
	@md5sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO2_SRC)/design.json: $(ECO2)/stamps/src.md5
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r rtl tb doc design.json $(ECO2_SRC)/
	for patch in $(ECO2_PATCHES); do patch -s -p1 -d $(ECO2_SRC) < $$patch || exit 1; done
	python3 grade/design.py $@ $(ECO2_SRC) $(ECO2_PERIOD) $(SDC_DIR)/func.sdc

eco2-src: $(ECO2_SRC)/design.json

# synthesis with the level's script and settings
# Its stamp holds the patched RTL and the synthesis settings, so that a
# change of the bench or the specification alone does not redo the layout.
$(ECO2)/stamps/synth.md5: $(ECO2_SRC)/design.json flow/synth.tcl flow/config.tcl
	@{ md5sum $(ECO2_SRC)/rtl/*.v flow/synth.tcl; awk -v keep='design and kit|synthesis' \
	  '/^# ($(SECTIONS))$$/ {section = substr($$0, 3)} index("|" keep "|", "|" section "|")' \
	  flow/config.tcl; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO2)/1_synth.v: $(ECO2)/stamps/synth.md5
	mkdir -p $(ECO2)/reports
	HZC_BUILD_DIR=$(ECO2) RTL_FILES="$$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO2_SRC)/design.json)" \
	  yosys -c flow/synth.tcl > $(ECO2_LOGS)/1_synth.log
	awk '/ cells$$/ {print "ECO 2 synthesis:", $$1, "cells,", $$2, "um2"; exit}' $(ECO2)/reports/synth_stat.txt

eco2-synth: $(ECO2)/1_synth.v

# functional patch of the routed netlist
$(ECO2)/patch.txt: $(ECO2)/1_synth.v eco/cone_patch.py eco2/register_names.txt
	$(eco2_start)
	python3 eco/cone_patch.py --prefix=eco2 $(ECO2_START)/final.v $(ECO2)/1_synth.v $@ $(ECO2)/reports/cone_patch.txt \
	  eco2/register_names.txt $(ECO1_LIBERTY) 2>&1 | tee $(ECO2_LOGS)/cone_patch.log

eco2-patch: $(ECO2)/patch.txt

# the ECO stage: patch, repair, incremental route, fill
# ECO 1's two rounds: the patch with a repair on the placement estimate of
# its nets, then a repair on the first round's extracted parasitics. Both
# keep the start cells in place, and both repair setup at sign-off's margin.
$(ECO2)/patched/final.odb: $(ECO2)/patch.txt eco2/repair_margin.tcl eco/eco1.tcl eco/eco1_hold_places.tcl flow/eco.tcl $(COMMON) $(ECO2_SDCS)
	$(eco2_start)
	mkdir -p $(ECO2)/patched/reports
	cp $(ECO2_START)/final.odb $(ECO2)/patched/6_final.odb
	cp $(ECO2_START)/final.spef $(ECO2)/patched/6_final.spef
	cp $(ECO2)/patch.txt $(ECO2)/patched/patch.txt
	STAGE_DIR=$(ECO2)/patched ECO_NAME=eco2 ECO_PATCH=eco2/repair_margin.tcl ECO_FUNCTIONAL_PATCH=eco/eco1.tcl \
	  ECO_AFTER_REPAIR=eco/eco1_hold_places.tcl $(OPENROAD) flow/eco.tcl > $(ECO2_LOGS)/7_eco_patch.log
	grep '^ECO' $(ECO2_LOGS)/7_eco_patch.log
	cp $(ECO2)/patched/reports/scan_chains.txt $(ECO2)/patched/reports/eco2_*.txt $(ECO2)/reports/

$(ECO2)/final.odb: $(ECO2)/patched/final.odb eco2/repair_margin.tcl eco/eco1_hold_places.tcl flow/eco.tcl
	cp $(ECO2)/patched/final.odb $(ECO2)/6_final.odb
	cp $(ECO2)/patched/final.spef $(ECO2)/6_final.spef
	STAGE_DIR=$(ECO2) ECO_PATCH=eco2/repair_margin.tcl ECO_AFTER_REPAIR=eco/eco1_hold_places.tcl \
	  $(OPENROAD) flow/eco.tcl > $(ECO2_LOGS)/7_eco_timing.log
	grep '^ECO' $(ECO2_LOGS)/7_eco_timing.log

$(ECO2)/final.gds: $(ECO2)/final.odb scripts/stream_gds.sh
	bash scripts/stream_gds.sh $(ECO2) > $(ECO2_LOGS)/6_gds.log 2>&1

eco2: $(ECO2)/final.gds

# hand-off views
# As the start release writes them: functional models at SS with aging, TT
# and FF, shift models at SS with aging and FF, each in a session of its
# own corner, the L's footprint as every model's area, and SDCs with the
# port budgets as numbers for each mode and corner.
ECO2_VIEWS := $(CORNERS:%=hzc_%.lib) hzc_shift_slow.lib hzc_shift_fast.lib
$(ECO2)/views/hzc_%.lib: $(ECO2)/final.odb flow/finish.tcl scripts/corner_timing.tcl scripts/model_derates.tcl scripts/model_area.tcl $(ECO2_SDCS)
	VIEW_CORNER=$* STAGE_DIR=$(ECO2) $(OPENROAD) flow/finish.tcl > $(ECO2_LOGS)/6_view_$*.log
	STAGE_DIR=$(ECO2) MODELS=$@ $(OPENROAD) scripts/model_area.tcl >> $(ECO2_LOGS)/6_view_$*.log
$(ECO2)/views/hzc_shift_%.lib: $(ECO2)/final.odb scripts/mode_model.tcl scripts/corner_timing.tcl scripts/model_derates.tcl scripts/model_area.tcl $(ECO2_SDCS)
	VIEW_MODE=shift VIEW_CORNER=$* STAGE_DIR=$(ECO2) $(OPENROAD) scripts/mode_model.tcl > $(ECO2_LOGS)/6_view_shift_$*.log
$(ECO2_HANDOFF)/sdc.done: $(ECO2)/final.odb scripts/handoff_sdc.sh scripts/handoff_sdc.tcl $(ECO2_SDCS)
	mkdir -p $(ECO2_HANDOFF)
	STAGE_DIR=$(ECO2) bash scripts/handoff_sdc.sh
	cp constraints/tech.sdc $(ECO2_HANDOFF)/tech.sdc
	touch $@
# Filled once, so that checks beside sign-off do not write what it reads.
$(ECO2_HANDOFF)/copied: $(ECO2)/final.gds $(addprefix $(ECO2)/views/,$(ECO2_VIEWS)) $(ECO2_HANDOFF)/sdc.done scripts/tech_setup.tcl
	mkdir -p $(ECO2_HANDOFF)
	cp $(ECO2)/final.gds $(ECO2_HANDOFF)/hzc.gds
	cp $(ECO2)/hzc.lef $(ECO2_HANDOFF)/hzc.lef
	cp $(ECO2)/final.v $(ECO2_HANDOFF)/hzc.v
	cp $(ECO2)/final.spef $(ECO2_HANDOFF)/hzc.spef
	cp $(addprefix $(ECO2)/views/,$(ECO2_VIEWS)) $(ECO2_HANDOFF)/
	cp scripts/tech_setup.tcl $(ECO2_HANDOFF)/
	touch $@

eco2-views: $(ECO2_HANDOFF)/copied

# The frozen table names every start cell that the patch removed, every
# flop that it added to the clock tree and every register that it renamed,
# from the stage's own reports.
update-eco2-frozen:
	python3 eco/frozen_table.py --start $(ECO2_START)/final.odb \
	  --target "$(if $(filter hzc,$(LEVEL)),,LEVEL=$(LEVEL) )update-eco2-frozen" \
	  --eco "ECO 2" --synthesis "$(ECO2_START_RELEASE)" \
	  $(ECO2)/reports/eco2_removed.txt $(ECO2)/reports/eco2_flops.txt $(ECO2)/reports/eco2_renamed.txt \
	  > signoff/$(ECO2_LEVEL).frozen.toml

update-eco2-views:
	mkdir -p views/release_$(ECO2_RELEASE)
	cp $(ECO2_HANDOFF)/hzc.lef $(ECO2_HANDOFF)/hzc_*.lib $(ECO2_HANDOFF)/*.sdc views/release_$(ECO2_RELEASE)/

# sign-off
signoff-eco2:
	$(SIGNOFF_ECO2) --out $(ECO2_SIGNOFF_OUT) $(RECORD) 2>&1 | tee $(ECO2_LOGS)/signoff.log
	grep -q '^SIGNOFF PASS' $(ECO2_LOGS)/signoff.log

# bench only, for CI, which builds no layout
eco2-ci: eco2-src
	$(SIGNOFF_ECO2) --only lock,design,bench --out build/signoff/ci_$(ECO2_LEVEL)
	ECO2_OUT=$(ECO2)/eco2_whitebox bash tests/eco2/run.sh $(ECO2_SRC)

release-eco2:
	$(SIGNOFF_ECO2) --release --out $(ECO2_SIGNOFF_OUT)_release 2>&1 | tee $(ECO2_LOGS)/signoff_release.log
	grep -q '^SIGNOFF PASS' $(ECO2_LOGS)/signoff_release.log

# own checks on the ECO's final database
# The layout and view checks need only the build; the hand-off SDC check
# compares with the ECO's sign-off run, so it comes after that.
eco2-checks: eco2-layout-checks eco2-sdc-checks

eco2-layout-checks: $(ECO2_HANDOFF)/copied
	CHECK_DB=$(ECO2)/final.odb START_DB=$(BUILD)/2_floorplan.odb $(OPENROAD) scripts/check_floorplan.tcl | tee $(ECO2_LOGS)/check_floorplan.log
	CHECK_DB=$(ECO2)/final.odb CHECK_SDC=$(SDC_DIR)/func.sdc $(OPENROAD) scripts/check_clock_layers.tcl | tee $(ECO2_LOGS)/check_clock_layers.log
	CHECK_DB=$(ECO2)/final.odb $(OPENROAD) scripts/check_vt_share.tcl | tee $(ECO2_LOGS)/check_vt_share.log
	for corner in slow typical fast; do \
	  for mode in func shift; do \
	    CHECK_DB=$(ECO2)/final.odb CHECK_SDC=$(SDC_DIR)/$$mode.sdc CORNER=$$corner MODE=$$mode $(OPENROAD) scripts/check_skew.tcl || exit 1; \
	    CHECK_DB=$(ECO2)/final.odb CHECK_SDC=$(SDC_DIR)/$$mode.sdc CORNER=$$corner MODE=$$mode $(OPENROAD) scripts/check_clock_slew.tcl || exit 1; \
	  done; \
	done 2>&1 | tee $(ECO2_LOGS)/check_clock.log
	scripts/scan_shift/run.sh $(ECO2)/final.odb $(ECO2)/reports/scan_chains.txt $(ECO2)/scan_shift
	CHECK_LEF=$(ECO2)/hzc.lef $(OPENROAD) scripts/check_abstract.tcl | tee $(ECO2_LOGS)/check_abstract.log
	for corner in $(CORNERS); do STAGE_DIR=$(ECO2) CHECK_AREA=1 CORNER=$$corner $(OPENROAD) scripts/check_views.tcl || exit 1; done 2>&1 | tee $(ECO2_LOGS)/check_views.log
	for corner in slow fast; do STAGE_DIR=$(ECO2) VIEW_MODE=shift CHECK_AREA=1 CORNER=$$corner $(OPENROAD) scripts/check_views.tcl || exit 1; done 2>&1 | tee $(ECO2_LOGS)/check_shift_views.log
	STAGE_DIR=$(ECO2) CASES_DIR=$(ECO2)/tests bash tests/check_shift_views.sh | tee $(ECO2_LOGS)/test_shift_views.log

eco2-sdc-checks: $(ECO2_HANDOFF)/copied
	test -f $(ECO2_SIGNOFF_OUT)/report.json || { echo "the hand-off SDC check needs the ECO's sign-off run in $(ECO2_SIGNOFF_OUT)"; exit 1; }
	STAGE_DIR=$(ECO2) SIGNOFF_DIR=$(ECO2_SIGNOFF_OUT) bash scripts/check_handoff_sdc.sh | tee $(ECO2_LOGS)/check_handoff_sdc.log
	STAGE_DIR=$(ECO2) SIGNOFF_DIR=$(ECO2_SIGNOFF_OUT) CASES_DIR=$(ECO2)/tests bash tests/check_handoff_sdc.sh | tee $(ECO2_LOGS)/test_handoff_sdc.log

# the white-box bench, the reset check and the derate check on the ECO's
# sources and netlist
eco2-bench: $(ECO2)/1_synth.v
	WHITEBOX_SOURCES=$(ECO2_SRC) WHITEBOX_OUT=$(ECO2)/whitebox bash tests/whitebox/run.sh | tee $(ECO2_LOGS)/whitebox.log
	ECO2_OUT=$(ECO2)/eco2_whitebox bash tests/eco2/run.sh $(ECO2_SRC) | tee $(ECO2_LOGS)/eco2_whitebox.log
	XCHECK_DESIGN=$(ECO2_SRC)/design.json XCHECK_OUT=$(ECO2)/xcheck bash scripts/xcheck/run.sh | tail -3
	for sdc in $(SDC_DIR)/func.sdc $(SDC_DIR)/shift.sdc; do \
	  HZC_SDC=$$sdc HZC_NETLIST=$(ECO2)/1_synth.v sta -no_splash -exit scripts/check_derates.tcl || exit 1; \
	done | tee $(ECO2_LOGS)/check_derates.log
	! HZC_SDC=tests/cases/derates_wrong.sdc HZC_NETLIST=$(ECO2)/1_synth.v sta -no_splash -exit scripts/check_derates.tcl > $(ECO2_LOGS)/check_derates_bad.log

# formal check of the register crossing with ECO 2, under the power-on
# rule; the crossing's RTL is the same at both levels
eco2-formal:
	@mkdir -p build
	bash tests/eco2_formal/run.sh | tee build/eco2_formal.log

# layout picture with the cells that ECO 2 added in red
image-eco2: $(ECO2)/final.gds
	klayout -zz -rd def_file=$(ECO2)/final.def -rd start_def=$(ECO2_START)/final.def \
	  -rd png=runs/$(ECO2_LEVEL)_route.png -rd wires=1 -r scripts/layout_image.py

# Release 1.2 from a clean checkout: release 1.0 to its views, ECO 1 to its
# routed database, then ECO 2 on that, its sign-off and every own check on
# its database. The layout checks run beside sign-off. The target fails
# unless sign-off says SIGNOFF PASS and every own check passes.
release-1.2:
	rm -rf build/hzc $(ECO1) build/hzc_eco2 build/signoff_eco2 build/signoff_eco2_release
	$(MAKE) LEVEL=hzc views
	$(MAKE) LEVEL=hzc $(ECO1)/final.odb
	$(MAKE) LEVEL=hzc eco2-views
	@failed=""; \
	{ $(MAKE) LEVEL=hzc eco2-layout-checks > build/eco2-layout-checks.log 2>&1 || echo eco2-layout-checks > build/eco2-checks.failed; } & \
	$(MAKE) LEVEL=hzc signoff-eco2 RECORD=$(RECORD) || failed="$$failed sign-off"; \
	wait; \
	cat build/eco2-layout-checks.log; \
	! test -f build/eco2-checks.failed || failed="$$failed eco2-layout-checks"; \
	rm -f build/eco2-checks.failed; \
	for target in eco2-sdc-checks eco2-bench; do \
	  $(MAKE) LEVEL=hzc $$target 2>&1 | tee build/hzc_eco2/logs/make_$$target.log || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "make release-1.2: FAILED:$$failed"; exit 1; fi; \
	echo "make release-1.2: SIGNOFF PASS for hzc_eco2, and every own check passed"

# Release 2.1 from a clean checkout: release 1.0 to its pins, the grade to
# its routed database, then ECO 2 on that, its sign-off, every own check on
# its database and the white-box bench and reset check on its sources.
release-2.1:
	rm -rf $(GRADE) build/hzc_1200_eco2 build/signoff_grade_eco2 build/signoff_grade_eco2_release
	$(MAKE) LEVEL=hzc build/hzc/2_3_pins.odb
	$(MAKE) LEVEL=hzc grade-synth
	$(GRADE_MAKE) eco
	$(GRADE_MAKE) eco2-views
	@failed=""; \
	{ $(GRADE_MAKE) eco2-layout-checks > build/grade-eco2-layout-checks.log 2>&1 || echo eco2-layout-checks > build/grade-eco2-checks.failed; } & \
	$(GRADE_MAKE) signoff-eco2 RECORD=$(RECORD) || failed="$$failed sign-off"; \
	wait; \
	cat build/grade-eco2-layout-checks.log; \
	! test -f build/grade-eco2-checks.failed || failed="$$failed eco2-layout-checks"; \
	rm -f build/grade-eco2-checks.failed; \
	for target in eco2-sdc-checks eco2-bench; do \
	  $(GRADE_MAKE) $$target 2>&1 | tee build/hzc_1200_eco2/logs/make_$$target.log || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "make release-2.1: FAILED:$$failed"; exit 1; fi; \
	echo "make release-2.1: SIGNOFF PASS for hzc_1200_eco2, and every own check passed"
