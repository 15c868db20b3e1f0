// Control and status registers in the core domain, reached from stlb_apb_slave.
// A request seen high through our synchronizer is served in one cycle: the
// register is written or read, the read data and error flag are loaded into a
// holding register, and the acknowledge rises and stays high until the request
// falls, across a core reset too. The event counters count one-cycle pulses
// from the top and wrap.
module stlb_csr (
  input  logic        core_clk,
  input  logic        rst_n,

  input  logic        csr_req,
  input  logic [11:0] csr_addr,
  input  logic        csr_write,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,
  output logic        csr_error,

  output logic        ctrl_enable,
  output logic        ctrl_parity,
  input  logic        status_inv_busy,

  input  logic        event_lookup,
  input  logic        event_hit_4k,
  input  logic        event_hit_2m,
  input  logic        event_miss,
  input  logic        event_merge,
  input  logic        event_replay,
  input  logic        event_walk,
  input  logic        event_dropped,
  input  logic [2:0]  event_parity
);

  localparam logic [11:0] ADDR_CTRL     = 12'h000;
  localparam logic [11:0] ADDR_CLEAR    = 12'h004;
  localparam logic [11:0] ADDR_STATUS   = 12'h008;
  localparam logic [11:0] ADDR_COUNTERS = 12'h010;

  // LOOKUPS, HITS_4K, HITS_2M, MISSES, MERGES, REPLAYS, WALKS, DROPPED, PARITY
  localparam int COUNTERS = 9;

  logic                      req_sync;
  logic                      req_seen_low;
  logic                      start;
  logic                      access;
  logic                      write_ctrl;
  logic                      clear;
  logic [31:0]               read_data;
  logic                      mapped;
  logic [7:0]                event_q;
  logic [2:0]                parity_q;
  logic [COUNTERS-1:0][2:0]  increment;
  logic [COUNTERS-1:0][31:0] counter;

  // Request synchronizer
  stlb_sync u_req_sync (
    .clk (core_clk),
    .d   (csr_req),
    .q   (req_sync)
  );

  // A request that is already high when we leave reset may have been raised
  // before it. We answer it with an error and no effect, and serve requests
  // only after we have seen the request line low once.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      req_seen_low <= 1'b0;
    end else if (!req_sync) begin
      req_seen_low <= 1'b1;
    end
  end

  assign start  = rst_n & req_sync & ~csr_ack;
  assign access = start & req_seen_low;

  // The core reset leaves the acknowledge alone, so an answer given before the
  // reset still reaches the APB side, and the holding register behind it stays
  // still until the request falls. At power-up it is unknown until req_sync is.
  always_ff @(posedge core_clk) begin
    if (start) begin
      csr_ack <= 1'b1;
    end else if (!req_sync) begin
      csr_ack <= 1'b0;
    end
  end

  // Read decode
  always_comb begin
    read_data = '0;
    mapped    = 1'b1;
    case (csr_addr)
      ADDR_CTRL: begin
        read_data[0] = ctrl_enable;
        read_data[1] = ctrl_parity;
      end
      ADDR_CLEAR: begin
        read_data = '0;
      end
      ADDR_STATUS: begin
        read_data[0] = status_inv_busy;
      end
      default: begin
        mapped = 1'b0;
        for (int i = 0; i < COUNTERS; i++) begin
          if (csr_addr == ADDR_COUNTERS + 12'(4 * i)) begin
            read_data = counter[i];
            mapped    = 1'b1;
          end
        end
      end
    endcase
  end

  // Holding register, loaded only as the acknowledge rises
  always_ff @(posedge core_clk) begin
    if (access) begin
      csr_rdata <= read_data;
      csr_error <= ~mapped;
    end else if (start) begin
      csr_rdata <= '0;
      csr_error <= 1'b1;
    end
  end

  // Control register
  assign write_ctrl = access & csr_write & (csr_addr == ADDR_CTRL);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ctrl_enable <= 1'b1;
      ctrl_parity <= 1'b1;
    end else if (write_ctrl) begin
      ctrl_enable <= csr_wdata[0];
      ctrl_parity <= csr_wdata[1];
    end
  end

  // Event registers
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      event_q  <= '0;
      parity_q <= '0;
    end else begin
      event_q[0] <= event_lookup;
      event_q[1] <= event_hit_4k;
      event_q[2] <= event_hit_2m;
      event_q[3] <= event_miss;
      event_q[4] <= event_merge;
      event_q[5] <= event_replay;
      event_q[6] <= event_walk;
      event_q[7] <= event_dropped;
      parity_q   <= event_parity;
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      increment[i] = {2'd0, event_q[i]};
    end
    increment[8] = parity_q;
  end

  // Counters, where a clear drops the events of its own cycle
  assign clear = access & csr_write & (csr_addr == ADDR_CLEAR) & csr_wdata[0];

  always_ff @(posedge core_clk) begin
    if (!rst_n || clear) begin
      counter <= '0;
    end else begin
      for (int i = 0; i < COUNTERS; i++) begin
        counter[i] <= counter[i] + 32'(increment[i]);
      end
    end
  end

endmodule
