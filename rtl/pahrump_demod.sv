// Pahrump-DEMOD heterodyne phase demodulator
module pahrump_demod (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [55:0] adc_data,
  input  logic        adc_valid,
  input  logic        adc_trigger,
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in,
  input  logic        ring_shift,
  input  logic        ring_update,
  input  logic        ring_capture,
  output logic        ring_out,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  // Resets
  // Each reset asserts at once and releases through its own synchronizer. In
  // scan mode the reset ports drive the flops directly.
  logic core_rst_sync;
  logic ring_rst_sync;
  logic core_rst;
  logic ring_rst;

  demod_sync u_core_reset (.clk(core_clk), .rst_n(core_rst_n), .d(1'b1), .q(core_rst_sync));
  demod_sync u_ring_reset (.clk(ring_clk), .rst_n(ring_rst_n), .d(1'b1), .q(ring_rst_sync));

  assign core_rst = scan_mode ? core_rst_n : core_rst_sync;
  assign ring_rst = scan_mode ? ring_rst_n : ring_rst_sync;

  // Scan chains are stitched by the flow
  assign scan_out = 9'd0;

  // Front end
  logic        word_valid;
  logic        word_trigger;
  logic        pulse_word;
  logic        pulse_first;
  logic [15:0] z_i;
  logic [15:0] z_q;
  logic        z_valid;

  demod_frontend u_frontend (
    .clk         (core_clk),
    .rst_n       (core_rst),
    .scan_mode   (scan_mode),
    .adc_data    (adc_data),
    .adc_valid   (adc_valid),
    .adc_trigger (adc_trigger),
    .word_valid  (word_valid),
    .word_trigger(word_trigger),
    .pulse_word  (pulse_word),
    .pulse_first (pulse_first),
    .z_i         (z_i),
    .z_q         (z_q),
    .z_valid     (z_valid)
  );

  // Bin averager
  logic        bin_word;
  logic        bin_first;
  logic        bin_last;
  logic [1:0]  k_log2;
  logic [1:0]  bin_gain;
  logic [15:0] v_i;
  logic [15:0] v_q;
  logic        v_valid;

  demod_binavg u_binavg (
    .clk      (core_clk),
    .rst_n    (core_rst),
    .scan_mode(scan_mode),
    .z_i      (z_i),
    .z_q      (z_q),
    .z_valid  (z_valid),
    .bin_word (bin_word),
    .bin_first(bin_first),
    .bin_last (bin_last),
    .k_log2   (k_log2),
    .bin_gain (bin_gain),
    .v_i      (v_i),
    .v_q      (v_q),
    .v_valid  (v_valid)
  );

  // Differential phasor and offset
  logic [63:0] prev_word;
  logic [1:0]  mode;
  logic [3:0]  offset_gain;
  logic [63:0] next_word;
  logic        next_valid;
  logic [15:0] r_i;
  logic [15:0] r_q;
  logic        r_zero;
  logic        r_valid;

  demod_diffrot u_diffrot (
    .clk        (core_clk),
    .rst_n      (core_rst),
    .scan_mode  (scan_mode),
    .v_i        (v_i),
    .v_q        (v_q),
    .v_valid    (v_valid),
    .prev_word  (prev_word),
    .mode       (mode),
    .offset_gain(offset_gain),
    .next_word  (next_word),
    .next_valid (next_valid),
    .r_i        (r_i),
    .r_q        (r_q),
    .r_zero     (r_zero),
    .r_valid    (r_valid)
  );

  // Angle
  logic        angle_zero;
  logic [15:0] angle;
  logic        angle_valid;

  demod_atan u_atan (
    .clk        (core_clk),
    .rst_n      (core_rst),
    .scan_mode  (scan_mode),
    .r_i        (r_i),
    .r_q        (r_q),
    .r_zero     (r_zero),
    .r_valid    (r_valid),
    .angle_zero (angle_zero),
    .angle      (angle),
    .angle_valid(angle_valid)
  );

  // Phase and output beat
  logic [31:0] prev_phase;
  logic        priming;
  logic        pulse_start;
  logic [10:0] bins_minus1;
  logic [20:0] pulse_count;
  logic [31:0] next_phase;
  logic        next_phase_valid;

  demod_unwrap u_unwrap (
    .clk             (core_clk),
    .rst_n           (core_rst),
    .scan_mode       (scan_mode),
    .angle           (angle),
    .angle_valid     (angle_valid),
    .prev_phase      (prev_phase),
    .priming         (priming),
    .pulse_start     (pulse_start),
    .bins_minus1     (bins_minus1),
    .pulse_count     (pulse_count),
    .next_phase      (next_phase),
    .next_phase_valid(next_phase_valid),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tlast    (m_axis_tlast)
  );

  // Control
  logic [34:0]      config_hold;
  logic             config_req;
  logic             config_ack;
  logic [39:0]      status_hold;
  logic             status_req;
  logic             status_ack;
  logic [3:0]       lane_word_read;
  logic [8:0]       word_read_address;
  logic [3:0]       lane_word_write;
  logic [8:0]       word_write_address;
  logic [3:0]       lane_word_take;
  logic [3:0][63:0] lane_word_hold;
  logic [3:0]       lane_phase_read;
  logic [8:0]       phase_read_address;
  logic [3:0]       lane_phase_write;
  logic [8:0]       phase_write_address;
  logic [3:0][31:0] lane_phase_data;

  demod_ctrl u_ctrl (
    .clk                (core_clk),
    .rst_n              (core_rst),
    .scan_mode          (scan_mode),
    .word_valid         (word_valid),
    .word_trigger       (word_trigger),
    .pulse_word         (pulse_word),
    .pulse_first        (pulse_first),
    .bin_word           (bin_word),
    .bin_first          (bin_first),
    .bin_last           (bin_last),
    .k_log2             (k_log2),
    .bin_gain           (bin_gain),
    .offset_gain        (offset_gain),
    .bins_minus1        (bins_minus1),
    .mode               (mode),
    .angle_zero         (angle_zero),
    .priming            (priming),
    .pulse_start        (pulse_start),
    .pulse_count        (pulse_count),
    .config_hold        (config_hold),
    .config_req         (config_req),
    .config_ack         (config_ack),
    .status_hold        (status_hold),
    .status_req         (status_req),
    .status_ack         (status_ack),
    .next_valid         (next_valid),
    .next_phase_valid   (next_phase_valid),
    .lane_word_read     (lane_word_read),
    .word_read_address  (word_read_address),
    .lane_word_write    (lane_word_write),
    .word_write_address (word_write_address),
    .lane_word_take     (lane_word_take),
    .lane_word_hold     (lane_word_hold),
    .lane_phase_read    (lane_phase_read),
    .phase_read_address (phase_read_address),
    .lane_phase_write   (lane_phase_write),
    .phase_write_address(phase_write_address),
    .lane_phase_data    (lane_phase_data),
    .prev_word          (prev_word),
    .prev_phase         (prev_phase)
  );

  // Memory lanes
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    demod_lane u_lane (
      .clk                (core_clk),
      .rst_n              (core_rst),
      .scan_mode          (scan_mode),
      .word_read          (lane_word_read[lane]),
      .word_read_address  (word_read_address),
      .word_write         (lane_word_write[lane]),
      .word_write_address (word_write_address),
      .word_write_data    (next_word),
      .word_take          (lane_word_take[lane]),
      .word_hold          (lane_word_hold[lane]),
      .phase_read         (lane_phase_read[lane]),
      .phase_read_address (phase_read_address),
      .phase_write        (lane_phase_write[lane]),
      .phase_write_address(phase_write_address),
      .phase_write_data   (next_phase),
      .phase_data         (lane_phase_data[lane])
    );
  end

  // Configuration ring
  demod_ring u_ring (
    .clk         (ring_clk),
    .rst_n       (ring_rst),
    .scan_mode   (scan_mode),
    .ring_in     (ring_in),
    .ring_shift  (ring_shift),
    .ring_update (ring_update),
    .ring_capture(ring_capture),
    .ring_out    (ring_out),
    .config_hold (config_hold),
    .config_req  (config_req),
    .config_ack  (config_ack),
    .status_hold (status_hold),
    .status_req  (status_req),
    .status_ack  (status_ack)
  );

endmodule
