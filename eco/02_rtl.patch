diff --git a/rtl/muskie_ote.sv b/rtl/muskie_ote.sv
index 8ab153b..3b9b4c8 100644
--- a/rtl/muskie_ote.sv
+++ b/rtl/muskie_ote.sv
@@ -219,6 +219,7 @@ module muskie_ote #(
   logic [BANKS-1:0][3:0]        ecc_corrected;
   logic [BANKS-1:0][3:0]        ecc_uncorrectable_entries;
   logic [BANKS-1:0][7:0]        ecc_word;
+  logic [BANKS-1:0]             stale_grant;
   logic [FENCE_LISTS-1:0]       fence_nonempty;
   logic [BANKS-1:0]             fence_taken;
 
@@ -448,6 +449,7 @@ module muskie_ote #(
     .count_protocol_errors    ({2'd0, count_protocol_errors}),
     .count_error_responses    ({2'd0, count_error_responses}),
     .count_ecc_corrected      (count_ecc_corrected),
+    .stale_grants             (stale_grant),
     .ecc_uncorrectable        (ecc_uncorrectable),
     .ecc_uncorrectable_extent (ecc_uncorrectable_extent),
     .pull_failed              (pull_failed),
@@ -575,7 +577,8 @@ module muskie_ote #(
       .ecc_valid         (ecc_valid[b]),
       .ecc_corrected     (ecc_corrected[b]),
       .ecc_uncorrectable (ecc_uncorrectable_entries[b]),
-      .ecc_word          (ecc_word[b])
+      .ecc_word          (ecc_word[b]),
+      .stale_grant       (stale_grant[b])
     );
   end
 
diff --git a/rtl/ote_csr.sv b/rtl/ote_csr.sv
index 28d9668..ae528bf 100644
--- a/rtl/ote_csr.sv
+++ b/rtl/ote_csr.sv
@@ -69,6 +69,7 @@ module ote_csr
   input  logic [3:0]             count_protocol_errors,
   input  logic [3:0]             count_error_responses,
   input  logic [3:0]             count_ecc_corrected,
+  input  logic [BANKS-1:0]       stale_grants,
   input  logic                   ecc_uncorrectable,
   input  logic [EXTENT_BITS-1:0] ecc_uncorrectable_extent,
   input  logic                   pull_failed,
@@ -104,9 +105,10 @@ module ote_csr
   localparam logic [9:0] ADDR_XFER_RESOLVE    = 10'h025;
   localparam logic [9:0] ADDR_PARTNER_RESET   = 10'h026;
 
-  // counters from CNT_HOST_CMDS to CNT_ERROR_RESPONSES, then ECC_CORRECTED
-  localparam int COUNTERS    = 11;
-  localparam int ECC_COUNTER = 10;
+  // counters from CNT_HOST_CMDS to CNT_ERROR_RESPONSES, then ECC_CORRECTED and CNT_STALE_GRANTS
+  localparam int COUNTERS      = 12;
+  localparam int ECC_COUNTER   = 10;
+  localparam int STALE_COUNTER = 11;
 
   logic                   aw_held;
   logic                   w_held;
@@ -133,6 +135,7 @@ module ote_csr
   logic [4:0]             irq_enable_next;
   logic                   xfer_failed_valid;
   logic [EXTENT_BITS-1:0] xfer_failed_extent;
+  logic [3:0]             stale_grant_count;
   logic [3:0]             increment [COUNTERS];
   logic [31:0]            counter [COUNTERS];
   logic [31:0]            read_value;
@@ -411,6 +414,13 @@ module ote_csr
   end
 
   // event counters
+  always_comb begin
+    stale_grant_count = '0;
+    for (int b = 0; b < BANKS; b++) begin
+      stale_grant_count = stale_grant_count + 4'(stale_grants[b]);
+    end
+  end
+
   assign increment[0]           = count_host_cmds;
   assign increment[1]           = count_writes_local;
   assign increment[2]           = count_writes_forwarded;
@@ -422,6 +432,7 @@ module ote_csr
   assign increment[8]           = count_protocol_errors;
   assign increment[9]           = count_error_responses;
   assign increment[ECC_COUNTER] = count_ecc_corrected;
+  assign increment[STALE_COUNTER] = stale_grant_count;
 
   for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
     always_ff @(posedge clock) begin
@@ -464,6 +475,7 @@ module ote_csr
       ADDR_COUNTERS + 10'd7: read_value = counter[7];
       ADDR_COUNTERS + 10'd8: read_value = counter[8];
       ADDR_COUNTERS + 10'd9: read_value = counter[9];
+      ADDR_COUNTERS + 10'd10: read_value = counter[STALE_COUNTER];
       default: begin
       end
     endcase
diff --git a/rtl/ote_dir_bank.sv b/rtl/ote_dir_bank.sv
index 23e0e24..5b1d600 100644
--- a/rtl/ote_dir_bank.sv
+++ b/rtl/ote_dir_bank.sv
@@ -27,7 +27,9 @@ module ote_dir_bank
   output logic                   ecc_valid,
   output logic [3:0]             ecc_corrected,
   output logic [3:0]             ecc_uncorrectable,
-  output logic [7:0]             ecc_word
+  output logic [7:0]             ecc_word,
+
+  output logic                   stale_grant
 );
 
   logic           issue;
@@ -83,6 +85,7 @@ module ote_dir_bank
   dir_entry_t     next_entry;
   outcome_t       outcome;
   logic           pull_candidate;
+  logic           stale;
   logic           keep_raw;
   logic [31:0]    raw_value;
   logic [3:0]     take_new;
@@ -231,6 +234,7 @@ module ote_dir_bank
     next_entry     = current;
     outcome        = DO_NOTHING;
     pull_candidate = 1'b0;
+    stale          = 1'b0;
     keep_raw       = 1'b0;
     raw_value      = own_raw;
     if (own_uncorrectable && !overwrite) begin
@@ -308,14 +312,17 @@ module ote_dir_bank
           end
         end
         OP_GRANT_COMMIT: begin
-          if (current.state == ST_PULLING) begin
+          if (current.state != ST_PULLING) begin
+            outcome = DO_REFUSED;
+          end else if (held.epoch != current.epoch) begin
+            outcome = DO_REFUSED;
+            stale   = 1'b1;
+          end else begin
             next_entry.owner     = controller_id;
             next_entry.epoch     = held.epoch + 8'd1;
             next_entry.state     = ST_INVALIDATING;
             next_entry.inflight  = '0;
             next_entry.fwd_count = '0;
-          end else begin
-            outcome = DO_REFUSED;
           end
         end
         OP_INV_APPLY: begin
@@ -419,9 +426,11 @@ module ote_dir_bank
     if (reset) begin
       decision_valid <= 1'b0;
       ecc_valid      <= 1'b0;
+      stale_grant    <= 1'b0;
     end else begin
       decision_valid <= decide | (decision_valid & ~decision_ready);
       ecc_valid      <= decide & (|(report & (entry_corrected | entry_uncorrectable)));
+      stale_grant    <= decide & stale;
     end
   end
 
