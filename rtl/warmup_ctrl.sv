// Per-beam sample counts since the last restart.
module warmup_ctrl (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       restart,
    input  logic       advance,
    input  logic [1:0] beam,
    output logic [7:0] count            // this sample's index within its beam
);

    // The low six bits wrap and address the lag line. The top two bits stop
    // at 3, so every count of 192 or more reads as warmed up (L + 127 <= 191).
    logic [3:0][7:0] counts;
    logic [7:0]      current;
    logic [5:0]      low_next;
    logic [1:0]      high_next;

    assign current = counts[beam];
    assign count = restart ? 8'd0 : current;
    assign low_next = count[5:0] + 6'd1;
    assign high_next = (&count[5:0] && count[7:6] != 2'd3) ? count[7:6] + 2'd1 : count[7:6];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            counts <= '0;
        end else begin
            for (int b = 0; b < 4; b++) begin
                if (advance && beam == 2'(b)) begin
                    counts[b] <= {high_next, low_next};
                end else if (restart) begin
                    counts[b] <= 8'd0;
                end
            end
        end
    end

endmodule
