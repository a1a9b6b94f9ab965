Revision B: the first waiter of a fill takes the pick

--- a/rtl/slice/ixc_ctx_state.sv
+++ b/rtl/slice/ixc_ctx_state.sv
@@ -16,6 +16,8 @@
 
   // Pick in S1
   input  logic [CONTEXTS-1:0]        picked,
+  input  logic                       fill_pick,
+  input  logic [CW-1:0]              fill_pick_context,
 
   // Outcome of S2
   input  logic                       outcome_valid,
@@ -33,7 +35,6 @@
   input  logic                       land,
   input  logic                       land_err,
   input  logic [3:0]                 land_entry,
-  input  logic [CW-1:0]              land_first,
 
   // Wake on a kept line in S3
   input  logic                       kept_wake,
@@ -140,14 +141,14 @@
     (* keep *) logic own_outcome;
     (* keep *) logic wake_complete;
     (* keep *) logic wake_error;
-    (* keep *) logic wake_fill;
     (* keep *) logic wake_kept;
+    logic own_fill_pick;
     logic wake_resource;
 
     assign own_outcome        = outcome_valid & (outcome_context == CW'(c));
+    assign own_fill_pick      = fill_pick & (fill_pick_context == CW'(c));
     assign wake_complete      = wait_line[c] & complete & (entry[c] == complete_entry);
     assign wake_error         = wait_line[c] & land & land_err & (entry[c] == land_entry);
-    assign wake_fill          = wait_line[c] & land & ~land_err & (land_first == CW'(c));
     assign wake_resource      = resource_wake[c];
     assign wake_kept          = kept_wake & (kept_wake_context == CW'(c));
 
@@ -165,13 +166,17 @@
           ready[c] <= 1'b0;
           busy[c]  <= 1'b1;
         end
+        if (own_fill_pick) begin
+          wait_line[c] <= 1'b0;
+          busy[c]      <= 1'b1;
+        end
         if (own_outcome) begin
           busy[c]          <= 1'b0;
           ready[c]         <= outcome_ready;
           wait_line[c]     <= outcome_line;
           wait_resource[c] <= outcome_resource;
         end
-        if (wake_complete | wake_error | wake_fill | wake_kept) begin
+        if (wake_complete | wake_error | wake_kept) begin
           wait_line[c] <= 1'b0;
           ready[c]     <= 1'b1;
         end
@@ -189,7 +194,7 @@
     logic [7:0] slot_q;
     logic [2:0] source_q;
 
-    assign fields_load = own_outcome | wake_complete | wake_error | wake_fill | wake_kept;
+    assign fields_load = own_outcome | wake_complete | wake_error | wake_kept;
 
     ixc_icg u_gate (
       .clk       (clk),
@@ -213,10 +218,8 @@
       end else if (wake_complete) begin
         source_q <= SOURCE_SLOT;
         slot_q   <= complete_slot;
-      end else if (wake_error) begin
-        source_q <= SOURCE_ERROR;
       end else begin
-        source_q <= SOURCE_FILL;
+        source_q <= SOURCE_ERROR;
       end
     end
 
@@ -224,7 +227,7 @@
     assign slot[c]   = slot_q;
     assign source[c] = source_q;
 
-    assign ready_next[c] = (ready[c] & ~picked[c]) | (own_outcome & outcome_ready) | wake_complete | wake_error | wake_fill | wake_kept | wake_resource;
+    assign ready_next[c] = (ready[c] & ~picked[c]) | (own_outcome & outcome_ready) | wake_complete | wake_error | wake_kept | wake_resource;
   end
 
   assign newly_ready = ready_next & ~(ready & ~picked);
--- a/rtl/slice/ixc_fill.sv
+++ b/rtl/slice/ixc_fill.sv
@@ -12,15 +12,10 @@
 
   // Landing on a pending entry
   input  logic         land,
-  input  logic         land_err,
   input  logic [3:0]   land_entry,
   input  logic         land_has_slot,
   input  logic [7:0]   land_slot,
 
-  // First waiter's step reads the register in S2, and is picked the cycle before
-  input  logic         release_fill,
-  input  logic         release_next,
-
   // Held line and its entry
   output logic [511:0] line,
   output logic [3:0]   entry,
@@ -28,28 +23,21 @@
   output logic [7:0]   slot
 );
 
-  logic held;
-  logic held_next;
   logic free_next;
-  logic load;
   logic gated_clk;
 
-  // Hold the register until the first waiter has read it
-  assign held_next = (land & ~land_err) | (held & ~release_fill);
-
+  // Take a fill in every cycle after reset. The first waiter is picked in the
+  // landing cycle and reads the register in the next, and a fill in that next
+  // cycle is only loaded at its end.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      held      <= 1'b0;
       free_next <= 1'b0;
     end else begin
-      held      <= held_next;
-      free_next <= ~held_next | release_next;
+      free_next <= 1'b1;
     end
   end
 
-  // Keep the ready output one gate from its own register, because the top
-  // gives it most of the cycle
-  assign fill_ready = ~fill_valid & free_next;
+  assign fill_ready = free_next;
 
   // Check that the top sends a fill only while the register is free
   always_ff @(posedge clk) begin
@@ -59,11 +47,9 @@
   end
 
   // Load the line through a clock gate
-  assign load = fill_valid & (~held | release_fill);
-
   ixc_icg u_line_gate (
     .clk       (clk),
-    .enable    (load),
+    .enable    (fill_valid),
     .scan_en   (scan_en),
     .gated_clk (gated_clk)
   );
--- a/rtl/slice/ixc_miss_queue.sv
+++ b/rtl/slice/ixc_miss_queue.sv
@@ -50,13 +50,12 @@
   input  logic [3:0]                fill_id,
   input  logic                      fill_err,
   output logic                      land,
-  output logic                      land_err,
   output logic                      land_has_slot,
   output logic [7:0]                land_slot,
+  output logic [CW-1:0]             land_first,
   output logic                      landed,
   output logic                      landed_err,
   output logic [3:0]                landed_entry,
-  output logic [CW-1:0]             landed_first,
 
   // First waiter's step on the fill
   input  logic                      fill_step,
@@ -188,9 +187,9 @@
 
   // Landing of a fill on a pending entry
   assign land          = fill_valid & (state[fill_id] == ENTRY_PENDING);
-  assign land_err      = fill_err;
   assign land_has_slot = has_slot[fill_id];
   assign land_slot     = slot[fill_id];
+  assign land_first    = first[fill_id];
 
   // Check that every fill answers a read of this slice that is outstanding
   always_ff @(posedge clk) begin
@@ -199,8 +198,9 @@
     end
   end
 
-  // Wake the waiters one cycle after the landing, off the input port's path.
-  // A walk that joins the entry in the landing cycle is then waiting already.
+  // Wake the waiters of an error fill one cycle after the landing, off the
+  // input port's path. A walk that joins the entry in the landing cycle is
+  // then waiting already.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       landed <= 1'b0;
@@ -212,7 +212,6 @@
   always_ff @(posedge clk) begin
     landed_err   <= fill_err;
     landed_entry <= fill_id;
-    landed_first <= first[fill_id];
   end
 
   // Pick the next read for the miss port
--- a/rtl/slice/ixc_slice.sv
+++ b/rtl/slice/ixc_slice.sv
@@ -169,17 +169,15 @@
   logic                     alloc_head;
   logic [CW-1:0]            alloc_waiter;
   logic                     land;
-  logic                     land_err;
   logic                     land_has_slot;
   logic [7:0]               land_slot;
+  logic [CW-1:0]            land_first;
   logic                     landed;
   logic                     landed_err;
   logic [3:0]               landed_entry;
-  logic [CW-1:0]            landed_first;
+  logic                     fill_pick;
   logic                     fill_step;
   logic                     fill_step_kind;
-  logic                     release_fill;
-  logic                     release_next;
   logic [511:0]             fill_line;
   logic [3:0]               fill_entry;
   logic                     fill_has_slot;
@@ -307,6 +305,11 @@
     .range_hit         (count_range_hit)
   );
 
+  // Pick the first waiter of a fill without an error from the port alone. The
+  // entry's pending state is left out to keep its multiplexer off the pick;
+  // every fill names a pending entry, as the miss queue asserts.
+  assign fill_pick = fill_valid & ~fill_err;
+
   ixc_ctx_state #(
     .CONTEXTS (CONTEXTS)
   ) u_contexts (
@@ -316,6 +319,8 @@
     .alloc           (context_alloc),
     .alloc_context   (context_alloc_index),
     .picked          (pick_taken),
+    .fill_pick       (fill_pick),
+    .fill_pick_context (land_first),
     .outcome_valid   (outcome_valid),
     .outcome_context (outcome_context),
     .outcome         (outcome),
@@ -327,7 +332,6 @@
     .land            (landed),
     .land_err        (landed_err),
     .land_entry      (landed_entry),
-    .land_first      (landed_first),
     .kept_wake         (kept_wake),
     .kept_wake_context (kept_wake_context),
     .kept_wake_slot    (kept_wake_slot),
@@ -397,12 +401,13 @@
     .first_slot        (first_slot),
     .first_row         (first_row),
     .first_take        (first_take),
+    .fill_pick         (fill_pick),
+    .fill_pick_context (land_first),
+    .fill_pick_has_slot (land_has_slot),
     .fill_line         (fill_line),
     .fill_entry        (fill_entry),
     .fill_has_slot     (fill_has_slot),
     .fill_slot         (fill_slot),
-    .release_fill      (release_fill),
-    .release_next      (release_next),
     .fill_step         (fill_step),
     .fill_step_kind    (fill_step_kind),
     .complete          (complete),
@@ -502,13 +507,12 @@
     .fill_id         (fill_id),
     .fill_err        (fill_err),
     .land            (land),
-    .land_err        (land_err),
     .land_has_slot   (land_has_slot),
     .land_slot       (land_slot),
+    .land_first      (land_first),
     .landed          (landed),
     .landed_err      (landed_err),
     .landed_entry    (landed_entry),
-    .landed_first    (landed_first),
     .fill_step       (fill_step),
     .fill_step_entry (fill_entry),
     .fill_step_kind  (fill_step_kind),
@@ -536,12 +540,9 @@
     .fill_data     (fill_data),
     .fill_ready    (fill_ready),
     .land          (land),
-    .land_err      (land_err),
     .land_entry    (fill_id),
     .land_has_slot (land_has_slot),
     .land_slot     (land_slot),
-    .release_fill  (release_fill),
-    .release_next  (release_next),
     .line          (fill_line),
     .entry         (fill_entry),
     .has_slot      (fill_has_slot),
--- a/rtl/slice/ixc_step.sv
+++ b/rtl/slice/ixc_step.sv
@@ -31,13 +31,16 @@
   input  logic [ROW_W-1:0]           first_row,
   output logic                       first_take,
 
+  // Pick of the first waiter of a fill at the fill port
+  input  logic                       fill_pick,
+  input  logic [CW-1:0]              fill_pick_context,
+  input  logic                       fill_pick_has_slot,
+
   // Fill register
   input  logic [511:0]               fill_line,
   input  logic [3:0]                 fill_entry,
   input  logic                       fill_has_slot,
   input  logic [7:0]                 fill_slot,
-  output logic                       release_fill,
-  output logic                       release_next,
   output logic                       fill_step,
   output logic                       fill_step_kind,
   output logic                       complete,
@@ -206,12 +209,14 @@
   logic                  same_tag;
   logic                  kept_take;
 
-  // S1: oldest ready context, else the head of P3; none while S2 writes a slot
-  assign take_context = pick_valid & ~s2_write;
-  assign take_first   = first_valid & ~any_ready & ~s2_write;
-  assign pick_taken   = s2_write ? '0 : picked;
+  // S1: the first waiter of a fill at the port, else the oldest ready
+  // context, else the head of P3. The fill's waiter reads no slot, so it is
+  // the only pick while S2 writes one.
+  assign take_context = pick_valid & ~s2_write & ~fill_pick;
+  assign take_first   = first_valid & ~any_ready & ~s2_write & ~fill_pick;
+  assign pick_taken   = (s2_write | fill_pick) ? '0 : picked;
   assign first_take   = take_first;
-  assign step_started = take_context | take_first;
+  assign step_started = fill_pick | take_context | take_first;
 
   always_comb begin
     picked_source = '0;
@@ -224,7 +229,7 @@
     end
   end
 
-  assign s1_source = any_ready ? picked_source : first_source;
+  assign s1_source = fill_pick ? SOURCE_FILL : (any_ready ? picked_source : first_source);
   assign s1_slot   = any_ready ? picked_slot : first_slot;
 
   // S2 of a fill step writes the line into its slot
@@ -232,9 +237,8 @@
   assign node_enable = s2_write | any_ready | first_valid;
   assign node_slot   = s2_write ? fill_slot : s1_slot;
 
-  assign row_read         = take_context;
-  assign release_next     = take_context & (picked_source == SOURCE_FILL);
-  assign row_read_context = pick_index;
+  assign row_read         = take_context | fill_pick;
+  assign row_read_context = fill_pick ? fill_pick_context : pick_index;
 
   // Mark every context at a flush, so that a walk taken in before it inserts
   // nothing more. A context allocated in the flush's first cycle has read the
@@ -253,7 +257,15 @@
     end
   end
 
-  assign s1_no_insert = take_context ? |(picked & no_insert) : no_insert[first_context];
+  always_comb begin
+    if (fill_pick) begin
+      s1_no_insert = no_insert[fill_pick_context];
+    end else if (take_context) begin
+      s1_no_insert = |(picked & no_insert);
+    end else begin
+      s1_no_insert = no_insert[first_context];
+    end
+  end
 
   // Take the row from S3 when S3 writes the picked context
   assign bypass = take_context & s3_row_write & (s3_context == pick_index);
@@ -263,17 +275,17 @@
       s2_valid <= 1'b0;
       s2_write <= 1'b0;
     end else begin
-      s2_valid <= take_context | take_first;
-      s2_write <= take_context & (picked_source == SOURCE_FILL) & fill_has_slot;
+      s2_valid <= fill_pick | take_context | take_first;
+      s2_write <= fill_pick & fill_pick_has_slot;
     end
   end
 
   always_ff @(posedge clk) begin
-    s2_context       <= take_context ? pick_index : first_context;
+    s2_context       <= (fill_pick | take_context) ? row_read_context : first_context;
     s2_source        <= s1_source;
     s2_alternate     <= take_first | bypass;
     s2_alternate_row <= take_first ? first_row : s3_row;
-    s2_fill          <= s1_source == SOURCE_FILL;
+    s2_fill          <= fill_pick;
     s2_no_insert     <= s1_no_insert | flush_start;
   end
 
@@ -420,9 +432,8 @@
   assign outcome_entry   = (next_outcome == OUTCOME_ALLOCATE) ? target : merge_entry;
   assign resp_reserve    = s2_valid & finish & resp_available;
 
-  // Fill step: release the register and complete the entry
+  // Fill step: complete the entry
   assign fill_step      = s2_valid & s2_fill;
-  assign release_fill   = fill_step;
   assign fill_step_kind = node[0];
   assign complete       = fill_step & fill_has_slot;
   assign complete_entry = fill_entry;
