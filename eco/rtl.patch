diff --git a/rtl/bank_port.sv b/rtl/bank_port.sv
index f3d4846..fcbb0a8 100644
--- a/rtl/bank_port.sv
+++ b/rtl/bank_port.sv
@@ -11,6 +11,7 @@ module bank_port #(
   input  logic [4:0]            slot_cycle,
   input  logic [5:0]            slot_bin,
   input  logic                  slot_apply,
+  input  logic                  hold,
 
   input  logic                  init_active,
   input  logic [8:0]            init_address,
@@ -58,13 +59,13 @@ module bank_port #(
     end
   end
 
-  // Skip update work in a slot without an update, and empty tails
+  // Skip update work in a slot without an update or with this bank held, and empty tails
   always_comb begin
     access = slot_active && command.access;
     if (command.tail) begin
       access = access && tail_filled[index];
     end else if (command.update) begin
-      access = access && slot_apply;
+      access = access && slot_apply && !hold;
     end
   end
 
diff --git a/rtl/bin_sequencer.sv b/rtl/bin_sequencer.sv
index 09dd59e..b2a5fe7 100644
--- a/rtl/bin_sequencer.sv
+++ b/rtl/bin_sequencer.sv
@@ -17,6 +17,7 @@ module bin_sequencer #(
   input  logic             settings_seen,
   input  logic             settings_pending,
   input  logic             settings_adapt,
+  input  logic [3:0]       settings_hold,
   input  logic [15:0]      settings_mu,
   input  logic [2:0]       settings_beta,
   input  logic [15:0]      settings_delta,
@@ -35,6 +36,7 @@ module bin_sequencer #(
   output logic             any_slot,
 
   // Settings in force
+  output logic [3:0]       applied_hold,
   output logic [15:0]      applied_mu,
   output logic [2:0]       applied_beta,
   output logic [15:0]      applied_delta,
@@ -93,12 +95,14 @@ module bin_sequencer #(
   always_ff @(posedge clock or negedge reset_n) begin
     if (!reset_n) begin
       applied_adapt <= 1'b0;
+      applied_hold <= '0;
       applied_mu <= '0;
       applied_beta <= '0;
       applied_delta <= '0;
       applied_block <= '0;
     end else if (settings_apply) begin
       applied_adapt <= settings_adapt;
+      applied_hold <= settings_hold;
       applied_mu <= settings_mu;
       applied_beta <= settings_beta;
       applied_delta <= settings_delta;
diff --git a/rtl/lane.sv b/rtl/lane.sv
index 553575c..ff36cba 100644
--- a/rtl/lane.sv
+++ b/rtl/lane.sv
@@ -10,6 +10,7 @@ module lane #(
   input  logic                     slot_active,
   input  logic [4:0]               slot_cycle,
   input  logic                     slot_apply,
+  input  logic [3:0]               hold,
   input  logic                     slot_parity,
 
   // Operands
@@ -137,7 +138,7 @@ module lane #(
     issue = '0;
     if (slot_active) begin
       issue.estimate = command.estimate;
-      issue.update = command.update && slot_apply;
+      issue.update = command.update && slot_apply && !hold[ONE_BANK ? HOME_BANK : command.bank];
       issue.partition = command.partition;
       issue.bank = command.bank;
       issue.index = slot_cycle[1:0];
