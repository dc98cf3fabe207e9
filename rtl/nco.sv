// Numerically controlled oscillator with phase, frequency and rate states.
module nco (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        freq_write,     // register writes
    input  logic        rate_write,
    input  logic [23:0] write_value,
    input  logic        loop_load,      // handover from refinement
    input  logic [23:0] load_freq,
    input  logic        step_valid,     // loop update, never in a tick cycle
    input  logic [23:0] freq_step,
    input  logic [23:0] rate_step,
    output logic        tick_ahead,     // the next cycle is a tick
    output logic [23:0] freq,
    output logic [23:0] rate,
    output logic [23:0] phasor
);

    logic [3:0]  tick_count;
    logic        tick;
    logic [23:0] phase;
    logic [23:0] freq_addend;
    logic [23:0] freq_sum;
    logic [23:0] table_phasor;

    // RATE TICK
    assign tick = (tick_count == 4'd15);
    assign tick_ahead = (tick_count == 4'd14);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tick_count <= 4'd0;
        end else begin
            tick_count <= tick_count + 4'd1;
        end
    end

    // FREQUENCY AND RATE
    assign freq_addend = tick ? rate : freq_step;
    assign freq_sum = freq + freq_addend;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            freq <= 24'd0;
        end else if (freq_write) begin
            freq <= write_value;
        end else if (loop_load) begin
            freq <= load_freq;
        end else if (tick || step_valid) begin
            freq <= freq_sum;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rate <= 24'd0;
        end else if (rate_write) begin
            rate <= write_value;
        end else if (loop_load) begin
            rate <= 24'd0;
        end else if (step_valid) begin
            rate <= rate + rate_step;
        end
    end

    // PHASE
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= 24'd0;
        end else begin
            phase <= phase + freq;
        end
    end

    // PHASOR REGISTER
    phasor_rom u_rom (
        .angle  (phase[23:16]),
        .phasor (table_phasor)
    );

    always_ff @(posedge clk) begin
        phasor <= table_phasor;
    end

endmodule
