The kit update withdraws ICGx1, so the RTL's clock gate takes the next size, ICGx2, as the ECO database does.

--- a/rtl/iommu_clock_gate.sv
+++ b/rtl/iommu_clock_gate.sv
@@ -6,7 +6,7 @@
   output logic gclk
 );
 
-  ICGx1_ASAP7_75t_R u_icg (
+  ICGx2_ASAP7_75t_R u_icg (
     .CLK  (clk),
     .ENA  (enable),
     .SE   (test_enable),
