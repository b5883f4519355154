// Address table
module txg_req_table (
  input  logic        clk,

  // one access per cycle, from flops
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [1:0]  access_bank,
  input  logic [7:0]  access_word,
  input  logic [63:0] access_data,

  // word read in the previous cycle
  output logic [63:0] read_data
);

  logic [63:0] bank_read [4];
  logic [1:0]  read_bank;

  // one SRAM per slice, addressed by the slot
  for (genvar b = 0; b < 4; b++) begin : g_bank
    txg_sram_256x64 u_sram (
      .clk     (clk),
      .ce_in   (access_valid & (access_bank == 2'(b))),
      .we_in   (access_write),
      .addr_in (access_word),
      .wd_in   (access_data),
      .rd_out  (bank_read[b])
    );
  end

  // select the bank that was read
  always_ff @(posedge clk) begin
    if (access_valid && !access_write) begin
      read_bank <= access_bank;
    end
  end

  assign read_data = bank_read[read_bank];

endmodule
