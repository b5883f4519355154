// Slice line store
module txg_slice_store
  import txg_pkg::SLOT_BITS, txg_pkg::LINE_BITS;
#(
  localparam int BANKS     = 4,
  localparam int WORD_BITS = SLOT_BITS - 2,
  localparam int HALF_BITS = LINE_BITS / 2
) (
  input  logic                               core_clk,

  // framer read
  input  logic                               read_enable,
  input  logic [SLOT_BITS-1:0]               read_slot,
  output logic [LINE_BITS-1:0]               read_data,

  // line writes, never on the read's bank
  input  logic [BANKS-1:0]                   bank_write,
  input  logic [BANKS-1:0][WORD_BITS-1:0]    bank_word,
  input  logic [BANKS-1:0][LINE_BITS-1:0]    bank_data
);

  logic [1:0]                       read_bank;
  logic [BANKS-1:0][LINE_BITS-1:0]  bank_read_data;

  // hold the read bank
  always_ff @(posedge core_clk) begin
    if (read_enable) begin
      read_bank <= read_slot[1:0];
    end
  end

  assign read_data = bank_read_data[read_bank];

  // two macros per bank
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic                 read_here;
    logic                 enable;
    logic                 write;
    logic [WORD_BITS-1:0] address;

    assign read_here = read_enable && read_slot[1:0] == 2'(bank);
    assign enable    = read_here || bank_write[bank];
    assign write     = !read_here;
    assign address   = read_here ? read_slot[SLOT_BITS-1:2] : bank_word[bank];

    txg_sram_64x256 u_low (
      .clk     (core_clk),
      .ce_in   (enable),
      .we_in   (write),
      .addr_in (address),
      .wd_in   (bank_data[bank][HALF_BITS-1:0]),
      .rd_out  (bank_read_data[bank][HALF_BITS-1:0])
    );

    txg_sram_64x256 u_high (
      .clk     (core_clk),
      .ce_in   (enable),
      .we_in   (write),
      .addr_in (address),
      .wd_in   (bank_data[bank][LINE_BITS-1:HALF_BITS]),
      .rd_out  (bank_read_data[bank][LINE_BITS-1:HALF_BITS])
    );
  end

endmodule
