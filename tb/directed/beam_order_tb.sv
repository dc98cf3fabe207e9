`timescale 1ns/1ps

module beam_order_tb;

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

  // CASE FILES
  // Word order of params.hex, as scripts/beam_order_cases.py writes it
  localparam int P_SAMPLES      = 0;
  localparam int P_RECORDS      = 1;
  localparam int P_BSEL         = 2;
  localparam int P_LANES        = 3;
  localparam int P_LAG          = 4;
  localparam int P_SHIFT        = 5;
  localparam int P_THRESHOLD    = 6;
  localparam int P_ALPHA        = 7;
  localparam int P_CTRL         = 8;
  localparam int P_COEFF        = 9;
  localparam int P_CORR_COUNT   = 17;
  localparam int P_OVERRUN      = 21;
  localparam int P_DET_IGNORED  = 22;
  localparam int P_DROP_DET     = 23;
  localparam int P_ALIGN_ERR    = 24;
  localparam int P_CORRELATIONS = 25;
  localparam int P_WORDS        = 26;

  localparam int MAX_SAMPLES  = 1 << 17;
  localparam int MAX_EVENTS   = 4096;
  localparam int DRAIN_CYCLES = 400;       // after the last sample, far above the pipeline's depth
  localparam int SHOWN        = 8;         // differences printed per check

  // RUN SETTINGS
  realtime clk_period = 7.1428;
  realtime rp_period = 50.0;
  realtime tck_period = 50.0;
  int      seed = 1;
  string   case_dir = ".";
  string   variant = "";
  int      errors = 0;

  logic [31:0]  params[P_WORDS];
  logic [111:0] samples[MAX_SAMPLES];          // spacing [111:104], beam [97:96], sa3..sa0 [95:0]
  logic [95:0]  expected_records[MAX_EVENTS];  // sample index [95:64], record [63:0]
  logic [39:0]  expected_bsel[MAX_EVENTS];     // sample index [39:8], beam [1:0]
  logic [43:0]  expected_corr[MAX_SAMPLES];    // beam [41:40], C_I [39:20], C_Q [19:0]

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

  // CASE
  int sample_count;
  int record_count;
  int bsel_count;
  int corr_count;

  task automatic load_case();
    for (int i = 0; i < P_WORDS; i++) params[i] = 'x;
    $readmemh({case_dir, "/params.hex"}, params);
    foreach (params[i])
      if ($isunknown(params[i])) begin
        $display("ERROR case %s: params.hex holds fewer than %0d words", case_dir, P_WORDS);
        $display("DIRECTED FAIL beam_order seed %0d%s (no case)", seed, variant);
        $fatal(1, "no case");
      end
    sample_count = int'(params[P_SAMPLES]);
    record_count = int'(params[P_RECORDS]);
    bsel_count = int'(params[P_BSEL]);
    corr_count = int'(params[P_CORRELATIONS]);
    if (sample_count < 1 || sample_count > MAX_SAMPLES || record_count > MAX_EVENTS || bsel_count > MAX_EVENTS
        || corr_count < 1 || corr_count > MAX_SAMPLES) begin
      $display("ERROR case %s: %0d samples, %0d correlations, %0d records or %0d beam selections do not fit the bench",
               case_dir, sample_count, corr_count, record_count, bsel_count);
      $display("DIRECTED FAIL beam_order seed %0d%s (case too large)", seed, variant);
      $fatal(1, "case too large");
    end

    samples[sample_count - 1] = 'x;
    $readmemh({case_dir, "/samples.hex"}, samples, 0, sample_count - 1);
    expected_corr[corr_count - 1] = 'x;
    $readmemh({case_dir, "/corr.hex"}, expected_corr, 0, corr_count - 1);
    if (record_count > 0) begin
      expected_records[record_count - 1] = 'x;
      $readmemh({case_dir, "/records.hex"}, expected_records, 0, record_count - 1);
    end
    if (bsel_count > 0) begin
      expected_bsel[bsel_count - 1] = 'x;
      $readmemh({case_dir, "/bsel.hex"}, expected_bsel, 0, bsel_count - 1);
    end
    if ($isunknown(samples[sample_count - 1]) || $isunknown(expected_corr[corr_count - 1])
        || (record_count > 0 && $isunknown(expected_records[record_count - 1]))
        || (bsel_count > 0 && $isunknown(expected_bsel[bsel_count - 1]))) begin
      $display("ERROR case %s: a case file is shorter than params.hex gives", case_dir);
      $display("DIRECTED FAIL beam_order seed %0d%s (short case)", seed, variant);
      $fatal(1, "short case");
    end
  endtask

  // FRONT END
  // Sample i reaches the pins spacing(i) cycles after sample i - 1, on all four
  // buses with one beam tag. The bench drives on the falling edge.
  bit     traffic_on = 1'b0;
  bit     traffic_done = 1'b0;
  int     next_sample = 0;
  longint due_cycle = 0;
  longint pin_cycle[MAX_SAMPLES];

  initial
    for (int k = 0; k < 4; k++) begin
      fe_valid[k] = 1'b0;
      fe_beam[k] = 2'd0;
      fe_iq[k] = 24'd0;
    end

  always @(negedge clk) begin
    if (traffic_on && next_sample < sample_count && longint'(cycle) == due_cycle) begin
      logic [111:0] word;
      word = samples[next_sample];
      for (int k = 0; k < 4; k++) begin
        fe_valid[k] <= 1'b1;
        fe_beam[k] <= word[97:96];
        fe_iq[k] <= word[24 * k +: 24];
      end
      pin_cycle[next_sample] = longint'(cycle);
      next_sample++;
      if (next_sample < sample_count) due_cycle += longint'(samples[next_sample][111:104]);
      else traffic_done = 1'b1;
    end
    else
      for (int k = 0; k < 4; k++) fe_valid[k] <= 1'b0;
  end

  // PARTITION OUTPUTS
  // The sum of the four partitions' corr_iq is the combiner's C, and the model
  // gives it for every correlation. A run whose sums all match but whose
  // detections differ has its fault in the combiner or after it.
  int corr_seen = 0;
  int corr_differ = 0;
  int unknown_cycles = 0;

  logic        part_valid[4];
  logic [1:0]  part_beam[4];
  logic [31:0] part_iq[4];
  assign part_valid[0] = dut.u_subarray0.corr_valid;
  assign part_valid[1] = dut.u_subarray1.corr_valid;
  assign part_valid[2] = dut.u_subarray2.corr_valid;
  assign part_valid[3] = dut.u_subarray3.corr_valid;
  assign part_beam[0] = dut.u_subarray0.corr_beam;
  assign part_beam[1] = dut.u_subarray1.corr_beam;
  assign part_beam[2] = dut.u_subarray2.corr_beam;
  assign part_beam[3] = dut.u_subarray3.corr_beam;
  assign part_iq[0] = dut.u_subarray0.corr_iq;
  assign part_iq[1] = dut.u_subarray1.corr_iq;
  assign part_iq[2] = dut.u_subarray2.corr_iq;
  assign part_iq[3] = dut.u_subarray3.corr_iq;

  always @(posedge clk)
    if (judged && rst_n && traffic_on) begin
      int          sum_i;
      int          sum_q;
      logic [43:0] expected;
      bit          aligned;
      bit          unknown;
      sum_i = 0;
      sum_q = 0;
      aligned = 1'b1;
      unknown = 1'b0;
      for (int k = 0; k < 4; k++) begin
        if (part_valid[k] !== part_valid[0] || (part_valid[0] === 1'b1 && part_beam[k] !== part_beam[0]))
          aligned = 1'b0;
        if ($isunknown(part_iq[k])) unknown = 1'b1;
        sum_i += int'($signed(part_iq[k][31:16]));
        sum_q += int'($signed(part_iq[k][15:0]));
      end
      if (!aligned || $isunknown(part_valid[0])) begin
        corr_differ++;
        if (corr_differ <= SHOWN) fail($sformatf("partitions disagree on corr_valid or corr_beam in cycle %0d", cycle));
      end
      else if (part_valid[0] === 1'b1) begin
        expected = corr_seen < corr_count ? expected_corr[corr_seen] : 'x;
        if (corr_seen >= corr_count || part_beam[0] !== expected[41:40] || unknown
            || sum_i != int'($signed(expected[39:20])) || sum_q != int'($signed(expected[19:0]))) begin
          corr_differ++;
          if (corr_differ <= SHOWN)
            fail($sformatf("correlation %0d in cycle %0d: beam %0d C (%0d, %0d), the model gives beam %0d C (%0d, %0d)",
                           corr_seen, cycle, part_beam[0], sum_i, sum_q, expected[41:40],
                           int'($signed(expected[39:20])), int'($signed(expected[19:0]))));
        end
        corr_seen++;
      end
    end

  // DETECTIONS
  logic [1:0]  bsel_beams[$];
  longint      bsel_cycles[$];
  logic [63:0] record_data[$];
  longint      record_cycles[$];

  always @(posedge clk)
    if (judged && rst_n) begin
      if ($isunknown(fe_bsel_valid)) begin
        unknown_cycles++;
        if (unknown_cycles <= SHOWN) fail($sformatf("fe_bsel_valid unknown in cycle %0d", cycle));
      end
      if (fe_bsel_valid === 1'b1) begin
        bsel_beams.push_back(fe_bsel_beam);
        bsel_cycles.push_back(longint'(cycle));
      end
      if (dm_valid === 1'b1 && dm_ready === 1'b1) begin
        record_data.push_back(dm_data);
        record_cycles.push_back(longint'(cycle));
      end
    end

  function automatic string record_text(input logic [63:0] r);
    if (r[63:60] == 4'd1)
      return $sformatf("DET beam %0d P 0x%08h n_peak %0d", r[59:58], r[47:16], r[15:0]);
    return $sformatf("type %0d beam %0d word 0x%016h", r[63:60], r[59:58], r);
  endfunction

  // COMPARISON WITH THE MODEL
  // Both lists must equal the model's in order, count and every field. The model
  // gives the sample whose correlation ended the search, and a detection must
  // leave within LATENCY_LIMIT cycles of that sample's pin cycle. The limit is
  // the bench's, well above the 25 to 29 cycles of the control runs, and not the
  // specification's.
  localparam int LATENCY_LIMIT = 64;

  int     matched_records;
  int     matched_bsel;
  bit     latency_seen = 1'b0;
  longint latency_low = 0;
  longint latency_high = 0;

  function automatic bit mistimed(input longint latency);
    if (!latency_seen || latency < latency_low) latency_low = latency;
    if (!latency_seen || latency > latency_high) latency_high = latency;
    latency_seen = 1'b1;
    return latency < 1 || latency > LATENCY_LIMIT;
  endfunction

  task automatic compare_records();
    int shown = 0;
    int differ = 0;
    matched_records = 0;
    for (int i = 0; i < record_count || i < record_data.size(); i++) begin
      logic [63:0] expected = expected_records[i][63:0];
      int          at = int'(expected_records[i][95:64]);
      if (i >= record_count) begin
        differ++;
        if (shown++ < SHOWN) fail($sformatf("record %0d: extra %s, cycle %0d", i, record_text(record_data[i]),
                                            record_cycles[i]));
      end
      else if (i >= record_data.size()) begin
        differ++;
        if (shown++ < SHOWN) fail($sformatf("record %0d: missing %s, the model's after sample %0d (cycle %0d)", i,
                                            record_text(expected), at, pin_cycle[at]));
      end
      else if (record_data[i] !== expected) begin
        differ++;
        if (shown++ < SHOWN)
          fail($sformatf("record %0d: %s in cycle %0d, the model gives %s after sample %0d (cycle %0d)", i,
                         record_text(record_data[i]), record_cycles[i], record_text(expected), at, pin_cycle[at]));
      end
      else if (mistimed(record_cycles[i] - pin_cycle[at])) begin
        differ++;
        if (shown++ < SHOWN)
          fail($sformatf("record %0d: %s in cycle %0d, %0d cycles after the model's sample %0d", i,
                         record_text(expected), record_cycles[i], record_cycles[i] - pin_cycle[at], at));
      end
      else matched_records++;
    end
    if (differ > 0)
      fail($sformatf("records: %0d of %0d differ from the model (%0d seen, %0d expected)", differ,
                     record_count > record_data.size() ? record_count : record_data.size(), record_data.size(),
                     record_count));
  endtask

  task automatic compare_bsel();
    int shown = 0;
    int differ = 0;
    matched_bsel = 0;
    for (int i = 0; i < bsel_count || i < bsel_beams.size(); i++) begin
      int at = int'(expected_bsel[i][39:8]);
      if (i >= bsel_count) begin
        differ++;
        if (shown++ < SHOWN) fail($sformatf("fe_bsel_valid %0d: extra, beam %0d in cycle %0d", i, bsel_beams[i],
                                            bsel_cycles[i]));
      end
      else if (i >= bsel_beams.size()) begin
        differ++;
        if (shown++ < SHOWN) fail($sformatf("fe_bsel_valid %0d: missing, the model selects beam %0d after sample %0d", i,
                                            expected_bsel[i][1:0], at));
      end
      else if (bsel_beams[i] !== expected_bsel[i][1:0]) begin
        differ++;
        if (shown++ < SHOWN)
          fail($sformatf("fe_bsel_valid %0d: beam %0d in cycle %0d, the model selects beam %0d after sample %0d", i,
                         bsel_beams[i], bsel_cycles[i], expected_bsel[i][1:0], at));
      end
      else if (mistimed(bsel_cycles[i] - pin_cycle[at])) begin
        differ++;
        if (shown++ < SHOWN)
          fail($sformatf("fe_bsel_valid %0d: beam %0d in cycle %0d, %0d cycles after the model's sample %0d", i,
                         bsel_beams[i], bsel_cycles[i], bsel_cycles[i] - pin_cycle[at], at));
      end
      else matched_bsel++;
    end
    if (differ > 0)
      fail($sformatf("fe_bsel_valid: %0d of %0d differ from the model (%0d seen, %0d expected)", differ,
                     bsel_count > bsel_beams.size() ? bsel_count : bsel_beams.size(), bsel_beams.size(), bsel_count));
  endtask

  task automatic write_observed();
    string path;
    int    handle;
    if (!$value$plusargs("observed=%s", path)) return;
    handle = $fopen(path, "w");
    if (handle == 0) begin
      fail($sformatf("cannot write %s", path));
      return;
    end
    foreach (record_data[i]) $fdisplay(handle, "record %0d %016h", record_cycles[i], record_data[i]);
    foreach (bsel_beams[i]) $fdisplay(handle, "bsel %0d %0d", bsel_cycles[i], bsel_beams[i]);
    $fclose(handle);
  endtask

  task automatic compare_registers();
    for (int b = 0; b < 4; b++)
      u_rp.check_reg(CORR_COUNT0 + 8'(b), 32'hFFFF_FFFF, params[P_CORR_COUNT + b], $sformatf("CORR_COUNT%0d", b));
    u_rp.check_reg(OVERRUN, 32'hFFFF_FFFF, params[P_OVERRUN], "OVERRUN");
    u_rp.check_reg(DET_IGNORED, 32'hFFFF, params[P_DET_IGNORED], "DET_IGNORED");
    u_rp.check_reg(DROP_DET, 32'hFFFF, params[P_DROP_DET], "DROP_DET");
    u_rp.check_reg(STATUS, 32'h20, params[P_ALIGN_ERR] << 5, "STATUS.ALIGN_ERR");
  endtask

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

  // CONFIGURATION
  // Every write lands before the first sample, so the model needs no cycle of
  // any write. The last restarting write is COEFF7, and the combiner's 64 cycles
  // of hold after it end long before the traffic.
  task automatic configure();
    u_rp.write_reg(LAG, params[P_LAG]);
    u_rp.write_reg(SHIFT, params[P_SHIFT]);
    for (int i = 0; i < 8; i++) u_rp.write_reg(COEFF0 + 8'(i), params[P_COEFF + i]);
    u_rp.write_reg(THRESHOLD, params[P_THRESHOLD]);
    u_rp.write_reg(ALPHA, params[P_ALPHA]);
    u_rp.write_reg(CTRL, params[P_CTRL]);

    u_rp.check_reg(LAG, 32'hFF, params[P_LAG], "LAG");
    u_rp.check_reg(SHIFT, 32'h1F, params[P_SHIFT], "SHIFT");
    for (int i = 0; i < 8; i++) u_rp.check_reg(COEFF0 + 8'(i), 32'hFFFF_FFFF, params[P_COEFF + i], "COEFF");
    u_rp.check_reg(THRESHOLD, 32'hFF, params[P_THRESHOLD], "THRESHOLD");
    u_rp.check_reg(ALPHA, 32'hF, params[P_ALPHA], "ALPHA");
    u_rp.check_reg(CTRL, 32'h7, params[P_CTRL], "CTRL");
    repeat (100) @(posedge clk);
  endtask

  // WATCHDOG
  initial begin
    #(100_000_000.0);
    $display("ERROR watchdog expired");
    $display("DIRECTED FAIL beam_order seed %0d%s (watchdog)", seed, variant);
    $fatal(1, "watchdog");
  end

  // MAIN
  initial begin
    int     n;
    longint started;
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("rp_ns=%f", rp_period));
    void'($value$plusargs("tck_ns=%f", tck_period));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("case=%s", case_dir));
    if ($value$plusargs("variant=%s", variant)) variant = {", ", variant};
    u_jtag.half_period = tck_period / 2.0;
    load_case();
    $display("beam_order seed %0d%s: clk %0.4f ns, case %s, %0d samples, N_LANES %0d in the model", seed, variant,
             clk_period, case_dir, sample_count, params[P_LANES]);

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

    reset_all();
    configure();

    due_cycle = longint'(cycle) + 2;
    started = due_cycle;
    traffic_on = 1'b1;
    wait (traffic_done);
    repeat (DRAIN_CYCLES) @(posedge clk);
    $display("beam_order: %0d samples in %0d cycles, %0d records and %0d fe_bsel_valid pulses seen, %0d and %0d expected",
             sample_count, cycle - started, record_data.size(), bsel_beams.size(), record_count, bsel_count);

    write_observed();
    if (unknown_cycles > 0) fail($sformatf("fe_bsel_valid unknown in %0d cycles", unknown_cycles));
    if (corr_seen != corr_count || corr_differ > 0)
      fail($sformatf("partition outputs: %0d correlations seen, %0d expected, %0d differ from the model", corr_seen,
                     corr_count, corr_differ));
    else
      $display("beam_order: %0d correlations, the partitions' sums equal the model's C", corr_seen);
    compare_records();
    compare_bsel();
    compare_registers();
    $display("beam_order: %0d records and %0d fe_bsel_valid pulses equal the model's, %0d to %0d cycles after their sample",
             matched_records, matched_bsel, latency_low, latency_high);

    n = total_errors();
    $display("cycles %0d", cycle);
    if (n == 0) begin
      $display("DIRECTED PASS beam_order seed %0d%s", seed, variant);
      $finish;
    end
    $display("DIRECTED FAIL beam_order seed %0d%s (%0d errors)", seed, variant, n);
    $fatal(1, "beam_order failed");
  end

endmodule
