Release 1.2: LATENCY register at 0x007 and metal revision 1

The RTL, model and testbench changes of release 1.2, against release 1.1's
sources. make applies them to a copy under the build folder (flow/eco.mk)
and writes the case files again with the patched generator, so the case
files are not part of the patch.

diff -ruN '--exclude=tests' '--exclude=__pycache__' base/model/make_cases.py tree/model/make_cases.py
--- base/model/make_cases.py	2026-12-24 06:28:21.000000000 +0000
+++ tree/model/make_cases.py	2026-12-24 06:51:22.369190509 +0000
@@ -11,9 +11,9 @@
 from tcd_channel import Channel, Encoder, Generator, tap_budget
 from tcd_decoder import DECIDED, PAIRS, TAPS, decision_word, decode_block, sample_word
 from tcd_slicer import TentativeSlicer
-from tcd_timing import (BIST, CONTROL, ERRORS, GAP_WINDOW, ID, LATENCY, QUIET_RESTART, READ,
-                        REQUEST_SPACING, REVISION, STATUS, TAP, WINDOW, WRITE, Clocks, Request,
-                        Timeline, TimingError)
+from tcd_timing import (BIST, CONTROL, ERRORS, GAP_WINDOW, ID, LATENCY, LATENCY_REGISTER,
+                        QUIET_RESTART, READ, REQUEST_SPACING, REVISION, STATUS, TAP, WINDOW, WRITE,
+                        Clocks, Request, Timeline, TimingError)
 
 CORE_PERIOD = 7500
 RX_PERIOD = 8000
@@ -291,7 +291,8 @@
     edge = case.write(edge, WINDOW, 0x1100)
     edge = case.command(edge, 3, WINDOW, 0x0404)
     edge = case.command(edge, 0, ID)
