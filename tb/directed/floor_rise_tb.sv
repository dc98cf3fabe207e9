`timescale 1ns/1ps

module floor_rise_tb;

  // REGISTERS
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
  localparam logic [7:0] OVERRUN     = 8'h0E;
  localparam logic [7:0] COEFF0      = 8'h10;
  localparam logic [7:0] PRE0        = 8'h18;
  localparam logic [7:0] FRAME       = 8'h22;
  localparam logic [7:0] CORR_COUNT0 = 8'h24;

  localparam int RECORD_DET = 1;
  localparam int LAG_VALUE = 64;
  localparam int WARMUP = LAG_VALUE + 127;    // samples of a beam before its first correlation
  localparam int BEAM_CYCLES = 16;            // clk cycles between two samples of one beam
  localparam int SEARCH_HOLD = 512 * 4;       // clk cycles of 512 combined correlations

  // A sample reaches corr_valid 19 cycles after the pins (pocket, fanout and
  // partition registers) and its hit is judged 6 cycles later in the combiner.
  // The end of a search shows on fe_bsel_valid 2 cycles and on dm_data 4 cycles
  // after that, so a detection leaves at most 2,048 + 29 cycles after the pin
  // cycle of the hit that last replaced the best. The margin rounds 29 up, and
  // the positive control checks the sum on every run.
  localparam int PIPELINE_MARGIN = 32;

  // RUN SETTINGS
  realtime clk_period = 7.1428;
  realtime rp_period = 50.0;
  realtime tck_period = 50.0;
  int      seed = 1;
  int      settle_correlations = 600;   // correlations of a beam for the floor to reach a new noise level
  int      switch_cycles = 8000;        // clk cycles from the CTRL write to the stronger noise
  int      window_cycles = 100000;
  int      seed_span[2] = '{0, 90};     // -span/2 .. span/2 - 1 while the floor seeds
  int      noise_span_high = 600;
  int      preamble_beam = 2;
  real     preamble_amplitude = 800.0;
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
  // One xorshift state per subarray and beam for the noise, and one for the
  // preamble.
  logic [31:0] noise_state[4][4];
  logic [31:0] code_state;

  function automatic logic [31:0] xorshift(input logic [31:0] s);
    logic [31:0] x = s;
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    return x;
  endfunction

  // PREAMBLE AND COEFFICIENTS
  // A single preamble of 128 random codes, and the coefficients that match it
  // at lag L, c[k] = (pre[127-k-L] - pre[127-k]) mod 4 where k + L <= 127.
  logic [1:0]  pre_code[128];
  logic [31:0] coeff_word[8];
  logic [31:0] pre_word[8];
  real         subarray_turns[4] = '{0.0, 0.29, 0.61, 0.83};

  task automatic make_preamble();
    for (int n = 0; n < 128; n++) begin
      code_state = xorshift(code_state);
      pre_code[n] = code_state[9:8];
    end
    for (int i = 0; i < 8; i++) begin
      coeff_word[i] = '0;
      pre_word[i] = '0;
    end
    for (int k = 0; k < 128; k++) begin
      if (k + LAG_VALUE <= 127) coeff_word[k / 16][2 * (k % 16) +: 2] = pre_code[127 - k - LAG_VALUE] - pre_code[127 - k];
      pre_word[k / 16][2 * (k % 16) +: 2] = pre_code[k];
    end
  endtask

  function automatic int round_real(input real v);
    return v < 0.0 ? -int'($floor(-v + 0.5)) : int'($floor(v + 0.5));
  endfunction

  function automatic logic [11:0] clamp12(input int v);
    return 12'(v > 2047 ? 2047 : v < -2048 ? -2048 : v);
  endfunction

  // FRONT END
  // One beam-sample every four cycles, beams 0 to 3 in turn, the same beam tag
  // on all four subarrays and independent noise on each subarray, beam and
  // component. The preamble is added to the noise of its beam. Indices count
  // the samples of each beam since the bench last started the traffic, which
  // follows the last restarting write, so they are the partitions' n.
  bit          traffic_on = 1'b0;
  int          noise_span = 0;           // values -span/2 .. span/2 - 1, 0 for I = Q = 0
  int          slot = 0;
  logic [1:0]  next_beam = 2'd0;
  int          beam_count[4] = '{0, 0, 0, 0};
  int          preamble_start = -1;      // index of beam preamble_beam where the preamble starts
  longint      preamble_last_cycle = -1; // clk edge that takes the preamble's last sample

  initial
    for (int k = 0; k < 4; k++) begin
      fe_valid[k] = 1'b0;
      fe_beam[k] = 2'd0;
      fe_iq[k] = 24'd0;
    end

  function automatic int noise_value(input int k, input int b);
    noise_state[k][b] = xorshift(noise_state[k][b]);
    if (noise_span == 0) return 0;
    return int'((noise_state[k][b] >> 4) % 32'(noise_span)) - noise_span / 2;
  endfunction

  always @(negedge clk) begin
    if (traffic_on && slot == 0) begin
      int  n;
      bit  in_preamble;
      n = beam_count[next_beam];
      in_preamble = int'(next_beam) == preamble_beam && preamble_start >= 0 && n >= preamble_start
                    && n < preamble_start + 128;
      for (int k = 0; k < 4; k++) begin
        int  i_value;
        int  q_value;
        real angle;
        i_value = noise_value(k, next_beam);
        q_value = noise_value(k, next_beam);
        if (in_preamble) begin
          angle = 2.0 * 3.14159265358979 * (0.25 * real'(pre_code[n - preamble_start]) + subarray_turns[k]);
          i_value += round_real(preamble_amplitude * $cos(angle));
          q_value += round_real(preamble_amplitude * $sin(angle));
        end
        fe_valid[k] <= 1'b1;
        fe_beam[k] <= next_beam;
        fe_iq[k] <= {clamp12(i_value), clamp12(q_value)};
      end
      if (in_preamble && n == preamble_start + 127) preamble_last_cycle = longint'(cycle);
      beam_count[next_beam] = n + 1;
      next_beam = next_beam + 2'd1;
    end
    else
      for (int k = 0; k < 4; k++) fe_valid[k] <= 1'b0;
    slot = traffic_on ? (slot + 1) % 4 : 0;
  end

  task automatic start_traffic(input int span);
    noise_span = span;
    next_beam = 2'd0;
    for (int b = 0; b < 4; b++) beam_count[b] = 0;
    preamble_start = -1;
    preamble_last_cycle = -1;
    traffic_on = 1'b1;
  endtask

  task automatic stop_traffic();
    traffic_on = 1'b0;
    repeat (8) @(posedge clk);
  endtask

  task automatic wait_until(input longint target);
    while (longint'(cycle) < target) @(posedge clk);
  endtask

  // DETECTIONS
  // Every fe_bsel_valid pulse and every DET record are kept with their cycle.
  logic [1:0]  bsel_beams[$];
  longint      bsel_cycles[$];
  logic [63:0] det_data[$];
  longint      det_cycles[$];

  always @(posedge clk)
    if (judged && rst_n) begin
      if ($isunknown(fe_bsel_valid)) fail("fe_bsel_valid unknown");
      if (fe_bsel_valid === 1'b1) begin
        bsel_beams.push_back(fe_bsel_beam);
        bsel_cycles.push_back(longint'(cycle));
      end
      if (dm_valid === 1'b1 && dm_ready === 1'b1 && dm_data[63:60] == RECORD_DET) begin
        det_data.push_back(dm_data);
        det_cycles.push_back(longint'(cycle));
      end
    end

  function automatic int count_between(ref longint cycles[$], input longint first, input longint last);
    int n = 0;
    foreach (cycles[i]) if (cycles[i] >= first && cycles[i] < last) n++;
    return n;
  endfunction

  function automatic string det_text(input logic [63:0] r);
    return $sformatf("DET beam %0d P 0x%08h n_peak %0d", r[59:58], {r[47:24], r[23:16]}, r[15:0]);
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

  task automatic pulse_rst_n();
    #(clk_period * 0.37);
    rst_n = 1'b0;
    repeat (20) @(posedge clk);
    #(clk_period * 0.21);
    rst_n = 1'b1;
    repeat (12) @(posedge clk);
    repeat (3) @(posedge rp_clk);
  endtask

  // CONFIGURATION
  // Framed tracking at LAG 64 with SEARCH_EN alone. CTRL is written by the
  // caller once the traffic runs, and everything is read back after it.
  task automatic configure();
    u_rp.write_reg(LAG, 32'h0000_00C0);
    u_rp.write_reg(SHIFT, 32'd18);
    for (int i = 0; i < 8; i++) u_rp.write_reg(COEFF0 + 8'(i), coeff_word[i]);
    for (int i = 0; i < 8; i++) u_rp.write_reg(PRE0 + 8'(i), pre_word[i]);
    u_rp.write_reg(THRESHOLD, 32'hFF);
    u_rp.write_reg(ALPHA, 32'd6);
    u_rp.write_reg(CAP_DELAY, 32'd897);
    u_rp.write_reg(LOOP_GAIN, 32'h0000_0005);
    u_rp.write_reg(REPORT_DIV, 32'd1);
    u_rp.write_reg(FRAME, 32'd0);
  endtask

  task automatic check_configuration();
    u_rp.check_reg(LAG, 32'hFF, 32'hC0, "LAG");
    u_rp.check_reg(SHIFT, 32'h1F, 32'd18, "SHIFT");
    for (int i = 0; i < 8; i++) u_rp.check_reg(COEFF0 + 8'(i), 32'hFFFF_FFFF, coeff_word[i], "COEFF");
    for (int i = 0; i < 8; i++) u_rp.check_reg(PRE0 + 8'(i), 32'hFFFF_FFFF, pre_word[i], "PRE");
    u_rp.check_reg(THRESHOLD, 32'hFF, 32'hFF, "THRESHOLD");
    u_rp.check_reg(ALPHA, 32'hF, 32'd6, "ALPHA");
    u_rp.check_reg(CAP_DELAY, 32'hFFFF, 32'd897, "CAP_DELAY");
    u_rp.check_reg(LOOP_GAIN, 32'h1F1F, 32'h0005, "LOOP_GAIN");
    u_rp.check_reg(REPORT_DIV, 32'hFF, 32'd1, "REPORT_DIV");
    u_rp.check_reg(FRAME, 32'hF_FFFF, 32'd0, "FRAME");
    u_rp.check_reg(CTRL, 32'h7, 32'd1, "CTRL");
  endtask

  // CORRELATIONS ARE LIVE
  // CORR_COUNTb counts the combined correlations of beam b since the restart,
  // one per sample from index L + 127 on, so it must lie between what the
  // samples presented before and after the read allow.
  task automatic check_correlations(input string what, output int total);
    total = 0;
    for (int b = 0; b < 4; b++) begin
      logic [31:0] count;
      int          low = beam_count[b] - WARMUP - 4;
      int          high;
      u_rp.read_reg(CORR_COUNT0 + 8'(b), count);
      high = beam_count[b] - WARMUP;
      if ($isunknown(count) || int'(count) < low || int'(count) > high || int'(count) <= 0)
        fail($sformatf("%s: CORR_COUNT%0d reads %0d, expected %0d to %0d from the samples sent", what, b, count, low,
                       high));
      total += int'(count);
    end
  endtask

  // PREAMBLE ON ONE BEAM
  // The floor must not have risen too far: one preamble on beam 2, added to
  // that beam's noise, gives an fe_bsel_valid pulse and a DET record of that
  // beam whose n_peak is the preamble's last sample.
  task automatic preamble_control(input string what, output int power);
    int     first_det = det_cycles.size();
    int     first_bsel = bsel_cycles.size();
    int     peak;
    longint start;
    longint limit = SEARCH_HOLD + PIPELINE_MARGIN;

    power = 0;
    preamble_start = beam_count[preamble_beam] + 4;
    peak = preamble_start + 127;
    start = longint'(cycle);
    while (det_cycles.size() == first_det && cycle - start < BEAM_CYCLES * (128 + 4) + limit + 256) @(posedge clk);
    repeat (BEAM_CYCLES * 200) @(posedge clk);

    if (det_cycles.size() == first_det) begin
      fail($sformatf("%s: preamble on beam %0d: no DET record", what, preamble_beam));
      return;
    end
    begin
      logic [63:0] r = det_data[first_det];
      power = int'({r[47:24], r[23:16]});
      $display("preamble on beam %0d, last sample %0d, %s: %s, %0d cycles after the last sample", preamble_beam, peak,
               what, det_text(r), det_cycles[first_det] - preamble_last_cycle);
      if (r[59:58] != 2'(preamble_beam) || r[15:0] != 16'(peak) || {r[47:24], r[23:16]} < 32'h0200_0000)
        fail($sformatf("%s: preamble on beam %0d: first DET is not the preamble's peak at %0d", what, preamble_beam,
                       peak));
      else if (det_cycles[first_det] - preamble_last_cycle > limit)
        fail($sformatf("%s: preamble DET %0d cycles after its last sample, the window allows %0d", what,
                       det_cycles[first_det] - preamble_last_cycle, limit));
    end
    if (bsel_cycles.size() == first_bsel || bsel_beams[first_bsel] != 2'(preamble_beam))
      fail($sformatf("%s: preamble on beam %0d: no fe_bsel_valid for the beam", what, preamble_beam));
    else begin
      $display("preamble on beam %0d, %s: fe_bsel_valid beam %0d, %0d cycles after the last sample", preamble_beam,
               what, bsel_beams[first_bsel], bsel_cycles[first_bsel] - preamble_last_cycle);
      if (bsel_cycles[first_bsel] - preamble_last_cycle > limit)
        fail($sformatf("%s: preamble fe_bsel_valid %0d cycles after its last sample, the window allows %0d", what,
                       bsel_cycles[first_bsel] - preamble_last_cycle, limit));
    end
  endtask

  // FLOOR RISE
  // The floor seeds on I = Q = 0 or on weak noise, then every beam of every
  // subarray switches to noise of -300 to 299. Once the floor has settled and
  // a search started before that can no longer end, no detection may come.
  int window_bsel[2];
  int window_det[2];
  int control_power[2];

  task automatic floor_rise(input int variant);
    string       what = variant == 0 ? "seeded on zeros" : "seeded on weak noise";
    longint      begun = longint'(cycle);
    longint      written;
    longint      switched;
    longint      opened;
    longint      closed;
    int          first_det = det_cycles.size();
    int          first_bsel = bsel_cycles.size();
    int          corr_open;
    int          corr_close;
    int          shown;
    logic [31:0] value;

    configure();
    start_traffic(seed_span[variant]);
    u_rp.write_reg(CTRL, 32'd1);
    written = longint'(cycle);
    check_configuration();

    wait_until(written + switch_cycles);
    noise_span = noise_span_high;
    switched = longint'(cycle);
    opened = switched + BEAM_CYCLES * settle_correlations + SEARCH_HOLD + PIPELINE_MARGIN;
    closed = opened + window_cycles;

    wait_until(opened);
    check_correlations(what, corr_open);
    wait_until(closed);
    check_correlations(what, corr_close);
    if (corr_close <= corr_open)
      fail($sformatf("%s: correlation counts did not advance (%0d, then %0d)", what, corr_open, corr_close));

    window_bsel[variant] = count_between(bsel_cycles, opened, closed);
    window_det[variant] = count_between(det_cycles, opened, closed);
    $display("%s: noise -%0d to %0d from cycle %0d, window cycles %0d to %0d (settle %0d correlations), %0d combined correlations",
             what, noise_span_high / 2, noise_span_high / 2 - 1, switched - written, opened - written,
             closed - written, settle_correlations, corr_close);
    $display("%s: before the switch %0d fe_bsel_valid pulses and %0d DET records, from the switch to the window %0d and %0d, in the window %0d and %0d",
             what, count_between(bsel_cycles, begun, switched), count_between(det_cycles, begun, switched),
             count_between(bsel_cycles, switched, opened), count_between(det_cycles, switched, opened),
             window_bsel[variant], window_det[variant]);
    shown = 0;
    for (int i = first_det; i < det_cycles.size() && shown < 6; i++)
      if (det_cycles[i] >= switched && det_cycles[i] < closed) begin
        $display("%s: %s in cycle %0d, %s the window", what, det_text(det_data[i]), det_cycles[i] - written,
                 det_cycles[i] < opened ? "before" : "in");
        shown++;
      end
    if (window_bsel[variant] != 0)
      fail($sformatf("%s: %0d fe_bsel_valid pulses in the window", what, window_bsel[variant]));
    if (window_det[variant] != 0) fail($sformatf("%s: %0d DET records in the window", what, window_det[variant]));
    u_rp.read_reg(DET_IGNORED, value);
    if (value !== 32'd0) fail($sformatf("%s: DET_IGNORED reads %0d", what, value));
    u_rp.check_reg(DROP_DET, 32'hFFFF, 32'd0, {what, ": DROP_DET"});
    u_rp.check_reg(OVERRUN, 32'hFFFF_FFFF, 32'd0, {what, ": OVERRUN"});
    u_rp.check_reg(STATUS, 32'h20, 32'd0, {what, ": STATUS.ALIGN_ERR"});

    preamble_control(what, control_power[variant]);
    stop_traffic();
  endtask

  // WATCHDOG
  initial begin
    #(100_000_000.0);
    $display("ERROR watchdog expired");
    $display("DIRECTED FAIL floor_rise seed %0d (watchdog)", seed);
    $fatal(1, "watchdog");
  end

  // MAIN
  initial begin
    int n;
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("rp_ns=%f", rp_period));
    void'($value$plusargs("tck_ns=%f", tck_period));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("settle_correlations=%d", settle_correlations));
    void'($value$plusargs("window_cycles=%d", window_cycles));
    for (int k = 0; k < 4; k++)
      for (int b = 0; b < 4; b++)
        noise_state[k][b] = (32'h2545_F491 * 32'(seed + 1) + 32'h9E37_79B9 * 32'(4 * k + b + 1)) | 32'd1;
    code_state = 32'h6A09_E667 ^ (32'(seed) * 32'h85EB_CA6B);
    u_jtag.half_period = tck_period / 2.0;
    $display("floor_rise seed %0d: clk %0.4f ns, rp_clk %0.4f ns, settle %0d correlations, window %0d cycles", seed,
             clk_period, rp_period, settle_correlations, window_cycles);

    fork
      forever #(clk_period / 2.0) clk = ~clk;
      begin
        #(13.0);
        forever #(rp_period / 2.0) rp_clk = ~rp_clk;
      end
      begin
        #(31.0);
        forever #(tck_period / 2.0) tp_tck = ~tp_tck;
      end
    join_none

    make_preamble();
    reset_all();
    floor_rise(0);

    pulse_rst_n();
    floor_rise(1);

    n = total_errors();
    $display("floor_rise: %0d and %0d DET records, %0d and %0d fe_bsel_valid pulses in the window, seeded on zeros and on weak noise; preamble P %0d and %0d",
             window_det[0], window_det[1], window_bsel[0], window_bsel[1], control_power[0], control_power[1]);
    $display("cycles %0d", cycle);
    if (n == 0) begin
      $display("DIRECTED PASS floor_rise seed %0d", seed);
      $finish;
    end
    $display("DIRECTED FAIL floor_rise seed %0d (%0d errors)", seed, n);
    $fatal(1, "floor_rise failed");
  end

endmodule
