diff -ru a/rtl/fec_registers.v b/rtl/fec_registers.v
--- a/rtl/fec_registers.v
+++ b/rtl/fec_registers.v
@@ -30,6 +30,7 @@
     output reg  [2:0]  cfg_norm,
     output reg  [1:0]  cfg_thresh,
     output reg         cfg_erase_en,
+    output reg         cfg_bypass_correct,
 
     input  wire        ev_inner_decoded,
     input  wire        ev_inner_unsat,
@@ -126,6 +127,7 @@
             cfg_norm <= 3'd2;
             cfg_thresh <= 2'd2;
             cfg_erase_en <= 1'b1;
+            cfg_bypass_correct <= 1'b0;
         end else if (control_write) begin
             if (s_axi_wstrb[0]) begin
                 cfg_norm <= s_axi_wdata[2:0];
@@ -133,6 +135,7 @@
             end
             if (s_axi_wstrb[1]) begin
                 cfg_erase_en <= s_axi_wdata[8];
+                cfg_bypass_correct <= s_axi_wdata[9];
             end
         end
     end
@@ -209,7 +212,7 @@
         case (read_word)
             WORD_ID:      read_value = ID_VALUE;
             WORD_PARAMS:  read_value = PARAMS_VALUE;
-            WORD_CONTROL: read_value = {23'd0, cfg_erase_en, 2'd0, cfg_thresh, 1'b0, cfg_norm};
+            WORD_CONTROL: read_value = {22'd0, cfg_bypass_correct, cfg_erase_en, 2'd0, cfg_thresh, 1'b0, cfg_norm};
             WORD_STATUS:  read_value = {31'd0, rs_locked};
             default: begin
                 for (i = 0; i < COUNTERS; i = i + 1) begin
diff -ru a/rtl/rs_decoder.v b/rtl/rs_decoder.v
--- a/rtl/rs_decoder.v
+++ b/rtl/rs_decoder.v
@@ -13,6 +13,7 @@
     input  wire        mk_valid,
     input  wire        mk_first,
     input  wire [47:0] mk_erase,
+    input  wire        bypass_correct,     // CONTROL bit on cfg_clk
     output wire        dec_valid,
     output wire        dec_start,
     output wire        dec_uncorrectable,
@@ -341,6 +342,7 @@
         .codeword_valid    (|col_end),
         .codeword_anchor   (inner_anchor),
         .codeword_locked   (codeword_locked),
+        .bypass_correct    (bypass_correct),
         .result_valid      (decode_done),
         .result_failed     (decode_failed),
         .result_corrected  (corrected),
diff -ru a/rtl/rs_readout.v b/rtl/rs_readout.v
--- a/rtl/rs_readout.v
+++ b/rtl/rs_readout.v
@@ -9,6 +9,7 @@
     input  wire        codeword_valid,     // last chunk of an RS codeword written
     input  wire [8:0]  codeword_anchor,
     input  wire        codeword_locked,
+    input  wire        bypass_correct,     // CONTROL bit on cfg_clk
     input  wire        result_valid,       // decode of the next RS codeword finished
     input  wire        result_failed,
     input  wire [4:0]  result_corrected,
@@ -50,6 +51,16 @@
         stamp_q <= stamp;
     end
 
+    // BYPASS CORRECTION SETTING
+    // The CONTROL bit comes from the register block across the die on the
+    // synchronous cfg_clk path, so it is registered here first and taken for
+    // a codeword only when the codeword starts.
+    reg bypass_stage;
+
+    always @(posedge clk) begin
+        bypass_stage <= bypass_correct;
+    end
+
     // CODEWORD QUEUES
     reg        issuing;
     reg  [6:0] issue_beat;
@@ -71,6 +82,8 @@
     reg       low_odd_2;
     reg [127:0] pair;
     reg       send_corrected;
+    reg       bypass_taken;
+    reg       bypass_flag;
 
     wire       first_out = valid_delay[2] && (beat_3 == 7'd0);
 
@@ -118,11 +131,13 @@
             read_even <= 1'b0;
             read_odd <= 1'b0;
             valid_delay <= 3'd0;
+            bypass_taken <= 1'b0;
         end else begin
             if (start) begin
                 issuing <= 1'b1;
                 issue_beat <= 7'd0;
                 locked_current <= target_head[0];
+                bypass_taken <= bypass_stage;
             end else if (issuing) begin
                 issuing <= !issue_last;
                 issue_beat <= issue_beat + 7'd1;
@@ -154,6 +169,12 @@
     wire [79:0] aligned = pair[16*beat_3[1:0] +: 80];
     wire        corrected_now = first_out ? (!result_head[16] && locked_current) : send_corrected;
 
+    // Under bypass correction the mask is never applied, and a codeword that
+    // would have been changed is flagged.
+    wire        mask_select = corrected_now && !bypass_taken;
+    wire        changes = result_head[15:11] != 5'd0;
+    wire        bypass_flag_now = first_out ? (bypass_taken && changes) : bypass_flag;
+
     always @(posedge gated_clk) begin
         if (rst) begin
             dec_valid <= 1'b0;
@@ -166,18 +187,20 @@
             ev_corrected <= 5'd0;
             ev_erased <= 10'd0;
             send_corrected <= 1'b0;
+            bypass_flag <= 1'b0;
         end else begin
             dec_valid <= valid_delay[2];
             dec_start <= first_out;
-            dec_uncorrectable <= valid_delay[2] && !corrected_now;
-            dec_data <= valid_delay[2] ? (aligned ^ (corrected_now ? mask : 80'd0)) : 80'd0;
+            dec_uncorrectable <= valid_delay[2] && (!corrected_now || bypass_flag_now);
+            dec_data <= valid_delay[2] ? (aligned ^ (mask_select ? mask : 80'd0)) : 80'd0;
             ev_rs_decoded <= first_out;
             ev_rs_failed <= first_out && result_head[16];
             ev_ers_overflow <= first_out && result_head[0];
-            ev_corrected <= (first_out && corrected_now) ? result_head[15:11] : 5'd0;
+            ev_corrected <= (first_out && mask_select) ? result_head[15:11] : 5'd0;
             ev_erased <= first_out ? result_head[10:1] : 10'd0;
             if (first_out) begin
                 send_corrected <= corrected_now;
+                bypass_flag <= bypass_flag_now;
             end
         end
     end
@@ -185,6 +208,8 @@
     always @(posedge gated_clk) begin
         if (!rst) begin
             assert (!(first_out && result_count == 3'd0));
+            // the taken bit serves every beat of its codeword
+            assert (!(start && valid_delay != 3'd0));
         end
     end
 
diff -ru a/rtl/seedsnipe_fec.v b/rtl/seedsnipe_fec.v
--- a/rtl/seedsnipe_fec.v
+++ b/rtl/seedsnipe_fec.v
@@ -96,6 +96,7 @@
     wire [2:0] cfg_norm;
     wire [1:0] cfg_thresh;
     wire       cfg_erase_en;
+    wire       cfg_bypass_correct;
 
     wire       ev_framing;
     wire       ev_inner_decoded;
@@ -327,6 +328,7 @@
         .mk_valid          (mk_valid),
         .mk_first          (mk_first),
         .mk_erase          (mk_erase),
+        .bypass_correct    (cfg_bypass_correct),
         .dec_valid         (dec_valid),
         .dec_start         (dec_start),
         .dec_uncorrectable (dec_uncorrectable),
@@ -372,6 +374,7 @@
         .cfg_norm         (cfg_norm),
         .cfg_thresh       (cfg_thresh),
         .cfg_erase_en     (cfg_erase_en),
+        .cfg_bypass_correct (cfg_bypass_correct),
         .ev_inner_decoded (ev_inner_decoded),
         .ev_inner_unsat   (ev_inner_unsat),
         .ev_framing       (ev_framing),
