diff -ru a/rtl/dfe_core.sv b/rtl/dfe_core.sv
--- a/rtl/dfe_core.sv	2026-12-25 11:49:35.334050914 +0000
+++ b/rtl/dfe_core.sv	2026-12-25 11:49:35.530712963 +0000
@@ -211,6 +211,7 @@
     logic         ev_pass_late;
     logic         ev_lock_change;
     logic         pass_done;
+    logic         seg_judged;
 
     spi_regs u_spi_regs (
         .clk            (core_clk),
@@ -221,6 +222,7 @@
         .spi_mosi       (spi_mosi),
         .spi_miso       (spi_miso),
         .irq            (irq),
+        .scan_mode      (scan_mode),
         .cfg_adapt      (cfg_adapt),
         .cfg_train      (cfg_train),
         .cfg_step_ff    (cfg_step_ff),
@@ -249,7 +251,8 @@
         .ev_lock_change (ev_lock_change),
         .ev_drop        (ev_drop),
         .ev_overflow    (ev_overflow),
-        .ev_pass_done   (pass_done)
+        .ev_pass_done   (pass_done),
+        .ev_segment     (seg_judged)
     );
 
     // ==================================================================
@@ -585,7 +588,8 @@
         .cfg_lock_hyst  (cfg_lock_hyst),
         .lock           (lock),
         .mse            (mse),
-        .ev_lock_change (ev_lock_change)
+        .ev_lock_change (ev_lock_change),
+        .judge          (seg_judged)
     );
 
     // ==================================================================
diff -ru a/rtl/jtag_tap.sv b/rtl/jtag_tap.sv
--- a/rtl/jtag_tap.sv	2026-12-25 11:49:35.334331990 +0000
+++ b/rtl/jtag_tap.sv	2026-12-25 11:49:35.530937644 +0000
@@ -29,7 +29,7 @@
     localparam logic [3:0] IR_BYPASS      = 4'b1111;
     localparam logic [3:0] IR_CAPTURE     = 4'b0101;
 
-    localparam logic [31:0] IDCODE = 32'h1DFE0001;
+    localparam logic [31:0] IDCODE = 32'h2DFE0001;
 
     // ------------------------------------------------------------------
     // Controller
diff -ru a/rtl/lock_mon.sv b/rtl/lock_mon.sv
--- a/rtl/lock_mon.sv	2026-12-25 11:49:35.334433761 +0000
+++ b/rtl/lock_mon.sv	2026-12-25 11:49:35.530377586 +0000
@@ -18,7 +18,8 @@
 
     output logic                lock,
     output logic [15:0]         mse,
-    output logic                ev_lock_change
+    output logic                ev_lock_change,
+    output logic                judge
 );
 
     localparam logic [1:0] NONE = 2'd0;
@@ -31,7 +32,6 @@
     logic slot_clk;
     logic judge_clk;
     logic take;
-    logic judge;
 
     assign take  = slot_run && (slot_cyc == 4'd5) && err_live;
     assign judge = take && (err_class == GOOD);
diff -ru a/rtl/spi_regs.sv b/rtl/spi_regs.sv
--- a/rtl/spi_regs.sv	2026-12-25 11:49:35.334755192 +0000
+++ b/rtl/spi_regs.sv	2026-12-25 11:49:35.529951909 +0000
@@ -12,6 +12,7 @@
     input  logic         spi_mosi,
     output logic         spi_miso,
     output logic         irq,
+    input  logic         scan_mode,
 
     output logic         cfg_adapt,
     output logic         cfg_train,
@@ -43,7 +44,8 @@
     input  logic         ev_lock_change,
     input  logic         ev_drop,
     input  logic         ev_overflow,
-    input  logic         ev_pass_done
+    input  logic         ev_pass_done,
+    input  logic         ev_segment
 );
 
     // ------------------------------------------------------------------
@@ -75,7 +77,7 @@
     localparam logic [6:0] ADDR_DBG_COEF    = 7'h16;
     localparam logic [6:0] ADDR_TAP_EN      = 7'h20;
 
-    localparam logic [15:0] CHIP_ID = 16'hDFE1;
+    localparam logic [15:0] CHIP_ID = 16'hDFE2;
 
     // ------------------------------------------------------------------
     // Input synchronizers and edges
@@ -265,6 +267,33 @@
         end
     end
 
+    // ------------------------------------------------------------------
+    // Segment interrupt
+    // ------------------------------------------------------------------
+
+    // These flip-flops are on no scan chain, so they are held in reset in
+    // scan mode and read 0 at every capture.
+    logic segment_rst_n;
+    logic segment_event;
+    logic segment_en;
+    logic segment_status;
+
+    assign segment_rst_n = rst_n && !scan_mode;
+
+    always_ff @(posedge clk or negedge segment_rst_n) begin
+        if (!segment_rst_n) begin
+            segment_event  <= 1'b0;
+            segment_en     <= 1'b0;
+            segment_status <= 1'b0;
+        end else begin
+            segment_event  <= ev_segment;
+            segment_status <= segment_event || (segment_status && !(write_irq_status && write_data[4]));
+            if (write && frame_addr == ADDR_IRQ_EN) begin
+                segment_en <= write_data[4];
+            end
+        end
+    end
+
     logic [15:0] dropped;
     logic [15:0] seg_errors;
 
@@ -290,7 +319,7 @@
         if (!rst_n) begin
             irq <= 1'b0;
         end else begin
-            irq <= |(irq_status & irq_en);
+            irq <= |(irq_status & irq_en) || (segment_status && segment_en);
         end
     end
 
@@ -316,8 +345,8 @@
             ADDR_LOCK_HYST:   read_value = cfg_lock_hyst;
             ADDR_STATUS:      read_value = {9'd0, pass_late_sticky, overflow_sticky, seg_error_sticky,
                                             st_pass_busy, st_pn63_pol, st_init_done, st_lock};
-            ADDR_IRQ_EN:      read_value = {12'd0, irq_en};
-            ADDR_IRQ_STATUS:  read_value = {12'd0, irq_status};
+            ADDR_IRQ_EN:      read_value = {11'd0, segment_en, irq_en};
+            ADDR_IRQ_STATUS:  read_value = {11'd0, segment_status, irq_status};
             ADDR_MSE:         read_value = st_mse;
             ADDR_DROPPED:     read_value = dropped;
             ADDR_SEG_ERRORS:  read_value = seg_errors;
