// Two releases of compass_acq side by side on one stimulus, one file per clock.
`timescale 1ns/1ps

`ifndef COMPARE_OLD_TOP
`define COMPARE_OLD_TOP r13_compass_acq
`endif
`ifndef COMPARE_NEW_TOP
`define COMPARE_NEW_TOP r14_compass_acq
`endif

module top_compare_tb;

    // CLOCKS
    realtime clk_period = 7.1428;
    realtime rp_period = 50.0;
    realtime tck_period = 50.0;
    realtime rp_phase = 3.0;
    realtime tck_phase = 11.0;

    logic clk = 1'b0;
    logic rp_clk = 1'b0;
    logic tp_tck = 1'b0;

    // INPUTS
    logic        rst_n = 1'b1;
    logic        rp_rst_n = 1'b1;
    logic        tp_trst_n = 1'b1;
    logic [3:0][23:0] fe_iq = '0;
    logic [1:0]  fe_beam = '0;
    logic        fe_valid = 1'b0;
    logic        dm_ready = 1'b0;
    logic        rp_req = 1'b0;
    logic        rp_write = 1'b0;
    logic [7:0]  rp_addr = '0;
    logic [31:0] rp_wdata = '0;
    logic        tp_tms = 1'b1;
    logic        tp_tdi = 1'b0;
    logic        tp_scan_en = 1'b0;
    logic        tp_test_mode = 1'b0;
    logic [29:0] tp_scan_in = '0;

    // OUTPUTS OF EACH RELEASE
    logic        old_fe_bsel_valid, new_fe_bsel_valid;
    logic [1:0]  old_fe_bsel_beam, new_fe_bsel_beam;
    logic [63:0] old_dm_data, new_dm_data;
    logic        old_dm_valid, new_dm_valid;
    logic        old_rp_ack, new_rp_ack;
    logic [31:0] old_rp_rdata, new_rp_rdata;
    logic        old_tp_tdo, new_tp_tdo;
    logic [29:0] old_tp_scan_out, new_tp_scan_out;

    `define TOP_PORTS(side) \
        .clk, .rp_clk, .tp_tck, .rst_n, .rp_rst_n, .tp_trst_n, \
        .fe_sa0_iq (fe_iq[0]), .fe_sa1_iq (fe_iq[1]), .fe_sa2_iq (fe_iq[2]), .fe_sa3_iq (fe_iq[3]), \
        .fe_sa0_beam (fe_beam), .fe_sa1_beam (fe_beam), .fe_sa2_beam (fe_beam), .fe_sa3_beam (fe_beam), \
        .fe_sa0_valid (fe_valid), .fe_sa1_valid (fe_valid), .fe_sa2_valid (fe_valid), .fe_sa3_valid (fe_valid), \
        .fe_bsel_valid (side``_fe_bsel_valid), .fe_bsel_beam (side``_fe_bsel_beam), \
        .dm_data (side``_dm_data), .dm_valid (side``_dm_valid), .dm_ready, \
        .rp_req, .rp_write, .rp_addr, .rp_wdata, .rp_ack (side``_rp_ack), .rp_rdata (side``_rp_rdata), \
        .tp_tms, .tp_tdi, .tp_tdo (side``_tp_tdo), .tp_scan_en, .tp_test_mode, .tp_scan_in, \
        .tp_scan_out (side``_tp_scan_out)

    `COMPARE_OLD_TOP u_old (`TOP_PORTS(old));
    `COMPARE_NEW_TOP u_new (`TOP_PORTS(new));

    // RUN SETTINGS
    string case_name;
    string old_release = "1.3";
    string new_release = "1.4";
    string clk_path;
    string rp_path;
    string reset_path;
    string tck_path;
    int    clk_file;
    int    rp_file;
    int    reset_file;
    int    tck_file;
    bit    ended = 1'b0;

    function automatic int open_file(input string name, input string path);
        int file;
        file = $fopen(path, "r");
        if (file == 0)
            $fatal(1, "TOP-COMPARE FAIL cannot read the %s file %s", name, path);
        return file;
    endfunction

    initial begin
        if (!$value$plusargs("case=%s", case_name))
            case_name = "top";
        if (!$value$plusargs("clk_file=%s", clk_path) || !$value$plusargs("rp_file=%s", rp_path)
            || !$value$plusargs("reset_file=%s", reset_path) || !$value$plusargs("tck_file=%s", tck_path))
            $fatal(1, "TOP-COMPARE FAIL %s: +clk_file, +rp_file, +reset_file and +tck_file are needed", case_name);
        void'($value$plusargs("clk_period=%f", clk_period));
        void'($value$plusargs("old_release=%s", old_release));
        void'($value$plusargs("new_release=%s", new_release));
        void'($value$plusargs("rp_period=%f", rp_period));
        void'($value$plusargs("tck_period=%f", tck_period));
        void'($value$plusargs("rp_phase=%f", rp_phase));
        void'($value$plusargs("tck_phase=%f", tck_phase));
        clk_file = open_file("clk", clk_path);
        rp_file = open_file("register-port", rp_path);
        reset_file = open_file("rp_rst_n", reset_path);
        tck_file = open_file("tp_tck", tck_path);
        $display("COMPARE PORTS fe_bsel_valid fe_bsel_beam dm_data dm_valid rp_ack rp_rdata tp_tdo tp_scan_out");
        $display("TOP-COMPARE %s: clk %0.4f ns, rp_clk %0.3f ns from %0.3f ns, tp_tck %0.3f ns from %0.3f ns",
                 case_name, clk_period, rp_period, rp_phase, tck_period, tck_phase);
    end

    // Every reset falls before the first clock edge, so that no register of either
    // copy takes an edge with unknown state, and the stimulus holds it from there.
    initial begin
        #0.5;
        rst_n = 1'b0;
        rp_rst_n = 1'b0;
        tp_trst_n = 1'b0;
    end

    initial begin
        #1;
        forever #(clk_period / 2.0) clk = ~clk;
    end

    initial begin
        #(rp_phase);
        forever #(rp_period / 2.0) rp_clk = ~rp_clk;
    end

    initial begin
        #(tck_phase);
        forever #(tck_period / 2.0) tp_tck = ~tp_tck;
    end

    // CLK DOMAIN STIMULUS
    // Each line: count, rst_n, valid, beam, the four samples and dm_ready, held for
    // count cycles. The end of this file ends the run.
    int clk_hold = 0;

    always @(negedge clk) begin
        int count;
        int fields;
        logic [31:0] word [8];
        tp_scan_in <= 30'($urandom);
        if (clk_hold > 1) begin
            clk_hold--;
        end else if (!ended) begin
            fields = $fscanf(clk_file, "%d %h %h %h %h %h %h %h %h\n", count, word[0], word[1], word[2], word[3],
                             word[4], word[5], word[6], word[7]);
            if (fields == -1 || (fields == 0 && $feof(clk_file))) begin
                finish_run();
            end else if (fields != 9 || count < 1) begin
                $display("TOP-COMPARE FAIL %s: clk stimulus line at clk edge %0d not read (%0d fields)", case_name,
                         clk_edges, fields);
                $finish;
            end else begin
                clk_hold = count;
                rst_n <= word[0][0];
                fe_valid <= word[1][0];
                fe_beam <= word[2][1:0];
                for (int k = 0; k < 4; k++)
                    fe_iq[k] <= word[3 + k][23:0];
                dm_ready <= word[7][0];
            end
        end
    end

    // TAP STIMULUS
    // Each line: count, tp_trst_n, tp_tms, tp_tdi. After the last line the TAP
    // stays in Test-Logic-Reset.
    int tck_hold = 0;

    always @(negedge tp_tck) begin
        int count;
        int fields;
        logic [31:0] word [3];
        if (tck_hold > 1) begin
            tck_hold--;
        end else if (!$feof(tck_file)) begin
            fields = $fscanf(tck_file, "%d %h %h %h\n", count, word[0], word[1], word[2]);
            if (fields == 4 && count >= 1) begin
                tck_hold = count;
                tp_trst_n <= word[0][0];
                tp_tms <= word[1][0];
                tp_tdi <= word[2][0];
            end else if (fields != -1) begin
                $display("TOP-COMPARE FAIL %s: tck stimulus line not read (%0d fields)", case_name, fields);
                $finish;
            end else begin
                tp_trst_n <= 1'b1;
                tp_tms <= 1'b1;
                tp_tdi <= 1'b0;
            end
        end
    end

    // REGISTER PORT MASTER
    // Commands (first rp_clk cycle, write, address, data) run one after another with
    // the four-phase handshake on the older release's rp_ack, each from its cycle on. rp_rst_n comes from its own
    // list of (first rp_clk cycle, length) and may fall inside a transfer, which the
    // master then forgets and repeats after the reset, as a reset master does.
    typedef enum {IDLE, REQUEST, RELEASE} rp_state_t;

    rp_state_t   rp_state = IDLE;
    longint      rp_cycle = 0;
    longint      rp_not_before = 0;
    int          rp_wait = 0;
    longint      reset_start = -1;
    int          reset_length = 0;
    bit          rp_more = 1'b1;
    bit          repeat_last = 1'b0;
    longint      transfers = 0;
    longint      rp_resets = 0;
    logic [31:0] command [4];

    task automatic next_reset();
        int fields;
        fields = $fscanf(reset_file, "%d %d\n", reset_start, reset_length);
        if (fields != 2)
            reset_start = -1;
    endtask

    task automatic next_command();
        int fields;
        fields = $fscanf(rp_file, "%d %h %h %h\n", command[0], command[1], command[2], command[3]);
        if (fields == 4) begin
            rp_not_before = command[0];
        end else begin
            rp_more = 1'b0;
            if (fields != -1) begin
                $display("TOP-COMPARE FAIL %s: register-port command not read (%0d fields)", case_name, fields);
                $finish;
            end
        end
    endtask

    initial begin
        next_reset();
        next_command();
    end

    always @(negedge rp_clk) begin
        bit in_reset;
        rp_cycle++;
        if (reset_start >= 0 && rp_cycle >= reset_start + reset_length) begin
            next_reset();
            rp_resets++;
        end
        in_reset = reset_start >= 0 && rp_cycle >= reset_start;
        rp_rst_n <= !in_reset;
        if (in_reset) begin
            rp_req <= 1'b0;
            if (rp_state != IDLE)
                repeat_last = 1'b1;
            rp_state = IDLE;
        end else begin
            case (rp_state)
                IDLE:
                    if (repeat_last || (rp_more && rp_cycle >= rp_not_before)) begin
                        repeat_last = 1'b0;
                        rp_write <= command[1][0];
                        rp_addr <= command[2][7:0];
                        rp_wdata <= command[3];
                        rp_req <= 1'b1;
                        rp_state = REQUEST;
                        rp_wait = 0;
                    end
                REQUEST:
                    if (old_rp_ack === 1'b1) begin
                        rp_req <= 1'b0;
                        rp_state = RELEASE;
                    end
                RELEASE:
                    if (old_rp_ack === 1'b0) begin
                        transfers++;
                        rp_state = IDLE;
                        next_command();
                    end
            endcase
            rp_wait++;
            if (rp_state != IDLE && rp_wait > 4000) begin
                $display("TOP-COMPARE FAIL %s: register-port transfer to 0x%02h stuck for %0d rp_clk cycles",
                         case_name, command[2][7:0], rp_wait);
                $finish;
            end
        end
    end

    // EDGE BY EDGE
    // Every output is compared at each rising edge of each of the three clocks, and the
    // four partitions' outputs at each rising edge of clk, where a difference shows
    // first. Values are read in the edge's active region, before either copy's
    // registers take the edge.
    bit     all_differences = $test$plusargs("all_differences");
    longint differences[string];
    longint clk_edges = 0;
    longint rp_edges = 0;
    longint tck_edges = 0;

    task automatic differ(input string clock, input string port, input logic [63:0] old_value,
                          input logic [63:0] new_value);
        if (!differences.exists(port)) begin
            $display("TOP-COMPARE FAIL %s: first difference at %s edge %0d (%0.3f ns), port %s: %s %h, %s %h",
                     case_name, clock, clock == "clk" ? clk_edges : clock == "rp_clk" ? rp_edges : tck_edges,
                     $realtime, port, old_release, old_value, new_release, new_value);
            differences[port] = 0;
        end
        differences[port]++;
        if (!all_differences) begin
            report();
            $finish;
        end
    endtask

    `define COMPARE_TOP(clock, name) \
        if (old_``name !== new_``name) differ(clock, `"name`", 64'(old_``name), 64'(new_``name));

    task automatic compare_ports(input string clock);
        `COMPARE_TOP(clock, fe_bsel_valid)
        `COMPARE_TOP(clock, fe_bsel_beam)
        `COMPARE_TOP(clock, dm_data)
        `COMPARE_TOP(clock, dm_valid)
        `COMPARE_TOP(clock, rp_ack)
        `COMPARE_TOP(clock, rp_rdata)
        `COMPARE_TOP(clock, tp_tdo)
        `COMPARE_TOP(clock, tp_scan_out)
    endtask

    `define COMPARE_INNER(index, name) \
        if (u_old.u_subarray``index.name !== u_new.u_subarray``index.name) \
            differ("clk", `"u_subarray``index.name`", 64'(u_old.u_subarray``index.name), \
                   64'(u_new.u_subarray``index.name));

    `define COMPARE_PARTITION(index) \
        `COMPARE_INNER(index, corr_valid) \
        `COMPARE_INNER(index, corr_beam) \
        `COMPARE_INNER(index, corr_iq) \
        `COMPARE_INNER(index, corr_clip) \
        `COMPARE_INNER(index, in_overrun) \
        `COMPARE_INNER(index, mbist_busy) \
        `COMPARE_INNER(index, mbist_done) \
        `COMPARE_INNER(index, mbist_fail) \
        `COMPARE_INNER(index, scan_out)

    // ACTIVITY
    longint records[4] = '{0, 0, 0, 0};
    longint selects = 0;
    longint correlations = 0;
    longint overruns = 0;
    longint test_cycles = 0;
    longint clk_resets = 0;
    longint tap_resets = 0;
    longint tdo_ones = 0;

    always @(negedge rst_n) clk_resets++;
    always @(negedge tp_trst_n) tap_resets++;

    always @(posedge clk) begin
        if (!ended) begin
            compare_ports("clk");
            `COMPARE_PARTITION(0)
            `COMPARE_PARTITION(1)
            `COMPARE_PARTITION(2)
            `COMPARE_PARTITION(3)
            clk_edges++;
            if (old_dm_valid === 1'b1 && dm_ready === 1'b1)
                records[old_dm_data[61:60]]++;
            selects += old_fe_bsel_valid === 1'b1;
            correlations += u_old.u_subarray0.corr_valid === 1'b1;
            overruns += u_old.u_subarray0.in_overrun === 1'b1;
            test_cycles += u_old.u_subarray0.mbist_busy === 1'b1;
        end
    end

    always @(posedge rp_clk) begin
        if (!ended) begin
            compare_ports("rp_clk");
            rp_edges++;
        end
    end

    always @(posedge tp_tck) begin
        if (!ended) begin
            compare_ports("tp_tck");
            tck_edges++;
            tdo_ones += old_tp_tdo === 1'b1;
        end
    end

    function automatic void report();
        $display("TOP-COMPARE %s: %0d clk, %0d rp_clk and %0d tp_tck edges, %0d correlations and %0d overruns in partition 0, %0d test cycles, DET %0d, REF %0d, LOOP %0d, %0d beam selects, %0d transfers, rst_n %0d, rp_rst_n %0d and tp_trst_n %0d pulses, tp_tdo high at %0d edges",
                 case_name, clk_edges, rp_edges, tck_edges, correlations, overruns, test_cycles, records[1],
                 records[2], records[3], selects, transfers, clk_resets, rp_resets, tap_resets, tdo_ones);
    endfunction

    task automatic finish_run();
        ended = 1'b1;
        report();
        if (differences.num() == 0)
            $display("TOP-COMPARE PASS %s %0d %0d %0d edges", case_name, clk_edges, rp_edges, tck_edges);
        else
            foreach (differences[name])
                $display("TOP-COMPARE FAIL %s: %s differs at %0d edges", case_name, name, differences[name]);
        $finish;
    endtask

endmodule
