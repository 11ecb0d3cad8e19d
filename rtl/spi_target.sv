// SPI target

module spi_target (
    // host side, spi_sck domain
    input  logic        spi_sck,
    input  logic        spi_cs_n,
    input  logic        spi_mosi,
    output logic        spi_miso,

    input  logic        rst_n,
    input  logic        test_mode,

    // request to the register file
    output logic        request,
    output logic        request_write,
    output logic [6:0]  request_address,
    output logic [31:0] request_data,
    output logic        late,

    // answer from the register file, clk domain
    input  logic        acknowledge,
    input  logic [31:0] read_data
);

    logic        frame_rst_n;
    logic [5:0]  bit_count;
    logic [38:0] shift_in;
    logic        read_frame;
    logic [31:0] shift_out;
    logic        miso_bit;
    logic        acknowledge_sync;
    logic [7:0]  command;
    logic        read_commit;
    logic        write_commit;
    logic        data_load;

    // Hold the frame logic in reset while spi_cs_n is high or rst_n is low.
    // The release comes from spi_cs_n falling while spi_sck is low, so no
    // synchronizer is used, and test_mode keeps spi_cs_n off every reset.
    assign frame_rst_n = rst_n & (test_mode | ~spi_cs_n);

    // Decode the frame position
    assign command = {shift_in[6:0], spi_mosi};
    assign read_commit = (bit_count == 6'd7) & ~command[7];
    assign write_commit = (bit_count == 6'd39) & shift_in[38];
    assign data_load = (bit_count == 6'd15) & read_frame;

    // Count rising edges, saturating
    always_ff @(posedge spi_sck or negedge frame_rst_n) begin
        if (!frame_rst_n) begin
            bit_count <= '0;
        end else if (bit_count != 6'd63) begin
            bit_count <= bit_count + 6'd1;
        end
    end

    // Shift in the command and write data
    always_ff @(posedge spi_sck or negedge frame_rst_n) begin
        if (!frame_rst_n) begin
            shift_in <= '0;
        end else begin
            shift_in <= {shift_in[37:0], spi_mosi};
        end
    end

    // Mark read frames at the eighth rising edge
    always_ff @(posedge spi_sck or negedge frame_rst_n) begin
        if (!frame_rst_n) begin
            read_frame <= 1'b0;
        end else if (read_commit) begin
            read_frame <= 1'b1;
        end
    end

    // Hold the request for the clk side
    always_ff @(posedge spi_sck or negedge rst_n) begin
        if (!rst_n) begin
            request <= 1'b0;
            request_write <= 1'b0;
            request_address <= '0;
            request_data <= '0;
        end else if (write_commit) begin
            request <= ~request;
            request_write <= 1'b1;
            request_address <= shift_in[37:31];
            request_data <= {shift_in[30:0], spi_mosi};
        end else if (read_commit) begin
            request <= ~request;
            request_write <= 1'b0;
            request_address <= command[6:0];
        end
    end

    // Synchronize the acknowledge toggle
    sync_2ff u_acknowledge_sync (
        .clk(spi_sck),
        .rst_n(rst_n),
        .d(acknowledge),
        .q(acknowledge_sync)
    );

    // Load read data at the sixteenth rising edge, zero if the answer is late
    always_ff @(posedge spi_sck or negedge frame_rst_n) begin
        if (!frame_rst_n) begin
            shift_out <= '0;
        end else if (data_load) begin
            shift_out <= (acknowledge_sync == request) ? read_data : 32'd0;
        end else if (bit_count >= 6'd16) begin
            shift_out <= {shift_out[30:0], 1'b0};
        end
    end

    // Flag a late answer to the clk side
    always_ff @(posedge spi_sck or negedge rst_n) begin
        if (!rst_n) begin
            late <= 1'b0;
        end else if (data_load && acknowledge_sync != request) begin
            late <= ~late;
        end
    end

    // Drive miso on falling edges
    always_ff @(negedge spi_sck or negedge frame_rst_n) begin
        if (!frame_rst_n) begin
            miso_bit <= 1'b0;
        end else begin
            miso_bit <= shift_out[31];
        end
    end

    assign spi_miso = miso_bit;

endmodule
