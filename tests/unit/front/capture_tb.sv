// ADC capture FIFO testbench

`timescale 1ns/1ps

module capture_tb;

    // Half period exact in picoseconds, so that the locked ADC clock does not drift
    localparam realtime CLK_PERIOD = 11.766;

    logic clk = 1'b0;
    logic adc_dco = 1'b0;
    logic rst_n = 1'b0;
    logic fifo_reset = 1'b1;
    logic slot_phase = 1'b0;
    logic [35:0] adc_word = '0;
    logic load;
    logic overrun;
    logic [35:0] sample;

    // scenario settings
    realtime dco_period = 2.0 * CLK_PERIOD;
    realtime jitter = 0.0;
    int missing_percent = 0;
    int reset_gap = 0;
    realtime phase_shift = 0.0;
    logic running = 1'b0;

    // scoreboard
    logic [35:0] pending_word [$];
    int pending_cycle [$];
    int sequence_number = 0;
    int cycle = 0;
    int loads = 0;
    int overruns = 0;
    int resets = 0;
    int errors = 0;
    int latency_count [16];
    int restart_cycles = 0;
    logic slot_loaded = 1'b0;

    always #(CLK_PERIOD / 2) clk = ~clk;

    always_ff @(posedge clk) begin
        slot_phase <= ~slot_phase;
    end

    adc_capture u_dut (
        .adc_dco    (adc_dco),
        .adc_pd     (adc_word[35:24]),
        .adc_px     (adc_word[23:12]),
        .adc_py     (adc_word[11:0]),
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

    task automatic fail(input string message);
        errors++;
        if (errors <= 20) begin
            $display("ERROR %0t: %s", $time, message);
        end
    endtask

    function automatic logic [35:0] pattern(input int n);
        logic [11:0] low;
        low = 12'(n);
        return {low, low ^ 12'ha5a, ~low};
    endfunction

    // ADC data clock with jitter and missing edges
    initial begin
        realtime shift;
        forever begin
            if (!running) begin
                #1;
            end else begin
                shift = jitter * real'($urandom_range(0, 1000)) / 1000.0;
                #(shift + phase_shift);
                phase_shift = 0.0;
                if ($urandom_range(0, 99) >= missing_percent) begin
                    adc_dco = 1'b1;
                end
                #(dco_period / 2);
                adc_dco = 1'b0;
                #(dco_period / 2 - shift);
            end
        end
    end

    // Record every word that enters the FIFO
    always @(posedge adc_dco) begin
        if (u_dut.write_rst_n) begin
            pending_word.push_back(adc_word);
            pending_cycle.push_back(cycle);
        end
        #1.5;
        sequence_number++;
        adc_word = pattern(sequence_number);
    end

    // A FIFO reset drops every word in flight
    always @(posedge fifo_reset) begin
        pending_word.delete();
        pending_cycle.delete();
    end

    // Check loads against the oldest written word
    always @(posedge clk) begin
        logic event_edge;
        logic slot;
        int latency;
        logic [35:0] expected;
        event_edge = load;
        slot = ~slot_phase;
        cycle++;
        if (overrun) begin
            overruns++;
            if (slot) begin
                fail("overrun pulse in a sample slot");
            end
            if (slot_loaded) begin
                fail("overrun slot also loaded");
            end
        end
        if (event_edge && !slot) begin
            fail("load outside a sample slot");
        end
        if (slot) begin
            slot_loaded = event_edge;
        end
        if (event_edge) begin
            loads++;
            if (pending_word.size() == 0) begin
                fail("load with nothing written");
            end else begin
                expected = pending_word.pop_front();
                latency = cycle - pending_cycle.pop_front();
                latency_count[latency < 15 ? latency : 15]++;
                #0.1;
                if (sample !== expected) begin
                    fail($sformatf("loaded %09x, oldest written %09x", sample, expected));
                end
            end
        end
    end

    // Restart capture after an overrun, as the reset control does
    always @(posedge clk) begin
        if (overrun && restart_cycles == 0) begin
            restart_cycles = 4;
        end
        if (restart_cycles > 0) begin
            fifo_reset <= 1'b1;
            restart_cycles--;
        end else if (reset_gap == 0 || $urandom_range(0, reset_gap - 1) != 0) begin
            fifo_reset <= 1'b0;
        end else begin
            fifo_reset <= 1'b1;
            resets++;
            restart_cycles = $urandom_range(3, 12);
        end
    end

    task automatic scenario(input string name, input realtime period, input realtime spread, input int missing,
                            input int gap, input int cycles, input logic expect_overrun);
        int first_loads;
        int first_overruns;
        int first_errors;
        int best;
        int worst;
        dco_period = period;
        jitter = spread;
        missing_percent = missing;
        reset_gap = gap;
        foreach (latency_count[i]) begin
            latency_count[i] = 0;
        end
        first_loads = loads;
        first_overruns = overruns;
        first_errors = errors;
        repeat (cycles) @(posedge clk);
        best = 15;
        worst = 0;
        foreach (latency_count[i]) begin
            if (latency_count[i] != 0) begin
                best = i < best ? i : best;
                worst = i;
            end
        end
        $display("%s: %0d loads, %0d overruns, latency %0d to %0d edges", name, loads - first_loads,
                 overruns - first_overruns, best, worst);
        if (expect_overrun && overruns == first_overruns) begin
            fail({name, ": no overrun"});
        end
        if (!expect_overrun && overruns != first_overruns) begin
            fail({name, ": unexpected overrun"});
        end
        if (loads == first_loads) begin
            fail({name, ": nothing loaded"});
        end
        // A word that meets a standing entry waits one more slot, which adds two edges
        if (!expect_overrun && worst > (spread == 0.0 ? 4 : 6)) begin
            fail({name, ": latency too long"});
        end
    endtask

    initial begin
        adc_word = pattern(0);
        #(CLK_PERIOD * 4.3);
        rst_n = 1'b1;
        running = 1'b1;
        repeat (8) @(posedge clk);
        for (int phase_step = 0; phase_step < 12; phase_step++) begin
            phase_shift = CLK_PERIOD / 6.0 + 0.07;
            scenario($sformatf("locked, phase step %0d", phase_step), 2.0 * CLK_PERIOD, 0.0, 0, 0, 600, 1'b0);
        end
        scenario("locked with jitter", 2.0 * CLK_PERIOD, 3.0, 0, 0, 4000, 1'b0);
        scenario("missing edges", 2.0 * CLK_PERIOD, 1.0, 5, 0, 4000, 1'b0);
        scenario("slow", 2.6 * CLK_PERIOD, 1.0, 0, 0, 4000, 1'b0);
        scenario("resets", 2.0 * CLK_PERIOD, 1.0, 0, 150, 8000, 1'b0);
        scenario("fast", 1.8 * CLK_PERIOD, 1.0, 0, 0, 8000, 1'b1);
        scenario("fast with resets", 1.7 * CLK_PERIOD, 1.0, 3, 97, 8000, 1'b1);
        if (errors == 0) begin
            $display("PASS capture: %0d loads, %0d overruns, %0d resets", loads, overruns, resets);
        end else begin
            $display("FAIL capture: %0d errors", errors);
        end
        $finish;
    end

endmodule
