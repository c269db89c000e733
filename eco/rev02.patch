diff -ruN a/model/evm_model.py b/model/evm_model.py
--- a/model/evm_model.py
+++ b/model/evm_model.py
@@ -47,6 +47,7 @@
 MER_SUM_LIMIT = (1 << 40) - (1 << 25)
 BIN_COUNT_LIMIT = (1 << 14) - 1
 BIN_POWER_LIMIT = (1 << 32) - (1 << 24)
+COUNT_LIMIT = 0xFFFF
 
 # CONSTELLATIONS
 RINGS = {0: (4,), 1: (8,), 2: (4, 12), 3: (4, 12, 16)}
@@ -54,7 +55,7 @@
 RING_OFFSET = {4: 6, 8: 0, 12: 2, 16: 0}
 
 # REGISTER MAP
-ID_VALUE = 0x45564D01
+ID_VALUE = 0x45564D02
 REG_ID = 0x000
 REG_STATUS = 0x004
 REG_BLOCK_COUNT = 0x008
@@ -631,7 +632,7 @@
     def beat(self, tdata, tid, tlast):
         """One input beat; returns the results of a block that it ends."""
         if self.discarding:
-            self.malformed_count = (self.malformed_count + 1) & 0xFFFF
+            self.malformed_count = min(self.malformed_count + 1, COUNT_LIMIT)
             self.discarding = not tlast
             return None
         if self.block is None:
@@ -639,9 +640,9 @@
             self.block = {'carrier': tid, 'enabled': enabled, 'samples': [],
                           'profile': self.profile_of(tid) if enabled else None}
             if enabled:
-                self.block_count = (self.block_count + 1) & 0xFFFF
+                self.block_count = min(self.block_count + 1, COUNT_LIMIT)
             else:
-                self.discard_count = (self.discard_count + 1) & 0xFFFF
+                self.discard_count = min(self.discard_count + 1, COUNT_LIMIT)
         self.block['samples'].append((signed(tdata, 10), signed(tdata >> 12, 10)))
         if not tlast and len(self.block['samples']) < BLOCK_MAX:
             return None
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -6,12 +6,12 @@
 import evm_model
 import make_cases
 from channel import point_table
-from evm_model import (EQ_DELAY, FIRST_VALID, OKAY, REG_BIN_ADDR, REG_BIN_CLEAR, REG_BIN_DATA0,
-                       REG_ENABLE_LO, REG_MER_CLEAR_LO, REG_MER_DATA_HI, REG_MER_DATA_LO,
-                       REG_MER_PRESET_LO, REG_MER_SELECT, REG_PROFILE, REG_RESTART_LO,
-                       REG_SLOT_CTRL, SLVERR, STEP_LIMIT, TAP_COUNT, EvmModel, LiveState, Profile,
-                       clamp, decide, equalize, farrow, initial_taps, point_error, rnd, run_block,
-                       sat)
+from evm_model import (COUNT_LIMIT, EQ_DELAY, FIRST_VALID, OKAY, REG_BIN_ADDR, REG_BIN_CLEAR,
+                       REG_BIN_DATA0, REG_BLOCK_COUNT, REG_ENABLE_LO, REG_ID, REG_MALFORMED_COUNT,
+                       REG_MER_CLEAR_LO, REG_MER_DATA_HI, REG_MER_DATA_LO, REG_MER_PRESET_LO,
+                       REG_MER_SELECT, REG_PROFILE, REG_RESTART_LO, REG_SLOT_CTRL, SLVERR,
+                       STEP_LIMIT, TAP_COUNT, EvmModel, LiveState, Profile, clamp, decide,
+                       equalize, farrow, initial_taps, point_error, rnd, run_block, sat)
 from evm_tables import cosine, point_cos, point_phase, point_sin, sine
 
 
@@ -250,6 +250,58 @@
     assert model.live.mer_sum == 1000 + sum(result.powers)
 
 
