// Complex multiply of a sample by the oscillator phasor, rounded to 16-bit components.
module derotator (
    input  logic        clk,
    input  logic [23:0] sample,         // I [23:12], Q [11:0]
    input  logic [23:0] phasor,         // I [23:12], Q [11:0]
    output logic [31:0] derotated       // I [31:16], Q [15:0]
);

    // OPERANDS
    logic signed [11:0] sample_i;
    logic signed [11:0] sample_q;
    logic signed [5:0]  phasor_i_high;
    logic signed [6:0]  phasor_i_low;
    logic signed [5:0]  phasor_q_high;
    logic signed [6:0]  phasor_q_low;

    assign sample_i = sample[23:12];
    assign sample_q = sample[11:0];
    assign phasor_i_high = phasor[23:18];
    assign phasor_i_low = {1'b0, phasor[17:12]};
    assign phasor_q_high = phasor[11:6];
    assign phasor_q_low = {1'b0, phasor[5:0]};

    // MULTIPLIER STAGE 1
    // Each 12x12 product is split on the phasor into a signed high and an
    // unsigned low six-bit half.
    logic signed [17:0] ii_high;
    logic signed [17:0] ii_low;
    logic signed [17:0] qq_high;
    logic signed [17:0] qq_low;
    logic signed [17:0] iq_high;
    logic signed [17:0] iq_low;
    logic signed [17:0] qi_high;
    logic signed [17:0] qi_low;

    always_ff @(posedge clk) begin
        ii_high <= sample_i * phasor_i_high;
        ii_low <= sample_i * phasor_i_low;
        qq_high <= sample_q * phasor_q_high;
        qq_low <= sample_q * phasor_q_low;
        iq_high <= sample_i * phasor_q_high;
        iq_low <= sample_i * phasor_q_low;
        qi_high <= sample_q * phasor_i_high;
        qi_low <= sample_q * phasor_i_low;
    end

    // MULTIPLIER STAGE 2
    logic signed [24:0] product_i;
    logic signed [24:0] product_q;

    always_ff @(posedge clk) begin
        product_i <= ((25'(ii_high) - 25'(qq_high)) <<< 6) + 25'(ii_low) - 25'(qq_low);
        product_q <= ((25'(iq_high) + 25'(qi_high)) <<< 6) + 25'(iq_low) + 25'(qi_low);
    end

    // ROUNDING
    always_ff @(posedge clk) begin
        derotated[31:16] <= 16'((product_i + 25'sd128) >>> 8);
        derotated[15:0] <= 16'((product_q + 25'sd128) >>> 8);
    end

endmodule
