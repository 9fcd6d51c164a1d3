# Rules of an ECO on a routed database of the level
#
# $(call eco_level,N) gives ECO N's rules once its own file has set
# ECON_PATCHES (the patches after the released ones), ECON_START (the
# build folder of the start database), ECON_RELEASE and
# ECON_START_RELEASE. Every ECO after the first repairs setup at
# sign-off's margin with eco2/repair_margin.tcl.

define eco_level
ECO$(1)_LEVEL := $$(LEVEL)_eco$(1)
ECO$(1) := build/$$(ECO$(1)_LEVEL)
ECO$(1)_SRC := $$(ECO$(1))/src
ECO$(1)_LOGS := $$(ECO$(1))/logs
ECO$(1)_HANDOFF := $$(ECO$(1))/handoff
ECO$(1)_PERIOD := $$(if $$(filter hzc,$$(LEVEL)),0.909,0.833)
ECO$(1)_SDCS := constraints/tech.sdc $$(SDC_DIR)/func.sdc $$(SDC_DIR)/shift.sdc
ECO$(1)_SIGNOFF_OUT := build/signoff_$$(if $$(filter hzc,$$(LEVEL)),eco$(1),grade_eco$(1))
SIGNOFF_ECO$(1) := signoff run -j $$(THREADS) signoff/$$(ECO$(1)_LEVEL).toml

# The start database is read, never remade, from here, so no rule names a
# target, stamp or set-up file of the start's build as a prerequisite.
eco$(1)_start = @test -f $$(ECO$(1)_START)/final.odb || { echo "ECO $(1) starts from $$(ECO$(1)_START)/final.odb, which is missing"; exit 1; }

.PHONY: eco$(1)-src eco$(1)-synth eco$(1)-patch eco$(1) eco$(1)-views update-eco$(1)-frozen update-eco$(1)-views signoff-eco$(1) release-eco$(1) eco$(1)-checks eco$(1)-layout-checks eco$(1)-sdc-checks image-eco$(1)

