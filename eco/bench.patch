diff --git a/model/scupper_model.py b/model/scupper_model.py
index 29bee52..61842ab 100644
--- a/model/scupper_model.py
+++ b/model/scupper_model.py
@@ -18,7 +18,7 @@ ITERATIONS_RESET = 4
 KIND_ROW = 0
 KIND_MASK = 1
 KIND_CONTROL = 2
-KIND_RESERVED = 3
+KIND_STATUS = 3
 
 SEED_FIRST = 32
 SEED_LAST = 128
@@ -61,6 +61,10 @@ def pack_control_packet(iterations):
     return (iterations - 1) & 3
 
 
+def pack_status_packet(clear):
+    return 1 if clear else 0
+
+
 # Coefficient arithmetic
 
 def measured_part(c, s):
@@ -175,6 +179,9 @@ class Scupper:
             self.masks[block] = [(data >> (16 * line)) & 0xFFFF for line in range(LINES)]
         elif kind == KIND_CONTROL:
             self.iterations = (data & 3) + 1
+        elif kind == KIND_STATUS:
+            if data & 1:
+                self.err_sync = False
         elif kind == KIND_ROW:
             self.row(first, data)
 
@@ -333,7 +340,7 @@ def check_stream():
     model.reset()
     model.transfer(KIND_MASK, False, pack_mask_packet(0, [7] * LINES))
     model.transfer(KIND_CONTROL, False, pack_control_packet(1))
-    model.transfer(KIND_RESERVED, False, zero)
+    model.transfer(KIND_STATUS, False, pack_status_packet(False))
     big = pack_row([(1000, -1000)] * LINES)
     for index in range(BLOCK_ROWS + 5):
         model.transfer(KIND_ROW, index == 0, big)
@@ -358,10 +365,89 @@ def check_stream():
     model.transfer(KIND_ROW, False, big)
     if not model.err_sync or len(model.output) != SYMBOL_TONES * LINES:
         failures += 1
+    failures += check_status(big)
     print(f"stream rules: {failures} failures")
     return failures == 0
 
 
+def check_status(big):
+    failures = 0
+    model = Scupper()
+    small = pack_row([(-3, 5)] * LINES)
+    clear = pack_status_packet(True)
+    keep = pack_status_packet(False)
+
+    # check a clear in the first transfer after reset and while waiting for in_first
+    model.transfer(KIND_STATUS, True, clear)
+    if model.err_sync or not model.waiting:
+        failures += 1
+    for _ in range(BLOCK_ROWS):
+        model.transfer(KIND_ROW, False, big)
+    if not model.err_sync or model.output or not model.waiting:
+        failures += 1
+    model.transfer(KIND_STATUS, False, keep)
+    if not model.err_sync:
+        failures += 1
+    model.transfer(KIND_STATUS, True, clear)
+    if model.err_sync or not model.waiting:
+        failures += 1
+    model.transfer(KIND_ROW, False, big)
+    if not model.err_sync:
+        failures += 1
+
+    # check a clear against an earlier error and against a later one
+    model.transfer(KIND_STATUS, False, clear)
+    if model.err_sync:
+        failures += 1
+    model.transfer(KIND_ROW, False, big)
+    model.transfer(KIND_STATUS, False, clear | 0x3E)
+    model.transfer(KIND_ROW, False, big)
+    if not model.err_sync:
+        failures += 1
+
+    # check clears around a restart, which still drops the partial block
+    model.transfer(KIND_STATUS, False, clear)
+    for index in range(BLOCK_ROWS):
+        model.transfer(KIND_ROW, index == 0, big)
+    for index in range(37):
+        if index == 20:
+            model.transfer(KIND_STATUS, False, clear)
+        model.transfer(KIND_ROW, False, small)
+    model.transfer(KIND_ROW, True, big)
+    if not model.err_sync:
+        failures += 1
+    model.transfer(KIND_STATUS, False, clear)
+    if model.err_sync:
+        failures += 1
+    for _ in range(BLOCK_ROWS - 1):
+        model.transfer(KIND_ROW, False, big)
+    firsts = [index for index, (first, _) in enumerate(model.output) if first]
+    if len(model.output) != 2 * BLOCK_ROWS or firsts != [0, BLOCK_ROWS] or model.err_sync:
+        failures += 1
+    if model.output[:BLOCK_ROWS] != model.output[BLOCK_ROWS:]:
+        failures += 1
+
+    # check that status packets among rows, with in_first and random bits, change no output
+    plain = Scupper()
+    mixed = Scupper()
+    generator = random.Random(7)
+    rows = [pack_row(random_row(generator)) for _ in range(3 * BLOCK_ROWS)]
+    for stream in (plain, mixed):
+        stream.transfer(KIND_CONTROL, False, pack_control_packet(2))
+        stream.transfer(KIND_MASK, False, pack_mask_packet(1, [3000] * LINES))
+    for index, data in enumerate(rows):
+        if index % 97 == 0 or index % BLOCK_ROWS == 0:
+            bits = generator.getrandbits(512)
+            mixed.transfer(KIND_STATUS, generator.random() < 0.5, bits)
+        for stream in (plain, mixed):
+            stream.transfer(KIND_ROW, index == 0, data)
+    same_state = (plain.masks, plain.iterations, plain.position) == (mixed.masks, mixed.iterations, mixed.position)
+    if plain.output != mixed.output or len(plain.output) != 3 * BLOCK_ROWS or not same_state:
+        failures += 1
+    print(f"status packets: {failures} failures")
+    return failures
+
+
 def main():
     parser = argparse.ArgumentParser(description="Scupper-VPC reference model")
     parser.add_argument("command", nargs="?", default="check", choices=("check", "seeds"))
