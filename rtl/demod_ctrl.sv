// Pulse control and memory schedule
//
// A trigger word is accepted when no pulse runs, and the pulse then counts
// valid words through the gate delay and the bins, and drains for the 22-cycle
// latency before the next trigger can be accepted. A second cursor runs three
// valid words ahead of the bins and issues each bin's read of its previous
// word, so that the word is waiting beside the data path when the bin closes.
// Phase reads and every write are timed from the bin's own close, and the
// configuration and status cross to the ring through four-phase handshakes.
module demod_ctrl (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_mode,

  input  logic             word_valid,
  input  logic             word_trigger,
  output logic             pulse_word,
  output logic             pulse_first,
  output logic             bin_word,
  output logic             bin_first,
  output logic             bin_last,

  output logic [1:0]       k_log2,
  output logic [1:0]       bin_gain,
  output logic [3:0]       offset_gain,
  output logic [10:0]      bins_minus1,
  output logic [1:0]       mode,
  output logic             angle_zero,
  output logic             priming,
  output logic             pulse_start,
  output logic [20:0]      pulse_count,

  input  logic [34:0]      config_hold,
  input  logic             config_req,
  output logic             config_ack,
  output logic [39:0]      status_hold,
  output logic             status_req,
  input  logic             status_ack,

  input  logic             next_valid,
  input  logic             next_phase_valid,
  output logic [3:0]       lane_word_read,
  output logic [8:0]       word_read_address,
  output logic [3:0]       lane_word_write,
  output logic [8:0]       word_write_address,
  output logic [3:0]       lane_word_take,
  input  logic [3:0][63:0] lane_word_hold,
  output logic [3:0]       lane_phase_read,
  output logic [8:0]       phase_read_address,
  output logic [3:0]       lane_phase_write,
  output logic [8:0]       phase_write_address,
  input  logic [3:0][31:0] lane_phase_data,
  output logic [63:0]      prev_word,
  output logic [31:0]      prev_phase
);

  localparam logic [1:0] MODE_PRIMING = 2'd0;
  localparam logic [1:0] MODE_SEEDING = 2'd1;
  localparam logic [1:0] MODE_TRACKING = 2'd2;

  // Handshake synchronizers
  // The request synchronizer keeps sampling through a core reset, so that an
  // update still pending is seen by the first trigger after the release.
  logic config_req_sync;
  logic status_ack_sync;

  demod_sync u_sync_config_req (.clk(clk), .rst_n(1'b1), .d(config_req), .q(config_req_sync));
  demod_sync u_sync_status_ack (.clk(clk), .rst_n(rst_n), .d(status_ack), .q(status_ack_sync));

  // Trigger acceptance
  logic busy;
  logic in_words;
  logic accept;
  logic adopt;

  assign accept = word_valid & word_trigger & ~busy;
  assign adopt = accept & config_req_sync & ~config_ack;

  // Configuration for the accepted pulse
  // The holding register is stable while config_req is high, so it is read
  // directly here once the synchronized request is seen.
  logic [15:0] gate_code;
  logic [15:0] next_gate_code;
  logic [10:0] next_bins_minus1;
  logic [1:0]  next_k_log2;
  logic [2:0]  k_mask;
  logic [2:0]  next_k_mask;
  logic        config_changed;

  assign next_gate_code = adopt ? config_hold[15:0] : gate_code;
  assign next_bins_minus1 = adopt ? config_hold[26:16] : bins_minus1;
  assign next_k_log2 = adopt ? config_hold[28:27] : k_log2;
  assign k_mask = {k_log2 == 2'd3, k_log2[1], k_log2 != 2'd0};
  assign next_k_mask = {next_k_log2 == 2'd3, next_k_log2[1], next_k_log2 != 2'd0};

  assign config_changed = config_hold[15:0] != gate_code
                        || config_hold[26:16] != bins_minus1
                        || config_hold[28:27] != k_log2
                        || config_hold[34];

  // Working configuration
  logic config_clk;
  logic [3:0] adopted_offset_gain;

  assign adopted_offset_gain = (config_hold[33:31] > 3'd6) ? 4'd10 : 4'd4 + {1'b0, config_hold[33:31]};

  demod_icg u_gate_config (.clk(clk), .enable(adopt), .test_enable(scan_mode), .gated_clk(config_clk));

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_code <= 16'd0;
      bins_minus1 <= 11'd2047;
      k_log2 <= 2'd0;
      bin_gain <= 2'd0;
      offset_gain <= 4'd4;
    end else begin
      gate_code <= config_hold[15:0];
      bins_minus1 <= config_hold[26:16];
      k_log2 <= config_hold[28:27];
      bin_gain <= config_hold[30:29];
      offset_gain <= adopted_offset_gain;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_ack <= 1'b0;
    end else if (adopt) begin
      config_ack <= 1'b1;
    end else if (!config_req_sync) begin
      config_ack <= 1'b0;
    end
  end

  // Pulse mode and count
  logic [1:0] next_mode;
  logic       priming_new;
  logic       priming_now;

  assign priming_new = next_mode == MODE_PRIMING || (adopt && config_changed);
  assign priming_now = accept ? priming_new : priming;

  logic pulse_clk;

  demod_icg u_gate_pulse (.clk(clk), .enable(accept), .test_enable(scan_mode), .gated_clk(pulse_clk));

  always_ff @(posedge pulse_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_mode <= MODE_PRIMING;
      mode <= MODE_PRIMING;
      priming <= 1'b1;
      angle_zero <= 1'b1;
      pulse_count <= 21'd0;
    end else begin
      if (priming_new) begin
        mode <= MODE_PRIMING;
        next_mode <= MODE_SEEDING;
        pulse_count <= 21'd0;
      end else begin
        mode <= next_mode;
        next_mode <= MODE_TRACKING;
        pulse_count <= pulse_count + 21'd1;
      end
      priming <= priming_new;
      angle_zero <= priming_new || next_mode == MODE_SEEDING;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pulse_start <= 1'b0;
    end else begin
      pulse_start <= accept;
    end
  end

  // Bin schedule
  // The trigger word is pulse word 0 and always a gate word, because D is at
  // least 3. The gate count holds the gate words still to come.
  logic [16:0] gate_left;
  logic        gate_done;
  logic [2:0]  bin_sub;
  logic [10:0] bin_index;
  logic        bin_word_now;
  logic        bin_first_now;
  logic        bin_last_now;
  logic        close_now;
  logic        last_close_now;

  assign pulse_word = word_valid & (accept | in_words);
  assign pulse_first = accept;

  assign bin_word_now = word_valid & in_words & gate_done;
  assign bin_first_now = bin_sub == 3'd0;
  assign bin_last_now = bin_sub == k_mask;
  assign close_now = bin_word_now & bin_last_now;
  assign last_close_now = close_now & (bin_index == bins_minus1);

  logic schedule_clk;
  logic schedule_step;

  assign schedule_step = accept | (word_valid & in_words);

  demod_icg u_gate_schedule (.clk(clk), .enable(schedule_step), .test_enable(scan_mode), .gated_clk(schedule_clk));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_words <= 1'b0;
    end else if (accept) begin
      in_words <= 1'b1;
    end else if (last_close_now) begin
      in_words <= 1'b0;
    end
  end

  always_ff @(posedge schedule_clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_left <= 17'd0;
      gate_done <= 1'b0;
      bin_sub <= 3'd0;
      bin_index <= 11'd0;
    end else if (accept) begin
      gate_left <= {1'b0, next_gate_code} + 17'd2;
      gate_done <= 1'b0;
      bin_sub <= 3'd0;
      bin_index <= 11'd0;
    end else if (!gate_done) begin
      gate_left <= gate_left - 17'd1;
      gate_done <= gate_left == 17'd1;
    end else if (bin_last_now) begin
      bin_sub <= 3'd0;
      bin_index <= bin_index + 11'd1;
    end else begin
      bin_sub <= bin_sub + 3'd1;
    end
  end

  // Pulse end
  // The pulse stays busy until the edge at which the framer samples the last
  // beat (E22 of the last close), so a trigger sampled at the next edge wins.
  logic [4:0] drain_left;
  logic       draining;
  logic       drain_clk;

  assign draining = busy & ~in_words;

  demod_icg u_gate_drain (.clk(clk), .enable(last_close_now | draining), .test_enable(scan_mode), .gated_clk(drain_clk));

  always_ff @(posedge drain_clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_left <= 5'd0;
    end else if (last_close_now) begin
      drain_left <= 5'd21;
    end else if (drain_left != 5'd0) begin
      drain_left <= drain_left - 5'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (accept) begin
      busy <= 1'b1;
    end else if (draining && drain_left == 5'd0) begin
      busy <= 1'b0;
    end
  end

  // Dropped triggers
  logic [15:0] dropped;
  logic        drop;
  logic        dropped_clk;

  assign drop = word_valid & word_trigger & busy & (dropped != 16'hffff);

  demod_icg u_gate_dropped (.clk(clk), .enable(drop), .test_enable(scan_mode), .gated_clk(dropped_clk));

  always_ff @(posedge dropped_clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped <= 16'd0;
    end else begin
      dropped <= dropped + 16'd1;
    end
  end

  // Flags to the bin averager, aligned with z at E3
  logic [3:1] bin_word_pipe;
  logic [3:1] bin_first_pipe;
  logic [3:1] bin_last_pipe;
  logic [18:1] close_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_word_pipe <= '0;
      bin_first_pipe <= '0;
      bin_last_pipe <= '0;
      close_pipe <= '0;
    end else begin
      bin_word_pipe <= {bin_word_pipe[2:1], bin_word_now};
      bin_first_pipe <= {bin_first_pipe[2:1], bin_word_now & bin_first_now};
      bin_last_pipe <= {bin_last_pipe[2:1], close_now};
      close_pipe <= {close_pipe[17:1], close_now};
    end
  end

  assign bin_word = bin_word_pipe[3];
  assign bin_first = bin_first_pipe[3];
  assign bin_last = bin_last_pipe[3];

  // Read cursor
  // It runs the bin schedule three valid words early: it skips D - 3 words
  // from the trigger word on and reads bin b on the word three valid words
  // before the close of bin b. At D = 3 and K = 1 that is the trigger word, so
  // its first word is decided from the adopted configuration.
  logic [15:0] read_skip;
  logic        read_in_bins;
  logic [2:0]  read_sub;
  logic [10:0] read_bin;
  logic        read_active;
  logic [15:0] read_skip_now;
  logic        read_in_bins_now;
  logic [2:0]  read_sub_now;
  logic [10:0] read_bin_now;
  logic [2:0]  read_mask_now;
  logic [10:0] read_last_now;
  logic        read_step;
  logic        read_hit;
  logic        word_read_issue;

  assign read_skip_now = accept ? next_gate_code : read_skip;
  assign read_in_bins_now = accept ? next_gate_code == 16'd0 : read_in_bins;
  assign read_sub_now = accept ? 3'd0 : read_sub;
  assign read_bin_now = accept ? 11'd0 : read_bin;
  assign read_mask_now = accept ? next_k_mask : k_mask;
  assign read_last_now = accept ? next_bins_minus1 : bins_minus1;

  assign read_step = word_valid & (accept | read_active);
  assign read_hit = read_step & read_in_bins_now & (read_sub_now == read_mask_now);
  assign word_read_issue = read_hit & ~priming_now;

  logic read_clk;

  demod_icg u_gate_read (.clk(clk), .enable(read_step), .test_enable(scan_mode), .gated_clk(read_clk));

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_skip <= 16'd0;
      read_in_bins <= 1'b0;
      read_sub <= 3'd0;
      read_bin <= 11'd0;
      read_active <= 1'b0;
    end else begin
      if (!read_in_bins_now) begin
        read_skip <= read_skip_now - 16'd1;
        read_in_bins <= read_skip_now == 16'd1;
        read_sub <= 3'd0;
        read_bin <= 11'd0;
        read_active <= 1'b1;
      end else if (read_hit) begin
        read_in_bins <= 1'b1;
        read_sub <= 3'd0;
        read_bin <= read_bin_now + 11'd1;
        read_active <= read_bin_now != read_last_now;
      end else begin
        read_in_bins <= 1'b1;
        read_sub <= read_sub_now + 3'd1;
        read_bin <= read_bin_now;
        read_active <= 1'b1;
      end
    end
  end

  // Word read request to the lanes
  logic read_address_clk;

  demod_icg u_gate_read_address (.clk(clk), .enable(word_read_issue), .test_enable(scan_mode), .gated_clk(read_address_clk));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_word_read <= 4'd0;
    end else begin
      lane_word_read <= {4{word_read_issue}} & (4'd1 << read_bin_now[1:0]);
    end
  end

  always_ff @(posedge read_address_clk) begin
    word_read_address <= read_bin_now[10:2];
  end

  // Previous word at E4
  logic [1:0] take_lane;
  logic       take_now;
  logic       prev_word_clk;

  assign take_now = close_pipe[3] & ~priming;
  assign lane_word_take = {4{take_now}} & (4'd1 << take_lane);

  demod_icg u_gate_prev_word (.clk(clk), .enable(close_pipe[3]), .test_enable(scan_mode), .gated_clk(prev_word_clk));

  // A priming pulse reads nothing, so it takes zero instead of holding data
  // that was never written.
  always_ff @(posedge prev_word_clk) begin
    if (priming) begin
      prev_word <= 64'd0;
    end else begin
      prev_word <= lane_word_hold[take_lane];
    end
  end

  // Bin order counters
  // Each restarts with the pulse. The previous pulse's last event on every
  // counter falls at E21 of its last close at the latest, before any trigger
  // can be accepted.
  logic [10:0] write_bin;
  logic [10:0] phase_read_bin;
  logic [10:0] phase_write_bin;
  logic [1:0]  phase_take_lane;
  logic        order_step;
  logic        order_clk;

  assign order_step = accept | close_pipe[3] | next_valid | close_pipe[13] | next_phase_valid | close_pipe[18];

  demod_icg u_gate_order (.clk(clk), .enable(order_step), .test_enable(scan_mode), .gated_clk(order_clk));

  always_ff @(posedge order_clk or negedge rst_n) begin
    if (!rst_n) begin
      take_lane <= 2'd0;
      write_bin <= 11'd0;
      phase_read_bin <= 11'd0;
      phase_write_bin <= 11'd0;
      phase_take_lane <= 2'd0;
    end else if (accept) begin
      take_lane <= 2'd0;
      write_bin <= 11'd0;
      phase_read_bin <= 11'd0;
      phase_write_bin <= 11'd0;
      phase_take_lane <= 2'd0;
    end else begin
      take_lane <= take_lane + 2'(close_pipe[3]);
      write_bin <= write_bin + 11'(next_valid);
      phase_read_bin <= phase_read_bin + 11'(close_pipe[13]);
      phase_write_bin <= phase_write_bin + 11'(next_phase_valid);
      phase_take_lane <= phase_take_lane + 2'(close_pipe[18]);
    end
  end

  // Word write, next_word at E10 into the lane port at E11
  assign lane_word_write = {4{next_valid}} & (4'd1 << write_bin[1:0]);
  assign word_write_address = write_bin[10:2];

  // Phase read request at E14, data at E19
  logic phase_read_issue;
  logic phase_address_clk;

  assign phase_read_issue = close_pipe[13] & ~priming;

  demod_icg u_gate_phase_address (.clk(clk), .enable(phase_read_issue), .test_enable(scan_mode), .gated_clk(phase_address_clk));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_phase_read <= 4'd0;
    end else begin
      lane_phase_read <= {4{phase_read_issue}} & (4'd1 << phase_read_bin[1:0]);
    end
  end

  always_ff @(posedge phase_address_clk) begin
    phase_read_address <= phase_read_bin[10:2];
  end

  logic prev_phase_clk;

  demod_icg u_gate_prev_phase (.clk(clk), .enable(close_pipe[18]), .test_enable(scan_mode), .gated_clk(prev_phase_clk));

  always_ff @(posedge prev_phase_clk) begin
    if (priming) begin
      prev_phase <= 32'd0;
    end else begin
      prev_phase <= lane_phase_data[phase_take_lane];
    end
  end

  // Phase write, next_phase at E20 into the lane port at E21
  assign lane_phase_write = {4{next_phase_valid}} & (4'd1 << phase_write_bin[1:0]);
  assign phase_write_address = phase_write_bin[10:2];

  // Status to the ring
  // The holding register loads only at the start of a handshake and never
  // while in reset, so the ring never copies a word that is changing.
  logic status_load;
  logic status_clk;

  assign status_load = rst_n & ~status_req & ~status_ack_sync;

  demod_icg u_gate_status (.clk(clk), .enable(status_load), .test_enable(scan_mode), .gated_clk(status_clk));

  always_ff @(posedge status_clk) begin
    status_hold <= {next_mode, busy, dropped, pulse_count};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_req <= 1'b0;
    end else if (status_load) begin
      status_req <= 1'b1;
    end else if (status_ack_sync) begin
      status_req <= 1'b0;
    end
  end

  // Checks on read-after-write across pulses
  // Writes in flight count closes that have not yet sent their write. At a
  // trigger they all belong to the previous pulse, and none of them may still
  // be waiting when the new pulse reads either memory.
  logic [11:0] word_writes_in_flight;
  logic [11:0] phase_writes_in_flight;
  logic [11:0] word_writes_old;
  logic [11:0] phase_writes_old;
  logic [11:0] word_writes_old_now;
  logic [11:0] phase_writes_old_now;

  assign word_writes_old_now = accept ? word_writes_in_flight : word_writes_old;
  assign phase_writes_old_now = accept ? phase_writes_in_flight : phase_writes_old;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_writes_in_flight <= 12'd0;
      phase_writes_in_flight <= 12'd0;
      word_writes_old <= 12'd0;
      phase_writes_old <= 12'd0;
    end else begin
      word_writes_in_flight <= word_writes_in_flight + 12'(close_now) - 12'(next_valid);
      phase_writes_in_flight <= phase_writes_in_flight + 12'(close_now) - 12'(next_phase_valid);
      word_writes_old <= word_writes_old_now - 12'(next_valid && word_writes_old_now != 12'd0);
      phase_writes_old <= phase_writes_old_now - 12'(next_phase_valid && phase_writes_old_now != 12'd0);
      // Scan mode opens every gate, so the schedule holds in functional mode only
      if (!scan_mode) begin
        assert (!(word_read_issue && word_writes_old_now > 12'(next_valid)))
          else $error("word read issued while a write of the previous pulse is pending");
        assert (!(phase_read_issue && phase_writes_old_now > 12'(next_phase_valid)))
          else $error("phase read issued while a write of the previous pulse is pending");
        assert (!(next_valid && word_writes_in_flight == 12'd0))
          else $error("word write without a closed bin");
        assert (!(next_phase_valid && phase_writes_in_flight == 12'd0))
          else $error("phase write without a closed bin");
      end
    end
  end

endmodule
