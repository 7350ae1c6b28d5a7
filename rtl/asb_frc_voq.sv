// Force port queues, one per destination slice
//
// A flit taken at the port waits one cycle in a register beside the pins and
// is then written into the queue of its slice, so a flit waiting for a busy
// accumulate unit never blocks one bound for another slice. Ready is a register
// computed from the queue counts as if the sender offered a flit in every
// cycle. The crossbar pops at most one queue per cycle, and the popped flit's
// slot and force bits come out on pop_data in the cycle after.
module asb_frc_voq
  import asb_pkg::*;
#(
  // Three is the least depth that passes one flit per cycle through a queue,
  // because ready is registered and a flit spends a cycle in the port register.
  parameter int DEPTH = 3
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  input  logic                           frc_valid,
  output logic                           frc_ready,
  input  logic [FLIT_BITS-1:0]           frc_data,

  input  logic                           open,
  output logic                           busy,
  output logic                           class_error,

  input  logic [SLICES-1:0][CLASSES-1:0] acc_hold,
  output logic [SLICES-1:0]              head_valid,
  output logic [SLICES-1:0][1:0]         head_class,
  output logic [SLICES-1:0]              head_held,
  input  logic [SLICES-1:0]              pop,
  output logic [LANE_DEST_LSB-1:0]       pop_data
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int ENTRY_BITS = LANE_DEST_LSB + 2;

  typedef logic [ENTRY_BITS-1:0] entry_t;

  // port register, holding the flit as a queue entry
  logic                 unused_reserved;
  logic                 accept;
  logic                 port_valid;
  entry_t               port_entry;
  logic [1:0]           port_class;

  assign accept = frc_valid && frc_ready;
  assign unused_reserved = ^frc_data[FLIT_BITS-1:FLIT_CLASS_LSB+2];

  // the queue of each flit is decoded on its way into the port register
  logic [SLICES-1:0] port_write;
  logic              port_drop;
  logic [1:0]        flit_slice;
  logic [1:0]        flit_class;

  assign flit_slice = frc_data[FLIT_SLOT_LSB+LOCAL_SLOT_BITS +: 2];
  assign flit_class = frc_data[FLIT_CLASS_LSB +: 2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_write <= '0;
      port_drop <= 1'b0;
    end else begin
      port_valid <= accept;
      for (int s = 0; s < SLICES; s++) begin
        port_write[s] <= accept && flit_class != 2'd3 && flit_slice == 2'(s);
      end
      port_drop <= accept && flit_class == 2'd3;
    end
  end

  asb_top_register #(
    .WIDTH    (ENTRY_BITS),
    .HAS_RESET(1'b0)
  ) u_port_entry (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .load   (accept),
    .d      ({flit_class, frc_data[FLIT_SLOT_LSB +: LOCAL_SLOT_BITS], frc_data[FORCE_BITS-1:0]}),
    .q      (port_entry)
  );

  assign port_class = port_entry[ENTRY_BITS-1 -: 2];

  // class 3 is dropped here and counted by the register block
  assign class_error = port_drop;

  // queues
  entry_t                  entry [SLICES][DEPTH];
  logic [SLICES-1:0]       room;
  logic [SLICES-1:0]            popped;
  logic [SLICES-1:0][DEPTH-1:0] popped_entry;

  for (genvar s = 0; s < SLICES; s++) begin : g_queue
    logic                  write;
    logic [COUNT_BITS-1:0] count;
    logic [COUNT_BITS-1:0] count_next;
    logic [COUNT_BITS:0]   claimed;
    logic [DEPTH-1:0]      write_pointer;
    logic [DEPTH-1:0]      read_pointer;
    logic [DEPTH-1:0]      read_pointer_after;
    logic [1:0]            class_after;
    logic [1:0]            class_if_popped;
    logic [1:0]            class_if_kept;
    logic                  held_if_popped;
    logic                  held_if_kept;
    logic                  head_valid_next;
    logic [1:0]            head_class_next;
    logic                  head_held_next;

    assign write = port_write[s];
    assign count_next = pop[s] ? count - COUNT_BITS'(1) + COUNT_BITS'(write) : count + COUNT_BITS'(write);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count <= '0;
      end else begin
        count <= count_next;
      end
    end

    asb_top_register #(
      .WIDTH      (DEPTH),
      .RESET_VALUE(DEPTH'(1))
    ) u_write_pointer (
      .clk    (clk),
      .rst_n  (rst_n),
      .scan_en(scan_en),
      .load   (write),
      .d      ({write_pointer[DEPTH-2:0], write_pointer[DEPTH-1]}),
      .q      (write_pointer)
    );

    assign read_pointer_after = {read_pointer[DEPTH-2:0], read_pointer[DEPTH-1]};

    // The pop comes late in the cycle, so the read pointer takes it as a plain
    // enable rather than through a clock gate.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_pointer <= DEPTH'(1);
      end else if (pop[s]) begin
        read_pointer <= read_pointer_after;
      end
    end

    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
      asb_top_register #(
        .WIDTH    (ENTRY_BITS),
        .HAS_RESET(1'b0)
      ) u_entry (
        .clk    (clk),
        .rst_n  (rst_n),
        .scan_en(scan_en),
        .load   (write && write_pointer[e]),
        .d      (port_entry),
        .q      (entry[s][e])
      );
    end

    // Next head and room are worked out for both outcomes of the match and
    // chosen by the pop at the end, since the pop arrives late in the cycle.
    always_comb begin
      class_after = '0;
      for (int e = 0; e < DEPTH; e++) begin
        if (read_pointer_after[e]) begin
          class_after |= entry[s][e][ENTRY_BITS-1 -: 2];
        end
      end
    end

    assign class_if_popped = count > COUNT_BITS'(1) ? class_after : port_class;
    assign class_if_kept = count != '0 ? head_class[s] : port_class;

    // whether the unit of the next head is reserved for the next match
    always_comb begin
      held_if_popped = 1'b0;
      held_if_kept = 1'b0;
      for (int c = 0; c < CLASSES; c++) begin
        if (class_if_popped == 2'(c)) begin
          held_if_popped = acc_hold[s][c];
        end
        if (class_if_kept == 2'(c)) begin
          held_if_kept = acc_hold[s][c];
        end
      end
    end

    assign head_valid_next = pop[s] ? count > COUNT_BITS'(1) || write : count != '0 || write;
    assign head_class_next = pop[s] ? class_if_popped : class_if_kept;
    assign head_held_next = pop[s] ? held_if_popped : held_if_kept;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_valid[s] <= 1'b0;
        head_class[s] <= '0;
        head_held[s] <= 1'b0;
      end else begin
        head_valid[s] <= head_valid_next;
        head_class[s] <= head_class_next;
        head_held[s] <= head_held_next;
      end
    end

    // ready leaves room for a flit taken in this cycle, which may go to any queue
    assign claimed = (COUNT_BITS+1)'(count) + (COUNT_BITS+1)'(write) + (COUNT_BITS+1)'(frc_ready);
    assign room[s] = pop[s] ? claimed <= (COUNT_BITS+1)'(DEPTH) : claimed <= (COUNT_BITS+1)'(DEPTH - 1);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        popped[s] <= 1'b0;
      end else begin
        popped[s] <= pop[s];
      end
    end

    // the pointer has moved on, so the popped entry is the one before it
    assign popped_entry[s] = popped[s] ? {read_pointer[0], read_pointer[DEPTH-1:1]} : '0;

    a_pop_when_valid: assert property (@(posedge clk) disable iff (!rst_n) pop[s] |-> head_valid[s]);
    a_no_overflow: assert property (@(posedge clk) disable iff (!rst_n) write |-> count - COUNT_BITS'(pop[s]) < COUNT_BITS'(DEPTH));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frc_ready <= 1'b0;
    end else begin
      frc_ready <= open && (&room);
    end
  end

  // The popped entry is read in the cycle after the pop. It cannot have been
  // overwritten, because ready keeps every write off a full queue.
  always_comb begin
    pop_data = '0;
    for (int s = 0; s < SLICES; s++) begin
      for (int e = 0; e < DEPTH; e++) begin
        if (popped_entry[s][e]) begin
          pop_data |= entry[s][e][LANE_DEST_LSB-1:0];
        end
      end
    end
  end

  assign busy = port_valid || (|head_valid);

  a_one_pop: assert property (@(posedge clk) disable iff (!rst_n) $onehot0(pop));

endmodule
