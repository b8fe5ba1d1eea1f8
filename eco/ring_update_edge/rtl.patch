--- a/rtl/ring.sv
+++ b/rtl/ring.sv
@@ -40,6 +40,8 @@
   logic        port_si;
   logic        port_shift;
   logic        port_update;
+  logic        update_held;
+  logic        update;
   logic [31:0] chain_status;
   logic [63:0] chain_config;
   logic        status_enable;
@@ -59,13 +61,17 @@
     port_si     <= ring_si;
     port_shift  <= ring_shift;
     port_update <= ring_update;
+    update_held <= port_update;
   end
 
+  // A ring_update held high for several cycles acts once, at its first edge.
+  assign update = port_update & ~update_held;
+
   // --------------------------------------------------------------------------
   // Chain, bits [95:64]
   // --------------------------------------------------------------------------
 
-  assign status_enable = ring_rst | port_update | port_shift;
+  assign status_enable = ring_rst | update | port_shift;
 
   clock_gate u_status_gate (
     .clk     (ring_clk),
@@ -77,7 +83,7 @@
   always_ff @(posedge status_clk) begin
     if (ring_rst) begin
       chain_status <= '0;
-    end else if (port_update) begin
+    end else if (update) begin
       chain_status <= {8'd0, status};
     end else begin
       chain_status <= {port_si, chain_status[31:1]};
@@ -89,7 +95,7 @@
   // --------------------------------------------------------------------------
 
   // An update holds these bits, and it wins over a shift in the same cycle.
-  assign config_enable = ring_rst | (port_shift & ~port_update);
+  assign config_enable = ring_rst | (port_shift & ~update);
 
   clock_gate u_config_gate (
     .clk     (ring_clk),
@@ -122,7 +128,7 @@
   // Shadow
   // --------------------------------------------------------------------------
 
-  assign shadow_enable = ring_rst | port_update;
+  assign shadow_enable = ring_rst | update;
 
   clock_gate u_shadow_gate (
     .clk     (ring_clk),
@@ -139,6 +145,6 @@
     end
   end
 
-  assign shadow_written = port_update;
+  assign shadow_written = update;
 
 endmodule
