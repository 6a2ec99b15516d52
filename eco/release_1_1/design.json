{
  "top": "cbfb_chip",
  "files": [
    "build/cbfb_chip_eco1/src/rtl/cbfb_pkg.sv",
    "build/cbfb_chip_eco1/src/rtl/dsp_pkg.sv",
    "build/cbfb_chip_eco1/src/rtl/sync_2ff.sv",
    "build/cbfb_chip_eco1/src/rtl/reset_sync.sv",
    "build/cbfb_chip_eco1/src/rtl/clock_gate.sv",
    "build/cbfb_chip_eco1/src/rtl/clock_mux.sv",
    "build/cbfb_chip_eco1/src/rtl/clock_inv.sv",
    "build/cbfb_chip_eco1/src/rtl/scan_out_gate.sv",
    "build/cbfb_chip_eco1/src/rtl/pad_in.sv",
    "build/cbfb_chip_eco1/src/rtl/pad_out.sv",
    "build/cbfb_chip_eco1/src/rtl/sram_2p_256x32.sv",
    "build/cbfb_chip_eco1/src/rtl/sram_2p_256x16.sv",
    "build/cbfb_chip_eco1/src/rtl/sram_1p_256x64.sv",
    "build/cbfb_chip_eco1/src/rtl/handshake_tx.sv",
    "build/cbfb_chip_eco1/src/rtl/handshake_rx.sv",
    "build/cbfb_chip_eco1/src/rtl/cdc_fifo.sv",
    "build/cbfb_chip_eco1/src/rtl/crc8.sv",
    "build/cbfb_chip_eco1/src/rtl/clock_reset.sv",
    "build/cbfb_chip_eco1/src/rtl/adc_lane.sv",
    "build/cbfb_chip_eco1/src/rtl/kick_control.sv",
    "build/cbfb_chip_eco1/src/rtl/dac_lane.sv",
    "build/cbfb_chip_eco1/src/rtl/counter_responder.sv",
    "build/cbfb_chip_eco1/src/rtl/ctl_lane.sv",
    "build/cbfb_chip_eco1/src/rtl/sts_lane.sv",
    "build/cbfb_chip_eco1/src/rtl/reg_file.sv",
    "build/cbfb_chip_eco1/src/rtl/cordic_vector.sv",
    "build/cbfb_chip_eco1/src/rtl/phase_detector.sv",
    "build/cbfb_chip_eco1/src/rtl/cmac_lane.sv",
    "build/cbfb_chip_eco1/src/rtl/lane_scheduler.sv",
    "build/cbfb_chip_eco1/src/rtl/mode_transform.sv",
    "build/cbfb_chip_eco1/src/rtl/mode_filter.sv",
    "build/cbfb_chip_eco1/src/rtl/pilot_lms.sv",
    "build/cbfb_chip_eco1/src/rtl/inverse_transform.sv",
    "build/cbfb_chip_eco1/src/rtl/dsp_chain.sv",
    "build/cbfb_chip_eco1/src/rtl/cbfb_core.sv",
    "build/cbfb_chip_eco1/src/rtl/cbfb_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.2727,
      "target_ns": 7.2727
    },
    {
      "port": "adca_dco",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "adcb_dco",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "ctl_clk",
      "period_ns": 20,
      "target_ns": 20
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "cbfb_tb",
    "files": [
      "build/cbfb_chip_eco1/src/tb/cbfb_tb_pkg.sv",
      "build/cbfb_chip_eco1/src/tb/adc_source.sv",
      "build/cbfb_chip_eco1/src/tb/ctl_driver.sv",
      "build/cbfb_chip_eco1/src/tb/sts_monitor.sv",
      "build/cbfb_chip_eco1/src/tb/dac_checker.sv",
      "build/cbfb_chip_eco1/src/tb/gap_model.sv",
      "build/cbfb_chip_eco1/src/tb/scan_monitor.sv",
      "build/cbfb_chip_eco1/src/tb/lane_tests.sv",
      "build/cbfb_chip_eco1/src/tb/cbfb_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/cbfb_chip_eco1/src/tests/cases"
    ],
    "seconds": 15,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=build/cbfb_chip_eco1/src/tests/cases",
      "+test=low_rate +dco_ns=15.625 +cases=build/cbfb_chip_eco1/src/tests/cases",
      "+test=ramp +cases=build/cbfb_chip_eco1/src/tests/cases",
      "+test=cases +cases=build/cbfb_chip_eco1/src/tests/cases",
      "+test=soft_resets +seed=3 +verilator+rand+reset+2 +verilator+seed+3 +cases=build/cbfb_chip_eco1/src/tests/cases",
      "+test=chip_resets +seed=5 +verilator+rand+reset+2 +verilator+seed+5 +cases=build/cbfb_chip_eco1/src/tests/cases",
      "+test=dco_stop,underrun +seed=6 +cases=build/cbfb_chip_eco1/src/tests/cases",
      "+test=dco_slip +seed=10 +cases=build/cbfb_chip_eco1/src/tests/cases",
      "+test=lane_off,lane_enable +seed=11 +cases=build/cbfb_chip_eco1/src/tests/cases",
      "+test=packets,settings +seed=7 +cases=build/cbfb_chip_eco1/src/tests/cases",
      "+test=lane_stop +seed=12 +cases=build/cbfb_chip_eco1/src/tests/cases",
      "+test=lane_stop +dco_ns=15.625 +seed=13 +cases=build/cbfb_chip_eco1/src/tests/cases"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/cbfb_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": null,
  "goal": {
    "figure": "bench_kick_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
