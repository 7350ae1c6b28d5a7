// Atom slice: 128 atom slots with their position, velocity and force sums, placed four times.
// Three accumulators sum the force lanes, and at upd_start the integrator steps every slot that
// is valid and not marked SKIP. New positions leave as px_ beats and leaving atoms as mo_ beats.
// Inserts from mi_ are written in bank cycles that the integrator leaves free and exported at once.
module asb_slice
  import asb_pkg::*;
#(
  parameter int INTEG_LANES = 1
) (
  input  logic                                  core_clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,
  input  logic                                  test_mode,
  input  logic [1:0]                            scan_in,
  output logic [1:0]                            scan_out,
  input  logic [1:0]                            slice_id,
  input  logic                                  cfg_valid,
  input  logic [4:0]                            cfg_addr,
  input  logic [31:0]                           cfg_data,
  input  logic [LANES*LANE_BITS-1:0]            lane_data,
  input  logic [2*CLASSES-1:0]                  acc_sel,
  output logic [CLASSES-1:0]                    acc_hold,
  output logic                                  init_busy,
  input  logic                                  upd_start,
  input  logic [CLASSES-1:0]                    upd_due,
  output logic                                  upd_busy,
  output logic                                  ins_busy,
  output logic                                  px_valid,
  input  logic                                  px_ready,
  output logic [63:0]                           px_data,
  output logic                                  px_last,
  input  logic                                  mi_valid,
  output logic                                  mi_ready,
  input  logic [63:0]                           mi_data,
  input  logic                                  mi_last,
  output logic                                  mo_valid,
  input  logic                                  mo_ready,
  output logic [63:0]                           mo_data,
  output logic                                  mo_last,
  output logic                                  frc_error,
  output logic [7:0]                            atom_count,
  output logic [7:0]                            left_count,
  output logic [CLASSES*ENERGY_SLICE_BITS-1:0]  energy_sum
);

  localparam int SLOT_COUNT_BITS = LOCAL_SLOT_BITS + 1;

  // Lanes reach this port in cycle FRC_SLICE_ARRIVAL of the force path. A flit is written three
  // cycles later, after the ingress register, the read and the add.
  localparam int ACCUM_WRITE_CYCLES = 3;

  logic [CLASSES-1:0]                          op_valid;
  logic [CLASSES-1:0]                          op_consume;
  logic [CLASSES-1:0][LOCAL_SLOT_BITS-1:0]     op_slot;
  logic [CLASSES-1:0][FORCE_BITS-1:0]          op_force;
  logic [CLASSES-1:0]                          unit_init_busy;
  logic [CLASSES-1:0][FORCE_BITS-1:0]          consumed_sum;

  logic [CLASSES-1:0]                          consume;
  logic [LOCAL_SLOT_BITS-1:0]                  consume_slot;
  logic [CLASSES-1:0]                          due;
  logic                                        issue;
  logic                                        bank_read;
  logic [LOCAL_SLOT_BITS-1:0]                  bank_read_slot;
  logic                                        bank_write;
  logic [LOCAL_SLOT_BITS-1:0]                  bank_write_slot;
  logic [3:0][63:0]                            bank_write_data;
  logic [3:0][63:0]                            bank_read_data;
  logic                                        push;
  logic                                        push_leave;
  logic [ATOM_BITS-1:0]                        push_record;
  logic                                        integ_active;
  logic [CLASSES-1:0][ENERGY_SLICE_BITS-1:0]   class_energy;

  logic [ATOM_TYPES-1:0][DTM_BITS-1:0]         dtm_table;
  logic [2:0][31:0]                            box_lo;
  logic [2:0][31:0]                            box_hi;
  logic [POS_SHIFT_BITS-1:0]                   pos_shift;

  logic [SLOTS_PER_SLICE-1:0]                  valid_slots;
  logic [SLOTS_PER_SLICE-1:0]                  valid_next;
  logic [SLOTS_PER_SLICE-1:0]                  skip_slots;
  logic [SLOTS_PER_SLICE-1:0]                  skip_next;
  logic [SLOTS_PER_SLICE-1:0]                  fixed_slots;
  logic                                        leave;

  logic                                        insert_take;
  logic [1:0]                                  insert_beat;
  logic                                        insert_full;
  logic                                        insert_full_next;
  logic                                        insert_go;
  logic [3:0][63:0]                            insert_beats;
  logic                                        insert_skip;
  logic [LOCAL_SLOT_BITS-1:0]                  insert_slot;
  logic [3:0][63:0]                            insert_data;
  logic [ATOM_BITS-1:0]                        insert_record;

  logic                                        bank_enable;
  logic                                        bank_write_enable;
  logic [LOCAL_SLOT_BITS-1:0]                  bank_address;
  logic [3:0][63:0]                            bank_data;

  logic                                        room_one;
  logic                                        room_two;
  logic                                        export_idle;
  logic                                        out_room;

  logic [SLOT_COUNT_BITS-1:0]                  consumed_below;
  logic [CLASSES-1:0]                          late_flit;
  logic [CLASSES-1:0]                          late_q;
  logic [1:0]                                  late_count;
  logic [8:0]                                  error_pending;
  logic [7:0]                                  error_backlog;

  logic [1:0] unused_scan;
  logic unused_test_mode;

  logic valid_clk;
  logic skip_clk;
  logic fixed_clk;
  logic count_clk;
  logic below_clk;
  logic error_clk;
  logic insert_beat_clk;
  logic [3:0] insert_clk;
  logic [ATOM_TYPES-1:0] dtm_clk;
  logic [2:0] lo_clk;
  logic [2:0] hi_clk;
  logic shift_clk;

  // scan chains are stitched in the layout
  assign scan_out = '0;
  assign unused_scan = scan_in;
  assign unused_test_mode = test_mode;

  // configuration registers
  for (genvar t = 0; t < ATOM_TYPES; t++) begin : g_dtm
    logic [DTM_BITS-1:0] entry;

    asb_clock_gate u_dtm_gate (
      .clk      (core_clk),
      .enable   ((cfg_valid && cfg_addr == 5'(CFG_DTM + t)) | !rst_n),
      .scan_en  (scan_en),
      .gated_clk(dtm_clk[t])
    );

    always_ff @(posedge dtm_clk[t]) begin
      if (!rst_n) begin
        entry <= '0;
      end else begin
        entry <= cfg_data[DTM_BITS-1:0];
      end
    end

    assign dtm_table[t] = entry;
  end

  for (genvar a = 0; a < 3; a++) begin : g_box
    logic [31:0] low;
    logic [31:0] high;

    asb_clock_gate u_lo_gate (
      .clk      (core_clk),
      .enable   ((cfg_valid && cfg_addr == 5'(CFG_LO_X + a)) | !rst_n),
      .scan_en  (scan_en),
      .gated_clk(lo_clk[a])
    );

    always_ff @(posedge lo_clk[a]) begin
      if (!rst_n) begin
        low <= 32'h8000_0000;
      end else begin
        low <= cfg_data;
      end
    end

    assign box_lo[a] = low;

    asb_clock_gate u_hi_gate (
      .clk      (core_clk),
      .enable   ((cfg_valid && cfg_addr == 5'(CFG_HI_X + a)) | !rst_n),
      .scan_en  (scan_en),
      .gated_clk(hi_clk[a])
    );

    always_ff @(posedge hi_clk[a]) begin
      if (!rst_n) begin
        high <= 32'h7FFF_FFFF;
      end else begin
        high <= cfg_data;
      end
    end

    assign box_hi[a] = high;
  end

  asb_clock_gate u_shift_gate (
    .clk      (core_clk),
    .enable   ((cfg_valid && cfg_addr == 5'(CFG_POS_SHIFT)) | !rst_n),
    .scan_en  (scan_en),
    .gated_clk(shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    if (!rst_n) begin
      pos_shift <= '0;
    end else begin
      pos_shift <= cfg_data[POS_SHIFT_BITS-1:0];
    end
  end

  // force lanes and accumulators
  asb_slice_ingress u_ingress (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .slice_id    (slice_id),
    .lane_data   (lane_data),
    .acc_sel     (acc_sel),
    .consume     (consume),
    .consume_slot(consume_slot),
    .op_valid    (op_valid),
    .op_consume  (op_consume),
    .op_slot     (op_slot),
    .op_force    (op_force)
  );

  for (genvar c = 0; c < CLASSES; c++) begin : g_class
    asb_accum u_accum (
      .clk         (core_clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .op_valid    (op_valid[c]),
      .op_consume  (op_consume[c]),
      .op_slot     (op_slot[c]),
      .op_force    (op_force[c]),
      .init_busy   (unit_init_busy[c]),
      .consumed_sum(consumed_sum[c])
    );

    // a flit selected at this port is written a fixed three cycles later
    a_force_path: assert property (@(posedge core_clk) disable iff (!rst_n)
      $past(acc_sel[2*c +: 2], ACCUM_WRITE_CYCLES) != 2'd0 |-> u_accum.write_enable);
  end

  a_force_limit: assert property (@(posedge core_clk)
    FRC_SLICE_ARRIVAL + ACCUM_WRITE_CYCLES <= FRC_WRITE_LIMIT);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      init_busy <= 1'b1;
    end else begin
      init_busy <= |unit_init_busy;
    end
  end

  // integrator
  asb_integ #(
    .LANES(INTEG_LANES)
  ) u_integ (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .slice_id       (slice_id),
    .scan_en        (scan_en),
    .upd_start      (upd_start),
    .upd_due        (upd_due),
    .fixed_slots    (fixed_slots),
    .out_room       (out_room),
    .insert_waiting (insert_full),
    .consumed_sum   (consumed_sum),
    .dtm_table      (dtm_table),
    .pos_shift      (pos_shift),
    .box_lo         (box_lo),
    .box_hi         (box_hi),
    .bank_read_data (bank_read_data),
    .acc_hold       (acc_hold),
    .consume        (consume),
    .consume_slot   (consume_slot),
    .due            (due),
    .issue          (issue),
    .bank_read      (bank_read),
    .bank_read_slot (bank_read_slot),
    .bank_write     (bank_write),
    .bank_write_slot(bank_write_slot),
    .bank_write_data(bank_write_data),
    .push           (push),
    .push_leave     (push_leave),
    .push_record    (push_record),
    .active         (integ_active),
    .energy_sum     (class_energy),
    .left_count     (left_count)
  );

  assign energy_sum = class_energy;

  // position and velocity banks: x and y, then z, ID and type, then the same for velocity
  assign bank_enable = bank_read | bank_write | insert_go;
  assign bank_write_enable = bank_write | insert_go;

  always_comb begin
    if (bank_read) begin
      bank_address = bank_read_slot;
    end else if (bank_write) begin
      bank_address = bank_write_slot;
    end else begin
      bank_address = insert_slot;
    end
  end

  assign bank_data = bank_write ? bank_write_data : insert_data;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    asb_sram_sp128x64 u_bank (
      .clk       (core_clk),
      .enable    (bank_enable),
      .write     (bank_write_enable),
      .address   (bank_address),
      .write_data(bank_data[b]),
      .read_data (bank_read_data[b])
    );
  end

  // insert beats
  assign insert_take = mi_valid && mi_ready;
  assign insert_full_next = (insert_full && !insert_go) || (insert_take && insert_beat == 2'd3);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      insert_full <= 1'b0;
      mi_ready <= 1'b0;
      ins_busy <= 1'b0;
    end else begin
      insert_full <= insert_full_next;
      mi_ready <= !insert_full_next;
      ins_busy <= (ins_busy && !insert_go) || (insert_take && insert_beat == 2'd0);
    end
  end

  asb_clock_gate u_insert_beat_gate (
    .clk      (core_clk),
    .enable   (insert_take | !rst_n),
    .scan_en  (scan_en),
    .gated_clk(insert_beat_clk)
  );

  always_ff @(posedge insert_beat_clk) begin
    if (!rst_n) begin
      insert_beat <= 2'd0;
    end else begin
      insert_beat <= insert_beat + 2'd1;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_insert_beat
    logic [63:0] beat;

    asb_clock_gate u_insert_gate (
      .clk      (core_clk),
      .enable   ((insert_take && insert_beat == 2'(k)) | !rst_n),
      .scan_en  (scan_en),
      .gated_clk(insert_clk[k])
    );

    always_ff @(posedge insert_clk[k]) begin
      beat <= mi_data;
    end

    assign insert_beats[k] = beat;
  end

  // The slot and SKIP come from the record, and the insert waits for a free bank cycle and an
  // export entry.
  assign insert_slot = insert_beats[1][POS_SLOT_LSB-64 +: LOCAL_SLOT_BITS];
  assign insert_skip = insert_beats[3][REC_SKIP_BIT-192];
  assign insert_go = insert_full && !bank_read && !bank_write && room_one;
  assign insert_data[0] = insert_beats[0];
  assign insert_data[1] = {9'd0, insert_beats[1][POS_SLOT_LSB-65:0]};
  assign insert_data[2] = insert_beats[2];
  assign insert_data[3] = {32'd0, insert_beats[3][31:0]};
  assign insert_record = {insert_beats[3][31:0], insert_beats[2],
                          insert_beats[1][ATOM_POS_BITS-65:0], insert_beats[0]};

  // an insert and the integrator never take the last export entry in the same cycle
  assign out_room = insert_go ? room_two : room_one;

  // slot maps
  assign leave = push && push_leave;

  always_comb begin
    valid_next = valid_slots;
    if (insert_go) begin
      valid_next[insert_slot] = 1'b1;
    end
    if (leave) begin
      valid_next[bank_write_slot] = 1'b0;
    end
  end

  asb_clock_gate u_valid_gate (
    .clk      (core_clk),
    .enable   (insert_go | leave | !rst_n),
    .scan_en  (scan_en),
    .gated_clk(valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    if (!rst_n) begin
      valid_slots <= '0;
    end else begin
      valid_slots <= valid_next;
    end
  end

  always_comb begin
    skip_next = skip_slots;
    if (insert_go) begin
      skip_next[insert_slot] = insert_skip;
    end
  end

  asb_clock_gate u_skip_gate (
    .clk      (core_clk),
    .enable   (insert_go | upd_start | !rst_n),
    .scan_en  (scan_en),
    .gated_clk(skip_clk)
  );

  always_ff @(posedge skip_clk) begin
    if (!rst_n || upd_start) begin
      skip_slots <= '0;
    end else begin
      skip_slots <= skip_next;
    end
  end

  asb_clock_gate u_fixed_gate (
    .clk      (core_clk),
    .enable   (upd_start | !rst_n),
    .scan_en  (scan_en),
    .gated_clk(fixed_clk)
  );

  always_ff @(posedge fixed_clk) begin
    if (!rst_n) begin
      fixed_slots <= '0;
    end else begin
      fixed_slots <= valid_slots & ~skip_slots;
    end
  end

  asb_clock_gate u_count_gate (
    .clk      (core_clk),
    .enable   (insert_go | leave | !rst_n),
    .scan_en  (scan_en),
    .gated_clk(count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      atom_count <= '0;
    end else begin
      atom_count <= atom_count + 8'(insert_go) - 8'(leave);
    end
  end

  // Export queue. Eight entries cover the four atoms between issue and hand-over with one lane
  // and leave room for words that wait on px_ready.
  asb_slice_export u_export (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .slice_id     (slice_id),
    .reserve      (issue),
    .push         (push),
    .push_leave   (push_leave),
    .push_record  (push_record),
    .insert_push  (insert_go),
    .insert_record(insert_record),
    .room_one     (room_one),
    .room_two     (room_two),
    .idle         (export_idle),
    .px_valid     (px_valid),
    .px_ready     (px_ready),
    .px_data      (px_data),
    .px_last      (px_last),
    .mo_valid     (mo_valid),
    .mo_ready     (mo_ready),
    .mo_data      (mo_data),
    .mo_last      (mo_last)
  );

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      upd_busy <= 1'b0;
    end else begin
      upd_busy <= upd_start || (upd_busy && (integ_active || !export_idle));
    end
  end

  // Protocol errors. Consumes run in slot order, so a fixed slot above the last consumed one has
  // not been reached, and a flit of a due class for it is summed into the update.
  asb_clock_gate u_below_gate (
    .clk      (core_clk),
    .enable   (upd_start | (|consume) | !rst_n),
    .scan_en  (scan_en),
    .gated_clk(below_clk)
  );

  always_ff @(posedge below_clk) begin
    if (!rst_n || upd_start) begin
      consumed_below <= '0;
    end else begin
      consumed_below <= SLOT_COUNT_BITS'(consume_slot) + 1'b1;
    end
  end

  for (genvar c = 0; c < CLASSES; c++) begin : g_late
    assign late_flit[c] = op_valid[c] && !op_consume[c] && due[c] && fixed_slots[op_slot[c]]
                       && SLOT_COUNT_BITS'(op_slot[c]) >= consumed_below;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      late_q <= '0;
    end else begin
      late_q <= late_flit;
    end
  end

  // Three classes can err in one cycle and the port carries one pulse a cycle, so errors wait
  // in a backlog that saturates.
  assign late_count = 2'(late_q[0]) + 2'(late_q[1]) + 2'(late_q[2]);
  assign error_pending = 9'(error_backlog) + 9'(late_count);

  asb_clock_gate u_error_gate (
    .clk      (core_clk),
    .enable   ((|late_q) | (error_backlog != '0) | !rst_n),
    .scan_en  (scan_en),
    .gated_clk(error_clk)
  );

  always_ff @(posedge error_clk) begin
    if (!rst_n) begin
      error_backlog <= '0;
    end else if (error_pending > 9'd256) begin
      error_backlog <= 8'd255;
    end else begin
      error_backlog <= 8'(error_pending - 9'd1);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      frc_error <= 1'b0;
    end else begin
      frc_error <= error_pending != '0;
    end
  end

  a_insert_last: assert property (@(posedge core_clk) disable iff (!rst_n)
    insert_take |-> mi_last == (insert_beat == 2'd3));
  a_insert_slice: assert property (@(posedge core_clk) disable iff (!rst_n)
    insert_take && insert_beat == 2'd1 |-> mi_data[63:62] == slice_id);
  a_insert_free: assert property (@(posedge core_clk) disable iff (!rst_n)
    insert_go |-> !valid_slots[insert_slot]);
  a_start_no_insert: assert property (@(posedge core_clk) disable iff (!rst_n)
    upd_start |-> !ins_busy && !insert_take);

endmodule
