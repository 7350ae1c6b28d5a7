// Register bank with a load enable, clocked through its own clock gate
module asb_top_register #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0,
  parameter bit HAS_RESET = 1'b1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             load,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic gated_clk;
  logic enable;

  // A bank with a reset opens its gate during reset to see the reset edge. One
  // without a reset loads only on load, since data taken under a reset can land
  // in a register that another domain still reads.
  assign enable = HAS_RESET ? load || !rst_n : load;

  asb_clock_gate u_gate (
    .clk      (clk),
    .enable   (enable),
    .scan_en  (scan_en),
    .gated_clk(gated_clk)
  );

  if (HAS_RESET) begin : g_reset
    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        q <= RESET_VALUE;
      end else begin
        q <= d;
      end
    end
  end else begin : g_data
    always_ff @(posedge gated_clk) begin
      q <= d;
    end
  end

endmodule
