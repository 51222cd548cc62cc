// Vectoring CORDIC from the rotated phasor to a 16-bit angle
//
// The phasor is folded into the right half-plane at E11, with the angle
// accumulator z starting at pi when it was turned. Eight stages of two
// iterations each then rotate it onto the x axis and sum the micro-rotation
// angles in z (LSB pi/2^23). The last stage also adds the rounding constant
// of rnd(z, 8), so the angle register takes the top 16 bits of z directly.
module demod_atan (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic [15:0] r_i,
  input  logic [15:0] r_q,
  input  logic        r_zero,
  input  logic        r_valid,
  input  logic        angle_zero,
  output logic [15:0] angle,
  output logic        angle_valid
);

  localparam int STAGES = 8;

  // atan(2^-i) with LSB pi/2^23
  function automatic logic [23:0] arctan(input int index);
    case (index)
      0: arctan = 24'd2097152;
      1: arctan = 24'd1238021;
      2: arctan = 24'd654136;
      3: arctan = 24'd332050;
      4: arctan = 24'd166669;
      5: arctan = 24'd83416;
      6: arctan = 24'd41718;
      7: arctan = 24'd20860;
      8: arctan = 24'd10430;
      9: arctan = 24'd5215;
      10: arctan = 24'd2608;
      11: arctan = 24'd1304;
      12: arctan = 24'd652;
      13: arctan = 24'd326;
      14: arctan = 24'd163;
      default: arctan = 24'd81;
    endcase
  endfunction

  // Stage valid bits, E11 to E19
  logic [STAGES:0] valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[STAGES-1:0], r_valid};
    end
  end

  assign angle_valid = valid[STAGES];

  // E11: fold into the right half-plane
  logic               fold_clk;
  logic signed [15:0] phasor_i;
  logic signed [15:0] phasor_q;
  logic signed [16:0] fold_x;
  logic signed [16:0] fold_y;
  logic               fold_turned;
  logic               fold_down;
  logic               fold_zero;

  demod_icg u_gate_fold (.clk(clk), .enable(r_valid), .test_enable(scan_mode), .gated_clk(fold_clk));

  assign phasor_i = r_i;
  assign phasor_q = r_q;

  always_ff @(posedge fold_clk) begin
    fold_x <= phasor_i[15] ? -17'(phasor_i) : 17'(phasor_i);
    fold_y <= phasor_i[15] ? -17'(phasor_q) : 17'(phasor_q);
    fold_turned <= phasor_i[15];
    fold_down <= phasor_i[15] ? (phasor_q <= 16'sd0) : (phasor_q >= 16'sd0);
    fold_zero <= r_zero;
  end

  // E12 to E19: two iterations a stage
  //
  // Each stage also registers the direction of its first iteration (y >= 0)
  // apart from the sign bit of y, which halves the load on both. The second
  // iteration is computed for both directions and selected by the sign of the
  // first one's y, so that this sign does not wait on the second adders.
  logic signed [22:0] x [0:STAGES-1];
  logic signed [22:0] y [0:STAGES-1];
  logic [23:0]        z [0:STAGES-1];
  logic               down [0:STAGES-1];
  logic               zero [0:STAGES-1];

  assign x[0] = 23'(fold_x) <<< 5;
  assign y[0] = 23'(fold_y) <<< 5;
  assign z[0] = {fold_turned, 23'd0};
  assign down[0] = fold_down;
  assign zero[0] = fold_zero;

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    localparam int FIRST = 2 * stage;
    localparam int SECOND = 2 * stage + 1;
    localparam logic [23:0] ROUNDING = (stage == STAGES - 1) ? 24'd128 : 24'd0;
    localparam logic [23:0] ANGLE_FIRST = arctan(FIRST);
    localparam logic [23:0] ANGLE_SECOND = arctan(SECOND);

    logic               stage_clk;
    logic               down_first;
    logic               down_second;
    logic signed [22:0] y_mid;
    logic [23:0]        z_step;
    logic [23:0]        z_next;

    demod_icg u_gate (.clk(clk), .enable(valid[stage]), .test_enable(scan_mode), .gated_clk(stage_clk));

    // A negative y turns the vector up, any other y turns it down.
    assign down_first = down[stage];
    assign y_mid = y[stage][22] ? y[stage] + (x[stage] >>> FIRST) : y[stage] - (x[stage] >>> FIRST);

    assign down_second = !y_mid[22];

    always_comb begin
      case ({down_first, down_second})
        2'b11: z_step = ANGLE_FIRST + ANGLE_SECOND + ROUNDING;
        2'b10: z_step = ANGLE_FIRST - ANGLE_SECOND + ROUNDING;
        2'b01: z_step = ROUNDING - ANGLE_FIRST + ANGLE_SECOND;
        default: z_step = ROUNDING - ANGLE_FIRST - ANGLE_SECOND;
      endcase
    end

    assign z_next = z[stage] + z_step;

    if (stage < STAGES - 1) begin : g_carry
      logic signed [22:0] x_mid;
      logic signed [22:0] x_down;
      logic signed [22:0] y_down;
      logic signed [22:0] x_up;
      logic signed [22:0] y_up;
      logic signed [22:0] x_next;
      logic signed [22:0] y_next;
      logic signed [22:0] x_reg;
      logic signed [22:0] y_reg;
      logic [23:0]        z_reg;
      logic               down_reg;
      logic               zero_reg;

      assign x_mid = down_first ? x[stage] + (y[stage] >>> FIRST) : x[stage] - (y[stage] >>> FIRST);

      assign x_down = x_mid + (y_mid >>> SECOND);
      assign y_down = y_mid - (x_mid >>> SECOND);
      assign x_up = x_mid - (y_mid >>> SECOND);
      assign y_up = y_mid + (x_mid >>> SECOND);
      assign x_next = down_second ? x_down : x_up;
      assign y_next = down_second ? y_down : y_up;

      always_ff @(posedge stage_clk) begin
        x_reg <= x_next;
        y_reg <= y_next;
        z_reg <= z_next;
        down_reg <= !y_next[22];
        zero_reg <= zero[stage];
      end

      assign x[stage+1] = x_reg;
      assign y[stage+1] = y_reg;
      assign z[stage+1] = z_reg;
      assign down[stage+1] = down_reg;
      assign zero[stage+1] = zero_reg;
    end else begin : g_angle
      always_ff @(posedge stage_clk) begin
        if (zero[stage] || angle_zero) begin
          angle <= 16'd0;
        end else begin
          angle <= z_next[23:8];
        end
      end
    end
  end

endmodule
