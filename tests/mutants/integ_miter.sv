// Golden and mutant integrators side by side, from a start of zeros and a reset
module asb_integ_miter (
  input  logic         rst_n,
  input  logic [1:0]   slice_id,
  input  logic         upd_start,
  input  logic [2:0]   upd_due,
  input  logic [127:0] fixed_slots,
  input  logic         out_room,
  input  logic         insert_waiting,
  input  logic [383:0] consumed_sum,
  input  logic [255:0] dtm_table,
  input  logic [4:0]   pos_shift,
  input  logic [95:0]  box_lo,
  input  logic [95:0]  box_hi,
  input  logic [255:0] bank_read_data
);

  // one step for each phase of the clock
  logic clk = 1'b0;
  logic [1:0] steps = 2'd0;

  always @($global_clock) begin
    clk <= !clk;
    if (steps != 2'd3) steps <= steps + 2'd1;
  end

  // the reset covers the first rising edge
  always @* if (steps != 2'd3) assume (!rst_n);

  localparam int OUT_BITS = 3 + 3 + 7 + 3 + 1 + 1 + 7 + 1 + 7 + 256 + 1 + 1 + 222 + 1 + 120 + 8;
  logic [OUT_BITS-1:0] golden_out;
  logic [OUT_BITS-1:0] mutant_out;

  asb_integ u_golden (
    .clk(clk), .rst_n(rst_n), .slice_id(slice_id), .scan_en(1'b0), .upd_start(upd_start),
    .upd_due(upd_due), .fixed_slots(fixed_slots), .out_room(out_room), .insert_waiting(insert_waiting),
    .consumed_sum(consumed_sum), .dtm_table(dtm_table), .pos_shift(pos_shift), .box_lo(box_lo),
    .box_hi(box_hi), .bank_read_data(bank_read_data),
    .acc_hold(golden_out[2:0]), .consume(golden_out[5:3]), .consume_slot(golden_out[12:6]),
    .due(golden_out[15:13]), .issue(golden_out[16]), .bank_read(golden_out[17]),
    .bank_read_slot(golden_out[24:18]), .bank_write(golden_out[25]), .bank_write_slot(golden_out[32:26]),
    .bank_write_data(golden_out[288:33]), .push(golden_out[289]), .push_leave(golden_out[290]),
    .push_record(golden_out[512:291]), .active(golden_out[513]), .energy_sum(golden_out[633:514]),
    .left_count(golden_out[641:634])
  );

  asb_integ_mutant u_mutant (
    .clk(clk), .rst_n(rst_n), .slice_id(slice_id), .scan_en(1'b0), .upd_start(upd_start),
    .upd_due(upd_due), .fixed_slots(fixed_slots), .out_room(out_room), .insert_waiting(insert_waiting),
    .consumed_sum(consumed_sum), .dtm_table(dtm_table), .pos_shift(pos_shift), .box_lo(box_lo),
    .box_hi(box_hi), .bank_read_data(bank_read_data),
    .acc_hold(mutant_out[2:0]), .consume(mutant_out[5:3]), .consume_slot(mutant_out[12:6]),
    .due(mutant_out[15:13]), .issue(mutant_out[16]), .bank_read(mutant_out[17]),
    .bank_read_slot(mutant_out[24:18]), .bank_write(mutant_out[25]), .bank_write_slot(mutant_out[32:26]),
    .bank_write_data(mutant_out[288:33]), .push(mutant_out[289]), .push_leave(mutant_out[290]),
    .push_record(mutant_out[512:291]), .active(mutant_out[513]), .energy_sum(mutant_out[633:514]),
    .left_count(mutant_out[641:634])
  );

  always @* assert (golden_out == mutant_out);

endmodule
