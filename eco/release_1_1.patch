diff -ruN a/rtl/landfall_mpl.sv b/rtl/landfall_mpl.sv
--- a/rtl/landfall_mpl.sv
+++ b/rtl/landfall_mpl.sv
@@ -380,6 +380,7 @@
     .clk          (unit_clk[UNIT_BLE]),
     .rst          (chain_reset[0]),
     .scan_en      (scan_en),
+    .enable       (chain_enable[0]),
     .smp_valid    (smp_valid[0]),
     .smp_i        (smp_i[0]),
     .smp_q        (smp_q[0]),
@@ -405,6 +406,7 @@
     .clk         (unit_clk[UNIT_ZIGBEE]),
     .rst         (chain_reset[1]),
     .scan_en     (scan_en),
+    .enable      (chain_enable[1]),
     .smp_valid   (smp_valid[1]),
     .smp_i       (smp_i[1]),
     .smp_q       (smp_q[1]),
diff -ruN a/rtl/lf_ble_branch.sv b/rtl/lf_ble_branch.sv
--- a/rtl/lf_ble_branch.sv
+++ b/rtl/lf_ble_branch.sv
@@ -7,6 +7,7 @@
   input  logic        clk,
   input  logic        rst,
   input  logic        scan_en,
+  input  logic        enable,
   input  logic        smp_valid,
   input  logic [11:0] smp_i,
   input  logic [11:0] smp_q,
@@ -53,6 +54,7 @@
   logic [7:0]  fill_now;
   logic [6:0]  hold_age;
   logic        hold_now;
+  logic        hold_drop;
   logic        window_full;
   logic        preamble_full;
   logic        sync_hit;
@@ -69,7 +71,11 @@
       stage_valid <= {stage_valid[5:1], smp_valid};
   end
 
-  assign busy_next = smp_valid | (|stage_valid);
+  // A disabled chain takes no samples, so its hold is dropped on a clock edge
+  // of its own, which the wake-up asks for.
+  assign hold_drop = hold & ~enable;
+
+  assign busy_next = smp_valid | (|stage_valid) | hold_drop;
 
   // sample registers
   // Samples arrive at least 8 cycles apart, so the decision stage still reads its own sample's
@@ -132,24 +138,30 @@
 
   lf_clock_gate decision_gate (
     .clk     (clk),
-    .enable  (stage_valid[6] | rst_local),
+    .enable  (stage_valid[6] | rst_local | hold_drop),
     .test_en (scan_en),
     .gclk    (decision_clk)
   );
 
   // A hit empties the window and the preamble detector, and takes hold down.
+  // While the chain is disabled hold stays low, for samples still in the
+  // pipeline too. The window counts samples only, not the edge that drops
+  // hold; hold_age may count that edge, since hold rises again only with a
+  // preamble, which clears it.
   always_ff @(posedge decision_clk) begin
     if (rst_local) begin
       fill <= '0;
       hold <= 1'b0;
     end else begin
