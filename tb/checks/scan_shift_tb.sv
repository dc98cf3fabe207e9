`timescale 1ns/1ps

// Scan shift of every chain of a netlist, with the lengths traced from it given as plusargs.
module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 30;
`else
  localparam int CHAINS = 6;
`endif
  localparam real PERIOD = 50.0;      // 20 MHz on every clock
  localparam int  TAIL = 256;         // pattern bits compared behind the longest chain

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  always #(PERIOD / 2) clock = ~clock;

  // DESIGN
`ifdef SCAN_TOP
  compass_acq dut (
    .clk (clock), .rp_clk (clock), .tp_tck (clock),
    .rst_n (1'b1), .rp_rst_n (1'b1), .tp_trst_n (1'b1),
    .fe_sa0_iq (24'd0), .fe_sa1_iq (24'd0), .fe_sa2_iq (24'd0), .fe_sa3_iq (24'd0),
    .fe_sa0_beam (2'd0), .fe_sa1_beam (2'd0), .fe_sa2_beam (2'd0), .fe_sa3_beam (2'd0),
    .fe_sa0_valid (1'b0), .fe_sa1_valid (1'b0), .fe_sa2_valid (1'b0), .fe_sa3_valid (1'b0),
    .fe_bsel_valid (), .fe_bsel_beam (), .dm_data (), .dm_valid (), .dm_ready (1'b1),
    .rp_req (1'b0), .rp_write (1'b0), .rp_addr (8'd0), .rp_wdata (32'd0), .rp_ack (), .rp_rdata (),
    .tp_tms (1'b1), .tp_tdi (1'b0), .tp_tdo (),
    .tp_scan_en (1'b1), .tp_test_mode (1'b1),
    .tp_scan_in (scan_in), .tp_scan_out (scan_out)
  );
`else
  subarray_corr dut (
    .clk (clock), .rst_n (1'b1),
    .in_valid (1'b0), .in_beam (2'd0), .in_iq (24'd0), .in_phasor (24'd0),
    .cfg_we (1'b0), .cfg_addr (4'd0), .cfg_wdata (32'd0),
    .corr_valid (), .corr_beam (), .corr_iq (), .corr_clip (), .in_overrun (),
    .mbist_start (1'b0), .mbist_busy (), .mbist_done (), .mbist_fail (),
    .scan_en (1'b1), .test_mode (1'b1),
    .scan_in (scan_in), .scan_out (scan_out)
  );
`endif

  // EXPECTED CHAINS
  int length [CHAINS];
  int invert [CHAINS];
  int longest = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), length[chain])) begin
        $display("SCAN FAIL no +length_%0d given", chain);
        $fatal(1);
      end
      if (!$value$plusargs($sformatf("invert_%0d=%%d", chain), invert[chain])) invert[chain] = 0;
      if (length[chain] > longest) longest = length[chain];
    end
  end

  // SHIFT
  // A bit goes in on the falling edge and the output is strobed 1 ns before the
  // rising edge, so a chain of n flops returns the bit of cycle t in cycle t + n.
  logic sent [CHAINS][$];
  logic seen [CHAINS][$];

  initial begin
    int cycles;
    int failures;
    int measured;
    bit match;
    process::self().srandom(17);
    failures = 0;
    #1;
    cycles = longest + TAIL;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = $urandom_range(1);
        sent[chain].push_back(scan_in[chain]);
      end
      #(PERIOD / 2 - 1.0);
      for (int chain = 0; chain < CHAINS; chain++) seen[chain].push_back(scan_out[chain]);
    end

    // MEASURED LENGTHS
    // The measured length is the shortest delay at which the rest of the output
    // repeats the input. Flops start unknown and no reset is applied, so a
    // shorter delay cannot match.
    for (int chain = 0; chain < CHAINS; chain++) begin
      measured = -1;
      for (int delay = 0; delay + TAIL <= cycles && measured < 0; delay++) begin
        match = 1'b1;
        for (int cycle = delay; cycle < cycles && match; cycle++) begin
          match = seen[chain][cycle] === (sent[chain][cycle - delay] ^ logic'(invert[chain]));
        end
        if (match) measured = delay;
      end
      if (measured == length[chain] && measured >= 0) begin
        $display("chain %2d: %4d flops, %0d pattern bits out as sent", chain, measured, cycles - measured);
      end else begin
        failures++;
        if (length[chain] < 0 && measured < 0) $display("chain %2d: no chain in the netlist, and the pattern never came out", chain);
        else if (length[chain] < 0) $display("chain %2d: no chain in the netlist, but %0d flops measured", chain, measured);
        else if (measured < 0) $display("chain %2d: expected %0d flops, the pattern never came out", chain, length[chain]);
        else $display("chain %2d: expected %0d flops, measured %0d", chain, length[chain], measured);
      end
    end

    if (failures == 0) $display("SCAN PASS %0d chains shifted at %0.0f ns", CHAINS, PERIOD);
    else $display("SCAN FAIL %0d of %0d chains", failures, CHAINS);
    $finish;
  end

endmodule
