// Four-state check of the front end after reset

`timescale 1ns/1ps

module xcheck_tb;

    logic clk = 1'b0;
    logic adc_dco = 1'b0;
    logic rst_n = 1'b0;
    logic fifo_reset = 1'b1;
    logic slot_phase = 1'b0;
    logic [35:0] adc_word = '0;

    logic load;
    logic overrun;
    logic [35:0] sample;
    logic [31:0] x_phase;
    logic [31:0] y_phase;
    logic signed [15:0] x_reference;
    logic signed [15:0] y_reference;
    logic [9:0] x_coordinate;
    logic [9:0] y_coordinate;
    logic coordinate_valid;
    logic sample_valid;
    logic [39:0] deposit0;
    logic [39:0] deposit1;
    logic [39:0] deposit2;
    logic [39:0] deposit3;
    integer errors = 0;
    integer cycles = 0;
    integer loads = 0;
    integer deposits = 0;

    always #5.883 clk = ~clk;

    always @(posedge clk) begin
        slot_phase <= rst_n ? ~slot_phase : 1'b0;
    end

    // ADC at the slot rate, data changing after each edge
    initial begin
        #7.1;
        forever begin
            adc_dco = 1'b1;
            #11.766;
            adc_dco = 1'b0;
            adc_word = {$random, $random};
            #11.766;
        end
    end

    adc_capture u_capture (
        .adc_dco    (adc_dco),
        .adc_pd     (adc_word[35:24]),
        .adc_px     (adc_word[23:12]),
        .adc_py     (adc_word[11:0]),
        .clk        (clk),
        .rst_n      (rst_n),
        .fifo_reset (fifo_reset),
        .scan_en    (1'b0),
        .test_mode  (1'b0),
        .slot_phase (slot_phase),
        .load       (load),
        .sample     (sample),
        .overrun    (overrun)
    );

    axis_tracker u_tracker_x (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (1'b0),
        .load      (load),
        .position  (sample[23:12]),
        .reference (x_reference),
        .increment (32'h00400000),
        .lp_shift  (4'd4),
        .kp        (8'd8),
        .ki        (8'd1),
        .phase     (x_phase)
    );

    axis_tracker u_tracker_y (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (1'b0),
        .load      (load),
        .position  (sample[11:0]),
        .reference (y_reference),
        .increment (32'h003e0000),
        .lp_shift  (4'd4),
        .kp        (8'd8),
        .ki        (8'd1),
        .phase     (y_phase)
    );

    address_generator u_address (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (1'b0),
        .load             (load),
        .x_phase          (x_phase),
        .y_phase          (y_phase),
        .x_offset         (16'sd0),
        .y_offset         (16'sd0),
        .x_reference      (x_reference),
        .y_reference      (y_reference),
        .x_coordinate     (x_coordinate),
        .y_coordinate     (y_coordinate),
        .coordinate_valid (coordinate_valid)
    );

    scatter u_scatter (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (1'b0),
        .load             (load),
        .x_coordinate     (x_coordinate),
        .y_coordinate     (y_coordinate),
        .coordinate_valid (coordinate_valid),
        .pd               (sample[35:24]),
        .buffer           (1'b0),
        .sample_valid     (sample_valid),
        .deposit0         (deposit0),
        .deposit1         (deposit1),
        .deposit2         (deposit2),
        .deposit3         (deposit3)
    );

    // Check every output in the middle of each cycle once reset has acted
    always @(negedge clk) begin
        if (cycles > 0) begin
            if ($isunknown({load, overrun, sample, x_phase, y_phase, x_reference, y_reference, x_coordinate,
                            y_coordinate, coordinate_valid, sample_valid, deposit0, deposit1, deposit2,
                            deposit3})) begin
                errors = errors + 1;
                if (errors < 10) begin
                    $display("ERROR %0t: unknown output after reset", $time);
                end
            end
        end
        if (load === 1'b1) begin
            loads = loads + 1;
        end
        if (deposit0[39] === 1'b1) begin
            deposits = deposits + 1;
        end
    end

    initial begin
        #1;
        cycles = 1;
        #47;
        rst_n = 1'b1;
        #60;
        fifo_reset = 1'b0;
        #20000;
        if (loads < 100 || deposits < loads - 5 || deposits > loads - 4) begin
            $display("FAIL xcheck: %0d loads and %0d deposits", loads, deposits);
        end else if (errors == 0) begin
            $display("PASS xcheck: no unknown output in %0d loads", loads);
        end else begin
            $display("FAIL xcheck: %0d cycles with unknown outputs", errors);
        end
        $finish;
    end

endmodule
