// Front-end registers at the west pins.
module fe_pocket (
    input  logic             clk,
    input  logic             rst_n,
    input  logic [3:0][23:0] pin_iq,
    input  logic [3:0][1:0]  pin_beam,
    input  logic [3:0]       pin_valid,
    output logic [3:0][23:0] sample_iq,
    output logic [3:0][1:0]  sample_beam,
    output logic [3:0]       sample_valid,
    input  logic             bsel_load,
    input  logic [1:0]       bsel_next,
    output logic             bsel_valid,
    output logic [1:0]       bsel_beam
);

    // SAMPLE CAPTURE
    always_ff @(posedge clk) begin
        sample_iq <= pin_iq;
        sample_beam <= pin_beam;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_valid <= 4'b0000;
        end else begin
            sample_valid <= pin_valid;
        end
    end

    // BEAM-SELECT LAUNCH
    // Kept apart from the capture registers so that the layout can give
    // these three flops their own early clock branch.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bsel_valid <= 1'b0;
            bsel_beam <= 2'd0;
        end else begin
            bsel_valid <= bsel_load;
            if (bsel_load) begin
                bsel_beam <= bsel_next;
            end
        end
    end

endmodule
