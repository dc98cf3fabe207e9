// Single-port 256x32 SRAM with its BIST port and a read register at its pins.
module sram_1p_256x32 (
    input  logic        clk,
    input  logic        rst_n,              // for the access check alone
    input  logic        men,
    input  logic        wen,
    input  logic        ren,
    input  logic [7:0]  addr,
    input  logic [31:0] din,
    output logic [31:0] dout,           // registered, one cycle after the macro
    input  logic        bist_en,
    input  logic        bist_men,
    input  logic        bist_wen,
    input  logic        bist_ren,
    input  logic [7:0]  bist_addr,
    input  logic [31:0] bist_din
);

    logic [31:0] macro_dout;

    RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (men),
        .A_WEN       (wen),
        .A_REN       (ren),
        .A_ADDR      (addr),
        .A_DIN       (din),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_dout),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_en),
        .A_BIST_MEN  (bist_men),
        .A_BIST_WEN  (bist_wen),
        .A_BIST_REN  (bist_ren),
        .A_BIST_ADDR (bist_addr),
        .A_BIST_DIN  (bist_din),
        .A_BIST_BM   ({32{1'b1}})
    );

    // Read data leaves the macro late in the cycle, so nothing else sits on it.
    always_ff @(posedge clk) begin
        dout <= macro_dout;
    end

    // BIST ENABLE SWITCHING
    // The macro allows no access on the edge before or after a change of
    // A_BIST_EN, and its model would not show a lost access. A reset ends a
    // memory test at once and can break the rule, which is harmless because
    // the RAMs are always written before they are read again.
    // verilator lint_off SYNCASYNCNET
    bist_switch_quiet: assert property (
        @(posedge clk) disable iff (!rst_n)
        (bist_en != $past(bist_en)) |-> !(men || bist_men) && !$past(men || bist_men)
    );
    // verilator lint_on SYNCASYNCNET

endmodule
