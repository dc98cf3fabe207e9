// Memory-test control for the four partitions and the two capture RAMs.
module mbist_ctrl (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            tap_request,        // from tp_tck
    output logic            tap_acknowledge,
    output logic            part_start,
    input  logic [3:0]      part_busy,
    input  logic [3:0]      part_done,
    input  logic [3:0][2:0] part_fail,
    output logic            test_active,        // functional access blocked
    input  logic [1:0][31:0] ram_dout,
    output logic            bist_en,
    output logic            bist_men,
    output logic            bist_wen,
    output logic            bist_ren,
    output logic [7:0]      bist_addr,
    output logic [31:0]     bist_din,
    output logic            busy,
    output logic            done,
    output logic [13:0]     fail
);

    // TAP HANDSHAKE
    logic request_seen;
    logic armed;
    logic run_start;

    // The synchronizer resets high, so that only a low that has really
    // crossed arms the clk side after its reset.
    sync_cell #(
        .RESET_VALUE (1'b1)
    ) u_req_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (tap_request),
        .q     (request_seen)
    );

    assign run_start = request_seen && armed && !busy;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            armed <= 1'b0;
            tap_acknowledge <= 1'b0;
        end else if (!request_seen) begin
            armed <= 1'b1;
            tap_acknowledge <= 1'b0;
        end else if (armed) begin
            armed <= 1'b0;
            tap_acknowledge <= 1'b1;
        end
    end

    // PARTITION STATUS
    logic [3:0]      busy_q;
    logic [3:0]      done_q;
    logic [3:0][2:0] fail_q;
    logic [3:0]      seen_busy;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy_q <= 4'd0;
            done_q <= 4'd0;
            fail_q <= '0;
        end else begin
            busy_q <= part_busy;
            done_q <= part_done;
            fail_q <= part_fail;
        end
    end

    // CAPTURE RAM ENGINE
    logic       engine_start;
    logic       engine_done;
    logic [1:0] engine_fail;
    logic       engine_finished;

    capture_mbist u_engine (
        .clk       (clk),
        .rst_n     (rst_n),
        .start     (engine_start),
        .ram_dout  (ram_dout),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din),
        .done      (engine_done),
        .fail      (engine_fail)
    );

    // RUN
    // A partition counts as finished once it has been seen busy and then
    // done. Fail bits settle one cycle before done, so that a status
    // sampled in another clock never shows done with stale fail bits.
    logic complete;
    logic finishing;

    assign complete = busy && !finishing && engine_finished && (seen_busy == 4'hF)
                      && (busy_q == 4'h0) && (done_q == 4'hF);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            done <= 1'b0;
            fail <= 14'd0;
            finishing <= 1'b0;
            part_start <= 1'b0;
            engine_start <= 1'b0;
            engine_finished <= 1'b0;
            seen_busy <= 4'd0;
            test_active <= 1'b0;
        end else begin
            part_start <= run_start;
            engine_start <= run_start;
            if (run_start) begin
                busy <= 1'b1;
                done <= 1'b0;
                fail <= 14'd0;
                test_active <= 1'b1;
                engine_finished <= 1'b0;
                seen_busy <= 4'd0;
            end else if (busy) begin
                seen_busy <= seen_busy | busy_q;
                if (engine_done) begin
                    engine_finished <= 1'b1;
                end
                if (complete) begin
                    finishing <= 1'b1;
                    fail <= {engine_fail, fail_q[3], fail_q[2], fail_q[1], fail_q[0]};
                end
                if (finishing) begin
                    finishing <= 1'b0;
                    busy <= 1'b0;
                    done <= 1'b1;
                    test_active <= 1'b0;
                end
            end
        end
    end

endmodule
