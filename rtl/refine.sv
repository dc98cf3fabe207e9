// Phase-slope frequency estimate over lags 1 to 8 from the captured preamble.
module refine (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             test_enable,
    input  logic             start,
    input  logic [1:0]       start_beam,
    input  logic             abort,             // memory test
    input  logic [255:0]     pre,               // PRE0..PRE7, two bits per symbol
    input  logic             loop_enable,
    input  logic [1:0][31:0] ram_dout,
    output logic             read_enable,
    output logic [7:0]       read_addr,
    output logic             refining,
    output logic             result_valid,
    output logic [1:0]       result_beam,
    output logic [23:0]      f_est,
    output logic [15:0]      result_sum,        // S[15:0]
    output logic             loop_load
);

    typedef enum logic [3:0] {
        IDLE,
        CLEAR,
        ACCUMULATE,
        DRAIN,
        LOAD,
        NORMALIZE,
        SIGN,
        ROTATE,
        FINISH
    } state_t;

    state_t      state;
    logic [9:0]  step;                          // subarray and sample, 512 when draining
    logic [2:0]  phase;                         // lag m - 1 of the product
    logic [2:0]  lag_index;                     // CORDIC lag m - 1
    logic [4:0]  shift;
    logic [3:0]  iteration;

    assign refining = (state != IDLE);

    // SEQUENCE
    // Each sample takes eight cycles: one RAM read and eight products with
    // the eight samples before it, one product a cycle.
    logic last_rotation;
    logic normalize_more;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            step <= 10'd0;
            phase <= 3'd0;
            lag_index <= 3'd0;
            result_beam <= 2'd0;
        end else if (abort) begin
            state <= IDLE;
        end else begin
            case (state)
                IDLE: begin
                    if (start) begin
                        state <= CLEAR;
                        result_beam <= start_beam;
                    end
                end
                CLEAR: begin
                    state <= ACCUMULATE;
                    step <= 10'd0;
                    phase <= 3'd0;
                end
                ACCUMULATE: begin
                    phase <= phase + 3'd1;
                    if (phase == 3'd7) begin
                        step <= step + 10'd1;
                        if (step[9]) begin
                            state <= DRAIN;
                        end
                    end
                end
                DRAIN: begin
                    phase <= phase + 3'd1;
                    if (phase == 3'd2) begin
                        state <= LOAD;
                        lag_index <= 3'd0;
                    end
                end
                LOAD: begin
                    state <= NORMALIZE;
                end
                NORMALIZE: begin
                    if (!normalize_more) begin
                        state <= SIGN;
                    end
                end
                SIGN: begin
                    state <= ROTATE;
                end
                ROTATE: begin
                    if (last_rotation) begin
                        lag_index <= lag_index + 3'd1;
                        state <= (lag_index == 3'd7) ? FINISH : LOAD;
                    end
                end
                FINISH: begin
                    state <= IDLE;
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // RAM READ
    // The read of step s leaves the RAM's output register in phase 3.
    assign read_enable = (state == ACCUMULATE) && (phase == 3'd0) && !step[9];
    assign read_addr = step[7:0];

    logic [23:0]        word;
    logic [1:0]         code;
    logic signed [12:0] sample_i;
    logic signed [12:0] sample_q;
    logic signed [12:0] derotated_i;
    logic signed [12:0] derotated_q;

    assign word = step[8] ? ram_dout[1][23:0] : ram_dout[0][23:0];
    assign code = pre[{step[6:0], 1'b0} +: 2];
    assign sample_i = 13'(signed'(word[23:12]));
    assign sample_q = 13'(signed'(word[11:0]));

    // Multiply by the conjugate preamble symbol.
    always_comb begin
        case (code)
            2'd0: begin
                derotated_i = sample_i;
                derotated_q = sample_q;
            end
            2'd1: begin
                derotated_i = sample_q;
                derotated_q = -sample_i;
            end
            2'd2: begin
                derotated_i = -sample_i;
                derotated_q = -sample_q;
            end
            default: begin
                derotated_i = -sample_q;
                derotated_q = sample_i;
            end
        endcase
    end

    // SAMPLE WINDOW
    logic signed [12:0]      incoming_i;
    logic signed [12:0]      incoming_q;
    logic [6:0]              incoming_n;
    logic signed [12:0]      current_i;
    logic signed [12:0]      current_q;
    logic [6:0]              current_n;
    logic [7:0][12:0]        history_i;     // [j] holds z[n - 1 - j]
    logic [7:0][12:0]        history_q;
    logic                    incoming_clk;
    logic                    window_clk;
    logic                    load_incoming;
    logic                    shift_window;

    assign load_incoming = (state == ACCUMULATE) && (phase == 3'd3) && !step[9];
    assign shift_window = (state == ACCUMULATE) && (phase == 3'd7);

    clock_gate u_incoming_gate (
        .clk         (clk),
        .enable      (load_incoming),
        .test_enable (test_enable),
        .gated_clk   (incoming_clk)
    );

    always_ff @(posedge incoming_clk) begin
        incoming_i <= derotated_i;
        incoming_q <= derotated_q;
        incoming_n <= step[6:0];
    end

    clock_gate u_window_gate (
        .clk         (clk),
        .enable      (shift_window),
        .test_enable (test_enable),
        .gated_clk   (window_clk)
    );

    always_ff @(posedge window_clk) begin
        current_i <= incoming_i;
        current_q <= incoming_q;
        current_n <= incoming_n;
        history_i <= {history_i[6:0], current_i};
        history_q <= {history_q[6:0], current_q};
    end

    // PRODUCT PIPELINE
    // z[n] times conj(z[n-m]), with each real product split at bit 7 of the
    // second factor and the halves added in the next stage.
    logic                    operand_slot;      // one slot per lag, in lag order
    logic                    operand_first;     // first sample, which starts the sums
    logic                    operand_valid;
    logic signed [12:0]      operand_a_i;
    logic signed [12:0]      operand_a_q;
    logic signed [12:0]      operand_b_i;
    logic signed [12:0]      operand_b_q;

    always_ff @(posedge clk) begin
        operand_a_i <= current_i;
        operand_a_q <= current_q;
        operand_b_i <= history_i[phase];
        operand_b_q <= history_q[phase];
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            operand_slot <= 1'b0;
            operand_first <= 1'b0;
            operand_valid <= 1'b0;
        end else begin
            operand_slot <= (state == ACCUMULATE) && (step != 10'd0) && !abort;
            operand_first <= (step == 10'd1);
            operand_valid <= (state == ACCUMULATE) && (step != 10'd0) && (current_n > 7'(phase)) && !abort;
        end
    end

    logic signed [5:0]  b_i_high;
    logic signed [5:0]  b_q_high;
    logic signed [7:0]  b_i_low;
    logic signed [7:0]  b_q_low;

    assign b_i_high = operand_b_i[12:7];
    assign b_q_high = operand_b_q[12:7];
    assign b_i_low = signed'({1'b0, operand_b_i[6:0]});
    assign b_q_low = signed'({1'b0, operand_b_q[6:0]});

    logic                    partial_slot;
    logic                    partial_first;
    logic                    partial_valid;
    logic signed [18:0]      ii_high;
    logic signed [19:0]      ii_low;
    logic signed [18:0]      qq_high;
    logic signed [19:0]      qq_low;
    logic signed [18:0]      qi_high;
    logic signed [19:0]      qi_low;
    logic signed [18:0]      iq_high;
    logic signed [19:0]      iq_low;

    always_ff @(posedge clk) begin
        ii_high <= operand_a_i * b_i_high;
        ii_low <= operand_a_i * b_i_low;
        qq_high <= operand_a_q * b_q_high;
        qq_low <= operand_a_q * b_q_low;
        qi_high <= operand_a_q * b_i_high;
        qi_low <= operand_a_q * b_i_low;
        iq_high <= operand_a_i * b_q_high;
        iq_low <= operand_a_i * b_q_low;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            partial_slot <= 1'b0;
            partial_first <= 1'b0;
            partial_valid <= 1'b0;
        end else begin
            partial_slot <= operand_slot && !abort;
            partial_first <= operand_first;
            partial_valid <= operand_valid && !abort;
        end
    end

    logic                    product_slot;
    logic                    product_first;
    logic                    product_valid;
    logic signed [27:0]      product_i;
    logic signed [27:0]      product_q;

    always_ff @(posedge clk) begin
        product_i <= (28'(ii_high) <<< 7) + 28'(ii_low) + (28'(qq_high) <<< 7) + 28'(qq_low);
        product_q <= (28'(qi_high) <<< 7) + 28'(qi_low) - (28'(iq_high) <<< 7) - 28'(iq_low);
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_slot <= 1'b0;
            product_first <= 1'b0;
            product_valid <= 1'b0;
        end else begin
            product_slot <= partial_slot && !abort;
            product_first <= partial_first;
            product_valid <= partial_valid && !abort;
        end
    end

    // ACCUMULATORS
    // The eight sums turn as a ring, one place per product slot, so the sum
    // of the slot's lag is always at the head. Eight slots per sample bring
    // every sum back to its place, and the CORDIC turns it once per lag.
    // The first sample's slots start the sums afresh.
    logic [7:0][79:0]   ring;
    logic signed [39:0] head_i;
    logic signed [39:0] head_q;
    logic signed [39:0] base_i;
    logic signed [39:0] base_q;
    logic signed [39:0] addend_i;
    logic signed [39:0] addend_q;
    logic [79:0]        head_next;
    logic               ring_clk;

    assign head_i = ring[0][79:40];
    assign head_q = ring[0][39:0];
    assign base_i = product_first ? 40'sd0 : head_i;
    assign base_q = product_first ? 40'sd0 : head_q;
    assign addend_i = product_valid ? 40'(product_i) : 40'sd0;
    assign addend_q = product_valid ? 40'(product_q) : 40'sd0;
    assign head_next = product_slot ? {base_i + addend_i, base_q + addend_q} : ring[0];

    clock_gate u_ring_gate (
        .clk         (clk),
        .enable      (product_slot || state == LOAD),
        .test_enable (test_enable),
        .gated_clk   (ring_clk)
    );

    always_ff @(posedge ring_clk) begin
        ring <= {head_next, ring[7:1]};
    end

    // CORDIC
    logic signed [39:0] work_x;
    logic signed [39:0] work_y;
    logic               fits_x;
    logic               fits_y;
    logic signed [23:0] rot_x;
    logic signed [23:0] rot_y;
    logic signed [23:0] shifted_x;
    logic signed [23:0] shifted_y;
    logic signed [23:0] next_x;
    logic signed [23:0] next_y;
    logic signed [15:0] angle;
    logic signed [15:0] next_angle;
    logic [15:0]        step_angle;

    assign fits_x = (work_x < 40'sd2097152) && (work_x > -40'sd2097152);
    assign fits_y = (work_y < 40'sd2097152) && (work_y > -40'sd2097152);
    assign normalize_more = !(fits_x && fits_y) && (shift != 5'd18);

    assign rot_x = work_x[23:0];
    assign rot_y = work_y[23:0];
    assign shifted_x = rot_x >>> iteration;
    assign shifted_y = rot_y >>> iteration;
    assign last_rotation = (iteration == 4'd14);

    always_comb begin
        case (iteration)
            4'd0:    step_angle = 16'd8192;
            4'd1:    step_angle = 16'd4836;
            4'd2:    step_angle = 16'd2555;
            4'd3:    step_angle = 16'd1297;
            4'd4:    step_angle = 16'd651;
            4'd5:    step_angle = 16'd326;
            4'd6:    step_angle = 16'd163;
            4'd7:    step_angle = 16'd81;
            4'd8:    step_angle = 16'd41;
            4'd9:    step_angle = 16'd20;
            4'd10:   step_angle = 16'd10;
            4'd11:   step_angle = 16'd5;
            4'd12:   step_angle = 16'd3;
            default: step_angle = 16'd1;
        endcase
    end

    always_comb begin
        if (!rot_y[23]) begin
            next_x = rot_x + shifted_y;
            next_y = rot_y - shifted_x;
            next_angle = angle + signed'(step_angle);
        end else begin
            next_x = rot_x - shifted_y;
            next_y = rot_y + shifted_x;
            next_angle = angle - signed'(step_angle);
        end
    end

    always_ff @(posedge clk) begin
        case (state)
            LOAD: begin
                work_x <= head_i;
                work_y <= head_q;
                shift <= 5'd0;
            end
            NORMALIZE: begin
                if (normalize_more) begin
                    work_x <= work_x >>> 1;
                    work_y <= work_y >>> 1;
                    shift <= shift + 5'd1;
                end
            end
            SIGN: begin
                iteration <= 4'd0;
                if (rot_x[23]) begin
                    work_x[23:0] <= -rot_x;
                    work_y[23:0] <= -rot_y;
                    angle <= 16'sh8000;
                end else begin
                    angle <= 16'sd0;
                end
            end
            ROTATE: begin
                iteration <= iteration + 4'd1;
                work_x[23:0] <= next_x;
                work_y[23:0] <= next_y;
                angle <= next_angle;
            end
            default: begin
            end
        endcase
    end

    // ESTIMATE
    logic [18:0]        angle_sum;
    logic signed [27:0] scaled_sum;
    // verilator lint_off UNUSEDSIGNAL
    logic signed [27:0] rounded_sum;            // fits in 18 bits
    // verilator lint_on UNUSEDSIGNAL

    assign scaled_sum = 28'(signed'(angle_sum)) * 28'sd455;
    assign rounded_sum = (scaled_sum + 28'sd512) >>> 10;
    assign result_sum = angle_sum[15:0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            angle_sum <= 19'd0;
            f_est <= 24'd0;
            result_valid <= 1'b0;
            loop_load <= 1'b0;
        end else begin
            result_valid <= (state == FINISH) && !abort;
            loop_load <= (state == FINISH) && !abort && loop_enable;
            if (state == CLEAR) begin
                angle_sum <= 19'd0;
            end else if (state == ROTATE && last_rotation) begin
                angle_sum <= angle_sum + 19'(next_angle);
            end
            if (state == FINISH) begin
                f_est <= rounded_sum[23:0];
            end
        end
    end

endmodule
