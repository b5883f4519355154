// D2H request output
module txg_req_d2h
  import txg_pkg::ADDR_BITS, txg_pkg::TAG_BITS;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [1:0]           engine,

  // request from the generator, one cycle after the table access
  input  logic                 issue_valid,
  input  logic                 issue_write,
  input  logic [9:0]           issue_tag,
  input  logic [39:0]          issue_line,
  input  logic [39:0]          table_line,

  // D2H request channel
  output logic                 d2h_valid,
  output logic [ADDR_BITS-1:0] d2h_addr,
  output logic [TAG_BITS-1:0]  d2h_tag
);

  logic        wait_valid;
  logic        wait_new;
  logic [9:0]  wait_tag;
  logic [39:0] wait_line;
  logic [39:0] send_line;

  // wait for the table read of a reissue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_valid <= 1'b0;
    end else begin
      wait_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    wait_new <= issue_write;
    wait_tag <= issue_tag;
    wait_line <= issue_line;
  end

  // send new lines and reissues from the same flops
  assign send_line = wait_new ? wait_line : table_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d2h_valid <= 1'b0;
    end else begin
      d2h_valid <= wait_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (wait_valid) begin
      d2h_addr <= {send_line, 6'd0};
      d2h_tag <= {engine, wait_tag};
    end
  end

endmodule
