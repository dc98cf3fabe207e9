// Records every port of subarray_corr at each rising edge of clk, bound into each instance.
`timescale 1ns/1ps

module subarray_corr_ports (
    input logic        clk,
    input logic        rst_n,
    input logic        in_valid,
    input logic [1:0]  in_beam,
    input logic [23:0] in_iq,
    input logic [23:0] in_phasor,
    input logic        cfg_we,
    input logic [3:0]  cfg_addr,
    input logic [31:0] cfg_wdata,
    input logic        corr_valid,
    input logic [1:0]  corr_beam,
    input logic [31:0] corr_iq,
    input logic        corr_clip,
    input logic        in_overrun,
    input logic        mbist_start,
    input logic        mbist_busy,
    input logic        mbist_done,
    input logic [2:0]  mbist_fail,
    input logic        scan_en,
    input logic        test_mode,
    input logic [5:0]  scan_in,
    input logic [5:0]  scan_out
);

    // RECORD FILE
    int    file;
    longint unsigned cycle;
    string folder;
    string scope;

    initial begin
        if (!$value$plusargs("port_trace=%s", folder))
            $fatal(1, "port trace: +port_trace=FOLDER missing");
        scope = $sformatf("%m");
        for (int i = scope.len() - 1; i > 0; i--)
            if (scope[i] == ".") begin
                scope = scope.substr(0, i - 1);
                break;
            end
        file = $fopen({folder, "/", scope, ".trace"}, "w");
        if (file == 0)
            $fatal(1, "port trace: cannot write %s/%s.trace", folder, scope);
        $fdisplay(file, "cycle time_ns",
                  " clk rst_n",
                  " in_valid in_beam in_iq in_phasor",
                  " cfg_we cfg_addr cfg_wdata",
                  " corr_valid corr_beam corr_iq corr_clip in_overrun",
                  " mbist_start mbist_busy mbist_done mbist_fail",
                  " scan_en test_mode scan_in scan_out");
        cycle = 0;
    end

    // ONE LINE PER EDGE
    // Sampled at the end of the edge's time step, as in compass_acq_ports.
    always @(posedge clk) begin
        cycle <= cycle + 1;
        $fstrobe(file, "%0d %0.3f", cycle, $realtime,
                 " %h %h", clk, rst_n,
                 " %h %h %h %h", in_valid, in_beam, in_iq, in_phasor,
                 " %h %h %h", cfg_we, cfg_addr, cfg_wdata,
                 " %h %h %h %h %h", corr_valid, corr_beam, corr_iq, corr_clip, in_overrun,
                 " %h %h %h %h", mbist_start, mbist_busy, mbist_done, mbist_fail,
                 " %h %h %h %h", scan_en, test_mode, scan_in, scan_out);
    end

    final
        if (file != 0)
            $fclose(file);

endmodule

bind subarray_corr subarray_corr_ports port_trace (.*);
