diff -ruN a/rtl/asb_mig.sv b/rtl/asb_mig.sv
--- a/rtl/asb_mig.sv
+++ b/rtl/asb_mig.sv
@@ -81,16 +81,16 @@
 
   assign in_take = mig_in_valid && mig_in_ready;
 
-  asb_top_register #(
-    .WIDTH    (REC_BITS),
-    .HAS_RESET(1'b0)
+  // Rev B: the register stands at the input staging's write pins, on the
+  // free-running clock leaves there
+  asb_mig_in_register #(
+    .WIDTH(REC_BITS)
   ) u_in_held (
-    .clk    (clk),
-    .rst_n  (east_rst_n),
-    .scan_en(scan_en),
-    .load   (in_take),
-    .d      (mig_in_data),
-    .q      (in_held)
+    .clk     (clk),
+    .in_valid(mig_in_valid),
+    .in_ready(mig_in_ready),
+    .in_data (mig_in_data),
+    .held    (in_held)
   );
 
   // the port register is written first, so a sender within its credits never waits
diff -ruN a/rtl/asb_mig_in_register.sv b/rtl/asb_mig_in_register.sv
--- a/rtl/asb_mig_in_register.sv
+++ b/rtl/asb_mig_in_register.sv
@@ -0,0 +1,27 @@
+// Record register at the migration input, on the free-running clock
+//
+// It takes a record whenever one is transferred. No clock gate may be added
+// under a frozen tree, so the register is written through a hold multiplexer.
+// The kit's flops give an inverted output only, so the record is held inverted
+// and each bit costs one flop and one inverting cell.
+module asb_mig_in_register #(
+  parameter int WIDTH = 1
+) (
+  input  logic             clk,
+  input  logic             in_valid,
+  input  logic             in_ready,
+  input  logic [WIDTH-1:0] in_data,
+  output logic [WIDTH-1:0] held
+);
+
+  logic             load;
+  logic [WIDTH-1:0] held_n;
+
+  assign load = in_valid && in_ready;
+  assign held = ~held_n;
+
+  always_ff @(posedge clk) begin
+    held_n <= ~(load ? in_data : held);
+  end
+
+endmodule
diff -ruN a/rtl/asb_mig_stage.sv b/rtl/asb_mig_stage.sv
--- a/rtl/asb_mig_stage.sv
+++ b/rtl/asb_mig_stage.sv
@@ -0,0 +1,81 @@
+// Two-entry valid/ready stage beside the migration pins
+//
+// The main entry drives out_valid and out_data. A record that arrives while
+// the main entry is full and not taken goes into the spare entry, and in_ready
+// is a register that is high only when the spare entry will be empty in the
+// next cycle, so every record taken has an entry to go to. A free main entry
+// loads the spare entry when that is full and the incoming record otherwise,
+// so records leave in the order they came. Every entry is written through a
+// hold multiplexer, since the stage sits under a frozen clock tree.
+module asb_mig_stage #(
+  parameter int WIDTH = 1
+) (
+  input  logic             clk,
+  input  logic             rst_n,
+
+  input  logic             in_valid,
+  output logic             in_ready,
+  input  logic [WIDTH-1:0] in_data,
+
+  output logic             out_valid,
+  input  logic             out_ready,
+  output logic [WIDTH-1:0] out_data
+);
+
+  logic             in_take;
+  logic             main_free;
+  logic             spare_valid;
+  logic             spare_valid_next;
+
+  assign in_take = in_valid && in_ready;
+  assign main_free = !out_valid || out_ready;
+
+  // A record is only taken while the spare entry is empty, so a full spare
+  // entry either stays or moves to the main entry.
+  assign spare_valid_next = !main_free && (spare_valid || in_take);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      out_valid <= 1'b0;
+      spare_valid <= 1'b0;
+      in_ready <= 1'b0;
+    end else begin
+      out_valid <= !main_free || spare_valid || in_take;
+      spare_valid <= spare_valid_next;
+      in_ready <= !spare_valid_next;
+    end
+  end
+
+  // Data entries
+  // A free main entry loads the spare entry when that is full and the port
+  // otherwise, even when nothing is offered there, because out_valid then
+  // falls. The spare entry follows the port while it is empty.
+  logic             main_keep;
+  logic             main_from_spare;
+  logic             main_from_port;
+  logic [WIDTH-1:0] spare_data_n;
+  logic [WIDTH-1:0] spare_data;
+
+  assign main_keep = !main_free;
+  assign main_from_spare = main_free && spare_valid;
+  assign main_from_port = main_free && !spare_valid;
+
+  // The spare entry is held inverted. The kit's flops give an inverted output
+  // only, so a plain hold mux needs an inverter per bit to keep the register's
+  // polarity. Inverted, the spare's hold mux maps to one inverting cell.
+  assign spare_data = ~spare_data_n;
+
+  always_ff @(posedge clk) begin
+    out_data <= ({WIDTH{main_keep}} & out_data)
+              | ({WIDTH{main_from_spare}} & spare_data)
+              | ({WIDTH{main_from_port}} & in_data);
+    spare_data_n <= ~(spare_valid ? spare_data : in_data);
+  end
+
+  a_taken_into_spare: assert property (@(posedge clk) disable iff (!rst_n) in_take |-> !spare_valid);
+  a_out_held: assert property (@(posedge clk) disable iff (!rst_n)
+    out_valid && !out_ready |=> out_valid && $stable(out_data));
+  a_spare_held: assert property (@(posedge clk) disable iff (!rst_n)
+    spare_valid && !main_free |=> spare_valid && $stable(spare_data));
+
+endmodule
diff -ruN a/rtl/asb_top.sv b/rtl/asb_top.sv
--- a/rtl/asb_top.sv
+++ b/rtl/asb_top.sv
@@ -3,7 +3,8 @@
 // Force flits enter through three port queues and the crossbar, which feeds
 // the accumulate units of the four slices over three lanes. The slices' export
 // beats are merged onto pos_, their migration beats meet the migration unit,
