# Malachite-CBFB: synthesis and layout of cbfb_chip

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk
include checks/checks.mk
include doc/doc.mk

DESIGN := cbfb_chip
BUILD := build/$(DESIGN)
NETLIST ?= $(SYNTH_NETLIST)
SDC ?= constraints/func.sdc
OPENROAD ?= openroad

export BUILD_DIR := $(abspath $(BUILD))
export NETLIST := $(abspath $(NETLIST))
export SDC_FILE := $(abspath $(SDC))

FLOW_COMMON := flow/common.tcl $(SDC)

.PHONY: synth floorplan pdn spares place placed picture routed-picture layout-ci equiv-placed check-floorplan check-floorplan-final check-floorplan-final-bad check-floorplan-bad clean-layout

# Synthesis
RTL_FILES := $(shell cat rtl/files.f 2>/dev/null)

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): tools/synth.tcl rtl/files.f $(RTL_FILES) constraints/func.sdc
	@mkdir -p $(BUILD)
	$(SYNTH_RUN)

# The layout reads the netlist by its absolute path
$(abspath $(SYNTH_NETLIST)): $(SYNTH_NETLIST) ;

# Layout stages
# Each stage reads the database of the one before it and writes its own
# database and DEF under $(BUILD).
$(BUILD)/floorplan.odb: flow/floorplan.tcl $(FLOW_COMMON) signoff/$(DESIGN).limits.toml $(NETLIST)
	@mkdir -p $(BUILD)
	$(PNR_RUN) -log $(BUILD)/floorplan.log flow/floorplan.tcl

$(BUILD)/scan_swap.odb: flow/scan_swap.tcl $(FLOW_COMMON) $(BUILD)/floorplan.odb
	$(PNR_RUN) -log $(BUILD)/scan_swap.log flow/scan_swap.tcl

$(BUILD)/pdn.odb: flow/pdn.tcl $(FLOW_COMMON) $(BUILD)/scan_swap.odb
	$(PNR_RUN) -log $(BUILD)/pdn.log flow/pdn.tcl

$(BUILD)/spares.odb: flow/spares.tcl flow/spare_places.tcl $(FLOW_COMMON) $(BUILD)/pdn.odb
	$(PNR_RUN) -log $(BUILD)/spares.log flow/spares.tcl

$(BUILD)/place.odb: flow/place.tcl $(FLOW_COMMON) $(BUILD)/spares.odb
	$(PNR_RUN) -log $(BUILD)/place.log flow/place.tcl

$(BUILD)/scan_stitch.odb: flow/scan_stitch.tcl $(FLOW_COMMON) $(BUILD)/place.odb
	$(PNR_RUN) -log $(BUILD)/scan_stitch.log flow/scan_stitch.tcl

$(BUILD)/placed.odb: flow/detail_place.tcl $(FLOW_COMMON) $(BUILD)/scan_stitch.odb
	$(PNR_RUN) -log $(BUILD)/detail_place.log flow/detail_place.tcl

floorplan: $(BUILD)/floorplan.odb
pdn: $(BUILD)/pdn.odb
spares: $(BUILD)/spares.odb
place: $(BUILD)/place.odb
placed: $(BUILD)/placed.odb

# Clock trees, routing, fill, GDS and ECO
include flow/back_end.mk

# Hand-off views
include flow/handoff.mk

# Picture of the placed layout
picture: $(BUILD)/placed.png

$(BUILD)/placed.png: flow/picture.tcl $(BUILD)/placed.odb
	STAGE=placed MICRONS_PER_PIXEL=3 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl > $(BUILD)/picture.log 2>&1

# Picture of the final layout, as runs/routed_1_2.png shows it, cut to 64
# colours by ImageMagick
routed-picture: $(BUILD)/eco.png

$(BUILD)/eco.png: flow/picture.tcl $(BUILD)/eco.def
	STAGE=eco MICRONS_PER_PIXEL=5 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl > $(BUILD)/picture_eco.log 2>&1
	convert $@ -colors 64 $@

# Checks
# layout-ci runs the flow through placement and fails on an unconstrained
# endpoint, a register without a clock, a constraint that matches nothing, an
# illegal macro or an unconnected supply, and then on the floorplan and scan
# targets.
layout-ci: $(BUILD)/placed.odb
	$(PNR_RUN) -log $(BUILD)/place_checks.log flow/place_checks.tcl
	$(MAKE) check-floorplan

# The netlist of the placed design, scan chains included, against the RTL
equiv-placed: $(BUILD)/placed.odb
	$(EQUIV_RUN) $(BUILD)/placed.v

check-floorplan: $(BUILD)/placed.odb
	$(PNR_RUN) -log $(BUILD)/floorplan_check.log checks/floorplan_check.tcl

# The same targets on a final layout (FLOORPLAN_BUILD, FLOORPLAN_STAGE), whose
# chains pass through hold buffers and inverter pairs
FLOORPLAN_BUILD ?= $(BUILD)
FLOORPLAN_STAGE ?= eco

check-floorplan-final:
	BUILD_DIR=$(abspath $(FLOORPLAN_BUILD)) FLOORPLAN_STAGE=$(FLOORPLAN_STAGE) \
	  $(PNR_RUN) -log $(FLOORPLAN_BUILD)/floorplan_check_$(FLOORPLAN_STAGE).log checks/floorplan_check.tcl