-    edge = case.read(edge, 0x007)
+    edge = case.read(edge, LATENCY_REGISTER)
+    edge = case.read(edge, 0x008)
     edge = case.read(edge, 0x00F)
     edge = case.write(edge, TAP + PAIRS * TAPS // 2, 0x0101)
     edge = case.write(edge, ID, 0x1234)
@@ -306,6 +307,15 @@
     edge = case.read(edge, ERRORS)
     edge = case.write(edge + 10, ERRORS, 0x0008)
     edge = case.read(edge + 10, ERRORS)
+
+    # LATENCY likewise, with ERRORS read on both sides of the write
+    edge = case.read(edge, LATENCY_REGISTER)
+    edge = case.read(edge, ERRORS)
+    edge = case.write(edge + 10, LATENCY_REGISTER, 0xFFFF)
+    edge = case.read(edge, LATENCY_REGISTER)
+    edge = case.read(edge, ERRORS)
+    edge = case.write(edge + 10, ERRORS, 0x0008)
+    edge = case.read(edge + 10, ERRORS)
     edge = case.read(edge, WINDOW)
     edge = case.read(edge, STATUS)
 
diff -ruN '--exclude=tests' '--exclude=__pycache__' base/model/tcd_timing.py tree/model/tcd_timing.py
--- base/model/tcd_timing.py	2026-12-24 06:28:21.000000000 +0000
+++ tree/model/tcd_timing.py	2026-12-24 06:51:18.886432941 +0000
@@ -37,12 +37,14 @@
 ERRORS = 0x004
 BIST = 0x005
 REVISION = 0x006
+LATENCY_REGISTER = 0x007
 TAP = 0x010
 
 ID_VALUE = (0x7C0 << 4) | TAPS
 REVISION_BASE = 1
-REVISION_METAL = 0
+REVISION_METAL = 1
 REVISION_VALUE = (REVISION_BASE << 8) | REVISION_METAL
+LATENCY_VALUE = LATENCY
 WINDOW_RESET = (EDGE_MAX << 8) | EDGE_MAX
 
 ERROR_GAP = 1
@@ -466,6 +468,8 @@
             return DONE, None, None
         if address == REVISION:
             return (READ_ONLY, 0, None) if write else (DONE, REVISION_VALUE, None)
+        if address == LATENCY_REGISTER:
+            return (READ_ONLY, 0, None) if write else (DONE, LATENCY_VALUE, None)
         if TAP <= address <= tap_last:
             if write:
                 return DONE, 0, "tap"
diff -ruN '--exclude=tests' '--exclude=__pycache__' base/rtl/top/tcd_metal_revision.sv tree/rtl/top/tcd_metal_revision.sv
--- base/rtl/top/tcd_metal_revision.sv	2026-12-24 06:28:21.000000000 +0000
+++ tree/rtl/top/tcd_metal_revision.sv	2026-12-24 06:48:28.962414325 +0000
@@ -10,10 +10,11 @@
   // layout, so a change on one metal or via layer moves a buffer's input from
   // its tie-low cell to the tie-high cell and flips that bit.
 
+  // Metal revision 1 (release 1.2): bit 0 is on its tie-high
   /* verilator lint_off UNUSEDSIGNAL */
   logic [3:0] tie_high;
-  /* verilator lint_on UNUSEDSIGNAL */
   logic [3:0] tie_low;
+  /* verilator lint_on UNUSEDSIGNAL */
 
   // Bit 0
   (* dont_touch = "true" *)
@@ -28,7 +29,7 @@
 
   (* dont_touch = "true" *)
   sg13g2_buf_1 u_bit0 (
-    .A (tie_low[0]),
+    .A (tie_high[0]),
     .X (metal_revision[0])
   );
 
diff -ruN '--exclude=tests' '--exclude=__pycache__' base/rtl/top/tcd_registers.sv tree/rtl/top/tcd_registers.sv
--- base/rtl/top/tcd_registers.sv	2026-12-24 06:28:21.000000000 +0000
+++ tree/rtl/top/tcd_registers.sv	2026-12-24 07:07:40.064633750 +0000
@@ -45,6 +45,7 @@
   localparam logic [11:0] ADDRESS_ERRORS   = 12'h004;
   localparam logic [11:0] ADDRESS_BIST     = 12'h005;
   localparam logic [11:0] ADDRESS_REVISION = 12'h006;
+  localparam logic [11:0] ADDRESS_LATENCY  = 12'h007;
   localparam logic [11:0] ADDRESS_TAP      = 12'h010;
 
   localparam logic [3:0]  COMMAND_WRITE    = 4'd1;
@@ -59,6 +60,12 @@
   localparam logic [15:0] ID_VALUE         = {12'h7C0, 4'(TAPS)};
   localparam logic [7:0]  BASE_REVISION    = 8'd1;
 
+  // Fixed latency of the decoder in rx_clk cycles, from the edge at which
+  // the FFE takes a sample to the edge at which the PCS takes its decision
+  // from pcs_data (interface specification, section 7), for the timestamp
+  // correction of PTP. Added on metal in release 1.2.
+  localparam logic [15:0] LATENCY_VALUE    = 16'd544;
+
   // Error bits
   localparam int          ERROR_GAP        = 0;
   localparam int          ERROR_TAG        = 1;
@@ -74,6 +81,7 @@
   logic                     select_errors;
   logic                     select_bist;
   logic                     select_revision;
+  logic                     select_latency;
   logic [TAP_REGISTERS-1:0] select_tap;
   logic                     known_address;
   logic                     window_range;
@@ -106,12 +114,14 @@
   assign select_errors   = request_address == ADDRESS_ERRORS;
   assign select_bist     = request_address == ADDRESS_BIST;
   assign select_revision = request_address == ADDRESS_REVISION;
+  assign select_latency  = request_address == ADDRESS_LATENCY;
 
   for (genvar i = 0; i < TAP_REGISTERS; i++) begin : gen_select
     assign select_tap[i] = request_address == ADDRESS_TAP + 12'(i);
   end
 
-  assign known_address = select_id | select_control | select_window | select_status | select_errors | select_bist | select_revision | (|select_tap);
+  assign known_address = select_id | select_control | select_window | select_status | select_errors | select_bist | select_revision |
+                         select_latency | (|select_tap);
   assign window_range  = (request_data[4:0] > 5'(EDGE_MAX)) | (request_data[12:8] > 5'(EDGE_MAX));
 
   always_comb begin
@@ -121,7 +131,7 @@
       response_code = CODE_ADDRESS;
     else if (is_write && select_window && window_range)
       response_code = CODE_RANGE;
-    else if (is_write && (select_id || select_status || select_bist || select_revision))
+    else if (is_write && (select_id || select_status || select_bist || select_revision || select_latency))
       response_code = CODE_READ_ONLY;
     else
       response_code = CODE_DONE;
@@ -155,6 +165,8 @@
       read_value = {bist_result_done, 1'b0, bist_result};
     if (select_revision)
       read_value = {BASE_REVISION, 4'd0, metal_revision};
+    if (select_latency)
+      read_value = LATENCY_VALUE;
   end
 
   assign response_data = (is_read && response_code == CODE_DONE) ? read_value : 16'd0;
diff -ruN '--exclude=tests' '--exclude=__pycache__' base/tb/tcd_case_pkg.sv tree/tb/tcd_case_pkg.sv
--- base/tb/tcd_case_pkg.sv	2026-12-24 06:28:21.000000000 +0000
+++ tree/tb/tcd_case_pkg.sv	2026-12-24 06:52:13.737870373 +0000
@@ -226,12 +226,16 @@
   endtask
 
   task automatic load_case(input string name);
+    string cases_root;
     string folder;
     int    base;
     int    previous;
     int    sample;
 
-    folder = {"tests/cases/", name, "/"};
+    // Case folder
+    if (!$value$plusargs("cases=%s", cases_root))
+      cases_root = "tests/cases";
+    folder = {cases_root, "/", name, "/"};
 
     check_file({folder, "header.hex"}, HEADER_WORDS);
     $readmemh({folder, "header.hex"}, header);
diff -ruN '--exclude=tests' '--exclude=__pycache__' base/tb/tcd_cfg_link.sv tree/tb/tcd_cfg_link.sv
--- base/tb/tcd_cfg_link.sv	2026-12-24 06:28:21.000000000 +0000
+++ tree/tb/tcd_cfg_link.sv	2026-12-24 06:52:11.317638232 +0000
@@ -24,7 +24,10 @@
   localparam logic [3:0]  COMMAND_READ      = 4'd2;
   localparam logic [11:0] REGISTER_CONTROL  = 12'h001;
   localparam logic [11:0] REGISTER_REVISION = 12'h006;
+  localparam logic [11:0] REGISTER_LATENCY  = 12'h007;
   localparam logic [7:0]  REVISION_BASE     = 8'd1;
+  localparam int          REVISION_METAL    = 1;
+  localparam logic [15:0] LATENCY_VALUE     = 16'h0220;
   localparam longint      RESPONSE_DELAY    = 4;
 
   // Expected responses, two words each
@@ -33,9 +36,10 @@
   bit          requests_sent  = 1'b0;
   int          words_received = 0;
 
-  // REVISION reads, checked against the register's definition
+  // REVISION and LATENCY reads, checked against the registers' definitions
   bit          revision_read [$];
-  int          metal_revision = 0;
+  bit          latency_read  [$];
+  int          metal_revision = REVISION_METAL;
 
   // Monitor state
   bit          request_open     = 1'b0;
@@ -76,6 +80,7 @@
     revision_count = 0;
     foreach (request_first[n]) begin
       revision_read.push_back(request_first[n] == {COMMAND_READ, REGISTER_REVISION});
+      latency_read.push_back(request_first[n] == {COMMAND_READ, REGISTER_LATENCY});
       if (revision_read[n]) begin
         revision_count++;
         if (metal_given)
@@ -105,6 +110,20 @@
     end
   endtask
 
+  // Every LATENCY response against the register's definition
+  task automatic check_latency(input int word, input logic [15:0] data, input longint edge_number);
+    if (word == 0) begin
+      if (data !== {4'd0, REGISTER_LATENCY})
+        fail($sformatf("LATENCY read: response word 0 is 0x%h at core edge %0d, not code 0 at 0x007",
+                       data, edge_number));
+    end else begin
+      $display("LATENCY read 0x%h", data);
+      if (data !== LATENCY_VALUE)
+        fail($sformatf("LATENCY read 0x%h (%0d) at core edge %0d, expected 0x%h (%0d rx_clk cycles)",
+                       data, data, edge_number, LATENCY_VALUE, LATENCY_VALUE));
+    end
+  endtask
+
   always @(posedge core_clk)
     links_done <= requests_sent && !request_open && words_received == response_words.size();
 
@@ -259,6 +278,8 @@
           expected = response_words[words_received];
           if (revision_read[response])
             check_revision(words_received % 2, cfg_out_data, edge_number);
+          if (latency_read[response])
+            check_latency(words_received % 2, cfg_out_data, edge_number);
           if (cfg_out_data !== expected)
             fail($sformatf("response %0d word %0d: expected 0x%h, seen 0x%h at core edge %0d (request %s)",
                            response, words_received % 2, expected, cfg_out_data, edge_number,
