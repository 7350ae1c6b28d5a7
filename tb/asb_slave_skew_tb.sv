// AHB-Lite slave against a core reset whose fall reaches its state flops on different fabric edges
module asb_slave_skew_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import asb_model_pkg::*;

  localparam logic [2:0] STATE_WAIT = 3'b010;
  localparam realtime FALL_LEAD = 0.2;

  // Clocks and resets

  logic core_clk;
  logic fab_clk;
  logic core_rst_n;
  logic fab_rst_n;

  asb_tb_clocks u_clocks (
    .core_clk(core_clk),
    .fab_clk (fab_clk)
  );

  // Device under test, with the core ports idle

  logic [10:0]       scan_out;
  logic [2:0]        frc_ready;
  logic              pos_valid;
  logic [127:0]      pos_data;
  logic              mig_in_ready;
  logic              mig_in_credit;
  logic              mig_out_valid;
  logic [255:0]      mig_out_data;
  logic              step_start_ready;
  logic              step_done_valid;
  logic              ahb_hsel;
  logic [31:0]       ahb_haddr;
  logic [1:0]        ahb_htrans;
  logic              ahb_hwrite;
  logic [2:0]        ahb_hsize;
  logic [2:0]        ahb_hburst;
  logic [3:0]        ahb_hprot;
  logic [31:0]       ahb_hwdata;
  logic              ahb_hready;
  logic              ahb_hreadyout;
  logic [31:0]       ahb_hrdata;
  logic              ahb_hresp;

  asb_top dut (
    .core_clk        (core_clk),
    .fab_clk         (fab_clk),
    .core_rst_n      (core_rst_n),
    .fab_rst_n       (fab_rst_n),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (11'd0),
    .scan_out        (scan_out),
    .frc0_valid      (1'b0),
    .frc0_ready      (frc_ready[0]),
    .frc0_data       (144'd0),
    .frc1_valid      (1'b0),
    .frc1_ready      (frc_ready[1]),
    .frc1_data       (144'd0),
    .frc2_valid      (1'b0),
    .frc2_ready      (frc_ready[2]),
    .frc2_data       (144'd0),
    .pos_valid       (pos_valid),
    .pos_ready       (1'b1),
    .pos_data        (pos_data),
    .mig_in_valid    (1'b0),
    .mig_in_ready    (mig_in_ready),
    .mig_in_data     (256'd0),
    .mig_in_credit   (mig_in_credit),
    .mig_out_valid   (mig_out_valid),
    .mig_out_ready   (1'b1),
    .mig_out_data    (mig_out_data),
    .mig_out_credit  (1'b0),
    .step_start_valid(1'b0),
    .step_start_ready(step_start_ready),
    .step_done_valid (step_done_valid),
    .step_done_ready (1'b1),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hburst      (ahb_hburst),
    .ahb_hprot       (ahb_hprot),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hresp       (ahb_hresp)
  );

  asb_tb_ahb_master u_ahb (
    .fab_clk  (fab_clk),
    .hsel     (ahb_hsel),
    .haddr    (ahb_haddr),
    .htrans   (ahb_htrans),
    .hwrite   (ahb_hwrite),
    .hsize    (ahb_hsize),
    .hburst   (ahb_hburst),
    .hprot    (ahb_hprot),
    .hwdata   (ahb_hwdata),
    .hready   (ahb_hready),
    .hreadyout(ahb_hreadyout),
    .hrdata   (ahb_hrdata),
    .hresp    (ahb_hresp)
  );

  always @(posedge core_clk)
    cycle_now++;

  task automatic wait_core_ready();
    int waited = 0;

    while (!(frc_ready == 3'b111 && mig_in_ready && step_start_ready)) begin
      @(posedge core_clk);
      waited++;
      if (waited > 400) begin
        fail("the core ports did not become ready after reset");
        return;
      end
    end
    repeat (4)
      @(posedge fab_clk);
  endtask

  // An access waits for the core, and core_rst_n falls FALL_LEAD before a fabric edge. A real chip can
  // deliver that fall to bit 1 of the slave's state at this edge and to bit 2 one edge later, which a
  // zero-delay simulation never does by itself, so bit 2 of state_next is held at its value from before
  // the fall for this one edge. A slave that keeps the raw reset away from state_next sees no change
  // from the force.
  task automatic skewed_reset(bit write);
    string     access = write ? "write" : "read";
    bit [31:0] value;
    bit        error;
    int        waits;
    logic      bit2_before;
    bit        reached_wait = 1'b0;

    fork
      u_ahb.transfer(write, {20'd0, REG_DTM0}, 32'h0000_1234, 3'd2, value, error, waits);
      begin
        repeat (40) begin
          @(posedge fab_clk);
          #0.01;
          if (dut.u_regs.u_slave.state == STATE_WAIT) begin
            reached_wait = 1'b1;
            break;
          end
        end
        if (reached_wait) begin
          #(u_clocks.next_fab_edge() - FALL_LEAD);
          bit2_before = dut.u_regs.u_slave.state_next[2];
          core_rst_n = 1'b0;
          force dut.u_regs.u_slave.state_next[2] = bit2_before;
          @(posedge fab_clk);
          #0.01;
          release dut.u_regs.u_slave.state_next[2];
        end
      end
    join
    if (!reached_wait)
      fail($sformatf("bench: the %s never waited for the core", access));
    else if (!error)
      fail($sformatf("AHB %s waiting for the core when core_rst_n fell got OKAY, expected ERROR", access));
    else
      note($sformatf("AHB %s waiting for the core when core_rst_n fell got ERROR after %0d cycles", access, waits));

    repeat (10)
      @(posedge core_clk);
    #0.3;
    core_rst_n = 1'b1;
    wait_core_ready();
  endtask

  initial begin
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    u_clocks.release_resets(core_rst_n, fab_rst_n);
    wait_core_ready();
    skewed_reset(1'b0);
    skewed_reset(1'b1);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d checks failed", error_count);
    $finish;
  end

  initial begin
    #20_000;
    fail("watchdog: the run did not end within 20 us");
    $finish;
  end

endmodule
