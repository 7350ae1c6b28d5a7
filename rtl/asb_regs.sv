// Register block, with AHB-Lite on fab_clk and the register file on core_clk
//
// The AHB-Lite slave holds each access while its request toggle crosses into
// the core domain. Here the synchronized toggle starts one access, which
// writes or reads the register file, and the toggle is copied back as the
// acknowledge in the same cycle that the read data is registered. Writes to
// the dt/m table, the home box and POS_SHIFT are also sent to every slice on
// the configuration bus.
module asb_regs
  import asb_pkg::*;
(
  input  logic                                  fab_clk,
  input  logic                                  fab_rst_n,
  input  logic                                  core_rst_fab_n,
  input  logic                                  core_clk,
  input  logic                                  core_rst_n,
  input  logic                                  scan_en,

  input  logic                                  ahb_hsel,
  input  logic [11:0]                           ahb_haddr,
  input  logic [1:0]                            ahb_htrans,
  input  logic                                  ahb_hwrite,
  input  logic [2:0]                            ahb_hsize,
  input  logic [31:0]                           ahb_hwdata,
  input  logic                                  ahb_hready,
  output logic                                  ahb_hreadyout,
  output logic [31:0]                           ahb_hrdata,
  output logic                                  ahb_hresp,

  output logic                                  cfg_valid,
  output logic [4:0]                            cfg_addr,
  output logic [31:0]                           cfg_data,

  input  logic [3:0]                            status,
  input  logic [STEP_BITS-1:0]                  step_number,
  output logic                                  step_write,
  output logic [STEP_BITS-1:0]                  step_write_data,
  output logic [3:0]                            markers_expected,
  input  logic [15:0]                           markers_seen,
  input  logic                                  done_rise,

  input  logic [SLICES-1:0][7:0]                atom_count,
  input  logic [SLICES-1:0][7:0]                left_count,
  input  logic [SLICES-1:0][CLASSES*ENERGY_SLICE_BITS-1:0] energy_sum,
  input  logic [SLICES-1:0]                     slice_frc_error,
  input  logic [LANES-1:0]                      port_frc_error,

  output logic                                  mig_drop,
  input  logic [15:0]                           mig_in_count,
  input  logic [15:0]                           mig_out_count,
  input  logic                                  error_overflow,
  input  logic                                  error_step,
  input  logic                                  error_credit
);

  // word offsets
  localparam logic [9:0] CTRL = 10'd0;
  localparam logic [9:0] STATUS = 10'd1;
  localparam logic [9:0] STEP = 10'd2;
  localparam logic [9:0] POS_SHIFT = 10'd3;
  localparam logic [9:0] LO_X = 10'd4;
  localparam logic [9:0] HI_X = 10'd7;
  localparam logic [9:0] MARKERS_EXPECTED = 10'd10;
  localparam logic [9:0] MARKERS_SEEN = 10'd11;
  localparam logic [9:0] ATOM_COUNT = 10'd12;
  localparam logic [9:0] LEFT_COUNT = 10'd13;
  localparam logic [9:0] MIG_IN_COUNT = 10'd14;
  localparam logic [9:0] MIG_OUT_COUNT = 10'd15;
  localparam logic [9:0] ERR = 10'd16;
  localparam logic [9:0] FRC_ERRORS = 10'd17;
  localparam logic [9:0] ENERGY0_LO = 10'd18;
  localparam logic [9:0] DTM0 = 10'd64;

  localparam int ENERGY_BITS = ENERGY_SLICE_BITS + 2;

  // fabric half
  logic        request;
  logic        slave_core_up;
  logic [9:0]  request_address;
  logic        request_write;
  logic [31:0] request_data;
  logic        acknowledge;
  logic [31:0] response_data;

  asb_ahb_slave u_slave (
    .clk            (fab_clk),
    .rst_n          (fab_rst_n),
    .core_rst_n     (core_rst_fab_n),
    .scan_en        (scan_en),
    .hsel           (ahb_hsel),
    .haddr          (ahb_haddr),
    .htrans         (ahb_htrans),
    .hwrite         (ahb_hwrite),
    .hsize          (ahb_hsize),
    .hwdata         (ahb_hwdata),
    .hready         (ahb_hready),
    .hreadyout      (ahb_hreadyout),
    .hrdata         (ahb_hrdata),
    .hresp          (ahb_hresp),
    .request        (request),
    .core_up        (slave_core_up),
    .request_address(request_address),
    .request_write  (request_write),
    .request_data   (request_data),
    .acknowledge    (acknowledge),
    .response_data  (response_data)
  );

  // Request and data come from the fabric domain. The data is stable from
  // before the toggle until the acknowledge returns, so it is used directly.
  // The acknowledge follows the toggle through a core reset too, and the
  // access is then lost in the registers' reset, so the fabric side never has
  // to clear its toggle for a core reset.
  logic request_synced;
  logic access;
  logic write;
  logic read;

  asb_sync2 u_request_sync (
    .clk     (core_clk),
    .rst_n   (1'b1),
    .data_in (request),
    .data_out(request_synced)
  );

  // Accesses are open only while the slave sees the core domain up
  // The slave clears its toggle only while it sees the core reset, and it
  // sees the release up to four fabric edges after this side is out of reset,
  // so such a clear must be absorbed here rather than taken as an access.
  // Closing follows the slave's copy through two flops, ahead of any clear,
  // which comes a fabric cycle later at least. Opening waits two more core
  // edges, since a last clear can leave the slave at the very edge at which
  // its copy rises, and then reaches here two or three edges later.
  // The slave sees the fall of the core reset two fabric edges late and may
  // still send an access at the first two fabric edges after it; it then
  // ends that access with ERROR, since the acknowledge takes one flop more
  // than its copy of the reset. After a short core reset this side can be
  // out of its reset before the slave's copy has fallen here, so its own
  // reset also shuts accesses, and they stay shut until that copy has been
  // seen low. Every access that arrives between the fall and then is
  // absorbed, so none that ends with ERROR is performed.
  logic       core_up_synced;
  logic [1:0] core_up_held;
  logic       accesses_shut;
  logic       accesses_open;

  asb_sync2 u_core_up_sync (
    .clk     (core_clk),
    .rst_n   (1'b1),
    .data_in (slave_core_up),
    .data_out(core_up_synced)
  );

  always_ff @(posedge core_clk) begin
    core_up_held <= {core_up_held[0], core_up_synced};
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      accesses_shut <= 1'b1;
    end else if (!core_up_synced) begin
      accesses_shut <= 1'b0;
    end
  end

  assign accesses_open = !accesses_shut && core_up_synced && &core_up_held;
  assign access = accesses_open && request_synced != acknowledge;
  assign write = access && request_write;
  assign read = access && !request_write;

  always_ff @(posedge core_clk) begin
    acknowledge <= request_synced;
  end

  // writable registers
  logic                        dtm_write;
  logic [3:0]                  dtm_index;
  logic [15:0]                 dtm [16];
  logic [4:0]                  pos_shift;
  logic [2:0][31:0]            low_bound;
  logic [2:0][31:0]            high_bound;

  assign dtm_write = write && request_address[9:4] == DTM0[9:4];
  assign dtm_index = request_address[3:0];

  for (genvar i = 0; i < 16; i++) begin : g_dtm
    asb_top_register #(
      .WIDTH(16)
    ) u_dtm (
      .clk    (core_clk),
      .rst_n  (core_rst_n),
      .scan_en(scan_en),
      .load   (dtm_write && dtm_index == 4'(i)),
      .d      (request_data[15:0]),
      .q      (dtm[i])
    );
  end

  asb_top_register #(
    .WIDTH(5)
  ) u_pos_shift (
    .clk    (core_clk),
    .rst_n  (core_rst_n),
    .scan_en(scan_en),
    .load   (write && request_address == POS_SHIFT),
    .d      (request_data[4:0]),
    .q      (pos_shift)
  );

  for (genvar a = 0; a < 3; a++) begin : g_bound
    asb_top_register #(
      .WIDTH      (32),
      .RESET_VALUE(32'h8000_0000)
    ) u_low (
      .clk    (core_clk),
      .rst_n  (core_rst_n),
      .scan_en(scan_en),
      .load   (write && request_address == LO_X + 10'(a)),
      .d      (request_data),
      .q      (low_bound[a])
    );

    asb_top_register #(
      .WIDTH      (32),
      .RESET_VALUE(32'h7fff_ffff)
    ) u_high (
      .clk    (core_clk),
      .rst_n  (core_rst_n),
      .scan_en(scan_en),
      .load   (write && request_address == HI_X + 10'(a)),
      .d      (request_data),
      .q      (high_bound[a])
    );
  end

  asb_top_register #(
    .WIDTH(4)
  ) u_markers_expected (
    .clk    (core_clk),
    .rst_n  (core_rst_n),
    .scan_en(scan_en),
    .load   (write && request_address == MARKERS_EXPECTED),
    .d      (request_data[3:0]),
    .q      (markers_expected)
  );

  // pulses to the scheduler and the migration unit
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      step_write <= 1'b0;
      mig_drop <= 1'b0;
    end else begin
      step_write <= write && request_address == STEP;
      mig_drop <= write && request_address == CTRL && request_data[0];
    end
  end

  asb_top_register #(
    .WIDTH(STEP_BITS)
  ) u_step_write_data (
    .clk    (core_clk),
    .rst_n  (core_rst_n),
    .scan_en(scan_en),
    .load   (write && request_address == STEP),
    .d      (request_data[STEP_BITS-1:0]),
    .q      (step_write_data)
  );

  // configuration bus to the slices
  logic       cfg_write;
  logic [4:0] cfg_target;

  always_comb begin
    cfg_write = 1'b1;
    cfg_target = '0;
    if (request_address[9:4] == DTM0[9:4]) begin
      cfg_target = 5'(CFG_DTM) + 5'(request_address[3:0]);
    end else if (request_address >= LO_X && request_address < HI_X) begin
      cfg_target = 5'(CFG_LO_X) + 5'(request_address - LO_X);
    end else if (request_address >= HI_X && request_address < MARKERS_EXPECTED) begin
      cfg_target = 5'(CFG_HI_X) + 5'(request_address - HI_X);
    end else if (request_address == POS_SHIFT) begin
      cfg_target = 5'(CFG_POS_SHIFT);
    end else begin
      cfg_write = 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cfg_valid <= 1'b0;
    end else begin
      cfg_valid <= write && cfg_write;
    end
  end

  asb_top_register #(
    .WIDTH(37)
  ) u_cfg (
    .clk    (core_clk),
    .rst_n  (core_rst_n),
    .scan_en(scan_en),
    .load   (write && cfg_write),
    .d      ({cfg_target, request_data}),
    .q      ({cfg_addr, cfg_data})
  );

  // error flags, where a new event wins over a clear in the same cycle
  logic [2:0]  error_flags;
  logic [2:0]  error_set;
  logic [2:0]  error_clear;

  assign error_set = {error_credit, error_step, error_overflow};
  assign error_clear = write && request_address == ERR ? request_data[2:0] : 3'd0;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      error_flags <= '0;
    end else begin
      error_flags <= error_set | (error_flags & ~error_clear);
    end
  end

  // force protocol errors, counted one cycle after they happen
  logic [SLICES+LANES-1:0] frc_events;
  logic [2:0]              event_count;
  logic [2:0]              frc_event_count;
  logic [16:0]             frc_sum;
  logic [15:0]             frc_errors;
  logic                    frc_clear;

  assign frc_events = {port_frc_error, slice_frc_error};

  always_comb begin
    event_count = '0;
    for (int i = 0; i < SLICES + LANES; i++) begin
      event_count += 3'(frc_events[i]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      frc_event_count <= '0;
    end else begin
      frc_event_count <= event_count;
    end
  end

  assign frc_clear = write && request_address == FRC_ERRORS;
  assign frc_sum = 17'(frc_clear ? 16'd0 : frc_errors) + 17'(frc_event_count);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      frc_errors <= '0;
    end else begin
      frc_errors <= frc_sum[16] ? 16'hffff : frc_sum[15:0];
    end
  end

  // The total of the slice sums is taken when step done rises. The slice sums
  // are final when the update ends and step done comes at least four cycles
  // later, so the sum has five cycles, which the constraints grant it.
  logic [CLASSES-1:0][ENERGY_BITS-1:0] energy_total;
  logic [CLASSES-1:0][ENERGY_BITS-1:0] energy;

  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      energy_total[c] = '0;
      for (int s = 0; s < SLICES; s++) begin
        energy_total[c] += ENERGY_BITS'(signed'(energy_sum[s][c*ENERGY_SLICE_BITS +: ENERGY_SLICE_BITS]));
      end
    end
  end

  a_energy_settled: assert property (@(posedge core_clk) disable iff (!core_rst_n)
    done_rise |-> $stable(energy_sum) && $past($stable(energy_sum), 1) && $past($stable(energy_sum), 2)
      && $past($stable(energy_sum), 3));

  for (genvar c = 0; c < CLASSES; c++) begin : g_energy
    asb_top_register #(
      .WIDTH(ENERGY_BITS)
    ) u_energy (
      .clk    (core_clk),
      .rst_n  (core_rst_n),
      .scan_en(scan_en),
      .load   (done_rise),
      .d      (energy_total[c]),
      .q      (energy[c])
    );
  end

  // Atom counts of the slices, registered as they arrive and added up in the
  // next cycle. A read sees them two cycles late.
  logic [SLICES-1:0][7:0] atom_seen;
  logic [SLICES-1:0][7:0] left_seen;
  logic [9:0]             atom_sum;
  logic [9:0]             left_sum;
  logic [9:0]             atom_total;
  logic [9:0]             left_total;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      atom_seen <= '0;
      left_seen <= '0;
    end else begin
      atom_seen <= atom_count;
      left_seen <= left_count;
    end
  end

  always_comb begin
    atom_sum = '0;
    left_sum = '0;
    for (int s = 0; s < SLICES; s++) begin
      atom_sum += 10'(atom_seen[s]);
      left_sum += 10'(left_seen[s]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      atom_total <= '0;
      left_total <= '0;
    end else begin
      atom_total <= atom_sum;
      left_total <= left_sum;
    end
  end

  // The migration counters come from across the die and are read a cycle late.
  logic [15:0] in_count_seen;
  logic [15:0] out_count_seen;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      in_count_seen <= '0;
      out_count_seen <= '0;
    end else begin
      in_count_seen <= mig_in_count;
      out_count_seen <= mig_out_count;
    end
  end

  // read data
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (request_address)
      STATUS:           read_value = 32'(status);
      STEP:             read_value = 32'(step_number);
      POS_SHIFT:        read_value = 32'(pos_shift);
      LO_X:             read_value = low_bound[0];
      LO_X + 10'd1:     read_value = low_bound[1];
      LO_X + 10'd2:     read_value = low_bound[2];
      HI_X:             read_value = high_bound[0];
      HI_X + 10'd1:     read_value = high_bound[1];
      HI_X + 10'd2:     read_value = high_bound[2];
      MARKERS_EXPECTED: read_value = 32'(markers_expected);
      MARKERS_SEEN:     read_value = 32'(markers_seen);
      ATOM_COUNT:       read_value = 32'(atom_total);
      LEFT_COUNT:       read_value = 32'(left_total);
      MIG_IN_COUNT:     read_value = 32'(in_count_seen);
      MIG_OUT_COUNT:    read_value = 32'(out_count_seen);
      ERR:              read_value = {28'd0, frc_errors != '0, error_flags};
      FRC_ERRORS:       read_value = 32'(frc_errors);
      ENERGY0_LO:       read_value = energy[0][31:0];
      ENERGY0_LO + 10'd1: read_value = {{(64-ENERGY_BITS){energy[0][ENERGY_BITS-1]}}, energy[0][ENERGY_BITS-1:32]};
      ENERGY0_LO + 10'd2: read_value = energy[1][31:0];
      ENERGY0_LO + 10'd3: read_value = {{(64-ENERGY_BITS){energy[1][ENERGY_BITS-1]}}, energy[1][ENERGY_BITS-1:32]};
      ENERGY0_LO + 10'd4: read_value = energy[2][31:0];
      ENERGY0_LO + 10'd5: read_value = {{(64-ENERGY_BITS){energy[2][ENERGY_BITS-1]}}, energy[2][ENERGY_BITS-1:32]};
      default: begin
        if (request_address[9:4] == DTM0[9:4]) begin
          read_value = 32'(dtm[request_address[3:0]]);
        end
      end
    endcase
  end

  // The read data stay as read until the next read, through a core reset
  // too, because an acknowledge may already be crossing when the reset falls.
  asb_top_register #(
    .WIDTH    (32),
    .HAS_RESET(1'b0)
  ) u_response (
    .clk    (core_clk),
    .rst_n  (core_rst_n),
    .scan_en(scan_en),
    .load   (read),
    .d      (read_value),
    .q      (response_data)
  );

endmodule
