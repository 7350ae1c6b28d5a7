// Migration unit with the input and output staging, slot allocation, credits and markers
//
// Records from mig_in go through the input staging and are handled one at a
// time from its head. A record gets the lowest free slot of the next slice in
// rotation that has one and goes there as four mi_ beats, and a marker is
// counted. Leaving records are built from each slice's mo_ beats, pass a
// leave register, and go straight to the mig_out register when the output
// staging is empty and a credit is held, or else into the staging. After each
// update we queue one end-of-step marker behind the last leaving record. The
// registers east of the staging macros, the output half and the input port
// registers, take a reset of their own (east_rst_n), released with rst_n.
module asb_mig
  import asb_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        east_rst_n,
  input  logic                        scan_en,

  input  logic                        mig_in_valid,
  output logic                        mig_in_ready,
  input  logic [REC_BITS-1:0]         mig_in_data,
  output logic                        mig_in_credit,

  output logic                        mig_out_valid,
  input  logic                        mig_out_ready,
  output logic [REC_BITS-1:0]         mig_out_data,
  input  logic                        mig_out_credit,

  output logic [SLICES-1:0]           mi_valid,
  input  logic [SLICES-1:0]           mi_ready,
  output logic [63:0]                 mi_data,
  output logic                        mi_last,

  input  logic [SLICES-1:0]           mo_valid,
  output logic [SLICES-1:0]           mo_ready,
  input  logic [SLICES-1:0][63:0]     mo_data,
  input  logic [SLICES-1:0]           mo_last,

  input  logic                        word_taken,
  input  logic [SLOT_BITS-1:0]        word_taken_slot,

  input  logic                        clearing,
  input  logic                        insert_hold_next,
  input  logic                        update_end,
  input  logic [STEP_BITS-1:0]        step_number,
  input  logic [STEP_BITS-1:0]        step_previous,
  input  logic [STEP_BITS-1:0]        step_updated,
  output logic                        inserting,
  output logic                        marker_pending,
  output logic                        marker_counted,
  output logic [STEP_BITS-1:0]        marker_step,

  input  logic                        drop,
  output logic                        error_overflow,
  output logic                        error_step,
  output logic                        error_credit,
  output logic [15:0]                 in_count,
  output logic [15:0]                 out_count
);

  localparam int ENTRIES = MIG_CREDITS;
  localparam int POINTER_BITS = $clog2(ENTRIES);
  localparam int COUNT_BITS = POINTER_BITS + 1;

  // input port and staging

  logic                    in_take;
  logic                    in_held_valid;
  logic [REC_BITS-1:0]     in_held;
  logic                    in_write;
  logic                    in_read;
  logic [POINTER_BITS-1:0] in_write_pointer;
  logic [POINTER_BITS-1:0] in_read_pointer;
  logic [COUNT_BITS-1:0]   in_level;
  logic [COUNT_BITS-1:0]   in_level_next;
  logic                    in_room;
  logic                    head_valid;
  logic                    head_done;
  logic [REC_BITS-1:0]     head;

  assign in_take = mig_in_valid && mig_in_ready;

  asb_top_register #(
    .WIDTH    (REC_BITS),
    .HAS_RESET(1'b0)
  ) u_in_held (
    .clk    (clk),
    .rst_n  (east_rst_n),
    .scan_en(scan_en),
    .load   (in_take),
    .d      (mig_in_data),
    .q      (in_held)
  );

  // the port register is written first, so a sender within its credits never waits
  assign in_write = in_held_valid && in_level != COUNT_BITS'(ENTRIES);
  assign in_read = !in_write && !head_valid && in_level != '0;

  // A write and a read never meet, so the level steps by one at most. Both
  // steps are formed from the register alone and chosen late.
  always_comb begin
    if (in_write) begin
      in_level_next = in_level + COUNT_BITS'(1);
    end else if (in_read) begin
      in_level_next = in_level - COUNT_BITS'(1);
    end else begin
      in_level_next = in_level;
    end
  end

  // ready while the staging and the port register hold at most 63 records
  // after this cycle, worked out from the level so the count is off the path
  logic in_held_next;

  assign in_held_next = in_take || (in_held_valid && !in_write);

  always_comb begin
    if (in_write) begin
      in_room = in_take ? in_level <= COUNT_BITS'(ENTRIES - 3) : in_level <= COUNT_BITS'(ENTRIES - 2);
    end else if (in_read) begin
      in_room = in_held_next ? in_level <= COUNT_BITS'(ENTRIES - 1) : 1'b1;
    end else begin
      in_room = in_held_next ? in_level <= COUNT_BITS'(ENTRIES - 2) : in_level <= COUNT_BITS'(ENTRIES - 1);
    end
  end

  always_ff @(posedge clk) begin
    if (!east_rst_n) begin
      in_held_valid <= 1'b0;
      in_level <= '0;
      mig_in_ready <= 1'b0;
    end else begin
      in_held_valid <= in_held_next;
      in_level <= in_level_next;
      mig_in_ready <= !clearing && in_room;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= in_read || (head_valid && !head_done);
    end
  end

  asb_top_register #(
    .WIDTH(POINTER_BITS)
  ) u_in_write_pointer (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .load   (in_write),
    .d      (in_write_pointer + POINTER_BITS'(1)),
    .q      (in_write_pointer)
  );

  asb_top_register #(
    .WIDTH(POINTER_BITS)
  ) u_in_read_pointer (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .load   (in_read),
    .d      (in_read_pointer + POINTER_BITS'(1)),
    .q      (in_read_pointer)
  );

  // the read data stays on the macro outputs until the next read, so it
  // serves as the head register
  asb_sram_sp64x256 u_in_staging (
    .clk       (clk),
    .enable    (in_write || in_read),
    .write     (in_write),
    .address   (in_write ? in_write_pointer : in_read_pointer),
    .write_data(in_held),
    .read_data (head)
  );

  // free-slot map and candidates

  // lowest set bit of a 128-bit map, as a found flag and a 7-bit index
  function automatic logic [7:0] lowest_free(logic [SLOTS_PER_SLICE-1:0] map);
    logic [7:0]      group_any;
    logic [7:0][3:0] group_index;
    logic [2:0]      first_group;
    for (int g = 0; g < 8; g++) begin
      group_any[g] = map[16*g +: 16] != '0;
      group_index[g] = '0;
      for (int i = 15; i >= 0; i--) begin
        if (map[16*g + i]) begin
          group_index[g] = 4'(i);
        end
      end
    end
    first_group = '0;
    for (int g = 7; g >= 0; g--) begin
      if (group_any[g]) begin
        first_group = 3'(g);
      end
    end
    return {group_any != '0, first_group, group_index[first_group]};
  endfunction

  logic [SLICES-1:0]                        has_free;
  logic [SLICES-1:0][LOCAL_SLOT_BITS-1:0]   candidate;
  logic [SLICES-1:0]                        allocate;
  logic [SLICES-1:0]                        free_request;
  logic [SLICES-1:0][LOCAL_SLOT_BITS-1:0]   free_slot;

  for (genvar s = 0; s < SLICES; s++) begin : g_map
    logic [SLOTS_PER_SLICE-1:0] map;
    logic [SLOTS_PER_SLICE-1:0] taken_bit;
    logic [SLOTS_PER_SLICE-1:0] freed_bit;
    logic [SLOTS_PER_SLICE-1:0] map_next;

    for (genvar i = 0; i < SLOTS_PER_SLICE; i++) begin : g_slot
      assign taken_bit[i] = allocate[s] && candidate[s] == LOCAL_SLOT_BITS'(i);
      assign freed_bit[i] = free_request[s] && free_slot[s] == LOCAL_SLOT_BITS'(i);
    end

    assign map_next = (map & ~taken_bit) | freed_bit;

    for (genvar g = 0; g < 8; g++) begin : g_group
      asb_top_register #(
        .WIDTH      (16),
        .RESET_VALUE(16'hffff)
      ) u_map (
        .clk    (clk),
        .rst_n  (rst_n),
        .scan_en(scan_en),
        .load   ((allocate[s] && candidate[s][6:4] == 3'(g)) || (free_request[s] && free_slot[s][6:4] == 3'(g))),
        .d      (map_next[16*g +: 16]),
        .q      (map[16*g +: 16])
      );
    end

    // The candidate lags the map by one cycle. The stale one in the cycle
    // after an allocation is never used, because an insert keeps the
    // allocator busy for four beats.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        has_free[s] <= 1'b1;
        candidate[s] <= '0;
      end else begin
        {has_free[s], candidate[s]} <= lowest_free(map);
      end
    end
  end

  // head of the input staging, which is inserted, counted or dropped

  logic                       head_end;
  logic                       head_init;
  logic [STEP_BITS-1:0]       head_step;
  logic                       head_record;
  logic                       head_marker;
  logic                       start;
  logic [SLICES-1:0]          slice_grant;
  logic [1:0]                 slice_index;
  logic                       step_skip;
  logic                       step_wrong;
  logic                       drop_done;
  logic                       beat_take;
  logic                       beat_advance;
  logic [1:0]                 beat;
  logic [1:0]                 beat_next;
  logic [SLOT_BITS-1:0]       insert_slot;
  logic                       insert_skip;
  logic                       insert_done;
  logic [63:0]                beat_word;
  logic [2:0]                 update_end_delay;

  assign head_end = head[REC_END_BIT];
  assign head_init = head[REC_INIT_BIT];
  assign head_step = head[REC_STEP_LSB +: STEP_BITS];
  assign head_record = head_valid && !head_end;
  assign head_marker = head_valid && head_end;

  asb_top_arbiter #(
    .N(SLICES)
  ) u_slice_rotation (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .request(has_free),
    .advance(start),
    .grant  (slice_grant)
  );

  always_comb begin
    slice_index = '0;
    for (int s = 0; s < SLICES; s++) begin
      if (slice_grant[s]) begin
        slice_index = 2'(s);
      end
    end
  end

  // The scheduler's hold on inserts is registered here, beside the logic it stops.
  logic insert_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      insert_hold <= 1'b0;
    end else begin
      insert_hold <= insert_hold_next;
    end
  end

  assign start = head_record && !inserting && !insert_hold && has_free != '0;
  assign allocate = start ? slice_grant : '0;

  // The step numbers come from the scheduler across the die, so they are
  // copied here a cycle late. The scheduler holds inserts off for a cycle
  // after every change of STEP, so an insert never starts on a stale copy.
  // The STEP of the last update changes only as an update starts, after the
  // marker of the one before has taken its STEP into the leave register, and
  // well before a record of the new update leaves.
  logic [STEP_BITS-1:0] step_copy;
  logic [STEP_BITS-1:0] step_before;
  logic [STEP_BITS-1:0] record_step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_copy <= '0;
      step_before <= '1;
      record_step <= '0;
    end else begin
      step_copy <= step_number;
      step_before <= step_previous;
      record_step <= step_updated;
    end
  end

  // STEP = U means that the atom already holds step U, so the fixing leaves it out
  assign step_skip = !head_init && head_step == step_copy;
  assign step_wrong = !head_init && head_step != step_copy && head_step != step_before;

  // The slot goes into beat 1 and SKIP into beat 3. The beat counter rests
  // at 3 between inserts, so the first beat is chosen without waiting for
  // the decision to start.
  assign beat_take = (mi_valid & mi_ready) != '0;
  assign beat_next = beat + 2'd1;
  assign insert_done = beat_take && beat == 2'd3;
  assign beat_advance = start || (beat_take && beat != 2'd3);

  always_comb begin
    case (beat_next)
      2'd1:    beat_word = {insert_slot, head[POS_SLOT_LSB-1:64]};
      2'd2:    beat_word = head[191:128];
      2'd3:    beat_word = {8'd0, head_step, 5'd0, insert_skip, head_init, 1'b0, head[223:192]};
      default: beat_word = head[63:0];
    endcase
  end

  asb_top_register #(
    .WIDTH    (64),
    .HAS_RESET(1'b0)
  ) u_mi_data (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .load   (beat_advance),
    .d      (beat_word),
    .q      (mi_data)
  );

  asb_top_register #(
    .WIDTH    (SLOT_BITS + 1),
    .HAS_RESET(1'b0)
  ) u_insert_slot (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .load   (start),
    .d      ({slice_index, candidate[slice_index], step_skip}),
    .q      ({insert_slot, insert_skip})
  );

  // The last insert into each slice is followed until its word has left on
  // pos_, since a slice exports its words in order. A marker is counted only
  // when every record before it has been exported.
  logic [SLICES-1:0]                      export_pending;
  logic [SLICES-1:0][LOCAL_SLOT_BITS-1:0] export_slot;

  for (genvar s = 0; s < SLICES; s++) begin : g_export
    logic placed;
    logic seen;

    assign placed = insert_done && insert_slot[SLOT_BITS-1 -: 2] == 2'(s);
    assign seen = word_taken && word_taken_slot == {2'(s), export_slot[s]};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        export_pending[s] <= 1'b0;
      end else begin
        export_pending[s] <= placed || (export_pending[s] && !seen);
      end
    end

    asb_top_register #(
      .WIDTH    (LOCAL_SLOT_BITS),
      .HAS_RESET(1'b0)
    ) u_export_slot (
      .clk    (clk),
      .rst_n  (rst_n),
      .scan_en(scan_en),
      .load   (placed),
      .d      (insert_slot[LOCAL_SLOT_BITS-1:0]),
      .q      (export_slot[s])
    );
  end

  // a marker or a drop waits for the insert before it, so credits never coincide
  logic marker_count;

  assign marker_count = head_marker && !inserting && export_pending == '0;
  assign drop_done = drop && head_record && !inserting && has_free == '0;
  assign head_done = (beat_take && beat == 2'd2) || marker_count || drop_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inserting <= 1'b0;
      beat <= 2'd3;
      mi_valid <= '0;
      mi_last <= 1'b0;
      mig_in_credit <= 1'b0;
      marker_counted <= 1'b0;
      update_end_delay <= '0;
      error_overflow <= 1'b0;
      error_step <= 1'b0;
    end else begin
      inserting <= start || (inserting && !insert_done);
      beat <= beat_advance ? beat_next : beat;
      mi_valid <= start ? slice_grant : (insert_done ? '0 : mi_valid);
      mi_last <= beat_advance ? beat_next == 2'd3 : mi_last;
      mig_in_credit <= insert_done || marker_count || drop_done;
      marker_counted <= marker_count;
      update_end_delay <= {update_end_delay[1:0], update_end};
      error_overflow <= update_end_delay[2] && head_record && !inserting && has_free == '0;
      error_step <= start && step_wrong;
    end
  end

  // the counted marker's STEP, which the scheduler sorts by the step it ends
  asb_top_register #(
    .WIDTH    (STEP_BITS),
    .HAS_RESET(1'b0)
  ) u_marker_step (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .load   (marker_count),
    .d      (head_step),
    .q      (marker_step)
  );

  asb_top_register #(
    .WIDTH(16)
  ) u_in_count (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .load   (insert_done),
    .d      (in_count + 16'd1),
    .q      (in_count)
  );

  // leaving records, one assembly register per slice

  logic [SLICES-1:0]                  record_valid;
  logic [SLICES-1:0][REC_END_BIT-1:0] record;
  logic [SLICES-1:0]                  queued_slice;

  for (genvar s = 0; s < SLICES; s++) begin : g_leave
    logic                   take;
    logic [1:0]             part;
    logic [63:0]            part0;
    logic [63:0]            part1;
    logic [63:0]            part2;
    logic [31:0]            part3;
    logic                   record_valid_next;

    assign take = mo_valid[s] && mo_ready[s];

    asb_top_register #(
      .WIDTH    (64),
      .HAS_RESET(1'b0)
    ) u_part0 (
      .clk    (clk),
      .rst_n  (east_rst_n),
      .scan_en(scan_en),
      .load   (take && part == 2'd0),
      .d      (mo_data[s]),
      .q      (part0)
    );

    asb_top_register #(
      .WIDTH    (64),
      .HAS_RESET(1'b0)
    ) u_part1 (
      .clk    (clk),
      .rst_n  (east_rst_n),
      .scan_en(scan_en),
      .load   (take && part == 2'd1),
      .d      (mo_data[s]),
      .q      (part1)
    );

    asb_top_register #(
      .WIDTH    (64),
      .HAS_RESET(1'b0)
    ) u_part2 (
      .clk    (clk),
      .rst_n  (east_rst_n),
      .scan_en(scan_en),
      .load   (take && part == 2'd2),
      .d      (mo_data[s]),
      .q      (part2)
    );

    asb_top_register #(
      .WIDTH    (32),
      .HAS_RESET(1'b0)
    ) u_part3 (
      .clk    (clk),
      .rst_n  (east_rst_n),
      .scan_en(scan_en),
      .load   (take && mo_last[s]),
      .d      (mo_data[s][31:0]),
      .q      (part3)
    );

    // the output queue adds STEP, END and INIT
    assign record[s] = {part3, part2, part1, part0};
    assign record_valid_next = (take && mo_last[s]) || (record_valid[s] && !queued_slice[s]);

    always_ff @(posedge clk) begin
      if (!east_rst_n) begin
        part <= '0;
        record_valid[s] <= 1'b0;
        mo_ready[s] <= 1'b0;
        free_request[s] <= 1'b0;
      end else begin
        part <= take ? (mo_last[s] ? 2'd0 : part + 2'd1) : part;
        record_valid[s] <= record_valid_next;
        mo_ready[s] <= !record_valid_next;
        free_request[s] <= take && mo_last[s];
      end
    end

    // beat 1 holds slot bits 6:0 at 61:55 and is kept until the record has gone
    assign free_slot[s] = part1[POS_SLOT_LSB-64 +: LOCAL_SLOT_BITS];
  end

  // output queue, straight to the port or through the output staging

  logic [SLICES-1:0]         record_grant;
  logic                      any_request;
  logic [REC_BITS-1:0]       chosen;
  logic                      leave_valid;
  logic [REC_BITS-1:0]       leave;
  logic                      leave_free;
  logic                      fill_record;
  logic                      fill_marker;
  logic [REC_BITS-1:0]       staged;
  logic [POINTER_BITS-1:0]   out_write_pointer;
  logic [POINTER_BITS-1:0]   out_read_pointer;
  logic [COUNT_BITS-1:0]     out_level;
  logic [COUNT_BITS-1:0]     out_level_next;
  logic                      staged_valid;
  logic                      out_write;
  logic                      out_read;
  logic                      port_free;
  logic                      port_stalled;
  logic                      direct;
  logic                      bypass;
  logic                      send_staged;
  logic                      port_load;
  logic                      queued;
  logic [6:0]                credits;
  logic [7:0]                credits_sum;
  logic                      credit_held;
  logic                      credit_in;
  logic                      spent;
  logic                      sent;

  // Leave register. Each assembled record, and the marker once every record
  // has gone ahead of it, passes a register of its own beside the assembly
  // registers, so that the wide choice among the slices ends there and not at
  // the port or the staging on the far side of the spine. The STEP field is
  // filled in here.
  assign leave_free = !leave_valid || queued;
  assign fill_record = leave_free && record_valid != '0;
  assign fill_marker = leave_free && record_valid == '0 && marker_pending;
  assign queued_slice = fill_record ? record_grant : '0;

  asb_top_arbiter #(
    .N(SLICES)
  ) u_leave_arbiter (
    .clk    (clk),
    .rst_n  (east_rst_n),
    .scan_en(scan_en),
    .request(record_valid),
    .advance(leave_free),
    .grant  (record_grant)
  );

  // records and the marker share the top 32 bits but for END
  always_comb begin
    chosen = '0;
    for (int s = 0; s < SLICES; s++) begin
      if (record_grant[s]) begin
        chosen[REC_END_BIT-1:0] |= record[s][REC_END_BIT-1:0];
      end
    end
    chosen[REC_BITS-1:REC_END_BIT] = {8'd0, record_step, 7'd0, record_valid == '0};
  end

  asb_top_register #(
    .WIDTH    (REC_BITS),
    .HAS_RESET(1'b0)
  ) u_leave (
    .clk    (clk),
    .rst_n  (east_rst_n),
    .scan_en(scan_en),
    .load   (leave_free),
    .d      (chosen),
    .q      (leave)
  );

  assign any_request = leave_valid;

  // Records take the short way only while nothing is staged and the port
  // was not stalled in the last cycle, so only the port register and the
  // hand-off from the queue see mig_out_ready.
  assign port_free = !mig_out_valid || mig_out_ready;
  assign direct = out_level == '0 && !staged_valid && credit_held && !port_stalled;
  assign bypass = any_request && direct && port_free;
  assign out_read = !staged_valid && out_level != '0;
  assign out_write = any_request && !direct && !out_read && out_level != COUNT_BITS'(ENTRIES);
  assign queued = bypass || out_write;
  assign send_staged = staged_valid && port_free && credit_held;
  assign port_load = bypass || send_staged;

  // as for the input level, a write and a read never meet
  always_comb begin
    if (out_write) begin
      out_level_next = out_level + COUNT_BITS'(1);
    end else if (out_read) begin
      out_level_next = out_level - COUNT_BITS'(1);
    end else begin
      out_level_next = out_level;
    end
  end

  asb_sram_sp64x256 u_out_staging (
    .clk       (clk),
    .enable    (out_write || out_read),
    .write     (out_write),
    .address   (out_write ? out_write_pointer : out_read_pointer),
    .write_data(leave),
    .read_data (staged)
  );

  asb_top_register #(
    .WIDTH(POINTER_BITS)
  ) u_out_write_pointer (
    .clk    (clk),
    .rst_n  (east_rst_n),
    .scan_en(scan_en),
    .load   (out_write),
    .d      (out_write_pointer + POINTER_BITS'(1)),
    .q      (out_write_pointer)
  );

  asb_top_register #(
    .WIDTH(POINTER_BITS)
  ) u_out_read_pointer (
    .clk    (clk),
    .rst_n  (east_rst_n),
    .scan_en(scan_en),
    .load   (out_read),
    .d      (out_read_pointer + POINTER_BITS'(1)),
    .q      (out_read_pointer)
  );

  asb_top_register #(
    .WIDTH    (REC_BITS),
    .HAS_RESET(1'b0)
  ) u_port (
    .clk    (clk),
    .rst_n  (east_rst_n),
    .scan_en(scan_en),
    .load   (port_load),
    .d      (staged_valid ? staged : leave),
    .q      (mig_out_data)
  );

  // The count lags the port by one cycle, so that mig_out_ready and
  // mig_out_credit reach only a register. A credit beyond 64 is dropped, and
  // a credit and a send in one cycle cancel.
  assign credits_sum = 8'(credits) - 8'(spent) + 8'(credit_in);
  assign credit_held = credits > 7'd1 || (credits == 7'd1 && !spent);

  always_ff @(posedge clk) begin
    if (!east_rst_n) begin
      mig_out_valid <= 1'b0;
      port_stalled <= 1'b0;
      staged_valid <= 1'b0;
      out_level <= '0;
      credits <= 7'(MIG_CREDITS);
      credit_in <= 1'b0;
      spent <= 1'b0;
      error_credit <= 1'b0;
      marker_pending <= 1'b0;
      leave_valid <= 1'b0;
      sent <= 1'b0;
    end else begin
      mig_out_valid <= port_load || (mig_out_valid && !mig_out_ready);
      port_stalled <= mig_out_valid && !mig_out_ready;
      staged_valid <= out_read || (staged_valid && !send_staged);
      out_level <= out_level_next;
      credits <= credits_sum > 8'(MIG_CREDITS) ? 7'(MIG_CREDITS) : credits_sum[6:0];
      credit_in <= mig_out_credit;
      spent <= port_load;
      error_credit <= credits_sum > 8'(MIG_CREDITS);
      marker_pending <= update_end || (marker_pending && !fill_marker);
      leave_valid <= fill_record || fill_marker || (leave_valid && !queued);
      sent <= mig_out_valid && mig_out_ready && !mig_out_data[REC_END_BIT];
    end
  end

  asb_top_register #(
    .WIDTH(16)
  ) u_out_count (
    .clk    (clk),
    .rst_n  (east_rst_n),
    .scan_en(scan_en),
    .load   (sent),
    .d      (out_count + 16'd1),
    .q      (out_count)
  );

  a_credit_held: assert property (@(posedge clk) disable iff (!east_rst_n) port_load |-> credit_held);
  a_staging_in: assert property (@(posedge clk) disable iff (!east_rst_n) in_held_valid && !in_write |-> !in_take);

endmodule
