// Descriptor skid stage
module txg_top_desc (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         port_rst_n,

  // descriptor port
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [127:0] desc_data,

  // to the request partition
  output logic         req_valid,
  input  logic         req_ready,
  output logic [127:0] req_data
);

  logic         ready;
  logic         skid_valid;
  logic [127:0] skid_data;
  logic         accept;
  logic         head_free;
  logic         skid_valid_next;

  // The port's ready also drops with the port reset, one edge ahead of the tree's
  // reset of this stage.
  assign desc_ready = ready && port_rst_n;
  assign accept     = desc_valid && desc_ready;
  assign head_free  = !req_valid || req_ready;

  // occupancy
  always_comb begin
    if (head_free) begin
      skid_valid_next = 1'b0;
    end else begin
      skid_valid_next = skid_valid || accept;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      req_valid  <= 1'b0;
      skid_valid <= 1'b0;
      ready      <= 1'b0;
    end else begin
      if (head_free) begin
        req_valid <= skid_valid || accept;
      end
      skid_valid <= skid_valid_next;
      ready      <= !skid_valid_next;
    end
  end

  // The skid entry loads whenever it is empty, so that its enable does not wait for req_ready.
  always_ff @(posedge core_clk) begin
    if (head_free) begin
      req_data <= skid_valid ? skid_data : desc_data;
    end
    if (!skid_valid) begin
      skid_data <= desc_data;
    end
  end

endmodule
