// Captures 128 samples of the selected beam from each subarray into the two capture RAMs.
module capture #(
    parameter int N_LANES = 2
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             test_enable,
    input  logic             restart,           // a forwarded configuration write
    input  logic             test_active,
    input  logic             sample_valid,      // partition ports, in lockstep
    input  logic [1:0]       sample_beam,
    input  logic [3:0][23:0] sample_iq,
    input  logic             arm,
    input  logic [1:0]       arm_beam,
    input  logic [15:0]      arm_index,         // n of the detected peak
    input  logic [15:0]      cap_delay,
    input  logic             read_enable,       // refinement reads
    input  logic [7:0]       read_addr,
    output logic             armed,
    output logic             capturing,
    output logic             complete,          // pulse after the last write
    output logic [1:0]       beam,
    output logic [3:0][15:0] sample_count,      // accepted samples per beam
    output logic             ram_men,           // both RAMs
    output logic             ram_wen,
    output logic             ram_ren,
    output logic [7:0]       ram_addr,
    output logic [1:0][31:0] ram_din
);

    // ADMISSION AND SAMPLE INDEX
    // The partitions' rule at partition 0's ports: a sample is accepted at
    // least K cycles after the previous one, or as index 0 of a new run when
    // it meets the restart. Samples during a memory test count nowhere.
    localparam int LANES = (N_LANES == 3) ? 2 : N_LANES;
    localparam int SLOTS = 8 / LANES;

    logic [2:0]  spacing;
    logic        accept;
    logic [15:0] index_now;
    logic        arm_beam_sample;

    assign accept = sample_valid && !test_active && (restart || spacing == 3'd0);
    assign index_now = restart ? 16'd0 : sample_count[sample_beam];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            spacing <= 3'd0;
        end else if (accept) begin
            spacing <= 3'(SLOTS - 1);
        end else if (restart || test_active) begin
            spacing <= 3'd0;
        end else if (spacing != 3'd0) begin
            spacing <= spacing - 3'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_count <= '0;
        end else if (test_active) begin
            sample_count <= '0;
        end else begin
            if (restart) begin
                sample_count <= '0;
            end
            if (accept) begin
                sample_count[sample_beam] <= index_now + 16'd1;
            end
        end
    end

    // WINDOW
    logic [15:0] start_index;
    logic [6:0]  write_index;
    logic        first_write;
    logic        second_write;

    assign arm_beam_sample = accept && (sample_beam == beam);
    assign first_write = arm_beam_sample && (capturing || (armed && index_now == start_index));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            armed <= 1'b0;
            capturing <= 1'b0;
            complete <= 1'b0;
            beam <= 2'd0;
            start_index <= 16'd0;
            write_index <= 7'd0;
            second_write <= 1'b0;
        end else begin
            complete <= 1'b0;
            second_write <= first_write && !test_active;
            if (test_active) begin
                armed <= 1'b0;
                capturing <= 1'b0;
                write_index <= 7'd0;
            end else if (arm) begin
                armed <= 1'b1;
                beam <= arm_beam;
                start_index <= arm_index + cap_delay;
            end else if (first_write) begin
                armed <= 1'b0;
                capturing <= (write_index != 7'd127);
                complete <= (write_index == 7'd127);
                write_index <= write_index + 7'd1;
            end
        end
    end

    // RAM PORT REGISTERS
    // Subarrays 0 and 2 are written with the sample, 1 and 3 from the holding
    // registers one cycle later, because each RAM has one port.
    logic [1:0][23:0] second_iq;
    logic [1:0][23:0] din_iq;
    logic             hold_clk;
    logic             din_clk;
    logic             access;

    clock_gate u_hold_gate (
        .clk         (clk),
        .enable      (first_write),
        .test_enable (test_enable),
        .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
        second_iq[0] <= sample_iq[1];
        second_iq[1] <= sample_iq[3];
    end

    clock_gate u_din_gate (
        .clk         (clk),
        .enable      (first_write || second_write),
        .test_enable (test_enable),
        .gated_clk   (din_clk)
    );

    always_ff @(posedge din_clk) begin
        din_iq[0] <= second_write ? second_iq[0] : sample_iq[0];
        din_iq[1] <= second_write ? second_iq[1] : sample_iq[2];
    end

    assign ram_din[0] = {8'd0, din_iq[0]};
    assign ram_din[1] = {8'd0, din_iq[1]};

    assign access = (first_write || second_write || read_enable) && !test_active;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ram_men <= 1'b0;
            ram_wen <= 1'b0;
            ram_ren <= 1'b0;
            ram_addr <= 8'd0;
        end else begin
            ram_men <= access;
            ram_wen <= (first_write || second_write) && !test_active;
            ram_ren <= read_enable && !test_active;
            if (first_write) begin
                ram_addr <= {1'b0, write_index};
            end else if (second_write) begin
                ram_addr <= {1'b1, ram_addr[6:0]};
            end else if (read_enable) begin
                ram_addr <= read_addr;
            end
        end
    end

endmodule
