// Reset synchronizer: asynchronous assertion, release after two clock edges
module asb_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Scan controls the reset straight from the pin. The bypass is a kit cell of
  // its own (stage2 or test_mode and the pin), because synthesis folded a
  // plain mux into the logic behind it, and the functional mode's constant on
  // test_mode then no longer cut the raw reset off from that logic. In scan
  // the pin also clears stage2, so the cell passes the pin.
  AO21x1_ASAP7_75t_L u_bypass (
    .A1(test_mode),
    .A2(rst_in_n),
    .B (stage2),
    .Y (rst_out_n)
  );

endmodule
