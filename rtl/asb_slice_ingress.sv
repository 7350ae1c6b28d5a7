// Force lane select and ingress register, one operation per class and cycle
module asb_slice_ingress
  import asb_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst_n,
  input  logic                                       scan_en,
  input  logic [1:0]                                 slice_id,
  input  logic [LANES*LANE_BITS-1:0]                 lane_data,
  input  logic [2*CLASSES-1:0]                       acc_sel,
  input  logic [CLASSES-1:0]                         consume,
  input  logic [LOCAL_SLOT_BITS-1:0]                 consume_slot,
  output logic [CLASSES-1:0]                         op_valid,
  output logic [CLASSES-1:0]                         op_consume,
  output logic [CLASSES-1:0][LOCAL_SLOT_BITS-1:0]    op_slot,
  output logic [CLASSES-1:0][FORCE_BITS-1:0]         op_force
);

  for (genvar c = 0; c < CLASSES; c++) begin : g_class
    logic [1:0]                 select;
    logic                       flit;
    logic                       take;
    logic [LANE_BITS-1:0]       lane;
    logic                       op_clk;
    logic                       consume_q;
    logic [LOCAL_SLOT_BITS-1:0] slot_q;
    logic [FORCE_BITS-1:0]      force_q;

    assign select = acc_sel[2*c +: 2];
    assign flit = select != 2'd0;
    assign take = flit | consume[c];

    // an idle or consume cycle selects all zeros, so a consume adds nothing
    always_comb begin
      case (select)
        2'd1:    lane = lane_data[0*LANE_BITS +: LANE_BITS];
        2'd2:    lane = lane_data[1*LANE_BITS +: LANE_BITS];
        2'd3:    lane = lane_data[2*LANE_BITS +: LANE_BITS];
        default: lane = '0;
      endcase
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        op_valid[c] <= 1'b0;
      end else begin
        op_valid[c] <= take;
      end
    end

    asb_clock_gate u_op_gate (
      .clk      (clk),
      .enable   (take | !rst_n),
      .scan_en  (scan_en),
      .gated_clk(op_clk)
    );

    always_ff @(posedge op_clk) begin
      consume_q <= !flit;
      slot_q <= flit ? lane[LANE_SLOT_LSB +: LOCAL_SLOT_BITS] : consume_slot;
      force_q <= lane[FORCE_BITS-1:0];
    end

    assign op_consume[c] = consume_q;
    assign op_slot[c] = slot_q;
    assign op_force[c] = force_q;

    // the top never selects a lane for a cycle that a consume holds
    a_no_clash: assert property (@(posedge clk) disable iff (!rst_n) !(flit && consume[c]));

    // the lane tag must name this slice and class
    a_destination: assert property (@(posedge clk) disable iff (!rst_n)
      flit |-> lane[LANE_DEST_LSB +: 4] == {slice_id, 2'(c)});
  end

endmodule
