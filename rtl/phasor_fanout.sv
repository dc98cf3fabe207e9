// One phasor register per partition, the same depth for all four.
module phasor_fanout (
    input  logic            clk,
    input  logic [23:0]     phasor,
    output logic [3:0][23:0] part_phasor
);

    always_ff @(posedge clk) begin
        for (int k = 0; k < 4; k++) begin
            part_phasor[k] <= phasor;
        end
    end

endmodule
