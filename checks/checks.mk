# The project's own checks: reset, scan flush and flat timing targets

include tools/checks.mk

CHECKS_BUILD ?= build/cbfb_chip/checks
CHECK_TIMEOUT ?= 3600

FINAL_NETLIST ?= build/cbfb_chip/final.v
SCAN_NETLIST ?= build/cbfb_chip/placed.v
SCAN_CHAINS ?= build/cbfb_chip/scan_chains.txt
# The routed layout; LAYOUT=build/cbfb_chip/placed.odb times the placed design
LAYOUT ?= build/cbfb_chip/final.def

KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_MACROS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist

.PHONY: checks check-reset check-reset-rtl check-reset-synth check-reset-final check-reset-bad \
  check-reset-bad-netlist check-reset-crossing check-scan check-scan-bad check-timing check-timing-bad

checks: check-reset check-reset-final check-reset-crossing check-scan check-timing \
  check-reset-bad check-reset-bad-netlist check-scan-bad check-timing-bad

# Reset
# A run passes only on a clean exit that also printed the testbench's pass line.
CELL_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT_REF)/sg13g2_io/verilog/sg13g2_io.v
MACRO_MODELS := $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(foreach macro,$(SRAM_MACROS),$(KIT_REF)/sg13g2_sram/verilog/$(macro).v)
RESET_SIM = timeout $(CHECK_TIMEOUT) $(CHECK_SIM) $(MACRO_MODELS) $(CELL_MODELS)

# run_reset LOG, SOURCES
define run_reset
	@mkdir -p $(CHECKS_BUILD)
	$(RESET_SIM) $(2) checks/reset_tb.sv --top reset_tb > $(CHECKS_BUILD)/$(1).log 2>&1 \
	  || { tail -20 $(CHECKS_BUILD)/$(1).log; exit 1; }
	grep "reset check: passed" $(CHECKS_BUILD)/$(1).log
endef

check-reset: check-reset-rtl check-reset-synth

check-reset-rtl:
	$(call run_reset,reset_rtl,-f rtl/files.f)

check-reset-synth: $(SYNTH_NETLIST)
	$(call run_reset,reset_synth,$(SYNTH_NETLIST))

check-reset-final:
	test -f $(FINAL_NETLIST) || { echo "no final netlist $(FINAL_NETLIST)"; exit 1; }
	$(call run_reset,reset_final,$(FINAL_NETLIST))

# The RTL with the reset of the DAC launch flops taken out must fail.
check-reset-bad:
	@mkdir -p $(CHECKS_BUILD)/reset_bad
	sed -f tests/cases/reset_bad_dac_lane.sed rtl/dac_lane.sv > $(CHECKS_BUILD)/reset_bad/dac_lane.sv
	! cmp -s rtl/dac_lane.sv $(CHECKS_BUILD)/reset_bad/dac_lane.sv
	sed 's|^rtl/dac_lane.sv$$|$(CHECKS_BUILD)/reset_bad/dac_lane.sv|' rtl/files.f > $(CHECKS_BUILD)/reset_bad/files.f
	grep -q "reset_bad/dac_lane.sv" $(CHECKS_BUILD)/reset_bad/files.f
	if $(RESET_SIM) -f $(CHECKS_BUILD)/reset_bad/files.f checks/reset_tb.sv --top reset_tb \
	    > $(CHECKS_BUILD)/reset_bad/reset_rtl.log 2>&1; then \
	  echo "reset check passed an RTL without the DAC reset"; exit 1; \
	fi
	grep -m 3 "reset check: unknown output" $(CHECKS_BUILD)/reset_bad/reset_rtl.log

# The synthesized netlist with the reset pins of those 14 flops tied high must fail.
check-reset-bad-netlist: $(SYNTH_NETLIST)
	@mkdir -p $(CHECKS_BUILD)/reset_bad
	sed -f tests/cases/reset_bad_netlist.sed $(SYNTH_NETLIST) > $(CHECKS_BUILD)/reset_bad/netlist.v
	test "$$(diff $(SYNTH_NETLIST) $(CHECKS_BUILD)/reset_bad/netlist.v | grep -c '^>')" = 14
	if $(RESET_SIM) $(CHECKS_BUILD)/reset_bad/netlist.v checks/reset_tb.sv --top reset_tb \
	    > $(CHECKS_BUILD)/reset_bad/reset_netlist.log 2>&1; then \
	  echo "reset check passed a netlist without the DAC reset"; exit 1; \
	fi
	grep -m 3 "reset check: unknown output" $(CHECKS_BUILD)/reset_bad/reset_netlist.log

# Reset crossing
# The testbench with a checker bound into it that reads the design's reset
# nets, which the bench itself must not. Every soft reset must fall at a
# rising edge of its own clock. The sample FIFOs take the other side's reset
# at once, so their sides are left out. It runs those of the bench's tests
# that send soft resets, each as TESTS/SEED.
CROSSING_BUILD := $(CHECKS_BUILD)/reset_crossing
CROSSING_RUNS ?= soft_resets,dac_reset,read_reset/3 chip_resets/5 lane_off,lane_enable/11 lane_stop,lane_events/12

