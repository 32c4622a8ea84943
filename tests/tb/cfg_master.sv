// Register port master and protocol monitor for the testbench
`timescale 1ns / 1ps

module cfg_master (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  output logic        cfg_req,
  output logic        cfg_write,
  output logic [11:0] cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic        cfg_ack,
  input  logic [31:0] cfg_rdata
);

  int unsigned errors;
  longint cycle;
  bit checking;
  int timeout_cycles;

  bit active;
  bit held;
  bit ack_before;
  longint presented;
  int latency;
  int unsigned acknowledged;
  int unsigned dropped;
  int unsigned garbage;

  initial begin
    errors = 0;
    cycle = 0;
    checking = 0;
    timeout_cycles = 400;
    active = 0;
    held = 0;
    ack_before = 0;
    presented = 0;
    latency = 0;
    acknowledged = 0;
    dropped = 0;
    garbage = 32'h1234_5678;
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
  end

  task automatic report(input string text);
    errors++;
    if (errors <= 20)
      $display("ERROR: %0.1f ns: register port: %s", $realtime, text);
  endtask

  // Idle bus carries noise so that a design that samples it outside a request shows up
  task automatic scramble();
    garbage = garbage ^ (garbage << 13);
    garbage = garbage ^ (garbage >> 17);
    garbage = garbage ^ (garbage << 5);
    cfg_write = garbage[0];
    cfg_addr = garbage[31:20];
    cfg_wdata = garbage;
  endtask

  always @(posedge cfg_clk)
    cycle <= cycle + 1;

  // Protocol checks, sampled mid-cycle
  always @(negedge cfg_clk) begin
    if (checking) begin
      if ($isunknown({cfg_ack, cfg_rdata}))
        report("cfg_ack or cfg_rdata unknown");
      if (!cfg_rst_n) begin
        if (cfg_ack || cfg_rdata != 32'd0)
          report("cfg_ack or cfg_rdata not zero in reset");
      end else begin
        if (cfg_ack && ack_before)
          report("cfg_ack high in two consecutive cycles");
        if (cfg_ack && !active)
          report("cfg_ack without a request");
        if (cfg_ack && active && cycle - presented < 2)
          report($sformatf("cfg_ack %0d cycle(s) after the request", cycle - presented));
        if (!cfg_ack && cfg_rdata != 32'd0)
          report($sformatf("cfg_rdata 0x%08h while cfg_ack is low", cfg_rdata));
        if (cfg_ack && active && cfg_write && cfg_rdata != 32'd0)
          report($sformatf("cfg_rdata 0x%08h on the acknowledge of a write", cfg_rdata));
      end
    end
    ack_before = cfg_ack && cfg_rst_n;
  end

  // One access. The request goes out at the next falling edge, or at once when at_once is
  // set or the previous access was chained. A cfg reset drops the request (acked = 0).
  task automatic access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit acked,
                        input bit chain = 1'b0, input bit at_once = 1'b0);
    if (!held && !at_once)
      @(negedge cfg_clk);
    held = 0;
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = addr;
    cfg_wdata = wdata;
    active = 1;
    presented = cycle;
    acked = 0;
    rdata = '0;

    forever begin
      @(negedge cfg_clk);
      if (!cfg_rst_n)
        break;
      if (cfg_ack) begin
        acked = 1;
        rdata = cfg_rdata;
        latency = int'(cycle - presented);
        break;
      end
      if (cycle - presented > longint'(timeout_cycles)) begin
        report($sformatf("no cfg_ack within %0d cycles (%s 0x%03h)", timeout_cycles,
                         write ? "write" : "read", addr));
        break;
      end
    end

    // The master holds the request through the acknowledge cycle
    if (acked) begin
      acknowledged++;
      @(negedge cfg_clk);
      if (chain && cfg_rst_n) begin
        held = 1;
        return;
      end
    end else begin
      dropped++;
    end
    cfg_req = 1'b0;
    active = 0;
    scramble();
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge cfg_clk);
  endtask

endmodule
