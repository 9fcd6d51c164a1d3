# ECO 3: a write's transfer stays open on the core side until reg_ack falls
#
# ECO 3 is made twice, each time on ECO 2's routed database of its own
# level: with LEVEL=hzc (the default) on build/hzc_eco2, which gives
# release 1.4 in build/hzc_eco3, and with LEVEL=hzc_1200 on
# build/hzc_1200_eco2, which gives release 2.2 in build/hzc_1200_eco3.
# Release 1.3 is the same rules on level hzc's clock tree without rib
# repeaters (rib_repeaters in flow/config.tcl), which the grade keeps. The sources are the level's with the patches in
# eco3/ applied after every released patch, in a copy under the ECO's build
# folder, and the synthesis, SDCs and technology set-up are the level's.

ECO3_PATCHES := $(ECO2_PATCHES) eco3/rtl.patch $(wildcard eco3/bench.patch eco3/spec.patch)
ECO3_RELEASE := $(if $(filter hzc,$(LEVEL)),1.4,2.2)
ECO3_START_RELEASE := $(if $(filter hzc,$(LEVEL)),ECO 2,release 2.1)
ECO3_START := $(ECO2)

$(eval $(call eco_level,3))

.PHONY: eco3-ci eco3-bench crossing-formal release-1.4 release-2.2 eco3-release-checks

# bench only, for CI, which builds no layout
eco3-ci: eco3-src
	$(SIGNOFF_ECO3) --only lock,design,bench --out build/signoff/ci_$(ECO3_LEVEL)
	ECO2_OUT=$(ECO3)/eco2_whitebox bash tests/eco2/run.sh $(ECO3_SRC)
	ECO3_OUT=$(ECO3)/eco3_whitebox bash tests/eco3/run.sh $(ECO3_SRC)

# the white-box bench, the reset check and the derate check on the ECO's
# sources and netlist
eco3-bench: $(ECO3)/1_synth.v
	WHITEBOX_SOURCES=$(ECO3_SRC) WHITEBOX_OUT=$(ECO3)/whitebox bash tests/whitebox/run.sh | tee $(ECO3_LOGS)/whitebox.log
	ECO2_OUT=$(ECO3)/eco2_whitebox bash tests/eco2/run.sh $(ECO3_SRC) | tee $(ECO3_LOGS)/eco2_whitebox.log
	ECO3_OUT=$(ECO3)/eco3_whitebox bash tests/eco3/run.sh $(ECO3_SRC) | tee $(ECO3_LOGS)/eco3_whitebox.log
	XCHECK_DESIGN=$(ECO3_SRC)/design.json XCHECK_OUT=$(ECO3)/xcheck bash scripts/xcheck/run.sh | tail -3
	for sdc in $(SDC_DIR)/func.sdc $(SDC_DIR)/shift.sdc; do \
	  HZC_SDC=$$sdc HZC_NETLIST=$(ECO3)/1_synth.v sta -no_splash -exit scripts/check_derates.tcl || exit 1; \
	done | tee $(ECO3_LOGS)/check_derates.log
	! HZC_SDC=tests/cases/derates_wrong.sdc HZC_NETLIST=$(ECO3)/1_synth.v sta -no_splash -exit scripts/check_derates.tcl > $(ECO3_LOGS)/check_derates_bad.log

# formal check of the register crossing as ECO 3 leaves it, under the
# power-on rule, with the sources of ECO 1 and ECO 2 as the failing
# references; the crossing's RTL is the same at both levels
crossing-formal:
	@mkdir -p build
	bash tests/crossing_formal/run.sh | tee build/crossing_formal.log

# Release 1.4 from a clean checkout: level hzc to its views, ECO 1 and
# ECO 2 to their routed databases, then ECO 3 on that, its sign-off and
# every own check on its database. The layout checks run beside sign-off.
# The target fails unless sign-off says SIGNOFF PASS and every own check
# passes.
release-1.4:
	rm -rf build/hzc $(ECO1) build/hzc_eco2 build/hzc_eco3 build/signoff_eco3 build/signoff_eco3_release
	$(MAKE) LEVEL=hzc views
	$(MAKE) LEVEL=hzc $(ECO1)/final.odb
	$(MAKE) LEVEL=hzc build/hzc_eco2/final.odb
	$(MAKE) LEVEL=hzc eco3-views
	$(MAKE) LEVEL=hzc eco3-release-checks RECORD=$(RECORD)

# Release 2.2 from a clean checkout: level hzc to its pins, the grade and
# ECO 2 to their routed databases, then ECO 3 on that, its sign-off and
# every own check.
release-2.2:
	rm -rf $(GRADE) build/hzc_1200_eco2 build/hzc_1200_eco3 build/signoff_grade_eco3 build/signoff_grade_eco3_release
	$(MAKE) LEVEL=hzc build/hzc/2_3_pins.odb
	$(MAKE) LEVEL=hzc grade-synth
	$(GRADE_MAKE) eco
	$(GRADE_MAKE) build/hzc_1200_eco2/final.odb
	$(GRADE_MAKE) eco3-views
	$(GRADE_MAKE) eco3-release-checks RECORD=$(RECORD)

# sign-off and every own check of a built ECO 3
eco3-release-checks:
	@failed=""; \
	{ $(MAKE) LEVEL=$(LEVEL) eco3-layout-checks > $(ECO3_LOGS)/make_eco3-layout-checks.log 2>&1 || echo eco3-layout-checks > $(ECO3)/checks.failed; } & \
	$(MAKE) LEVEL=$(LEVEL) signoff-eco3 RECORD=$(RECORD) || failed="$$failed sign-off"; \
	wait; \
	cat $(ECO3_LOGS)/make_eco3-layout-checks.log; \
	! test -f $(ECO3)/checks.failed || failed="$$failed eco3-layout-checks"; \
	rm -f $(ECO3)/checks.failed; \
	for target in eco3-sdc-checks eco3-bench; do \
	  $(MAKE) LEVEL=$(LEVEL) $$target 2>&1 | tee $(ECO3_LOGS)/make_$$target.log || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "ECO 3 of $(LEVEL): FAILED:$$failed"; exit 1; fi; \
	echo "ECO 3 of $(LEVEL): SIGNOFF PASS for $(ECO3_LEVEL), and every own check passed"
