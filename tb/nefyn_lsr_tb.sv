// nefyn-lsr top-level testbench

`timescale 1ns / 1ps

module nefyn_lsr_tb;
  import lsr_model_pkg::*;
  import lsr_bench_pkg::*;

  localparam int MAX_EDGES = 1 << 20;

  // chip ports
  logic clk;
  logic rst_n;
  logic [11:0] adc_pd;
  logic [11:0] adc_px;
  logic [11:0] adc_py;
  logic adc_dco;
  wire adc_clk;
  wire [9:0] pix_data;
  wire pix_fv;
  wire pix_lv;
  wire pix_clk;
  logic spi_sck;
  logic spi_cs_n;
  logic spi_mosi;
  wire spi_miso;
  wire irq;
  logic scan_en;
  logic test_mode;

  nefyn_lsr dut (
      .clk(clk),
      .rst_n(rst_n),
      .adc_pd(adc_pd),
      .adc_px(adc_px),
      .adc_py(adc_py),
      .adc_dco(adc_dco),
      .adc_clk(adc_clk),
      .pix_data(pix_data),
      .pix_fv(pix_fv),
      .pix_lv(pix_lv),
      .pix_clk(pix_clk),
      .spi_sck(spi_sck),
      .spi_cs_n(spi_cs_n),
      .spi_mosi(spi_mosi),
      .spi_miso(spi_miso),
      .irq(irq),
      .scan_en(scan_en),
      .test_mode(test_mode)
  );

  `include "bench_base.svh"
  `include "bench_adc.svh"
  `include "bench_spi.svh"
  `include "bench_track.svh"
  `include "bench_pixel.svh"
  `include "bench_tests.svh"

endmodule
