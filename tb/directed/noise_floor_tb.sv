`timescale 1ns/1ps

module noise_floor_tb;

  // REGISTERS
  localparam logic [7:0] CTRL        = 8'h01;
  localparam logic [7:0] LAG         = 8'h02;
  localparam logic [7:0] SHIFT       = 8'h03;
  localparam logic [7:0] THRESHOLD   = 8'h04;
  localparam logic [7:0] ALPHA       = 8'h05;
  localparam logic [7:0] STATUS      = 8'h09;
  localparam logic [7:0] DET_IGNORED = 8'h0A;
  localparam logic [7:0] DROP_DET    = 8'h0B;
  localparam logic [7:0] OVERRUN     = 8'h0E;
  localparam logic [7:0] COEFF0      = 8'h10;
  localparam logic [7:0] CORR_COUNT0 = 8'h24;

  localparam int RECORD_DET = 1;
  localparam int LAG_VALUE = 64;
  localparam int WARMUP = LAG_VALUE + 127;    // samples of a beam before its first correlation

  // RUN SETTINGS
  realtime clk_period = 7.1428;
  realtime rp_period = 50.0;
  realtime tck_period = 50.0;
  int      seed = 1;
  int      noise_cycles = 40000;    // clk cycles of noise alone per level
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
  // One xorshift state per subarray for the noise, and one for the preamble.
  logic [31:0] noise_state[4];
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
  real         subarray_turns[4] = '{0.0, 0.29, 0.61, 0.83};

  task automatic make_preamble();
    for (int n = 0; n < 128; n++) begin
      code_state = xorshift(code_state);
      pre_code[n] = code_state[9:8];
    end
    for (int i = 0; i < 8; i++) coeff_word[i] = '0;
    for (int k = 0; k < 128; k++)
      if (k + LAG_VALUE <= 127) coeff_word[k / 16][2 * (k % 16) +: 2] = pre_code[127 - k - LAG_VALUE] - pre_code[127 - k];
  endtask

  function automatic logic [11:0] round12(input real v);
    int r = v < 0.0 ? -int'($floor(-v + 0.5)) : int'($floor(v + 0.5));
    return 12'(r > 2047 ? 2047 : r < -2048 ? -2048 : r);
  endfunction

  function automatic logic [23:0] preamble_sample(input int n, input int k);
    real angle = 2.0 * 3.14159265358979 * (0.25 * real'(pre_code[n]) + subarray_turns[k]);
    return {round12(preamble_amplitude * $cos(angle)), round12(preamble_amplitude * $sin(angle))};
  endfunction

  // FRONT END
  // One beam-sample every four cycles, beams 0 to 3 in turn, the same beam tag
  // on all four subarrays and independent noise on each. Indices count the
  // samples of each beam since the bench last started the traffic, which
  // follows every restart, so they are the partitions' n.
  bit          noise_on = 1'b0;
  int          noise_span = 90;          // values -span/2 .. span/2 - 1
  int          slot = 0;
  logic [1:0]  next_beam = 2'd0;
  int          beam_count[4] = '{0, 0, 0, 0};
  int          preamble_start = -1;      // index of beam preamble_beam where the preamble starts

  initial
    for (int k = 0; k < 4; k++) begin
      fe_valid[k] = 1'b0;
      fe_beam[k] = 2'd0;
      fe_iq[k] = 24'd0;
    end

  function automatic logic [11:0] noise_component(input logic [31:0] r);
    return 12'(int'(r % 32'(noise_span)) - noise_span / 2);
  endfunction

  always @(negedge clk) begin
    if (noise_on && slot == 0) begin
      int n;
      n = beam_count[next_beam];
      for (int k = 0; k < 4; k++) begin
        logic [23:0] s;
        noise_state[k] = xorshift(noise_state[k]);
        s[23:12] = noise_component(noise_state[k] >> 4);
        noise_state[k] = xorshift(noise_state[k]);
        s[11:0] = noise_component(noise_state[k] >> 4);
        if (int'(next_beam) == preamble_beam && preamble_start >= 0 && n >= preamble_start && n < preamble_start + 128)
          s = preamble_sample(n - preamble_start, k);
        fe_valid[k] <= 1'b1;
        fe_beam[k] <= next_beam;
        fe_iq[k] <= s;
      end
      beam_count[next_beam] = n + 1;
      next_beam = next_beam + 2'd1;
    end
    else
      for (int k = 0; k < 4; k++) fe_valid[k] <= 1'b0;
    slot = noise_on ? (slot + 1) % 4 : 0;
  end

  task automatic start_traffic(input int span);
    noise_span = span;
    next_beam = 2'd0;
    for (int b = 0; b < 4; b++) beam_count[b] = 0;
    preamble_start = -1;
    noise_on = 1'b1;
  endtask

  task automatic stop_traffic();
    noise_on = 1'b0;
    repeat (8) @(posedge clk);
  endtask

  // DETECTIONS
  // Every fe_bsel_valid pulse and every record are kept with their cycle.
  int          bsel_count = 0;
  logic [1:0]  bsel_beams[$];
  longint      bsel_cycles[$];

  always @(posedge clk)
    if (judged && rst_n) begin
      if ($isunknown(fe_bsel_valid)) fail("fe_bsel_valid unknown");
      if (fe_bsel_valid === 1'b1) begin
        bsel_count++;
        bsel_beams.push_back(fe_bsel_beam);
        bsel_cycles.push_back(longint'(cycle));
      end
    end

  function automatic int det_records(input int first);
    int n = 0;
    for (int i = first; i < u_sink.records.size(); i++) if (u_sink.records[i][63:60] == RECORD_DET) n++;
    return n;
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
  // LAG 64 with FRAMED, SHIFT 18, the preamble's coefficients, THRESHOLD 0xFF,
  // ALPHA 6 and SEARCH_EN alone, each read back.
  task automatic configure();
    u_rp.write_reg(LAG, 32'h0000_00C0);
    u_rp.write_reg(SHIFT, 32'd18);
    for (int i = 0; i < 8; i++) u_rp.write_reg(COEFF0 + 8'(i), coeff_word[i]);
    u_rp.write_reg(THRESHOLD, 32'hFF);
    u_rp.write_reg(ALPHA, 32'd6);
    u_rp.write_reg(CTRL, 32'd1);
    u_rp.check_reg(LAG, 32'hFF, 32'hC0, "LAG");
    u_rp.check_reg(SHIFT, 32'h1F, 32'd18, "SHIFT");
    for (int i = 0; i < 8; i++) u_rp.check_reg(COEFF0 + 8'(i), 32'hFFFF_FFFF, coeff_word[i], "COEFF");
    u_rp.check_reg(THRESHOLD, 32'hFF, 32'hFF, "THRESHOLD");
    u_rp.check_reg(ALPHA, 32'hF, 32'd6, "ALPHA");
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
      int          sent = beam_count[b];
      int          low;
      int          high;
      u_rp.read_reg(CORR_COUNT0 + 8'(b), count);
      low = sent - WARMUP - 4;
      high = beam_count[b] - WARMUP;
      if ($isunknown(count) || int'(count) < low || int'(count) > high || int'(count) <= 0)
        fail($sformatf("%s: CORR_COUNT%0d reads %0d, expected %0d to %0d from the samples sent", what, b, count, low,
                       high));
      total += int'(count);
    end
  endtask

  // NOISE ALONE
  int noise_bsel[2];
  int noise_det[2];
  int noise_corr[2];

  task automatic noise_phase(input int level, input int span);
    int          first_record = u_sink.records.size();
    int          first_bsel = bsel_count;
    int          corr_mid;
    int          corr_end;
    string       what = $sformatf("noise %0d to %0d", -span / 2, span / 2 - 1);
    logic [31:0] value;

    start_traffic(span);
    repeat (noise_cycles / 2) @(posedge clk);
    check_correlations(what, corr_mid);
    repeat (noise_cycles / 2) @(posedge clk);
    check_correlations(what, corr_end);
    if (corr_end <= corr_mid) fail($sformatf("%s: correlation counts did not advance (%0d, then %0d)", what, corr_mid,
                                            corr_end));

    noise_bsel[level] = bsel_count - first_bsel;
    noise_det[level] = det_records(first_record);
    noise_corr[level] = corr_end;
    $display("%s: %0d clk cycles, %0d beam-samples per beam, %0d combined correlations, %0d fe_bsel_valid pulses, %0d DET records",
             what, noise_cycles, beam_count[0], corr_end, noise_bsel[level], noise_det[level]);
    for (int i = first_bsel; i < bsel_count && i < first_bsel + 4; i++)
      $display("%s: fe_bsel_valid beam %0d in cycle %0d", what, bsel_beams[i], bsel_cycles[i]);
    if (noise_bsel[level] != 0) fail($sformatf("%s: %0d fe_bsel_valid pulses on noise alone", what, noise_bsel[level]));
    if (noise_det[level] != 0) fail($sformatf("%s: %0d DET records on noise alone", what, noise_det[level]));
    u_rp.read_reg(DET_IGNORED, value);
    if (value !== 32'd0) fail($sformatf("%s: DET_IGNORED reads %0d on noise alone", what, value));
    u_rp.check_reg(OVERRUN, 32'hFFFF_FFFF, 32'd0, {what, ": OVERRUN"});
    u_rp.check_reg(STATUS, 32'h20, 32'd0, {what, ": STATUS.ALIGN_ERR"});
  endtask

  // PREAMBLE ON ONE BEAM
  // The detector must still fire: one clean preamble on beam 2 in the noise
  // gives a DET record of that beam whose n_peak is the preamble's last sample.
  int control_p = 0;
  int control_wait = -1;

  task automatic preamble_control();
    int     first_record = u_sink.records.size();
    int     first_bsel = bsel_count;
    int     peak;
    longint start;

    preamble_start = beam_count[preamble_beam] + 4;
    peak = preamble_start + 127;
    start = longint'(cycle);
    while (det_records(first_record) == 0 && cycle - start < 16 * (128 + 4 + 256)) @(posedge clk);
    repeat (16 * 200) @(posedge clk);

    if (det_records(first_record) == 0) begin
      fail($sformatf("preamble on beam %0d: no DET record", preamble_beam));
      return;
    end
    for (int i = first_record; i < u_sink.records.size(); i++) begin
      logic [63:0] r = u_sink.records[i];
      if (r[63:60] != RECORD_DET) continue;
      control_p = int'({r[47:24], r[23:16]});
      $display("preamble on beam %0d, last sample %0d: DET beam %0d P 0x%08h n_peak %0d", preamble_beam, peak,
               r[59:58], {r[47:24], r[23:16]}, r[15:0]);
      if (r[59:58] != 2'(preamble_beam) || r[15:0] != 16'(peak) || {r[47:24], r[23:16]} < 32'h0200_0000)
        fail($sformatf("preamble on beam %0d: first DET is not the preamble's peak at %0d", preamble_beam, peak));
      break;
    end
    if (bsel_count == first_bsel || bsel_beams[first_bsel] != 2'(preamble_beam))
      fail($sformatf("preamble on beam %0d: no fe_bsel_valid for the beam", preamble_beam));
    else control_wait = int'(bsel_cycles[first_bsel] - start);
    $display("preamble on beam %0d: %0d DET records and %0d fe_bsel_valid pulses, the first %0d cycles after the preamble started",
             preamble_beam, det_records(first_record), bsel_count - first_bsel, control_wait);
  endtask

  // WATCHDOG
  initial begin
    #(50_000_000.0);
    $display("ERROR watchdog expired");
    $display("DIRECTED FAIL noise_floor seed %0d (watchdog)", seed);
    $fatal(1, "watchdog");
  end

  // MAIN
  initial begin
    int n;
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("rp_ns=%f", rp_period));
    void'($value$plusargs("tck_ns=%f", tck_period));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("noise_cycles=%d", noise_cycles));
    for (int k = 0; k < 4; k++) noise_state[k] = 32'h2545_F491 * 32'(seed + 1) + 32'h9E37_79B9 * 32'(k + 1);
    code_state = 32'h6A09_E667 ^ (32'(seed) * 32'h85EB_CA6B);
    u_jtag.half_period = tck_period / 2.0;
    $display("noise_floor seed %0d: clk %0.4f ns, rp_clk %0.4f ns, %0d clk cycles of noise per level", seed,
             clk_period, rp_period, noise_cycles);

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

    configure();
    noise_phase(0, 90);
    stop_traffic();

    pulse_rst_n();
    configure();
    noise_phase(1, 200);
    preamble_control();
    stop_traffic();

    n = total_errors();
    $display("noise_floor: %0d and %0d detections on noise alone, %0d and %0d combined correlations; preamble P %0d",
             noise_det[0], noise_det[1], noise_corr[0], noise_corr[1], control_p);
    $display("cycles %0d", cycle);
    if (n == 0) begin
      $display("DIRECTED PASS noise_floor seed %0d", seed);
      $finish;
    end
    $display("DIRECTED FAIL noise_floor seed %0d (%0d errors)", seed, n);
    $fatal(1, "noise_floor failed");
  end

endmodule