# patched sources
$$(ECO$(1))/stamps/src.md5: $$(ECO$(1)_PATCHES) design.json $$(wildcard rtl/*.v tb/*) doc/interface.rst doc/plan.rst grade/design.py FORCE
	@mkdir -p $$(@D) $$(ECO$(1)_LOGS)
	@md5sum $$(filter-out FORCE,$$^) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$$(ECO$(1)_SRC)/design.json: $$(ECO$(1))/stamps/src.md5
	rm -rf $$(ECO$(1)_SRC)
	mkdir -p $$(ECO$(1)_SRC)
	cp -r rtl tb doc design.json $$(ECO$(1)_SRC)/
	for patch in $$(ECO$(1)_PATCHES); do patch -s -p1 -d $$(ECO$(1)_SRC) < $$$$patch || exit 1; done
	python3 grade/design.py $$@ $$(ECO$(1)_SRC) $$(ECO$(1)_PERIOD) $$(SDC_DIR)/func.sdc

eco$(1)-src: $$(ECO$(1)_SRC)/design.json

# synthesis with the level's script and settings
# Its stamp holds the patched RTL and the synthesis settings, so that a
# change of the bench or the specification alone does not redo the layout.
$$(ECO$(1))/stamps/synth.md5: $$(ECO$(1)_SRC)/design.json flow/synth.tcl flow/config.tcl
	@{ md5sum $$(ECO$(1)_SRC)/rtl/*.v flow/synth.tcl; awk -v keep='design and kit|synthesis' \
	  '/^# ($$(SECTIONS))$$$$/ {section = substr($$$$0, 3)} index("|" keep "|", "|" section "|")' \
	  flow/config.tcl; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$$(ECO$(1))/1_synth.v: $$(ECO$(1))/stamps/synth.md5
	mkdir -p $$(ECO$(1))/reports
	HZC_BUILD_DIR=$$(ECO$(1)) RTL_FILES="$$$$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $$(ECO$(1)_SRC)/design.json)" \
	  yosys -c flow/synth.tcl > $$(ECO$(1)_LOGS)/1_synth.log
	awk '/ cells$$$$/ {print "ECO $(1) synthesis:", $$$$1, "cells,", $$$$2, "um2"; exit}' $$(ECO$(1))/reports/synth_stat.txt

eco$(1)-synth: $$(ECO$(1))/1_synth.v

# functional patch of the routed netlist
$$(ECO$(1))/patch.txt: $$(ECO$(1))/1_synth.v eco/cone_patch.py eco$(1)/register_names.txt
	$$(eco$(1)_start)
	python3 eco/cone_patch.py --prefix=eco$(1) $$(ECO$(1)_START)/final.v $$(ECO$(1))/1_synth.v $$@ $$(ECO$(1))/reports/cone_patch.txt \
	  eco$(1)/register_names.txt $$(ECO1_LIBERTY) 2>&1 | tee $$(ECO$(1)_LOGS)/cone_patch.log

eco$(1)-patch: $$(ECO$(1))/patch.txt

# the ECO stage: patch, repair, incremental route, fill
# ECO 1's two rounds: the patch with a repair on the placement estimate of
# its nets, then a repair on the first round's extracted parasitics. Both
# keep the start cells in place, and both repair setup at sign-off's margin.
$$(ECO$(1))/patched/final.odb: $$(ECO$(1))/patch.txt eco2/repair_margin.tcl eco/eco1.tcl eco/eco1_hold_places.tcl flow/eco.tcl $$(COMMON) $$(ECO$(1)_SDCS)
	$$(eco$(1)_start)
	mkdir -p $$(ECO$(1))/patched/reports
	cp $$(ECO$(1)_START)/final.odb $$(ECO$(1))/patched/6_final.odb
	cp $$(ECO$(1)_START)/final.spef $$(ECO$(1))/patched/6_final.spef
	cp $$(ECO$(1))/patch.txt $$(ECO$(1))/patched/patch.txt
	STAGE_DIR=$$(ECO$(1))/patched ECO_NAME=eco$(1) ECO_PATCH=eco2/repair_margin.tcl ECO_FUNCTIONAL_PATCH=eco/eco1.tcl \
	  ECO_AFTER_REPAIR=eco/eco1_hold_places.tcl $$(OPENROAD) flow/eco.tcl > $$(ECO$(1)_LOGS)/7_eco_patch.log
	grep '^ECO' $$(ECO$(1)_LOGS)/7_eco_patch.log
	cp $$(ECO$(1))/patched/reports/scan_chains.txt $$(ECO$(1))/patched/reports/eco$(1)_*.txt $$(ECO$(1))/reports/

$$(ECO$(1))/final.odb: $$(ECO$(1))/patched/final.odb eco2/repair_margin.tcl eco/eco1_hold_places.tcl flow/eco.tcl
	cp $$(ECO$(1))/patched/final.odb $$(ECO$(1))/6_final.odb
	cp $$(ECO$(1))/patched/final.spef $$(ECO$(1))/6_final.spef
	STAGE_DIR=$$(ECO$(1)) ECO_PATCH=eco2/repair_margin.tcl ECO_AFTER_REPAIR=eco/eco1_hold_places.tcl \
	  $$(OPENROAD) flow/eco.tcl > $$(ECO$(1)_LOGS)/7_eco_timing.log
	grep '^ECO' $$(ECO$(1)_LOGS)/7_eco_timing.log

$$(ECO$(1))/final.gds: $$(ECO$(1))/final.odb scripts/stream_gds.sh
	bash scripts/stream_gds.sh $$(ECO$(1)) > $$(ECO$(1)_LOGS)/6_gds.log 2>&1

eco$(1): $$(ECO$(1))/final.gds

# hand-off views
# As the start release writes them: functional models at SS with aging, TT
# and FF, shift models at SS with aging and FF, each in a session of its
# own corner, the L's footprint as every model's area, and SDCs with the
# port budgets as numbers for each mode and corner.
ECO$(1)_VIEWS := $$(CORNERS:%=hzc_%.lib) hzc_shift_slow.lib hzc_shift_fast.lib
$$(ECO$(1))/views/hzc_%.lib: $$(ECO$(1))/final.odb flow/finish.tcl scripts/corner_timing.tcl scripts/model_derates.tcl scripts/model_area.tcl $$(ECO$(1)_SDCS)
	VIEW_CORNER=$$* STAGE_DIR=$$(ECO$(1)) $$(OPENROAD) flow/finish.tcl > $$(ECO$(1)_LOGS)/6_view_$$*.log
	STAGE_DIR=$$(ECO$(1)) MODELS=$$@ $$(OPENROAD) scripts/model_area.tcl >> $$(ECO$(1)_LOGS)/6_view_$$*.log
$$(ECO$(1))/views/hzc_shift_%.lib: $$(ECO$(1))/final.odb scripts/mode_model.tcl scripts/corner_timing.tcl scripts/model_derates.tcl scripts/model_area.tcl $$(ECO$(1)_SDCS)
	VIEW_MODE=shift VIEW_CORNER=$$* STAGE_DIR=$$(ECO$(1)) $$(OPENROAD) scripts/mode_model.tcl > $$(ECO$(1)_LOGS)/6_view_shift_$$*.log
$$(ECO$(1)_HANDOFF)/sdc.done: $$(ECO$(1))/final.odb scripts/handoff_sdc.sh scripts/handoff_sdc.tcl $$(ECO$(1)_SDCS)
	mkdir -p $$(ECO$(1)_HANDOFF)
	STAGE_DIR=$$(ECO$(1)) bash scripts/handoff_sdc.sh
	cp constraints/tech.sdc $$(ECO$(1)_HANDOFF)/tech.sdc
	touch $$@
# Filled once, so that checks beside sign-off do not write what it reads.
$$(ECO$(1)_HANDOFF)/copied: $$(ECO$(1))/final.gds $$(addprefix $$(ECO$(1))/views/,$$(ECO$(1)_VIEWS)) $$(ECO$(1)_HANDOFF)/sdc.done scripts/tech_setup.tcl
	mkdir -p $$(ECO$(1)_HANDOFF)
	cp $$(ECO$(1))/final.gds $$(ECO$(1)_HANDOFF)/hzc.gds
	cp $$(ECO$(1))/hzc.lef $$(ECO$(1)_HANDOFF)/hzc.lef
	cp $$(ECO$(1))/final.v $$(ECO$(1)_HANDOFF)/hzc.v
	cp $$(ECO$(1))/final.spef $$(ECO$(1)_HANDOFF)/hzc.spef
	cp $$(addprefix $$(ECO$(1))/views/,$$(ECO$(1)_VIEWS)) $$(ECO$(1)_HANDOFF)/
	cp scripts/tech_setup.tcl $$(ECO$(1)_HANDOFF)/
	touch $$@

eco$(1)-views: $$(ECO$(1)_HANDOFF)/copied

# The frozen table names every start cell that the patch removed, every
# flop that it added to the clock tree and every register that it renamed,
# from the stage's own reports.
update-eco$(1)-frozen:
	python3 eco/frozen_table.py --start $$(ECO$(1)_START)/final.odb \
	  --target "$$(if $$(filter hzc,$$(LEVEL)),,LEVEL=$$(LEVEL) )update-eco$(1)-frozen" \
	  --eco "ECO $(1)" --synthesis "$$(ECO$(1)_START_RELEASE)" \
	  $$(ECO$(1))/reports/eco$(1)_removed.txt $$(ECO$(1))/reports/eco$(1)_flops.txt $$(ECO$(1))/reports/eco$(1)_renamed.txt \
	  > signoff/$$(ECO$(1)_LEVEL).frozen.toml

update-eco$(1)-views:
	mkdir -p views/release_$$(ECO$(1)_RELEASE)
	cp $$(ECO$(1)_HANDOFF)/hzc.lef $$(ECO$(1)_HANDOFF)/hzc_*.lib $$(ECO$(1)_HANDOFF)/*.sdc views/release_$$(ECO$(1)_RELEASE)/

# sign-off
signoff-eco$(1):
	$$(SIGNOFF_ECO$(1)) --out $$(ECO$(1)_SIGNOFF_OUT) $$(RECORD) 2>&1 | tee $$(ECO$(1)_LOGS)/signoff.log
	grep -q '^SIGNOFF PASS' $$(ECO$(1)_LOGS)/signoff.log

release-eco$(1):
	$$(SIGNOFF_ECO$(1)) --release --out $$(ECO$(1)_SIGNOFF_OUT)_release 2>&1 | tee $$(ECO$(1)_LOGS)/signoff_release.log
	grep -q '^SIGNOFF PASS' $$(ECO$(1)_LOGS)/signoff_release.log

# own checks on the ECO's final database
# The layout and view checks need only the build; the hand-off SDC check
# compares with the ECO's sign-off run, so it comes after that.
eco$(1)-checks: eco$(1)-layout-checks eco$(1)-sdc-checks

eco$(1)-layout-checks: $$(ECO$(1)_HANDOFF)/copied
	CHECK_DB=$$(ECO$(1))/final.odb START_DB=$$(BUILD)/2_floorplan.odb $$(OPENROAD) scripts/check_floorplan.tcl | tee $$(ECO$(1)_LOGS)/check_floorplan.log
	CHECK_DB=$$(ECO$(1))/final.odb CHECK_SDC=$$(SDC_DIR)/func.sdc $$(OPENROAD) scripts/check_clock_layers.tcl | tee $$(ECO$(1)_LOGS)/check_clock_layers.log
	CHECK_DB=$$(ECO$(1))/final.odb $$(OPENROAD) scripts/check_vt_share.tcl | tee $$(ECO$(1)_LOGS)/check_vt_share.log
	for corner in slow typical fast; do \
	  for mode in func shift; do \
	    CHECK_DB=$$(ECO$(1))/final.odb CHECK_SDC=$$(SDC_DIR)/$$$$mode.sdc CORNER=$$$$corner MODE=$$$$mode $$(OPENROAD) scripts/check_skew.tcl || exit 1; \
	    CHECK_DB=$$(ECO$(1))/final.odb CHECK_SDC=$$(SDC_DIR)/$$$$mode.sdc CORNER=$$$$corner MODE=$$$$mode $$(OPENROAD) scripts/check_clock_slew.tcl || exit 1; \
	  done; \
	done 2>&1 | tee $$(ECO$(1)_LOGS)/check_clock.log
	scripts/scan_shift/run.sh $$(ECO$(1))/final.odb $$(ECO$(1))/reports/scan_chains.txt $$(ECO$(1))/scan_shift
	CHECK_LEF=$$(ECO$(1))/hzc.lef $$(OPENROAD) scripts/check_abstract.tcl | tee $$(ECO$(1)_LOGS)/check_abstract.log
	for corner in $$(CORNERS); do STAGE_DIR=$$(ECO$(1)) CHECK_AREA=1 CORNER=$$$$corner $$(OPENROAD) scripts/check_views.tcl || exit 1; done 2>&1 | tee $$(ECO$(1)_LOGS)/check_views.log
	for corner in slow fast; do STAGE_DIR=$$(ECO$(1)) VIEW_MODE=shift CHECK_AREA=1 CORNER=$$$$corner $$(OPENROAD) scripts/check_views.tcl || exit 1; done 2>&1 | tee $$(ECO$(1)_LOGS)/check_shift_views.log
	STAGE_DIR=$$(ECO$(1)) CASES_DIR=$$(ECO$(1))/tests bash tests/check_shift_views.sh | tee $$(ECO$(1)_LOGS)/test_shift_views.log

eco$(1)-sdc-checks: $$(ECO$(1)_HANDOFF)/copied
	test -f $$(ECO$(1)_SIGNOFF_OUT)/report.json || { echo "the hand-off SDC check needs the ECO's sign-off run in $$(ECO$(1)_SIGNOFF_OUT)"; exit 1; }
	STAGE_DIR=$$(ECO$(1)) SIGNOFF_DIR=$$(ECO$(1)_SIGNOFF_OUT) bash scripts/check_handoff_sdc.sh | tee $$(ECO$(1)_LOGS)/check_handoff_sdc.log
	STAGE_DIR=$$(ECO$(1)) SIGNOFF_DIR=$$(ECO$(1)_SIGNOFF_OUT) CASES_DIR=$$(ECO$(1))/tests bash tests/check_handoff_sdc.sh | tee $$(ECO$(1)_LOGS)/test_handoff_sdc.log

# layout picture with the cells that ECO $(1) added in red
image-eco$(1): $$(ECO$(1))/final.gds
	klayout -zz -rd def_file=$$(ECO$(1))/final.def -rd start_def=$$(ECO$(1)_START)/final.def \
	  -rd png=runs/$$(ECO$(1)_LEVEL)_route.png -rd wires=1 -r scripts/layout_image.py
endef
