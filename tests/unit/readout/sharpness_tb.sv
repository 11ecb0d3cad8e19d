// Sharpness and dither unit test

module sharpness_tb;

    localparam int FRAMES = 16;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        pixel_strobe = 1'b0;
    logic [9:0]  pixel_value = '0;
    logic        pixel_valid = 1'b0;
    logic        pixel_first = 1'b0;
    logic        pixel_last = 1'b0;
    logic        swap = 1'b0;
    logic        dither_enable = 1'b0;
    logic [15:0] x_offset = '0;
    logic [15:0] y_offset = '0;
    logic [15:0] dither_amplitude = '0;
    logic [15:0] dither_step = '0;
    logic        x_offset_update;
    logic [15:0] x_offset_next;
    logic        y_offset_update;
    logic [15:0] y_offset_next;
    logic [35:0] energy;
    logic [15:0] ox;
    logic [15:0] oy;

    logic [9:0]  image_value [128][128];
    logic        image_valid [128][128];
    longint      energies [FRAMES];
    int          errors = 0;

    sharpness dut (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (1'b0),
        .pixel_strobe     (pixel_strobe),
        .pixel_value      (pixel_value),
        .pixel_valid      (pixel_valid),
        .pixel_first      (pixel_first),
        .pixel_last       (pixel_last),
        .swap             (swap),
        .dither_enable    (dither_enable),
        .x_offset         (x_offset),
        .y_offset         (y_offset),
        .dither_amplitude (dither_amplitude),
        .dither_step      (dither_step),
        .x_offset_update  (x_offset_update),
        .x_offset_next    (x_offset_next),
        .y_offset_update  (y_offset_update),
        .y_offset_next    (y_offset_next),
        .energy           (energy),
        .ox               (ox),
        .oy               (oy)
    );

    always #5.8825 clk = ~clk;

    // Register file stand-in for the offsets
    always @(posedge clk) begin
        if (x_offset_update) begin
            x_offset <= x_offset_next;
        end
        if (y_offset_update) begin
            y_offset <= y_offset_next;
        end
    end

    task automatic check(string what, longint got, longint expected);
        if (got != expected) begin
            if (errors < 20) begin
                $display("sharpness: %s is %0d, expected %0d", what, got, expected);
            end
            errors++;
        end
    endtask

    // Fill an image; kind 0 random with holes, 1 all valid extremes, 2 all holes, 3 sparse
    task automatic make_image(int kind);
        for (int y = 0; y < 128; y++) begin
            for (int x = 0; x < 128; x++) begin
                case (kind)
                    0: begin
                        image_valid[y][x] = ($urandom % 4) != 0;
                        image_value[y][x] = 10'($urandom);
                    end
                    1: begin
                        image_valid[y][x] = 1'b1;
                        image_value[y][x] = ((x + y) % 2 == 0) ? 10'd1023 : 10'd0;
                    end
                    2: begin
                        image_valid[y][x] = 1'b0;
                        image_value[y][x] = 10'($urandom);
                    end
                    default: begin
                        image_valid[y][x] = ($urandom % 8) == 0;
                        image_value[y][x] = 10'($urandom);
                    end
                endcase
            end
        end
    endtask

    function automatic longint reference_energy();
        longint sum;
        longint difference;
        sum = 0;
        for (int y = 0; y < 128; y++) begin
            for (int x = 0; x < 128; x++) begin
                if (x > 0 && image_valid[y][x] && image_valid[y][x - 1]) begin
                    difference = longint'(image_value[y][x]) - longint'(image_value[y][x - 1]);
                    sum += difference * difference;
                end
                if (y > 0 && image_valid[y][x] && image_valid[y - 1][x]) begin
                    difference = longint'(image_value[y][x]) - longint'(image_value[y - 1][x]);
                    sum += difference * difference;
                end
            end
        end
        return sum;
    endfunction

    // Stream an image as readout does, one pixel per two or more cycles
    task automatic stream_image();
        for (int y = 0; y < 128; y++) begin
            for (int x = 0; x < 128; x++) begin
                pixel_strobe = 1'b1;
                pixel_value = image_valid[y][x] ? image_value[y][x] : (($urandom % 2 == 0) ? 10'd0 : 10'($urandom));
                pixel_valid = image_valid[y][x];
                pixel_first = x == 0 && y == 0;
                pixel_last = x == 127 && y == 127;
                @(negedge clk);
                pixel_strobe = 1'b0;
                pixel_value = 10'($urandom);
                pixel_valid = 1'($urandom);
                pixel_first = 1'($urandom);
                pixel_last = 1'($urandom);
                repeat (($urandom % 5 == 0) ? 2 : 1) @(negedge clk);
            end
            repeat (8) @(negedge clk);
        end
        pixel_first = 1'b0;
        pixel_last = 1'b0;
        repeat (10) @(negedge clk);
    endtask

    function automatic logic [15:0] applied(logic [15:0] offset, int phase, int plus, int minus);
        if (!dither_enable) begin
            return offset;
        end
        if (phase == plus) begin
            return offset + dither_amplitude;
        end
        if (phase == minus) begin
            return offset - dither_amplitude;
        end
        return offset;
    endfunction

    initial begin
        logic [15:0] x_model;
        logic [15:0] y_model;
        logic        x_expect_update;
        logic        y_expect_update;
        logic [15:0] expected_next;
        int          kind;

        x_offset = 16'h1234;
        y_offset = 16'hFF00;
        dither_amplitude = 16'h0040;
        dither_step = 16'h0100;
        dither_enable = 1'b1;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        repeat (3) @(negedge clk);
        x_model = x_offset;
        y_model = y_offset;

        for (int f = 0; f < FRAMES; f++) begin
            // Swap into frame f and check the dither update
            if (f > 0) begin
                x_expect_update = 1'b0;
                y_expect_update = 1'b0;
                if (dither_enable && f >= 3 && (f - 2) % 4 == 1 && energies[f - 3] != energies[f - 2]) begin
                    x_expect_update = 1'b1;
                    x_model = (energies[f - 3] > energies[f - 2]) ? x_model + dither_step : x_model - dither_step;
                end
                if (dither_enable && f >= 3 && (f - 2) % 4 == 3 && energies[f - 3] != energies[f - 2]) begin
                    y_expect_update = 1'b1;
                    y_model = (energies[f - 3] > energies[f - 2]) ? y_model + dither_step : y_model - dither_step;
                end
                check($sformatf("x update before swap %0d", f), longint'(x_offset_update), 0);
                check($sformatf("y update before swap %0d", f), longint'(y_offset_update), 0);
                swap = 1'b1;
                #1;
                check($sformatf("x update at swap %0d", f), longint'(x_offset_update), longint'(x_expect_update));
                check($sformatf("y update at swap %0d", f), longint'(y_offset_update), longint'(y_expect_update));
                if (x_expect_update) begin
                    check($sformatf("x next at swap %0d", f), longint'(x_offset_next), longint'(x_model));
                end
                if (y_expect_update) begin
                    check($sformatf("y next at swap %0d", f), longint'(y_offset_next), longint'(y_model));
                end
                @(negedge clk);
                swap = 1'b0;
                @(negedge clk);
            end
            check($sformatf("X_OFFSET in frame %0d", f), longint'(x_offset), longint'(x_model));
            check($sformatf("Y_OFFSET in frame %0d", f), longint'(y_offset), longint'(y_model));
            check($sformatf("ox in frame %0d", f), longint'(ox), longint'(applied(x_model, f % 4, 0, 1)));
            check($sformatf("oy in frame %0d", f), longint'(oy), longint'(applied(y_model, f % 4, 2, 3)));

            // Read out the frame before
            if (f >= 1) begin
                kind = ((f - 1) % 5 == 4) ? 1 : ((f - 1) % 7 == 6) ? 3 : 0;
                if (f - 1 == 9) begin
                    kind = -1;
                end
                if (f - 1 == 12) begin
                    kind = 2;
                end
                if (kind >= 0) begin
                    make_image(kind);
                end
                energies[f - 1] = reference_energy();
                stream_image();
                $display("sharpness: frame %0d energy %0d, ox %h oy %h", f - 1, energy, ox, oy);
                check($sformatf("energy of frame %0d", f - 1), longint'(energy), energies[f - 1]);
            end
            if (f == 13) begin
                dither_enable = 1'b0;
                #1;
                check("ox with dither off", longint'(ox), longint'(x_model));
                check("oy with dither off", longint'(oy), longint'(y_model));
            end
        end

        if (errors != 0) begin
            $display("sharpness: %0d errors", errors);
            $display("FAIL");
        end else begin
            $display("sharpness: %0d frames checked", FRAMES);
            $display("PASS");
        end
        $finish;
    end

    initial begin
        #200ms;
        $display("sharpness: watchdog expired");
        $display("FAIL");
        $finish;
    end

endmodule
