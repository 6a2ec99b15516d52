# Release 1.3: metal-only ECO on release 1.2's spare cells
# Included by the Makefile after flow/back_end.mk. Release 1.2's sources stay
# as they are; the patches apply to a copy under $(ECO_SRC).

ECO := cbfb_chip_eco2
ECO_BUILD := build/$(ECO)
ECO_SRC := $(ECO_BUILD)/src
ECO_SYNTH := $(ECO_SRC)/build/cbfb_chip/synth.v
ECO_CONFIG := signoff/$(ECO).toml
ECO_SIGNOFF := build/signoff/cbfb_chip-eco2
ECO_RTL_SOURCES := $(shell find rtl constraints -type f 2>/dev/null) tools/synth.tcl
ECO_BENCH_SOURCES := $(shell find tb tests/cases model -type f -not -name '*.pyc' 2>/dev/null)

# RTL patches, in order. The late-tap fix stays out of release 1.3: mapped
# onto clusters 27, 26 and 20 it missed setup by 6.6 ns at the slow corner,
# since the turn count's increment ripples through three clusters ahead of
# a comparator with 1.1 ns of slack. ECO_LATE_TAP = 1 applies it and its
# mapping for a trial.
ECO_LATE_TAP ?= 0
ECO_RTL_PATCHES := eco/pilot_job.patch $(if $(filter 1,$(ECO_LATE_TAP)),eco/late_tap.patch)

# The choice of patches is kept in a file that changes only with the choice,
# so that a new choice rebuilds the copy, its synthesis and the ECO stage.
ECO_CHOICE := $(ECO_BUILD)/late_tap_$(if $(filter 1,$(ECO_LATE_TAP)),on,off)
$(shell mkdir -p $(ECO_BUILD); test -f $(ECO_CHOICE) || { rm -f $(ECO_BUILD)/late_tap_o*; touch $(ECO_CHOICE); })

.PHONY: eco2-src eco2-synth eco2-bench-on-1.2

