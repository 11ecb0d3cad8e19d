{
  "top": "nefyn_lsr",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sram_2048x64.sv",
    "rtl/sram_256x16.sv",
    "rtl/sine_table.sv",
    "rtl/adc_capture.sv",
    "rtl/axis_tracker.sv",
    "rtl/address_generator.sv",
    "rtl/scatter.sv",
    "rtl/bank_accumulator.sv",
    "rtl/frame_control.sv",
    "rtl/pixel_divider.sv",
    "rtl/readout.sv",
    "rtl/sharpness.sv",
    "rtl/spi_target.sv",
    "rtl/register_file.sv",
    "rtl/reset_control.sv",
    "rtl/lsr_core.sv",
    "rtl/pad_input.sv",
    "rtl/pad_output_16ma.sv",
    "rtl/pad_output_30ma.sv",
    "rtl/pad_supply_vdd.sv",
    "rtl/pad_supply_vss.sv",
    "rtl/pad_supply_iovdd.sv",
    "rtl/pad_supply_iovss.sv",
    "rtl/nefyn_lsr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 11.765,
      "target_ns": 11.765
    },
    {
      "port": "adc_dco",
      "period_ns": 23.53,
      "target_ns": 23.53
    },
    {
      "port": "spi_sck",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "nefyn_lsr_tb",
    "files": [
      "model/lsr_model_pkg.sv",
      "tb/lsr_bench_pkg.sv",
      "tb/nefyn_lsr_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=resets +seed=2",
      "+test=reset_mix +seed=3",
      "+test=reset_cycles +seed=4",
      "+test=swap +seed=5",
      "+test=saturation +seed=6",
      "+test=edges +seed=7",
      "+test=dco_sweep +seed=8",
      "+test=spi +seed=9",
      "+test=frame_length +seed=10",
      "+test=dither +seed=11"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/lsr_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_2048x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/sdc/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_sample",
    "claimed": 2.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}