diff --git a/rtl/rdl_register_block.sv b/rtl/rdl_register_block.sv
index 16774d8..51ae5a9 100644
--- a/rtl/rdl_register_block.sv
+++ b/rtl/rdl_register_block.sv
@@ -36,7 +36,8 @@ module rdl_register_block
   output logic [5:0]  sensor_control_trim,
   input  logic [9:0]  sensor_temperature,
   input  logic [7:0]  sensor_droop,
-  input  logic        sensor_alarm
+  input  logic        sensor_alarm,
+  output logic        alarm_sticky         // ALARM[0]
 );
 
   localparam int H3_WORDS = 8 * WAYS;
@@ -48,7 +49,6 @@ module rdl_register_block
   logic [31:0] read_value;
   logic        clear_requested;
   logic [6:0]  sensor_control;
-  logic        alarm_sticky;
   logic [2:0]  lookup_increment;
   logic [2:0]  reject_increment;
   logic        update_increment;
diff --git a/rtl/rdl_sensor_interface.sv b/rtl/rdl_sensor_interface.sv
index b69e6f4..1fa89bb 100644
--- a/rtl/rdl_sensor_interface.sv
+++ b/rtl/rdl_sensor_interface.sv
@@ -16,6 +16,9 @@ module rdl_sensor_interface
   input  logic [7:0] sensor_droop,
   input  logic       sensor_alarm_in,
 
+  // from ALARM
+  input  logic       alarm_sticky,
+
   // readings for SENSOR_READING and ALARM
   output logic [9:0] temperature,
   output logic [7:0] droop,
@@ -48,11 +51,13 @@ module rdl_sensor_interface
   end
 
   // ALARM AT THE SOUTH EDGE
+  // The output holds until ALARM[0] is cleared, so that a one-cycle alarm is
+  // still seen by logic of the chip on a slower clock.
   always_ff @(posedge clk) begin
     if (rst) begin
       sensor_alarm <= 1'b0;
     end else begin
-      sensor_alarm <= alarm;
+      sensor_alarm <= alarm | alarm_sticky;
     end
   end
 
diff --git a/rtl/rdl_unit.sv b/rtl/rdl_unit.sv
index a7d0d48..db529a9 100644
--- a/rtl/rdl_unit.sv
+++ b/rtl/rdl_unit.sv
@@ -367,6 +367,7 @@ module rdl_unit
   logic [9:0] reading_temperature;
   logic [7:0] reading_droop;
   logic       reading_alarm;
+  logic       alarm_sticky;
 
   rdl_register_block u_register_block (
     .clk(clk),
@@ -393,7 +394,8 @@ module rdl_unit
     .sensor_control_trim(sensor_control_trim),
     .sensor_temperature(reading_temperature),
     .sensor_droop(reading_droop),
-    .sensor_alarm(reading_alarm)
+    .sensor_alarm(reading_alarm),
+    .alarm_sticky(alarm_sticky)
   );
 
   // SENSOR
@@ -425,6 +427,7 @@ module rdl_unit
     .temperature(reading_temperature),
     .droop(reading_droop),
     .alarm(reading_alarm),
+    .alarm_sticky(alarm_sticky),
     .sensor_alarm(sensor_alarm)
   );
 
