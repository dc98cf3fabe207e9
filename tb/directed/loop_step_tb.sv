`timescale 1ns/1ps

module loop_step_tb;

  // REGISTERS
  localparam logic [7:0] CTRL        = 8'h01;
  localparam logic [7:0] LAG         = 8'h02;
  localparam logic [7:0] SHIFT       = 8'h03;
  localparam logic [7:0] THRESHOLD   = 8'h04;
  localparam logic [7:0] ALPHA       = 8'h05;
  localparam logic [7:0] LOOP_GAIN   = 8'h07;
  localparam logic [7:0] REPORT_DIV  = 8'h08;
  localparam logic [7:0] STATUS      = 8'h09;
  localparam logic [7:0] DET_IGNORED = 8'h0A;
  localparam logic [7:0] DROP_DET    = 8'h0B;
  localparam logic [7:0] DROP_LOOP   = 8'h0C;
  localparam logic [7:0] CLIP_COUNT  = 8'h0D;
  localparam logic [7:0] OVERRUN     = 8'h0E;
  localparam logic [7:0] NCO_FREQ    = 8'h20;
  localparam logic [7:0] NCO_RATE    = 8'h21;
  localparam logic [7:0] CORR_COUNT0 = 8'h24;

  localparam int RECORD_LOOP = 3;
  localparam int LAG_VALUE   = 16;              // reset value, never written
  localparam int SHIFT_VALUE = 18;
  localparam int KF          = 8;
  localparam int KR          = KF + 8;          // rstep in rate LSB = fstep in freq LSB, rounded down
  localparam int LOOP_EN     = 4;
  localparam int WARMUP      = LAG_VALUE + 127;

  // TRAFFIC AND JUDGEMENT
  localparam int SPACING       = 5;             // cycles between samples, prime to the 256-cycle tick
  localparam int START_CYCLE   = 3000;          // pin cycle of sample 0, counted from reset
  localparam int WRITE_MARGIN  = 100;           // cycles from the last access to sample 0
  localparam int SEED_SAMPLES  = 200;           // weak noise only, so that the floor seeds near 0
  localparam int DRAIN_CYCLES  = 400;
  localparam int TICK_CYCLES   = 256;
  localparam int STEP_LOW      = -3;            // freq change - rate change per update
  localparam int STEP_HIGH     = 3;             // 4 where the ticks' term may pass 2^-KF LSB
  localparam int RATE_LIMIT    = 1 << 23;       // ticks x |rate| between two records
  localparam int READ_BOUND    = 3;             // fraction and two ticks on their way
  localparam int BIG_STEP      = 8;             // |rate change| that a lost fstep cannot hide in
  localparam int MIN_PER_PHASE = 8;
  localparam int MIN_BIG       = 4096;
  localparam int SHOWN         = 8;

  localparam int RUNS = 3;

  // RUN SETTINGS
  realtime clk_period = 7.1428;
  realtime tck_period = 50.0;
  int      seed = 1;
  int      sample_count = 12000;
  real     amplitude = 1000.0;
  int      errors = 0;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic rp_clk = 1'b0;
  logic tp_tck = 1'b0;
  logic rst_n = 1'b1;
  logic rp_rst_n = 1'b1;
  logic tp_trst_n = 1'b1;

  // Cycle 0 begins on the second rising clk edge after rst_n rises. At an edge,
  // edges - 2 is the cycle that the edge ends, and between edges the cycle in
  // progress.
  longint edges = 0;
  always @(posedge clk or negedge rst_n)
    if (!rst_n) edges <= 0;
    else edges <= edges + 1;

  function automatic longint reset_cycle();
    return edges - 2;
  endfunction

  // DUT
  logic [23:0] fe_iq[4];
  logic [1:0]  fe_beam[4];
  logic        fe_valid[4];
  logic        fe_bsel_valid;
  logic [1:0]  fe_bsel_beam;
  logic [63:0] dm_data;
  logic        dm_valid;
  logic        dm_ready;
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
    .fe_sa0_iq     (fe_iq[0]),
    .fe_sa0_beam   (fe_beam[0]),
    .fe_sa0_valid  (fe_valid[0]),
    .fe_sa1_iq     (fe_iq[1]),
    .fe_sa1_beam   (fe_beam[1]),
    .fe_sa1_valid  (fe_valid[1]),
    .fe_sa2_iq     (fe_iq[2]),
    .fe_sa2_beam   (fe_beam[2]),
    .fe_sa2_valid  (fe_valid[2]),
    .fe_sa3_iq     (fe_iq[3]),
    .fe_sa3_beam   (fe_beam[3]),
    .fe_sa3_valid  (fe_valid[3]),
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

  // RANDOM NUMBERS
  logic [31:0] noise_state[4];
  logic [31:0] jump_state;

  function automatic logic [31:0] xorshift(input logic [31:0] s);
    logic [31:0] x = s;
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    return x;
  endfunction

  // CARRIER
  // A steady carrier at one phase per subarray, turned by a quarter turn either
  // way every 20 to 40 samples. The lag products that span a turn keep the
  // loop's error far from zero, which a settled loop would not.
  real subarray_turns[4] = '{0.0, 0.29, 0.61, 0.83};
  int  carrier_i[4][4];     // [quarter][subarray]
  int  carrier_q[4][4];

  function automatic int round_real(input real v);
    return v < 0.0 ? -int'($floor(-v + 0.5)) : int'($floor(v + 0.5));
  endfunction

  task automatic make_carrier();
    for (int q = 0; q < 4; q++)
      for (int k = 0; k < 4; k++) begin
        real angle = 2.0 * 3.14159265358979 * (0.25 * real'(q) + subarray_turns[k]);
        carrier_i[q][k] = round_real(amplitude * $cos(angle));
        carrier_q[q][k] = round_real(amplitude * $sin(angle));
      end
  endtask

  // FRONT END
  // Sample i of a run is on the pins in cycle START_CYCLE + SPACING i counted
  // from reset, beam 0 on all four buses. Every run starts the generators from
  // the same state, so the three runs see the same samples in the same cycles.
  bit     traffic_on = 1'b0;
  int     sent = 0;
  int     quarter = 0;
  int     next_jump = 0;
  int     jumps = 0;
  int     run_jumps[RUNS];
  longint first_pin_cycle[RUNS];
  int     run_index = -1;

  initial
    for (int k = 0; k < 4; k++) begin
      fe_valid[k] = 1'b0;
      fe_beam[k] = 2'd0;
      fe_iq[k] = 24'd0;
    end

  task automatic restart_traffic();
    for (int k = 0; k < 4; k++) noise_state[k] = 32'h2545_F491 * 32'(seed + 1) + 32'h9E37_79B9 * 32'(k + 1);
    jump_state = 32'h6A09_E667 ^ (32'(seed) * 32'h85EB_CA6B);
    sent = 0;
    quarter = 0;
    jumps = 0;
    next_jump = SEED_SAMPLES + 20;
  endtask

  function automatic logic [11:0] component(input int v);
    return 12'(v > 2047 ? 2047 : v < -2048 ? -2048 : v);
  endfunction

  always @(negedge clk) begin
    if (traffic_on && rst_n && sent < sample_count && reset_cycle() == longint'(START_CYCLE + SPACING * sent)) begin
      if (sent == 0) first_pin_cycle[run_index] = reset_cycle();
      if (sent == next_jump) begin
        jump_state = xorshift(jump_state);
        quarter = (quarter + (jump_state[0] ? 1 : 3)) % 4;
        next_jump += 20 + int'(jump_state[15:8] % 8'd21);
        jumps++;
      end
      for (int k = 0; k < 4; k++) begin
        int i_value;
        int q_value;
        noise_state[k] = xorshift(noise_state[k]);
        i_value = int'((noise_state[k] >> 4) % 32'd3) - 1;
        noise_state[k] = xorshift(noise_state[k]);
        q_value = int'((noise_state[k] >> 4) % 32'd3) - 1;
        if (sent >= SEED_SAMPLES) begin
          i_value += carrier_i[quarter][k];
          q_value += carrier_q[quarter][k];
        end
        fe_valid[k] <= 1'b1;
        fe_beam[k] <= 2'd0;
        fe_iq[k] <= {component(i_value), component(q_value)};
      end
      sent++;
    end
    else
      for (int k = 0; k < 4; k++) fe_valid[k] <= 1'b0;
  end

  // RECORDS
  // Records are kept with their run and the cycle of the transfer counted from
  // that run's reset. One that comes between runs is kept as run -1 and fails.
  logic [63:0] record_data[$];
  longint      record_cycle[$];
  int          record_run[$];
  int          bsel_pulses = 0;

  always @(posedge clk)
    if (judged && rst_n) begin
      if (fe_bsel_valid !== 1'b0) begin
        bsel_pulses++;
        if (bsel_pulses <= SHOWN) fail($sformatf("run %s: fe_bsel_valid is %b in cycle %0d", run_name(run_index),
                                                 fe_bsel_valid, reset_cycle()));
      end
      if (dm_valid === 1'b1 && dm_ready === 1'b1) begin
        record_data.push_back(dm_data);
        record_cycle.push_back(reset_cycle());
        record_run.push_back(run_index);
      end
    end

  function automatic string run_name(input int run);
    return run == 0 ? "A" : run == 1 ? "B" : run == 2 ? "C" : "none";
  endfunction

  function automatic int signed24(input logic [23:0] v);
    return int'($signed(v));
  endfunction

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

  // RUN RESET
  // Both resets are pulsed at one offset from a rising rp_clk edge, which is
  // locked to clk, so every run starts in the same phase of both clocks.
  task automatic reset_run();
    @(posedge rp_clk);
    #(clk_period * 0.3);
    rst_n = 1'b0;
    rp_rst_n = 1'b0;
    repeat (4) @(posedge rp_clk);
    #(clk_period * 0.3);
    rst_n = 1'b1;
    #(clk_period);
    rp_rst_n = 1'b1;
  endtask

  // CONFIGURATION
  // SHIFT 18 keeps a lag product of the carrier near 244 and rounds one of the
  // weak noise to 0. THRESHOLD 0xFF and ALPHA 15 let the floor, seeded near 0,
  // rise so slowly that the carrier hits on every correlation that holds it.
  // COEFF stays 0, so the lag products add in phase. The loop takes a step on
  // every sample while each correlation spans 144 samples, so KF stays at 8 to
  // keep it stable, and the rate stays far below what would break the step bound.
  task automatic configure(input int report_div, output longint done_cycle);
    u_rp.write_reg(SHIFT, SHIFT_VALUE);
    u_rp.write_reg(THRESHOLD, 32'hFF);
    u_rp.write_reg(ALPHA, 32'd15);
    u_rp.write_reg(LOOP_GAIN, 32'((KR << 8) | KF));
    if (report_div >= 0) u_rp.write_reg(REPORT_DIV, 32'(report_div));
    u_rp.write_reg(CTRL, LOOP_EN);

    u_rp.check_reg(LAG, 32'hFF, LAG_VALUE, "LAG");
    u_rp.check_reg(SHIFT, 32'h1F, SHIFT_VALUE, "SHIFT");
    u_rp.check_reg(THRESHOLD, 32'hFF, 32'hFF, "THRESHOLD");
    u_rp.check_reg(ALPHA, 32'hF, 32'd15, "ALPHA");
    u_rp.check_reg(LOOP_GAIN, 32'h1F1F, 32'((KR << 8) | KF), "LOOP_GAIN");
    u_rp.check_reg(REPORT_DIV, 32'hFF, report_div >= 0 ? 32'(report_div) : 32'd16, "REPORT_DIV");
    u_rp.check_reg(CTRL, 32'h7, LOOP_EN, "CTRL");
    u_rp.check_reg(NCO_FREQ, 32'hFF_FFFF, 32'd0, "NCO_FREQ before the traffic");
    u_rp.check_reg(NCO_RATE, 32'hFF_FFFF, 32'd0, "NCO_RATE before the traffic");
    u_rp.check_reg(DROP_LOOP, 32'hFFFF, 32'd0, "DROP_LOOP before the traffic");
    done_cycle = reset_cycle();
  endtask

  // END OF A RUN
  // Every sample was accepted and correlated, nothing clipped, and no LOOP
  // record was replaced, so consecutive records of run A are consecutive
  // updates. After run A the oscillator keeps the last record's rate, and its
  // freq moves only by the ticks since (see STEP ACCOUNTING for the bound).
  task automatic end_checks(input int run);
    string       what = $sformatf("run %s", run_name(run));
    logic [31:0] value;
    logic [63:0] last = '0;
    longint      last_cycle = 0;
    longint      read_cycle;
    int          ticks;
    int          freq_change;
    real         drift;

    u_rp.check_reg(DROP_LOOP, 32'hFFFF, 32'd0, {what, ": DROP_LOOP"});
    u_rp.check_reg(OVERRUN, 32'hFFFF_FFFF, 32'd0, {what, ": OVERRUN"});
    u_rp.check_reg(CLIP_COUNT, 32'hFFFF_FFFF, 32'd0, {what, ": CLIP_COUNT"});
    u_rp.check_reg(DET_IGNORED, 32'hFFFF, 32'd0, {what, ": DET_IGNORED"});
    u_rp.check_reg(DROP_DET, 32'hFFFF, 32'd0, {what, ": DROP_DET"});
    u_rp.check_reg(STATUS, 32'h23, 32'd0, {what, ": STATUS selected beam and ALIGN_ERR"});
    u_rp.check_reg(CORR_COUNT0, 32'hFFFF_FFFF, 32'(sample_count - WARMUP), {what, ": CORR_COUNT0"});
    for (int b = 1; b < 4; b++)
      u_rp.check_reg(CORR_COUNT0 + 8'(b), 32'hFFFF_FFFF, 32'd0, $sformatf("%s: CORR_COUNT%0d", what, b));

    if (run != 0) return;
    foreach (record_data[i])
      if (record_run[i] == run) begin
        last = record_data[i];
        last_cycle = record_cycle[i];
      end
    u_rp.check_reg(NCO_RATE, 32'hFF_FFFF, {8'd0, last[23:0]}, {what, ": NCO_RATE after the last LOOP record"});
    u_rp.read_reg(NCO_FREQ, value);
    read_cycle = reset_cycle();
    ticks = int'((read_cycle - last_cycle) / TICK_CYCLES) + 2;
    drift = real'(ticks) * $abs(real'(signed24(last[23:0]))) / 16777216.0;
    freq_change = signed24(value[23:0] - last[47:24]);
    if ($isunknown(value) || $abs(real'(freq_change)) > real'(READ_BOUND) + drift)
      fail($sformatf("%s: NCO_FREQ reads %0d, %0d from the last LOOP record's %0d, beyond %0d + %0.4f LSB of %0d ticks",
                     what, signed24(value[23:0]), freq_change, signed24(last[47:24]), READ_BOUND, drift, ticks));
  endtask

  // ONE RUN
  int     run_report_div[RUNS] = '{1, -1, 3};
  longint config_done[RUNS];

  task automatic run(input int which);
    string what = $sformatf("run %s", run_name(which));
    reset_run();
    restart_traffic();
    first_pin_cycle[which] = -1;
    run_index = which;
    configure(run_report_div[which], config_done[which]);
    if (config_done[which] + WRITE_MARGIN > START_CYCLE) begin
      fail($sformatf("%s: the register accesses end in cycle %0d, later than %0d cycles before sample 0 in cycle %0d",
                     what, config_done[which], WRITE_MARGIN, START_CYCLE));
      run_index = -1;
      return;
    end
    traffic_on = 1'b1;
    wait (sent == sample_count);
    repeat (DRAIN_CYCLES) @(posedge clk);
    traffic_on = 1'b0;
    run_jumps[which] = jumps;
    end_checks(which);
    if (first_pin_cycle[which] != START_CYCLE)
      fail($sformatf("%s: sample 0 on the pins in cycle %0d, not %0d", what, first_pin_cycle[which], START_CYCLE));
    run_index = -1;
  endtask

  // RECORDS OF A RUN
  logic [63:0] run_data[RUNS][$];
  longint      run_cycle[RUNS][$];

  task automatic split_records();
    int shown = 0;
    foreach (record_data[i]) begin
      logic [63:0] r = record_data[i];
      if (record_run[i] < 0) begin
        if (shown++ < SHOWN) fail($sformatf("record 0x%016h between runs", r));
        continue;
      end
      if (r[63:60] != RECORD_LOOP || r[59:58] != 2'd0 || r[57:48] != 10'd0) begin
        if (shown++ < SHOWN)
          fail($sformatf("run %s: record 0x%016h in cycle %0d is not a LOOP record of beam 0", run_name(record_run[i]),
                         r, record_cycle[i]));
        continue;
      end
      run_data[record_run[i]].push_back(r);
      run_cycle[record_run[i]].push_back(record_cycle[i]);
    end
  endtask

  // STEP ACCOUNTING
  // With REPORT_DIV 1 each record of run A follows exactly one update, with
  // e = the update's error, fstep = e x 2^(24-KF) fraction LSB and
  // rstep = floor(e / 2^KF) rate LSB (KR = KF + 8). With d = (freq change) -
  // (rate change) between two records,
  //   d = phi + T + (fraction before - fraction after) / 2^24 + p before - p after
  // where phi = e / 2^KF - rstep lies in [0, 1 - 2^-KF], T is the rate that the
  // ticks between the records added, at most ticks x max |rate| / 2^24, and p in
  // -1..1 is the sign and carry of a tick in the step's second cycle, still on its
  // way to freq when the record takes it. The integer d therefore lies in -3..3
  // while T is at most 2^-KF LSB, and in -3..4 while T is below 1/2 LSB, which
  // RATE_LIMIT holds. A lost fstep gives d = -(rate change) + T + the same
  // fraction and p terms, outside -3..4 for |rate change| of 8 or more.
  int  pairs = 0;
  int  big = 0;
  int  d_low = 0;
  int  d_high = 0;
  int  big_d_low = 0;
  int  big_d_high = 0;
  int  rate_peak = 0;
  real drift_peak = 0.0;
  int  loose = 0;

  task automatic check_steps();
    int     shown = 0;
    int     freq_before = 0;
    int     rate_before = 0;
    longint cycle_before = 0;

    foreach (run_data[0][i]) begin
      logic [63:0] r = run_data[0][i];
      int          freq = signed24(r[47:24]);
      int          rate = signed24(r[23:0]);
      int          freq_change = signed24(24'(freq - freq_before));
      int          rate_change = signed24(24'(rate - rate_before));
      int          d = freq_change - rate_change;
      int          rate_top = $abs(rate) > $abs(rate_before) ? $abs(rate) : $abs(rate_before);
      longint      ticks;
      int          high;
      bit          is_big;

      // The rate is 0 from reset to the first step, and at most one tick follows
      // that step before its record.
      ticks = i == 0 ? 2 : (run_cycle[0][i] - cycle_before) / TICK_CYCLES + 2;
      is_big = $abs(rate_change) >= BIG_STEP;
      if (rate_top > rate_peak) rate_peak = rate_top;
      if (real'(ticks) * real'(rate_top) / 16777216.0 > drift_peak) drift_peak = real'(ticks) * real'(rate_top) / 16777216.0;
      if (ticks * longint'(rate_top) >= RATE_LIMIT) begin
        if (shown++ < SHOWN)
          fail($sformatf("run A: record %0d in cycle %0d: rate %0d after %0d, %0d ticks of it can move freq by 1/2 LSB or more and break the bound",
                         i + 1, run_cycle[0][i], rate, rate_before, ticks));
      end
      else begin
        high = ticks * longint'(rate_top) <= longint'(1) << (24 - KF) ? STEP_HIGH : STEP_HIGH + 1;
        if (high > STEP_HIGH) loose++;
        if (d < STEP_LOW || d > high)
          if (shown++ < SHOWN)
            fail($sformatf("run A: record %0d in cycle %0d freq %0d -> %0d, rate %0d -> %0d, d = %0d outside %0d..%0d%s",
                           i + 1, run_cycle[0][i], freq_before, freq, rate_before, rate, d, STEP_LOW, high,
                           is_big && $abs(d + rate_change) <= 4 ? ", as from a step without its frequency part" : ""));
      end

      if (i == 0 || d < d_low) d_low = d;
      if (i == 0 || d > d_high) d_high = d;
      if (is_big) begin
        if (big == 0 || d < big_d_low) big_d_low = d;
        if (big == 0 || d > big_d_high) big_d_high = d;
        big++;
      end
      pairs++;
      freq_before = freq;
      rate_before = rate;
      cycle_before = run_cycle[0][i];
    end
    if (shown > SHOWN) fail($sformatf("run A: %0d of %0d updates outside the step bound", shown, pairs));
  endtask

  // HIT PHASES
  // Samples come every SPACING cycles and a fixed pipeline leads from a sample
  // to its hit, and from a step to its record, so a record of run A comes in
  // cycle START_CYCLE + SPACING i + a constant, or one cycle later where its hit
  // waited for a tick. The commonest residue modulo SPACING is taken as the
  // records that did not wait and the next residue as those that did. Any other
  // residue fails, because the latency is then not fixed. The record's cycle
  // less its wait, modulo 256, names the tick phase of its hit (the constant is
  // unknown, so the phase is counted from it). Only a hit in the cycle before a
  // tick waits, so exactly one phase must wait, and every record of it.
  //
  // A lost fstep shows only where the rate change is large, so large steps must
  // come from hits on every tick phase.
  int phases_met = 0;
  int phase_low = 0;
  int phase_high = 0;
  int waiting_phases = 0;
  int waiting_phase = -1;
  int waited = 0;
  int phase_records[TICK_CYCLES];
  int phase_waits[TICK_CYCLES];
  int phase_big[TICK_CYCLES];

  function automatic int phases_seen();
    int n = 0;
    for (int p = 0; p < TICK_CYCLES; p++) if (phase_records[p] > 0) n++;
    return n;
  endfunction

  task automatic check_phases();
    int residues[SPACING];
    int common = 0;
    int shown = 0;

    for (int p = 0; p < TICK_CYCLES; p++) begin
      phase_records[p] = 0;
      phase_waits[p] = 0;
      phase_big[p] = 0;
    end
    for (int r = 0; r < SPACING; r++) residues[r] = 0;
    foreach (run_cycle[0][i]) residues[int'((run_cycle[0][i] - START_CYCLE) % SPACING)]++;
    for (int r = 1; r < SPACING; r++) if (residues[r] > residues[common]) common = r;

    foreach (run_data[0][i]) begin
      int residue = int'((run_cycle[0][i] - START_CYCLE) % SPACING);
      int wait_cycles = residue == common ? 0 : residue == (common + 1) % SPACING ? 1 : -1;
      int phase = int'((run_cycle[0][i] - wait_cycles) % TICK_CYCLES);
      if (wait_cycles < 0) begin
        if (shown++ < SHOWN)
          fail($sformatf("run A: record %0d in cycle %0d is %0d cycles past the sample grid, most records %0d", i + 1,
                         run_cycle[0][i], residue, common));
        continue;
      end
      phase_records[phase]++;
      phase_waits[phase] += wait_cycles;
      if ($abs(signed24(run_data[0][i][23:0] - (i == 0 ? 24'd0 : run_data[0][i - 1][23:0]))) >= BIG_STEP)
        phase_big[phase]++;
    end
    if (shown > SHOWN) fail($sformatf("run A: %0d records off the sample grid", shown));

    for (int p = 0; p < TICK_CYCLES; p++) begin
      if (phase_big[p] >= MIN_PER_PHASE) phases_met++;
      if (p == 0 || phase_big[p] < phase_low) phase_low = phase_big[p];
      if (p == 0 || phase_big[p] > phase_high) phase_high = phase_big[p];
      if (phase_waits[p] > 0) begin
        waiting_phases++;
        waiting_phase = p;
        waited += phase_waits[p];
        if (phase_waits[p] != phase_records[p])
          fail($sformatf("run A: %0d of the %0d records of phase %0d waited a cycle", phase_waits[p], phase_records[p],
                         p));
      end
    end
    if (waiting_phases != 1)
      fail($sformatf("run A: records of %0d tick phases waited a cycle, where the hit before a tick alone waits",
                     waiting_phases));
    if (phases_met != TICK_CYCLES)
      fail($sformatf("run A: %0d of %0d tick phases hold %0d or more records with |rate change| >= %0d (fewest %0d)",
                     phases_met, TICK_CYCLES, MIN_PER_PHASE, BIG_STEP, phase_low));
    if (big < MIN_BIG)
      fail($sformatf("run A: %0d records with |rate change| >= %0d, fewer than %0d", big, BIG_STEP, MIN_BIG));
  endtask

  // REPORT DIVIDER
  // The updates do not depend on REPORT_DIV, so record k of a run with divider
  // div is record div x k of run A, in every bit and in its cycle from reset.
  task automatic check_divided(input int run, input int div);
    int shown = 0;
    int expected = run_data[0].size() / div;
    if (run_data[run].size() != expected)
      fail($sformatf("run %s: %0d LOOP records, run A's %0d updates at REPORT_DIV %0d give %0d", run_name(run),
                     run_data[run].size(), run_data[0].size(), div, expected));
    foreach (run_data[run][k]) begin
      int a = div * (k + 1) - 1;
      if (a >= run_data[0].size()) break;
      if (run_data[run][k] !== run_data[0][a] || run_cycle[run][k] != run_cycle[0][a]) begin
        if (shown++ < SHOWN)
          fail($sformatf("run %s: record %0d is 0x%016h in cycle %0d, run A's record %0d is 0x%016h in cycle %0d",
                         run_name(run), k + 1, run_data[run][k], run_cycle[run][k], a + 1, run_data[0][a],
                         run_cycle[0][a]));
      end
    end
    if (shown > SHOWN) fail($sformatf("run %s: %0d of %0d records differ from run A's", run_name(run), shown,
                                      run_data[run].size()));
  endtask

  // WATCHDOG
  initial begin
    #(50_000_000.0);
    $display("ERROR watchdog expired");
    $display("DIRECTED FAIL loop_step seed %0d (watchdog)", seed);
    $fatal(1, "watchdog");
  end

  // MAIN
  initial begin
    int n;
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("tck_ns=%f", tck_period));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("samples=%d", sample_count));
    u_jtag.half_period = tck_period / 2.0;
    make_carrier();
    $display("loop_step seed %0d: clk %0.4f ns, rp_clk %0.4f ns, %0d samples %0d cycles apart per run, KF %0d KR %0d",
             seed, clk_period, 7.0 * clk_period, sample_count, SPACING, KF, KR);

    // rp_clk is made from clk, seven cycles a period, so that the register
    // accesses of every run fall in the same cycles after its reset.
    fork
      forever #(clk_period / 2.0) clk = ~clk;
      begin
        @(posedge clk);
        forever begin
          repeat (7) @(clk);
          rp_clk = ~rp_clk;
        end
      end
      begin
        #(31.0);
        forever #(tck_period / 2.0) tp_tck = ~tp_tck;
      end
    join_none

    reset_all();
    for (int r = 0; r < RUNS; r++) run(r);

    split_records();
    for (int r = 0; r < RUNS; r++)
      $display("run %s: REPORT_DIV %s, accesses done in cycle %0d, sample 0 in cycle %0d, %0d quarter turns, %0d LOOP records, the first in cycle %0d",
               run_name(r), run_report_div[r] < 0 ? "16 from reset" : $sformatf("%0d written", run_report_div[r]),
               config_done[r], first_pin_cycle[r], run_jumps[r], run_data[r].size(),
               run_data[r].size() > 0 ? run_cycle[r][0] : -1);
    check_steps();
    check_phases();
    check_divided(1, 16);
    check_divided(2, 3);
    $display("step bound: %0d updates, d from %0d to %0d (bound %0d to %0d, to %0d for %0d), largest |rate| %0d, tick term at most %0.5f LSB",
             pairs, d_low, d_high, STEP_LOW, STEP_HIGH, STEP_HIGH + 1, loose, rate_peak, drift_peak);
    if (waiting_phases == 1)
      $display("hit phases: %0d records on %0d of %0d phases, the %0d of phase %0d waited a cycle for the tick",
               run_data[0].size(), phases_seen(), TICK_CYCLES, waited, waiting_phase);
    else
      $display("hit phases: %0d records on %0d of %0d phases, %0d on %0d phases waited a cycle", run_data[0].size(),
               phases_seen(), TICK_CYCLES, waited, waiting_phases);
    $display("big steps: %0d with |rate change| >= %0d, d from %0d to %0d, on %0d of %0d tick phases with %0d or more (%0d to %0d a phase)",
             big, BIG_STEP, big_d_low, big_d_high, phases_met, TICK_CYCLES, MIN_PER_PHASE, phase_low, phase_high);

    n = total_errors();
    $display("cycles %0d", edges);
    if (n == 0) begin
      $display("DIRECTED PASS loop_step seed %0d", seed);
      $finish;
    end
    $display("DIRECTED FAIL loop_step seed %0d (%0d errors)", seed, n);
    $fatal(1, "loop_step failed");
  end

endmodule
