// Recent differential products of each beam, in flops behind one clock gate per beam.
module tap_history #(
    parameter int DEPTH = 16
) (
    input  logic                   clk,
    input  logic                   test_enable,
    input  logic                   shift_valid,
    input  logic [1:0]             shift_beam,
    input  logic [31:0]            product,
    input  logic [1:0]             read_beam,
    output logic [DEPTH-1:0][31:0] taps      // d[n-j] at index j
);

    logic [3:0][DEPTH-1:0][31:0] banks;

    for (genvar b = 0; b < 4; b++) begin : g_bank
        logic                   bank_clk;
        logic [DEPTH-1:0][31:0] bank;

        clock_gate u_gate (
            .clk         (clk),
            .enable      (shift_valid && shift_beam == 2'(b)),
            .test_enable (test_enable),
            .gated_clk   (bank_clk)
        );

        always_ff @(posedge bank_clk) begin
            bank <= {bank[DEPTH-2:0], product};
        end

        assign banks[b] = bank;
    end

    assign taps = banks[read_beam];

endmodule
