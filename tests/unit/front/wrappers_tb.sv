// Wrapper cells testbench

`timescale 1ns/1ps

module wrappers_tb;

    logic clk = 1'b0;
    logic other_clk = 1'b0;
    logic rst_n = 1'b0;
    logic test_mode = 1'b0;
    logic scan_en = 1'b0;
    logic enable = 1'b0;
    logic gated_clk;
    logic muxed_clk;
    logic sync_rst_n;
    logic [2:0] sync_in = 3'd0;
    logic [2:0] sync_out;
    logic [7:0] gated_count = 8'd0;
    logic [7:0] plain_count = 8'd0;
    logic [7:0] source = 8'd0;
    logic [7:0] captured = 8'd0;
    int errors = 0;

    always #5 clk = ~clk;
    always #7 other_clk = ~other_clk;

    clock_gate u_gate (
        .clk       (clk),
        .enable    (enable),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
    );

    clock_mux u_mux (
        .functional_clk (other_clk),
        .test_clk       (clk),
        .test_mode      (test_mode),
        .clk_out        (muxed_clk)
    );

    reset_sync u_reset (
        .clk         (clk),
        .test_mode   (test_mode),
        .async_rst_n (rst_n),
        .sync_rst_n  (sync_rst_n)
    );

    sync_2ff #(.WIDTH(3)) u_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (sync_in),
        .q     (sync_out)
    );

    // Count edges and check that a gated flop sees pre-edge data
    always_ff @(posedge clk) begin
        plain_count <= plain_count + 8'd1;
        source <= source + 8'd1;
    end

    always_ff @(posedge gated_clk) begin
        gated_count <= gated_count + 8'd1;
        captured <= source;
    end

    task automatic check(input logic condition, input string message);
        if (!condition) begin
            errors++;
            $display("ERROR %0t: %s", $time, message);
        end
    endtask

    initial begin
        logic [7:0] start_count;

        // reset synchronizer release
        $display("reset synchronizer");
        #1;
        check(sync_rst_n === 1'b0, "reset not asserted");
        @(negedge clk);
        rst_n = 1'b1;
        @(posedge clk);
        #1;
        check(sync_rst_n === 1'b0, "released after one edge");
        @(posedge clk);
        #1;
        check(sync_rst_n === 1'b1, "not released after two edges");
        #2;
        rst_n = 1'b0;
        #1;
        check(sync_rst_n === 1'b0, "assertion not asynchronous");
        test_mode = 1'b1;
        #1;
        rst_n = 1'b1;
        #1;
        check(sync_rst_n === 1'b1, "test mode bypass");
        rst_n = 1'b0;
        #1;
        check(sync_rst_n === 1'b0, "test mode bypass low");
        test_mode = 1'b0;
        rst_n = 1'b1;

        // synchronizer latency
        $display("two-flop synchronizer");
        @(negedge clk);
        sync_in = 3'd5;
        @(posedge clk);
        #1;
        check(sync_out === 3'd0, "synchronizer passed after one edge");
        @(posedge clk);
        #1;
        check(sync_out === 3'd5, "synchronizer not through after two edges");

        // clock gate
        $display("clock gate");
        @(negedge clk);
        start_count = gated_count;
        repeat (4) @(negedge clk);
        check(gated_count === start_count, "gated clock ran while disabled");
        enable = 1'b1;
        @(negedge clk);
        check(gated_count === start_count + 8'd1, "enabled edge missing");
        check(captured === source - 8'd1, "gated flop saw post-edge data");
        enable = 1'b0;
        scan_en = 1'b1;
        repeat (3) @(negedge clk);
        check(gated_count === start_count + 8'd4, "scan enable did not open the gate");
        scan_en = 1'b0;
        // glitch-free: enable rising while clk is high must not clock
        @(posedge clk);
        #1;
        enable = 1'b1;
        #2;
        enable = 1'b0;
        @(negedge clk);
        check(gated_count === start_count + 8'd4, "enable change during high phase clocked");

        // clock mux
        $display("clock mux");
        test_mode = 1'b0;
        #0.5;
        check(muxed_clk === other_clk, "mux functional input");
        test_mode = 1'b1;
        #0.5;
        check(muxed_clk === clk, "mux test input");
        #3.1;
        check(muxed_clk === clk, "mux test input later");

        if (errors == 0) begin
            $display("PASS wrappers");
        end else begin
            $display("FAIL wrappers: %0d errors", errors);
        end
        $finish;
    end

endmodule
