diff -ruN a/rtl/axi_regs.sv b/rtl/axi_regs.sv
--- a/rtl/axi_regs.sv
+++ b/rtl/axi_regs.sv
@@ -42,6 +42,7 @@
   output logic [23:0] held_fcw_nom,
   output logic [25:0] held_pps_period,
   output logic [3:0]  held_pps_lat,
+  output logic [10:0] held_tx_advance,
   output logic        dpll_commit_toggle,
   input  logic        dpll_ack_toggle,
   output logic        dpll_valid,
@@ -75,6 +76,7 @@
   localparam logic [31:0] FCW_NOM_MASK    = 32'h00FF_FFFF;
   localparam logic [31:0] PPS_PERIOD_MASK = 32'h03FF_FFFF;
   localparam logic [31:0] PPS_LAT_MASK    = 32'h0000_000F;
+  localparam logic [31:0] TX_ADVANCE_MASK = 32'h0000_07FF;
 
   localparam logic [31:0] LAYER_CFG_MASK    = 32'h000F_0F37;
   localparam logic [31:0] LAYER_NID_MASK    = 32'h0000_0FFF;
@@ -94,7 +96,7 @@
       10'b00_0000_0???,
       10'b00_0001_00??,
       10'b00_0001_010?,
-      10'b00_0001_0110,
+      10'b00_0001_011?,
       10'b00_0001_100?,
       10'b00_0001_1010,
       10'b00_010?_?0??,
@@ -195,6 +197,7 @@
   logic [31:0] fcw_nom_value;
   logic [31:0] pps_period_value;
   logic [31:0] pps_lat_value;
+  logic [31:0] tx_advance_value;
   logic [NUM_LAYERS-1:0][LAYER_WORDS-1:0][31:0] layer_value;
   logic [LAYER_WORDS-1:0][31:0] read_layer;
 
@@ -394,6 +397,16 @@
     .value       (pps_lat_value)
   );
 
+  axi_reg #(.FIELD_MASK (TX_ADVANCE_MASK)) u_tx_advance (
+    .clk         (clk),
+    .rst_n       (rst_n),
+    .test_enable (test_enable),
+    .write       (write_fire && write_mapped && write_word == 10'h017),
+    .strobe      (s_axi_wstrb),
+    .wdata       (s_axi_wdata),
+    .value       (tx_advance_value)
+  );
+
   // DPLL held set
   clock_gate u_held_gate (
     .clk         (clk),
@@ -410,6 +423,7 @@
     held_fcw_nom    <= fcw_nom_value[23:0];
     held_pps_period <= pps_period_value[25:0];
     held_pps_lat    <= pps_lat_value[3:0];
+    held_tx_advance <= tx_advance_value[10:0];
   end
 
   // clk_smp reset view
@@ -591,6 +605,7 @@
       10'h014: read_value = fcw_nom_value;
       10'h015: read_value = pps_period_value;
       10'h016: read_value = pps_lat_value;
+      10'h017: read_value = tx_advance_value;
       10'h018: read_value = phase_error;
       10'h019: read_value = {8'd0, fcw};
       10'h01A: read_value = {8'd0, fcw_avg};
diff -ruN a/rtl/dpll.sv b/rtl/dpll.sv
--- a/rtl/dpll.sv
+++ b/rtl/dpll.sv
@@ -17,12 +17,14 @@
   input  logic [23:0] held_fcw_nom,
   input  logic [25:0] held_pps_period,
   input  logic [3:0]  held_pps_lat,
+  input  logic [10:0] held_tx_advance,
   input  logic        dpll_commit_toggle,
   output logic        dpll_ack_toggle,
   input  logic        dpll_valid,
 
   output logic [25:0] pps_period,
   output logic [3:0]  pps_lat,
+  output logic [10:0] tx_advance,
 
   input  logic        pps_align,
   input  logic        pps_update,
