// Proof models of the SRAM macros and the clock gate cell
//
// A macro keeps exactly one word, at tracked_address, and returns
// untracked_value for every other address. The harness drives both from
// shared free values, so the two copies see one memory abstraction.
module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  wire  [8:0]  tracked_address;
  wire  [63:0] tracked_initial;
  wire  [63:0] untracked_value;
  logic        written = 1'b0;
  logic [63:0] tracked_stored;
  logic [63:0] tracked_word;
  logic        read_now;
  logic        write_now;

  assign tracked_word = written ? tracked_stored : tracked_initial;
  assign read_now = A_MEN & A_REN;
  assign write_now = A_MEN & A_WEN;

  always_ff @(posedge A_CLK) begin
    if (write_now && A_ADDR == tracked_address) begin
      tracked_stored <= (A_DIN & A_BM) | (tracked_word & ~A_BM);
      written <= 1'b1;
    end
    if (read_now) begin
      A_DOUT <= (A_ADDR == tracked_address) ? tracked_word : untracked_value;
    end
  end

endmodule

module RM_IHPSG13_1P_512x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM
);

  wire  [8:0]  tracked_address;
  wire  [31:0] tracked_initial;
  wire  [31:0] untracked_value;
  logic        written = 1'b0;
  logic [31:0] tracked_stored;
  logic [31:0] tracked_word;
  logic        read_now;
  logic        write_now;

  assign tracked_word = written ? tracked_stored : tracked_initial;
  assign read_now = A_MEN & A_REN;
  assign write_now = A_MEN & A_WEN;

  always_ff @(posedge A_CLK) begin
    if (write_now && A_ADDR == tracked_address) begin
      tracked_stored <= (A_DIN & A_BM) | (tracked_word & ~A_BM);
      written <= 1'b1;
    end
    if (read_now) begin
      A_DOUT <= (A_ADDR == tracked_address) ? tracked_word : untracked_value;
    end
  end

endmodule

// Kept as a black box and turned into clock enables before the proof
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);
endmodule
