// Integrator, which steps every fixed slot of the slice once per update, in slot order.
// An issued atom reserves its due accumulators three cycles ahead (acc_hold), consumes their sums
// and reads the position and velocity banks two cycles after the consume, and a lane then forms
// the new velocity and position, which are written back and handed to the export queue.
// Issues fall on a fixed grid, so the integrator takes fixed bank cycles and leaves the others to
// inserts (two of every four with one lane, the cycles of a skipped issue with two).
module asb_integ
  import asb_pkg::CLASSES;
  import asb_pkg::SLOTS_PER_SLICE;
  import asb_pkg::LOCAL_SLOT_BITS;
  import asb_pkg::FORCE_BITS;
  import asb_pkg::POS_SLOT_LSB;
  import asb_pkg::ATOM_POS_BITS;
  import asb_pkg::ATOM_BITS;
  import asb_pkg::ATOM_TYPES;
  import asb_pkg::DTM_BITS;
  import asb_pkg::POS_SHIFT_BITS;
  import asb_pkg::ENERGY_SLICE_BITS;
#(
  parameter int LANES = 1
) (
  input  logic                                       clk,
  input  logic                                       rst_n,
  input  logic [1:0]                                 slice_id,
  input  logic                                       scan_en,
  input  logic                                       upd_start,
  input  logic [CLASSES-1:0]                         upd_due,
  input  logic [SLOTS_PER_SLICE-1:0]                 fixed_slots,
  input  logic                                       out_room,
  input  logic                                       insert_waiting,
  input  logic [CLASSES-1:0][FORCE_BITS-1:0]         consumed_sum,
  input  logic [ATOM_TYPES-1:0][DTM_BITS-1:0]        dtm_table,
  input  logic [POS_SHIFT_BITS-1:0]                  pos_shift,
  input  logic [2:0][31:0]                           box_lo,
  input  logic [2:0][31:0]                           box_hi,
  input  logic [3:0][63:0]                           bank_read_data,
  output logic [CLASSES-1:0]                         acc_hold,
  output logic [CLASSES-1:0]                         consume,
  output logic [LOCAL_SLOT_BITS-1:0]                 consume_slot,
  output logic [CLASSES-1:0]                         due,
  output logic                                       issue,
  output logic                                       bank_read,
  output logic [LOCAL_SLOT_BITS-1:0]                 bank_read_slot,
  output logic                                       bank_write,
  output logic [LOCAL_SLOT_BITS-1:0]                 bank_write_slot,
  output logic [3:0][63:0]                           bank_write_data,
  output logic                                       push,
  output logic                                       push_leave,
  output logic [ATOM_BITS-1:0]                       push_record,
  output logic                                       active,
  output logic [CLASSES-1:0][ENERGY_SLICE_BITS-1:0]  energy_sum,
  output logic [7:0]                                 left_count
);

  // stage 0 holds acc_hold, 3 the consume, 5 the bank read, 6 the bank data, 7 the sums
  localparam int STAGES = 8;
  localparam int GROUPS = SLOTS_PER_SLICE / 8;
  localparam int SLOT_COUNT_BITS = LOCAL_SLOT_BITS + 1;

  logic [1:0]                         phase;
  logic                               issue_open;
  logic                               issue_lane;
  logic                               skip;
  logic                               scanning;
  logic                               next_stale;
  logic [SLOT_COUNT_BITS-1:0]         issued_below;
  logic                               all_due;

  logic [SLOTS_PER_SLICE-1:0]         candidates;
  logic [GROUPS-1:0]                  group_any;
  logic [GROUPS-1:0][2:0]             group_first;
  logic [$clog2(GROUPS)-1:0]          first_group;
  logic [LOCAL_SLOT_BITS-1:0]         next_slot;
  logic                               next_valid;

  logic [STAGES-1:0]                  stage_valid;
  logic [STAGES-1:0]                  stage_lane;
  logic [6:0][LOCAL_SLOT_BITS-1:0]    stage_slot;
  logic [3:0]                         atom_type;
  logic [2:0][31:0]                   force_sum;
  logic [DTM_BITS-1:0]                dtm;

  logic [LANES-1:0]                   lane_busy;
  logic [LANES-1:0]                   lane_finish;
  logic [LANES-1:0]                   lane_outside;
  logic [LANES-1:0]                   lane_leave;
  logic [LANES-1:0][ATOM_BITS-1:0]    lane_record;
  logic                               push_outside;

  logic due_clk;
  logic below_clk;
  logic type_clk;
  logic energy_clk;
  logic left_clk;

  function automatic logic [2:0] lowest_of_8(input logic [7:0] bits);
    lowest_of_8 = 3'd0;
    for (int b = 7; b >= 0; b--) begin
      if (bits[b]) begin
        lowest_of_8 = 3'(b);
      end
    end
  endfunction

  function automatic logic [$clog2(GROUPS)-1:0] lowest_group(input logic [GROUPS-1:0] bits);
    lowest_group = '0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (bits[g]) begin
        lowest_group = $clog2(GROUPS)'(g);
      end
    end
  endfunction

  // update state
  asb_clock_gate u_due_gate (
    .clk      (clk),
    .enable   (upd_start | !rst_n),
    .scan_en  (scan_en),
    .gated_clk(due_clk)
  );

  always_ff @(posedge due_clk) begin
    if (!rst_n) begin
      due <= '0;
    end else begin
      due <= upd_due;
    end
  end

  assign all_due = &due;

  // next fixed slot at or above the issue pointer
  for (genvar j = 0; j < SLOTS_PER_SLICE; j++) begin : g_candidate
    assign candidates[j] = fixed_slots[j] && SLOT_COUNT_BITS'(j) >= issued_below;
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    assign group_any[g] = |candidates[8*g +: 8];
    assign group_first[g] = lowest_of_8(candidates[8*g +: 8]);
  end

  assign first_group = lowest_group(group_any);

  // the search result is a cycle old, so it is not used in the cycle after an issue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      next_stale <= 1'b0;
    end else begin
      next_valid <= |group_any;
      next_stale <= upd_start | issue;
    end
  end

  always_ff @(posedge clk) begin
    next_slot <= {first_group, group_first[first_group]};
  end

  // Each slice starts its grid at its own phase, so the four slices reserve a class in
  // different cycles and a port carrying that class keeps three slices to send to.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= slice_id;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  if (LANES == 1) begin : g_one_lane
    logic unused_insert_waiting;

    // two of every four bank cycles stay free, so an insert never waits for an issue
    assign unused_insert_waiting = insert_waiting;
    assign issue_open = phase == 2'd3;
    assign issue_lane = 1'b0;
    assign skip = 1'b0;
  end else begin : g_two_lanes
    logic skip_taken;

    // A waiting insert gets the bank cycles of one skipped issue, because two lanes leave no
    // bank cycle free.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        skip_taken <= 1'b0;
      end else begin
        skip_taken <= insert_waiting && (skip_taken || issue_open);
      end
    end

    assign issue_open = phase[0];
    assign issue_lane = !phase[1];
    assign skip = insert_waiting && !skip_taken;
  end

  assign issue = scanning && issue_open && !next_stale && next_valid && out_room && !skip;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scanning <= 1'b0;
    end else if (upd_start) begin
      scanning <= 1'b1;
    end else if (!next_stale && !next_valid) begin
      scanning <= 1'b0;
    end
  end

  asb_clock_gate u_below_gate (
    .clk      (clk),
    .enable   (upd_start | issue | !rst_n),
    .scan_en  (scan_en),
    .gated_clk(below_clk)
  );

  always_ff @(posedge below_clk) begin
    if (!rst_n || upd_start) begin
      issued_below <= '0;
    end else begin
      issued_below <= SLOT_COUNT_BITS'(next_slot) + 1'b1;
    end
  end

  // issue pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      acc_hold <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], issue};
      acc_hold <= issue ? due : '0;
    end
  end

  always_ff @(posedge clk) begin
    stage_lane <= {stage_lane[STAGES-2:0], issue_lane};
    stage_slot <= {stage_slot[5:0], next_slot};
  end

  assign consume = stage_valid[3] ? due : '0;
  assign consume_slot = stage_slot[3];
  assign bank_read = stage_valid[5];
  assign bank_read_slot = stage_slot[5];

  // type for the dt/m lookup
  asb_clock_gate u_type_gate (
    .clk      (clk),
    .enable   (stage_valid[6] | !rst_n),
    .scan_en  (scan_en),
    .gated_clk(type_clk)
  );

  always_ff @(posedge type_clk) begin
    atom_type <= bank_read_data[1][54:51];
  end

  assign dtm = dtm_table[atom_type];

  // F = Fb + 2 Fr + 4 Fl
  for (genvar a = 0; a < 3; a++) begin : g_force
    logic [31:0] bonded;
    logic [31:0] range;
    logic [31:0] long_range;

    assign bonded = due[0] ? consumed_sum[0][32*a +: 32] : '0;
    assign range = due[1] ? consumed_sum[1][32*a +: 32] : '0;
    assign long_range = due[2] ? consumed_sum[2][32*a +: 32] : '0;
    assign force_sum[a] = bonded + (range << 1) + (long_range << 2);
  end

  // energy per class, not weighted
  asb_clock_gate u_energy_gate (
    .clk      (clk),
    .enable   (upd_start | stage_valid[7] | !rst_n),
    .scan_en  (scan_en),
    .gated_clk(energy_clk)
  );

  for (genvar c = 0; c < CLASSES; c++) begin : g_energy
    logic [ENERGY_SLICE_BITS-1:0] energy;
    logic [ENERGY_SLICE_BITS-1:0] total;

    assign energy = due[c] ? ENERGY_SLICE_BITS'($signed(consumed_sum[c][127:96])) : '0;

    always_ff @(posedge energy_clk) begin
      if (!rst_n || upd_start) begin
        total <= '0;
      end else begin
        total <= total + energy;
      end
    end

    assign energy_sum[c] = total;
  end

  // lanes
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    asb_slice_integ_lane u_lane (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .atom_load (stage_valid[6] && stage_lane[6] == 1'(k)),
      .atom_slot (stage_slot[6]),
      .bank_data (bank_read_data),
      .force_load(stage_valid[7] && stage_lane[7] == 1'(k)),
      .force_sum (force_sum),
      .dtm       (dtm),
      .pos_shift (pos_shift),
      .box_lo    (box_lo),
      .box_hi    (box_hi),
      .all_due   (all_due),
      .busy      (lane_busy[k]),
      .finish    (lane_finish[k]),
      .outside   (lane_outside[k]),
      .leave     (lane_leave[k]),
      .record    (lane_record[k])
    );
  end

  // write-back and hand-over, one lane at a time
  always_comb begin
    push_record = '0;
    push_outside = 1'b0;
    push_leave = 1'b0;
    for (int k = 0; k < LANES; k++) begin
      if (lane_finish[k]) begin
        push_record = lane_record[k];
        push_outside = lane_outside[k];
        push_leave = lane_leave[k];
      end
    end
  end

  assign push = |lane_finish;
  assign bank_write = push;
  assign bank_write_slot = push_record[POS_SLOT_LSB +: LOCAL_SLOT_BITS];
  assign bank_write_data[0] = push_record[63:0];
  assign bank_write_data[1] = {9'd0, push_record[POS_SLOT_LSB-1:64]};
  assign bank_write_data[2] = push_record[ATOM_POS_BITS +: 64];
  assign bank_write_data[3] = {32'd0, push_record[ATOM_POS_BITS+64 +: 32]};

  asb_clock_gate u_left_gate (
    .clk      (clk),
    .enable   (upd_start | (push & push_outside) | !rst_n),
    .scan_en  (scan_en),
    .gated_clk(left_clk)
  );

  always_ff @(posedge left_clk) begin
    if (!rst_n || upd_start) begin
      left_count <= '0;
    end else begin
      left_count <= left_count + 1'b1;
    end
  end

  assign active = scanning | (|stage_valid) | (|lane_busy);

  a_start_idle: assert property (@(posedge clk) disable iff (!rst_n) upd_start |-> !active);
  a_one_finish: assert property (@(posedge clk) disable iff (!rst_n) $onehot0(lane_finish));
  a_bank_cycle: assert property (@(posedge clk) disable iff (!rst_n) !(bank_read && bank_write));

endmodule
