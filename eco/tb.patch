--- a/tb/danburite_rxb_tb.sv
+++ b/tb/danburite_rxb_tb.sv
@@ -33,18 +33,20 @@
     localparam logic [7:0] TYPE_FRAME  = 8'h82;
     localparam logic [7:0] TYPE_DATA   = 8'h83;
 
-    localparam int REG_CONTROL     = 'h00;
-    localparam int REG_ACQUISITION = 'h01;
-    localparam int REG_GAIN        = 'h02;
-    localparam int REG_FREQUENCY   = 'h04;
-    localparam int REG_DETECTION   = 'h07;
-    localparam int REG_SFD_PATTERN = 'h09;
-    localparam int REG_STS         = 'h0A;
-    localparam int REG_SCRAMBLER   = 'h0C;
-    localparam int REG_PSDU_LIMIT  = 'h0D;
-    localparam int REG_ADC_PHASE   = 'h0E;
-    localparam int REG_CODE0       = 'h10;
-    localparam int REG_STS_KEY0    = 'h18;
+    localparam int REG_CONTROL      = 'h00;
+    localparam int REG_ACQUISITION  = 'h01;
+    localparam int REG_GAIN         = 'h02;
+    localparam int REG_FREQUENCY    = 'h04;
+    localparam int REG_DETECTION    = 'h07;
+    localparam int REG_SFD_PATTERN  = 'h09;
+    localparam int REG_STS          = 'h0A;
+    localparam int REG_SCRAMBLER    = 'h0C;
+    localparam int REG_PSDU_LIMIT   = 'h0D;
+    localparam int REG_ADC_PHASE    = 'h0E;
+    localparam int REG_CODE0        = 'h10;
+    localparam int REG_STS_KEY0     = 'h18;
+    localparam int REG_STS_COUNTER0 = 'h1C;
+    localparam int REG_TIMEBASE     = 'h40;
 
     localparam real MAC_PERIOD  = 26.041;
     localparam real SCAN_PERIOD = 40.0;
@@ -344,6 +346,15 @@
         endcase
     endfunction
 
+    // The STS key is write-only, so its four registers read as zero while
+    // the staging copy keeps the written key for the reception
+    function automatic logic [31:0] read_value(input int address, input logic [31:0] value);
+        if (address >= REG_STS_KEY0 && address < REG_STS_KEY0 + 4) begin
+            return 32'h0;
+        end
+        return value & register_mask(address);
+    endfunction
+
     task automatic staging_to_defaults();
         for (int a = 0; a < 64; a++) begin
             staging[a] = register_default(a);
@@ -1140,7 +1151,8 @@
         end
     endtask
 
