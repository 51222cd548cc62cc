// Memory lane: bins with b mod 4 equal to the lane number
//
// A lane holds one 512x64 macro for the previous phasor and offset of its bins
// and one 512x32 macro for their phase. Each macro gets its address, data and
// enables from a port register beside it and returns read data into a register
// beside it, then through transport registers towards the data path. A read
// and a write that arrive in one cycle go in that order, and the write follows
// one cycle later from the deferred register. That cycle is free because reads
// of a lane are at least four cycles apart and so are writes.
module demod_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        word_read,
  input  logic [8:0]  word_read_address,
  input  logic        word_write,
  input  logic [8:0]  word_write_address,
  input  logic [63:0] word_write_data,
  input  logic        word_take,
  output logic [63:0] word_hold,
  input  logic        phase_read,
  input  logic [8:0]  phase_read_address,
  input  logic        phase_write,
  input  logic [8:0]  phase_write_address,
  input  logic [31:0] phase_write_data,
  output logic [31:0] phase_data
);

  // Word port requests
  logic        word_deferred;
  logic        word_access;
  logic        word_write_go;
  logic        word_defer;

  assign word_access = word_read | word_write | word_deferred;
  assign word_write_go = ~word_read & (word_write | word_deferred);
  assign word_defer = word_read & word_write;

  // Word port and read pipeline valid bits
  logic        word_port_men;
  logic        word_port_wen;
  logic        word_port_ren;
  logic        word_dout_ready;
  logic        word_rdata_full;
  logic        word_transport_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_port_men <= 1'b0;
      word_port_wen <= 1'b0;
      word_port_ren <= 1'b0;
      word_deferred <= 1'b0;
      word_dout_ready <= 1'b0;
      word_rdata_full <= 1'b0;
      word_transport_full <= 1'b0;
    end else begin
      word_port_men <= word_access;
      word_port_wen <= word_write_go;
      word_port_ren <= word_read;
      word_deferred <= word_defer;
      word_dout_ready <= word_port_ren;
      word_rdata_full <= word_dout_ready;
      word_transport_full <= word_rdata_full;
    end
  end

  // Word port address and data
  // Write data loads as the write arrives, even when a read takes the port,
  // and waits there for a deferred write. Nothing else can arrive in between.
  logic        word_address_clk;
  logic        word_din_clk;
  logic        word_deferred_clk;
  logic [8:0]  word_port_address;
  logic [63:0] word_port_din;
  logic [8:0]  word_deferred_address;

  demod_icg u_gate_word_address (.clk(clk), .enable(word_access), .test_enable(scan_mode), .gated_clk(word_address_clk));
  demod_icg u_gate_word_din (.clk(clk), .enable(word_write), .test_enable(scan_mode), .gated_clk(word_din_clk));
  demod_icg u_gate_word_deferred (.clk(clk), .enable(word_defer), .test_enable(scan_mode), .gated_clk(word_deferred_clk));

  always_ff @(posedge word_address_clk) begin
    if (word_read) begin
      word_port_address <= word_read_address;
    end else if (word_deferred) begin
      word_port_address <= word_deferred_address;
    end else begin
      word_port_address <= word_write_address;
    end
  end

  always_ff @(posedge word_din_clk) begin
    word_port_din <= word_write_data;
  end

  always_ff @(posedge word_deferred_clk) begin
    word_deferred_address <= word_write_address;
  end

  // Word macro
  logic [63:0] word_dout;

  demod_sram64 u_word_ram (
    .clk      (clk),
    .scan_mode(scan_mode),
    .men      (word_port_men),
    .wen      (word_port_wen),
    .ren      (word_port_ren),
    .addr     (word_port_address),
    .din      (word_port_din),
    .dout     (word_dout)
  );

  // Word read data, transport and holding
  // The read-data register is placed beside the macro and takes nothing else,
  // because the macro's clock-to-data leaves little of the cycle.
  logic        word_rdata_clk;
  logic        word_transport_clk;
  logic        word_hold_clk;
  logic [63:0] word_rdata;
  logic [63:0] word_transport;

  demod_icg u_gate_word_rdata (.clk(clk), .enable(word_dout_ready), .test_enable(scan_mode), .gated_clk(word_rdata_clk));
  demod_icg u_gate_word_transport (.clk(clk), .enable(word_rdata_full), .test_enable(scan_mode), .gated_clk(word_transport_clk));
  demod_icg u_gate_word_hold (.clk(clk), .enable(word_transport_full), .test_enable(scan_mode), .gated_clk(word_hold_clk));

  always_ff @(posedge word_rdata_clk) begin
    word_rdata <= word_dout;
  end

  always_ff @(posedge word_transport_clk) begin
    word_transport <= word_rdata;
  end

  always_ff @(posedge word_hold_clk) begin
    word_hold <= word_transport;
  end

  // Phase port requests
  logic        phase_deferred;
  logic        phase_access;
  logic        phase_write_go;
  logic        phase_defer;

  assign phase_access = phase_read | phase_write | phase_deferred;
  assign phase_write_go = ~phase_read & (phase_write | phase_deferred);
  assign phase_defer = phase_read & phase_write;

  // Phase port and read pipeline valid bits
  logic        phase_port_men;
  logic        phase_port_wen;
  logic        phase_port_ren;
  logic        phase_dout_ready;
  logic        phase_rdata_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_port_men <= 1'b0;
      phase_port_wen <= 1'b0;
      phase_port_ren <= 1'b0;
      phase_deferred <= 1'b0;
      phase_dout_ready <= 1'b0;
      phase_rdata_full <= 1'b0;
    end else begin
      phase_port_men <= phase_access;
      phase_port_wen <= phase_write_go;
      phase_port_ren <= phase_read;
      phase_deferred <= phase_defer;
      phase_dout_ready <= phase_port_ren;
      phase_rdata_full <= phase_dout_ready;
    end
  end

  // Phase port address and data
  logic        phase_address_clk;
  logic        phase_din_clk;
  logic        phase_deferred_clk;
  logic [8:0]  phase_port_address;
  logic [31:0] phase_port_din;
  logic [8:0]  phase_deferred_address;

  demod_icg u_gate_phase_address (.clk(clk), .enable(phase_access), .test_enable(scan_mode), .gated_clk(phase_address_clk));
  demod_icg u_gate_phase_din (.clk(clk), .enable(phase_write), .test_enable(scan_mode), .gated_clk(phase_din_clk));
  demod_icg u_gate_phase_deferred (.clk(clk), .enable(phase_defer), .test_enable(scan_mode), .gated_clk(phase_deferred_clk));

  always_ff @(posedge phase_address_clk) begin
    if (phase_read) begin
      phase_port_address <= phase_read_address;
    end else if (phase_deferred) begin
      phase_port_address <= phase_deferred_address;
    end else begin
      phase_port_address <= phase_write_address;
    end
  end

  always_ff @(posedge phase_din_clk) begin
    phase_port_din <= phase_write_data;
  end

  always_ff @(posedge phase_deferred_clk) begin
    phase_deferred_address <= phase_write_address;
  end

  // Phase macro
  logic [31:0] phase_dout;

  demod_sram32 u_phase_ram (
    .clk      (clk),
    .scan_mode(scan_mode),
    .men      (phase_port_men),
    .wen      (phase_port_wen),
    .ren      (phase_port_ren),
    .addr     (phase_port_address),
    .din      (phase_port_din),
    .dout     (phase_dout)
  );

  // Phase read data and transport
  logic        phase_rdata_clk;
  logic        phase_transport_clk;
  logic [31:0] phase_rdata;

  demod_icg u_gate_phase_rdata (.clk(clk), .enable(phase_dout_ready), .test_enable(scan_mode), .gated_clk(phase_rdata_clk));
  demod_icg u_gate_phase_transport (.clk(clk), .enable(phase_rdata_full), .test_enable(scan_mode), .gated_clk(phase_transport_clk));

  always_ff @(posedge phase_rdata_clk) begin
    phase_rdata <= phase_dout;
  end

  always_ff @(posedge phase_transport_clk) begin
    phase_data <= phase_rdata;
  end

  // Checks on the port schedule
  // The holding register is full from its load until the data path takes it.
  // A read is outstanding from the edge at which the macro performs it until
  // that take, and a lane must never have two.
  logic        word_hold_full;
  logic [1:0]  word_outstanding;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_hold_full <= 1'b0;
      word_outstanding <= 2'd0;
    end else begin
      word_hold_full <= word_transport_full | (word_hold_full & ~word_take);
      word_outstanding <= word_outstanding + 2'(word_port_ren) - 2'(word_take);
      // Scan mode opens every gate, so the schedule holds in functional mode only
      if (!scan_mode) begin
        assert (!(word_deferred && (word_read || word_write)))
          else $error("word write deferred into a second access");
        assert (!(phase_deferred && (phase_read || phase_write)))
          else $error("phase write deferred into a second access");
        assert (!(word_port_ren && word_outstanding != 2'd0 && !word_take))
          else $error("second outstanding read of a word lane");
        assert (!(word_take && !word_hold_full))
          else $error("word taken before its read data arrived");
        assert (!(word_transport_full && word_hold_full && !word_take))
          else $error("word holding register overwritten before it was taken");
      end
    end
  end

endmodule
