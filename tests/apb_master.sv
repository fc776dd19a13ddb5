`timescale 1ns/1ps

module apb_master (
  input  logic pclk,
  input  logic preset_n,
  output logic apb_psel,
  output logic apb_penable,
  output logic apb_pwrite,
  output logic [11:0] apb_paddr,
  output logic [31:0] apb_pwdata,
  input  logic [31:0] apb_prdata,
  input  logic apb_pready,
  input  logic apb_pslverr
);

  import vmu_tb_pkg::*;

  // wait states allowed in one access; the first access after preset_n rises may take two
  int wait_limit = 0;
  int next_wait_limit = -1;
  bit abort = 0;
  int last_wait_states = 0;
  // in reset with the unit at power-up, when it starts no access
  bit in_reset = 1;

  initial begin
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = '0;
    apb_pwdata = '0;
  end

  // one process runs every transfer, so a call costs only its request
  bit request_pending = 0;
  bit request_write = 0;
  logic [11:0] request_address = '0;
  logic [31:0] request_data = '0;
  logic [31:0] response_data = '0;
  logic response_error = 0;

  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output logic slave_error);
    request_write = write;
    request_address = address;
    request_data = data;
    request_pending = 1;
    wait (!request_pending);
    read_data = response_data;
    slave_error = response_error;
  endtask

  // inputs change on the falling edge, so the unit samples them half a period later
  initial begin
    forever begin
      int waits;
      wait (request_pending && !in_reset);
      waits = 0;
      @(negedge pclk);
      apb_psel = 1;
      apb_penable = 0;
      apb_pwrite = request_write;
      apb_paddr = request_address;
      apb_pwdata = request_data;
      @(negedge pclk);
      apb_penable = 1;
      response_data = '0;
      response_error = 0;
      forever begin
        @(posedge pclk);
        if (abort) begin
          break;
        end
        if (apb_pready) begin
          response_data = apb_prdata;
          response_error = apb_pslverr;
          break;
        end
        waits++;
        if (waits > 64) begin
          fail($sformatf("APB access (write %0d) of %03h: pready never rose", request_write, request_address));
          break;
        end
      end
      if (waits > (next_wait_limit >= 0 ? next_wait_limit : wait_limit) && !abort) begin
        fail($sformatf("APB access (write %0d) of %03h took %0d wait states, at most %0d allowed", request_write,
                       request_address, waits, next_wait_limit >= 0 ? next_wait_limit : wait_limit));
      end
      next_wait_limit = -1;
      last_wait_states = waits;
      @(negedge pclk);
      apb_psel = 0;
      apb_penable = 0;
      apb_pwrite = 0;
      request_pending = 0;
    end
  end

  task automatic write(input logic [11:0] address, input logic [31:0] data, input bit expect_error = 0);
    logic [31:0] unused;
    logic slave_error;
    transfer(1, address, data, unused, slave_error);
    if (!abort && slave_error !== expect_error) begin
      fail($sformatf("APB write of %03h: pslverr %0d, expected %0d", address, slave_error, expect_error));
    end
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, input bit expect_error = 0);
    logic slave_error;
    transfer(0, address, 32'h0, data, slave_error);
    if (!abort && slave_error !== expect_error) begin
      fail($sformatf("APB read of %03h: pslverr %0d, expected %0d", address, slave_error, expect_error));
    end
  endtask

  task automatic check(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    read(address, data);
    if (data !== expected) begin
      fail($sformatf("APB read of %s: expected %08h, seen %08h", name, expected, data));
    end
  endtask

endmodule
