// Drain buffer selection at the bank ports

module drain_harness #(
    parameter bit ANY_CYCLE = 1'b0,
    parameter bit PIX_ON_DATAPATH = 1'b0
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             test_mode,
    input  logic             scan_en,

    // register file and FIFO
    input  logic             soft_reset,
    input  logic             capture_enable,
    input  logic             overrun,
    input  logic             load_request,
    input  logic             coordinate_valid,
    input  logic [23:0]      frame_length,

    // reset and frame sequencing
    output logic             core_rst_n,
    output logic             datapath_rst_n,
    output logic             fifo_reset,
    output logic             startup_busy,
    output logic             slot_phase,
    output logic             adc_clk,
    output logic             filling_buffer,
    output logic             swap,
    output logic             frame_done,
    output logic [23:0]      frame_samples,
    output logic [15:0]      frame_count,
    output logic             clear_write,
    output logic [10:0]      clear_address,

    // drain port as the four banks see it
    output logic [10:0]      drain_address,
    output logic [3:0]       drain_read_a,
    output logic [3:0]       drain_read_b,
    output logic [3:0]       drain_clear_a,
    output logic [3:0]       drain_clear_b,
    output logic             capture_b_taken,
    output logic             pix_clk
);

    logic        load;
    logic        clear_request;
    logic        clear_busy;
    logic        readout_start;
    logic        readout_buffer;
    logic        drain_buffer;
    logic [3:0]  drain_read;
    logic [3:0]  drain_clear;

    logic             readout_done;
    logic             pixel_strobe;
    logic [9:0]       pixel_value;
    logic             pixel_valid;
    logic             pixel_first;
    logic             pixel_last;
    logic [9:0]       pix_data;
    logic             pix_fv;
    logic             pix_lv;

    // The FIFO loads only in a sample slot (load = slot & entry visible & not
    // too full, slot = ~slot_phase), so any load in a slot covers it.
    // ANY_CYCLE also lets it load between slots, which the RTL never does.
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

    // Pixel data paths are left open: they do not depend on drain_buffer
    // PIX_ON_DATAPATH resets the pix_clk divider with the datapath, a bad
    // input of the phase proof that lets a soft reset move pix_clk.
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

    // Read and clear enables of the two macros of each bank
    assign drain_read_a = drain_read & ~{4{drain_buffer}};
    assign drain_read_b = drain_read & {4{drain_buffer}};
    assign drain_clear_a = drain_clear & ~{4{drain_buffer}};
    assign drain_clear_b = drain_clear & {4{drain_buffer}};

    // Macro whose capture register readout takes; it loads its words in the
    // cycles of drain_clear (arrival and clear share one delay stage)
    assign capture_b_taken = (|drain_clear) & drain_buffer;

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
