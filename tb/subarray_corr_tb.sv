`timescale 1ns/1ps

module subarray_corr_tb;

  // CASE FILE CODES
  localparam int OP_SAMPLE = 1;
  localparam int OP_CFG    = 2;
  localparam int OP_IDLE   = 3;
  localparam int OP_RESET  = 4;
  localparam int OP_MBIST  = 5;
  localparam int OP_END    = 15;

  localparam int FLAG_DROP     = 1;    // sample expected to be dropped as an overrun
  localparam int FLAG_AT_END   = 1;    // next sample in the last cycle of the memory test
  localparam int FLAG_RESTART  = 2;    // configuration write that restarts the warm-up
  localparam int FLAG_TRAFFIC  = 4;    // memory test with samples streaming
  localparam int FLAG_EARLY    = 8;    // sample placed the delay before the interval ends
  localparam int FLAG_NO_WAIT  = 8;    // memory test left running (a reset follows)

  localparam int KIND_CORR     = 1;
  localparam int KIND_RESTART  = 2;
  localparam int KIND_PEAK     = 3;
  localparam int KIND_END      = 15;

  localparam int STIM_DEPTH    = 32768;
  localparam int EXPECT_DEPTH  = 32768;
  localparam int RESTART_DEPTH = 256;

  localparam int LAG_RESET     = 16;
  localparam int TAPS          = 128;

  localparam int RESTART_CFG   = 0;
  localparam int RESTART_RESET = 1;
  localparam int RESTART_MBIST = 2;

  // LIMITS
  localparam int CUT_WINDOW    = 96;   // leftovers of a restart are settled this late
  localparam int DRAIN_CYCLES  = 512;
  localparam int STALL_LIMIT   = 60000;
  localparam int CYCLE_LIMIT   = 1500000;
  localparam int MBIST_LIMIT   = 40000;
  localparam int REPORT_LIMIT  = 12;
  localparam int PEAK_RATIO    = 4;

  // PLUSARGS
  string test_name;
  real   period_ns;
  int    interval;
  int    lanes;
  string case_root;
  string case_dir;
  string expect_name;

  // DUT PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic [1:0]  in_beam = '0;
  logic [23:0] in_iq = '0;
  logic [23:0] in_phasor = '0;
  logic        cfg_we = 1'b0;
  logic [3:0]  cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        corr_valid;
  logic [1:0]  corr_beam;
  logic [31:0] corr_iq;
  logic        corr_clip;
  logic        in_overrun;
  logic        mbist_start = 1'b0;
  logic        mbist_busy;
  logic        mbist_done;
  logic [2:0]  mbist_fail;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [5:0]  scan_in = '0;
  logic [5:0]  scan_out;

  subarray_corr dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (in_valid),
    .in_beam    (in_beam),
    .in_iq      (in_iq),
    .in_phasor  (in_phasor),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .corr_valid (corr_valid),
    .corr_beam  (corr_beam),
    .corr_iq    (corr_iq),
    .corr_clip  (corr_clip),
    .in_overrun (in_overrun),
    .mbist_start(mbist_start),
    .mbist_busy (mbist_busy),
    .mbist_done (mbist_done),
    .mbist_fail (mbist_fail),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // CASE DATA
  logic [75:0] stim   [0:STIM_DEPTH-1];
  logic [63:0] expect_mem [0:EXPECT_DEPTH-1];
  int          issue_cycle   [0:STIM_DEPTH-1];
  int          sample_index  [0:STIM_DEPTH-1];
  int          sample_lag    [0:STIM_DEPTH-1];
  int          restart_cycle [0:RESTART_DEPTH-1];
  int          restart_kind  [0:RESTART_DEPTH-1];

  // BENCH STATE
  int  cycle = 0;
  int  errors = 0;
  int  op_ptr = 0;
  int  last_op_time = 0;
  bit  started = 1'b0;
  int  last_sample_time = -1000;
  int  last_sample_op = -1;
  int  last_progress = 0;
  bit  stimulus_done = 1'b0;
  int  drain_start = 0;
  bit  finished = 1'b0;

  int  reset_release = -1;
  int  lag_now = LAG_RESET;
  int  beam_count [4];

  int  restarts_issued = 0;
  int  markers_passed = 0;
  int  expect_ptr = 0;

  bit  mbist_waiting = 1'b0;
  bit  mbist_traffic = 1'b0;
  bit  mbist_at_end = 1'b0;
  int  mbist_close_cycle = -1;
  bit  mbist_busy_seen = 1'b0;
  int  mbist_start_cycle = 0;
  int  mbist_duration = -1;
  int  filler_beam = 0;
  int  filler_count = 0;
  logic [31:0] filler_state = 32'h1234_5678;

  int  drops_flagged = 0;
  int  drops_pending = 0;
  int  drops_cut = 0;
  int  last_drop_cycle = -1000;
  int  overrun_count = 0;

  int  latency = -1;
  int  last_valid_cycle = -1000;
  int  last_beam = -1;
  bit  prev_valid = 1'b0;
  bit  prev_busy = 1'b0;
  bit  prev_done = 1'b0;
  bit  prev_overrun = 1'b0;
  logic [2:0] prev_fail = '0;
  int  last_start_cycle = -1000;
  int  busy_fall_cycle = -1000;
  int  busy_due_cycle = -1;

  int  outputs_seen = 0;
  int  clips_seen = 0;
  int  cut_outputs = 0;
  realtime first_out [4];
  realtime last_out [4];
  int  count_out [4];
  int  last_in_beam = 3;

  longint power_log [0:EXPECT_DEPTH-1];
  int     beam_log [0:EXPECT_DEPTH-1];
  int     segment_log [0:EXPECT_DEPTH-1];
  int     peak_flag_log [0:EXPECT_DEPTH-1];
  int     logged = 0;

  // CHECK REPORTING
  task automatic fail(input string message);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("BENCH FAIL: cycle %0d: %s", cycle, message);
    if (errors == REPORT_LIMIT)
      $display("BENCH FAIL: further messages suppressed");
  endtask

  // SETUP
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.1428;
    if (!$value$plusargs("interval=%d", interval))
      interval = 4;
    if (!$value$plusargs("lanes=%d", lanes))
      lanes = 0;

    if (!$value$plusargs("cases=%s", case_root))
      case_root = "tests/cases/subarray_corr";
    case_dir = {case_root, "/", test_name};
    expect_name = (lanes == 4) ? "expect_lanes4.hex" : "expect.hex";

    for (int i = 0; i < STIM_DEPTH; i++)
      stim[i] = {4'(OP_END), 72'd0};
    for (int i = 0; i < EXPECT_DEPTH; i++)
      expect_mem[i] = {4'(KIND_END), 60'd0};
    $readmemh({case_dir, "/stimulus.hex"}, stim);
    $readmemh({case_dir, "/", expect_name}, expect_mem);

    for (int b = 0; b < 4; b++) begin
      beam_count[b] = 0;
      first_out[b] = 0.0;
      last_out[b] = 0.0;
      count_out[b] = 0;
    end

    $display("subarray_corr_tb: test %s, period %0.4f ns, interval %0d cycles, expected %s",
             test_name, period_ns, interval, expect_name);
    if (stim[0][75:72] != 4'(OP_RESET))
      fail({"stimulus in ", case_dir, " is missing or does not begin with a reset"});
    if (interval < 1)
      fail("interval must be at least one cycle");
  end

  // CLOCK
  initial begin
    #1;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // WATCHDOG
  always @(posedge clk) begin
    if (!finished && (cycle - last_progress > STALL_LIMIT || cycle > CYCLE_LIMIT)) begin
      fail($sformatf("watchdog: no progress since cycle %0d (op %0d, expected entry %0d)",
                     last_progress, op_ptr, expect_ptr));
      finish_run();
    end
  end

  // RESET ASSERTION
  // Every output register clears as soon as rst_n falls, before the next clock edge.
  always @(negedge rst_n) begin
    #(period_ns / 8.0);
    if (!rst_n && (corr_valid || in_overrun || mbist_busy || mbist_done || mbist_fail != 3'b000))
      fail($sformatf("outputs not cleared by rst_n: corr_valid %b in_overrun %b busy %b done %b fail %b",
                     corr_valid, in_overrun, mbist_busy, mbist_done, mbist_fail));
  end

  // MAIN LOOP
  // Outputs are sampled and inputs driven at the falling edge. An input driven here is
  // registered at the next rising edge, which is cycle now.
  always @(negedge clk) begin
    int now;
    now = cycle + 1;

    if (!started) begin
      started = 1'b1;
      last_op_time = now - 1;
    end

    if (!finished) begin
      monitor_outputs();
      settle_restarts(now, 1'b0);

      in_valid    <= 1'b0;
      cfg_we      <= 1'b0;
      mbist_start <= 1'b0;

      if (reset_release >= 0 && now >= reset_release) begin
        rst_n <= 1'b1;
        reset_release = -1;
      end

      if (mbist_close_cycle >= 0 && now == mbist_close_cycle + 1) begin
        if (mbist_busy || !mbist_done || mbist_fail != 3'b000)
          fail($sformatf("memory test not ended as timed: busy %b done %b fail %b", mbist_busy,
                         mbist_done, mbist_fail));
        $display("memory test: done after %0d cycles, fail %b, %0d samples sent during it, next sample in its last cycle",
                 now - mbist_start_cycle, mbist_fail, filler_count);
        filler_count = 0;
        mbist_close_cycle = -1;
      end

      if (mbist_waiting)
        mbist_step(now);
      else if (!stimulus_done)
        issue_ops(now);
      else if (now - drain_start >= DRAIN_CYCLES)
        finish_run();
    end
  end

  // STIMULUS
  function automatic int op_time(input int index);
    logic [75:0] word;
    int delay;
    word  = stim[index];
    delay = int'(word[67:52]);
    if (word[75:72] == 4'(OP_SAMPLE) && (int'(word[71:68]) & FLAG_EARLY) != 0) begin
      if (interval - delay > 1)
        return last_sample_time + interval - delay;
      return last_sample_time + 1;
    end
    if (word[75:72] == 4'(OP_SAMPLE) && delay == 0) begin
      if (last_sample_time + interval > last_op_time + 1)
        return last_sample_time + interval;
      return last_op_time + 1;
    end
    return last_op_time + delay;
  endfunction

  task automatic issue_ops(input int now);
    logic [75:0] word;
    int kind;
    int flags;
    int at;
    int driven;
    driven = 0;
    forever begin
      word  = stim[op_ptr];
      kind  = int'(word[75:72]);
      flags = int'(word[71:68]);
      at    = op_time(op_ptr);
      if (kind == OP_END || op_ptr >= STIM_DEPTH - 1) begin
        stimulus_done = 1'b1;
        drain_start = now;
        return;
      end
      if (at > now)
        return;
      if (at < now && kind != OP_IDLE)
        fail($sformatf("op %0d was due in cycle %0d and is late", op_ptr, at));
      if (reset_release >= 0 && kind != OP_IDLE)
        fail($sformatf("op %0d falls inside a reset", op_ptr));
      if ((driven & (1 << kind)) != 0)
        return;
      driven |= 1 << kind;
      issue_cycle[op_ptr] = now;
      last_progress = cycle;

      case (kind)
        OP_SAMPLE: begin
          in_valid  <= 1'b1;
          in_beam   <= word[49:48];
          in_iq     <= word[47:24];
          in_phasor <= word[23:0];
          last_sample_time = now;
          last_sample_op = op_ptr;
          last_in_beam = int'(word[49:48]);
          if ((flags & FLAG_DROP) != 0) begin
            drops_flagged++;
            drops_pending++;
            last_drop_cycle = now;
            sample_index[op_ptr] = -1;
          end else begin
            sample_index[op_ptr] = beam_count[word[49:48]];
            sample_lag[op_ptr] = lag_now;
            beam_count[word[49:48]]++;
          end
          last_op_time = now;
        end
        OP_CFG: begin
          cfg_we    <= 1'b1;
          cfg_addr  <= word[51:48];
          cfg_wdata <= word[31:0];
          if ((flags & FLAG_RESTART) != 0) begin
            if (word[51:48] == 4'd0)
              lag_now = int'(word[6:0]);
            note_restart(now, RESTART_CFG);
          end
          last_op_time = now;
        end
        OP_IDLE: begin
          last_op_time = at;
        end
        OP_RESET: begin
          rst_n <= 1'b0;
          drops_cut += drops_pending;
          drops_pending = 0;
          busy_due_cycle = -1;
          reset_release = now + int'(word[31:0]);
          lag_now = LAG_RESET;
          note_restart(now, RESTART_RESET);
          last_op_time = reset_release - 1;
        end
        OP_MBIST: begin
          mbist_start <= 1'b1;
          last_start_cycle = now;
          busy_due_cycle = now + 8;
          mbist_start_cycle = now;
          mbist_waiting = (flags & FLAG_NO_WAIT) == 0;
          mbist_busy_seen = 1'b0;
          mbist_traffic = (flags & FLAG_TRAFFIC) != 0;
          mbist_at_end = (flags & FLAG_AT_END) != 0;
          filler_beam = (last_in_beam + 1) % 4;
          if ((mbist_traffic || mbist_at_end) && mbist_duration < 0)
            fail("a memory test with traffic needs an idle one before it to time it");
          note_restart(now, RESTART_MBIST);
          last_op_time = now;
          op_ptr++;
          return;
        end
        default: begin
          fail($sformatf("op %0d has unknown code %0d", op_ptr, kind));
        end
      endcase
      op_ptr++;
    end
  endtask

  // A sample in the cycle of a restart is the first of the new run.
  task automatic note_restart(input int now, input int kind);
    int beam;
    if (restarts_issued >= RESTART_DEPTH) begin
      fail("too many restarts in one case");
      return;
    end
    restart_cycle[restarts_issued] = now;
    restart_kind[restarts_issued] = kind;
    restarts_issued++;
    for (int b = 0; b < 4; b++)
      beam_count[b] = 0;
    if (last_sample_time == now && last_sample_op >= 0 && sample_index[last_sample_op] >= 0) begin
      beam = int'(stim[last_sample_op][49:48]);
      sample_index[last_sample_op] = 0;
      sample_lag[last_sample_op] = lag_now;
      beam_count[beam] = 1;
    end
  endtask

  // Last cycle in which an output of a sample from before restart r may leave. Samples
  // still in the pipeline are discarded: a write takes effect in its own cycle, a reset
  // from the edge at which rst_n is first seen low. A memory test start has no such rule,
  // so its leftovers may leave or not (corr_valid is checked low while busy).
  function automatic int last_leftover_cycle(input int r);
    case (restart_kind[r])
      RESTART_CFG:   return restart_cycle[r];
      RESTART_RESET: return restart_cycle[r] - 1;
      default:       return restart_cycle[r] + CUT_WINDOW;
    endcase
  endfunction

  // MEMORY TEST
  task automatic mbist_step(input int now);
    logic [31:0] noise;
    if (mbist_busy)
      mbist_busy_seen = 1'b1;

    // The test ends in cycle start + duration, as timed by the first one. A sample one cycle
    // earlier is still ignored, and the next case sample goes in the last cycle in which
    // mbist_busy reads high, where it must be taken as the first of the new run.
    if (mbist_at_end && mbist_duration > 0 && now == mbist_start_cycle + mbist_duration - 2) begin
      if (!mbist_busy)
        fail("mbist_busy low two cycles before the end that the first memory test gave");
      filler_state = filler_state ^ (filler_state << 13);
      filler_state = filler_state ^ (filler_state >> 17);
      filler_state = filler_state ^ (filler_state << 5);
      in_valid  <= 1'b1;
      in_beam   <= 2'(filler_beam);
      in_iq     <= filler_state[23:0];
      in_phasor <= 24'h7ff000;
      filler_count++;
      return;
    end
    if (mbist_at_end && mbist_duration > 0 && now == mbist_start_cycle + mbist_duration - 1) begin
      if (!mbist_busy)
        fail("mbist_busy low before the last cycle that the first memory test gave");
      for (int b = 0; b < 4; b++)
        beam_count[b] = 0;
      mbist_waiting = 1'b0;
      mbist_at_end = 1'b0;
      mbist_close_cycle = now;
      last_sample_time = now - interval;
      last_op_time = now - 1;
      last_progress = cycle;
      issue_ops(now);
      if (last_sample_time != now)
        fail("no sample for the last cycle of the memory test");
      return;
    end

    if (mbist_busy_seen && !mbist_busy && mbist_done) begin
      if (mbist_fail != 3'b000)
        fail($sformatf("memory test reports fail %b", mbist_fail));
      if (mbist_duration < 0)
        mbist_duration = now - mbist_start_cycle;
      $display("memory test: done after %0d cycles, fail %b, %0d samples sent during it",
               now - mbist_start_cycle, mbist_fail, filler_count);
      filler_count = 0;
      for (int b = 0; b < 4; b++)
        beam_count[b] = 0;
      mbist_waiting = 1'b0;
      last_progress = cycle;
      last_op_time = now;
      return;
    end

    if (now - mbist_start_cycle > MBIST_LIMIT) begin
      fail("memory test did not finish");
      mbist_waiting = 1'b0;
      return;
    end

    // Filler samples stop well before the end of the test, so that no sample can fall on
    // the restart at its end.
    if (mbist_traffic && mbist_duration > 0 && now - last_sample_time >= interval
        && now < mbist_start_cycle + mbist_duration - 8 * interval - 16) begin
      filler_state = filler_state ^ (filler_state << 13);
      filler_state = filler_state ^ (filler_state >> 17);
      filler_state = filler_state ^ (filler_state << 5);
      noise = filler_state;
      in_valid  <= 1'b1;
      in_beam   <= 2'(filler_beam);
      in_iq     <= noise[23:0];
      in_phasor <= 24'h7ff000;
      filler_beam = (filler_beam + 1) % 4;
      filler_count++;
      last_sample_time = now;
    end
  endtask

  // RESTART BOUNDARIES
  // Expected entries left over from before a restart are either emitted and compared, or
  // lost when the restart cut them off. Lost ones must come from the cut window.
  task automatic settle_restarts(input int now, input bit at_end);
    logic [63:0] entry;
    int source;
    while (markers_passed < restarts_issued
           && (at_end || now >= restart_cycle[markers_passed] + CUT_WINDOW)) begin
      entry = expect_mem[expect_ptr];
      if (entry[63:60] == 4'(KIND_RESTART)) begin
        expect_ptr++;
        markers_passed++;
        last_beam = -1;
      end else if (entry[63:60] == 4'(KIND_CORR) || entry[63:60] == 4'(KIND_PEAK)) begin
        source = int'(entry[59:40]);
        if ((latency >= 0 && issue_cycle[source] + latency <= last_leftover_cycle(markers_passed)
             && restart_kind[markers_passed] != RESTART_MBIST)
            || (latency < 0 && issue_cycle[source] < restart_cycle[markers_passed] - CUT_WINDOW))
          fail($sformatf("missing correlation of op %0d (beam %0d) before restart %0d",
                         source, entry[37:36], markers_passed));
        else
          cut_outputs++;
        expect_ptr++;
      end else begin
        fail($sformatf("expected file has no marker for restart %0d", markers_passed));
        markers_passed = restarts_issued;
      end
    end
  endtask

  // OUTPUT CHECKS
  task automatic monitor_outputs();
    logic [63:0] entry;
    int source;
    int this_latency;
    logic signed [15:0] got_i;
    logic signed [15:0] got_q;
    longint power;

    // interface rules
    if (corr_valid && prev_valid)
      fail("corr_valid high for two cycles");
    if (corr_valid && cycle - last_valid_cycle < interval)
      fail($sformatf("corr_valid %0d cycles after the previous one, interval is %0d",
                     cycle - last_valid_cycle, interval));
    if (corr_valid && !rst_n)
      fail("corr_valid during reset");
    if (corr_valid && mbist_busy)
      fail($sformatf("corr_valid during the memory test, started in cycle %0d", last_start_cycle));
    if (mbist_busy && mbist_done)
      fail("mbist_busy and mbist_done both high");
    if (mbist_busy && !prev_busy && cycle - last_start_cycle > 8)
      fail("mbist_busy rose without a start");
    if (mbist_busy)
      busy_due_cycle = -1;
    if (busy_due_cycle >= 0 && cycle > busy_due_cycle) begin
      fail("mbist_busy not high within 8 cycles of mbist_start");
      busy_due_cycle = -1;
    end
    if (prev_busy && !mbist_busy && rst_n)
      busy_fall_cycle = cycle;
    if (rst_n && !mbist_busy && !mbist_done && cycle - busy_fall_cycle == 2)
      fail("mbist_done not high after mbist_busy fell");
    if (prev_done && !mbist_done && rst_n && cycle - last_start_cycle > 8)
      fail("mbist_done fell without a start");
    if (prev_done && mbist_done && mbist_fail != prev_fail)
      fail("mbist_fail changed while mbist_done held");
    if (in_overrun && prev_overrun)
      fail("in_overrun high for two cycles");
    if (in_overrun) begin
      overrun_count++;
      if (drops_pending == 0 || cycle - last_drop_cycle > 8 || cycle < last_drop_cycle)
        fail("in_overrun without a sample closer than the interval");
      else
        drops_pending--;
    end

    prev_valid   = corr_valid;
    prev_busy    = mbist_busy;
    prev_done    = mbist_done;
    prev_fail    = mbist_fail;
    prev_overrun = in_overrun;

    if (!corr_valid)
      return;

    last_valid_cycle = cycle;
    last_progress = cycle;
    outputs_seen++;
    if (corr_clip)
      clips_seen++;

    if (last_beam >= 0 && int'(corr_beam) != (last_beam + 1) % 4)
      fail($sformatf("corr_beam %0d follows beam %0d", corr_beam, last_beam));
    last_beam = int'(corr_beam);

    got_i = corr_iq[31:16];
    got_q = corr_iq[15:0];
    power = longint'(got_i) * longint'(got_i) + longint'(got_q) * longint'(got_q);

    // Walk past a restart marker only once the bench has issued that restart.
    entry = expect_mem[expect_ptr];
    while (entry[63:60] == 4'(KIND_RESTART) && markers_passed < restarts_issued) begin
      expect_ptr++;
      markers_passed++;
      last_beam = -1;
      entry = expect_mem[expect_ptr];
    end

    if (entry[63:60] == 4'(KIND_END)) begin
      fail($sformatf("extra correlation: beam %0d I %0d Q %0d", corr_beam, got_i, got_q));
      return;
    end
    if (entry[63:60] == 4'(KIND_RESTART)) begin
      fail($sformatf("correlation before restart %0d was issued: beam %0d I %0d Q %0d",
                     markers_passed, corr_beam, got_i, got_q));
      return;
    end

    source = int'(entry[59:40]);
    if (source >= op_ptr || issue_cycle[source] >= cycle) begin
      fail($sformatf("correlation before its sample (op %0d) was issued", source));
      expect_ptr++;
      return;
    end

    if (markers_passed < restarts_issued && cycle > last_leftover_cycle(markers_passed))
      fail($sformatf("correlation of op %0d left after restart %0d, where it should be discarded",
                     source, markers_passed));

    this_latency = cycle - issue_cycle[source];
    if (latency < 0) begin
      latency = this_latency;
      $display("latency from in_valid to corr_valid: %0d cycles", latency);
    end else if (this_latency != latency)
      fail($sformatf("latency of op %0d is %0d cycles, earlier %0d", source, this_latency, latency));

    if (sample_index[source] < sample_lag[source] + TAPS - 1)
      fail($sformatf("op %0d is sample %0d of its beam since the restart, inside the warm-up",
                     source, sample_index[source]));

    if (corr_beam != entry[37:36] || corr_iq != entry[31:0] || corr_clip != entry[32])
      fail($sformatf("op %0d: got beam %0d I %0d Q %0d clip %0d, expected beam %0d I %0d Q %0d clip %0d",
                     source, corr_beam, got_i, got_q, corr_clip,
                     entry[37:36], $signed(entry[31:16]), $signed(entry[15:0]), entry[32]));

    if (count_out[corr_beam] == 0)
      first_out[corr_beam] = $realtime;
    last_out[corr_beam] = $realtime;
    count_out[corr_beam]++;

    power_log[logged] = power;
    beam_log[logged] = int'(corr_beam);
    segment_log[logged] = markers_passed;
    peak_flag_log[logged] = (entry[63:60] == 4'(KIND_PEAK)) ? 1 : 0;
    logged++;

    expect_ptr++;
  endtask

  // PEAK CHECK
  task automatic check_peaks();
    longint strongest;
    int     found;
    found = 0;
    for (int i = 0; i < logged; i++) begin
      if (peak_flag_log[i] == 0)
        continue;
      found++;
      strongest = 0;
      for (int j = 0; j < logged; j++)
        if (j != i && beam_log[j] == beam_log[i] && segment_log[j] == segment_log[i]
            && power_log[j] > strongest)
          strongest = power_log[j];
      $display("preamble peak on beam %0d: power %0d, strongest other %0d", beam_log[i],
               power_log[i], strongest);
      if (power_log[i] <= PEAK_RATIO * strongest)
        fail($sformatf("preamble peak on beam %0d does not stand out (%0d against %0d)",
                       beam_log[i], power_log[i], strongest));
    end
    for (int i = 0; i < EXPECT_DEPTH; i++) begin
      if (expect_mem[i][63:60] == 4'(KIND_END))
        break;
      if (expect_mem[i][63:60] == 4'(KIND_PEAK))
        found--;
    end
    if (found != 0)
      fail("a marked preamble peak was not received");
  endtask

  // END OF RUN
  task automatic finish_run();
    logic [63:0] entry;
    real rate;
    real lowest;
    int  missing;

    finished = 1'b1;
    settle_restarts(cycle, 1'b1);

    missing = 0;
    entry = expect_mem[expect_ptr];
    while (entry[63:60] != 4'(KIND_END) && expect_ptr < EXPECT_DEPTH - 1) begin
      if (entry[63:60] != 4'(KIND_RESTART))
        missing++;
      expect_ptr++;
      entry = expect_mem[expect_ptr];
    end
    if (missing > 0)
      fail($sformatf("%0d expected correlations never arrived", missing));
    if (overrun_count + drops_cut != drops_flagged)
      fail($sformatf("in_overrun pulsed %0d times for %0d samples closer than the interval (%0d cut by reset)",
                     overrun_count, drops_flagged, drops_cut));
    if (mbist_waiting)
      fail("run ended inside a memory test");
    check_peaks();

    $display("summary: %0d correlations, %0d clipped, %0d cut at restarts, %0d overruns, %0d restarts",
             outputs_seen, clips_seen, cut_outputs, overrun_count, restarts_issued);

    if (test_name == "workload") begin
      lowest = 1.0e9;
      for (int b = 0; b < 4; b++) begin
        if (count_out[b] < 2 || last_out[b] <= first_out[b]) begin
          lowest = 0.0;
          continue;
        end
        rate = real'(count_out[b] - 1) * 1000.0 / (last_out[b] - first_out[b]);
        $display("beam %0d: %0d correlations, %0.4f Msps", b, count_out[b], rate);
        if (rate < lowest)
          lowest = rate;
      end
      if (errors > 0)
        lowest = 0.0;
      $display("FIGURE beam_msps %0.3f", lowest);
    end

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

endmodule
