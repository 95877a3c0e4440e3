diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -32,7 +32,7 @@
     "inc": ["tb"],
     "data": ["tests/cases"],
     "seconds": 40,
-    "plusargs": ["+test=workload +seed=1", "+test=cases +seed=2", "+test=table +seed=3", "+test=timeout +seed=4", "+test=sequencer +seed=5", "+test=fifo +seed=6", "+test=conditions +seed=7", "+test=registers +seed=8", "+test=random +seed=9", "+test=reset_core +seed=10", "+test=reset_apb +seed=11", "+test=reset_both +seed=12"]
+    "plusargs": ["+test=workload +seed=1", "+test=cases +seed=2", "+test=table +seed=3 +test2=fifo +seed2=6", "+test=timeout +seed=4", "+test=sequencer +seed=5", "+test=conditions +seed=7", "+test=registers +seed=8", "+test=random +seed=9", "+test=reset_core +seed=10", "+test=reset_apb +seed=11", "+test=reset_both +seed=12", "+test=force +seed=15"]
   },
   "spec": "doc/interface.rst",
   "model": "model/trigger_model.py",
diff -ruN a/tb/apb_master.svh b/tb/apb_master.svh
--- a/tb/apb_master.svh
+++ b/tb/apb_master.svh
@@ -58,6 +58,9 @@
     int  gap;
     real setup_time;
     bit  apb_reset_met;
+    bit  force_write;
+    force_write = write && {address[11:2], 2'b00} == FORCE_TRIGGER;
+    if (force_write) prepare_force_write();
     apb_align();
     setup_edge  = int'(apb_edges) + 1;
     apb_setup_edge = setup_edge;
@@ -73,6 +76,7 @@
     master_pwrite  = write;
     master_paddr   = address;
     master_pwdata  = write ? wdata : $urandom();
+    force_setup_armed = force_write;
     -> apb_drive;
     @(negedge apb_clk);
     master_penable = 1'b1;
@@ -100,6 +104,7 @@
       @(negedge apb_clk);
       waits++;
     end
+    force_setup_armed = 1'b0;
     master_psel    = 1'b0;
     master_penable = 1'b0;
     -> apb_drive;
diff -ruN a/tb/directed_tests.svh b/tb/directed_tests.svh
--- a/tb/directed_tests.svh
+++ b/tb/directed_tests.svh
@@ -22,9 +22,9 @@
       directed_trig.delete(m);
     end
     if (directed_record.exists(m)) begin
-      if (!model_record.exists(m) || model_record[m] != directed_record[m])
+      if (model_trig_at(m) == 0 || model_record_at(m) != directed_record[m])
         fail($sformatf("bench model record %s against the directed %s",
-                       model_record.exists(m) ? hex64(model_record[m]) : "none", hex64(directed_record[m])));
+                       (model_trig_at(m) != 0) ? hex64(model_record_at(m)) : "none", hex64(directed_record[m])));
       directed_record.delete(m);
     end
   endfunction
diff -ruN a/tb/engine_model.svh b/tb/engine_model.svh
--- a/tb/engine_model.svh
+++ b/tb/engine_model.svh
@@ -3,6 +3,9 @@
   localparam int MAX_CONDITIONS = 16;
   localparam int FIFO_DEPTH     = 256;
 
+  localparam logic [7:0]  REVISION      = 8'h02;
+  localparam logic [11:0] FORCE_TRIGGER = 12'h044;
+
   // Header kinds
   localparam int KIND_OTHER       = 0;
   localparam int KIND_MEMORY_READ = 1;
@@ -101,6 +104,9 @@
   logic [63:0] model_record [longint];
   longint      model_source [longint];
 
+  // Forced pulses by cycle, kept apart from the sequenced ones
+  logic [3:0]  model_forced [longint];
+
   // Last events, for directed checks
   model_event_t last_header_event;
   logic [3:0]   last_limit_hit;
@@ -170,6 +176,7 @@
     model_trig.delete();
     model_record.delete();
     model_source.delete();
+    model_forced.delete();
     fifo_records.delete();
     fifo_push_cycles.delete();
     last_pop_cycle    = -64'sd1000000000;
@@ -590,6 +597,28 @@
     end
   endfunction
 
+  // Forced pulse of a FORCE_TRIGGER write that the core domain performs at edge w
+  // The write passes by the sequencer and the prescalers, so model_step never sees it.
+  function automatic void model_force(longint w, logic [3:0] bits);
+    if (bits == 0) return;
+    model_forced[w] = (model_forced.exists(w) ? model_forced[w] : 4'd0) | bits;
+  endfunction
+
+  function automatic logic [3:0] model_trig_at(longint m);
+    logic [3:0] trig;
+    trig = model_trig.exists(m) ? model_trig[m] : 4'd0;
+    if (model_forced.exists(m)) trig = trig | model_forced[m];
+    return trig;
+  endfunction
+
+  // Sequenced record with the forced bits added to its mask, or the forced bits alone
+  function automatic logic [63:0] model_record_at(longint m);
+    logic [63:0] record;
+    record = model_record.exists(m) ? model_record[m] : 64'd0;
+    if (model_forced.exists(m)) record[63:60] = record[63:60] | model_forced[m];
+    return record;
+  endfunction
+
   // Register writes as the core domain performs them
   function automatic void model_write(logic [11:0] address, logic [31:0] data);
     /*verilator no_inline_task*/
@@ -670,7 +699,7 @@
     care  = 32'hFFFF_FFFF;
     if (word < 12'h100) begin
       case (word)
-        12'h000: value = {16'h5447, 8'(num_conditions), 8'h01};
+        12'h000: value = {16'h5447, 8'(num_conditions), REVISION};
         12'h004: value = {29'd0, fifo_records.size() == FIFO_DEPTH, fifo_records.size() == 0, ready};
         12'h008: value = {16'd0, host_requester_id};
         12'h00C: value = {16'd0, device_requester_id};
