deliberate test bug: the release's read port, which returns the STS key, put back into the
patched copy of the RTL, so that the patched bench must fail

--- a/build/eco/src/rtl/config_registers.sv
+++ b/build/eco/src/rtl/config_registers.sv
@@ -56,8 +56,6 @@
     localparam int REGISTERS = 32;
 
     localparam logic [6:0] TIMEBASE_ADDRESS = 7'h40;
-    localparam logic [6:0] STS_KEY_FIRST    = 7'h18;
-    localparam logic [6:0] STS_KEY_LAST     = 7'h1B;
 
     // Bits that hold a field, by address
     localparam logic [31:0] FIELD_MASK [REGISTERS] = '{
@@ -193,12 +191,9 @@
     // Read port
     // ------------------------------------------------------------------------
 
-    // The STS key is write-only, so its four addresses read as zero
     always_comb begin
         if (config_read_address == TIMEBASE_ADDRESS) begin
             config_read_data = timebase;
-        end else if (config_read_address >= STS_KEY_FIRST && config_read_address <= STS_KEY_LAST) begin
-            config_read_data = '0;
         end else if (config_read_address < 7'(REGISTERS)) begin
             config_read_data = staging[config_read_address[4:0]];
         end else begin
