// Result records onto the demodulator stream, with one holding register per record type.
module result_stream (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,
    input  logic        det_valid,
    input  logic [1:0]  det_beam,
    input  logic [31:0] det_power,
    input  logic [15:0] det_index,
    input  logic        ref_valid,
    input  logic [1:0]  ref_beam,
    input  logic [23:0] ref_f_est,
    input  logic [15:0] ref_sum,
    input  logic        loop_valid,
    input  logic [1:0]  loop_beam,
    input  logic [23:0] loop_freq,
    input  logic [23:0] loop_rate,
    output logic        ref_waiting,
    output logic        drop_det,
    output logic        drop_loop,
    output logic [63:0] dm_data,
    output logic        dm_valid,
    input  logic        dm_ready
);

    // HOLDING REGISTERS
    logic        det_full;
    logic        loop_full;
    logic [49:0] det_hold;
    logic [41:0] ref_hold;
    logic [49:0] loop_hold;
    logic        det_clk;
    logic        ref_clk;
    logic        loop_clk;
    logic        det_load;
    logic        loop_load;
    logic        spine_ready;
    logic        take_det;
    logic        take_ref;
    logic        take_loop;

    assign take_det = spine_ready && det_full;
    assign take_ref = spine_ready && !det_full && ref_waiting;
    assign take_loop = spine_ready && !det_full && !ref_waiting && loop_full;

    // A further detection while one waits is dropped; a newer loop report
    // replaces the waiting one.
    assign det_load = det_valid && (!det_full || take_det);
    assign loop_load = loop_valid;

    clock_gate u_det_gate (
        .clk         (clk),
        .enable      (det_load),
        .test_enable (test_enable),
        .gated_clk   (det_clk)
    );

    clock_gate u_ref_gate (
        .clk         (clk),
        .enable      (ref_valid),
        .test_enable (test_enable),
        .gated_clk   (ref_clk)
    );

    clock_gate u_loop_gate (
        .clk         (clk),
        .enable      (loop_load),
        .test_enable (test_enable),
        .gated_clk   (loop_clk)
    );

    always_ff @(posedge det_clk) begin
        det_hold <= {det_beam, det_power, det_index};
    end

    always_ff @(posedge ref_clk) begin
        ref_hold <= {ref_beam, ref_f_est, ref_sum};
    end

    always_ff @(posedge loop_clk) begin
        loop_hold <= {loop_beam, loop_freq, loop_rate};
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            det_full <= 1'b0;
            ref_waiting <= 1'b0;
            loop_full <= 1'b0;
            drop_det <= 1'b0;
            drop_loop <= 1'b0;
        end else begin
            det_full <= det_load || (det_full && !take_det);
            ref_waiting <= ref_valid || (ref_waiting && !take_ref);
            loop_full <= loop_load || (loop_full && !take_loop);
            drop_det <= det_valid && det_full && !take_det;
            drop_loop <= loop_valid && loop_full && !take_loop;
        end
    end

    // RECORD SELECT
    logic [63:0] record;
    logic        record_valid;

    always_comb begin
        if (det_full) begin
            record = {4'd1, det_hold[49:48], 10'd0, det_hold[47:0]};
        end else if (ref_waiting) begin
            record = {4'd2, ref_hold[41:40], 10'd0, ref_hold[39:16], 8'd0, ref_hold[15:0]};
        end else begin
            record = {4'd3, loop_hold[49:48], 10'd0, loop_hold[47:0]};
        end
    end

    assign record_valid = det_full || ref_waiting || loop_full;

    // SPINE SLICE AND EAST SKID BUFFER
    // Both are two-entry buffers, so neither ready path passes through
    // logic: the spine slice sits in the middle of the die and the skid
    // buffer at the east pins.
    logic [1:0]       stage_in_valid;
    logic [1:0][63:0] stage_in_data;
    logic [1:0]       stage_in_ready;
    logic [1:0]       stage_out_ready;
    logic [1:0]       main_valid;
    logic [1:0][63:0] main_data;
    logic [1:0]       skid_valid;
    logic [1:0][63:0] skid_data;

    assign stage_in_valid[0] = record_valid;
    assign stage_in_data[0] = record;
    assign stage_in_valid[1] = main_valid[0];
    assign stage_in_data[1] = main_data[0];
    assign stage_out_ready[0] = stage_in_ready[1];
    assign stage_out_ready[1] = dm_ready;
    assign spine_ready = stage_in_ready[0];

    for (genvar s = 0; s < 2; s++) begin : g_stage
        logic main_open;
        logic main_clk;
        logic skid_clk;

        assign main_open = !main_valid[s] || stage_out_ready[s];
        assign stage_in_ready[s] = !skid_valid[s];

        clock_gate u_main_gate (
            .clk         (clk),
            .enable      (main_open && (skid_valid[s] || stage_in_valid[s])),
            .test_enable (test_enable),
            .gated_clk   (main_clk)
        );

        clock_gate u_skid_gate (
            .clk         (clk),
            .enable      (!main_open && stage_in_valid[s] && !skid_valid[s]),
            .test_enable (test_enable),
            .gated_clk   (skid_clk)
        );

        always_ff @(posedge main_clk) begin
            main_data[s] <= skid_valid[s] ? skid_data[s] : stage_in_data[s];
        end

        always_ff @(posedge skid_clk) begin
            skid_data[s] <= stage_in_data[s];
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                main_valid[s] <= 1'b0;
                skid_valid[s] <= 1'b0;
            end else if (main_open) begin
                main_valid[s] <= skid_valid[s] || stage_in_valid[s];
                skid_valid[s] <= 1'b0;
            end else if (stage_in_valid[s] && !skid_valid[s]) begin
                skid_valid[s] <= 1'b1;
            end
        end
    end

    assign dm_data = main_data[1];
    assign dm_valid = main_valid[1];

endmodule