-    // A read whose data packet floats among the case's packets
+    // A read whose data packet floats among the case's packets. The timebase
+    // moves while the read crosses, so only its header is compared.
     task automatic send_read(input int address, input logic [31:0] expected, output int tag);
         expect_entry_t entry;
         push_host(-1000, {TYPE_READ, 8'h00, 16'(address)}, 1'b1, -1, tag);
@@ -1154,7 +1166,8 @@
         entry.play = NO_PLAY;
         entry.deadline_ps = now_ps() + 200_000_000;
         probe_queue.push_back(entry);
-        entry.data = expected & register_mask(address);
+        entry.mask = (address == REG_TIMEBASE) ? 32'h0 : 32'hFFFF_FFFF;
+        entry.data = read_value(address, expected) & entry.mask;
         entry.last = 1'b1;
         entry.position = 16'd1;
         probe_queue.push_back(entry);
@@ -1667,7 +1680,6 @@
         int          first;
         int          last;
         logic [31:0] scrambler;
-        logic [31:0] keys [0:3];
 
         // Core reset in the middle of a frame, with a word waiting on host_out
         $display("resets: rst_core_n during a frame");
@@ -1689,7 +1701,9 @@
         wait_play(replay);
 
         // Core reset in the middle of a six-word write. The three words left
-        // would write the STS key if the parser took them as a packet.
+        // would write STS_KEY3 and STS_COUNTER0 if the parser took them as a
+        // packet. The key reads as zero, so the packet is aimed to spill into
+        // the counter, where a read shows it.
         $display("resets: rst_core_n in a write packet");
         wait_host_idle();
         push_host(-1000, {TYPE_WRITE, 8'h00, 16'(REG_CODE0)}, 1'b0, -1, tag);
@@ -1699,13 +1713,13 @@
         mac_steps(2);
         assert_resets(1'b1, 1'b0, 1'b0);
         mac_steps(3);
-        push_host(-1000, {TYPE_WRITE, 8'h00, 16'(REG_STS_KEY0)}, 1'b0, -1, tag);
+        push_host(-1000, {TYPE_WRITE, 8'h00, 16'(REG_STS_KEY0 + 3)}, 1'b0, -1, tag);
         push_host(-1000, 32'hBAD0_0001, 1'b0, -1, tag);
         push_host(-1000, 32'hBAD0_0002, 1'b1, -1, tag);
         send_write(REG_SCRAMBLER, 32'h0000_1234);
         check_read(REG_SCRAMBLER, 32'h0000_1234);
-        check_read(REG_STS_KEY0, 32'h0);
-        check_read(REG_STS_KEY0 + 1, 32'h0);
+        check_read(REG_STS_KEY0 + 3, 32'h0);
+        check_read(REG_STS_COUNTER0, 32'h0);
         check_read(REG_CODE0, 32'h0);
         mac_steps(1);
         rst_core_n = 1'b1;
@@ -1731,13 +1745,12 @@
         wait_play(replay);
 
         // MAC reset in the middle of a write of the STS key. Were the cut
-        // packet kept open, the next header would land in the key.
+        // packet kept open, the next header would land in the key. The key
+        // cannot be read back, so the replay sends no write of its own and its
+        // STS check runs on whatever key the cut packet left.
         $display("resets: rst_mac_n in a write packet");
         wait_host_idle();
         scrambler = staging[REG_SCRAMBLER];
-        for (int k = 0; k < 4; k++) begin
-            keys[k] = staging[REG_STS_KEY0 + k];
-        end
         push_host(-1000, {TYPE_WRITE, 8'h00, 16'(REG_STS_KEY0)}, 1'b0, -1, tag);
         push_host(-1000, 32'h1111_0000, 1'b0, -1, tag);
         push_host(-1000, 32'h2222_0000, 1'b0, -1, tag);
@@ -1746,15 +1759,12 @@
         assert_resets(1'b0, 1'b0, 1'b1);
         mac_steps(3);
         send_write(REG_SCRAMBLER, 32'h0000_4321);
-        for (int k = 0; k < 4; k++) begin
-            check_read(REG_STS_KEY0 + k, keys[k]);
-        end
         check_read(REG_SCRAMBLER, 32'h0000_4321);
         mac_steps(1);
         rst_mac_n = 1'b1;
         wait_probes();
         send_write(REG_SCRAMBLER, scrambler);
-        start_play(next_base(), 0, replay);
+        start_play(next_base(), DROP_WRITES, replay);
         wait_play(replay);
 
         // ADC side reset during accumulation
@@ -1978,6 +1988,7 @@
         register_sweep();
         malformed_packets();
         writes_in_every_phase();
+        key_write_only();
     endtask
 
     // A one-word write of a random value is offered whenever the host queue
@@ -2020,6 +2031,36 @@
         finish_play_set();
     endtask
 
+    // The map of the last play is written again after a core reset, which
+    // clears the STS key, and read back with the key as zero. The reception
+    // that follows sends no write of its own, so its STS passes only with the
+    // key of this write.
+    task automatic key_write_only();
+        logic [31:0] values [0:31];
+        int          p;
+        int          tag;
+        $display("resetall: STS key written, read back as zero, then used by a reception");
+        wait_host_idle();
+        for (int a = 0; a < 32; a++) begin
+            values[a] = staging[a];
+        end
+        core_reset_between_plays();
+
+        push_host(-1000, {TYPE_WRITE, 8'h00, 16'h0000}, 1'b0, -1, tag);
+        for (int a = 0; a < 32; a++) begin
+            push_host(-1000, values[a], a == 31, -1, tag);
+        end
+        for (int a = 0; a < 32; a++) begin
+            check_read(a, values[a]);
+        end
+        check_read(REG_TIMEBASE, 32'h0);
+        wait_probes();
+
+        start_play(next_base(), DROP_WRITES, p);
+        wait_play(p);
+        finish_play_set();
+    endtask
+
     task automatic run_backpressure();
         int          p;
         int          held;
@@ -2361,7 +2402,7 @@
         plays_planned = 1;
         case (test_name)
             "resets":       plays_planned = 16;
-            "resetall":     plays_planned = 8;
+            "resetall":     plays_planned = 9;
             "backpressure": plays_planned = 10;
             "phase":        plays_planned = 8;
             default:        plays_planned = 2;
