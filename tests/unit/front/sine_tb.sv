// Sine table testbench, every legal table size at once

`timescale 1ns/1ps

module sine_tb;

    localparam int MINIMUM_ENTRIES = 32;
    localparam int MAXIMUM_ENTRIES = 128;
    localparam int SIZES = MAXIMUM_ENTRIES - MINIMUM_ENTRIES + 1;
    localparam int STRIDE = MAXIMUM_ENTRIES + 1;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic slot_phase = 1'b0;
    logic load = 1'b0;
    logic load_delayed = 1'b0;
    logic [17:0] phase = '0;
    logic [17:0] history [3];
    int events = 0;
    int errors = 0;
    int checks = 0;
    logic [15:0] reference_table [SIZES * STRIDE];
    logic signed [15:0] value [SIZES];

    always #5 clk = ~clk;

    for (genvar s = 0; s < SIZES; s++) begin : size
        sine_table #(.SINE_ENTRIES(MINIMUM_ENTRIES + s)) u_table (
            .clk          (clk),
            .rst_n        (rst_n),
            .scan_en      (1'b0),
            .load         (load),
            .load_delayed (load_delayed),
            .phase        (phase),
            .value        (value[s])
        );
    end

    // Evaluate the sine function from the reference table
    function automatic logic signed [15:0] expected_sine(input int s, input logic [17:0] p);
        logic [15:0] turn;
        int scaled;
        int index;
        int fraction;
        int base;
        int next;
        int magnitude;
        turn = p[16] ? ~p[15:0] : p[15:0];
        scaled = int'(turn) * (MINIMUM_ENTRIES + s);
        index = scaled >> 16;
        fraction = (scaled >> 8) & 255;
        base = int'(reference_table[s * STRIDE + index]);
        next = int'(reference_table[s * STRIDE + index + 1]);
        magnitude = base + (((next - base) * fraction) >> 8);
        return p[17] ? 16'(-magnitude) : 16'(magnitude);
    endfunction

    // Events in sample slots, with random bubbles
    always_ff @(posedge clk) begin
        slot_phase <= ~slot_phase;
        load_delayed <= load;
    end

    always @(negedge clk) begin
        load = rst_n && slot_phase && ($urandom_range(0, 99) < 85);
    end

    // Walk the phase after every event edge and check the result of two events ago
    always @(posedge clk) begin
        if (load) begin
            history[2] = history[1];
            history[1] = history[0];
            history[0] = phase;
            #1;
            events++;
            if (events >= 3) begin
                for (int s = 0; s < SIZES; s++) begin
                    checks++;
                    if (value[s] !== expected_sine(s, history[2])) begin
                        errors++;
                        if (errors < 20) begin
                            $display("ERROR N=%0d phase=%05x value=%0d expected=%0d", MINIMUM_ENTRIES + s,
                                     history[2], value[s], expected_sine(s, history[2]));
                        end
                    end
                end
            end
            phase = phase + 18'd1;
        end
    end

    initial begin
        string path;
        if (!$value$plusargs("tables=%s", path)) begin
            $display("FAIL sine: +tables=FILE missing");
            $finish;
        end
        $readmemh(path, reference_table);
        if (reference_table[SIZES * STRIDE - 1] !== 16'd32767) begin
            $display("FAIL sine: table file %s not read", path);
            $finish;
        end
        $display("sine tables: %0d sizes, all 2^18 phases", SIZES);
        #23;
        rst_n = 1'b1;
        wait (events == (1 << 18) + 2);
        #20;
        if (errors == 0) begin
            $display("PASS sine: %0d checks", checks);
        end else begin
            $display("FAIL sine: %0d of %0d checks", errors, checks);
        end
        $finish;
    end

endmodule
