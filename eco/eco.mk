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
ECO_PATCHES := eco/rtl.patch eco/bench.patch
ECO_SOURCES := $(shell find rtl tb tests/cases constraints model -type f -not -name '*.pyc' 2>/dev/null) tools/synth.tcl

.PHONY: eco-src eco-synth eco-cones eco1 eco1-gds eco-signoff eco-checks eco-ci eco-bench-on-1.0

# Patched copy
$(ECO_SRC)/patched: $(ECO_PATCHES) $(ECO_SOURCES) eco/eco.mk
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests $(ECO_SRC)/tools
	cp -r rtl tb constraints model $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	cp tools/synth.tcl $(ECO_SRC)/tools/
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch; done
	touch $@

eco-src: $(ECO_SRC)/patched

# Synthesis of the patched RTL, in the copy
$(ECO_SYNTH): $(ECO_SRC)/patched
	cd $(ECO_SRC) && $(SYNTH_RUN) > synth.log 2>&1 || { tail -20 $(ECO_SRC)/synth.log; exit 1; }

eco-synth: $(ECO_SYNTH)

# Registers whose next state moved, and their cones in the new netlist
ECO_LIBERTY := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT_REF)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(foreach macro,$(SRAM_MACROS),$(KIT_REF)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

$(ECO_BUILD)/cones.tcl $(ECO_BUILD)/cones.txt &: eco/cones.py $(SYNTH_NETLIST) $(ECO_SYNTH)
	python3 eco/cones.py $(addprefix --liberty ,$(ECO_LIBERTY)) --old $(SYNTH_NETLIST) --new $(ECO_SYNTH) \
	  --tcl $(ECO_BUILD)/cones.tcl --report $(ECO_BUILD)/cones.txt

eco-cones: $(ECO_BUILD)/cones.tcl

# The ECO stage, on release 1.0's final database
$(ECO_BUILD)/eco1.odb $(ECO_BUILD)/eco1.def $(ECO_BUILD)/eco1.v &: flow/functional_eco.tcl $(BACK_END_COMMON) \
    $(BUILD)/eco.odb $(ECO_BUILD)/cones.tcl
	ECO_START=$(abspath $(BUILD)/eco.odb) ECO_PATCH=$(abspath $(ECO_BUILD)/cones.tcl) ECO_TO=eco1 \
	  ECO_BUILD_DIR=$(abspath $(ECO_BUILD)) $(PNR_RUN) -log $(ECO_BUILD)/eco1.log flow/functional_eco.tcl

$(ECO_BUILD)/eco1.odb $(ECO_BUILD)/eco1.def $(ECO_BUILD)/eco1.v: private THREADS = 8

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
eco-signoff: $(ECO_BUILD)/eco1.gds $(ECO_BUILD)/eco1.def $(ECO_BUILD)/scan_chains.txt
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

# Continuous integration of the ECO: lock, design and bench on the patched copy
eco-ci: $(ECO_SRC)/patched
	signoff run $(ECO_CONFIG) --only lock,design,bench --out build/ci/eco1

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
