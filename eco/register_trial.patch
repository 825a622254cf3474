Register trial of the metal-only ECO: a kept copy of u_parser.header[0] feeds bit 0 of stage_address.
--- a/rtl/top/config_parser.sv
+++ b/rtl/top/config_parser.sv
@@ -62,6 +62,7 @@
   logic        take_w2;
   logic        take_w3;
   logic [23:0] header;
+  logic        header_copy;
   logic [23:0] data_high;
   logic [7:0]  data_low;
   logic [15:0] crc_high;
@@ -140,10 +141,23 @@
     .crc_out (crc_8)
   );
 
+  // W0 and a copy of its bit 0, which feeds the answer's address, are kept as two registers,
+  // since synthesis would otherwise merge them.
+  (* keep *)
   always_ff @(posedge clk) begin
     if (take_w0) begin
       header <= rx_data[23:0];
     end
+  end
+
+  (* keep *)
+  always_ff @(posedge clk) begin
+    if (take_w0) begin
+      header_copy <= rx_data[0];
+    end
+  end
+
+  always_ff @(posedge clk) begin
     if (take_w1) begin
       data_high <= rx_data[23:0];
     end
@@ -246,7 +260,7 @@
     if (command_valid) begin
       stage_code <= code;
       stage_sequence <= header[15:12];
-      stage_address <= address;
+      stage_address <= {address[11:1], header_copy};
       if (code == CODE_COMMIT) begin
         stage_data <= 32'd0;
       end else if ((code == CODE_READ_DONE) & is_table) begin
