// Frequency and rate steps of the tracking loop from hits of the selected beam.
module track_loop (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        loop_enable,
    input  logic        hit_valid,
    input  logic [1:0]  hit_beam,
    input  logic        hit_i_negative,
    input  logic [17:0] hit_q,
    input  logic [1:0]  selected_beam,
    input  logic [4:0]  kf,
    input  logic [4:0]  kr,
    input  logic [7:0]  report_div,
    input  logic        tick_ahead,
    output logic        step_valid,
    output logic [23:0] freq_step,
    output logic [23:0] rate_step,
    output logic        report
);

    // PHASE ERROR
    logic               take;
    logic signed [18:0] folded;
    logic signed [18:0] quarter;
    logic signed [15:0] error;

    assign take = loop_enable && hit_valid && (hit_beam == selected_beam);
    assign folded = hit_i_negative ? -19'(signed'(hit_q)) : 19'(signed'(hit_q));
    assign quarter = folded >>> 2;

    always_comb begin
        if (quarter > 19'sd32767) begin
            error = 16'sh7fff;
        end else if (quarter < -19'sd32768) begin
            error = 16'sh8000;
        end else begin
            error = quarter[15:0];
        end
    end

    // STEPS
    // An update never lands in a tick cycle of the oscillator, where the
    // frequency adder is busy with the rate. It waits one cycle instead.
    logic signed [15:0] freq_error;
    logic signed [15:0] rate_error;
    logic               deferred;

    always_ff @(posedge clk) begin
        if (take) begin
            freq_error <= error >>> kf;
            rate_error <= error >>> kr;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step_valid <= 1'b0;
            deferred <= 1'b0;
        end else begin
            step_valid <= (take && !tick_ahead) || deferred;
            deferred <= take && tick_ahead;
        end
    end

    assign freq_step = 24'(freq_error);
    assign rate_step = 24'(rate_error);

    // LOOP REPORTS
    logic [7:0] update_count;
    logic       report_due;

    assign report_due = (report_div != 8'd0) && (update_count + 8'd1 >= report_div);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            update_count <= 8'd0;
            report <= 1'b0;
        end else begin
            report <= step_valid && report_due;
            if (report_div == 8'd0) begin
                update_count <= 8'd0;
            end else if (step_valid) begin
                update_count <= report_due ? 8'd0 : update_count + 8'd1;
            end
        end
    end

endmodule
