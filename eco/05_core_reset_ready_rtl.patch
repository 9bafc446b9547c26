diff --git a/rtl/rdl_order_port.sv b/rtl/rdl_order_port.sv
index 22bc646..4072b66 100644
--- a/rtl/rdl_order_port.sv
+++ b/rtl/rdl_order_port.sv
@@ -4,6 +4,7 @@ module rdl_order_port
 (
   input  logic                  clk,
   input  logic                  rst,
+  input  logic                  ready_rst,       // one edge ahead of rst
   input  logic                  accept_next,     // every lane may take an order in the next cycle
   input  logic                  order_valid,
   input  logic [ORDER_BITS-1:0] order_data,
@@ -13,8 +14,10 @@ module rdl_order_port
 );
 
   // READY
+  // Ready falls one edge before the order input register is reset, so that
+  // no order is accepted at the edge at which the reset acts.
   always_ff @(posedge clk) begin
-    if (rst) begin
+    if (ready_rst) begin
       order_ready <= 1'b0;
     end else begin
       order_ready <= accept_next;
diff --git a/rtl/rdl_unit.sv b/rtl/rdl_unit.sv
index db529a9..5b15868 100644
--- a/rtl/rdl_unit.sv
+++ b/rtl/rdl_unit.sv
@@ -91,6 +91,8 @@ module rdl_unit
 
   // The core reset is pipelined through two registers to every partition and
   // to the top's own logic, so all of the core domain leaves reset at one edge.
+  // The port readies take the first pipeline register instead, so that they
+  // are low at the edge at which the logic behind them is reset.
   always_ff @(posedge clk) begin
     core_rst_stage <= core_rst_sync;
     top_rst <= core_rst_stage;
@@ -165,6 +167,7 @@ module rdl_unit
     rdl_order_port u_order_port (
       .clk(clk),
       .rst(top_rst),
+      .ready_rst(core_rst_stage),
       .accept_next(order_accept_next),
       .order_valid(port_order_valid[lane]),
       .order_data(port_order_data[lane]),
@@ -267,6 +270,7 @@ module rdl_unit
   rdl_update_port u_update_port (
     .clk(clk),
     .rst(top_rst),
+    .ready_rst(core_rst_stage),
     .update_valid(update_valid),
     .update_data(update_data),
     .update_ready(update_ready),
diff --git a/rtl/rdl_update_port.sv b/rtl/rdl_update_port.sv
index 468006a..5419585 100644
--- a/rtl/rdl_update_port.sv
+++ b/rtl/rdl_update_port.sv
@@ -4,6 +4,7 @@ module rdl_update_port
 (
   input  logic                   clk,
   input  logic                   rst,
+  input  logic                   ready_rst,      // one edge ahead of rst
 
   // unit ports
   input  logic                   update_valid,
@@ -21,12 +22,20 @@ module rdl_update_port
 );
 
   // UPDATE INPUT
+  // Ready falls one edge before the input register is reset, so that no
+  // update is accepted at the edge at which the reset acts.
   always_ff @(posedge clk) begin
-    if (rst) begin
+    if (ready_rst) begin
       update_ready <= 1'b0;
-      sequencer_update_valid <= 1'b0;
     end else begin
       update_ready <= sequencer_update_ready;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      sequencer_update_valid <= 1'b0;
+    end else begin
       sequencer_update_valid <= update_valid & update_ready;
     end
   end
