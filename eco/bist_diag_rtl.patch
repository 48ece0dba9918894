diff -ru a/rtl/bist_ctrl.v b/rtl/bist_ctrl.v
--- a/rtl/bist_ctrl.v
+++ b/rtl/bist_ctrl.v
@@ -3,6 +3,8 @@
 // credits go out. A start write drains the banks, clears their fail flags and
 // runs March C- over four backgrounds, one operation a cycle, followed by the
 // same sweep. The operations go to every bank at once on registered pins.
+// The march position of each read travels along a six-stage trail, so that
+// the first fail flag to rise in a run is recorded with the read that set it.
 module bist_ctrl (
     input  wire        clk,
     input  wire        rst_n,
@@ -17,6 +19,13 @@
     output reg  [11:0] fail,
     output reg  [15:0] cycles,
 
+    // first failing compare
+    output wire        diag_valid,
+    output reg  [3:0]  diag_macro,
+    output reg  [1:0]  diag_background,
+    output reg  [2:0]  diag_element,
+    output reg  [7:0]  diag_row,
+
     // bank BIST pins
     output reg         bist_sel,
     output reg         bist_ce,
@@ -204,4 +213,79 @@
         end
     end
 
+    // Failing-read trail
+    // A read leaves here at edge t and its compare sets the bank's fail flag
+    // at t+4 (pins, bank pins, macro, read data, flag). The flags come late
+    // in the cycle from the banks, so they are registered here at t+5 and
+    // meet the sixth stage. The last read's flag arrives during the sweep,
+    // when the position registers already hold other values.
+    wire read_now = marching && !op_write;
+
+    reg [5:0]  trail_read;
+    reg [11:0] trail_background;
+    reg [17:0] trail_element;
+    reg [47:0] trail_row;
+    reg [11:0] fail_seen;
+
+    always @(posedge clk) begin
+        if (!rst_n)
+            trail_read <= 6'd0;
+        else
+            trail_read <= {trail_read[4:0], read_now};
+    end
+
+    always @(posedge clk) begin
+        trail_background <= {trail_background[9:0], background};
+        trail_element <= {trail_element[14:0], element};
+        trail_row <= {trail_row[39:0], address};
+    end
+
+    always @(posedge clk) begin
+        if (!rst_n)
+            fail_seen <= 12'd0;
+        else
+            fail_seen <= bank_fail;
+    end
+
+    // Lowest failing macro
+    reg [3:0] lowest_fail;
+    integer   macro;
+
+    always @* begin
+        lowest_fail = 4'd0;
+        for (macro = 11; macro >= 0; macro = macro - 1) begin
+            if (fail_seen[macro])
+                lowest_fail = macro[3:0];
+        end
+    end
+
+    // Failure record
+    // The flags are cleared before the first read of a run reaches the end of
+    // the trail, so a flag seen with a trailing read and no record yet was set
+    // by that read. Flags left from the previous run are never taken.
+    // The record is cleared in the clear state and hidden from the drain on,
+    // which reads exactly as a clear by the accepted start. A clear at the
+    // start itself would hang the record on the configuration write path.
+    reg  record_valid;
+    wire record_fail = trail_read[5] && (fail_seen != 12'd0) && !record_valid;
+    wire record_hidden = (state == STATE_DRAIN) || (state == STATE_CLEAR);
+
+    always @(posedge clk) begin
+        if (!rst_n || (state == STATE_CLEAR))
+            record_valid <= 1'b0;
+        else if (record_fail)
+            record_valid <= 1'b1;
+    end
+
+    always @(posedge clk) begin
+        if (record_fail) begin
+            diag_macro <= lowest_fail;
+            diag_background <= trail_background[11:10];
+            diag_element <= trail_element[17:15];
+            diag_row <= trail_row[47:40];
+        end
+    end
+
+    assign diag_valid = record_valid && !record_hidden;
+
 endmodule
diff -ru a/rtl/cfg_decoder.v b/rtl/cfg_decoder.v
--- a/rtl/cfg_decoder.v
+++ b/rtl/cfg_decoder.v
@@ -19,6 +19,11 @@
     input  wire        bist_pass,
     input  wire [11:0] bist_fail,
     input  wire [15:0] bist_cycles,
+    input  wire        diag_valid,
+    input  wire [3:0]  diag_macro,
+    input  wire [1:0]  diag_background,
+    input  wire [2:0]  diag_element,
+    input  wire [7:0]  diag_row,
 
     // parity
     output reg  [3:0]  parity_inject,
@@ -33,8 +38,9 @@
     localparam [3:0] INDEX_PARITY_INJECT = 4'd5;
     localparam [3:0] INDEX_PARITY_STATUS = 4'd6;
     localparam [3:0] INDEX_SCRATCH = 4'd7;
+    localparam [3:0] INDEX_BIST_DIAG = 4'd8;
 
-    localparam [31:0] ID_VALUE = 32'h4C44_0100;
+    localparam [31:0] ID_VALUE = 32'h4C44_0102;
 
     assign bist_start = write_enable && (write_index == INDEX_BIST_CTRL) && write_data[0];
 
@@ -99,6 +105,7 @@
             INDEX_PARITY_INJECT: read_data = {28'd0, parity_inject};
             INDEX_PARITY_STATUS: read_data = {16'd0, error_count, 4'd0, error_banks};
             INDEX_SCRATCH: read_data = scratch;
+            INDEX_BIST_DIAG: read_data = diag_valid ? {1'b1, 11'd0, diag_macro, 2'd0, diag_background, 1'b0, diag_element, diag_row} : 32'd0;
             default: read_data = 32'd0;
         endcase
     end
diff -ru a/rtl/dir_slice.v b/rtl/dir_slice.v
--- a/rtl/dir_slice.v
+++ b/rtl/dir_slice.v
@@ -107,6 +107,11 @@
     wire        bist_pass;
     wire [11:0] bist_fail;
     wire [15:0] bist_cycles;
+    wire        diag_valid;
+    wire [3:0]  diag_macro;
+    wire [1:0]  diag_background;
+    wire [2:0]  diag_element;
+    wire [7:0]  diag_row;
     wire [3:0]  parity_error;
 
     cfg_decoder u_cfg_decoder (
@@ -123,6 +128,11 @@
         .bist_pass(bist_pass),
         .bist_fail(bist_fail),
         .bist_cycles(bist_cycles),
+        .diag_valid(diag_valid),
+        .diag_macro(diag_macro),
+        .diag_background(diag_background),
+        .diag_element(diag_element),
+        .diag_row(diag_row),
         .parity_inject(parity_inject),
         .parity_error(parity_error)
     );
@@ -149,6 +159,11 @@
         .pass(bist_pass),
         .fail(bist_fail),
         .cycles(bist_cycles),
+        .diag_valid(diag_valid),
+        .diag_macro(diag_macro),
+        .diag_background(diag_background),
+        .diag_element(diag_element),
+        .diag_row(diag_row),
         .bist_sel(bist_sel),
         .bist_ce(bist_ce),
         .bist_we(bist_we),
