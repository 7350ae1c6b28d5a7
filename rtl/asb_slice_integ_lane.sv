// One integrator lane, which updates the velocity and position of an atom every four cycles.
// The three axes follow each other a cycle apart through one multiplier, which multiplies F by
// the low and the high byte of dt/m, and then through the velocity add and the position add.
// The new position is compared with the home box, and in the last cycle the record is written
// back and handed to the export queue.
module asb_slice_integ_lane
  import asb_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       atom_load,
  input  logic [LOCAL_SLOT_BITS-1:0] atom_slot,
  input  logic [3:0][63:0]           bank_data,
  input  logic                       force_load,
  input  logic [2:0][31:0]           force_sum,
  input  logic [DTM_BITS-1:0]        dtm,
  input  logic [POS_SHIFT_BITS-1:0]  pos_shift,
  input  logic [2:0][31:0]           box_lo,
  input  logic [2:0][31:0]           box_hi,
  input  logic                       all_due,
  output logic                       busy,
  output logic                       finish,
  output logic                       outside,
  output logic                       leave,
  output logic [ATOM_BITS-1:0]       record
);

  localparam int TAG_BITS = ATOM_POS_BITS - 96;

  // axis 3 never occurs, and reads as z
  function automatic logic [31:0] pick(input logic [2:0][31:0] words, input logic [1:0] axis);
    case (axis)
      2'd0:    pick = words[0];
      2'd1:    pick = words[1];
      default: pick = words[2];
    endcase
  endfunction

  logic [2:0][31:0]      atom_position;
  logic [2:0][31:0]      atom_velocity;
  logic [TAG_BITS-1:0]  atom_tag;
  logic [2:0][31:0]      force_q;
  logic [DTM_BITS-1:0]   dtm_q;

  logic                  feed_valid;
  logic [1:0]            feed_axis;
  logic signed [31:0]    feed_force;
  logic signed [39:0]    product_low;
  logic signed [39:0]    product_high;

  logic                  mul_valid;
  logic [1:0]            mul_axis;
  logic [39:0]           mul_low;
  logic [39:0]           mul_high;
  logic [31:0]           mul_velocity;
  logic [31:0]           mul_position;
  logic [47:0]           velocity_sum;

  logic                  vel_valid;
  logic [1:0]            vel_axis;
  logic [31:0]           new_velocity;
  logic [31:0]           vel_position;
  logic signed [31:0]    step;
  logic [31:0]           new_position;

  logic [2:0][31:0]      record_position;
  logic [2:0][31:0]      record_velocity;
  logic [TAG_BITS-1:0]  record_tag;

  logic                  check_valid;
  logic [1:0]            check_axis;
  logic signed [31:0]    check_position;
  logic signed [31:0]    check_low;
  logic signed [31:0]    check_high;
  logic                  beyond;

  logic atom_clk;
  logic tag_clk;
  logic force_clk;
  logic dtm_clk;
  logic mul_clk;
  logic vel_clk;
  logic record_tag_clk;
  logic [2:0] axis_clk;

  // Atom from the banks. Position, velocity and force shift down an axis per cycle, so the
  // multiplier always takes word 0 and no axis select lies in front of it.
  asb_clock_gate u_atom_gate (
    .clk      (clk),
    .enable   (atom_load | feed_valid | !rst_n),
    .scan_en  (scan_en),
    .gated_clk(atom_clk)
  );

  always_ff @(posedge atom_clk) begin
    if (atom_load) begin
      atom_position <= {bank_data[1][31:0], bank_data[0]};
      atom_velocity <= {bank_data[3][31:0], bank_data[2]};
    end else begin
      atom_position <= {atom_position[2], atom_position[2:1]};
      atom_velocity <= {atom_velocity[2], atom_velocity[2:1]};
    end
  end

  asb_clock_gate u_tag_gate (
    .clk      (clk),
    .enable   (atom_load | !rst_n),
    .scan_en  (scan_en),
    .gated_clk(tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    atom_tag <= {atom_slot, bank_data[1][54:32]};
  end

  // summed force and dt/m, a cycle later
  asb_clock_gate u_force_gate (
    .clk      (clk),
    .enable   (force_load | feed_valid | !rst_n),
    .scan_en  (scan_en),
    .gated_clk(force_clk)
  );

  always_ff @(posedge force_clk) begin
    if (force_load) begin
      force_q <= force_sum;
    end else begin
      force_q <= {force_q[2], force_q[2:1]};
    end
  end

  asb_clock_gate u_dtm_gate (
    .clk      (clk),
    .enable   (force_load | !rst_n),
    .scan_en  (scan_en),
    .gated_clk(dtm_clk)
  );

  always_ff @(posedge dtm_clk) begin
    dtm_q <= dtm;
  end

  // axis sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feed_valid <= 1'b0;
      feed_axis <= 2'd0;
    end else begin
      feed_valid <= force_load || (feed_valid && feed_axis != 2'd2);
      feed_axis <= (force_load || feed_axis == 2'd2) ? 2'd0 : feed_axis + 2'(feed_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mul_valid <= 1'b0;
      vel_valid <= 1'b0;
      check_valid <= 1'b0;
      finish <= 1'b0;
    end else begin
      mul_valid <= feed_valid;
      vel_valid <= mul_valid;
      check_valid <= vel_valid;
      finish <= check_valid && check_axis == 2'd2;
    end
  end

  // multiplier, low and high byte of dt/m
  assign feed_force = force_q[0];
  assign product_low = feed_force * $signed({1'b0, dtm_q[7:0]});
  assign product_high = feed_force * $signed({1'b0, dtm_q[15:8]});

  asb_clock_gate u_mul_gate (
    .clk      (clk),
    .enable   (feed_valid | !rst_n),
    .scan_en  (scan_en),
    .gated_clk(mul_clk)
  );

  always_ff @(posedge mul_clk) begin
    mul_axis <= feed_axis;
    mul_low <= product_low;
    mul_high <= product_high;
    mul_velocity <= atom_velocity[0];
    mul_position <= atom_position[0];
  end

  // The velocity sits 16 bits up, so bits 47:16 of the three-way sum are v + (F * DTM) >>> 16
  // with the product never rounded on its own.
  assign velocity_sum = {mul_velocity, 16'd0} + {{8{mul_low[39]}}, mul_low} + {mul_high, 8'd0};

  asb_clock_gate u_vel_gate (
    .clk      (clk),
    .enable   (mul_valid | !rst_n),
    .scan_en  (scan_en),
    .gated_clk(vel_clk)
  );

  always_ff @(posedge vel_clk) begin
    vel_axis <= mul_axis;
    new_velocity <= velocity_sum[47:16];
    vel_position <= mul_position;
  end

  // position step
  assign step = $signed(new_velocity) >>> pos_shift;
  assign new_position = vel_position + step;

  for (genvar a = 0; a < 3; a++) begin : g_axis
    logic [31:0] position;
    logic [31:0] velocity;

    asb_clock_gate u_axis_gate (
      .clk      (clk),
      .enable   ((vel_valid && vel_axis == 2'(a)) | !rst_n),
      .scan_en  (scan_en),
      .gated_clk(axis_clk[a])
    );

    always_ff @(posedge axis_clk[a]) begin
      position <= new_position;
      velocity <= new_velocity;
    end

    assign record_position[a] = position;
    assign record_velocity[a] = velocity;
  end

  // ID, type and slot move on while the atom register still holds them
  asb_clock_gate u_record_tag_gate (
    .clk      (clk),
    .enable   ((feed_valid && feed_axis == 2'd2) | !rst_n),
    .scan_en  (scan_en),
    .gated_clk(record_tag_clk)
  );

  always_ff @(posedge record_tag_clk) begin
    record_tag <= atom_tag;
  end

  // home box, one axis a cycle
  always_ff @(posedge clk) begin
    check_axis <= vel_axis;
  end

  assign check_position = pick(record_position, check_axis);
  assign check_low = pick(box_lo, check_axis);
  assign check_high = pick(box_hi, check_axis);
  assign beyond = check_position < check_low || check_position > check_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outside <= 1'b0;
    end else if (check_valid) begin
      outside <= beyond || (outside && check_axis != 2'd0);
    end
  end

  // atoms come at least four cycles apart
  a_spacing: assert property (@(posedge clk) disable iff (!rst_n) force_load |-> !feed_valid);

  assign leave = outside && all_due;
  assign record = {record_velocity, record_tag, record_position};
  assign busy = feed_valid | mul_valid | vel_valid | check_valid | finish;

endmodule
