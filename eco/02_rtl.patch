diff --git a/rtl/muskie_ote.sv b/rtl/muskie_ote.sv
index ff98e5b..2c223d2 100644
--- a/rtl/muskie_ote.sv
+++ b/rtl/muskie_ote.sv
@@ -221,6 +221,7 @@ module muskie_ote #(
   logic [BANKS-1:0][3:0]        ecc_corrected;
   logic [BANKS-1:0][3:0]        ecc_uncorrectable_entries;
   logic [BANKS-1:0][7:0]        ecc_word;
+  logic [BANKS-1:0]             stale_grant;
   logic [FENCE_LISTS-1:0]       fence_nonempty;
   logic [BANKS-1:0]             fence_taken;
   logic [BANKS-1:0]             fence_hold;
@@ -500,6 +501,7 @@ module muskie_ote #(
     .count_protocol_errors    ({2'd0, count_protocol_errors}),
     .count_error_responses    ({2'd0, count_error_responses}),
     .count_ecc_corrected      (count_ecc_corrected),
+    .stale_grants             (stale_grant),
     .ecc_uncorrectable        (ecc_uncorrectable),
     .ecc_uncorrectable_extent (ecc_uncorrectable_extent),
     .pull_failed              (pull_failed),
@@ -635,7 +637,8 @@ module muskie_ote #(
       .ecc_valid         (ecc_valid[b]),
       .ecc_corrected     (ecc_corrected[b]),
       .ecc_uncorrectable (ecc_uncorrectable_entries[b]),
-      .ecc_word          (ecc_word[b])
+      .ecc_word          (ecc_word[b]),
+      .stale_grant       (stale_grant[b])
     );
   end
 
diff --git a/rtl/ote_csr.sv b/rtl/ote_csr.sv
index 55ce53d..1ea70a4 100644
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
@@ -136,6 +137,8 @@ module ote_csr
   logic [4:0]             irq_enable_next;
   logic [3:0]             increment [COUNTERS];
   logic [31:0]            counter [COUNTERS];
+  logic [3:0]             stale_grant_sum;
+  logic [15:0]            stale_grant_counter;
   logic [31:0]            read_value;
   logic                   resolved_valid;
   logic [EXTENT_BITS-1:0] resolved_extent;
@@ -443,6 +446,22 @@ module ote_csr
     end
   end
 
+  // stale grants, up to one a bank in a cycle
+  always_comb begin
+    stale_grant_sum = '0;
+    for (int b = 0; b < BANKS; b++) begin
+      stale_grant_sum = stale_grant_sum + 4'(stale_grants[b]);
+    end
+  end
+
+  always_ff @(posedge clock) begin
+    if (reset) begin
+      stale_grant_counter <= '0;
+    end else begin
+      stale_grant_counter <= stale_grant_counter + 16'(stale_grant_sum);
+    end
+  end
+
   // read multiplexer
   always_comb begin
     read_value = '0;
@@ -475,6 +494,7 @@ module ote_csr
       ADDR_COUNTERS + 10'd7: read_value = counter[7];
       ADDR_COUNTERS + 10'd8: read_value = counter[8];
       ADDR_COUNTERS + 10'd9: read_value = counter[9];
+      ADDR_COUNTERS + 10'd10: read_value[15:0] = stale_grant_counter;
       default: begin
       end
     endcase
diff --git a/rtl/ote_dir_bank.sv b/rtl/ote_dir_bank.sv
index 696cb7e..ed708ae 100644
--- a/rtl/ote_dir_bank.sv
+++ b/rtl/ote_dir_bank.sv
@@ -28,7 +28,9 @@ module ote_dir_bank
   output logic                   ecc_valid,
   output logic [3:0]             ecc_corrected,
   output logic [3:0]             ecc_uncorrectable,
-  output logic [7:0]             ecc_word
+  output logic [7:0]             ecc_word,
+
+  output logic                   stale_grant
 );
 
   logic           issue;
@@ -85,6 +87,7 @@ module ote_dir_bank
   dir_entry_t     next_entry;
   outcome_t       outcome;
   logic           pull_candidate;
+  logic           stale;
   logic           keep_raw;
   logic [31:0]    raw_value;
   logic [3:0]     take_new;
@@ -127,7 +130,7 @@ module ote_dir_bank
     end else begin
       reading       <= issue;
       held_valid    <= issue | (held_valid & ~decide);
-      write_pending <= decide;
+      write_pending <= decide & ~stale;
     end
   end
 
@@ -236,6 +239,7 @@ module ote_dir_bank
     next_entry     = current;
     outcome        = DO_NOTHING;
     pull_candidate = 1'b0;
+    stale          = 1'b0;
     keep_raw       = 1'b0;
     raw_value      = own_raw;
     if (own_uncorrectable && !overwrite) begin
@@ -319,6 +323,13 @@ module ote_dir_bank
             next_entry.state     = ST_INVALIDATING;
             next_entry.inflight  = '0;
             next_entry.fwd_count = '0;
+            // A stale grant is stopped at the write instead. It clears write_pending, so the
+            // committed entry reaches neither the macro nor the bypass, and the transfer engine
+            // ignores the entry of a refused grant's decision.
+            if (held.epoch != current.epoch) begin
+              outcome = DO_REFUSED;
+              stale   = 1'b1;
+            end
           end else begin
             outcome = DO_REFUSED;
           end
@@ -422,9 +433,12 @@ module ote_dir_bank
     if (reset) begin
       decision_valid <= 1'b0;
       ecc_valid      <= 1'b0;
+      stale_grant    <= 1'b0;
     end else begin
       decision_valid <= decide | (decision_valid & ~decision_ready);
-      ecc_valid      <= decide & (|(report & (entry_corrected | entry_uncorrectable)));
+      // a stale grant writes nothing back, so the next access of the word reports its errors
+      ecc_valid      <= decide & ~stale & (|(report & (entry_corrected | entry_uncorrectable)));
+      stale_grant    <= decide & stale;
     end
   end
 
