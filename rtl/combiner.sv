// Combines the four partitions' correlations, keeps the noise floors and finds the peak.
module combiner #(
    parameter int N_LANES = 2                   // of the partitions
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             test_enable,
    input  logic [3:0]       corr_valid,
    input  logic [1:0]       corr_beam,         // partition 0 sets the beam
    input  logic [3:0][31:0] corr_iq,
    input  logic [3:0]       corr_clip,
    input  logic [3:0]       in_overrun,
    input  logic             restart,           // a forwarded configuration write
    input  logic             test_active,
    input  logic             search_enable,
    input  logic [7:0]       threshold,
    input  logic [3:0]       alpha,
    input  logic [6:0]       lag,
    input  logic             capture_busy,
    output logic             align_error,
    output logic [3:0]       clip_pulses,
    output logic [3:0]       overrun_pulses,
    output logic             hit_valid,
    output logic [1:0]       hit_beam,
    output logic [15:0]      hit_index,
    output logic             hit_i_negative,
    output logic [17:0]      hit_q,
    output logic             det_accept,
    output logic             det_ignored,
    output logic [1:0]       det_beam,
    output logic [31:0]      det_power,
    output logic [15:0]      det_index,
    output logic [1:0]       selected_beam,
    output logic [3:0][31:0] corr_count
);

    // RESTART HOLD
    // Correlations of samples taken before a restart can still leave the
    // partitions for a few tens of cycles. The hold drops them and keeps the
    // per-beam state clear for 64 cycles, far less than any warm-up.
    logic [5:0] hold_count;
    logic       clearing;

    assign clearing = (hold_count != 6'd0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_count <= 6'd63;
        end else if (restart || test_active) begin
            hold_count <= 6'd63;
        end else if (clearing) begin
            hold_count <= hold_count - 6'd1;
        end
    end

    // INPUT REGISTERS
    logic [3:0]       in_valid;
    logic [1:0]       in_beam;
    logic [3:0][31:0] in_iq;

    always_ff @(posedge clk) begin
        in_beam <= corr_beam;
        in_iq <= corr_iq;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_valid <= 4'b0000;
            clip_pulses <= 4'b0000;
            overrun_pulses <= 4'b0000;
        end else begin
            in_valid <= corr_valid;
            clip_pulses <= corr_clip & corr_valid;
            overrun_pulses <= in_overrun;
        end
    end

    // SUM OF PARTITIONS
    logic               sum_valid;
    logic [1:0]         sum_beam;
    logic signed [15:0] sum_i;                  // C_I >>> 2
    logic signed [17:0] sum_q;
    logic signed [17:0] total_i;
    logic signed [17:0] total_q;

    always_comb begin
        total_i = 18'sd0;
        total_q = 18'sd0;
        for (int k = 0; k < 4; k++) begin
            total_i = total_i + 18'(signed'(in_iq[k][31:16]));
            total_q = total_q + 18'(signed'(in_iq[k][15:0]));
        end
    end

    always_ff @(posedge clk) begin
        sum_beam <= in_beam;
        sum_i <= total_i[17:2];
        sum_q <= total_q;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_valid <= 1'b0;
            align_error <= 1'b0;
        end else begin
            sum_valid <= in_valid[0] && !clearing;
            align_error <= (in_valid != {4{in_valid[0]}});
        end
    end

    // SQUARED MAGNITUDE
    // Each square of C >>> 2 is split at bit 8 into three small products,
    // which are added in the next cycle.
    logic signed [7:0]  high_i;
    logic signed [7:0]  high_q;
    logic        [7:0]  low_i;
    logic        [7:0]  low_q;
    logic               square_valid;
    logic [1:0]         square_beam;
    logic               square_i_negative;
    logic signed [17:0] square_c_q;
    logic signed [15:0] high_high_i;
    logic signed [15:0] high_high_q;
    logic signed [16:0] high_low_i;
    logic signed [16:0] high_low_q;
    logic        [15:0] low_low_i;
    logic        [15:0] low_low_q;

    assign high_i = sum_i[15:8];
    assign high_q = sum_q[17:10];
    assign low_i = sum_i[7:0];
    assign low_q = sum_q[9:2];

    always_ff @(posedge clk) begin
        square_beam <= sum_beam;
        square_i_negative <= sum_i[15];
        square_c_q <= sum_q;
        high_high_i <= high_i * high_i;
        high_high_q <= high_q * high_q;
        high_low_i <= high_i * signed'({1'b0, low_i});
        high_low_q <= high_q * signed'({1'b0, low_q});
        low_low_i <= low_i * low_i;
        low_low_q <= low_q * low_q;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            square_valid <= 1'b0;
        end else begin
            square_valid <= sum_valid && !clearing;
        end
    end

    logic [31:0]        power_sum;
    logic               power_valid;
    logic [1:0]         power_beam;
    logic [31:0]        power;
    logic               power_i_negative;
    logic signed [17:0] power_c_q;
    logic [3:0][47:0]   floors;                 // 16 fraction bits
    logic [47:0]        power_floor;

    // The sum is at most 2^31, so it is formed modulo 2^32.
    assign power_sum = (32'(high_high_i) << 16) + (32'(high_low_i) << 9) + 32'(low_low_i)
                     + (32'(high_high_q) << 16) + (32'(high_low_q) << 9) + 32'(low_low_q);

    always_ff @(posedge clk) begin
        power_beam <= square_beam;
        power <= power_sum;
        power_floor <= floors[square_beam];
        power_i_negative <= square_i_negative;
        power_c_q <= square_c_q;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            power_valid <= 1'b0;
        end else begin
            power_valid <= square_valid && !clearing;
        end
    end

    // FLOOR READ
    logic [3:0][4:0]    seeds;
    logic [47:0]        floor_now;
    logic [31:0]        compare_floor;
    logic [4:0]         seeds_now;
    logic [31:0]        count_now;
    logic [31:0]        count_next;
    logic               check_valid;
    logic [1:0]         check_beam;
    logic [31:0]        check_power;
    logic [47:0]        check_floor;
    logic [4:0]         check_seeds;
    logic [15:0]        check_index;
    logic [35:0]        check_scaled_low;
    logic [35:0]        check_scaled_high;
    logic               check_i_negative;
    logic signed [17:0] check_c_q;

    assign compare_floor = {floor_now[47:17], floor_now[16] | ~|floor_now[47:17]};   // max(F, 1)
    assign seeds_now = seeds[power_beam];
    assign count_now = corr_count[power_beam];
    assign count_next = clearing ? 32'd0 : count_now + 32'd1;

    always_ff @(posedge clk) begin
        check_beam <= power_beam;
        check_power <= power;
        check_floor <= floor_now;
        check_seeds <= seeds_now;
        check_index <= count_now[15:0] + 16'(lag) + 16'd127;
        check_scaled_low <= compare_floor * threshold[3:0];
        check_scaled_high <= compare_floor * threshold[7:4];
        check_i_negative <= power_i_negative;
        check_c_q <= power_c_q;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            check_valid <= 1'b0;
        end else begin
            check_valid <= power_valid && !clearing;
        end
    end

    // CORRELATION COUNTS
    for (genvar b = 0; b < 4; b++) begin : g_count
        logic count_clk;

        clock_gate u_count_gate (
            .clk         (clk),
            .enable      (clearing || (power_valid && power_beam == 2'(b))),
            .test_enable (test_enable),
            .gated_clk   (count_clk)
        );

        logic [31:0] count_value;

        always_ff @(posedge count_clk or negedge rst_n) begin
            if (!rst_n) begin
                count_value <= 32'd0;
            end else begin
                count_value <= count_next;
            end
        end

        assign corr_count[b] = count_value;
    end

    // THRESHOLD AND FLOOR UPDATE
    // Every correlation moves its floor, a hit toward max(F, 1) x THRESHOLD / 16
    // and any other toward P, so a floor far below the noise still rises.
    logic [39:0]        scaled_floor;
    logic               seeded;
    logic               hit;
    logic signed [48:0] power_diff;             // P - F in units of 2^-16
    logic signed [48:0] scaled_diff;            // T/16 - F, used only on a hit, where T/16 < P

    assign scaled_floor = 40'(check_scaled_low) + {check_scaled_high, 4'b0000};
    assign seeded = check_seeds[4];
    assign hit = seeded && (40'({check_power, 4'b0000}) > scaled_floor);
    assign power_diff = signed'({1'b0, check_power, 16'd0}) - signed'({1'b0, check_floor});
    // Formed as one sum modulo 2^49, so the partial products are not added twice
    // in series. On a hit it is exact.
    assign scaled_diff = 49'({check_scaled_low, 12'd0}) + 49'({check_scaled_high, 16'd0}) - 49'(check_floor);

    logic               update_valid;
    logic [1:0]         update_beam;
    logic [47:0]        update_floor;
    logic signed [48:0] update_diff;
    logic [3:0]         update_shift;
    // verilator lint_off UNUSEDSIGNAL
    logic signed [48:0] floor_step;             // the new floor lies between F and its target
    // verilator lint_on UNUSEDSIGNAL
    logic [47:0]        floor_next;

    // The first seed loads P as a step of the whole difference from 0.
    always_ff @(posedge clk) begin
        update_beam <= check_beam;
        if (check_seeds == 5'd0) begin
            update_floor <= 48'd0;
            update_diff <= signed'({1'b0, check_power, 16'd0});
            update_shift <= 4'd0;
        end else begin
            update_floor <= check_floor;
            update_diff <= hit ? scaled_diff : power_diff;
            update_shift <= seeded ? alpha : 4'd4;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            update_valid <= 1'b0;
        end else begin
            update_valid <= check_valid && !clearing;
        end
    end

    assign floor_step = update_diff >>> update_shift;
    assign floor_next = update_floor + floor_step[47:0];

    // FLOOR FORWARD
    // A floor is written three cycles after the square stage of its correlation.
    // From K = 4 the next correlation of the beam reaches the square stage after
    // that, so the floor is read there. Below K = 4 the next one can be in the power
    // stage while the update is in flight, so the floor is read in the power stage
    // and the update stage's result is forwarded. A correlation one cycle behind the
    // previous one of its beam would miss it, which the assertion catches.
    localparam int SPACING = (N_LANES == 1) ? 8 : (N_LANES == 4) ? 2 : 4;   // K

    if (SPACING < 4) begin : g_floor_read
        assign floor_now = (update_valid && update_beam == power_beam) ? floor_next : floors[power_beam];

        always_ff @(posedge clk) begin
            if (rst_n) begin
                floor_read_after_update : assert (!(power_valid && check_valid && check_beam == power_beam));
            end
        end
    end else begin : g_floor_read
        assign floor_now = power_floor;

        always_ff @(posedge clk) begin
            if (rst_n) begin
                floor_read_after_update : assert (!(square_valid && ((power_valid && power_beam == square_beam)
                                                                    || (check_valid && check_beam == square_beam)
                                                                    || (update_valid && update_beam == square_beam))));
            end
        end
    end

    for (genvar b = 0; b < 4; b++) begin : g_floor
        logic floor_clk;

        clock_gate u_floor_gate (
            .clk         (clk),
            .enable      (update_valid && update_beam == 2'(b)),
            .test_enable (test_enable),
            .gated_clk   (floor_clk)
        );

        logic [47:0] floor_value;

        always_ff @(posedge floor_clk) begin
            floor_value <= floor_next;
        end

        assign floors[b] = floor_value;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            seeds <= '0;
        end else if (clearing) begin
            seeds <= '0;
        end else if (check_valid && !seeded) begin
            seeds[check_beam] <= check_seeds + 5'd1;
        end
    end

    logic               found_valid;
    logic               found_hit;
    logic [1:0]         found_beam;
    logic [31:0]        found_power;
    logic [15:0]        found_index;
    logic               found_i_negative;
    logic signed [17:0] found_c_q;

    always_ff @(posedge clk) begin
        found_beam <= check_beam;
        found_power <= check_power;
        found_index <= check_index;
        found_i_negative <= check_i_negative;
        found_c_q <= check_c_q;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            found_valid <= 1'b0;
            found_hit <= 1'b0;
        end else begin
            found_valid <= check_valid && !clearing;
            found_hit <= hit;
        end
    end

    assign hit_valid = found_valid && found_hit;
    assign hit_beam = found_beam;
    assign hit_index = found_index;
    assign hit_i_negative = found_i_negative;
    assign hit_q = found_c_q;

    // PEAK SEARCH
    logic        tracking;
    logic [8:0]  since_best;                   // one preamble of four interleaved beams
    logic        replace;
    logic        search_end;
    logic        best_clk;
    logic        searching;

    assign searching = search_enable && !clearing;
    assign replace = searching && hit_valid && (!tracking || found_power > det_power);
    assign search_end = searching && found_valid && tracking && !replace && (since_best == 9'd511);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tracking <= 1'b0;
            since_best <= 9'd0;
        end else if (!searching) begin
            tracking <= 1'b0;
            since_best <= 9'd0;
        end else if (replace) begin
            tracking <= 1'b1;
            since_best <= 9'd0;
        end else if (found_valid && tracking) begin
            tracking <= !search_end;
            since_best <= since_best + 9'd1;
        end
    end

    clock_gate u_best_gate (
        .clk         (clk),
        .enable      (replace),
        .test_enable (test_enable),
        .gated_clk   (best_clk)
    );

    always_ff @(posedge best_clk) begin
        det_beam <= found_beam;
        det_power <= found_power;
        det_index <= found_index;
    end

    // DETECTION EVENT
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            det_accept <= 1'b0;
            det_ignored <= 1'b0;
            selected_beam <= 2'd0;
        end else begin
            det_accept <= search_end && !capture_busy && !test_active;
            det_ignored <= search_end && (capture_busy || test_active);
            if (search_end && !capture_busy && !test_active) begin
                selected_beam <= det_beam;
            end
        end
    end

endmodule
