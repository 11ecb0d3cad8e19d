// Clock, run control and random numbers

  string test_name;
  int seed;
  int sine_entries;
  real period_ns;
  real half_period;
  longint cycle;
  bit monitors_on;
  bit finished;
  bit clock_hold;

  // Own generator, so that a reseeded $urandom changes nothing
  bit [63:0] random_state;

  function automatic int unsigned random_word();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return 32'((random_state * 64'h2545_F491_4F6C_DD1D) >> 32);
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % 32'(high - low + 1));
  endfunction

  function automatic real random_real(real low, real high);
    return low + (high - low) * real'(random_word()) / 4294967296.0;
  endfunction

  function automatic void fail(string message);
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH FAIL %s (test %s, cycle %0d, %0t)", message, test_name, cycle, $time);
      $finish;
    end
  endfunction

  function automatic void pass();
    if (!finished) begin
      finished = 1'b1;
      $display("bench: %0d model samples computed", model_pushes);
      $display("FIGURE cycles %0d", cycle);
      $display("BENCH PASS");
      $finish;
    end
  endfunction

  // Read the plusargs and drive every input before time moves
  initial begin
    finished = 1'b0;
    monitors_on = 1'b0;
    clock_hold = 1'b0;
    cycle = 0;
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    sine_entries = SINE_ENTRIES;
    void'($value$plusargs("sine_entries=%d", sine_entries));
    period_ns = 11.765;
    void'($value$plusargs("period_ns=%f", period_ns));
    half_period = period_ns / 2.0;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
    void'(random_word());
    clk = 1'b0;
    rst_n = 1'b0;
    adc_dco = 1'b0;
    adc_pd = '0;
    adc_px = 12'd2048;
    adc_py = 12'd2048;
    spi_sck = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    $display("bench: test %s, seed %0d, clk period %0.3f ns, %0d sine entries", test_name, seed, period_ns,
             sine_entries);
  end

  // Run clk from the plusarg period
  initial begin
    #(1.0);
    forever begin
      #(half_period);
      if (!clock_hold) begin
        clk = ~clk;
      end
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic wait_cycles(longint count);
    repeat (count) @(posedge clk);
  endtask

  // Stop a run that hangs
  longint watchdog_cycles;

  initial begin
    watchdog_cycles = 2_000_000;
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    #(2.0);
    wait (cycle >= watchdog_cycles);
    fail($sformatf("watchdog: %0d cycles passed", watchdog_cycles));
  end
