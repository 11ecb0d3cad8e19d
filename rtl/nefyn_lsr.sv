// Chip top with pad ring

module nefyn_lsr (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [11:0] adc_pd,
    input  wire [11:0] adc_px,
    input  wire [11:0] adc_py,
    input  wire        adc_dco,
    output wire        adc_clk,
    output wire [9:0]  pix_data,
    output wire        pix_fv,
    output wire        pix_lv,
    output wire        pix_clk,
    input  wire        spi_sck,
    input  wire        spi_cs_n,
    input  wire        spi_mosi,
    output wire        spi_miso,
    output wire        irq,
    input  wire        scan_en,
    input  wire        test_mode
);

    logic        clk_in;
    logic        rst_n_in;
    logic [11:0] adc_pd_in;
    logic [11:0] adc_px_in;
    logic [11:0] adc_py_in;
    logic        adc_dco_in;
    logic        adc_clk_out;
    logic [9:0]  pix_data_out;
    logic        pix_fv_out;
    logic        pix_lv_out;
    logic        pix_clk_out;
    logic        spi_sck_in;
    logic        spi_cs_n_in;
    logic        spi_mosi_in;
    logic        spi_miso_out;
    logic        irq_out;
    logic        scan_en_in;
    logic        test_mode_in;

    // Place input pads
    pad_input u_pad_clk (.pad(clk), .p2c(clk_in));
    pad_input u_pad_rst_n (.pad(rst_n), .p2c(rst_n_in));
    pad_input u_pad_adc_pd_0 (.pad(adc_pd[0]), .p2c(adc_pd_in[0]));
    pad_input u_pad_adc_pd_1 (.pad(adc_pd[1]), .p2c(adc_pd_in[1]));
    pad_input u_pad_adc_pd_2 (.pad(adc_pd[2]), .p2c(adc_pd_in[2]));
    pad_input u_pad_adc_pd_3 (.pad(adc_pd[3]), .p2c(adc_pd_in[3]));
    pad_input u_pad_adc_pd_4 (.pad(adc_pd[4]), .p2c(adc_pd_in[4]));
    pad_input u_pad_adc_pd_5 (.pad(adc_pd[5]), .p2c(adc_pd_in[5]));
    pad_input u_pad_adc_pd_6 (.pad(adc_pd[6]), .p2c(adc_pd_in[6]));
    pad_input u_pad_adc_pd_7 (.pad(adc_pd[7]), .p2c(adc_pd_in[7]));
    pad_input u_pad_adc_pd_8 (.pad(adc_pd[8]), .p2c(adc_pd_in[8]));
    pad_input u_pad_adc_pd_9 (.pad(adc_pd[9]), .p2c(adc_pd_in[9]));
    pad_input u_pad_adc_pd_10 (.pad(adc_pd[10]), .p2c(adc_pd_in[10]));
    pad_input u_pad_adc_pd_11 (.pad(adc_pd[11]), .p2c(adc_pd_in[11]));
    pad_input u_pad_adc_px_0 (.pad(adc_px[0]), .p2c(adc_px_in[0]));
    pad_input u_pad_adc_px_1 (.pad(adc_px[1]), .p2c(adc_px_in[1]));
    pad_input u_pad_adc_px_2 (.pad(adc_px[2]), .p2c(adc_px_in[2]));
    pad_input u_pad_adc_px_3 (.pad(adc_px[3]), .p2c(adc_px_in[3]));
    pad_input u_pad_adc_px_4 (.pad(adc_px[4]), .p2c(adc_px_in[4]));
    pad_input u_pad_adc_px_5 (.pad(adc_px[5]), .p2c(adc_px_in[5]));
    pad_input u_pad_adc_px_6 (.pad(adc_px[6]), .p2c(adc_px_in[6]));
    pad_input u_pad_adc_px_7 (.pad(adc_px[7]), .p2c(adc_px_in[7]));
    pad_input u_pad_adc_px_8 (.pad(adc_px[8]), .p2c(adc_px_in[8]));
    pad_input u_pad_adc_px_9 (.pad(adc_px[9]), .p2c(adc_px_in[9]));
    pad_input u_pad_adc_px_10 (.pad(adc_px[10]), .p2c(adc_px_in[10]));
    pad_input u_pad_adc_px_11 (.pad(adc_px[11]), .p2c(adc_px_in[11]));
    pad_input u_pad_adc_py_0 (.pad(adc_py[0]), .p2c(adc_py_in[0]));
    pad_input u_pad_adc_py_1 (.pad(adc_py[1]), .p2c(adc_py_in[1]));
    pad_input u_pad_adc_py_2 (.pad(adc_py[2]), .p2c(adc_py_in[2]));
    pad_input u_pad_adc_py_3 (.pad(adc_py[3]), .p2c(adc_py_in[3]));
    pad_input u_pad_adc_py_4 (.pad(adc_py[4]), .p2c(adc_py_in[4]));
    pad_input u_pad_adc_py_5 (.pad(adc_py[5]), .p2c(adc_py_in[5]));
    pad_input u_pad_adc_py_6 (.pad(adc_py[6]), .p2c(adc_py_in[6]));
    pad_input u_pad_adc_py_7 (.pad(adc_py[7]), .p2c(adc_py_in[7]));
    pad_input u_pad_adc_py_8 (.pad(adc_py[8]), .p2c(adc_py_in[8]));
    pad_input u_pad_adc_py_9 (.pad(adc_py[9]), .p2c(adc_py_in[9]));
    pad_input u_pad_adc_py_10 (.pad(adc_py[10]), .p2c(adc_py_in[10]));
    pad_input u_pad_adc_py_11 (.pad(adc_py[11]), .p2c(adc_py_in[11]));
    pad_input u_pad_adc_dco (.pad(adc_dco), .p2c(adc_dco_in));
    pad_input u_pad_spi_sck (.pad(spi_sck), .p2c(spi_sck_in));
    pad_input u_pad_spi_cs_n (.pad(spi_cs_n), .p2c(spi_cs_n_in));
    pad_input u_pad_spi_mosi (.pad(spi_mosi), .p2c(spi_mosi_in));
    pad_input u_pad_scan_en (.pad(scan_en), .p2c(scan_en_in));
    pad_input u_pad_test_mode (.pad(test_mode), .p2c(test_mode_in));

    // Place output pads
    pad_output_16ma u_pad_adc_clk (.pad(adc_clk), .c2p(adc_clk_out));
    pad_output_30ma u_pad_pix_data_0 (.pad(pix_data[0]), .c2p(pix_data_out[0]));
    pad_output_30ma u_pad_pix_data_1 (.pad(pix_data[1]), .c2p(pix_data_out[1]));
    pad_output_30ma u_pad_pix_data_2 (.pad(pix_data[2]), .c2p(pix_data_out[2]));
    pad_output_30ma u_pad_pix_data_3 (.pad(pix_data[3]), .c2p(pix_data_out[3]));
    pad_output_30ma u_pad_pix_data_4 (.pad(pix_data[4]), .c2p(pix_data_out[4]));
    pad_output_30ma u_pad_pix_data_5 (.pad(pix_data[5]), .c2p(pix_data_out[5]));
    pad_output_30ma u_pad_pix_data_6 (.pad(pix_data[6]), .c2p(pix_data_out[6]));
    pad_output_30ma u_pad_pix_data_7 (.pad(pix_data[7]), .c2p(pix_data_out[7]));
    pad_output_30ma u_pad_pix_data_8 (.pad(pix_data[8]), .c2p(pix_data_out[8]));
    pad_output_30ma u_pad_pix_data_9 (.pad(pix_data[9]), .c2p(pix_data_out[9]));
    pad_output_30ma u_pad_pix_fv (.pad(pix_fv), .c2p(pix_fv_out));
    pad_output_30ma u_pad_pix_lv (.pad(pix_lv), .c2p(pix_lv_out));
    pad_output_30ma u_pad_pix_clk (.pad(pix_clk), .c2p(pix_clk_out));
    pad_output_16ma u_pad_spi_miso (.pad(spi_miso), .c2p(spi_miso_out));
    pad_output_16ma u_pad_irq (.pad(irq), .c2p(irq_out));

    // Place supply pads
    (* keep *) pad_supply_vdd u_pad_vdd_0 ();
    (* keep *) pad_supply_vdd u_pad_vdd_1 ();
    (* keep *) pad_supply_vdd u_pad_vdd_2 ();
    (* keep *) pad_supply_vdd u_pad_vdd_3 ();
    (* keep *) pad_supply_vdd u_pad_vdd_4 ();
    (* keep *) pad_supply_vdd u_pad_vdd_5 ();
    (* keep *) pad_supply_vss u_pad_vss_0 ();
    (* keep *) pad_supply_vss u_pad_vss_1 ();
    (* keep *) pad_supply_vss u_pad_vss_2 ();
    (* keep *) pad_supply_vss u_pad_vss_3 ();
    (* keep *) pad_supply_vss u_pad_vss_4 ();
    (* keep *) pad_supply_vss u_pad_vss_5 ();
    (* keep *) pad_supply_iovdd u_pad_iovdd_0 ();
    (* keep *) pad_supply_iovdd u_pad_iovdd_1 ();
    (* keep *) pad_supply_iovdd u_pad_iovdd_2 ();
    (* keep *) pad_supply_iovdd u_pad_iovdd_3 ();
    (* keep *) pad_supply_iovss u_pad_iovss_0 ();
    (* keep *) pad_supply_iovss u_pad_iovss_1 ();
    (* keep *) pad_supply_iovss u_pad_iovss_2 ();
    (* keep *) pad_supply_iovss u_pad_iovss_3 ();

    // Core
    lsr_core u_core (
        .clk(clk_in),
        .rst_n(rst_n_in),
        .adc_pd(adc_pd_in),
        .adc_px(adc_px_in),
        .adc_py(adc_py_in),
        .adc_dco(adc_dco_in),
        .adc_clk(adc_clk_out),
        .pix_data(pix_data_out),
        .pix_fv(pix_fv_out),
        .pix_lv(pix_lv_out),
        .pix_clk(pix_clk_out),
        .spi_sck(spi_sck_in),
        .spi_cs_n(spi_cs_n_in),
        .spi_mosi(spi_mosi_in),
        .spi_miso(spi_miso_out),
        .irq(irq_out),
        .scan_en(scan_en_in),
        .test_mode(test_mode_in)
    );

endmodule
