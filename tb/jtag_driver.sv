`timescale 1ns/1ps

module jtag_driver (
  input  logic tck,
  input  logic trst_n,
  output logic tms,
  output logic tdi,
  input  logic tdo
);

  typedef enum logic [3:0] {
    TLR, RTI, SEL_DR, CAP_DR, SH_DR, EX1_DR, PA_DR, EX2_DR, UPD_DR,
    SEL_IR, CAP_IR, SH_IR, EX1_IR, PA_IR, EX2_IR, UPD_IR
  } tap_state_t;

  tap_state_t state = TLR;
  realtime    half_period = 25.0;   // set by the bench to half the applied tp_tck period
  int         errors = 0;

  initial begin
    tms = 1'b1;
    tdi = 1'b0;
  end

  always @(negedge trst_n) state = TLR;

  function automatic tap_state_t next_state(tap_state_t s, logic m);
    case (s)
      TLR:    return m ? TLR    : RTI;
      RTI:    return m ? SEL_DR : RTI;
      SEL_DR: return m ? SEL_IR : CAP_DR;
      CAP_DR: return m ? EX1_DR : SH_DR;
      SH_DR:  return m ? EX1_DR : SH_DR;
      EX1_DR: return m ? UPD_DR : PA_DR;
      PA_DR:  return m ? EX2_DR : PA_DR;
      EX2_DR: return m ? UPD_DR : SH_DR;
      UPD_DR: return m ? SEL_DR : RTI;
      SEL_IR: return m ? TLR    : CAP_IR;
      CAP_IR: return m ? EX1_IR : SH_IR;
      SH_IR:  return m ? EX1_IR : SH_IR;
      EX1_IR: return m ? UPD_IR : PA_IR;
      PA_IR:  return m ? EX2_IR : PA_IR;
      EX2_IR: return m ? UPD_IR : SH_IR;
      default: return m ? SEL_DR : RTI;
    endcase
  endfunction

  // ONE TCK CYCLE
  // TDO is read one nanosecond before the rising edge, as a tester strobes it. Outside Shift-IR and
  // Shift-DR the port must read 0.
  task automatic tick(input logic m, input logic d, output logic sampled);
    @(negedge tck);
    tms <= m;
    tdi <= d;
    #(half_period - 1.0);
    sampled = tdo;
    if ($isunknown(sampled)) begin
      $display("ERROR %0.1f ns: tap: tp_tdo unknown in state %s", $realtime, state.name());
      errors++;
    end
    else if (state != SH_DR && state != SH_IR && sampled !== 1'b0) begin
      $display("ERROR %0.1f ns: tap: tp_tdo high outside a shift state (%s)", $realtime, state.name());
      errors++;
    end
    @(posedge tck);
    if (trst_n) state = next_state(state, m);
  endtask

  // SEQUENCE PROCESS
  // Every scan runs its TCK cycles in this one process, and a caller only posts the TMS and TDI bits and
  // waits. Inlined at every call, the cycles made the bench's compiled code several times larger.
  bit          busy = 1'b0;
  event        job_start;
  event        job_done;
  int          job_length;
  logic [79:0] job_tms;
  logic [79:0] job_tdi;
  logic [79:0] job_tdo;

  initial forever begin
    @(job_start);
    for (int i = 0; i < job_length; i++) tick(job_tms[i], job_tdi[i], job_tdo[i]);
    busy = 1'b0;
    ->job_done;
  end

  task automatic run(input int length, input logic [79:0] m, input logic [79:0] d, output logic [79:0] sampled);
    while (busy) @(job_done);
    busy = 1'b1;
    job_length = length;
    job_tms = m;
    job_tdi = d;
    ->job_start;
    @(job_done);
    sampled = job_tdo;
  endtask

  task automatic reset_tap();
    logic [79:0] unused;
    run(7, 80'b011_1111, 80'd0, unused);
  endtask

  // tp_trst_n is released over two tp_tck edges inside the block, so TMS stays high for those edges
  // and the next edge is the first one that the TAP acts on.
  task automatic leave_reset();
    logic [79:0] unused;
    run(3, 80'b011, 80'd0, unused);
  endtask

  task automatic idle(input int cycles);
    logic [79:0] unused;
    for (int done = 0; done < cycles; done += 80)
      run(cycles - done < 80 ? cycles - done : 80, 80'd0, 80'd0, unused);
  endtask

  // IR SCAN FROM RUN-TEST/IDLE
  // Select-DR, Select-IR, Capture-IR, Shift-IR, four bits with TMS on the last, Update-IR, Run-Test/Idle.
  task automatic shift_ir(input logic [3:0] code, output logic [3:0] captured);
    logic [79:0] sampled;
    if (state != RTI) begin
      $display("ERROR %0.1f ns: tap: IR scan started outside Run-Test/Idle (%s)", $realtime, state.name());
      errors++;
    end
    run(10, 80'b01_1000_0011, 80'(code) << 4, sampled);
    captured = sampled[7:4];
  endtask

  // DR SCAN FROM RUN-TEST/IDLE
  // Select-DR, Capture-DR, Shift-DR, the bits with TMS on the last, Update-DR, Run-Test/Idle.
  task automatic shift_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    logic [79:0] sampled;
    logic [79:0] m = 80'b1;
    if (state != RTI) begin
      $display("ERROR %0.1f ns: tap: DR scan started outside Run-Test/Idle (%s)", $realtime, state.name());
      errors++;
    end
    m[length + 2] = 1'b1;
    m[length + 3] = 1'b1;
    run(length + 5, m, 80'(data_in) << 3, sampled);
    data_out = '0;
    for (int i = 0; i < length; i++) data_out[i] = sampled[i + 3];
  endtask

endmodule
