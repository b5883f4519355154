// D2H credit counter
module txg_req_credit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        credit_return,
  input  logic        reserve,
  input  logic        refund,
  input  logic        sent,
  output logic        available,
  output logic [10:0] count
);

  // Credits are reserved when the generator picks a request, three cycles
  // before the request leaves, so the free count runs ahead of the visible one.
  logic [10:0] free_count;
  logic [10:0] free_next;

  assign free_next = free_count + {10'd0, credit_return} + {10'd0, refund} - {10'd0, reserve};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_count <= '0;
      available <= 1'b0;
    end else begin
      free_count <= free_next;
      available <= free_next != '0;
    end
  end

  // count what the link has granted and not yet seen used
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + {10'd0, credit_return} - {10'd0, sent};
    end
  end

endmodule
