diff --git a/rtl/nuc_engine.sv b/rtl/nuc_engine.sv
index 67e3be3..8703073 100644
--- a/rtl/nuc_engine.sv
+++ b/rtl/nuc_engine.sv
@@ -133,6 +133,11 @@ module nuc_engine
   logic pix_framing_hold;
   logic ofs_framing_hold;
   logic parity_hold;
+  logic limited;
+  logic limited_hold;
+
+  logic [12:0] step_limit_pending;
+  logic [12:0] step_limit_active;
 
   nuc_regfile u_regfile (
     .clk              (cfg_clk),
@@ -169,7 +174,9 @@ module nuc_engine
     .frame_done_hold  (frame_done_hold),
     .pix_framing_hold (pix_framing_hold),
     .ofs_framing_hold (ofs_framing_hold),
-    .parity_hold      (parity_hold)
+    .parity_hold      (parity_hold),
+    .limited_hold     (limited_hold),
+    .step_limit_pending (step_limit_pending)
   );
 
   nuc_frame_ctrl u_frame_ctrl (
@@ -192,7 +199,9 @@ module nuc_engine
     .recursion_done   (recursion_done),
     .unload_start     (unload_start),
     .unload_done      (unload_done),
-    .frame_done       (frame_done)
+    .frame_done       (frame_done),
+    .step_limit_pending (step_limit_pending),
+    .step_limit_active  (step_limit_active)
   );
 
   // Core events held for the register file
@@ -224,6 +233,13 @@ module nuc_engine
     .hold  (parity_hold)
   );
 
+  nuc_event_hold u_limited_hold (
+    .clk   (clk),
+    .rst   (rst),
+    .pulse (limited),
+    .hold  (limited_hold)
+  );
+
   // ----------------------------------------------------------------------
   // Front end: stream input, offset store, offset apply
   // ----------------------------------------------------------------------
@@ -298,7 +314,9 @@ module nuc_engine
     .shift_ready     (shift_ready),
     .word_shift      (word_shift),
     .ofs_framing     (ofs_framing),
