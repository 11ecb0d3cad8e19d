// Frame readout and pixel port

module readout (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             datapath_rst_n,
    input  logic             scan_en,

    // Frame control
    input  logic             start,
    input  logic             start_buffer,
    output logic             done,

    // Drain port of the four banks
    // Read and clear are one-cycle pulses on the shared word address. Readout
    // samples drain_data at the third edge after the one that raises drain_read
    // (macro read, drain-capture register, readout register).
    output logic             drain_buffer,
    output logic [10:0]      drain_address,
    output logic [3:0]       drain_read,
    output logic [3:0]       drain_clear,
    input  logic [3:0][63:0] drain_data,

    // Pixel stream to sharpness
    output logic             pixel_strobe,
    output logic [9:0]       pixel_value,
    output logic             pixel_valid,
    output logic             pixel_first,
    output logic             pixel_last,

    // Pixel port
    output logic             pix_clk,
    output logic [9:0]       pix_data,
    output logic             pix_fv,
    output logic             pix_lv
);

    // Edges from a drain read pulse to its word in the bank's drain-capture register
    localparam int DRAIN_LATENCY = 2;
    localparam int ARRIVAL = DRAIN_LATENCY + 1;

    // Slots from a word request to the divider input, so that both words of a
    // group arrive before their first half is used and stay until the last one
    localparam int FETCH_SLOTS = ARRIVAL / 2 + 1;

    localparam int LINES = 128;
    localparam int PIXELS = 128;
    localparam int SLOTS = 132;

    typedef struct packed {
        logic frame_valid;
        logic line_valid;
        logic first;
        logic last;
    } token_t;

    logic                  step;
    logic                  pending;
    logic                  running;
    logic [6:0]            line;
    logic [7:0]            column;
    logic                  column_active;
    logic                  group_start;
    token_t                slot_token;
    token_t                fetch_token [FETCH_SLOTS];
    logic [1:0]            fetch_half [FETCH_SLOTS];
    logic [ARRIVAL-2:0][3:0] read_delay;
    logic [3:0]            arrival;
    logic                  word_load;
    logic                  word_gated_clk;
    logic [63:0]           word_even;
    logic [63:0]           word_odd;
    logic [31:0]           half;
    token_t                divided_token;
    logic [9:0]            divided_pixel;
    logic                  divided_valid;

    // Divide clk for the pixel clock
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pix_clk <= 1'b0;
        end else begin
            pix_clk <= ~pix_clk;
        end
    end

    // Slot logic moves on the edge at which pix_clk falls
    assign step = pix_clk;

    // Take a start, and ignore one that comes while a frame is drained
    always_ff @(posedge clk or negedge datapath_rst_n) begin
        if (!datapath_rst_n) begin
            pending <= 1'b0;
            drain_buffer <= 1'b0;
        end else if (start && !pending && !running) begin
            pending <= 1'b1;
            drain_buffer <= start_buffer;
        end else if (step) begin
            pending <= 1'b0;
        end
    end

    // Count slots in raster order
    always_ff @(posedge clk or negedge datapath_rst_n) begin
        if (!datapath_rst_n) begin
            running <= 1'b0;
            line <= '0;
            column <= '0;
        end else if (step) begin
            if (pending) begin
                running <= 1'b1;
                line <= '0;
                column <= '0;
            end else if (running) begin
                if (line == 7'(LINES - 1) && column == 8'(PIXELS - 1)) begin
                    running <= 1'b0;
                end
                if (column == 8'(SLOTS - 1)) begin
                    column <= '0;
                    line <= line + 7'd1;
                end else begin
                    column <= column + 8'd1;
                end
            end
        end
    end

    assign column_active = column < 8'(PIXELS);
    assign group_start = running && column_active && column[1:0] == 2'd0;

    always_comb begin
        slot_token.frame_valid = running;
        slot_token.line_valid = running && column_active;
        slot_token.first = running && line == 7'd0 && column == 8'd0;
        slot_token.last = running && line == 7'(LINES - 1) && column == 8'(PIXELS - 1);
    end

    // Request both words of a four-pixel group
    always_ff @(posedge clk or negedge datapath_rst_n) begin
        if (!datapath_rst_n) begin
            drain_read <= '0;
            drain_address <= '0;
        end else begin
            drain_read <= '0;
            if (step && group_start) begin
                drain_read <= line[0] ? 4'b1100 : 4'b0011;
                drain_address <= {line[6:1], column[6:2]};
            end
        end
    end

    // Clear the words two cycles after reading them
    always_ff @(posedge clk or negedge datapath_rst_n) begin
        if (!datapath_rst_n) begin
            read_delay <= '0;
        end else begin
            read_delay[0] <= drain_read;
            for (int i = 1; i < ARRIVAL - 1; i++) begin
                read_delay[i] <= read_delay[i - 1];
            end
        end
    end

    assign drain_clear = read_delay[1];
    assign arrival = read_delay[ARRIVAL - 2];
    assign word_load = |arrival;

    // Capture the readout buses of the line's two banks
    clock_gate u_word_gate (
        .clk       (clk),
        .enable    (word_load),
        .scan_en   (scan_en),
        .gated_clk (word_gated_clk)
    );

    always_ff @(posedge word_gated_clk) begin
        word_even <= arrival[2] ? drain_data[2] : drain_data[0];
        word_odd <= arrival[3] ? drain_data[3] : drain_data[1];
    end

    // Delay the slot tokens until both words are in
    always_ff @(posedge clk or negedge datapath_rst_n) begin
        if (!datapath_rst_n) begin
            for (int i = 0; i < FETCH_SLOTS; i++) begin
                fetch_token[i] <= '0;
                fetch_half[i] <= '0;
            end
        end else if (step) begin
            fetch_token[0] <= slot_token;
            fetch_half[0] <= column[1:0];
            for (int i = 1; i < FETCH_SLOTS; i++) begin
                fetch_token[i] <= fetch_token[i - 1];
                fetch_half[i] <= fetch_half[i - 1];
            end
        end
    end

    // Select the pixel in raster order
    always_comb begin
        case (fetch_half[FETCH_SLOTS - 1])
            2'd0: half = word_even[31:0];
            2'd1: half = word_odd[31:0];
            2'd2: half = word_even[63:32];
            default: half = word_odd[63:32];
        endcase
    end

    pixel_divider #(
        .TAG_WIDTH ($bits(token_t))
    ) u_divider (
        .clk         (clk),
        .rst_n       (datapath_rst_n),
        .scan_en     (scan_en),
        .advance     (step),
        .sum         (half[31:10]),
        .weight      (half[9:0]),
        .tag_in      (fetch_token[FETCH_SLOTS - 1]),
        .pixel       (divided_pixel),
        .pixel_valid (divided_valid),
        .tag_out     (divided_token)
    );

    // Load the pixel port as pix_clk falls
    always_ff @(posedge clk or negedge datapath_rst_n) begin
        if (!datapath_rst_n) begin
            pix_data <= '0;
            pix_fv <= 1'b0;
            pix_lv <= 1'b0;
        end else if (step) begin
            pix_data <= divided_token.line_valid ? divided_pixel : 10'd0;
            pix_fv <= divided_token.frame_valid;
            pix_lv <= divided_token.line_valid;
        end
    end

    // Hand the same pixel to sharpness
    assign pixel_strobe = step & divided_token.line_valid;
    assign pixel_value = divided_pixel;
    assign pixel_valid = divided_valid;
    assign pixel_first = divided_token.first;
    assign pixel_last = divided_token.last;

    // Report the end of the frame
    always_ff @(posedge clk or negedge datapath_rst_n) begin
        if (!datapath_rst_n) begin
            done <= 1'b0;
        end else begin
            done <= step & divided_token.last;
        end
    end

endmodule
