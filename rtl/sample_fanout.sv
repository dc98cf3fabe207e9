// One sample register per partition in the spine.
module sample_fanout (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             hold,          // memory test running
    input  logic [3:0][23:0] sample_iq,
    input  logic [3:0][1:0]  sample_beam,
    input  logic [3:0]       sample_valid,
    output logic [3:0][23:0] part_iq,
    output logic [3:0][1:0]  part_beam,
    output logic [3:0]       part_valid
);

    always_ff @(posedge clk) begin
        part_iq <= sample_iq;
        part_beam <= sample_beam;
    end

    // Samples are withheld during a memory test, so the partitions and the
    // capture count the first sample after the test as index 0 alike.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            part_valid <= 4'b0000;
        end else begin
            part_valid <= sample_valid & {4{!hold}};
        end
    end

endmodule