-      if (sync_hit)
-        fill <= '0;
-      else if (fill_now == 8'(WINDOW))
-        fill <= fill_now;
-      else
-        fill <= fill_now + 8'd1;
-      hold <= ~sync_hit & (preamble_seen | (hold_now & (hold_age != 7'(HOLD_SAMPLES - 1))));
+      if (stage_valid[6]) begin
+        if (sync_hit)
+          fill <= '0;
+        else if (fill_now == 8'(WINDOW))
+          fill <= fill_now;
+        else
+          fill <= fill_now + 8'd1;
+      end
+      hold <= enable & ~sync_hit & (preamble_seen | (hold_now & (hold_age != 7'(HOLD_SAMPLES - 1))));
     end
     hold_age <= preamble_seen ? '0 : hold_age + 7'd1;
   end
diff -ruN a/rtl/lf_zigbee_branch.sv b/rtl/lf_zigbee_branch.sv
--- a/rtl/lf_zigbee_branch.sv
+++ b/rtl/lf_zigbee_branch.sv
@@ -8,6 +8,7 @@
   input  logic        clk,
   input  logic        rst,
   input  logic        scan_en,
+  input  logic        enable,
   input  logic        smp_valid,
   // verilator lint_off UNUSEDSIGNAL
   // The quantizer keeps bits 11 to 7 of each rail.
@@ -59,6 +60,7 @@
   logic rst_local;
   logic flush;
   logic locked;
+  logic hold_drop;
   logic [5:0] lock_phase;
 
   // Local reset
@@ -343,7 +345,7 @@
       hit            <= 1'b0;
       check_done     <= 1'b0;
     end else begin
-      state <= state_next;
+      state <= (state_next[2] & ~enable) ? SEARCH : state_next;
       if (lock_found) begin
         boundary_count <= 4'd0;
       end else if (symbol_valid & state[2]) begin
@@ -354,7 +356,11 @@
     end
   end
 
+  // A disabled chain drops its lock, and takes none from samples still in the
+  // pipeline, so hold stays low until the chain is enabled again. With no
+  // samples the drop needs an edge of its own, which the wake-up asks for.
   assign hold = state[2];
+  assign hold_drop = state[2] & ~enable;
 
   // Lock phase
   logic lock_clk;
@@ -427,6 +433,6 @@
   // Wake-up
   assign busy_next = skid_full_next | (line_count_next != 4'd0) | (shift & ~flush) | (sfd_found & ~flush)
                      | (phr_high_found & ~flush) | correlator_busy_next
-                     | accumulator_busy_next | despreader_busy_next;
+                     | accumulator_busy_next | despreader_busy_next | hold_drop;
 
 endmodule
diff -ruN a/tb/landfall_tb.sv b/tb/landfall_tb.sv
--- a/tb/landfall_tb.sv
+++ b/tb/landfall_tb.sv
@@ -33,6 +33,34 @@
 
   localparam int HOLD_EDGES_MAX = 4096;
 
+  // How a case makes a timed write, in the top digit of its slot
+  localparam int WRITE_PLAIN = 0;
+  localparam int WRITE_ON_RISE = 1;
+  localparam int WRITE_IN_FLIGHT = 2;
+  localparam int WRITE_IN_STREAM = 3;
+
+  // The core performs an access at the fourth clk edge after the cfg_clk edge that takes it. A disabled
+  // chain's hold line is low on agc_ctrl from the third edge after that, or from the second while its
+  // branch still works on earlier samples. A branch can work for up to about 8 HISTORY_DEPTH cycles after
+  // the last ADC sample, so a write is held to the third edge only when it is idle, with no sample in the
+  // IDLE_WINDOW_CYCLES before it. A busy one may take either edge.
+  localparam int ACCESS_EDGE = 4;
+  localparam int HOLD_DROP_EDGE = 7;
+  localparam int HOLD_DROP_EDGE_BUSY = 6;
+  localparam int HISTORY_DEPTH = 64;
+  localparam int IDLE_WINDOW_CYCLES = 8 * HISTORY_DEPTH + 128;
+
+  // Least clearance between a timed request's cfg_clk edge and any clk rise
+  localparam real EDGE_GUARD_NS = 0.3;
+
+  // Empty cycles ahead of the sample that an in-flight disable catches in the chain
+  localparam int IN_FLIGHT_QUIET_CYCLES = 128;
+
+  // Cycles from the sample ahead of an in-stream disable to the edge that performs it. A branch works on a
+  // decimated sample from 43 to 50 cycles after the ADC sample that completes it (to 52 on the 802.15.4
+  // branch), so the disable meets it there.
+  localparam int IN_STREAM_CYCLES = 47;
+
   // Register map
   localparam logic [7:0] ADDR_ID = 8'h00;
   localparam logic [7:0] ADDR_CTRL = 8'h01;
@@ -243,9 +271,13 @@
     // Register writes, ended by FFFFFF. A write with a slot number goes in ahead of that slot's sample.
     write_count = 0;
     while (write_count < WRITES_MAX && write_mem[write_count] != 48'h00_0000_FF_FFFF) begin
-      if (write_count > 0 && write_mem[write_count][47:24] < write_mem[write_count - 1][47:24]) begin
+      if (write_count > 0 && write_slot(write_count) < write_slot(write_count - 1)) begin
         fail($sformatf("case %s: register write %0d is out of slot order", name, write_count));
       end
+      if (write_mode(write_count) > WRITE_IN_STREAM
+          || (write_mode(write_count) != WRITE_PLAIN && write_mem[write_count][23:16] != ADDR_CTRL)) begin
+        fail($sformatf("case %s: register write %0d holds %h", name, write_count, write_mem[write_count]));
+      end
       write_count++;
     end
     if (write_count == WRITES_MAX) begin
@@ -454,6 +486,10 @@
     cfg_wdata = data;
     @(negedge cfg_clk);
     cfg_req = 1'b1;
+    end_access(what, value);
+  endtask
+
+  task automatic end_access(input string what, output logic [15:0] value);
     wait_ack(1'b1, what);
     value = cfg_rdata;
 
@@ -488,6 +524,177 @@
     end
   endtask
 
+  // Clock edges
+  real clk_rise_ns = -1.0;
+  real clk_period_ns = 0.0;
+  real cfg_rise_ns = -1.0;
+
+  always @(posedge clk) begin
+    if (clk_rise_ns >= 0.0) begin
+      clk_period_ns = $realtime - clk_rise_ns;
+    end
+    clk_rise_ns = $realtime;
+  end
+
+  always @(posedge cfg_clk) begin
+    cfg_rise_ns = $realtime;
+  end
+
+  function automatic real clk_rise_after(input real time_ns);
+    return clk_rise_ns + ($floor((time_ns - clk_rise_ns) / clk_period_ns) + 1.0) * clk_period_ns;
+  endfunction
+
+  // A timed request goes in at a cfg_clk edge with no clk rise within EDGE_GUARD_NS of it, so the
+  // clk edges after it count the same in RTL and in netlist simulation
+  function automatic real request_edge(input real lead_ns);
+    real edge_ns;
+    edge_ns = cfg_rise_ns + CFG_PERIOD_NS;
+    while (edge_ns < $realtime + lead_ns
+           || clk_rise_after(edge_ns - EDGE_GUARD_NS) <= edge_ns + EDGE_GUARD_NS) begin
+      edge_ns += CFG_PERIOD_NS;
+    end
+    return edge_ns;
+  endfunction
+
+  task automatic timed_write(input logic [7:0] address, input logic [15:0] data, input real edge_ns);
+    string what;
+    logic [15:0] value;
+    what = $sformatf("timed write %h to %h", data, address);
+    wait_ack(1'b0, what);
+    cfg_we = 1'b1;
+    cfg_addr = address;
+    cfg_wdata = data;
+    while ($realtime < edge_ns - CFG_PERIOD_NS / 2.0 - 0.001) begin
+      @(negedge cfg_clk);
+    end
+    if ($realtime > edge_ns - CFG_PERIOD_NS / 2.0 + 0.001) begin
+      fail($sformatf("%s missed its cfg_clk edge at %.3f ns", what, edge_ns));
+    end
+    cfg_req = 1'b1;
+    end_access(what, value);
+  endtask
+
+  // Disabled chains, whose hold lines must stay low until the chain is enabled again
+  bit [1:0] hold_off = '0;
+  bit [1:0] chain_off = '0;
+  bit [1:0] batch_disabled = '0;
+
+  // Hold lines dropped by CTRL writes, in the case and in the run
+  int hold_drops = 0;
+  int idle_drops [2] = '{0, 0};
+  int busy_drops [2][HOLD_DROP_EDGE_BUSY:HOLD_DROP_EDGE] = '{'{0, 0}, '{0, 0}};
+
+  always @(negedge clk) begin
+    for (int chain = 0; chain < 2; chain++) begin
+      if (hold_off[chain] && agc_ctrl[2 + chain] !== 1'b0) begin
+        fail($sformatf("%s high while chain %0d is disabled", hold_name(chain), chain));
+      end
+    end
+  end
+
+  always @(negedge rst_n) begin
+    hold_off = '0;
+    chain_off = '0;
+  end
+
+  // Hold lines in the clk edges after the cfg_clk edge that takes a CTRL write
+  task automatic check_hold_drop(input logic [15:0] data, input logic [1:0] dropped, input logic [1:0] raised,
+                                 input real edge_ns);
+    logic [1:0] levels;
+    longint     perform_cycle;
+    bit         idle;
+    int         fall_edge [2];
+    string      write_text;
+    string      window_text;
+    string      expected_text;
+    while ($realtime < edge_ns - 0.001) begin
+      @(posedge cfg_clk);
+    end
+    levels = agc_ctrl[3:2];
+    fall_edge = '{0, 0};
+    idle = 1'b0;
+    write_text = $sformatf("the cfg_clk edge at %.3f ns that took CTRL %h", edge_ns, data);
+    window_text = "";
+    expected_text = $sformatf("%0d or %0d", HOLD_DROP_EDGE_BUSY, HOLD_DROP_EDGE);
+    for (int count = 1; count <= HOLD_DROP_EDGE; count++) begin
+      @(posedge clk);
+      if (count == ACCESS_EDGE) begin
+        perform_cycle = cycle;
+      end
+      @(negedge clk);
+      if (count == ACCESS_EDGE) begin
+        hold_off &= ~raised;
+        chain_off &= ~raised;
+
+        // Read half a cycle later, so a sample on the performing edge itself is counted
+        idle = adc_last_cycle < 0 || perform_cycle - adc_last_cycle > IDLE_WINDOW_CYCLES;
+        if (idle) begin
+          window_text = $sformatf("no ADC sample in the %0d cycles before the write", IDLE_WINDOW_CYCLES);
+          expected_text = $sformatf("%0d", HOLD_DROP_EDGE);
+        end else begin
+          window_text = $sformatf("last ADC sample %0d cycles before the write", perform_cycle - adc_last_cycle);
+        end
+      end
+      for (int chain = 0; chain < 2; chain++) begin
+        if (dropped[chain] && levels[chain] && fall_edge[chain] == 0 && !agc_ctrl[2 + chain]) begin
+          fall_edge[chain] = count;
+          if (count < HOLD_DROP_EDGE_BUSY || (count < HOLD_DROP_EDGE && idle)) begin
+            fail($sformatf("%s fell at clk edge %0d after %s, expected at edge %s (%s)", hold_name(chain), count,
+                           write_text, expected_text, window_text));
+          end
+        end
+        if (dropped[chain] && count == HOLD_DROP_EDGE && agc_ctrl[2 + chain]) begin
+          fail($sformatf("%s still high at clk edge %0d after %s (%s)", hold_name(chain), count, write_text,
+                         window_text));
+        end
+        if (dropped != '0 && !dropped[chain] && agc_ctrl[2 + chain] !== levels[chain]) begin
+          fail($sformatf("%s moved at clk edge %0d after %s", hold_name(chain), count, write_text));
+        end
+      end
+    end
+    hold_off |= dropped;
+
+    for (int chain = 0; chain < 2; chain++) begin
+      if (dropped[chain] && levels[chain] && !failed) begin
+        hold_drops++;
+        if (idle) begin
+          idle_drops[chain]++;
+        end else begin
+          busy_drops[chain][fall_edge[chain]]++;
+        end
+        $display("CTRL %h taken at the cfg_clk edge at %.3f ns: %s low from clk edge %0d, %s", data, edge_ns,
+                 hold_name(chain), fall_edge[chain], window_text);
+      end
+    end
+  endtask
+
+  task automatic ctrl_write(input logic [15:0] data, input real edge_ns);
+    logic [1:0] dropped;
+    logic [1:0] raised;
+    dropped = shadow[ADDR_CTRL][1:0] & ~data[1:0];
+    raised = ~shadow[ADDR_CTRL][1:0] & data[1:0];
+    chain_off |= dropped;
+    batch_disabled |= dropped;
+    fork
+      timed_write(ADDR_CTRL, data, edge_ns);
+      check_hold_drop(data, dropped, raised, edge_ns);
+    join
+    shadow[ADDR_CTRL] = data & reg_mask[ADDR_CTRL];
+  endtask
+
+  task automatic wait_hold_rise(input int chain);
+    int cycles;
+    cycles = 0;
+    while (agc_ctrl[2 + chain] !== 1'b1) begin
+      @(negedge clk);
+      cycles++;
+      if (cycles > HOLD_EDGE_LATE_SLOTS * SLOT_CYCLES) begin
+        fail($sformatf("case %s: %s did not rise within %0d cycles of slot %0d", case_name, hold_name(chain), cycles,
+                       slot_now));
+      end
+    end
+  endtask
+
   // Cycle count and ADC monitor
   longint cycle = 0;
   longint adc_last_cycle = -1;
@@ -631,7 +838,7 @@
         hold_high = 1'b0;
         hold_fall_cycle = cycle;
         hold_fall_sample = adc_sent;
-        hold_waits_commit = !agc_ctrl[0];
+        hold_waits_commit = !agc_ctrl[0] && !chain_off[0];
       end
 
       // A fall with no commit close behind is a timeout. A lone preamble meets the
@@ -807,7 +1014,11 @@
   int next_write = 0;
 
   function automatic int write_slot(input int n);
-    return int'(write_mem[n][47:24]);
+    return int'(write_mem[n][43:24]);
+  endfunction
+
+  function automatic int write_mode(input int n);
+    return int'(write_mem[n][47:44]);
   endfunction
 
   task automatic send_slot(input int slot);
@@ -827,10 +1038,20 @@
 
   task automatic send_slots(input int first, input int last);
     for (int slot = first; slot < last; slot++) begin
+      // A hold edge during this slot's writes counts in this slot
+      slot_now = slot;
       if (next_write < write_count && write_slot(next_write) <= slot) begin
         apply_writes(slot);
       end
-      send_slot(slot);
+      if (next_write < write_count && write_slot(next_write) == slot + 1
+          && write_mode(next_write) == WRITE_IN_FLIGHT) begin
+        send_slot_ahead_of_write(slot, IN_FLIGHT_QUIET_CYCLES, SLOT_CYCLES);
+      end else if (next_write < write_count && write_slot(next_write) == slot + 1
+                   && write_mode(next_write) == WRITE_IN_STREAM) begin
+        send_slot_ahead_of_write(slot, 0, IN_STREAM_CYCLES);
+      end else begin
+        send_slot(slot);
+      end
     end
   endtask
 
@@ -838,15 +1059,64 @@
   // Samples wait until the writes due at this slot are acknowledged and read back
   task automatic apply_writes(input int slot);
     int first;
-    logic [15:0] value;
     first = next_write;
     while (next_write < write_count && write_slot(next_write) <= slot) begin
-      reg_write(write_mem[next_write][23:16], write_mem[next_write][15:0]);
+      if (write_mem[next_write][23:16] != ADDR_CTRL) begin
+        reg_write(write_mem[next_write][23:16], write_mem[next_write][15:0]);
+      end else begin
+        // An ON_RISE write disables one chain, chain 1 when it leaves ble_en set
+        if (write_mode(next_write) == WRITE_ON_RISE) begin
+          wait_hold_rise(write_mem[next_write][0] ? 1 : 0);
+        end
+        ctrl_write(write_mem[next_write][15:0], request_edge(CFG_PERIOD_NS / 2.0));
+      end
       next_write++;
     end
-    for (int n = first; n < next_write; n++) begin
+    read_back(first, next_write);
+  endtask
+
+  // The sample goes in lead_cycles before the core performs the disable that follows it, after at least
+  // quiet_cycles with no sample. An in-flight disable (SLOT_CYCLES after 128 empty cycles) finds the sample
+  // still in the chain and the samples ahead of it gone from the branch. An in-stream one finds the branch
+  // working on the sample.
+  task automatic send_slot_ahead_of_write(input int slot, input int quiet_cycles, input int lead_cycles);
+    real edge_ns;
+    real sample_ns;
+    edge_ns = request_edge((quiet_cycles + lead_cycles) * clk_period_ns);
+    sample_ns = clk_rise_after(edge_ns) + (ACCESS_EDGE - 1 - lead_cycles) * clk_period_ns;
+    fork
+      ctrl_write(write_mem[next_write][15:0], edge_ns);
+      begin
+        while ($realtime < sample_ns - 2.0 * clk_period_ns) begin
+          @(negedge clk);
+        end
+        send_slot(slot);
+
+        // Hold edges from the write count in its own slot
+        slot_now = slot + 1;
+      end
+    join
+    next_write++;
+    read_back(next_write - 1, next_write);
+  endtask
+
+  // Read back, and after a disable STATUS, whose hold bits must be low for the disabled chain and
+  // match agc_ctrl
+  task automatic read_back(input int first, input int last);
+    logic [15:0] value;
+    for (int n = first; n < last; n++) begin
       reg_read(write_mem[n][23:16], value);
     end
+    if (batch_disabled != '0) begin
+      reg_read(ADDR_STATUS, value);
+      if ((value[5:4] & batch_disabled) != '0 || value[5:4] !== agc_ctrl[3:2]) begin
+        fail($sformatf("case %s: STATUS %h after chains %b were disabled, agc_ctrl %b", case_name, value,
+                       batch_disabled, agc_ctrl));
+      end
+      $display("case %s: STATUS %h after chains %b were disabled in slot %0d", case_name, value, batch_disabled,
+               slot_now);
+      batch_disabled = '0;
+    end
     stream_mode = shadow[ADDR_CTRL][2];
   endtask
 
@@ -866,6 +1136,7 @@
     frame_starts = 0;
     frame_check_on = 1'b1;
     case_checks_on = 1'b1;
+    hold_drops = 0;
     next_write = 0;
     apply_writes(0);
     repeat (64) @(negedge clk);
@@ -928,6 +1199,9 @@
     case_active = 1'b0;
     $display("case %s: %0d output words and %0d commits match", case_name, out_count, commit_count);
     $display("case %s: hold edges at most %0d slots after the model", case_name, hold_edge_late_max);
+    if (hold_drops > 0) begin
+      $display("case %s: %0d hold lines dropped by CTRL writes", case_name, hold_drops);
+    end
   endtask
 
   task automatic run_case(input string name);
@@ -1413,6 +1687,15 @@
           fail($sformatf("hold_ble seen before %0d commits and %0d lone preamble timeouts, expected at least one each",
                          hold_frames, hold_timeouts));
         end
+        for (int chain = 0; chain < 2; chain++) begin
+          $display("%s dropped by CTRL writes: %0d idle at edge %0d, busy %0d at edge %0d and %0d at edge %0d",
+                   hold_name(chain), idle_drops[chain], HOLD_DROP_EDGE, busy_drops[chain][HOLD_DROP_EDGE_BUSY],
+                   HOLD_DROP_EDGE_BUSY, busy_drops[chain][HOLD_DROP_EDGE], HOLD_DROP_EDGE);
+          if (idle_drops[chain] == 0) begin
+            fail($sformatf("no CTRL write dropped %s with no ADC sample in the %0d cycles before it", hold_name(chain),
+                           IDLE_WINDOW_CYCLES));
+          end
+        end
       end
       "registers": test_registers();
       "resets": test_resets();
