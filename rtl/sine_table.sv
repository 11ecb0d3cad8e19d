// Quarter-wave sine table

module sine_table #(
    parameter int SINE_ENTRIES = 64
) (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,
    input  logic               load,
    input  logic               load_delayed,  // load one cycle later
    input  logic        [17:0] phase,         // phase bits 31:14, taken at an event edge
    output logic signed [15:0] value          // sine of that phase, two event edges later
);

    localparam int BASE_BITS = 15;
    localparam int SLOPE_BITS = 11;

    // Pi/2 in units of 2^-62
    localparam logic [127:0] HALF_PI = 128'd7244019458077122842;

    // Compute round(32767 * sin(pi/2 * index / SINE_ENTRIES)) in fixed point
    function automatic logic [BASE_BITS-1:0] table_entry(input int index);
        logic [127:0] angle;
        logic [127:0] square;
        logic [127:0] term;
        logic [127:0] sum;
        logic [127:0] scaled;
        angle = HALF_PI * 128'(index) / 128'(SINE_ENTRIES);
        square = (angle * angle) >> 62;
        term = angle;
        sum = angle;

        // Add Taylor terms up to the 27th power
        for (int k = 1; k <= 13; k++) begin
            term = ((term * square) >> 62) / 128'(2 * k * (2 * k + 1));
            if (k % 2 == 1) begin
                sum = sum - term;
            end else begin
                sum = sum + term;
            end
        end

        // Round half up
        scaled = (sum * 128'd32767 + (128'd1 << 61)) >> 62;
        table_entry = scaled[BASE_BITS-1:0];

        // Sine of pi/6 is exactly one half, so 16383.5 is a true tie that the series cannot
        // resolve. Round it up explicitly.
        if (3 * index == SINE_ENTRIES) begin
            table_entry = 15'd16384;
        end
    endfunction

    // Tabulate the base values and the slopes to the next entry
    function automatic logic [SINE_ENTRIES*BASE_BITS-1:0] base_table();
        for (int i = 0; i < SINE_ENTRIES; i++) begin
            base_table[i*BASE_BITS +: BASE_BITS] = table_entry(i);
        end
    endfunction

    function automatic logic [SINE_ENTRIES*SLOPE_BITS-1:0] slope_table();
        logic [BASE_BITS-1:0] difference;
        for (int i = 0; i < SINE_ENTRIES; i++) begin
            difference = table_entry(i + 1) - table_entry(i);
            slope_table[i*SLOPE_BITS +: SLOPE_BITS] = difference[SLOPE_BITS-1:0];
        end
    endfunction

    localparam logic [SINE_ENTRIES*BASE_BITS-1:0] BASE = base_table();
    localparam logic [SINE_ENTRIES*SLOPE_BITS-1:0] SLOPE = slope_table();

    logic event_clk;
    logic middle_clk;

    logic        negative1;
    logic [15:0] turn1;
    logic [23:0] scaled;
    logic        negative2;
    logic [6:0]  index2;
    logic [7:0]  fraction2;
    logic        negative3;
    logic [BASE_BITS-1:0]  base3;
    logic [SLOPE_BITS-1:0] slope3;
    logic [7:0]  fraction3;
    logic [SLOPE_BITS+7:0] product;
    logic        negative4;
    logic [BASE_BITS-1:0]  base4;
    logic [SLOPE_BITS-1:0] step4;
    logic [15:0] magnitude;

    // Gate the event and middle stages. Middle stages load one cycle after each event edge.
    // Events are at least two cycles apart, so a middle stage always sees the inputs of the
    // latest event, and the next event finds its result.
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

    // Fold the odd quadrants
    always_ff @(posedge event_clk or negedge rst_n) begin
        if (!rst_n) begin
            negative1 <= 1'b0;
            turn1 <= '0;
        end else begin
            negative1 <= phase[17];
            turn1 <= phase[16] ? ~phase[15:0] : phase[15:0];
        end
    end

    // Scale to table index and fraction
    assign scaled = 24'(turn1) * 24'(SINE_ENTRIES);

    always_ff @(posedge middle_clk or negedge rst_n) begin
        if (!rst_n) begin
            negative2 <= 1'b0;
            index2 <= '0;
            fraction2 <= '0;
        end else begin
            negative2 <= negative1;
            index2 <= scaled[22:16];
            fraction2 <= scaled[15:8];
        end
    end

    // Look up base and slope
    always_ff @(posedge event_clk or negedge rst_n) begin
        if (!rst_n) begin
            negative3 <= 1'b0;
            base3 <= '0;
            slope3 <= '0;
            fraction3 <= '0;
        end else begin
            negative3 <= negative2;
            base3 <= BASE[index2*BASE_BITS +: BASE_BITS];
            slope3 <= SLOPE[index2*SLOPE_BITS +: SLOPE_BITS];
            fraction3 <= fraction2;
        end
    end

    // Interpolate
    assign product = slope3 * fraction3;

    always_ff @(posedge middle_clk or negedge rst_n) begin
        if (!rst_n) begin
            negative4 <= 1'b0;
            base4 <= '0;
            step4 <= '0;
        end else begin
            negative4 <= negative3;
            base4 <= base3;
            step4 <= product[SLOPE_BITS+7:8];
        end
    end

    // Apply the sign of the lower half wave
    assign magnitude = 16'(base4) + 16'(step4);

    always_ff @(posedge event_clk or negedge rst_n) begin
        if (!rst_n) begin
            value <= '0;
        end else if (negative4) begin
            value <= -magnitude;
        end else begin
            value <= magnitude;
        end
    end

endmodule
