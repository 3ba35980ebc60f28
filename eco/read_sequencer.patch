--- a/rtl/read_sequencer.v
+++ b/rtl/read_sequencer.v
@@ -3,6 +3,7 @@
   input        clk,
   input        rst_n,
   input        take,
+  input        slip,
   input        stream_start,
   input  [7:0] x_started,
   input  [7:0] x_done,
@@ -28,14 +29,17 @@
   output       ev_out_overrun
 );
 
-  // TAKE PORT REGISTER
+  // TAKE AND SLIP PORT REGISTERS
   reg take_q;
+  reg slip_q;
 
   always @(posedge clk) begin
     if (!rst_n) begin
       take_q <= 1'b0;
+      slip_q <= 1'b0;
     end else begin
       take_q <= take;
+      slip_q <= slip;
     end
   end
 
@@ -65,26 +69,50 @@
   reg [5:0] word;
   reg [7:0] block;
   reg       tail_valid;
+  reg       block_end;          // word is 54 or 55
 
+  wire advance = take_q && take_enable;
+  wire skip = advance && slip_q;
   wire last_word = (word == 6'd55);
   wire tail_word = (word[5:3] == 3'b000);
 
+  // A slip take moves the reader by two words. Its step and block end test
+  // are formed beside the plain ones, so slip_q only picks one of them at
+  // the last select. last_word keeps its own decode, so that with slip low
+  // every next state is the one without slip.
+  wire [5:0] plus_one = word + 6'd1;
+  wire [5:0] plus_two = {word[5:1] + 5'd1, word[0]};
+  wire       wrap = slip_q ? block_end : last_word;
+  wire [5:0] step = slip_q ? plus_two : plus_one;
+  wire       end_plus_one = (word == 6'd53) || (word == 6'd54);
+  wire       end_plus_two = (word[5:1] == 5'd26);
+
   always @(posedge clk) begin
     if (!rst_n || stream_start) begin
       word <= 6'd0;
       block <= 8'd0;
       tail_valid <= 1'b0;
-    end else if (take_q && take_enable) begin
-      if (last_word) begin
-        word <= 6'd0;
+      block_end <= 1'b0;
+    end else if (advance) begin
+      if (wrap) begin
+        word <= {5'd0, slip_q && word[0]};
         block <= block + 8'd1;
         tail_valid <= 1'b1;
       end else begin
-        word <= word + 6'd1;
+        word <= step;
       end
+      block_end <= slip_q ? end_plus_two : end_plus_one;
     end
   end
 
+  // SERVED WORD
+  // A slip take discards the reader's word and serves the next one, which
+  // lies in the next block when the reader is on word 55.
+  wire       next_block = skip && last_word;
+  wire [5:0] served_word = !skip ? word : last_word ? 6'd0 : plus_one;
+  wire [1:0] served_block = {block[1] ^ (next_block && block[0]), block[0] ^ next_block};
+  wire       served_tail = skip ? (tail_word && word[2:0] != 3'b111) : tail_word;
+
   // EARLY AND LATE TAKES
   // The block counts wrap at 256, so their differences are read as signed.
   // Both counts step one edge after the macro write, which matches a take
@@ -94,17 +122,20 @@
   wire [7:0] x_ahead = x_started - block;
   wire [7:0] y_ahead = y_started - block;
 
-  wire x_early = !take_enable || x_complete[7] || (x_complete == 8'd0);
-  wire y_early = !take_enable || y_complete[7] || (y_complete == 8'd0);
-  wire x_late = !x_ahead[7] && ((x_ahead[6:0] >= 7'd5) || (tail_word && x_ahead[6:0] >= 7'd4));
-  wire y_late = !y_ahead[7] && ((y_ahead[6:0] >= 7'd5) || (tail_word && y_ahead[6:0] >= 7'd4));
+  // The tests are made on the served word. After word 55 it lies in the
+  // next block, so the early limit moves by one, and its tail limit is the
+  // plain limit of the reader's block.
+  wire x_early = !take_enable || x_complete[7] || ((x_complete[6:1] == 6'd0) && (!x_complete[0] || next_block));
+  wire y_early = !take_enable || y_complete[7] || ((y_complete[6:1] == 6'd0) && (!y_complete[0] || next_block));
+  wire x_late = !x_ahead[7] && ((x_ahead[6:0] >= 7'd5) || (served_tail && x_ahead[6:0] >= 7'd4));
+  wire y_late = !y_ahead[7] && ((y_ahead[6:0] >= 7'd5) || (served_tail && y_ahead[6:0] >= 7'd4));
 
   // READ ADDRESSES
   // A flagged take reads nothing, so the reader never meets the writer on
   // one half of a macro.
-  wire [6:0] current_addr = {block[1], word};
-  wire [6:0] tail_addr = {block[1] ^ !block[0], 3'b111, word[2:0]};
-  wire       tail_read = tail_word && tail_valid;
+  wire [6:0] current_addr = {served_block[1], served_word};
+  wire [6:0] tail_addr = {served_block[1] ^ !served_block[0], 3'b111, served_word[2:0]};
+  wire       tail_read = (served_tail && tail_valid) || next_block;
   wire       x_read = take_q && !x_early && !x_late;
   wire       y_read = take_q && !y_early && !y_late;
 
@@ -135,8 +166,8 @@
       x_re1_q <= 1'b0;
       x_word_q <= 1'b0;
     end else begin
-      x_re0_q <= x_read && (!block[0] || tail_read);
-      x_re1_q <= x_read && (block[0] || tail_read);
+      x_re0_q <= x_read && (!served_block[0] || tail_read);
+      x_re1_q <= x_read && (served_block[0] || tail_read);
       x_word_q <= take_q;
     end
   end
@@ -148,26 +179,26 @@
       y_re1_q <= 1'b0;
       y_word_q <= 1'b0;
     end else begin
-      y_re0_q <= y_read && (!block[0] || tail_read);
-      y_re1_q <= y_read && (block[0] || tail_read);
+      y_re0_q <= y_read && (!served_block[0] || tail_read);
+      y_re1_q <= y_read && (served_block[0] || tail_read);
       y_word_q <= take_q;
     end
   end
 
   (* keep *)
   always @(posedge clk) begin
-    x_raddr0_q <= block[0] ? tail_addr : current_addr;
-    x_raddr1_q <= block[0] ? current_addr : tail_addr;
-    x_odd_q <= block[0];
+    x_raddr0_q <= served_block[0] ? tail_addr : current_addr;
+    x_raddr1_q <= served_block[0] ? current_addr : tail_addr;
+    x_odd_q <= served_block[0];
     x_tail_q <= tail_read;
     x_zero_q <= x_early;
   end
 
   (* keep *)
   always @(posedge clk) begin
-    y_raddr0_q <= block[0] ? tail_addr : current_addr;
-    y_raddr1_q <= block[0] ? current_addr : tail_addr;
-    y_odd_q <= block[0];
+    y_raddr0_q <= served_block[0] ? tail_addr : current_addr;
+    y_raddr1_q <= served_block[0] ? current_addr : tail_addr;
+    y_odd_q <= served_block[0];
     y_tail_q <= tail_read;
     y_zero_q <= y_early;
   end