check-reset-crossing:
	@mkdir -p $(CROSSING_BUILD)
	timeout $(CHECK_TIMEOUT) $(CHECK_VERILATE) --top-module cbfb_tb -Mdir $(CROSSING_BUILD)/obj \
	  -Wno-lint -Wno-style -DUNIT_DELAY= --x-initial unique --x-assign unique \
	  -f tb/files.f checks/reset_crossing.sv > $(CROSSING_BUILD)/build.log 2>&1 \
	  || { tail -20 $(CROSSING_BUILD)/build.log; exit 1; }
	failed=0; \
	for run in $(CROSSING_RUNS); do \
	  log=$(CROSSING_BUILD)/$${run%/*}.log; \
	  timeout $(CHECK_TIMEOUT) $(CROSSING_BUILD)/obj/Vcbfb_tb +test=$${run%/*} +seed=$${run#*/} \
	    +watchdog_us=30000 +period_ns=7.2727 > $$log 2>&1; \
	  echo "$${run%/*}: $$(grep -h 'reset crossing: [0-9]' $$log) $$(grep -h 'BENCH' $$log)"; \
	  grep -q "BENCH PASS" $$log || failed=1; \
	done; \
	test $$failed -eq 0

# Scan flush
# The cells come from their Liberty views, and the SRAMs stand as empty
# boxes, since scan_en keeps them disabled.
LIBERTY_TYP := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(KIT_REF)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
SRAM_LIBERTY_TYP := $(foreach macro,$(SRAM_MACROS),$(KIT_REF)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)

# build_scan DIR, NETLIST, CHAINS
define build_scan
	@mkdir -p $(1)
	test -f $(2) || { echo "no stitched netlist $(2)"; exit 1; }
	test -f $(3) || { echo "no chain list $(3)"; exit 1; }
	yosys -q -p "$(foreach lib,$(LIBERTY_TYP),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $(1)/cells.v; \
	  design -reset; $(foreach lib,$(SRAM_LIBERTY_TYP),read_liberty -lib $(lib);) write_verilog -noattr -blackboxes $(1)/macros.v"
	python3 checks/scan_chains.py $(3) $(2) > $(1)/plusargs
	timeout $(CHECK_TIMEOUT) $(CHECK_VERILATE) --top-module scan_tb -Mdir $(1)/obj \
	  $(1)/cells.v $(1)/macros.v checks/scan_cells.v $(2) checks/scan_tb.sv > $(1)/build.log 2>&1 \
	  || { tail -20 $(1)/build.log; exit 1; }
endef

# run_scan DIR
run_scan = timeout $(CHECK_TIMEOUT) $(1)/obj/Vscan_tb $$(cat $(1)/plusargs) > $(1)/scan.log 2>&1

check-scan:
	$(call build_scan,$(CHECKS_BUILD)/scan,$(SCAN_NETLIST),$(SCAN_CHAINS))
	$(call run_scan,$(CHECKS_BUILD)/scan) || { tail -20 $(CHECKS_BUILD)/scan/scan.log; exit 1; }
	grep "scan flush" $(CHECKS_BUILD)/scan/scan.log
	grep -q "scan flush: passed" $(CHECKS_BUILD)/scan/scan.log

# A copy of the netlist in which the middle flop of chain 0 skips the flop
# before it must fail.
check-scan-bad:
	@mkdir -p $(CHECKS_BUILD)/scan_bad
	python3 tests/cases/scan_broken_link.py $(SCAN_CHAINS) $(SCAN_NETLIST) > $(CHECKS_BUILD)/scan_bad/netlist.v
	$(call build_scan,$(CHECKS_BUILD)/scan_bad,$(CHECKS_BUILD)/scan_bad/netlist.v,$(SCAN_CHAINS))
	if $(call run_scan,$(CHECKS_BUILD)/scan_bad) && grep -q "scan flush: passed" $(CHECKS_BUILD)/scan_bad/scan.log; then \
	  echo "scan flush passed a chain with a broken link"; exit 1; \
	fi
	grep "scan flush: chain 0 failed" $(CHECKS_BUILD)/scan_bad/scan.log

# Flat timing
check-timing:
	CHECK_TIMEOUT=$(CHECK_TIMEOUT) STA="$(CHECK_STA)" checks/flat_timing.sh $(LAYOUT) $(CHECKS_BUILD)/timing

# A constraint that delays one ADC A bit by 1 ns must put that lane's spread
# over, with that bit the latest.
check-timing-bad:
	if EXTRA_SDC=tests/cases/flat_timing_bad.sdc MODES=func CORNERS=typical CHECK_TIMEOUT=$(CHECK_TIMEOUT) \
	    STA="$(CHECK_STA)" checks/flat_timing.sh $(LAYOUT) $(CHECKS_BUILD)/timing_bad > /dev/null; then \
	  echo "flat timing passed a lane with a late bit"; exit 1; \
	fi
	grep -A1 "ADC A data-minus-DCO spread, rising .* late .* over" $(CHECKS_BUILD)/timing_bad/flat_timing.rpt \
	  | grep "to .* at adca_data\[3\]"
