// Range-bin averager: v = sat16(rnd(sum * 2^G, k)) over K = 2^k filter outputs.
// The running sum is kept exact. Rounding only shifts right when k > G, and its
// half-LSB is loaded into the sum with the bin's first sample, so the closing
// word needs one add, a shift of G - k places and the saturation.
module demod_binavg (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_mode,
  input  logic signed [15:0] z_i,
  input  logic signed [15:0] z_q,
  input  logic               z_valid,
  input  logic               bin_word,
  input  logic               bin_first,
  input  logic               bin_last,
  input  logic        [1:0]  k_log2,
  input  logic        [1:0]  bin_gain,
  output logic signed [15:0] v_i,
  output logic signed [15:0] v_q,
  output logic               v_valid
);

  function automatic logic signed [15:0] sat16(input logic signed [21:0] x);
    if (x > 22'sd32767) begin
      return 16'sh7fff;
    end
    if (x < -22'sd32768) begin
      return 16'sh8000;
    end
    return x[15:0];
  endfunction

  // Scale selection
  // The value is rnd(sum, k - G) when k > G and sum * 2^(G - k) otherwise.
  logic signed [2:0]  shift;
  logic signed [18:0] half_lsb;

  assign shift = signed'({1'b0, bin_gain}) - signed'({1'b0, k_log2});

  always_comb begin
    case (shift)
      -3'sd1:  half_lsb = 19'sd1;
      -3'sd2:  half_lsb = 19'sd2;
      -3'sd3:  half_lsb = 19'sd4;
      default: half_lsb = 19'sd0;
    endcase
  end

  // Bin sum
  // Eight 16-bit samples plus the half LSB need 19 bits.
  logic               take;
  logic               sum_clk;
  logic signed [18:0] sum_i;
  logic signed [18:0] sum_q;
  logic signed [18:0] total_i;
  logic signed [18:0] total_q;

  assign take = z_valid & bin_word;

  assign total_i = (bin_first ? half_lsb : sum_i) + 19'(z_i);
  assign total_q = (bin_first ? half_lsb : sum_q) + 19'(z_q);

  demod_icg u_gate_sum (
    .clk        (clk),
    .enable     (take & !bin_last),
    .test_enable(scan_mode),
    .gated_clk  (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_i <= total_i;
    sum_q <= total_q;
  end

  // Gain, rounding shift and saturation
  logic signed [21:0] scaled_i;
  logic signed [21:0] scaled_q;

  always_comb begin
    case (shift)
      3'sd3:   scaled_i = 22'(total_i) <<< 3;
      3'sd2:   scaled_i = 22'(total_i) <<< 2;
      3'sd1:   scaled_i = 22'(total_i) <<< 1;
      -3'sd1:  scaled_i = 22'(total_i >>> 1);
      -3'sd2:  scaled_i = 22'(total_i >>> 2);
      -3'sd3:  scaled_i = 22'(total_i >>> 3);
      default: scaled_i = 22'(total_i);
    endcase
  end

  always_comb begin
    case (shift)
      3'sd3:   scaled_q = 22'(total_q) <<< 3;
      3'sd2:   scaled_q = 22'(total_q) <<< 2;
      3'sd1:   scaled_q = 22'(total_q) <<< 1;
      -3'sd1:  scaled_q = 22'(total_q >>> 1);
      -3'sd2:  scaled_q = 22'(total_q >>> 2);
      -3'sd3:  scaled_q = 22'(total_q >>> 3);
      default: scaled_q = 22'(total_q);
    endcase
  end

  // Bin value, E4
  logic value_clk;

  demod_icg u_gate_value (
    .clk        (clk),
    .enable     (take & bin_last),
    .test_enable(scan_mode),
    .gated_clk  (value_clk)
  );

  always_ff @(posedge value_clk) begin
    v_i <= sat16(scaled_i);
    v_q <= sat16(scaled_q);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      v_valid <= 1'b0;
    end else begin
      v_valid <= take & bin_last;
    end
  end

endmodule
