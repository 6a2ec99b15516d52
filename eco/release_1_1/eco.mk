# Release 1.1: the functional ECO on release 1.0's final layout
# Included by the Makefile after flow/back_end.mk. Release 1.0's sources stay
# as they are; the patches apply to a copy under $(ECO_BUILD)/src, which is
# synthesized with release 1.0's script. The ECO stage then copies the changed
# registers' cones into release 1.0's final database.

ECO := cbfb_chip_eco1
ECO_BUILD := build/$(ECO)
ECO_SRC := $(ECO_BUILD)/src
ECO_SYNTH := $(ECO_SRC)/build/cbfb_chip/synth.v
ECO_CONFIG := signoff/$(ECO).toml
ECO_SIGNOFF := build/signoff/cbfb_chip-eco1
ECO_RTL_SOURCES := $(shell find rtl constraints -type f 2>/dev/null) tools/synth.tcl
ECO_BENCH_SOURCES := $(shell find tb tests/cases model -type f -not -name '*.pyc' 2>/dev/null)

# Patched copy
# The RTL and the bench are copied and patched apart, so that a bench change
# leaves the synthesis and the layout of the ECO alone.
$(ECO_SRC)/rtl.patched: eco/rtl.patch $(ECO_RTL_SOURCES)
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/constraints $(ECO_SRC)/tools
	mkdir -p $(ECO_SRC)/tools
	cp -r rtl constraints $(ECO_SRC)/
	cp tools/synth.tcl $(ECO_SRC)/tools/
	patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < eco/rtl.patch
	touch $@

$(ECO_SRC)/bench.patched: eco/bench.patch $(ECO_BENCH_SOURCES)
	rm -rf $(ECO_SRC)/tb $(ECO_SRC)/tests $(ECO_SRC)/model
	mkdir -p $(ECO_SRC)/tests
	cp -r tb model $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < eco/bench.patch
	touch $@

$(ECO_SRC)/patched: $(ECO_SRC)/rtl.patched $(ECO_SRC)/bench.patched
	touch $@

eco-src: $(ECO_SRC)/patched

# Synthesis of the patched RTL, in the copy
$(ECO_SYNTH): $(ECO_SRC)/rtl.patched
	cd $(ECO_SRC) && $(SYNTH_RUN) > synth.log 2>&1 || { tail -20 $(ECO_SRC)/synth.log; exit 1; }

eco-synth: $(ECO_SYNTH)

# Register inputs whose function moved, and their cones in the new netlist.
# Random patterns find most; equivalence checks of release 1.0's netlist with
# the cones copied in find the rest, until it equals the new netlist.
ECO_LIBERTY := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT_REF)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(foreach macro,$(SRAM_MACROS),$(KIT_REF)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

$(ECO_BUILD)/cones/cones.tcl $(ECO_BUILD)/cones/cones.txt &: eco/cones.py $(ECO_CONES) $(SYNTH_NETLIST) $(ECO_SYNTH)
	$(ECO_CONES) $(SYNTH_NETLIST) $(ECO_SYNTH) $(ECO_BUILD)/cones $(ECO_LIBERTY) > $(ECO_BUILD)/cones.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/cones.log; exit 1; }
	head -3 $(ECO_BUILD)/cones/cones.txt

eco-cones: $(ECO_BUILD)/cones/cones.tcl

# The ECO stage, on release 1.0's final database
$(ECO_BUILD)/eco1.odb $(ECO_BUILD)/eco1.def $(ECO_BUILD)/eco1.v &: flow/functional_eco.tcl $(BACK_END_COMMON) \
    $(BUILD)/eco.odb $(ECO_BUILD)/cones/cones.tcl
	ECO_START=$(abspath $(BUILD)/eco.odb) ECO_PATCH=$(abspath $(ECO_BUILD)/cones/cones.tcl) ECO_TO=eco1 \
	  ECO_BUILD_DIR=$(abspath $(ECO_BUILD)) $(PNR_RUN) -log $(ECO_BUILD)/eco1.log flow/functional_eco.tcl

$(ECO_BUILD)/eco1.odb $(ECO_BUILD)/eco1.def $(ECO_BUILD)/eco1.v: private THREADS = 8

# The edits and the placement alone, for the ECO's size before routing
$(ECO_BUILD)/eco1_placed.odb: flow/functional_eco.tcl $(BACK_END_COMMON) $(BUILD)/eco.odb $(ECO_BUILD)/cones/cones.tcl
	ECO_START=$(abspath $(BUILD)/eco.odb) ECO_PATCH=$(abspath $(ECO_BUILD)/cones/cones.tcl) ECO_TO=eco1 ECO_STOP=placed \
	  ECO_BUILD_DIR=$(abspath $(ECO_BUILD)) $(PNR_RUN) -log $(ECO_BUILD)/eco1_placed.log flow/functional_eco.tcl

