    // SLOT SEQUENCE
    // A stage that holds a beam-sample holds the same beam in both copies, and
    // so do the lane sums and partial sums that the stage reads.
    beam_in_stage_0: assert property (!gold_u_psum_engine_active[0]
        || gold_u_psum_engine_beam[1:0] == gate_u_psum_engine_beam[1:0]);
    beam_in_stage_1: assert property (!gold_u_psum_engine_active[1]
        || gold_u_psum_engine_beam[3:2] == gate_u_psum_engine_beam[3:2]);
    beam_in_stage_2: assert property (!gold_u_psum_engine_active[2]
        || gold_u_psum_engine_beam[5:4] == gate_u_psum_engine_beam[5:4]);
    beam_in_stage_3: assert property (!gold_u_psum_engine_active[3]
        || gold_u_psum_engine_beam[7:6] == gate_u_psum_engine_beam[7:6]);

    group_sums: assert property (!gold_u_psum_engine_active[1]
        || {gold_g_lane_0__u_lane_group_i_0_, gold_g_lane_0__u_lane_group_q_0_,
            gold_g_lane_1__u_lane_group_i_0_, gold_g_lane_1__u_lane_group_q_0_}
        == {gate_g_lane_0__u_lane_group_i_0_, gate_g_lane_0__u_lane_group_q_0_,
            gate_g_lane_1__u_lane_group_i_0_, gate_g_lane_1__u_lane_group_q_0_});
    lane_sums: assert property (!gold_u_psum_engine_active[2]
        || {gold_lane_sum_i, gold_lane_sum_q} == {gate_lane_sum_i, gate_lane_sum_q});
    partial_sums: assert property (!gold_u_psum_engine_active[3]
        || gold_u_psum_engine_result == gate_u_psum_engine_result);

    // Until its last slot, a sequence sees its own beam on the product register
    // unless a new product arrives. Spacing at admission keeps a new product
    // from arriving in the middle of a sequence without a flush.
    product_holds_beam: assert property (!(gold_u_psum_engine_active[0] && gold_u_psum_engine_slot[2:0] != 3'd3
        && !gold_product_valid) || gold_product_beam == gold_u_psum_engine_beam[1:0]);
