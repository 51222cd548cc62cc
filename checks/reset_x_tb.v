// Four-state reset bench: no control output may be unknown once both resets end
`timescale 1ns / 1ps

module reset_x_tb;

  localparam real CORE_PERIOD = 8.333;
  localparam real RING_PERIOD = 40.0;
  localparam real RING_START = 3.7;
  localparam real RESET_START = 1.0;
  localparam real RESET_LENGTH = 160.0;
  localparam integer CORE_CYCLES = 400;
  localparam integer RING_CYCLES = 100;

  reg core_clk = 1'b0;
  reg ring_clk = 1'b0;
  reg core_rst_n = 1'bx;
  reg ring_rst_n = 1'bx;
  wire [63:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  wire ring_out;
  wire [8:0] scan_out;

  pahrump_demod dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .adc_data     (56'd0),
    .adc_valid    (1'b0),
    .adc_trigger  (1'b0),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast (m_axis_tlast),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .ring_in      (1'b0),
    .ring_shift   (1'b0),
    .ring_update  (1'b0),
    .ring_capture (1'b0),
    .ring_out     (ring_out),
    .scan_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (9'd0),
    .scan_out     (scan_out)
  );

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #(RING_START);
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // Both resets together at power-up, at their minimum length
  reg checking = 1'b0;
  real release_ns;

  initial begin
    #(RESET_START);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_LENGTH);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    release_ns = $realtime;
    checking = 1'b1;
  end

  // Unknown samples per output, counted at the falling edge of its clock
  integer core_samples = 0;
  integer ring_samples = 0;
  integer unknown_tvalid = 0;
  integer unknown_tlast = 0;
  integer unknown_ring_out = 0;
  integer unknown_scan_out [0:8];
  integer unknown_tdata_bits = 0;
  real first_unknown_ns = -1.0;
  integer chain;

  initial
    for (chain = 0; chain < 9; chain = chain + 1)
      unknown_scan_out[chain] = 0;

  function known(input value);
    known = (value === 1'b0) || (value === 1'b1);
  endfunction

  task note_unknown;
    if (first_unknown_ns < 0.0)
      first_unknown_ns = $realtime;
  endtask

  always @(negedge core_clk)
    if (checking && core_samples < CORE_CYCLES) begin : core_side
      integer index;
      core_samples = core_samples + 1;
      if (!known(m_axis_tvalid)) begin
        unknown_tvalid = unknown_tvalid + 1;
        note_unknown;
      end
      if (!known(m_axis_tlast)) begin
        unknown_tlast = unknown_tlast + 1;
        note_unknown;
      end
      for (index = 0; index < 8; index = index + 1)
        if (!known(scan_out[index])) begin
          unknown_scan_out[index] = unknown_scan_out[index] + 1;
          note_unknown;
        end
      if (core_samples == CORE_CYCLES)
        for (index = 0; index < 64; index = index + 1)
          if (!known(m_axis_tdata[index]))
            unknown_tdata_bits = unknown_tdata_bits + 1;
    end

  always @(negedge ring_clk)
    if (checking && ring_samples < RING_CYCLES) begin
      ring_samples = ring_samples + 1;
      if (!known(ring_out)) begin
        unknown_ring_out = unknown_ring_out + 1;
        note_unknown;
      end
      if (!known(scan_out[8])) begin
        unknown_scan_out[8] = unknown_scan_out[8] + 1;
        note_unknown;
      end
    end

  // Report
  initial begin : report
    integer index;
    integer total;
    wait (core_samples == CORE_CYCLES && ring_samples == RING_CYCLES);
    total = unknown_tvalid + unknown_tlast + unknown_ring_out;
    for (index = 0; index < 9; index = index + 1)
      total = total + unknown_scan_out[index];
    $display("reset released at %0.1f ns after %0.1f ns low", release_ns, RESET_LENGTH);
    $display("samples: %0d core_clk cycles, %0d ring_clk cycles", core_samples, ring_samples);
    $display("unknown m_axis_tvalid %0d", unknown_tvalid);
    $display("unknown m_axis_tlast %0d", unknown_tlast);
    $display("unknown ring_out %0d", unknown_ring_out);
    for (index = 0; index < 9; index = index + 1)
      $display("unknown scan_out[%0d] %0d", index, unknown_scan_out[index]);
    $display("unknown m_axis_tdata bits at the end %0d (not judged)", unknown_tdata_bits);
    if (total > 0)
      $display("first unknown sample at %0.1f ns", first_unknown_ns);
    if (total == 0)
      $display("RESET CLEAN");
    else
      $display("RESET UNKNOWN");
    $finish;
  end

  initial begin
    #100000;
    $display("RESET TIMEOUT");
    $finish;
  end

endmodule
