diff --git a/tb/bench.json b/tb/bench.json
--- a/tb/bench.json
+++ b/tb/bench.json
@@ -16,6 +16,7 @@
     "+test=dco_sweep +seed=8",
     "+test=spi +seed=9",
     "+test=frame_length +seed=10",
-    "+test=dither +seed=11"
+    "+test=dither +seed=11",
+    "+test=readout_status +seed=12"
   ]
 }
diff --git a/tb/bench_spi.svh b/tb/bench_spi.svh
--- a/tb/bench_spi.svh
+++ b/tb/bench_spi.svh
@@ -18,14 +18,15 @@
   // spi_mosi 10 ns after each falling edge and samples spi_miso at each
   // rising edge. The last high phase, the delay of spi_cs_n after the last
   // falling edge and its high time afterwards can be stretched. Edges 49 to
-  // 112 carry the tail bits, most significant first.
+  // 112 carry the tail bits, most significant first. A read frame can carry
+  // fill bits on edges 9 to 48, which the chip ignores.
   task automatic spi_frame(input bit write, input bit [6:0] address, input bit [31:0] data, input int edges,
                            output bit [31:0] read_word, input real last_high_ns = 50.0,
                            input real cs_delay_ns = 10.0, input real cs_high_ns = 100.0,
-                           input bit [63:0] tail = 64'h0);
+                           input bit [63:0] tail = 64'h0, input bit [39:0] read_fill = 40'h0);
     bit [47:0] bits;
     bit level;