diff --git a/rtl/register_ring.sv b/rtl/register_ring.sv
index 0802201..3712b17 100644
--- a/rtl/register_ring.sv
+++ b/rtl/register_ring.sv
@@ -13,6 +13,7 @@ module register_ring (
     input  logic        core_reset_n,
     output logic        settings_strobe,
     output logic        settings_adapt,
+    output logic [3:0]  settings_hold,
     output logic [15:0] settings_mu,
     output logic [2:0]  settings_beta,
     output logic [15:0] settings_delta,
@@ -32,6 +33,7 @@ module register_ring (
     logic        request_settings;
     logic [3:0]  request_register;
     logic        request_adapt;
+    logic [3:0]  request_hold;
     logic [15:0] request_mu;
     logic [2:0]  request_beta;
     logic [15:0] request_delta;
@@ -53,6 +55,7 @@ module register_ring (
         .request_settings     (request_settings),
         .request_register     (request_register),
         .request_adapt        (request_adapt),
+        .request_hold         (request_hold),
         .request_mu           (request_mu),
         .request_beta         (request_beta),
         .request_delta        (request_delta),
@@ -69,6 +72,7 @@ module register_ring (
         .request_settings    (request_settings),
         .request_register    (request_register),
         .request_adapt       (request_adapt),
+        .request_hold        (request_hold),
         .request_mu          (request_mu),
         .request_beta        (request_beta),
         .request_delta       (request_delta),
@@ -78,6 +82,7 @@ module register_ring (
         .running             (core_running),
         .settings_strobe     (settings_strobe),
         .settings_adapt      (settings_adapt),
+        .settings_hold       (settings_hold),
         .settings_mu         (settings_mu),
         .settings_beta       (settings_beta),
         .settings_delta      (settings_delta),
diff --git a/rtl/ring_core_end.sv b/rtl/ring_core_end.sv
index 0818109..c63ca24 100644
--- a/rtl/ring_core_end.sv
+++ b/rtl/ring_core_end.sv
@@ -7,6 +7,7 @@ module ring_core_end (
     input  logic        request_settings,
     input  logic [3:0]  request_register,
     input  logic        request_adapt,
+    input  logic [3:0]  request_hold,
     input  logic [15:0] request_mu,
     input  logic [2:0]  request_beta,
     input  logic [15:0] request_delta,
@@ -16,6 +17,7 @@ module ring_core_end (
     output logic        running,
     output logic        settings_strobe,
     output logic        settings_adapt,
+    output logic [3:0]  settings_hold,
     output logic [15:0] settings_mu,
     output logic [2:0]  settings_beta,
     output logic [15:0] settings_delta,
@@ -94,6 +96,7 @@ module ring_core_end (
             settings_strobe <= 1'b0;
             settings_missing <= 1'b1;
             settings_adapt <= 1'b0;
+            settings_hold <= 4'd0;
             settings_mu <= 16'd0;
             settings_beta <= 3'd0;
             settings_delta <= 16'd0;
@@ -102,6 +105,7 @@ module ring_core_end (
             if (settings_capture) begin
                 settings_missing <= 1'b0;
                 settings_adapt <= request_adapt;
+                settings_hold <= request_hold;
                 settings_mu <= request_mu;
                 settings_beta <= request_beta;
                 settings_delta <= request_delta;
diff --git a/rtl/ring_node.sv b/rtl/ring_node.sv
index 103055b..5a2724e 100644
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -13,6 +13,7 @@ module ring_node (
     output logic        request_settings,
     output logic [3:0]  request_register,
     output logic        request_adapt,
+    output logic [3:0]  request_hold,
     output logic [15:0] request_mu,
     output logic [2:0]  request_beta,
     output logic [15:0] request_delta,
@@ -64,6 +65,7 @@ module ring_node (
     logic           settings_pending;
 
     logic           adapt;
+    logic [3:0]     hold;
     logic [15:0]    mu;
     logic [2:0]     beta;
     logic [15:0]    delta;
@@ -131,7 +133,7 @@ module ring_node (
     always_comb begin
         case (in_address)
             ID_ADDRESS: local_read_data = ID_VALUE;
-            CONTROL_ADDRESS: local_read_data = {15'd0, adapt};
+            CONTROL_ADDRESS: local_read_data = {11'd0, hold, adapt};
             MU_ADDRESS: local_read_data = mu;
             BETA_ADDRESS: local_read_data = {13'd0, beta};
             DELTA_ADDRESS: local_read_data = delta;
@@ -209,12 +211,16 @@ module ring_node (
     always_ff @(posedge ring_clock or negedge ring_reset_n) begin
         if (!ring_reset_n) begin
             adapt <= ADAPT_RESET;
+            hold <= 4'd0;
             mu <= MU_RESET;
             beta <= BETA_RESET;
             delta <= DELTA_RESET;
         end else if (settings_write) begin
             case (in_address)
-                CONTROL_ADDRESS: adapt <= in_data[0];
+                CONTROL_ADDRESS: begin
+                    adapt <= in_data[0];
+                    hold <= in_data[4:1];
+                end
                 MU_ADDRESS: mu <= in_data;
                 BETA_ADDRESS: beta <= in_data[2:0];
                 default: delta <= in_data;
@@ -280,6 +286,7 @@ module ring_node (
             request_settings <= settings_pending || settings_missing_synced;
             request_register <= flit[19:16];
             request_adapt <= adapt;
+            request_hold <= hold;
             request_mu <= mu;
             request_beta <= beta;
             request_delta <= delta;
diff --git a/rtl/tralee_ics.sv b/rtl/tralee_ics.sv
index e367908..1694ecc 100644
--- a/rtl/tralee_ics.sv
+++ b/rtl/tralee_ics.sv
@@ -66,6 +66,7 @@ module tralee_ics #(
 
   logic              settings_strobe;
   logic              settings_adapt;
+  logic [3:0]        settings_hold;
   logic [15:0]       settings_mu;
   logic [2:0]        settings_beta;
   logic [15:0]       settings_delta;
@@ -84,6 +85,7 @@ module tralee_ics #(
   logic [15:0]       next_block;
   logic              slot_parity;
   logic              slot_apply;
+  logic [3:0]        applied_hold;
   logic              next_mature;
   logic              any_slot;
   logic              next_present;
@@ -217,6 +219,7 @@ module tralee_ics #(
     .core_reset_n        (core_reset_n),
     .settings_strobe     (settings_strobe),
     .settings_adapt      (settings_adapt),
+    .settings_hold       (settings_hold),
     .settings_mu         (settings_mu),
     .settings_beta       (settings_beta),
     .settings_delta      (settings_delta),
@@ -255,6 +258,7 @@ module tralee_ics #(
     .settings_seen   (settings_seen),
     .settings_pending(settings_pending),
     .settings_adapt  (settings_adapt),
+    .settings_hold   (settings_hold),
     .settings_mu     (settings_mu),
     .settings_beta   (settings_beta),
     .settings_delta  (settings_delta),
@@ -267,6 +271,7 @@ module tralee_ics #(
     .next_block      (next_block),
     .slot_parity     (slot_parity),
     .slot_apply      (slot_apply),
+    .applied_hold    (applied_hold),
     .next_mature     (next_mature),
     .any_slot        (any_slot),
     .applied_mu      (applied_mu),
@@ -309,6 +314,7 @@ module tralee_ics #(
       .slot_cycle       (slot_cycle),
       .slot_bin         (slot_bin),
       .slot_apply       (slot_apply),
+      .hold             (applied_hold[bank]),
       .init_active      (init_active),
       .init_address     (init_address),
       .result_valid     (result_valid),
@@ -493,6 +499,7 @@ module tralee_ics #(
       .slot_active      (slot_active),
       .slot_cycle       (slot_cycle),
       .slot_apply       (slot_apply),
+      .hold             (applied_hold),
       .slot_parity      (slot_parity),
       .bank_data        (bank_data),
       .transmit_samples (transmit_samples),
