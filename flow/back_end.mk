# Clock tree, routing, fill, GDS and ECO of cbfb_chip
# Included by the Makefile after tools/tools.mk, with its DESIGN, BUILD and
# FLOW_COMMON. Each stage reads the database of the one before it and writes
# its own database and DEF under $(BUILD).

BACK_END_COMMON := flow/back_end.tcl $(FLOW_COMMON)
KIT_SCRIPTS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
KLAYOUT_KIT := PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz

# Tree settings of the place-and-route tool, if tools/ gives any
export CTS_ARGS

.PHONY: cts route finish gds back-end clock-report eco eco-gds gds-grid-bad gds-topmetal2-bad clean-back-end

# The back-end stages run on 8 threads. The setting is private so that a
# rebuild of the placed design keeps its own.
BACK_END_TARGETS := $(BUILD)/cts.odb $(BUILD)/route.odb $(BUILD)/final.odb $(BUILD)/final.def \
  $(BUILD)/eco_shift.odb $(BUILD)/eco_shift.def $(BUILD)/eco.odb $(BUILD)/eco.def \
  $(BUILD)/final_clocks_slow.rpt $(BUILD)/final_clocks_fast.rpt
$(BACK_END_TARGETS): private THREADS = 8

# Clock trees and setup repair at the slow corner, then hold repair at both
# corners in scan shift and in functional mode
$(BUILD)/cts.odb: flow/cts.tcl flow/hold.tcl $(BACK_END_COMMON) constraints/shift.sdc $(BUILD)/placed.odb
	$(PNR_RUN) -log $(BUILD)/cts.log flow/cts.tcl
	STAGE=cts SDC_FILE=$(abspath constraints/shift.sdc) $(PNR_RUN) -log $(BUILD)/cts_hold_shift.log flow/hold.tcl
	STAGE=cts $(PNR_RUN) -log $(BUILD)/cts_hold_func.log flow/hold.tcl

# Global route, repair, antennas, detailed route
$(BUILD)/route.odb: flow/route.tcl $(BACK_END_COMMON) $(BUILD)/cts.odb
	$(PNR_RUN) -log $(BUILD)/route.log flow/route.tcl

# Fill cells, checks, and the database, DEF, netlist and SPEF for sign-off
$(BUILD)/final.odb $(BUILD)/final.def &: flow/finish.tcl tools/route_checks.tcl $(BACK_END_COMMON) $(BUILD)/route.odb
	$(PNR_RUN) -log $(BUILD)/finish.log flow/finish.tcl

# GDS: cell layouts with Activ, GatPoly and metal fill, then the kit's seal
# ring and its TopMetal fill. The kit's Activ fill is left out, since it
# covers cells, and its metal fill, which is too sparse in the core.
# The grid check then holds every shape outside the kit's cells to the 5 nm
# grid, since sign-off's DRC leaves the kit's grid rules out. The TopMetal2
# check holds 5 um beside every TopMetal2 line wider than 5 um over a run of
# more than 50 um, since the kit's TM2.bR finds no such pair here. A GDS that
# fails either is deleted.
die_size = $$(awk '/^UNITS/ {units = $$4} /^DIEAREA/ {print $$$(2) / units; exit}' $(1))
GDS_SCRIPTS := flow/gds.py flow/gds_views.py flow/gds_grid.py flow/gds_topmetal2.py

# gds_from_def PATH (without .def)
define gds_from_def
	$(PYTHON_EXE) flow/gds.py --def $(1).def --output $(1)_cells.gds --threads $(THREADS)
	$(KLAYOUT_KIT) -r $(KIT_SCRIPTS)/sealring.py -rd input=$(1)_cells.gds \
	  -rd output=$(1)_sealed.gds \
	  -rd width=$(call die_size,$(1).def,7) -rd height=$(call die_size,$(1).def,8)
	$(KLAYOUT_KIT) -r $(KIT_SCRIPTS)/filler.py -rd no_activ -rd no_metal -rd output_file=$(1).gds $(1)_sealed.gds
	rm -f $(1)_cells.gds $(1)_sealed.gds
	$(PYTHON_EXE) flow/gds_grid.py --gds $(1).gds
	$(PYTHON_EXE) flow/gds_topmetal2.py --gds $(1).gds
