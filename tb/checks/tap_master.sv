`timescale 1ns/1ps

// TAP master for the check benches, driving on the falling edge and strobing TDO before the rising edge.
module tap_master #(
  parameter real PERIOD = 50.0
) (
  output logic tck,
  output logic tms,
  output logic tdi,
  input  logic tdo
);

  initial begin
    tck = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
  end

  always #(PERIOD / 2) tck = ~tck;

  // ONE CYCLE
  task automatic step(input logic mode, input logic data, output logic strobed);
    @(negedge tck);
    tms = mode;
    tdi = data;
    #(PERIOD / 2 - 1.0);
    strobed = tdo;
    @(posedge tck);
  endtask

  task automatic steps(input logic [31:0] modes, input int count);
    logic unused;
    for (int i = 0; i < count; i++) step(modes[i], 1'b0, unused);
  endtask

  // TEST-LOGIC-RESET, THEN RUN-TEST/IDLE
  task automatic reset();
    steps(32'b0_11111, 6);
  endtask

  task automatic idle(input int cycles);
    logic unused;
    repeat (cycles) step(1'b0, 1'b0, unused);
  endtask

  // SCANS FROM RUN-TEST/IDLE BACK TO RUN-TEST/IDLE
  task automatic shift_ir(input logic [3:0] code);
    logic unused;
    steps(32'b0011, 4);
    for (int i = 0; i < 4; i++) step(i == 3, code[i], unused);
    steps(32'b01, 2);
  endtask

  task automatic shift_dr(input int length, input logic [31:0] data_in, output logic [31:0] data_out);
    data_out = '0;
    steps(32'b001, 3);
    for (int i = 0; i < length; i++) step(i == length - 1, data_in[i], data_out[i]);
    steps(32'b01, 2);
  endtask

endmodule
