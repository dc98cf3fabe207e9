// Frequency and rate steps of the tracking loop from hits of the selected beam.
module track_loop (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             loop_enable,
    input  logic             hit_valid,
    input  logic [1:0]       hit_beam,
    input  logic [15:0]      hit_index,         // n of the hit's correlation
    input  logic             hit_i_negative,
    input  logic [17:0]      hit_q,
    input  logic [1:0]       selected_beam,
    input  logic             select_valid,      // a detection selects select_beam
    input  logic [1:0]       select_beam,
    input  logic [3:0][15:0] sample_count,      // the capture's accepted samples per beam
    input  logic [6:0]       lag,
    input  logic             hold_start,        // NCO_FREQ write or refinement load
    input  logic             restart,
    input  logic [4:0]       kf,
    input  logic [4:0]       kr,
    input  logic [7:0]       report_div,
    input  logic             tick_ahead,
    output logic             step_valid,
    output logic [47:0]      freq_step,
    output logic [23:0]      rate_step,
    output logic             report
);

    // HOLD
    // Correlations whose window still holds samples derotated at the old
    // frequency are held back by index. The hold lapses 2^14 samples past its
    // end so that the 16-bit compare cannot wrap.
    logic        hold_active;
    logic [15:0] hold_end;
    logic [1:0]  hold_beam;
    logic        beam_change;
    logic [15:0] hit_margin;
    logic [15:0] count_margin;
    logic        held;
    logic        lapsed;

    assign hold_beam = select_valid ? select_beam : selected_beam;
    assign beam_change = select_valid && (select_beam != selected_beam);
    assign hit_margin = hit_index - hold_end;
    assign count_margin = sample_count[selected_beam] - hold_end;
    assign held = hold_active && hit_margin[15];
    assign lapsed = !count_margin[15] && count_margin[14];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_active <= 1'b0;
            hold_end <= 16'd0;
        end else if (restart) begin
            hold_active <= 1'b0;
        end else if (hold_start || (hold_active && beam_change)) begin
            hold_active <= 1'b1;
            hold_end <= sample_count[hold_beam] + 16'(lag) + 16'd127;
        end else if (lapsed) begin
            hold_active <= 1'b0;
        end
    end

    // PHASE ERROR
    logic               take;
    logic signed [18:0] folded;
    logic signed [18:0] quarter;
    logic signed [15:0] error;

    assign take = loop_enable && hit_valid && (hit_beam == selected_beam) && !held;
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
    // A step never starts in a tick cycle of the oscillator, where the
    // fraction adder is busy with the rate. It waits one cycle instead.
    logic signed [47:0] freq_error;
    logic signed [23:0] rate_error;
    logic               deferred;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            freq_error <= 48'sd0;
            rate_error <= 24'sd0;
        end else if (take) begin
            freq_error <= (48'(error) <<< 24) >>> kf;
            rate_error <= (24'(error) <<< 8) >>> kr;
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

    assign freq_step = freq_error;
    assign rate_step = rate_error;

    // LOOP REPORTS
    // freq takes the step's high half in the cycle after step_valid, so the
    // report comes a cycle after that.
    logic [7:0] update_count;
    logic       report_due;
    logic       report_next;

    assign report_due = (report_div != 8'd0) && (update_count + 8'd1 >= report_div);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            update_count <= 8'd0;
            report_next <= 1'b0;
            report <= 1'b0;
        end else begin
            report_next <= step_valid && report_due;
            report <= report_next;
            if (report_div == 8'd0) begin
                update_count <= 8'd0;
            end else if (step_valid) begin
                update_count <= report_due ? 8'd0 : update_count + 8'd1;
            end
        end
    end

endmodule