diff --git a/tb/scupper_tb.sv b/tb/scupper_tb.sv
index e41bf12..48051cf 100644
--- a/tb/scupper_tb.sv
+++ b/tb/scupper_tb.sv
@@ -10,11 +10,21 @@ module scupper_tb;
   localparam int FILL_CYCLES = 64;
   localparam int SETTLE_CYCLES = 64;
 
-  // A flagged row may wait in the ingress registers and skid entries before
-  // the decoder sees it, so err_sync is only required once this many later
-  // transfers have been accepted and the pipeline has had time to settle.
-  localparam int ERROR_TRANSFERS = 6;
-  localparam int ERROR_SETTLE = 32;
+  // A transfer waits in the two input registers until the decoder takes it,
+  // so it has been taken once two later transfers are accepted, and err_sync
+  // shows its effect 16 cycles after that. A transfer held behind a restart
+  // or a seal has acted once no input is pending and no row is expected for
+  // SETTLE_CYCLES.
+  localparam int SYNC_LATER_TRANSFERS = 2;
+  localparam int SYNC_SETTLE_CYCLES = 16;
+
+  // The marked restart row follows rows back to back, so the restart lasts
+  // until DROP_WAIT (24) cycles after the last of them went to the
+  // partitions. The decoder takes the row within two cycles and holds a
+  // clear behind it until then, so err_sync is high in this window after the
+  // row is accepted.
+  localparam int RESTART_HIGH_FIRST = 18;
+  localparam int RESTART_HIGH_LAST = 23;
 
   // After more cycles of out_ready low than the hold round trip, no row is on
   // its way, and the output register and the six FIFO entries hold at most
@@ -36,6 +46,7 @@ module scupper_tb;
     row_t data;
     int idle;
     int serial;
+    logic watch;
   } item_t;
 
   typedef struct {
@@ -54,6 +65,11 @@ module scupper_tb;
     int line;
   } expected_t;
 
+  typedef struct {
+    int count;
+    longint unsigned cycle;
+  } accepted_t;
+
   // ports
   logic clk;
   logic rst_n;
@@ -138,14 +154,21 @@ module scupper_tb;
   int block_rows_held;
   expected_t expected[$];
 
+  // err_sync after each prefix of the accepted transfers
+  logic sync_level;
+  int sync_count;
+  int sync_changes[$];
+  accepted_t sync_accepted[$];
+  int sync_floor;
+  logic sync_floor_level;
+  int sync_idle_cycles;
+  longint unsigned restart_watch;
+
   // monitor state
   longint unsigned cycle;
   int reset_edges;
   int release_edges;
   logic armed;
-  logic error_seen;
-  int transfers_after_error;
-  int cycles_after_transfers;
   int stall_cycles;
   logic previous_hold;
   logic previous_first;
