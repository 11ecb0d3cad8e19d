{
  "top": "nefyn_lsr",
  "files": [
    "build/eco3/src/rtl/sync_2ff.sv",
    "build/eco3/src/rtl/reset_sync.sv",
    "build/eco3/src/rtl/clock_gate.sv",
    "build/eco3/src/rtl/clock_mux.sv",
    "build/eco3/src/rtl/revision_cell.sv",
    "build/eco3/src/rtl/revision_ties.sv",
    "build/eco3/src/rtl/revision_code.sv",
    "build/eco3/src/rtl/sram_2048x64.sv",
    "build/eco3/src/rtl/sram_256x16.sv",
    "build/eco3/src/rtl/sine_table.sv",
    "build/eco3/src/rtl/adc_capture.sv",
    "build/eco3/src/rtl/axis_tracker.sv",
    "build/eco3/src/rtl/address_generator.sv",
    "build/eco3/src/rtl/scatter.sv",
    "build/eco3/src/rtl/bank_accumulator.sv",
    "build/eco3/src/rtl/frame_control.sv",
    "build/eco3/src/rtl/pixel_divider.sv",
    "build/eco3/src/rtl/readout.sv",
    "build/eco3/src/rtl/sharpness.sv",
    "build/eco3/src/rtl/spi_target.sv",
    "build/eco3/src/rtl/register_file.sv",
    "build/eco3/src/rtl/reset_control.sv",
    "build/eco3/src/rtl/lsr_core.sv",
    "build/eco3/src/rtl/pad_input.sv",
    "build/eco3/src/rtl/pad_output_16ma.sv",
    "build/eco3/src/rtl/pad_output_30ma.sv",
    "build/eco3/src/rtl/pad_supply_vdd.sv",
    "build/eco3/src/rtl/pad_supply_vss.sv",
    "build/eco3/src/rtl/pad_supply_iovdd.sv",
    "build/eco3/src/rtl/pad_supply_iovss.sv",
    "build/eco3/src/rtl/nefyn_lsr.sv"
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
      "build/eco3/src/model/lsr_model_pkg.sv",
      "build/eco3/src/tb/lsr_bench_pkg.sv",
      "build/eco3/src/tb/nefyn_lsr_tb.sv"
    ],
    "inc": [
      "build/eco3/src/tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=resets +seed=2 +then=bus_reset +rising=line",
      "+test=reset_mix +seed=3 +then=bus_reset +rising=blanking",
      "+test=reset_cycles +seed=4",
      "+test=swap +seed=5 +then=dither_pause +long_pause=x",
      "+test=saturation +seed=6",
      "+test=edges +seed=7 +then=dither_pause +long_pause=y",
      "+test=dco_sweep +seed=8",
      "+test=spi +seed=9",
      "+test=frame_length +seed=10",
      "+test=dither +seed=11",
      "+test=readout_status +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco3/src/model/lsr_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_2048x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "build/eco3/scripts/sdc/func.sdc"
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
