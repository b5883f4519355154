// Slice write path
module txg_slice_write
  import txg_pkg::SLOTS, txg_pkg::SLOT_BITS, txg_pkg::LINE_BITS;
#(
  parameter  int USED_SLOTS = SLOTS,
  localparam int BANKS      = 4,
  localparam int WORD_BITS  = SLOT_BITS - 2,
  localparam int ENTRIES    = 3
) (
  input  logic                               core_clk,
  input  logic                               core_rst_n,

  // H2D data for this slice
  input  logic                               h2d_valid,
  input  logic [SLOT_BITS-1:0]               h2d_slot,
  input  logic [LINE_BITS-1:0]               h2d_data,

  // allocated reads
  input  logic                               alloc_set,
  input  logic [SLOT_BITS-1:0]               alloc_set_slot,

  // framer read now and next
  input  logic                               read_enable,
  input  logic [1:0]                         read_bank,
  input  logic [1:0]                         next_read_bank,
  input  logic                               next_read_any,

  // bank writes
  output logic [BANKS-1:0]                   bank_write,
  output logic [BANKS-1:0][WORD_BITS-1:0]    bank_word,
  output logic [BANKS-1:0][LINE_BITS-1:0]    bank_data,
  output logic [USED_SLOTS-1:0]              slot_written,

  // yield and stray data
  output logic                               yield_next,
  output logic                               stray
);

  // input register
  logic                                  in_valid;
  logic [SLOT_BITS-1:0]                  in_slot;
  logic [LINE_BITS-1:0]                  in_data;

  // outstanding reads
  logic [USED_SLOTS-1:0]                 outstanding;
  logic [SLOTS-1:0]                      outstanding_all;
  logic                                  in_hit;
  logic                                  in_accept;

  // write buffer
  logic [ENTRIES-1:0]                    entry_valid;
  logic [ENTRIES-1:0][SLOT_BITS-1:0]     entry_slot;
  logic [ENTRIES-1:0][LINE_BITS-1:0]     entry_data;
  logic [ENTRIES-1:0][ENTRIES-1:0]       entry_older;

  // bank choice
  logic                                  buffer_full;
  logic [BANKS-1:0][ENTRIES-1:0]         bank_match;
  logic [BANKS-1:0][ENTRIES-1:0]         bank_oldest;
  logic [BANKS-1:0][ENTRIES-1:0]         bank_source;
  logic [BANKS-1:0]                      bank_input;
  logic [BANKS-1:0]                      read_here;
  logic [BANKS-1:0][ENTRIES-1:0]         entry_write;
  logic [BANKS-1:0]                      input_write;
  logic                                  input_park;

  // buffer refill
  logic [ENTRIES-1:0]                    entry_oldest;
  logic [ENTRIES-1:0]                    entry_done;
  logic [ENTRIES-1:0]                    entry_sure;
  logic [ENTRIES-1:0]                    free_first;
  logic [ENTRIES-1:0]                    sure_first;
  logic [ENTRIES-1:0]                    target;
  logic [ENTRIES-1:0]                    target_load;
  logic [ENTRIES-1:0]                    entry_valid_next;
  logic [ENTRIES-1:0][1:0]               entry_bank_next;
  logic                                  same_bank_next;

  // capture H2D
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= h2d_valid;
    end
  end

  // The pins have a quarter of the cycle left, so they go straight to the
  // register without an enable.
  always_ff @(posedge core_clk) begin
    in_slot <= h2d_slot;
    in_data <= h2d_data;
  end

  // check for a read
  assign outstanding_all = SLOTS'(outstanding);
  assign in_hit          = outstanding_all[in_slot];
  assign in_accept       = in_valid && in_hit;

  // Clear the bit on any response for the slot. A stray one finds it clear
  // already, and the lookup stays out of this path.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      outstanding <= '0;
    end else begin
      for (int slot = 0; slot < USED_SLOTS; slot++) begin
        if (alloc_set && alloc_set_slot == SLOT_BITS'(slot)) begin
          outstanding[slot] <= 1'b1;
        end else if (in_valid && in_slot == SLOT_BITS'(slot)) begin
          outstanding[slot] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      stray <= 1'b0;
    end else begin
      stray <= in_valid && !in_hit;
    end
  end

  // find the oldest per bank
  assign buffer_full = &entry_valid;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        bank_match[bank][entry] = entry_valid[entry] && entry_slot[entry][1:0] == 2'(bank);
      end
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        bank_oldest[bank][entry] = bank_match[bank][entry];
        for (int other = 0; other < ENTRIES; other++) begin
          if (other != entry && bank_match[bank][other] && entry_older[other][entry]) begin
            bank_oldest[bank][entry] = 1'b0;
          end
        end
      end
    end
  end

  // The input line goes first on its bank when the buffer is full. The
  // choice depends on registers only, so the read decision gates just
  // the write strobes and not the 512-bit data multiplexers.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_input[bank]  = in_valid && in_slot[1:0] == 2'(bank) && (buffer_full || bank_match[bank] == '0);
      bank_source[bank] = (in_valid && in_slot[1:0] == 2'(bank) && buffer_full) ? '0 : bank_oldest[bank];
    end
  end

  // give reads priority
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      read_here[bank]   = read_enable && read_bank == 2'(bank);
      entry_write[bank] = read_here[bank] ? '0 : bank_source[bank];
      input_write[bank] = bank_input[bank] && in_accept && !read_here[bank];
      bank_write[bank]  = entry_write[bank] != '0 || input_write[bank];
    end
  end

  assign input_park = in_accept && input_write == '0;

  // select bank data
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_word[bank] = bank_input[bank] ? in_slot[SLOT_BITS-1:2] : '0;
      bank_data[bank] = bank_input[bank] ? in_data : '0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (bank_source[bank][entry]) begin
          bank_word[bank] = bank_word[bank] | entry_slot[entry][SLOT_BITS-1:2];
          bank_data[bank] = bank_data[bank] | entry_data[entry];
        end
      end
    end
  end

  // Decode the written slots from each source rather than from the bank
  // word, which waits for the wide data select. A source's write strobe
  // already implies its bank.
  always_comb begin
    for (int slot = 0; slot < USED_SLOTS; slot++) begin
      slot_written[slot] = input_write[slot % BANKS] && in_slot[SLOT_BITS-1:2] == WORD_BITS'(slot / BANKS);
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (entry_write[slot % BANKS][entry] && entry_slot[entry][SLOT_BITS-1:2] == WORD_BITS'(slot / BANKS)) begin
          slot_written[slot] = 1'b1;
        end
      end
    end
  end

  // merge bank results
  always_comb begin
    entry_oldest = '0;
    entry_done   = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      entry_oldest = entry_oldest | bank_oldest[bank];
      entry_done   = entry_done | entry_write[bank];
    end
  end

  // A full buffer has no free entry, so the parked line takes an entry
  // that is sure to write in this cycle: the oldest of a bank that is
  // neither the read's nor the input line's.
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      entry_sure[entry] = entry_oldest[entry]
                          && entry_slot[entry][1:0] != in_slot[1:0]
                          && entry_slot[entry][1:0] != read_bank;
    end
    free_first = '0;
    sure_first = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (!entry_valid[entry]) begin
        free_first = '0;
        free_first[entry] = 1'b1;
      end
      if (entry_sure[entry]) begin
        sure_first = '0;
        sure_first[entry] = 1'b1;
      end
    end
  end

  assign target      = buffer_full ? sure_first : free_first;
  assign target_load = in_valid ? target : '0;

  // update the buffer
  assign entry_valid_next = (entry_valid & ~entry_done) | (input_park ? target : '0);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= entry_valid_next;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (target_load[entry]) begin
        entry_slot[entry] <= in_slot;
        entry_data[entry] <= in_data;
      end
    end
  end

  // Age every loaded entry. An entry loaded but left empty has no age
  // that matters, and the load does not wait for the slot lookup.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      entry_older <= '0;
    end else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        for (int other = 0; other < ENTRIES; other++) begin
          if (target_load[entry] && other != entry) begin
            entry_older[other][entry] <= 1'b1;
            entry_older[entry][other] <= 1'b0;
          end
        end
      end
    end
  end

  // Predict the yield. The read gives way when the buffer will be full and
  // every buffered line needs the bank that the read will use, so that at
  // least one line is written in every cycle and the buffer never
  // overflows. The next input line is still at the pins, too late to look
  // at, so it is taken to need the same bank.
  always_comb begin
    same_bank_next = 1'b1;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      entry_bank_next[entry] = target_load[entry] ? in_slot[1:0] : entry_slot[entry][1:0];
      if (entry_bank_next[entry] != entry_bank_next[0]) begin
        same_bank_next = 1'b0;
      end
    end
  end

  assign yield_next = &entry_valid_next
                      && same_bank_next
                      && (next_read_any || next_read_bank == entry_bank_next[0]);

endmodule
