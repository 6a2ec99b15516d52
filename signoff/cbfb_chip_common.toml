# Kit views, modes, macros, corners and the design's own entries

# the kit's cells with its pads and bond pads
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]
netlist = ["$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_stdcell.cdl", "$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_io.cdl"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# pad views at the core supply of each corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[timing.offset]]
name = ["u_core.u_dac_lane.dac_data*"]
reason = "the DAC launch flops sit on the east branch of ADCA_DCO beside the DAC pads, about 1 ns after the ADC A capture flops on the short west branch, and the dac_clk inverter shares their leaf; the DAC window is met between the data and dac_clk pads"

[[timing.macro_pin]]
name = ["u_pad_dac_clk.u_io/pad", "u_pad_dac_data_*.u_io/pad", "u_pad_sts_clk.u_io/pad", "u_pad_sts_data_*.u_io/pad", "u_pad_scan_out_*.u_io/pad"]
reason = "the board's 8 pF lies above the output pad's 2.6 pF Liberty limit but inside its delay tables, which reach 30 pF"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches join the scan chains where a chain passes from one clock tree to another; they are transparent only in shift"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched after placement; the RTL ties the chain ends and gates scan_out with scan_mode"

# crossings between CORE, ADCA_DCO, ADCB_DCO and CTL_CLK
[[crossing]]
scheme = "reset"
from = ["rst_n", "u_core.u_clock_reset.soft_held", "u_core.u_clock_reset.*_reset.stage2"]
modes = ["func"]
reason = "rst_n asserts every reset at once and each domain releases it through its own two-flop synchronizer; a held soft reset reaches only the first flop of a three-flop synchronizer that asserts it at the second or third edge of its domain's clock and releases it at the third, so the registers that only rst_n clears see the logic it clears change at their clock edge; the reset of one FIFO side reaches the other side at once through that side's reset synchronizer, so both pointer sets restart together, and the lane's gap counter takes the full flag that it raises through two flops"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode the reset synchronizers are bypassed and the tester drives rst_n against core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.*.write_gray", "u_core.*.read_gray", "u_core.u_kick_control.p_gray", "u_core.u_kick_control.kick_valid", "u_core.u_dac_lane.flag", "u_core.*.req", "u_core.*.ack", "u_core.*.count_gray"]
reason = "Gray FIFO pointers and the Gray published-bucket count, the kick-valid flag and its acknowledgement, the request and acknowledge toggles of the handshakes, and each ADC lane's Gray sample count into the other lane, which that lane's counter reload reads, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core.*.storage", "u_core.*.data_out"]
reason = "FIFO words are read only once the synchronized write pointer covers them, and handshake data is held from the request until its acknowledgement"