+def status_counts(model):
+    """Blocks with a token, blocks discarded and malformed beats, as the host reads them."""
+    blocks, response = model.read(REG_BLOCK_COUNT)
+    assert response == OKAY
+    malformed, response = model.read(REG_MALFORMED_COUNT)
+    assert response == OKAY
+    return blocks & 0xFFFF, blocks >> 16, malformed
+
+
+def send_beats(model, carrier, count, last=False):
+    for index in range(count):
+        model.beat(0x001001, carrier, last and index == count - 1)
+
+
+def test_id_reads_revision_02():
+    assert EvmModel().read(REG_ID) == (0x45564D02, OKAY)
+
+
+def test_status_counters_hold_at_their_limit():
+    enabled, disabled = 3, 4
+    model = configured_model(enabled)
+    assert COUNT_LIMIT == 0xFFFF
+
+    # One-beat blocks up to the limit and past it
+    for _ in range(COUNT_LIMIT):
+        send_beats(model, enabled, 1, last=True)
+        send_beats(model, disabled, 1, last=True)
+    assert status_counts(model) == (0xFFFF, 0xFFFF, 0)
+    for _ in range(2):
+        send_beats(model, enabled, 1, last=True)
+        send_beats(model, disabled, 1, last=True)
+    assert status_counts(model) == (0xFFFF, 0xFFFF, 0)
+
+    # Beats after a forced block end, up to the limit and past it
+    send_beats(model, disabled, 128)
+    send_beats(model, disabled, COUNT_LIMIT)
+    assert status_counts(model) == (0xFFFF, 0xFFFF, 0xFFFF)
+    send_beats(model, disabled, 2, last=True)
+    assert status_counts(model) == (0xFFFF, 0xFFFF, 0xFFFF)
+
+    # A core reset clears them, and they count again
+    model.reset_core()
+    assert status_counts(model) == (0, 0, 0)
+    send_beats(model, enabled, 1, last=True)
+    assert status_counts(model) == (1, 0, 0)
+    send_beats(model, disabled, 128)
+    send_beats(model, disabled, 1, last=True)
+    assert status_counts(model) == (1, 1, 1)
+    send_beats(model, enabled, 1, last=True)
+    assert status_counts(model) == (2, 1, 1)
+
+
 def test_cases_are_deterministic(tmp_path):
     first = make_cases.case_reset_traffic()
     second = make_cases.case_reset_traffic()
diff -ruN a/rtl/evm_input.sv b/rtl/evm_input.sv
--- a/rtl/evm_input.sv
+++ b/rtl/evm_input.sv
@@ -96,6 +96,8 @@
   end
 
   // FRAMING
+  // The status counters hold at their maximum, since the host polls them at its own pace and a wrapped count
+  // would read as a small one.
   logic       open_q;                  // inside a block, its first beat handled
   logic       enabled_q;
   logic       dropping_q;              // beats after a forced end, up to TLAST
@@ -157,7 +159,9 @@
         open_q <= 1'b1;
         enabled_q <= 1'b0;
         beats_q <= 7'd0;
