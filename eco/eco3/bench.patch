diff --git a/tb/bench.json b/tb/bench.json
--- a/tb/bench.json
+++ b/tb/bench.json
@@ -7,12 +7,12 @@
   "timescale": "1ns/1ps",
   "plusargs": [
     "+test=workload +seed=1",
-    "+test=resets +seed=2",
-    "+test=reset_mix +seed=3",
+    "+test=resets +seed=2 +then=bus_reset +rising=line",
+    "+test=reset_mix +seed=3 +then=bus_reset +rising=blanking",
     "+test=reset_cycles +seed=4",
-    "+test=swap +seed=5",
+    "+test=swap +seed=5 +then=dither_pause +long_pause=x",
     "+test=saturation +seed=6",
-    "+test=edges +seed=7",
+    "+test=edges +seed=7 +then=dither_pause +long_pause=y",
     "+test=dco_sweep +seed=8",
     "+test=spi +seed=9",
     "+test=frame_length +seed=10",
diff --git a/tb/bench_bus_reset.svh b/tb/bench_bus_reset.svh
new file mode 100644
--- /dev/null
+++ b/tb/bench_bus_reset.svh
@@ -0,0 +1,132 @@
+// Pixel bus at a soft reset
+
+  localparam int LINE_CLOCKS = 132;
+  localparam int BUS_RESET_LINE = 32;
+
+  // bus levels after each clk edge, by edge number
+  bit [11:0] bus_history[HISTORY];
+
+  always @(negedge clk) begin
+    bus_history[int'(cycle % HISTORY)] = {pix_data, pix_fv, pix_lv};
+  end
+
+  function automatic string bus_text(bit [11:0] bus);
+    return $sformatf("pix_fv %0d, pix_lv %0d, pix_data %0d", bus[1], bus[0], bus[11:2]);
+  endfunction
+
+  // First pixel of a line, from a given column on, that the model gives a nonzero value
+  function automatic int bright_column(int line_index, int first_column);
+    for (int x = first_column; x < SIDE; x++) begin
+      if (candidates[0].frames[0].pixels[line_index * SIDE + x] != 10'd0) begin
+        return x;
+      end
+    end
+    return -1;
+  endfunction
+
+  // Soft reset taken at clk edge W while the bus shows column x of a line of
+  // frame 0, where columns 128 to 131 are the blanking. With rising set, pix_clk
+  // falls at W and rises at W + 1, so the bus must keep its value there.
+  task automatic bus_reset_round(bit rising, bit in_blanking);
+    longint frame_done_edge;
+    longint load_edge;
+    longint reset_edge;
+    longint idle_edge;
+    bit [11:0] held;
+    bit [11:0] seen;
+    string place;
+    string aimed_edge;
+    string wanted;
+    int column;
+
+    // frame 0 of this epoch on the bus, past the interrupt service
+    wait_frames_done(1);
+    if (finished) begin
+      return;
+    end
+    frame_done_edge = frame_irq_cycle[0] - 1;
+    check_first_pixel(frame_done_edge, "frame 0");
+    wait_cycles(4000);
+    if (candidates.size() == 0 || candidates[0].frames.size() == 0) begin
+      fail("bench: no model of frame 0 to aim the soft reset at");
+      return;
+    end
+
+    // pick the bus state and the take edge
+    if (in_blanking) begin
+      column = SIDE + 1;
+      place = $sformatf("the blanking after line %0d", BUS_RESET_LINE);
+    end else begin
+      column = bright_column(BUS_RESET_LINE, 16);
+      if (column < 0) begin
+        fail($sformatf("bench: the model gives no nonzero pixel in line %0d", BUS_RESET_LINE));
+        return;
+      end
+      place = $sformatf("line %0d at pixel %0d", BUS_RESET_LINE, column);
+    end
+    load_edge = frame_done_edge + FIRST_PIXEL_EDGES + 2 * (LINE_CLOCKS * BUS_RESET_LINE + column);
+    reset_edge = rising ? load_edge : load_edge + 1;
+    idle_edge = rising ? reset_edge + 2 : reset_edge + 1;
+    aimed_edge = rising ? "rising" : "falling";
+    $display("bench: soft reset aimed at clk edge %0d, in %s, with pix_clk %s at W + 1", reset_edge, place, aimed_edge);
+    write_taken_at(reset_edge, ADDR_CONTROL, 32'h3);
+
+    // check the bus state at W
+    wait_past(reset_edge + 4);
+    if (finished) begin
+      return;
+    end
+    if (pix_clk_edge(reset_edge + 1) != aimed_edge) begin
+      fail($sformatf("bench: pix_clk is %s at W + 1, where the soft reset was aimed at it %s", pix_clk_edge(reset_edge + 1),
+                     aimed_edge));
+      return;
+    end
+    held = bus_history[history_index(reset_edge)];
+    if (!held[1] || held[0] != !in_blanking || (!in_blanking && held[11:2] == 10'd0)) begin
+      wanted = in_blanking ? "a blanking clock" : "a nonzero pixel";
+      fail($sformatf("bench: the bus shows %s at W, not %s", bus_text(held), wanted));
+      return;
+    end
+
+    // kept up to the first edge from W + 1 on where pix_clk falls, idle from there
+    for (longint e = reset_edge + 1; e <= reset_edge + 4; e++) begin
+      seen = bus_history[history_index(e)];
+      if (e < idle_edge && seen != held) begin
+        fail($sformatf("the bus shows %s at clk edge W + %0d, where pix_clk is %s, after %s at W, but it must keep its value through W + %0d",
+                       bus_text(seen), e - reset_edge, pix_clk_edge(e), bus_text(held), idle_edge - reset_edge - 1));
+        return;
+      end
+      if (e >= idle_edge && seen != '0) begin
+        fail($sformatf("the bus shows %s at clk edge W + %0d, where it must be idle from W + %0d", bus_text(seen),
+                       e - reset_edge, idle_edge - reset_edge));
+        return;
+      end
+    end
+    wanted = rising ? "kept at W + 1 and idle from W + 2" : "idle from W + 1";
+    $display("bench: soft reset taken at clk edge W = %0d in %s (%s): bus %s", reset_edge, place, bus_text(held), wanted);
+  endtask
+
+  //-------------------------------------------------------------------
+  // bus_reset: soft resets with pix_clk rising and falling at W + 1, in a line and in its blanking
+  task automatic test_bus_reset();
+    setup_t s;
+    string rising_place;
+    bit rising_in_blanking;
+    s = default_setup();
+    rising_place = "line";
+    void'($value$plusargs("rising=%s", rising_place));
+    if (rising_place != "line" && rising_place != "blanking") begin
+      fail($sformatf("bench: +rising=%s, expected line or blanking", rising_place));
+      return;
+    end
+    rising_in_blanking = (rising_place == "blanking");
+    boot(s);
+
+    // pix_clk rising at W + 1, then falling at W + 1 in the other place
+    bus_reset_round(1'b1, rising_in_blanking);
+    bus_reset_round(1'b0, !rising_in_blanking);
+
+    // a whole frame after the last soft reset
+    wait_frames_checked(1);
+    expect_frames_checked(1);
+  endtask
diff --git a/tb/bench_dither_pause.svh b/tb/bench_dither_pause.svh
new file mode 100644
--- /dev/null
+++ b/tb/bench_dither_pause.svh
@@ -0,0 +1,230 @@
+// Dither updates after capture pauses
+
+  localparam int FRAME_DONE_EDGES = 8;
+  localparam int SHORT_PAUSE_EDGES = 16000;
+
+  // path index of the last sample before a pause
+  longint path_before_pause;
+
+  // Note where the mirror path stands at an adc_dco edge, before the data for the next one
+  task automatic note_path_at(int edge_index);
+    while (edge_count <= edge_index) begin
+      @(posedge adc_dco);
+      #(0.5);
+    end
+    path_before_pause = sample_index - 1;
+  endtask
+
+  // Turn capture off at the event edge of frame f's last sample, with dither kept
+  // on, and drop every later adc_dco edge in the model until capture is back
+  task automatic pause_after_frame(input int f, output longint stop_edge);
+    int last_edge;
+    stop_edge = frame_irq_cycle[f - 1] - 1 - FRAME_DONE_EDGES + 2 * longint'(MIN_FRAME_LENGTH);
+    if (candidates.size() == 0) begin
+      fail($sformatf("bench: no model of frame %0d to aim the pause at", f));
+      return;
+    end
+    last_edge = candidates[0].predict_last_edge();
+    foreach (candidates[i]) begin
+      if (candidates[i].model.frame != f || candidates[i].predict_last_edge() != last_edge) begin
+        fail($sformatf("bench: the hypotheses disagree on the last sample of frame %0d", f));
+        return;
+      end
+    end
+
+    fork
+      note_path_at(last_edge);
+    join_none
+
+    $display("bench: CONTROL = 0x4 aimed at clk edge %0d, the event edge of frame %0d's last sample (adc_dco edge %0d)",
+             stop_edge, f, last_edge);
+    write_taken_at(stop_edge, ADDR_CONTROL, 32'h4);
+    foreach (candidates[i]) begin
+      if (candidates[i].next_edge > last_edge + 1) begin
+        fail("bench: the model passed the pause before it was noted");
+        return;
+      end
+      candidates[i].gap_first.push_back(last_edge + 1);
+      candidates[i].gap_last.push_back(MAX_EDGES);
+    end
+  endtask
+
+  // Check that frame f ended at the pause and that the swap into frame f + 1 waits
+  task automatic expect_paused(int f, longint stop_edge);
+    bit [31:0] status;
+    longint frame_done_edge;
+    wait_frames_done(f + 1);
+    if (finished) begin
+      return;
+    end
+    frame_done_edge = frame_irq_cycle[f] - 1;
+    if (frame_done_edge != stop_edge + FRAME_DONE_EDGES) begin
+      fail($sformatf("frame %0d done at clk edge %0d, expected %0d, %0d edges after the event edge of its last sample",
+                     f, frame_done_edge, stop_edge + FRAME_DONE_EDGES, FRAME_DONE_EDGES));
+      return;
+    end
+    spi_read(ADDR_STATUS, status);
+    if (status[9] != bit'(f % 2)) begin
+      fail($sformatf("STATUS.filling_buffer is %0d with capture off after frame %0d, so frame %0d started before the pause",
+                     status[9], f, f + 1));
+    end
+  endtask
+
+  // Enable capture at clk edge W and start the mirror path again at the first
+  // sample, which is the third adc_dco edge after the FIFO read side leaves
+  // reset at W + 1, or the fourth when that release falls close to an edge
+  task automatic resume_capture(longint resume_edge);
+    int first_low;
+    int first_high;
+    string later;
+    candidate forked[$];
+    fork
+      write_taken_at(resume_edge, ADDR_CONTROL, 32'h5);
+      follow_resume(resume_edge + 1, first_low, first_high);
+    join
+    foreach (candidates[i]) begin
+      for (int first = first_low; first <= first_high; first++) begin
+        candidate copy;
+        copy = candidates[i].clone($sformatf("%s, capture resumed at edge %0d", candidates[i].label, first));
+        copy.gap_last[copy.gap_last.size() - 1] = first - 1;
+        if (copy.next_edge > first) begin
+          copy.next_edge = first;
+        end
+        forked.push_back(copy);
+      end
+    end
+    candidates = forked;
+    later = (first_high > first_low) ? " or one later" : "";
+    $display("bench: capture enabled at clk edge %0d, first sample at adc_dco edge %0d%s", resume_edge, first_low, later);
+  endtask
+
+  task automatic follow_resume(input longint release_edge, output int first_low, output int first_high);
+    real release_time;
+    int after;
+    while (cycle < release_edge) begin
+      @(negedge clk);
+    end
+    release_time = $realtime - half_period;
+    while (edge_count == 0 || edge_time[edge_count - 1] <= release_time) begin
+      #(1.0);
+    end
+    after = edge_after(release_time);
+    first_low = after + 2;
+    first_high = (edge_time[after] - release_time < CLOSE_NS) ? after + 3 : after + 2;
+
+    // the drive after edge first_low - 1 gives the first sample its data
+    if (edge_time[after] + data_valid_ns + 1.0 > $realtime) begin
+      #(edge_time[after] + data_valid_ns + 1.0 - $realtime);
+    end
+    sample_index = path_before_pause + 1;
+  endtask
+
+  function automatic int step_sign(longint plus, longint minus);
+    return (plus < minus) ? 1 : (minus < plus) ? -1 : 0;
+  endfunction
+
+  function automatic string step_text(int sign);
+    return (sign > 0) ? $sformatf("+%0d", shadow.step) : (sign < 0) ? $sformatf("-%0d", shadow.step) : "no step";
+  endfunction
+
+  // Read both offsets after the swap into frame f and compare them with the model
+  task automatic check_offsets_after(int f, int axis, longint pause_edges);
+    bit [31:0] value[2];
+    bit [15:0] expected[2];
+    longint energy[$];
+    string name[2];
+    string kind;
+    string axis_name;
+    int right;
+    int wrong;
+    name = '{"X_OFFSET", "Y_OFFSET"};
+    wait_cycles(200);
+    spi_read(ADDR_X_OFFSET, value[0]);
+    spi_read(ADDR_Y_OFFSET, value[1]);
+    foreach (candidates[i]) begin
+      void'(advance(candidates[i], edge_count, f, 1'b1));
+    end
+    if (candidates.size() == 0 || candidates[0].model.frame < f) begin
+      fail($sformatf("bench: the model has not reached frame %0d after capture resumed", f));
+      return;
+    end
+    energy = candidates[0].model.energies;
+    expected[0] = candidates[0].model.offset_at_start[f][0];
+    expected[1] = candidates[0].model.offset_at_start[f][1];
+    right = step_sign(energy[f - 3], energy[f - 2]);
+    wrong = step_sign(energy[f - 2], energy[f - 1]);
+    kind = (pause_edges > READOUT_DONE_EDGES) ? "longer" : "shorter";
+    $display("bench: swap into frame %0d after a pause of %0d clk edges, %s than a readout: E(%0d) %0d, E(%0d) %0d, E(%0d) %0d",
+             f, pause_edges, kind, f - 3, energy[f - 3], f - 2, energy[f - 2], f - 1, energy[f - 1]);
+    axis_name = (axis == 0) ? "X" : "Y";
+    for (int a = 0; a < 2; a++) begin
+      if (value[a][15:0] == expected[a] && value[a][31:16] == 16'h0) begin
+        continue;
+      end
+      if (a != axis) begin
+        fail($sformatf("%s reads 0x%08h after the swap into frame %0d, model 0x%04h", name[a], value[a], f, expected[a]));
+        return;
+      end
+      fail($sformatf("%s reads 0x%04h after the swap into frame %0d, model 0x%04h: E(%0d) %0d at %s+ against E(%0d) %0d at %s- gives %s, and %s comes from E(%0d) against E(%0d) %0d (capture paused for %0d clk edges, %s than a readout)",
+                     name[a], value[a][15:0], f, expected[a], f - 3, energy[f - 3], axis_name, f - 2, energy[f - 2], axis_name,
+                     step_text(right), step_text(wrong), f - 2, f - 1, energy[f - 1], pause_edges, kind));
+      return;
+    end
+    if (right == wrong) begin
+      fail($sformatf("bench: E(%0d) against E(%0d) gives the same step as E(%0d) against E(%0d), so this scene cannot tell them apart",
+                     f - 3, f - 2, f - 2, f - 1));
+      return;
+    end
+    $display("bench: %s 0x%04h and %s 0x%04h after the swap into frame %0d, equal to the model (%s on %s)", name[0],
+             value[0][15:0], name[1], value[1][15:0], f, step_text(right), name[axis]);
+  endtask
+
+  //-------------------------------------------------------------------
+  // dither_pause: capture off from the last sample of frame 2 and of frame 4, so
+  // that the X and Y updates follow pauses, one longer and one shorter than a readout
+  task automatic test_dither_pause();
+    setup_t s;
+    string long_axis;
+    longint stop_edge;
+    longint pause_edges[2];
+    s = default_setup();
+    s.frame_length = 24'd0;
+    s.x_gains = 32'h0000_0004;
+    s.y_gains = 32'h0000_0004;
+    s.dither = 32'h0067_0400;
+    s.dither_enable = 1'b1;
+    scene_kind = 2;
+    scene_noise = 0;
+    position_noise = 0;
+
+    // Mirror offsets equal to the amplitude put each update between a sharp
+    // frame and a blurred one, so E(f-2) is the largest of the three energies
+    optical_offset[0] = TWO_PI * 1024.0 / 65536.0;
+    optical_offset[1] = TWO_PI * 1024.0 / 65536.0;
+    long_axis = "x";
+    void'($value$plusargs("long_pause=%s", long_axis));
+    if (long_axis != "x" && long_axis != "y") begin
+      fail($sformatf("bench: +long_pause=%s, expected x or y", long_axis));
+      return;
+    end
+    pause_edges[0] = (long_axis == "x") ? READOUT_DONE_EDGES + FRAME_DONE_EDGES + 1 : SHORT_PAUSE_EDGES;
+    pause_edges[1] = (long_axis == "y") ? READOUT_DONE_EDGES + FRAME_DONE_EDGES + 1 : SHORT_PAUSE_EDGES;
+    boot(s);
+
+    // X update at the swap into frame 3
+    wait_frames_done(2);
+    wait_cycles(6000);
+    pause_after_frame(2, stop_edge);
+    expect_paused(2, stop_edge);
+    resume_capture(stop_edge + pause_edges[0]);
+    check_offsets_after(3, 0, pause_edges[0]);
+
+    // Y update at the swap into frame 5
+    wait_frames_done(4);
+    wait_readout_line(3, 24);
+    pause_after_frame(4, stop_edge);
+    expect_paused(4, stop_edge);
+    resume_capture(stop_edge + pause_edges[1]);
+    check_offsets_after(5, 1, pause_edges[1]);
+    expect_frames_checked(4);
+  endtask
diff --git a/tb/bench_pixel.svh b/tb/bench_pixel.svh
--- a/tb/bench_pixel.svh
+++ b/tb/bench_pixel.svh
@@ -148,13 +148,59 @@
   int irq_epoch;
   event irq_rose;
 
+  // FIFO release after a soft reset, W + 2067
+  localparam int FIFO_RELEASE_EDGES = 2067;
+
+  // Take edge W of the last soft reset, the third clk edge after SPI edge 40
+  // or the fourth when edge 40 falls close to a clk edge
+  longint soft_reset_edge_low;
+  longint soft_reset_edge_high;
+
   initial begin
     previous_outputs = '0;
     previous_pix_clk = 1'b0;
     irq_previous = 1'b0;
     cs_high_cycles = 0;
+    soft_reset_edge_low = -1000000;
+    soft_reset_edge_high = -1000000;
   end
 
+  initial begin
+    real commit_time;
+    longint commit_cycle;
+    forever begin
+      @(soft_reset_committed);
+      commit_time = $realtime;
+      commit_cycle = cycle;
+      @(posedge clk);
+      soft_reset_edge_low = commit_cycle + 3;
+      soft_reset_edge_high = ($realtime - commit_time < CLOSE_NS) ? commit_cycle + 4 : commit_cycle + 3;
+    end
+  end
+
+  // The bus goes idle at the first edge from W + 1 on at which pix_clk falls,
+  // and stays idle through the start-up clear
+  function automatic bit bus_idle_due();
+    return (cycle == soft_reset_edge_high + 1 && !pix_clk)
+        || (cycle >= soft_reset_edge_high + 2 && cycle <= soft_reset_edge_low + FIFO_RELEASE_EDGES);
+  endfunction
+
+  function automatic string bus_change_text();
+    string text;
+    string clock_change;
+    string later;
+    clock_change = (!previous_pix_clk && pix_clk) ? "rose" : "did not toggle";
+    text = $sformatf("pix_fv %0d to %0d, pix_lv %0d to %0d, pix_data %0d to %0d at clk edge %0d, where pix_clk %s",
+                     previous_outputs[1], pix_fv, previous_outputs[0], pix_lv, previous_outputs[11:2], pix_data, cycle,
+                     clock_change);
+    if (cycle >= soft_reset_edge_low && cycle <= soft_reset_edge_low + FIFO_RELEASE_EDGES) begin
+      later = (soft_reset_edge_high != soft_reset_edge_low) ? " or one later" : "";
+      text = {text, $sformatf(" (W + %0d of a soft reset taken at clk edge W = %0d%s)", cycle - soft_reset_edge_low,
+                              soft_reset_edge_low, later)};
+    end
+    return {text, ", but the bus may change only where pix_clk falls"};
+  endfunction
+
   always @(negedge clk) begin
     if (monitors_on) begin
       if (!rst_n) begin
@@ -162,12 +208,15 @@
           fail("outputs not idle during rst_n");
         end
       end else begin
+        // rst_n clears the bus asynchronously in either pix_clk phase, so the
+        // cycles around it are exempt. A soft reset is not.
         if ({pix_data, pix_fv, pix_lv} != previous_outputs && !(previous_pix_clk && !pix_clk)
-            && cycle > soft_reset_cycle + 64 && cycle > rst_n_cycle + 8) begin
-          fail("pix_data, pix_fv or pix_lv changed at a clk edge where pix_clk did not fall");
+            && cycle > rst_n_cycle + 8) begin
+          fail(bus_change_text());
         end
-        if (cycle > soft_reset_cycle + 40 && cycle < soft_reset_cycle + 2000 && (pix_fv || pix_lv || pix_data != 10'd0)) begin
-          fail("pixel bus not idle during a soft reset");
+        if (bus_idle_due() && (pix_fv || pix_lv || pix_data != 10'd0)) begin
+          fail($sformatf("pixel bus not idle at clk edge W + %0d of a soft reset taken at clk edge W = %0d (pix_fv %0d, pix_lv %0d, pix_data %0d)",
+                         cycle - soft_reset_edge_low, soft_reset_edge_low, pix_fv, pix_lv, pix_data));
         end
         if (irq && !irq_previous) begin
           irq_edge = edge_count;
diff --git a/tb/bench_status.svh b/tb/bench_status.svh
--- a/tb/bench_status.svh
+++ b/tb/bench_status.svh
@@ -9,9 +9,9 @@
   localparam bit [6:0] ADDR_UNUSED = 7'h07;
   localparam int HISTORY = 1 << 16;
 
-  // ID fields from release 1.2
+  // ID fields from release 1.3
   localparam bit [23:0] PART_CODE = 24'h4C_5352;
-  localparam bit [7:0] REVISION_CODE = 8'h03;
+  localparam bit [7:0] REVISION_CODE = 8'h04;
 
   // port levels after each clk edge, by edge number
   bit irq_history[HISTORY];
@@ -300,7 +300,7 @@
     write_irq_steady(ADDR_ID, 32'hFFFF_FFFF, 1'b1, "an ID write of 0xFFFFFFFF");
     read_irq_steady(ADDR_STATUS, 32'h8, STATUS_FIXED, 1'b1, "the first STATUS read after an ID write of 0xFFFFFFFF");
     read_irq_steady(ADDR_STATUS, 32'h8, STATUS_FIXED, 1'b1, "the second STATUS read after an ID write of 0xFFFFFFFF");
-    spi_expect(ADDR_ID, 32'h4C53_5203);
+    spi_expect(ADDR_ID, 32'h4C53_5204);
     write_irq_steady(ADDR_UNUSED, 32'hFFFF_FFFF, 1'b1, "a write of 0xFFFFFFFF to the unused address 0x07");
     spi_expect(ADDR_UNUSED, 32'h0);
     write_irq_steady(ADDR_IRQ_ENABLE, 32'hD, 1'b1, "IRQ_ENABLE written 0xD with reserved bit 3");
@@ -414,24 +414,24 @@
 
     // identifier, its two codes and writes that must leave it
     if (ID_VALUE != {PART_CODE, REVISION_CODE}) begin
-      fail($sformatf("the model's ID_VALUE is 0x%08h, but ID reads 0x%08h from release 1.2", ID_VALUE,
+      fail($sformatf("the model's ID_VALUE is 0x%08h, but ID reads 0x%08h from release 1.3", ID_VALUE,
                      {PART_CODE, REVISION_CODE}));
     end
-    spi_expect(ADDR_ID, 32'h4C53_5203);
+    spi_expect(ADDR_ID, 32'h4C53_5204);
     expect_id("at the second of two reads in a row");
-    id_writes = '{32'h0000_0000, 32'hFFFF_FFFF, ~32'h4C53_5203, 32'h4C53_5202};
+    id_writes = '{32'h0000_0000, 32'hFFFF_FFFF, ~32'h4C53_5204, 32'h4C53_5203};
     foreach (id_writes[i]) begin
       spi_write(ADDR_ID, id_writes[i]);
       expect_id($sformatf("after an ID write of 0x%08h", id_writes[i]));
     end
-    $display("bench: ID keeps part code 0x4C5352 and revision code 0x03 through writes of 0, 0xFFFFFFFF, its complement and 0x4C535202");
+    $display("bench: ID keeps part code 0x4C5352 and revision code 0x04 through writes of 0, 0xFFFFFFFF, its complement and 0x4C535203");
 
     // bits that read back
     spi_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
     spi_expect(ADDR_IRQ_ENABLE, 32'h0000_0007);
     spi_write(ADDR_STATUS, 32'hFFFF_FFFF);
     spi_expect(ADDR_STATUS, 32'h0, STATUS_FIXED);
-    $display("bench: ID reads 0x4C535203, IRQ_ENABLE holds bits 0 to 2 and reserved bits read 0");
+    $display("bench: ID reads 0x4C535204, IRQ_ENABLE holds bits 0 to 2 and reserved bits read 0");
 
     // frame done after each lever
     test_levers();
diff --git a/tb/bench_tests.svh b/tb/bench_tests.svh
--- a/tb/bench_tests.svh
+++ b/tb/bench_tests.svh
@@ -1071,10 +1071,8 @@
     spi_write(address, data);
   endtask
 
-  //-------------------------------------------------------------------
-  initial begin
-    #(5.0);
-    case (test_name)
+  task automatic run_test(string name);
+    case (name)
       "workload": test_workload();
       "resets": test_resets();
       "reset_mix": test_reset_mix();
@@ -1087,7 +1085,32 @@
       "frame_length": test_frame_length();
       "dither": test_dither();
       "readout_status": test_readout_status();
-      default: fail($sformatf("unknown test %s", test_name));
+      "bus_reset": test_bus_reset();
+      "dither_pause": test_dither_pause();
+      default: fail($sformatf("unknown test %s", name));
     endcase
+  endtask
+
+  //-------------------------------------------------------------------
+  initial begin
+    string next_test;
+    #(5.0);
+    run_test(test_name);
+
+    // Run a second test from rst_n when +then names one
+    // The sign-off command takes at most 12 runs, so the tests of release 1.3 share
+    // runs with earlier ones. The second test boots the chip again, which starts a
+    // new epoch of the model.
+    if ($value$plusargs("then=%s", next_test)) begin
+      spi_lock.get(1);
+      #(random_real(0.5, period_ns - 0.5));
+      rst_n = 1'b0;
+      rst_n_cycle = cycle;
+      $display("bench: rst_n low at cycle %0d, then test %s", cycle, next_test);
+      spi_lock.put(1);
+      repeat (4) @(posedge clk);
+      test_name = next_test;
+      run_test(next_test);
+    end
     pass();
   end
diff --git a/tb/bench_track.svh b/tb/bench_track.svh
--- a/tb/bench_track.svh
+++ b/tb/bench_track.svh
@@ -30,6 +30,7 @@
   int latency_high;
   int write_delay_edges;
   longint soft_reset_cycle;
+  event soft_reset_committed;
   longint rst_n_cycle;
   bit adapt_latency;
   bit diagnose_gaps;
@@ -183,6 +184,7 @@
     end
     if (address == ADDR_CONTROL && data[1]) begin
       soft_reset_cycle = cycle;
+      ->soft_reset_committed;
       $display("bench: soft reset committed at cycle %0d", cycle);
       datapath_reset(1'b0);
     end
diff --git a/tb/nefyn_lsr_tb.sv b/tb/nefyn_lsr_tb.sv
--- a/tb/nefyn_lsr_tb.sv
+++ b/tb/nefyn_lsr_tb.sv
@@ -56,5 +56,7 @@
   `include "bench_pixel.svh"
   `include "bench_tests.svh"
   `include "bench_status.svh"
+  `include "bench_bus_reset.svh"
+  `include "bench_dither_pause.svh"
 
 endmodule