@@ -175,6 +177,7 @@
       fcw_nom    <= '0;
       pps_period <= 26'd61_440_000;
       pps_lat    <= 4'd4;
+      tx_advance <= '0;
     end else begin
       kp         <= held_kp;
       ki         <= held_ki;
@@ -183,6 +186,7 @@
       fcw_nom    <= held_fcw_nom;
       pps_period <= held_pps_period;
       pps_lat    <= held_pps_lat;
+      tx_advance <= held_tx_advance;
     end
   end
 
diff -ruN a/rtl/prs_tx.sv b/rtl/prs_tx.sv
--- a/rtl/prs_tx.sv
+++ b/rtl/prs_tx.sv
@@ -78,6 +78,7 @@
   logic [23:0] held_fcw_nom;
   logic [25:0] held_pps_period;
   logic [3:0]  held_pps_lat;
+  logic [10:0] held_tx_advance;
   logic        dpll_commit_toggle;
   logic        dpll_ack_toggle;
   logic        dpll_valid;
@@ -153,6 +154,7 @@
   logic [25:0] second_count;
   logic [25:0] pps_period;
   logic [3:0]  pps_lat;
+  logic [10:0] tx_advance;
   logic        locked;
   logic        holdover;
   logic [25:0] phase_error;
@@ -274,6 +276,7 @@
     .held_fcw_nom        (held_fcw_nom),
     .held_pps_period     (held_pps_period),
     .held_pps_lat        (held_pps_lat),
+    .held_tx_advance     (held_tx_advance),
     .dpll_commit_toggle  (dpll_commit_toggle),
     .dpll_ack_toggle     (dpll_ack_toggle),
     .dpll_valid          (dpll_valid),
@@ -421,6 +424,7 @@
     .realign_toggle      (realign_toggle),
     .pps_period          (pps_period),
     .pps_lat             (pps_lat),
+    .tx_advance          (tx_advance),
     .req_toggle          (req_toggle),
     .req_buffer          (req_buffer),
     .req_tag             (req_tag),
@@ -475,11 +479,13 @@
     .held_fcw_nom       (held_fcw_nom),
     .held_pps_period    (held_pps_period),
     .held_pps_lat       (held_pps_lat),
+    .held_tx_advance    (held_tx_advance),
     .dpll_commit_toggle (dpll_commit_toggle),
     .dpll_ack_toggle    (dpll_ack_toggle),
     .dpll_valid         (dpll_valid),
     .pps_period         (pps_period),
     .pps_lat            (pps_lat),
+    .tx_advance         (tx_advance),
     .pps_align          (pps_align),
     .pps_update         (pps_update),
     .pps_lost           (pps_lost),
diff -ruN a/rtl/timing_unit.sv b/rtl/timing_unit.sv
--- a/rtl/timing_unit.sv
+++ b/rtl/timing_unit.sv
@@ -20,6 +20,7 @@
   input  logic        realign_toggle,
   input  logic [25:0] pps_period,
   input  logic [3:0]  pps_lat,
+  input  logic [10:0] tx_advance,
 
   output logic        req_toggle,
   output logic        req_buffer,
@@ -246,6 +247,7 @@
 
   // Second and symbol counters
   // The detection cycle is cycle PPS_LAT of the new second, so the counters continue from PPS_LAT + 1.
+  // The symbol count starts TX_ADVANCE cycles further on, so that every symbol leaves that much earlier.
   assign last_but_one = (symbol == 4'd0) ? 12'd2222 : 12'd2190;
   assign boundary     = symbol_last && !align_load && aligned_next;
 
@@ -268,7 +270,7 @@
       symbol_first    <= 1'b0;
     end else begin
       if (align_load) begin
-        cycle_in_symbol <= 12'(pps_lat) + 12'd1;
+        cycle_in_symbol <= 12'(pps_lat) + 12'(tx_advance) + 12'd1;
       end else if (symbol_last) begin
         cycle_in_symbol <= '0;
       end else begin
