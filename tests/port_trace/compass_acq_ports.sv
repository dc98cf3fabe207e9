// Records every port of compass_acq at each rising edge of clk, bound into the DUT.
`timescale 1ns/1ps

module compass_acq_ports (
    input logic        clk,
    input logic        rp_clk,
    input logic        tp_tck,
    input logic        rst_n,
    input logic        rp_rst_n,
    input logic        tp_trst_n,
    input logic [23:0] fe_sa0_iq,
    input logic [23:0] fe_sa1_iq,
    input logic [23:0] fe_sa2_iq,
    input logic [23:0] fe_sa3_iq,
    input logic [1:0]  fe_sa0_beam,
    input logic [1:0]  fe_sa1_beam,
    input logic [1:0]  fe_sa2_beam,
    input logic [1:0]  fe_sa3_beam,
    input logic        fe_sa0_valid,
    input logic        fe_sa1_valid,
    input logic        fe_sa2_valid,
    input logic        fe_sa3_valid,
    input logic        fe_bsel_valid,
    input logic [1:0]  fe_bsel_beam,
    input logic [63:0] dm_data,
    input logic        dm_valid,
    input logic        dm_ready,
    input logic        rp_req,
    input logic        rp_write,
    input logic [7:0]  rp_addr,
    input logic [31:0] rp_wdata,
    input logic        rp_ack,
    input logic [31:0] rp_rdata,
    input logic        tp_tms,
    input logic        tp_tdi,
    input logic        tp_tdo,
    input logic        tp_scan_en,
    input logic        tp_test_mode,
    input logic [29:0] tp_scan_in,
    input logic [29:0] tp_scan_out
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
                  " clk rp_clk tp_tck rst_n rp_rst_n tp_trst_n",
                  " fe_sa0_iq fe_sa1_iq fe_sa2_iq fe_sa3_iq",
                  " fe_sa0_beam fe_sa1_beam fe_sa2_beam fe_sa3_beam",
                  " fe_sa0_valid fe_sa1_valid fe_sa2_valid fe_sa3_valid",
                  " fe_bsel_valid fe_bsel_beam",
                  " dm_data dm_valid dm_ready",
                  " rp_req rp_write rp_addr rp_wdata rp_ack rp_rdata",
                  " tp_tms tp_tdi tp_tdo",
                  " tp_scan_en tp_test_mode tp_scan_in tp_scan_out");
        cycle = 0;
    end

    // ONE LINE PER EDGE
    // $fstrobe takes the values at the end of the edge's time step, after every
    // register and every input driven at that edge has settled. Values sampled in
    // the active region would race the bench's own edge-driven inputs and rp_clk,
    // which rises together with clk in the locked tests.
    always @(posedge clk) begin
        cycle <= cycle + 1;
        $fstrobe(file, "%0d %0.3f", cycle, $realtime,
                 " %h %h %h %h %h %h", clk, rp_clk, tp_tck, rst_n, rp_rst_n, tp_trst_n,
                 " %h %h %h %h", fe_sa0_iq, fe_sa1_iq, fe_sa2_iq, fe_sa3_iq,
                 " %h %h %h %h", fe_sa0_beam, fe_sa1_beam, fe_sa2_beam, fe_sa3_beam,
                 " %h %h %h %h", fe_sa0_valid, fe_sa1_valid, fe_sa2_valid, fe_sa3_valid,
                 " %h %h", fe_bsel_valid, fe_bsel_beam,
                 " %h %h %h", dm_data, dm_valid, dm_ready,
                 " %h %h %h %h %h %h", rp_req, rp_write, rp_addr, rp_wdata, rp_ack, rp_rdata,
                 " %h %h %h", tp_tms, tp_tdi, tp_tdo,
                 " %h %h %h %h", tp_scan_en, tp_test_mode, tp_scan_in, tp_scan_out);
    end

    final
        if (file != 0)
            $fclose(file);

endmodule

bind compass_acq compass_acq_ports port_trace (.*);
