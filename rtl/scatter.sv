// Bilinear scatter

module scatter (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        load,
    input  logic [9:0]  x_coordinate,
    input  logic [9:0]  y_coordinate,
    input  logic        coordinate_valid,
    input  logic [11:0] pd,             // R0 photodetector code
    input  logic        buffer,         // filling buffer, sampled one cycle after the event edge
    output logic        sample_valid,   // A4 valid, the sample in R0 deposits
    // R1 read requests straight from A4, high in the cycle after the event edge
    output logic        read_valid,
    output logic [10:0] read_word0,
    output logic [10:0] read_word1,
    output logic [10:0] read_word2,
    output logic [10:0] read_word3,
    // deposit buses {valid, buffer, word[10:0], half, value[18:0], weight[6:0]}, valid high for one cycle
    output logic [39:0] deposit0,
    output logic [39:0] deposit1,
    output logic [39:0] deposit2,
    output logic [39:0] deposit3
);

    logic event_clk;
    logic middle_clk;
    logic load_delayed;

    logic [6:0] x_integer;
    logic [3:0] x_fraction;
    logic [6:0] y_integer;
    logic [3:0] y_fraction;

    // columns and rows of the even and odd neighbours
    logic [6:0] x_even;
    logic [6:0] x_odd;
    logic [3:0] x_even_weight;
    logic [3:0] x_odd_weight;
    logic [6:0] y_even;
    logic [6:0] y_odd;
    logic [3:0] y_even_weight;
    logic [3:0] y_odd_weight;

    logic [6:0]  bank_x [4];
    logic [6:0]  bank_y [4];
    logic [3:0]  bank_x_weight [4];
    logic [3:0]  bank_y_weight [4];

    // A4
    logic [10:0] word [4];
    logic        half [4];
    logic [6:0]  weight [4];

    // R1
    logic        deposit_valid;
    logic        deposit_buffer;
    logic [10:0] deposit_word [4];
    logic        deposit_half [4];
    logic [18:0] deposit_value [4];
    logic [6:0]  deposit_weight [4];

    // Delay the event for R1
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load_delayed <= 1'b0;
        end else begin
            load_delayed <= load;
        end
    end

    // Gate A4 at event edges and R1 one cycle later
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

    // Split the coordinates
    assign x_integer = x_coordinate[9:3];
    assign x_fraction = {1'b0, x_coordinate[2:0]};
    assign y_integer = y_coordinate[9:3];
    assign y_fraction = {1'b0, y_coordinate[2:0]};

    // Pick the neighbour of each parity and its linear weight
    always_comb begin
        if (x_integer[0]) begin
            x_even = x_integer + 7'd1;
            x_odd = x_integer;
            x_even_weight = x_fraction;
            x_odd_weight = 4'd8 - x_fraction;
        end else begin
            x_even = x_integer;
            x_odd = x_integer + 7'd1;
            x_even_weight = 4'd8 - x_fraction;
            x_odd_weight = x_fraction;
        end
    end

    always_comb begin
        if (y_integer[0]) begin
            y_even = y_integer + 7'd1;
            y_odd = y_integer;
            y_even_weight = y_fraction;
            y_odd_weight = 4'd8 - y_fraction;
        end else begin
            y_even = y_integer;
            y_odd = y_integer + 7'd1;
            y_even_weight = 4'd8 - y_fraction;
            y_odd_weight = y_fraction;
        end
    end

    // Route the neighbours to the banks, bank b taking row parity b[1] and column parity b[0]
    assign bank_x[0] = x_even;
    assign bank_x[1] = x_odd;
    assign bank_x[2] = x_even;
    assign bank_x[3] = x_odd;
    assign bank_y[0] = y_even;
    assign bank_y[1] = y_even;
    assign bank_y[2] = y_odd;
    assign bank_y[3] = y_odd;
    assign bank_x_weight[0] = x_even_weight;
    assign bank_x_weight[1] = x_odd_weight;
    assign bank_x_weight[2] = x_even_weight;
    assign bank_x_weight[3] = x_odd_weight;
    assign bank_y_weight[0] = y_even_weight;
    assign bank_y_weight[1] = y_even_weight;
    assign bank_y_weight[2] = y_odd_weight;
    assign bank_y_weight[3] = y_odd_weight;

    // Form words, halves and weights in A4
    always_ff @(posedge event_clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_valid <= 1'b0;
            for (int b = 0; b < 4; b++) begin
                word[b] <= '0;
                half[b] <= 1'b0;
                weight[b] <= '0;
            end
        end else begin
            sample_valid <= coordinate_valid;
            for (int b = 0; b < 4; b++) begin
                word[b] <= {bank_y[b][6:1], bank_x[b][6:2]};
                half[b] <= bank_x[b][1];
                weight[b] <= 7'(bank_x_weight[b]) * 7'(bank_y_weight[b]);
            end
        end
    end

    // Weight the sample and load the deposit buses in R1
    always_ff @(posedge middle_clk or negedge rst_n) begin
        if (!rst_n) begin
            deposit_buffer <= 1'b0;
            for (int b = 0; b < 4; b++) begin
                deposit_word[b] <= '0;
                deposit_half[b] <= 1'b0;
                deposit_value[b] <= '0;
                deposit_weight[b] <= '0;
            end
        end else begin
            deposit_buffer <= buffer;
            for (int b = 0; b < 4; b++) begin
                deposit_word[b] <= word[b];
                deposit_half[b] <= half[b];
                deposit_value[b] <= 19'(pd) * 19'(weight[b]);
                deposit_weight[b] <= weight[b];
            end
        end
    end

    // Keep valid on the free-running clock so that it is high for one cycle only
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            deposit_valid <= 1'b0;
        end else begin
            deposit_valid <= load_delayed & sample_valid;
        end
    end

    // Issue the bank reads from A4 one cycle after the event edge
    assign read_valid = load_delayed & sample_valid;
    assign read_word0 = word[0];
    assign read_word1 = word[1];
    assign read_word2 = word[2];
    assign read_word3 = word[3];

    // Pack the buses
    assign deposit0 = {deposit_valid, deposit_buffer, deposit_word[0], deposit_half[0],
                       deposit_value[0], deposit_weight[0]};
    assign deposit1 = {deposit_valid, deposit_buffer, deposit_word[1], deposit_half[1],
                       deposit_value[1], deposit_weight[1]};
    assign deposit2 = {deposit_valid, deposit_buffer, deposit_word[2], deposit_half[2],
                       deposit_value[2], deposit_weight[2]};
    assign deposit3 = {deposit_valid, deposit_buffer, deposit_word[3], deposit_half[3],
                       deposit_value[3], deposit_weight[3]};

endmodule
