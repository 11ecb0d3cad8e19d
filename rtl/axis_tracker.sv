// Axis phase tracker

module axis_tracker (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,
    input  logic               load,
    input  logic        [11:0] position,    // R0 position code of this axis
    input  logic signed [15:0] reference,   // A4 cosine of this axis
    input  logic        [31:0] increment,
    input  logic        [3:0]  lp_shift,
    input  logic        [7:0]  kp,
    input  logic        [7:0]  ki,
    output logic        [31:0] phase        // PHASE, four samples ahead of R0
);

    logic event_clk;

    logic signed [12:0] mix;
    logic signed [19:0] lp;
    logic signed [31:0] integral;
    logic signed [31:0] correction;

    logic signed [11:0] position_signed;
    logic signed [27:0] mix_product;
    logic signed [20:0] lp_difference;
    logic signed [20:0] lp_step;
    logic signed [28:0] integral_product;
    logic signed [28:0] proportional_product;
    logic signed [31:0] integral_step;
    logic signed [31:0] proportional_step;
    logic signed [31:0] integral_next;

    // Update only at event edges
    clock_gate u_event_gate (
        .clk       (clk),
        .enable    (load),
        .scan_en   (scan_en),
        .gated_clk (event_clk)
    );

    // Mix position with the reference
    assign position_signed = {~position[11], position[10:0]};
    assign mix_product = position_signed * reference;

    // Step the low-pass filter, exact before the 20-bit wrap
    assign lp_difference = {mix[12], mix, 7'd0} - {lp[19], lp};
    assign lp_step = lp_difference >>> lp_shift;

    // Form the integral and proportional terms
    assign integral_product = lp * signed'({1'b0, ki});
    assign proportional_product = lp * signed'({1'b0, kp});
    assign integral_step = 32'(integral_product >>> 8);
    assign proportional_step = 32'(proportional_product >>> 4);
    assign integral_next = integral + integral_step;

    // Advance the loop by one sample
    always_ff @(posedge event_clk or negedge rst_n) begin
        if (!rst_n) begin
            mix <= '0;
            lp <= '0;
            integral <= '0;
            correction <= '0;
            phase <= '0;
        end else begin
            mix <= mix_product[27:15];
            lp <= lp + lp_step[19:0];
            integral <= integral_next;
            correction <= integral + integral_step + proportional_step;
            phase <= phase + increment + correction;
        end
    end

endmodule
