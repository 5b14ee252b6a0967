{
  "top": "maizet_prach",
  "files": [
    "rtl/maizet_pkg.sv",
    "rtl/fracn_pll.sv",
    "rtl/maizet_apb_slave.sv",
    "rtl/maizet_async_fifo.sv",
    "rtl/maizet_clock_gate.sv",
    "rtl/maizet_clock_mux.sv",
    "rtl/maizet_clock_reset.sv",
    "rtl/maizet_core_access.sv",
    "rtl/maizet_correlator.sv",
    "rtl/maizet_correlator_sequencer.sv",
    "rtl/maizet_correlator_twiddle.sv",
    "rtl/maizet_covariance.sv",
    "rtl/maizet_covariance_multiplier.sv",
    "rtl/maizet_detector.sv",
    "rtl/maizet_detector_power.sv",
    "rtl/maizet_detector_search.sv",
    "rtl/maizet_extractor.sv",
    "rtl/maizet_inverter.sv",
    "rtl/maizet_inverter_engine.sv",
    "rtl/maizet_inverter_front.sv",
    "rtl/maizet_inverter_seed.sv",
    "rtl/maizet_multiplier.sv",
    "rtl/maizet_reset_sync.sv",
    "rtl/maizet_sram_256x128.sv",
    "rtl/maizet_sram_256x32.sv",
    "rtl/maizet_sram_256x64.sv",
    "rtl/maizet_sram_64x256.sv",
    "rtl/maizet_sync_bit.sv",
    "rtl/maizet_tone_buffers.sv",
    "rtl/maizet_transform_lane.sv",
    "rtl/maizet_whitener.sv",
    "rtl/maizet_prach.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_fe",
      "period_ns": 2.0345,
      "target_ns": 2.0345
    },
    {
      "port": "clk_apb",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "clk_ref",
      "period_ns": 8.138,
      "target_ns": 8.138
    },
    {
      "port": "clk_scan",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fe_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_apb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "maizet_prach_tb",
    "files": [
      "tb/maizet_port_monitor.sv",
      "tb/maizet_prach_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=workload +seed=1",
      "+case=basic +seed=1",
      "+case=empty +seed=1",
      "+case=sequence +seed=1",
      "+case=backpressure +seed=1",
      "+case=fullscale +seed=1",
      "+case=resets +seed=1",
      "+case=crossing +seed=1",
      "+case=config +seed=1",
      "+case=abort +seed=1",
      "+case=resets +seed=0",
      "+case=refresh_reset +seed=1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/maizet_model/block.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram_256x64",
    "fakeram7_256x32",
    "fracn_pll"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/maizet_prach_func.sdc"
    ]
  },
  "goal": {
    "figure": "slot_lane_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}