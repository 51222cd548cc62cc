// Equivalence harness for a mutant of demod_ctrl
//
// The control, the bin averager and the four lanes are built twice, once with
// demod_ctrl and once with demod_ctrl_mutant. The rest of the core is built
// once and fed by the first copy, and every signal from a copy to the rest
// is compared. Data computed by the rest (the filter output, the words and
// phases to write) comes from free inputs shared by both copies, while its
// valid bits are the real ones.

module memory_core #(
  parameter bit MUTANT = 1'b0
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              word_valid,
  input  logic              word_trigger,
  input  logic signed [15:0] z_i,
  input  logic signed [15:0] z_q,
  input  logic              z_valid,
  input  logic [34:0]       config_hold,
  input  logic              config_req,
  input  logic              status_ack,
  input  logic              next_valid,
  input  logic [63:0]       next_word,
  input  logic              next_phase_valid,
  input  logic [31:0]       next_phase,
  input  logic [8:0]        tracked_address,
  input  logic [3:0][63:0]  word_initial,
  input  logic [3:0][31:0]  phase_initial,
  input  logic [3:0][63:0]  word_free,
  input  logic [3:0][31:0]  phase_free,

  output logic              pulse_word,
  output logic              pulse_first,
  output logic [3:0]        offset_gain,
  output logic [10:0]       bins_minus1,
  output logic [1:0]        mode,
  output logic              angle_zero,
  output logic              priming,
  output logic              pulse_start,
  output logic [20:0]       pulse_count,
  output logic              config_ack,
  output logic [39:0]       status_hold,
  output logic              status_req,
  output logic [63:0]       prev_word,
  output logic [31:0]       prev_phase,
  output logic signed [15:0] v_i,
  output logic signed [15:0] v_q,
  output logic              v_valid,

  output logic [3:0]        word_ram_read,
  output logic [3:0][8:0]   word_ram_address,
  output logic [3:0][63:0]  word_ram_tracked,
  output logic [3:0]        phase_ram_read,
  output logic [3:0][8:0]   phase_ram_address,
  output logic [3:0][31:0]  phase_ram_tracked
);

  logic             scan_mode;
  logic             bin_word;
  logic             bin_first;
  logic             bin_last;
  logic [1:0]       k_log2;
  logic [1:0]       bin_gain;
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

  assign scan_mode = 1'b0;

  if (MUTANT) begin : g_mutant
    demod_ctrl_mutant u_ctrl (.*);
  end else begin : g_gold
    demod_ctrl u_ctrl (.*);
  end

  demod_binavg u_binavg (.*);

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    demod_lane u_lane (
      .clk                (clk),
      .rst_n              (rst_n),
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

    // Memory abstraction
    assign u_lane.u_word_ram.u_macro.tracked_address = tracked_address;
    assign u_lane.u_word_ram.u_macro.tracked_initial = word_initial[lane];
    assign u_lane.u_word_ram.u_macro.untracked_value = word_free[lane];
    assign u_lane.u_phase_ram.u_macro.tracked_address = tracked_address;
    assign u_lane.u_phase_ram.u_macro.tracked_initial = phase_initial[lane];
    assign u_lane.u_phase_ram.u_macro.untracked_value = phase_free[lane];

    assign word_ram_read[lane] = u_lane.u_word_ram.u_macro.read_now;
    assign word_ram_address[lane] = u_lane.u_word_ram.u_macro.A_ADDR;
    assign word_ram_tracked[lane] = u_lane.u_word_ram.u_macro.tracked_word;
    assign phase_ram_read[lane] = u_lane.u_phase_ram.u_macro.read_now;
    assign phase_ram_address[lane] = u_lane.u_phase_ram.u_macro.A_ADDR;
    assign phase_ram_tracked[lane] = u_lane.u_phase_ram.u_macro.tracked_word;
  end

endmodule

module mutant_miter #(
  parameter bit FREE_FRONTEND = 1'b0,
  parameter int INVARIANTS = 0,
  parameter bit RESET_GUARD = 1'b0
) (
  input logic              clk,
  input logic              core_rst_n,
  input logic              adc_valid,
  input logic              adc_trigger,
  input logic signed [15:0] z_i,
  input logic signed [15:0] z_q,
  input logic              word_valid_free,
  input logic              word_trigger_free,
  input logic              z_valid_free,
  input logic [34:0]       config_hold,
  input logic              config_req,
  input logic              status_ack,
  input logic              next_word_bit,
  input logic              next_phase_bit,
  input logic [3:0]        word_free_bit,
  input logic [3:0]        phase_free_bit,
  input logic [8:0]        tracked_address,
  input logic [3:0]        word_initial_bit,
  input logic [3:0]        phase_initial_bit
);

  // Power-up with the core reset asserted
  logic started = 1'b0;

  always_ff @(posedge clk) started <= 1'b1;

  always_comb begin
    if (!started) assume (!core_rst_n);
  end

  // Memory data as one bit slice
  // The lanes and the control only move memory data, with enables and
  // selects that never depend on it, so every bit of a word is an identical
  // slice. We keep bit 0 free and tie the others low.
  logic [63:0]      next_word;
  logic [31:0]      next_phase;
  logic [3:0][63:0] word_free;
  logic [3:0][31:0] phase_free;
  logic [3:0][63:0] word_initial;
  logic [3:0][31:0] phase_initial;

  assign next_word = 64'(next_word_bit);
  assign next_phase = 32'(next_phase_bit);

  for (genvar lane = 0; lane < 4; lane++) begin : g_slice
    assign word_free[lane] = 64'(word_free_bit[lane]);
    assign phase_free[lane] = 32'(phase_free_bit[lane]);
    assign word_initial[lane] = 64'(word_initial_bit[lane]);
    assign phase_initial[lane] = 32'(phase_initial_bit[lane]);
  end

  // Symbolic address and initial memory words, the same for both copies
  // and constant over the run
  logic [8:0] address_held;
  logic [3:0] word_held;
  logic [3:0] phase_held;

  always_ff @(posedge clk) begin
    address_held <= tracked_address;
    word_held <= word_initial_bit;
    phase_held <= phase_initial_bit;
  end

  always_comb begin
    if (started) begin
      assume (tracked_address == address_held);
      assume (word_initial_bit == word_held);
      assume (phase_initial_bit == phase_held);
    end
  end

  // Rest of the core, driven by the first copy
  logic        rst_n;
  logic        word_valid;
  logic        word_trigger;
  logic        z_valid;
  logic        frontend_word_valid;
  logic        frontend_word_trigger;
  logic        frontend_z_valid;
  logic        next_valid;
  logic        next_phase_valid;
  logic [15:0] r_i;
  logic [15:0] r_q;
  logic        r_zero;
  logic        r_valid;
  logic [15:0] angle;
  logic        angle_valid;

  demod_sync u_core_reset (.clk(clk), .rst_n(core_rst_n), .d(1'b1), .q(rst_n));

  demod_frontend u_frontend (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_mode   (1'b0),
    .adc_data    (56'd0),
    .adc_valid   (adc_valid),
    .adc_trigger (adc_trigger),
    .word_valid  (frontend_word_valid),
    .word_trigger(frontend_word_trigger),
    .pulse_word  (gold.pulse_word),
    .pulse_first (gold.pulse_first),
    .z_i         (),
    .z_q         (),
    .z_valid     (frontend_z_valid)
  );

  // Free valid bits cover every sequence that the frontend can produce
  assign word_valid = FREE_FRONTEND ? word_valid_free : frontend_word_valid;
  assign word_trigger = FREE_FRONTEND ? word_trigger_free : frontend_word_trigger;
  assign z_valid = FREE_FRONTEND ? z_valid_free : frontend_z_valid;

  demod_diffrot u_diffrot (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (1'b0),
    .v_i        (gold.v_i),
    .v_q        (gold.v_q),
    .v_valid    (gold.v_valid),
    .prev_word  (gold.prev_word),
    .mode       (gold.mode),
    .offset_gain(gold.offset_gain),
    .next_word  (),
    .next_valid (next_valid),
    .r_i        (r_i),
    .r_q        (r_q),
    .r_zero     (r_zero),
    .r_valid    (r_valid)
  );

  demod_atan u_atan (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (1'b0),
    .r_i        (r_i),
    .r_q        (r_q),
    .r_zero     (r_zero),
    .r_valid    (r_valid),
    .angle_zero (gold.angle_zero),
    .angle      (angle),
    .angle_valid(angle_valid)
  );

  demod_unwrap u_unwrap (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_mode       (1'b0),
    .angle           (angle),
    .angle_valid     (angle_valid),
    .prev_phase      (gold.prev_phase),
    .priming         (gold.priming),
    .pulse_start     (gold.pulse_start),
    .bins_minus1     (gold.bins_minus1),
    .pulse_count     (gold.pulse_count),
    .next_phase      (),
    .next_phase_valid(next_phase_valid),
    .m_axis_tdata    (),
    .m_axis_tvalid   (),
    .m_axis_tlast    ()
  );

  // Both copies
  memory_core #(.MUTANT(1'b0)) gold (
    .clk, .rst_n, .word_valid, .word_trigger, .z_i, .z_q, .z_valid,
    .config_hold, .config_req, .status_ack, .next_valid, .next_word,
    .next_phase_valid, .next_phase, .tracked_address, .word_initial,
    .phase_initial, .word_free, .phase_free,
    .pulse_word(), .pulse_first(), .offset_gain(), .bins_minus1(), .mode(), .angle_zero(),
    .priming(), .pulse_start(), .pulse_count(), .config_ack(), .status_hold(), .status_req(),
    .prev_word(), .prev_phase(), .v_i(), .v_q(), .v_valid(),
    .word_ram_read(), .word_ram_address(), .word_ram_tracked(),
    .phase_ram_read(), .phase_ram_address(), .phase_ram_tracked()
  );

  memory_core #(.MUTANT(1'b1)) mutant (
    .clk, .rst_n, .word_valid, .word_trigger, .z_i, .z_q, .z_valid,
    .config_hold, .config_req, .status_ack, .next_valid, .next_word,
    .next_phase_valid, .next_phase, .tracked_address, .word_initial,
    .phase_initial, .word_free, .phase_free,
    .pulse_word(), .pulse_first(), .offset_gain(), .bins_minus1(), .mode(), .angle_zero(),
    .priming(), .pulse_start(), .pulse_count(), .config_ack(), .status_hold(), .status_req(),
    .prev_word(), .prev_phase(), .v_i(), .v_q(), .v_valid(),
    .word_ram_read(), .word_ram_address(), .word_ram_tracked(),
    .phase_ram_read(), .phase_ram_address(), .phase_ram_tracked()
  );

  // Everything a copy sends to the rest of the core
  always_comb begin
    assert (gold.pulse_word == mutant.pulse_word);
    assert (gold.pulse_first == mutant.pulse_first);
    assert (gold.offset_gain == mutant.offset_gain);
    assert (gold.bins_minus1 == mutant.bins_minus1);
    assert (gold.mode == mutant.mode);
    assert (gold.angle_zero == mutant.angle_zero);
    assert (gold.priming == mutant.priming);
    assert (gold.pulse_start == mutant.pulse_start);
    assert (gold.pulse_count == mutant.pulse_count);
    assert (gold.config_ack == mutant.config_ack);
    assert (gold.status_hold == mutant.status_hold);
    assert (gold.status_req == mutant.status_req);
    assert (gold.prev_word == mutant.prev_word);
    assert (gold.prev_phase == mutant.prev_phase);
    assert (gold.v_i == mutant.v_i);
    assert (gold.v_q == mutant.v_q);
    assert (gold.v_valid == mutant.v_valid);
  end

  // Bin averager state
  // These are proved like the rest. They make the comparison inductive, since
  // a difference in the sums can hide until the next closing word.
  always_comb begin
    for (int stage = 1; stage <= 3; stage++) begin
      if (gold.g_gold.u_ctrl.bin_word_pipe[stage])
        assert (gold.g_gold.u_ctrl.bin_first_pipe[stage] == mutant.g_mutant.u_ctrl.bin_first_pipe[stage]);
    end
    assert (gold.g_gold.u_ctrl.bin_word_pipe == mutant.g_mutant.u_ctrl.bin_word_pipe);
    assert (gold.u_binavg.sum_i == mutant.u_binavg.sum_i);
    assert (gold.u_binavg.sum_q == mutant.u_binavg.sum_q);
  end

  // Memory abstraction
  // Two reads of one macro in one cycle must use one address, and the tracked
  // word must agree whenever both read it. This makes the shared value of
  // other addresses a sound stand-in for the real contents.
  for (genvar lane = 0; lane < 4; lane++) begin : g_memory
    always_comb begin
      if (gold.word_ram_read[lane] && mutant.word_ram_read[lane]) begin
        assert (gold.word_ram_address[lane] == mutant.word_ram_address[lane]);
        if (gold.word_ram_address[lane] == tracked_address)
          assert (gold.word_ram_tracked[lane] == mutant.word_ram_tracked[lane]);
      end
      if (gold.phase_ram_read[lane] && mutant.phase_ram_read[lane]) begin
        assert (gold.phase_ram_address[lane] == mutant.phase_ram_address[lane]);
        if (gold.phase_ram_address[lane] == tracked_address)
          assert (gold.phase_ram_tracked[lane] == mutant.phase_ram_tracked[lane]);
      end
    end
  end


  // Pulse schedule of the first copy
  // Every close in flight keeps the pulse busy until its beat, and the valid
  // bits downstream of the control follow close_pipe exactly.
  if (INVARIANTS != 0) begin : g_schedule
    always_comb begin
      assert (!gold.g_gold.u_ctrl.in_words || gold.g_gold.u_ctrl.busy);
      for (int j = 1; j <= 18; j++) begin
        if (gold.g_gold.u_ctrl.close_pipe[j] && !gold.g_gold.u_ctrl.in_words)
          assert (gold.g_gold.u_ctrl.busy && gold.g_gold.u_ctrl.drain_left >= 5'(22 - j));
      end
      if (gold.g_gold.u_ctrl.bin_word_pipe[1]) assert (u_frontend.stage1_valid);
      if (gold.g_gold.u_ctrl.bin_word_pipe[2]) assert (u_frontend.stage2_valid);
      if (gold.g_gold.u_ctrl.bin_word_pipe[3]) assert (u_frontend.z_valid);
      assert (gold.u_binavg.v_valid == gold.g_gold.u_ctrl.close_pipe[4]);
      assert (u_diffrot.valid5 == gold.g_gold.u_ctrl.close_pipe[5]);
      assert (u_diffrot.valid6 == gold.g_gold.u_ctrl.close_pipe[6]);
      assert (u_diffrot.valid7 == gold.g_gold.u_ctrl.close_pipe[7]);
      assert (u_diffrot.valid8 == gold.g_gold.u_ctrl.close_pipe[8]);
      assert (u_diffrot.valid9 == gold.g_gold.u_ctrl.close_pipe[9]);
      assert (u_diffrot.valid10 == gold.g_gold.u_ctrl.close_pipe[10]);
      for (int i = 0; i <= 7; i++) begin
        assert (u_atan.valid[i] == gold.g_gold.u_ctrl.close_pipe[11 + i]);
      end
      if (u_atan.valid[8] && !gold.g_gold.u_ctrl.in_words)
        assert (gold.g_gold.u_ctrl.busy && gold.g_gold.u_ctrl.drain_left >= 5'd3);
      if (next_phase_valid && !gold.g_gold.u_ctrl.in_words)
        assert (gold.g_gold.u_ctrl.busy && gold.g_gold.u_ctrl.drain_left >= 5'd2);
    end
  end

  // Read cursor and word lanes of mutant 102
  if (INVARIANTS == 102) begin : g_word
    logic [13:0] schedule_position;
    logic [13:0] cursor_position;
    logic [13:0] position_mask;

    // Position of the next word in the pulse, negative in the gate delay
    assign schedule_position = gold.g_gold.u_ctrl.gate_done
                               ? (14'(gold.g_gold.u_ctrl.bin_index) << gold.g_gold.u_ctrl.k_log2) + 14'(gold.g_gold.u_ctrl.bin_sub)
                               : -14'(gold.g_gold.u_ctrl.gate_left);
    assign cursor_position = (14'(mutant.g_mutant.u_ctrl.read_bin) << gold.g_gold.u_ctrl.k_log2) + 14'(mutant.g_mutant.u_ctrl.read_sub);
    assign position_mask = (14'd1 << (4'd11 + 4'(gold.g_gold.u_ctrl.k_log2))) - 14'd1;

    always_comb begin
      if (gold.g_gold.u_ctrl.read_active) begin
        assert (mutant.g_mutant.u_ctrl.read_active);
        assert (mutant.g_mutant.u_ctrl.read_skip == gold.g_gold.u_ctrl.read_skip);
        assert (mutant.g_mutant.u_ctrl.read_in_bins == gold.g_gold.u_ctrl.read_in_bins);
        assert (mutant.g_mutant.u_ctrl.read_sub == gold.g_gold.u_ctrl.read_sub);
        assert (mutant.g_mutant.u_ctrl.read_bin == gold.g_gold.u_ctrl.read_bin);
      end else if (mutant.g_mutant.u_ctrl.read_active) begin
        assert (mutant.g_mutant.u_ctrl.read_in_bins && gold.g_gold.u_ctrl.read_in_bins);
        assert (mutant.g_mutant.u_ctrl.read_sub <= gold.g_gold.u_ctrl.k_mask);
        if (gold.g_gold.u_ctrl.in_words)
          assert ((gold.g_gold.u_ctrl.gate_done || gold.g_gold.u_ctrl.gate_left <= 17'd3)
                  && ((cursor_position - schedule_position) & position_mask) == 14'd3);
      end else begin
        assert (mutant.g_mutant.u_ctrl.read_in_bins == gold.g_gold.u_ctrl.read_in_bins);
      end
      if (gold.g_gold.u_ctrl.read_active && gold.g_gold.u_ctrl.read_in_bins && gold.g_gold.u_ctrl.in_words)
        assert ((gold.g_gold.u_ctrl.gate_done || gold.g_gold.u_ctrl.gate_left <= 17'd3)
                && ((cursor_position - schedule_position) & position_mask) == 14'd3);
      if (gold.g_gold.u_ctrl.lane_word_read != mutant.g_mutant.u_ctrl.lane_word_read)
        assert (gold.g_gold.u_ctrl.lane_word_read == 4'd0 && !gold.g_gold.u_ctrl.read_active);
      if (gold.g_gold.u_ctrl.lane_word_read != 4'd0)
        assert (gold.g_gold.u_ctrl.word_read_address == mutant.g_mutant.u_ctrl.word_read_address);
    end

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      logic deferred_only;
      logic written_late;

      always_ff @(posedge clk) begin
        deferred_only <= mutant.g_lane[lane].u_lane.word_deferred && !gold.g_lane[lane].u_lane.word_deferred;
      end

      assign written_late = mutant.g_lane[lane].u_lane.word_port_men && mutant.g_lane[lane].u_lane.word_port_wen
                            && mutant.g_lane[lane].u_lane.word_port_address == tracked_address
                            && mutant.g_lane[lane].u_lane.word_port_din == gold.word_ram_tracked[lane];

      always_comb begin
        if (RESET_GUARD && deferred_only) assume (core_rst_n);
        assert (gold.word_ram_tracked[lane] == mutant.word_ram_tracked[lane] || written_late);
        if (gold.g_lane[lane].u_lane.word_deferred != mutant.g_lane[lane].u_lane.word_deferred)
          assert (!gold.g_lane[lane].u_lane.word_deferred && !gold.g_gold.u_ctrl.read_active);
      end
    end
  end

  // Phase lanes of mutant 108
  // Only a priming pulse makes the copies differ. A phase write that the
  // mutant deferred lands one cycle after the first copy's, with the same
  // address and data.
  if (INVARIANTS == 108) begin : g_phase
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      logic deferred_only;
      logic written_late;

      always_ff @(posedge clk) begin
        deferred_only <= mutant.g_lane[lane].u_lane.phase_deferred && !gold.g_lane[lane].u_lane.phase_deferred;
      end

      assign written_late = mutant.g_lane[lane].u_lane.phase_port_men && mutant.g_lane[lane].u_lane.phase_port_wen
                            && mutant.g_lane[lane].u_lane.phase_port_address == tracked_address
                            && mutant.g_lane[lane].u_lane.phase_port_din == gold.phase_ram_tracked[lane];

      always_comb begin
        if (RESET_GUARD && deferred_only) assume (core_rst_n);
        assert (gold.phase_ram_tracked[lane] == mutant.phase_ram_tracked[lane] || written_late);
        if (gold.g_gold.u_ctrl.lane_phase_read != mutant.g_mutant.u_ctrl.lane_phase_read)
          assert (gold.g_gold.u_ctrl.priming && gold.g_gold.u_ctrl.busy && gold.g_gold.u_ctrl.lane_phase_read == 4'd0);
        if (gold.g_lane[lane].u_lane.phase_deferred != mutant.g_lane[lane].u_lane.phase_deferred)
          assert (gold.g_gold.u_ctrl.priming && gold.g_gold.u_ctrl.busy && !gold.g_lane[lane].u_lane.phase_deferred);
      end
    end
  end

endmodule
