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

    logic slot_phase;
    logic frame_done;
    logic pix_clk;

    // The drain harness loads only in sample slots unless ANY_CYCLE is set
    drain_harness #(
        .ANY_CYCLE(ANY_CYCLE),
        .PIX_ON_DATAPATH(PIX_ON_DATAPATH)
    ) u_harness (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .soft_reset(soft_reset),
        .capture_enable(capture_enable),
        .overrun(overrun),
        .load_request(load_request),
        .coordinate_valid(coordinate_valid),
        .frame_length(frame_length),
        .slot_phase(slot_phase),
        .frame_done(frame_done),
        .pix_clk(pix_clk)
    );

    // STATUS.frame_done is set at the edge after frame_done, so pix_clk
    // rises at that edge when it is low while frame_done is high
    assign bad = DONE_PROPERTY ? frame_done & pix_clk : pix_clk != slot_phase;

endmodule
