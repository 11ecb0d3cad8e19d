// Address generator

module address_generator #(
    parameter int SINE_ENTRIES = 64
) (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,
    input  logic               load,
    input  logic        [31:0] x_phase,
    input  logic        [31:0] y_phase,
    input  logic signed [15:0] x_offset,           // applied offsets
    input  logic signed [15:0] y_offset,
    output logic signed [15:0] x_reference,        // A4
    output logic signed [15:0] y_reference,
    output logic        [9:0]  x_coordinate,       // 7.3 fixed point of the sample in A3
    output logic        [9:0]  y_coordinate,
    output logic               coordinate_valid    // A3 valid
);

    // Scale 65535 to 126.875 in 7.3 fixed point
    localparam logic [25:0] COORDINATE_SCALE = 26'd1015;

    logic event_clk;
    logic middle_clk;
    logic load_delayed;

    logic [17:0] x_address_phase;
    logic [17:0] y_address_phase;
    logic [17:0] x_reference_phase;
    logic [17:0] y_reference_phase;
    logic signed [15:0] x_sine;
    logic signed [15:0] y_sine;
    logic signed [15:0] x_cosine;
    logic signed [15:0] y_cosine;
    logic [25:0] x_scaled;
    logic [25:0] y_scaled;

    logic phase_valid;
    logic stage1_valid;
    logic stage2_valid;
    logic stage3_valid;

    // Delay the event for the middle stages
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load_delayed <= 1'b0;
        end else begin
            load_delayed <= load;
        end
    end

    // Gate the event stages and the middle stages one cycle later
    clock_gate u_event_gate (
        .clk       (clk),
        .enable    (load),
        .scan_en   (scan_en),
        .gated_clk (event_clk)
    );

    clock_gate u_middle_gate (
        .clk       (clk),
        .enable    (load_delayed),
        .scan_en   (scan_en),
        .gated_clk (middle_clk)
    );

    // Add the offsets, which only touch phase bits 31:16
    assign x_address_phase = {x_phase[31:16] + x_offset, x_phase[15:14]};
    assign y_address_phase = {y_phase[31:16] + y_offset, y_phase[15:14]};

    // Advance the reference a quarter turn for the cosine
    assign x_reference_phase = {x_phase[31:30] + 2'd1, x_phase[29:14]};
    assign y_reference_phase = {y_phase[31:30] + 2'd1, y_phase[29:14]};

    // Look up address sines and reference cosines
    sine_table #(.SINE_ENTRIES(SINE_ENTRIES)) u_sine_x (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .load         (load),
        .load_delayed (load_delayed),
        .phase        (x_address_phase),
        .value        (x_sine)
    );

    sine_table #(.SINE_ENTRIES(SINE_ENTRIES)) u_sine_y (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .load         (load),
        .load_delayed (load_delayed),
        .phase        (y_address_phase),
        .value        (y_sine)
    );

    sine_table #(.SINE_ENTRIES(SINE_ENTRIES)) u_cosine_x (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .load         (load),
        .load_delayed (load_delayed),
        .phase        (x_reference_phase),
        .value        (x_cosine)
    );

    sine_table #(.SINE_ENTRIES(SINE_ENTRIES)) u_cosine_y (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .load         (load),
        .load_delayed (load_delayed),
        .phase        (y_reference_phase),
        .value        (y_cosine)
    );

    // Track stage valid bits. PHASE after reset belongs to sample 3, which must stay invalid,
    // so the valid bit enters one event later than the phase.
    always_ff @(posedge event_clk or negedge rst_n) begin
        if (!rst_n) begin
            phase_valid <= 1'b0;
            stage1_valid <= 1'b0;
            stage2_valid <= 1'b0;
            stage3_valid <= 1'b0;
        end else begin
            phase_valid <= 1'b1;
            stage1_valid <= phase_valid;
            stage2_valid <= stage1_valid;
            stage3_valid <= stage2_valid;
        end
    end

    assign coordinate_valid = stage3_valid;

    // Hold the references in A4, zero until the pipeline is primed
    always_ff @(posedge event_clk or negedge rst_n) begin
        if (!rst_n) begin
            x_reference <= '0;
            y_reference <= '0;
        end else if (stage3_valid) begin
            x_reference <= x_cosine;
            y_reference <= y_cosine;
        end else begin
            x_reference <= '0;
            y_reference <= '0;
        end
    end

    // Scale the sine to the pixel coordinate
    assign x_scaled = 26'({~x_sine[15], x_sine[14:0]}) * COORDINATE_SCALE;
    assign y_scaled = 26'({~y_sine[15], y_sine[14:0]}) * COORDINATE_SCALE;

    always_ff @(posedge middle_clk or negedge rst_n) begin
        if (!rst_n) begin
            x_coordinate <= '0;
            y_coordinate <= '0;
        end else begin
            x_coordinate <= x_scaled[25:16];
            y_coordinate <= y_scaled[25:16];
        end
    end

endmodule
