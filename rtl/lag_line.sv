// Lag-line addressing, and the current and lagged derotated samples side by side.
module lag_line (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        flush,
    input  logic [6:0]  lag,
    input  logic        in_valid,       // accepted sample
    input  logic [1:0]  in_beam,
    input  logic [7:0]  in_count,
    input  logic [31:0] sample,         // derotated, three cycles after in_valid
    input  logic [31:0] read_data,      // register at the SRAM output
    output logic        read_en,
    output logic [7:0]  read_addr,
    output logic        write_en,
    output logic [7:0]  write_addr,
    output logic [31:0] write_data,
    output logic        out_valid,      // four cycles after in_valid
    output logic [1:0]  out_beam,
    output logic [7:0]  out_count,
    output logic [31:0] out_current,    // x[n]
    output logic [31:0] out_lagged      // x[n-L], zero while n < L
);

    // SAMPLE TAGS
    // Indexed by the cycle after the partition input register.
    logic [5:2]      valid;
    logic [5:2][1:0] beam;
    logic [5:2][7:0] count;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid <= '0;
        end else begin
            valid[2] <= in_valid;
            valid[3] <= valid[2] & ~flush;
            valid[4] <= valid[3] & ~flush;
            valid[5] <= valid[4] & ~flush;
        end
    end

    always_ff @(posedge clk) begin
        beam[2] <= in_beam;
        count[2] <= in_count;
        beam[5:3] <= beam[4:2];
        count[5:3] <= count[4:2];
    end

    // SRAM ACCESS
    // At L = 64 the read and the write of one sample share an address, so the
    // read goes out one cycle ahead of the write. One cycle is also the most
    // that keeps clear of the next sample of the same beam at two cycles per
    // beam-sample and L = 1.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_en <= 1'b0;
            write_en <= 1'b0;
        end else begin
            read_en <= valid[2] & ~flush;
            write_en <= valid[3] & ~flush;
        end
    end

    always_ff @(posedge clk) begin
        read_addr <= {beam[2], count[2][5:0] - lag[5:0]};
        write_addr <= {beam[3], count[3][5:0]};
    end

    assign write_data = sample;

    // ALIGNED PAIR
    logic lag_unwritten;

    always_ff @(posedge clk) begin
        out_current <= sample;
        lag_unwritten <= count[4] < {1'b0, lag};
    end

    assign out_valid = valid[5];
    assign out_beam = beam[5];
    assign out_count = count[5];
    assign out_lagged = lag_unwritten ? 32'd0 : read_data;

endmodule
