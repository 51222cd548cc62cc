// Phase accumulation and output beat
module demod_unwrap (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic [15:0] angle,
  input  logic        angle_valid,
  input  logic [31:0] prev_phase,
  input  logic        priming,
  input  logic        pulse_start,
  input  logic [10:0] bins_minus1,
  input  logic [20:0] pulse_count,
  output logic [31:0] next_phase,
  output logic        next_phase_valid,
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast
);

  logic        phase_clk;
  logic        beat_clk;
  logic [10:0] bin_count;

  demod_icg u_gate_phase (.clk(clk), .enable(angle_valid), .test_enable(scan_mode), .gated_clk(phase_clk));
  demod_icg u_gate_beat (.clk(clk), .enable(next_phase_valid), .test_enable(scan_mode), .gated_clk(beat_clk));

  // E20: phase add
  always_ff @(posedge phase_clk) begin
    if (priming) begin
      next_phase <= 32'd0;
    end else begin
      next_phase <= prev_phase + {{16{angle[15]}}, angle};
    end
  end

  // Valid bits, last flag and bin counter
  // tlast is kept low between beats, so it is reset and ungated like tvalid.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_phase_valid <= 1'b0;
      m_axis_tvalid <= 1'b0;
      m_axis_tlast <= 1'b0;
      bin_count <= 11'd0;
    end else begin
      next_phase_valid <= angle_valid;
      m_axis_tvalid <= next_phase_valid;
      m_axis_tlast <= next_phase_valid && bin_count == bins_minus1;
      if (pulse_start) begin
        bin_count <= 11'd0;
      end else if (next_phase_valid) begin
        bin_count <= bin_count + 11'd1;
      end
    end
  end

  // E21: output register
  always_ff @(posedge beat_clk) begin
    m_axis_tdata <= {pulse_count, bin_count, next_phase};
  end

endmodule
