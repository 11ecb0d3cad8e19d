// Frame buffer bank

module bank_accumulator (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // R1 read request, straight from address stage A4
    input  logic        read_valid,
    input  logic        read_buffer,
    input  logic [10:0] read_word,

    // deposit bus, registered at R1 by the scatter unit
    // {valid, buffer, word[10:0], half, value[18:0], weight[6:0]}
    input  logic [39:0] deposit,

    // start-up clear of both macros
    input  logic        clear_write,
    input  logic [10:0] clear_address,

    // drain port of the readout
    input  logic        drain_buffer,
    input  logic [10:0] drain_address,
    input  logic        drain_read,
    input  logic        drain_clear,
    output logic [63:0] drain_data
);

    localparam logic [21:0] SUM_MAX = 22'h3FFFFF;
    localparam logic [9:0]  WEIGHT_MAX = 10'h3FF;

    // deposit bus fields
    logic        bus_valid;
    logic        bus_buffer;
    logic [10:0] bus_word;
    logic        bus_half;
    logic [18:0] bus_value;
    logic [6:0]  bus_weight;

    // R2 bank station
    logic        station_valid;
    logic        station_buffer;
    logic [10:0] station_word;
    logic        station_half;
    logic [18:0] station_value;
    logic [6:0]  station_weight;

    // R2 read capture, one register per macro
    logic        read_a_pending;
    logic        read_b_pending;
    logic        capture_a_clk;
    logic        capture_b_clk;
    logic        station_clk;
    logic [63:0] macro_a_data;
    logic [63:0] macro_b_data;
    logic [63:0] capture_a;
    logic [63:0] capture_b;

    // R3 add and forwarding register
    logic [63:0] read_word_data;
    logic [31:0] read_half_data;
    logic        forward_hit;
    logic [31:0] old_pixel;
    logic [22:0] sum_total;
    logic [10:0] weight_total;
    logic        saturated;
    logic [31:0] new_pixel;
    logic        result_clk;
    logic        result_valid;
    logic        result_buffer;
    logic [10:0] result_word;
    logic        result_half;
    logic [31:0] result_pixel;
    logic        write_pending;

    // macro ports
    logic        deposit_read_a;
    logic        deposit_read_b;
    logic        deposit_write_a;
    logic        deposit_write_b;
    logic        drain_read_a;
    logic        drain_read_b;
    logic        drain_clear_a;
    logic        drain_clear_b;
    logic        read_enable_a;
    logic        read_enable_b;
    logic        write_enable_a;
    logic        write_enable_b;
    logic [10:0] address_a;
    logic [10:0] address_b;
    logic [63:0] pixel_data;
    logic [63:0] pixel_mask;
    logic [63:0] write_data_a;
    logic [63:0] write_data_b;
    logic [63:0] write_mask_a;
    logic [63:0] write_mask_b;

    // Unpack the deposit bus
    assign bus_valid = deposit[39];
    assign bus_buffer = deposit[38];
    assign bus_word = deposit[37:27];
    assign bus_half = deposit[26];
    assign bus_value = deposit[25:7];
    assign bus_weight = deposit[6:0];

    // Sort requests by macro
    assign deposit_read_a = read_valid & ~read_buffer;
    assign deposit_read_b = read_valid & read_buffer;
    assign deposit_write_a = write_pending & ~result_buffer;
    assign deposit_write_b = write_pending & result_buffer;
    assign drain_read_a = drain_read & ~drain_buffer;
    assign drain_read_b = drain_read & drain_buffer;
    assign drain_clear_a = drain_clear & ~drain_buffer;
    assign drain_clear_b = drain_clear & drain_buffer;

    assign read_enable_a = deposit_read_a | drain_read_a;
    assign read_enable_b = deposit_read_b | drain_read_b;
    assign write_enable_a = deposit_write_a | drain_clear_a | clear_write;
    assign write_enable_b = deposit_write_b | drain_clear_b | clear_write;

    // Pick each macro's address, deposits first
    always_comb begin
        if (deposit_read_a) begin
            address_a = read_word;
        end else if (deposit_write_a) begin
            address_a = result_word;
        end else if (clear_write) begin
            address_a = clear_address;
        end else begin
            address_a = drain_address;
        end
    end

    always_comb begin
        if (deposit_read_b) begin
            address_b = read_word;
        end else if (deposit_write_b) begin
            address_b = result_word;
        end else if (clear_write) begin
            address_b = clear_address;
        end else begin
            address_b = drain_address;
        end
    end

    // Write one pixel under the half mask, or zeros to the whole word
    // The same 32 bits go to both halves so that only the mask differs. Each
    // macro has its own data and mask, because a deposit write to the filling
    // macro and a clearing write to the draining one can fall in one cycle.
    assign pixel_data = {result_pixel, result_pixel};
    assign pixel_mask = result_half ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
    assign write_data_a = deposit_write_a ? pixel_data : 64'd0;
    assign write_data_b = deposit_write_b ? pixel_data : 64'd0;
    assign write_mask_a = deposit_write_a ? pixel_mask : {64{1'b1}};
    assign write_mask_b = deposit_write_b ? pixel_mask : {64{1'b1}};

    sram_2048x64 u_buffer_a (
        .clk          (clk),
        .read_enable  (read_enable_a),
        .write_enable (write_enable_a),
        .address      (address_a),
        .write_data   (write_data_a),
        .bit_mask     (write_mask_a),
        .read_data    (macro_a_data)
    );

    sram_2048x64 u_buffer_b (
        .clk          (clk),
        .read_enable  (read_enable_b),
        .write_enable (write_enable_b),
        .address      (address_b),
        .write_data   (write_data_b),
        .bit_mask     (write_mask_b),
        .read_data    (macro_b_data)
    );

    // Note which macro was read
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_a_pending <= 1'b0;
            read_b_pending <= 1'b0;
        end else begin
            read_a_pending <= read_enable_a;
            read_b_pending <= read_enable_b;
        end
    end

    // Capture read data right at the macro outputs in R2
    clock_gate u_capture_a_gate (
        .clk       (clk),
        .enable    (read_a_pending),
        .scan_en   (scan_en),
        .gated_clk (capture_a_clk)
    );

    clock_gate u_capture_b_gate (
        .clk       (clk),
        .enable    (read_b_pending),
        .scan_en   (scan_en),
        .gated_clk (capture_b_clk)
    );

    always_ff @(posedge capture_a_clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_a <= '0;
        end else begin
            capture_a <= macro_a_data;
        end
    end

    always_ff @(posedge capture_b_clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_b <= '0;
        end else begin
            capture_b <= macro_b_data;
        end
    end

    assign drain_data = drain_buffer ? capture_b : capture_a;

    // Register the deposit bus beside the bank in R2
    clock_gate u_station_gate (
        .clk       (clk),
        .enable    (bus_valid),
        .scan_en   (scan_en),
        .gated_clk (station_clk)
    );

    always_ff @(posedge station_clk or negedge rst_n) begin
        if (!rst_n) begin
            station_buffer <= 1'b0;
            station_word <= '0;
            station_half <= 1'b0;
            station_value <= '0;
            station_weight <= '0;
        end else begin
            station_buffer <= bus_buffer;
            station_word <= bus_word;
            station_half <= bus_half;
            station_value <= bus_value;
            station_weight <= bus_weight;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            station_valid <= 1'b0;
        end else begin
            station_valid <= bus_valid;
        end
    end

    // Take the old pixel from the forwarding register when the previous
    // deposit, whose write is still ahead, hit the same pixel of the same buffer
    assign read_word_data = station_buffer ? capture_b : capture_a;
    assign read_half_data = station_half ? read_word_data[63:32] : read_word_data[31:0];
    assign forward_hit = result_valid & (result_buffer == station_buffer) & (result_word == station_word) & (result_half == station_half);
    assign old_pixel = forward_hit ? result_pixel : read_half_data;

    // Add, and drop the whole deposit if either field would pass its maximum
    assign sum_total = {1'b0, old_pixel[31:10]} + {4'd0, station_value};
    assign weight_total = {1'b0, old_pixel[9:0]} + {4'd0, station_weight};
    assign saturated = (sum_total > {1'b0, SUM_MAX}) | (weight_total > {1'b0, WEIGHT_MAX});
    assign new_pixel = saturated ? old_pixel : {sum_total[21:0], weight_total[9:0]};

    // Register the result in R3; it is also the forwarding register
    clock_gate u_result_gate (
        .clk       (clk),
        .enable    (station_valid),
        .scan_en   (scan_en),
        .gated_clk (result_clk)
    );

    always_ff @(posedge result_clk or negedge rst_n) begin
        if (!rst_n) begin
            result_valid <= 1'b0;
            result_buffer <= 1'b0;
            result_word <= '0;
            result_half <= 1'b0;
            result_pixel <= '0;
        end else begin
            result_valid <= 1'b1;
            result_buffer <= station_buffer;
            result_word <= station_word;
            result_half <= station_half;
            result_pixel <= new_pixel;
        end
    end

    // Write in R4
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pending <= 1'b0;
        end else begin
            write_pending <= station_valid;
        end
    end

endmodule
