// Reconstruction core

module lsr_core #(
    parameter int SINE_ENTRIES = 96
) (
    input  logic        clk,
    input  logic        rst_n,

    // ADC
    input  logic [11:0] adc_pd,
    input  logic [11:0] adc_px,
    input  logic [11:0] adc_py,
    input  logic        adc_dco,
    output logic        adc_clk,

    // pixel bus
    output logic [9:0]  pix_data,
    output logic        pix_fv,
    output logic        pix_lv,
    output logic        pix_clk,

    // host
    input  logic        spi_sck,
    input  logic        spi_cs_n,
    input  logic        spi_mosi,
    output logic        spi_miso,
    output logic        irq,

    // test
    input  logic        scan_en,
    input  logic        test_mode
);

    // clocks and resets
    logic        dco_clk;
    logic        sck_clk;
    logic        core_rst_n;
    logic        datapath_rst_n;
    logic        fifo_reset;
    logic        startup_busy;
    logic        clear_request;
    logic        clear_busy;
    logic        slot_phase;

    // SPI handshake
    logic        spi_request;
    logic        spi_request_write;
    logic [6:0]  spi_request_address;
    logic [31:0] spi_request_data;
    logic        spi_late;
    logic        spi_acknowledge;
    logic [31:0] spi_read_data;

    // registers
    logic        capture_enable;
    logic        soft_reset;
    logic        dither_enable;
    logic [23:0] frame_length;
    logic [31:0] x_increment;
    logic [31:0] y_increment;
    logic [3:0]  x_lp_shift;
    logic [7:0]  x_kp;
    logic [7:0]  x_ki;
    logic [3:0]  y_lp_shift;
    logic [7:0]  y_kp;
    logic [7:0]  y_ki;
    logic [15:0] x_offset;
    logic [15:0] y_offset;
    logic [15:0] dither_amplitude;
    logic [15:0] dither_step;
    logic        x_offset_update;
    logic [15:0] x_offset_next;
    logic        y_offset_update;
    logic [15:0] y_offset_next;
    logic [35:0] energy;
    logic [15:0] applied_x_offset;
    logic [15:0] applied_y_offset;

    // sample pipeline
    logic        load;
    logic [35:0] sample;
    logic        overrun;
    logic [31:0] x_phase;
    logic [31:0] y_phase;
    logic [15:0] x_reference;
    logic [15:0] y_reference;
    logic [9:0]  x_coordinate;
    logic [9:0]  y_coordinate;
    logic        coordinate_valid;
    logic        sample_valid;
    logic [39:0] deposit0;
    logic [39:0] deposit1;
    logic [39:0] deposit2;
    logic [39:0] deposit3;

    // bank reads from A4
    logic        read_valid;
    logic [10:0] read_word0;
    logic [10:0] read_word1;
    logic [10:0] read_word2;
    logic [10:0] read_word3;

    // start-up clear
    logic        clear_write;
    logic [10:0] clear_address;

    // frame control
    logic        filling_buffer;
    logic        swap;
    logic        frame_done;
    logic [23:0] frame_samples;
    logic [15:0] frame_count;
    logic        readout_start;
    logic        readout_buffer;
    logic        readout_done;

    // readout
    logic             drain_buffer;
    logic [10:0]      drain_address;
    logic [3:0]       drain_read;
    logic [3:0]       drain_clear;
    logic [3:0][63:0] drain_data;
    logic             pixel_strobe;
    logic [9:0]       pixel_value;
    logic             pixel_valid;
    logic             pixel_first;
    logic             pixel_last;

    // Select test clocks
    clock_mux u_dco_mux (
        .functional_clk(adc_dco),
        .test_clk(clk),
        .test_mode(test_mode),
        .clk_out(dco_clk)
    );

    clock_mux u_sck_mux (
        .functional_clk(spi_sck),
        .test_clk(clk),
        .test_mode(test_mode),
        .clk_out(sck_clk)
    );

    // Sequence resets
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

    // Host interface
    spi_target u_spi (
        .spi_sck(sck_clk),
        .spi_cs_n(spi_cs_n),
        .spi_mosi(spi_mosi),
        .spi_miso(spi_miso),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .request(spi_request),
        .request_write(spi_request_write),
        .request_address(spi_request_address),
        .request_data(spi_request_data),
        .late(spi_late),
        .acknowledge(spi_acknowledge),
        .read_data(spi_read_data)
    );

    register_file u_regs (
        .clk(clk),
        .rst_n(core_rst_n),
        .request(spi_request),
        .request_write(spi_request_write),
        .request_address(spi_request_address),
        .request_data(spi_request_data),
        .late(spi_late),
        .acknowledge(spi_acknowledge),
        .read_data(spi_read_data),
        .frame_done(frame_done),
        .overrun(overrun),
        .clear_busy(startup_busy),
        .filling_buffer(filling_buffer),
        .frame_samples(frame_samples),
        .frame_count(frame_count),
        .energy(energy),
        .x_offset_update(x_offset_update),
        .x_offset_next(x_offset_next),
        .y_offset_update(y_offset_update),
        .y_offset_next(y_offset_next),
        .capture_enable(capture_enable),
        .soft_reset(soft_reset),
        .dither_enable(dither_enable),
        .frame_length(frame_length),
        .x_increment(x_increment),
        .y_increment(y_increment),
        .x_lp_shift(x_lp_shift),
        .x_kp(x_kp),
        .x_ki(x_ki),
        .y_lp_shift(y_lp_shift),
        .y_kp(y_kp),
        .y_ki(y_ki),
        .x_offset(x_offset),
        .y_offset(y_offset),
        .dither_amplitude(dither_amplitude),
        .dither_step(dither_step),
        .irq(irq)
    );

    // Capture samples
    adc_capture u_capture (
        .adc_dco(dco_clk),
        .adc_pd(adc_pd),
        .adc_px(adc_px),
        .adc_py(adc_py),
        .clk(clk),
        .rst_n(datapath_rst_n),
        .fifo_reset(fifo_reset),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .slot_phase(slot_phase),
        .load(load),
        .sample(sample),
        .overrun(overrun)
    );

    // Track both mirror axes
    axis_tracker u_tracker_x (
        .clk(clk),
        .rst_n(datapath_rst_n),
        .scan_en(scan_en),
        .load(load),
        .position(sample[23:12]),
        .reference(x_reference),
        .increment(x_increment),
        .lp_shift(x_lp_shift),
        .kp(x_kp),
        .ki(x_ki),
        .phase(x_phase)
    );

    axis_tracker u_tracker_y (
        .clk(clk),
        .rst_n(datapath_rst_n),
        .scan_en(scan_en),
        .load(load),
        .position(sample[11:0]),
        .reference(y_reference),
        .increment(y_increment),
        .lp_shift(y_lp_shift),
        .kp(y_kp),
        .ki(y_ki),
        .phase(y_phase)
    );

    // Map phase to pixel coordinates
    address_generator #(
        .SINE_ENTRIES(SINE_ENTRIES)
    ) u_address (
        .clk(clk),
        .rst_n(datapath_rst_n),
        .scan_en(scan_en),
        .load(load),
        .x_phase(x_phase),
        .y_phase(y_phase),
        .x_offset(applied_x_offset),
        .y_offset(applied_y_offset),
        .x_reference(x_reference),
        .y_reference(y_reference),
        .x_coordinate(x_coordinate),
        .y_coordinate(y_coordinate),
        .coordinate_valid(coordinate_valid)
    );

    // Split each sample into four deposits
    scatter u_scatter (
        .clk(clk),
        .rst_n(datapath_rst_n),
        .scan_en(scan_en),
        .load(load),
        .x_coordinate(x_coordinate),
        .y_coordinate(y_coordinate),
        .coordinate_valid(coordinate_valid),
        .pd(sample[35:24]),
        .buffer(filling_buffer),
        .sample_valid(sample_valid),
        .read_valid(read_valid),
        .read_word0(read_word0),
        .read_word1(read_word1),
        .read_word2(read_word2),
        .read_word3(read_word3),
        .deposit0(deposit0),
        .deposit1(deposit1),
        .deposit2(deposit2),
        .deposit3(deposit3)
    );

    // Count frames, swap buffers and clear them after reset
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

    // Accumulate deposits in the four banks
    bank_accumulator u_bank0 (
        .clk(clk),
        .rst_n(datapath_rst_n),
        .scan_en(scan_en),
        .read_valid(read_valid),
        .read_buffer(filling_buffer),
        .read_word(read_word0),
        .deposit(deposit0),
        .clear_write(clear_write),
        .clear_address(clear_address),
        .drain_buffer(drain_buffer),
        .drain_address(drain_address),
        .drain_read(drain_read[0]),
        .drain_clear(drain_clear[0]),
        .drain_data(drain_data[0])
    );

    bank_accumulator u_bank1 (
        .clk(clk),
        .rst_n(datapath_rst_n),
        .scan_en(scan_en),
        .read_valid(read_valid),
        .read_buffer(filling_buffer),
        .read_word(read_word1),
        .deposit(deposit1),
        .clear_write(clear_write),
        .clear_address(clear_address),
        .drain_buffer(drain_buffer),
        .drain_address(drain_address),
        .drain_read(drain_read[1]),
        .drain_clear(drain_clear[1]),
        .drain_data(drain_data[1])
    );

    bank_accumulator u_bank2 (
        .clk(clk),
        .rst_n(datapath_rst_n),
        .scan_en(scan_en),
        .read_valid(read_valid),
        .read_buffer(filling_buffer),
        .read_word(read_word2),
        .deposit(deposit2),
        .clear_write(clear_write),
        .clear_address(clear_address),
        .drain_buffer(drain_buffer),
        .drain_address(drain_address),
        .drain_read(drain_read[2]),
        .drain_clear(drain_clear[2]),
        .drain_data(drain_data[2])
    );

    bank_accumulator u_bank3 (
        .clk(clk),
        .rst_n(datapath_rst_n),
        .scan_en(scan_en),
        .read_valid(read_valid),
        .read_buffer(filling_buffer),
        .read_word(read_word3),
        .deposit(deposit3),
        .clear_write(clear_write),
        .clear_address(clear_address),
        .drain_buffer(drain_buffer),
        .drain_address(drain_address),
        .drain_read(drain_read[3]),
        .drain_clear(drain_clear[3]),
        .drain_data(drain_data[3])
    );

    // Drain the finished buffer to the pixel port
    readout u_readout (
        .clk(clk),
        .rst_n(core_rst_n),
        .datapath_rst_n(datapath_rst_n),
        .scan_en(scan_en),
        .start(readout_start),
        .start_buffer(readout_buffer),
        .done(readout_done),
        .drain_buffer(drain_buffer),
        .drain_address(drain_address),
        .drain_read(drain_read),
        .drain_clear(drain_clear),
        .drain_data(drain_data),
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

    // Measure sharpness and dither the offsets
    sharpness u_sharpness (
        .clk(clk),
        .rst_n(datapath_rst_n),
        .scan_en(scan_en),
        .pixel_strobe(pixel_strobe),
        .pixel_value(pixel_value),
        .pixel_valid(pixel_valid),
        .pixel_first(pixel_first),
        .pixel_last(pixel_last),
        .swap(swap),
        .dither_enable(dither_enable),
        .x_offset(x_offset),
        .y_offset(y_offset),
        .dither_amplitude(dither_amplitude),
        .dither_step(dither_step),
        .x_offset_update(x_offset_update),
        .x_offset_next(x_offset_next),
        .y_offset_update(y_offset_update),
        .y_offset_next(y_offset_next),
        .energy(energy),
        .ox(applied_x_offset),
        .oy(applied_y_offset)
    );

endmodule
