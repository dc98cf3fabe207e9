`timescale 1ns/1ps

// Four-state run of the top's RTL that fails on any unknown control output after reset.
module reset_x_tb;

  localparam real CLK_PERIOD = 7.1428;
  localparam real RP_PERIOD = 50.0;
  localparam int  STREAM_CYCLES = 3000;

  logic clk = 1'b0;
  logic rp_clk = 1'b0;
  logic rst_n = 1'b0;
  logic rp_rst_n = 1'b0;
  logic tp_trst_n = 1'b0;

  always #(CLK_PERIOD / 2) clk = ~clk;
  initial #3.1 forever #(RP_PERIOD / 2) rp_clk = ~rp_clk;

  // FRONT END AND REGISTER PORT
  logic [23:0] fe_iq [4];
  logic [1:0]  fe_beam = '0;
  logic        fe_valid = 1'b0;
  logic        rp_req = 1'b0;
  logic        rp_write = 1'b0;
  logic [7:0]  rp_addr = '0;
  logic [31:0] rp_wdata = '0;
  logic        dm_ready = 1'b1;

  wire         fe_bsel_valid;
  wire [1:0]   fe_bsel_beam;
  wire [63:0]  dm_data;
  wire         dm_valid;
  wire         rp_ack;
  wire [31:0]  rp_rdata;
  wire         tp_tck;
  wire         tp_tms;
  wire         tp_tdi;
  wire         tp_tdo;
  wire [29:0]  tp_scan_out;

  initial for (int k = 0; k < 4; k++) fe_iq[k] = '0;

  tap_master u_tap (.tck (tp_tck), .tms (tp_tms), .tdi (tp_tdi), .tdo (tp_tdo));

  compass_acq dut (
    .clk (clk), .rp_clk (rp_clk), .tp_tck (tp_tck),
    .rst_n (rst_n), .rp_rst_n (rp_rst_n), .tp_trst_n (tp_trst_n),
    .fe_sa0_iq (fe_iq[0]), .fe_sa1_iq (fe_iq[1]), .fe_sa2_iq (fe_iq[2]), .fe_sa3_iq (fe_iq[3]),
    .fe_sa0_beam (fe_beam), .fe_sa1_beam (fe_beam), .fe_sa2_beam (fe_beam), .fe_sa3_beam (fe_beam),
    .fe_sa0_valid (fe_valid), .fe_sa1_valid (fe_valid), .fe_sa2_valid (fe_valid), .fe_sa3_valid (fe_valid),
    .fe_bsel_valid (fe_bsel_valid), .fe_bsel_beam (fe_bsel_beam),
    .dm_data (dm_data), .dm_valid (dm_valid), .dm_ready (dm_ready),
    .rp_req (rp_req), .rp_write (rp_write), .rp_addr (rp_addr), .rp_wdata (rp_wdata),
    .rp_ack (rp_ack), .rp_rdata (rp_rdata),
    .tp_tms (tp_tms), .tp_tdi (tp_tdi), .tp_tdo (tp_tdo),
    .tp_scan_en (1'b0), .tp_test_mode (1'b0),
    .tp_scan_in (30'd0), .tp_scan_out (tp_scan_out)
  );

  // CONTROL OUTPUTS
  wire [3:0] corr_valid = {dut.u_subarray3.corr_valid, dut.u_subarray2.corr_valid,
                           dut.u_subarray1.corr_valid, dut.u_subarray0.corr_valid};
  wire [3:0] in_overrun = {dut.u_subarray3.in_overrun, dut.u_subarray2.in_overrun,
                           dut.u_subarray1.in_overrun, dut.u_subarray0.in_overrun};
  wire [3:0] mbist_busy = {dut.u_subarray3.mbist_busy, dut.u_subarray2.mbist_busy,
                           dut.u_subarray1.mbist_busy, dut.u_subarray0.mbist_busy};
  wire [3:0] mbist_done = {dut.u_subarray3.mbist_done, dut.u_subarray2.mbist_done,
                           dut.u_subarray1.mbist_done, dut.u_subarray0.mbist_done};
  wire [11:0] mbist_fail = {dut.u_subarray3.mbist_fail, dut.u_subarray2.mbist_fail,
                            dut.u_subarray1.mbist_fail, dut.u_subarray0.mbist_fail};

  bit checking = 1'b0;
  int unknowns = 0;
  int samples = 0;

  task automatic check_known(input string clock_name);
    string names [$];
    if (!checking) return;
    samples++;
    if ($isunknown(fe_bsel_valid)) names.push_back("fe_bsel_valid");
    if ($isunknown(fe_bsel_beam)) names.push_back("fe_bsel_beam");
    if ($isunknown(dm_valid)) names.push_back("dm_valid");
    if ($isunknown(rp_ack)) names.push_back("rp_ack");
    if ($isunknown(tp_tdo)) names.push_back("tp_tdo");
    for (int k = 0; k < 4; k++) begin
      if ($isunknown(corr_valid[k])) names.push_back($sformatf("u_subarray%0d.corr_valid", k));
      if ($isunknown(in_overrun[k])) names.push_back($sformatf("u_subarray%0d.in_overrun", k));
      if ($isunknown(mbist_busy[k])) names.push_back($sformatf("u_subarray%0d.mbist_busy", k));
      if ($isunknown(mbist_done[k])) names.push_back($sformatf("u_subarray%0d.mbist_done", k));
      if ($isunknown(mbist_fail[3*k +: 3])) names.push_back($sformatf("u_subarray%0d.mbist_fail", k));
    end
    if (names.size() > 0) begin
      unknowns++;
      if (unknowns <= 10) begin
        string line = "";
        foreach (names[i]) line = {line, " ", names[i]};
        $display("%0.1f ns (%s): unknown:%s", $realtime, clock_name, line);
      end
    end
  endtask

  // ACTIVITY
  // The run must have moved the outputs that it checks, or it shows nothing.
  int corr_pulses = 0;
  int bsel_pulses = 0;
  int records = 0;
  int acks = 0;
  always @(posedge clk) begin
    if (checking) corr_pulses += (corr_valid !== 4'h0);
    if (checking) bsel_pulses += (fe_bsel_valid === 1'b1);
    if (checking) records += (dm_valid === 1'b1 && dm_ready);
  end
  always @(posedge rp_ack) acks++;

  always @(posedge clk) check_known("clk");
  always @(posedge rp_clk) check_known("rp_clk");
  always @(posedge tp_tck) check_known("tp_tck");

  // REGISTER PORT
  task automatic register_access(input bit write, input logic [7:0] address, input logic [31:0] data);
    int waited = 0;
    @(negedge rp_clk);
    rp_write = write;
    rp_addr = address;
    rp_wdata = data;
    rp_req = 1'b1;
    while (rp_ack !== 1'b1 && waited < 200) begin
      @(negedge rp_clk);
      waited++;
    end
    if (rp_ack !== 1'b1) $display("ERROR no acknowledge at address 0x%02h", address);
    rp_req = 1'b0;
    while (rp_ack !== 1'b0 && waited < 400) begin
      @(negedge rp_clk);
      waited++;
    end
  endtask

  // SAMPLES
  // Random samples on all four buses, one every four clk cycles, for the
  // correlators and the combiner to act on.
  task automatic stream(input int cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      fe_valid = (cycle % 4 == 0);
      if (fe_valid) begin
        fe_beam = fe_beam + 2'd1;
        for (int k = 0; k < 4; k++) fe_iq[k] = $urandom;
      end
    end
    @(negedge clk);
    fe_valid = 1'b0;
  endtask

  // RUN
  initial begin
    logic [31:0] status;
    process::self().srandom(5);

    // All three resets start low together and are released apart. The check
    // starts 20 ns into the reset, since the asynchronous clears act at once.
    #20 checking = 1'b1;
    #200 rst_n = 1'b1;
    #37 rp_rst_n = 1'b1;
    #61 tp_trst_n = 1'b1;
    repeat (20) @(posedge clk);

    u_tap.reset();
    register_access(1'b1, 8'h10, 32'h0001_0001);
    register_access(1'b1, 8'h11, 32'h0002_ffff);
    register_access(1'b1, 8'h04, 32'h0000_0000);
    register_access(1'b1, 8'h06, 32'h0000_00a0);
    register_access(1'b1, 8'h01, 32'h0000_0007);
    register_access(1'b0, 8'h09, 32'h0);
    stream(STREAM_CYCLES);

    // A memory test while samples stream, then samples again after it.
    fork
      stream(STREAM_CYCLES);
      begin
        u_tap.shift_ir(4'b1000);
        u_tap.shift_dr(1, 32'h1, status);
        u_tap.shift_ir(4'b1001);
        do begin
          u_tap.idle(20);
          u_tap.shift_dr(16, 32'h0, status);
        end while (status[0] !== 1'b1 && $realtime < 400us);
        $display("MBIST_STATUS 0x%04h at %0.1f us", status[15:0], $realtime / 1000.0);
      end
    join
    stream(STREAM_CYCLES);
    register_access(1'b0, 8'h0e, 32'h0);

    checking = 1'b0;
    $display("activity: %0d correlations, %0d beam selections, %0d records, %0d register acknowledges",
             corr_pulses, bsel_pulses, records, acks);
    if (samples == 0) $display("X-RESET FAIL no output was sampled");
    else if (corr_pulses == 0 || acks == 0 || status[0] !== 1'b1)
      $display("X-RESET FAIL the run did not reach correlations, register acknowledges and a finished memory test");
    else if (unknowns == 0) $display("X-RESET PASS %0d strobes of the control outputs, none unknown", samples);
    else $display("X-RESET FAIL %0d of %0d strobes saw an unknown control output", unknowns, samples);
    $finish;
  end

  initial begin
    #5ms;
    $display("X-RESET FAIL watchdog at 5 ms");
    $finish;
  end

endmodule
