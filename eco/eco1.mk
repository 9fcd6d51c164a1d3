# ECO 1: SURVIVOR_LIMIT, made on release 1.0's routed database
#
# The patches in eco/ are applied to a copy of the sources in
# build/hzc_eco1/src. Release 1.0's files are never written.

ECO1 := build/hzc_eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCHES := eco/rtl.patch eco/bench.patch eco/spec.patch
ECO1_LOGS := $(ECO1)/logs

# Release 1.0's database is read, never remade, from here: its build runs
# first (make views), and its sign-off may run beside these rules, so none
# of them names a release 1.0 target, stamp or set-up file as a
# prerequisite.
ECO1_START := $(BUILD)/final.odb
ECO1_CONSTRAINTS := constraints/tech.sdc constraints/func.sdc constraints/shift.sdc
define eco1_start
@test -f $(ECO1_START) || { echo "ECO 1 starts from release 1.0's database: make views first"; exit 1; }
endef
SIGNOFF_ECO1 := signoff run -j $(THREADS) signoff/hzc_eco1.toml

.PHONY: image-eco1 eco1-layout-checks eco1-sdc-checks update-eco1-frozen update-eco1-views eco1-src eco1-synth eco1 eco1-views eco1-checks eco1-release-bench release-1.1 signoff-eco1 release-eco1

