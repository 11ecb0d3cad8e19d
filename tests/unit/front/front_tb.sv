// Front-end pipeline testbench against the reference vectors

`timescale 1ns/1ps

module front_tb;

    parameter int SINE_ENTRIES = 64;

    localparam realtime CLK_PERIOD = 11.765;

    logic clk = 1'b0;
    logic adc_dco = 1'b0;
    logic rst_n = 1'b0;
    logic fifo_reset = 1'b1;
    logic slot_phase = 1'b0;
    logic [11:0] adc_pd = '0;
    logic [11:0] adc_px = '0;
    logic [11:0] adc_py = '0;
    logic buffer = 1'b0;

    logic load;
    logic overrun;
    logic [35:0] sample;
    logic [31:0] x_phase;
    logic [31:0] y_phase;
    logic signed [15:0] x_reference;
    logic signed [15:0] y_reference;
    logic [9:0] x_coordinate;
    logic [9:0] y_coordinate;
    logic coordinate_valid;
    logic sample_valid;
    logic [39:0] deposit [4];

    // register values seen at the next event edge
    logic [31:0] x_increment;
    logic [31:0] y_increment;
    logic [3:0] x_lp_shift;
    logic [7:0] x_kp;
    logic [7:0] x_ki;
    logic [3:0] y_lp_shift;
    logic [7:0] y_kp;
    logic [7:0] y_ki;
    logic [15:0] x_offset;
    logic [15:0] y_offset;

    // vectors
    logic [35:0] samples [$];
    logic [135:0] registers [$];
    logic [31:0] events [$][12];
    logic [39:0] deposits [$][4];
    int deposit_sample [$];

    int write_index = 0;
    int event_count = 0;
    int deposit_count = 0;
    int cycle = 0;
    int last_event_cycle = -10;
    int errors = 0;
    int overruns = 0;

    always #(CLK_PERIOD / 2) clk = ~clk;

    // Sample slots
    always_ff @(posedge clk) begin
        slot_phase <= ~slot_phase;
    end

    adc_capture u_capture (
        .adc_dco    (adc_dco),
        .adc_pd     (adc_pd),
        .adc_px     (adc_px),
        .adc_py     (adc_py),
        .clk        (clk),
        .rst_n      (rst_n),
        .fifo_reset (fifo_reset),
        .scan_en    (1'b0),
        .test_mode  (1'b0),
        .slot_phase (slot_phase),
        .load       (load),
        .sample     (sample),
        .overrun    (overrun)
    );

    axis_tracker u_tracker_x (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (1'b0),
        .load      (load),
        .position  (sample[23:12]),
        .reference (x_reference),
        .increment (x_increment),
        .lp_shift  (x_lp_shift),
        .kp        (x_kp),
        .ki        (x_ki),
        .phase     (x_phase)
    );

    axis_tracker u_tracker_y (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (1'b0),
        .load      (load),
        .position  (sample[11:0]),
        .reference (y_reference),
        .increment (y_increment),
        .lp_shift  (y_lp_shift),
        .kp        (y_kp),
        .ki        (y_ki),
        .phase     (y_phase)
    );

    address_generator #(.SINE_ENTRIES(SINE_ENTRIES)) u_address (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (1'b0),
        .load             (load),
        .x_phase          (x_phase),
        .y_phase          (y_phase),
        .x_offset         (x_offset),
        .y_offset         (y_offset),
        .x_reference      (x_reference),
        .y_reference      (y_reference),
        .x_coordinate     (x_coordinate),
        .y_coordinate     (y_coordinate),
        .coordinate_valid (coordinate_valid)
    );

    scatter u_scatter (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (1'b0),
        .load             (load),
        .x_coordinate     (x_coordinate),
        .y_coordinate     (y_coordinate),
        .coordinate_valid (coordinate_valid),
        .pd               (sample[35:24]),
        .buffer           (buffer),
        .sample_valid     (sample_valid),
        .deposit0         (deposit[0]),
        .deposit1         (deposit[1]),
        .deposit2         (deposit[2]),
        .deposit3         (deposit[3])
    );

    task automatic apply_registers(input int m);
        logic [135:0] line;
        line = registers[m < registers.size() ? m : registers.size() - 1];
        {x_increment, y_increment, x_lp_shift, x_kp, x_ki, y_lp_shift, y_kp, y_ki, x_offset, y_offset} = line;
    endtask

    task automatic fail(input string message);
        errors++;
        if (errors <= 20) begin
            $display("ERROR %0t: %s", $time, message);
        end
    endtask

    function automatic logic [31:0] state_word(input int axis, input int k);
        logic [31:0] word;
        case (k)
            0: word = axis == 0 ? u_tracker_x.phase : u_tracker_y.phase;
            1: word = axis == 0 ? 32'(u_tracker_x.mix) & 32'h1fff : 32'(u_tracker_y.mix) & 32'h1fff;
            2: word = axis == 0 ? 32'(u_tracker_x.lp) & 32'hfffff : 32'(u_tracker_y.lp) & 32'hfffff;
            3: word = axis == 0 ? u_tracker_x.integral : u_tracker_y.integral;
            4: word = axis == 0 ? u_tracker_x.correction : u_tracker_y.correction;
            default: word = axis == 0 ? 32'(x_reference) & 32'hffff : 32'(y_reference) & 32'hffff;
        endcase
        return word;
    endfunction

    // ADC: locked to the slot rate with jitter, with an occasional missing edge
    initial begin
        realtime jitter;
        #(CLK_PERIOD * 3.3);
        forever begin
            jitter = real'($urandom_range(0, 800)) / 1000.0;
            #(jitter);
            if (write_index < samples.size() && $urandom_range(0, 199) != 0) begin
                adc_dco = 1'b1;
            end
            #(CLK_PERIOD);
            adc_dco = 1'b0;
            #(CLK_PERIOD - jitter);
        end
    end

    // Present the next sample after every write edge
    always @(posedge adc_dco) begin
        if (u_capture.write_rst_n) begin
            write_index++;
            #0.9;
            if (write_index < samples.size()) begin
                {adc_pd, adc_px, adc_py} = samples[write_index];
            end else begin
                {adc_pd, adc_px, adc_py} = '0;
            end
        end
    end

    // Check the per-sample state after every event edge
    always @(posedge clk) begin
        logic event_edge;
        logic [39:0] bus [4];
        event_edge = load;
        bus = deposit;
        cycle++;
        if (overrun) begin
            overruns++;
        end
        if (bus[0][39]) begin
            if (cycle - last_event_cycle != 2) begin
                fail("deposit valid not one cycle after its event edge");
            end
            for (int b = 1; b < 4; b++) begin
                if (bus[b][39] !== 1'b1) begin
                    fail("deposit valid differs between banks");
                end
            end
            if (deposit_count >= deposits.size()) begin
                fail("more deposits than expected");
            end else begin
                for (int b = 0; b < 4; b++) begin
                    if (bus[b] !== deposits[deposit_count][b]) begin
                        fail($sformatf("sample %0d bank %0d deposit %010x expected %010x",
                                       deposit_sample[deposit_count], b, bus[b], deposits[deposit_count][b]));
                    end
                end
            end
            deposit_count++;
        end
        if (event_edge) begin
            last_event_cycle = cycle;
        end
        #1;
        if (bus[0][39] && deposit[0][39]) begin
            fail("deposit valid longer than one cycle");
        end
        if (event_edge) begin
            if (event_count < events.size()) begin
                for (int axis = 0; axis < 2; axis++) begin
                    for (int k = 0; k < 6; k++) begin
                        if (state_word(axis, k) !== events[event_count][axis * 6 + k]) begin
                            fail($sformatf("after event %0d axis %0d field %0d: %08x expected %08x", event_count,
                                           axis, k, state_word(axis, k), events[event_count][axis * 6 + k]));
                        end
                    end
                end
                if (sample !== samples[event_count]) begin
                    fail($sformatf("R0 after event %0d holds %09x expected %09x", event_count, sample,
                                   samples[event_count]));
                end
            end
            buffer = 1'((event_count / 37) % 2);
            event_count++;
            apply_registers(event_count);
        end
    end

    initial begin
        string directory;
        int file;
        int code;
        logic [35:0] word;
        logic [135:0] line;
        logic [31:0] fields [12];
        logic [31:0] n;
        logic [39:0] bus [4];
        logic [31:0] value [10];

        if (!$value$plusargs("vectors=%s", directory)) begin
            $display("FAIL front: +vectors=DIR missing");
            $finish;
        end
        file = $fopen({directory, "/samples.hex"}, "r");
        if (file == 0) begin
            $display("FAIL front: no vectors in %s", directory);
            $finish;
        end
        while ($fscanf(file, "%h %h %h", value[0], value[1], value[2]) == 3) begin
            word = {value[0][11:0], value[1][11:0], value[2][11:0]};
            samples.push_back(word);
        end
        $fclose(file);
        file = $fopen({directory, "/registers.hex"}, "r");
        while ($fscanf(file, "%h %h %h %h %h %h %h %h %h %h", value[0], value[1], value[2], value[3], value[4],
                       value[5], value[6], value[7], value[8], value[9]) == 10) begin
            line = {value[0], value[1], value[2][3:0], value[3][7:0], value[4][7:0], value[5][3:0],
                    value[6][7:0], value[7][7:0], value[8][15:0], value[9][15:0]};
            registers.push_back(line);
        end
        $fclose(file);
        file = $fopen({directory, "/events.hex"}, "r");
        while ($fscanf(file, "%h %h %h %h %h %h %h %h %h %h %h %h", fields[0], fields[1], fields[2], fields[3],
                       fields[4], fields[5], fields[6], fields[7], fields[8], fields[9], fields[10],
                       fields[11]) == 12) begin
            events.push_back(fields);
        end
        $fclose(file);
        file = $fopen({directory, "/deposits.hex"}, "r");
        while ($fscanf(file, "%h %h %h %h %h", n, bus[0], bus[1], bus[2], bus[3]) == 5) begin
            deposits.push_back(bus);
            deposit_sample.push_back(int'(n));
        end
        $fclose(file);
        $display("front: %0d samples, %0d events, %0d deposits, N = %0d", samples.size(), events.size(),
                 deposits.size(), SINE_ENTRIES);
        if (samples.size() == 0 || events.size() != samples.size() || registers.size() != samples.size()) begin
            $display("FAIL front: inconsistent vectors");
            $finish;
        end

        // present sample 0 before the write side is released
        {adc_pd, adc_px, adc_py} = samples[0];
        apply_registers(0);
        write_index = 0;

        // datapath reset, then the FIFO leaves reset
        #(CLK_PERIOD * 4.2);
        rst_n = 1'b1;
        #(CLK_PERIOD * 7);
        @(posedge clk);
        fifo_reset <= 1'b0;

        wait (event_count == samples.size() || cycle > samples.size() * 3);
        #(CLK_PERIOD * 10);
        if (event_count != samples.size()) begin
            fail($sformatf("%0d events for %0d samples", event_count, samples.size()));
        end
        if (deposit_count != deposits.size()) begin
            fail($sformatf("%0d deposits, expected %0d", deposit_count, deposits.size()));
        end
        if (overruns != 0) begin
            fail($sformatf("%0d overruns", overruns));
        end
        if (errors == 0) begin
            $display("PASS front: %0d events and %0d deposits match", event_count, deposit_count);
        end else begin
            $display("FAIL front: %0d errors", errors);
        end
        $finish;
    end

endmodule
