// One subarray's differential correlator: derotation, lag line, segment lanes and partial sums.
module subarray_corr #(
    parameter int N_LANES = 2
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        in_valid,
    input  logic [1:0]  in_beam,
    input  logic [23:0] in_iq,
    input  logic [23:0] in_phasor,
    input  logic        cfg_we,
    input  logic [3:0]  cfg_addr,
    input  logic [31:0] cfg_wdata,
    output logic        corr_valid,
    output logic [1:0]  corr_beam,
    output logic [31:0] corr_iq,
    output logic        corr_clip,
    output logic        in_overrun,
    input  logic        mbist_start,
    output logic        mbist_busy,
    output logic        mbist_done,
    output logic [2:0]  mbist_fail,
    input  logic        scan_en,
    input  logic        test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [5:0]  scan_in,        // stitched after placement
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [5:0]  scan_out
);

    // Three lanes would need seven partial-sum reads per beam-sample from the
    // two read ports, so N_LANES = 3 builds the two-lane hardware.
    localparam int LANES = (N_LANES == 3) ? 2 : N_LANES;
    localparam int SLOTS = 8 / LANES;
    localparam int DEPTH = (LANES == 4) ? 32 : 16;

    logic test_enable;

    assign test_enable = scan_en | test_mode;
    assign scan_out = '0;

    // INPUT REGISTERS
    logic        sample_valid;
    logic [1:0]  sample_beam;
    logic [23:0] sample_iq;
    logic [23:0] sample_phasor;
    logic        cfg_valid;
    logic [3:0]  cfg_address;
    logic [31:0] cfg_data;
    logic        start_request;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_valid <= 1'b0;
            cfg_valid <= 1'b0;
            start_request <= 1'b0;
        end else begin
            sample_valid <= in_valid;
            cfg_valid <= cfg_we;
            start_request <= mbist_start;
        end
    end

    always_ff @(posedge clk) begin
        sample_beam <= in_beam;
        sample_iq <= in_iq;
        sample_phasor <= in_phasor;
        cfg_address <= cfg_addr;
        cfg_data <= cfg_wdata;
    end

    // CONFIGURATION
    logic [6:0] lag;
    logic [4:0] shift;
    logic       lag_write;
    logic       shift_write;
    logic       coeff_write;
    logic       cfg_accepted;

    assign lag_write = cfg_valid && cfg_address == 4'd0 && cfg_data[6:0] != 7'd0 && cfg_data[6:0] <= 7'd64;
    assign shift_write = cfg_valid && cfg_address == 4'd1;
    assign coeff_write = cfg_valid && cfg_address[3];
    assign cfg_accepted = lag_write | shift_write | coeff_write;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lag <= 7'd16;
            shift <= 5'd8;
        end else begin
            if (lag_write) begin
                lag <= cfg_data[6:0];
            end
            if (shift_write) begin
                shift <= cfg_data[4:0];
            end
        end
    end

    logic [7:0][31:0] coeff_words;

    coeff_store u_coeff_store (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .write_en    (coeff_write),
        .write_index (cfg_address[2:0]),
        .write_data  (cfg_data),
        .words       (coeff_words)
    );

    // RESTART AND ADMISSION
    // A restart empties the pipeline and zeroes the warm-up counts. The
    // sample in the input register in that cycle is the first of the new run.
    logic       mbist_finished;
    logic       restart;
    logic       flush;
    logic [2:0] spacing;
    logic       accept;
    logic [7:0] count;

    // The start request flushes too: busy rises a cycle later, and an output
    // already due in that cycle must not leave during the test.
    assign restart = cfg_accepted | mbist_finished;
    assign flush = restart | mbist_busy | start_request;
    assign accept = sample_valid & ~mbist_busy & (restart | spacing == 3'd0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            spacing <= '0;
            in_overrun <= 1'b0;
        end else begin
            if (accept) begin
                spacing <= 3'(SLOTS - 1);
            end else if (restart || mbist_busy) begin
                spacing <= '0;
            end else if (spacing != 3'd0) begin
                spacing <= spacing - 3'd1;
            end
            in_overrun <= sample_valid & ~mbist_busy & ~accept;
        end
    end

    warmup_ctrl u_warmup (
        .clk     (clk),
        .rst_n   (rst_n),
        .restart (restart),
        .advance (accept),
        .beam    (sample_beam),
        .count   (count)
    );

    // DEROTATOR
    logic [31:0] derotated;

    derotator u_derotator (
        .clk       (clk),
        .sample    (sample_iq),
        .phasor    (sample_phasor),
        .derotated (derotated)
    );

    // LAG LINE
    logic        lag_read_en;
    logic [7:0]  lag_read_addr;
    logic        lag_write_en;
    logic [7:0]  lag_write_addr;
    logic [31:0] lag_write_data;
    logic [31:0] lag_read_out;
    logic [31:0] lag_read_data;
    logic        aligned_valid;
    logic [1:0]  aligned_beam;
    logic [7:0]  aligned_count;
    logic [31:0] aligned_current;
    logic [31:0] aligned_lagged;

    lag_line u_lag_line (
        .clk         (clk),
        .rst_n       (rst_n),
        .flush       (flush),
        .lag         (lag),
        .in_valid    (accept),
        .in_beam     (sample_beam),
        .in_count    (count),
        .sample      (derotated),
        .read_data   (lag_read_data),
        .read_en     (lag_read_en),
        .read_addr   (lag_read_addr),
        .write_en    (lag_write_en),
        .write_addr  (lag_write_addr),
        .write_data  (lag_write_data),
        .out_valid   (aligned_valid),
        .out_beam    (aligned_beam),
        .out_count   (aligned_count),
        .out_current (aligned_current),
        .out_lagged  (aligned_lagged)
    );

    // MEMORY TEST
    logic        bist_en;
    logic        bist_read_en;
    logic        bist_write_en;
    logic [7:0]  bist_addr;
    logic [31:0] bist_write_data;
    logic [31:0] psum0_read_data;
    logic [31:0] psum1_read_data;

    mbist_engine u_mbist (
        .clk             (clk),
        .rst_n           (rst_n),
        .start           (start_request),
        .read_data       ({psum1_read_data, psum0_read_data, lag_read_data}),
        .bist_en         (bist_en),
        .bist_read_en    (bist_read_en),
        .bist_write_en   (bist_write_en),
        .bist_addr       (bist_addr),
        .bist_write_data (bist_write_data),
        .busy            (mbist_busy),
        .done            (mbist_done),
        .fail            (mbist_fail),
        .finished        (mbist_finished)
    );

    // SRAMS
    // Every read port is followed directly by a register, because the read
    // data arrives late in the cycle.
    logic        psum0_read_en;
    logic [7:0]  psum0_read_addr;
    logic        psum0_write_en;
    logic [7:0]  psum0_write_addr;
    logic [31:0] psum0_write_data;
    logic [31:0] psum0_read_out;
    logic        psum1_read_en;
    logic [7:0]  psum1_read_addr;
    logic        psum1_write_en;
    logic [7:0]  psum1_write_addr;
    logic [31:0] psum1_write_data;
    logic [31:0] psum1_read_out;

    sram_2p_256x32 u_lag_ram (
        .clk             (clk),
        .rst_n           (rst_n),
        .read_en         (lag_read_en),
        .read_addr       (lag_read_addr),
        .read_data       (lag_read_out),
        .write_en        (lag_write_en),
        .write_addr      (lag_write_addr),
        .write_data      (lag_write_data),
        .bist_en         (bist_en),
        .bist_read_en    (bist_read_en),
        .bist_write_en   (bist_write_en),
        .bist_addr       (bist_addr),
        .bist_write_data (bist_write_data)
    );

    sram_2p_256x32 u_psum_ram0 (
        .clk             (clk),
        .rst_n           (rst_n),
        .read_en         (psum0_read_en),
        .read_addr       (psum0_read_addr),
        .read_data       (psum0_read_out),
        .write_en        (psum0_write_en),
        .write_addr      (psum0_write_addr),
        .write_data      (psum0_write_data),
        .bist_en         (bist_en),
        .bist_read_en    (bist_read_en),
        .bist_write_en   (bist_write_en),
        .bist_addr       (bist_addr),
        .bist_write_data (bist_write_data)
    );

    sram_2p_256x32 u_psum_ram1 (
        .clk             (clk),
        .rst_n           (rst_n),
        .read_en         (psum1_read_en),
        .read_addr       (psum1_read_addr),
        .read_data       (psum1_read_out),
        .write_en        (psum1_write_en),
        .write_addr      (psum1_write_addr),
        .write_data      (psum1_write_data),
        .bist_en         (bist_en),
        .bist_read_en    (bist_read_en),
        .bist_write_en   (bist_write_en),
        .bist_addr       (bist_addr),
        .bist_write_data (bist_write_data)
    );

    always_ff @(posedge clk) begin
        lag_read_data <= lag_read_out;
        psum0_read_data <= psum0_read_out;
        psum1_read_data <= psum1_read_out;
    end

    // DIFFERENTIAL PRODUCT
    logic        product_valid;
    logic [1:0]  product_beam;
    logic [7:0]  product_count;
    logic [31:0] product;
    logic        product_clip;

    diff_product u_diff_product (
        .clk         (clk),
        .rst_n       (rst_n),
        .flush       (flush),
        .shift       (shift),
        .in_valid    (aligned_valid),
        .in_beam     (aligned_beam),
        .in_count    (aligned_count),
        .current     (aligned_current),
        .lagged      (aligned_lagged),
        .out_valid   (product_valid),
        .out_beam    (product_beam),
        .out_count   (product_count),
        .out_product (product),
        .out_clip    (product_clip)
    );

    // TAP HISTORY
    logic [1:0]             slot_beam;
    logic [DEPTH-1:0][31:0] taps;
    logic [DEPTH-1:0]       tap_valid;

    tap_history #(
        .DEPTH (DEPTH)
    ) u_tap_history (
        .clk         (clk),
        .test_enable (test_enable),
        .shift_valid (product_valid),
        .shift_beam  (product_beam),
        .product     (product),
        .read_beam   (slot_beam),
        .taps        (taps)
    );

    // SEGMENT LANES
    // With four lanes, the odd lane of each pair takes taps 16 to 31.
    logic [LANES-1:0][31:0] lane_coeff;
    logic [LANES-1:0][20:0] lane_sum_i;
    logic [LANES-1:0][20:0] lane_sum_q;

    for (genvar l = 0; l < LANES; l++) begin : g_lane
        localparam int FIRST = (LANES == 4) ? 16 * (l % 2) : 0;

        segment_lane u_lane (
            .clk       (clk),
            .taps      (taps[FIRST +: 16]),
            .tap_valid (tap_valid[FIRST +: 16]),
            .coeff     (lane_coeff[l]),
            .sum_i     (lane_sum_i[l]),
            .sum_q     (lane_sum_q[l])
        );
    end

    // PARTIAL SUMS
    psum_engine #(
        .LANES (LANES)
    ) u_psum_engine (
        .clk             (clk),
        .rst_n           (rst_n),
        .flush           (flush),
        .lag             (lag),
        .in_valid        (product_valid),
        .in_beam         (product_beam),
        .in_count        (product_count),
        .in_clip         (product_clip),
        .coeff_words     (coeff_words),
        .slot_beam       (slot_beam),
        .tap_valid       (tap_valid),
        .lane_coeff      (lane_coeff),
        .lane_sum_i      (lane_sum_i),
        .lane_sum_q      (lane_sum_q),
        .ram0_read_data  (psum0_read_data),
        .ram1_read_data  (psum1_read_data),
        .ram0_read_en    (psum0_read_en),
        .ram0_read_addr  (psum0_read_addr),
        .ram1_read_en    (psum1_read_en),
        .ram1_read_addr  (psum1_read_addr),
        .ram0_write_en   (psum0_write_en),
        .ram0_write_addr (psum0_write_addr),
        .ram0_write_data (psum0_write_data),
        .ram1_write_en   (psum1_write_en),
        .ram1_write_addr (psum1_write_addr),
        .ram1_write_data (psum1_write_data),
        .corr_valid      (corr_valid),
        .corr_beam       (corr_beam),
        .corr_iq         (corr_iq),
        .corr_clip       (corr_clip)
    );

endmodule