-// and the step scheduler and the register block control them all. Each reset
+// whose output passes a two-entry stage beside the pins, and the step
+// scheduler and the register block control them all. Each reset
 // is synchronized in its own domain, and every valid and ready output of a
 // domain is forced low from the moment its reset is asserted.
 module asb_top
@@ -529,6 +530,27 @@
   logic        error_step;
   logic        error_credit;
 
+  // between the output stage and the unit
+  logic                mig_out_stage_valid;
+  logic                mig_out_stage_ready;
+  logic [REC_BITS-1:0] mig_out_stage_data;
+
+  // The migration unit's output meets a stage beside the pins, so that
+  // mig_out_ready reaches only the stage's registers. The input and the
+  // credits pass without a stage.
+  asb_mig_stage #(
+    .WIDTH(REC_BITS)
+  ) u_mig_out_stage (
+    .clk      (core_clk),
+    .rst_n    (mig_east_rst_n),
+    .in_valid (mig_out_stage_valid),
+    .in_ready (mig_out_stage_ready),
+    .in_data  (mig_out_stage_data),
+    .out_valid(mig_out_valid_core),
+    .out_ready(mig_out_ready),
+    .out_data (mig_out_data)
+  );
+
   asb_mig u_mig (
     .clk             (core_clk),
     .rst_n           (mig_rst_n),
@@ -538,9 +560,9 @@
     .mig_in_ready    (mig_in_ready_core),
     .mig_in_data     (mig_in_data),
     .mig_in_credit   (mig_in_credit_core),
-    .mig_out_valid   (mig_out_valid_core),
-    .mig_out_ready   (mig_out_ready),
-    .mig_out_data    (mig_out_data),
+    .mig_out_valid   (mig_out_stage_valid),
+    .mig_out_ready   (mig_out_stage_ready),
+    .mig_out_data    (mig_out_stage_data),
     .mig_out_credit  (mig_out_credit),
     .mi_valid        (mi_valid),
     .mi_ready        (mi_ready),