-        discard_count <= discard_count + 16'd1;
+        if (discard_count != '1) begin
+          discard_count <= discard_count + 16'd1;
+        end
       end
       if (first && !starting_q && carrier_on) begin
         starting_q <= 1'b1;
@@ -177,7 +181,9 @@
         beats_q <= 7'd1;
         previous_valid_q <= 1'b1;
         previous_carrier_q <= head.carrier;
-        block_count <= block_count + 16'd1;
+        if (block_count != '1) begin
+          block_count <= block_count + 16'd1;
+        end
       end
 
       if (token_push) begin
@@ -196,7 +202,9 @@
         end
       end
       if (beat_pop && dropping_q) begin
-        malformed_count <= malformed_count + 16'd1;
+        if (malformed_count != '1) begin
+          malformed_count <= malformed_count + 16'd1;
+        end
         if (head.last) begin
           dropping_q <= 1'b0;
         end
diff -ruN a/rtl/evm_regs.sv b/rtl/evm_regs.sv
--- a/rtl/evm_regs.sv
+++ b/rtl/evm_regs.sv
@@ -60,7 +60,7 @@
   localparam logic [1:0] RESP_OKAY = 2'b00;
   localparam logic [1:0] RESP_SLVERR = 2'b10;
 
-  localparam logic [31:0] ID_VALUE = 32'h45564D01;
+  localparam logic [31:0] ID_VALUE = 32'h45564D02;
 
   // WORD INDICES
   // Every register is addressed by its word index, byte address bits 8:2.
diff -ruN a/tb/evm_tb.sv b/tb/evm_tb.sv
--- a/tb/evm_tb.sv
+++ b/tb/evm_tb.sv
@@ -19,7 +19,7 @@
   localparam logic [11:0] ADDR_BIN_DATA0       = 12'h050;
   localparam logic [11:0] ADDR_BIN_CLEAR       = 12'h060;
 
-  localparam logic [31:0] ID_VALUE = 32'h45564D01;
+  localparam logic [31:0] ID_VALUE = 32'h45564D02;
   localparam logic [1:0]  OKAY     = 2'b00;
   localparam logic [1:0]  SLVERR   = 2'b10;
 
@@ -57,6 +57,12 @@
   localparam int     FILLER_BLOCKS    = 2;
   localparam logic [31:0] PENDING_CARRIERS = 32'h00000120;  // carriers 5 and 8, idle in the reset cases
 
+  // STATUS COUNTERS
+  localparam int         COUNT_LIMIT       = 65535;
+  localparam logic [5:0] COUNTED_CARRIER   = 6'd9;
+  localparam logic [5:0] DISCARDED_CARRIER = 6'd10;
+  localparam longint     TOKEN_CYCLES_MAX  = 40;      // an enabled one-beat block takes 32
+
   // CLOCK AND RESETS
   real  period_ns;
   logic clk = 1'b0;
@@ -1215,6 +1221,70 @@
     run_case(case_names[0]);
   endtask
 
+  // One-beat blocks at full rate. They yield no symbol, and an enabled one waits for the
+  // token of the block before it to reach the stats unit.
+  task automatic send_short_blocks(input logic [5:0] carrier, input int blocks);
+    arm_watchdog(TOKEN_CYCLES_MAX * longint'(blocks) + 10000);
+    for (int block = 0; block < blocks; block++)
+      send_beat({8'd0, 1'b1, 1'b0, carrier, 24'h001001});
+  endtask
+
+  // Beats of the disabled carrier. Without TLAST the 128th beat ends the block, and every beat
+  // after it is malformed.
+  task automatic send_open_beats(input int count, input bit last);
+    arm_watchdog(4 * longint'(count) + 10000);
+    for (int index = 0; index < count; index++)
+      send_beat({8'd0, last && index == count - 1, 1'b0, DISCARDED_CARRIER, 24'h001001});
+  endtask
+
+  task automatic expect_counts(input logic [15:0] blocks, input logic [15:0] discarded,
+                               input logic [15:0] malformed, input string what);
+    wait_idle();
+    host_expect(ADDR_BLOCK_COUNT, {discarded, blocks}, '1, {"BLOCK_COUNT ", what});
+    host_expect(ADDR_MALFORMED_COUNT, {16'd0, malformed}, '1, {"MALFORMED_COUNT ", what});
+  endtask
+
+  task automatic run_saturate();
+    longint start;
+    case_name = "saturate";
+    power_on_reset();
+    host_write(ADDR_ENABLE_LO, 32'(1) << COUNTED_CARRIER);
+    outputs_quiet = 1'b1;
+
+    // blocks with a token and discarded blocks, up to the limit and past it
+    send_short_blocks(COUNTED_CARRIER, 1);
+    start = last_accept_cycle;
+    send_short_blocks(COUNTED_CARRIER, COUNT_LIMIT - 1);
+    $display("saturate: %0d blocks with a token, %.2f cycles a block", COUNT_LIMIT,
+             real'(last_accept_cycle - start) / real'(COUNT_LIMIT - 1));
+    send_short_blocks(DISCARDED_CARRIER, COUNT_LIMIT);
+    expect_counts(16'hFFFF, 16'hFFFF, 16'd0, "with both block counts at the limit");
+    send_short_blocks(COUNTED_CARRIER, 2);
+    send_short_blocks(DISCARDED_CARRIER, 2);
+    expect_counts(16'hFFFF, 16'hFFFF, 16'd0, "after two blocks of each kind more");
+
+    // malformed beats after a forced block end, up to the limit and past it
+    send_open_beats(FULL_BLOCK + COUNT_LIMIT, 1'b0);
+    expect_counts(16'hFFFF, 16'hFFFF, 16'hFFFF, "with the malformed count at the limit");
+    send_open_beats(2, 1'b1);
+    expect_counts(16'hFFFF, 16'hFFFF, 16'hFFFF, "after two malformed beats more");
+
+    // a core reset clears them, and they count again
+    drive_rst_n = 1'b0;
+    repeat (8)
+      @(posedge clk);
+    ctl_align();
+    drive_rst_n = 1'b1;
+    wait_core_ready();
+    expect_counts(16'd0, 16'd0, 16'd0, "after a core reset");
+    send_short_blocks(COUNTED_CARRIER, 1);
+    expect_counts(16'd1, 16'd0, 16'd0, "after one block with a token");
+    send_open_beats(FULL_BLOCK, 1'b0);
+    send_open_beats(1, 1'b1);
+    expect_counts(16'd1, 16'd1, 16'd1, "after a forced block end and one malformed beat");
+    $display("saturate: %0d cycles", cycle);
+  endtask
+
   // MAIN
   initial begin
     string names;
@@ -1251,6 +1321,8 @@
         run_reset_ctl();
       "power_on":
         run_power_on();
+      "saturate":
+        run_saturate();
       default:
         run_replay();
     endcase
diff -ruN a/tb/evm_xcheck_tb.sv b/tb/evm_xcheck_tb.sv
--- a/tb/evm_xcheck_tb.sv
+++ b/tb/evm_xcheck_tb.sv
@@ -14,7 +14,7 @@
   localparam logic [11:0] ADDR_ENABLE_LO   = 12'h010;
   localparam logic [11:0] ADDR_GAINS0      = 12'h118;
   localparam logic [11:0] ADDR_MER_DATA_LO = 12'h044;
-  localparam logic [31:0] ID_VALUE         = 32'h45564D01;
+  localparam logic [31:0] ID_VALUE         = 32'h45564D02;
 
   // CLOCK AND RESETS
   logic clk = 1'b0;
diff -ruN a/tests/cases/malformed/script.txt b/tests/cases/malformed/script.txt
--- a/tests/cases/malformed/script.txt
+++ b/tests/cases/malformed/script.txt
@@ -83,7 +83,7 @@
 w 040 00000014
 r 044 002548c5
 r 048 00007b00
-r 000 45564d01
+r 000 45564d02
 r 004 00000000
 e 068
 e 06c
diff -ruN a/tests/cases/reset_ctl_traffic/script.txt b/tests/cases/reset_ctl_traffic/script.txt
--- a/tests/cases/reset_ctl_traffic/script.txt
+++ b/tests/cases/reset_ctl_traffic/script.txt
@@ -5,7 +5,7 @@
 # every carrier reads as disabled, so these blocks are discarded
 b 100
 q
-r 000 45564d01
+r 000 45564d02
 r 004 00000000
 w 100 03200000
 w 104 00000000
diff -ruN a/tests/cases/reset_traffic/script.txt b/tests/cases/reset_traffic/script.txt
--- a/tests/cases/reset_traffic/script.txt
+++ b/tests/cases/reset_traffic/script.txt
@@ -1,6 +1,6 @@
 # generated by model/make_cases.py
 # traffic from the reset state, configuration written in full
-r 000 45564d01
+r 000 45564d02
 r 004 00000000
 w 100 03200000
 w 104 00000000