endef

$(BUILD)/%.gds: $(GDS_SCRIPTS) $(BUILD)/%.def
	$(call gds_from_def,$(BUILD)/$*)

# The grid check must stop on one Metal1 fill box 2 nm off the grid, which
# it adds to its own copy of the final GDS.
gds-grid-bad: $(BUILD)/eco.gds
	if $(PYTHON_EXE) flow/gds_grid.py --gds $< --add-off-grid 8/22 1000.002 1000.000 \
	    > $(BUILD)/gds_grid_bad.log 2>&1; then \
	  echo "grid check passed a shape off the grid"; exit 1; \
	fi
	grep "gds grid: .* off the 5 nm grid; first: Metal1 fill (8/22) in cell $(DESIGN) at (1000.002, 1000.000) um" \
	  $(BUILD)/gds_grid_bad.log

# The TopMetal2 check must stop on two 10 um bars 4 um apart over 100 um,
# which it adds to its own copy of the final GDS between two straps.
gds-topmetal2-bad: $(BUILD)/eco.gds
	if $(PYTHON_EXE) flow/gds_topmetal2.py --gds $< --add-box 1000 610 1100 620 --add-box 1000 624 1100 634 \
	    > $(BUILD)/gds_topmetal2_bad.log 2>&1; then \
	  echo "TopMetal2 check passed two wide bars 4 um apart"; exit 1; \
	fi
	grep "gds topmetal2: 4.00 um over 100.0 um at (1050.00, 622.00) in $(DESIGN)" $(BUILD)/gds_topmetal2_bad.log

# Insertion, skew and lane skew at each corner
$(BUILD)/final_clocks_%.rpt: flow/clock_report.tcl $(FLOW_COMMON) $(BUILD)/final.odb
	CORNER=$* STAGE=final $(PNR_RUN) -log $(BUILD)/final_clocks_$*.log flow/clock_report.tcl

cts: $(BUILD)/cts.odb
route: $(BUILD)/route.odb
finish: $(BUILD)/final.odb
gds: $(BUILD)/final.gds
clock-report: $(BUILD)/final_clocks_slow.rpt $(BUILD)/final_clocks_fast.rpt
back-end: gds clock-report

# ECO on the routed database: incremental repair and routing, first in scan
# shift, then in the functional mode, whose setup repair must come last (run
# 16: shift's hold buffers on the pilot RAM's write data took functional
# setup from +0.10 to -0.20 ns)
$(BUILD)/eco_shift.odb $(BUILD)/eco_shift.def &: flow/eco.tcl $(BACK_END_COMMON) constraints/shift.sdc $(BUILD)/final.odb
	ECO_FROM=final ECO_TO=eco_shift SDC_FILE=$(abspath constraints/shift.sdc) $(PNR_RUN) -log $(BUILD)/eco_shift.log flow/eco.tcl

$(BUILD)/eco.odb $(BUILD)/eco.def &: flow/eco.tcl $(BACK_END_COMMON) $(BUILD)/eco_shift.odb
	ECO_FROM=eco_shift ECO_TO=eco $(PNR_RUN) -log $(BUILD)/eco.log flow/eco.tcl

eco: $(BUILD)/eco.odb
eco-gds: $(BUILD)/eco.gds

clean-back-end:
	rm -f $(BUILD)/{cts,route,final,eco_shift,eco}.{odb,def} $(BUILD)/{final,eco}.gds $(BUILD)/{final,eco_shift,eco}.{v,spef} \
	  $(BUILD)/{cts,cts_hold_shift,cts_hold_func,route,finish,eco_shift,eco,final_clocks_slow,final_clocks_fast}.log \
	  $(BUILD)/*_timing.rpt $(BUILD)/final_clocks_*.rpt $(BUILD)/cts_tree.rpt \
	  $(BUILD)/route_{congestion,drc,antennas}.rpt $(BUILD)/final_{drc,antennas}.rpt $(BUILD)/gds_grid_bad.log \
	  $(BUILD)/gds_topmetal2_bad.log
