// Reset synchronizers and tree
module txg_top_reset
  import txg_pkg::*;
(
  input  logic              core_clk,
  input  logic              apb_clk,
  input  logic              core_rst_n,
  input  logic              apb_rst_n,
  input  logic              test_mode,

  // port gating, one edge behind the synchronizers
  output logic              core_port_rst_n,
  output logic              east_port_rst_n,
  output logic              apb_sync_rst_n,

  // tree branches, two edges behind the synchronizer
  output logic              req_rst_n,
  output logic [SLICES-1:0] slice_rst_n,
  output logic              west_rst_n,
  output logic              east_rst_n
);

  localparam int BRANCHES      = SLICES + 3;
  localparam int REQ_BRANCH    = SLICES;
  localparam int WEST_BRANCH   = SLICES + 1;
  localparam int EAST_BRANCH   = SLICES + 2;

  logic                core_sync_rst_n;
  logic                east_sync_rst_n;
  logic [BRANCHES-1:0] first_stage;
  logic [BRANCHES-1:0] second_stage;

  // core reset, southwest corner
  txg_reset_sync u_core_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_sync_rst_n)
  );

  // A second synchronizer at the east edge takes tx_tvalid low in the first cycle of a reset,
  // so that no timed path runs from the southwest corner to the stream port.
  txg_reset_sync u_east_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (east_sync_rst_n)
  );

  // register bus reset
  txg_reset_sync u_apb_sync (
    .clk        (apb_clk),
    .rst_n      (apb_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (apb_sync_rst_n)
  );

  // gate the ports one edge behind the synchronizers
  // A plain register keeps the raw reset, which clears the synchronizers at
  // once, off the data paths of the port logic. The ports still drop at the
  // first edge with the reset asserted.
  always_ff @(posedge core_clk) begin
    core_port_rst_n <= core_sync_rst_n;
    east_port_rst_n <= east_sync_rst_n;
  end

  // Keep one pair of flops per branch. They are equal from reset on and must not be merged,
  // because each pair is placed next to its own partition.
  always_ff @(posedge core_clk) begin
    first_stage  <= {BRANCHES{core_sync_rst_n}};
    second_stage <= first_stage;
  end

  assign slice_rst_n = second_stage[SLICES-1:0];
  assign req_rst_n   = second_stage[REQ_BRANCH];
  assign west_rst_n  = second_stage[WEST_BRANCH];
  assign east_rst_n  = second_stage[EAST_BRANCH];

endmodule
