# hzc implementation flow

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

DESIGN := hzc
# LEVEL=hzc_1200 runs the stages below for the 1.2 GHz speed grade, in its
# own build folder, from its own sources and mode SDCs (grade/grade.mk
# makes the sources and calls these rules).
LEVEL ?= hzc
export HZC_LEVEL := $(LEVEL)
# BUILD=build/NAME runs a level in another folder, for a trial beside the
# level's own build.
BUILD ?= build/$(LEVEL)
export HZC_BUILD_DIR := $(BUILD)
DESIGN_JSON := $(if $(filter hzc,$(LEVEL)),design.json,build/$(LEVEL)/src/design.json)
SDC_DIR := $(if $(filter hzc,$(LEVEL)),constraints,constraints/$(LEVEL))
LOGS := $(BUILD)/logs
STAMPS := $(BUILD)/stamps
THREADS ?= 8
export THREADS

RTL := $(shell test -f $(DESIGN_JSON) && python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
export RTL_FILES := $(RTL)
COMMON := flow/setup.tcl flow/extract.tcl
TECH := $(BUILD)/tech
CONSTRAINTS := $(TECH)/tech_flow.tcl $(TECH)/tech.sdc constraints/tech.sdc $(SDC_DIR)/func.sdc
OPENROAD := openroad -no_init -no_splash -exit
SIGNOFF := signoff run -j $(THREADS) signoff/$(LEVEL).toml

.PHONY: all signoff-checks release tech test-tech test-whitebox update-views check-abstract test-abstract check-views test-views synth floorplan place cts tree route groute droute final eco gds views checks test-clock signoff early check-floorplan test-check image image-route model xcheck check-derates ci clean FORCE
all: place

# content stamps
# A stamp holds the checksums of a stage's inputs and is rewritten only when
# they change, so a stage reruns on new content and never on a new date.
# Of flow/config.tcl a stage reads the kit settings and its own sections.
SECTIONS := design and kit|synthesis|floorplan|pins|power grid|scan|placement|clock tree|routing
define stamp
$(STAMPS)/$(1).md5: $(2) flow/config.tcl FORCE
	@mkdir -p $$(@D) $(LOGS) $(BUILD)/reports
	@{ md5sum $(2); awk -v keep='design and kit|$(3)' \
	  '/^# ($(SECTIONS))$$$$/ {section = substr($$$$0, 3)} index("|" keep "|", "|" section "|")' \
	  flow/config.tcl; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# technology set-up
# Derived from the installed kit on every run, into tech/new, and copied
# over a file only where its content changed, so that an unchanged result
# keeps its date and reruns neither a stage nor a view. Sign-off and the
# mode SDCs read the committed constraints/tech.sdc, which must equal it.
$(TECH)/tech.sdc $(TECH)/tech_flow.tcl &: FORCE
	@mkdir -p $(LOGS) $(TECH)/new
	TECH_DIR=$(TECH)/new $(OPENROAD) scripts/tech_setup.tcl > $(LOGS)/tech.log
	@for file in tech.sdc tech_flow.tcl; do \
	  cmp -s $(TECH)/new/$$file $(TECH)/$$file || cp $(TECH)/new/$$file $(TECH)/$$file; \
	done
	@diff constraints/tech.sdc $(TECH)/tech.sdc || { \
	  echo "constraints/tech.sdc differs from the set-up derived from the installed kit, $(TECH)/tech.sdc (diff above)."; \
	  echo "If the change is meant, copy the derived file over it and commit it."; \
	  exit 1; }

# Kept on a failed compare, for the copy above.
.PRECIOUS: $(TECH)/tech.sdc $(TECH)/tech_flow.tcl

tech: $(TECH)/tech.sdc $(TECH)/tech_flow.tcl

# synthesis
$(eval $(call stamp,synth,$(DESIGN_JSON) $(RTL) flow/synth.tcl,synthesis))
$(BUILD)/1_synth.v: $(STAMPS)/synth.md5
	yosys -c flow/synth.tcl > $(LOGS)/1_synth.log
	cp $@ $(BUILD)/synth.v
	awk '/ cells$$/ {print "synthesis:", $$1, "cells,", $$2, "um2"; exit}' $(BUILD)/reports/synth_stat.txt

$(BUILD)/synth.v: $(BUILD)/1_synth.v
	cp $< $@

synth: $(BUILD)/synth.v

# floorplan, power grid, pins and scan flops
$(eval $(call stamp,floorplan,$(BUILD)/1_synth.v $(COMMON) flow/floorplan.tcl,floorplan))
$(BUILD)/2_1_floorplan.odb: $(STAMPS)/floorplan.md5
	$(OPENROAD) flow/floorplan.tcl > $(LOGS)/2_1_floorplan.log

$(eval $(call stamp,pdn,$(BUILD)/2_1_floorplan.odb $(COMMON) flow/pdn.tcl,power grid))
$(BUILD)/2_2_pdn.odb: $(STAMPS)/pdn.md5
	$(OPENROAD) flow/pdn.tcl > $(LOGS)/2_2_pdn.log

$(eval $(call stamp,pins,$(BUILD)/2_2_pdn.odb $(COMMON) flow/pins.tcl,pins))
$(BUILD)/2_3_pins.odb: $(STAMPS)/pins.md5
	$(OPENROAD) flow/pins.tcl > $(LOGS)/2_3_pins.log

$(eval $(call stamp,scan,$(BUILD)/2_3_pins.odb $(COMMON) flow/scan.tcl,scan))
$(BUILD)/2_floorplan.odb: $(STAMPS)/scan.md5
	$(OPENROAD) flow/scan.tcl > $(LOGS)/2_4_scan.log

floorplan: $(BUILD)/2_floorplan.odb

# placement
# The stage fails on a constraint that names nothing and on an endpoint
# that no constraint reaches, which the timer only warns about.
$(eval $(call stamp,global,$(BUILD)/2_floorplan.odb $(COMMON) $(CONSTRAINTS) flow/global_place.tcl,synthesis|placement))
$(BUILD)/3_1_global.odb: $(STAMPS)/global.md5
	$(OPENROAD) flow/global_place.tcl > $(LOGS)/3_1_global.log

$(eval $(call stamp,place,$(BUILD)/3_1_global.odb $(COMMON) $(CONSTRAINTS) flow/place.tcl flow/stitch.tcl,synthesis|scan|placement))
$(BUILD)/3_place.odb: $(STAMPS)/place.md5
	$(OPENROAD) flow/place.tcl > $(LOGS)/3_place.log
	! grep -E 'STA-[0-9]+\] .*(not found|no valid objects)|unconstrained endpoints' $(LOGS)/3_place.log

place: $(BUILD)/3_place.odb

# clock tree, routing, fill and GDS
$(eval $(call stamp,cts,$(BUILD)/3_place.odb $(COMMON) $(CONSTRAINTS) flow/clock.tcl,clock tree))
$(BUILD)/4_cts.odb: $(STAMPS)/cts.md5
	$(OPENROAD) flow/clock.tcl > $(LOGS)/4_cts.log

$(eval $(call stamp,route,$(BUILD)/4_cts.odb $(COMMON) $(CONSTRAINTS) flow/route.tcl,routing))
$(BUILD)/5_2_route.odb: $(STAMPS)/route.md5
	$(OPENROAD) flow/route.tcl > $(LOGS)/5_route.log

$(eval $(call stamp,final,$(BUILD)/5_2_route.odb $(COMMON) $(CONSTRAINTS) flow/finish.tcl,routing))
$(BUILD)/6_final.odb: $(STAMPS)/final.md5
	$(OPENROAD) flow/finish.tcl > $(LOGS)/6_final.log

# timing ECO on the routed block
$(eval $(call stamp,eco,$(BUILD)/6_final.odb $(COMMON) $(CONSTRAINTS) flow/eco.tcl scripts/abstract_lef.tcl,routing))
$(BUILD)/final.odb: $(STAMPS)/eco.md5
	$(OPENROAD) flow/eco.tcl > $(LOGS)/7_eco.log

$(BUILD)/final.gds: $(BUILD)/final.odb scripts/stream_gds.sh
	bash scripts/stream_gds.sh $(BUILD) > $(LOGS)/6_gds.log 2>&1

# hand-off views
CORNERS := slow typical fast
HANDOFF := $(BUILD)/handoff
HANDOFF_FILES := $(addprefix $(HANDOFF)/,hzc.gds hzc.lef hzc.v hzc.spef $(CORNERS:%=hzc_%.lib) \
  func.sdc shift.sdc tech_setup.tcl $(if $(wildcard constraints/tech.sdc),tech.sdc))
$(BUILD)/hzc.lef $(BUILD)/final.v $(BUILD)/final.spef: $(BUILD)/final.odb ;
# One session a corner, since a model written with several corners loaded
# takes the slow clock-to-output at the fast corner.
$(BUILD)/views/hzc_%.lib: $(BUILD)/final.odb flow/finish.tcl scripts/corner_timing.tcl scripts/model_derates.tcl $(CONSTRAINTS)
	VIEW_CORNER=$* $(OPENROAD) flow/finish.tcl > $(LOGS)/6_view_$*.log
$(HANDOFF)/hzc.%: $(BUILD)/final.% ; mkdir -p $(@D) && cp $< $@
$(HANDOFF)/hzc.lef: $(BUILD)/hzc.lef ; mkdir -p $(@D) && cp $< $@
$(HANDOFF)/%.lib: $(BUILD)/views/%.lib ; mkdir -p $(@D) && cp $< $@
$(HANDOFF)/tech_setup.tcl: scripts/tech_setup.tcl ; mkdir -p $(@D) && cp $< $@
# A mode SDC that sources constraints/tech.sdc needs the file.
$(HANDOFF)/%.sdc: constraints/%.sdc
	@! grep -Eq '^\s*(source|read_sdc)\s.*tech\.sdc' $< || test -f constraints/tech.sdc || \
	  { echo "$< sources constraints/tech.sdc, which is missing"; exit 1; }
	mkdir -p $(@D) && cp $< $@
views: $(HANDOFF_FILES)
update-views: $(HANDOFF)/hzc.lef $(CORNERS:%=$(HANDOFF)/hzc_%.lib) ; mkdir -p views && cp $^ views/
check-abstract: $(BUILD)/hzc.lef
	CHECK_LEF=$< $(OPENROAD) scripts/check_abstract.tcl | tee $(LOGS)/check_abstract.log
test-abstract: $(BUILD)/hzc.lef ; bash tests/check_abstract.sh
check-views: $(CORNERS:%=$(BUILD)/views/hzc_%.lib)
	for corner in $(CORNERS); do CORNER=$$corner $(OPENROAD) scripts/check_views.tcl || exit 1; done 2>&1 | tee $(LOGS)/check_views.log
test-views: $(BUILD)/views/hzc_slow.lib $(BUILD)/views/hzc_fast.lib ; bash tests/check_views.sh

cts tree: $(BUILD)/4_cts.odb
route groute droute: $(BUILD)/5_2_route.odb
final: $(BUILD)/6_final.odb
eco: $(BUILD)/final.odb
gds: $(BUILD)/final.gds

# checks
early: $(BUILD)/3_place.odb
	$(SIGNOFF) --early $< --out build/signoff/$(LEVEL).early

check-floorplan: $(BUILD)/3_place.odb
	CHECK_DB=$< START_DB=$(BUILD)/2_floorplan.odb $(OPENROAD) scripts/check_floorplan.tcl | tee $(LOGS)/check_floorplan.log

test-check:
	bash tests/check_floorplan.sh

image: $(BUILD)/3_place.odb
	klayout -zz -rd def_file=$(BUILD)/3_place.def -rd png=runs/hzc_place.png -r scripts/layout_image.py

image-route: $(BUILD)/final.gds
	klayout -zz -rd def_file=$(BUILD)/final.def -rd png=runs/hzc_route.png -rd wires=1 -r scripts/layout_image.py

model:
	command -v rumur > /dev/null || { apt-get update -qq && DEBIAN_FRONTEND=noninteractive apt-get install -y -qq rumur; }
	$(MAKE) -C model

# own checks of the RTL and the constraints
xcheck:
	bash scripts/xcheck/run.sh

check-derates: $(BUILD)/synth.v
	for sdc in $(SDC_DIR)/func.sdc $(SDC_DIR)/shift.sdc; do \
	  HZC_SDC=$$sdc HZC_NETLIST=$(BUILD)/synth.v sta -no_splash -exit scripts/check_derates.tcl || exit 1; \
	done
	! HZC_SDC=tests/cases/derates_wrong.sdc HZC_NETLIST=$(BUILD)/synth.v sta -no_splash -exit scripts/check_derates.tcl > $(LOGS)/check_derates_bad.log

# own checks of the layout
checks: $(BUILD)/final.gds
	CHECK_DB=$(BUILD)/final.odb $(OPENROAD) scripts/check_clock_layers.tcl | tee $(LOGS)/check_clock_layers.log
	CHECK_DB=$(BUILD)/final.odb $(OPENROAD) scripts/check_vt_share.tcl | tee $(LOGS)/check_vt_share.log
	for corner in slow typical fast; do \
	  CHECK_DB=$(BUILD)/final.odb CORNER=$$corner $(OPENROAD) scripts/check_skew.tcl || exit 1; \
	  for mode in func shift; do \
	    CHECK_DB=$(BUILD)/final.odb CORNER=$$corner MODE=$$mode $(OPENROAD) scripts/check_clock_slew.tcl || exit 1; \
	  done; \
	done 2>&1 | tee $(LOGS)/check_clock.log
	scripts/scan_shift/run.sh $(BUILD)/final.odb $(BUILD)/reports/scan_chains.txt $(BUILD)/scan_shift
	$(MAKE) check-abstract check-views

test-tech:
	bash tests/check_tech.sh

test-whitebox:
	bash tests/whitebox/run.sh

test-clock:
	bash tests/check_clock.sh
	bash tests/check_scan_shift.sh

# Everything from a clean checkout to GDS, then the sign-off command and
# every own check, in one invocation. Each runs even when an earlier one
# failed, and the target fails unless sign-off says SIGNOFF PASS and every
# own check passes. RECORD=--record writes the run's figures to
# runs/signoff.csv.
OWN_CHECKS := check-floorplan test-check checks test-clock test-abstract test-views check-derates test-tech xcheck test-whitebox
signoff:
	rm -rf $(BUILD)
	$(MAKE) views
	$(MAKE) signoff-checks

# sign-off and the own checks of a built release 1.0
signoff-checks:
	@failed=""; \
	$(SIGNOFF) --out build/signoff_full $(RECORD) 2>&1 | tee $(LOGS)/signoff.log; \
	grep -q '^SIGNOFF PASS' $(LOGS)/signoff.log || failed="$$failed sign-off"; \
	for target in $(OWN_CHECKS); do \
	  $(MAKE) $$target 2>&1 | tee $(LOGS)/make_$$target.log || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: FAILED:$$failed"; exit 1; fi; \
	echo "make signoff: SIGNOFF PASS and every own check passed ($(OWN_CHECKS))"

# The release bars on the build that make signoff left, once its record
# (runs/signoff.csv) is in the checkout: every check, nothing open.
release:
	@mkdir -p $(LOGS)
	$(SIGNOFF) --release --out build/signoff_release 2>&1 | tee $(LOGS)/signoff_release.log
	grep -q '^SIGNOFF PASS' $(LOGS)/signoff_release.log

ci:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/ci
	$(MAKE) place
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) test-check
	$(MAKE) xcheck
	$(MAKE) check-derates
	$(MAKE) test-tech
	$(MAKE) test-whitebox
	$(MAKE) eco1-src
	$(SIGNOFF_ECO1) --only lock,design,bench --out build/signoff/ci_eco1
	$(MAKE) grade-src
	$(SIGNOFF_GRADE) --only lock,design,bench,coverage,mutants --out build/signoff/ci_grade
	$(MAKE) grade-bench
	$(MAKE) grade-place
	$(GRADE_MAKE) early
	$(GRADE_MAKE) check-floorplan
	$(GRADE_MAKE) check-derates
	$(MAKE) eco3-ci
	$(GRADE_MAKE) eco3-ci
	$(MAKE) crossing-formal

clean:
	rm -rf $(BUILD)

include eco/eco1.mk
include eco/eco_level.mk
include grade/grade.mk
include eco2/eco2.mk
include eco3/eco3.mk
