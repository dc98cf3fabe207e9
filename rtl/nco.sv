// Numerically controlled oscillator with phase, frequency and rate states in 24-bit adds.
module nco (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        freq_write,     // register writes
    input  logic        rate_write,
    input  logic [23:0] write_value,
    input  logic        loop_load,      // handover from refinement
    input  logic [23:0] load_freq,
    input  logic        step_valid,     // loop update, never in a tick cycle
    input  logic [47:0] freq_step,
    input  logic [23:0] rate_step,
    output logic        tick_ahead,     // the next cycle is a tick
    output logic [23:0] freq,
    output logic [23:0] rate,
    output logic [23:0] phasor
);

    logic [7:0]  tick_count;
    logic        tick;
    logic        freq_load;
    logic [23:0] fraction;
    logic [23:0] fraction_addend;
    logic [24:0] fraction_sum;
    logic        high_due;
    logic [23:0] high_addend;
    logic        high_carry;
    logic [7:0]  phase_low;
    logic        phase_carry;
    logic [23:0] phase_high;
    logic [8:0]  phase_low_sum;
    logic [23:0] table_phasor;

    // RATE TICK
    assign tick = (tick_count == 8'd255);
    assign tick_ahead = (tick_count == 8'd254);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tick_count <= 8'd0;
        end else begin
            tick_count <= tick_count + 8'd1;
        end
    end

    // FRACTION, FIRST CYCLE
    // The tick or a loop step adds its low half here and passes the carry and
    // its high half on, so that no add is wider than 24 bits.
    assign freq_load = freq_write || loop_load;
    assign fraction_addend = tick ? rate : freq_step[23:0];
    assign fraction_sum = {1'b0, fraction} + {1'b0, fraction_addend};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fraction <= 24'd0;
        end else if (freq_load) begin
            fraction <= 24'd0;
        end else if (tick || step_valid) begin
            fraction <= fraction_sum[23:0];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            high_due <= 1'b0;
            high_addend <= 24'd0;
            high_carry <= 1'b0;
        end else begin
            high_due <= (tick || step_valid) && !freq_load;
            high_addend <= tick ? {24{rate[23]}} : freq_step[47:24];
            high_carry <= fraction_sum[24];
        end
    end

    // FREQUENCY, SECOND CYCLE
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            freq <= 24'd0;
        end else if (freq_write) begin
            freq <= write_value;
        end else if (loop_load) begin
            freq <= load_freq;
        end else if (high_due) begin
            freq <= freq + high_addend + 24'(high_carry);
        end
    end

    // RATE
    // A tick in the cycle of a write still adds the old rate.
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
    // The low byte's carry enters the high phase one cycle later, at most
    // 2^-24 turn late for that cycle.
    assign phase_low_sum = {1'b0, phase_low} + {1'b0, fraction[23:16]};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase_low <= 8'd0;
            phase_carry <= 1'b0;
            phase_high <= 24'd0;
        end else begin
            phase_low <= phase_low_sum[7:0];
            phase_carry <= phase_low_sum[8];
            phase_high <= phase_high + freq + 24'(phase_carry);
        end
    end

    // PHASOR REGISTER
    phasor_rom u_rom (
        .angle  (phase_high[23:16]),
        .phasor (table_phasor)
    );

    always_ff @(posedge clk) begin
        phasor <= table_phasor;
    end

endmodule
