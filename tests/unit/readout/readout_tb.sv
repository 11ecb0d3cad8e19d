// Readout and pixel port unit test

module readout_tb;

    logic             clk = 1'b0;
    logic             rst_n = 1'b0;
    logic             datapath_rst_n = 1'b0;
    logic             start = 1'b0;
    logic             start_buffer = 1'b0;
    logic             done;
    logic             drain_buffer;
    logic [10:0]      drain_address;
    logic [3:0]       drain_read;
    logic [3:0]       drain_clear;
    logic [3:0][63:0] drain_data;
    logic             pixel_strobe;
    logic [9:0]       pixel_value;
    logic             pixel_valid;
    logic             pixel_first;
    logic             pixel_last;
    logic             pix_clk;
    logic [9:0]       pix_data;
    logic             pix_fv;
    logic             pix_lv;

    logic [63:0]      memory [4][2048];
    logic [63:0]      macro_out [4];
    logic [63:0]      capture [4];
    int               read_count [4][2048];
    logic [9:0]       expected_pixel [128][128];
    logic             expected_valid [128][128];
    int               errors = 0;

    readout dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .datapath_rst_n (datapath_rst_n),
        .scan_en        (1'b0),
        .start          (start),
        .start_buffer   (start_buffer),
        .done           (done),
        .drain_buffer   (drain_buffer),
        .drain_address  (drain_address),
        .drain_read     (drain_read),
        .drain_clear    (drain_clear),
        .drain_data     (drain_data),
        .pixel_strobe   (pixel_strobe),
        .pixel_value    (pixel_value),
        .pixel_valid    (pixel_valid),
        .pixel_first    (pixel_first),
        .pixel_last     (pixel_last),
        .pix_clk        (pix_clk),
        .pix_data       (pix_data),
        .pix_fv         (pix_fv),
        .pix_lv         (pix_lv)
    );

    always #5.8825 clk = ~clk;

    task automatic fail(string message);
        if (errors < 20) begin
            $display("readout: %s at %0t", message, $time);
        end
        errors++;
    endtask

    // Bank stand-in: macro read, then the drain-capture register
    always @(posedge clk) begin
        for (int b = 0; b < 4; b++) begin
            if (drain_read[b] && drain_clear[b]) begin
                fail($sformatf("bank %0d read and clear in one cycle", b));
            end
            if (drain_read[b]) begin
                macro_out[b] <= memory[b][drain_address];
                read_count[b][drain_address]++;
            end
            if (drain_clear[b]) begin
                if (read_count[b][drain_address] != 1) begin
                    fail($sformatf("bank %0d word %0d cleared before its read", b, drain_address));
                end
                memory[b][drain_address] <= '0;
            end
            capture[b] <= macro_out[b];
        end
    end

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            drain_data[b] = capture[b];
        end
    end

    // Fill the buffer with sums and weights, some empty and some saturating
    task automatic fill_buffer();
        logic [21:0] sum;
        logic [9:0]  weight;
        int          bank;
        int          word;
        int          half;
        longint      quotient;
        for (int y = 0; y < 128; y++) begin
            for (int x = 0; x < 128; x++) begin
                case ($urandom % 8)
                    0: weight = 10'd0;
                    1: weight = 10'd1;
                    2: weight = 10'd1023;
                    default: weight = 10'($urandom);
                endcase
                sum = 22'($urandom);
                if ($urandom % 2 == 0) begin
                    sum = 22'(4 * longint'(weight) * ($urandom % 1024) + $urandom % 4);
                end
                if (weight == 0 && $urandom % 2 == 0) begin
                    sum = 22'd0;
                end
                bank = 2 * (y % 2) + (x % 2);
                word = (y / 2) * 32 + x / 4;
                half = (x / 2) % 2;
                memory[bank][word][32 * half +: 32] = {sum, weight};
                expected_valid[y][x] = weight != 0;
                quotient = (weight == 0) ? 0 : longint'(sum) / (4 * longint'(weight));
                expected_pixel[y][x] = (quotient > 1023) ? 10'd1023 : 10'(quotient);
            end
        end
        foreach (read_count[b, w]) begin
            read_count[b][w] = 0;
        end
    endtask

    task automatic check_drained();
        foreach (memory[b, w]) begin
            if (read_count[b][w] != 1) begin
                fail($sformatf("bank %0d word %0d read %0d times", b, w, read_count[b][w]));
            end
            if (memory[b][w] != 64'd0) begin
                fail($sformatf("bank %0d word %0d not cleared", b, w));
            end
        end
    endtask

    // Outputs change only on the edge at which pix_clk falls
    logic       last_pix_clk;
    logic [9:0] last_data;
    logic       last_fv;
    logic       last_lv;
    logic       last_reset_n;

    always @(negedge clk) begin
        if ({pix_data, pix_fv, pix_lv} != {last_data, last_fv, last_lv} && !last_pix_clk && datapath_rst_n) begin
            fail("pixel port changed while pix_clk rose");
        end
        if (!datapath_rst_n && !last_reset_n && {pix_data, pix_fv, pix_lv} != 12'd0) begin
            fail("pixel port not idle in reset");
        end
        last_reset_n = datapath_rst_n;
        last_pix_clk = pix_clk;
        last_data = pix_data;
        last_fv = pix_fv;
        last_lv = pix_lv;
    end

    // Sample the port as the host does, at pix_clk rising
    int frame_clocks;
    int line_clocks;
    int blank_clocks;
    int lines;
    int pixels;
    int frames_seen;

    always @(posedge pix_clk) begin
        if (!datapath_rst_n) begin
            frame_clocks = 0;
        end else if (pix_fv) begin
            frame_clocks++;
            if (pix_lv) begin
                if (blank_clocks != 0 && blank_clocks != 4) begin
                    fail($sformatf("line blanking of %0d pixel clocks", blank_clocks));
                end
                if (line_clocks == 0) begin
                    lines++;
                end
                blank_clocks = 0;
                if (pixels < 16384 && pix_data != expected_pixel[pixels / 128][pixels % 128]) begin
                    fail($sformatf("pixel %0d is %0d, expected %0d", pixels, pix_data, expected_pixel[pixels / 128][pixels % 128]));
                end
                pixels++;
                line_clocks++;
            end else begin
                if (line_clocks != 0 && line_clocks != 128) begin
                    fail($sformatf("line of %0d pixels", line_clocks));
                end
                if (pix_data != 10'd0) begin
                    fail("data during blanking");
                end
                line_clocks = 0;
                blank_clocks++;
            end
        end else begin
            if (pix_lv || pix_data != 10'd0) begin
                fail("lv or data outside the frame");
            end
            if (frame_clocks != 0) begin
                if (frame_clocks != 128 * 132 - 4 || lines != 128 || pixels != 16384 || line_clocks != 128) begin
                    fail($sformatf("frame of %0d clocks, %0d lines, %0d pixels", frame_clocks, lines, pixels));
                end
                frames_seen++;
            end
            frame_clocks = 0;
            line_clocks = 0;
            blank_clocks = 0;
            lines = 0;
            pixels = 0;
        end
    end

    // Check the stream to sharpness against the port
    int stream_pixels;
    int done_count;

    always @(negedge clk) begin
        if (pixel_strobe) begin
            if (pixel_first != (stream_pixels == 0) || pixel_last != (stream_pixels == 16383)) begin
                fail($sformatf("first or last flag wrong at pixel %0d", stream_pixels));
            end
            if (stream_pixels < 16384) begin
                if (pixel_value != expected_pixel[stream_pixels / 128][stream_pixels % 128]) begin
                    fail($sformatf("stream pixel %0d is %0d", stream_pixels, pixel_value));
                end
                if (pixel_valid != expected_valid[stream_pixels / 128][stream_pixels % 128]) begin
                    fail($sformatf("stream pixel %0d valid flag wrong", stream_pixels));
                end
            end
            stream_pixels++;
        end
        if (done) begin
            done_count++;
            if (!(pix_fv && pix_lv && pix_clk == 1'b0)) begin
                fail("done away from the last pixel");
            end
        end
    end

    task automatic run_frame(logic buffer, int delay);
        fill_buffer();
        stream_pixels = 0;
        done_count = 0;
        repeat (delay) @(negedge clk);
        start = 1'b1;
        start_buffer = buffer;
        @(negedge clk);
        start = 1'b0;
        start_buffer = 1'b0;
        if (drain_buffer != buffer) begin
            fail("drain buffer not taken from the start");
        end
        repeat (3) @(negedge clk);
        start = 1'b1;
        @(negedge clk);
        start = 1'b0;
        wait (done_count == 1);
        repeat (200) @(negedge clk);
        if (stream_pixels != 16384 || done_count != 1) begin
            fail($sformatf("%0d stream pixels, %0d done pulses", stream_pixels, done_count));
        end
        check_drained();
        $display("readout: frame from buffer %0d drained, %0d frames on the port, %0d errors", buffer, frames_seen, errors);
    endtask

    initial begin
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        repeat (5) @(negedge clk);
        datapath_rst_n = 1'b1;
        run_frame(1'b1, 0);
        run_frame(1'b0, 1);
        run_frame(1'b1, 2);

        // Reset the datapath in mid-frame, then drain a whole frame
        fill_buffer();
        stream_pixels = 0;
        start = 1'b1;
        @(negedge clk);
        start = 1'b0;
        repeat (5000) @(negedge clk);
        datapath_rst_n = 1'b0;
        repeat (16) @(negedge clk);
        if (pix_fv || pix_lv || pix_data != 10'd0) begin
            fail("pixel port not idle after reset");
        end
        datapath_rst_n = 1'b1;
        frames_seen = 0;
        run_frame(1'b0, 7);
        if (frames_seen != 1) begin
            fail("no whole frame after the reset");
        end

        if (errors != 0) begin
            $display("readout: %0d errors", errors);
            $display("FAIL");
        end else begin
            $display("readout: all frames exact");
            $display("PASS");
        end
        $finish;
    end

    initial begin
        #10ms;
        $display("readout: watchdog expired");
        $display("FAIL");
        $finish;
    end

endmodule
