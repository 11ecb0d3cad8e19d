// Pixel divider unit test

module pixel_divider_tb;

    localparam int COUNT = 20000;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        advance = 1'b0;
    logic [21:0] sum = '0;
    logic [9:0]  weight = '0;
    logic [16:0] tag_in = '0;
    logic [9:0]  pixel;
    logic        pixel_valid;
    logic [16:0] tag_out;

    logic [21:0] sums [COUNT];
    logic [9:0]  weights [COUNT];
    int          checked = 0;
    int          errors = 0;
    int          mode = 0;
    logic        last_advance = 1'b0;

    pixel_divider #(
        .TAG_WIDTH (17)
    ) dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (1'b0),
        .advance     (advance),
        .sum         (sum),
        .weight      (weight),
        .tag_in      (tag_in),
        .pixel       (pixel),
        .pixel_valid (pixel_valid),
        .tag_out     (tag_out)
    );

    always #5.8825 clk = ~clk;

    function automatic logic [9:0] expected_pixel(logic [21:0] s, logic [9:0] w);
        longint quotient;
        if (w == 0) begin
            return 10'd0;
        end
        quotient = longint'(s) / (4 * longint'(w));
        if (quotient > 1023) begin
            return 10'd1023;
        end
        return 10'(quotient);
    endfunction

    // Build corner cases first, then random operands
    initial begin
        int n;
        n = 0;
        foreach (weights[i]) begin
            sums[i] = 22'($urandom);
            weights[i] = 10'($urandom);
        end
        for (int w = 0; w < 1024; w = (w < 4) ? w + 1 : w * 2 + 1) begin
            sums[n] = 22'h3FFFFF; weights[n] = 10'(w); n++;
            sums[n] = 22'd0; weights[n] = 10'(w); n++;
            sums[n] = 22'(4 * w * 1023); weights[n] = 10'(w); n++;
            sums[n] = 22'(4 * w * 1024 - 1); weights[n] = 10'(w); n++;
            sums[n] = 22'(4 * w * 1024); weights[n] = 10'(w); n++;
            sums[n] = 22'(4 * w - 1); weights[n] = 10'(w); n++;
            sums[n] = 22'(4 * w); weights[n] = 10'(w); n++;
        end
        sums[n] = 22'h3FFFFF; weights[n] = 10'd1023; n++;
        sums[n] = 22'h3FFFFF; weights[n] = 10'd1; n++;
        sums[n] = 22'h3FFFFF; weights[n] = 10'd0; n++;
        sums[n] = 22'd4092; weights[n] = 10'd1; n++;
        sums[n] = 22'd4096; weights[n] = 10'd1; n++;
        sums[n] = 22'd4185084; weights[n] = 10'd1023; n++;
        for (int i = n; i < COUNT; i++) begin
            if (i % 4 == 0) begin
                sums[i] = 22'(($urandom % 1024) * weights[i] * 4 + ($urandom % 4096));
            end
            if (i % 16 == 1) begin
                weights[i] = 10'($urandom % 4);
            end
        end
    end

    // Feed operands on the falling edge, each quarter of the run with another advance pattern
    initial begin
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        $display("divider: %0d operands", COUNT);
        for (int i = 0; i < COUNT; i++) begin
            mode = (4 * i) / COUNT;
            case (mode)
                0: ;
                1: @(negedge clk);
                2: repeat ($urandom % 3) @(negedge clk);
                default: if ($urandom % 2 == 0) @(negedge clk);
            endcase
            advance = 1'b1;
            sum = sums[i];
            weight = weights[i];
            tag_in = {1'b1, 16'(i)};
            @(negedge clk);
            advance = 1'b0;
            sum = 22'($urandom);
            weight = 10'($urandom);
            tag_in = {1'b0, 16'($urandom)};
        end
        advance = 1'b1;
        tag_in = '0;
        repeat (40) @(negedge clk);
        if (checked != COUNT || errors != 0) begin
            $display("divider: %0d checked, %0d errors", checked, errors);
            $display("FAIL");
        end else begin
            $display("divider: %0d results exact", checked);
            $display("PASS");
        end
        $finish;
    end

    // Check every result that left the pipeline
    always @(posedge clk) begin
        last_advance <= advance;
    end

    always @(negedge clk) begin
        if (rst_n && last_advance && tag_out[16] && checked < COUNT) begin
            if (tag_out[15:0] != 16'(checked)) begin
                $display("divider: result %0d out of order (tag %0d)", checked, tag_out);
                errors++;
            end
            if (pixel !== expected_pixel(sums[checked], weights[checked]) || pixel_valid !== (weights[checked] != 0)) begin
                if (errors < 10) begin
                    $display("divider: operand %0d sum %0d weight %0d gave %0d valid %0d, expected %0d", checked, sums[checked], weights[checked], pixel, pixel_valid, expected_pixel(sums[checked], weights[checked]));
                end
                errors++;
            end
            checked++;
        end
    end

    initial begin
        #50ms;
        $display("divider: watchdog expired");
        $display("FAIL");
        $finish;
    end

endmodule
