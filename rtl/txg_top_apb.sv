// APB3 interface
module txg_top_apb (
  input  logic        apb_clk,
  input  logic        rst_n,

  // register bus
  input  logic        apb_psel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        apb_penable,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] apb_pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // core domain state, not yet synchronized
  input  logic        core_running,

  // crossing to the register file
  output logic        request,
  output logic [11:0] request_address,
  output logic [1:0]  request_data,
  output logic        request_write,
  input  logic        acknowledge,
  input  logic [31:0] response_data,
  input  logic        response_error
);

  typedef enum logic [1:0] {
    IDLE,
    DRAIN,
    REQUEST,
    RESPOND
  } state_t;

  state_t state;
  logic   acknowledge_sync;
  logic   core_running_sync;
  logic   start;

  // synchronize the acknowledge and the core reset
  txg_sync u_acknowledge_sync (
    .clk (apb_clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  txg_sync u_core_running_sync (
    .clk (apb_clk),
    .d   (core_running),
    .q   (core_running_sync)
  );

  // An access starts in its setup cycle, so apb_penable is not needed. After a bus reset
  // this also takes up a transfer that is already in its access phase.
  assign start      = state == IDLE && apb_psel;
  assign apb_pready = state == RESPOND;

  // four-phase handshake
  always_ff @(posedge apb_clk) begin
    if (!rst_n) begin
      state       <= IDLE;
      request     <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start && !core_running_sync) begin
            state       <= RESPOND;
            apb_pslverr <= 1'b1;
          end else if (start && !acknowledge_sync) begin
            state   <= REQUEST;
            request <= 1'b1;
          end else if (start) begin
            state <= DRAIN;
          end
        end
        // the previous access has not yet left the core side
        DRAIN: begin
          if (!core_running_sync) begin
            state       <= RESPOND;
            apb_pslverr <= 1'b1;
          end else if (!acknowledge_sync) begin
            state   <= REQUEST;
            request <= 1'b1;
          end
        end
        REQUEST: begin
          if (acknowledge_sync) begin
            state       <= RESPOND;
            request     <= 1'b0;
            apb_pslverr <= response_error;
          end else if (!core_running_sync) begin
            state       <= RESPOND;
            request     <= 1'b0;
            apb_pslverr <= 1'b1;
          end
        end
        default: begin
          state       <= IDLE;
          apb_pslverr <= 1'b0;
        end
      endcase
    end
  end

  // Hold the access while the request is up. The core side keeps its response stable
  // until the request falls, so it is taken once the acknowledge is seen.
  always_ff @(posedge apb_clk) begin
    if (start) begin
      request_address <= apb_paddr;
      request_data    <= apb_pwdata[1:0];
      request_write   <= apb_pwrite;
    end
    if (state == REQUEST && acknowledge_sync) begin
      apb_prdata <= response_data;
    end else if (state != RESPOND) begin
      apb_prdata <= '0;
    end
  end

endmodule
