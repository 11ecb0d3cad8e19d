// ADC capture FIFO

module adc_capture (
    // ADC side
    input  logic        adc_dco,      // after the test clock mux
    input  logic [11:0] adc_pd,
    input  logic [11:0] adc_px,
    input  logic [11:0] adc_py,

    // core side
    input  logic        clk,
    input  logic        rst_n,        // datapath reset, clears the sample register
    input  logic        fifo_reset,   // clk register, clears both pointer sides
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic        slot_phase,   // 0 marks a sample slot
    output logic        load,         // event strobe, R0 loads at the next edge
    output logic [35:0] sample,       // R0 as {pd, px, py}
    output logic        overrun       // one-cycle pulse, registered
);

    logic fifo_reset_n;
    logic write_rst_n;

    logic [2:0]  write_pointer;
    logic [2:0]  write_pointer_next;
    logic [2:0]  write_gray;
    logic [35:0] entry [4];

    logic [2:0] write_gray_synced;
    logic [2:0] write_count;
    logic [2:0] read_pointer;
    logic [2:0] visible;
    logic       slot;
    logic       too_full;
    logic       sample_clk;

    assign fifo_reset_n = ~fifo_reset;

    // Release the write side two adc_dco edges after the read side
    reset_sync u_write_reset (
        .clk         (adc_dco),
        .test_mode   (test_mode),
        .async_rst_n (fifo_reset_n),
        .sync_rst_n  (write_rst_n)
    );

    // Advance the write pointer at every adc_dco edge
    assign write_pointer_next = write_pointer + 3'd1;

    always_ff @(posedge adc_dco or negedge write_rst_n) begin
        if (!write_rst_n) begin
            write_pointer <= '0;
            write_gray <= '0;
        end else begin
            write_pointer <= write_pointer_next;
            write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
        end
    end

    // Write the pad inputs into the addressed entry. While the write side is in reset the
    // pointer stays at 0, so entry 0 takes words that never become visible. Gating the write
    // with the reset instead would use an asynchronous reset net as data.
    always_ff @(posedge adc_dco) begin
        for (int k = 0; k < 4; k++) begin
            if (write_pointer[1:0] == 2'(k)) begin
                entry[k] <= {adc_pd, adc_px, adc_py};
            end
        end
    end

    // Bring the Gray write pointer into clk
    sync_2ff #(.WIDTH(3)) u_write_pointer_sync (
        .clk   (clk),
        .rst_n (fifo_reset_n),
        .d     (write_gray),
        .q     (write_gray_synced)
    );

    // Count the visible entries
    assign write_count[2] = write_gray_synced[2];
    assign write_count[1] = write_gray_synced[2] ^ write_gray_synced[1];
    assign write_count[0] = write_gray_synced[2] ^ write_gray_synced[1] ^ write_gray_synced[0];
    assign visible = write_count - read_pointer;

    // Load one entry per sample slot. Three or more visible entries mean that the ADC
    // runs ahead of the slots, so the slot loads nothing and capture restarts.
    assign slot = ~slot_phase;
    assign too_full = visible >= 3'd3;
    assign load = slot & (visible != 3'd0) & ~too_full;

    always_ff @(posedge clk or negedge fifo_reset_n) begin
        if (!fifo_reset_n) begin
            read_pointer <= '0;
            overrun <= 1'b0;
        end else begin
            read_pointer <= read_pointer + 3'(load);
            overrun <= slot & too_full;
        end
    end

    // Hold the sample in R0, which only the datapath reset clears
    clock_gate u_sample_gate (
        .clk       (clk),
        .enable    (load),
        .scan_en   (scan_en),
        .gated_clk (sample_clk)
    );

    always_ff @(posedge sample_clk or negedge rst_n) begin
        if (!rst_n) begin
            sample <= '0;
        end else begin
            sample <= entry[read_pointer[1:0]];
        end
    end

endmodule
