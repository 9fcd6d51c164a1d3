# ECO 2: the register crossing's request falls with reg_ack
#
# ECO 2 is made twice, each time on a routed database of its own level:
# with LEVEL=hzc (the default) on release 1.1's database (build/hzc_eco1),
# which gives release 1.2 in build/hzc_eco2, and with LEVEL=hzc_1200 on
# release 2.0's (build/hzc_1200), which gives release 2.1 in
# build/hzc_1200_eco2. The sources are the level's with the patches in
# eco2/ applied after every released patch, in a copy under the ECO's build
# folder, and the synthesis, SDCs and technology set-up are the level's.

ECO2_PATCHES := $(if $(filter hzc,$(LEVEL)),$(ECO1_PATCHES),$(GRADE_PATCHES)) \
  eco2/rtl.patch $(wildcard eco2/bench.patch eco2/spec.patch)
ECO2_RELEASE := $(if $(filter hzc,$(LEVEL)),1.2,2.1)
ECO2_START_RELEASE := $(if $(filter hzc,$(LEVEL)),release 1.1,release 2.0)
ECO2_START := $(if $(filter hzc,$(LEVEL)),$(ECO1),$(BUILD))

$(eval $(call eco_level,2))

.PHONY: eco2-ci eco2-bench release-1.2 release-2.1

# bench only, for CI, which builds no layout
eco2-ci: eco2-src
	$(SIGNOFF_ECO2) --only lock,design,bench --out build/signoff/ci_$(ECO2_LEVEL)
	ECO2_OUT=$(ECO2)/eco2_whitebox bash tests/eco2/run.sh $(ECO2_SRC)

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
