// Two releases of subarray_corr side by side on one stimulus file.
`timescale 1ns/1ps

`ifndef COMPARE_LANES
`define COMPARE_LANES 2
`endif
`ifndef COMPARE_OLD_PART
`define COMPARE_OLD_PART r13_subarray_corr
`endif
`ifndef COMPARE_NEW_PART
`define COMPARE_NEW_PART r14_subarray_corr
`endif

module part_compare_tb;

    localparam int N_LANES = `COMPARE_LANES;
    realtime period = 7.1428;
    string   old_release = "1.3";
    string   new_release = "1.4";

    // INPUTS
    logic        clk = 1'b0;
    logic        rst_n = 1'b1;
    logic        in_valid = 1'b0;
    logic [1:0]  in_beam = '0;
    logic [23:0] in_iq = '0;
    logic [23:0] in_phasor = '0;
    logic        cfg_we = 1'b0;
    logic [3:0]  cfg_addr = '0;
    logic [31:0] cfg_wdata = '0;
    logic        mbist_start = 1'b0;
    logic        scan_en = 1'b0;
    logic        test_mode = 1'b0;
    logic [5:0]  scan_in = '0;

    // OUTPUTS OF EACH RELEASE
    logic        old_corr_valid, new_corr_valid;
    logic [1:0]  old_corr_beam, new_corr_beam;
    logic [31:0] old_corr_iq, new_corr_iq;
    logic        old_corr_clip, new_corr_clip;
    logic        old_in_overrun, new_in_overrun;
    logic        old_mbist_busy, new_mbist_busy;
    logic        old_mbist_done, new_mbist_done;
    logic [2:0]  old_mbist_fail, new_mbist_fail;
    logic [5:0]  old_scan_out, new_scan_out;

    `COMPARE_OLD_PART #(.N_LANES(N_LANES)) u_old (
        .clk, .rst_n, .in_valid, .in_beam, .in_iq, .in_phasor, .cfg_we, .cfg_addr, .cfg_wdata,
        .corr_valid  (old_corr_valid),
        .corr_beam   (old_corr_beam),
        .corr_iq     (old_corr_iq),
        .corr_clip   (old_corr_clip),
        .in_overrun  (old_in_overrun),
        .mbist_start,
        .mbist_busy  (old_mbist_busy),
        .mbist_done  (old_mbist_done),
        .mbist_fail  (old_mbist_fail),
        .scan_en, .test_mode, .scan_in,
        .scan_out    (old_scan_out)
    );

    `COMPARE_NEW_PART #(.N_LANES(N_LANES)) u_new (
        .clk, .rst_n, .in_valid, .in_beam, .in_iq, .in_phasor, .cfg_we, .cfg_addr, .cfg_wdata,
        .corr_valid  (new_corr_valid),
        .corr_beam   (new_corr_beam),
        .corr_iq     (new_corr_iq),
        .corr_clip   (new_corr_clip),
        .in_overrun  (new_in_overrun),
        .mbist_start,
        .mbist_busy  (new_mbist_busy),
        .mbist_done  (new_mbist_done),
        .mbist_fail  (new_mbist_fail),
        .scan_en, .test_mode, .scan_in,
        .scan_out    (new_scan_out)
    );

    // STIMULUS FILE
    // One line per run of cycles: count, then the inputs in hex, held for count cycles.
    int      file;
    string   path;
    string   case_name;
    longint  cycle = 0;
    longint  corr_count = 0;
    longint  overrun_count = 0;
    longint  clip_count = 0;
    longint  test_count = 0;
    longint  unknown_count = 0;
    int      hold = 0;
    bit      ended = 1'b0;

    initial begin
        if (!$value$plusargs("stimulus=%s", path))
            $fatal(1, "PART-COMPARE FAIL no +stimulus=FILE");
        if (!$value$plusargs("case=%s", case_name))
            case_name = path;
        void'($value$plusargs("clk_period=%f", period));
        void'($value$plusargs("old_release=%s", old_release));
        void'($value$plusargs("new_release=%s", new_release));
        file = $fopen(path, "r");
        if (file == 0)
            $fatal(1, "PART-COMPARE FAIL cannot read %s", path);
        $display("COMPARE PORTS corr_valid corr_beam corr_iq corr_clip in_overrun mbist_busy mbist_done mbist_fail scan_out");
        // rst_n falls before the first clock edge, and the stimulus holds it from there.
        #0.5;
        rst_n = 1'b0;
        #0.5;
        forever #(period / 2.0) clk = ~clk;
    end

    always @(negedge clk) begin
        int count;
        int fields;
        logic [31:0] word [12];
        if (hold > 1) begin
            hold--;
        end else if (!ended) begin
            fields = $fscanf(file, "%d %h %h %h %h %h %h %h %h %h %h %h %h\n", count, word[0], word[1], word[2],
                             word[3], word[4], word[5], word[6], word[7], word[8], word[9], word[10], word[11]);
            if (fields == -1 || (fields == 0 && $feof(file))) begin
                finish_run();
            end else if (fields != 13 || count < 1) begin
                $display("PART-COMPARE FAIL %s: stimulus line at cycle %0d not read (%0d fields)", case_name, cycle, fields);
                $finish;
            end else begin
                hold = count;
                rst_n <= word[0][0];
                in_valid <= word[1][0];
                in_beam <= word[2][1:0];
                in_iq <= word[3][23:0];
                in_phasor <= word[4][23:0];
                cfg_we <= word[5][0];
                cfg_addr <= word[6][3:0];
                cfg_wdata <= word[7];
                mbist_start <= word[8][0];
                scan_en <= word[9][0];
                test_mode <= word[10][0];
                scan_in <= word[11][5:0];
            end
        end
    end

    // EDGE BY EDGE
    // Read in the edge's active region, before any register of either copy takes
    // the edge, so each port is compared with the value it held through the cycle.
    // With +all_differences the run goes on to its end and counts the cycles in
    // which each port differs, after showing the first difference of each.
    bit     all_differences = $test$plusargs("all_differences");
    longint differences[string];

    `define COMPARE_PORT(name) \
        if (old_``name !== new_``name) begin \
            if (!differences.exists(`"name`")) begin \
                $display("PART-COMPARE FAIL %s: first difference at cycle %0d (%0.3f ns), port %s: %s %h, %s %h", \
                         case_name, cycle, $realtime, `"name`", old_release, old_``name, new_release, new_``name); \
                differences[`"name`"] = 0; \
            end \
            differences[`"name`"]++; \
            differs = 1'b1; \
        end

    always @(posedge clk) begin
        bit differs;
        differs = 1'b0;
        if (!ended) begin
            `COMPARE_PORT(corr_valid)
            `COMPARE_PORT(corr_beam)
            `COMPARE_PORT(corr_iq)
            `COMPARE_PORT(corr_clip)
            `COMPARE_PORT(in_overrun)
            `COMPARE_PORT(mbist_busy)
            `COMPARE_PORT(mbist_done)
            `COMPARE_PORT(mbist_fail)
            `COMPARE_PORT(scan_out)
            if (differs && !all_differences) begin
                report();
                $finish;
            end
            cycle++;
            corr_count += (old_corr_valid === 1'b1);
            overrun_count += (old_in_overrun === 1'b1);
            clip_count += (old_corr_valid === 1'b1 && old_corr_clip === 1'b1);
            test_count += (old_mbist_busy === 1'b1);
            unknown_count += $isunknown({old_corr_valid, old_corr_beam, old_corr_iq, old_corr_clip, old_in_overrun,
                                         old_mbist_busy, old_mbist_done, old_mbist_fail, old_scan_out});
        end
    end

    function automatic void report();
        $display("PART-COMPARE %s: %0d cycles, %0d correlations, %0d clipped, %0d overruns, %0d test cycles, %0d cycles with an unknown output",
                 case_name, cycle, corr_count, clip_count, overrun_count, test_count, unknown_count);
    endfunction

    task automatic finish_run();
        ended = 1'b1;
        report();
        if (differences.num() == 0)
            $display("PART-COMPARE PASS %s %0d cycles", case_name, cycle);
        else
            foreach (differences[name])
                $display("PART-COMPARE FAIL %s: %s differs in %0d of %0d cycles", case_name, name, differences[name], cycle);
        $finish;
    endtask

endmodule
