// ---------------------------------------------------------------------------
// ahb_master.sv
// AHB-Lite master for the register port
// ---------------------------------------------------------------------------
`timescale 1ns/1ps
module ahb_master (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [15:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic        hready,
  input  logic [31:0] hrdata,
  input  logic        hreadyout,
  input  logic        hresp
);

  import imc_tb_pkg::*;

  localparam logic [1:0] IDLE   = 2'b00;
  localparam logic [1:0] BUSY   = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam int         LIMIT  = 400;

  // Queued transfers for a pipelined sequence
  logic        queue_write [16];
  logic [15:0] queue_addr  [16];
  logic [31:0] queue_wdata [16];
  logic [2:0]  queue_size  [16];
  logic [1:0]  queue_trans [16];
  logic [31:0] queue_rdata [16];
  logic        queue_error [16];
  logic        queue_done  [16];

  int  wait_states = 0;
  bit  aborted = 1'b0;
  bit  error_first = 1'b0;
  int  error_responses = 0;

  initial begin
    hsel   = 1'b0;
    haddr  = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize  = 3'd2;
    hwdata = '0;
  end

  // ERROR must take two cycles, the first with hreadyout low
  always @(negedge hclk) begin
    if (hresetn && hresp === 1'b1 && hreadyout === 1'b1 && !error_first)
      fail("AHB ERROR response without its first wait cycle");
    if (hresetn && hresp === 1'b1 && hreadyout === 1'b1)
      error_responses = error_responses + 1;
    if (hresetn && !$isunknown(hreadyout) && $isunknown(hresp))
      fail("AHB hresp unknown");
    error_first = hresetn && (hresp === 1'b1) && (hreadyout === 1'b0);
  end

  // Outputs change 100 ps after the rising edge; inputs are taken at the
  // falling edge, where they hold what the next rising edge samples.
  task automatic drive_address(int index);
    hsel   = 1'b1;
    haddr  = queue_addr[index];
    htrans = queue_trans[index];
    hwrite = queue_write[index];
    hsize  = queue_size[index];
  endtask

  task automatic drive_idle();
    hsel   = 1'b0;
    htrans = IDLE;
    hwrite = 1'b0;
  endtask

  // Runs queue entries 0..count-1 back to back, each address phase beside
  // the previous data phase.
  task automatic run(int count);
    @(posedge hclk);
    #0.1;
    run_driven(count);
  endtask

  // As run, with the first address phase driven at once, so that the next
  // hclk edge samples it. The simulator compiles a task afresh at every call
  // site, so the transfers are served by one process and a call only hands
  // over its count, in the same time step.
  bit serve_request = 1'b0;
  int serve_count   = 0;

  task automatic run_driven(int count);
    serve_count   = count;
    serve_request = 1'b1;
    wait (serve_request == 1'b0);
  endtask

  initial begin
    forever begin
      wait (serve_request == 1'b1);
      serve(serve_count);
      serve_request = 1'b0;
    end
  end

  task automatic serve(int count);
    int   address_index;
    int   data_index;
    int   cycles;
    logic ready_seen;
    logic reset_seen;
    logic error_seen;
    logic [31:0] data_seen;
    aborted     = 1'b0;
    wait_states = 0;
    for (int i = 0; i < count; i++)
      queue_done[i] = 1'b0;
    address_index = 0;
    data_index    = -1;
    drive_address(0);
    cycles = 0;
    forever begin
      // Started in the low half of hclk, the inputs are already settled
      if (cycles > 0 || hclk !== 1'b0)
        @(negedge hclk);
      ready_seen = hready;
      reset_seen = hresetn;
      error_seen = hresp;
      data_seen  = hrdata;
      @(posedge hclk);
      #0.1;
      cycles = cycles + 1;
      if (!reset_seen || !hresetn) begin
        aborted = 1'b1;
        drive_idle();
        break;
      end
      if (ready_seen === 1'b1) begin
        if (data_index >= 0) begin
          queue_rdata[data_index] = data_seen;
          queue_error[data_index] = error_seen;
          queue_done[data_index]  = 1'b1;
        end
        data_index    = address_index;
        address_index = address_index + 1;
        if (data_index >= count) begin
          drive_idle();
          break;
        end
        hwdata = queue_wdata[data_index];
        if (address_index < count)
          drive_address(address_index);
        else
          drive_idle();
      end else begin
        wait_states = wait_states + 1;
      end
      if (cycles > LIMIT) begin
        fail($sformatf("AHB transfer to %h never completed", queue_addr[data_index < 0 ? 0 : data_index]));
        drive_idle();
        aborted = 1'b1;
        break;
      end
    end
  endtask

  task automatic access(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output logic error);
    queue_write[0] = write;
    queue_addr[0]  = addr;
    queue_wdata[0] = wdata;
    queue_size[0]  = 3'd2;
    queue_trans[0] = NONSEQ;
    run(1);
    rdata = queue_rdata[0];
    error = queue_error[0];
    if (aborted)
      error = 1'bx;
  endtask

  // One transfer whose address phase is driven now
  task automatic access_now(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error);
    queue_write[0] = write;
    queue_addr[0]  = addr;
    queue_wdata[0] = wdata;
    queue_size[0]  = 3'd2;
    queue_trans[0] = NONSEQ;
    run_driven(1);
    rdata = queue_rdata[0];
    error = queue_error[0];
    if (aborted)
      error = 1'bx;
  endtask

  task automatic write(input logic [15:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic        error;
    access(1'b1, addr, wdata, rdata, error);
    if (error !== 1'b0)
      fail($sformatf("AHB write %h to %h: response %b", wdata, addr, error));
  endtask

  task automatic read(input logic [15:0] addr, output logic [31:0] rdata);
    logic error;
    access(1'b0, addr, 32'h0, rdata, error);
    if (error !== 1'b0)
      fail($sformatf("AHB read of %h: response %b", addr, error));
    if ($isunknown(rdata))
      fail($sformatf("AHB read of %h returned %h", addr, rdata));
  endtask

  task automatic expect_read(input logic [15:0] addr, input logic [31:0] expected, input logic [31:0] mask, input string what);
    logic [31:0] rdata;
    read(addr, rdata);
    if ((rdata & mask) !== (expected & mask))
      fail($sformatf("%s: read %h from %h, expected %h (mask %h)", what, rdata, addr, expected, mask));
  endtask

  task automatic expect_error(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                              input logic [2:0] size, input string what);
    queue_write[0] = write;
    queue_addr[0]  = addr;
    queue_wdata[0] = wdata;
    queue_size[0]  = size;
    queue_trans[0] = NONSEQ;
    run(1);
    if (queue_error[0] !== 1'b1)
      fail($sformatf("%s: access to %h answered OKAY, expected ERROR", what, addr));
  endtask

endmodule
