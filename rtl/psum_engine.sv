// Segment schedule, partial-sum recursion through two SRAMs, and the correlation output.
module psum_engine #(
    parameter int  LANES = 2,
    localparam int DEPTH = (LANES == 4) ? 32 : 16
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   flush,
    input  logic [6:0]             lag,
    input  logic                   in_valid,        // d[n] is in the tap history from the next cycle
    input  logic [1:0]             in_beam,
    input  logic [7:0]             in_count,
    input  logic                   in_clip,
    input  logic [7:0][31:0]       coeff_words,
    output logic [1:0]             slot_beam,
    output logic [DEPTH-1:0]       tap_valid,
    output logic [LANES-1:0][31:0] lane_coeff,
    input  logic [LANES-1:0][20:0] lane_sum_i,
    input  logic [LANES-1:0][20:0] lane_sum_q,
    input  logic [31:0]            ram0_read_data,  // registers at the SRAM outputs
    input  logic [31:0]            ram1_read_data,
    output logic                   ram0_read_en,
    output logic [7:0]             ram0_read_addr,
    output logic                   ram1_read_en,
    output logic [7:0]             ram1_read_addr,
    output logic                   ram0_write_en,
    output logic [7:0]             ram0_write_addr,
    output logic [31:0]            ram0_write_data,
    output logic                   ram1_write_en,
    output logic [7:0]             ram1_write_addr,
    output logic [31:0]            ram1_write_data,
    output logic                   corr_valid,
    output logic [1:0]             corr_beam,
    output logic [31:0]            corr_iq,
    output logic                   corr_clip
);

    // SCHEDULE SHAPE
    // Four lanes pair up into 32-tap segments. Otherwise each lane is a group
    // of its own with 16-tap segments. Group g works through segments
    // (g+1)*SLOTS-1 down to g*SLOTS, one per cycle.
    localparam bit PAIRED = (LANES == 4);
    localparam int GROUPS = PAIRED ? 2 : LANES;
    localparam int SLOTS = 8 / LANES;
    localparam int SEGMENTS = PAIRED ? 4 : 8;
    localparam int SPLIT = PAIRED ? 2 : 4;          // first partial sum held in ram1

    function automatic int segment(input int group, input int slot);
        return (group + 1) * SLOTS - 1 - slot;
    endfunction

    // RAM block of T_s, 1 <= s < SEGMENTS
    function automatic logic [1:0] block(input int s);
        return (s >= SPLIT) ? 2'(s - SPLIT) : 2'(s - 1);
    endfunction

    function automatic logic [7:0] address(input logic [1:0] beam, input logic [1:0] part, input logic [4:0] index);
        return PAIRED ? {beam, part[0], index} : {beam, part, index[3:0]};
    endfunction

    // SLOT SEQUENCE
    // Stage k holds the slot that started k cycles earlier: 0 drives the
    // lanes and the reads, 2 adds the read data, 3 holds the new partial sums.
    logic [3:0]      active;
    logic [3:0][2:0] slot;
    logic [3:0][1:0] beam;
    logic [2:0][7:0] count;
    logic [3:0]      emit;
    logic [2:0]      clip;
    logic            start;
    logic            next_active;
    logic [2:0]      next_slot;
    logic [1:0]      next_beam;
    logic [7:0]      next_count;

    assign start = in_valid & ~flush;
    assign next_active = start | (active[0] & (slot[0] != 3'(SLOTS - 1)) & ~flush);
    assign next_slot = start ? 3'd0 : slot[0] + 3'd1;
    assign next_beam = start ? in_beam : beam[0];
    assign next_count = start ? in_count : count[0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= '0;
        end else begin
            active[0] <= next_active;
            active[3:1] <= active[2:0] & ~{3{flush}};
        end
    end

    always_ff @(posedge clk) begin
        slot[0] <= next_slot;
        beam[0] <= next_beam;
        count[0] <= next_count;
        slot[3:1] <= slot[2:0];
        beam[3:1] <= beam[2:0];
        count[2:1] <= count[1:0];
        emit[3:1] <= emit[2:0];
        clip[2:1] <= clip[1:0];
    end

    // Tap j of sample n is d[n-j], which counts as zero before the restart.
    logic [DEPTH-1:1] older_valid;

    always_ff @(posedge clk) begin
        if (start) begin
            emit[0] <= in_count >= 8'(lag) + 8'd127;
            clip[0] <= in_clip;
            for (int j = 1; j < DEPTH; j++) begin
                older_valid[j] <= in_count >= 8'(j);
            end
        end
    end

    assign tap_valid = {older_valid, 1'b1};

    assign slot_beam = beam[0];

    // LANE COEFFICIENTS
    always_ff @(posedge clk) begin
        for (int lane = 0; lane < LANES; lane++) begin
            int group;
            int half;
            int word;

            group = PAIRED ? lane / 2 : lane;
            half = PAIRED ? lane % 2 : 0;
            word = 0;
            for (int s = 0; s < SLOTS; s++) begin
                if (next_slot == 3'(s)) begin
                    word = PAIRED ? 2 * segment(group, s) + half : segment(group, s);
                end
            end
            lane_coeff[lane] <= coeff_words[word];
        end
    end

    // PARTIAL-SUM READS
    // Segment s reads T_s+1[n-16] in its own slot. Each RAM then sees at most
    // one read per cycle: at two lanes the idle read of segment 7 lets ram1
    // serve the read of T_4 for segment 3.
    logic       read0_next;
    logic       read1_next;
    logic [1:0] read0_block;
    logic [1:0] read1_block;

    always_comb begin
        read0_next = 1'b0;
        read1_next = 1'b0;
        read0_block = '0;
        read1_block = '0;
        for (int g = 0; g < GROUPS; g++) begin
            for (int s = 0; s < SLOTS; s++) begin
                int needed;

                needed = segment(g, s) + 1;
                if (next_slot == 3'(s) && needed < SEGMENTS) begin
                    if (needed >= SPLIT) begin
                        read1_next = 1'b1;
                        read1_block = block(needed);
                    end else begin
                        read0_next = 1'b1;
                        read0_block = block(needed);
                    end
                end
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ram0_read_en <= 1'b0;
            ram1_read_en <= 1'b0;
        end else begin
            ram0_read_en <= next_active & read0_next;
            ram1_read_en <= next_active & read1_next;
        end
    end

    always_ff @(posedge clk) begin
        ram0_read_addr <= address(next_beam, read0_block, next_count[4:0]);
        ram1_read_addr <= address(next_beam, read1_block, next_count[4:0]);
    end

    // PARTIAL-SUM ADDERS
    // T_s[n] = sat16(y_s[n] + T_s+1[n-16]). The stored word is taken as zero
    // for T_SEGMENTS and while the beam has fewer than one segment of samples
    // since the restart.
    logic        stored_unwritten;
    logic [31:0] stored [GROUPS];
    logic [GROUPS-1:0][31:0] result;
    logic [GROUPS-1:0]       saturated;

    assign stored_unwritten = PAIRED ? (count[2][7:5] == 3'd0) : (count[2][7:4] == 4'd0);

    always_comb begin
        for (int g = 0; g < GROUPS; g++) begin
            stored[g] = 32'd0;
            for (int s = 0; s < SLOTS; s++) begin
                int needed;

                needed = segment(g, s) + 1;
                if (slot[2] == 3'(s) && needed < SEGMENTS && !stored_unwritten) begin
                    stored[g] = (needed >= SPLIT) ? ram1_read_data : ram0_read_data;
                end
            end
        end
    end

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
        logic signed [21:0] segment_i;
        logic signed [21:0] segment_q;
        logic signed [22:0] total_i;
        logic signed [22:0] total_q;
        logic               over_i;
        logic               over_q;

        if (PAIRED) begin : g_pair
            assign segment_i = 22'(signed'(lane_sum_i[2*g])) + 22'(signed'(lane_sum_i[2*g+1]));
            assign segment_q = 22'(signed'(lane_sum_q[2*g])) + 22'(signed'(lane_sum_q[2*g+1]));
        end else begin : g_single
            assign segment_i = 22'(signed'(lane_sum_i[g]));
            assign segment_q = 22'(signed'(lane_sum_q[g]));
        end

        assign total_i = 23'(segment_i) + 23'(signed'(stored[g][31:16]));
        assign total_q = 23'(segment_q) + 23'(signed'(stored[g][15:0]));
        assign over_i = total_i[22:15] != {8{total_i[22]}};
        assign over_q = total_q[22:15] != {8{total_q[22]}};

        always_ff @(posedge clk) begin
            result[g][31:16] <= over_i ? {total_i[22], {15{~total_i[22]}}} : total_i[15:0];
            result[g][15:0] <= over_q ? {total_q[22], {15{~total_q[22]}}} : total_q[15:0];
        end

        assign saturated[g] = over_i | over_q;
    end

    // PARTIAL-SUM WRITES
    // A partial sum goes back three cycles after its segment's slot, at least
    // two cycles after the read of the same word by the next segment down.
    // ram0 is written only by group 0 and ram1 only by the last group.
    logic       write0_next;
    logic       write1_next;
    logic [1:0] write0_block;
    logic [1:0] write1_block;

    always_comb begin
        write0_next = 1'b0;
        write1_next = 1'b0;
        write0_block = '0;
        write1_block = '0;
        for (int g = 0; g < GROUPS; g++) begin
            for (int s = 0; s < SLOTS; s++) begin
                int own;

                own = segment(g, s);
                if (slot[2] == 3'(s) && own >= 1) begin
                    if (own >= SPLIT) begin
                        write1_next = 1'b1;
                        write1_block = block(own);
                    end else begin
                        write0_next = 1'b1;
                        write0_block = block(own);
                    end
                end
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ram0_write_en <= 1'b0;
            ram1_write_en <= 1'b0;
        end else begin
            ram0_write_en <= active[2] & ~flush & write0_next;
            ram1_write_en <= active[2] & ~flush & write1_next;
        end
    end

    always_ff @(posedge clk) begin
        ram0_write_addr <= address(beam[2], write0_block, count[2][4:0]);
        ram1_write_addr <= address(beam[2], write1_block, count[2][4:0]);
    end

    assign ram0_write_data = result[0];
    assign ram1_write_data = result[GROUPS-1];

    // CLIP FLAG
    // Collects the saturation of d[n] and of every T_s[n] of one beam-sample.
    logic clip_seen;

    always_ff @(posedge clk) begin
        if (active[2]) begin
            clip_seen <= ((slot[2] == 3'd0) ? clip[2] : clip_seen) | (|saturated);
        end
    end

    // OUTPUT
    // T_0 comes from group 0 in the last slot.
    logic last;

    assign last = active[3] & (slot[3] == 3'(SLOTS - 1)) & ~flush;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            corr_valid <= 1'b0;
            corr_clip <= 1'b0;
        end else begin
            corr_valid <= last & emit[3];
            corr_clip <= last & emit[3] & clip_seen;
        end
    end

    always_ff @(posedge clk) begin
        if (last) begin
            corr_beam <= beam[3];
            corr_iq <= result[0];
        end
    end

endmodule
