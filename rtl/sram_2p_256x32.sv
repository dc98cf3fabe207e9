// Two-port 256x32 SRAM with reads on port A and writes on port B.
module sram_2p_256x32 (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        read_en,
    input  logic [7:0]  read_addr,
    output logic [31:0] read_data,
    input  logic        write_en,
    input  logic [7:0]  write_addr,
    input  logic [31:0] write_data,
    input  logic        bist_en,
    input  logic        bist_read_en,
    input  logic        bist_write_en,
    input  logic [7:0]  bist_addr,
    input  logic [31:0] bist_write_data
);

    // MACRO
    RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (read_en),
        .A_WEN       (1'b0),
        .A_REN       (1'b1),
        .A_ADDR      (read_addr),
        .A_DIN       (32'd0),
        .A_DLY       (1'b1),
        .A_DOUT      (read_data),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_en),
        .A_BIST_MEN  (bist_read_en),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b1),
        .A_BIST_ADDR (bist_addr),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   ({32{1'b1}}),
        .B_CLK       (clk),
        .B_MEN       (write_en),
        .B_WEN       (1'b1),
        .B_REN       (1'b0),
        .B_ADDR      (write_addr),
        .B_DIN       (write_data),
        .B_DLY       (1'b1),
        /* verilator lint_off PINCONNECTEMPTY */
        .B_DOUT      (),
        /* verilator lint_on PINCONNECTEMPTY */
        .B_BM        ({32{1'b1}}),
        .B_BIST_CLK  (clk),
        .B_BIST_EN   (bist_en),
        .B_BIST_MEN  (bist_write_en),
        .B_BIST_WEN  (1'b1),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (bist_addr),
        .B_BIST_DIN  (bist_write_data),
        .B_BIST_BM   ({32{1'b1}})
    );

    // ACCESS RULE CHECKS
    logic       reading;
    logic       writing;
    logic [7:0] read_target;
    logic [7:0] write_target;
    logic       access;
    logic       access_last;
    logic       bist_en_last;

    assign reading = bist_en ? bist_read_en : read_en;
    assign writing = bist_en ? bist_write_en : write_en;
    assign read_target = bist_en ? bist_addr : read_addr;
    assign write_target = bist_en ? bist_addr : write_addr;
    assign access = read_en | write_en | bist_read_en | bist_write_en;

    // The macro has no conflict handling and its model returns the old word,
    // so a read and a write of one address in one cycle is caught here.
    // Around a change of bist_en the datasheet forbids any access, in the
    // cycle before the change and in the cycle after it.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_last <= 1'b0;
            bist_en_last <= 1'b0;
        end else begin
            access_last <= access;
            bist_en_last <= bist_en;
            no_collision : assert (!(reading && writing && read_target == write_target));
            no_access_at_bist_switch : assert (bist_en == bist_en_last || (!access && !access_last));
        end
    end

endmodule
