// Register file
module txg_top_regs
  import txg_pkg::*;
(
  input  logic              core_clk,
  input  logic              rst_n,

  // crossing from the APB side, held while the request is up
  input  logic              request,
  input  logic [11:0]       request_address,
  input  logic [1:0]        request_data,
  input  logic              request_write,
  output logic              acknowledge,
  output logic [31:0]       response_data,
  output logic              response_error,

  // configuration and status
  output logic              cfg_enable,
  output logic [1:0]        cfg_engine,
  input  logic              cfg_idle,
  input  logic [10:0]       cfg_credits,

  // event pulses
  input  logic              drop_queue,
  input  logic              drop_long,
  input  logic              drop_empty,
  input  logic              drop_engine,
  input  logic [SLICES-1:0] drop_stray,
  input  logic              retry,
  input  logic              packet_sent
);

  localparam logic [11:0] CTRL        = 12'h000;
  localparam logic [11:0] ENGINE      = 12'h004;
  localparam logic [11:0] STATUS      = 12'h008;
  localparam logic [11:0] ID          = 12'h00C;
  localparam logic [11:0] DROP_QUEUE  = 12'h010;
  localparam logic [11:0] DROP_LONG   = 12'h014;
  localparam logic [11:0] DROP_EMPTY  = 12'h018;
  localparam logic [11:0] DROP_ENGINE = 12'h01C;
  localparam logic [11:0] DROP_STRAY  = 12'h020;
  localparam logic [11:0] RETRIES     = 12'h024;
  localparam logic [11:0] PACKETS     = 12'h028;

  localparam int COUNTERS = 7;

  logic                      request_sync;
  logic                      pending;
  logic [11:0]               address;
  logic [1:0]                write_data;
  logic                      write;
  logic                      capture;
  logic [31:0]               read_data;
  logic                      known;
  logic                      writable;
  logic                      engine_locked;
  logic [COUNTERS-1:0]       counter_hit;
  logic [COUNTERS-1:0]       counter_clear;
  logic [COUNTERS-1:0][15:0] counts;
  logic [5:0]                events;
  logic [2:0]                stray_amount;
  logic [2:0]                stray_count;

  // synchronize the request
  txg_sync u_request_sync (
    .clk (core_clk),
    .d   (request),
    .q   (request_sync)
  );

  // Take the held access into this domain once, then answer and keep the answer until the
  // request falls.
  assign capture = request_sync && !pending && !acknowledge;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      pending     <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      pending <= capture;
      if (pending) begin
        acknowledge <= 1'b1;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (capture) begin
      address    <= request_address;
      write_data <= request_data;
      write      <= request_write;
    end
  end

  // decode
  assign engine_locked = cfg_enable || !cfg_idle;

  assign counter_hit = {
    address == PACKETS,
    address == RETRIES,
    address == DROP_STRAY,
    address == DROP_ENGINE,
    address == DROP_EMPTY,
    address == DROP_LONG,
    address == DROP_QUEUE
  };

  always_comb begin
    known     = 1'b1;
    writable  = 1'b0;
    read_data = '0;
    case (address)
      CTRL: begin
        writable  = 1'b1;
        read_data = {31'd0, cfg_enable};
      end
      ENGINE: begin
        writable  = !engine_locked;
        read_data = {30'd0, cfg_engine};
      end
      STATUS: begin
        read_data = {5'd0, cfg_credits, 15'd0, cfg_idle};
      end
      ID: begin
        read_data = {8'd0, 8'(FIFO_DEPTH), 8'(RING), 8'(QUEUES_PER_SLICE)};
      end
      default: begin
        known = |counter_hit;
        for (int c = 0; c < COUNTERS; c++) begin
          if (counter_hit[c]) begin
            writable  = 1'b1;
            read_data = {16'd0, counts[c]};
          end
        end
      end
    endcase
  end

  // response, held with the acknowledge
  always_ff @(posedge core_clk) begin
    if (pending) begin
      response_error <= !known || (write && !writable);
      response_data  <= known && !write ? read_data : '0;
    end
  end

  // control registers
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      cfg_enable <= 1'b0;
      cfg_engine <= 2'd0;
    end else if (pending && write) begin
      if (address == CTRL) begin
        cfg_enable <= write_data[0];
      end
      if (address == ENGINE && !engine_locked) begin
        cfg_engine <= write_data[1:0];
      end
    end
  end

  // count the stray pulses of the four slices
  always_comb begin
    stray_count = '0;
    for (int s = 0; s < SLICES; s++) begin
      stray_count = stray_count + 3'(drop_stray[s]);
    end
  end

  // Register the event pulses first, because they come from every corner of the floorplan.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      events       <= '0;
      stray_amount <= '0;
    end else begin
      events       <= {packet_sent, retry, drop_engine, drop_empty, drop_long, drop_queue};
      stray_amount <= stray_count;
    end
  end

  // counters, cleared by any write
  assign counter_clear = {COUNTERS{pending && write}} & counter_hit;

  txg_top_counter u_drop_queue (
    .core_clk (core_clk),
    .rst_n    (rst_n),
    .clear    (counter_clear[0]),
    .amount   (events[0]),
    .count    (counts[0])
  );

  txg_top_counter u_drop_long (
    .core_clk (core_clk),
    .rst_n    (rst_n),
    .clear    (counter_clear[1]),
    .amount   (events[1]),
    .count    (counts[1])
  );

  txg_top_counter u_drop_empty (
    .core_clk (core_clk),
    .rst_n    (rst_n),
    .clear    (counter_clear[2]),
    .amount   (events[2]),
    .count    (counts[2])
  );

  txg_top_counter u_drop_engine (
    .core_clk (core_clk),
    .rst_n    (rst_n),
    .clear    (counter_clear[3]),
    .amount   (events[3]),
    .count    (counts[3])
  );

  txg_top_counter #(
    .AMOUNT_BITS (3)
  ) u_drop_stray (
    .core_clk (core_clk),
    .rst_n    (rst_n),
    .clear    (counter_clear[4]),
    .amount   (stray_amount),
    .count    (counts[4])
  );

  txg_top_counter u_retries (
    .core_clk (core_clk),
    .rst_n    (rst_n),
    .clear    (counter_clear[5]),
    .amount   (events[4]),
    .count    (counts[5])
  );

  txg_top_counter u_packets (
    .core_clk (core_clk),
    .rst_n    (rst_n),
    .clear    (counter_clear[6]),
    .amount   (events[5]),
    .count    (counts[6])
  );

endmodule
