// Atom state buffer top level, with four atom slices and the units between them
//
// Force flits enter through three port queues and the crossbar, which feeds
// the accumulate units of the four slices over three lanes. The slices' export
// beats are merged onto pos_, their migration beats meet the migration unit,
// and the step scheduler and the register block control them all. Each reset
// is synchronized in its own domain, and every valid and ready output of a
// domain is forced low from the moment its reset is asserted.
module asb_top
  import asb_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  fab_clk,
  input  logic                  core_rst_n,
  input  logic                  fab_rst_n,
  input  logic                  test_mode,
  input  logic                  scan_en,
  input  logic [10:0]           scan_in,
  output logic [10:0]           scan_out,

  input  logic                  frc0_valid,
  output logic                  frc0_ready,
  input  logic [FLIT_BITS-1:0]  frc0_data,
  input  logic                  frc1_valid,
  output logic                  frc1_ready,
  input  logic [FLIT_BITS-1:0]  frc1_data,
  input  logic                  frc2_valid,
  output logic                  frc2_ready,
  input  logic [FLIT_BITS-1:0]  frc2_data,

  output logic                  pos_valid,
  input  logic                  pos_ready,
  output logic [POS_BITS-1:0]   pos_data,

  input  logic                  mig_in_valid,
  output logic                  mig_in_ready,
  input  logic [REC_BITS-1:0]   mig_in_data,
  output logic                  mig_in_credit,
  output logic                  mig_out_valid,
  input  logic                  mig_out_ready,
  output logic [REC_BITS-1:0]   mig_out_data,
  input  logic                  mig_out_credit,

  input  logic                  step_start_valid,
  output logic                  step_start_ready,
  output logic                  step_done_valid,
  input  logic                  step_done_ready,

  input  logic                  ahb_hsel,
  input  logic [31:0]           ahb_haddr,
  input  logic [1:0]            ahb_htrans,
  input  logic                  ahb_hwrite,
  input  logic [2:0]            ahb_hsize,
  input  logic [2:0]            ahb_hburst,
  input  logic [3:0]            ahb_hprot,
  input  logic [31:0]           ahb_hwdata,
  input  logic                  ahb_hready,
  output logic                  ahb_hreadyout,
  output logic [31:0]           ahb_hrdata,
  output logic                  ahb_hresp
);

  // resets
  logic core_rst_sync_n;
  logic fab_rst_sync_n;
  logic core_rst_fab_n;

  asb_reset_sync u_core_reset (
    .clk      (core_clk),
    .rst_in_n (core_rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_sync_n)
  );

  // The force and export ports, the migration ports and the step ports each
  // have a synchronizer of their own, with few loads, to force their valid and
  // ready outputs low. Each net then runs to its own pins alone rather than
  // through the buffer tree of the core reset. They let go a few cycles before
  // the logic does, which is harmless because every port stays idle through
  // the clear after reset.
  logic force_port_rst_n;
  logic migration_port_rst_n;
  logic step_port_rst_n;

  asb_reset_sync u_force_port_reset (
    .clk      (core_clk),
    .rst_in_n (core_rst_n),
    .test_mode(test_mode),
    .rst_out_n(force_port_rst_n)
  );

  asb_reset_sync u_migration_port_reset (
    .clk      (core_clk),
    .rst_in_n (core_rst_n),
    .test_mode(test_mode),
    .rst_out_n(migration_port_rst_n)
  );

  asb_reset_sync u_step_port_reset (
    .clk      (core_clk),
    .rst_in_n (core_rst_n),
    .test_mode(test_mode),
    .rst_out_n(step_port_rst_n)
  );

  asb_reset_sync u_fab_reset (
    .clk      (fab_clk),
    .rst_in_n (fab_rst_n),
    .test_mode(test_mode),
    .rst_out_n(fab_rst_sync_n)
  );

  asb_reset_sync u_core_reset_fab (
    .clk      (fab_clk),
    .rst_in_n (core_rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_fab_n)
  );

  // Each slice and unit takes the core reset through a stage of its own
  // behind the first synchronizer, so that no single reset net spans the die.
  // Every stage asserts at once and lets go two cycles after the first.
  logic [SLICES-1:0] slice_rst_n;
  logic [LANES-1:0]  queue_rst_n;
  logic              crossbar_rst_n;
  logic              merge_rst_n;
  logic              sched_rst_n;
  logic              mig_rst_n;
  logic              mig_east_rst_n;
  logic              regs_rst_n;

  for (genvar s = 0; s < SLICES; s++) begin : g_slice_reset
    asb_reset_sync u_reset (
      .clk      (core_clk),
      .rst_in_n (core_rst_sync_n),
      .test_mode(test_mode),
      .rst_out_n(slice_rst_n[s])
    );
  end

  for (genvar k = 0; k < LANES; k++) begin : g_queue_reset
    asb_reset_sync u_reset (
      .clk      (core_clk),
      .rst_in_n (core_rst_sync_n),
      .test_mode(test_mode),
      .rst_out_n(queue_rst_n[k])
    );
  end

  asb_reset_sync u_crossbar_reset (
    .clk      (core_clk),
    .rst_in_n (core_rst_sync_n),
    .test_mode(test_mode),
    .rst_out_n(crossbar_rst_n)
  );

  asb_reset_sync u_merge_reset (
    .clk      (core_clk),
    .rst_in_n (core_rst_sync_n),
    .test_mode(test_mode),
    .rst_out_n(merge_rst_n)
  );

  asb_reset_sync u_sched_reset (
    .clk      (core_clk),
    .rst_in_n (core_rst_sync_n),
    .test_mode(test_mode),
    .rst_out_n(sched_rst_n)
  );

  // The migration unit's output half and its input port registers, east of
  // the staging macros beside the migration pins, have a stage of their own,
  // so that each reset tree stays on its side of the macros.
  asb_reset_sync u_mig_reset (
    .clk      (core_clk),
    .rst_in_n (core_rst_sync_n),
    .test_mode(test_mode),
    .rst_out_n(mig_rst_n)
  );

  asb_reset_sync u_mig_east_reset (
    .clk      (core_clk),
    .rst_in_n (core_rst_sync_n),
    .test_mode(test_mode),
    .rst_out_n(mig_east_rst_n)
  );

  asb_reset_sync u_regs_reset (
    .clk      (core_clk),
    .rst_in_n (core_rst_sync_n),
    .test_mode(test_mode),
    .rst_out_n(regs_rst_n)
  );

  // slice signals
  logic [LANES*LANE_BITS-1:0]                         lane_data;
  logic [SLICES-1:0][2*CLASSES-1:0]                   acc_sel;
  logic [SLICES-1:0][CLASSES-1:0]                     acc_hold;
  logic [SLICES-1:0]                                  init_busy;
  logic [SLICES-1:0]                                  upd_start;
  logic [SLICES-1:0][CLASSES-1:0]                     upd_due;
  logic [SLICES-1:0]                                  upd_busy;
  logic [SLICES-1:0]                                  ins_busy;
  logic [SLICES-1:0]                                  px_valid;
  logic [SLICES-1:0]                                  px_ready;
  logic [SLICES-1:0][63:0]                            px_data;
  logic [SLICES-1:0]                                  px_last;
  logic [SLICES-1:0]                                  mi_valid;
  logic [SLICES-1:0]                                  mi_ready;
  logic [63:0]                                        mi_data;
  logic                                               mi_last;
  logic [SLICES-1:0]                                  mo_valid;
  logic [SLICES-1:0]                                  mo_ready;
  logic [SLICES-1:0][63:0]                            mo_data;
  logic [SLICES-1:0]                                  mo_last;
  logic [SLICES-1:0]                                  frc_error;
  logic [SLICES-1:0][7:0]                             atom_count;
  logic [SLICES-1:0][7:0]                             left_count;
  logic [SLICES-1:0][CLASSES*ENERGY_SLICE_BITS-1:0]   energy_sum;
  logic                                               cfg_valid;
  logic [4:0]                                         cfg_addr;
  logic [31:0]                                        cfg_data;
  logic [SLICES-1:0][1:0]                             slice_scan_out;

  // inputs that the design does not decode
  logic unused_inputs;

  assign unused_inputs = ^{scan_in[10:8], ahb_haddr[31:12], ahb_hburst, ahb_hprot};

  // Scan chains 0 to 7 pass through the slices, two each. The top's own
  // chains (8 and 9 on core_clk, 10 on fab_clk) are stitched in the layout.
  assign scan_out[7:0] = slice_scan_out;
  assign scan_out[10:8] = '0;

  // The four slice partitions, named as the floorplan and sign-off find them
  asb_slice u_slice0 (
    .core_clk   (core_clk),
    .rst_n      (slice_rst_n[0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[1:0]),
    .scan_out   (slice_scan_out[0]),
    .slice_id   (2'd0),
    .cfg_valid  (cfg_valid),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .lane_data  (lane_data),
    .acc_sel    (acc_sel[0]),
    .acc_hold   (acc_hold[0]),
    .init_busy  (init_busy[0]),
    .upd_start  (upd_start[0]),
    .upd_due    (upd_due[0]),
    .upd_busy   (upd_busy[0]),
    .ins_busy   (ins_busy[0]),
    .px_valid   (px_valid[0]),
    .px_ready   (px_ready[0]),
    .px_data    (px_data[0]),
    .px_last    (px_last[0]),
    .mi_valid   (mi_valid[0]),
    .mi_ready   (mi_ready[0]),
    .mi_data    (mi_data),
    .mi_last    (mi_last),
    .mo_valid   (mo_valid[0]),
    .mo_ready   (mo_ready[0]),
    .mo_data    (mo_data[0]),
    .mo_last    (mo_last[0]),
    .frc_error  (frc_error[0]),
    .atom_count (atom_count[0]),
    .left_count (left_count[0]),
    .energy_sum (energy_sum[0])
  );

  asb_slice u_slice1 (
    .core_clk   (core_clk),
    .rst_n      (slice_rst_n[1]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[3:2]),
    .scan_out   (slice_scan_out[1]),
    .slice_id   (2'd1),
    .cfg_valid  (cfg_valid),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .lane_data  (lane_data),
    .acc_sel    (acc_sel[1]),
    .acc_hold   (acc_hold[1]),
    .init_busy  (init_busy[1]),
    .upd_start  (upd_start[1]),
    .upd_due    (upd_due[1]),
    .upd_busy   (upd_busy[1]),
    .ins_busy   (ins_busy[1]),
    .px_valid   (px_valid[1]),
    .px_ready   (px_ready[1]),
    .px_data    (px_data[1]),
    .px_last    (px_last[1]),
    .mi_valid   (mi_valid[1]),
    .mi_ready   (mi_ready[1]),
    .mi_data    (mi_data),
    .mi_last    (mi_last),
    .mo_valid   (mo_valid[1]),
    .mo_ready   (mo_ready[1]),
    .mo_data    (mo_data[1]),
    .mo_last    (mo_last[1]),
    .frc_error  (frc_error[1]),
    .atom_count (atom_count[1]),
    .left_count (left_count[1]),
    .energy_sum (energy_sum[1])
  );

  asb_slice u_slice2 (
    .core_clk   (core_clk),
    .rst_n      (slice_rst_n[2]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[5:4]),
    .scan_out   (slice_scan_out[2]),
    .slice_id   (2'd2),
    .cfg_valid  (cfg_valid),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .lane_data  (lane_data),
    .acc_sel    (acc_sel[2]),
    .acc_hold   (acc_hold[2]),
    .init_busy  (init_busy[2]),
    .upd_start  (upd_start[2]),
    .upd_due    (upd_due[2]),
    .upd_busy   (upd_busy[2]),
    .ins_busy   (ins_busy[2]),
    .px_valid   (px_valid[2]),
    .px_ready   (px_ready[2]),
    .px_data    (px_data[2]),
    .px_last    (px_last[2]),
    .mi_valid   (mi_valid[2]),
    .mi_ready   (mi_ready[2]),
    .mi_data    (mi_data),
    .mi_last    (mi_last),
    .mo_valid   (mo_valid[2]),
    .mo_ready   (mo_ready[2]),
    .mo_data    (mo_data[2]),
    .mo_last    (mo_last[2]),
    .frc_error  (frc_error[2]),
    .atom_count (atom_count[2]),
    .left_count (left_count[2]),
    .energy_sum (energy_sum[2])
  );

  asb_slice u_slice3 (
    .core_clk   (core_clk),
    .rst_n      (slice_rst_n[3]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[7:6]),
    .scan_out   (slice_scan_out[3]),
    .slice_id   (2'd3),
    .cfg_valid  (cfg_valid),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .lane_data  (lane_data),
    .acc_sel    (acc_sel[3]),
    .acc_hold   (acc_hold[3]),
    .init_busy  (init_busy[3]),
    .upd_start  (upd_start[3]),
    .upd_due    (upd_due[3]),
    .upd_busy   (upd_busy[3]),
    .ins_busy   (ins_busy[3]),
    .px_valid   (px_valid[3]),
    .px_ready   (px_ready[3]),
    .px_data    (px_data[3]),
    .px_last    (px_last[3]),
    .mi_valid   (mi_valid[3]),
    .mi_ready   (mi_ready[3]),
    .mi_data    (mi_data),
    .mi_last    (mi_last),
    .mo_valid   (mo_valid[3]),
    .mo_ready   (mo_ready[3]),
    .mo_data    (mo_data[3]),
    .mo_last    (mo_last[3]),
    .frc_error  (frc_error[3]),
    .atom_count (atom_count[3]),
    .left_count (left_count[3]),
    .energy_sum (energy_sum[3])
  );

  // force ports, queues and crossbar
  logic [LANES-1:0]                       frc_valid;
  logic [LANES-1:0]                       frc_ready;
  logic [LANES-1:0][FLIT_BITS-1:0]        frc_data;
  logic [LANES-1:0]                       queue_busy;
  logic [LANES-1:0]                       class_error;
  logic [LANES-1:0][SLICES-1:0]           head_valid;
  logic [LANES-1:0][SLICES-1:0][1:0]      head_class;
  logic [LANES-1:0][SLICES-1:0]           head_held;
  logic [LANES-1:0][SLICES-1:0]           pop;
  logic [LANES-1:0][LANE_DEST_LSB-1:0]    pop_data;
  logic                                   crossbar_busy;
  logic                                   ports_open;

  assign frc_valid = {frc2_valid, frc1_valid, frc0_valid};
  assign frc_data = {frc2_data, frc1_data, frc0_data};

  for (genvar k = 0; k < LANES; k++) begin : g_port
    asb_frc_voq u_voq (
      .clk        (core_clk),
      .rst_n      (queue_rst_n[k]),
      .scan_en    (scan_en),
      .frc_valid  (frc_valid[k]),
      .frc_ready  (frc_ready[k]),
      .frc_data   (frc_data[k]),
      .open       (ports_open),
      .busy       (queue_busy[k]),
      .class_error(class_error[k]),
      .acc_hold   (acc_hold),
      .head_valid (head_valid[k]),
      .head_class (head_class[k]),
      .head_held  (head_held[k]),
      .pop        (pop[k]),
      .pop_data   (pop_data[k])
    );
  end

  asb_frc_xbar u_xbar (
    .clk       (core_clk),
    .rst_n     (crossbar_rst_n),
    .scan_en   (scan_en),
    .head_valid(head_valid),
    .head_class(head_class),
    .head_held (head_held),
    .pop       (pop),
    .pop_data  (pop_data),
    .lane_data (lane_data),
    .acc_sel   (acc_sel),
    .busy      (crossbar_busy)
  );

  // never a flit into a cycle that a consume reserved
  for (genvar s = 0; s < SLICES; s++) begin : g_hold_check
    for (genvar c = 0; c < CLASSES; c++) begin : g_class
      a_not_held: assert property (@(posedge core_clk) disable iff (!crossbar_rst_n)
        acc_sel[s][2*c +: 2] != 2'd0 |-> !$past(acc_hold[s][c], 3));
    end
  end

  // position export
  logic                 pos_valid_core;
  logic                 export_busy;
  logic                 word_taken;
  logic [SLOT_BITS-1:0] word_taken_slot;

  asb_pos_merge u_merge (
    .clk       (core_clk),
    .rst_n     (merge_rst_n),
    .scan_en   (scan_en),
    .px_valid  (px_valid),
    .px_ready  (px_ready),
    .px_data   (px_data),
    .px_last   (px_last),
    .pos_valid (pos_valid_core),
    .pos_ready (pos_ready),
    .pos_data  (pos_data),
    .busy      (export_busy),
    .taken     (word_taken),
    .taken_slot(word_taken_slot)
  );

  // step scheduler
  logic                  step_start_ready_core;
  logic                  step_done_valid_core;
  logic                  clearing;
  logic                  insert_hold_next;
  logic                  inserting;
  logic                  marker_pending;
  logic                  marker_counted;
  logic [STEP_BITS-1:0]  marker_step;
  logic                  error_marker_step;
  logic                  update_end;
  logic [STEP_BITS-1:0]  step_number;
  logic [STEP_BITS-1:0]  step_previous;
  logic [STEP_BITS-1:0]  step_updated;
  logic                  step_write;
  logic [STEP_BITS-1:0]  step_write_data;
  logic [3:0]            markers_expected;
  logic [15:0]           markers_seen;
  logic                  done_rise;
  logic [3:0]            status;

  asb_step_sched u_sched (
    .clk             (core_clk),
    .rst_n           (sched_rst_n),
    .scan_en         (scan_en),
    .step_start_valid(step_start_valid),
    .step_start_ready(step_start_ready_core),
    .step_done_valid (step_done_valid_core),
    .step_done_ready (step_done_ready),
    .init_busy       (init_busy),
    .upd_busy        (upd_busy),
    .ins_busy        (ins_busy),
    .upd_start       (upd_start),
    .upd_due         (upd_due),
    .ports_open      (ports_open),
    .force_busy      ((|queue_busy) || crossbar_busy),
    .export_busy     (export_busy),
    .clearing        (clearing),
    .insert_hold_next(insert_hold_next),
    .inserting       (inserting),
    .marker_pending  (marker_pending),
    .marker_counted  (marker_counted),
    .marker_step     (marker_step),
    .error_marker_step(error_marker_step),
    .update_end      (update_end),
    .step_number     (step_number),
    .step_previous   (step_previous),
    .step_updated    (step_updated),
    .step_write      (step_write),
    .step_write_data (step_write_data),
    .markers_expected(markers_expected),
    .markers_seen    (markers_seen),
    .done_rise       (done_rise),
    .status          (status)
  );

  // migration
  logic        mig_in_ready_core;
  logic        mig_in_credit_core;
  logic        mig_out_valid_core;
  logic        mig_drop;
  logic [15:0] mig_in_count;
  logic [15:0] mig_out_count;
  logic        error_overflow;
  logic        error_step;
  logic        error_credit;

  asb_mig u_mig (
    .clk             (core_clk),
    .rst_n           (mig_rst_n),
    .east_rst_n      (mig_east_rst_n),
    .scan_en         (scan_en),
    .mig_in_valid    (mig_in_valid),
    .mig_in_ready    (mig_in_ready_core),
    .mig_in_data     (mig_in_data),
    .mig_in_credit   (mig_in_credit_core),
    .mig_out_valid   (mig_out_valid_core),
    .mig_out_ready   (mig_out_ready),
    .mig_out_data    (mig_out_data),
    .mig_out_credit  (mig_out_credit),
    .mi_valid        (mi_valid),
    .mi_ready        (mi_ready),
    .mi_data         (mi_data),
    .mi_last         (mi_last),
    .mo_valid        (mo_valid),
    .mo_ready        (mo_ready),
    .mo_data         (mo_data),
    .mo_last         (mo_last),
    .word_taken      (word_taken),
    .word_taken_slot (word_taken_slot),
    .clearing        (clearing),
    .insert_hold_next(insert_hold_next),
    .update_end      (update_end),
    .step_number     (step_number),
    .step_previous   (step_previous),
    .step_updated    (step_updated),
    .inserting       (inserting),
    .marker_pending  (marker_pending),
    .marker_counted  (marker_counted),
    .marker_step     (marker_step),
    .drop            (mig_drop),
    .error_overflow  (error_overflow),
    .error_step      (error_step),
    .error_credit    (error_credit),
    .in_count        (mig_in_count),
    .out_count       (mig_out_count)
  );

  // register block
  asb_regs u_regs (
    .fab_clk         (fab_clk),
    .fab_rst_n       (fab_rst_sync_n),
    .core_rst_fab_n  (core_rst_fab_n),
    .core_clk        (core_clk),
    .core_rst_n      (regs_rst_n),
    .scan_en         (scan_en),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr[11:0]),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hresp       (ahb_hresp),
    .cfg_valid       (cfg_valid),
    .cfg_addr        (cfg_addr),
    .cfg_data        (cfg_data),
    .status          (status),
    .step_number     (step_number),
    .step_write      (step_write),
    .step_write_data (step_write_data),
    .markers_expected(markers_expected),
    .markers_seen    (markers_seen),
    .done_rise       (done_rise),
    .atom_count      (atom_count),
    .left_count      (left_count),
    .energy_sum      (energy_sum),
    .slice_frc_error (frc_error),
    .port_frc_error  (class_error),
    .mig_drop        (mig_drop),
    .mig_in_count    (mig_in_count),
    .mig_out_count   (mig_out_count),
    .error_overflow  (error_overflow),
    .error_step      (error_step || error_marker_step),
    .error_credit    (error_credit)
  );

  // core outputs held low from the first instant of a core reset
  assign frc0_ready = frc_ready[0] && force_port_rst_n;
  assign frc1_ready = frc_ready[1] && force_port_rst_n;
  assign frc2_ready = frc_ready[2] && force_port_rst_n;
  assign pos_valid = pos_valid_core && force_port_rst_n;
  assign mig_in_ready = mig_in_ready_core && migration_port_rst_n;
  assign mig_in_credit = mig_in_credit_core && migration_port_rst_n;
  assign mig_out_valid = mig_out_valid_core && migration_port_rst_n;
  assign step_start_ready = step_start_ready_core && step_port_rst_n;
  assign step_done_valid = step_done_valid_core && step_port_rst_n;

endmodule
