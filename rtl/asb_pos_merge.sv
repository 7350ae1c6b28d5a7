// Position export merge, from slice beats to one word per cycle on pos_
//
// Each slice sends a word as two 64-bit beats. We keep the low beat, build the
// word when the high beat comes, and hold one word per slice. A round-robin
// arbiter loads the port register beside the pins, which takes a new word in
// every cycle that the old one leaves. px_ready is a register and only lets a
// high beat in when the slice's word register will be free for it.
module asb_pos_merge
  import asb_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  input  logic [SLICES-1:0]            px_valid,
  output logic [SLICES-1:0]            px_ready,
  input  logic [SLICES-1:0][63:0]      px_data,
  input  logic [SLICES-1:0]            px_last,

  output logic                         pos_valid,
  input  logic                         pos_ready,
  output logic [POS_BITS-1:0]          pos_data,

  output logic                         busy,
  output logic                         taken,
  output logic [SLOT_BITS-1:0]         taken_slot
);

  logic [SLICES-1:0]                word_valid;
  logic [SLICES-1:0][POS_BITS-1:0]  word;
  logic [SLICES-1:0]                low_valid;
  logic [SLICES-1:0]                grant;
  logic                             port_load;
  logic [SLICES-1:0]                send;

  assign port_load = !pos_valid || pos_ready;
  assign send = grant & {SLICES{port_load}};

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    logic        take;
    logic        take_low;
    logic        take_high;
    logic [63:0] low;
    logic        low_valid_next;
    logic        word_valid_next;

    assign take = px_valid[s] && px_ready[s];
    assign take_low = take && !px_last[s];
    assign take_high = take && px_last[s];

    asb_top_register #(
      .WIDTH    (64),
      .HAS_RESET(1'b0)
    ) u_low (
      .clk    (clk),
      .rst_n  (rst_n),
      .scan_en(scan_en),
      .load   (take_low),
      .d      (px_data[s]),
      .q      (low)
    );

    asb_top_register #(
      .WIDTH    (POS_BITS),
      .HAS_RESET(1'b0)
    ) u_word (
      .clk    (clk),
      .rst_n  (rst_n),
      .scan_en(scan_en),
      .load   (take_high),
      .d      ({px_data[s], low}),
      .q      (word[s])
    );

    assign low_valid_next = take_low || (low_valid[s] && !take_high);
    assign word_valid_next = take_high || (word_valid[s] && !send[s]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        low_valid[s] <= 1'b0;
        word_valid[s] <= 1'b0;
        px_ready[s] <= 1'b0;
      end else begin
        low_valid[s] <= low_valid_next;
        word_valid[s] <= word_valid_next;
        px_ready[s] <= !low_valid_next || !word_valid_next;
      end
    end
  end

  asb_top_arbiter #(
    .N(SLICES)
  ) u_arbiter (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .request(word_valid),
    .advance(port_load),
    .grant  (grant)
  );

  // port register
  logic [POS_BITS-1:0] chosen;

  always_comb begin
    chosen = '0;
    for (int s = 0; s < SLICES; s++) begin
      if (grant[s]) begin
        chosen |= word[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pos_valid <= 1'b0;
    end else begin
      pos_valid <= word_valid != '0 || (pos_valid && !pos_ready);
    end
  end

  asb_top_register #(
    .WIDTH    (POS_BITS),
    .HAS_RESET(1'b0)
  ) u_port_word (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .load   (port_load && word_valid != '0),
    .d      (chosen),
    .q      (pos_data)
  );

  assign busy = pos_valid || (|word_valid) || (|low_valid);

  // words taken, for the migration unit to follow its inserts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken <= 1'b0;
    end else begin
      taken <= pos_valid && pos_ready;
    end
  end

  asb_top_register #(
    .WIDTH    (SLOT_BITS),
    .HAS_RESET(1'b0)
  ) u_taken_slot (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .load   (pos_valid && pos_ready),
    .d      (pos_data[POS_SLOT_LSB +: SLOT_BITS]),
    .q      (taken_slot)
  );

endmodule
