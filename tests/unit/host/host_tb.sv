// Host interface and reset control unit test

`timescale 1ns / 1ps

module host_tb;

    localparam real CLK_HALF = 5.8825;
    localparam real SCK_HALF = 50.0;
    localparam int CLEAR_CYCLES = 2048;

    logic clk = 1'b0;
    logic clk_enable = 1'b1;
    logic rst_n = 1'b0;
    logic test_mode = 1'b0;
    logic spi_sck = 1'b0;
    logic spi_cs_n = 1'b1;
    logic spi_mosi = 1'b0;
    logic spi_miso;

    logic        request;
    logic        request_write;
    logic [6:0]  request_address;
    logic [31:0] request_data;
    logic        late;
    logic        acknowledge;
    logic [31:0] read_data;

    logic        frame_done = 1'b0;
    logic        overrun = 1'b0;
    logic        filling_buffer = 1'b0;
    logic [23:0] frame_samples = 24'h00ABCD;
    logic [15:0] frame_count = 16'h0123;
    logic [35:0] energy = 36'hA_1234_5678;
    logic        x_offset_update = 1'b0;
    logic [15:0] x_offset_next = '0;
    logic        y_offset_update = 1'b0;
    logic [15:0] y_offset_next = '0;

    logic        capture_enable;
    logic        soft_reset;
    logic        dither_enable;
    logic [23:0] frame_length;
    logic [31:0] x_increment;
    logic [31:0] y_increment;
    logic [3:0]  x_lp_shift;
    logic [7:0]  x_kp;
    logic [7:0]  x_ki;
    logic [3:0]  y_lp_shift;
    logic [7:0]  y_kp;
    logic [7:0]  y_ki;
    logic [15:0] x_offset;
    logic [15:0] y_offset;
    logic [15:0] dither_amplitude;
    logic [15:0] dither_step;
    logic        irq;

    logic clear_request;
    logic clear_busy;
    logic core_rst_n;
    logic datapath_rst_n;
    logic fifo_reset;
    logic startup_busy;
    logic slot_phase;
    logic adc_clk;

    int errors = 0;
    int host_writes = 0;
    longint cycle = 0;

    // Run clk at 85 MHz with a stop for the late-answer case
    always #(CLK_HALF) if (clk_enable) clk = ~clk;

    always @(posedge clk) cycle++;

    spi_target u_spi (
        .spi_sck(spi_sck),
        .spi_cs_n(spi_cs_n),
        .spi_mosi(spi_mosi),
        .spi_miso(spi_miso),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .request(request),
        .request_write(request_write),
        .request_address(request_address),
        .request_data(request_data),
        .late(late),
        .acknowledge(acknowledge),
        .read_data(read_data)
    );

    register_file u_regs (
        .clk(clk),
        .rst_n(core_rst_n),
        .request(request),
        .request_write(request_write),
        .request_address(request_address),
        .request_data(request_data),
        .late(late),
        .acknowledge(acknowledge),
        .read_data(read_data),
        .frame_done(frame_done),
        .overrun(overrun),
        .clear_busy(startup_busy),
        .filling_buffer(filling_buffer),
        .frame_samples(frame_samples),
        .frame_count(frame_count),
        .energy(energy),
        .x_offset_update(x_offset_update),
        .x_offset_next(x_offset_next),
        .y_offset_update(y_offset_update),
        .y_offset_next(y_offset_next),
        .capture_enable(capture_enable),
        .soft_reset(soft_reset),
        .dither_enable(dither_enable),
        .frame_length(frame_length),
        .x_increment(x_increment),
        .y_increment(y_increment),
        .x_lp_shift(x_lp_shift),
        .x_kp(x_kp),
        .x_ki(x_ki),
        .y_lp_shift(y_lp_shift),
        .y_kp(y_kp),
        .y_ki(y_ki),
        .x_offset(x_offset),
        .y_offset(y_offset),
        .dither_amplitude(dither_amplitude),
        .dither_step(dither_step),
        .irq(irq)
    );

    reset_control u_reset (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .soft_reset(soft_reset),
        .capture_enable(capture_enable),
        .overrun(overrun),
        .clear_request(clear_request),
        .clear_busy(clear_busy),
        .core_rst_n(core_rst_n),
        .datapath_rst_n(datapath_rst_n),
        .fifo_reset(fifo_reset),
        .startup_busy(startup_busy),
        .slot_phase(slot_phase),
        .adc_clk(adc_clk)
    );

    // Model the clear side of frame control
    logic [11:0] clear_count;

    always_ff @(posedge clk or negedge datapath_rst_n) begin
        if (!datapath_rst_n) begin
            clear_busy <= 1'b0;
            clear_count <= '0;
        end else if (clear_busy) begin
            clear_count <= clear_count + 12'd1;
            if (clear_count == 12'(CLEAR_CYCLES - 1)) begin
                clear_busy <= 1'b0;
            end
        end else if (clear_request) begin
            clear_busy <= 1'b1;
            clear_count <= '0;
        end
    end

    // Count host writes the register file performs
    always @(posedge clk) begin
        if (u_regs.host_write) begin
            host_writes++;
        end
    end

    // Check that no port accepts a transfer in reset
    always @(posedge clk) begin
        if (!core_rst_n && u_regs.pending) begin
            $display("ERROR request taken in reset at cycle %0d", cycle);
            errors++;
        end
    end

    `include "spi_host.svh"

    task automatic wait_startup();
        int waited;
        waited = 0;
        while (startup_busy !== 1'b0 && waited < 10000) begin
            @(posedge clk);
            waited++;
        end
        if (waited >= 10000) begin
            $display("ERROR start-up clear never ended");
            errors++;
        end
    endtask

    // Record the last edge of each reset and of the busy flag
    longint datapath_fall_at = -1;
    longint datapath_rise_at = -1;
    longint busy_fall_at = -1;
    longint fifo_rise_at = -1;
    longint fifo_fall_at = -1;
    logic   datapath_last = 1'b0;
    logic   busy_last = 1'b1;
    logic   fifo_last = 1'b1;

    always @(posedge clk) begin
        #0.1;
        if (datapath_last === 1'b1 && datapath_rst_n === 1'b0) datapath_fall_at = cycle;
        if (datapath_last === 1'b0 && datapath_rst_n === 1'b1) datapath_rise_at = cycle;
        if (busy_last === 1'b1 && startup_busy === 1'b0) busy_fall_at = cycle;
        if (fifo_last === 1'b0 && fifo_reset === 1'b1) fifo_rise_at = cycle;
        if (fifo_last === 1'b1 && fifo_reset === 1'b0) fifo_fall_at = cycle;
        datapath_last = datapath_rst_n;
        busy_last = startup_busy;
        fifo_last = fifo_reset;
    end

    initial begin
        logic [31:0] data;
        logic [63:0] bits_in;
        longint reset_cycle;
        int writes_before;

        // Check reset values of the outputs
        $display("step: rst_n low");
        #(47.1);
        check("irq in reset", irq, 0);
        check("spi_miso in reset", spi_miso, 0);
        check("fifo_reset in reset", fifo_reset, 1);
        check("datapath_rst_n in reset", datapath_rst_n, 0);

        // Write in the first clk cycle after rst_n rises
        $display("step: write right after rst_n");
        @(negedge clk);
        rst_n = 1'b1;
        reset_cycle = cycle;
        @(posedge clk);
        #1.3;
        spi_write(7'h04, 32'h0012_3456);
        check("frame_length after first write", frame_length, 24'h12_3456);
        check("writes after first write", host_writes, 1);

        // Read every register at its reset value
        $display("step: reset values");
        expect_read(7'h00, 32'h4C53_5201);
        expect_read(7'h01, 32'h0000_0000);
        expect_read(7'h03, 32'h0000_0000);
        expect_read(7'h04, 32'h0012_3456);
        expect_read(7'h05, 32'h0000_ABCD);
        expect_read(7'h06, 32'h0000_0123);
        expect_read(7'h07, 32'h0000_0000);
        expect_read(7'h08, 32'h0040_0000);
        expect_read(7'h09, 32'h003E_0000);
        expect_read(7'h0A, 32'h0001_0804);
        expect_read(7'h0B, 32'h0001_0804);
        expect_read(7'h0C, 32'h0000_0000);
        expect_read(7'h0D, 32'h0000_0000);
        expect_read(7'h0E, 32'h0040_0100);
        expect_read(7'h10, 32'h1234_5678);
        expect_read(7'h11, 32'h0000_000A);
        expect_read(7'h7F, 32'h0000_0000);

        // Measure the clearing time after rst_n
        wait_startup();
        $display("step: clear after rst_n ended %0d cycles after rst_n rose", busy_fall_at - reset_cycle);
        check("clear time after rst_n", busy_fall_at - reset_cycle, 2 + 1 + 1 + CLEAR_CYCLES);
        check("fifo_reset stays with capture disabled", fifo_reset, 1);
        expect_read(7'h02, 32'h0000_0000);

        // Write and read back every writable register
        $display("step: write and read back");
        spi_write(7'h03, 32'hFFFF_FFFF);
        spi_write(7'h08, 32'hDEAD_BEEF);
        spi_write(7'h09, 32'h0123_4567);
        spi_write(7'h0A, 32'hFFFF_FFFF);
        spi_write(7'h0B, 32'h00A5_5A03);
        spi_write(7'h0C, 32'hFFFF_8001);
        spi_write(7'h0D, 32'h0000_7FFF);
        spi_write(7'h0E, 32'h1234_5678);
        spi_write(7'h05, 32'hFFFF_FFFF);
        spi_write(7'h00, 32'hFFFF_FFFF);
        spi_write(7'h12, 32'hFFFF_FFFF);
        expect_read(7'h03, 32'h0000_0003);
        expect_read(7'h08, 32'hDEAD_BEEF);
        expect_read(7'h09, 32'h0123_4567);
        expect_read(7'h0A, 32'h00FF_FF0F);
        expect_read(7'h0B, 32'h00A5_5A03);
        expect_read(7'h0C, 32'h0000_8001);
        expect_read(7'h0D, 32'h0000_7FFF);
        expect_read(7'h0E, 32'h1234_5678);
        expect_read(7'h05, 32'h0000_ABCD);
        expect_read(7'h00, 32'h4C53_5201);
        expect_read(7'h12, 32'h0000_0000);
        check("x gains", {x_ki, x_kp, x_lp_shift}, {8'hFF, 8'hFF, 4'hF});
        check("y gains", {y_ki, y_kp, y_lp_shift}, {8'hA5, 8'h5A, 4'h3});
        check("dither", {dither_step, dither_amplitude}, 32'h1234_5678);

        // Enable capture and check the FIFO reset release
        $display("step: capture enable");
        spi_write(7'h01, 32'h0000_0005);
        check("capture enable", capture_enable, 1);
        check("dither enable", dither_enable, 1);
        check("fifo_reset released", fifo_reset, 0);
        expect_read(7'h01, 32'h0000_0005);

        // Stretch an overrun pulse to 4 cycles
        $display("step: overrun restart");
        @(negedge clk);
        overrun = 1'b1;
        @(negedge clk);
        overrun = 1'b0;
        repeat (10) @(posedge clk);
        check("fifo_reset length after overrun", fifo_fall_at - fifo_rise_at, 4);
        expect_read(7'h02, 32'h0000_0002);

        // Raise irq from overrun, then clear it
        $display("step: irq and W1C");
        repeat (3) @(posedge clk);
        check("irq from overrun", irq, 1);
        spi_write(7'h02, 32'h0000_0002);
        repeat (3) @(posedge clk);
        check("irq after clear", irq, 0);
        expect_read(7'h02, 32'h0000_0000);

        // Let a hardware set win over a clearing write in the same cycle
        $display("step: set wins over W1C");
        @(negedge clk);
        frame_done = 1'b1;
        @(negedge clk);
        frame_done = 1'b0;
        fork
            spi_write(7'h02, 32'h0000_0001);
            begin
                @(posedge u_regs.host_write);
                frame_done = 1'b1;
                @(posedge clk);
                #0.1;
                frame_done = 1'b0;
            end
        join
        expect_read(7'h02, 32'h0000_0001);
        spi_write(7'h02, 32'h0000_0001);
        expect_read(7'h02, 32'h0000_0000);

        // Let a host offset write win over a dither update
        $display("step: host offset write wins");
        fork
            spi_write(7'h0C, 32'h0000_1111);
            begin
                @(posedge u_regs.host_write);
                x_offset_update = 1'b1;
                x_offset_next = 16'h2222;
                @(posedge clk);
                #0.1;
                x_offset_update = 1'b0;
            end
        join
        check("x offset after clash", x_offset, 16'h1111);
        @(negedge clk);
        y_offset_update = 1'b1;
        y_offset_next = 16'h3333;
        @(negedge clk);
        y_offset_update = 1'b0;
        check("y offset after dither update", y_offset, 16'h3333);
        expect_read(7'h0D, 32'h0000_3333);

        // Raise cs_n one clk cycle after the last sck edge, then sweep the gap
        $display("step: cs_n rises soon after the last edge");
        for (int gap = 0; gap < 14; gap++) begin
            writes_before = host_writes;
            spi_cs_n = 1'b0;
            #(SCK_HALF);
            for (int i = 39; i >= 0; i--) begin
                spi_mosi = ({1'b1, 7'h08, 32'hCAFE_F000 + 32'(gap)} >> i) & 40'd1;
                #(SCK_HALF);
                spi_sck = 1'b1;
                if (i != 0) begin
                    #(SCK_HALF);
                    spi_sck = 1'b0;
                end
            end
            if (gap == 0) begin
                #(2 * CLK_HALF);
            end else begin
                #(0.5 + 3.1 * gap);
            end
            spi_cs_n = 1'b1;
            #1;
            spi_sck = 1'b0;
            repeat (20) @(posedge clk);
            check("writes after early cs_n", host_writes - writes_before, 1);
            check("x increment after early cs_n", x_increment, 32'hCAFE_F000 + 32'(gap));
            #(SCK_HALF);
        end

        // Cut a frame short, nothing is written
        $display("step: short write frame");
        writes_before = host_writes;
        spi_frame(39, {25'd0, 1'b1, 7'h08, 31'h0}, bits_in);
        repeat (10) @(posedge clk);
        check("writes after short frame", host_writes - writes_before, 0);
        check("x increment after short frame", x_increment, 32'hCAFE_F00D);

        // Ignore bits after the 40th
        $display("step: long write frame");
        spi_frame(47, {16'd0, 1'b1, 7'h09, 32'h5555_AAAA, 7'h7F}, bits_in);
        check("y increment after long frame", y_increment, 32'h5555_AAAA);

        // Stop clk across a read to make the answer late
        $display("step: late read answer");
        fork
            spi_read(7'h00, data);
            begin
                @(request);
                clk_enable = 1'b0;
                #(45 * 2 * SCK_HALF);
                clk_enable = 1'b1;
            end
        join
        check("late read data", data, 32'd0);
        repeat (5) @(posedge clk);
        expect_read(7'h02, 32'h0000_0004);
        spi_write(7'h02, 32'h0000_0004);
        expect_read(7'h00, 32'h4C53_5201);
        expect_read(7'h02, 32'h0000_0000);

        // Soft reset mid-frame of SPI traffic: the datapath alone resets
        $display("step: soft reset");
        spi_write(7'h01, 32'h0000_0007);
        check("busy after soft reset", startup_busy, 1);
        check("fifo in soft reset", fifo_reset, 1);
        expect_read(7'h02, 32'h0000_0100);
        expect_read(7'h01, 32'h0000_0005);
        expect_read(7'h08, 32'hCAFE_F00D);
        wait_startup();
        check("soft reset length", datapath_rise_at - datapath_fall_at, 16);
        check("fifo reset with soft reset", fifo_rise_at, datapath_fall_at);
        check("clear after soft reset", busy_fall_at - datapath_fall_at, 16 + 1 + CLEAR_CYCLES);
        repeat (2) @(posedge clk);
        check("fifo released after soft reset", fifo_reset, 0);
        check("fifo release after clear", fifo_fall_at - busy_fall_at, 1);

        // Soft reset during the start-up clear restarts it
        $display("step: soft reset during the clear");
        spi_write(7'h01, 32'h0000_0003);
        repeat (100) @(posedge clk);
        check("busy during clear", startup_busy, 1);
        spi_write(7'h01, 32'h0000_0003);
        wait_startup();
        check("clear after second soft reset", busy_fall_at - datapath_fall_at, 16 + 1 + CLEAR_CYCLES);

        // Assert rst_n in the middle of a write frame, with cs_n high as the host must
        $display("step: rst_n in the middle of a write");
        spi_cs_n = 1'b0;
        #(SCK_HALF);
        for (int i = 39; i >= 20; i--) begin
            spi_mosi = ({1'b1, 7'h04, 32'h0000_0777} >> i) & 40'd1;
            #(SCK_HALF);
            spi_sck = 1'b1;
            #(SCK_HALF);
            spi_sck = 1'b0;
        end
        spi_cs_n = 1'b1;
        rst_n = 1'b0;
        #(4 * 2 * CLK_HALF);
        check("datapath in rst_n", datapath_rst_n, 0);
        check("fifo in rst_n", fifo_reset, 1);
        check("miso in rst_n", spi_miso, 0);
        @(negedge clk);
        rst_n = 1'b1;
        @(posedge clk);
        #2.1;
        expect_read(7'h04, 32'h000C_0000);
        expect_read(7'h01, 32'h0000_0000);
        expect_read(7'h02, 32'h0000_0100);
        wait_startup();

        // Assert rst_n mid-frame with cs_n held low: the rest makes no write
        $display("step: rst_n with cs_n low");
        writes_before = host_writes;
        spi_cs_n = 1'b0;
        #(SCK_HALF);
        for (int i = 39; i >= 0; i--) begin
            spi_mosi = ({1'b1, 7'h04, 32'h0000_0999} >> i) & 40'd1;
            #(SCK_HALF);
            spi_sck = 1'b1;
            #(SCK_HALF);
            spi_sck = 1'b0;
            if (i == 30) begin
                rst_n = 1'b0;
                #(5 * 2 * CLK_HALF);
                rst_n = 1'b1;
            end
        end
        #(SCK_HALF);
        spi_cs_n = 1'b1;
        repeat (10) @(posedge clk);
        check("writes after rst_n with cs_n low", host_writes - writes_before, 0);
        expect_read(7'h04, 32'h000C_0000);

        // Hold the datapath on rst_n alone in test_mode
        $display("step: test_mode");
        wait_startup();
        spi_write(7'h01, 32'h0000_0001);
        check("fifo released", fifo_reset, 0);
        test_mode = 1'b1;
        #1;
        check("datapath reset follows rst_n in test_mode", datapath_rst_n, 1);
        check("fifo reset follows rst_n in test_mode", fifo_reset, 0);
        spi_cs_n = 1'b1;
        spi_sck = 1'b1;
        #(SCK_HALF);
        spi_sck = 1'b0;
        #(SCK_HALF);
        check("cs_n does not reset in test_mode", u_spi.bit_count, 1);
        force u_regs.soft_reset = 1'b1;
        @(posedge clk);
        @(posedge clk);
        release u_regs.soft_reset;
        #1;
        check("soft reset gated in test_mode", datapath_rst_n, 1);
        check("fifo reset gated in test_mode", fifo_reset, 0);
        rst_n = 1'b0;
        #1;
        check("datapath reset from rst_n in test_mode", datapath_rst_n, 0);
        check("fifo reset from rst_n in test_mode", fifo_reset, 1);
        check("bit counter reset from rst_n in test_mode", u_spi.bit_count, 0);
        rst_n = 1'b1;
        test_mode = 1'b0;
        #(2 * SCK_HALF);
        check("slot phase follows adc_clk", slot_phase, adc_clk);

        if (errors == 0) begin
            $display("PASS host unit test");
        end else begin
            $display("FAIL host unit test, %0d errors", errors);
        end
        $finish;
    end

    // Stop a hung run
    initial begin
        #5ms;
        $display("FAIL host unit test, watchdog");
        $finish;
    end

endmodule
