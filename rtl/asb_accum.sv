// Force accumulator of one class, with 128 sums of x, y, z and energy in two register files.
// An operation from the ingress register reads its slot, and a cycle after the read we add the
// flit to the registered read data and write the sum back. A flit that trails another for the
// same slot by one or two cycles takes the sum still on its way into the file, so flits sum back
// to back. A consume reads the sum the same way, hands it to the integrator and writes zero.
module asb_accum
  import asb_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       op_valid,
  input  logic                       op_consume,
  input  logic [LOCAL_SLOT_BITS-1:0] op_slot,
  input  logic [FORCE_BITS-1:0]      op_force,
  output logic                       init_busy,
  output logic [FORCE_BITS-1:0]      consumed_sum
);

  localparam int FIELDS = FORCE_BITS / 32;

  logic                       read_valid;
  logic                       read_consume;
  logic [LOCAL_SLOT_BITS-1:0] read_slot;
  logic [FORCE_BITS-1:0]      read_force;
  logic [FORCE_BITS-1:0]      read_data;

  logic                       add_valid;
  logic                       add_consume;
  logic [LOCAL_SLOT_BITS-1:0] add_slot;
  logic [FORCE_BITS-1:0]      add_force;
  logic [FORCE_BITS-1:0]      add_read;
  logic                       take_read;
  logic                       take_recent;
  logic                       take_older;
  logic [FORCE_BITS-1:0]      operand;
  logic [FORCE_BITS-1:0]      result;

  logic                       recent_valid;
  logic                       recent_consume;
  logic [LOCAL_SLOT_BITS-1:0] recent_slot;
  logic [FORCE_BITS-1:0]      recent_sum;
  logic [FORCE_BITS-1:0]      older_sum;

  logic                       match_add;
  logic                       match_recent;
  logic [LOCAL_SLOT_BITS-1:0] init_slot;
  logic                       write_enable;
  logic [LOCAL_SLOT_BITS-1:0] write_address;
  logic [FORCE_BITS-1:0]      write_data;

  logic read_clk;
  logic add_clk;
  logic recent_clk;
  logic older_clk;
  logic init_clk;

  // valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      add_valid <= 1'b0;
      recent_valid <= 1'b0;
    end else begin
      read_valid <= op_valid;
      add_valid <= read_valid;
      recent_valid <= add_valid;
    end
  end

  // register file read
  asb_rf_128x64 u_rf_xy (
    .clk          (clk),
    .read_enable  (op_valid),
    .read_address (op_slot),
    .read_data    (read_data[63:0]),
    .write_enable (write_enable),
    .write_address(write_address),
    .write_data   (write_data[63:0])
  );

  asb_rf_128x64 u_rf_ze (
    .clk          (clk),
    .read_enable  (op_valid),
    .read_address (op_slot),
    .read_data    (read_data[127:64]),
    .write_enable (write_enable),
    .write_address(write_address),
    .write_data   (write_data[127:64])
  );

  asb_clock_gate u_read_gate (
    .clk      (clk),
    .enable   (op_valid | !rst_n),
    .scan_en  (scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_consume <= op_consume;
    read_slot <= op_slot;
    read_force <= op_force;
  end

  // Forwarding select, decided a cycle early so the add stage sees only registered selects.
  // A sum written at the edge of this read, or at the next edge, is missing from the read data.
  assign match_add = add_valid && add_slot == read_slot;
  assign match_recent = recent_valid && recent_slot == read_slot;

  asb_clock_gate u_add_gate (
    .clk      (clk),
    .enable   (read_valid | !rst_n),
    .scan_en  (scan_en),
    .gated_clk(add_clk)
  );

  // after a consume the slot holds zero, so no select is set
  always_ff @(posedge add_clk) begin
    add_consume <= read_consume;
    add_slot <= read_slot;
    add_force <= read_force;
    add_read <= read_data;
    take_recent <= match_add && !add_consume;
    take_older <= !match_add && match_recent && !recent_consume;
    take_read <= !match_add && !match_recent;
  end

  // accumulate loop
  assign operand = ({FORCE_BITS{take_read}} & add_read)
                 | ({FORCE_BITS{take_recent}} & recent_sum)
                 | ({FORCE_BITS{take_older}} & older_sum);

  for (genvar f = 0; f < FIELDS; f++) begin : g_field
    assign result[32*f +: 32] = operand[32*f +: 32] + add_force[32*f +: 32];
  end

  // write back, or clear after reset
  assign write_enable = init_busy | add_valid;
  assign write_address = init_busy ? init_slot : add_slot;
  assign write_data = (init_busy | add_consume) ? '0 : result;

  asb_clock_gate u_recent_gate (
    .clk      (clk),
    .enable   (add_valid | !rst_n),
    .scan_en  (scan_en),
    .gated_clk(recent_clk)
  );

  always_ff @(posedge recent_clk) begin
    recent_consume <= add_consume;
    recent_slot <= add_slot;
    recent_sum <= result;
  end

  asb_clock_gate u_older_gate (
    .clk      (clk),
    .enable   (recent_valid | !rst_n),
    .scan_en  (scan_en),
    .gated_clk(older_clk)
  );

  always_ff @(posedge older_clk) begin
    older_sum <= recent_sum;
  end

  assign consumed_sum = recent_sum;

  // clear after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_busy <= 1'b1;
    end else if (init_slot == LOCAL_SLOT_BITS'(SLOTS_PER_SLICE - 1)) begin
      init_busy <= 1'b0;
    end
  end

  asb_clock_gate u_init_gate (
    .clk      (clk),
    .enable   (init_busy | !rst_n),
    .scan_en  (scan_en),
    .gated_clk(init_clk)
  );

  always_ff @(posedge init_clk) begin
    if (!rst_n) begin
      init_slot <= '0;
    end else begin
      init_slot <= init_slot + 1'b1;
    end
  end

  // every operation writes its slot two cycles after the ingress register, unless a reset came between
  a_write_latency: assert property (@(posedge clk) disable iff (!rst_n) $past(op_valid, 2) && $past(rst_n, 1)
    && $past(rst_n, 2) |-> write_enable && !init_busy && write_address == $past(op_slot, 2));

  a_no_op_in_init: assert property (@(posedge clk) disable iff (!rst_n) !(op_valid && init_busy));

endmodule