$(ECO_BUILD)/eco1_placed.odb: private THREADS = 8

eco1-placed: $(ECO_BUILD)/eco1_placed.odb

$(ECO_BUILD)/scan_chains.txt: $(BUILD)/scan_chains.txt
	cp $< $@

eco1: $(ECO_BUILD)/eco1.odb

$(ECO_BUILD)/eco1.gds: flow/gds.py $(ECO_BUILD)/eco1.def
	$(call gds_from_def,$(ECO_BUILD)/eco1)

eco1-gds: $(ECO_BUILD)/eco1.gds

# Picture of the ECO's layout
$(ECO_BUILD)/eco1.png: flow/picture.tcl $(ECO_BUILD)/eco1.def
	BUILD_DIR=$(abspath $(ECO_BUILD)) STAGE=eco1 MICRONS_PER_PIXEL=5 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl > $(ECO_BUILD)/picture.log 2>&1
	convert $@ -colors 64 $@

# Sign-off of the ECO and the project's own checks on its layout
eco-signoff: $(ECO_SRC)/patched $(ECO_BUILD)/eco1.gds $(ECO_BUILD)/eco1.def $(ECO_BUILD)/scan_chains.txt
	result=0; \
	signoff run $(ECO_CONFIG) $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF) || result=1; \
	$(MAKE) eco-checks || result=1; \
	exit $$result

ECO_CHECK_VARIABLES := CHECKS_BUILD=$(ECO_BUILD)/checks FINAL_NETLIST=$(ECO_BUILD)/eco1.v \
  SCAN_NETLIST=$(ECO_BUILD)/eco1.v SCAN_CHAINS=$(ECO_BUILD)/scan_chains.txt LAYOUT=$(ECO_BUILD)/eco1.def

eco-checks: $(ECO_BUILD)/eco1.def $(ECO_BUILD)/scan_chains.txt
	result=0; \
	for check in check-reset-final check-scan check-scan-bad; do \
	  $(MAKE) --no-print-directory $$check $(ECO_CHECK_VARIABLES) || result=1; \
	done; \
	SPEF_DIR=$(ECO_SIGNOFF)/parasitics $(MAKE) --no-print-directory check-timing check-timing-bad $(ECO_CHECK_VARIABLES) || result=1; \
	$(MAKE) --no-print-directory check-floorplan-final check-floorplan-final-bad FLOORPLAN_BUILD=$(ECO_BUILD) FLOORPLAN_STAGE=eco1 || result=1; \
	exit $$result

# Continuous integration of the ECO, the design that ships: lock, design,
# bench, coverage and mutants on the patched copy
eco-ci: $(ECO_SRC)/patched
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants --out build/ci/eco1

# The patched bench on release 1.0's RTL must fail. The record of that run
# keeps its failing lines.
ECO_BENCH_ON_BASE := $(ECO_BUILD)/bench_on_1.0

eco-bench-on-1.0: $(ECO_SRC)/patched
	rm -rf $(ECO_BENCH_ON_BASE)
	mkdir -p $(ECO_BENCH_ON_BASE)
	cp -r $(ECO_SRC)/. $(ECO_BENCH_ON_BASE)/
	rm -rf $(ECO_BENCH_ON_BASE)/build
	cp rtl/*.sv rtl/files.f $(ECO_BENCH_ON_BASE)/rtl/
	sed 's|$(ECO_SRC)/|$(ECO_BENCH_ON_BASE)/|g' eco/design.json > $(ECO_BENCH_ON_BASE)/design.json
	sed 's|"eco/design.json"|"$(ECO_BENCH_ON_BASE)/design.json"|' $(ECO_CONFIG) > $(ECO_BENCH_ON_BASE)/signoff.toml
	if signoff run $(ECO_BENCH_ON_BASE)/signoff.toml --only bench --out $(ECO_BENCH_ON_BASE)/signoff \
	    > $(ECO_BENCH_ON_BASE)/signoff.log 2>&1; then \
	  echo "the patched bench passed release 1.0's RTL"; exit 1; \
	fi
	grep -E "^(FAIL|PASS)  bench" $(ECO_BENCH_ON_BASE)/signoff.log

# Generated tables of the integration notes, from the ECO's layout and the
# reports of run RUN
eco-integration-tables:
	$(MAKE) integration-tables RUN="$(RUN)" FINAL_LAYOUT=$(ECO_BUILD)/eco1.odb \
	  FLAT_TIMING_REPORT=$(ECO_BUILD)/checks/timing/flat_timing.rpt SIGNOFF_REPORT=$(ECO_SIGNOFF)/report.json \
	  SCAN_CHAINS=$(ECO_BUILD)/scan_chains.txt

eco-picture: $(ECO_BUILD)/eco1.png
