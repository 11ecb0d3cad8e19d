// Datapath reset control

module reset_control (
    input  logic clk,
    input  logic rst_n,            // raw pad reset
    input  logic test_mode,

    // reset sources
    input  logic soft_reset,       // one-cycle pulse from the register file
    input  logic capture_enable,
    input  logic overrun,          // one-cycle pulse from the capture FIFO

    // start-up clear handshake with frame control
    output logic clear_request,
    input  logic clear_busy,

    // resets
    output logic core_rst_n,       // rst_n synchronized, for the register file and clock dividers
    output logic datapath_rst_n,
    output logic fifo_reset,
    output logic startup_busy,     // reset or start-up clear not yet finished

    // sample slot and ADC sample clock
    output logic slot_phase,
    output logic adc_clk
);

    logic       datapath_run;
    logic [3:0] soft_count;
    logic       fifo_sources;
    logic       fifo_run;
    logic [1:0] fifo_hold;

    // Synchronize rst_n
    reset_sync u_reset_sync (
        .clk(clk),
        .test_mode(test_mode),
        .async_rst_n(rst_n),
        .sync_rst_n(core_rst_n)
    );

    // Hold the datapath in reset for 16 cycles after a soft reset
    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            datapath_run <= 1'b0;
            soft_count <= '0;
        end else if (soft_reset) begin
            datapath_run <= 1'b0;
            soft_count <= 4'd15;
        end else if (soft_count != 4'd0) begin
            soft_count <= soft_count - 4'd1;
        end else begin
            datapath_run <= 1'b1;
        end
    end

    // Let rst_n alone reset the datapath and FIFO in test_mode, so that no
    // scanned flop resets another during shift or capture
    assign datapath_rst_n = test_mode ? core_rst_n : datapath_run;

    // Request the start-up clear as the datapath leaves reset
    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            clear_request <= 1'b0;
        end else if (!datapath_run && soft_count == 4'd0) begin
            clear_request <= 1'b1;
        end else if (clear_busy) begin
            clear_request <= 1'b0;
        end
    end

    assign startup_busy = ~datapath_run | clear_request | clear_busy;

    // Hold the FIFO in reset for at least 4 cycles per request
    assign fifo_sources = startup_busy | soft_reset | ~capture_enable | overrun;

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            fifo_run <= 1'b0;
            fifo_hold <= '0;
        end else if (fifo_run) begin
            if (fifo_sources) begin
                fifo_run <= 1'b0;
                fifo_hold <= 2'd3;
            end
        end else if (fifo_hold != 2'd0) begin
            fifo_hold <= fifo_hold - 2'd1;
        end else if (!fifo_sources) begin
            fifo_run <= 1'b1;
        end
    end

    assign fifo_reset = test_mode ? ~core_rst_n : ~fifo_run;

    // Divide clk for the sample slot and adc_clk
    // Both run on through a soft reset, so the ADC keeps its sample clock.
    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            slot_phase <= 1'b0;
            adc_clk <= 1'b0;
        end else begin
            slot_phase <= ~slot_phase;
            adc_clk <= ~adc_clk;
        end
    end

endmodule
