--- a/rtl/lqm_backoff.sv
+++ b/rtl/lqm_backoff.sv
@@ -49,6 +49,7 @@
   logic [3:0] attack;
   logic [3:0] decay;
   logic [1:0] hyst;
+  logic       step2_en;
   logic       ctrl_write;
   logic       ctrl_clk;
 
@@ -61,16 +62,17 @@
     .gated_clk   (ctrl_clk)
   );
 
-  // Bit 16 (step2_en) is reserved in this revision and is not stored.
   always_ff @(posedge ctrl_clk or negedge rst_n)
     if (!rst_n) begin
-      attack <= 4'd2;
-      decay  <= 4'd6;
-      hyst   <= 2'd1;
+      attack   <= 4'd2;
+      decay    <= 4'd6;
+      hyst     <= 2'd1;
+      step2_en <= 1'b0;
     end else if (ctrl_write) begin
-      attack <= bus_wdata[3:0];
-      decay  <= bus_wdata[7:4];
-      hyst   <= bus_wdata[9:8];
+      attack   <= bus_wdata[3:0];
+      decay    <= bus_wdata[7:4];
+      hyst     <= bus_wdata[9:8];
+      step2_en <= bus_wdata[16];
     end
 
   // BREAKPOINT TABLE
@@ -221,18 +223,22 @@
 
   // ATTENUATION STATE LOOP
   // The step candidates and their clamps depend only on the state and the floor and settle
-  // while the table mux and the compares run. Up and down select last.
+  // while the table mux and the compares run. Up2, up and down select last.
   logic [5:0]  atten_state;
   logic [15:0] group_select;                       // one-hot of atten_state[5:2]
   logic [17:0] thr;
   logic [20:0] env_shifted;
   logic        up;
+  logic        up2;
   logic        down;
+  logic [5:0]  step_up2;
   logic [5:0]  step_up;
   logic [5:0]  step_down;
+  logic [5:0]  cand_up2;
   logic [5:0]  cand_up;
   logic [5:0]  cand_down;
   logic [5:0]  cand_hold;
+  logic [15:0] group_up2;
   logic [15:0] group_up;
   logic [15:0] group_down;
   logic [15:0] group_hold;
@@ -247,12 +253,36 @@
   assign up          = env > thr;
   assign down        = env_shifted < {3'b000, thr};
 
+  // STEP OF TWO
+  // The kit has no full-adder cell, so env > thr + (thr >> 1) is not built as an adder and a
+  // compare. It is taken from env + ~thr + ~(thr >> 1) + 1 in 20 bits, which is not negative
+  // exactly when up2 holds. One 3:2 row takes the three words to two, and the +1 fills the empty
+  // low bit of the shifted carry word. The top two bits of the three words are constant, which
+  // leaves up2 as the carry out of the low 19 bits, a compare of the same kind as the one for up.
+  logic [18:0] csa_env;
+  logic [18:0] csa_thr;
+  logic [18:0] csa_half;
+  logic [18:0] csa_sum;
+  logic [18:0] csa_majority;
+  logic [18:0] csa_carry;
+
+  assign csa_env      = {1'b0, env};
+  assign csa_thr      = ~{1'b0, thr};
+  assign csa_half     = ~{2'b00, thr[17:1]};
+  assign csa_sum      = csa_env ^ csa_thr ^ csa_half;
+  assign csa_majority = (csa_env & csa_thr) | (csa_env & csa_half) | (csa_thr & csa_half);
+  assign csa_carry    = {csa_majority[17:0], 1'b1};
+  assign up2          = step2_en & (csa_sum > ~csa_carry);
+
+  assign step_up2  = (atten_state >= 6'd62) ? ATTEN_MAX : atten_state + 6'd2;
   assign step_up   = (atten_state == ATTEN_MAX) ? ATTEN_MAX : atten_state + 6'd1;
   assign step_down = (atten_state == 6'd0) ? 6'd0 : atten_state - 6'd1;
+  assign cand_up2  = (step_up2 < floor) ? floor : step_up2;
   assign cand_up   = (step_up < floor) ? floor : step_up;
   assign cand_down = (step_down < floor) ? floor : step_down;
   assign cand_hold = (atten_state < floor) ? floor : atten_state;
 
+  assign group_up2  = 16'd1 << cand_up2[5:2];
   assign group_up   = 16'd1 << cand_up[5:2];
   assign group_down = 16'd1 << cand_down[5:2];
   assign group_hold = 16'd1 << cand_hold[5:2];
@@ -263,6 +293,9 @@
     if (!rst_n) begin
       atten_state  <= ATTEN_MAX;
       group_select <= 16'h8000;
+    end else if (up2) begin
+      atten_state  <= cand_up2;
+      group_select <= group_up2;
     end else if (up) begin
       atten_state  <= cand_up;
       group_select <= group_up;
@@ -293,7 +326,7 @@
   always_comb begin
     read_value = '0;
     if (ctrl_hit)
-      read_value = {22'd0, hyst, decay, attack};
+      read_value = {15'd0, step2_en, 6'd0, hyst, decay, attack};
     else if (status_hit)
       read_value = {18'd0, floor, 2'd0, atten_state};
     else if (env_hit)
