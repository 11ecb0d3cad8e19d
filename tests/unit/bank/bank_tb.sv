// Bank accumulator and frame control unit test

module bank_tb;

    localparam real PERIOD = 11.765;
    localparam int MINIMUM_LENGTH = 17408;
    localparam int DRAIN_PERIOD = 16;
    localparam logic [10:0] SWAP_WORD = 11'd5;
    localparam logic SWAP_HALF = 1'b1;
    localparam logic [10:0] RESET_WORD = 11'd9;
    localparam logic RESET_HALF = 1'b0;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;

    logic        load = 1'b0;
    logic        coordinate_valid = 1'b0;
    logic [23:0] frame_length = 24'd100;
    logic        clear_request = 1'b0;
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

    logic        read_valid = 1'b0;
    logic [10:0] read_word = '0;
    logic [39:0] deposit = '0;
    logic        drain_buffer = 1'b0;
    logic [10:0] drain_address = '0;
    logic        drain_read = 1'b0;
    logic        drain_clear = 1'b0;
    logic [63:0] drain_data;

    always #(PERIOD / 2.0) clk = ~clk;

    frame_control u_frame (
        .clk            (clk),
        .rst_n          (rst_n),
        .load           (load),
        .coordinate_valid (coordinate_valid),
        .frame_length   (frame_length),
        .clear_request  (clear_request),
        .clear_busy     (clear_busy),
        .clear_write    (clear_write),
        .clear_address  (clear_address),
        .filling_buffer (filling_buffer),
        .swap           (swap),
        .frame_done     (frame_done),
        .frame_samples  (frame_samples),
        .frame_count    (frame_count),
        .readout_start  (readout_start),
        .readout_buffer (readout_buffer)
    );

    bank_accumulator u_bank (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (1'b0),
        .read_valid    (read_valid),
        .read_buffer   (filling_buffer),
        .read_word     (read_word),
        .deposit       (deposit),
        .clear_write   (clear_write),
        .clear_address (clear_address),
        .drain_buffer  (drain_buffer),
        .drain_address (drain_address),
        .drain_read    (drain_read),
        .drain_clear   (drain_clear),
        .drain_data    (drain_data)
    );

    // reference model, pixel index {word, half}
    logic [31:0] model [2][4096];

    int unsigned errors = 0;
    int unsigned edge_count = 0;
    int unsigned deposits = 0;
    int unsigned forwarded_pairs = 0;
    int unsigned swap_pairs = 0;
    int unsigned weight_drops = 0;
    int unsigned sum_drops = 0;
    int unsigned words_drained = 0;
    int unsigned frames_done = 0;
    int unsigned clear_cycles = 0;
    bit          done_check = 1'b0;

    // stimulus controls
    bit          running = 1'b0;
    int unsigned bubble_percent = 20;
    int unsigned hot_percent = 30;
    int unsigned gap_after_frame = 0;
    bit          reset_pixel_next = 1'b0;

    // bench copy of frame control
    int unsigned loads_since_reset = 0;
    int unsigned frame_index = 0;
    int unsigned frame_position = 0;
    int unsigned frame_limit = 0;
    bit          expected_buffer = 1'b0;
    int unsigned last_event_edge = 0;
    int unsigned last_frame_samples = 0;
    bit          last_buffer = 1'b0;
    bit          stop_after_pixel = 1'b0;
    int unsigned gap_left = 0;
    bit          phase = 1'b0;

    // deposit waiting for R1
    bit          pending = 1'b0;
    bit          pending_buffer;
    logic [10:0] pending_word;
    logic        pending_half;
    logic [18:0] pending_value;
    logic [6:0]  pending_weight;
    logic [10:0] previous_word = '0;
    logic        previous_half = 1'b0;
    bit          previous_buffer = 1'b0;
    bit          previous_valid = 1'b0;

    // readout copy
    bit          draining = 1'b0;
    bit          drain_source;
    int unsigned drain_word = 0;
    int unsigned drain_phase = 0;
    logic [63:0] drain_expect [8];
    int unsigned drain_expect_word [8];
    bit          drain_expect_valid [8];

    task automatic fail(input string message);
        errors++;
        $display("FAIL at edge %0d: %s", edge_count, message);
    endtask

    function automatic logic [31:0] saturating_add(input logic [31:0] old, input logic [18:0] value,
                                                   input logic [6:0] weight, output bit sum_over,
                                                   output bit weight_over);
        logic [22:0] sum;
        logic [10:0] total;
        sum = {1'b0, old[31:10]} + 23'(value);
        total = {1'b0, old[9:0]} + 11'(weight);
        sum_over = sum > 23'd4194303;
        weight_over = total > 11'd1023;
        if (sum_over || weight_over) begin
            return old;
        end
        return {sum[21:0], total[9:0]};
    endfunction

    function automatic int unsigned clamp_length(input logic [23:0] length);
        return (length < MINIMUM_LENGTH) ? MINIMUM_LENGTH : int'(length);
    endfunction

    // Choose the pixel and the value of one deposit
    task automatic choose_deposit(input bit boundary);
        if (reset_pixel_next) begin
            pending_word = RESET_WORD;
            pending_half = RESET_HALF;
        end else if (boundary) begin
            pending_word = SWAP_WORD;
            pending_half = SWAP_HALF;
        end else if ($urandom_range(99) < hot_percent) begin
            pending_word = 11'($urandom_range(1));
            pending_half = 1'($urandom_range(1));
        end else begin
            pending_word = 11'($urandom_range(2047));
            pending_half = 1'($urandom_range(1));
        end
        case ($urandom_range(3))
            0: begin
                pending_weight = 7'd64;
                pending_value = 19'd4095 * 19'd64;
            end
            1: begin
                pending_weight = 7'($urandom_range(2));
                pending_value = 19'($urandom_range(524287));
            end
            default: begin
                pending_weight = 7'($urandom_range(8)) * 7'($urandom_range(8));
                pending_value = 19'($urandom_range(4095)) * 19'(pending_weight);
            end
        endcase
    endtask

    // Drive samples, deposits and the drain as the scatter unit and readout do
    always @(posedge clk) begin
        bit event_edge;
        bit boundary;
        bit sum_over;
        bit weight_over;
        int unsigned slot;

        edge_count++;
        event_edge = load;

        // Drop the readout and deposits in flight while the datapath is in reset
        if (!rst_n) begin
            draining = 1'b0;
            pending = 1'b0;
            for (int s = 0; s < 8; s++) begin
                drain_expect_valid[s] = 1'b0;
            end
        end
        read_valid <= 1'b0;
        if (clear_write) begin
            clear_cycles++;
        end

        // R1: read from A4 issued at the event edge above; deposit bus with the
        // buffer bit taken from frame control one cycle after the event edge
        if (pending) begin
            if (filling_buffer !== pending_buffer) begin
                fail($sformatf("filling buffer %0b, expected %0b", filling_buffer, pending_buffer));
            end
            if (draining && pending_buffer == drain_source) begin
                fail("deposit into the buffer being drained");
            end
            if (previous_valid && previous_word == pending_word && previous_half == pending_half) begin
                if (previous_buffer == pending_buffer) begin
                    forwarded_pairs++;
                end else begin
                    swap_pairs++;
                end
            end
            deposit <= {1'b1, filling_buffer, pending_word, pending_half, pending_value, pending_weight};
            model[pending_buffer][{pending_word, pending_half}] =
                saturating_add(model[pending_buffer][{pending_word, pending_half}], pending_value,
                               pending_weight, sum_over, weight_over);
            if (sum_over) begin
                sum_drops++;
            end else if (weight_over) begin
                weight_drops++;
            end
            deposits++;
            previous_valid = 1'b1;
            previous_word = pending_word;
            previous_half = pending_half;
            previous_buffer = pending_buffer;
            pending = 1'b0;
        end else begin
            deposit <= '0;
        end

        // R0: a counted sample joins the current frame or starts the next
        if (event_edge && rst_n) begin
            if (coordinate_valid) begin
                if (frame_limit == 0 || frame_position >= frame_limit) begin
                    if (frame_limit != 0) begin
                        expected_buffer = ~expected_buffer;
                        frame_index++;
                        if (!swap) begin
                            fail("swap missing at the first sample of a frame");
                        end
                    end
                    frame_position = 0;
                    frame_limit = clamp_length(frame_length);
                end else if (swap) begin
                    fail("swap inside a frame");
                end
                frame_position++;
                boundary = frame_position <= 2 || frame_position + 2 > frame_limit;
                choose_deposit(boundary);
                read_valid <= 1'b1;
                read_word <= pending_word;
                if (reset_pixel_next) begin
                    $display("deposit to word %0d half %0b of buffer %0b at edge %0d", pending_word,
                             pending_half, expected_buffer, edge_count);
                end
                if (reset_pixel_next && stop_after_pixel) begin
                    running = 1'b0;
                end
                reset_pixel_next = 1'b0;
                pending = 1'b1;
                pending_buffer = expected_buffer;
                if (frame_position == frame_limit) begin
                    last_event_edge = edge_count;
                    last_frame_samples = frame_limit;
                    last_buffer = expected_buffer;
                    gap_left = gap_after_frame;
                end
            end
            loads_since_reset++;
        end

        // Frame done in the cycle that ends 8 edges after the last sample's event edge
        if (done_check) begin
            done_check = 1'b0;
            if (frame_samples != 24'(last_frame_samples)) begin
                fail($sformatf("FRAME_SAMPLES %0d, expected %0d", frame_samples, last_frame_samples));
            end
            if (frame_count != 16'(frames_done)) begin
                fail($sformatf("FRAME_COUNT %0d, expected %0d", frame_count, frames_done));
            end
            $display("frame %0d done: %0d samples in buffer %0b, %0d deposits so far", frames_done,
                     frame_samples, last_buffer, deposits);
        end
        if (frame_done) begin
            frames_done++;
            done_check = 1'b1;
            if (edge_count != last_event_edge + 8) begin
                fail($sformatf("frame done at edge %0d, last sample at %0d", edge_count, last_event_edge));
            end
            if (readout_buffer != last_buffer) begin
                fail("readout buffer is not the finished frame's");
            end
        end

        // Drain: read, clear two edges later, and take the word at the third edge
        slot = edge_count % 8;
        if (drain_expect_valid[slot]) begin
            if (drain_data !== drain_expect[slot]) begin
                fail($sformatf("drain word %0d: %h, expected %h", drain_expect_word[slot], drain_data,
                               drain_expect[slot]));
            end
            drain_expect_valid[slot] = 1'b0;
            words_drained++;
        end
        drain_read <= 1'b0;
        drain_clear <= 1'b0;
        if (readout_start) begin
            if (draining) begin
                fail("readout start while the last frame is still drained");
            end
            draining = 1'b1;
            drain_source = readout_buffer;
            drain_buffer <= readout_buffer;
            drain_word = 0;
            drain_phase = 0;
        end else if (draining) begin
            if (drain_phase == 0) begin
                drain_read <= 1'b1;
                drain_address <= 11'(drain_word);
                drain_expect[(edge_count + 3) % 8] = {model[drain_source][{11'(drain_word), 1'b1}],
                                                      model[drain_source][{11'(drain_word), 1'b0}]};
                drain_expect_word[(edge_count + 3) % 8] = drain_word;
                drain_expect_valid[(edge_count + 3) % 8] = 1'b1;
            end else if (drain_phase == 2) begin
                drain_clear <= 1'b1;
                model[drain_source][{11'(drain_word), 1'b0}] = '0;
                model[drain_source][{11'(drain_word), 1'b1}] = '0;
            end
            drain_phase++;
            if (drain_phase == DRAIN_PERIOD) begin
                drain_phase = 0;
                drain_word++;
                if (drain_word == 2048) begin
                    draining = 1'b0;
                end
            end
        end

        // Single port: never a read and a write on one macro in a cycle
        if (u_bank.read_enable_a && u_bank.write_enable_a || u_bank.read_enable_b && u_bank.write_enable_b) begin
            fail("read and write on one macro in a cycle");
        end

        // Next slot: sample or bubble, none during a gap
        phase = ~phase;
        if (phase && running && rst_n && !clear_busy) begin
            if (gap_left != 0) begin
                gap_left--;
                load <= 1'b0;
            end else begin
                load <= frame_position + 3 > frame_limit || frame_position < 3 || $urandom_range(99) >= bubble_percent;
            end
            coordinate_valid <= loads_since_reset >= 4;
        end else begin
            load <= 1'b0;
            coordinate_valid <= 1'b0;
        end
    end

    // Reset the datapath as reset control does, then run the start-up clear
    task automatic datapath_reset(input bit scramble);
        running = 1'b0;
        @(posedge clk);
        rst_n <= 1'b0;
        repeat (4) @(posedge clk);
        if (scramble) begin
            for (int w = 0; w < 2048; w++) begin
                u_bank.u_buffer_a.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[w] = {$urandom, $urandom};
                u_bank.u_buffer_b.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[w] = {$urandom, $urandom};
            end
        end
        for (int b = 0; b < 2; b++) begin
            for (int p = 0; p < 4096; p++) begin
                model[b][p] = '0;
            end
        end
        loads_since_reset = 0;
        frame_limit = 0;
        frame_position = 0;
        expected_buffer = 1'b0;
        draining = 1'b0;
        pending = 1'b0;
        previous_valid = 1'b0;
        frames_done = 0;
        for (int s = 0; s < 8; s++) begin
            drain_expect_valid[s] = 1'b0;
        end
        rst_n <= 1'b1;
        @(posedge clk);
        clear_cycles = 0;
        clear_request <= 1'b1;
        @(posedge clk);
        clear_request <= 1'b0;
        wait (!clear_busy);
        repeat (2) @(posedge clk);
        if (clear_cycles != 2048) begin
            fail($sformatf("start-up clear wrote %0d cycles", clear_cycles));
        end
        for (int w = 0; w < 2048; w++) begin
            if (u_bank.u_buffer_a.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[w] !== '0
                || u_bank.u_buffer_b.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[w] !== '0) begin
                fail($sformatf("word %0d not cleared", w));
                break;
            end
        end
        $display("start-up clear: %0d cycles", clear_cycles);
        running = 1'b1;
    endtask

    task automatic wait_frames(input int unsigned count);
        int unsigned target;
        target = frames_done + count;
        while (frames_done < target) begin
            @(posedge clk);
        end
    endtask

    initial begin
        int unsigned seed;
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));
        $display("bank_tb: seed %0d", seed);

        // power-up with random macro contents
        $display("case power_up_clear");
        datapath_reset(1'b1);

        // frames back to back, FRAME_LENGTH below the minimum; the readout
        // drains at its slowest and ends just before the next frame does
        $display("case frames_at_minimum");
        wait_frames(2);

        // next frame's first sample late, so the drain starts before it
        $display("case late_next_frame");
        gap_after_frame = 40;
        wait_frames(1);
        gap_after_frame = 0;

        // FRAME_LENGTH written mid-frame, used from the next frame
        $display("case frame_length_write");
        frame_length = 24'd17500;
        wait_frames(2);
        frame_length = 24'd5;

        // soft reset right after a deposit, same pixel first after the clear
        $display("case soft_reset_forward");
        wait (frame_position == 1000 && expected_buffer == 1'b0);
        stop_after_pixel = 1'b1;
        reset_pixel_next = 1'b1;
        wait (reset_pixel_next == 1'b0);
        stop_after_pixel = 1'b0;
        repeat (8) @(posedge clk);
        datapath_reset(1'b0);
        reset_pixel_next = 1'b1;
        wait_frames(1);

        // no bubbles and hot pixels only
        $display("case hot_pixels");
        bubble_percent = 0;
        hot_percent = 100;
        wait_frames(1);
        running = 1'b0;
        wait (!draining);
        repeat (8) @(posedge clk);

        if (forwarded_pairs == 0 || swap_pairs == 0 || weight_drops == 0 || sum_drops == 0) begin
            fail("a case was not reached");
        end
        $display("deposits %0d, back to back on one pixel %0d, across the swap %0d", deposits,
                 forwarded_pairs, swap_pairs);
        $display("dropped by weight %0d, by sum %0d, words drained %0d", weight_drops, sum_drops,
                 words_drained);
        if (errors == 0) begin
            $display("PASS");
        end else begin
            $display("%0d errors", errors);
            $display("FAIL");
        end
        $finish;
    end

    // Stop a run that hangs
    initial begin
        #(PERIOD * 1000000);
        $display("watchdog expired");
        $display("FAIL");
        $finish;
    end

endmodule
