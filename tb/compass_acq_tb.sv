`timescale 1ns/1ps

module compass_acq_tb;

  // REGISTER MAP
  localparam logic [7:0] ID          = 8'h00;
  localparam logic [7:0] CTRL        = 8'h01;
  localparam logic [7:0] LAG         = 8'h02;
  localparam logic [7:0] SHIFT       = 8'h03;
  localparam logic [7:0] THRESHOLD   = 8'h04;
  localparam logic [7:0] ALPHA       = 8'h05;
  localparam logic [7:0] CAP_DELAY   = 8'h06;
  localparam logic [7:0] LOOP_GAIN   = 8'h07;
  localparam logic [7:0] REPORT_DIV  = 8'h08;
  localparam logic [7:0] STATUS      = 8'h09;
  localparam logic [7:0] DET_IGNORED = 8'h0A;
  localparam logic [7:0] DROP_DET    = 8'h0B;
  localparam logic [7:0] DROP_LOOP   = 8'h0C;
  localparam logic [7:0] OVERRUN     = 8'h0E;
  localparam logic [7:0] CLEAR       = 8'h0F;
  localparam logic [7:0] COEFF0      = 8'h10;
  localparam logic [7:0] PRE0        = 8'h18;
  localparam logic [7:0] NCO_FREQ    = 8'h20;
  localparam logic [7:0] NCO_RATE    = 8'h21;
  localparam logic [7:0] CORR_COUNT0 = 8'h24;

  localparam logic [31:0] ID_VALUE = 32'hC0A5_0002;
  localparam logic [31:0] IDCODE   = 32'h1C0A_5001;

  localparam logic [31:0] ST_ALIGN_ERR = 32'h0000_0020;

  localparam logic [3:0] IR_IDCODE       = 4'b0001;
  localparam logic [3:0] IR_BYPASS       = 4'b1111;
  localparam logic [3:0] IR_MBIST_START  = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;

  localparam int READY_ALWAYS = 0;
  localparam int READY_LOW    = 1;
  localparam int READY_TOGGLE = 2;
  localparam int READY_RANDOM = 3;

  localparam int RECORD_DET  = 1;
  localparam int RECORD_REF  = 2;
  localparam int RECORD_LOOP = 3;

  // RUN SETTINGS
  string   test_name = "workload";
  string   case_root = "tests/cases/compass_acq";
  realtime clk_period = 7.1428;
  realtime rp_period = 50.0;
  realtime tck_period = 50.0;
  realtime rp_phase = 13.0;
  realtime tck_phase = 31.0;
  bit      rp_locked = 1'b0;       // rp_clk made from clk, seven cycles per period
  bit      tck_enable = 1'b1;
  realtime watchdog_us = 4000.0;
  int      errors = 0;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic rp_clk = 1'b0;
  logic tp_tck = 1'b0;
  logic rst_n = 1'b1;
  logic rp_rst_n = 1'b1;
  logic tp_trst_n = 1'b1;

  longint unsigned cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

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

  // Outputs are judged only once the first reset has acted, since the block starts from any state.
  logic judged = 1'b0;

  dm_sink u_sink (
    .clk   (clk),
    .rst_n (rst_n && judged),
    .data  (dm_data),
    .valid (dm_valid),
    .ready (dm_ready)
  );

  // ERROR REPORTING
  task automatic fail(input string message);
    $display("ERROR %0.1f ns: %s", $realtime, message);
    errors++;
  endtask

  function automatic int total_errors();
    return errors + u_rp.errors + u_jtag.errors + u_sink.errors;
  endfunction

  task automatic finish_bench();
    int n = total_errors();
    $display("cycles %0d, records %0d, beam selections %0d", cycle, u_sink.records.size(), bsel_log.size());
    if (n == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", n);
    $finish;
  endtask

  // FRONT-END DRIVER
  // Samples queue up here and leave one per four cycles on all four buses together. With the queue
  // empty and noise on, the driver makes its own samples, overlaid by a preamble on one beam.
  logic [99:0] sample_queue[$];
  longint      hold_until = 0;            // the queue's head waits for this cycle
  int          presented = 0;             // queued samples presented so far
  int          sample_gap = 4;
  int          slot_wait = 0;
  bit          noise_on = 1'b0;
  int          noise_shift = 0;           // 0 for full scale
  logic [1:0]  noise_beam = 2'd0;
  int          beam_count[4];             // bench-made samples per beam
  logic [31:0] noise_state[4] = '{32'h1234_5678, 32'h9ABC_DEF1, 32'h0F1E_2D3C, 32'h4B5A_6978};
  bit          overlay_on = 1'b0;
  int          overlay_beam = 2;
  int          overlay_period = 256;
  int          overlay_offset = 200;
  int          overlay_first = 0;         // first bench-made sample of the beam that may hold a preamble
  int          overlay_count = 0;         // preambles sent
  logic [95:0] preamble[128];
  bit          history_on = 1'b0;
  logic [95:0] beam_history[int];         // bench-made samples of the preamble beam, by count

  // A ramp replaces the preamble table with a chirped carrier plus the bench noise, shifted further
  // down. Its phase is worked out in turns from the clk cycle of each sample, counted from the first
  // sample of the ramp.
  bit          ramp_on = 1'b0;
  real         ramp_amplitude = 0.0;
  real         ramp_freq = 0.0;           // turns per cycle at ramp_origin
  real         ramp_rate = 0.0;           // turns per cycle per cycle
  longint      ramp_origin = -1;
  logic [1:0]  ramp_codes[128];
  int          dither_shift = 9;          // noise on the ramp beam, at least noise_shift
  real         subarray_turns[4] = '{0.0, 0.29, 0.61, 0.83};

  function automatic int clip_round(input real v);
    int r = v < 0.0 ? -int'($floor(-v + 0.5)) : int'($floor(v + 0.5));
    return r > 2047 ? 2047 : r < -2048 ? -2048 : r;
  endfunction

  function automatic logic [95:0] ramp_word(input int symbol, input longint at, input logic [95:0] noise);
    logic [95:0] w;
    real         c = real'(at - ramp_origin);
    real         turns = ramp_freq * c + 0.5 * ramp_rate * c * c;
    turns = turns - $floor(turns) + 0.25 * real'(ramp_codes[symbol]);
    for (int k = 0; k < 4; k++) begin
      real angle = 2.0 * 3.14159265358979 * (turns + subarray_turns[k]);
      real i = ramp_amplitude * $cos(angle) + real'($signed(noise[24*k+12 +: 12]) >>> (dither_shift - noise_shift));
      real q = ramp_amplitude * $sin(angle) + real'($signed(noise[24*k +: 12]) >>> (dither_shift - noise_shift));
      w[24*k +: 24] = {12'(clip_round(i)), 12'(clip_round(q))};
    end
    return w;
  endfunction

  function automatic logic [31:0] xorshift(input logic [31:0] s);
    logic [31:0] x = s;
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    return x;
  endfunction

  function automatic logic [11:0] noise_component(input logic [31:0] r, input int shift);
    logic signed [11:0] v = r[11:0];
    return v >>> shift;
  endfunction

  function automatic logic [97:0] noise_sample(input logic [1:0] beam);
    logic [97:0] s;
    s[97:96] = beam;
    for (int k = 0; k < 4; k++) begin
      noise_state[k] = xorshift(noise_state[k]);
      s[24*k +: 24] = {noise_component(noise_state[k], noise_shift),
                       noise_component(noise_state[k] >> 16, noise_shift)};
    end
    return s;
  endfunction

  logic        next_valid = 1'b0;
  logic [97:0] next_sample = '0;

  always @(posedge clk) begin
    logic [97:0] s;
    bit          send;
    send = 1'b0;
    // A queued sample marked early (bit 98) leaves three cycles after the previous one, and one
    // marked next (bit 99) in the cycle after it.
    if (sample_queue.size() > 0 && sample_queue[0][99] && longint'(cycle) >= hold_until) begin
      s = sample_queue.pop_front()[97:0];
      send = 1'b1;
      presented <= presented + 1;
    end
    else if (slot_wait > 1 || (slot_wait == 1 && !(sample_queue.size() > 0 && sample_queue[0][98]))) begin
      slot_wait <= slot_wait - 1;
    end
    else if (sample_queue.size() > 0) begin
      if (longint'(cycle) >= hold_until) begin
        s = sample_queue.pop_front()[97:0];
        send = 1'b1;
        presented <= presented + 1;
      end
    end
    else if (noise_on) begin
      int n;
      n = beam_count[noise_beam];
      s = noise_sample(noise_beam);
      if (overlay_on && noise_beam == overlay_beam && n >= overlay_first
          && (n - overlay_offset) % overlay_period < 128 && n >= overlay_offset) begin
        if (ramp_on && n == overlay_offset) ramp_origin = longint'(cycle);
        s[95:0] = ramp_on ? ramp_word((n - overlay_offset) % overlay_period, longint'(cycle), s[95:0])
                          : preamble[(n - overlay_offset) % overlay_period];
        if ((n - overlay_offset) % overlay_period == 127) overlay_count <= overlay_count + 1;
      end
      if (history_on && noise_beam == overlay_beam) beam_history[n] = s[95:0];
      beam_count[noise_beam] <= n + 1;
      noise_beam <= noise_beam + 2'd1;
      send = 1'b1;
    end
    next_valid <= send;
    if (send) begin
      next_sample <= s;
      slot_wait <= sample_gap - 1;
    end
  end

  // Bench outputs change on the falling edge, clear of the block's sampling.
  always @(negedge clk) begin
    for (int k = 0; k < 4; k++) begin
      fe_valid[k] <= next_valid;
      fe_beam[k] <= next_sample[97:96];
      fe_iq[k] <= next_sample[24*k +: 24];
    end
  end

  initial begin
    for (int k = 0; k < 4; k++) begin
      fe_valid[k] = 1'b0;
      fe_beam[k] = 2'd0;
      fe_iq[k] = 24'd0;
      beam_count[k] = 0;
    end
  end

  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_queue_empty();
    while (sample_queue.size() > 0 || slot_wait > 0) @(posedge clk);
  endtask

  // Sends one extra sample of a beam three cycles after a bench-made one, which the partitions drop.
  // It is left out of the beam's count, so the overlay stays framed in the samples they accept.
  task automatic send_early(input logic [1:0] beam);
    int sent = presented;
    @(negedge clk iff next_valid);
    sample_queue.push_back({1'b1, noise_sample(beam)});
    while (presented == sent) @(posedge clk);
  endtask

  // BEAM-SELECT MONITOR
  logic [1:0] bsel_log[$];
  logic [1:0] bsel_last = 2'd0;
  int         settled = 0;                 // clk cycles since rst_n was released

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settled <= 0;
      bsel_last <= 2'd0;
    end
    else if (judged) begin
      settled <= settled + 1;
      if (settled > 4) begin
        if ($isunknown({fe_bsel_valid, fe_bsel_beam, dm_valid})) fail("unknown level on fe_bsel or dm_valid");
        if (fe_bsel_valid === 1'b1) begin
          bsel_log.push_back(fe_bsel_beam);
          bsel_last <= fe_bsel_beam;
        end
        else if (fe_bsel_beam !== bsel_last) begin
          fail($sformatf("fe_bsel_beam moved to %0d without fe_bsel_valid", fe_bsel_beam));
          bsel_last <= fe_bsel_beam;
        end
      end
    end
  end

  // RESET PULSES
  // The resets start high and the clocks run for a few periods before they assert, so that every
  // reset synchronizer output rises first and its assertion is an edge for every asynchronous reset,
  // including flops behind a gated clock that never ticks in reset.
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
    wait_cycles(8);
    repeat (3) @(posedge rp_clk);
    u_jtag.idle(2);
  endtask

  // REGISTER SHORTHANDS
  task automatic reg_write(input logic [7:0] a, input logic [31:0] d);
    u_rp.write_reg(a, d);
  endtask

  task automatic reg_read(input logic [7:0] a, output logic [31:0] d);
    u_rp.read_reg(a, d);
  endtask

  task automatic reg_check(input logic [7:0] a, input logic [31:0] expected, input string what);
    logic [31:0] d;
    u_rp.read_reg(a, d);
    if (d !== expected) fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h", what, a, d, expected));
  endtask

  task automatic reg_check_masked(input logic [7:0] a, input logic [31:0] mask, input logic [31:0] expected,
                                  input string what);
    logic [31:0] d;
    u_rp.read_reg(a, d);
    if ((d & mask) !== (expected & mask))
      fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h under mask 0x%08h", what, a, d, expected,
                     mask));
  endtask

  task automatic reg_check_range(input logic [7:0] a, input int width, input longint lo, input longint hi,
                                 input string what);
    logic [31:0] d;
    longint      v;
    u_rp.read_reg(a, d);
    v = width == 32 ? longint'($signed(d)) : longint'($signed(d << (32 - width))) >>> (32 - width);
    if ($isunknown(d) || v < lo || v > hi)
      fail($sformatf("%s: register 0x%02h reads %0d, expected %0d..%0d", what, a, v, lo, hi));
  endtask

  // TAP SHORTHANDS
  task automatic tap_ir(input logic [3:0] code);
    logic [3:0] unused;
    u_jtag.shift_ir(code, unused);
  endtask

  task automatic tap_status(output logic [15:0] status);
    logic [63:0] out;
    tap_ir(IR_MBIST_STATUS);
    u_jtag.shift_dr(16, 64'd0, out);
    status = out[15:0];
  endtask

  // Loads MBIST_START into the IR so that a later start costs only a DR scan.
  task automatic mbist_arm();
    tap_ir(IR_MBIST_START);
  endtask

  task automatic mbist_go();
    logic [63:0] unused;
    u_jtag.shift_dr(1, 64'd1, unused);
  endtask

  // Polls MBIST_STATUS until the run is done and checks that all 14 memories passed. Done is sticky
  // from the last run, so the run must also have been seen busy.
  task automatic mbist_wait(input string what, input bit expect_pass, input bit busy_seen = 1'b0);
    logic [15:0] status;
    int          polls = 0;
    tap_ir(IR_MBIST_STATUS);
    forever begin
      logic [63:0] out;
      u_jtag.shift_dr(16, 64'd0, out);
      status = out[15:0];
      if (status[1]) busy_seen = 1'b1;
      if (status[1] && status[0]) fail($sformatf("%s: done still set while the test runs (0x%04h)", what, status));
      if (status[0] && !status[1]) break;
      polls++;
      if (polls == 400) begin
        fail($sformatf("%s: memory test not done after %0d status reads (0x%04h)", what, polls, status));
        return;
      end
    end
    if (!busy_seen) fail($sformatf("%s: memory test never seen busy", what));
    if (expect_pass && status[15:2] !== 14'd0)
      fail($sformatf("%s: memory test failed, MBIST_STATUS 0x%04h", what, status));
    $display("%s: memory test done after %0d status reads, MBIST_STATUS 0x%04h", what, polls, status);
  endtask

  task automatic mbist_run(input string what);
    mbist_arm();
    mbist_go();
    mbist_wait(what, 1'b1);
  endtask

  // RECORD HELPERS
  function automatic string record_text(input logic [63:0] r);
    case (r[63:60])
      RECORD_DET:  return $sformatf("DET beam %0d P 0x%08h n_peak %0d", r[59:58], {r[47:24], r[23:16]}, r[15:0]);
      RECORD_REF:  return $sformatf("REF beam %0d f_est %0d S %0d", r[59:58], $signed(r[47:24]), $signed(r[15:0]));
      RECORD_LOOP: return $sformatf("LOOP beam %0d freq %0d rate %0d", r[59:58], $signed(r[47:24]),
                                    $signed(r[23:0]));
      default:     return $sformatf("unknown record 0x%016h", r);
    endcase
  endfunction

  function automatic int count_type(input int first, input int kind);
    int n = 0;
    for (int i = first; i < u_sink.records.size(); i++) if (u_sink.records[i][63:60] == kind) n++;
    return n;
  endfunction

  task automatic wait_records(input int count, input int timeout, input string what);
    int n = 0;
    while (u_sink.records.size() < count) begin
      @(posedge clk);
      n++;
      if (n == timeout) begin
        fail($sformatf("%s: %0d records after %0d cycles, expected %0d", what, u_sink.records.size(), n, count));
        return;
      end
    end
  endtask

  // CASE FILES
  // A case folder holds samples.hex, actions.hex, records.hex, bsel.hex and params.hex, each with its
  // entry count first. They are written by tests/gen_top_cases.py from the reference model.
  localparam int MAX_SAMPLES = 40000;
  localparam int MAX_ACTIONS = 1024;
  localparam int MAX_RECORDS = 256;

  logic [99:0]  case_samples[MAX_SAMPLES + 1];
  logic [159:0] case_actions[MAX_ACTIONS + 1];
  logic [127:0] case_records[MAX_RECORDS + 1];
  logic [7:0]   case_bsel[MAX_RECORDS + 1];
  logic [31:0]  case_params[64];
  logic [95:0]  case_preamble[129];
  int           n_samples;
  int           n_actions;
  int           n_records;
  int           n_bsel;

  task automatic load_case(input string name);
    string dir = {case_root, "/", name};
    $readmemh({dir, "/samples.hex"}, case_samples);
    $readmemh({dir, "/actions.hex"}, case_actions);
    $readmemh({dir, "/records.hex"}, case_records);
    $readmemh({dir, "/bsel.hex"}, case_bsel);
    $readmemh({dir, "/params.hex"}, case_params);
    $readmemh({dir, "/preamble.hex"}, case_preamble);
    n_samples = int'(case_samples[0]);
    n_actions = int'(case_actions[0]);
    n_records = int'(case_records[0]);
    n_bsel = int'(case_bsel[0]);
    if ($isunknown(case_params[0]) || n_samples > MAX_SAMPLES || n_actions > MAX_ACTIONS
        || n_records > MAX_RECORDS || n_bsel > MAX_RECORDS || int'(case_preamble[0]) != 128)
      fail($sformatf("case %s: files missing or too long", name));
    for (int i = 0; i < 128; i++) preamble[i] = case_preamble[i + 1];
    $display("case %s: %0d samples, %0d actions, %0d records, %0d beam selections", name, n_samples, n_actions,
             n_records, n_bsel);
  endtask

  function automatic logic [31:0] param(input int index);
    return case_params[index + 1];
  endfunction

  // RECORD COMPARISON
  int records_base = 0;                      // sink records before the case started
  int bsel_base = 0;

  task automatic compare_records(input int count, input string what);
    for (int i = 0; i < count; i++) begin
      logic [63:0] mask = case_records[i + 1][127:64];
      logic [63:0] expected = case_records[i + 1][63:0];
      logic [63:0] seen;
      if (records_base + i >= u_sink.records.size()) begin
        fail($sformatf("%s: record %0d missing, expected %s", what, i, record_text(expected)));
        continue;
      end
      seen = u_sink.records[records_base + i];
      if ((seen & mask) !== (expected & mask))
        fail($sformatf("%s: record %0d is %s, expected %s", what, i, record_text(seen), record_text(expected)));
    end
  endtask

  task automatic compare_bsel(input int count, input string what);
    for (int i = 0; i < count; i++) begin
      if (bsel_base + i >= bsel_log.size()) begin
        fail($sformatf("%s: beam selection %0d missing, expected beam %0d", what, i, case_bsel[i + 1]));
        continue;
      end
      if (bsel_log[bsel_base + i] !== case_bsel[i + 1][1:0])
        fail($sformatf("%s: beam selection %0d is beam %0d, expected %0d", what, i, bsel_log[bsel_base + i],
                       case_bsel[i + 1]));
    end
  endtask

  // Checks one field of a record against a range, for values that the model gives only within a tolerance.
  task automatic check_record_field(input int index, input int field, input int lo, input int hi, input string what);
    logic [63:0] r;
    longint      v;
    if (records_base + index >= u_sink.records.size()) begin
      fail($sformatf("%s: record %0d missing for a field check", what, index));
      return;
    end
    r = u_sink.records[records_base + index];
    case (field)
      0: v = r[63:60];
      1: v = r[59:58];
      2: v = {r[47:24], r[23:16]};
      3: v = r[15:0];
      4: v = $signed(r[47:24]);
      5: v = $signed(r[15:0]);
      default: v = 0;
    endcase
    if (v < lo || v > hi)
      fail($sformatf("%s: record %0d (%s) field %0d is %0d, expected %0d..%0d", what, index, record_text(r), field,
                     v, lo, hi));
  endtask

  // TIMED REGISTER ACCESS
  // With rp_clk locked to clk, an access raised on a falling rp_clk edge is performed a fixed number
  // of cycles later, whatever the address. Accesses here are raised on a chosen edge, named by the
  // clk cycle counted there, and the cycles from the raise to the acknowledge must not vary.
  longint fall_origin = -1;                 // cycle of one falling rp_clk edge
  int     port_latency[2] = '{-1, -1};      // raise to acknowledge, reads and writes

  task automatic raise_on(input longint at);
    forever begin
      @(negedge rp_clk);
      if (fall_origin < 0) fall_origin = longint'(cycle);
      if (longint'(cycle) >= at) break;
    end
    if (longint'(cycle) != at) fail($sformatf("no falling rp_clk edge in cycle %0d (next in %0d)", at, cycle));
  endtask

  function automatic longint next_fall(input longint from);
    return fall_origin + 7 * ((from - fall_origin + 6) / 7);
  endfunction

  task automatic timed_access(input bit wr, input logic [7:0] a, input logic [31:0] d, input longint at,
                              input bit timed_ack, output logic [31:0] data);
    bit     ok;
    int     latency;
    raise_on(at);
    u_rp.raise(wr, a, d);
    u_rp.wait_ack(ok, data);
    latency = int'(longint'(cycle) - at);
    if (!ok) fail($sformatf("timed %s of 0x%02h raised in cycle %0d not acknowledged", wr ? "write" : "read", a, at));
    else if (timed_ack && port_latency[wr] < 0) port_latency[wr] = latency;
    else if (timed_ack && latency != port_latency[wr])
      fail($sformatf("timed %s of 0x%02h acknowledged %0d cycles after its raise, earlier ones %0d",
                     wr ? "write" : "read", a, latency, port_latency[wr]));
    u_rp.drop();
    u_rp.wait_ack_low(ok);
    // two more edges, so that the old acknowledge has left the synchronizer before the next raise
    repeat (2) @(posedge rp_clk);
  endtask

  // RESTART OFFSET
  // A restarting write waits one cycle when a sample reaches the partitions in the next cycle, and
  // a sample in the restart's own cycle is n = 0 of the new run. Of two samples one cycle apart the
  // partitions therefore drop the second, unless the write waited for the first and met the second.
  // LAG writes are raised with such a pair at each offset from the raise, and exactly one offset
  // must leave OVERRUN unchanged. The bench then places a restart on a sample with it.
  int restart_offset = -1;                  // cycles from the raise to the pair's first sample

  task automatic restart_write(input logic [7:0] a, input logic [31:0] d);
    logic [31:0] unused;
    longint      at;
    if (restart_offset < 0) begin
      fail("restart: no offset measured, the pair is sent without one");
      hold_until = 0;
      reg_write(a, d);
      return;
    end
    @(negedge rp_clk);
    at = longint'(cycle) + 7;
    hold_until = at + restart_offset;
    timed_access(1'b1, a, d, at, 1'b0, unused);
  endtask

  task automatic measure_restart_offset(input int first, input int last);
    logic [31:0] overrun_before;
    logic [31:0] overrun_after;
    int          kept = 0;
    int          offset_kept = -1;
    for (int offset = first; offset <= last; offset++) begin
      reg_read(OVERRUN, overrun_before);
      hold_until = 64'h7FFF_FFFF_FFFF_FFFF;
      sample_queue.push_back({2'b00, 2'd0, 96'd0});
      sample_queue.push_back({2'b10, 2'd1, 96'd0});
      restart_offset = offset;
      restart_write(LAG, 32'd16);
      wait_queue_empty();
      wait_cycles(8);
      reg_read(OVERRUN, overrun_after);
      if (overrun_after == overrun_before) begin
        kept++;
        offset_kept = offset;
      end
      else if (overrun_after != overrun_before + 4)
        fail($sformatf("restart offset %0d: OVERRUN rose by %0d for two samples one cycle apart", offset,
                       overrun_after - overrun_before));
    end
    restart_offset = kept == 1 ? offset_kept : -1;
    if (kept != 1)
      fail($sformatf("restart: %0d offsets of %0d to %0d keep both samples of the pair, expected one", kept, first,
                     last));
    else $display("restart: a LAG write raised in cycle c meets the second sample of a pair sent from cycle c + %0d",
                  restart_offset);
  endtask

  // SCRIPT PLAYER
  // Samples and actions run side by side. An action waits until its sample index has been presented. A
  // drained action also stops the samples there and lets the pipeline empty first, so that the model's
  // sample boundary holds. The others run while samples keep flowing.
  localparam int OP_WRITE   = 1;
  localparam int OP_READ    = 2;
  localparam int OP_RANGE   = 3;
  localparam int OP_RECORDS = 4;
  localparam int OP_FIELD   = 5;
  localparam int OP_RESET   = 6;
  localparam int OP_READY   = 7;
  localparam int OP_POLL    = 8;
  localparam int OP_ARM     = 9;
  localparam int OP_MBIST   = 10;
  localparam int OP_IDLE    = 11;
  localparam int OP_RESTART = 12;

  localparam int DRAIN_CYCLES = 256;

  int gate = 0;

  task automatic push_samples();
    for (int i = 0; i < n_samples; i++) begin
      while (i >= gate || sample_queue.size() >= 4) @(posedge clk);
      sample_queue.push_back(case_samples[i + 1]);
    end
  endtask

  function automatic int next_gate(input int from);
    for (int j = from; j < n_actions; j++)
      if (case_actions[j + 1][112]) return int'(case_actions[j + 1][159:128]);
    return n_samples;
  endfunction

  // Resets the clk domain in mid-traffic. Bench noise keeps the buses busy through the reset and stops
  // before the release, so that no sample meets the release of the reset synchronizer.
  task automatic pulse_rst_n(input int cycles);
    bit keep_noise = noise_on;
    #(clk_period * 0.37);
    rst_n = 1'b0;
    noise_on = 1'b1;
    wait_cycles(cycles);
    noise_on = keep_noise;
    wait_cycles(8);
    #(clk_period * 0.21);
    rst_n = 1'b1;
    wait_cycles(12);
  endtask

  task automatic run_actions(input string what);
    for (int j = 0; j < n_actions; j++) begin
      logic [159:0] a = case_actions[j + 1];
      int           at = int'(a[159:128]);
      int           op = int'(a[127:120]);
      bit           drain = a[112];
      int           index = int'(a[111:96]);
      logic [31:0]  a0 = a[95:64];
      logic [31:0]  a1 = a[63:32];
      logic [31:0]  a2 = a[31:0];
      string        where = $sformatf("%s action %0d at sample %0d", what, j, at);
      gate = drain ? at : next_gate(j + 1);
      while (presented < at) @(posedge clk);
      if (drain) begin
        wait_queue_empty();
        if (op != OP_RESET) wait_cycles(DRAIN_CYCLES);
      end
      case (op)
        OP_WRITE:   reg_write(a0[7:0], a2);
        OP_READ:    reg_check_masked(a0[7:0], a1, a2, where);
        OP_RANGE:   reg_check_range(a0[7:0], index == 0 ? 32 : index, longint'($signed(a1)), longint'($signed(a2)),
                                    where);
        OP_RECORDS: begin
          wait_records(records_base + int'(a2), int'(a1), where);
          compare_records(int'(a2), where);
        end
        OP_FIELD:   check_record_field(index, int'(a0), int'($signed(a1)), int'($signed(a2)), where);
        OP_RESET:   pulse_rst_n(int'(a2));
        OP_READY:   u_sink.set_mode(int'(a2));
        OP_POLL: begin
          logic [31:0] d;
          int          polls = 0;
          forever begin
            reg_read(a0[7:0], d);
            if ((d & a1) == a2) break;
            polls++;
            if (polls == index) begin
              fail($sformatf("%s: register 0x%02h never reached 0x%08h under mask 0x%08h (last 0x%08h)", where, a0,
                             a2, a1, d));
              break;
            end
          end
        end
        OP_ARM:     mbist_arm();
        OP_MBIST: begin
          mbist_go();
          mbist_wait(where, 1'b1);
        end
        OP_IDLE:    wait_cycles(int'(a2));
        OP_RESTART: begin
          hold_until = 64'h7FFF_FFFF_FFFF_FFFF;
          gate = next_gate(j + 1);
          while (sample_queue.size() < 2) @(posedge clk);
          restart_write(a0[7:0], a2);
        end
        default:    fail($sformatf("%s: unknown operation %0d", where, op));
      endcase
      if (drain) gate = next_gate(j + 1);
    end
    gate = n_samples;
  endtask

  task automatic run_case(input string name);
    records_base = u_sink.records.size();
    bsel_base = bsel_log.size();
    load_case(name);
    presented = 0;
    gate = next_gate(0);
    fork
      push_samples();
      run_actions(name);
    join
    wait_queue_empty();
    wait_cycles(DRAIN_CYCLES);
    compare_records(n_records, {name, " end"});
    compare_bsel(n_bsel, {name, " end"});
    if (u_sink.records.size() - records_base != n_records) begin
      fail($sformatf("%s: %0d records in all, expected %0d", name, u_sink.records.size() - records_base,
                     n_records));
      for (int i = records_base; i < u_sink.records.size(); i++) $display("  record %0d: %s", i - records_base,
                                                                          record_text(u_sink.records[i]));
    end
    if (bsel_log.size() - bsel_base != n_bsel)
      fail($sformatf("%s: %0d beam selections in all, expected %0d", name, bsel_log.size() - bsel_base, n_bsel));
  endtask

  // COMMON END CHECKS
  task automatic check_clean(input string what);
    reg_check(OVERRUN, 32'd0, {what, ": OVERRUN"});
    reg_check_masked(STATUS, ST_ALIGN_ERR, 32'd0, {what, ": STATUS.ALIGN_ERR"});
  endtask

  // Sets up the bench-made traffic of a case (noise level, preamble beam, framing) from its parameters.
  task automatic setup_noise_from_params();
    noise_shift = int'(param(0));
    overlay_beam = int'(param(1));
    overlay_period = int'(param(2));
    overlay_offset = int'(param(3));
  endtask

  task automatic write_setup(input string what);
    // The setup actions of an SV-driven case are plain register writes.
    for (int j = 0; j < n_actions; j++) begin
      logic [159:0] a = case_actions[j + 1];
      if (int'(a[127:120]) == OP_WRITE) reg_write(a[71:64], a[31:0]);
      else fail($sformatf("%s: setup action %0d is not a write", what, j));
    end
  endtask

  // REGISTER DEFAULTS AND FIELDS
  task automatic test_registers();
    logic [7:0] unlisted[6] = '{8'h22, 8'h23, 8'h28, 8'h3F, 8'h80, 8'hFF};

    reg_check(ID, ID_VALUE, "ID");
    reg_check(CTRL, 32'h0, "CTRL reset");
    reg_check(LAG, 32'd16, "LAG reset");
    reg_check(SHIFT, 32'd8, "SHIFT reset");
    reg_check(THRESHOLD, 32'h40, "THRESHOLD reset");
    reg_check(ALPHA, 32'd6, "ALPHA reset");
    reg_check(CAP_DELAY, 32'h1000, "CAP_DELAY reset");
    reg_check(LOOP_GAIN, 32'h0108, "LOOP_GAIN reset");
    reg_check(REPORT_DIV, 32'd16, "REPORT_DIV reset");
    reg_check(STATUS, 32'h0, "STATUS reset");
    for (int a = DET_IGNORED; a <= OVERRUN; a++) reg_check(a, 32'h0, "counter reset");
    for (int i = 0; i < 8; i++) reg_check(COEFF0 + i, 32'h0, "COEFF reset");
    for (int i = 0; i < 8; i++) reg_check(PRE0 + i, 32'h0, "PRE reset");
    reg_check(NCO_FREQ, 32'h0, "NCO_FREQ reset");
    reg_check(NCO_RATE, 32'h0, "NCO_RATE reset");
    for (int b = 0; b < 4; b++) reg_check(CORR_COUNT0 + b, 32'h0, "CORR_COUNT reset");
    foreach (unlisted[i]) reg_check(unlisted[i], 32'h0, "unlisted address");

    // field widths
    reg_write(CTRL, 32'hFFFF_FFFF);
    reg_check(CTRL, 32'h7, "CTRL field");
    reg_write(CTRL, 32'h0);
    reg_write(SHIFT, 32'hFFFF_FFFF);
    reg_check(SHIFT, 32'h1F, "SHIFT field");
    reg_write(THRESHOLD, 32'hFFFF_FFFF);
    reg_check(THRESHOLD, 32'hFF, "THRESHOLD field");
    reg_write(ALPHA, 32'hFFFF_FFFF);
    reg_check(ALPHA, 32'hF, "ALPHA field");
    reg_write(CAP_DELAY, 32'hFFFF_FFFF);
    reg_check(CAP_DELAY, 32'hFFFF, "CAP_DELAY field");
    reg_write(LOOP_GAIN, 32'hFFFF_FFFF);
    reg_check(LOOP_GAIN, 32'h1F1F, "LOOP_GAIN fields");
    reg_write(REPORT_DIV, 32'hFFFF_FFFF);
    reg_check(REPORT_DIV, 32'hFF, "REPORT_DIV field");
    for (int i = 0; i < 8; i++) reg_write(COEFF0 + i, 32'h9E37_79B9 * (i + 1));
    for (int i = 0; i < 8; i++) reg_write(PRE0 + i, 32'h7F4A_7C15 * (i + 3));
    for (int i = 0; i < 8; i++) reg_check(COEFF0 + i, 32'h9E37_79B9 * (i + 1), "COEFF word");
    for (int i = 0; i < 8; i++) reg_check(PRE0 + i, 32'h7F4A_7C15 * (i + 3), "PRE word");
    reg_write(NCO_FREQ, 32'hFFAB_CDEF);
    reg_check(NCO_FREQ, 32'hABCDEF, "NCO_FREQ field");
    reg_write(NCO_FREQ, 32'h0);
    reg_write(NCO_RATE, 32'h0012_3456);
    reg_check(NCO_RATE, 32'h123456, "NCO_RATE field");
    reg_write(NCO_RATE, 32'h0);
    reg_write(NCO_FREQ, 32'h0);
    reg_check(NCO_FREQ, 32'h0, "NCO_FREQ reload");

    // lag limits
    reg_write(LAG, 32'd64);
    reg_check(LAG, 32'd64, "LAG 64");
    reg_write(LAG, 32'd1);
    reg_check(LAG, 32'd1, "LAG 1");
    reg_write(LAG, 32'd0);
    reg_check(LAG, 32'd1, "LAG write of 0 ignored");
    reg_write(LAG, 32'd65);
    reg_check(LAG, 32'd1, "LAG write of 65 ignored");
    reg_write(LAG, 32'd127);
    reg_check(LAG, 32'd1, "LAG write of 127 ignored");

    // read-only and unlisted addresses
    reg_write(ID, 32'h0);
    reg_check(ID, ID_VALUE, "ID after a write");
    reg_write(STATUS, 32'hFFFF_FFFF);
    reg_check(STATUS, 32'h0, "STATUS after a write");
    for (int a = DET_IGNORED; a <= OVERRUN; a++) begin
      reg_write(a, 32'hFFFF);
      reg_check(a, 32'h0, "counter after a write");
    end
    reg_write(CORR_COUNT0, 32'h1234);
    reg_check(CORR_COUNT0, 32'h0, "CORR_COUNT after a write");
    foreach (unlisted[i]) begin
      reg_write(unlisted[i], 32'hFFFF_FFFF);
      reg_check(unlisted[i], 32'h0, "unlisted address after a write");
    end

    // restore
    reg_write(LAG, 32'd16);
    reg_write(SHIFT, 32'd8);
    reg_write(THRESHOLD, 32'h40);
    reg_write(ALPHA, 32'd6);
    reg_write(CAP_DELAY, 32'h1000);
    reg_write(LOOP_GAIN, 32'h0108);
    reg_write(REPORT_DIV, 32'd16);
    for (int i = 0; i < 8; i++) reg_write(COEFF0 + i, 32'h0);
    for (int i = 0; i < 8; i++) reg_write(PRE0 + i, 32'h0);
  endtask

  // TAP AND REGISTERS
  task automatic test_tap();
    logic [63:0] out;
    logic [15:0] status;
    logic [3:0]  bypass_codes[4] = '{IR_BYPASS, 4'b0000, 4'b0101, 4'b1110};
    logic [3:0]  captured_ir;

    // IDCODE is selected by the reset
    u_jtag.idle(2);
    u_jtag.shift_dr(32, 64'd0, out);
    if (out[31:0] !== IDCODE) fail($sformatf("IDCODE after tp_trst_n is 0x%08h", out[31:0]));
    u_jtag.shift_ir(IR_IDCODE, captured_ir);
    if (captured_ir !== 4'b0001) fail($sformatf("Capture-IR loads %04b, expected 0001", captured_ir));
    u_jtag.shift_dr(64, 64'h0000_0000_A5C3_5A3C, out);
    if (out[31:0] !== IDCODE) fail($sformatf("IDCODE after an IR scan is 0x%08h", out[31:0]));
    if (out[63:32] !== 32'hA5C3_5A3C) fail($sformatf("IDCODE register passes 0x%08h, expected 0xA5C35A3C", out[63:32]));

    // BYPASS and the codes that select it
    foreach (bypass_codes[i]) begin
      logic [3:0] code = bypass_codes[i];
      tap_ir(code);
      u_jtag.shift_dr(9, 64'h0B2, out);
      if (out[8:0] !== {8'hB2, 1'b0}) fail($sformatf("IR %04b: bypass returns 0x%03h, expected 0x164", code, out[8:0]));
    end

    // test-logic reset through TMS
    u_jtag.reset_tap();
    u_jtag.shift_dr(32, 64'd0, out);
    if (out[31:0] !== IDCODE) fail($sformatf("IDCODE after a TMS reset is 0x%08h", out[31:0]));

    test_registers();

    // memory test on an idle block
    tap_status(status);
    if (status !== 16'h0000) fail($sformatf("MBIST_STATUS before any run is 0x%04h", status));
    mbist_run("idle memory test");
    tap_status(status);
    if (status !== 16'h0001) fail($sformatf("MBIST_STATUS after a passing run is 0x%04h", status));
    reg_check(STATUS, 32'h80, "STATUS after a passing memory test");

    // an Update-DR of 0 starts nothing
    mbist_arm();
    u_jtag.shift_dr(1, 64'd0, out);
    u_jtag.idle(20);
    tap_status(status);
    if (status !== 16'h0001) fail($sformatf("MBIST_STATUS after a start of 0 is 0x%04h", status));

    // tp_trst_n selects IDCODE again
    tap_ir(IR_BYPASS);
    #(7.0);
    tp_trst_n = 1'b0;
    #(60.0);
    tp_trst_n = 1'b1;
    u_jtag.leave_reset();
    u_jtag.shift_dr(32, 64'd0, out);
    if (out[31:0] !== IDCODE) fail($sformatf("IDCODE after tp_trst_n in BYPASS is 0x%08h", out[31:0]));
    check_clean("tap");
  endtask

  // RESETS OF ONE DOMAIN ALONE
  // Register port phases: 0 request up before the acknowledge, 1 acknowledge up before the master has seen
  // it, 2 request down with the acknowledge still up.
  function automatic string reset_name(input int which);
    string names[3] = '{"rst_n", "rp_rst_n", "tp_trst_n"};
    return names[which];
  endfunction

  task automatic pulse_reset(input int which, input realtime width);
    case (which)
      0: rst_n = 1'b0;
      1: rp_rst_n = 1'b0;
      default: tp_trst_n = 1'b0;
    endcase
    #(width);
    case (which)
      0: rst_n = 1'b1;
      1: rp_rst_n = 1'b1;
      default: tp_trst_n = 1'b1;
    endcase
  endtask

  task automatic rp_reset_case(input int which, input int phase, input bit wr, input realtime width);
    string       what = $sformatf("%s in phase %0d of a %s", reset_name(which), phase, wr ? "write" : "read");
    logic [31:0] value = 32'h60 + 32'(which * 16 + phase * 4) + 32'(wr);
    logic [31:0] data;
    logic [31:0] after;
    bit          ok;

    reg_write(THRESHOLD, 32'h40);
    u_rp.raise(wr, wr ? THRESHOLD : ID, value);
    case (phase)
      0: begin
        @(posedge rp_clk);
        #(17.0);
      end
      1: begin
        @(posedge rp_ack);
        #(5.0);
      end
      default: begin
        u_rp.wait_ack(ok, data);
        if (!ok) fail({what, ": no acknowledge before the reset"});
        if (!wr && data !== ID_VALUE) fail($sformatf("%s: read 0x%08h before the reset", what, data));
        u_rp.drop();
        #(10.0);
        if (rp_ack !== 1'b1) fail({what, ": acknowledge already low, phase not reached"});
      end
    endcase
    pulse_reset(which, width);

    if (which == 0) begin
      // the master carries on and the port completes the transfer once, after the reset
      if (phase < 2) begin
        u_rp.wait_ack(ok, data);
        if (!ok) fail({what, ": transfer not completed after the reset"});
        else if (!wr && data !== ID_VALUE) fail($sformatf("%s: read returned 0x%08h", what, data));
        u_rp.drop();
      end
      u_rp.wait_ack_low(ok);
      if (!ok) fail({what, ": acknowledge did not fall"});
      reg_read(THRESHOLD, after);
      if (after !== ((wr && phase < 2) ? value : 32'h40))
        fail($sformatf("%s: THRESHOLD is 0x%08h after the transfer, expected 0x%08h", what, after,
                       (wr && phase < 2) ? value : 32'h40));
    end
    else begin
      // the master is reset with its port and starts a new transfer at the first rp_clk edge
      if (!u_rp.aborted) fail({what, ": master not reset"});
      reg_read(THRESHOLD, after);
      if (wr && phase == 0 ? (after !== value && after !== 32'h40) : after !== (wr ? value : 32'h40))
        fail($sformatf("%s: first read after the reset returns THRESHOLD = 0x%08h", what, after));
    end

    reg_write(THRESHOLD, 32'h5A);
    reg_check(THRESHOLD, 32'h5A, {what, ": write after the reset"});
    reg_check(ID, ID_VALUE, {what, ": ID after the reset"});
  endtask

  // Memory-test handshake phases: 0 just after Update-DR, 1 after the clk side has started, 2 after the
  // request has fallen. The third kind stops tp_tck across a clk reset.
  realtime mbist_time_ns = 0.0;

  task automatic expect_no_run(input string what, input realtime span);
    logic [15:0] status;
    realtime     end_time = $realtime + span;
    while ($realtime < end_time) begin
      tap_status(status);
      if (status[1]) begin
        fail($sformatf("%s: memory test running again (MBIST_STATUS 0x%04h)", what, status));
        return;
      end
    end
  endtask

  task automatic tap_reset_case(input int which, input int phase);
    string       what = $sformatf("%s in phase %0d of a memory-test start", which == 1 ? reset_name(2) :
                                  which == 2 ? {reset_name(0), " with tp_tck stopped"} : reset_name(0), phase);
    logic [15:0] status;
    realtime     delay = phase == 0 ? 3.0 : phase == 1 ? 95.0 : 400.0;

    mbist_arm();
    mbist_go();
    if (which == 2) begin
      // one more edge raises the request even where Update-DR sets it a cycle late
      @(posedge tp_tck);
      tck_enable = 1'b0;
    end
    #(delay);
    if (which == 2) begin
      pulse_reset(0, 200.0);
      #(1000.0);
      tck_enable = 1'b1;
      u_jtag.idle(4);
    end
    else begin
      pulse_reset(which == 0 ? 0 : 2, which == 0 ? 120.0 : 60.0);
      if (which == 1) u_jtag.leave_reset();
    end

    if (which == 0 && phase == 2) begin
      // the reset aborted the run and nothing starts it again
      tap_status(status);
      if (status !== 16'h0000) fail($sformatf("%s: MBIST_STATUS 0x%04h after the reset", what, status));
      expect_no_run(what, mbist_time_ns * 1.5);
    end
    else if (which == 1 && phase == 0) begin
      // the TAP side forgot the request, which the clk side may or may not have taken
      tap_status(status);
      if (status[1]) mbist_wait(what, 1'b1, 1'b1);
      expect_no_run(what, mbist_time_ns * 1.5);
    end
    else begin
      mbist_wait(what, 1'b1);
      expect_no_run(what, mbist_time_ns * 1.5);
    end
    check_clean(what);
  endtask

  task automatic test_resets();
    logic [31:0] data;
    logic [15:0] status;
    realtime     start;
    bit          ok;

    // one clean memory test gives the run length
    start = $realtime;
    mbist_run("reference memory test");
    mbist_time_ns = $realtime - start;

    // register port
    for (int which = 0; which < 2; which++)
      for (int phase = 0; phase < 3; phase++)
        for (int wr = 0; wr < 2; wr++) rp_reset_case(which, phase, wr[0], 120.0);

    // a 15 ns clk reset between two rp_clk edges during a write
    rp_reset_case(0, 0, 1'b1, 15.0);
    rp_reset_case(0, 1, 1'b1, 15.0);

    // a request while the clk domain is held in reset waits for it
    #(3.0);
    rst_n = 1'b0;
    u_rp.raise(1'b1, THRESHOLD, 32'h77);
    repeat (40) begin
      @(posedge rp_clk);
      if (rp_ack !== 1'b0) fail("rp_ack raised while rst_n is low");
    end
    rst_n = 1'b1;
    u_rp.wait_ack(ok, data);
    if (!ok) fail("write held over a clk reset not completed");
    u_rp.drop();
    u_rp.wait_ack_low(ok);
    reg_check(THRESHOLD, 32'h77, "write held over a clk reset");

    // memory-test handshake
    for (int which = 0; which < 2; which++)
      for (int phase = 0; phase < 3; phase++) tap_reset_case(which, phase);
    tap_reset_case(2, 0);
    tap_reset_case(2, 1);

    // a memory-test start while the clk domain is held in reset waits for it
    #(3.0);
    rst_n = 1'b0;
    mbist_arm();
    mbist_go();
    u_jtag.idle(40);
    tap_status(status);
    if (status !== 16'h0000) fail($sformatf("MBIST_STATUS 0x%04h while rst_n is low", status));
    rst_n = 1'b1;
    mbist_wait("memory test requested during a clk reset", 1'b1);
    expect_no_run("memory test requested during a clk reset", mbist_time_ns * 1.5);

    // the first tp_tck cycle after tp_trst_n
    @(negedge tp_tck);
    tp_trst_n = 1'b0;
    #(30.0);
    tp_trst_n = 1'b1;
    u_jtag.leave_reset();
    u_jtag.shift_dr(32, 64'd0, data);
    if (data !== IDCODE) fail($sformatf("IDCODE read at once after tp_trst_n is 0x%08h", data));
  endtask

  // THROUGHPUT WINDOW
  // rp_clk runs at exactly seven clk cycles here, and every read of the closing set is raised a whole
  // number of 16 rp_clk periods after its opening read. Both reads of a beam then sample the counter at
  // the same point of the four-beam schedule, so the count difference has no edge error.
  int rp_edges = 0;
  always @(posedge rp_clk) rp_edges <= rp_edges + 1;

  task automatic read_at_edge(input int edge_number, input logic [7:0] a, output logic [31:0] d,
                              output longint unsigned at_cycle);
    bit ok;
    while (rp_edges < edge_number - 1) @(posedge rp_clk);
    u_rp.raise(1'b0, a, 32'd0);
    at_cycle = cycle;
    u_rp.wait_ack(ok, d);
    u_rp.drop();
    u_rp.wait_ack_low(ok);
  endtask

  task automatic measure_throughput(input int window_edges, output real beam_msps);
    logic [31:0]     c0[4];
    logic [31:0]     c1[4];
    longint unsigned t0[4];
    longint unsigned t1[4];
    int              first = rp_edges + 4;
    beam_msps = 1.0e9;
    for (int b = 0; b < 4; b++) read_at_edge(first + 16 * b, CORR_COUNT0 + b, c0[b], t0[b]);
    for (int b = 0; b < 4; b++) read_at_edge(first + window_edges + 16 * b, CORR_COUNT0 + b, c1[b], t1[b]);
    for (int b = 0; b < 4; b++) begin
      real elapsed_ns = real'(t1[b] - t0[b]) * clk_period;
      real msps = real'(c1[b] - c0[b]) / elapsed_ns * 1000.0;
      $display("beam %0d: %0d correlations in %0d cycles, %0.4f Msps", b, c1[b] - c0[b], t1[b] - t0[b], msps);
      if (msps < beam_msps) beam_msps = msps;
    end
  endtask

  // PEAK WORKLOAD
  task automatic test_workload();
    real         beam_msps;
    int          first_record;
    int          n_det;
    int          n_ref;
    int          n_loop;
    int          f_applied;
    int          f_tolerance;
    bit          loaded = 1'b0;

    load_case("workload");
    write_setup("workload");
    setup_noise_from_params();
    f_applied = int'($signed(param(4)));
    f_tolerance = int'(param(5));
    first_record = u_sink.records.size();
    overlay_on = 1'b1;
    noise_on = 1'b1;

    // warm-up and floor seeding on all beams
    wait_cycles(16 * int'(param(6)));
    measure_throughput(16 * int'(param(7)), beam_msps);
    $display("FIGURE beam_msps %0.4f", beam_msps);
    if (beam_msps < 8.75) fail($sformatf("lowest beam rate %0.4f Msps, below 8.75", beam_msps));
    wait_cycles(16 * int'(param(9)));

    noise_on = 1'b0;
    wait_queue_empty();
    wait_cycles(DRAIN_CYCLES);

    n_det = count_type(first_record, RECORD_DET);
    n_ref = count_type(first_record, RECORD_REF);
    n_loop = count_type(first_record, RECORD_LOOP);
    $display("workload: %0d preambles, %0d DET, %0d REF, %0d LOOP records", overlay_count, n_det, n_ref, n_loop);
    for (int i = first_record; i < u_sink.records.size(); i++) begin
      logic [63:0] r = u_sink.records[i];
      if (r[59:58] != overlay_beam[1:0]) fail($sformatf("workload: record on another beam: %s", record_text(r)));
      if (r[63:60] == RECORD_REF && ($signed(r[47:24]) < f_applied - f_tolerance
                                     || $signed(r[47:24]) > f_applied + f_tolerance))
        fail($sformatf("workload: %s, applied offset %0d", record_text(r), f_applied));
      if (r[63:60] == RECORD_REF) loaded = 1'b1;
      if (r[63:60] == RECORD_LOOP && loaded && ($signed(r[47:24]) < f_applied - int'(param(8))
                                                || $signed(r[47:24]) > f_applied + int'(param(8))))
        fail($sformatf("workload: %s after the loop load, applied offset %0d", record_text(r), f_applied));
    end
    if (n_det < 1 || n_ref < 1 || n_loop < 1) fail("workload: expected a detection, a refinement and loop reports");
    if (u_sink.records.size() > first_record && u_sink.records[first_record][63:60] != RECORD_DET)
      fail("workload: first record is not the detection");
    if (bsel_log.size() < 1 || bsel_log[0] !== overlay_beam[1:0]) fail("workload: beam select did not follow");
    reg_check_range(NCO_FREQ, 24, longint'(f_applied) - longint'(param(8)), longint'(f_applied) + longint'(param(8)),
                    "workload: tracked frequency");
    check_clean("workload");
  endtask

  // MODEL-DRIVEN CASES
  task automatic test_capture();
    run_case("loop");
    check_clean("loop");

    // the loop leaves the oscillator running, and the capture case starts from reset
    pulse_rst_n(20);
    run_case("capture");
    check_clean("capture");
  endtask

  task automatic test_warmup();
    run_case("warmup");
    check_clean("warmup");
  endtask

  task automatic test_shift();
    run_case("shift");
    check_clean("shift");
  endtask

  // MEMORY TEST IN MID-TRAFFIC
  task automatic test_mbist();
    logic [31:0] count;
    logic [31:0] status;
    int          first_record;
    int          first_bsel;
    int          start;

    load_case("mbist");
    write_setup("mbist");
    setup_noise_from_params();
    noise_on = 1'b1;
    wait_cycles(16 * int'(param(6)));
    reg_read(CORR_COUNT0, count);
    if (count == 0) fail("mbist: no correlations before the memory test");

    mbist_run("memory test in mid-traffic");
    reg_read(CORR_COUNT0, count);
    if (count !== 32'd0) fail($sformatf("mbist: CORR_COUNT0 is %0d just after the test, warm-up not restarted", count));
    reg_read(STATUS, status);
    if (status[8:6] !== 3'b010) fail($sformatf("mbist: STATUS 0x%08h after the test", status));

    // correlations resume and a preamble is found again
    wait_cycles(16 * int'(param(6)));
    reg_read(CORR_COUNT0, count);
    if (count < 16) fail($sformatf("mbist: CORR_COUNT0 is %0d after the warm-up", count));
    first_record = u_sink.records.size();
    first_bsel = bsel_log.size();
    overlay_offset = beam_count[overlay_beam] + 8;
    overlay_first = overlay_offset;
    overlay_on = 1'b1;
    wait_records(first_record + 1, 16 * 4 * 400, "mbist: detection after the test");
    overlay_on = 1'b0;
    noise_on = 1'b0;
    wait_queue_empty();
    wait_cycles(DRAIN_CYCLES);
    if (u_sink.records.size() > first_record) begin
      logic [63:0] r = u_sink.records[first_record];
      if (r[63:60] != RECORD_DET || r[59:58] != overlay_beam[1:0] || {r[47:24], r[23:16]} < param(5))
        fail($sformatf("mbist: %s after the test", record_text(r)));
    end
    if (bsel_log.size() != first_bsel + 1 || bsel_log[first_bsel] !== overlay_beam[1:0])
      fail("mbist: beam select after the test");
    check_clean("mbist");

    // a memory test during capture and during refinement
    run_case("mbist_abort");
    check_clean("mbist_abort");
  endtask

  // RESULT STREAM BACKPRESSURE
  task automatic test_stream();
    int first_record;
    int first_bsel;
    int flushed;
    logic [31:0] drop_det;
    logic [31:0] drop_loop;

    run_case("stream");

    // loop reports against a stalled and a toggling stream
    load_case("stream_loop");
    write_setup("stream_loop");
    reg_write(CLEAR, 32'd1);
    setup_noise_from_params();
    first_record = u_sink.records.size();
    first_bsel = bsel_log.size();
    overlay_offset = beam_count[overlay_beam] + int'(param(3));
    overlay_first = overlay_offset;
    overlay_on = 1'b1;
    noise_on = 1'b1;
    u_sink.set_mode(READY_TOGGLE);
    while (overlay_count < 2) @(posedge clk);
    u_sink.set_mode(READY_LOW);
    while (overlay_count < 9) @(posedge clk);
    wait_cycles(16 * 4 * 160);
    flushed = u_sink.records.size();
    u_sink.set_mode(READY_RANDOM);
    wait_cycles(64);
    flushed = u_sink.records.size() - flushed;
    if (flushed < 2 || flushed > 6)
      fail($sformatf("stream: %0d records released after a long stall, expected 2 to 6", flushed));
    while (overlay_count < 11) @(posedge clk);
    wait_cycles(16 * 4 * 160);
    noise_on = 1'b0;
    overlay_on = 1'b0;
    wait_queue_empty();
    wait_cycles(DRAIN_CYCLES);
    u_sink.set_mode(READY_ALWAYS);
    wait_cycles(16);

    reg_read(DROP_DET, drop_det);
    reg_read(DROP_LOOP, drop_loop);
    $display("stream: %0d DET and %0d LOOP records, %0d beam selections, DROP_DET %0d, DROP_LOOP %0d",
             count_type(first_record, RECORD_DET), count_type(first_record, RECORD_LOOP),
             bsel_log.size() - first_bsel, drop_det, drop_loop);
    if (count_type(first_record, RECORD_DET) + int'(drop_det) != bsel_log.size() - first_bsel)
      fail("stream: DET records and DROP_DET do not add up to the detections");
    if (drop_det == 0) fail("stream: no DET dropped during the stall");
    if (drop_loop == 0) fail("stream: no LOOP report replaced during the stall");
    if (count_type(first_record, RECORD_LOOP) == 0) fail("stream: no LOOP record");
    if (count_type(first_record, RECORD_REF) != 0) fail("stream: REF record without capture");
    for (int i = first_record; i < u_sink.records.size(); i++)
      if (u_sink.records[i][59:58] != overlay_beam[1:0])
        fail($sformatf("stream: %s on another beam", record_text(u_sink.records[i])));
    if (u_sink.low_cycles_with_valid == 0) fail("stream: no record ever waited on dm_ready");

    // a reset in mid-traffic clears the oscillator and the drop counters
    reg_write(NCO_RATE, 32'h0000_0123);
    reg_check(NCO_RATE, 32'h0000_0123, "stream: NCO_RATE before the reset");
    pulse_rst_n(20);
    reg_check(NCO_RATE, 32'h0, "stream: NCO_RATE after a reset");
    reg_check(NCO_FREQ, 32'h0, "stream: NCO_FREQ after a reset");
    reg_check(DROP_DET, 32'h0, "stream: DROP_DET after a reset");
    reg_check(DROP_LOOP, 32'h0, "stream: DROP_LOOP after a reset");
    check_clean("stream");
  endtask

  // REFINEMENT REFERENCE
  // S and f_est of a 128-sample window, worked out as the refinement does, so that a REF record
  // shows which samples were captured.
  int          cordic_table[15];
  logic [95:0] window[128];
  logic [31:0] pre_words[8];

  // The CORDIC steps and the lags run to bounds held in variables, so that the compiler keeps these
  // loops rolled. Unrolled into every call, they made up much of the bench's compiled code.
  int          cordic_steps = 15;
  int          refine_lags = 8;

  initial
    for (int i = 0; i < 15; i++)
      cordic_table[i] = int'($floor($atan(1.0 / (2.0 ** i)) * 65536.0 / (2.0 * 3.14159265358979) + 0.5));

  function automatic longint wrap(input longint v, input int bits);
    return (v <<< (64 - bits)) >>> (64 - bits);
  endfunction

  function automatic longint magnitude(input longint v);
    return v < 0 ? -v : v;
  endfunction

  function automatic int cordic_angle(input longint i, input longint q);
    int     k = 0;
    longint x;
    longint y;
    longint z = 0;
    while (k < 18 && (magnitude(i >>> k) >= (64'sd1 << 21) || magnitude(q >>> k) >= (64'sd1 << 21))) k++;
    x = wrap(i >>> k, 24);
    y = wrap(q >>> k, 24);
    if (x < 0) begin
      x = wrap(-x, 24);
      y = wrap(-y, 24);
      z = 'h8000;
    end
    for (int step = 0; step < cordic_steps; step++) begin
      longint next_x;
      longint next_y;
      if (y >= 0) begin
        next_x = x + (y >>> step);
        next_y = y - (x >>> step);
        z += cordic_table[step];
      end
      else begin
        next_x = x - (y >>> step);
        next_y = y + (x >>> step);
        z -= cordic_table[step];
      end
      x = wrap(next_x, 24);
      y = wrap(next_y, 24);
    end
    return int'(wrap(z, 16));
  endfunction

  // Refines window[] with the preamble codes in pre_words[].
  task automatic refine_window(output int s, output int f_est);
    longint z_i[4][128];
    longint z_q[4][128];
    longint total = 0;
    for (int k = 0; k < 4; k++)
      for (int n = 0; n < 128; n++) begin
        longint i = longint'($signed(window[n][24*k+12 +: 12]));
        longint q = longint'($signed(window[n][24*k +: 12]));
        case ((4 - int'(pre_words[n / 16][2*(n % 16) +: 2])) % 4)
          0: begin z_i[k][n] = i;  z_q[k][n] = q;  end
          1: begin z_i[k][n] = -q; z_q[k][n] = i;  end
          2: begin z_i[k][n] = -i; z_q[k][n] = -q; end
          default: begin z_i[k][n] = q; z_q[k][n] = -i; end
        endcase
      end
    for (int m = 1; m <= refine_lags; m++) begin
      longint r_i = 0;
      longint r_q = 0;
      for (int k = 0; k < 4; k++)
        for (int n = m; n < 128; n++) begin
          r_i += z_i[k][n] * z_i[k][n-m] + z_q[k][n] * z_q[k][n-m];
          r_q += z_q[k][n] * z_i[k][n-m] - z_i[k][n] * z_q[k][n-m];
        end
      total += cordic_angle(wrap(r_i, 40), wrap(r_q, 40));
    end
    total = wrap(total, 19);
    s = int'(total);
    f_est = int'(wrap((total * 455 + 512) >>> 10, 24));
  endtask

  // CAPTURE AFTER AN OVERRUN
  // A preamble repeats every frame on one beam and CAP_DELAY is the frame less 127. One sample of that
  // beam comes three cycles early between the detection and the next preamble, and the partitions drop
  // it. The capture must still start at the next preamble's first sample, counted in the samples that
  // the partitions take, so the REF record must carry S and f_est of exactly those 128 samples.
  task automatic test_overrun();
    localparam int HOLD_SAMPLES = 128;
    int          first_record;
    int          det_at = -1;
    int          ref_at = -1;
    int          frame;
    int          first;
    int          s_expected;
    int          f_expected;
    int          f_applied;
    int          f_tolerance;
    int          waited = 0;
    logic [31:0] status;
    logic [63:0] r;

    load_case("workload");
    write_setup("workload");
    reg_write(CTRL, 32'h3);
    setup_noise_from_params();
    frame = overlay_period;
    first = overlay_offset + frame;
    f_applied = int'($signed(param(4)));
    f_tolerance = int'(param(5));
    reg_check(CAP_DELAY, 32'(frame - 127), "overrun: CAP_DELAY");
    for (int i = 0; i < 8; i++) reg_read(PRE0 + i, pre_words[i]);
    for (int n = 0; n < 128; n++) window[n] = preamble[n];
    refine_window(s_expected, f_expected);
    $display("overrun: capture expected from beam %0d sample %0d, S %0d, f_est %0d", overlay_beam, first,
             s_expected, f_expected);
    if (f_expected < f_applied - f_tolerance || f_expected > f_applied + f_tolerance)
      fail($sformatf("overrun: reference f_est %0d of the preamble is off the applied %0d", f_expected, f_applied));

    // detection of the first preamble
    first_record = u_sink.records.size();
    history_on = 1'b1;
    overlay_on = 1'b1;
    noise_on = 1'b1;
    wait_records(first_record + 1, 16 * (overlay_offset + 128 + HOLD_SAMPLES + 64), "overrun: detection");
    if (u_sink.records.size() > first_record) begin
      r = u_sink.records[first_record];
      $display("overrun: %s at beam sample %0d", record_text(r), beam_count[overlay_beam]);
      if (r[63:60] != RECORD_DET || r[59:58] != overlay_beam[1:0])
        fail($sformatf("overrun: first record %s", record_text(r)));
      if (r[15:0] != 16'(overlay_offset + 127))
        fail($sformatf("overrun: n_peak %0d is not the preamble's last sample %0d", r[15:0], overlay_offset + 127));
    end

    // the early sample, ahead of the capture start
    send_early(overlay_beam[1:0]);
    $display("overrun: early sample of beam %0d sent after beam sample %0d", overlay_beam, beam_count[overlay_beam]);
    if (beam_count[overlay_beam] >= first - 8) fail("overrun: early sample too close to the capture start");
    reg_check(OVERRUN, 32'd4, "overrun: OVERRUN after the early sample");
    reg_read(STATUS, status);
    if (status[4:2] !== 3'b001) fail($sformatf("overrun: STATUS 0x%08h, capture not armed", status));

    // capture of the second preamble and its refinement
    while (overlay_count < 2) @(posedge clk);
    overlay_on = 1'b0;
    while (count_type(first_record, RECORD_REF) == 0 && waited < 16 * 600) begin
      @(posedge clk);
      waited++;
    end
    noise_on = 1'b0;
    wait_queue_empty();
    wait_cycles(DRAIN_CYCLES);

    for (int i = first_record; i < u_sink.records.size(); i++)
      if (u_sink.records[i][63:60] == RECORD_REF && ref_at < 0) ref_at = i;
    if (ref_at < 0) fail("overrun: no REF record");
    else begin
      int s_seen;
      int f_seen;
      r = u_sink.records[ref_at];
      s_seen = int'($signed(r[15:0]));
      f_seen = int'($signed(r[47:24]));
      $display("overrun: %s", record_text(r));
      if (r[59:58] != overlay_beam[1:0] || s_seen != int'(16'(s_expected)) || f_seen != f_expected) begin
        fail($sformatf("overrun: %s, expected S %0d and f_est %0d of the window from sample %0d", record_text(r),
                       $signed(16'(s_expected)), f_expected, first));
        // name the window that was taken, if it is a shifted one
        for (int shift = -3; shift <= 3; shift++) begin
          int s_shifted;
          int f_shifted;
          if (shift == 0) continue;
          for (int n = 0; n < 128; n++) window[n] = beam_history[first + shift + n];
          refine_window(s_shifted, f_shifted);
          if (int'(16'(s_shifted)) == s_seen && f_shifted == f_seen)
            $display("overrun: the REF record matches the window from sample %0d, %0d from the preamble's first",
                     first + shift, shift);
        end
      end
      if (f_seen < f_applied - f_tolerance || f_seen > f_applied + f_tolerance)
        fail($sformatf("overrun: f_est %0d off the applied offset %0d by more than %0d", f_seen, f_applied,
                       f_tolerance));
    end
    reg_check(OVERRUN, 32'd4, "overrun: OVERRUN at the end");
    reg_check_masked(STATUS, ST_ALIGN_ERR, 32'd0, "overrun: STATUS.ALIGN_ERR");
    history_on = 1'b0;
  endtask

  // DOPPLER RATE TRACKING
  // The preamble repeats back to back on one beam with a carrier of 20 kHz - 718 Hz/s x t, the Doppler
  // at the closest approach of a pass. After the loop is loaded from the refinement it settles, and
  // the LOOP records of the window that follows must hold the ramp: their mean rate within the
  // tolerance, and every freq within 2 LSB of the Doppler at the record's time.
  task automatic test_doppler();
    localparam real CLK_HZ = 140.0e6;
    localparam int  MIN_RECORDS = 70;
    real             freq_lsb_hz = CLK_HZ / 16777216.0;
    real             rate_lsb_hz = CLK_HZ * CLK_HZ / (2.0 ** 56);
    real             start_hz;
    real             ramp_hz_per_s;
    longint          settle_cycles;
    longint          window_cycles;
    real             ramp_lsb;
    real             rate_tolerance;
    real             freq_tolerance;
    logic [31:0]     d;
    logic [63:0]     r;
    longint unsigned stamps[$];
    int              first_record;
    int              ref_at = -1;
    longint          load_cycle = -1;
    longint          window_start;
    int              in_window = 0;
    real             rate_sum = 0.0;
    real             worst_freq = 0.0;
    int              freq_misses = 0;
    int              loop_records = 0;
    int              last_loop = -1;
    bit              stamping = 1'b1;

    if (watchdog_us < 20000.0) watchdog_us = 20000.0;

    // settings, with LOOP_GAIN left at reset
    load_case("doppler");
    write_setup("doppler");
    for (int i = 0; i < 8; i++) reg_read(PRE0 + i, pre_words[i]);
    for (int n = 0; n < 128; n++) ramp_codes[n] = pre_words[n / 16][2*(n % 16) +: 2];
    reg_read(LOOP_GAIN, d);
    $display("doppler: LOOP_GAIN 0x%04h (KF %0d, KR %0d)", d[15:0], d[4:0], d[12:8]);
    noise_shift = int'(param(0));
    overlay_beam = int'(param(1));
    overlay_period = int'(param(2));
    ramp_amplitude = real'(param(3));
    dither_shift = int'(param(4));
    start_hz = real'(param(5));
    ramp_hz_per_s = real'($signed(param(6)));
    settle_cycles = longint'(param(7));
    window_cycles = longint'(param(8));
    ramp_lsb = real'($signed(param(9)));
    rate_tolerance = real'(param(10));
    freq_tolerance = real'(param(11));

    // ramp
    overlay_offset = beam_count[overlay_beam];
    overlay_first = overlay_offset;
    ramp_freq = start_hz / CLK_HZ;
    ramp_rate = ramp_hz_per_s / (CLK_HZ * CLK_HZ);
    first_record = u_sink.records.size();
    ramp_on = 1'b1;
    overlay_on = 1'b1;
    noise_on = 1'b1;

    fork
      while (stamping) begin
        @(posedge clk);
        while (stamps.size() < u_sink.records.size() - first_record) stamps.push_back(cycle);
      end
    join_none

    // detection, capture and load
    wait_records(first_record + 1, 16 * 128 * 12, "doppler: detection");
    if (u_sink.records.size() > first_record) $display("doppler: %s", record_text(u_sink.records[first_record]));
    reg_write(CTRL, 32'h4);
    while (load_cycle < 0 && cycle < ramp_origin + 16 * 128 * 24) begin
      @(posedge clk);
      for (int i = first_record; i < u_sink.records.size(); i++)
        if (u_sink.records[i][63:60] == RECORD_REF && load_cycle < 0) begin
          ref_at = i;
          load_cycle = longint'(cycle);
        end
    end
    if (load_cycle < 0) begin
      fail("doppler: no REF record, the loop was never loaded");
      stamping = 1'b0;
      return;
    end
    $display("doppler: %s at cycle %0d of the ramp, Doppler %0.1f Hz", record_text(u_sink.records[ref_at]),
             load_cycle - ramp_origin, start_hz + ramp_hz_per_s * real'(load_cycle - ramp_origin) / CLK_HZ);

    // settling and window
    window_start = load_cycle + settle_cycles;
    while (cycle < window_start + window_cycles) @(posedge clk);
    wait_cycles(2);
    stamping = 1'b0;
    reg_read(NCO_FREQ, d);
    $display("doppler: NCO_FREQ %0d, Doppler %0.2f LSB", $signed(d[23:0]),
             (start_hz + ramp_hz_per_s * real'(longint'(cycle) - ramp_origin) / CLK_HZ) / freq_lsb_hz);
    reg_read(NCO_RATE, d);
    $display("doppler: NCO_RATE %0d (%0.1f Hz/s), ramp %0.1f LSB", $signed(d[23:0]),
             real'($signed(d[23:0])) * rate_lsb_hz, ramp_lsb);
    noise_on = 1'b0;
    overlay_on = 1'b0;
    ramp_on = 1'b0;
    wait_queue_empty();

    // window of LOOP records
    for (int i = 0; i < stamps.size(); i++) begin
      longint at = longint'(stamps[i]);
      real    doppler_lsb;
      real    miss;
      r = u_sink.records[first_record + i];
      if (r[63:60] == RECORD_LOOP && at >= load_cycle) begin
        loop_records++;
        last_loop = i;
      end
      if (r[63:60] != RECORD_LOOP || at < window_start || at >= window_start + window_cycles) continue;
      in_window++;
      rate_sum += real'($signed(r[23:0]));
      doppler_lsb = (start_hz + ramp_hz_per_s * real'(at - ramp_origin) / CLK_HZ) / freq_lsb_hz;
      miss = real'($signed(r[47:24])) - doppler_lsb;
      if (miss > freq_tolerance || miss < -freq_tolerance) begin
        freq_misses++;
        if (freq_misses <= 4)
          fail($sformatf("doppler: %s at cycle %0d after the load, Doppler %0.2f LSB, off by %0.2f LSB",
                         record_text(r), at - load_cycle, doppler_lsb, miss));
      end
      if (miss > worst_freq || -miss > worst_freq) worst_freq = miss < 0.0 ? -miss : miss;
    end
    $display("doppler: %0d LOOP records after the load, the last %s at cycle %0d after it", loop_records,
             last_loop < 0 ? "none" : record_text(u_sink.records[first_record + last_loop]),
             last_loop < 0 ? 0 : longint'(stamps[last_loop]) - load_cycle);
    if (freq_misses > 4)
      fail($sformatf("doppler: %0d LOOP records of the window off the Doppler by more than %0.0f LSB", freq_misses,
                     freq_tolerance));
    if (in_window < MIN_RECORDS)
      fail($sformatf("doppler: %0d LOOP records in the window, expected about 73", in_window));
    if (in_window > 0) begin
      real mean_lsb = rate_sum / real'(in_window);
      $display("doppler: %0d LOOP records in the window, mean rate %0.1f LSB (%0.1f Hz/s), worst freq miss %0.2f LSB",
               in_window, mean_lsb, mean_lsb * rate_lsb_hz, worst_freq);
      if (mean_lsb < ramp_lsb - rate_tolerance || mean_lsb > ramp_lsb + rate_tolerance)
        fail($sformatf("doppler: mean rate of the window %0.1f LSB (%0.1f Hz/s), ramp %0.0f LSB +-%0.0f", mean_lsb,
                       mean_lsb * rate_lsb_hz, ramp_lsb, rate_tolerance));
    end
    reg_check(OVERRUN, 32'd0, "doppler: OVERRUN");
    reg_check_masked(STATUS, ST_ALIGN_ERR, 32'd0, "doppler: STATUS.ALIGN_ERR");
  endtask

  // ADMISSION WITH THE CAPTURE ARMED
  // A LAG write whose restart meets a sample of the armed beam one cycle after the sample before it,
  // then spurious samples inside a capture window and ahead of it. The model gives every record.
  task automatic test_admission();
    measure_restart_offset(0, 40);
    pulse_rst_n(20);
    run_case("restart_pair");
    check_clean("restart_pair");
    pulse_rst_n(20);
    run_case("window_overrun");
    reg_check_masked(STATUS, ST_ALIGN_ERR, 32'd0, "window_overrun: STATUS.ALIGN_ERR");
    pulse_rst_n(20);
    run_case("capture_overrun");
    reg_check_masked(STATUS, ST_ALIGN_ERR, 32'd0, "capture_overrun: STATUS.ALIGN_ERR");
  endtask

  // LOOP HOLD BY SAMPLES
  // The case is made at eight cycles per sample, so the selected beam comes every 32 cycles.
  task automatic test_hold();
    load_case("loop_hold");
    sample_gap = int'(param(0));
    run_case("loop_hold");
    sample_gap = 4;
    check_clean("loop_hold");
  endtask

  // OSCILLATOR UNITS AND TICKS
  // NCO_FREQ is read against the oscillator's cycle rules (specification, Oscillator), run here on
  // freq, fraction and rate for each guess of the tick phase and of a one-cycle error of NCO_FREQ and
  // NCO_RATE writes against the ticks. Cycles are those of each access's raise, so that a read and a
  // write raised in one cycle are performed in one cycle. Reads are raised where the remaining
  // guesses disagree most, or else just before the next change, and each read removes the guesses it
  // contradicts. The run must end with one tick phase and writes on time.
  localparam int MASK24 = 32'hFF_FFFF;

  typedef struct {
    bit     alive;
    int     phase;                           // ticks in the cycles equal to phase modulo 256
    int     freq_late;                       // cycles that an NCO_FREQ write acts after its raise
    int     rate_late;
    longint at;                              // the state below is that at the start of this cycle
    int     freq;
    int     fraction;
    int     rate;
    bit     due;                             // a tick's sign and carry enter freq at the end of due_at
    longint due_at;
    int     due_add;
  } nco_guess_t;

  nco_guess_t nco_guesses[$];
  longint     nco_read_at[$];
  int         nco_read_value[$];
  bit         nco_after = 1'b0;              // the next change read just after it rather than before
  localparam int NCO_READ_EDGES = 10;        // rp_clk edges that a read and its gap take

  function automatic longint next_tick(input longint from, input int phase);
    longint r = (longint'(phase) - from) % 256;
    return from + (r < 0 ? r + 256 : r);
  endfunction

  function automatic nco_guess_t nco_run(input nco_guess_t g, input longint to);
    forever begin
      longint      tick;
      logic [24:0] sum;
      if (g.due && g.due_at < to) begin
        g.freq = (g.freq + g.due_add) & MASK24;
        g.due = 1'b0;
      end
      tick = next_tick(g.at, g.phase);
      if (tick >= to) break;
      sum = 25'(g.fraction) + 25'(g.rate);
      g.fraction = int'(sum[23:0]);
      g.due = 1'b1;
      g.due_at = tick + 1;
      g.due_add = (g.rate[23] ? MASK24 : 0) + int'(sum[24]);
      g.at = tick + 1;
    end
    if (to > g.at) g.at = to;
    return g;
  endfunction

  function automatic nco_guess_t nco_apply(input nco_guess_t g, input bit rate_reg, input longint raised,
                                           input int value);
    if (!rate_reg) begin
      // the tick of the write's cycle and every carry still due are dropped
      g = nco_run(g, raised + g.freq_late);
      g.freq = value & MASK24;
      g.fraction = 0;
      g.due = 1'b0;
      g.at = raised + g.freq_late + 1;
    end
    else begin
      // a tick in the write's cycle adds the old rate
      g = nco_run(g, raised + g.rate_late + 1);
      g.rate = value & MASK24;
    end
    return g;
  endfunction

  function automatic int nco_alive();
    int n = 0;
    foreach (nco_guesses[i]) n += int'(nco_guesses[i].alive);
    return n;
  endfunction

  task automatic nco_write(input bit rate_reg, input int value, input longint at);
    logic [31:0] unused;
    timed_access(1'b1, rate_reg ? NCO_RATE : NCO_FREQ, 32'(value), at, 1'b1, unused);
    foreach (nco_guesses[i])
      if (nco_guesses[i].alive) nco_guesses[i] = nco_apply(nco_guesses[i], rate_reg, at, value);
  endtask

  // index of the first live guess
  function automatic int nco_first();
    foreach (nco_guesses[i]) if (nco_guesses[i].alive) return i;
    return -1;
  endfunction

  // first cycle from `from` on in which a guess reads otherwise than in `from`, at most `limit`
  function automatic longint nco_next_change(input nco_guess_t g, input longint from, input longint limit);
    nco_guess_t h = nco_run(g, from);
    int         value = h.freq;
    longint     at = from;
    while (at < limit) begin
      at = h.due ? h.due_at + 1 : next_tick(h.at, h.phase) + 2;
      h = nco_run(h, at);
      if (h.freq != value) return at;
    end
    return limit;
  endfunction

  task automatic nco_read();
    longint      first_edge = next_fall(longint'(cycle) + 1);
    longint      limit = first_edge + 7 * 600;
    longint      at = first_edge;
    longint      changes[$];
    int          lead = nco_first();
    int          lead_value = lead < 0 ? 0 : nco_run(nco_guesses[lead], first_edge).freq;
    bit          split = 1'b0;
    logic [31:0] data;
    int          alive_before;

    // The read goes at once when the live guesses disagree now or have changed since the last read.
    // Otherwise it goes on the edge by which half of them have changed. When they all change
    // together, it goes on the last edge before the change or on the first after it, in turn, with
    // one more read ahead of the latter, so that every change is read on both sides.
    foreach (nco_guesses[i])
      if (nco_guesses[i].alive) begin
        if (nco_run(nco_guesses[i], first_edge).freq != lead_value) split = 1'b1;
        changes.push_back(nco_next_change(nco_guesses[i], first_edge, limit));
      end
    if (nco_read_value.size() > 0 && lead_value != nco_read_value[nco_read_value.size() - 1]) split = 1'b1;
    if (!split && changes.size() > 0) begin
      longint last_change;
      changes.sort();
      last_change = changes[changes.size() - 1];
      at = next_fall(changes[(changes.size() - 1) / 2]);
      if (at >= last_change) at = next_fall(changes[0]);
      if (at >= last_change) begin
        if (changes[0] >= limit) at = limit;
        else if (!nco_after) begin
          at = next_fall(changes[0]) - 7;
          nco_after = 1'b1;
        end
        else if (next_fall(changes[0]) - first_edge >= 7 * NCO_READ_EDGES)
          at = next_fall(changes[0]) - 7 * NCO_READ_EDGES;
        else begin
          at = next_fall(changes[0]);
          nco_after = 1'b0;
        end
      end
      if (at < first_edge) at = first_edge;
    end

    timed_access(1'b0, NCO_FREQ, 32'd0, at, 1'b1, data);
    nco_read_at.push_back(at);
    nco_read_value.push_back(int'(data[23:0]));
    alive_before = nco_alive();
    foreach (nco_guesses[i]) begin
      if (!nco_guesses[i].alive) continue;
      nco_guesses[i] = nco_run(nco_guesses[i], at);
      if (nco_guesses[i].freq != int'(data[23:0])) nco_guesses[i].alive = 1'b0;
    end
    if (alive_before > 0 && nco_alive() == 0) begin
      fail($sformatf("nco: NCO_FREQ reads %0d in cycle %0d, which no guess gives (the last gave %0d)",
                     $signed(data[23:0]), at, $signed(24'(nco_run(nco_guesses[lead], at).freq))));
      foreach (nco_guesses[i])
        if (nco_guesses[i].phase == nco_guesses[lead].phase)
          $display("  guess phase %0d, writes late by %0d (NCO_FREQ) and %0d (NCO_RATE): %0d", nco_guesses[i].phase,
                   nco_guesses[i].freq_late, nco_guesses[i].rate_late, $signed(24'(nco_run(nco_guesses[i], at).freq)));
    end
  endtask

  task automatic nco_reads_until(input longint stop);
    while (longint'(cycle) < stop && nco_alive() > 0) nco_read();
  endtask

  // the first falling rp_clk edge from cycle `from` on that lies delta cycles after a tick of the fit
  function automatic longint nco_probe(input longint from, input int delta, input bit carrying);
    int     lead = nco_first();
    longint at = next_fall(from);
    for (int k = 0; k < 4096 && lead >= 0; k++) begin
      longint tick = at - delta;
      if (((tick - nco_guesses[lead].phase) % 256 + 256) % 256 == 0) begin
        nco_guess_t g = nco_run(nco_guesses[lead], tick);
        if (!carrying || g.fraction + g.rate >= 32'h100_0000) return at;
      end
      at += 7;
    end
    return at;
  endfunction

  task automatic nco_settle(input int rate_value);
    nco_write(1'b1, rate_value, next_fall(longint'(cycle) + 1));
    nco_write(1'b0, 0, next_fall(longint'(cycle) + 1));
  endtask

  // the changes of freq between reads, with the cycle of each in the fit
  task automatic nco_transitions(input nco_guess_t start[$], input int from, input string what);
    int     lead = nco_first();
    longint last = -1;
    for (int i = from + 1; i < nco_read_value.size() && lead >= 0; i++)
      if (nco_read_value[i] != nco_read_value[i - 1]) begin
        longint fitted = nco_next_change(start[lead], nco_read_at[i - 1], nco_read_at[i] + 1);
        $display("nco: %s: freq %0d to %0d in cycle %0d of the fit%s, read in cycles %0d and %0d", what,
                 $signed(24'(nco_read_value[i - 1])), $signed(24'(nco_read_value[i])), fitted,
                 last < 0 ? "" : $sformatf(", %0d after the last", fitted - last), nco_read_at[i - 1], nco_read_at[i]);
        last = fitted;
      end
  endtask

  task automatic test_nco();
    nco_guess_t start[$];
    int     mark;
    int     lead;
    int     phases[$];
    longint at;

    // every tick phase, with writes early, on time and late
    for (int phase = 0; phase < 256; phase++)
      for (int freq_late = -1; freq_late <= 1; freq_late++)
        for (int rate_late = -1; rate_late <= 1; rate_late++) begin
          nco_guess_t g;
          g.alive = 1'b1;
          g.phase = phase;
          g.freq_late = freq_late;
          g.rate_late = rate_late;
          g.at = 0;
          g.freq = 0;
          g.fraction = 0;
          g.rate = 0;
          g.due = 1'b0;
          g.due_at = 0;
          g.due_add = 0;
          nco_guesses.push_back(g);
        end
    @(negedge rp_clk);
    fall_origin = longint'(cycle);

    // NCO_RATE = 2^20 from freq 0: one LSB every 4,096 cycles
    nco_settle(32'h10_0000);
    mark = nco_read_value.size();
    start = nco_guesses;
    nco_reads_until(longint'(cycle) + 12 * 4096 + 300);
    nco_transitions(start, mark, "rate 2^20");
    lead = nco_first();
    foreach (nco_guesses[i])
      if (nco_guesses[i].alive && (phases.size() == 0 || phases[phases.size() - 1] != nco_guesses[i].phase))
        phases.push_back(nco_guesses[i].phase);
    if (phases.size() != 1) begin
      fail($sformatf("nco: %0d tick phases fit the reads of the 2^20 rate, expected one", phases.size()));
      return;
    end
    $display("nco: ticks in the cycles %0d modulo 256, counted at the raise of an access", phases[0]);

    // NCO_FREQ writes a cycle before, in and after a tick, at rate 2^20
    for (int delta = -1; delta <= 1; delta++) begin
      at = nco_probe(longint'(cycle) + 1, delta, 1'b0);
      nco_write(1'b0, 0, at);
      nco_reads_until(at + 4096 + 600);
    end

    // NCO_FREQ writes in a tick that carries and in the cycle after it, at rate 2^23 - 1
    nco_settle(32'h7F_FFFF);
    for (int delta = 0; delta <= 1; delta++) begin
      at = nco_probe(longint'(cycle) + 1, delta, 1'b1);
      nco_write(1'b0, 0, at);
      nco_reads_until(at + 1200);
    end

    // NCO_RATE writes of -2^20 a cycle before, in and after a tick, from rate 0
    for (int delta = -1; delta <= 1; delta++) begin
      nco_settle(0);
      at = nco_probe(longint'(cycle) + 1, delta, 1'b0);
      nco_write(1'b1, 32'hF0_0000, at);
      nco_reads_until(at + 700);
    end

    // a tick in an NCO_RATE write's cycle passes the old rate's sign
    nco_settle(32'hF0_0000);
    at = nco_probe(longint'(cycle) + 2000, 0, 1'b0);
    nco_write(1'b1, 32'h10_0000, at);
    nco_reads_until(at + 700);
    at = nco_probe(longint'(cycle) + 2000, 0, 1'b0);
    nco_write(1'b1, 32'hF0_0000, at);
    nco_reads_until(at + 700);

    // NCO_RATE = -2^20 from freq 0: one LSB down after the first tick, then every 4,096 cycles
    nco_settle(32'hF0_0000);
    mark = nco_read_value.size();
    start = nco_guesses;
    nco_reads_until(longint'(cycle) + 8 * 4096 + 300);
    nco_transitions(start, mark, "rate -2^20");

    // verdict
    lead = nco_first();
    $display("nco: %0d reads, %0d of %0d guesses left", nco_read_value.size(), nco_alive(), nco_guesses.size());
    foreach (nco_guesses[i])
      if (nco_guesses[i].alive)
        $display("nco: guess left: ticks at %0d, NCO_FREQ writes %0d and NCO_RATE writes %0d cycles late",
                 nco_guesses[i].phase, nco_guesses[i].freq_late, nco_guesses[i].rate_late);
    if (nco_alive() != 1) fail($sformatf("nco: %0d guesses fit every read, expected one", nco_alive()));
    else if (nco_guesses[lead].freq_late != 0 || nco_guesses[lead].rate_late != 0)
      fail($sformatf("nco: the reads fit NCO_FREQ writes %0d and NCO_RATE writes %0d cycles late against the ticks",
                     nco_guesses[lead].freq_late, nco_guesses[lead].rate_late));
  endtask

  // POWER-ON RESET
  // A short rst_n pulse before the first clock edge clears the reset
  // synchronizers, so that the SRAM wrappers' assertions are not judged on the
  // random state of the first cycles. reset_all still gives every reset its edge.
  initial begin
    #(0.1);
    rst_n = 1'b0;
    #(0.8);
    rst_n = 1'b1;
  end

  // WATCHDOG
  initial begin
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    // a long run moves the deadline out from its own task
    while ($realtime < watchdog_us * 1000.0) #(watchdog_us * 1000.0 - $realtime);
    $display("ERROR watchdog expired after %0.1f us in test %s", watchdog_us, test_name);
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

  // TESTS
  // Each test is an initial block of its own, which the compiler turns into a function of its own. As
  // items of one case statement they made a single function that took minutes to compile.
  event tests_start;

  initial begin @(tests_start); if (test_name == "workload") begin test_workload(); finish_bench(); end end
  initial begin @(tests_start); if (test_name == "capture") begin test_capture(); finish_bench(); end end
  initial begin @(tests_start); if (test_name == "warmup") begin test_warmup(); finish_bench(); end end
  initial begin @(tests_start); if (test_name == "resets") begin test_resets(); finish_bench(); end end
  initial begin @(tests_start); if (test_name == "mbist") begin test_mbist(); finish_bench(); end end
  initial begin @(tests_start); if (test_name == "stream") begin test_stream(); finish_bench(); end end
  initial begin @(tests_start); if (test_name == "tap") begin test_tap(); finish_bench(); end end
  initial begin @(tests_start); if (test_name == "shift") begin test_shift(); finish_bench(); end end
  initial begin @(tests_start); if (test_name == "overrun") begin test_overrun(); finish_bench(); end end
  initial begin @(tests_start); if (test_name == "doppler") begin test_doppler(); finish_bench(); end end
  initial begin @(tests_start); if (test_name == "admission") begin test_admission(); finish_bench(); end end
  initial begin
    @(tests_start);
    if (test_name == "oscillator") begin
      test_nco();
      pulse_rst_n(20);
      test_hold();
      finish_bench();
    end
  end

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("rp_ns=%f", rp_period));
    void'($value$plusargs("tck_ns=%f", tck_period));
    if (!$value$plusargs("period_ns=%f", clk_period)) $display("note: +period_ns missing, clk at 7.1428 ns");
    rp_locked = test_name inside {"workload", "admission", "oscillator"};
    u_jtag.half_period = tck_period / 2.0;
    $display("test %s: clk %0.4f ns, rp_clk %0.4f ns, tp_tck %0.4f ns", test_name, clk_period,
             rp_locked ? 7.0 * clk_period : rp_period, tck_period);

    fork
      forever #(clk_period / 2.0) clk = ~clk;
      begin
        if (rp_locked) begin
          @(posedge clk);
          forever begin
            repeat (7) @(clk);
            rp_clk = ~rp_clk;
          end
        end
        else begin
          #(rp_phase);
          forever #(rp_period / 2.0) rp_clk = ~rp_clk;
        end
      end
      begin
        #(tck_phase);
        forever begin
          #(tck_period / 2.0);
          if (tck_enable || tp_tck) tp_tck = ~tp_tck;
        end
      end
    join_none

    reset_all();
    if (!(test_name inside {"workload", "capture", "warmup", "resets", "mbist", "stream", "tap", "shift", "overrun",
                            "doppler", "admission", "oscillator"})) begin
      fail($sformatf("unknown test %s", test_name));
      finish_bench();
    end
    ->tests_start;
  end

endmodule