diff -ruN a/tb/force_tests.svh b/tb/force_tests.svh
--- a/tb/force_tests.svh
+++ b/tb/force_tests.svh
@@ -0,0 +1,468 @@
+// Forced trigger tests
+
+  // Distance from the setup edge of a transfer started at this falling apb_clk edge to the
+  // nearest rising core_clk edge
+  function automatic real force_setup_margin();
+    real setup_ns;
+    real offset;
+    setup_ns = $realtime + apb_period_ns / 2.0 + apb_stretch_ns;
+    offset   = setup_ns - last_core_rise_ns;
+    offset   = offset - core_period_ns * $floor(offset / core_period_ns);
+    return (offset < core_period_ns - offset) ? offset : core_period_ns - offset;
+  endfunction
+
+  // Hold a FORCE_TRIGGER write back until the slave will take it at its setup edge
+  // The slave is then idle, with the previous handshake closed and its synchronizers settled
+  // after an APB reset. A core_clk edge within 0.5 ns of that edge would make the count of edges
+  // after it depend on the simulator's order of events, so the APB phase is moved instead.
+  task automatic prepare_force_write();
+    /*verilator no_inline_task*/
+    int  settle;
+    real setup_ns;
+    bit  core_settled;
+    settle = apb_previous_irregular ? 12 : 5;
+    @(negedge apb_clk);
+    forever begin
+      if (force_setup_margin() < 0.5) shift_apb_phase();
+      setup_ns     = $realtime + apb_period_ns / 2.0 + apb_stretch_ns;
+      core_settled = core_rst_n !== 1'b1 || setup_ns - core_reset_change_ns > 6.0 * apb_period_ns;
+      if (force_setup_margin() >= 0.5 && !apb_in_reset && apb_rst_n === 1'b1 && core_settled &&
+          int'(apb_edges) + 1 - apb_completion_edge >= settle && apb_edges + 1 - apb_release_edge >= 4)
+        break;
+      @(negedge apb_clk);
+    end
+    apb_last_end = $realtime;
+  endtask
+
+  // Phases of the takes after a core_clk edge
+  real force_phase_min = 100.0;
+  real force_phase_max = 0.0;
+
+  // Take of a FORCE_TRIGGER write, at the rising apb_clk edge that samples its setup phase
+  // Each synchronizer takes exactly two edges in simulation, so the core domain performs the
+  // write at the fourth core_clk edge after this one (edge w), and the pulse is in the cycle that
+  // edge begins. With the core in reset the write has no effect.
+  function automatic void take_force_write();
+    /*verilator no_inline_task*/
+    real phase;
+    force_take_count++;
+    force_w_valid = 1'b0;
+    phase = $realtime - last_core_rise_ns;
+    if (phase < 0.25 || phase > core_period_ns - 0.25) begin
+      fail($sformatf("FORCE_TRIGGER write taken %0.3f ns after a core_clk edge, too close to count edges from",
+                     phase));
+      return;
+    end
+    if (core_rst_n !== 1'b1 || core_state != CORE_RUNNING) return;
+    if ($realtime - core_reset_change_ns < 5.0 * apb_period_ns) begin
+      fail("FORCE_TRIGGER write taken within 5 apb_clk cycles of the core reset release, where its outcome is free");
+      return;
+    end
+    if (phase < force_phase_min) force_phase_min = phase;
+    if (phase > force_phase_max) force_phase_max = phase;
+    force_w       = cycle + 4;
+    force_w_valid = 1'b1;
+    model_force(force_w, apb_pwdata[3:0]);
+  endfunction
+
+  // FORCE_TRIGGER transfer in its own process
+  logic [31:0] force_value   = '0;
+  bit          force_done    = 1'b1;
+  bit          force_slverr  = 1'b0;
+  bit          force_aborted = 1'b0;
+
+  task automatic force_transfer();
+    /*verilator no_inline_task*/
+    logic [31:0] rdata;
+    bit          slverr;
+    bit          aborted;
+    int          waits;
+    apb_transfer(1'b1, FORCE_TRIGGER, force_value, rdata, slverr, aborted, waits);
+    force_slverr  = slverr;
+    force_aborted = aborted;
+    force_done    = 1'b1;
+  endtask
+
+  // Start a write and return once the slave has taken it, or once the transfer has ended untaken
+  task automatic force_start(logic [31:0] value, output bit taken);
+    /*verilator no_inline_task*/
+    int takes;
+    if (!force_done) fail("a FORCE_TRIGGER write started before the previous one ended");
+    takes       = force_take_count;
+    force_value = value;
+    force_done  = 1'b0;
+    fork
+      force_transfer();
+    join_none
+    wait (force_take_count != takes || force_done);
+    taken = force_take_count != takes;
+  endtask
+
+  task automatic force_end(output bit slverr, output bit aborted);
+    wait (force_done);
+    slverr  = force_slverr;
+    aborted = force_aborted;
+  endtask
+
+  // Write with the core running and expect the forced bits alone at edge w
+  task automatic force_alone(logic [31:0] value, output longint w);
+    /*verilator no_inline_task*/
+    bit taken;
+    bit slverr;
+    bit aborted;
+    force_start(value, taken);
+    w = force_w;
+    if (!taken || !force_w_valid) begin
+      fail($sformatf("FORCE_TRIGGER write of %h was not taken with the core running", value));
+    end else begin
+      expect_pulse(w - 1, 4'b0000);
+      if (value[3:0] != 0) expect_record(w, {value[3:0], 60'd0});
+      else expect_pulse(w, 4'b0000);
+      expect_pulse(w + 1, 4'b0000);
+    end
+    force_end(slverr, aborted);
+    if (slverr || aborted) fail($sformatf("FORCE_TRIGGER write of %h: pslverr %b aborted %b", value, slverr, aborted));
+  endtask
+
+  task automatic force_identification();
+    /*verilator no_inline_task*/
+    logic [31:0] value;
+    $display("INFO force: IDENTIFICATION revision and FORCE_TRIGGER read back");
+    apb_read(IDENTIFICATION, value);
+    if (value !== {16'h5447, 8'(num_conditions), 8'h02}) fail($sformatf("IDENTIFICATION reads %h, revision 02 expected", value));
+    for (int b = 0; b < 4; b++) check_register(FORCE_TRIGGER + 12'(b), "FORCE_TRIGGER");
+  endtask
+
+  task automatic force_during_walk();
+    /*verilator no_inline_task*/
+    longint w;
+    $display("INFO force: a write during the clear walk");
+    force_alone(32'h0000_0009, w);
+    if (w >= 0) fail($sformatf("the write meant for the clear walk was performed in cycle %0d", w));
+    check_register(STATUS, "STATUS during the clear walk");
+    check_register(FORCE_TRIGGER, "FORCE_TRIGGER after a write");
+    $display("INFO force:   pulse in cycle %0d of the clear walk", w);
+  endtask
+
+  // Every bit alone and together, writes with bits [3:0] at 0, and upper bits set
+  task automatic force_bits();
+    /*verilator no_inline_task*/
+    logic [31:0] values [$];
+    longint      w;
+    int          pulses_before [4];
+    int          expected [4];
+    $display("INFO force: each bit, writes of 0 and bits 31:4");
+    values = '{32'h0000_0001, 32'h0000_0002, 32'h0000_0004, 32'h0000_0008, 32'h0000_000F, 32'h0000_0000,
+               32'hFFFF_FFF0, 32'h0000_0010, 32'h8000_0000, 32'hA5A5_A5A6, 32'h5A5A_5A59};
+    for (int k = 0; k < 6; k++) values.push_back($urandom());
+    for (int k = 0; k < 4; k++) begin
+      pulses_before[k] = trig_pulse_count[k];
+      expected[k]      = 0;
+    end
+    foreach (values[i]) begin
+      shift_apb_phase();
+      force_alone(values[i], w);
+      for (int k = 0; k < 4; k++) expected[k] += int'(values[i][k]);
+    end
+    wait_cycles(12);
+    for (int k = 0; k < 4; k++)
+      if (trig_pulse_count[k] - pulses_before[k] != expected[k])
+        fail($sformatf("trig_out[%0d] pulsed %0d times for %0d forced bits", k, trig_pulse_count[k] - pulses_before[k],
+                       expected[k]));
+    expect_model_counter(FIFO_LEVEL, 32'd0, "FIFO_LEVEL after the forced records");
+    expect_model_counter(OVERFLOW_COUNT, 32'd0, "OVERFLOW_COUNT");
+    check_register(FORCE_TRIGGER, "FORCE_TRIGGER after writes");
+    $display("INFO force:   %0d writes, pulses on the outputs %0d %0d %0d %0d", values.size(), expected[0],
+             expected[1], expected[2], expected[3]);
+  endtask
+
+  // A level pulse on output 0 in every cycle of a stream, with forced bits on top
+  task automatic force_with_sequenced();
+    /*verilator no_inline_task*/
+    logic [31:0] values [4];
+    longint      first;
+    longint      w;
+    bit          taken;
+    bit          slverr;
+    bit          aborted;
+    $display("INFO force: forced and sequenced pulses in one cycle");
+    values = '{32'h0000_0003, 32'h0000_0001, 32'hF0F0_000E, 32'h0000_0008};
+    first = cycle + 20;
+    for (int k = 0; k < 240; k++) begin
+      fire(first + k, bit_of(0));
+      expect_record(first + k + 8, fire_record(first + k, 4'b0001, bit_of(0)));
+    end
+    wait_cycle(first + 8);
+    foreach (values[i]) begin
+      shift_apb_phase();
+      force_start(values[i], taken);
+      w = force_w;
+      if (!taken || !force_w_valid || w >= first + 240 + 8)
+        fail($sformatf("forced pulse of %h lands in cycle %0d, outside the stream", values[i], w));
+      else
+        expect_record(w, fire_record(w - 8, 4'b0001 | values[i][3:0], bit_of(0)));
+      force_end(slverr, aborted);
+      if (slverr || aborted) fail("FORCE_TRIGGER write in the stream failed");
+    end
+    drain();
+  endtask
+
+  // Output 0 divided by 3, with level pulses in every other cycle
+  // A forced pulse meets each phase of the count, either on a level pulse or in the gap after
+  // one, and the expected pulses after it keep the count that the level pulses alone give.
+  task automatic force_with_prescaler();
+    /*verilator no_inline_task*/
+    longint      first;
+    longint      w;
+    longint      offset;
+    logic [31:0] value;
+    bit          taken;
+    bit          slverr;
+    bit          aborted;
+    bit          met [6];
+    int          writes;
+    $display("INFO force: forced pulses against a prescaler of 3");
+    apb_write(prescale_register(0), 32'd3);
+    first = cycle + 20;
+    for (int j = 0; j < 800; j++) begin
+      fire(first + 2 * j, bit_of(0));
+      if (j % 3 == 2) expect_record(first + 2 * j + 8, fire_record(first + 2 * j, 4'b0001, bit_of(0)));
+      else expect_pulse(first + 2 * j + 8, 4'b0000);
+      expect_pulse(first + 2 * j + 9, 4'b0000);
+    end
+    met = '{0, 0, 0, 0, 0, 0};
+    writes = 0;
+    wait_cycle(first + 8);
+    while (writes < 40 && !(met[0] && met[1] && met[2] && met[3] && met[4] && met[5])) begin
+      // Move the APB phase, since whole apb_clk cycles keep w on one parity
+      shift_apb_phase();
+      repeat ($urandom_range(2)) @(negedge apb_clk);
+      apb_last_end = $realtime;
+      value = (writes % 2 == 0) ? 32'h0000_0001 : 32'h0000_0005;
+      force_start(value, taken);
+      writes++;
+      w = force_w;
+      offset = w - first - 8;
+      if (!taken || !force_w_valid || offset >= 1600) begin
+        fail($sformatf("forced pulse of %h lands in cycle %0d, outside the stream", value, w));
+      end else begin
+        met[offset % 6] = 1'b1;
+        if (offset % 6 == 4) expect_record(w, fire_record(w - 8, 4'b0001 | value[3:0], bit_of(0)));
+        else expect_record(w, {value[3:0], 60'd0});
+      end
+      force_end(slverr, aborted);
+      if (slverr || aborted) fail("FORCE_TRIGGER write against the prescaler failed");
+    end
+    if (!(met[0] && met[1] && met[2] && met[3] && met[4] && met[5]))
+      fail("the forced pulses did not meet every phase of the prescaler");
+    drain();
+    check_register(prescale_register(0), "PRESCALE_0");
+    apb_write(prescale_register(0), 32'd0);
+    $display("INFO force:   %0d writes met the six phases of the count", writes);
+  endtask
+
+  task automatic force_sequencer_untouched();
+    /*verilator no_inline_task*/
+    longint t;
+    longint w;
+    $display("INFO force: SEQ_CONTROL enable 0, then output enables 0");
+    apb_write(SEQ_CONTROL, sequencer_word(1'b0, 0, 4'b0001));
+    t = cycle + 20;
+    fire(t, bit_of(0));
+    expect_pulse(t + 8, 4'b0000);
+    wait_cycle(t + 10);
+    force_alone(32'h0000_0005, w);
+    restart_sequencer(0, 4'b0000);
+    t = cycle + 20;
+    fire(t, bit_of(0));
+    expect_pulse(t + 8, 4'b0000);
+    wait_cycle(t + 10);
+    force_alone(32'h0000_000F, w);
+    drain();
+
+    $display("INFO force: forced pulses leave the sequence where it stands");
+    configure_level(0, bit_of(0), bit_of(1), 0);
+    configure_level(1, bit_of(2), bit_of(3), 600);
+    restart_sequencer(1, 4'b0011);
+    t = cycle + 20;
+    fire(t, bit_of(0));
+    wait_cycle(t + 12);
+    force_alone(32'h0000_0001, w);
+    expect_model_counter(SEQ_STATUS, 32'h4, "SEQ_STATUS at level 0 after a forced pulse");
+    t = cycle + 20;
+    fire(t, bit_of(1));
+    expect_record(t + 8, fire_record(t, 4'b0001, bit_of(1)));
+    fire(t + 2, bit_of(2));
+    expect_pulse(t + 10, 4'b0000);
+    wait_cycle(t + 12);
+    force_alone(32'h0000_000F, w);
+    expect_model_counter(SEQ_STATUS, 32'h5, "SEQ_STATUS at level 1 after a forced pulse");
+    t = cycle + 20;
+    fire(t, bit_of(3));
+    expect_record(t + 8, fire_record(t, 4'b0010, bit_of(3)));
+    drain();
+    expect_model_counter(SEQ_STATUS, 32'h0, "SEQ_STATUS after level 1");
+    configure_level(0, 16'd0, bit_of(0), 0);
+    restart_sequencer(0, 4'b0001);
+  endtask
+
+  task automatic force_full_fifo();
+    /*verilator no_inline_task*/
+    longint w;
+    bit     taken;
+    bit     slverr;
+    bit     aborted;
+    $display("INFO force: forced pushes at a full FIFO");
+    pop_mode = POP_NEVER;
+    fifo_fire(cycle + 20, 256);
+    drain();
+    expect_model_counter(FIFO_LEVEL, 32'd256, "FIFO_LEVEL");
+    force_alone(32'h0000_0004, w);
+    wait_cycles(4);
+    expect_model_counter(OVERFLOW_COUNT, 32'd1, "OVERFLOW_COUNT after a forced push at full");
+    expect_model_counter(FIFO_LEVEL, 32'd256, "FIFO_LEVEL after a forced push at full");
+
+    // Pop in the cycle of the forced push, which is dropped all the same
+    force_start(32'h0000_000A, taken);
+    w = force_w;
+    if (!taken || !force_w_valid) fail("FORCE_TRIGGER write at full was not taken");
+    expect_record(w, {4'hA, 60'd0});
+    forced_read[w] = 1'b1;
+    force_end(slverr, aborted);
+    wait_cycles(4);
+    expect_model_counter(OVERFLOW_COUNT, 32'd2, "OVERFLOW_COUNT after a forced push and a pop at full");
+    expect_model_counter(FIFO_LEVEL, 32'd255, "FIFO_LEVEL after a forced push and a pop at full");
+
+    // Fill the last place with a forced record, which leaves last
+    force_alone(32'h0000_0003, w);
+    wait_cycles(4);
+    expect_model_counter(FIFO_LEVEL, 32'd256, "FIFO_LEVEL after a forced push into the last place");
+    expect_model_counter(OVERFLOW_COUNT, 32'd2, "OVERFLOW_COUNT");
+    pop_mode = POP_ALWAYS;
+    drain();
+    expect_model_counter(FIFO_LEVEL, 32'd0, "FIFO_LEVEL");
+    apb_write(OVERFLOW_COUNT, 32'd0);
+  endtask
+
+  task automatic force_apb_reset();
+    /*verilator no_inline_task*/
+    longint w;
+    bit     taken;
+    bit     slverr;
+    bit     aborted;
+    $display("INFO force: a write taken at its setup edge, then an APB reset");
+    for (int k = 0; k < 3; k++) begin
+      force_start((k == 1) ? 32'h0000_0009 : 32'h0000_0006, taken);
+      w = force_w;
+      if (!taken || !force_w_valid) fail("FORCE_TRIGGER write before the APB reset was not taken");
+      else expect_record(w, {force_value[3:0], 60'd0});
+      #(2.0 + real'($urandom_range(19000)) / 1000.0);
+      apb_reset_for(MINIMUM_RESET_NS + real'($urandom_range(40000)) / 1000.0);
+      force_end(slverr, aborted);
+      if (!aborted) fail("a write reset in its first access cycle was not abandoned");
+      wait_cycles(8);
+    end
+
+    $display("INFO force: an APB reset in the setup phase of a write");
+    fork
+      force_start(32'h0000_000F, taken);
+      begin
+        wait (apb_psel === 1'b1);
+        #(1.0 + real'($urandom_range(10000)) / 1000.0);
+        apb_reset_for(MINIMUM_RESET_NS);
+      end
+    join
+    force_end(slverr, aborted);
+    if (taken) fail("a write reset in its setup phase was taken");
+    if (!aborted) fail("a write reset in its setup phase was not abandoned");
+    wait_cycles(20);
+
+    $display("INFO force: a write after the APB reset");
+    force_alone(32'h0000_0002, w);
+  endtask
+
+  task automatic force_core_reset();
+    /*verilator no_inline_task*/
+    longint w;
+    bit     taken;
+    bit     slverr;
+    bit     aborted;
+    real    start;
+
+    $display("INFO force: core reset in the cycle after the take");
+    force_start(32'h0000_000F, taken);
+    if (!taken || !force_w_valid) fail("FORCE_TRIGGER write was not taken with the core running");
+    #(1.0);
+    core_reset_for(MINIMUM_RESET_NS);
+    force_end(slverr, aborted);
+    if (!slverr || aborted) fail($sformatf("write cut by a core reset before edge w: pslverr %b aborted %b", slverr, aborted));
+    wait_cycle(-505);
+
+    $display("INFO force: core reset in the cycle before edge w");
+    force_start(32'h0000_0005, taken);
+    w = force_w;
+    if (!taken || !force_w_valid) fail("FORCE_TRIGGER write was not taken with the core running");
+    wait_cycle(w - 1);
+    #(0.5 + real'($urandom_range(4500)) / 1000.0);
+    core_reset_for(MINIMUM_RESET_NS);
+    force_end(slverr, aborted);
+    if (!slverr || aborted) fail($sformatf("write cut by a core reset before edge w: pslverr %b aborted %b", slverr, aborted));
+    wait_cycle(-505);
+
+    $display("INFO force: a write during the core reset");
+    move_between_core_edges();
+    start = $realtime;
+    assert_core_reset();
+    wait_apb_edges(4);
+    force_start(32'h0000_000F, taken);
+    force_end(slverr, aborted);
+    if (force_w_valid) fail("a write during the core reset was taken as performed");
+    if (!slverr || aborted) fail($sformatf("write during the core reset: pslverr %b aborted %b", slverr, aborted));
+    if ($realtime - start < MINIMUM_RESET_NS) #(MINIMUM_RESET_NS - ($realtime - start));
+    release_core_reset();
+    reset_time_ns += $realtime - start;
+
+    $display("INFO force: a write in the clear walk after the core reset");
+    force_alone(32'h0000_000A, w);
+    if (w >= 0) fail($sformatf("the write meant for the clear walk was performed in cycle %0d", w));
+
+    // A reset this soon after edge w can clear the acknowledge before the APB side samples it, so
+    // the transfer may end with apb_pslverr although its pulse was given. The pulse is judged and
+    // the completion is only printed.
+    $display("INFO force: core reset after the forced pulse");
+    force_start(32'h0000_0003, taken);
+    w = force_w;
+    if (!taken || !force_w_valid) fail("FORCE_TRIGGER write was not taken with the core running");
+    expect_record(w, {4'b0011, 60'd0});
+    wait_cycle(w);
+    #(0.5 + real'($urandom_range(4500)) / 1000.0);
+    core_reset_for(MINIMUM_RESET_NS);
+    force_end(slverr, aborted);
+    if (aborted) fail("a write across a core reset was abandoned");
+    $display("INFO force:   write performed before the reset ended with apb_pslverr %b", slverr);
+    wait_cycle(-505);
+  endtask
+
+  task automatic test_force();
+    /*verilator no_inline_task*/
+    wait_cycle(-505);
+    force_identification();
+    force_during_walk();
+    setup_bit_conditions();
+    configure_level(0, 16'd0, bit_of(0), 0);
+    restart_sequencer(0, 4'b0001);
+    wait_ready();
+    force_bits();
+    force_with_sequenced();
+    force_with_prescaler();
+    force_sequencer_untouched();
+    force_full_fifo();
+    read_every_register("after the forced writes");
+    force_apb_reset();
+    force_core_reset();
+    wait_ready();
+    read_every_register("after the core resets");
+    check_register(IDENTIFICATION, "IDENTIFICATION");
+    $display("INFO force: %0d writes taken, at %0.3f to %0.3f ns after a core_clk edge", force_take_count,
+             force_phase_min, force_phase_max);
+  endtask
diff -ruN a/tb/reset_tests.svh b/tb/reset_tests.svh
--- a/tb/reset_tests.svh
+++ b/tb/reset_tests.svh
@@ -455,7 +455,7 @@
         apb_read(target, rdata);
         if (rdata != 32'd0)
           fail($sformatf("write begun before the core reset reads %h after it (pslverr %b)", rdata, slverr));
-      end else if (!slverr && rdata !== {16'h5447, 8'(num_conditions), 8'h01}) begin
+      end else if (!slverr && rdata !== {16'h5447, 8'(num_conditions), REVISION}) begin
         fail($sformatf("read across a core reset returned %h without apb_pslverr", rdata));
       end
       $display("INFO reset_both: core reset %0d apb_clk cycles into a %s: pslverr %b", k / 2,
@@ -484,7 +484,7 @@
       if (aborted) fail("read right after both resets did not complete");
       else if (slverr && rdata !== 32'd0) fail($sformatf("read with apb_pslverr returned %h", rdata));
       else if (!slverr && k % 2 != 0) fail($sformatf("read with the core in reset completed without apb_pslverr (%h)", rdata));
-      else if (!slverr && rdata !== {16'h5447, 8'(num_conditions), 8'h01})
+      else if (!slverr && rdata !== {16'h5447, 8'(num_conditions), REVISION})
         fail($sformatf("read right after both resets returned %h", rdata));
       $display("INFO reset_both: read set up %0.1f ns after apb_rst_n rose, core released %s: pslverr %b, %0d cycles",
                apb_setup_ns - release_time, string'((k % 2 == 0) ? "with it" : "after the read"), slverr, waits);
diff -ruN a/tb/trigger_engine_tb.sv b/tb/trigger_engine_tb.sv
--- a/tb/trigger_engine_tb.sv
+++ b/tb/trigger_engine_tb.sv
@@ -115,6 +115,12 @@
   int          note_count     = 0;
   real         reset_time_ns  = 0.0;
   real         reset_start_ns = 0.0;
+  real         run_start_ns   = 0.0;
+  int          test_errors_before = 0;
+
+  // Second test of a folded run (+test2 and +seed2), started from a reset of both domains
+  string       second_test    = "";
+  int unsigned second_seed    = 0;
 
   `include "engine_model.svh"
   `include "header_builders.svh"
@@ -176,6 +182,16 @@
   real    core_reset_change_ns = 0.0;
   real    apb_setup_ns    = 0.0;
 
+  // FORCE_TRIGGER writes, from the apb_clk edge that takes each one
+  real    last_core_rise_ns  = 0.0;
+  bit     force_setup_armed  = 1'b0;
+  int     force_take_count   = 0;
+  longint force_w            = 0;
+  bit     force_w_valid      = 1'b0;
+
+  // Pulses seen on each output
+  int     trig_pulse_count [4] = '{0, 0, 0, 0};
+
   function automatic void fail(string message);
     /*verilator no_inline_task*/
     error_count++;
@@ -223,6 +239,7 @@
 
   // Sample the reset and number the cycles
   always @(posedge core_clk) begin
+    last_core_rise_ns = $realtime;
     if (core_rst_n !== 1'b1) begin
       core_state = CORE_IN_RESET;
     end else if (core_state != CORE_RUNNING) begin
@@ -249,6 +266,10 @@
       apb_release_edge = apb_edges;
       apb_reset_edges  = 0;
     end
+    if (force_setup_armed && apb_psel === 1'b1 && apb_penable === 1'b0) begin
+      force_setup_armed = 1'b0;
+      if (!apb_in_reset) take_force_write();
+    end
   end
 
   // apb_pready is gated low by the APB reset itself
@@ -262,7 +283,7 @@
 
   function automatic logic [3:0] expected_trig(longint m);
     if (case_mode) return case_trig.exists(m) ? case_trig[m] : 4'd0;
-    return model_trig.exists(m) ? model_trig[m] : 4'd0;
+    return model_trig_at(m);
   endfunction
 
   // Pop and push of the edge that began cycle m
@@ -296,7 +317,7 @@
         note($sformatf("bench model record %s differs from the case record %s", hex64(model_record[m]),
                        hex64(record)));
     end else begin
-      record = model_record[m];
+      record = model_record_at(m);
       if (size_before == FIFO_DEPTH) begin
         overflow_count = saturating_increment(overflow_count);
         return;
@@ -308,7 +329,9 @@
 
   function automatic void check_outputs(longint m);
     logic [3:0] expected;
-    expected = expected_trig(m);
+    bit         sequenced;
+    expected  = expected_trig(m);
+    sequenced = case_mode ? expected != 0 : model_trig.exists(m);
     if ($isunknown(trig_out)) fail($sformatf("trig_out is unknown (%b)", trig_out));
     else if (trig_out !== expected) fail($sformatf("trig_out expected %b seen %b", expected, trig_out));
     if (case_mode) begin
@@ -317,14 +340,18 @@
                        model_trig.exists(m) ? model_trig[m] : 4'd0, expected));
     end
     check_directed(m, expected);
-    if (trig_out != 0) observed_trigger_cycles.push_back(m);
-    if (expected != 0)
+    for (int k = 0; k < 4; k++) if (trig_out[k] === 1'b1) trig_pulse_count[k]++;
+
+    // Forced pulses have no header or timeout behind them, so they stay out of the latency figure
+    if (trig_out != 0 && (sequenced || !model_forced.exists(m))) observed_trigger_cycles.push_back(m);
+    if (sequenced)
       expected_trigger_sources.push_back(case_mode ? case_source[m] : model_source[m]);
     if (model_trig.exists(m)) begin
       model_trig.delete(m);
       model_record.delete(m);
       model_source.delete(m);
     end
+    if (model_forced.exists(m)) model_forced.delete(m);
   endfunction
 
   function automatic void check_fifo_display(longint m);
@@ -548,14 +575,15 @@
   `include "reset_tests.svh"
   `include "wrap_tests.svh"
   `include "valid_term_tests.svh"
+  `include "force_tests.svh"
 
   // Hold both resets from time zero, then read the identification register
   task automatic start_engine();
     /*verilator no_inline_task*/
-    #(100.3);
+    #(run_start_ns + 100.3 - $realtime);
     drive_apb_reset(1'b1);
     release_core_reset();
-    reset_time_ns += $realtime;
+    reset_time_ns += $realtime - run_start_ns;
     wait_cycle(-505);
     learn_conditions();
   endtask
@@ -564,7 +592,7 @@
     /*verilator no_inline_task*/
     logic [31:0] identification;
     apb_read(12'h000, identification);
-    if (identification[31:16] != 16'h5447 || identification[7:0] != 8'h01 ||
+    if (identification[31:16] != 16'h5447 || identification[7:0] != REVISION ||
         identification[15:8] < 8 || identification[15:8] > 16) begin
       fail($sformatf("IDENTIFICATION reads %h", identification));
     end else begin
@@ -595,16 +623,27 @@
     $display("FIGURE trigger_latency_cycles %0d", latency);
   endfunction
 
-  task automatic finish_run();
+  // Checks at the end of each test
+  task automatic finish_test();
     /*verilator no_inline_task*/
+    real length_ns;
     print_figures();
     if (directed_trig.size() != 0) fail($sformatf("%0d directed expectations were never reached", directed_trig.size()));
     if (apb_wait_max > 0)
       $display("INFO APB access phases of %0d to %0d apb_clk cycles", apb_wait_min,
                apb_wait_max);
-    $display("INFO reset asserted %0.0f ns of %0.0f ns", reset_time_ns, $realtime);
-    if (reset_time_ns * 2.0 >= $realtime) fail("the resets were asserted for half of the run or more");
+    length_ns = $realtime - run_start_ns;
+    $display("INFO reset asserted %0.0f ns of %0.0f ns", reset_time_ns, length_ns);
+    if (reset_time_ns * 2.0 >= length_ns) fail("the resets were asserted for half of the run or more");
     if (note_count > 0) $display("INFO %0d notes from the bench model", note_count);
+    if (second_test != "")
+      $display("INFO test %s seed %0d: %0d errors", test_name, seed, error_count - test_errors_before);
+    test_errors_before = error_count;
+  endtask
+
+  task automatic finish_run();
+    /*verilator no_inline_task*/
+    finish_test();
     if (error_count == 0) begin
       $display("BENCH PASS");
     end else begin
@@ -622,17 +661,24 @@
     $finish;
   endtask
 
-  initial begin
-    void'($value$plusargs("test=%s", test_name));
-    void'($value$plusargs("seed=%d", seed));
-    void'($value$plusargs("period_ns=%f", core_period_ns));
-    void'($value$plusargs("error_prints=%d", error_prints));
+  // Draw the clock phase and the timestamps from the test's seed
+  function automatic void seed_test();
     void'($urandom(seed));
     apb_phase_ns   = real'($urandom_range(24000)) / 1000.0;
     timestamp_base = $urandom();
     model_reset();
     $display("INFO test %s seed %0d core_clk %0.3f ns apb_clk %0.3f ns phase %0.3f ns", test_name, seed,
              core_period_ns, apb_period_ns, apb_phase_ns);
+  endfunction
+
+  initial begin
+    void'($value$plusargs("test=%s", test_name));
+    void'($value$plusargs("seed=%d", seed));
+    void'($value$plusargs("test2=%s", second_test));
+    if (second_test != "" && !$value$plusargs("seed2=%d", second_seed)) fail("+test2 given without +seed2");
+    void'($value$plusargs("period_ns=%f", core_period_ns));
+    void'($value$plusargs("error_prints=%d", error_prints));
+    seed_test();
     fork
       core_clock_process();
       apb_clock_process();
@@ -640,9 +686,131 @@
     join_none
     start_engine();
     run_test();
+    if (second_test != "") begin
+      finish_test();
+      start_second_test();
+      run_test();
+    end
     finish_run();
   end
 
+  // Bench state as at time zero, but for the error count, with both resets still asserted
+  function automatic void restore_bench(real start_ns);
+    /*verilator no_inline_task*/
+    run_start_ns  = start_ns;
+    reset_time_ns = 0.0;
+    note_count    = 0;
+
+    // Core domain and header schedule
+    core_state        = CORE_ASSERTED;
+    cycle             = -64'sd1000000;
+    rd_en_sampled     = 1'b0;
+    shown_before_edge = 1'b0;
+    late_reported     = -64'sd1000000;
+    schedule_data.delete();
+    schedule_time.delete();
+    last_scheduled  = -64'sd1000000;
+    traffic_enabled = 1'b0;
+    traffic_percent = 100;
+    reset_noise     = 1'b1;
+    traffic_tags           = 16;
+    traffic_request_pct    = 35;
+    traffic_completion_pct = 45;
+    traffic_other_pct      = 12;
+    traffic_error_pct      = 6;
+    pop_mode    = POP_ALWAYS;
+    pop_percent = 50;
+    forced_read.delete();
+
+    // Expectations
+    case_mode = 1'b0;
+    case_trig.delete();
+    case_source.delete();
+    case_records.delete();
+    directed_trig.delete();
+    directed_record.delete();
+    observed_trigger_cycles.delete();
+    expected_trigger_sources.delete();
+    num_conditions = 12;
+
+    // APB master and its bookkeeping
+    master_psel    = 1'b0;
+    master_penable = 1'b0;
+    master_pwrite  = 1'b0;
+    master_paddr   = '0;
+    master_pwdata  = '0;
+    -> apb_drive;
+    apb_in_reset           = 1'b1;
+    apb_reset_edges        = 0;
+    apb_edges              = 0;
+    apb_release_edge       = -64'sd1000;
+    apb_last_end           = -1.0;
+    apb_wait_min           = 1000;
+    apb_wait_max           = 0;
+    apb_completion_edge    = -1000;
+    apb_setup_edge         = -1000;
+    apb_previous_irregular = 1'b1;
+    core_reset_change_ns   = start_ns;
+    apb_setup_ns           = start_ns;
+
+    // Forced trigger writes and counter moves
+    last_core_rise_ns = start_ns;
+    force_setup_armed = 1'b0;
+    force_take_count  = 0;
+    force_w           = 0;
+    force_w_valid     = 1'b0;
+    trig_pulse_count  = '{0, 0, 0, 0};
+    force_phase_min   = 100.0;
+    force_phase_max   = 0.0;
+    force_value       = '0;
+    force_done        = 1'b1;
+    force_slverr      = 1'b0;
+    force_aborted     = 1'b0;
+    scanner_counter_step  = '0;
+    scanner_counter_moved = 1'b0;
+    qualified_count_start = '0;
+    qualified_count_moved = 1'b0;
+  endfunction
+
+  // Start the second test of a folded run as its own run would start
+  // Both resets are held for the minimum length with both clocks running. Time zero of the second
+  // test is then placed on a core_clk period boundary, and the next rising apb_clk edge is moved to
+  // the phase that the second seed gives. From there the clocks, the resets and the random draws
+  // follow the second test's own run.
+  task automatic start_second_test();
+    /*verilator no_inline_task*/
+    real phase_ns;
+    real start_ns;
+    test_name = second_test;
+    seed      = second_seed;
+    void'($urandom(seed));
+    phase_ns = real'($urandom_range(24000)) / 1000.0;
+
+    // Reset both domains
+    move_between_core_edges();
+    assert_core_reset();
+    drive_apb_reset(1'b0);
+    #(MINIMUM_RESET_NS);
+
+    // Stretch one low phase of apb_clk so that it rises at the new phase after time zero
+    @(negedge apb_clk);
+    start_ns = core_period_ns * $ceil(($realtime + apb_period_ns / 2.0 + 0.5 - phase_ns) / core_period_ns);
+    apb_stretch_ns = start_ns + phase_ns - $realtime - apb_period_ns / 2.0;
+
+    // Restore the bench before the core_clk edge at time zero, and reseed after it, since that
+    // edge draws input noise that the second test's own run never draws
+    #(start_ns - 0.001 - $realtime);
+    restore_bench(start_ns);
+    #(0.002);
+    hdr_valid     = 1'b0;
+    hdr_data      = '0;
+    hdr_timestamp = '0;
+    fifo_rd_en    = 1'b0;
+    seed_test();
+    if (apb_phase_ns != phase_ns) fail($sformatf("apb_clk phase %0.3f ns placed, %0.3f ns drawn", phase_ns, apb_phase_ns));
+    start_engine();
+  endtask
+
   task automatic run_test();
     /*verilator no_inline_task*/
     case (test_name)
@@ -663,6 +831,7 @@
       "reset_both": test_reset_both();
       "wrap":       test_wrap();
       "counts":     test_counts();
+      "force":      test_force();
       default:      fail({"unknown test ", test_name});
     endcase
   endtask
