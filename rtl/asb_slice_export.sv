// Output queue of a slice: exported position words go out as two px_ beats, leaving atoms as
// four mo_ beats. The integrator reserves an entry when it issues an atom, since it cannot stall
// once the consume is under way, and an insert takes one when it is written. The queue is empty
// and free of reservations when every entry has been returned.
module asb_slice_export
  import asb_pkg::*;
#(
  parameter int DEPTH = 8  // a power of two
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [1:0]            slice_id,
  input  logic                  reserve,
  input  logic                  push,
  input  logic                  push_leave,
  input  logic [ATOM_BITS-1:0]  push_record,
  input  logic                  insert_push,
  input  logic [ATOM_BITS-1:0]  insert_record,
  output logic                  room_one,
  output logic                  room_two,
  output logic                  idle,
  output logic                  px_valid,
  input  logic                  px_ready,
  output logic [63:0]           px_data,
  output logic                  px_last,
  output logic                  mo_valid,
  input  logic                  mo_ready,
  output logic [63:0]           mo_data,
  output logic                  mo_last
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int CREDIT_BITS = $clog2(DEPTH + 1);

  logic [DEPTH-1:0][ATOM_BITS:0]  entries;
  logic [ATOM_BITS:0]             write_entry;
  logic [POINTER_BITS-1:0]        write_pointer;
  logic [POINTER_BITS-1:0]        read_pointer;
  logic [POINTER_BITS:0]          count;
  logic [CREDIT_BITS-1:0]         credits;
  logic [1:0]                     beat;

  logic                           write;
  logic [ATOM_BITS:0]             head;
  logic                           head_valid;
  logic                           head_leave;
  logic                           last_beat;
  logic                           send;
  logic                           pop;
  logic [63:0]                    beat_data;

  logic write_clk;
  logic read_clk;
  logic credit_clk;
  logic beat_clk;
  logic px_clk;
  logic mo_clk;
  logic [DEPTH-1:0] entry_clk;

  // write side
  assign write = push | insert_push;
  assign write_entry = push ? {push_leave, push_record} : {1'b0, insert_record};

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic [ATOM_BITS:0] entry;

    asb_clock_gate u_entry_gate (
      .clk      (clk),
      .enable   ((write && write_pointer == POINTER_BITS'(e)) | !rst_n),
      .scan_en  (scan_en),
      .gated_clk(entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      entry <= write_entry;
    end

    assign entries[e] = entry;
  end

  asb_clock_gate u_write_gate (
    .clk      (clk),
    .enable   (write | !rst_n),
    .scan_en  (scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else begin
      write_pointer <= write_pointer + 1'b1;
    end
  end

  // occupancy and credits
  asb_clock_gate u_credit_gate (
    .clk      (clk),
    .enable   (reserve | insert_push | write | pop | !rst_n),
    .scan_en  (scan_en),
    .gated_clk(credit_clk)
  );

  always_ff @(posedge credit_clk) begin
    if (!rst_n) begin
      count <= '0;
      credits <= CREDIT_BITS'(DEPTH);
    end else begin
      count <= count + (POINTER_BITS+1)'(write) - (POINTER_BITS+1)'(pop);
      credits <= credits - CREDIT_BITS'(reserve) - CREDIT_BITS'(insert_push) + CREDIT_BITS'(pop);
    end
  end

  assign room_one = credits != '0;
  assign room_two = credits > CREDIT_BITS'(1);

  // read side, one beat a cycle into the output register of its port
  assign head = entries[read_pointer];
  assign head_valid = count != '0;
  assign head_leave = head[ATOM_BITS];
  assign last_beat = head_leave ? beat == 2'd3 : beat == 2'd1;
  assign send = head_valid && (head_leave ? (!mo_valid || mo_ready) : (!px_valid || px_ready));
  assign pop = send && last_beat;

  always_comb begin
    case (beat)
      2'd0:    beat_data = head[63:0];
      2'd1:    beat_data = {slice_id, head[ATOM_POS_BITS-1:64]};
      2'd2:    beat_data = head[ATOM_POS_BITS +: 64];
      default: beat_data = {32'd0, head[ATOM_POS_BITS+64 +: 32]};
    endcase
  end

  asb_clock_gate u_beat_gate (
    .clk      (clk),
    .enable   (send | !rst_n),
    .scan_en  (scan_en),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    if (!rst_n) begin
      beat <= 2'd0;
    end else begin
      beat <= last_beat ? 2'd0 : beat + 2'd1;
    end
  end

  asb_clock_gate u_read_gate (
    .clk      (clk),
    .enable   (pop | !rst_n),
    .scan_en  (scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end else begin
      read_pointer <= read_pointer + 1'b1;
    end
  end

  // px_ beats
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      px_valid <= 1'b0;
      mo_valid <= 1'b0;
    end else begin
      px_valid <= (send && !head_leave) || (px_valid && !px_ready);
      mo_valid <= (send && head_leave) || (mo_valid && !mo_ready);
    end
  end

  asb_clock_gate u_px_gate (
    .clk      (clk),
    .enable   ((send && !head_leave) | !rst_n),
    .scan_en  (scan_en),
    .gated_clk(px_clk)
  );

  always_ff @(posedge px_clk) begin
    px_data <= beat_data;
  end

  always_ff @(posedge px_clk) begin
    if (!rst_n) begin
      px_last <= 1'b0;
    end else begin
      px_last <= last_beat;
    end
  end

  // mo_ beats
  asb_clock_gate u_mo_gate (
    .clk      (clk),
    .enable   ((send && head_leave) | !rst_n),
    .scan_en  (scan_en),
    .gated_clk(mo_clk)
  );

  always_ff @(posedge mo_clk) begin
    mo_data <= beat_data;
  end

  always_ff @(posedge mo_clk) begin
    if (!rst_n) begin
      mo_last <= 1'b0;
    end else begin
      mo_last <= last_beat;
    end
  end

  assign idle = credits == CREDIT_BITS'(DEPTH) && !px_valid && !mo_valid;

  a_one_write: assert property (@(posedge clk) disable iff (!rst_n) !(push && insert_push));
  a_reserved: assert property (@(posedge clk) disable iff (!rst_n) reserve |-> room_one);
  a_no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    write |-> count < (POINTER_BITS+1)'(DEPTH) || pop);

endmodule
