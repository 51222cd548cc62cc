// ADC port register, fs/4 mixer and decimate-by-4 low-pass filter.
// Each word of four samples is mixed to baseband by sign changes and filtered
// as two 6-tap polyphase branches, I from samples 0 and 2 and Q from 1 and 3,
// over the current word and the two previous pulse words. The constant taps
// are canonic signed-digit shift-and-add sums, one per word at E1, added at
// E2 and rounded at E3.
module demod_frontend (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_mode,
  input  logic        [55:0] adc_data,
  input  logic               adc_valid,
  input  logic               adc_trigger,
  output logic               word_valid,
  output logic               word_trigger,
  input  logic               pulse_word,
  input  logic               pulse_first,
  output logic signed [15:0] z_i,
  output logic signed [15:0] z_q,
  output logic               z_valid
);

  // Tap products, h[k] = h[11-k]
  function automatic logic signed [29:0] times_287(input logic signed [13:0] x);
    logic signed [29:0] s;
    s = 30'(x);
    return (s <<< 8) + (s <<< 5) - s;
  endfunction

  function automatic logic signed [29:0] times_292(input logic signed [13:0] x);
    logic signed [29:0] s;
    s = 30'(x);
    return (s <<< 8) + (s <<< 5) + (s <<< 2);
  endfunction

  function automatic logic signed [29:0] times_1344(input logic signed [13:0] x);
    logic signed [29:0] s;
    s = 30'(x);
    return (s <<< 10) + (s <<< 8) + (s <<< 6);
  endfunction

  function automatic logic signed [29:0] times_5524(input logic signed [13:0] x);
    logic signed [29:0] s;
    s = 30'(x);
    return (s <<< 13) - (s <<< 11) - (s <<< 9) - (s <<< 7) + (s <<< 4) + (s <<< 2);
  endfunction

  function automatic logic signed [29:0] times_11147(input logic signed [13:0] x);
    logic signed [29:0] s;
    s = 30'(x);
    return (s <<< 14) - (s <<< 12) - (s <<< 10) - (s <<< 7) + (s <<< 4) - (s <<< 2) - s;
  endfunction

  function automatic logic signed [29:0] times_15332(input logic signed [13:0] x);
    logic signed [29:0] s;
    s = 30'(x);
    return (s <<< 14) - (s <<< 10) - (s <<< 5) + (s <<< 2);
  endfunction

  function automatic logic signed [13:0] sample(input logic [55:0] word, input int n);
    return word[14*n +: 14];
  endfunction

  // ADC port register
  logic [55:0] port_data;

  always_ff @(posedge clk) begin
    port_data <= adc_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_trigger <= 1'b0;
    end else begin
      word_valid <= adc_valid;
      word_trigger <= adc_trigger;
    end
  end

  // Stage valid bits
  logic stage1_valid;
  logic stage2_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      z_valid <= 1'b0;
    end else begin
      stage1_valid <= pulse_word;
      stage2_valid <= stage1_valid;
      z_valid <= stage2_valid;
    end
  end

  // Idle isolation
  logic [55:0] live_word;

  assign live_word = port_data & {56{pulse_word}};

  // History of pulse words
  logic        stage1_clk;
  logic [55:0] history1;
  logic [55:0] history2;

  demod_icg u_gate_stage1 (
    .clk        (clk),
    .enable     (pulse_word),
    .test_enable(scan_mode),
    .gated_clk  (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    history1 <= live_word;
    history2 <= history1 & {56{!pulse_first}};
  end

  // Mixer and products, E1
  // Mixed samples are x0, -j*x1, -x2 and j*x3, so the signs fold into the
  // sums below: Re(y) is +x0 and -x2, Im(y) is -x1 and +x3. Each word's share
  // is registered on its own to keep one compression and one carry chain per
  // stage. The history shares are forced to zero on the trigger word, which
  // together with the clear of history2 makes every sample before the trigger
  // count as zero.
  logic signed [13:0] x0;
  logic signed [13:0] x1;
  logic signed [13:0] x2;
  logic signed [13:0] x3;
  logic signed [26:0] lag0_i_sum;
  logic signed [28:0] lag1_i_sum;
  logic signed [24:0] lag2_i_sum;
  logic signed [24:0] lag0_q_sum;
  logic signed [28:0] lag1_q_sum;
  logic signed [26:0] lag2_q_sum;

  assign x0 = sample(live_word, 0);
  assign x1 = sample(live_word, 1);
  assign x2 = sample(live_word, 2);
  assign x3 = sample(live_word, 3);

  assign lag0_i_sum = 27'(times_5524(x0) + times_292(x2));
  assign lag1_i_sum = 29'(times_11147(sample(history1, 0)) - times_15332(sample(history1, 2)));
  assign lag2_i_sum = 25'(-times_287(sample(history2, 0)) - times_1344(sample(history2, 2)));

  assign lag0_q_sum = 25'(-times_287(x3) - times_1344(x1));
  assign lag1_q_sum = 29'(times_11147(sample(history1, 3)) - times_15332(sample(history1, 1)));
  assign lag2_q_sum = 27'(times_5524(sample(history2, 3)) + times_292(sample(history2, 1)));

  logic signed [26:0] lag0_i;
  logic signed [28:0] lag1_i;
  logic signed [24:0] lag2_i;
  logic signed [24:0] lag0_q;
  logic signed [28:0] lag1_q;
  logic signed [26:0] lag2_q;

  always_ff @(posedge stage1_clk) begin
    lag0_i <= lag0_i_sum;
    lag1_i <= lag1_i_sum & {29{!pulse_first}};
    lag2_i <= lag2_i_sum & {25{!pulse_first}};
    lag0_q <= lag0_q_sum;
    lag1_q <= lag1_q_sum & {29{!pulse_first}};
    lag2_q <= lag2_q_sum & {27{!pulse_first}};
  end

  // Accumulator, E2
  // Only bits 29:13 of the sum reach the rounding, so the low bits are not kept.
  logic               stage2_clk;
  logic signed [29:0] acc_i;
  logic signed [29:0] acc_q;
  logic signed [16:0] acc_i_top;
  logic signed [16:0] acc_q_top;

  assign acc_i = 30'(lag0_i) + 30'(lag1_i) + 30'(lag2_i);
  assign acc_q = 30'(lag0_q) + 30'(lag1_q) + 30'(lag2_q);

  demod_icg u_gate_stage2 (
    .clk        (clk),
    .enable     (stage1_valid),
    .test_enable(scan_mode),
    .gated_clk  (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    acc_i_top <= acc_i[29:13];
    acc_q_top <= acc_q[29:13];
  end

  // Rounding, E3
  // Saturation to 16 bits cannot act here. The taps of one branch sum to
  // 33,926 in magnitude, so |acc| <= 33,926 * 2^13 and the rounded value
  // stays within +-16,963.
  logic               stage3_clk;
  logic signed [16:0] round_i;
  logic signed [16:0] round_q;

  assign round_i = acc_i_top + 17'sd1;
  assign round_q = acc_q_top + 17'sd1;

  demod_icg u_gate_stage3 (
    .clk        (clk),
    .enable     (stage2_valid),
    .test_enable(scan_mode),
    .gated_clk  (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    z_i <= round_i[16:1];
    z_q <= round_q[16:1];
  end

endmodule
