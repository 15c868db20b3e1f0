// APB3 slave in the apb_clk domain for the control and status registers.
// A transfer is captured when apb_psel is seen and handed to stlb_csr by a
// four-phase request and acknowledge, with the address, write flag and write
// data held from two cycles before the request rises until it falls again.
// A transfer set up while our synchronized view of the core reset shows it
// asserted fails without a request. Once the request is up the core's answer
// decides, unless a core reset begins while the request is still unanswered.
module stlb_apb_slave (
  input  logic        apb_clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        scan_mode,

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

  typedef enum logic [2:0] {
    IDLE,
    LAUNCH,
    CHECK,
    REQUEST,
    RESPOND
  } state_t;

  state_t      state;
  logic        reset_q_n;
  logic        core_reset_n;
  logic        core_up;
  logic        core_up_late;
  logic        armed;
  logic [1:0]  settle;
  logic        ack_sync;
  logic        start;
  logic        refuse;
  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;

  // Local reset
  always_ff @(posedge apb_clk)
    reset_q_n <= rst_n;

  // Core reset state. The reset synchronizer catches a core reset of any
  // length, and its output is synchronized again because it falls at any time.
  stlb_reset_sync u_core_reset_sync (
    .clk       (apb_clk),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_reset_n)
  );

  stlb_sync u_core_up_sync (
    .clk (apb_clk),
    .d   (core_reset_n),
    .q   (core_up)
  );

  always_ff @(posedge apb_clk)
    core_up_late <= core_up;

  // This synchronizer has no reset, so after an APB reset a new request is
  // raised only once the core has dropped the acknowledge of the abandoned one.
  stlb_sync u_ack_sync (
    .clk (apb_clk),
    .d   (csr_ack),
    .q   (ack_sync)
  );

  // A setup phase missed during our own reset is taken from its access phase
  assign start = apb_psel;

  // Errors decided here, before the request rises or after a core reset that
  // began while it was up and unanswered
  always_comb begin
    case (state)
      CHECK:   refuse = !core_up;
      REQUEST: refuse = !ack_sync && armed && !core_up_late;
      default: refuse = 1'b0;
    endcase
  end

  // Transfer sequence
  always_ff @(posedge apb_clk) begin
    if (!reset_q_n) begin
      state     <= IDLE;
      csr_req   <= 1'b0;
      pready_q  <= 1'b0;
      pslverr_q <= 1'b0;
    end else if (refuse) begin
      csr_req   <= 1'b0;
      pready_q  <= 1'b1;
      pslverr_q <= 1'b1;
      state     <= RESPOND;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= LAUNCH;
          end
        end

        LAUNCH: begin
          state <= CHECK;
        end

        CHECK: begin
          if (!ack_sync) begin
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

  // The request may abort only once core_up_late reflects samples taken after
  // the request rose, which is from the third edge on. A reset that ended
  // before then leaves the core free to perform the transfer.
  always_ff @(posedge apb_clk) begin
    if (!reset_q_n) begin
      armed  <= 1'b0;
      settle <= '0;
    end else if (state == CHECK) begin
      armed  <= 1'b0;
      settle <= 2'd2;
    end else if (state == REQUEST && settle != 0) begin
      settle <= settle - 2'd1;
    end else if (state == REQUEST && core_up_late) begin
      armed <= 1'b1;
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
    if (refuse) begin
      prdata_q <= '0;
    end else if (state == REQUEST && ack_sync) begin
      prdata_q <= csr_rdata;
    end
  end

  // Outputs
  assign apb_prdata  = prdata_q;
  assign apb_pready  = pready_q & rst_n;
  assign apb_pslverr = pslverr_q & rst_n;

endmodule
