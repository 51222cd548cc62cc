// Self-checking top-level testbench of pahrump_demod
`timescale 1ns / 1ps

module pahrump_demod_tb;

  localparam int CORE_DEPTH = 32768;
  localparam int RING_DEPTH = 8192;
  localparam int BEAT_DEPTH = 16384;
  localparam int LATENCY = 22;
  localparam int ERROR_LIMIT = 20;
  localparam real RING_PERIOD = 40.0;
  localparam real RING_START = 3.7;

  // ring_out shows ring register bit 0 without a register, so bit k of a
  // captured word is seen after the k-th shift
  localparam int RING_OUT_DELAY = 0;

  // Core program opcodes
  localparam logic [3:0] CORE_DRIVE = 4'h0;
  localparam logic [3:0] CORE_IDLE = 4'h1;
  localparam logic [3:0] CORE_RESET = 4'h2;
  localparam logic [3:0] CORE_WAIT = 4'h3;
  localparam logic [3:0] CORE_MARK = 4'h4;
  localparam logic [3:0] CORE_WINDOW = 4'h5;
  localparam logic [3:0] CORE_CHECK_RING = 4'h6;
  localparam logic [3:0] CORE_SCAN = 4'h7;
  localparam logic [3:0] CORE_HEADER = 4'h8;
  localparam logic [3:0] CORE_END = 4'hF;

  // Ring program opcodes
  localparam logic [3:0] RING_CYCLE = 4'h0;
  localparam logic [3:0] RING_WRITE = 4'h1;
  localparam logic [3:0] RING_READ = 4'h2;
  localparam logic [3:0] RING_IDLE = 4'h3;
  localparam logic [3:0] RING_WAIT = 4'h4;
  localparam logic [3:0] RING_MARK = 4'h5;
  localparam logic [3:0] RING_RESET = 4'h6;
  localparam logic [3:0] RING_CHECK = 4'h7;
  localparam logic [3:0] RING_END = 4'hF;

  // Ports
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic [55:0] adc_data;
  logic        adc_valid;
  logic        adc_trigger;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b1;
  logic        ring_in;
  logic        ring_shift;
  logic        ring_update;
  logic        ring_capture;
  logic        ring_out;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [8:0]  scan_in = 9'd0;
  logic [8:0]  scan_out;

  pahrump_demod dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .adc_data     (adc_data),
    .adc_valid    (adc_valid),
    .adc_trigger  (adc_trigger),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast (m_axis_tlast),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .ring_in      (ring_in),
    .ring_shift   (ring_shift),
    .ring_update  (ring_update),
    .ring_capture (ring_capture),
    .ring_out     (ring_out),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Programs and expected beats, from tests/gen_cases.py
  logic [63:0] core_program [CORE_DEPTH];
  logic [63:0] ring_program [RING_DEPTH];
  logic [65:0] expected_beats [BEAT_DEPTH];
  string       test_name = "workload";
  real         core_period = 8.333;

  // Stimulus from the programs, and random activity during resets
  logic [55:0] drive_data = '0;
  logic        drive_valid = 1'b0;
  logic        drive_trigger = 1'b0;
  logic        drive_close = 1'b0;
  logic        drive_in = 1'b0;
  logic        drive_shift = 1'b0;
  logic        drive_update = 1'b0;
  logic        drive_capture = 1'b0;
  logic [55:0] noise_data = '0;
  logic        noise_valid = 1'b0;
  logic        noise_trigger = 1'b0;
  logic [3:0]  noise_ring = '0;
  logic        core_noise = 1'b0;
  logic        ring_noise = 1'b0;

  assign adc_data = core_noise ? noise_data : drive_data;
  assign adc_valid = core_noise ? noise_valid : drive_valid;
  assign adc_trigger = core_noise ? noise_trigger : drive_trigger;
  assign ring_in = ring_noise ? noise_ring[0] : drive_in;
  assign ring_shift = ring_noise ? noise_ring[1] : drive_shift;
  assign ring_update = ring_noise ? noise_ring[2] : drive_update;
  assign ring_capture = ring_noise ? noise_ring[3] : drive_capture;

  // Run state
  int          errors = 0;
  int          beat_total = 0;
  int          beat_index = 0;
  longint      edge_count = 0;
  int          core_mark = 0;
  int          ring_mark = 0;
  bit          checking = 1'b0;
  bit          ring_done = 1'b0;
  bit          core_done = 1'b0;
  int          latency_min = 1 << 30;
  int          latency_max = -1;
  longint      close_edges [$];
  bit          measure_throughput = 1'b0;
  bit          throughput_seen = 1'b0;
  real         throughput_min = 1.0e9;
  longint      pulse_first_edge = -1;
  longint      trigger_edge = -1;
  longint      first_close_edge = -1;
  bit          pulse_open = 1'b0;
  int          first_beat_reports = 0;
  int          pulse_beats = 0;
  real         window_start_ns = -1.0;
  real         window_end_ns = -1.0;
  int          status_reads = 0;
  bit          finished = 1'b0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= ERROR_LIMIT) $display("ERROR %s: %s", test_name, message);
  endfunction

  // Clocks
  initial begin
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("period_ns=%f", core_period)) begin
      if (core_period < 1.0 || core_period > 100.0) begin
        $display("ERROR bad period_ns %f", core_period);
        core_period = 8.333;
      end
    end
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #(RING_START);
    forever begin
      #(RING_PERIOD / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  // Random port activity while a reset or the power-up phase asks for it
  always @(negedge core_clk) begin
    noise_data <= {$urandom, $urandom};
    noise_valid <= $urandom_range(1, 0) == 1;
    noise_trigger <= $urandom_range(3, 0) == 0;
  end

  always @(negedge ring_clk) noise_ring <= 4'($urandom);

  // Beat monitor
  // Every beat must be the next expected one, 22 edges after the edge that
  // sampled its bin's closing word.
  always @(posedge core_clk) begin
    edge_count = edge_count + 1;
    if (checking) begin
      if (drive_close && !core_noise) close_edges.push_back(edge_count);
      if (m_axis_tvalid) check_beat();
      if (drive_trigger && drive_valid && !core_noise && !pulse_open) begin
        trigger_edge = edge_count;
        pulse_open = 1'b1;
      end
    end
  end

  task automatic check_beat();
    logic [65:0] want;
    longint      close_edge;
    int          latency;
    if (beat_index >= beat_total) begin
      fail($sformatf("edge %0d: beat %h with none expected", edge_count, m_axis_tdata));
      return;
    end
    want = expected_beats[beat_index];
    // Beats in scan mode are checked for time and tlast only
    if ((!want[65] && m_axis_tdata !== want[63:0]) || m_axis_tlast !== want[64])
      fail($sformatf("edge %0d beat %0d (pulse %0d bin %0d): expected tdata %h tlast %b, got %h tlast %b",
                     edge_count, beat_index, want[63:43], want[42:32], want[63:0], want[64],
                     m_axis_tdata, m_axis_tlast));
    if (close_edges.size() == 0)
      fail($sformatf("edge %0d beat %0d: no bin closed for it", edge_count, beat_index));
    else begin
      close_edge = close_edges.pop_front();
      latency = int'(edge_count - close_edge);
      if (latency != LATENCY)
        fail($sformatf("edge %0d beat %0d bin %0d: latency %0d cycles, expected %0d",
                       edge_count, beat_index, want[42:32], latency, LATENCY));
      if (latency < latency_min) latency_min = latency;
      if (latency > latency_max) latency_max = latency;
      if (pulse_beats == 0) first_close_edge = close_edge;
      report_first_beat(close_edge);
    end
    if (pulse_beats == 0) pulse_first_edge = edge_count;
    pulse_beats++;
    if (m_axis_tlast) begin
      if (measure_throughput && pulse_beats > 1) begin
        real rate;
        rate = real'(pulse_beats) / real'(edge_count - pulse_first_edge + 1);
        if (rate < throughput_min) throughput_min = rate;
        throughput_seen = 1'b1;
      end
      pulse_beats = 0;
      pulse_open = 1'b0;
    end
    beat_index++;
  endtask

  // Trigger to first beat of the sustained workload, for the integration
  // notes. It runs at full adc_valid without stray triggers, so K is the
  // spacing of the first two bin closes.
  task automatic report_first_beat(longint close_edge);
    if (test_name != "workload" || pulse_beats != 1 || trigger_edge < 0 || first_beat_reports >= 16) return;
    $display("first beat: pulse %0d, K = %0d, %0d cycles after its trigger, %0d after its bin closed",
             m_axis_tdata[63:43], close_edge - first_close_edge, pulse_first_edge - trigger_edge,
             pulse_first_edge - first_close_edge);
    first_beat_reports++;
  endtask

  // No beat in core reset, tlast only with a beat, tdata held between beats.
  // A reset that lands after the output register has loaded a beat clears
  // tvalid but not tdata, so the held value is taken again after a reset.
  // In scan mode the output register loads at every edge, so the held value
  // is also taken again up to the first edge after scan mode ends.
  logic [63:0] last_tdata;
  bit          hold_known = 1'b0;
  bit          relearn = 1'b0;
  bit          scan_before = 1'b0;

  always @(negedge core_rst_n) relearn = 1'b1;

  always @(posedge core_clk) begin
    if (checking && !core_rst_n && m_axis_tvalid)
      fail($sformatf("edge %0d: m_axis_tvalid high in core reset", edge_count));
    if (checking && m_axis_tlast && !m_axis_tvalid)
      fail($sformatf("edge %0d: m_axis_tlast high without m_axis_tvalid", edge_count));
    scan_before <= scan_mode;
    if (m_axis_tvalid) begin
      last_tdata <= m_axis_tdata;
      hold_known <= checking;
    end else if (relearn || scan_mode || scan_before) begin
      last_tdata <= m_axis_tdata;
      relearn <= 1'b0;
    end else if (hold_known && m_axis_tdata !== last_tdata)
      fail($sformatf("edge %0d: m_axis_tdata changed from %h to %h without a beat",
                     edge_count, last_tdata, m_axis_tdata));
  end

  // ring_out low in ring reset
  always @(posedge ring_clk)
    if (checking && !ring_rst_n && ring_out)
      fail($sformatf("ring_out high in ring reset at %0.1f ns", $realtime));

  // Core program
  // The reset asserts after the edge that samples the last word before it,
  // and is held for exactly its length so that it releases on a falling edge,
  // half a period away from the rising edges. In scan mode it releases a
  // quarter period after a rising edge instead, and the next word is sampled
  // at the first edge after the release.
  task automatic core_reset_pulse(input logic [63:0] word);
    real length;
    real offset;
    real release_phase;
    length = real'(word[31:0]);
    release_phase = word[35] ? core_period / 4.0 : core_period / 2.0;
    offset = release_phase - (length - core_period * $floor(length / core_period));
    if (offset <= 0.0) offset += core_period;
    @(posedge core_clk);
    #(offset);
    drive_valid = 1'b0;
    drive_trigger = 1'b0;
    drive_close = 1'b0;
    checking = 1'b1;
    core_rst_n = 1'b0;
    if (word[33]) ring_rst_n = 1'b0;
    core_noise = word[34];
    if (word[33]) ring_noise = word[34];
    #(length);
    core_rst_n = 1'b1;
    if (word[33]) ring_rst_n = 1'b1;
    core_noise = 1'b0;
    if (word[33]) ring_noise = 1'b0;
    // The next word is sampled at the second edge after release
    if (!word[35]) @(posedge core_clk);
  endtask

  initial begin : core_side
    logic [63:0] word;
    int          pc;
    string       path;
    #0;
    path = {"tests/cases/", test_name, ".core.hex"};
    $readmemh(path, core_program);
    path = {"tests/cases/", test_name, ".ring.hex"};
    $readmemh(path, ring_program);
    path = {"tests/cases/", test_name, ".beats.hex"};
    $readmemh(path, expected_beats);
    if (core_program[0][63:60] !== CORE_HEADER) begin
      fail($sformatf("no stimulus in tests/cases/%s.core.hex", test_name));
      finish_run();
    end
    beat_total = int'(core_program[0][31:0]);
    fork
      watchdog(real'(core_program[0][59:32]) * 1000.0);
    join_none

    for (pc = 1; pc < CORE_DEPTH; pc++) begin
      word = core_program[pc];
      if (word[63:60] == CORE_END) break;
      case (word[63:60])
        CORE_DRIVE: begin
          @(negedge core_clk);
          drive_data = word[55:0];
          drive_valid = word[56];
          drive_trigger = word[57];
          drive_close = word[58];
        end
        CORE_IDLE: begin
          if (word[34]) ring_noise = 1'b1;
          repeat (int'(word[31:0])) begin
            @(negedge core_clk);
            drive_data = word[33] ? {$urandom, $urandom} : '0;
            drive_valid = word[32];
            drive_trigger = word[35];
            drive_close = 1'b0;
          end
          if (word[34]) ring_noise = 1'b0;
        end
        CORE_RESET: core_reset_pulse(word);
        CORE_WAIT: begin
          @(negedge core_clk);
          drive_valid = 1'b0;
          drive_trigger = 1'b0;
          drive_close = 1'b0;
          while (ring_mark < int'(word[31:0])) @(negedge core_clk);
        end
        CORE_MARK: core_mark = int'(word[31:0]);
        CORE_WINDOW: begin
          if (!word[0]) begin
            window_start_ns = $realtime;
            measure_throughput = word[1];
          end else begin
            window_end_ns = $realtime;
            measure_throughput = 1'b0;
          end
        end
        CORE_SCAN: begin
          @(negedge core_clk);
          drive_valid = 1'b0;
          drive_trigger = 1'b0;
          drive_close = 1'b0;
          scan_mode = word[0];
        end
        CORE_CHECK_RING:
          if (ring_mark < int'(word[31:0]))
            fail($sformatf("edge %0d: ring program behind the core program (mark %0d of %0d)",
                           edge_count, ring_mark, word[31:0]));
        default: fail($sformatf("bad core program word %h at %0d", word, pc));
      endcase
    end

    @(negedge core_clk);
    drive_valid = 1'b0;
    drive_trigger = 1'b0;
    drive_close = 1'b0;
    core_done = 1'b1;
    while (!ring_done) @(negedge core_clk);
    repeat (LATENCY + 8) @(negedge core_clk);
    finish_run();
  end

  // Ring program
  task automatic ring_drive(input logic [3:0] controls);
    @(negedge ring_clk);
    {drive_capture, drive_update, drive_shift, drive_in} = controls;
  endtask

  task automatic ring_read(input logic [63:0] word, input logic [63:0] want);
    logic [64:0] seen;
    logic [63:0] got;
    logic [41:0] mask;
    mask = word[41:0];
    ring_drive({!word[50], word[48], word[49], 1'b0});
    for (int k = 0; k <= 64; k++) begin
      @(negedge ring_clk);
      seen[k] = ring_out;
      {drive_capture, drive_update, drive_shift, drive_in} = (k < 64) ? 4'b0010 : 4'b0000;
    end
    for (int k = 0; k < 64; k++) got[k] = seen[k + RING_OUT_DELAY];
    status_reads++;
    if ((got[41:0] & mask) !== (want[41:0] & mask) || got[63:42] !== '0)
      fail($sformatf("status read %0d at %0.1f ns: expected %h under mask %h, got %h (count %0d/%0d dropped %0d/%0d busy %b/%b mode %0d/%0d pending %b/%b refused %b/%b)",
                     status_reads, $realtime, want, mask, got,
                     want[20:0], got[20:0], want[36:21], got[36:21], want[37], got[37],
                     want[39:38], got[39:38], want[40], got[40], want[41], got[41]));
  endtask

  initial begin : ring_side
    logic [63:0] word;
    int          pc;
    #1;
    wait (core_program[0][63:60] == CORE_HEADER);
    pc = 0;
    while (pc < RING_DEPTH) begin
      word = ring_program[pc];
      if (word[63:60] == RING_END) break;
      case (word[63:60])
        RING_CYCLE: repeat (word[31:16] == 16'd0 ? 1 : int'(word[31:16])) ring_drive(word[3:0]);
        RING_WRITE: begin
          for (int k = 0; k < 64; k++) ring_drive({3'b001, k < 35 ? word[k] : 1'b0});
          if (!word[35]) ring_drive(4'b0100);
          ring_drive(4'b0000);
        end
        RING_READ: begin
          ring_read(word, ring_program[pc + 1]);
          pc++;
        end
        RING_IDLE: repeat (int'(word[31:0])) ring_drive(4'b0000);
        RING_WAIT: begin
          if (!word[32]) ring_drive(4'b0000);
          while (core_mark < int'(word[31:0])) @(negedge ring_clk);
        end
        RING_MARK: ring_mark = int'(word[31:0]);
        RING_CHECK: begin
          @(posedge ring_clk);
          #1;
          if (ring_out !== word[0])
            fail($sformatf("ring_out %b at %0.1f ns, expected %b", ring_out, $realtime, word[0]));
        end
        // A reset with word[35] set keeps the controls of the last cycle
        RING_RESET: begin
          if (!word[35]) ring_drive(4'b0000);
          ring_rst_n = 1'b0;
          ring_noise = word[34];
          #(real'(word[31:0]));
          ring_rst_n = 1'b1;
          ring_noise = 1'b0;
          @(posedge ring_clk);
        end
        default: fail($sformatf("bad ring program word %h at %0d", word, pc));
      endcase
      pc++;
    end
    ring_drive(4'b0000);
    ring_done = 1'b1;
  end

  // Watchdog and verdict
  task automatic watchdog(input real limit_ns);
    #(limit_ns);
    fail($sformatf("watchdog at %0.1f ns: core program %s, ring program %s, beat %0d of %0d",
                   $realtime, core_done ? "done" : "running", ring_done ? "done" : "running",
                   beat_index, beat_total));
    finish_run();
  endtask

  task automatic finish_run();
    if (finished) return;
    finished = 1'b1;
    if (beat_index != beat_total)
      fail($sformatf("%0d beats seen, %0d expected", beat_index, beat_total));
    if (close_edges.size() != 0)
      fail($sformatf("%0d closed bins without a beat", close_edges.size()));
    $display("%s: %0d beats, %0d status reads, %0d edges, %0d errors",
             test_name, beat_index, status_reads, edge_count, errors);
    if (throughput_seen) $display("FIGURE bins_per_cycle %0.4f", throughput_min);
    if (latency_max >= 0) begin
      $display("FIGURE latency_cycles %0d", latency_max);
      $display("FIGURE latency_spread_cycles %0d", latency_max - latency_min);
    end
    if (window_start_ns >= 0.0 && window_end_ns >= 0.0) begin
      $display("FIGURE window_start_ns %0.1f", window_start_ns);
      $display("FIGURE window_end_ns %0.1f", window_end_ns);
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
    wait (1'b0);
  endtask

endmodule
