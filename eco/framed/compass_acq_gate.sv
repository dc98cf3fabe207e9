// FRAMED, FRAME, the frame gate and the new read-back bits of release 1.2, built alone for the top's ECO.
module compass_acq_gate (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,
    input  logic        lag_write,          // write && access_addr == 2 && lag_valid
    input  logic        reg_write,          // reg_file's write
    input  logic [7:0]  access_addr,
    input  logic [19:0] access_wdata,
    input  logic        found_valid,
    input  logic        found_hit,
    input  logic [1:0]  found_beam,
    input  logic [15:0] found_index,
    input  logic [1:0]  selected_beam,
    input  logic        det_accept,
    input  logic [1:0]  det_beam,
    input  logic [15:0] det_index,
    input  logic        cfg_we,
    input  logic        test_active,
    output logic        framed,
    output logic [15:0] frame_len,
    output logic [3:0]  frame_gate,
    output logic        gate_armed,
    output logic [15:0] gate_expect,
    output logic [1:0]  previous_beam,
    output logic        beam_change,        // replaces the hold's own
    output logic        gate_open,          // ANDed into the loop's update enable
    output logic [19:0] read_extra,         // ORed into the read data
    output logic        cfg_framed          // ORed into cfg_wdata[7]
);

    // LAG BIT 7
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            framed <= 1'b0;
        end else if (lag_write) begin
            framed <= access_wdata[7];
        end
    end

    assign cfg_framed = lag_write && access_wdata[7];

    // HOLD RESTART ON ANOTHER BEAM
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            previous_beam <= 2'd0;
        end else begin
            previous_beam <= selected_beam;
        end
    end

    assign beam_change = det_accept && (det_beam != previous_beam);

    // FRAME
    logic frame_write;
    logic frame_clk;

    assign frame_write = reg_write && (access_addr == 8'h22);

    clock_gate u_frame_gate (
        .clk         (clk),
        .enable      (frame_write),
        .test_enable (test_enable),
        .gated_clk   (frame_clk)
    );

    always_ff @(posedge frame_clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_len <= 16'd0;
            frame_gate <= 4'd0;
        end else begin
            frame_len <= access_wdata[15:0];
            frame_gate <= access_wdata[19:16];
        end
    end

    // GATE
    logic               restart;
    logic               hit_valid;
    logic signed [15:0] gate_offset;
    logic signed [15:0] gate_width;
    logic               in_gate;
    logic               gate_passed;
    logic               gate_follow;
    logic               expect_load;
    logic [15:0]        expect_next;
    logic               expect_clk;

    // The sums are kept as nets, so that synthesis builds each apart and the
    // choice of the next expected peak comes after them, not ahead of one sum.
    (* keep *) logic [15:0] offset_sum;
    (* keep *) logic [15:0] detected_sum;
    (* keep *) logic [15:0] found_sum;
    (* keep *) logic [15:0] advanced_sum;

    compass_acq_gate_sum u_offset (.a(found_index), .b(~gate_expect), .carry(1'b1), .sum(offset_sum));
    compass_acq_gate_sum u_detected (.a(det_index), .b(frame_len), .carry(1'b0), .sum(detected_sum));
    compass_acq_gate_sum u_found (.a(found_index), .b(frame_len), .carry(1'b0), .sum(found_sum));
    compass_acq_gate_sum u_advanced (.a(gate_expect), .b(frame_len), .carry(1'b0), .sum(advanced_sum));

    assign restart = cfg_we || test_active;
    assign hit_valid = found_valid && found_hit;
    assign gate_offset = signed'(offset_sum);
    assign gate_width = signed'(16'(frame_gate));
    assign in_gate = (gate_offset >= -gate_width) && (gate_offset <= gate_width);
    assign gate_passed = gate_offset > gate_width;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gate_armed <= 1'b0;
        end else if (restart || frame_write) begin
            gate_armed <= 1'b0;
        end else if (det_accept) begin
            gate_armed <= 1'b1;
        end
    end

    assign gate_follow = gate_armed && found_valid && (found_beam == selected_beam) && ((hit_valid && in_gate) || gate_passed);
    assign expect_load = !(restart || frame_write) && (det_accept || gate_follow);

    always_comb begin
        if (det_accept) begin
            expect_next = detected_sum;
        end else if (hit_valid && in_gate) begin
            expect_next = found_sum;
        end else begin
            expect_next = advanced_sum;
        end
    end

    clock_gate u_expect_gate (
        .clk         (clk),
        .enable      (expect_load),
        .test_enable (test_enable),
        .gated_clk   (expect_clk)
    );

    always_ff @(posedge expect_clk or negedge rst_n) begin
        if (!rst_n) begin
            gate_expect <= 16'd0;
        end else begin
            gate_expect <= expect_next;
        end
    end

    assign gate_open = (frame_len == 16'd0) || (gate_armed && in_gate);

    // READ-BACK
    always_comb begin
        read_extra = (access_addr == 8'h22) ? {frame_gate, frame_len} : 20'd0;
        read_extra[7] = read_extra[7] || (access_addr == 8'h02 && framed);
        read_extra[0] = read_extra[0] || (access_addr == 8'h00);
    end

endmodule

module compass_acq_gate_sum (
    input  logic [15:0] a,
    input  logic [15:0] b,
    input  logic        carry,
    output logic [15:0] sum
);

    // PARALLEL-PREFIX CARRIES
    // Built from library cells, which synthesis keeps as they stand: a plain + came
    // out as a ripple chain of some 20 stages, too long once placed.
    logic [4:0][15:0] generate_level;
    logic [4:0][15:0] propagate_level;
    logic [15:0]      half;

    for (genvar i = 0; i < 16; i++) begin : g_bit
        sg13g2_xor2_1 u_half (.A(a[i]), .B(b[i]), .X(half[i]));
        if (i == 0) begin : g_first
            logic both;

            sg13g2_and2_1 u_both (.A(a[i]), .B(b[i]), .X(both));
            sg13g2_a21o_1 u_carry (.A1(half[i]), .A2(carry), .B1(both), .X(generate_level[0][i]));
        end else begin : g_rest
            sg13g2_and2_1 u_both (.A(a[i]), .B(b[i]), .X(generate_level[0][i]));
        end
        assign propagate_level[0][i] = half[i];
    end

    for (genvar level = 1; level < 5; level++) begin : g_level
        for (genvar i = 0; i < 16; i++) begin : g_node
            if (i >= (1 << (level - 1))) begin : g_merge
                sg13g2_a21o_1 u_generate (.A1(propagate_level[level - 1][i]), .A2(generate_level[level - 1][i - (1 << (level - 1))]),
                                          .B1(generate_level[level - 1][i]), .X(generate_level[level][i]));
                sg13g2_and2_1 u_propagate (.A(propagate_level[level - 1][i]), .B(propagate_level[level - 1][i - (1 << (level - 1))]),
                                           .X(propagate_level[level][i]));
            end else begin : g_pass
                assign generate_level[level][i] = generate_level[level - 1][i];
                assign propagate_level[level][i] = propagate_level[level - 1][i];
            end
        end
    end

    for (genvar i = 0; i < 16; i++) begin : g_sum
        if (i == 0) begin : g_first
            sg13g2_xor2_1 u_sum (.A(half[i]), .B(carry), .X(sum[i]));
        end else begin : g_rest
            sg13g2_xor2_1 u_sum (.A(half[i]), .B(generate_level[4][i - 1]), .X(sum[i]));
        end
    end

endmodule
