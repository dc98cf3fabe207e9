// Lane windows and FRAMED of release 1.2, built alone for the partition's ECO.
module subarray_corr_window #(
    parameter int LANES = 2
) (
    input  logic                   clk,
    input  logic                   lag_clk,     // lag's gated clock, running on an accepted LAG write
    input  logic                   rst_n,
    input  logic                   cfg_framed,
    input  logic [6:0]             lag,
    input  logic [2:0]             next_slot,   // arrives late: selects last
    output logic                   framed,
    output logic [LANES-1:0][15:0] window
);

    localparam bit PAIRED = (LANES == 4);
    localparam int SLOTS = 8 / LANES;

    function automatic int first_tap(input int lane, input int slot);
        int group;
        group = PAIRED ? lane / 2 : lane;
        if (slot >= SLOTS) begin
            return 0;
        end
        return PAIRED ? 32 * ((group + 1) * SLOTS - 1 - slot) + 16 * (lane % 2) : 16 * ((group + 1) * SLOTS - 1 - slot);
    endfunction

    always_ff @(posedge lag_clk or negedge rst_n) begin
        if (!rst_n) begin
            framed <= 1'b0;
        end else begin
            framed <= cfg_framed;
        end
    end

    // MASK PER SLOT
    logic [7:0][LANES-1:0][15:0] masks;

    always_comb begin
        for (int slot = 0; slot < 8; slot++) begin
            for (int lane = 0; lane < LANES; lane++) begin
                for (int j = 0; j < 16; j++) begin
                    masks[slot][lane][j] = !framed || (first_tap(lane, slot) + j + int'(lag) <= 127);
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        window <= masks[next_slot];
    end

endmodule
