// Register file

module register_file (
    input  logic               clk,
    input  logic               rst_n,

    // SPI target, spi_sck domain
    input  logic               request,
    input  logic               request_write,
    input  logic        [6:0]  request_address,
    input  logic        [31:0] request_data,
    input  logic               late,
    output logic               acknowledge,
    output logic        [31:0] read_data,

    // status from the datapath
    input  logic               frame_done,
    input  logic               overrun,
    input  logic               clear_busy,
    input  logic               filling_buffer,
    input  logic        [23:0] frame_samples,
    input  logic        [15:0] frame_count,
    input  logic        [35:0] energy,

    // offset updates from the dither
    input  logic               x_offset_update,
    input  logic signed [15:0] x_offset_next,
    input  logic               y_offset_update,
    input  logic signed [15:0] y_offset_next,

    // control
    output logic               capture_enable,
    output logic               soft_reset,
    output logic               dither_enable,
    output logic        [23:0] frame_length,
    output logic        [31:0] x_increment,
    output logic        [31:0] y_increment,
    output logic        [3:0]  x_lp_shift,
    output logic        [7:0]  x_kp,
    output logic        [7:0]  x_ki,
    output logic        [3:0]  y_lp_shift,
    output logic        [7:0]  y_kp,
    output logic        [7:0]  y_ki,
    output logic signed [15:0] x_offset,
    output logic signed [15:0] y_offset,
    output logic        [15:0] dither_amplitude,
    output logic        [15:0] dither_step,
    output logic               irq
);

    localparam logic [6:0] ADDRESS_ID = 7'h00;
    localparam logic [6:0] ADDRESS_CONTROL = 7'h01;
    localparam logic [6:0] ADDRESS_STATUS = 7'h02;
    localparam logic [6:0] ADDRESS_IRQ_ENABLE = 7'h03;
    localparam logic [6:0] ADDRESS_FRAME_LENGTH = 7'h04;
    localparam logic [6:0] ADDRESS_FRAME_SAMPLES = 7'h05;
    localparam logic [6:0] ADDRESS_FRAME_COUNT = 7'h06;
    localparam logic [6:0] ADDRESS_X_INCREMENT = 7'h08;
    localparam logic [6:0] ADDRESS_Y_INCREMENT = 7'h09;
    localparam logic [6:0] ADDRESS_X_GAINS = 7'h0A;
    localparam logic [6:0] ADDRESS_Y_GAINS = 7'h0B;
    localparam logic [6:0] ADDRESS_X_OFFSET = 7'h0C;
    localparam logic [6:0] ADDRESS_Y_OFFSET = 7'h0D;
    localparam logic [6:0] ADDRESS_DITHER = 7'h0E;
    localparam logic [6:0] ADDRESS_ENERGY_LOW = 7'h10;
    localparam logic [6:0] ADDRESS_ENERGY_HIGH = 7'h11;

    localparam logic [31:0] CHIP_ID = 32'h4C53_5201;

    logic        request_sync;
    logic        late_sync;
    logic        late_seen;
    logic        pending;
    logic        host_write;
    logic        host_read;
    logic [31:0] write_data;
    logic        status_frame_done;
    logic        status_overrun;
    logic        status_spi_late;
    logic [1:0]  irq_enable;
    logic [31:0] register_value;

    // Synchronize the request and late toggles
    sync_2ff u_request_sync (
        .clk(clk),
        .rst_n(rst_n),
        .d(request),
        .q(request_sync)
    );

    sync_2ff u_late_sync (
        .clk(clk),
        .rst_n(rst_n),
        .d(late),
        .q(late_sync)
    );

    // Decode a new request
    // The request fields are held stable by the SPI side from before the
    // toggle until the next frame, so they are used here without synchronizers.
    assign pending = request_sync != acknowledge;
    assign host_write = pending & request_write;
    assign host_read = pending & ~request_write;
    assign write_data = request_data;

    // Answer each request in one cycle
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acknowledge <= 1'b0;
        end else if (pending) begin
            acknowledge <= request_sync;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_data <= '0;
        end else if (host_read) begin
            read_data <= register_value;
        end
    end

    // Select the addressed register
    always_comb begin
        case (request_address)
            ADDRESS_ID: register_value = CHIP_ID;
            ADDRESS_CONTROL: register_value = {29'd0, dither_enable, 1'b0, capture_enable};
            ADDRESS_STATUS: register_value = {22'd0, filling_buffer, clear_busy, 5'd0, status_spi_late, status_overrun, status_frame_done};
            ADDRESS_IRQ_ENABLE: register_value = {30'd0, irq_enable};
            ADDRESS_FRAME_LENGTH: register_value = {8'd0, frame_length};
            ADDRESS_FRAME_SAMPLES: register_value = {8'd0, frame_samples};
            ADDRESS_FRAME_COUNT: register_value = {16'd0, frame_count};
            ADDRESS_X_INCREMENT: register_value = x_increment;
            ADDRESS_Y_INCREMENT: register_value = y_increment;
            ADDRESS_X_GAINS: register_value = {8'd0, x_ki, x_kp, 4'd0, x_lp_shift};
            ADDRESS_Y_GAINS: register_value = {8'd0, y_ki, y_kp, 4'd0, y_lp_shift};
            ADDRESS_X_OFFSET: register_value = {16'd0, x_offset};
            ADDRESS_Y_OFFSET: register_value = {16'd0, y_offset};
            ADDRESS_DITHER: register_value = {dither_step, dither_amplitude};
            ADDRESS_ENERGY_LOW: register_value = energy[31:0];
            ADDRESS_ENERGY_HIGH: register_value = {28'd0, energy[35:32]};
            default: register_value = '0;
        endcase
    end

    // Write control registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_enable <= 1'b0;
            dither_enable <= 1'b0;
            irq_enable <= '0;
            frame_length <= 24'd786432;
            x_increment <= 32'h0040_0000;
            y_increment <= 32'h003E_0000;
            x_lp_shift <= 4'd4;
            x_kp <= 8'd8;
            x_ki <= 8'd1;
            y_lp_shift <= 4'd4;
            y_kp <= 8'd8;
            y_ki <= 8'd1;
            dither_amplitude <= 16'h0100;
            dither_step <= 16'h0040;
        end else if (host_write) begin
            case (request_address)
                ADDRESS_CONTROL: begin
                    capture_enable <= write_data[0];
                    dither_enable <= write_data[2];
                end
                ADDRESS_IRQ_ENABLE: irq_enable <= write_data[1:0];
                ADDRESS_FRAME_LENGTH: frame_length <= write_data[23:0];
                ADDRESS_X_INCREMENT: x_increment <= write_data;
                ADDRESS_Y_INCREMENT: y_increment <= write_data;
                ADDRESS_X_GAINS: begin
                    x_lp_shift <= write_data[3:0];
                    x_kp <= write_data[15:8];
                    x_ki <= write_data[23:16];
                end
                ADDRESS_Y_GAINS: begin
                    y_lp_shift <= write_data[3:0];
                    y_kp <= write_data[15:8];
                    y_ki <= write_data[23:16];
                end
                ADDRESS_DITHER: begin
                    dither_amplitude <= write_data[15:0];
                    dither_step <= write_data[31:16];
                end
                default: begin
                end
            endcase
        end
    end

    // Pulse soft reset for one cycle
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            soft_reset <= 1'b0;
        end else begin
            soft_reset <= host_write & (request_address == ADDRESS_CONTROL) & write_data[1];
        end
    end

    // Update offsets, a host write wins over the dither
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            x_offset <= '0;
        end else if (host_write && request_address == ADDRESS_X_OFFSET) begin
            x_offset <= write_data[15:0];
        end else if (x_offset_update) begin
            x_offset <= x_offset_next;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            y_offset <= '0;
        end else if (host_write && request_address == ADDRESS_Y_OFFSET) begin
            y_offset <= write_data[15:0];
        end else if (y_offset_update) begin
            y_offset <= y_offset_next;
        end
    end

    // Detect a late read answer
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            late_seen <= 1'b0;
        end else begin
            late_seen <= late_sync;
        end
    end

    // Set and clear status bits, a hardware set wins
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status_frame_done <= 1'b0;
            status_overrun <= 1'b0;
            status_spi_late <= 1'b0;
        end else begin
            status_frame_done <= frame_done | (status_frame_done & ~(host_write & (request_address == ADDRESS_STATUS) & write_data[0]));
            status_overrun <= overrun | (status_overrun & ~(host_write & (request_address == ADDRESS_STATUS) & write_data[1]));
            status_spi_late <= (late_sync != late_seen) | (status_spi_late & ~(host_write & (request_address == ADDRESS_STATUS) & write_data[2]));
        end
    end

    // Register the interrupt
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            irq <= 1'b0;
        end else begin
            irq <= (status_frame_done & irq_enable[0]) | (status_overrun & irq_enable[1]);
        end
    end

endmodule
