// APB3 slave in the apb_clk domain for the control and status registers.
// A transfer is captured when apb_psel is seen and handed to stlb_csr by a
// four-phase request and acknowledge, with the address, write flag and write
// data held from one cycle before the request rises until it falls again.
// apb_pready stays low while the transfer crosses. A transfer that meets a core
// reset, as seen by our own synchronizer of core_rst_n, completes with
// apb_pslverr high and no effect.
module stlb_apb_slave (
  input  logic        apb_clk,
  input  logic        rst_n,
  input  logic        core_rst_n,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        csr_req,
  output logic [11:0] csr_addr,
  output logic        csr_write,
  output logic [31:0] csr_wdata,
  input  logic        csr_ack,
  input  logic [31:0] csr_rdata,
  input  logic        csr_error
);

  typedef enum logic [1:0] {
    IDLE,
    LAUNCH,
    REQUEST,
    RESPOND
  } state_t;

  state_t      state;
  logic        reset_q_n;
  logic        core_up;
  logic        ack_sync;
  logic        start;
  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;

  // Local reset
  always_ff @(posedge apb_clk)
    reset_q_n <= rst_n;

  // Core reset state
  stlb_sync u_core_reset_sync (
    .clk (apb_clk),
    .d   (core_rst_n),
    .q   (core_up)
  );

  // This synchronizer has no reset, so after an APB reset a new request is
  // raised only once the core has dropped the acknowledge of the abandoned one.
  stlb_sync u_ack_sync (
    .clk (apb_clk),
    .d   (csr_ack),
    .q   (ack_sync)
  );

  // A setup phase missed during our own reset is taken from its access phase
  assign start = apb_psel;

  // Transfer sequence
  always_ff @(posedge apb_clk) begin
    if (!reset_q_n) begin
      state     <= IDLE;
      csr_req   <= 1'b0;
      pready_q  <= 1'b0;
      pslverr_q <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start && !core_up) begin
            pready_q  <= 1'b1;
            pslverr_q <= 1'b1;
            state     <= RESPOND;
          end else if (start) begin
            state <= LAUNCH;
          end
        end

        LAUNCH: begin
          if (!core_up) begin
            pready_q  <= 1'b1;
            pslverr_q <= 1'b1;
            state     <= RESPOND;
          end else if (!ack_sync) begin
            csr_req <= 1'b1;
            state   <= REQUEST;
          end
        end

        REQUEST: begin
          if (ack_sync) begin
            csr_req   <= 1'b0;
            pready_q  <= 1'b1;
            pslverr_q <= csr_error;
            state     <= RESPOND;
          end else if (!core_up) begin
            csr_req   <= 1'b0;
            pready_q  <= 1'b1;
            pslverr_q <= 1'b1;
            state     <= RESPOND;
          end
        end

        RESPOND: begin
          pready_q  <= 1'b0;
          pslverr_q <= 1'b0;
          state     <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Transfer fields
  always_ff @(posedge apb_clk) begin
    if (state == IDLE && start) begin
      csr_addr  <= apb_paddr;
      csr_write <= apb_pwrite;
      csr_wdata <= apb_pwdata;
    end
  end

  // Read data, not reset
  always_ff @(posedge apb_clk) begin
    if (state == REQUEST && ack_sync) begin
      prdata_q <= csr_rdata;
    end else if (state != RESPOND && !core_up) begin
      prdata_q <= '0;
    end
  end

  // Outputs
  assign apb_prdata  = prdata_q;
  assign apb_pready  = pready_q & rst_n;
  assign apb_pslverr = pslverr_q & rst_n;

endmodule
