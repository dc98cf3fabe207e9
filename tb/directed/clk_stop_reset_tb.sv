`timescale 1ns/1ps

module clk_stop_reset_tb;

  // REGISTERS AND TAP CODES
  localparam logic [7:0]  THRESHOLD = 8'h04;
  localparam logic [7:0]  ALPHA     = 8'h05;
  localparam logic [31:0] THRESHOLD_RESET = 32'h40;
  localparam logic [31:0] ALPHA_RESET     = 32'd6;

  localparam logic [3:0] IR_MBIST_START  = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;

  // RUN SETTINGS
  realtime clk_period = 7.1428;
  realtime rp_period = 50.0;
  realtime tck_period = 50.0;
  int      seed = 1;
  int      rp_trials = 12;
  int      mbist_trials = 6;
  int      wr_trials = 12;
  int      early_trials = 16;       // the eight kinds of early request, twice each
  int      ack_limit = 60;          // rp_clk cycles after clk starts
  int      mbist_limit = 6000;      // clk cycles after clk starts
  int      errors = 0;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic rp_clk = 1'b0;
  logic tp_tck = 1'b0;
  logic rst_n = 1'b1;
  logic rp_rst_n = 1'b1;
  logic tp_trst_n = 1'b1;
  bit   clk_run = 1'b1;

  longint unsigned cycle = 0;
  longint unsigned rp_cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge rp_clk) rp_cycle <= rp_cycle + 1;

  // clk finishes the cycle it is in when clk_run falls and then rests low, so
  // the bench can start it again at any phase.
  always begin
    wait (clk_run);
    #(clk_period / 2.0) clk = 1'b1;
    #(clk_period / 2.0) clk = 1'b0;
  end

  // DUT
  logic [63:0] dm_data;
  logic        dm_valid;
  logic        dm_ready;
  logic        fe_bsel_valid;
  logic [1:0]  fe_bsel_beam;
  logic        rp_req;
  logic        rp_write;
  logic [7:0]  rp_addr;
  logic [31:0] rp_wdata;
  logic        rp_ack;
  logic [31:0] rp_rdata;
  logic        tp_tms;
  logic        tp_tdi;
  logic        tp_tdo;
  logic [29:0] tp_scan_out;

  compass_acq dut (
    .clk           (clk),
    .rp_clk        (rp_clk),
    .tp_tck        (tp_tck),
    .rst_n         (rst_n),
    .rp_rst_n      (rp_rst_n),
    .tp_trst_n     (tp_trst_n),
    .fe_sa0_iq     (24'd0),
    .fe_sa0_beam   (2'd0),
    .fe_sa0_valid  (1'b0),
    .fe_sa1_iq     (24'd0),
    .fe_sa1_beam   (2'd0),
    .fe_sa1_valid  (1'b0),
    .fe_sa2_iq     (24'd0),
    .fe_sa2_beam   (2'd0),
    .fe_sa2_valid  (1'b0),
    .fe_sa3_iq     (24'd0),
    .fe_sa3_beam   (2'd0),
    .fe_sa3_valid  (1'b0),
    .fe_bsel_valid (fe_bsel_valid),
    .fe_bsel_beam  (fe_bsel_beam),
    .dm_data       (dm_data),
    .dm_valid      (dm_valid),
    .dm_ready      (dm_ready),
    .rp_req        (rp_req),
    .rp_write      (rp_write),
    .rp_addr       (rp_addr),
    .rp_wdata      (rp_wdata),
    .rp_ack        (rp_ack),
    .rp_rdata      (rp_rdata),
    .tp_tms        (tp_tms),
    .tp_tdi        (tp_tdi),
    .tp_tdo        (tp_tdo),
    .tp_scan_en    (1'b0),
    .tp_test_mode  (1'b0),
    .tp_scan_in    (30'd0),
    .tp_scan_out   (tp_scan_out)
  );

  rp_master u_rp (
    .clk   (rp_clk),
    .rst_n (rp_rst_n),
    .req   (rp_req),
    .write (rp_write),
    .addr  (rp_addr),
    .wdata (rp_wdata),
    .ack   (rp_ack),
    .rdata (rp_rdata)
  );

  jtag_driver u_jtag (
    .tck    (tp_tck),
    .trst_n (tp_trst_n),
    .tms    (tp_tms),
    .tdi    (tp_tdi),
    .tdo    (tp_tdo)
  );

  logic judged = 1'b0;

  dm_sink u_sink (
    .clk   (clk),
    .rst_n (rst_n && judged),
    .data  (dm_data),
    .valid (dm_valid),
    .ready (dm_ready)
  );

  // ERRORS
  task automatic fail(input string message);
    $display("ERROR %0.1f ns: %s", $realtime, message);
    errors++;
  endtask

  function automatic int total_errors();
    return errors + u_rp.errors + u_jtag.errors + u_sink.errors;
  endfunction

  // RANDOM CHOICES
  logic [31:0] random_state;

  function automatic int pick(input int low, input int high);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return low + int'(random_state % 32'(high - low + 1));
  endfunction

  // ACKNOWLEDGE MONITOR
  // Counts rising edges of rp_ack as the rp_clk domain sees them, and flags any
  // acknowledge while clk is stopped.
  int   ack_rises = 0;
  logic ack_last = 1'b0;
  bit   clk_stopped = 1'b0;

  always @(posedge rp_clk) begin
    if (judged) begin
      if (rp_ack === 1'b1 && ack_last !== 1'b1) ack_rises++;
      if (clk_stopped && rp_ack !== 1'b0) fail($sformatf("rp_ack is %b while clk is stopped", rp_ack));
    end
    ack_last <= rp_ack;
  end

  // STARTUP
  // As in the top testbench: a short rst_n pulse clears the reset synchronizers
  // before the first edge, then every reset is asserted with the clocks running.
  initial begin
    #(0.1);
    rst_n = 1'b0;
    #(0.8);
    rst_n = 1'b1;
  end

  task automatic reset_all();
    #(170.0);
    rst_n = 1'b0;
    rp_rst_n = 1'b0;
    tp_trst_n = 1'b0;
    #(200.0);
    rst_n = 1'b1;
    judged = 1'b1;
    #(37.0);
    rp_rst_n = 1'b1;
    #(19.0);
    tp_trst_n = 1'b1;
    repeat (8) @(posedge clk);
    repeat (3) @(posedge rp_clk);
    u_jtag.idle(2);
  endtask

  // STEPS 1 AND 2
  // clk stops low, and two rp_clk edges later rst_n is pulsed for one to four
  // rp_clk cycles, asserted and released away from any edge.
  int reset_cycles;

  task automatic stop_clk_and_reset();
    clk_run = 1'b0;
    #(clk_period);
    clk_stopped = 1'b1;
    repeat (2) @(posedge rp_clk);
    #(real'(pick(1, 45)));
    rst_n = 1'b0;
    reset_cycles = pick(1, 4);
    repeat (reset_cycles) @(posedge rp_clk);
    #(real'(pick(1, 45)) + real'(pick(0, 999)) / 1000.0);
    rst_n = 1'b1;
  endtask

  task automatic start_clk();
    clk_stopped = 1'b0;
    clk_run = 1'b1;
  endtask

  // CASE A: REGISTER READ RAISED WHILE CLK IS STOPPED
  int rp_served = 0;
  int rp_ack_min = 1 << 30;
  int rp_ack_max = -1;

  task automatic rp_trial(input int trial);
    logic [31:0] data;
    int          raise_after;
    int          start_after;
    int          waited = 0;
    int          rises_before;
    bit          acked = 1'b0;
    bit          ok;
    string       what = $sformatf("rp trial %0d", trial);

    u_rp.write_reg(THRESHOLD, 32'h22);
    u_rp.check_reg(THRESHOLD, 32'hFF, 32'h22, {what, ": THRESHOLD before the reset"});

    stop_clk_and_reset();
    raise_after = pick(6, 30);
    repeat (raise_after) @(posedge rp_clk);
    rises_before = ack_rises;
    u_rp.raise(1'b0, THRESHOLD, 32'd0);

    start_after = pick(20, 60);
    repeat (start_after) @(posedge rp_clk);
    #(real'(pick(0, 49)));
    start_clk();

    while (waited < ack_limit) begin
      @(posedge rp_clk);
      waited++;
      if (rp_ack === 1'b1) begin
        acked = 1'b1;
        data = rp_rdata;
        break;
      end
    end
    $display("%s: clk stopped, rst_n low %0d rp_clk cycles, read raised %0d cycles after the release, clk started %0d cycles later: %s",
             what, reset_cycles, raise_after, start_after,
             acked ? $sformatf("rp_ack %0d rp_clk cycles after clk started, rp_rdata 0x%08h", waited, data)
                   : $sformatf("no rp_ack within %0d rp_clk cycles", ack_limit));

    if (!acked) begin
      fail($sformatf("%s: read of THRESHOLD not acknowledged within %0d rp_clk cycles of clk starting", what,
                     ack_limit));
      // The port is stuck until its own reset, which lets the next trials run.
      rp_rst_n = 1'b0;
      repeat (2) @(posedge rp_clk);
      rp_rst_n = 1'b1;
      repeat (4) @(posedge rp_clk);
      return;
    end

    rp_served++;
    if (waited < rp_ack_min) rp_ack_min = waited;
    if (waited > rp_ack_max) rp_ack_max = waited;
    if (data !== THRESHOLD_RESET)
      fail($sformatf("%s: read returned 0x%08h, expected THRESHOLD's reset value 0x%08h", what, data, THRESHOLD_RESET));

    // the request stays up a few more cycles and must see one acknowledge
    repeat (pick(0, 6)) @(posedge rp_clk);
    if (rp_ack !== 1'b1) fail({what, ": rp_ack fell while rp_req was still high"});
    u_rp.drop();
    u_rp.wait_ack_low(ok);
    if (!ok) fail({what, ": rp_ack did not fall after rp_req"});
    repeat (12) @(posedge rp_clk);
    if (ack_rises - rises_before != 1)
      fail($sformatf("%s: %0d acknowledges for one read", what, ack_rises - rises_before));

    // later transfers as usual
    u_rp.write_reg(THRESHOLD, 32'h5A);
    u_rp.check_reg(THRESHOLD, 32'hFF, 32'h5A, {what, ": write after the reset"});
    u_rp.check_reg(ALPHA, 32'hF, ALPHA_RESET, {what, ": ALPHA after the reset"});
  endtask

  // CASE B: MEMORY-TEST REQUEST RAISED WHILE CLK IS STOPPED
  int mbist_served = 0;
  int reference_cycles = 0;          // busy to done of a run requested with clk running
  int run_cycles_min = 1 << 30;
  int run_cycles_max = -1;

  task automatic read_status(output logic [15:0] status);
    logic [63:0] out;
    u_jtag.shift_dr(16, 64'd0, out);
    status = out[15:0];
  endtask

  // Polls MBIST_STATUS from the clk cycle start until a run has been seen busy
  // and then done, or until the limit. Reports the cycles to the first busy and
  // to done.
  task automatic wait_run(input string what, input longint start, output bit served, output int busy_at,
                          output int done_at, output logic [15:0] status);
    logic [3:0] unused;
    bit         busy_seen = 1'b0;
    served = 1'b0;
    busy_at = -1;
    done_at = -1;
    u_jtag.shift_ir(IR_MBIST_STATUS, unused);
    forever begin
      read_status(status);
      if (status[1] && !busy_seen) begin
        busy_seen = 1'b1;
        busy_at = int'(cycle - start);
      end
      if (status[1] && status[0]) fail($sformatf("%s: done and busy both set (0x%04h)", what, status));
      if (status[0] && !status[1]) begin
        done_at = int'(cycle - start);
        if (!busy_seen) fail($sformatf("%s: done (0x%04h) without busy seen", what, status));
        served = busy_seen;
        return;
      end
      if (cycle - start > longint'(mbist_limit)) return;
    end
  endtask

  // Reads MBIST_STATUS for the given clk cycles, and fails if a run is busy.
  task automatic expect_idle(input string what, input int cycles);
    logic [15:0] status;
    longint      start = cycle;
    while (cycle - start < longint'(cycles)) begin
      read_status(status);
      if (status !== 16'h0001) begin
        fail($sformatf("%s: MBIST_STATUS 0x%04h after the run ended, a second run or lost status", what, status));
        return;
      end
    end
  endtask

  task automatic request_run();
    logic [3:0]  unused_ir;
    logic [63:0] unused_dr;
    u_jtag.shift_ir(IR_MBIST_START, unused_ir);
    u_jtag.shift_dr(1, 64'd1, unused_dr);
  endtask

  task automatic mbist_reference();
    logic [15:0] status;
    int          busy_at;
    int          done_at;
    bit          served;
    request_run();
    wait_run("reference run", cycle, served, busy_at, done_at, status);
    if (!served || status !== 16'h0001)
      fail($sformatf("reference run with clk running: not served (MBIST_STATUS 0x%04h)", status));
    reference_cycles = done_at - busy_at;
    $display("reference run with clk running: busy seen %0d and done %0d clk cycles after the request, MBIST_STATUS 0x%04h",
             busy_at, done_at, status);
  endtask

  task automatic mbist_trial(input int trial);
    logic [15:0] status;
    int          request_after;
    int          start_ns;
    int          busy_at;
    int          done_at;
    bit          served;
    longint      start;
    string       what = $sformatf("mbist trial %0d", trial);

    stop_clk_and_reset();
    request_after = pick(6, 30);
    repeat (request_after) @(posedge rp_clk);
    request_run();
    start_ns = pick(1000, 3000);
    #(real'(start_ns));
    start = cycle;
    start_clk();

    wait_run(what, start, served, busy_at, done_at, status);
    $display("%s: clk stopped, rst_n low %0d rp_clk cycles, MBIST_START %0d cycles after the release, clk started %0d ns later: %s",
             what, reset_cycles, request_after, start_ns,
             served ? $sformatf("busy seen %0d and done %0d clk cycles after clk started, MBIST_STATUS 0x%04h", busy_at,
                                done_at, status)
                    : $sformatf("MBIST_STATUS 0x%04h %0d clk cycles after clk started", status, int'(cycle - start)));
    if (!served) begin
      fail($sformatf("%s: no memory-test run within %0d clk cycles of clk starting", what, mbist_limit));
      // The request is stuck until the TAP's own reset, which lets the next trials run.
      tp_trst_n = 1'b0;
      #(60.0);
      tp_trst_n = 1'b1;
      u_jtag.leave_reset();
      return;
    end
    if (status !== 16'h0001) fail($sformatf("%s: MBIST_STATUS 0x%04h at the end of the run, expected 0x0001", what, status));
    if (2 * (done_at - busy_at) > 3 * reference_cycles)
      fail($sformatf("%s: busy for %0d clk cycles against %0d in the reference run, more than one run", what,
                     done_at - busy_at, reference_cycles));
    if (done_at - busy_at > run_cycles_max) run_cycles_max = done_at - busy_at;
    if (done_at - busy_at < run_cycles_min) run_cycles_min = done_at - busy_at;
    expect_idle(what, 2 * mbist_limit / 3);

    // a later request with clk running
    request_run();
    start = cycle;
    wait_run({what, ", later request"}, start, served, busy_at, done_at, status);
    if (!served) fail($sformatf("%s: later MBIST_START not served within %0d clk cycles (MBIST_STATUS 0x%04h)", what,
                                mbist_limit, status));
    else begin
      if (status !== 16'h0001)
        fail($sformatf("%s: MBIST_STATUS 0x%04h after the later run, expected 0x0001", what, status));
      $display("%s: later MBIST_START served, done %0d clk cycles after the request", what, done_at);
      mbist_served++;
    end
  endtask

  // SHARED BY CASES C AND D
  // The release of rst_n, and the rp_clk edges counted from it. The edge that
  // first samples rp_ack high is numbered 1 for the first edge after the release.
  longint unsigned release_edges;

  // rst_n pulsed as in stop_clk_and_reset, with clk left running.
  task automatic reset_with_clk_running();
    repeat (2) @(posedge rp_clk);
    #(real'(pick(1, 45)));
    rst_n = 1'b0;
    reset_cycles = pick(1, 4);
    repeat (reset_cycles) @(posedge rp_clk);
    #(real'(pick(1, 45)) + real'(pick(0, 999)) / 1000.0);
    rst_n = 1'b1;
  endtask

  // A random THRESHOLD value: nonzero, not the reset value 0x40 and not avoid.
  function automatic logic [31:0] pick_threshold(input logic [31:0] avoid);
    logic [31:0] value;
    do value = 32'(pick(1, 255));
    while (value == THRESHOLD_RESET || value == avoid);
    return value;
  endfunction

  // Waits up to ack_limit rp_clk cycles for rp_ack with rp_req high, sampled on
  // the rising edge as the master samples it.
  task automatic wait_first_ack(output bit acked, output int waited, output longint edge_after_release,
                                output logic [31:0] data);
    acked = 1'b0;
    waited = 0;
    edge_after_release = -1;
    data = 'x;
    while (waited < ack_limit) begin
      @(posedge rp_clk);
      waited++;
      if (rp_ack === 1'b1) begin
        acked = 1'b1;
        data = rp_rdata;
        // rp_cycle counts this edge only once its nonblocking update is done
        edge_after_release = longint'(rp_cycle) + 1 - longint'(release_edges);
        return;
      end
    end
  endtask

  // Ends an acknowledged transfer: rp_req stays up a few more cycles and must
  // keep rp_ack, then falls, rp_ack must fall, and from rises_before on exactly
  // one acknowledge may have risen.
  task automatic end_transfer(input string what, input int rises_before, output int rises);
    bit ok;
    repeat (pick(0, 6)) @(posedge rp_clk);
    if (rp_ack !== 1'b1) fail({what, ": rp_ack fell while rp_req was still high"});
    u_rp.drop();
    u_rp.wait_ack_low(ok);
    if (!ok) fail({what, ": rp_ack did not fall after rp_req"});
    repeat (12) @(posedge rp_clk);
    rises = ack_rises - rises_before;
    if (rises != 1) fail($sformatf("%s: %0d acknowledges for one request", what, rises));
  endtask

  // A lost request leaves the port stuck until its own reset, which lets the
  // next trials run.
  task automatic recover_port();
    rp_rst_n = 1'b0;
    repeat (2) @(posedge rp_clk);
    rp_rst_n = 1'b1;
    repeat (4) @(posedge rp_clk);
  endtask

  // Later transfers: a write of another value, held 20 rp_clk cycles before it
  // is read back, so that a late repeat of the trial's write would show, and
  // ALPHA at its reset value.
  task automatic later_transfers(input string what, input logic [31:0] avoid);
    logic [31:0] value = pick_threshold(avoid);
    u_rp.write_reg(THRESHOLD, value);
    repeat (20) @(posedge rp_clk);
    u_rp.check_reg(THRESHOLD, 32'hFFFF_FFFF, value, {what, ": write after the trial"});
    u_rp.check_reg(ALPHA, 32'hF, ALPHA_RESET, {what, ": ALPHA after the reset"});
  endtask

  // CASE C: REGISTER WRITE RAISED WHILE CLK IS STOPPED
  // THRESHOLD is at its reset value 0x40, clk stops and rst_n pulses, then a
  // write of a random value other than 0x40 is raised 6 to 30 rp_clk cycles
  // after the release and held until rp_ack, and clk starts 20 to 60 rp_clk
  // cycles later. The write must be acknowledged once after clk starts, never
  // while clk is stopped, and THRESHOLD must then read the value written.
  // A trial counts as served only if it raised no error; the rp_ack range
  // covers every acknowledged trial.
  int wr_served = 0;
  int wr_ack_min = 1 << 30;
  int wr_ack_max = -1;

  task automatic wr_trial(input int trial);
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] readback;
    int          raise_after;
    int          start_after;
    int          waited;
    int          rises_before;
    int          rises;
    int          errors_before;
    longint      edge_after_release;
    bit          acked;
    string       what = $sformatf("write trial %0d", trial);

    u_rp.write_reg(THRESHOLD, THRESHOLD_RESET);
    u_rp.check_reg(THRESHOLD, 32'hFFFF_FFFF, THRESHOLD_RESET, {what, ": THRESHOLD before the reset"});
    u_rp.check_reg(ALPHA, 32'hF, ALPHA_RESET, {what, ": ALPHA before the reset"});
    errors_before = total_errors();
    value = pick_threshold(THRESHOLD_RESET);

    rises_before = ack_rises;
    stop_clk_and_reset();
    release_edges = rp_cycle;
    raise_after = pick(6, 30);
    repeat (raise_after) @(posedge rp_clk);
    u_rp.raise(1'b1, THRESHOLD, value);

    start_after = pick(20, 60);
    repeat (start_after) @(posedge rp_clk);
    #(real'(pick(0, 49)));
    start_clk();

    wait_first_ack(acked, waited, edge_after_release, data);
    if (!acked) begin
      fail($sformatf("%s: write of THRESHOLD not acknowledged within %0d rp_clk cycles of clk starting", what,
                     ack_limit));
      recover_port();
      u_rp.read_reg(THRESHOLD, readback);
      $display("%s: clk stopped, rst_n low %0d rp_clk cycles, write 0x%08h raised %0d cycles after the release, clk started %0d cycles later: no rp_ack within %0d rp_clk cycles, THRESHOLD reads 0x%08h after rp_rst_n",
               what, reset_cycles, value, raise_after, start_after, ack_limit, readback);
      return;
    end

    end_transfer(what, rises_before, rises);
    u_rp.read_reg(THRESHOLD, readback);
    if (readback !== value)
      fail($sformatf("%s: THRESHOLD reads 0x%08h after the write, expected 0x%08h%s", what, readback, value,
                     readback === THRESHOLD_RESET ? " (the write was lost or undone by the reset)" : ""));
    $display("%s: clk stopped, rst_n low %0d rp_clk cycles, write 0x%08h raised %0d cycles after the release, clk started %0d cycles later: rp_ack %0d rp_clk cycles after clk started, %0d acknowledge%s, THRESHOLD reads 0x%08h",
             what, reset_cycles, value, raise_after, start_after, waited, rises, rises == 1 ? "" : "s", readback);
    later_transfers(what, value);

    if (waited < wr_ack_min) wr_ack_min = waited;
    if (waited > wr_ack_max) wr_ack_max = waited;
    if (total_errors() == errors_before) wr_served++;
  endtask

  // CASE D: REQUEST RAISED IN THE FIRST TWO RP_CLK CYCLES AFTER THE RELEASE
  // THRESHOLD holds 0x22, rst_n pulses with clk running or stopped, and a read
  // of THRESHOLD or a write of a random value is raised 0 or 1 rp_clk cycles
  // after rst_n rises, so that the port sees it first on the first or second
  // rp_clk edge after the release. With clk stopped, clk starts 20 to 60 rp_clk
  // cycles after the request. The access must be acknowledged once within the
  // limit, and not on the first three rp_clk edges after the release (rp_ack is
  // low while clk_up is low, and clk_up is set on the second rp_clk edge after
  // the clk domain leaves reset); a read must return 0x40 and a write must read
  // back.
  localparam logic [31:0] EARLY_BEFORE = 32'h22;

  int early_served = 0;
  int early_running_min = 1 << 30;
  int early_running_max = -1;
  int early_stopped_min = 1 << 30;
  int early_stopped_max = -1;
  int early_edge_min = 1 << 30;

  task automatic early_trial(input int trial);
    bit          stopped = trial[0];
    bit          write = trial[1];
    int          raise_after = trial[2];
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] readback;
    logic [31:0] expected;
    int          start_after = 0;
    int          waited;
    int          rises_before;
    int          rises;
    int          errors_before;
    longint      edge_after_release;
    bit          acked;
    string       what = $sformatf("early trial %0d", trial);
    string       setting;
    string       outcome;

    u_rp.write_reg(THRESHOLD, EARLY_BEFORE);
    u_rp.check_reg(THRESHOLD, 32'hFFFF_FFFF, EARLY_BEFORE, {what, ": THRESHOLD before the reset"});
    errors_before = total_errors();
    value = write ? pick_threshold(EARLY_BEFORE) : 32'd0;
    expected = write ? value : THRESHOLD_RESET;

    rises_before = ack_rises;
    if (stopped) stop_clk_and_reset();
    else reset_with_clk_running();
    release_edges = rp_cycle;
    // raise() waits for rp_clk low, so the request is up before the first edge
    // after the release, or after one edge before the second
    repeat (raise_after) @(posedge rp_clk);
    u_rp.raise(write, THRESHOLD, value);

    if (stopped) begin
      start_after = pick(20, 60);
      repeat (start_after) @(posedge rp_clk);
      #(real'(pick(0, 49)));
      start_clk();
    end

    wait_first_ack(acked, waited, edge_after_release, data);
    setting = $sformatf("%s: clk %s, rst_n low %0d rp_clk cycles, %s raised %0d cycle%s after the release%s", what,
                        stopped ? "stopped" : "running", reset_cycles,
                        write ? $sformatf("write 0x%08h", value) : "read", raise_after, raise_after == 1 ? "" : "s",
                        stopped ? $sformatf(", clk started %0d cycles later", start_after) : "");
    if (!acked) begin
      fail($sformatf("%s: %s of THRESHOLD not acknowledged within %0d rp_clk cycles of %s", what,
                     write ? "write" : "read", ack_limit, stopped ? "clk starting" : "the request"));
      recover_port();
      u_rp.read_reg(THRESHOLD, readback);
      $display("%s: no rp_ack within %0d rp_clk cycles, THRESHOLD reads 0x%08h after rp_rst_n", setting, ack_limit,
               readback);
      return;
    end

    if (edge_after_release < 4)
      fail($sformatf("%s: rp_ack seen on rp_clk edge %0d after the release, before clk_up can be set again", what,
                     edge_after_release));
    if (!write && data !== THRESHOLD_RESET)
      fail($sformatf("%s: read returned 0x%08h, expected THRESHOLD's reset value 0x%08h", what, data,
                     THRESHOLD_RESET));
    end_transfer(what, rises_before, rises);
    u_rp.read_reg(THRESHOLD, readback);
    if (readback !== expected)
      fail($sformatf("%s: THRESHOLD reads 0x%08h after the %s, expected 0x%08h", what, readback,
                     write ? "write" : "read", expected));
    outcome = $sformatf("rp_ack %0d rp_clk cycles after %s (edge %0d after the release)", waited,
                        stopped ? "clk started" : "the request", edge_after_release);
    if (!write) outcome = {outcome, $sformatf(", rp_rdata 0x%08h", data)};
    $display("%s: %s, %0d acknowledge%s, THRESHOLD reads 0x%08h", setting, outcome, rises, rises == 1 ? "" : "s",
             readback);
    later_transfers(what, expected);

    if (stopped) begin
      if (waited < early_stopped_min) early_stopped_min = waited;
      if (waited > early_stopped_max) early_stopped_max = waited;
    end else begin
      if (waited < early_running_min) early_running_min = waited;
      if (waited > early_running_max) early_running_max = waited;
    end
    if (int'(edge_after_release) < early_edge_min) early_edge_min = int'(edge_after_release);
    if (total_errors() == errors_before) early_served++;
  endtask

  // WATCHDOG
  initial begin
    #(20_000_000.0);
    $display("ERROR watchdog expired");
    $display("DIRECTED FAIL clk_stop_reset seed %0d (watchdog)", seed);
    $fatal(1, "watchdog");
  end

  // MAIN
  initial begin
    int n;
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("rp_ns=%f", rp_period));
    void'($value$plusargs("tck_ns=%f", tck_period));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("rp_trials=%d", rp_trials));
    void'($value$plusargs("mbist_trials=%d", mbist_trials));
    void'($value$plusargs("wr_trials=%d", wr_trials));
    void'($value$plusargs("early_trials=%d", early_trials));
    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h85EB_CA6B);
    if (random_state == 0) random_state = 32'h1;
    u_jtag.half_period = tck_period / 2.0;
    $display("clk_stop_reset seed %0d: clk %0.4f ns, rp_clk %0.4f ns, tp_tck %0.4f ns, %0d register-port and %0d memory-test trials",
             seed, clk_period, rp_period, tck_period, rp_trials, mbist_trials);
    $display("clk_stop_reset seed %0d: %0d write trials and %0d early-request trials", seed, wr_trials, early_trials);

    fork
      begin
        #(13.0);
        forever #(rp_period / 2.0) rp_clk = ~rp_clk;
      end
      begin
        #(31.0);
        forever #(tck_period / 2.0) tp_tck = ~tp_tck;
      end
    join_none

    reset_all();

    for (int trial = 0; trial < rp_trials; trial++) rp_trial(trial);
    $display("clk_stop_reset: register port served %0d of %0d reads, rp_ack %0d to %0d rp_clk cycles after clk started",
             rp_served, rp_trials, rp_served > 0 ? rp_ack_min : -1, rp_ack_max);

    mbist_reference();
    for (int trial = 0; trial < mbist_trials; trial++) mbist_trial(trial);
    $display("clk_stop_reset: memory test served %0d of %0d requests, runs %0d to %0d clk cycles from busy to done",
             mbist_served, mbist_trials, mbist_served > 0 ? run_cycles_min : -1, run_cycles_max);

    for (int trial = 0; trial < wr_trials; trial++) wr_trial(trial);
    $display("clk_stop_reset: register port served %0d of %0d writes, rp_ack %0d to %0d rp_clk cycles after clk started",
             wr_served, wr_trials, wr_ack_max >= 0 ? wr_ack_min : -1, wr_ack_max);

    for (int trial = 0; trial < early_trials; trial++) early_trial(trial);
    $display("clk_stop_reset: register port served %0d of %0d early requests, rp_ack %0d to %0d rp_clk cycles after the request with clk running and %0d to %0d after clk started, first on rp_clk edge %0d after the release",
             early_served, early_trials, early_running_max >= 0 ? early_running_min : -1, early_running_max,
             early_stopped_max >= 0 ? early_stopped_min : -1, early_stopped_max,
             early_edge_min < (1 << 30) ? early_edge_min : -1);

    if (rp_served != rp_trials) fail($sformatf("%0d of %0d register-port trials failed", rp_trials - rp_served, rp_trials));
    if (mbist_served != mbist_trials)
      fail($sformatf("%0d of %0d memory-test trials failed", mbist_trials - mbist_served, mbist_trials));
    if (wr_served != wr_trials) fail($sformatf("%0d of %0d write trials failed", wr_trials - wr_served, wr_trials));
    if (early_served != early_trials)
      fail($sformatf("%0d of %0d early-request trials failed", early_trials - early_served, early_trials));
    n = total_errors();
    $display("cycles %0d, rp_clk cycles %0d", cycle, rp_cycle);
    if (n == 0) begin
      $display("DIRECTED PASS clk_stop_reset seed %0d", seed);
      $finish;
    end
    $display("DIRECTED FAIL clk_stop_reset seed %0d (%0d errors)", seed, n);
    $fatal(1, "clk_stop_reset failed");
  end

endmodule
