// AHB-Lite slave on fab_clk, the fabric half of the register crossing
//
// A transfer that passes the checks is held in the data phase while its
// request crosses to the core domain as a toggle through a two-flop
// synchronizer. The core answers by copying the toggle back, and we finish the
// transfer with the read data that the core left stable for us. Bad size,
// alignment or address, and any transfer while the core domain is in reset
// or just out of it, get the two-cycle ERROR response without crossing. The
// toggle leaves two cycles after its data is taken, once we know that the
// fabric reset had not fallen before.
module asb_ahb_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        scan_en,

  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,

  output logic        request,
  output logic        core_up,
  output logic [9:0]  request_address,
  output logic        request_write,
  output logic [31:0] request_data,
  input  logic        acknowledge,
  input  logic [31:0] response_data
);

  // mapped words, 0x000 to 0x05C and DTM at 0x100 to 0x13C
  localparam logic [9:0] LAST_CONTROL = 10'd23;
  localparam logic [9:0] FIRST_DTM = 10'd64;
  localparam logic [9:0] LAST_DTM = 10'd79;

  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ = 2'b11;

  typedef enum logic [2:0] {
    IDLE,
    DATA,
    WAIT,
    RESPOND,
    ERROR_FIRST,
    ERROR_SECOND,
    CAPTURED,
    SENDING
  } state_t;

  state_t state;
  state_t state_next;

  // resets as seen here
  // Both resets fall without regard to fab_clk. Where their assertion steers
  // the crossing, it comes through a synchronizer of its own first, so that
  // every flop that acts on it sees the same edge. The core reset's copy also
  // holds off new accesses for two cycles past its release.
  logic fabric_up;

  asb_sync2 u_core_release (
    .clk     (clk),
    .rst_n   (1'b1),
    .data_in (core_rst_n),
    .data_out(core_up)
  );

  asb_sync2 u_fabric_release (
    .clk     (clk),
    .rst_n   (1'b1),
    .data_in (rst_n),
    .data_out(fabric_up)
  );

  // address phase
  logic       take;
  logic [9:0] word;
  logic       mapped;
  logic       refused;
  logic [9:0] held_address;
  logic       held_write;

  assign take = hsel && (htrans == NONSEQ || htrans == SEQ) && hready;
  assign word = haddr[11:2];
  assign mapped = word <= LAST_CONTROL || (word >= FIRST_DTM && word <= LAST_DTM);
  assign refused = hsize != 3'd2 || haddr[1:0] != 2'd0 || !mapped || !core_up;

  asb_top_register #(
    .WIDTH    (11),
    .HAS_RESET(1'b0)
  ) u_held (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .load   (take),
    .d      ({hwrite, word}),
    .q      ({held_write, held_address})
  );

  // crossing
  // The acknowledge takes three flops, one more than the core reset's copy,
  // so that an acknowledge that the core reset brings on is never seen before
  // core_up falls.
  logic acknowledge_synced;
  logic acknowledge_late;
  logic crossing_idle;
  logic capture;
  logic [1:0] capture_delay;
  logic send;
  logic answered;

  asb_sync2 u_acknowledge_sync (
    .clk     (clk),
    .rst_n   (1'b1),
    .data_in (acknowledge),
    .data_out(acknowledge_synced)
  );

  always_ff @(posedge clk) begin
    acknowledge_late <= acknowledge_synced;
  end

  // A crossing left open by a fabric reset is allowed to finish first.
  assign crossing_idle = acknowledge_late == request;
  assign capture = state == DATA && core_up && crossing_idle;
  assign answered = state == WAIT && core_up && crossing_idle;

  // The address, write flag and data are taken at the first edge of the data
  // phase, and the toggle follows two edges later only if the fabric reset had
  // not fallen by the first. A fabric reset then never sends data that the
  // master no longer drove, and the toggle and its data never part.
  always_ff @(posedge clk) begin
    capture_delay <= {capture_delay[0], capture};
  end

  assign send = capture_delay[1] && fabric_up && core_up;

  // The toggle is cleared only when both resets are asserted, as at power-up.
  // The core side follows it through its own reset, so neither reset alone
  // ever has to clear it. A clear can come after the core domain has left its
  // reset, since core_up lags that release, so the core side takes no access
  // until it has seen core_up high for a while, and it absorbs the clear.
  always_ff @(posedge clk) begin
    if (!rst_n && !core_up) begin
      request <= 1'b0;
    end else begin
      request <= request ^ send;
    end
  end

  // write data is still driven at the first edge, since hreadyout is low
  asb_top_register #(
    .WIDTH    (43),
    .HAS_RESET(1'b0)
  ) u_request (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .load   (capture),
    .d      ({held_write, held_address, hwdata}),
    .q      ({request_write, request_address, request_data})
  );

  asb_top_register #(
    .WIDTH(32)
  ) u_hrdata (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .load   (answered && !request_write),
    .d      (response_data),
    .q      (hrdata)
  );

  // slave state
  always_comb begin
    state_next = state;
    case (state)
      IDLE, RESPOND, ERROR_SECOND: begin
        if (take) begin
          state_next = refused ? ERROR_FIRST : DATA;
        end else begin
          state_next = IDLE;
        end
      end
      DATA: begin
        if (!core_up) begin
          state_next = ERROR_FIRST;
        end else if (crossing_idle) begin
          state_next = CAPTURED;
        end
      end
      CAPTURED: state_next = core_up ? SENDING : ERROR_FIRST;
      SENDING:  state_next = core_up ? WAIT : ERROR_FIRST;
      WAIT: begin
        if (!core_up) begin
          state_next = ERROR_FIRST;
        end else if (crossing_idle) begin
          state_next = RESPOND;
        end
      end
      ERROR_FIRST: state_next = ERROR_SECOND;
      default: state_next = IDLE;
    endcase
  end

  // The first ERROR cycle is also kept in a flop of its own, which is known
  // from the first cycle of the fabric reset without a transfer. The state
  // under reset follows it, so that it leaves the unknown power-up value two
  // cycles into the reset.
  logic error_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_first <= take && !error_first;
    end else begin
      error_first <= state_next == ERROR_FIRST;
    end
  end

  // During the fabric reset the state only steps through IDLE and the two
  // ERROR cycles, so every transfer taken then is refused.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      if (take && !error_first) begin
        state <= ERROR_FIRST;
      end else if (error_first) begin
        state <= ERROR_SECOND;
      end else begin
        state <= IDLE;
      end
    end else begin
      state <= state_next;
    end
  end

  // outputs, with an access caught by the fabric reset dropped at once
  always_comb begin
    if (!rst_n) begin
      hreadyout = !error_first;
    end else begin
      hreadyout = state == IDLE || state == RESPOND || state == ERROR_SECOND;
    end
    hresp = state == ERROR_FIRST || state == ERROR_SECOND;
  end

endmodule
