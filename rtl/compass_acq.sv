// Acquisition and Doppler tracking top with four subarray correlator partitions.
module compass_acq (
    input  logic        clk,
    input  logic        rp_clk,
    input  logic        tp_tck,
    input  logic        rst_n,
    input  logic        rp_rst_n,
    input  logic        tp_trst_n,
    input  logic [23:0] fe_sa0_iq,
    input  logic [23:0] fe_sa1_iq,
    input  logic [23:0] fe_sa2_iq,
    input  logic [23:0] fe_sa3_iq,
    input  logic [1:0]  fe_sa0_beam,
    input  logic [1:0]  fe_sa1_beam,
    input  logic [1:0]  fe_sa2_beam,
    input  logic [1:0]  fe_sa3_beam,
    input  logic        fe_sa0_valid,
    input  logic        fe_sa1_valid,
    input  logic        fe_sa2_valid,
    input  logic        fe_sa3_valid,
    output logic        fe_bsel_valid,
    output logic [1:0]  fe_bsel_beam,
    output logic [63:0] dm_data,
    output logic        dm_valid,
    input  logic        dm_ready,
    input  logic        rp_req,
    input  logic        rp_write,
    input  logic [7:0]  rp_addr,
    input  logic [31:0] rp_wdata,
    output logic        rp_ack,
    output logic [31:0] rp_rdata,
    input  logic        tp_tms,
    input  logic        tp_tdi,
    output logic        tp_tdo,
    input  logic        tp_scan_en,
    input  logic        tp_test_mode,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [29:0] tp_scan_in,         // [29:24] are stitched by the flow
    // verilator lint_on UNUSEDSIGNAL
    output logic [29:0] tp_scan_out
);

    localparam int PART_LANES = 2;                // N_LANES of the hardened partition

    // CLK RESET
    logic reset_n;

    reset_sync u_reset (
        .clk       (clk),
        .arst_n    (rst_n),
        .test_mode (tp_test_mode),
        .rst_n     (reset_n)
    );

    // FRONT END
    logic [3:0][23:0] pocket_iq;
    logic [3:0][1:0]  pocket_beam;
    logic [3:0]       pocket_valid;
    logic [3:0][23:0] part_iq;
    logic [3:0][1:0]  part_beam;
    logic [3:0]       part_valid;
    logic             det_accept;
    logic [1:0]       det_beam;
    logic             test_active;

    fe_pocket u_fe_pocket (
        .clk          (clk),
        .rst_n        (reset_n),
        .pin_iq       ({fe_sa3_iq, fe_sa2_iq, fe_sa1_iq, fe_sa0_iq}),
        .pin_beam     ({fe_sa3_beam, fe_sa2_beam, fe_sa1_beam, fe_sa0_beam}),
        .pin_valid    ({fe_sa3_valid, fe_sa2_valid, fe_sa1_valid, fe_sa0_valid}),
        .sample_iq    (pocket_iq),
        .sample_beam  (pocket_beam),
        .sample_valid (pocket_valid),
        .bsel_load    (det_accept),
        .bsel_next    (det_beam),
        .bsel_valid   (fe_bsel_valid),
        .bsel_beam    (fe_bsel_beam)
    );

    sample_fanout u_sample_fanout (
        .clk          (clk),
        .rst_n        (reset_n),
        .hold         (test_active),
        .sample_iq    (pocket_iq),
        .sample_beam  (pocket_beam),
        .sample_valid (pocket_valid),
        .part_iq      (part_iq),
        .part_beam    (part_beam),
        .part_valid   (part_valid)
    );

    // OSCILLATOR
    logic             freq_write;
    logic             rate_write;
    logic [23:0]      nco_value;
    logic             loop_load;
    logic [23:0]      f_est;
    logic             step_valid;
    logic [47:0]      freq_step;
    logic [23:0]      rate_step;
    logic             tick_ahead;
    logic [23:0]      nco_freq;
    logic [23:0]      nco_rate;
    logic [23:0]      phasor;
    logic [3:0][23:0] part_phasor;

    nco u_nco (
        .clk         (clk),
        .rst_n       (reset_n),
        .freq_write  (freq_write),
        .rate_write  (rate_write),
        .write_value (nco_value),
        .loop_load   (loop_load),
        .load_freq   (f_est),
        .step_valid  (step_valid),
        .freq_step   (freq_step),
        .rate_step   (rate_step),
        .tick_ahead  (tick_ahead),
        .freq        (nco_freq),
        .rate        (nco_rate),
        .phasor      (phasor)
    );

    phasor_fanout u_phasor_fanout (
        .clk         (clk),
        .phasor      (phasor),
        .part_phasor (part_phasor)
    );

    // PARTITIONS
    logic             cfg_we;
    logic [3:0]       cfg_addr;
    logic [31:0]      cfg_wdata;
    logic             part_start;
    logic [3:0]       corr_valid;
    // verilator lint_off UNUSEDSIGNAL
    logic [3:0][1:0]  corr_beam;            // partition 0 sets the beam
    // verilator lint_on UNUSEDSIGNAL
    logic [3:0][31:0] corr_iq;
    logic [3:0]       corr_clip;
    logic [3:0]       in_overrun;
    logic [3:0]       part_busy;
    logic [3:0]       part_done;
    logic [3:0][2:0]  part_fail;

    subarray_corr u_subarray0 (
        .clk         (clk),
        .rst_n       (reset_n),
        .in_valid    (part_valid[0]),
        .in_beam     (part_beam[0]),
        .in_iq       (part_iq[0]),
        .in_phasor   (part_phasor[0]),
        .cfg_we      (cfg_we),
        .cfg_addr    (cfg_addr),
        .cfg_wdata   (cfg_wdata),
        .corr_valid  (corr_valid[0]),
        .corr_beam   (corr_beam[0]),
        .corr_iq     (corr_iq[0]),
        .corr_clip   (corr_clip[0]),
        .in_overrun  (in_overrun[0]),
        .mbist_start (part_start),
        .mbist_busy  (part_busy[0]),
        .mbist_done  (part_done[0]),
        .mbist_fail  (part_fail[0]),
        .scan_en     (tp_scan_en),
        .test_mode   (tp_test_mode),
        .scan_in     (tp_scan_in[5:0]),
        .scan_out    (tp_scan_out[5:0])
    );

    subarray_corr u_subarray1 (
        .clk         (clk),
        .rst_n       (reset_n),
        .in_valid    (part_valid[1]),
        .in_beam     (part_beam[1]),
        .in_iq       (part_iq[1]),
        .in_phasor   (part_phasor[1]),
        .cfg_we      (cfg_we),
        .cfg_addr    (cfg_addr),
        .cfg_wdata   (cfg_wdata),
        .corr_valid  (corr_valid[1]),
        .corr_beam   (corr_beam[1]),
        .corr_iq     (corr_iq[1]),
        .corr_clip   (corr_clip[1]),
        .in_overrun  (in_overrun[1]),
        .mbist_start (part_start),
        .mbist_busy  (part_busy[1]),
        .mbist_done  (part_done[1]),
        .mbist_fail  (part_fail[1]),
        .scan_en     (tp_scan_en),
        .test_mode   (tp_test_mode),
        .scan_in     (tp_scan_in[11:6]),
        .scan_out    (tp_scan_out[11:6])
    );

    subarray_corr u_subarray2 (
        .clk         (clk),
        .rst_n       (reset_n),
        .in_valid    (part_valid[2]),
        .in_beam     (part_beam[2]),
        .in_iq       (part_iq[2]),
        .in_phasor   (part_phasor[2]),
        .cfg_we      (cfg_we),
        .cfg_addr    (cfg_addr),
        .cfg_wdata   (cfg_wdata),
        .corr_valid  (corr_valid[2]),
        .corr_beam   (corr_beam[2]),
        .corr_iq     (corr_iq[2]),
        .corr_clip   (corr_clip[2]),
        .in_overrun  (in_overrun[2]),
        .mbist_start (part_start),
        .mbist_busy  (part_busy[2]),
        .mbist_done  (part_done[2]),
        .mbist_fail  (part_fail[2]),
        .scan_en     (tp_scan_en),
        .test_mode   (tp_test_mode),
        .scan_in     (tp_scan_in[17:12]),
        .scan_out    (tp_scan_out[17:12])
    );

    subarray_corr u_subarray3 (
        .clk         (clk),
        .rst_n       (reset_n),
        .in_valid    (part_valid[3]),
        .in_beam     (part_beam[3]),
        .in_iq       (part_iq[3]),
        .in_phasor   (part_phasor[3]),
        .cfg_we      (cfg_we),
        .cfg_addr    (cfg_addr),
        .cfg_wdata   (cfg_wdata),
        .corr_valid  (corr_valid[3]),
        .corr_beam   (corr_beam[3]),
        .corr_iq     (corr_iq[3]),
        .corr_clip   (corr_clip[3]),
        .in_overrun  (in_overrun[3]),
        .mbist_start (part_start),
        .mbist_busy  (part_busy[3]),
        .mbist_done  (part_done[3]),
        .mbist_fail  (part_fail[3]),
        .scan_en     (tp_scan_en),
        .test_mode   (tp_test_mode),
        .scan_in     (tp_scan_in[23:18]),
        .scan_out    (tp_scan_out[23:18])
    );

    // The top's own chains are stitched after floorplan.
    assign tp_scan_out[29:24] = 6'd0;

    // REGISTERS
    logic             access_valid;
    logic             access_write;
    logic [7:0]       access_addr;
    logic [31:0]      access_wdata;
    logic             access_done;
    logic [31:0]      access_rdata;
    logic             search_enable;
    logic             capture_enable;
    logic             loop_enable;
    logic [6:0]       lag;
    logic [7:0]       threshold;
    logic [3:0]       alpha;
    logic [15:0]      cap_delay;
    logic [4:0]       kf;
    logic [4:0]       kr;
    logic [7:0]       report_div;
    logic [255:0]     pre;
    logic [1:0]       selected_beam;
    logic             capture_armed;
    logic             capturing;
    logic             refining;
    logic             mbist_busy;
    logic             mbist_done;
    logic [13:0]      mbist_fail;
    logic             align_error;
    logic             det_ignored;
    logic             drop_det;
    logic             drop_loop;
    logic [3:0]       clip_pulses;
    logic [3:0]       overrun_pulses;
    logic [3:0][31:0] corr_count;

    reg_port u_reg_port (
        .clk          (clk),
        .rst_n        (reset_n),
        .clk_reset_n  (reset_n),
        .test_mode    (tp_test_mode),
        .test_enable  (tp_scan_en),
        .rp_clk       (rp_clk),
        .rp_rst_n     (rp_rst_n),
        .rp_req       (rp_req),
        .rp_write     (rp_write),
        .rp_addr      (rp_addr),
        .rp_wdata     (rp_wdata),
        .rp_ack       (rp_ack),
        .rp_rdata     (rp_rdata),
        .access_valid (access_valid),
        .access_write (access_write),
        .access_addr  (access_addr),
        .access_wdata (access_wdata),
        .access_done  (access_done),
        .access_rdata (access_rdata)
    );

    reg_file u_reg_file (
        .clk            (clk),
        .rst_n          (reset_n),
        .test_enable    (tp_scan_en),
        .access_valid   (access_valid),
        .access_write   (access_write),
        .access_addr    (access_addr),
        .access_wdata   (access_wdata),
        .access_done    (access_done),
        .access_rdata   (access_rdata),
        .sample_ahead   (pocket_valid[0]),
        .cfg_we         (cfg_we),
        .cfg_addr       (cfg_addr),
        .cfg_wdata      (cfg_wdata),
        .search_enable  (search_enable),
        .capture_enable (capture_enable),
        .loop_enable    (loop_enable),
        .lag            (lag),
        .threshold      (threshold),
        .alpha          (alpha),
        .cap_delay      (cap_delay),
        .kf             (kf),
        .kr             (kr),
        .report_div     (report_div),
        .pre            (pre),
        .freq_write     (freq_write),
        .rate_write     (rate_write),
        .nco_value      (nco_value),
        .nco_freq       (nco_freq),
        .nco_rate       (nco_rate),
        .selected_beam  (selected_beam),
        .capture_armed  (capture_armed),
        .capturing      (capturing),
        .refining       (refining),
        .mbist_busy     (mbist_busy),
        .mbist_done     (mbist_done),
        .mbist_fail     (|mbist_fail),
        .align_error    (align_error),
        .det_ignored    (det_ignored),
        .drop_det       (drop_det),
        .drop_loop      (drop_loop),
        .clip_pulses    (clip_pulses),
        .overrun_pulses (overrun_pulses),
        .corr_count     (corr_count)
    );

    // DETECTION
    logic        hit_valid;
    logic [1:0]  hit_beam;
    logic [15:0] hit_index;
    logic        hit_i_negative;
    logic [17:0] hit_q;
    logic [31:0] det_power;
    logic [15:0] det_index;
    logic        ref_waiting;

    combiner #(
        .N_LANES (PART_LANES)
    ) u_combiner (
        .clk            (clk),
        .rst_n          (reset_n),
        .test_enable    (tp_scan_en),
        .corr_valid     (corr_valid),
        .corr_beam      (corr_beam[0]),
        .corr_iq        (corr_iq),
        .corr_clip      (corr_clip),
        .in_overrun     (in_overrun),
        .restart        (cfg_we),
        .test_active    (test_active),
        .search_enable  (search_enable),
        .threshold      (threshold),
        .alpha          (alpha),
        .lag            (lag),
        .capture_busy   (capture_armed || capturing || refining || ref_waiting),
        .align_error    (align_error),
        .clip_pulses    (clip_pulses),
        .overrun_pulses (overrun_pulses),
        .hit_valid      (hit_valid),
        .hit_beam       (hit_beam),
        .hit_index      (hit_index),
        .hit_i_negative (hit_i_negative),
        .hit_q          (hit_q),
        .det_accept     (det_accept),
        .det_ignored    (det_ignored),
        .det_beam       (det_beam),
        .det_power      (det_power),
        .det_index      (det_index),
        .selected_beam  (selected_beam),
        .corr_count     (corr_count)
    );

    // CAPTURE AND REFINEMENT
    logic             capture_complete;
    logic [1:0]       capture_beam;
    logic             read_enable;
    logic [7:0]       read_addr;
    logic             ram_men;
    logic             ram_wen;
    logic             ram_ren;
    logic [7:0]       ram_addr;
    logic [1:0][31:0] ram_din;
    logic [1:0][31:0] ram_dout;
    logic             ref_valid;
    logic [1:0]       ref_beam;
    logic [15:0]      ref_sum;
    logic [3:0][15:0] sample_count;

    // The capture applies the partitions' admission rule, so it takes the
    // lane count that the partitions are hardened with.
    capture #(
        .N_LANES (PART_LANES)
    ) u_capture (
        .clk          (clk),
        .rst_n        (reset_n),
        .test_enable  (tp_scan_en),
        .restart      (cfg_we),
        .test_active  (test_active),
        .sample_valid (part_valid[0]),
        .sample_beam  (part_beam[0]),
        .sample_iq    (part_iq),
        .arm          (det_accept && capture_enable),
        .arm_beam     (det_beam),
        .arm_index    (det_index),
        .cap_delay    (cap_delay),
        .read_enable  (read_enable),
        .read_addr    (read_addr),
        .armed        (capture_armed),
        .capturing    (capturing),
        .complete     (capture_complete),
        .beam         (capture_beam),
        .sample_count (sample_count),
        .ram_men      (ram_men),
        .ram_wen      (ram_wen),
        .ram_ren      (ram_ren),
        .ram_addr     (ram_addr),
        .ram_din      (ram_din)
    );

    refine u_refine (
        .clk          (clk),
        .rst_n        (reset_n),
        .test_enable  (tp_scan_en),
        .start        (capture_complete),
        .start_beam   (capture_beam),
        .abort        (test_active),
        .pre          (pre),
        .loop_enable  (loop_enable),
        .ram_dout     (ram_dout),
        .read_enable  (read_enable),
        .read_addr    (read_addr),
        .refining     (refining),
        .result_valid (ref_valid),
        .result_beam  (ref_beam),
        .f_est        (f_est),
        .result_sum   (ref_sum),
        .loop_load    (loop_load)
    );

    // CAPTURE RAMS
    logic        bist_en;
    logic        bist_men;
    logic        bist_wen;
    logic        bist_ren;
    logic [7:0]  bist_addr;
    logic [31:0] bist_din;

    sram_1p_256x32 u_capture_ram0 (
        .clk       (clk),
        .rst_n     (reset_n),
        .men       (ram_men),
        .wen       (ram_wen),
        .ren       (ram_ren),
        .addr      (ram_addr),
        .din       (ram_din[0]),
        .dout      (ram_dout[0]),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din)
    );

    sram_1p_256x32 u_capture_ram1 (
        .clk       (clk),
        .rst_n     (reset_n),
        .men       (ram_men),
        .wen       (ram_wen),
        .ren       (ram_ren),
        .addr      (ram_addr),
        .din       (ram_din[1]),
        .dout      (ram_dout[1]),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din)
    );

    // TRACKING LOOP
    logic loop_report;

    track_loop u_track_loop (
        .clk            (clk),
        .rst_n          (reset_n),
        .loop_enable    (loop_enable),
        .hit_valid      (hit_valid),
        .hit_beam       (hit_beam),
        .hit_index      (hit_index),
        .hit_i_negative (hit_i_negative),
        .hit_q          (hit_q),
        .selected_beam  (selected_beam),
        .select_valid   (det_accept),
        .select_beam    (det_beam),
        .sample_count   (sample_count),
        .lag            (lag),
        .hold_start     (freq_write || loop_load),
        .restart        (cfg_we || test_active),
        .kf             (kf),
        .kr             (kr),
        .report_div     (report_div),
        .tick_ahead     (tick_ahead),
        .step_valid     (step_valid),
        .freq_step      (freq_step),
        .rate_step      (rate_step),
        .report         (loop_report)
    );

    // RESULT STREAM
    result_stream u_result_stream (
        .clk         (clk),
        .rst_n       (reset_n),
        .test_enable (tp_scan_en),
        .det_valid   (det_accept),
        .det_beam    (det_beam),
        .det_power   (det_power),
        .det_index   (det_index),
        .ref_valid   (ref_valid),
        .ref_beam    (ref_beam),
        .ref_f_est   (f_est),
        .ref_sum     (ref_sum),
        .loop_valid  (loop_report),
        .loop_beam   (selected_beam),
        .loop_freq   (nco_freq),
        .loop_rate   (nco_rate),
        .ref_waiting (ref_waiting),
        .drop_det    (drop_det),
        .drop_loop   (drop_loop),
        .dm_data     (dm_data),
        .dm_valid    (dm_valid),
        .dm_ready    (dm_ready)
    );

    // TEST ACCESS AND MEMORY TEST
    logic        mbist_request;
    logic        mbist_acknowledge;

    tap_ctrl u_tap_ctrl (
        .tp_tck            (tp_tck),
        .tp_trst_n         (tp_trst_n),
        .clk_reset_n       (reset_n),
        .test_mode         (tp_test_mode),
        .tp_tms            (tp_tms),
        .tp_tdi            (tp_tdi),
        .tp_tdo            (tp_tdo),
        .mbist_request     (mbist_request),
        .mbist_acknowledge (mbist_acknowledge),
        .mbist_status      ({mbist_fail, mbist_busy, mbist_done})
    );

    mbist_ctrl u_mbist_ctrl (
        .clk             (clk),
        .rst_n           (reset_n),
        .tap_request     (mbist_request),
        .tap_acknowledge (mbist_acknowledge),
        .part_start      (part_start),
        .part_busy       (part_busy),
        .part_done       (part_done),
        .part_fail       (part_fail),
        .test_active     (test_active),
        .ram_dout        (ram_dout),
        .bist_en         (bist_en),
        .bist_men        (bist_men),
        .bist_wen        (bist_wen),
        .bist_ren        (bist_ren),
        .bist_addr       (bist_addr),
        .bist_din        (bist_din),
        .busy            (mbist_busy),
        .done            (mbist_done),
        .fail            (mbist_fail)
    );

endmodule
