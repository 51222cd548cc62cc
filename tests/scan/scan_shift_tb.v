// Scan shift bench: every chain at 25 MHz, scan_mode and scan_en high
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam integer CORE_CHAINS = 8;
  localparam integer CHAINS = 9;

  reg core_clk = 1'b0;
  reg ring_clk = 1'b0;
  reg core_rst_n = 1'b1;
  reg ring_rst_n = 1'b1;
  reg scan_mode = 1'b1;
  reg scan_en = 1'b1;
  reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
  wire [CHAINS-1:0] scan_out;

  integer cycles;
  integer seed;
  integer log;
  integer core_edges = 0;
  integer ring_edges = 0;
  integer chain;

  `include "dut_instance.vh"

  // 25 MHz on both clocks, ring_clk 7 ns behind so no edges meet
  always #20 core_clk = ~core_clk;

  initial begin
    #7;
    forever #20 ring_clk = ~ring_clk;
  end

  // Drive scan_in and sample scan_out at the falling edge of each chain's
  // clock. After n rising edges, a chain of length L shows the bit driven
  // before edge n - L + 1.
  task shift_bit(input integer index, input integer edges);
    begin
      $fwrite(log, "out %0d %0d %b\n", index, edges, scan_out[index]);
      scan_in[index] = $random(seed);
      $fwrite(log, "in %0d %0d %b\n", index, edges, scan_in[index]);
    end
  endtask

  initial begin
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 100;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    log = $fopen("shift.log", "w");
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      scan_in[chain] = $random(seed);
      $fwrite(log, "in %0d 0 %b\n", chain, scan_in[chain]);
    end
  end

  always @(negedge core_clk) begin : core_shift
    integer index;
    core_edges = core_edges + 1;
    for (index = 0; index < CORE_CHAINS; index = index + 1)
      shift_bit(index, core_edges);
  end

  always @(negedge ring_clk) begin
    ring_edges = ring_edges + 1;
    shift_bit(CHAINS - 1, ring_edges);
  end

  always @(posedge core_clk)
    if (core_edges >= cycles && ring_edges >= cycles) begin
      $fclose(log);
      $finish;
    end

endmodule