# Patched copy
# The RTL and the bench are copied and patched apart, so that a bench change
# leaves the synthesis and the layout of the ECO alone.
$(ECO_SRC)/rtl.patched: $(ECO_RTL_PATCHES) $(ECO_RTL_SOURCES) $(ECO_CHOICE)
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/constraints $(ECO_SRC)/tools
	mkdir -p $(ECO_SRC)/tools
	cp -r rtl constraints $(ECO_SRC)/
	cp tools/synth.tcl $(ECO_SRC)/tools/
	for patch in $(ECO_RTL_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	echo "$(ECO_RTL_PATCHES)" > $@

$(ECO_SRC)/bench.patched: eco/bench.patch $(ECO_BENCH_SOURCES)
	rm -rf $(ECO_SRC)/tb $(ECO_SRC)/tests $(ECO_SRC)/model
	mkdir -p $(ECO_SRC)/tests
	cp -r tb model $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < eco/bench.patch
	touch $@

$(ECO_SRC)/patched: $(ECO_SRC)/rtl.patched $(ECO_SRC)/bench.patched
	touch $@

eco2-src: $(ECO_SRC)/patched

# Synthesis of the patched RTL, in the copy, for the equivalence check
$(ECO_SYNTH): $(ECO_SRC)/rtl.patched
	cd $(ECO_SRC) && $(SYNTH_RUN) > synth.log 2>&1 || { tail -20 synth.log; exit 1; }

eco2-synth: $(ECO_SYNTH)

# The patched bench on release 1.2's RTL must fail. The run record keeps its
# failing lines.
ECO_BENCH_ON_BASE := $(ECO_BUILD)/bench_on_1.2

eco2-bench-on-1.2: $(ECO_SRC)/patched
	rm -rf $(ECO_BENCH_ON_BASE)
	mkdir -p $(ECO_BENCH_ON_BASE)
	cp -r $(ECO_SRC)/. $(ECO_BENCH_ON_BASE)/
	rm -rf $(ECO_BENCH_ON_BASE)/build
	cp rtl/*.sv rtl/files.f $(ECO_BENCH_ON_BASE)/rtl/
	sed 's|$(ECO_SRC)/|$(ECO_BENCH_ON_BASE)/|g' eco/design.json > $(ECO_BENCH_ON_BASE)/design.json
	sed 's|"eco/design.json"|"$(ECO_BENCH_ON_BASE)/design.json"|' $(ECO_CONFIG) > $(ECO_BENCH_ON_BASE)/signoff.toml
	if signoff run $(ECO_BENCH_ON_BASE)/signoff.toml --only bench --out $(ECO_BENCH_ON_BASE)/signoff \
	    > $(ECO_BENCH_ON_BASE)/signoff.log 2>&1; then \
	  echo "the patched bench passed release 1.2's RTL"; exit 1; \
	fi
	grep -E "^(FAIL|PASS|OPEN)  bench" $(ECO_BENCH_ON_BASE)/signoff.log

# Metal-only ECO
# The mappings rewire spare cells on release 1.2's final database, and only
# the nets that they touch are routed again.
ECO_MAP := eco/pilot_job_map.tcl $(if $(filter 1,$(ECO_LATE_TAP)),eco/late_tap_map.tcl)
ECO_STAGE_ENV = BUILD_DIR=$(abspath $(ECO_BUILD)) ECO_TO=eco2 ECO_START=$(abspath $(BUILD)/eco.odb) \
  ECO_MAP="$(abspath $(ECO_MAP))"

.PHONY: eco2 eco2-mapped eco2-timing eco2-gds

$(ECO_BUILD)/eco2.odb $(ECO_BUILD)/eco2.def $(ECO_BUILD)/eco2.v $(ECO_BUILD)/eco2_nets.txt &: flow/metal_eco.tcl $(BACK_END_COMMON) $(ECO_MAP) $(ECO_CHOICE) $(BUILD)/eco.odb
	@mkdir -p $(ECO_BUILD)
	$(ECO_STAGE_ENV) $(PNR_RUN) -log $(ECO_BUILD)/eco2.log flow/metal_eco.tcl

# The mapping alone, unrouted, for the equivalence check before the route
$(ECO_BUILD)/eco2_mapped.def $(ECO_BUILD)/eco2_mapped.v &: flow/metal_eco.tcl $(BACK_END_COMMON) $(ECO_MAP) $(ECO_CHOICE) $(BUILD)/eco.odb
	@mkdir -p $(ECO_BUILD)
	$(ECO_STAGE_ENV) ECO_STOP=mapped $(PNR_RUN) -log $(ECO_BUILD)/eco2_mapped.log flow/metal_eco.tcl

# Timing of each mode at both corners, with the paths through the touched nets
$(ECO_BUILD)/eco2_%_timing.rpt: flow/metal_eco_timing.tcl $(BACK_END_COMMON) constraints/%.sdc $(ECO_BUILD)/eco2.odb $(ECO_BUILD)/eco2_nets.txt
	BUILD_DIR=$(abspath $(ECO_BUILD)) ECO_TO=eco2 SDC_FILE=$(abspath constraints/$*.sdc) \
	  $(PNR_RUN) -log $(ECO_BUILD)/eco2_$*.log flow/metal_eco_timing.tcl

# Eight threads, as for the back-end stages
$(ECO_BUILD)/eco2.odb $(ECO_BUILD)/eco2.def $(ECO_BUILD)/eco2.v $(ECO_BUILD)/eco2_nets.txt \
  $(ECO_BUILD)/eco2_mapped.def $(ECO_BUILD)/eco2_mapped.v \
  $(ECO_BUILD)/eco2_func_timing.rpt $(ECO_BUILD)/eco2_shift_timing.rpt: private THREADS = 8

$(ECO_BUILD)/eco2.gds: flow/gds.py $(ECO_BUILD)/eco2.def
	$(call gds_from_def,$(ECO_BUILD)/eco2)

eco2: $(ECO_BUILD)/eco2.odb
eco2-mapped: $(ECO_BUILD)/eco2_mapped.def
eco2-timing: $(ECO_BUILD)/eco2_func_timing.rpt $(ECO_BUILD)/eco2_shift_timing.rpt
eco2-gds: $(ECO_BUILD)/eco2.gds

# Sign-off of the ECO and the project's own checks on its layout
.PHONY: eco2-signoff eco2-checks eco2-ci eco2-handoff eco2-integration-tables eco2-picture

$(ECO_BUILD)/scan_chains.txt: $(BUILD)/scan_chains.txt
	@mkdir -p $(ECO_BUILD)
	cp $< $@

eco2-signoff: $(ECO_SRC)/patched $(ECO_SYNTH) $(ECO_BUILD)/eco2.gds $(ECO_BUILD)/eco2.def $(ECO_BUILD)/scan_chains.txt
	result=0; \
	signoff run $(ECO_CONFIG) $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF) || result=1; \
	$(MAKE) eco2-checks || result=1; \
	exit $$result

ECO_CHECK_VARIABLES := CHECKS_BUILD=$(ECO_BUILD)/checks FINAL_NETLIST=$(ECO_BUILD)/eco2.v \
  SCAN_NETLIST=$(ECO_BUILD)/eco2.v SCAN_CHAINS=$(ECO_BUILD)/scan_chains.txt LAYOUT=$(ECO_BUILD)/eco2.def

eco2-checks: $(ECO_BUILD)/eco2.def $(ECO_BUILD)/eco2.v $(ECO_BUILD)/scan_chains.txt
	result=0; \
	for check in check-reset-final check-scan check-scan-bad; do \
	  $(MAKE) --no-print-directory $$check $(ECO_CHECK_VARIABLES) || result=1; \
	done; \
	SPEF_DIR=$(ECO_SIGNOFF)/parasitics $(MAKE) --no-print-directory check-timing check-timing-bad $(ECO_CHECK_VARIABLES) || result=1; \
	$(MAKE) --no-print-directory check-floorplan-final check-floorplan-final-bad FLOORPLAN_BUILD=$(ECO_BUILD) FLOORPLAN_STAGE=eco2 || result=1; \
	exit $$result

# Continuous integration of the ECO: lock, design and bench on the patched copy
eco2-ci: $(ECO_SRC)/patched
	signoff run $(ECO_CONFIG) --only lock,design,bench --out build/ci/eco2

# Hand-off views from the ECO's database
eco2-handoff:
	$(MAKE) handoff HANDOFF_BUILD=$(ECO_BUILD) HANDOFF_STAGE=eco2

# Generated tables of the integration notes, from the ECO's layout and the
# reports of run RUN
eco2-integration-tables:
	$(MAKE) integration-tables RUN="$(RUN)" FINAL_LAYOUT=$(ECO_BUILD)/eco2.odb \
	  FLAT_TIMING_REPORT=$(ECO_BUILD)/checks/timing/flat_timing.rpt SIGNOFF_REPORT=$(ECO_SIGNOFF)/report.json \
	  SCAN_CHAINS=$(ECO_BUILD)/scan_chains.txt

# Picture of the ECO's layout
$(ECO_BUILD)/eco2.png: flow/picture.tcl $(ECO_BUILD)/eco2.def
	BUILD_DIR=$(abspath $(ECO_BUILD)) STAGE=eco2 MICRONS_PER_PIXEL=5 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl > $(ECO_BUILD)/picture.log 2>&1
	convert $@ -colors 64 $@

eco2-picture: $(ECO_BUILD)/eco2.png
