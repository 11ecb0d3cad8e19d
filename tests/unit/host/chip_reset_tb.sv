// Chip reset and host access test

`timescale 1ns / 1ps

module chip_reset_tb;

    localparam real CLK_HALF = 5.8825;
    localparam real SCK_HALF = 50.0;
    localparam real DCO_HALF = 11.77;
    localparam int  FRAME_SAMPLES = 17408;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic [11:0] adc_pd = '0;
    logic [11:0] adc_px = '0;
    logic [11:0] adc_py = '0;
    logic        adc_dco = 1'b0;
    logic        adc_clk;
    logic [9:0]  pix_data;
    logic        pix_fv;
    logic        pix_lv;
    logic        pix_clk;
    logic        spi_sck = 1'b0;
    logic        spi_cs_n = 1'b1;
    logic        spi_mosi = 1'b0;
    logic        spi_miso;
    logic        irq;
    logic        scan_en = 1'b0;
    logic        test_mode = 1'b0;

    int     errors = 0;
    longint cycle = 0;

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

    `include "spi_host.svh"

    // Run clk at 85 MHz and adc_dco a little off 42.5 MHz
    always #(CLK_HALF) clk = ~clk;

    always #(DCO_HALF) adc_dco = ~adc_dco;

    always @(posedge clk) cycle++;

    // Drive ADC codes that sweep both axes
    int sample_index = 0;

    always @(negedge adc_dco) begin
        sample_index++;
        adc_pd <= 12'(sample_index * 7);
        adc_px <= 12'(2048 + ((sample_index * 37) % 1800) - 900);
        adc_py <= 12'(2048 + ((sample_index * 13) % 1600) - 800);
    end

    // Check the pixel port stays idle while the datapath is in reset
    always @(posedge clk) begin
        #0.5;
        if (dut.u_core.datapath_rst_n === 1'b0 && (pix_fv !== 1'b0 || pix_lv !== 1'b0 || pix_data !== 10'd0)) begin
            $display("ERROR pixel port active in reset at cycle %0d", cycle);
            errors++;
        end
    end

    // Count pix_clk and adc_clk edges to show both run on through a soft reset
    int pix_clk_edges = 0;
    int adc_clk_edges = 0;

    always @(posedge pix_clk) pix_clk_edges++;

    always @(posedge adc_clk) adc_clk_edges++;

    // Note the edge at which the soft reset pulse rises
    longint soft_reset_edge = -1;

    always @(posedge clk) begin
        #0.1;
        if (dut.u_core.soft_reset === 1'b1) soft_reset_edge = cycle;
    end

    task automatic wait_clear(input string what, input longint from_cycle, input longint expected);
        longint waited;
        waited = 0;
        while (dut.u_core.startup_busy !== 1'b0 && waited < 5000) begin
            @(posedge clk);
            #0.1;
            waited++;
        end
        $display("step: %s clear ended %0d cycles after its start edge", what, cycle - from_cycle);
        check({what, " clear time"}, cycle - from_cycle, expected);
    endtask

    task automatic wait_frames(input int frames);
        logic [31:0] count;
        logic [31:0] target;
        int polls;
        spi_read(7'h06, count);
        target = count + frames;
        polls = 0;
        while (count < target && polls < 2000) begin
            #(2000);
            spi_read(7'h06, count);
            polls++;
        end
        check("frames completed", count, target);
    endtask

    initial begin
        logic [31:0] data;
        longint start;
        int pix_before;
        int adc_before;

        // Release rst_n after its minimum time and write in the next cycle
        $display("step: rst_n released, write in the first cycle");
        #(47.1);
        @(negedge clk);
        rst_n = 1'b1;
        start = cycle;
        @(posedge clk);
        #1.3;
        spi_write(7'h04, 32'd17408);
        expect_read(7'h00, 32'h4C53_5201);
        expect_read(7'h04, 32'd17408);
        wait_clear("rst_n", start, 2052);
        expect_read(7'h02, 32'h0000_0000);

        // Fill frames and drain them to the pixel port
        $display("step: capture enabled");
        spi_write(7'h03, 32'h0000_0001);
        spi_write(7'h01, 32'h0000_0001);
        wait_frames(2);
        check("irq after frames", irq, 1);
        expect_read(7'h05, 32'd17408);

        // Soft reset in the middle of a frame and of its readout
        $display("step: soft reset mid-frame");
        wait (pix_fv === 1'b1);
        #(50000);
        pix_before = pix_clk_edges;
        adc_before = adc_clk_edges;
        spi_write(7'h01, 32'h0000_0003);
        check("pixel port idle after soft reset", {pix_fv, pix_lv, pix_data}, 0);
        expect_read(7'h02, 32'h0000_0101);
        expect_read(7'h04, 32'd17408);
        expect_read(7'h01, 32'h0000_0001);
        expect_read(7'h06, 32'h0000_0000);
        check("pix_clk runs through soft reset", pix_clk_edges - pix_before > 100, 1);
        check("adc_clk runs through soft reset", adc_clk_edges - adc_before > 100, 1);
        wait_clear("soft reset", soft_reset_edge, 2066);
        wait_frames(1);
        expect_read(7'h02, 32'h0000_0201);

        // Disable capture in the middle of a frame, then resume
        $display("step: capture disable mid-frame");
        spi_write(7'h02, 32'h0000_0007);
        #(100000);
        spi_write(7'h01, 32'h0000_0000);
        spi_read(7'h06, data);
        #(200000);
        check("fifo held while capture is off", dut.u_core.fifo_reset, 1);
        expect_read(7'h06, data);
        spi_write(7'h01, 32'h0000_0001);
        wait_frames(1);
        expect_read(7'h02, 32'h0000_0001);

        // Assert rst_n in the middle of a frame
        $display("step: rst_n mid-frame");
        #(100000);
        rst_n = 1'b0;
        #(4 * 2 * CLK_HALF);
        check("pixel port idle in rst_n", {pix_fv, pix_lv, pix_data}, 0);
        check("irq low in rst_n", irq, 0);
        check("miso low in rst_n", spi_miso, 0);
        @(negedge clk);
        rst_n = 1'b1;
        start = cycle;
        @(posedge clk);
        #1.3;
        spi_write(7'h04, 32'd20000);
        expect_read(7'h01, 32'h0000_0000);
        expect_read(7'h04, 32'd20000);
        expect_read(7'h06, 32'h0000_0000);
        wait_clear("second rst_n", start, 2052);

        if (errors == 0) begin
            $display("PASS chip reset test");
        end else begin
            $display("FAIL chip reset test, %0d errors", errors);
        end
        $finish;
    end

    // Stop a hung run
    initial begin
        #20ms;
        $display("FAIL chip reset test, watchdog");
        $finish;
    end

endmodule
