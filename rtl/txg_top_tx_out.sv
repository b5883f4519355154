// Stream output register and skid
module txg_top_tx_out
  import txg_pkg::*;
#(
  localparam int BEAT_BITS = LINE_BITS + KEEP_BITS + 1 + DEST_BITS,
  localparam int LAST_BIT  = LINE_BITS + KEEP_BITS
) (
  input  logic                 core_clk,
  input  logic                 rst_n,
  input  logic                 port_rst_n,

  // from the arbiter
  input  logic                 in_valid,
  input  logic [BEAT_BITS-1:0] in_beat,
  output logic                 in_ready,

  // stream port
  output logic                 tx_tvalid,
  input  logic                 tx_tready,
  output logic [LINE_BITS-1:0] tx_tdata,
  output logic [KEEP_BITS-1:0] tx_tkeep,
  output logic                 tx_tlast,
  output logic [DEST_BITS-1:0] tx_tdest,

  // packet sent
  output logic                 packet_sent
);

  logic                 port_valid;
  logic [BEAT_BITS-1:0] port_beat;
  logic                 skid_valid;
  logic                 skid_select;
  logic [BEAT_BITS-1:0] skid_beat;
  logic                 handshake;
  logic                 port_free;

  // The port's tvalid also drops with the synchronized reset, two edges ahead of the
  // tree's reset of this stage.
  assign tx_tvalid = port_valid && port_rst_n;
  assign tx_tdata  = port_beat[LINE_BITS-1:0];
  assign tx_tkeep  = port_beat[LINE_BITS +: KEEP_BITS];
  // The beat register has no reset, so LAST is qualified to be known after reset.
  assign tx_tlast  = port_beat[LAST_BIT] && tx_tvalid;
  assign tx_tdest  = port_beat[LAST_BIT+1 +: DEST_BITS];

  // tx_tready reaches only the valids and the port register's enable
  assign handshake = tx_tvalid && tx_tready;
  assign port_free = !port_valid || handshake;
  assign in_ready  = !skid_valid;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      port_valid  <= 1'b0;
      skid_valid  <= 1'b0;
      packet_sent <= 1'b0;
    end else begin
      if (port_free) begin
        port_valid <= skid_valid || in_valid;
        skid_valid <= 1'b0;
      end else if (in_valid && !skid_valid) begin
        skid_valid <= 1'b1;
      end
      packet_sent <= handshake && tx_tlast;
    end
  end

  // A copy of skid_valid drives the beat muxes and enables, so that in_ready stays fast.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      skid_select <= 1'b0;
    end else if (port_free) begin
      skid_select <= 1'b0;
    end else if (in_valid && !skid_valid) begin
      skid_select <= 1'b1;
    end
  end

  // beats
  always_ff @(posedge core_clk) begin
    if (port_free && (skid_select || in_valid)) begin
      port_beat <= skid_select ? skid_beat : in_beat;
    end
    if (in_valid && !skid_select) begin
      skid_beat <= in_beat;
    end
  end

endmodule