# patched sources
# design.json names its files from the project's root, so the copy's names
# get the copy's folder in front.
$(ECO1)/stamps/src.md5: $(ECO1_PATCHES) design.json $(wildcard rtl/*.v tb/*) doc/interface.rst FORCE
	@mkdir -p $(@D) $(ECO1_LOGS)
	@md5sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO1_SRC)/design.json: $(ECO1)/stamps/src.md5
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb doc design.json $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do patch -s -p1 -d $(ECO1_SRC) < $$patch || exit 1; done
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	  prefix = lambda name: sys.argv[2] + "/" + name; \
	  d["files"] = [prefix(f) for f in d["files"]]; \
	  d["bench"]["files"] = [prefix(f) for f in d["bench"]["files"]]; \
	  d["model"] = prefix(d["model"]); \
	  json.dump(d, open(sys.argv[1], "w"), indent=2)' $@ $(ECO1_SRC)

eco1-src: $(ECO1_SRC)/design.json

# synthesis with release 1.0's script and settings
# flow/synth.tcl writes into build/hzc, so it runs from a folder where that
# name leads to the ECO's build folder.
$(ECO1)/1_synth.v: $(ECO1_SRC)/design.json flow/synth.tcl flow/config.tcl
	mkdir -p $(ECO1)/synth_root/build $(ECO1)/reports
	ln -sfn $(CURDIR)/flow $(ECO1)/synth_root/flow
	ln -sfn $(CURDIR)/$(ECO1) $(ECO1)/synth_root/build/hzc
	cd $(ECO1)/synth_root && RTL_FILES="$(addprefix $(CURDIR)/$(ECO1_SRC)/,$(RTL))" \
	  yosys -c flow/synth.tcl > $(CURDIR)/$(ECO1_LOGS)/1_synth.log
	awk '/ cells$$/ {print "ECO 1 synthesis:", $$1, "cells,", $$2, "um2"; exit}' $(ECO1)/reports/synth_stat.txt

eco1-synth: $(ECO1)/1_synth.v

# functional patch of the routed netlist
ECO1_LIBERTY = $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/, \
  $(foreach vt,LVT SLVT,$(foreach group,AO OA SIMPLE,asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz) \
    asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  fakeram_256x128.lib fakeram_256x64.lib fakeram7_256x32.lib)
$(ECO1)/patch.txt: $(ECO1)/1_synth.v eco/cone_patch.py eco/register_names.txt
	$(eco1_start)
	python3 eco/cone_patch.py $(BUILD)/final.v $(ECO1)/1_synth.v $@ $(ECO1)/reports/cone_patch.txt \
	  eco/register_names.txt $(ECO1_LIBERTY) 2>&1 | tee $(ECO1_LOGS)/cone_patch.log

# the ECO stage: patch, repair, incremental route, fill
# Two rounds of release 1.0's timing ECO. The first applies the patch and
# repairs on the placement estimate of the patch's nets; the second repairs
# on the first round's extracted parasitics, since the routed wires of the
# new nets are what decides (run 115). Both keep the start cells in place.
ECO1_PATCHED := $(ECO1)/patched
$(ECO1_PATCHED)/final.odb: $(ECO1)/patch.txt eco/eco1.tcl eco/eco1_hold_places.tcl flow/eco.tcl $(COMMON) $(ECO1_CONSTRAINTS)
	$(eco1_start)
	mkdir -p $(ECO1_PATCHED)/reports
	cp $(BUILD)/final.odb $(ECO1_PATCHED)/6_final.odb
	cp $(BUILD)/final.spef $(ECO1_PATCHED)/6_final.spef
	cp $(ECO1)/patch.txt $(ECO1_PATCHED)/patch.txt
	STAGE_DIR=$(ECO1_PATCHED) ECO_PATCH=eco/eco1.tcl ECO_AFTER_REPAIR=eco/eco1_hold_places.tcl \
	  $(OPENROAD) flow/eco.tcl > $(ECO1_LOGS)/7_eco_patch.log
	grep '^ECO' $(ECO1_LOGS)/7_eco_patch.log
	cp $(ECO1_PATCHED)/reports/scan_chains.txt $(ECO1_PATCHED)/reports/eco1_*.txt $(ECO1)/reports/

$(ECO1)/final.odb: $(ECO1_PATCHED)/final.odb eco/eco1_hold_places.tcl flow/eco.tcl
	cp $(ECO1_PATCHED)/final.odb $(ECO1)/6_final.odb
	cp $(ECO1_PATCHED)/final.spef $(ECO1)/6_final.spef
	STAGE_DIR=$(ECO1) ECO_AFTER_REPAIR=eco/eco1_hold_places.tcl \
	  $(OPENROAD) flow/eco.tcl > $(ECO1_LOGS)/7_eco_timing.log
	grep '^ECO' $(ECO1_LOGS)/7_eco_timing.log

$(ECO1)/final.gds: $(ECO1)/final.odb scripts/stream_gds.sh
	bash scripts/stream_gds.sh $(ECO1) > $(ECO1_LOGS)/6_gds.log 2>&1

eco1: $(ECO1)/final.gds

# hand-off views of release 1.1
# The functional models as release 1.0 writes them, shift-mode models at
# the slow and fast corners, the L's footprint as every model's area, and
# SDCs with the port budgets as numbers for each mode and corner.
ECO1_HANDOFF := $(ECO1)/handoff
$(ECO1)/views/hzc_%.lib: $(ECO1)/final.odb flow/finish.tcl scripts/corner_timing.tcl scripts/model_derates.tcl scripts/model_area.tcl $(ECO1_CONSTRAINTS)
	VIEW_CORNER=$* STAGE_DIR=$(ECO1) $(OPENROAD) flow/finish.tcl > $(ECO1_LOGS)/6_view_$*.log
	STAGE_DIR=$(ECO1) MODELS=$@ $(OPENROAD) scripts/model_area.tcl >> $(ECO1_LOGS)/6_view_$*.log
$(ECO1)/views/hzc_shift_%.lib: $(ECO1)/final.odb scripts/mode_model.tcl scripts/corner_timing.tcl scripts/model_derates.tcl scripts/model_area.tcl constraints/shift.sdc
	VIEW_MODE=shift VIEW_CORNER=$* STAGE_DIR=$(ECO1) $(OPENROAD) scripts/mode_model.tcl > $(ECO1_LOGS)/6_view_shift_$*.log
$(ECO1)/handoff/sdc.done: $(ECO1)/final.odb scripts/handoff_sdc.sh scripts/handoff_sdc.tcl constraints/func.sdc constraints/shift.sdc constraints/tech.sdc
	mkdir -p $(ECO1_HANDOFF)
	STAGE_DIR=$(ECO1) bash scripts/handoff_sdc.sh
	cp constraints/tech.sdc $(ECO1_HANDOFF)/tech.sdc
	touch $@
ECO1_VIEWS := $(CORNERS:%=hzc_%.lib) hzc_shift_slow.lib hzc_shift_fast.lib
# The hand-off folder is filled once, so that the checks that name
# eco1-views while sign-off runs do not write the files that it reads.
$(ECO1_HANDOFF)/copied: $(ECO1)/final.gds $(addprefix $(ECO1)/views/,$(ECO1_VIEWS)) $(ECO1)/handoff/sdc.done scripts/tech_setup.tcl
	mkdir -p $(ECO1_HANDOFF)
	cp $(ECO1)/final.gds $(ECO1_HANDOFF)/hzc.gds
	cp $(ECO1)/hzc.lef $(ECO1_HANDOFF)/hzc.lef
	cp $(ECO1)/final.v $(ECO1_HANDOFF)/hzc.v
	cp $(ECO1)/final.spef $(ECO1_HANDOFF)/hzc.spef
	cp $(addprefix $(ECO1)/views/,$(ECO1_VIEWS)) $(ECO1_HANDOFF)/
	cp scripts/tech_setup.tcl $(ECO1_HANDOFF)/
	touch $@
eco1-views: $(ECO1_HANDOFF)/copied

# The frozen table names every start cell that the patch removed and every
# flop that it added to the clock tree, from the stage's own reports.
update-eco1-frozen:
	python3 eco/frozen_table.py $(ECO1)/reports/eco1_removed.txt $(ECO1)/reports/eco1_flops.txt \
	  $(ECO1)/reports/eco1_renamed.txt > signoff/hzc_eco1.frozen.toml

update-eco1-views:
	mkdir -p views/release_1.1
	cp $(ECO1_HANDOFF)/hzc.lef $(ECO1_HANDOFF)/hzc_*.lib $(ECO1_HANDOFF)/*.sdc views/release_1.1/

# sign-off of the ECO design
signoff-eco1:
	$(SIGNOFF_ECO1) --out build/signoff_eco1 $(RECORD) 2>&1 | tee $(ECO1_LOGS)/signoff.log
	grep -q '^SIGNOFF PASS' $(ECO1_LOGS)/signoff.log

release-eco1:
	$(SIGNOFF_ECO1) --release --out build/signoff_eco1_release 2>&1 | tee $(ECO1_LOGS)/signoff_release.log
	grep -q '^SIGNOFF PASS' $(ECO1_LOGS)/signoff_release.log

# own checks on the ECO's final database
# The layout and view checks need only the build; the hand-off SDC check
# compares with the ECO's sign-off run, so it comes after that.
eco1-checks: eco1-layout-checks eco1-sdc-checks

eco1-layout-checks: eco1-views
	CHECK_DB=$(ECO1)/final.odb START_DB=$(BUILD)/2_floorplan.odb $(OPENROAD) scripts/check_floorplan.tcl | tee $(ECO1_LOGS)/check_floorplan.log
	CHECK_DB=$(ECO1)/final.odb $(OPENROAD) scripts/check_clock_layers.tcl | tee $(ECO1_LOGS)/check_clock_layers.log
	CHECK_DB=$(ECO1)/final.odb $(OPENROAD) scripts/check_vt_share.tcl | tee $(ECO1_LOGS)/check_vt_share.log
	for corner in slow typical fast; do \
	  CHECK_DB=$(ECO1)/final.odb CORNER=$$corner $(OPENROAD) scripts/check_skew.tcl || exit 1; \
	  for mode in func shift; do \
	    CHECK_DB=$(ECO1)/final.odb CORNER=$$corner MODE=$$mode $(OPENROAD) scripts/check_clock_slew.tcl || exit 1; \
	  done; \
	done 2>&1 | tee $(ECO1_LOGS)/check_clock.log
	scripts/scan_shift/run.sh $(ECO1)/final.odb $(ECO1)/reports/scan_chains.txt $(ECO1)/scan_shift
	CHECK_LEF=$(ECO1)/hzc.lef $(OPENROAD) scripts/check_abstract.tcl | tee $(ECO1_LOGS)/check_abstract.log
	for corner in $(CORNERS); do STAGE_DIR=$(ECO1) CHECK_AREA=1 CORNER=$$corner $(OPENROAD) scripts/check_views.tcl || exit 1; done 2>&1 | tee $(ECO1_LOGS)/check_views.log
	for corner in slow fast; do STAGE_DIR=$(ECO1) VIEW_MODE=shift CHECK_AREA=1 CORNER=$$corner $(OPENROAD) scripts/check_views.tcl || exit 1; done 2>&1 | tee $(ECO1_LOGS)/check_shift_views.log
	STAGE_DIR=$(ECO1) bash tests/check_shift_views.sh | tee $(ECO1_LOGS)/test_shift_views.log

eco1-sdc-checks: eco1-views
	test -f build/signoff_eco1/report.json || { echo "the hand-off SDC check needs the ECO's sign-off run"; exit 1; }
	STAGE_DIR=$(ECO1) SIGNOFF_DIR=build/signoff_eco1 bash scripts/check_handoff_sdc.sh | tee $(ECO1_LOGS)/check_handoff_sdc.log
	STAGE_DIR=$(ECO1) SIGNOFF_DIR=build/signoff_eco1 bash tests/check_handoff_sdc.sh | tee $(ECO1_LOGS)/test_handoff_sdc.log

# release 1.0's bench, unchanged, on the patched RTL
eco1-release-bench: $(ECO1_SRC)/design.json
	bash eco/release_bench.sh $(ECO1_SRC) $(ECO1)/release_bench

# Release 1.1 from a clean checkout: release 1.0 rebuilt and signed off with
# every own check, then ECO 1 applied to its database and signed off with
# every own check. Release 1.0's sign-off and checks run beside the ECO's
# build, each at the pinned thread count. The target fails unless both
# sign-offs say SIGNOFF PASS and every own check passes. RECORD=--record
# writes both levels' figures to runs/signoff.csv, one after the other.
release-1.1:
	rm -rf $(BUILD) $(ECO1) build/signoff_full build/signoff_eco1
	$(MAKE) views
	@failed=""; \
	{ $(MAKE) signoff-checks RECORD=$(RECORD) > build/release-1.0.log 2>&1 || echo release-1.0 > build/release-1.0.failed; } & \
	$(MAKE) eco1-views 2>&1 | tee build/eco1-build.log || failed="$$failed eco1-build"; \
	wait; \
	cat build/release-1.0.log; \
	! test -f build/release-1.0.failed || failed="$$failed release-1.0"; \
	{ $(MAKE) eco1-layout-checks > $(ECO1_LOGS)/make_eco1-layout-checks.log 2>&1 || echo eco1-layout-checks > build/eco1-checks.failed; } & \
	$(MAKE) signoff-eco1 RECORD=$(RECORD) || failed="$$failed eco1-sign-off"; \
	wait; \
	cat $(ECO1_LOGS)/make_eco1-layout-checks.log; \
	! test -f build/eco1-checks.failed || failed="$$failed eco1-layout-checks"; \
	for target in eco1-sdc-checks eco1-release-bench; do \
	  $(MAKE) $$target 2>&1 | tee $(ECO1_LOGS)/make_$$target.log || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "make release-1.1: FAILED:$$failed"; exit 1; fi; \
	echo "make release-1.1: SIGNOFF PASS for hzc and hzc_eco1, and every own check passed"

# layout picture of the ECO database with its added cells in red
image-eco1: $(ECO1)/final.gds
	klayout -zz -rd def_file=$(ECO1)/final.def -rd start_def=$(BUILD)/final.def \
	  -rd png=runs/hzc_eco1_route.png -rd wires=1 -r scripts/layout_image.py
