{
  "top": "bpu",
  "files": [
    "rtl/bpu_pkg.sv",
    "rtl/bpu.sv",
    "rtl/bpu_bimodal_buffer.sv",
    "rtl/bpu_buffer_head.sv",
    "rtl/bpu_chooser_buffer.sv",
    "rtl/bpu_clock_gate.sv",
    "rtl/bpu_config.sv",
    "rtl/bpu_dispatch.sv",
    "rtl/bpu_fold_unit.sv",
    "rtl/bpu_history.sv",
    "rtl/bpu_index_hash.sv",
    "rtl/bpu_merge.sv",
    "rtl/bpu_part.sv",
    "rtl/bpu_part_adder.sv",
    "rtl/bpu_part_buffer.sv",
    "rtl/bpu_part_modify.sv",
    "rtl/bpu_part_reduce.sv",
    "rtl/bpu_part_sum.sv",
    "rtl/bpu_part_tagged.sv",
    "rtl/bpu_part_weights.sv",
    "rtl/bpu_predict.sv",
    "rtl/bpu_predict_tables.sv",
    "rtl/bpu_reset.sv",
    "rtl/bpu_reset_sync.sv",
    "rtl/bpu_sensor_bridge.sv",
    "rtl/bpu_sensor_readout.sv",
    "rtl/bpu_sensor_trim.sv",
    "rtl/bpu_sram_256x64.sv",
    "rtl/bpu_sram_64x256.sv",
    "rtl/bpu_sync.sv",
    "rtl/bpu_top_tables.sv",
    "rtl/bpu_update_decode.sv",
    "rtl/bpu_update_port.sv",
    "rtl/droop_thermal_sensor.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "sensor_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "sensor_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "bpu_tb",
    "files": [
      "tb/bpu_sensor_checker.sv",
      "tb/bpu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_sensor",
      "+test=reset_both +sensor_phase_ps=6300",
      "+test=repair",
      "+test=rewind",
      "+test=saturate",
      "+test=backpressure",
      "+test=config +sensor_phase_ps=1700",
      "+test=alias",
      "+test=random",
      "+test=config +sensor_phase_ps=8900"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/bpu_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256",
    "droop_thermal_sensor",
    "bpu_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bpu/config.mk",
    "sdc": [
      "constraints/bpu_func.sdc",
      "constraints/bpu_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_refused_updates",
    "claimed": 0
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "G.729A ASIP basic package (G729A_ASIP_BASIC_PKG), procedure sature"
    ]
  }
}
