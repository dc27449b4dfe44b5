diff --git a/rtl/eg_apb.sv b/rtl/eg_apb.sv
index 308a77d..a0ac718 100644
--- a/rtl/eg_apb.sv
+++ b/rtl/eg_apb.sv
@@ -21,6 +21,7 @@ module eg_apb
   output logic                        pslverr,
 
   input  logic                        status_active,
+  input  logic                        status_dropped,
   output logic                        ctrl_enable,
 
   output logic [CAL_INDEX_WIDTH-1:0]  table_read_index,
@@ -72,6 +73,7 @@ module eg_apb
     end
     if (is_status) begin
       read_data[0] = status_active;
+      read_data[1] = status_dropped;
     end
     if (is_config) begin
       read_data = APB_DATA_WIDTH'(NUM_ETA);
diff --git a/rtl/eg_calib.sv b/rtl/eg_calib.sv
index 89834a2..d5abb72 100644
--- a/rtl/eg_calib.sv
+++ b/rtl/eg_calib.sv
@@ -12,6 +12,7 @@ module eg_calib
   input  logic                                 active,
 
   input  logic [NUM_SLOTS-1:0]                 s8_valid,
+  input  logic                                 s8_drop,
   input  logic [WINDOW_WIDTH*NUM_SLOTS-1:0]    s8_energy,
   input  logic [RING_WIDTH*NUM_SLOTS-1:0]      s8_ring,
   input  logic [NUM_SLOTS-1:0]                 s8_sat,
@@ -20,6 +21,7 @@ module eg_calib
   input  logic [FACTOR_WIDTH*NUM_SLOTS-1:0]    cal_factor,
 
   output logic [NUM_SLOTS-1:0]                 s11_valid,
+  output logic                                 s11_drop,
   output logic [ENERGY_WIDTH*NUM_SLOTS-1:0]    s11_energy,
   output logic [RING_WIDTH*NUM_SLOTS-1:0]      s11_ring,
   output logic [ETA_WIDTH*NUM_SLOTS-1:0]       s11_eta,
@@ -44,6 +46,16 @@ module eg_calib
   // The compression tree leaves the last carry row zero below bit 6, so those bits get no register
   localparam int CARRY_LSB = 6;
 
+  // Drop bit, under the slot valids' rule
+  logic s9_drop;
+  logic s10_drop;
+
+  always_ff @(posedge clk) begin
+    s9_drop <= s8_drop & active & !clk_in_reset;
+    s10_drop <= s9_drop & active & !clk_in_reset;
+    s11_drop <= s10_drop & active & !clk_in_reset;
+  end
+
   for (genvar i = 0; i < NUM_SLOTS; i++) begin : g_slot
 
     // Stage 9 factor capture
diff --git a/rtl/eg_cluster.sv b/rtl/eg_cluster.sv
index e1e94f4..5fcc3ed 100644
--- a/rtl/eg_cluster.sv
+++ b/rtl/eg_cluster.sv
@@ -45,6 +45,8 @@ module eg_cluster
   logic pclk_in_reset;
   logic status_active;
   logic ctrl_enable;
+  logic row_dropped;
+  logic status_dropped;
 
   eg_control u_control (
     .clk(clk),
@@ -53,10 +55,12 @@ module eg_cluster
     .presetn(presetn),
     .scan_mode(scan_mode),
     .ctrl_enable(ctrl_enable),
+    .row_dropped(row_dropped),
     .clk_in_reset(clk_in_reset),
     .active(active),
     .pclk_in_reset(pclk_in_reset),
-    .status_active(status_active)
+    .status_active(status_active),
+    .status_dropped(status_dropped)
   );
 
   // Row pipeline and halo merge, stages 1 to 3
@@ -153,6 +157,7 @@ module eg_cluster
 
   // Selector, stages 7 and 8
   logic [NUM_SLOTS-1:0]                  s8_valid;
+  logic                                  s8_drop;
   logic [WINDOW_WIDTH*NUM_SLOTS-1:0]     s8_energy;
   logic [RING_WIDTH*NUM_SLOTS-1:0]       s8_ring;
   logic [NUM_SLOTS-1:0]                  s8_sat;
