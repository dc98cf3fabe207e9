// Control and status registers in the clk domain.
module reg_file (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             test_enable,
    input  logic             access_valid,      // held until access_done
    input  logic             access_write,
    input  logic [7:0]       access_addr,
    input  logic [31:0]      access_wdata,
    output logic             access_done,
    output logic [31:0]      access_rdata,
    input  logic             sample_ahead,      // a sample reaches the partitions next cycle
    output logic             cfg_we,
    output logic [3:0]       cfg_addr,
    output logic [31:0]      cfg_wdata,
    output logic             search_enable,
    output logic             capture_enable,
    output logic             loop_enable,
    output logic [6:0]       lag,
    output logic [7:0]       threshold,
    output logic [3:0]       alpha,
    output logic [15:0]      cap_delay,
    output logic [4:0]       kf,
    output logic [4:0]       kr,
    output logic [7:0]       report_div,
    output logic [255:0]     pre,
    output logic             freq_write,
    output logic             rate_write,
    output logic [23:0]      nco_value,
    input  logic [23:0]      nco_freq,
    input  logic [23:0]      nco_rate,
    input  logic [1:0]       selected_beam,
    input  logic             capture_armed,
    input  logic             capturing,
    input  logic             refining,
    input  logic             mbist_busy,
    input  logic             mbist_done,
    input  logic             mbist_fail,
    input  logic             align_error,
    input  logic             det_ignored,
    input  logic             drop_det,
    input  logic             drop_loop,
    input  logic [3:0]       clip_pulses,
    input  logic [3:0]       overrun_pulses,
    input  logic [3:0][31:0] corr_count
);

    localparam logic [31:0] ID_VALUE = 32'hC0A5_0002;

    // ACCESS
    // A write that restarts the partitions waits one cycle when a sample is
    // about to reach them, so that a restart never meets a sample. It waits
    // no longer, so a front end that breaks its spacing cannot stall the port.
    logic [4:0]   shift;
    logic [255:0] coeff;
    logic         lag_valid;
    logic         forwarded;
    logic         write;
    logic         waited;

    assign lag_valid = (access_wdata[6:0] != 7'd0) && (access_wdata[6:0] <= 7'd64);
    assign forwarded = access_write && ((access_addr == 8'h02 && lag_valid)
                                        || access_addr == 8'h03
                                        || access_addr[7:3] == 5'b00010);
    assign access_done = access_valid && !(forwarded && sample_ahead && !waited);
    assign write = access_done && access_write;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            waited <= 1'b0;
        end else begin
            waited <= access_valid && !access_done;
        end
    end

    // CONFIGURATION BUS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_we <= 1'b0;
            cfg_addr <= 4'd0;
            cfg_wdata <= 32'd0;
        end else begin
            cfg_we <= write && forwarded;
            if (write && forwarded) begin
                if (access_addr == 8'h02) begin
                    cfg_addr <= 4'd0;
                    cfg_wdata <= {25'd0, access_wdata[6:0]};
                end else if (access_addr == 8'h03) begin
                    cfg_addr <= 4'd1;
                    cfg_wdata <= {27'd0, access_wdata[4:0]};
                end else begin
                    cfg_addr <= {1'b1, access_addr[2:0]};
                    cfg_wdata <= access_wdata;
                end
            end
        end
    end

    // CONTROL REGISTERS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            search_enable <= 1'b0;
            capture_enable <= 1'b0;
            loop_enable <= 1'b0;
            lag <= 7'd16;
            shift <= 5'd8;
            threshold <= 8'h40;
            alpha <= 4'd6;
            kf <= 5'd8;
            kr <= 5'd1;
            report_div <= 8'd16;
        end else if (write) begin
            case (access_addr)
                8'h01: begin
                    search_enable <= access_wdata[0];
                    capture_enable <= access_wdata[1];
                    loop_enable <= access_wdata[2];
                end
                8'h02: begin
                    if (lag_valid) begin
                        lag <= access_wdata[6:0];
                    end
                end
                8'h03: shift <= access_wdata[4:0];
                8'h04: threshold <= access_wdata[7:0];
                8'h05: alpha <= access_wdata[3:0];
                8'h07: begin
                    kf <= access_wdata[4:0];
                    kr <= access_wdata[12:8];
                end
                8'h08: report_div <= access_wdata[7:0];
                default: begin
                end
            endcase
        end
    end

    logic cap_delay_clk;

    clock_gate u_cap_delay_gate (
        .clk         (clk),
        .enable      (write && access_addr == 8'h06),
        .test_enable (test_enable),
        .gated_clk   (cap_delay_clk)
    );

    always_ff @(posedge cap_delay_clk or negedge rst_n) begin
        if (!rst_n) begin
            cap_delay <= 16'h1000;
        end else begin
            cap_delay <= access_wdata[15:0];
        end
    end

    // COEFFICIENT AND PREAMBLE WORDS
    for (genvar w = 0; w < 16; w++) begin : g_word
        logic word_clk;

        clock_gate u_word_gate (
            .clk         (clk),
            .enable      (write && access_addr == 8'(8'h10 + w)),
            .test_enable (test_enable),
            .gated_clk   (word_clk)
        );

        logic [31:0] word_value;

        always_ff @(posedge word_clk or negedge rst_n) begin
            if (!rst_n) begin
                word_value <= 32'd0;
            end else begin
                word_value <= access_wdata;
            end
        end

        if (w < 8) begin : g_coeff
            assign coeff[32*w +: 32] = word_value;
        end else begin : g_pre
            assign pre[32*(w-8) +: 32] = word_value;
        end
    end

    // OSCILLATOR LOADS
    assign freq_write = write && (access_addr == 8'h20);
    assign rate_write = write && (access_addr == 8'h21);
    assign nco_value = access_wdata[23:0];

    // ERROR COUNTERS
    logic        clear;
    logic        align_sticky;
    logic [15:0] det_ignored_count;
    logic [15:0] drop_det_count;
    logic [15:0] drop_loop_count;
    logic [31:0] clip_count;
    logic [31:0] overrun_count;
    logic [2:0]  clip_add;
    logic [2:0]  overrun_add;
    logic [32:0] clip_sum;
    logic [32:0] overrun_sum;

    assign clear = write && (access_addr == 8'h0F);
    assign clip_add = 3'(clip_pulses[0]) + 3'(clip_pulses[1]) + 3'(clip_pulses[2]) + 3'(clip_pulses[3]);
    assign overrun_add = 3'(overrun_pulses[0]) + 3'(overrun_pulses[1]) + 3'(overrun_pulses[2]) + 3'(overrun_pulses[3]);
    assign clip_sum = 33'(clip_count) + 33'(clip_add);
    assign overrun_sum = 33'(overrun_count) + 33'(overrun_add);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            align_sticky <= 1'b0;
            det_ignored_count <= 16'd0;
            drop_det_count <= 16'd0;
            drop_loop_count <= 16'd0;
            clip_count <= 32'd0;
            overrun_count <= 32'd0;
        end else if (clear) begin
            align_sticky <= 1'b0;
            det_ignored_count <= 16'd0;
            drop_det_count <= 16'd0;
            drop_loop_count <= 16'd0;
            clip_count <= 32'd0;
            overrun_count <= 32'd0;
        end else begin
            align_sticky <= align_sticky || align_error;
            if (det_ignored && det_ignored_count != 16'hFFFF) begin
                det_ignored_count <= det_ignored_count + 16'd1;
            end
            if (drop_det && drop_det_count != 16'hFFFF) begin
                drop_det_count <= drop_det_count + 16'd1;
            end
            if (drop_loop && drop_loop_count != 16'hFFFF) begin
                drop_loop_count <= drop_loop_count + 16'd1;
            end
            clip_count <= clip_sum[32] ? 32'hFFFF_FFFF : clip_sum[31:0];
            overrun_count <= overrun_sum[32] ? 32'hFFFF_FFFF : overrun_sum[31:0];
        end
    end

    // READ DATA
    always_comb begin
        access_rdata = 32'd0;
        case (access_addr)
            8'h00: access_rdata = ID_VALUE;
            8'h01: access_rdata = {29'd0, loop_enable, capture_enable, search_enable};
            8'h02: access_rdata = {25'd0, lag};
            8'h03: access_rdata = {27'd0, shift};
            8'h04: access_rdata = {24'd0, threshold};
            8'h05: access_rdata = {28'd0, alpha};
            8'h06: access_rdata = {16'd0, cap_delay};
            8'h07: access_rdata = {19'd0, kr, 3'd0, kf};
            8'h08: access_rdata = {24'd0, report_div};
            8'h09: access_rdata = {23'd0, mbist_fail, mbist_done, mbist_busy, align_sticky,
                                   refining, capturing, capture_armed, selected_beam};
            8'h0A: access_rdata = {16'd0, det_ignored_count};
            8'h0B: access_rdata = {16'd0, drop_det_count};
            8'h0C: access_rdata = {16'd0, drop_loop_count};
            8'h0D: access_rdata = clip_count;
            8'h0E: access_rdata = overrun_count;
            8'h20: access_rdata = {8'd0, nco_freq};
            8'h21: access_rdata = {8'd0, nco_rate};
            8'h24: access_rdata = corr_count[0];
            8'h25: access_rdata = corr_count[1];
            8'h26: access_rdata = corr_count[2];
            8'h27: access_rdata = corr_count[3];
            default: begin
                if (access_addr[7:3] == 5'b00010) begin
                    access_rdata = coeff[32*access_addr[2:0] +: 32];
                end else if (access_addr[7:3] == 5'b00011) begin
                    access_rdata = pre[32*access_addr[2:0] +: 32];
                end
            end
        endcase
    end

endmodule
