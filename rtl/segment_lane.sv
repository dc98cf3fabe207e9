// One 16-tap segment: each tap rotated by its coefficient, then summed in two stages.
module segment_lane (
    input  logic               clk,
    input  logic [15:0][31:0]  taps,        // d[n-j], I [31:16], Q [15:0]
    input  logic [15:0]        tap_valid,
    input  logic [31:0]        coeff,       // code of tap j at [2j+1:2j]
    output logic signed [20:0] sum_i,
    output logic signed [20:0] sum_q
);

    // ROTATION
    // rot(c, d) swaps I and Q when c is odd, negates I when c is 1 or 2 and
    // negates Q when c is 2 or 3. A negated term enters as the inverted word
    // and its +1 is added back with the group sum.
    logic signed [16:0] term_i [16];
    logic signed [16:0] term_q [16];
    logic        [15:0] invert_i;
    logic        [15:0] invert_q;

    always_comb begin
        for (int j = 0; j < 16; j++) begin
            logic [1:0]  code;
            logic [16:0] tap_i;
            logic [16:0] tap_q;
            logic [16:0] source_i;
            logic [16:0] source_q;

            code = coeff[2*j +: 2];
            tap_i = {taps[j][31], taps[j][31:16]};
            tap_q = {taps[j][15], taps[j][15:0]};
            source_i = code[0] ? tap_q : tap_i;
            source_q = code[0] ? tap_i : tap_q;
            invert_i[j] = tap_valid[j] & (code[0] ^ code[1]);
            invert_q[j] = tap_valid[j] & code[1];
            term_i[j] = tap_valid[j] ? (source_i ^ {17{invert_i[j]}}) : 17'd0;
            term_q[j] = tap_valid[j] ? (source_q ^ {17{invert_q[j]}}) : 17'd0;
        end
    end

    // GROUP SUMS
    logic signed [18:0] group_i [4];
    logic signed [18:0] group_q [4];
    logic        [2:0]  carry_i [4];
    logic        [2:0]  carry_q [4];

    always_comb begin
        for (int g = 0; g < 4; g++) begin
            carry_i[g] = 3'(invert_i[4*g]) + 3'(invert_i[4*g+1]) + 3'(invert_i[4*g+2]) + 3'(invert_i[4*g+3]);
            carry_q[g] = 3'(invert_q[4*g]) + 3'(invert_q[4*g+1]) + 3'(invert_q[4*g+2]) + 3'(invert_q[4*g+3]);
        end
    end

    always_ff @(posedge clk) begin
        for (int g = 0; g < 4; g++) begin
            group_i[g] <= 19'(term_i[4*g]) + 19'(term_i[4*g+1]) + 19'(term_i[4*g+2]) + 19'(term_i[4*g+3]) + 19'({1'b0, carry_i[g]});
            group_q[g] <= 19'(term_q[4*g]) + 19'(term_q[4*g+1]) + 19'(term_q[4*g+2]) + 19'(term_q[4*g+3]) + 19'({1'b0, carry_q[g]});
        end
    end

    // SEGMENT SUM
    always_ff @(posedge clk) begin
        sum_i <= 21'(group_i[0]) + 21'(group_i[1]) + 21'(group_i[2]) + 21'(group_i[3]);
        sum_q <= 21'(group_q[0]) + 21'(group_q[1]) + 21'(group_q[2]) + 21'(group_q[3]);
    end

endmodule