@@ -159,6 +182,7 @@ module scupper_tb;
   int rows_discarded;
   int rows_dropped;
   int packets_accepted;
+  int status_packets;
   int rows_checked;
   int bursts_checked;
   int blocks_sealed;
@@ -181,6 +205,7 @@ module scupper_tb;
   function automatic void finish_run();
     $display("scupper_tb: %0d rows in, %0d rows checked, %0d cycles", rows_accepted, rows_checked, cycle);
     $display("scupper_tb: rows out back to back checked after %0d long out_ready drops", bursts_checked);
+    $display("scupper_tb: err_sync checked in every cycle, %0d status packets accepted", status_packets);
     if (failures == 0) begin
       $display("BENCH PASS");
     end else begin
@@ -214,17 +239,78 @@ module scupper_tb;
     position = 0;
     block_rows_held = 0;
     expected.delete();
-    error_seen = 1'b0;
-    transfers_after_error = 0;
-    cycles_after_transfers = 0;
+    sync_level = 1'b0;
+    sync_count = 0;
+    sync_changes.delete();
+    sync_accepted.delete();
+    sync_floor = 0;
+    sync_floor_level = 1'b0;
+    sync_idle_cycles = 0;
+    restart_watch = 0;
+  endfunction
+
+  // record err_sync after one more accepted transfer
+  function automatic void record_transfer(logic earlier);
+    accepted_t entry;
+    sync_count++;
+    if (sync_level != earlier) begin
+      sync_changes.push_back(sync_count);
+    end
+    entry.count = sync_count;
+    entry.cycle = cycle;
+    sync_accepted.push_back(entry);
+  endfunction
+
+  // move the earliest prefix that err_sync may still show
+  function automatic void raise_sync_floor(int count);
+    while (sync_changes.size() > 0 && sync_changes[0] <= count) begin
+      void'(sync_changes.pop_front());
+      sync_floor_level = !sync_floor_level;
+    end
+    if (count > sync_floor) begin
+      sync_floor = count;
+    end
   endfunction
 