@@ -172,6 +177,7 @@ module eg_cluster
     .s6_ring(s6_ring),
     .s6_sat(s6_sat),
     .s8_valid(s8_valid),
+    .s8_drop(s8_drop),
     .s8_energy(s8_energy),
     .s8_ring(s8_ring),
     .s8_sat(s8_sat),
@@ -183,6 +189,7 @@ module eg_cluster
   // Calibration, stages 9 to 11
   logic [FACTOR_WIDTH*NUM_SLOTS-1:0]     cal_factor;
   logic [NUM_SLOTS-1:0]                  s11_valid;
+  logic                                  s11_drop;
   logic [ENERGY_WIDTH*NUM_SLOTS-1:0]     s11_energy;
   logic [RING_WIDTH*NUM_SLOTS-1:0]       s11_ring;
   logic [ETA_WIDTH*NUM_SLOTS-1:0]        s11_eta;
@@ -194,6 +201,7 @@ module eg_cluster
     .clk_in_reset(clk_in_reset),
     .active(active),
     .s8_valid(s8_valid),
+    .s8_drop(s8_drop),
     .s8_energy(s8_energy),
     .s8_ring(s8_ring),
     .s8_sat(s8_sat),
@@ -201,6 +209,7 @@ module eg_cluster
     .s8_phi(s8_phi),
     .cal_factor(cal_factor),
     .s11_valid(s11_valid),
+    .s11_drop(s11_drop),
     .s11_energy(s11_energy),
     .s11_ring(s11_ring),
     .s11_eta(s11_eta),
@@ -217,6 +226,7 @@ module eg_cluster
     .clk_in_reset(clk_in_reset),
     .active(active),
     .s11_valid(s11_valid),
+    .s11_drop(s11_drop),
     .s11_energy(s11_energy),
     .s11_ring(s11_ring),
     .s11_eta(s11_eta),
@@ -224,7 +234,8 @@ module eg_cluster
     .thr_index(thr_index),
     .thr_value(thr_value),
     .cand_data(cand_data),
-    .cand_valid(cand_valid)
+    .cand_valid(cand_valid),
+    .s12_drop(row_dropped)
   );
 
   // APB slave and tables
@@ -248,6 +259,7 @@ module eg_cluster
     .pready(pready),
     .pslverr(pslverr),
     .status_active(status_active),
+    .status_dropped(status_dropped),
     .ctrl_enable(ctrl_enable),
     .table_read_index(table_read_index),
     .cal_readback(cal_readback),
diff --git a/rtl/eg_control.sv b/rtl/eg_control.sv
index b51d602..4a36da4 100644
--- a/rtl/eg_control.sv
+++ b/rtl/eg_control.sv
@@ -2,6 +2,8 @@
 // two-flop synchronizer in its own clock, bypassed in scan mode. CTRL.enable
 // crosses into clk as active, and active crosses back into pclk as STATUS.active.
 // Both stages of each handshake synchronizer are cleared by their own domain's reset.
