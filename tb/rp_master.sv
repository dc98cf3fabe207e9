`timescale 1ns/1ps

module rp_master (
  input  logic        clk,
  input  logic        rst_n,
  output logic        req,
  output logic        write,
  output logic [7:0]  addr,
  output logic [31:0] wdata,
  input  logic        ack,
  input  logic [31:0] rdata
);

  int  timeout_cycles = 400;   // rp_clk cycles per phase
  int  errors = 0;
  bit  aborted;                // set when rp_rst_n cut the last transfer

  initial begin
    req = 1'b0;
    write = 1'b0;
    addr = '0;
    wdata = '0;
  end

  // MASTER RESET
  // The master sits in the rp_clk domain, so rp_rst_n clears its request at once.
  always @(negedge rst_n) begin
    req = 1'b0;
    aborted = 1'b1;
  end

  // PROTOCOL CHECKS
  always @(posedge clk) begin
    if (!rst_n && ack === 1'b1) begin
      $display("ERROR %0.1f ns: rp: rp_ack high while rp_rst_n is low", $realtime);
      errors++;
    end
    if ($isunknown(ack) && rst_n) begin
      $display("ERROR %0.1f ns: rp: rp_ack unknown", $realtime);
      errors++;
    end
  end

  // PHASES
  // The master drives on the falling edge and samples on the rising edge, so the block sees each
  // change at the next rising edge whatever order the simulator runs processes in.
  task automatic raise(input bit wr, input logic [7:0] a, input logic [31:0] d);
    wait (rst_n === 1'b1);
    if (clk) @(negedge clk);
    aborted = 1'b0;
    write = wr;
    addr = a;
    wdata = d;
    req = 1'b1;
  endtask

  task automatic wait_ack(output bit ok, output logic [31:0] data);
    int n = 0;
    ok = 1'b0;
    data = 'x;
    forever begin
      @(posedge clk);
      if (aborted) return;
      if (ack === 1'b1 && req === 1'b1) begin
        data = rdata;
        ok = 1'b1;
        return;
      end
      n++;
      if (n == timeout_cycles) begin
        $display("ERROR %0.1f ns: rp: no acknowledge for %s 0x%02h within %0d rp_clk cycles", $realtime,
                 write ? "write" : "read",
               addr, timeout_cycles);
        errors++;
        return;
      end
    end
  endtask

  task automatic drop();
    @(negedge clk);
    if (!aborted) req = 1'b0;
  endtask

  task automatic wait_ack_low(output bit ok);
    int n = 0;
    ok = 1'b0;
    forever begin
      @(posedge clk);
      if (aborted) return;
      if (ack === 1'b0) begin
        ok = 1'b1;
        return;
      end
      n++;
      if (n == timeout_cycles) begin
        $display("ERROR %0.1f ns: rp: acknowledge stuck high after 0x%02h", $realtime, addr);
        errors++;
        return;
      end
    end
  endtask

  // WHOLE TRANSFER
  task automatic access(input bit wr, input logic [7:0] a, input logic [31:0] d, output logic [31:0] data,
                        output bit ok);
    bit ok_ack;
    bit ok_low;
    raise(wr, a, d);
    wait_ack(ok_ack, data);
    ok = 1'b0;
    if (!ok_ack) return;
    drop();
    wait_ack_low(ok_low);
    ok = ok_low;
  endtask

  // TRANSFER PROCESS
  // Whole transfers run in this one process, and a caller only posts its request and waits. Inlined at
  // every call, the phases made the bench's compiled code several times larger.
  bit          busy = 1'b0;
  event        job_start;
  event        job_done;
  bit          job_write;
  logic [7:0]  job_addr;
  logic [31:0] job_wdata;
  logic [31:0] job_rdata;
  bit          job_ok;

  initial forever begin
    @(job_start);
    access(job_write, job_addr, job_wdata, job_rdata, job_ok);
    busy = 1'b0;
    ->job_done;
  end

  task automatic transfer(input bit wr, input logic [7:0] a, input logic [31:0] d, output logic [31:0] data,
                          output bit ok);
    while (busy) @(job_done);
    busy = 1'b1;
    job_write = wr;
    job_addr = a;
    job_wdata = d;
    ->job_start;
    @(job_done);
    data = job_rdata;
    ok = job_ok;
  endtask

  task automatic write_reg(input logic [7:0] a, input logic [31:0] d);
    logic [31:0] unused;
    bit ok;
    transfer(1'b1, a, d, unused, ok);
    if (!ok) begin
      $display("ERROR %0.1f ns: rp: write 0x%02h = 0x%08h not completed", $realtime, a, d);
      errors++;
    end
  endtask

  task automatic read_reg(input logic [7:0] a, output logic [31:0] data);
    bit ok;
    transfer(1'b0, a, '0, data, ok);
    if (!ok) begin
      $display("ERROR %0.1f ns: rp: read 0x%02h not completed", $realtime, a);
      errors++;
    end
  endtask

  task automatic check_reg(input logic [7:0] a, input logic [31:0] mask, input logic [31:0] expected,
                           input string what);
    logic [31:0] data;
    read_reg(a, data);
    if ((data & mask) !== (expected & mask)) begin
      $display("ERROR %0.1f ns: rp: %s: register 0x%02h reads 0x%08h, expected 0x%08h (mask 0x%08h)", $realtime, what, a, data, expected, mask);
      errors++;
    end
  endtask

endmodule