# On the final layout, one scan enable through a lone inverter and a chain cut
# at a hold buffer must fail.
check-floorplan-final-bad:
	if BUILD_DIR=$(abspath $(FLOORPLAN_BUILD)) FLOORPLAN_STAGE=$(FLOORPLAN_STAGE) FLOORPLAN_CASE=tests/floorplan/final_bad.tcl \
	    $(PNR_RUN) -log $(FLOORPLAN_BUILD)/floorplan_check_$(FLOORPLAN_STAGE)_bad.log checks/floorplan_check.tcl; then \
	  echo "floorplan check passed a bad final layout"; exit 1; \
	fi
	grep "floorplan check: 1 scan enables take scan_en inverted" $(FLOORPLAN_BUILD)/floorplan_check_$(FLOORPLAN_STAGE)_bad.log
	grep "floorplan check: chain . forks or breaks" $(FLOORPLAN_BUILD)/floorplan_check_$(FLOORPLAN_STAGE)_bad.log

# The check must reject a layout that breaks its targets. The case moves a
# macro into the keep-out, turns another, cuts a chain, hangs one scan enable
# on scan_en past its scan_mode gate, adds SRAMs that put the starting
# utilization out of its band and puts a signal pin back on TopMetal2.
check-floorplan-bad: $(BUILD)/placed.odb
	if FLOORPLAN_CASE=tests/cases/floorplan_bad.tcl \
	    $(PNR_RUN) -log $(BUILD)/floorplan_check_bad.log checks/floorplan_check.tcl; then \
	  echo "floorplan check passed a bad layout"; exit 1; \
	fi
	grep -q "floorplan check: .* faults" $(BUILD)/floorplan_check_bad.log
	grep "floorplan check: starting utilization .* is not within" $(BUILD)/floorplan_check_bad.log
	grep "floorplan check: .*scan enables take scan_en without scan_mode" $(BUILD)/floorplan_check_bad.log
	grep "floorplan check: pin ctl_clk on TopMetal2" $(BUILD)/floorplan_check_bad.log

# Pad pairs with each filler width between them through the kit's DRC deck.
# PAD_FILLER_FLAGS=--extra-rules adds the deck's extra rules.
PAD_FILLER_FLAGS ?=

.PHONY: pad-filler-test

pad-filler-test:
	$(PYTHON_EXE) flow/pad_filler_test.py --out build/pad_filler_test --threads $(THREADS) $(PAD_FILLER_FLAGS)

clean-layout:
	rm -f $(BUILD)/{floorplan,scan_swap,pdn,spares,place,scan_stitch,placed}.{odb,def} \
	  $(BUILD)/{floorplan,scan_swap,pdn,spares,place,scan_stitch,detail_place,place_checks,picture}.log \
	  $(BUILD)/{floorplan_check,floorplan_check_bad}.log \
	  $(BUILD)/placed.{v,png} $(BUILD)/scan_chains.txt

# Continuous integration
# Two lanes run side by side, each a sequence of steps: the function checks
# (lock, design, bench, coverage and mutants) and the model's tests, and the
# flow through placement with its checks. The bench builds take one core each
# for most of their time and the flow runs with THREADS, so the lanes fit
# the machine. Every step runs even if an earlier one failed; the logs follow
# in step order, and the last line counts the steps.
comma := ,
CI_LANES := ci-function,ci-model layout-ci,check-floorplan-bad,equiv-placed,ci-early
CI_STEPS := $(subst $(comma), ,$(CI_LANES))
CI_LOGS := build/ci/logs
SIGNOFF_CONFIG := signoff/$(DESIGN).toml

.PHONY: ci ci-function ci-model ci-early

ci:
	@rm -rf $(CI_LOGS); mkdir -p $(CI_LOGS); \
	for lane in $(CI_LANES); do \
	  ( for step in $$(echo $$lane | tr , ' '); do \
	      begin=$$(date +%s); \
	      if $(MAKE) --no-print-directory $$step > $(CI_LOGS)/$$step.log 2>&1; then result=passed; \
	      else result=FAILED; fi; \
	      echo "$$result $$(( $$(date +%s) - begin ))" > $(CI_LOGS)/$$step.result; \
	    done ) & \
	done; \
	wait; \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; cat $(CI_LOGS)/$$step.log; \
	  read result seconds < $(CI_LOGS)/$$step.result || result=FAILED; \
	  echo "$$step $$result in $$seconds s"; \
	  if [ "$$result" = passed ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	for step in $(CI_STEPS); do echo "$$step: $$(cat $(CI_LOGS)/$$step.result)"; done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/ci/function

ci-model:
	python3 -m unittest discover -s model -t .

ci-early: $(BUILD)/placed.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/placed.def --out build/ci/early

# Sign-off
# Rebuilds what is missing, from synthesis to the final GDS, runs the
# sign-off command and the project's own checks on the final layout.
# SIGNOFF_FLAGS=--record renews the records.
.PHONY: signoff

SIGNOFF_FLAGS ?=

signoff: $(BUILD)/eco.gds $(BUILD)/eco.def
	result=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/$(DESIGN) || result=1; \
	$(MAKE) checks FINAL_NETLIST=$(BUILD)/eco.v SCAN_NETLIST=$(BUILD)/eco.v LAYOUT=$(BUILD)/eco.def || result=1; \
	$(MAKE) check-floorplan-final check-floorplan-final-bad || result=1; \
	exit $$result
