// Differential product x[n] conj(x[n-L]) with programmable rounding shift and saturation.
module diff_product (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        flush,
    input  logic [4:0]  shift,
    input  logic        in_valid,
    input  logic [1:0]  in_beam,
    input  logic [7:0]  in_count,
    input  logic [31:0] current,        // x[n], I [31:16], Q [15:0]
    input  logic [31:0] lagged,         // x[n-L]
    output logic        out_valid,      // four cycles after in_valid
    output logic [1:0]  out_beam,
    output logic [7:0]  out_count,
    output logic [31:0] out_product,    // d[n], I [31:16], Q [15:0]
    output logic        out_clip
);

    // SAMPLE TAGS
    logic [9:6]      valid;
    logic [8:6][1:0] beam;
    logic [8:6][7:0] count;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid <= '0;
        end else begin
            valid[6] <= in_valid & ~flush;
            valid[7] <= valid[6] & ~flush;
            valid[8] <= valid[7] & ~flush;
            valid[9] <= valid[8] & ~flush;
        end
    end

    always_ff @(posedge clk) begin
        beam[6] <= in_beam;
        count[6] <= in_count;
        beam[8:7] <= beam[7:6];
        count[8:7] <= count[7:6];
    end

    // OPERANDS
    logic signed [15:0] current_i;
    logic signed [15:0] current_q;
    logic signed [7:0]  lagged_i_high;
    logic signed [8:0]  lagged_i_low;
    logic signed [7:0]  lagged_q_high;
    logic signed [8:0]  lagged_q_low;

    assign current_i = current[31:16];
    assign current_q = current[15:0];
    assign lagged_i_high = lagged[31:24];
    assign lagged_i_low = {1'b0, lagged[23:16]};
    assign lagged_q_high = lagged[15:8];
    assign lagged_q_low = {1'b0, lagged[7:0]};

    // MULTIPLIER STAGE 1
    // Each 16x16 product is split on the lagged sample into a signed high and
    // an unsigned low byte.
    logic signed [23:0] ii_high;
    logic signed [23:0] ii_low;
    logic signed [23:0] qq_high;
    logic signed [23:0] qq_low;
    logic signed [23:0] qi_high;
    logic signed [23:0] qi_low;
    logic signed [23:0] iq_high;
    logic signed [23:0] iq_low;

    always_ff @(posedge clk) begin
        ii_high <= current_i * lagged_i_high;
        ii_low <= current_i * lagged_i_low;
        qq_high <= current_q * lagged_q_high;
        qq_low <= current_q * lagged_q_low;
        qi_high <= current_q * lagged_i_high;
        qi_low <= current_q * lagged_i_low;
        iq_high <= current_i * lagged_q_high;
        iq_low <= current_i * lagged_q_low;
    end

    // MULTIPLIER STAGE 2
    logic signed [32:0] full_i;
    logic signed [32:0] full_q;

    always_ff @(posedge clk) begin
        full_i <= ((33'(ii_high) + 33'(qq_high)) <<< 8) + 33'(ii_low) + 33'(qq_low);
        full_q <= ((33'(qi_high) - 33'(iq_high)) <<< 8) + 33'(qi_low) - 33'(iq_low);
    end

    // ROUNDING SHIFT
    // (v + 2^(S-1)) >>> S is taken as ((2v >>> S) + 1) >>> 1, which also
    // gives v unchanged at S = 0.
    logic signed [33:0] doubled_i;
    logic signed [33:0] doubled_q;
    logic signed [33:0] shifted_i;
    logic signed [33:0] shifted_q;

    assign doubled_i = {full_i, 1'b0};
    assign doubled_q = {full_q, 1'b0};

    always_ff @(posedge clk) begin
        shifted_i <= doubled_i >>> shift;
        shifted_q <= doubled_q >>> shift;
    end

    // ROUND AND SATURATE
    logic signed [32:0] rounded_i;
    logic signed [32:0] rounded_q;
    logic               over_i;
    logic               over_q;
    logic [15:0]        product_i;
    logic [15:0]        product_q;

    assign rounded_i = 33'((shifted_i + 34'sd1) >>> 1);
    assign rounded_q = 33'((shifted_q + 34'sd1) >>> 1);
    assign over_i = rounded_i[32:15] != {18{rounded_i[32]}};
    assign over_q = rounded_q[32:15] != {18{rounded_q[32]}};
    assign product_i = over_i ? {rounded_i[32], {15{~rounded_i[32]}}} : rounded_i[15:0];
    assign product_q = over_q ? {rounded_q[32], {15{~rounded_q[32]}}} : rounded_q[15:0];

    // Loaded only with a sample, so the word is steady at the edge where the
    // clock-gated tap history takes it.
    always_ff @(posedge clk) begin
        if (valid[8]) begin
            out_product <= {product_i, product_q};
            out_clip <= over_i | over_q;
            out_beam <= beam[8];
            out_count <= count[8];
        end
    end

    assign out_valid = valid[9];

endmodule