-    bits = {write, address, write ? data : 32'h0, 8'h00};
+    bits = write ? {1'b1, address, data, 8'h00} : {1'b0, address, read_fill};
     read_word = '0;
     if (!rst_n) begin
       wait (rst_n);
@@ -91,3 +92,47 @@
       @(posedge clk);
     end
   endtask
+
+  // Start a frame so that the register file takes it at a given clk edge.
+  // Edge 40 of a write, or edge 8 of a read, is put in the middle of a clk
+  // cycle, so the request is taken at exactly the third clk edge after it.
+  task automatic spi_taken_at(input bit write, input longint take_edge, input bit [6:0] address,
+                              input bit [31:0] data, output bit [31:0] read_word);
+    string kind;
+    real commit_ns;
+    int whole;
+    longint start_edge;
+    kind = write ? "write" : "read";
+    commit_ns = real'(write ? 79 : 15) * spi_half_ns;
+    whole = int'($floor(commit_ns / period_ns)) + 1;
+    start_edge = take_edge - longint'(whole) - 3;
+    spi_lock.get(1);
+    if (cycle >= start_edge) begin
+      fail($sformatf("bench: an SPI %s for clk edge %0d starts too late", kind, take_edge));
+    end
+    while (cycle < start_edge - 1) begin
+      @(negedge clk);
+    end
+    @(posedge clk);
+    #((real'(whole) + 0.5) * period_ns - commit_ns);
+    spi_frame(write, address, data, write ? 40 : 48, read_word);
+    spi_lock.put(1);
+    if ((write ? last_commit_cycle : read_request_cycle) + 3 != take_edge) begin
+      fail($sformatf("bench: an SPI %s aimed at clk edge %0d missed it", kind, take_edge));
+    end
+  endtask
+
+  // Earliest take edge for a write started now
+  function automatic longint next_write_edge();
+    return cycle + longint'($floor(79.0 * spi_half_ns / period_ns)) + 8;
+  endfunction
+
+  task automatic write_taken_at(longint take_edge, bit [6:0] address, bit [31:0] data);
+    bit [31:0] unused;
+    spi_taken_at(1'b1, take_edge, address, data, unused);
+  endtask
+
+  task automatic write_now(input bit [6:0] address, input bit [31:0] data, output longint take_edge);
+    take_edge = next_write_edge();
+    write_taken_at(take_edge, address, data);
+  endtask
diff --git a/tb/bench_status.svh b/tb/bench_status.svh
new file mode 100644
--- /dev/null
+++ b/tb/bench_status.svh
@@ -0,0 +1,483 @@
+// Readout status and interrupt
+
+  // edges after frame done
+  localparam int FIRST_PIXEL_EDGES = 21;
+  localparam int READOUT_DONE_EDGES = 33808;
+
+  // STATUS bits that a read can predict, all but filling_buffer
+  localparam bit [31:0] STATUS_FIXED = 32'hFFFF_FDFF;
+  localparam bit [6:0] ADDR_UNUSED = 7'h07;
+  localparam int HISTORY = 1 << 16;
+
+  // port levels after each clk edge, by edge number
+  bit irq_history[HISTORY];
+  bit pix_clk_history[HISTORY];
+  bit pix_fv_history[HISTORY];
+  bit adc_clk_history[HISTORY];
+
+  always @(negedge clk) begin
+    irq_history[int'(cycle % HISTORY)] = irq;
+    pix_clk_history[int'(cycle % HISTORY)] = pix_clk;
+    pix_fv_history[int'(cycle % HISTORY)] = pix_fv;
+    adc_clk_history[int'(cycle % HISTORY)] = adc_clk;
+  end
+
+  function automatic int history_index(longint edge_number);
+    if (edge_number >= cycle || cycle - edge_number >= HISTORY) begin
+      fail($sformatf("bench: clk edge %0d is outside the port history", edge_number));
+    end
+    return int'(edge_number % HISTORY);
+  endfunction
+
+  task automatic wait_past(longint edge_number);
+    while (cycle <= edge_number) begin
+      @(negedge clk);
+    end
+  endtask
+
+  function automatic string pix_clk_edge(longint edge_number);
+    bit previous;
+    bit level;
+    previous = pix_clk_history[history_index(edge_number - 1)];
+    level = pix_clk_history[history_index(edge_number)];
+    if (previous == level) begin
+      return $sformatf("stopped at %0d", level);
+    end
+    return level ? "rising" : "falling";
+  endfunction
+
+  function automatic void check_in_readout(longint edge_number, string what);
+    if (!pix_fv_history[history_index(edge_number)]) begin
+      fail($sformatf("bench: %s came outside a readout", what));
+    end
+  endfunction
+
+  // irq keeps its level up to the edge W that takes a write and changes at W + 1
+  task automatic expect_irq_change(longint take_edge, bit level, string what);
+    bit seen;
+    wait_past(take_edge + 4);
+    for (longint e = take_edge - 2; e <= take_edge + 4; e++) begin
+      seen = irq_history[history_index(e)];
+      if (seen != ((e > take_edge) ? level : !level)) begin
+        fail($sformatf("irq is %0d after clk edge W + (%0d), where W took %s; expected %0d up to W and %0d from W + 1",
+                       seen, e - take_edge, what, !level, level));
+        return;
+      end
+    end
+    $display("bench: irq %s at W + 1 after %s", level ? "rose" : "fell", what);
+  endtask
+
+  task automatic expect_irq_steady(longint first_edge, longint last_edge, bit level, string what);
+    bit seen;
+    wait_past(last_edge);
+    for (longint e = first_edge; e <= last_edge; e++) begin
+      seen = irq_history[history_index(e)];
+      if (seen != level) begin
+        fail($sformatf("irq is %0d after clk edge %0d, expected %0d from edge %0d to %0d through %s", seen, e, level,
+                       first_edge, last_edge, what));
+        return;
+      end
+    end
+  endtask
+
+  task automatic write_irq_change(bit [6:0] address, bit [31:0] data, bit level, string what);
+    longint take_edge;
+    write_now(address, data, take_edge);
+    expect_irq_change(take_edge, level, what);
+  endtask
+
+  task automatic write_irq_steady(bit [6:0] address, bit [31:0] data, bit level, string what);
+    longint take_edge;
+    write_now(address, data, take_edge);
+    expect_irq_steady(take_edge - 2, take_edge + 4, level, what);
+    $display("bench: irq stays %0d through %s", level, what);
+  endtask
+
+  // Read with every ignored mosi bit at 1 and hold irq over the frame
+  // The fill puts bit 3 on the data bits of the read frame as well, so a read
+  // that the chip took as a write to STATUS would clear STATUS.readout_done.
+  task automatic read_irq_steady(bit [6:0] address, bit [31:0] expected, bit [31:0] mask, bit level, string what);
+    bit [31:0] value;
+    spi_lock.get(1);
+    spi_frame(1'b0, address, 32'h0, 48, value, .read_fill(40'hFF_FFFF_FFFF));
+    spi_lock.put(1);
+    if ((value & mask) != (expected & mask)) begin
+      fail($sformatf("register 0x%02h reads 0x%08h in %s, expected 0x%08h (mask 0x%08h)", address, value, what,
+                     expected, mask));
+      return;
+    end
+    expect_irq_steady(read_request_cycle - 2, cycle - 1, level, what);
+    $display("bench: irq stays %0d through %s", level, what);
+  endtask
+
+  // Wait for irq to rise and give the edge that set the status bit behind it
+  task automatic wait_irq_rise(input longint limit, input string what, output longint set_edge);
+    set_edge = -1;
+    if (irq) begin
+      fail($sformatf("bench: irq is already 1 before %s", what));
+      return;
+    end
+    do begin
+      @(negedge clk);
+    end while (!irq && cycle <= limit);
+    if (!irq) begin
+      fail($sformatf("irq did not rise for %s by clk edge %0d", what, limit));
+      return;
+    end
+    set_edge = cycle - 1;
+  endtask
+
+  // Check the pix_clk phase at frame done and the first pixel after it
+  task automatic check_first_pixel(longint frame_done_edge, string what);
+    longint first_pixel;
+    string phase;
+    wait_past(frame_done_edge + 30);
+    phase = pix_clk_edge(frame_done_edge);
+    if (phase != "rising") begin
+      fail($sformatf("frame done of %s at clk edge %0d came with pix_clk %s, but pix_clk must rise at every frame-done edge",
+                     what, frame_done_edge, phase));
+      return;
+    end
+    first_pixel = -1;
+    for (longint e = frame_done_edge + 30; e >= frame_done_edge; e--) begin
+      if (pix_fv_history[history_index(e)]) begin
+        first_pixel = e;
+      end
+    end
+    if (first_pixel - frame_done_edge != longint'(FIRST_PIXEL_EDGES)) begin
+      fail($sformatf("the first pixel of %s came %0d clk edges after its frame done, expected %0d", what,
+                     first_pixel - frame_done_edge, FIRST_PIXEL_EDGES));
+      return;
+    end
+    $display("bench: %s done at clk edge %0d, pix_clk rising there, first pixel %0d edges later", what,
+             frame_done_edge, FIRST_PIXEL_EDGES);
+  endtask
+
+  // Check that pix_clk toggles at every clk edge of a soft reset
+  // The window runs from before W to past the FIFO release at W + 2067.
+  task automatic check_pix_clk_runs(longint reset_edge, string what);
+    wait_past(reset_edge + 2070);
+    for (longint e = reset_edge - 2; e <= reset_edge + 2070; e++) begin
+      if (pix_clk_history[history_index(e)] == pix_clk_history[history_index(e - 1)]) begin
+        fail($sformatf("pix_clk %s at clk edge W + (%0d) of %s, where W took the soft reset, but it must toggle at every edge",
+                       pix_clk_edge(e), e - reset_edge, what));
+        return;
+      end
+    end
+    $display("bench: pix_clk toggled at every clk edge from W - 2 to W + 2070 of %s", what);
+  endtask
+
+  // Frame done on irq with IRQ_ENABLE[0] alone
+  task automatic catch_frame_done(input longint limit, input string what, output longint frame_done_edge);
+    wait_irq_rise(limit, {"frame done of ", what}, frame_done_edge);
+    if (finished) begin
+      return;
+    end
+    check_first_pixel(frame_done_edge, what);
+  endtask
+
+  // The next interrupt must be frame done alone, so no cut readout set STATUS.readout_done
+  task automatic expect_frame_done_alone(input longint limit, input string what, output longint frame_done_edge);
+    bit [31:0] status;
+    wait_irq_rise(limit, {"frame done of ", what}, frame_done_edge);
+    if (finished) begin
+      return;
+    end
+    spi_read(ADDR_STATUS, status);
+    if ((status & STATUS_FIXED) != 32'h1) begin
+      fail($sformatf("irq rose at clk edge %0d before %s with STATUS 0x%08h, not frame done alone", frame_done_edge + 1,
+                     what, status));
+      return;
+    end
+    check_first_pixel(frame_done_edge, what);
+  endtask
+
+  // Readout done on irq with IRQ_ENABLE[2] alone
+  task automatic catch_readout_done(input longint frame_done_edge, input string what, output longint set_edge);
+    wait_irq_rise(frame_done_edge + READOUT_DONE_EDGES + 5000, {"readout done of ", what}, set_edge);
+    if (finished) begin
+      return;
+    end
+    if (set_edge - frame_done_edge != longint'(READOUT_DONE_EDGES)) begin
+      fail($sformatf("STATUS.readout_done of %s set %0d clk edges after its frame done, expected %0d", what,
+                     set_edge - frame_done_edge, READOUT_DONE_EDGES));
+      return;
+    end
+    $display("bench: STATUS.readout_done of %s set at clk edge %0d, %0d edges after its frame done", what, set_edge,
+             READOUT_DONE_EDGES);
+  endtask
+
+  task automatic read_energy(input string what, output bit [35:0] energy);
+    bit [31:0] low;
+    bit [31:0] high;
+    spi_read(ADDR_ENERGY_LOW, low);
+    spi_read(ADDR_ENERGY_HIGH, high);
+    energy = {high[3:0], low};
+    if (high[31:4] != 0 || energy == 0) begin
+      fail($sformatf("ENERGY_HIGH and ENERGY_LOW read 0x%08h 0x%08h after the readout of %s", high, low, what));
+    end
+    $display("bench: energy of %s %0d", what, energy);
+  endtask
+
+  task automatic poll_frame_done(longint limit, string what);
+    bit [31:0] status;
+    status = '0;
+    while (!status[0]) begin
+      if (cycle > limit) begin
+        fail($sformatf("STATUS.frame_done of %s not set by clk edge %0d", what, limit));
+        return;
+      end
+      spi_read(ADDR_STATUS, status);
+    end
+  endtask
+
+  // Two extra adc_dco edges overrun the FIFO
+  task automatic raise_overrun(string beside);
+    longint start;
+    start = cycle;
+    dco_extra = 2;
+    wait_cycles(100);
+    expect_irq_steady(start, cycle - 1, 1'b1, {"an overrun beside ", beside});
+  endtask
+
+  //-------------------------------------------------------------------
+  // readout_status: STATUS.readout_done, IRQ_ENABLE[2] and irq, with each reset
+  task automatic test_readout_status();
+    setup_t s;
+    bit [31:0] value;
+    bit [35:0] energy;
+    bit [35:0] energy_before;
+    longint frame_done_edge;
+    longint readout_edge;
+    longint reset_edge;
+    s = default_setup();
+    handler_enabled = 1'b0;
+    boot(s);
+    lose_tracking("status and interrupt run");
+    spi_expect(ADDR_STATUS, 32'h0);
+
+    // frame 0: frame done on irq, then its readout done with IRQ_ENABLE[2] alone
+    catch_frame_done(200_000, "frame 0", frame_done_edge);
+    write_irq_change(ADDR_IRQ_ENABLE, 32'h4, 1'b0, "IRQ_ENABLE[0] written 0 with STATUS.frame_done set");
+    spi_write(ADDR_STATUS, 32'h1);
+    spi_expect(ADDR_IRQ_ENABLE, 32'h4);
+    spi_expect(ADDR_STATUS, 32'h0, STATUS_FIXED);
+    catch_readout_done(frame_done_edge, "frame 0", readout_edge);
+
+    // frame 1: frame done on irq again
+    write_irq_change(ADDR_IRQ_ENABLE, 32'h1, 1'b0, "IRQ_ENABLE[2] written 0 with STATUS.readout_done set");
+    catch_frame_done(readout_edge + 3000, "frame 1", frame_done_edge);
+    spi_expect(ADDR_STATUS, 32'h9, STATUS_FIXED);
+    read_energy("frame 0", energy_before);
+
+    // writes that leave STATUS.readout_done set
+    write_irq_steady(ADDR_STATUS, 32'h0, 1'b1, "a STATUS write of 0");
+    spi_expect(ADDR_STATUS, 32'h9, STATUS_FIXED);
+    write_irq_steady(ADDR_IRQ_ENABLE, 32'h5, 1'b1, "IRQ_ENABLE written 0x5");
+    spi_expect(ADDR_IRQ_ENABLE, 32'h5);
+    write_irq_steady(ADDR_STATUS, 32'h7, 1'b1, "STATUS bits 0 to 2 cleared beside STATUS.readout_done");
+    spi_expect(ADDR_STATUS, 32'h8, STATUS_FIXED);
+
+    // writes of bit 3 to other addresses, and STATUS reads right after them
+    write_irq_steady(ADDR_ID, 32'hFFFF_FFFF, 1'b1, "an ID write of 0xFFFFFFFF");
+    read_irq_steady(ADDR_STATUS, 32'h8, STATUS_FIXED, 1'b1, "the first STATUS read after an ID write of 0xFFFFFFFF");
+    read_irq_steady(ADDR_STATUS, 32'h8, STATUS_FIXED, 1'b1, "the second STATUS read after an ID write of 0xFFFFFFFF");
+    spi_expect(ADDR_ID, 32'h4C53_5202);
+    write_irq_steady(ADDR_UNUSED, 32'hFFFF_FFFF, 1'b1, "a write of 0xFFFFFFFF to the unused address 0x07");
+    spi_expect(ADDR_UNUSED, 32'h0);
+    write_irq_steady(ADDR_IRQ_ENABLE, 32'hD, 1'b1, "IRQ_ENABLE written 0xD with reserved bit 3");
+    read_irq_steady(ADDR_IRQ_ENABLE, 32'h5, 32'hFFFF_FFFF, 1'b1, "an IRQ_ENABLE read after it was written 0xD");
+    read_irq_steady(ADDR_STATUS, 32'h8, STATUS_FIXED, 1'b1, "a STATUS read after IRQ_ENABLE was written 0xD");
+    $display("bench: STATUS.readout_done stayed set through writes of bit 3 elsewhere and the reads after them");
+
+    // IRQ_ENABLE[2] off and on with the bit set
+    write_irq_change(ADDR_IRQ_ENABLE, 32'h1, 1'b0, "IRQ_ENABLE[2] written 0 with STATUS.readout_done set");
+    write_irq_change(ADDR_IRQ_ENABLE, 32'h4, 1'b1, "IRQ_ENABLE[2] written 1 with STATUS.readout_done set");
+
+    // overrun beside it, cleared in both orders
+    write_irq_steady(ADDR_IRQ_ENABLE, 32'h6, 1'b1, "IRQ_ENABLE written 0x6");
+    raise_overrun("STATUS.readout_done");
+    spi_expect(ADDR_STATUS, 32'hA, STATUS_FIXED);
+    write_irq_steady(ADDR_STATUS, 32'h2, 1'b1, "STATUS.overrun cleared beside STATUS.readout_done");
+    raise_overrun("STATUS.readout_done");
+    spi_expect(ADDR_STATUS, 32'hA, STATUS_FIXED);
+    write_irq_steady(ADDR_STATUS, 32'h8, 1'b1, "STATUS.readout_done cleared beside STATUS.overrun");
+    spi_expect(ADDR_STATUS, 32'h2, STATUS_FIXED);
+    write_irq_change(ADDR_STATUS, 32'h2, 1'b0, "STATUS.overrun cleared last");
+    write_irq_steady(ADDR_IRQ_ENABLE, 32'h4, 1'b0, "IRQ_ENABLE written 0x4 with STATUS clear");
+
+    // ENERGY still holds frame 0 shortly before frame 1's readout ends
+    readout_edge = frame_done_edge + READOUT_DONE_EDGES;
+    spi_taken_at(1'b0, readout_edge - 720, ADDR_ENERGY_LOW, 32'h0, value);
+    if (value != energy_before[31:0]) begin
+      fail($sformatf("ENERGY_LOW reads 0x%08h 720 edges before frame 1's readout ends, frame 0 gave 0x%08h", value,
+                     energy_before[31:0]));
+    end
+
+    // a clearing write taken at the set edge, where the set wins
+    write_taken_at(readout_edge, ADDR_STATUS, 32'h8);
+    expect_irq_change(readout_edge, 1'b1, "STATUS.readout_done set and cleared at one edge");
+    expect_irq_steady(readout_edge + 1, readout_edge + 40, 1'b1, "a clearing write at the set edge");
+    spi_expect(ADDR_STATUS, 32'h8, STATUS_FIXED);
+    read_energy("frame 1", energy);
+
+    // soft reset in frame 2's readout with STATUS.readout_done set
+    poll_frame_done(readout_edge + 6000, "frame 2");
+    write_irq_steady(ADDR_STATUS, 32'h1, 1'b1, "STATUS.frame_done cleared beside STATUS.readout_done");
+    wait_cycles(5000);
+    write_now(ADDR_CONTROL, 32'h3, reset_edge);
+    lose_tracking("soft reset in the status run");
+    check_in_readout(reset_edge, "the first soft reset");
+    spi_expect(ADDR_ENERGY_LOW, 32'h0);
+    spi_expect(ADDR_ENERGY_HIGH, 32'h0);
+    spi_expect(ADDR_STATUS, 32'h108, STATUS_FIXED);
+
+    // first edge after the start-up clear
+    spi_taken_at(1'b0, reset_edge + 2067, ADDR_STATUS, 32'h0, value);
+    if ((value & STATUS_FIXED) != 32'h8) begin
+      fail($sformatf("STATUS reads 0x%08h at W + 2067 of a soft reset, expected readout_done alone", value));
+    end
+    expect_irq_steady(reset_edge - 2, reset_edge + 2067, 1'b1, "a soft reset with STATUS.readout_done set");
+    $display("bench: a soft reset kept STATUS.readout_done and irq, and cleared ENERGY");
+    check_pix_clk_runs(reset_edge, "the first soft reset");
+    write_irq_change(ADDR_STATUS, 32'h8, 1'b0, "STATUS.readout_done cleared after a soft reset");
+
+    // the cut readout sets nothing before the next frame done
+    write_irq_steady(ADDR_IRQ_ENABLE, 32'h5, 1'b0, "IRQ_ENABLE written 0x5 with STATUS clear");
+    expect_frame_done_alone(reset_edge + 40_000, "frame 0 after the first soft reset", frame_done_edge);
+
+    // soft reset in that frame's readout with STATUS.readout_done clear
+    write_irq_change(ADDR_STATUS, 32'h1, 1'b0, "STATUS.frame_done cleared");
+    wait_cycles(5000);
+    write_now(ADDR_CONTROL, 32'h3, reset_edge);
+    lose_tracking("soft reset in the status run");
+    check_in_readout(reset_edge, "the second soft reset");
+    spi_expect(ADDR_STATUS, 32'h100, STATUS_FIXED);
+    check_pix_clk_runs(reset_edge, "the second soft reset");
+    expect_frame_done_alone(reset_edge + 40_000, "frame 0 after the second soft reset", frame_done_edge);
+    $display("bench: no readout cut by a soft reset set STATUS.readout_done");
+
+    // the first readout after the reset sets the bit again
+    write_irq_change(ADDR_IRQ_ENABLE, 32'h4, 1'b0, "IRQ_ENABLE[0] written 0 with STATUS.frame_done set");
+    catch_readout_done(frame_done_edge, "frame 0 after the second soft reset", readout_edge);
+
+    // rst_n in the next readout with STATUS.readout_done set
+    write_irq_steady(ADDR_STATUS, 32'h1, 1'b1, "STATUS.frame_done cleared beside STATUS.readout_done");
+    read_energy("frame 0 after the second soft reset", energy);
+    poll_frame_done(readout_edge + 6000, "frame 1 after the second soft reset");
+    write_irq_steady(ADDR_IRQ_ENABLE, 32'h5, 1'b1, "IRQ_ENABLE written 0x5");
+    wait_cycles(5000);
+    spi_lock.get(1);
+    check_in_readout(cycle - 1, "rst_n");
+    reset_low(4);
+    lose_tracking("rst_n in the status run");
+    @(posedge clk);
+    #(1.0);
+    spi_frame(1'b0, ADDR_STATUS, 32'h0, 48, value);
+    spi_lock.put(1);
+    if (value != 32'h0000_0100) begin
+      fail($sformatf("STATUS reads 0x%08h in the first frame after rst_n, expected 0x00000100", value));
+    end
+    spi_expect(ADDR_IRQ_ENABLE, 32'h0);
+    configure(s);
+    write_irq_steady(ADDR_IRQ_ENABLE, 32'h5, 1'b0, "IRQ_ENABLE written 0x5 after rst_n");
+    enable_capture(s);
+    expect_frame_done_alone(cycle + 40_000, "frame 0 after rst_n", frame_done_edge);
+    $display("bench: rst_n cleared STATUS.readout_done and IRQ_ENABLE, and its cut readout set nothing");
+    write_irq_change(ADDR_IRQ_ENABLE, 32'h4, 1'b0, "IRQ_ENABLE[0] written 0 with STATUS.frame_done set");
+    catch_readout_done(frame_done_edge, "frame 0 after rst_n", readout_edge);
+    read_energy("frame 0 after rst_n", energy);
+
+    // frame done keeps irq when STATUS.readout_done is cleared
+    write_irq_steady(ADDR_IRQ_ENABLE, 32'h5, 1'b1, "IRQ_ENABLE written 0x5");
+    write_irq_steady(ADDR_STATUS, 32'h8, 1'b1, "STATUS.readout_done cleared beside STATUS.frame_done");
+    spi_expect(ADDR_STATUS, 32'h1, STATUS_FIXED);
+    write_irq_change(ADDR_STATUS, 32'h1, 1'b0, "STATUS.frame_done cleared last");
+
+    // identifier and the bits that read back
+    spi_expect(ADDR_ID, 32'h4C53_5202);
+    spi_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
+    spi_expect(ADDR_IRQ_ENABLE, 32'h0000_0007);
+    spi_write(ADDR_STATUS, 32'hFFFF_FFFF);
+    spi_expect(ADDR_STATUS, 32'h0, STATUS_FIXED);
+    $display("bench: ID reads 0x4C535202, IRQ_ENABLE holds bits 0 to 2 and reserved bits read 0");
+
+    // frame done after each lever
+    test_levers();
+  endtask
+
+  // Earliest take edge for a write started now, with adc_clk at the given level after it
+  task automatic write_edge_at_adc_clk(input bit level, output longint take_edge);
+    @(negedge clk);
+    take_edge = next_write_edge() + 2;
+    if ((adc_clk ^ bit'((take_edge - cycle) % 2)) != level) begin
+      take_edge++;
+    end
+  endtask
+
+  task automatic write_at_adc_clk(input bit level, input bit [6:0] address, input bit [31:0] data,
+                                  output longint take_edge);
+    write_edge_at_adc_clk(level, take_edge);
+    write_taken_at(take_edge, address, data);
+    if (adc_clk_history[history_index(take_edge)] != level) begin
+      fail($sformatf("bench: adc_clk is %0d after clk edge %0d, where a write was aimed at adc_clk %0d",
+                     !level, take_edge, level));
+    end
+  endtask
+
+  task automatic soft_reset_at_adc_clk(input bit level, input string what, output longint reset_edge);
+    write_at_adc_clk(level, ADDR_CONTROL, 32'h3, reset_edge);
+    lose_tracking({what, " in the lever run"});
+    spi_write(ADDR_STATUS, 32'hF);
+    spi_write(ADDR_IRQ_ENABLE, 32'h1);
+    check_pix_clk_runs(reset_edge, what);
+  endtask
+
+  // Try to move frame done by one clk edge against pix_clk
+  // The readout of the second lever's frame runs on through the third lever,
+  // because capture disable leaves the readout alone, so its
+  // STATUS.readout_done edge is caught there without another frame.
+  task automatic test_levers();
+    string lever[3];
+    longint lever_edge;
+    longint frame_done_edge;
+    longint readout_edge;
+    lever = '{"a soft reset taken with adc_clk 0", "a soft reset taken with adc_clk 1",
+              "adc_dco one clk period later and capture enabled with adc_clk 1"};
+
+    // soft reset with either adc_clk level after it
+    for (int i = 0; i < 2; i++) begin
+      soft_reset_at_adc_clk(bit'(i), lever[i], lever_edge);
+      catch_frame_done(lever_edge + 80_000, {"the frame after ", lever[i]}, frame_done_edge);
+      if (finished) begin
+        return;
+      end
+      $display("bench: lever %0d, %s at clk edge %0d: passed, frame done at clk edge %0d with pix_clk rising, first pixel %0d edges later",
+               i + 1, lever[i], lever_edge, frame_done_edge, FIRST_PIXEL_EDGES);
+    end
+
+    // readout done of lever 2's frame on IRQ_ENABLE[2] alone
+    write_irq_change(ADDR_IRQ_ENABLE, 32'h4, 1'b0, "IRQ_ENABLE[0] written 0 with STATUS.frame_done set");
+    spi_write(ADDR_STATUS, 32'h1);
+
+    // adc_dco later and capture restarted
+    dco_delay = dco_delay + period_ns;
+    spi_write(ADDR_CONTROL, 32'h0);
+    write_at_adc_clk(1'b1, ADDR_CONTROL, 32'h1, lever_edge);
+    $display("bench: %s at clk edge %0d", lever[2], lever_edge);
+
+    catch_readout_done(frame_done_edge, {"the frame after ", lever[1]}, readout_edge);
+    if (finished) begin
+      return;
+    end
+    $display("bench: lever 2, %s: STATUS.readout_done %0d edges after its frame done", lever[1], READOUT_DONE_EDGES);
+
+    // next frame done on IRQ_ENABLE[0] alone
+    write_irq_change(ADDR_IRQ_ENABLE, 32'h1, 1'b0, "IRQ_ENABLE[2] written 0 with STATUS.readout_done set");
+    catch_frame_done(lever_edge + 80_000, {"the frame after ", lever[2]}, frame_done_edge);
+    if (finished) begin
+      return;
+    end
+    $display("bench: lever 3, %s at clk edge %0d: passed, frame done at clk edge %0d with pix_clk rising, first pixel %0d edges later",
+             lever[2], lever_edge, frame_done_edge, FIRST_PIXEL_EDGES);
+  endtask
diff --git a/tb/bench_tests.svh b/tb/bench_tests.svh
--- a/tb/bench_tests.svh
+++ b/tb/bench_tests.svh
@@ -711,7 +711,7 @@
     // every read-write register with two patterns
     rw_address = '{ADDR_CONTROL, ADDR_IRQ_ENABLE, ADDR_FRAME_LENGTH, ADDR_X_INCREMENT, ADDR_Y_INCREMENT,
                    ADDR_X_GAINS, ADDR_Y_GAINS, ADDR_X_OFFSET, ADDR_Y_OFFSET, ADDR_DITHER, ADDR_FRAME_LENGTH};
-    rw_mask = '{32'h0000_0005, 32'h0000_0003, 32'h00FF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h00FF_FF0F,
+    rw_mask = '{32'h0000_0005, 32'h0000_0007, 32'h00FF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h00FF_FF0F,
                 32'h00FF_FF0F, 32'h0000_FFFF, 32'h0000_FFFF, 32'hFFFF_FFFF, 32'h00FF_FFFF};
     foreach (rw_address[i]) begin
       pattern = random_word();
@@ -1086,6 +1086,7 @@
       "spi": test_spi();
       "frame_length": test_frame_length();
       "dither": test_dither();
+      "readout_status": test_readout_status();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     pass();
diff --git a/tb/bench_track.svh b/tb/bench_track.svh
--- a/tb/bench_track.svh
+++ b/tb/bench_track.svh
@@ -2,7 +2,7 @@
 
   // host view of the register file
   registers_t shadow;
-  bit [1:0] irq_enable_shadow;
+  bit [2:0] irq_enable_shadow;
 
   // current datapath epoch, from one datapath reset to the next
   int epoch;
@@ -163,7 +163,7 @@
       write_register(shadow, address, data);
     end
     if (address == ADDR_IRQ_ENABLE) begin
-      irq_enable_shadow = data[1:0];
+      irq_enable_shadow = data[2:0];
     end
     if (model_register(address) && tracking) begin
       if (uncertain_write_pending && address == uncertain_address && !start_pending) begin
diff --git a/tb/nefyn_lsr_tb.sv b/tb/nefyn_lsr_tb.sv
--- a/tb/nefyn_lsr_tb.sv
+++ b/tb/nefyn_lsr_tb.sv
@@ -55,5 +55,6 @@ module nefyn_lsr_tb;
   `include "bench_track.svh"
   `include "bench_pixel.svh"
   `include "bench_tests.svh"
+  `include "bench_status.svh"
 
 endmodule