+// dropped records a row that lost a maximum during the enabled period and crosses
+// into pclk as STATUS.dropped.
 
 module eg_control (
   input  logic clk,
@@ -10,11 +12,13 @@ module eg_control (
   input  logic presetn,
   input  logic scan_mode,
   input  logic ctrl_enable,
+  input  logic row_dropped,
 
   output logic clk_in_reset,
   output logic active,
   output logic pclk_in_reset,
-  output logic status_active
+  output logic status_active,
+  output logic status_dropped
 );
 
   // Reset synchronizers
@@ -48,4 +52,33 @@ module eg_control (
     .q(status_active)
   );
 
+  // Drop flag, cleared by the clk reset and when active rises
+  logic active_last;
+  logic dropped;
+
+  always_ff @(posedge clk) begin
+    active_last <= active & !clk_in_reset;
+  end
+
+  always_ff @(posedge clk) begin
+    if (clk_in_reset) begin
+      dropped <= 1'b0;
+    end
+    else if (active & !active_last) begin
+      dropped <= 1'b0;
+    end
+    else if (row_dropped & active) begin
+      dropped <= 1'b1;
+    end
+  end
+
+  // dropped into pclk. The synchronizer has no reset, so that a pclk reset alone
+  // does not hide a recorded drop from the first read after it.
+  eg_sync2 u_dropped_sync (
+    .clk(pclk),
+    .clear(1'b0),
+    .d(dropped),
+    .q(status_dropped)
+  );
+
 endmodule
diff --git a/rtl/eg_cut.sv b/rtl/eg_cut.sv
index 1073adf..24dc97c 100644
--- a/rtl/eg_cut.sv
+++ b/rtl/eg_cut.sv
@@ -12,6 +12,7 @@ module eg_cut
   input  logic                                 active,
 
   input  logic [NUM_SLOTS-1:0]                 s11_valid,
+  input  logic                                 s11_drop,
   input  logic [ENERGY_WIDTH*NUM_SLOTS-1:0]    s11_energy,
   input  logic [RING_WIDTH*NUM_SLOTS-1:0]      s11_ring,
   input  logic [ETA_WIDTH*NUM_SLOTS-1:0]       s11_eta,
@@ -21,7 +22,8 @@ module eg_cut
   input  logic [THRESHOLD_WIDTH*NUM_SLOTS-1:0] thr_value,
 
   output logic [CAND_WIDTH*NUM_SLOTS-1:0]      cand_data,
-  output logic [NUM_SLOTS-1:0]                 cand_valid
+  output logic [NUM_SLOTS-1:0]                 cand_valid,
+  output logic                                 s12_drop
 );
 
   // Eta region floor(4c / NUM_ETA) of a core index
@@ -66,6 +68,11 @@ module eg_cut
     return bin;
   endfunction
 
+  // Stage 12 drop bit
+  always_ff @(posedge clk) begin
+    s12_drop <= s11_drop & active & !clk_in_reset;
+  end
+
   for (genvar i = 0; i < NUM_SLOTS; i++) begin : g_slot
     logic [ENERGY_WIDTH-1:0] energy;
     logic [ETA_WIDTH-1:0]    eta;
diff --git a/rtl/eg_selector.sv b/rtl/eg_selector.sv
index b3382f9..c5b56be 100644
--- a/rtl/eg_selector.sv
+++ b/rtl/eg_selector.sv
@@ -2,7 +2,8 @@
 // for every core column, how many maxima lie below it (0 to 3, or 4 and more as
 // a thermometer code) beside the column's own flag and sums. Stage 8 fills each
 // slot with the one flagged column whose count equals the slot number, by an
-// AND-OR over the columns, and forms the calibration index of the slot.
+// AND-OR over the columns, and forms the calibration index of the slot. A row
+// with more than four maxima sets the stage 8 drop bit.
 
 module eg_selector
   import eg_cluster_pkg::*;
@@ -20,6 +21,7 @@ module eg_selector
   input  logic [NUM_ETA-1:0]               s6_sat,
 
   output logic [NUM_SLOTS-1:0]             s8_valid,
+  output logic                             s8_drop,
   output logic [WINDOW_WIDTH*NUM_SLOTS-1:0] s8_energy,
   output logic [RING_WIDTH*NUM_SLOTS-1:0]  s8_ring,
   output logic [NUM_SLOTS-1:0]             s8_sat,
@@ -113,6 +115,17 @@ module eg_selector
     assign energy_bin[c][0] = (|s7_energy[c][11:9]) | (!(|s7_energy[c][8:7]) & (|s7_energy[c][6:5]));
   end
 
+  // Stage 8 drop bit, set when a flagged column has four maxima below it and so gets no slot
+  logic [NUM_ETA-1:0] column_dropped;
+
+  for (genvar c = 0; c < NUM_ETA; c++) begin : g_drop
+    assign column_dropped[c] = s7_flag[c] & s7_lower[c][3];
+  end
+
+  always_ff @(posedge clk) begin
+    s8_drop <= s7_valid & (|column_dropped) & active & !clk_in_reset;
+  end
+
   // Stage 8 slots
   for (genvar i = 0; i < NUM_SLOTS; i++) begin : g_slot
     logic                       load;
