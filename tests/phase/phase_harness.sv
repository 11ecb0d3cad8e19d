// Pixel clock phase at frame done

module phase_harness #(
    parameter bit ANY_CYCLE = 1'b0,
    parameter bit PIX_ON_DATAPATH = 1'b0,
    parameter bit DONE_PROPERTY = 1'b0
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic        soft_reset,
    input  logic        capture_enable,
    input  logic        overrun,
    input  logic        load_request,
    input  logic        coordinate_valid,
    input  logic [23:0] frame_length,

    // 1 in a state that breaks the chosen property
    output logic        bad
);

    logic        core_rst_n;
    logic        datapath_rst_n;
    logic        fifo_reset;
    logic        startup_busy;
    logic        slot_phase;
    logic        adc_clk;
    logic        load;
    logic        clear_request;
    logic        clear_busy;
    logic        clear_write;
    logic [10:0] clear_address;
    logic        filling_buffer;
    logic        swap;
    logic        frame_done;
    logic [23:0] frame_samples;
    logic [15:0] frame_count;
    logic        readout_start;
    logic        readout_buffer;
    logic        readout_done;
    logic        drain_buffer;
    logic [10:0] drain_address;
    logic [3:0]  drain_read;
    logic [3:0]  drain_clear;
    logic        pixel_strobe;
    logic [9:0]  pixel_value;
    logic        pixel_valid;
    logic        pixel_first;
    logic        pixel_last;
    logic        pix_clk;
    logic [9:0]  pix_data;
    logic        pix_fv;
    logic        pix_lv;

    // Stand in for the FIFO's read side, which loads only in a sample slot
    // (slot = ~slot_phase in adc_capture). ANY_CYCLE lets it load between
    // slots, a bad input that the proof must reject.
    assign load = (ANY_CYCLE | ~slot_phase) & load_request;

    reset_control u_reset (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .soft_reset(soft_reset),
        .capture_enable(capture_enable),
        .overrun(overrun),
        .clear_request(clear_request),
        .clear_busy(clear_busy),
        .core_rst_n(core_rst_n),
        .datapath_rst_n(datapath_rst_n),
        .fifo_reset(fifo_reset),
        .startup_busy(startup_busy),
        .slot_phase(slot_phase),
        .adc_clk(adc_clk)
    );

    frame_control u_frame (
        .clk(clk),
        .rst_n(datapath_rst_n),
        .load(load),
        .coordinate_valid(coordinate_valid),
        .frame_length(frame_length),
        .clear_request(clear_request),
        .clear_busy(clear_busy),
        .clear_write(clear_write),
        .clear_address(clear_address),
        .filling_buffer(filling_buffer),
        .swap(swap),
        .frame_done(frame_done),
        .frame_samples(frame_samples),
        .frame_count(frame_count),
        .readout_start(readout_start),
        .readout_buffer(readout_buffer)
    );

    // PIX_ON_DATAPATH resets the pixel clock divider with the datapath, a bad
    // input that lets a soft reset move pix_clk against the slots
    readout u_readout (
        .clk(clk),
        .rst_n(PIX_ON_DATAPATH ? datapath_rst_n : core_rst_n),
        .datapath_rst_n(datapath_rst_n),
        .scan_en(scan_en),
        .start(readout_start),
        .start_buffer(readout_buffer),
        .done(readout_done),
        .drain_buffer(drain_buffer),
        .drain_address(drain_address),
        .drain_read(drain_read),
        .drain_clear(drain_clear),
        .drain_data('0),
        .pixel_strobe(pixel_strobe),
        .pixel_value(pixel_value),
        .pixel_valid(pixel_valid),
        .pixel_first(pixel_first),
        .pixel_last(pixel_last),
        .pix_clk(pix_clk),
        .pix_data(pix_data),
        .pix_fv(pix_fv),
        .pix_lv(pix_lv)
    );

    // STATUS.frame_done is set at the edge after frame_done, so pix_clk
    // rises at that edge when it is low while frame_done is high
    assign bad = DONE_PROPERTY ? frame_done & pix_clk : pix_clk != slot_phase;

endmodule

// Kit clock gate, outside every compared cone
(* blackbox *)
module sg13g2_slgcp_1 (
    output wire GCLK,
    input  wire GATE,
    input  wire CLK,
    input  wire SCE
);
endmodule
