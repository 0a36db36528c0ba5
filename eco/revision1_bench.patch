--- a/tb/d2p_model.sv
+++ b/tb/d2p_model.sv
@@ -11,6 +11,14 @@
 
   localparam bit [63:0] ABORT_BEAT = 64'hF000_0000_0000_0000;
 
+  // revision 1 sends samples MSB-justified
+  localparam bit [3:0] REVISION = 4'd1;
+
+  function automatic bit [31:0] sample_slot(int value, bit [3:0] revision);
+    if (revision == 4'd0) return 32'(value);
+    return {24'(value), 8'h00};
+  endfunction
+
   // Arrivals closer than this to the last beat of the running instant may
   // have come before or after its internal end, so their fate is read back
   // from the next header. The bench keeps m_axis_tready high over the end of
@@ -31,6 +39,7 @@
   class d2p_packet;
     bit [31:0] instant_time;
     bit [63:0] beat [PACKET_BEATS];
+    int        sample_value [CHANNELS];
     bit        optional;
     int        dropped_range;
     longint    start_cycle;
@@ -364,7 +373,7 @@
       d2p_packet packet;
       packet = new();
       packet.instant_time = instant_time;
-      packet.beat[0] = {4'h1, anchored_mask(), 4'h0, dropped, rejected, instant_time};
+      packet.beat[0] = {4'h1, anchored_mask(), REVISION, dropped, rejected, instant_time};
       if (tables_needed()) begin
         for (int a = 0; a < TABLE_WORDS; a++) begin
           if (!table_known[a]) begin
@@ -378,7 +387,9 @@
         int high;
         low = sample(2 * k - 2);
         high = sample(2 * k - 1);
-        packet.beat[k] = {32'(high), 32'(low)};
+        packet.sample_value[2 * k - 2] = low;
+        packet.sample_value[2 * k - 1] = high;
+        packet.beat[k] = {sample_slot(high, REVISION), sample_slot(low, REVISION)};
       end
       return packet;
     endfunction
--- a/tb/dsd2pcm_tb.sv
+++ b/tb/dsd2pcm_tb.sv
@@ -123,6 +123,15 @@
   bit        measure = 1'b0;
   longint    instant_cycles_max = 0;
 
+  // revision 0 and 1 formats of the checked beats
+  bit        seen_positive = 1'b0;
+  bit        seen_negative = 1'b0;
+  bit        seen_zero = 1'b0;
+  bit        seen_positive_full = 1'b0;
+  bit        seen_negative_full = 1'b0;
+  bit [7:0]  lanes_changed = '0;
+  bit        header_changed = 1'b0;
+
   toggle_t   toggles [$];
   int        arrivals = 0;
   int        optional_arrivals = 0;
@@ -289,6 +298,23 @@
     egress_index = 0;
   endfunction
 
+  function automatic void record_formats(bit [63:0] data, int k);
+    bit [63:0] old_format;
+    for (int half = 0; half < 2; half++) begin
+      int value;
+      value = current.sample_value[2 * k - 2 + half];
+      old_format[32 * half +: 32] = sample_slot(value, 4'd0);
+      if (value == 8388607) seen_positive_full = 1'b1;
+      else if (value == -8388608) seen_negative_full = 1'b1;
+      else if (value > 0) seen_positive = 1'b1;
+      else if (value < 0) seen_negative = 1'b1;
+      else seen_zero = 1'b1;
+    end
+    for (int lane = 0; lane < 8; lane++) begin
+      if (old_format[8 * lane +: 8] != data[8 * lane +: 8]) lanes_changed[lane] = 1'b1;
+    end
+  endfunction
+
   function automatic void egress_beat(bit [63:0] data, bit last);
     if (expect_abort) begin
       if (data != ABORT_BEAT || !last) begin
@@ -303,6 +329,9 @@
       bit [31:0] header_time;
       header_time = data[31:0];
       if (data[63:60] != 4'h1) fail($sformatf("header type %h in %016h", data[63:60], data));
+      if (data[51:48] != REVISION) begin
+        fail($sformatf("header %016h carries revision %0d, expected %0d", data, data[51:48], REVISION));
+      end
       while (model.expected.size() > 0 && model.expected[0].optional &&
              model.expected[0].instant_time != header_time) begin
         void'(model.expected.pop_front());
@@ -322,6 +351,7 @@
         if (data != current.beat[0]) begin
           fail($sformatf("header mismatch: expected %016h got %016h", current.beat[0], data));
         end
+        if (data[55:48] != {current.beat[0][55:52], 4'd0}) header_changed = 1'b1;
       end else if (cycle < spurious_until) begin
         // from a random start the media domain runs free until its reset acts
         current = null;
@@ -344,9 +374,22 @@
       if (data != 64'h0) fail($sformatf("spurious packet beat %0d is %016h", egress_index, data));
     end else if (data != current.beat[egress_index]) begin
       int k;
+      string message;
       k = egress_index;
-      fail($sformatf("instant %08h beat %0d (channels %0d and %0d): expected %016h got %016h",
-                     current.instant_time, k, 2 * k - 2, 2 * k - 1, current.beat[k], data));
+      message = $sformatf("instant %08h beat %0d (channels %0d and %0d): expected %016h got %016h",
+                          current.instant_time, k, 2 * k - 2, 2 * k - 1, current.beat[k], data);
+      for (int half = 0; half < 2; half++) begin
+        int value;
+        bit [31:0] slot;
+        value = current.sample_value[2 * k - 2 + half];
+        slot = data[32 * half +: 32];
+        if (slot != sample_slot(value, REVISION) && slot == sample_slot(value, 4'd0)) begin
+          message = {message, $sformatf(", channel %0d in the revision 0 format", 2 * k - 2 + half)};
+        end
+      end
+      fail(message);
+    end else begin
+      record_formats(data, egress_index);
     end
     if (last != (egress_index == 64)) fail($sformatf("m_axis_tlast %0d on beat %0d", last, egress_index));
     egress_index++;
@@ -1397,6 +1440,9 @@
       send_config(stim.rate_packet(s, stim.near_half_rate()));
       stamp_stream(s, 16'(base + 100 * s), stim.random_range(0, 255));
     end
+
+    // channel 124 disabled for zero samples
+    send_config(stim.enable_packet(7, 16'hEFFF));
     wait_ingress_idle();
     media_resume();
 
@@ -1451,6 +1497,17 @@
     if (error_energy / energy > 0.0004) fail("model: the tone is more than 2% off the ideal sine");
     if (peak < 8220836 || low > -8220836) fail("model: half-scale tone does not come within 2% of full scale");
     if (saturated == 0) fail("model: the overdriven tone never saturates");
+
+    // sample kinds and byte lanes of the format case
+    if (!seen_positive || !seen_negative || !seen_zero || !seen_positive_full || !seen_negative_full) begin
+      fail($sformatf("bench: checked samples lack a kind (positive %0d, negative %0d, zero %0d, full scale %0d and %0d)",
+                     seen_positive, seen_negative, seen_zero, seen_positive_full, seen_negative_full));
+    end
+    if (lanes_changed != 8'hFF) begin
+      fail($sformatf("bench: sample byte lanes %08b were never changed by the revision 0 format", ~lanes_changed));
+    end
+    if (!header_changed) fail("bench: header byte 6 was never changed by the revision 0 format");
+    note($sformatf("revision %0d format checked against revision 0 on %0d packets", REVISION, packets_done));
   endtask
 
   // watchdog
