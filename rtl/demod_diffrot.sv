// Differential phasor, offset rotation and offset update
//
// Each bin value v is multiplied by the conjugate of the bin's previous phasor
// p. The product P is normalized into d and scaled into a by a working
// exponent, which is the stored exponent s raised where needed so that a holds
// P without clipping. Then d is rotated by the conjugate of the stored offset
// estimate e, while e, aligned to the working exponent, takes one dithered
// averaging step towards a, and its exponent falls by one when a small e
// leaves room. Every multiplier is split over two register stages on the low
// and high halves of its stored operand (p or e), so each stage holds one
// compression tree and one adder.
module demod_diffrot (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic [15:0] v_i,
  input  logic [15:0] v_q,
  input  logic        v_valid,
  input  logic [63:0] prev_word,
  input  logic [1:0]  mode,
  input  logic [3:0]  offset_gain,
  output logic [63:0] next_word,
  output logic        next_valid,
  output logic [15:0] r_i,
  output logic [15:0] r_q,
  output logic        r_zero,
  output logic        r_valid
);

  localparam logic [1:0] MODE_PRIMING = 2'd0;
  localparam logic [1:0] MODE_SEEDING = 2'd1;

  // Clips a rounded value to 16 bits
  function automatic logic signed [15:0] saturate16(input logic signed [33:0] value);
    if (value[33:15] == {19{value[33]}}) begin
      saturate16 = value[15:0];
    end else if (value[33]) begin
      saturate16 = 16'sh8000;
    end else begin
      saturate16 = 16'sh7fff;
    end
  endfunction

  // rnd(P, s) clipped to 16 bits, with s given one-hot. The quotient is a bit
  // selection and the rounding a 16-bit increment, because the sum can only
  // leave the range at 0x7fff, which is also the clipped value.
  function automatic logic signed [15:0] scale_round(input logic signed [30:0] product, input logic [15:0] select);
    logic [15:0] quotient;
    logic        round_bit;
    logic        too_large;
    logic [14:0] sign_differs;

    quotient = 16'd0;
    round_bit = 1'b0;
    too_large = 1'b0;
    sign_differs = product[29:15] ^ {15{product[30]}};

    for (int shift = 0; shift < 16; shift++) begin
      quotient = quotient | ({16{select[shift]}} & product[shift +: 16]);
      if (shift > 0) begin
        round_bit = round_bit | (select[shift] & product[shift - 1]);
      end
      if (shift < 15) begin
        too_large = too_large | (select[shift] & (|(sign_differs >> shift)));
      end
    end

    if (too_large) begin
      scale_round = product[30] ? 16'sh8000 : 16'sh7fff;
    end else if (quotient == 16'h7fff) begin
      scale_round = 16'sh7fff;
    end else begin
      scale_round = quotient + 16'(round_bit);
    end
  endfunction

  // rnd(x, s) with s given one-hot, for an x whose quotient fits in 16 bits
  function automatic logic signed [15:0] select_round(input logic [30:0] word, input logic [15:0] select);
    logic [15:0] quotient;
    logic        round_bit;

    quotient = 16'd0;
    round_bit = 1'b0;

    for (int shift = 0; shift < 16; shift++) begin
      quotient = quotient | ({16{select[shift]}} & word[shift +: 16]);
      if (shift > 0) begin
        round_bit = round_bit | (select[shift] & word[shift - 1]);
      end
    end

    select_round = quotient + 16'(round_bit);
  endfunction

  // Position of the set bit of a one-hot word
  function automatic logic [3:0] one_hot_index(input logic [15:0] select);
    one_hot_index = 4'd0;
    for (int position = 0; position < 16; position++) begin
      if (select[position]) begin
        one_hot_index = one_hot_index | 4'(position);
      end
    end
  endfunction

  // Leading zeros of a 32-bit word, 32 for zero
  function automatic logic [5:0] leading_zeros(input logic [31:0] word);
    logic [31:0] rest;
    leading_zeros = 6'd0;
    rest = word;
    if (rest[31:16] == 16'd0) begin
      leading_zeros[4] = 1'b1;
      rest = rest << 16;
    end
    if (rest[31:24] == 8'd0) begin
      leading_zeros[3] = 1'b1;
      rest = rest << 8;
    end
    if (rest[31:28] == 4'd0) begin
      leading_zeros[2] = 1'b1;
      rest = rest << 4;
    end
    if (rest[31:30] == 2'd0) begin
      leading_zeros[1] = 1'b1;
      rest = rest << 2;
    end
    if (!rest[31]) begin
      leading_zeros[0] = 1'b1;
    end
    if (word == 32'd0) begin
      leading_zeros = 6'd32;
    end
  endfunction

  // Dither register after the 20 steps of one bin
  function automatic logic [30:0] dither_advance(input logic [30:0] state);
    logic [30:0] advanced;
    advanced = state;
    for (int step = 0; step < 20; step++) begin
      advanced = {advanced[29:0], advanced[30] ^ advanced[27]};
    end
    dither_advance = advanced;
  endfunction

  // Stage valid bits
  logic valid5;
  logic valid6;
  logic valid7;
  logic valid8;
  logic valid9;
  logic valid10;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid5 <= 1'b0;
      valid6 <= 1'b0;
      valid7 <= 1'b0;
      valid8 <= 1'b0;
      valid9 <= 1'b0;
      valid10 <= 1'b0;
    end else begin
      valid5 <= v_valid;
      valid6 <= valid5;
      valid7 <= valid6;
      valid8 <= valid7;
      valid9 <= valid8;
      valid10 <= valid9;
    end
  end

  assign next_valid = valid10;
  assign r_valid = valid10;

  // Stage clock gates
  logic clk5;
  logic clk6;
  logic clk6_imag;
  logic clk7;
  logic clk7_imag;
  logic clk8;
  logic clk9;
  logic clk10;

  demod_icg u_gate5 (.clk(clk), .enable(v_valid), .test_enable(scan_mode), .gated_clk(clk5));
  demod_icg u_gate6 (.clk(clk), .enable(valid5), .test_enable(scan_mode), .gated_clk(clk6));
  demod_icg u_gate6_imag (.clk(clk), .enable(valid5), .test_enable(scan_mode), .gated_clk(clk6_imag));
  demod_icg u_gate7 (.clk(clk), .enable(valid6), .test_enable(scan_mode), .gated_clk(clk7));
  demod_icg u_gate7_imag (.clk(clk), .enable(valid6), .test_enable(scan_mode), .gated_clk(clk7_imag));
  demod_icg u_gate8 (.clk(clk), .enable(valid7), .test_enable(scan_mode), .gated_clk(clk8));
  demod_icg u_gate9 (.clk(clk), .enable(valid8), .test_enable(scan_mode), .gated_clk(clk9));
  demod_icg u_gate10 (.clk(clk), .enable(valid9), .test_enable(scan_mode), .gated_clk(clk10));

  // E5: partial products of v and conj(p), new previous phasor
  logic signed [15:0] value_i;
  logic signed [15:0] value_q;
  logic signed [7:0]  prev_i_low;
  logic signed [7:0]  prev_q_low;
  logic signed [6:0]  prev_i_high;
  logic signed [6:0]  prev_q_high;
  logic signed [15:0] quarter_i;
  logic signed [15:0] quarter_q;

  assign value_i = v_i;
  assign value_q = v_q;
  assign prev_i_low = {1'b0, prev_word[6:0]};
  assign prev_i_high = prev_word[13:7];
  assign prev_q_low = {1'b0, prev_word[20:14]};
  assign prev_q_high = prev_word[27:21];
  assign quarter_i = ((value_i >>> 1) + 16'sd1) >>> 1;
  assign quarter_q = ((value_q >>> 1) + 16'sd1) >>> 1;

  logic signed [23:0] p_low_i5;
  logic signed [23:0] p_high_i5;
  logic signed [23:0] p_low_q5;
  logic signed [23:0] p_high_q5;
  logic [27:0]        phasor5;
  logic [31:0]        offset5;
  logic [3:0]         exponent5;

  always_ff @(posedge clk5) begin
    p_low_i5 <= value_i * prev_i_low + value_q * prev_q_low;
    p_high_i5 <= value_i * prev_i_high + value_q * prev_q_high;
    p_low_q5 <= value_q * prev_i_low - value_i * prev_q_low;
    p_high_q5 <= value_q * prev_i_high - value_i * prev_q_high;
    phasor5[13:0] <= (quarter_i == 16'sd8192) ? 14'h1fff : quarter_i[13:0];
    phasor5[27:14] <= (quarter_q == 16'sd8192) ? 14'h1fff : quarter_q[13:0];
    offset5 <= prev_word[59:28];
    exponent5 <= prev_word[63:60];
  end

  // E6: P, its shared count of redundant sign bits, working exponent
  logic signed [30:0] p_sum_i;
  logic signed [30:0] p_sum_q;
  logic [29:0]        p_sign_free;
  logic [4:0]         p_shift;

  assign p_sum_i = (p_high_i5 <<< 7) + p_low_i5;
  assign p_sum_q = (p_high_q5 <<< 7) + p_low_q5;
  assign p_sign_free = (p_sum_i[29:0] ^ {30{p_sum_i[30]}}) | (p_sum_q[29:0] ^ {30{p_sum_q[30]}});
  assign p_shift = 5'(leading_zeros({p_sign_free, 2'b11}));

  // The lowest exponent that holds P is at least k exactly when P has a
  // significant bit at 14 + k or above. The working exponent is formed as a
  // thermometer code from those bits rather than from p_shift, to keep the
  // sign count off this path.
  logic [16:0] minimum_thermometer;
  logic [16:0] stored_thermometer;
  logic [16:0] average_thermometer;

  always_comb begin
    for (int position = 0; position < 17; position++) begin
      minimum_thermometer[position] = position == 0 || (position < 16 && (|(p_sign_free >> (14 + position))));
      stored_thermometer[position] = position <= int'(exponent5);
    end
  end

  // The seeding pulse uses the lowest exponent, whatever is stored.
  assign average_thermometer = (mode == MODE_SEEDING) ? minimum_thermometer : (minimum_thermometer | stored_thermometer);

  // One-hot working exponent, decoded here so that E7 selects bits instead of shifting
  logic [15:0] scale_select;

  assign scale_select = average_thermometer[15:0] & ~average_thermometer[16:1];

  // e on the scale of P, so that the select of a also aligns it. Outside
  // seeding s_a >= s, so the aligned quotient always fits in 16 bits.
  logic [30:0] scaled_offset_i;
  logic [30:0] scaled_offset_q;

  assign scaled_offset_i = {{15{offset5[15]}}, offset5[15:0]} << exponent5;
  assign scaled_offset_q = {{15{offset5[31]}}, offset5[31:16]} << exponent5;

  // The Q half loads from its own clock gate. On one gate yosys would merge
  // the two scale registers, and every select bit would drive both halves.
  logic signed [30:0] p_i6;
  logic signed [30:0] p_q6;
  logic [15:0]        scale_i6;
  logic [15:0]        scale_q6;
  logic [30:0]        scaled_offset_i6;
  logic [30:0]        scaled_offset_q6;
  logic [4:0]         p_shift6;
  logic [27:0]        phasor6;
  logic [31:0]        offset6;
  logic [3:0]         exponent6;

  always_ff @(posedge clk6) begin
    p_i6 <= p_sum_i;
    scale_i6 <= scale_select;
    scaled_offset_i6 <= scaled_offset_i;
    p_shift6 <= p_shift;
    phasor6 <= phasor5;
    offset6 <= offset5;
    exponent6 <= exponent5;
  end

  always_ff @(posedge clk6_imag) begin
    p_q6 <= p_sum_q;
    scale_q6 <= scale_select;
    scaled_offset_q6 <= scaled_offset_q;
  end

  // E7: normalized d, scaled a, aligned e
  logic signed [30:0] p_norm_i;
  logic signed [30:0] p_norm_q;
  logic signed [17:0] d_round_i;
  logic signed [17:0] d_round_q;

  assign p_norm_i = p_i6 <<< p_shift6;
  assign p_norm_q = p_q6 <<< p_shift6;
  assign d_round_i = ($signed(p_norm_i[30:14]) + 18'sd1) >>> 1;
  assign d_round_q = ($signed(p_norm_q[30:14]) + 18'sd1) >>> 1;

  // The exponent may fall only above the lowest one, s + n >= 16 with s > 0.
  logic [5:0] exponent_sum;
  logic       fall_allowed;

  assign exponent_sum = 6'(exponent6) + 6'(p_shift6);
  assign fall_allowed = mode != MODE_SEEDING && exponent6 != 4'd0 && exponent_sum >= 6'd16;

  // Each half of the rotation (R_I and R_Q) gets its own copy of d and e
  // behind its own clock gate, so that an operand bit drives one multiplier
  // pair rather than two.
  logic signed [15:0] d_i7;
  logic signed [15:0] d_q7;
  logic signed [15:0] e_i7;
  logic signed [15:0] e_q7;
  logic signed [15:0] imag_d_i7;
  logic signed [15:0] imag_d_q7;
  logic signed [15:0] imag_e_i7;
  logic signed [15:0] imag_e_q7;
  logic signed [15:0] a_i7;
  logic signed [15:0] a_q7;
  logic signed [15:0] aligned_i7;
  logic signed [15:0] aligned_q7;
  logic [3:0]         exponent7;
  logic               fall7;
  logic [27:0]        phasor7;

  always_ff @(posedge clk7) begin
    d_i7 <= saturate16(d_round_i);
    d_q7 <= saturate16(d_round_q);
    e_i7 <= offset6[15:0];
    e_q7 <= offset6[31:16];
    a_i7 <= scale_round(p_i6, scale_i6);
    aligned_i7 <= select_round(scaled_offset_i6, scale_i6);
    exponent7 <= one_hot_index(scale_i6);
    fall7 <= fall_allowed;
    phasor7 <= phasor6;
  end

  always_ff @(posedge clk7_imag) begin
    imag_d_i7 <= saturate16(d_round_i);
    imag_d_q7 <= saturate16(d_round_q);
    imag_e_i7 <= offset6[15:0];
    imag_e_q7 <= offset6[31:16];
    a_q7 <= scale_round(p_q6, scale_q6);
    aligned_q7 <= select_round(scaled_offset_q6, scale_q6);
  end

  // E8: partial products of d and conj(e), offset difference
  logic signed [8:0]  e_i_low;
  logic signed [8:0]  e_q_low;
  logic signed [7:0]  e_i_high;
  logic signed [7:0]  e_q_high;
  logic signed [8:0]  imag_e_i_low;
  logic signed [8:0]  imag_e_q_low;
  logic signed [7:0]  imag_e_i_high;
  logic signed [7:0]  imag_e_q_high;
  logic signed [15:0] base_i;
  logic signed [15:0] base_q;

  assign e_i_low = {1'b0, e_i7[7:0]};
  assign e_i_high = e_i7[15:8];
  assign e_q_low = {1'b0, e_q7[7:0]};
  assign e_q_high = e_q7[15:8];
  assign imag_e_i_low = {1'b0, imag_e_i7[7:0]};
  assign imag_e_i_high = imag_e_i7[15:8];
  assign imag_e_q_low = {1'b0, imag_e_q7[7:0]};
  assign imag_e_q_high = imag_e_q7[15:8];

  // On the seeding pulse the base is zero, so the update below yields e' = a.
  assign base_i = (mode == MODE_SEEDING) ? 16'sd0 : aligned_i7;
  assign base_q = (mode == MODE_SEEDING) ? 16'sd0 : aligned_q7;

  logic signed [24:0] r_low_i8;
  logic signed [24:0] r_high_i8;
  logic signed [24:0] r_low_q8;
  logic signed [24:0] r_high_q8;
  logic signed [16:0] diff_i8;
  logic signed [16:0] diff_q8;
  logic signed [15:0] base_i8;
  logic signed [15:0] base_q8;
  logic [3:0]         exponent8;
  logic               fall8;
  logic [27:0]        phasor8;

  // The dither advances at E8 for every bin in any mode, so it already holds
  // this bin's state at E9. It stays on the ungated clock with an enable, so
  // that its reset to 1 always acts, because an LFSR at zero never leaves it.
  logic [30:0] dither8;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dither8 <= 31'd1;
    end else if (valid7) begin
      dither8 <= dither_advance(dither8);
    end
  end

  always_ff @(posedge clk8) begin
    r_low_i8 <= d_i7 * e_i_low + d_q7 * e_q_low;
    r_high_i8 <= d_i7 * e_i_high + d_q7 * e_q_high;
    r_low_q8 <= imag_d_q7 * imag_e_i_low - imag_d_i7 * imag_e_q_low;
    r_high_q8 <= imag_d_q7 * imag_e_i_high - imag_d_i7 * imag_e_q_high;
    diff_i8 <= a_i7 - base_i;
    diff_q8 <= a_q7 - base_q;
    base_i8 <= base_i;
    base_q8 <= base_q;
    exponent8 <= exponent7;
    fall8 <= fall7;
    phasor8 <= phasor7;
  end

  // E9: R and its shared sign count, dithered averaging step
  logic signed [32:0] r_sum_i;
  logic signed [32:0] r_sum_q;
  logic [31:0]        r_sign_free;
  logic [9:0]         dither_mask;
  logic signed [17:0] dither_i;
  logic signed [17:0] dither_q;
  logic signed [17:0] step_full_i;
  logic signed [17:0] step_full_q;
  logic signed [15:0] step_i;
  logic signed [15:0] step_q;

  assign r_sum_i = (r_high_i8 <<< 8) + r_low_i8;
  assign r_sum_q = (r_high_q8 <<< 8) + r_low_q8;
  assign r_sign_free = (r_sum_i[31:0] ^ {32{r_sum_i[32]}}) | (r_sum_q[31:0] ^ {32{r_sum_q[32]}});

  assign dither_mask = ~(10'h3ff << offset_gain);
  assign dither_i = {8'd0, dither8[9:0] & dither_mask};
  assign dither_q = {8'd0, dither8[19:10] & dither_mask};
  assign step_full_i = (diff_i8 + dither_i) >>> offset_gain;
  assign step_full_q = (diff_q8 + dither_q) >>> offset_gain;
  assign step_i = (mode == MODE_SEEDING) ? diff_i8[15:0] : step_full_i[15:0];
  assign step_q = (mode == MODE_SEEDING) ? diff_q8[15:0] : step_full_q[15:0];

  logic signed [32:0] r_i9;
  logic signed [32:0] r_q9;
  logic [5:0]         r_shift9;
  logic signed [15:0] step_i9;
  logic signed [15:0] step_q9;
  logic signed [15:0] base_i9;
  logic signed [15:0] base_q9;
  logic [3:0]         exponent9;
  logic               fall9;
  logic [27:0]        phasor9;

  always_ff @(posedge clk9) begin
    r_i9 <= r_sum_i;
    r_q9 <= r_sum_q;
    r_shift9 <= leading_zeros(r_sign_free);
    step_i9 <= step_i;
    step_q9 <= step_q;
    base_i9 <= base_i8;
    base_q9 <= base_q8;
    exponent9 <= exponent8;
    fall9 <= fall8;
    phasor9 <= phasor8;
  end

  // E10: normalized r, updated and renormalized offset
  logic signed [32:0] r_norm_i;
  logic signed [32:0] r_norm_q;
  logic signed [17:0] r_round_i;
  logic signed [17:0] r_round_q;

  assign r_norm_i = r_i9 <<< r_shift9;
  assign r_norm_q = r_q9 <<< r_shift9;
  assign r_round_i = ($signed(r_norm_i[32:16]) + 18'sd1) >>> 1;
  assign r_round_q = ($signed(r_norm_q[32:16]) + 18'sd1) >>> 1;

  logic signed [15:0] update_i;
  logic signed [15:0] update_q;
  logic               offset_small;
  logic               exponent_down;
  logic signed [15:0] renorm_i;
  logic signed [15:0] renorm_q;
  logic [3:0]         renorm_exponent;

  // The step never carries e past a, so e' fits in 16 bits.
  assign update_i = base_i9 + step_i9;
  assign update_q = base_q9 + step_q9;

  assign offset_small = update_i < 16'sd8192 && update_i > -16'sd8192 && update_q < 16'sd8192 && update_q > -16'sd8192;
  assign exponent_down = offset_small && fall9;

  always_comb begin
    if (exponent_down) begin
      renorm_i = update_i <<< 1;
      renorm_q = update_q <<< 1;
      renorm_exponent = exponent9 - 4'd1;
    end else begin
      renorm_i = update_i;
      renorm_q = update_q;
      renorm_exponent = exponent9;
    end
  end

  always_ff @(posedge clk10) begin
    r_i <= saturate16(r_round_i);
    r_q <= saturate16(r_round_q);
    r_zero <= r_i9 == 33'sd0 && r_q9 == 33'sd0;
    next_word[27:0] <= phasor9;
    if (mode == MODE_PRIMING) begin
      next_word[63:28] <= 36'd0;
    end else begin
      next_word[43:28] <= renorm_i;
      next_word[59:44] <= renorm_q;
      next_word[63:60] <= renorm_exponent;
    end
  end

endmodule