-  function automatic void flag_error();
-    if (!error_seen) begin
-      transfers_after_error = 0;
-      cycles_after_transfers = 0;
+  // check err_sync against the prefixes of the accepted transfers
+  function automatic void check_sync();
+    accepted_t entry;
+    int settled;
+    settled = sync_floor;
+    while (sync_accepted.size() > 0 && cycle - sync_accepted[0].cycle >= SYNC_SETTLE_CYCLES) begin
+      entry = sync_accepted.pop_front();
+      if (entry.count - SYNC_LATER_TRANSFERS > settled) begin
+        settled = entry.count - SYNC_LATER_TRANSFERS;
+      end
+    end
+    sync_idle_cycles = (stimulus.size() == 0 && expected.size() == 0) ? sync_idle_cycles + 1 : 0;
+    if (sync_idle_cycles >= SETTLE_CYCLES) begin
+      settled = sync_count;
+    end
+    raise_sync_floor(settled);
+    if ($isunknown(err_sync)) begin
+      return;
+    end
+    if (err_sync !== sync_floor_level && sync_changes.size() > 0) begin
+      raise_sync_floor(sync_changes[0]);
+    end
+    if (err_sync !== sync_floor_level && sync_idle_cycles >= SETTLE_CYCLES) begin
+      fail($sformatf("err_sync %b, expected %b after %0d cycles with no input pending and no row expected", err_sync,
+                     sync_floor_level, sync_idle_cycles));
+    end else if (err_sync !== sync_floor_level) begin
+      fail($sformatf("err_sync %b, expected %b: the first %0d of the %0d transfers since reset must have acted, and no later prefix leaves %b",
+                     err_sync, sync_floor_level, sync_floor, sync_count, err_sync));
+    end
+
+    // check that err_sync stays high while a clear waits behind a restart
+    if (restart_watch != 0 && cycle - restart_watch >= RESTART_HIGH_FIRST) begin
+      if (err_sync !== 1'b1) begin
+        fail($sformatf("err_sync low %0d cycles after a restart row, before the restart can end", cycle - restart_watch));
+      end
+      if (cycle - restart_watch >= RESTART_HIGH_LAST) begin
+        restart_watch = 0;
+      end
     end
-    error_seen = 1'b1;
   endfunction
 
   // seal a block and queue its emitted rows
@@ -257,12 +343,12 @@ module scupper_tb;
   function automatic void accept_row(logic first, row_t data);
     int block;
     if (!in_symbol && !first) begin
-      flag_error();
+      sync_level = 1'b1;
       rows_discarded++;
       return;
     end
     if (in_symbol && first) begin
-      flag_error();
+      sync_level = 1'b1;
       rows_dropped += block_rows_held;
     end
     if (first) begin
@@ -303,6 +389,10 @@ module scupper_tb;
         packets_accepted++;
       end
       default: begin
+        if (data[0]) begin
+          sync_level = 1'b0;
+        end
+        status_packets++;
         packets_accepted++;
       end
     endcase
@@ -349,6 +439,8 @@ module scupper_tb;
     logic moved;
     logic emitted;
     logic present;
+    logic earlier;
+    item_t taken;
 
     cycle++;
     rst_sample = rst_n;
@@ -390,18 +482,8 @@ module scupper_tb;
         fail($sformatf("unknown control output: in_ready %b out_valid %b err_sync %b", in_ready, out_valid, err_sync));
       end
 
-      // err_sync only after a flagged row, and soon after it
-      if (err_sync === 1'b1 && !error_seen) begin
-        fail("err_sync set with no sync error in the input");
-      end
-      if (error_seen) begin
-        if (transfers_after_error >= ERROR_TRANSFERS) begin
-          cycles_after_transfers++;
-        end
-        if (cycles_after_transfers > ERROR_SETTLE && err_sync !== 1'b1) begin
-          fail("err_sync not set after a sync error");
-        end
-      end
+      // check err_sync in every cycle
+      check_sync();
 
       // egress held stable under backpressure
       if (previous_hold) begin
@@ -458,12 +540,14 @@ module scupper_tb;
 
       // ingress transfer
       if (in_valid === 1'b1 && in_ready === 1'b1) begin
-        if (error_seen) begin
-          transfers_after_error++;
-        end
+        earlier = sync_level;
         accept_input(in_kind, in_first, in_data);
+        record_transfer(earlier);
         if (stimulus.size() > 0 && stimulus[0].serial == presented_serial) begin
-          void'(stimulus.pop_front());
+          taken = stimulus.pop_front();
+          if (taken.watch) begin
+            restart_watch = cycle;
+          end
         end
         moved = 1'b1;
       end
@@ -571,13 +655,14 @@ module scupper_tb;
   end
 
   // stimulus helpers
-  task automatic push_item(logic [1:0] kind, logic first, row_t data, int idle = 0);
+  task automatic push_item(logic [1:0] kind, logic first, row_t data, int idle = 0, logic watch = 1'b0);
     item_t item;
     item.kind = kind;
     item.first = first;
     item.data = data;
     item.idle = idle;
     item.serial = serial_count++;
+    item.watch = watch;
     stimulus.push_back(item);
   endtask
 
@@ -612,12 +697,20 @@ module scupper_tb;
     send_control(count);
   endtask
 
-  task automatic send_reserved(int idle = 0);
+  // send a status packet, random apart from the clear bit
+  task automatic send_status(logic clear, logic first, int idle = 0);
+    row_t data;
+    data = stimulus_random.bits();
+    data[0] = clear;
+    push_item(STATUS_PACKET, first, data, idle);
+  endtask
+
+  task automatic send_random_status(int idle = 0);
     row_t data;
     logic first;
     first = 1'(stimulus_random.below(2));
     data = stimulus_random.bits();
-    push_item(2'd3, first, data, idle);
+    push_item(STATUS_PACKET, first, data, idle);
   endtask
 
   // rows from a position of a symbol onward
@@ -665,12 +758,12 @@ module scupper_tb;
   // wait until every input is taken and every expected row is out, then check err_sync
   task automatic drain(string label);
     wait (stimulus.size() == 0 && expected.size() == 0);
-    wait_cycles(SETTLE_CYCLES);
-    if (err_sync !== error_seen) begin
-      fail($sformatf("err_sync %b after %s, expected %b", err_sync, label, error_seen));
+    wait_cycles(SETTLE_CYCLES + 1);
+    if (err_sync !== sync_level) begin
+      fail($sformatf("err_sync %b after %s, expected %b", err_sync, label, sync_level));
     end
-    $display("  %s: %0d rows checked, %0d blocks, %0d packets, %0d discarded, %0d dropped, cycle %0d", label, rows_checked,
-             blocks_sealed, packets_accepted, rows_discarded, rows_dropped, cycle);
+    $display("  %s: %0d rows checked, %0d blocks, %0d packets, %0d discarded, %0d dropped, err_sync %b, cycle %0d", label,
+             rows_checked, blocks_sealed, packets_accepted, rows_discarded, rows_dropped, err_sync, cycle);
   endtask
 
   function automatic void set_full_rate();
@@ -805,10 +898,10 @@ module scupper_tb;
       send_random_mask(block);
       send_rows(PROFILE_MIXED, 100, block == 0);
       idle = stimulus_random.below(40);
-      send_reserved(idle);
+      send_random_status(idle);
       send_random_mask(block);
       send_rows(PROFILE_MIXED, 300, 1'b0, 100 % LINES);
-      send_reserved();
+      send_random_status();
       count = stimulus_random.between(1, 4);
       send_control(count);
       send_rows(PROFILE_MIXED, 112, 1'b0, 400 % LINES);
@@ -842,17 +935,26 @@ module scupper_tb;
       apply_reset(RESET_MIN_CYCLES);
       egress_log.delete();
       egress_logging = 1'b1;
+      if (variant > 0) begin
+        send_status(1'b1, 1'b1);
+      end
       for (int block = 0; block < 5; block++) begin
         send_mask(block, amplitude[block]);
       end
       send_control(1);
       for (int row = 0; row < BLOCK_ROWS; row++) begin
+        if (variant > 0 && row % 128 == 1) begin
+          send_status(row % 256 == 1, 1'b1);
+        end
         push_item(KIND_ROW, row == 0, rows[0][row]);
       end
       send_control(2);
       for (int row = 0; row < BLOCK_ROWS; row++) begin
         push_item(KIND_ROW, 1'b0, rows[1][row]);
       end
+      if (variant > 0) begin
+        send_status(variant == 1, 1'b1);
+      end
 
       // packets after block 1, which must leave block 1 unchanged
       if (variant == 2) begin
@@ -862,11 +964,14 @@ module scupper_tb;
       send_mask(1, changed[0], (variant == 1) ? 20 : 0);
       send_mask(2, changed[1]);
       send_control(3);
-      send_reserved();
+      send_random_status();
       for (int row = 0; row < BLOCK_ROWS; row++) begin
         if (row == 200) begin
           send_mask(2, changed[2]);
         end
+        if (variant > 0 && row == 300) begin
+          send_status(variant == 2, 1'b0);
+        end
         push_item(KIND_ROW, 1'b0, rows[2][row]);
       end
       send_control(4);
@@ -900,6 +1005,7 @@ module scupper_tb;
   task automatic run_restart();
     int tone;
     int lines;
+    int dropped;
     for (int place = 0; place <= LINES; place++) begin
       if (place == 0 || place == 6 || place == 12) begin
         if (place > 0) begin
@@ -945,30 +1051,84 @@ module scupper_tb;
     if (rows_dropped == 0) begin
       fail("no partial block was dropped");
     end
+
+    // send clears inside an unfinished block and behind its restart row
+    dropped = rows_dropped;
+    send_rows(PROFILE_MIXED, 150);
+    send_status(1'b1, 1'b1);
+    send_rows(PROFILE_MIXED, 50, 1'b0, 150 % LINES);
+    push_item(KIND_ROW, 1'b1, stimulus_random.row(PROFILE_MIXED, 0), 0, 1'b1);
+    send_status(1'b1, 1'b0);
+    send_rows(PROFILE_MIXED, BLOCK_ROWS - 1, 1'b0, 1);
+    drain("clear during a restart");
+    if (rows_dropped - dropped != 200) begin
+      fail($sformatf("%0d rows dropped by the restart with a clear behind it, expected 200", rows_dropped - dropped));
+    end
+
+    // send a clear just ahead of a restart row, which sets err_sync again
+    send_rows(PROFILE_MIXED, 70);
+    send_status(1'b1, 1'b0);
+    send_rows(PROFILE_MIXED, 1, 1'b1);
+    send_rows(PROFILE_MIXED, BLOCK_ROWS - 1, 1'b0, 1);
+    drain("clear ahead of a restart");
   endtask
 
   // rows without in_first after reset and after a symbol's last row
   task automatic run_sync();
+    int discarded;
     set_full_rate();
     apply_reset(RESET_MIN_CYCLES);
     send_control(1);
+
+    // send status packets with in_first between blocks and inside them
     for (int block = 0; block < SYMBOL_BLOCKS; block++) begin
-      send_block(PROFILE_WIDE, block == 0);
+      if (block % 8 == 4) begin
+        send_status(block % 16 == 4, 1'b1);
+      end
+      if (block % 8 == 3) begin
+        send_rows(PROFILE_WIDE, 200, block == 0);
+        send_status(block % 16 == 3, 1'b1);
+        send_rows(PROFILE_WIDE, BLOCK_ROWS - 200, 1'b0, 200 % LINES);
+      end else begin
+        send_block(PROFILE_WIDE, block == 0);
+      end
       if (block % 16 == 15) begin
         wait (stimulus.size() < BLOCK_ROWS);
         $display("  %0d blocks of the symbol queued, cycle %0d", block + 1, cycle);
       end
     end
     drain("full symbol");
+
+    // clear err_sync while the decoder waits for in_first after the symbol
     send_rows(PROFILE_WIDE, 2);
+    send_status(1'b1, 1'b0);
+    drain("clear right after two stray rows");
+    send_status(1'b1, 1'b0);
+    send_rows(PROFILE_WIDE, 1);
+    drain("stray row right after a clear");
+    send_status(1'b0, 1'b1);
+    drain("status packet without the clear bit");
+    send_status(1'b1, 1'b0);
+    drain("clear while waiting");
+    send_rows(PROFILE_WIDE, 1);
+    drain("stray row after the clear");
+    send_status(1'b1, 1'b1);
     send_block(PROFILE_WIDE, 1'b1);
     drain("rows after the symbol's last row");
 
+    // send a clear with in_first first after reset, then a block without in_first
     apply_reset(RESET_MIN_CYCLES);
-    send_rows(PROFILE_WIDE, 3);
+    discarded = rows_discarded;
+    send_status(1'b1, 1'b1);
+    drain("clear in the first transfer after reset");
+    send_block(PROFILE_WIDE);
     send_control(1);
     send_block(PROFILE_WIDE, 1'b1);
     drain("rows after reset");
+    if (rows_discarded - discarded != BLOCK_ROWS) begin
+      fail($sformatf("%0d rows discarded after the clear that followed reset, expected %0d", rows_discarded - discarded,
+                     BLOCK_ROWS));
+    end
   endtask
 
   // resets in mid-traffic, at the minimum length and from random states
@@ -1120,7 +1280,7 @@ module scupper_tb;
           count = stimulus_random.below(8);
           send_random_mask(count);
         end
-        2: send_reserved();
+        2: send_random_status();
         default: ;
       endcase
       count = stimulus_random.below(6);
@@ -1166,6 +1326,7 @@ module scupper_tb;
     rows_discarded = 0;
     rows_dropped = 0;
     packets_accepted = 0;
+    status_packets = 0;
     rows_checked = 0;
     bursts_checked = 0;
     blocks_sealed = 0;
diff --git a/tb/scupper_tb_pkg.sv b/tb/scupper_tb_pkg.sv
index c0f678b..207eaf0 100644
--- a/tb/scupper_tb_pkg.sv
+++ b/tb/scupper_tb_pkg.sv
@@ -11,6 +11,10 @@ package scupper_tb_pkg;
   localparam longint unsigned UNITY = 32768;
   localparam longint unsigned NEWTON_THREE = 196608;
 
+  // The bench keeps its own name for the status kind, so that it also builds
+  // on the release 1.1 package, which has no KIND_STATUS.
+  localparam logic [1:0] STATUS_PACKET = 2'd3;
+
   // row profiles
   localparam int PROFILE_PRECODER = 0;
   localparam int PROFILE_WIDE = 1;
