`timescale 1ns/1ps

// Memory test of all 14 SRAMs of the netlists over the TAP, optionally with one SRAM's read data stuck.
module mbist_tb;

  localparam real CLK_PERIOD = 7.1428;
  localparam real RP_PERIOD = 50.0;
  localparam int  FAULT_BIT = 7;          // read data bit held by a planted fault

  logic clk = 1'b0;
  logic rp_clk = 1'b0;
  logic rst_n = 1'b0;
  logic tp_trst_n = 1'b0;

  always #(CLK_PERIOD / 2) clk = ~clk;
  initial #3.1 forever #(RP_PERIOD / 2) rp_clk = ~rp_clk;

  wire        tp_tck;
  wire        tp_tms;
  wire        tp_tdi;
  wire        tp_tdo;
  wire [29:0] tp_scan_out;

  tap_master u_tap (.tck (tp_tck), .tms (tp_tms), .tdi (tp_tdi), .tdo (tp_tdo));

  compass_acq dut (
    .clk (clk), .rp_clk (rp_clk), .tp_tck (tp_tck),
    .rst_n (rst_n), .rp_rst_n (rst_n), .tp_trst_n (tp_trst_n),
    .fe_sa0_iq (24'd0), .fe_sa1_iq (24'd0), .fe_sa2_iq (24'd0), .fe_sa3_iq (24'd0),
    .fe_sa0_beam (2'd0), .fe_sa1_beam (2'd0), .fe_sa2_beam (2'd0), .fe_sa3_beam (2'd0),
    .fe_sa0_valid (1'b0), .fe_sa1_valid (1'b0), .fe_sa2_valid (1'b0), .fe_sa3_valid (1'b0),
    .fe_bsel_valid (), .fe_bsel_beam (), .dm_data (), .dm_valid (), .dm_ready (1'b1),
    .rp_req (1'b0), .rp_write (1'b0), .rp_addr (8'd0), .rp_wdata (32'd0), .rp_ack (), .rp_rdata (),
    .tp_tms (tp_tms), .tp_tdi (tp_tdi), .tp_tdo (tp_tdo),
    .tp_scan_en (1'b0), .tp_test_mode (1'b0),
    .tp_scan_in (30'd0), .tp_scan_out (tp_scan_out)
  );

  // PLANTED FAULT
  // +fault_sram=i holds one read data bit of SRAM i (the MBIST_STATUS order) at
  // +fault_value, at the macro's own output pin.
  int   fault_sram = -1;
  logic fault_value = 1'b1;

  initial begin
    int value;
    void'($value$plusargs("fault_sram=%d", fault_sram));
    if ($value$plusargs("fault_value=%d", value)) fault_value = value[0];
    case (fault_sram)
      -1: ;
      0:  force dut.u_subarray0.\u_lag_ram.u_macro .A_DOUT[FAULT_BIT] = fault_value;
      1:  force dut.u_subarray0.\u_psum_ram0.u_macro .A_DOUT[FAULT_BIT] = fault_value;
      2:  force dut.u_subarray0.\u_psum_ram1.u_macro .A_DOUT[FAULT_BIT] = fault_value;
      3:  force dut.u_subarray1.\u_lag_ram.u_macro .A_DOUT[FAULT_BIT] = fault_value;
      4:  force dut.u_subarray1.\u_psum_ram0.u_macro .A_DOUT[FAULT_BIT] = fault_value;
      5:  force dut.u_subarray1.\u_psum_ram1.u_macro .A_DOUT[FAULT_BIT] = fault_value;
      6:  force dut.u_subarray2.\u_lag_ram.u_macro .A_DOUT[FAULT_BIT] = fault_value;
      7:  force dut.u_subarray2.\u_psum_ram0.u_macro .A_DOUT[FAULT_BIT] = fault_value;
      8:  force dut.u_subarray2.\u_psum_ram1.u_macro .A_DOUT[FAULT_BIT] = fault_value;
      9:  force dut.u_subarray3.\u_lag_ram.u_macro .A_DOUT[FAULT_BIT] = fault_value;
      10: force dut.u_subarray3.\u_psum_ram0.u_macro .A_DOUT[FAULT_BIT] = fault_value;
      11: force dut.u_subarray3.\u_psum_ram1.u_macro .A_DOUT[FAULT_BIT] = fault_value;
      12: force dut.\u_capture_ram0.u_macro .A_DOUT[FAULT_BIT] = fault_value;
      13: force dut.\u_capture_ram1.u_macro .A_DOUT[FAULT_BIT] = fault_value;
      default: begin
        $display("MBIST FAIL no SRAM %0d", fault_sram);
        $fatal(1);
      end
    endcase
    if (fault_sram >= 0) $display("fault: SRAM %0d read data bit %0d stuck at %b", fault_sram, FAULT_BIT, fault_value);
  end

  // RUN OVER THE TAP
  initial begin
    logic [31:0] status;
    logic [13:0] expected;
    logic [31:0] unused;
    int polls = 0;

    expected = fault_sram >= 0 ? 14'(1) << fault_sram : '0;
    #200 rst_n = 1'b1;
    #61 tp_trst_n = 1'b1;
    repeat (20) @(posedge clk);

    u_tap.reset();
    u_tap.shift_ir(4'b1001);
    u_tap.shift_dr(16, 32'h0, status);
    $display("MBIST_STATUS before the run 0x%04h", status[15:0]);
    u_tap.shift_ir(4'b1000);
    u_tap.shift_dr(1, 32'h1, unused);
    u_tap.shift_ir(4'b1001);
    do begin
      u_tap.idle(50);
      u_tap.shift_dr(16, 32'h0, status);
      polls++;
    end while (status[0] !== 1'b1 && polls < 400);
    // done may be captured one cycle ahead of busy falling
    u_tap.idle(10);
    u_tap.shift_dr(16, 32'h0, status);
    $display("MBIST_STATUS 0x%04h after %0d polls, %0.1f us", status[15:0], polls, $realtime / 1000.0);

    for (int sram = 0; sram < 14; sram++) begin
      if (status[2 + sram] !== 1'b0) $display("SRAM %2d reported failing%s", sram, expected[sram] ? "" : " (not planted)");
      else if (expected[sram]) $display("SRAM %2d with a planted fault reported passing", sram);
    end
    if (status[0] !== 1'b1 || status[1] !== 1'b0) $display("MBIST FAIL the test did not finish (done %b, busy %b)", status[0], status[1]);
    else if (status[15:2] !== expected) $display("MBIST FAIL fail bits %b, expected %b", status[15:2], expected);
    else if (fault_sram < 0) $display("MBIST PASS all 14 SRAMs pass");
    else $display("MBIST PASS exactly SRAM %0d reported failing", fault_sram);
    $finish;
  end

  initial begin
    #1ms;
    $display("MBIST FAIL watchdog at 1 ms");
    $finish;
  end

endmodule
