// Pixel divider

module pixel_divider #(
    parameter int TAG_WIDTH = 1
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 scan_en,
    input  logic                 advance,
    input  logic [21:0]          sum,
    input  logic [9:0]           weight,
    input  logic [TAG_WIDTH-1:0] tag_in,
    output logic [9:0]           pixel,
    output logic                 pixel_valid,
    output logic [TAG_WIDTH-1:0] tag_out
);

    // One overflow test, then one step per quotient bit
    localparam int STEPS = 11;
    localparam int STAGE_STEPS = 2;
    localparam int STAGES = (STEPS + STAGE_STEPS - 1) / STAGE_STEPS;

    typedef struct packed {
        logic [19:0] dividend;
        logic [9:0]  divisor;
        logic [9:0]  remainder;
        logic [9:0]  quotient;
        logic        saturated;
    } division_t;

    logic            gated_clk;
    division_t       stage_data [STAGES];
    division_t       stage_next [STAGES];
    logic [STAGES-1:0] stage_valid;
    logic [TAG_WIDTH-1:0] stage_tag [STAGES];
    logic [9:0]      result;

    // Step 0 tests for a quotient of 1024 or more, step k gives quotient bit 10 - k
    function automatic division_t divide_step(division_t state, int step);
        division_t next;
        logic [10:0] trial;
        next = state;
        if (step == 0) begin
            next.remainder = state.dividend[19:10];
            next.saturated = state.dividend[19:10] >= state.divisor;
        end else begin
            trial = {state.remainder, state.dividend[10 - step]};
            if (trial >= {1'b0, state.divisor}) begin
                trial = trial - {1'b0, state.divisor};
                next.quotient[10 - step] = 1'b1;
            end
            next.remainder = trial[9:0];
        end
        return next;
    endfunction

    // Advance only with a new operand
    clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (advance),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
    );

    // Register operands, dividing sum by 4 up front
    always_ff @(posedge gated_clk) begin
        stage_data[0].dividend <= sum[21:2];
        stage_data[0].divisor <= weight;
        stage_data[0].remainder <= '0;
        stage_data[0].quotient <= '0;
        stage_data[0].saturated <= 1'b0;
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid[0] <= 1'b0;
            stage_tag[0] <= '0;
        end else begin
            stage_valid[0] <= weight != 10'd0;
            stage_tag[0] <= tag_in;
        end
    end

    // Run STAGE_STEPS steps per stage
    for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
        always_comb begin
            stage_next[stage] = stage_data[stage];
            for (int step = stage * STAGE_STEPS; step < (stage + 1) * STAGE_STEPS; step++) begin
                if (step < STEPS) begin
                    stage_next[stage] = divide_step(stage_next[stage], step);
                end
            end
        end

        if (stage > 0) begin : g_register
            always_ff @(posedge gated_clk) begin
                stage_data[stage] <= stage_next[stage - 1];
            end

            always_ff @(posedge gated_clk or negedge rst_n) begin
                if (!rst_n) begin
                    stage_valid[stage] <= 1'b0;
                    stage_tag[stage] <= '0;
                end else begin
                    stage_valid[stage] <= stage_valid[stage - 1];
                    stage_tag[stage] <= stage_tag[stage - 1];
                end
            end
        end
    end

    // Clamp and zero the empty pixel
    always_comb begin
        result = stage_next[STAGES - 1].quotient;
        if (stage_next[STAGES - 1].saturated) begin
            result = 10'd1023;
        end
        if (!stage_valid[STAGES - 1]) begin
            result = 10'd0;
        end
    end

    always_ff @(posedge gated_clk) begin
        pixel <= result;
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            pixel_valid <= 1'b0;
            tag_out <= '0;
        end else begin
            pixel_valid <= stage_valid[STAGES - 1];
            tag_out <= stage_tag[STAGES - 1];
        end
    end

endmodule
