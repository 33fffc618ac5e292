{
  "top": "uwb_analyzer",
  "files": [
    "rtl/uwb_pkg.sv",
    "rtl/axil_slave.sv",
    "rtl/burst_demodulator.sv",
    "rtl/capture_buffer.sv",
    "rtl/carrier_start_phase.sv",
    "rtl/cir_buffer.sv",
    "rtl/clock_divider.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_reset.sv",
    "rtl/code_generator.sv",
    "rtl/config_register.sv",
    "rtl/cordic_rotation.sv",
    "rtl/cordic_vectoring.sv",
    "rtl/correlator_bank.sv",
    "rtl/correlator_lane.sv",
    "rtl/finger_search.sv",
    "rtl/ingress.sv",
    "rtl/metric_combiner.sv",
    "rtl/pulse_correlator.sv",
    "rtl/pulse_estimator.sv",
    "rtl/pulse_tracker.sv",
    "rtl/rake_finger.sv",
    "rtl/register_file.sv",
    "rtl/replay.sv",
    "rtl/reset_sync.sv",
    "rtl/result_fifo.sv",
    "rtl/result_reader.sv",
    "rtl/sequencer.sv",
    "rtl/serial_divider.sv",
    "rtl/serial_multiplier.sv",
    "rtl/serial_square_root.sv",
    "rtl/soft_buffer.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x64.sv",
    "rtl/sync_2ff.sv",
    "rtl/tap_ranking.sv",
    "rtl/uwb_analyzer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_adc",
      "period_ns": 0.801282,
      "target_ns": 0.801282
    },
    {
      "port": "clk_host",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_adc_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_host_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "uwb_analyzer_tb",
    "files": [
      "tb/axis_record_checker.sv",
      "tb/axil_response_checker.sv",
      "tb/uwb_analyzer_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 64,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +case=workload",
      "+test=drift20 +then=twopath30,twopath20",
      "+test=fullscale +then=onepath20 +host_period_ns=2.5",
      "+test=phr_rate +then=track_results +host_period_ns=2.5",
      "+test=demod_frames +then=later_cir +host_period_ns=2.5",
      "+test=carrier_phase +then=spread +host_period_ns=2.5",
      "+test=settle20 +then=nextframe20,cancel14 +host_period_ns=2.5",
      "+test=reset +then=dump_reset",
      "+test=axil +then=pulse_window,cancel24",
      "+test=dump_cut_host +then=corners +pulse_low_level",
      "+test=stream +then=record_stamps"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/uwb_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "cir_cycles_per_pass",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
