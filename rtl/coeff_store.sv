// Correlation coefficients, eight words of sixteen two-bit codes.
module coeff_store (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            test_enable,
    input  logic            write_en,
    input  logic [2:0]      write_index,
    input  logic [31:0]     write_data,
    output logic [7:0][31:0] words      // c[16i+j] at words[i][2j+1:2j]
);

    for (genvar i = 0; i < 8; i++) begin : g_word
        logic        word_clk;
        logic [31:0] word;

        clock_gate u_gate (
            .clk         (clk),
            .enable      (write_en && write_index == 3'(i)),
            .test_enable (test_enable),
            .gated_clk   (word_clk)
        );

        always_ff @(posedge word_clk or negedge rst_n) begin
            if (!rst_n) begin
                word <= 32'd0;
            end else begin
                word <= write_data;
            end
        end

        assign words[i] = word;
    end

endmodule
