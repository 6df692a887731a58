`timescale 1ns/1ps
module host_layer_regport
  import host_layer_tb_pkg::*;
(
  input  logic        reg_clk,
  input  logic        sample,
  input  logic        reg_rst_n,
  output logic        reg_req,
  output logic        reg_write,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic        reg_error,
  input  logic [31:0] reg_rdata
);

  localparam int ACK_LIMIT = 200;

  int accesses = 0;
  int aborted_accesses = 0;

  initial begin
    reg_req = 0;
    reg_write = 0;
    reg_addr = '0;
    reg_wdata = '0;
  end

  task automatic drive(bit write, logic [11:0] address, logic [31:0] wdata);
    reg_write = write;
    reg_addr = address;
    reg_wdata = wdata;
    reg_req = 1;
  endtask

  // Raises the request at once when now is set, else at the next falling edge out of reset.
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit error, output bit aborted, input bit now = 0);
    int waited = 0;
    rdata = '0;
    error = 0;
    aborted = 0;
    if (!now) begin
      @(negedge reg_clk);
      while (reg_rst_n !== 1'b1)
        @(negedge reg_clk);
    end
    drive(write, address, wdata);
    accesses++;
    forever begin
      @(posedge sample);
      if (reg_rst_n !== 1'b1) begin
        aborted = 1;
        break;
      end
      if (reg_ack === 1'b1) begin
        rdata = reg_rdata;
        error = reg_error;
        break;
      end
      waited++;
      if (waited > ACK_LIMIT) begin
        tb_fail($sformatf("no reg_ack %0d reg_clk cycles after a request to %h", ACK_LIMIT, address));
        aborted = 1;
        break;
      end
    end
    @(negedge reg_clk);
    reg_req = 0;
    reg_write = $urandom;
    reg_addr = 12'($urandom);
    reg_wdata = $urandom;
    if (aborted) begin
      aborted_accesses++;
      return;
    end
    waited = 0;
    forever begin
      @(posedge sample);
      if (reg_ack !== 1'b1 || reg_rst_n !== 1'b1)
        break;
      waited++;
      if (waited > ACK_LIMIT) begin
        tb_fail("reg_ack stays high after reg_req fell");
        break;
      end
    end
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] rdata);
    bit error;
    bit aborted;
    access(0, address, 0, rdata, error, aborted);
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] wdata);
    logic [31:0] rdata;
    bit error;
    bit aborted;
    access(1, address, wdata, rdata, error, aborted);
  endtask

endmodule
