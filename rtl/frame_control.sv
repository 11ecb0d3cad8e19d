// Frame sequencing and start-up clear

module frame_control (
    input  logic        clk,
    input  logic        rst_n,

    // sample events
    input  logic        load,
    input  logic        coordinate_valid,   // the sample loading at this event deposits
    input  logic [23:0] frame_length,

    // start-up clear
    input  logic        clear_request,
    output logic        clear_busy,
    output logic        clear_write,
    output logic [10:0] clear_address,

    // frames
    output logic        filling_buffer,
    output logic        swap,               // high in the cycle that ends on a swap edge
    output logic        frame_done,         // high in the cycle that ends 8 edges after a frame's last event
    output logic [23:0] frame_samples,
    output logic [15:0] frame_count,
    output logic        readout_start,
    output logic        readout_buffer
);

    localparam logic [23:0] MINIMUM_LENGTH = 24'd17408;

    logic        sample_event;
    logic        started;
    logic [23:0] count;
    logic [23:0] count_next;
    logic [23:0] length;
    logic [23:0] length_requested;
    logic        last_event;
    logic        done_active;
    logic [2:0]  done_timer;
    logic        done_buffer;
    logic [23:0] done_length;

    assign sample_event = load & coordinate_valid;
    assign length_requested = (frame_length < MINIMUM_LENGTH) ? MINIMUM_LENGTH : frame_length;

    // Swap when a sample arrives with the frame already full
    assign swap = sample_event & started & (count >= length);

    // Find the frame's last sample as it loads
    assign count_next = (swap | ~started) ? 24'd1 : count + 24'd1;
    assign last_event = sample_event & (count_next >= (started & ~swap ? length : length_requested));

    // Count samples and latch the length at the first sample of each frame
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            started <= 1'b0;
            count <= '0;
            length <= MINIMUM_LENGTH;
            filling_buffer <= 1'b0;
        end else if (sample_event) begin
            started <= 1'b1;
            count <= count_next;
            if (swap | ~started) begin
                length <= length_requested;
            end
            if (swap) begin
                filling_buffer <= ~filling_buffer;
            end
        end
    end

    // Raise frame done 8 edges after the last sample's event edge
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done_active <= 1'b0;
            done_timer <= '0;
            done_buffer <= 1'b0;
            done_length <= '0;
        end else if (last_event) begin
            done_active <= 1'b1;
            done_timer <= 3'd7;
            done_buffer <= swap ? ~filling_buffer : filling_buffer;
            done_length <= count_next;
        end else if (done_active) begin
            if (done_timer == 3'd0) begin
                done_active <= 1'b0;
            end else begin
                done_timer <= done_timer - 3'd1;
            end
        end
    end

    assign frame_done = done_active & (done_timer == 3'd0);
    assign readout_start = frame_done;
    assign readout_buffer = done_buffer;

    // Record the finished frame
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_samples <= '0;
            frame_count <= '0;
        end else if (frame_done) begin
            frame_samples <= done_length;
            frame_count <= frame_count + 16'd1;
        end
    end

    // Clear every word of all eight macros after reset
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_busy <= 1'b0;
            clear_address <= '0;
        end else if (clear_busy) begin
            clear_address <= clear_address + 11'd1;
            if (clear_address == 11'd2047) begin
                clear_busy <= 1'b0;
            end
        end else if (clear_request) begin
            clear_busy <= 1'b1;
            clear_address <= '0;
        end
    end

    assign clear_write = clear_busy;

endmodule
