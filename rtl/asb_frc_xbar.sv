// Force crossbar from three port queues onto three lanes and twelve accumulate units
//
// Each cycle we match up to three queue heads, one per port, so that no
// accumulate unit (slice and class) gets two flits and no unit gets one in a
// cycle that its slice reserved through acc_hold. Ports take turns to choose
// first, and each port serves its slices in rotation. The match goes into the
// lane registers, the popped flit arrives from its queue one cycle later, and
// both pass one spine register on their way to the slices.
module asb_frc_xbar
  import asb_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,

  input  logic [LANES-1:0][SLICES-1:0]           head_valid,
  input  logic [LANES-1:0][SLICES-1:0][1:0]      head_class,
  input  logic [LANES-1:0][SLICES-1:0]           head_held,
  output logic [LANES-1:0][SLICES-1:0]           pop,
  input  logic [LANES-1:0][LANE_DEST_LSB-1:0]    pop_data,

  output logic [LANES*LANE_BITS-1:0]             lane_data,
  output logic [SLICES-1:0][2*CLASSES-1:0]       acc_sel,
  output logic                                   busy
);

  // The first three requesters in round-robin order, starting after the
  // last slice served. Three are enough, because a port can lose at most two
  // slices to the ports that choose before it. Each requester's rank is
  // counted directly, which keeps the match shallow. The slices after the
  // last one served come first, and each group goes in index order.
  function automatic logic [2:0][SLICES-1:0] choices(logic [SLICES-1:0] request, logic [SLICES-1:0] after_last);
    for (int s = 0; s < SLICES; s++) begin
      logic [1:0] rank;
      rank = '0;
      for (int t = 0; t < SLICES; t++) begin
        if (request[t] && (after_last[t] == after_last[s] ? t < s : after_last[t])) begin
          rank += 2'd1;
        end
      end
      for (int n = 0; n < 3; n++) begin
        choices[n][s] = request[s] && rank == 2'(n);
      end
    end
  endfunction

  // Candidates are heads whose unit is free. The queues take acc_hold
  // straight from the slices and register it with the next head, so a unit
  // reserved in cycle t is left out of the match in cycle t + 1.
  logic [LANES-1:0][SLICES-1:0]             candidate;
  logic [LANES-1:0][LANES-1:0][SLICES-1:0]  same_class;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      candidate[k] = head_valid[k] & ~head_held[k];
      for (int j = 0; j < LANES; j++) begin
        for (int s = 0; s < SLICES; s++) begin
          same_class[j][k][s] = head_class[j][s] == head_class[k][s];
        end
      end
    end
  end

  // Greedy match for each order of the ports, chosen by the turn register.
  // A port takes its first choice unless a port before it has taken that
  // unit, and then its next one.
  logic [LANES-1:0][SLICES-1:0]             slice_after_last;
  logic [LANES-1:0][2:0][SLICES-1:0]        choice;
  logic [LANES-1:0][LANES-1:0][SLICES-1:0]  order_grant;
  logic [1:0]                               turn;
  logic [LANES-1:0][SLICES-1:0]             grant;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      choice[k] = choices(candidate[k], slice_after_last[k]);
    end
  end

  // The third port is worked out for both choices of the second and picked
  // by it at the end, which keeps the three ports off one long chain.
  always_comb begin
    for (int r = 0; r < LANES; r++) begin
      int a;
      int b;
      int c;
      logic                    b_lost;
      logic [1:0][SLICES-1:0]  b_grant;
      logic [1:0][SLICES-1:0]  c_grant;
      a = r;
      b = (r + 1) % LANES;
      c = (r + 2) % LANES;

      order_grant[r][a] = choice[a][0];

      b_lost = (choice[b][0] & choice[a][0] & same_class[a][b]) != '0;
      b_grant[0] = choice[b][0];
      b_grant[1] = choice[b][1];
      order_grant[r][b] = b_grant[b_lost];

      for (int outcome = 0; outcome < 2; outcome++) begin
        logic [SLICES-1:0] taken;
        logic [1:0]        lost;
        taken = (choice[a][0] & same_class[a][c]) | (b_grant[outcome] & same_class[b][c]);
        lost[0] = (choice[c][0] & taken) != '0;
        lost[1] = (choice[c][1] & taken) != '0;
        if (!lost[0]) begin
          c_grant[outcome] = choice[c][0];
        end else if (!lost[1]) begin
          c_grant[outcome] = choice[c][1];
        end else begin
          c_grant[outcome] = choice[c][2];
        end
      end
      order_grant[r][c] = c_grant[b_lost];
    end
  end

  always_comb begin
    case (turn)
      2'd1:    grant = order_grant[1];
      2'd2:    grant = order_grant[2];
      default: grant = order_grant[0];
    endcase
  end

  assign pop = grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= '0;
    end else begin
      turn <= turn == 2'd2 ? 2'd0 : turn + 2'd1;
    end
  end

  for (genvar k = 0; k < LANES; k++) begin : g_rotation
    logic [SLICES-1:0] above_grant;

    always_comb begin
      for (int s = 0; s < SLICES; s++) begin
        logic below;
        below = 1'b0;
        for (int j = 0; j < s; j++) begin
          below |= grant[k][j];
        end
        above_grant[s] = below;
      end
    end

    // the grant comes late in the cycle, so a plain enable rather than a clock gate
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slice_after_last[k] <= '1;
      end else if (grant[k] != '0) begin
        slice_after_last[k] <= above_grant;
      end
    end
  end

  // Lane stage. The grants and the head classes are registered as they stand,
  // since the match fills the cycle, and the destination and unit selects are
  // formed from them in the next cycle.
  logic [LANES-1:0][SLICES-1:0]       lane_grant;
  logic [LANES-1:0][SLICES-1:0][1:0]  lane_class;
  logic [LANES-1:0]                   lane_valid;
  logic [LANES-1:0][3:0]              lane_dest;
  logic [SLICES-1:0][2*CLASSES-1:0]   lane_sel;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_grant <= '0;
      lane_class <= '0;
    end else begin
      lane_grant <= grant;
      lane_class <= head_class;
    end
  end

  always_comb begin
    lane_sel = '0;
    for (int k = 0; k < LANES; k++) begin
      lane_valid[k] = lane_grant[k] != '0;
      lane_dest[k] = '0;
      for (int s = 0; s < SLICES; s++) begin
        if (lane_grant[k][s]) begin
          lane_dest[k] |= {2'(s), lane_class[k][s]};
          for (int c = 0; c < CLASSES; c++) begin
            if (lane_class[k][s] == 2'(c)) begin
              lane_sel[s][2*c +: 2] |= 2'(k + 1);
            end
          end
        end
      end
    end
  end

  // spine stage
  logic [LANES-1:0] spine_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spine_valid <= '0;
      acc_sel <= '0;
    end else begin
      spine_valid <= lane_valid;
      acc_sel <= lane_sel;
    end
  end

  for (genvar k = 0; k < LANES; k++) begin : g_spine
    asb_top_register #(
      .WIDTH    (LANE_BITS),
      .HAS_RESET(1'b0)
    ) u_spine_lane (
      .clk    (clk),
      .rst_n  (rst_n),
      .scan_en(scan_en),
      .load   (lane_valid[k]),
      .d      ({lane_dest[k], pop_data[k]}),
      .q      (lane_data[k*LANE_BITS +: LANE_BITS])
    );
  end

  assign busy = (|lane_valid) || (|spine_valid);

endmodule
