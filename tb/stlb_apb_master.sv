`timescale 1ns/1ps
// APB3 master: one transfer at a time, abandoned by an APB reset
module stlb_apb_master (
  input logic apb_clk,
  input logic apb_rst_n,
  output logic apb_psel,
  output logic apb_penable,
  output logic apb_pwrite,
  output logic [11:0] apb_paddr,
  output logic [31:0] apb_pwdata,
  input logic [31:0] apb_prdata,
  input logic apb_pready,
  input logic apb_pslverr
);

  typedef enum int {IDLE, SETUP, ACCESS} phase_t;

  phase_t phase;
  bit requested;
  logic [11:0] request_addr;
  bit request_write;
  logic [31:0] request_wdata;
  int started;
  int completed;
  int abandoned;
  int wait_cycles;
  logic [31:0] read_data;
  bit slave_error;

  initial begin
    phase = IDLE;
    requested = 1'b0;
    request_addr = '0;
    request_write = 1'b0;
    request_wdata = '0;
    started = 0;
    completed = 0;
    abandoned = 0;
    wait_cycles = 0;
    read_data = '0;
    slave_error = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
  end

  // Starts at the next falling edge of apb_clk
  function automatic void start(logic [11:0] addr, bit write, logic [31:0] wdata);
    request_addr = addr;
    request_write = write;
    request_wdata = wdata;
    requested = 1'b1;
  endfunction

  function automatic bit busy();
    return requested || phase != IDLE;
  endfunction

  always @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      if (phase != IDLE)
        abandoned++;
      phase = IDLE;
      requested = 1'b0;
    end else begin
      case (phase)
        SETUP: begin
          phase = ACCESS;
          wait_cycles = 0;
        end
        ACCESS: begin
          if (apb_pready) begin
            read_data = apb_prdata;
            slave_error = apb_pslverr;
            completed++;
            phase = IDLE;
          end else begin
            wait_cycles++;
          end
        end
        default: ;
      endcase
    end
  end

  always @(negedge apb_clk) begin
    if (apb_rst_n && phase == IDLE && requested) begin
      requested = 1'b0;
      phase = SETUP;
      started++;
      apb_paddr = request_addr;
      apb_pwrite = request_write;
      apb_pwdata = request_wdata;
    end
    apb_psel = phase != IDLE;
    apb_penable = phase == ACCESS;
  end

endmodule
