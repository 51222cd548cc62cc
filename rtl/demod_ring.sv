// Configuration and status ring
//
// The 64-bit ring register shifts towards bit 0, which drives ring_out, and
// can capture the status word or hand its low 35 bits to the configuration
// holding register. The core copies that register at its next accepted trigger
// and answers through a four-phase handshake, while the core's status comes
// back through a second handshake into a mirror here.
module demod_ring (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        ring_in,
  input  logic        ring_shift,
  input  logic        ring_update,
  input  logic        ring_capture,
  output logic        ring_out,
  output logic [34:0] config_hold,
  output logic        config_req,
  input  logic        config_ack,
  input  logic [39:0] status_hold,
  input  logic        status_req,
  output logic        status_ack
);

  logic [63:0] ring_reg;

  // Handshake synchronizers
  // The acknowledge synchronizer is not reset, so a pending update stays
  // pending through a ring reset until the core has let go of it.
  logic config_ack_sync;
  logic status_req_sync;

  demod_sync u_sync_config_ack (.clk(clk), .rst_n(1'b1), .d(config_ack), .q(config_ack_sync));
  demod_sync u_sync_status_req (.clk(clk), .rst_n(rst_n), .d(status_req), .q(status_req_sync));

  // Update acceptance
  logic config_pending;
  logic update_accept;
  logic update_refused;

  assign config_pending = config_req | config_ack_sync;
  assign update_accept = rst_n & ring_update & ~config_pending;

  // Holding register, not reset so that a ring reset never changes a word
  // that the core may be copying
  logic hold_clk;

  demod_icg u_gate_hold (.clk(clk), .enable(update_accept), .test_enable(scan_mode), .gated_clk(hold_clk));

  always_ff @(posedge hold_clk) begin
    config_hold <= ring_reg[34:0];
  end

  // Request and refusal flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_req <= 1'b0;
      update_refused <= 1'b0;
    end else begin
      if (update_accept) begin
        config_req <= 1'b1;
      end else if (config_ack_sync) begin
        config_req <= 1'b0;
      end
      update_refused <= (ring_update & config_pending) | (update_refused & ~ring_capture);
    end
  end

  // Status mirror
  logic status_take;
  logic mirror_clk;
  logic [39:0] status_mirror;

  assign status_take = status_req_sync & ~status_ack;

  demod_icg u_gate_mirror (.clk(clk), .enable(status_take), .test_enable(scan_mode), .gated_clk(mirror_clk));

  always_ff @(posedge mirror_clk or negedge rst_n) begin
    if (!rst_n) begin
      status_mirror <= 40'd0;
    end else begin
      status_mirror <= status_hold;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_ack <= 1'b0;
    end else if (status_take) begin
      status_ack <= 1'b1;
    end else if (!status_req_sync) begin
      status_ack <= 1'b0;
    end
  end

  // Ring register
  // Capture wins over shift. The captured word shows the refusal flag as it
  // was before the edge.
  logic        ring_clk_gated;
  logic [63:0] status_word;

  assign status_word = {22'd0, update_refused, config_pending, status_mirror};

  demod_icg u_gate_ring (.clk(clk), .enable(ring_capture | ring_shift), .test_enable(scan_mode), .gated_clk(ring_clk_gated));

  always_ff @(posedge ring_clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      ring_reg <= 64'd0;
    end else if (ring_capture) begin
      ring_reg <= status_word;
    end else begin
      ring_reg <= {ring_in, ring_reg[63:1]};
    end
  end

  assign ring_out = ring_reg[0];

endmodule
