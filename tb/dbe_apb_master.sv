// ----------------------------------------------------------------------------
// dbe_apb_master.sv : APB3 master with abort on APB reset
// ----------------------------------------------------------------------------

module dbe_apb_master
  import dbe_pkg::*;
  import dbe_tb_pkg::*;
(
  input  logic        apb_pclk,
  input  logic        apb_presetn,
  output logic        apb_psel,
  output logic        apb_penable,
  output logic        apb_pwrite,
  output logic [11:0] apb_paddr,
  output logic [31:0] apb_pwdata,
  input  logic [31:0] apb_prdata,
  input  logic        apb_pready,
  input  logic        apb_pslverr
);

  longint start_cycle;
  longint end_cycle;
  int     waited;
  bit     busy;

  initial begin
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = '0;
    apb_pwdata  = '0;
    start_cycle = 0;
    end_cycle   = 0;
    waited      = 0;
    busy        = 0;
  end

  // Signals change on the falling edge, half a period ahead of the slave.
  // With immediate set, the setup phase starts at once, so that a caller on a
  // falling edge gets the very next rising edge.
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit error, output bit done, input bit immediate = 0);
    waited = 0;
    rdata = '0;
    error = 0;
    done  = 0;
    busy  = 1;
    if (!immediate) begin
      @(negedge apb_pclk);
    end

    // Setup phase
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = write ? wdata : env.generator.next()[31:0];
    start_cycle = dbe_log::cycle;
    @(negedge apb_pclk);

    // Access phase
    if (apb_presetn) begin
      apb_penable = 1'b1;
      forever begin
        @(posedge apb_pclk);
        if (!apb_presetn) begin
          break;
        end
        if (apb_pready === 1'b1) begin
          rdata = apb_prdata;
          error = apb_pslverr;
          done  = 1;
          break;
        end
        waited++;
        if (waited > APB_TIMEOUT) begin
          dbe_log::error($sformatf("APB access to %h did not complete in %0d cycles", address, APB_TIMEOUT));
          break;
        end
      end
    end
    end_cycle = dbe_log::cycle;
    @(negedge apb_pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    busy        = 0;
  endtask

endmodule
