diff -ru a/rtl/top_pkg.sv b/rtl/top_pkg.sv
--- a/rtl/top_pkg.sv
+++ b/rtl/top_pkg.sv
@@ -43,7 +43,7 @@
   } result_t;
 
   // REGISTER MAP
-  localparam logic [31:0] BLOCK_ID = 32'h5348_4102;
+  localparam logic [31:0] BLOCK_ID = 32'h5348_4103;
   localparam logic [31:0] BLOCK_CONFIG = {8'd0, 12'(RETRY_ENTRIES), 4'(NUM_BANKS), 8'(VICTIM_DEPTH)};
 
   localparam logic [9:0] REG_ID = 10'h000;
@@ -79,5 +79,6 @@
   localparam logic [2:0] ERROR_RESPONSE_OPCODE = 3'd2;
   localparam logic [2:0] ERROR_GRANT_ACK = 3'd3;
   localparam logic [2:0] ERROR_PARKED_WORD = 3'd4;
+  localparam logic [2:0] ERROR_ACK_ENTRY = 3'd5;
 
 endpackage
diff -ru a/rtl/top_response_ingress.sv b/rtl/top_response_ingress.sv
--- a/rtl/top_response_ingress.sv
+++ b/rtl/top_response_ingress.sv
@@ -56,6 +56,7 @@
   logic       current;
   logic       grant_ack;
   logic       reserved;
+  logic       untracked;
   logic [1:0] bank;
 
   assign taken = arrival_valid && ready;
@@ -64,6 +65,7 @@
   assign reserved = arrival_head[SNP_OPCODE_LSB + 1];
   assign bank = arrival_route[1:0];
   assign ack_entry = arrival_route[SNP_ENTRY_LSB - SNP_BANK_LSB +: ENTRY_BITS];
+  assign untracked = ack_entry >= ENTRY_BITS'(VICTIM_DEPTH);
   assign ack_grant = grant_ack;
 
   // GRANTS AWAITING THEIR GRANTACK
@@ -111,11 +113,13 @@
   end
 
   // EVENTS AND ERRORS
-  assign ack_event = taken && current && !grant_ack;
+  // An acknowledge for an entry past the tracker still goes to its bank, which drops it, but it is an error and
+  // is not counted. A flit is one error at most, so a reserved opcode keeps its own code.
+  assign ack_event = taken && current && !grant_ack && !untracked;
   assign grant_ack_event = grant_ack_taken;
   assign stale_event = taken && !current;
-  assign error_valid = taken && (reserved || (current && grant_ack && !awaited));
-  assign error_code = reserved ? ERROR_RESPONSE_OPCODE : ERROR_GRANT_ACK;
+  assign error_valid = taken && (reserved || (current && grant_ack && !awaited) || (current && !grant_ack && untracked));
+  assign error_code = reserved ? ERROR_RESPONSE_OPCODE : grant_ack ? ERROR_GRANT_ACK : ERROR_ACK_ENTRY;
   assign error_flit = arrival_head;
 
   // CREDITS
