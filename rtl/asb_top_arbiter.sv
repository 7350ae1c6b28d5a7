// Round-robin arbiter, in which the requester after the last one served goes first
module asb_top_arbiter #(
  parameter int N = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [N-1:0] request,
  input  logic         advance,
  output logic [N-1:0] grant
);

  logic [N-1:0] after_last;
  logic [N-1:0] masked;
  logic [N-1:0] above_grant;

  assign masked = request & after_last;

  always_comb begin
    if (masked != '0) begin
      grant = masked & (~masked + N'(1));
    end else begin
      grant = request & (~request + N'(1));
    end
  end

  assign above_grant = ~(grant | (grant - N'(1)));

  asb_top_register #(
    .WIDTH      (N),
    .RESET_VALUE({N{1'b1}})
  ) u_after_last (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .load   (advance && (grant != '0)),
    .d      (above_grant),
    .q      (after_last)
  );

endmodule
