// Step scheduler, with the step number, the due classes and the sequence of each step
//
// After reset we wait for the slices to clear their sums, then take step
// start, close the force ports and wait until the force path is empty and its
// last flit has been written. Once no insert is under way and the marker of
// the last update has been queued, we pulse upd_start with the due classes,
// count STEP on and open the ports again. Step done is raised when the slices
// have ended the update, the export merge is empty and enough end-of-step
// markers of the step that it ends have been counted.
module asb_step_sched
  import asb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  step_start_valid,
  output logic                  step_start_ready,
  output logic                  step_done_valid,
  input  logic                  step_done_ready,

  input  logic [SLICES-1:0]     init_busy,
  input  logic [SLICES-1:0]     upd_busy,
  input  logic [SLICES-1:0]     ins_busy,
  output logic [SLICES-1:0]     upd_start,
  output logic [SLICES-1:0][CLASSES-1:0] upd_due,

  output logic                  ports_open,
  input  logic                  force_busy,
  input  logic                  export_busy,

  output logic                  clearing,
  output logic                  insert_hold_next,
  input  logic                  inserting,
  input  logic                  marker_pending,
  input  logic                  marker_counted,
  input  logic [STEP_BITS-1:0]  marker_step,
  output logic                  error_marker_step,
  output logic                  update_end,
  output logic [STEP_BITS-1:0]  step_number,
  output logic [STEP_BITS-1:0]  step_previous,
  output logic [STEP_BITS-1:0]  step_updated,

  input  logic                  step_write,
  input  logic [STEP_BITS-1:0]  step_write_data,
  input  logic [3:0]            markers_expected,
  output logic [15:0]           markers_seen,
  output logic                  done_rise,
  output logic [3:0]            status
);

  typedef enum logic [2:0] {
    INIT,
    OPEN,
    DRAIN,
    UPDATE,
    FINISH,
    DONE
  } state_t;

  // The last flit leaves the spine register in some cycle x and is written
  // into its sum at x + 3. Busy is seen one cycle late, so two idle cycles
  // put upd_start at x + 4.
  localparam int DRAIN_TAIL = 2;

  state_t     state;
  state_t     state_next;
  logic       take_start;
  logic       take_done;
  logic       force_busy_seen;
  logic       export_busy_seen;
  logic [1:0] idle_count;
  logic       drained;
  logic       start_update;
  logic       finish;
  logic [1:0] finish_wait;
  logic [7:0] markers_due;
  logic [7:0] markers_kept;
  logic       launched;

  assign take_start = step_start_valid && step_start_ready;
  assign take_done = step_done_valid && step_done_ready;

  // The slices and the migration unit lie across the die, so their busy flags
  // are registered here and seen one cycle late. That is safe for the start
  // of an update: no insert begins during the drain, so inserting and ins_busy
  // can only fall there, marker_pending only rises at the end of an update,
  // and an insert begun in the last open cycle is seen before the drain can
  // end two cycles later.
  logic [SLICES-1:0] init_busy_seen;
  logic [SLICES-1:0] ins_busy_seen;
  logic              inserting_seen;
  logic              marker_pending_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_busy_seen <= '1;
      ins_busy_seen <= '1;
      inserting_seen <= 1'b1;
      marker_pending_seen <= 1'b1;
    end else begin
      init_busy_seen <= init_busy;
      ins_busy_seen <= ins_busy;
      inserting_seen <= inserting;
      marker_pending_seen <= marker_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      force_busy_seen <= 1'b1;
      export_busy_seen <= 1'b1;
    end else begin
      force_busy_seen <= force_busy;
      export_busy_seen <= export_busy;
    end
  end

  // drain
  assign drained = idle_count == 2'(DRAIN_TAIL);

  always_ff @(posedge clk) begin
    if (!rst_n || state != DRAIN || force_busy_seen) begin
      idle_count <= '0;
    end else begin
      idle_count <= drained ? idle_count : idle_count + 2'd1;
    end
  end

  assign start_update = state == DRAIN && drained && !inserting_seen && ins_busy_seen == '0 && !marker_pending_seen;

  // Step done comes at least four cycles after the update ends, which the
  // register block's energy totals take.
  always_ff @(posedge clk) begin
    if (!rst_n || state != FINISH) begin
      finish_wait <= '0;
    end else if (finish_wait != 2'd3) begin
      finish_wait <= finish_wait + 2'd1;
    end
  end

  assign finish = state == FINISH && finish_wait == 2'd3 && !export_busy_seen && markers_due >= 8'(markers_expected);

  always_comb begin
    state_next = state;
    case (state)
      INIT:    if (init_busy_seen == '0) state_next = OPEN;
      OPEN:    if (take_start) state_next = DRAIN;
      DRAIN:   if (start_update) state_next = UPDATE;
      // upd_busy rises only in the cycle after upd_start
      UPDATE:  if (!launched && upd_busy == '0) state_next = FINISH;
      FINISH:  if (finish) state_next = DONE;
      DONE:    if (take_done) state_next = OPEN;
      default: state_next = INIT;
    endcase
  end

  // step number and due classes
  logic                 step_load;
  logic [STEP_BITS-1:0] step_next;
  logic [CLASSES-1:0]   due;

  assign step_load = start_update || (step_write && (state == INIT || (state == OPEN && !take_start)));
  assign step_next = start_update ? step_number + STEP_BITS'(1) : step_write_data;
  assign due = {step_number[1:0] == 2'd0, step_number[0] == 1'b0, 1'b1};

  // Inserts wait through the drain, so that none straddles the fixing of
  // slots, and for one cycle after every change of STEP, so that the
  // migration unit's registered copy of STEP is current when an insert begins.
  // The migration unit registers the hold itself, beside its insert logic.
  assign insert_hold_next = state_next == DRAIN || step_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= INIT;
      step_start_ready <= 1'b0;
      step_done_valid <= 1'b0;
      launched <= 1'b0;
      update_end <= 1'b0;
    end else begin
      state <= state_next;
      step_start_ready <= state_next == OPEN;
      step_done_valid <= state_next == DONE;
      launched <= start_update;
      update_end <= state == UPDATE && state_next == FINISH;
    end
  end

  asb_top_register #(
    .WIDTH(STEP_BITS)
  ) u_step_number (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .load   (step_load),
    .d      (step_next),
    .q      (step_number)
  );

  // U - 1 beside U, for the migration unit's test of an incoming STEP
  asb_top_register #(
    .WIDTH      (STEP_BITS),
    .RESET_VALUE('1)
  ) u_step_previous (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .load   (step_load),
    .d      (start_update ? step_number : step_write_data - STEP_BITS'(1)),
    .q      (step_previous)
  );

  asb_top_register #(
    .WIDTH(STEP_BITS)
  ) u_step_updated (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .load   (start_update),
    .d      (step_number),
    .q      (step_updated)
  );

  // The slices take upd_start into clock-gate enables, which leaves too little
  // of the cycle for a wire along the whole spine. Each slice therefore has
  // its own upd_start and due classes in a register that can sit beside it.
  for (genvar s = 0; s < SLICES; s++) begin : g_slice_start
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        upd_start[s] <= 1'b0;
      end else begin
        upd_start[s] <= start_update;
      end
    end

    asb_top_register #(
      .WIDTH(CLASSES)
    ) u_due (
      .clk    (clk),
      .rst_n  (rst_n),
      .scan_en(scan_en),
      .load   (start_update),
      .d      (due),
      .q      (upd_due[s])
    );
  end

  // markers
  // A marker counts for the step that it ends. Until an update fixes its slots
  // the next step done ends step U, and from then until it rises step U - 1.
  // Markers of the step after are kept for the step done after it, since a
  // neighbour that waits only for us can be a step ahead of a slower one. The
  // count pulse comes from the migration unit across the die and is
  // registered here first.
  logic                 marker_arrived;
  logic [STEP_BITS-1:0] arrived_step;
  logic                 in_update;
  logic [STEP_BITS-1:0] step_after;
  logic [STEP_BITS-1:0] done_step;
  logic [STEP_BITS-1:0] kept_step;
  logic                 arrived_due;
  logic                 arrived_kept;
  logic                 arrived_later;
  logic [8:0]           due_sum;
  logic [8:0]           kept_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marker_arrived <= 1'b0;
    end else begin
      marker_arrived <= marker_counted;
    end
  end

  asb_top_register #(
    .WIDTH    (STEP_BITS),
    .HAS_RESET(1'b0)
  ) u_arrived_step (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .load   (marker_counted),
    .d      (marker_step),
    .q      (arrived_step)
  );

  assign in_update = state == UPDATE || state == FINISH;
  assign step_after = step_number + STEP_BITS'(1);
  assign done_step = in_update ? step_previous : step_number;
  assign kept_step = in_update ? step_number : step_after;
  assign arrived_due = marker_arrived && arrived_step == done_step;
  assign arrived_kept = marker_arrived && arrived_step == kept_step;
  assign arrived_later = marker_arrived && in_update && arrived_step == step_after;

  // At a step done the kept markers become those of the next one.
  assign due_sum = finish ? 9'(markers_kept) + 9'(arrived_kept) : 9'(markers_due) + 9'(arrived_due);
  assign kept_sum = finish ? 9'(arrived_later) : 9'(markers_kept) + 9'(arrived_kept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      markers_due <= '0;
      markers_kept <= '0;
      error_marker_step <= 1'b0;
    end else begin
      markers_due <= due_sum[8] ? 8'hff : due_sum[7:0];
      markers_kept <= kept_sum[8] ? 8'hff : kept_sum[7:0];
      error_marker_step <= marker_arrived && !arrived_due && !arrived_kept && !(finish && arrived_later);
    end
  end

  assign done_rise = finish;
  assign markers_seen = {markers_kept, markers_due};

  assign ports_open = (state == OPEN || state == UPDATE || state == FINISH || state == DONE) && !take_start;
  assign clearing = state == INIT;
  assign status = {state == DONE, state == UPDATE || state == FINISH, state == DRAIN, state == INIT};

endmodule