-    .parity_error    (parity_error)
+    .parity_error    (parity_error),
+    .step_limit      (step_limit_active),
+    .limited         (limited)
   );
 
   nuc_offset_apply u_offset_apply (
diff --git a/rtl/nuc_frame_ctrl.sv b/rtl/nuc_frame_ctrl.sv
index 2a5c629..f73a904 100644
--- a/rtl/nuc_frame_ctrl.sv
+++ b/rtl/nuc_frame_ctrl.sv
@@ -27,7 +27,9 @@ module nuc_frame_ctrl
   input  logic      recursion_done,
   output logic      unload_start,
   input  logic      unload_done,
-  output logic      frame_done
+  output logic      frame_done,
+  input  logic [12:0] step_limit_pending,
+  output logic [12:0] step_limit_active
 );
 
   typedef enum logic [2:0] {
@@ -157,6 +159,7 @@ module nuc_frame_ctrl
       active_threshold <= '0;
       active_gain      <= '0;
       active_window    <= '0;
+      step_limit_active <= '0;
     end else begin
       take <= (frame_start & take_set) | (state == TAKE);
       if (state == TAKE) begin
@@ -166,6 +169,7 @@ module nuc_frame_ctrl
         active_eps       <= pending_settings.eps;
         active_threshold <= pending_settings.threshold;
         active_gain      <= pending_settings.gain;
+        step_limit_active <= step_limit_pending;
         for (int w = 0; w < 2; w++) begin
           active_window[w] <= {pending_settings.window[w].out_width[10:2],
                                pending_settings.window[w].out_start[10:2],
diff --git a/rtl/nuc_offset_recursion.sv b/rtl/nuc_offset_recursion.sv
index 2e9784e..a89dbba 100644
--- a/rtl/nuc_offset_recursion.sv
+++ b/rtl/nuc_offset_recursion.sv
@@ -23,7 +23,10 @@ module nuc_offset_recursion
   output logic                  offset_write,
   output logic [10:0]           offset_address,
   output logic [2*OFFSET_W-1:0] offset_data,
-  input  logic [2*OFFSET_W-1:0] offset_word
+  input  logic [2*OFFSET_W-1:0] offset_word,
+
+  input  logic [12:0]           step_limit,
+  output logic                  limited
 );
 
   // Every offset takes one slot of SLOT_CYCLES cycles, the divider time.
@@ -330,6 +333,8 @@ module nuc_offset_recursion
   // ----------------------------------------------------------------------
 
   logic signed [STEP_W-1:0]     step_value;
+  logic                         over_limit;
+  logic [QUOTIENT_W-1:0]        step_magnitude;
   logic signed [STEP_W-1:0]     step_low_q;
   logic signed [STEP_W-1:0]     step_high_q;
   logic [OFFSET_W:0]            sum_low;
@@ -340,13 +345,16 @@ module nuc_offset_recursion
   logic signed [OFFSET_W-1:0]   new_high;
   logic [2*OFFSET_W-1:0]        new_word_q;
 
+  assign over_limit     = quotient > QUOTIENT_W'(step_limit);
+  assign step_magnitude = over_limit ? QUOTIENT_W'(step_limit) : quotient;
+
   always_comb begin
     if (apply_q.skip) begin
       step_value = '0;
     end else if (apply_negative_q) begin
-      step_value = -$signed({1'b0, quotient});
+      step_value = -$signed({1'b0, step_magnitude});
     end else begin
-      step_value = $signed({1'b0, quotient});
+      step_value = $signed({1'b0, step_magnitude});
     end
   end
 
@@ -439,4 +447,24 @@ module nuc_offset_recursion
 
   assign recursion_done = done_q;
 
+  // ----------------------------------------------------------------------
+  // Step limit event
+  // ----------------------------------------------------------------------
+
+  // A count of 0 divides 0 by 0 and gives an all-ones quotient, so only
+  // offsets that move are compared.
+  logic limited_seen;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      limited_seen <= 1'b0;
+    end else if (recursion_start) begin
+      limited_seen <= 1'b0;
+    end else if (running_q & (sub_q == STEP_SUB) & apply_q.valid & ~apply_q.skip & over_limit) begin
+      limited_seen <= 1'b1;
+    end
+  end
+
+  assign limited = done_q & limited_seen;
+
 endmodule
diff --git a/rtl/nuc_offset_store.sv b/rtl/nuc_offset_store.sv
index 1adf605..6d924b0 100644
--- a/rtl/nuc_offset_store.sv
+++ b/rtl/nuc_offset_store.sv
@@ -48,7 +48,10 @@ module nuc_offset_store
   output logic [LANES-1:0][16:0] word_shift,
 
   output logic                   ofs_framing,
-  output logic                   parity_error
+  output logic                   parity_error,
+
+  input  logic [12:0]            step_limit,
+  output logic                   limited
 );
 
   localparam int          WORD_W    = 2 * OFFSET_W;
@@ -277,7 +280,9 @@ module nuc_offset_store
     .offset_write    (recursion_write),
     .offset_address  (recursion_address),
     .offset_data     (recursion_data),
-    .offset_word     (read_q[WORD_W-1:0])
+    .offset_word     (read_q[WORD_W-1:0]),
+    .step_limit      (step_limit),
+    .limited         (limited)
   );
 
   // ----------------------------------------------------------------------
diff --git a/rtl/nuc_regfile.sv b/rtl/nuc_regfile.sv
index 8798624..7be9b89 100644
--- a/rtl/nuc_regfile.sv
+++ b/rtl/nuc_regfile.sv
@@ -48,7 +48,9 @@ module nuc_regfile
   input  logic             frame_done_hold,
   input  logic             pix_framing_hold,
   input  logic             ofs_framing_hold,
-  input  logic             parity_hold
+  input  logic             parity_hold,
+  input  logic             limited_hold,
+  output logic [12:0]      step_limit_pending
 );
 
   // ----------------------------------------------------------------------
@@ -64,6 +66,7 @@ module nuc_regfile
   localparam logic [11:0] ADDR_EPS          = 12'h024;
   localparam logic [11:0] ADDR_THRESHOLD    = 12'h028;
   localparam logic [11:0] ADDR_GAIN         = 12'h02C;
+  localparam logic [11:0] ADDR_STEP_LIMIT   = 12'h030;
   localparam logic [11:0] ADDR_WINDOW_BASE  = 12'h040;
 
   localparam logic [31:0] BLOCK_ID          = 32'h4E55_4301;
@@ -92,7 +95,8 @@ module nuc_regfile
   localparam int SEL_THRESHOLD  = 7;
   localparam int SEL_GAIN       = 8;
   localparam int SEL_WINDOW     = 9;
-  localparam int SELECTS        = 17;
+  localparam int SEL_STEP_LIMIT = 17;
+  localparam int SELECTS        = 18;
 
   function automatic logic [SELECTS-1:0] decode(input logic [11:0] address);
     logic [SELECTS-1:0] select;
@@ -106,6 +110,7 @@ module nuc_regfile
     select[SEL_EPS]        = (address == ADDR_EPS);
     select[SEL_THRESHOLD]  = (address == ADDR_THRESHOLD);
     select[SEL_GAIN]       = (address == ADDR_GAIN);
+    select[SEL_STEP_LIMIT] = (address == ADDR_STEP_LIMIT);
     for (int i = 0; i < 8; i++) begin
       select[SEL_WINDOW + i] = (address == ADDR_WINDOW_BASE + 12'(4 * i));
     end
@@ -118,9 +123,9 @@ module nuc_regfile
 
   logic                ctrl_enable;
   logic                ctrl_parity_inject;
-  logic [3:0]          irq_enable_bits;
-  logic [3:0]          sticky;
-  logic [3:0]          event_seen;
+  logic [4:0]          irq_enable_bits;
+  logic [4:0]          sticky;
+  logic [4:0]          event_seen;
   logic                take_seen;
   logic                pending_flag;
   logic                committed_flag;
@@ -130,6 +135,7 @@ module nuc_regfile
   logic [THRESH_W-1:0] live_threshold;
   logic [GAIN_W-1:0]   live_gain;
   logic [8*WINDOW_W-1:0] live_window;
+  logic [12:0]         step_limit_live;
 
   logic [10:0]         set_height;
   logic [EPS_W-1:0]    set_eps;
@@ -257,19 +263,20 @@ module nuc_regfile
     if (rst) begin
       ctrl_enable        <= 1'b0;
       ctrl_parity_inject <= 1'b0;
-      irq_enable_bits    <= 4'h0;
+      irq_enable_bits    <= 5'h00;
       live_height        <= 11'h400;
       live_eps           <= 24'h64;
       live_threshold     <= 9'h40;
       live_gain          <= 8'h20;
       live_window        <= WINDOW_RESET;
+      step_limit_live    <= 13'h1FFF;
     end else if (write_ok) begin
       if (write_select[SEL_CTRL]) begin
         ctrl_enable        <= write_data[0];
         ctrl_parity_inject <= write_data[1];
       end
       if (write_select[SEL_IRQ_ENABLE]) begin
-        irq_enable_bits <= write_data[11:8];
+        irq_enable_bits <= write_data[12:8];
       end
       if (write_select[SEL_HEIGHT]) begin
         live_height <= write_data[10:0];
@@ -283,6 +290,9 @@ module nuc_regfile
       if (write_select[SEL_GAIN]) begin
         live_gain <= write_data[GAIN_W-1:0];
       end
+      if (write_select[SEL_STEP_LIMIT]) begin
+        step_limit_live <= write_data[12:0];
+      end
       for (int s = 0; s < 2; s++) begin
         for (int f = 0; f < 4; f++) begin
           if (write_select[SEL_WINDOW + 4 * s + f]) begin
@@ -327,6 +337,7 @@ module nuc_regfile
       set_threshold <= live_threshold;
       set_gain      <= live_gain;
       set_window    <= live_window;
+      step_limit_pending <= step_limit_live;
     end
   end
 
@@ -354,23 +365,23 @@ module nuc_regfile
   // Sticky events and interrupt
   // ----------------------------------------------------------------------
 
-  logic [3:0] event_level;
-  logic [3:0] event_rise;
-  logic [3:0] status_clear;
-  logic [3:0] sticky_next;
-  logic [3:0] irq_enable_next;
+  logic [4:0] event_level;
+  logic [4:0] event_rise;
+  logic [4:0] status_clear;
+  logic [4:0] sticky_next;
+  logic [4:0] irq_enable_next;
   logic       irq_flag;
 
-  assign event_level     = {parity_hold, ofs_framing_hold, pix_framing_hold, frame_done_hold};
+  assign event_level     = {limited_hold, parity_hold, ofs_framing_hold, pix_framing_hold, frame_done_hold};
   assign event_rise      = event_level & ~event_seen;
-  assign status_clear    = (write_ok & write_select[SEL_STATUS]) ? write_data[11:8] : 4'h0;
+  assign status_clear    = (write_ok & write_select[SEL_STATUS]) ? write_data[12:8] : 5'h00;
   assign sticky_next     = (sticky & ~status_clear) | event_rise;
-  assign irq_enable_next = (write_ok & write_select[SEL_IRQ_ENABLE]) ? write_data[11:8] : irq_enable_bits;
+  assign irq_enable_next = (write_ok & write_select[SEL_IRQ_ENABLE]) ? write_data[12:8] : irq_enable_bits;
 
   always_ff @(posedge clk) begin
     if (rst) begin
-      event_seen <= 4'h0;
-      sticky     <= 4'h0;
+      event_seen <= 5'h00;
+      sticky     <= 5'h00;
       irq_flag   <= 1'b0;
     end else begin
       event_seen <= event_level;
@@ -411,10 +422,10 @@ module nuc_regfile
     end
     if (read_select[SEL_STATUS]) begin
       read_value[2:0]  = {pending_flag, busy, active_set};
-      read_value[11:8] = sticky;
+      read_value[12:8] = sticky;
     end
     if (read_select[SEL_IRQ_ENABLE]) begin
-      read_value[11:8] = irq_enable_bits;
+      read_value[12:8] = irq_enable_bits;
     end
     if (read_select[SEL_HEIGHT]) begin
       read_value[10:0] = live_height;
@@ -428,6 +439,9 @@ module nuc_regfile
     if (read_select[SEL_GAIN]) begin
       read_value[GAIN_W-1:0] = live_gain;
     end
+    if (read_select[SEL_STEP_LIMIT]) begin
+      read_value[12:0] = step_limit_live;
+    end
     for (int s = 0; s < 2; s++) begin
       for (int f = 0; f < 4; f++) begin
         if (read_select[SEL_WINDOW + 4 * s + f]) begin
