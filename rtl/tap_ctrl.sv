// Test access port with IDCODE, BYPASS and memory-test control and status.
module tap_ctrl (
    input  logic        tp_tck,
    input  logic        tp_trst_n,
    input  logic        clk_reset_n,        // clk domain, synchronized, from the top
    input  logic        test_mode,
    input  logic        tp_tms,
    input  logic        tp_tdi,
    output logic        tp_tdo,
    output logic        mbist_request,      // to the clk domain
    input  logic        mbist_acknowledge,  // from the clk domain
    input  logic [15:0] mbist_status        // quasi-static: fail, busy, done
);

    localparam logic [31:0] IDCODE_VALUE = 32'h1C0A_5001;

    localparam logic [3:0] IR_IDCODE = 4'b0001;
    localparam logic [3:0] IR_MBIST_START = 4'b1000;
    localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;

    typedef enum logic [3:0] {
        TEST_LOGIC_RESET,
        RUN_TEST_IDLE,
        SELECT_DR,
        CAPTURE_DR,
        SHIFT_DR,
        EXIT1_DR,
        PAUSE_DR,
        EXIT2_DR,
        UPDATE_DR,
        SELECT_IR,
        CAPTURE_IR,
        SHIFT_IR,
        EXIT1_IR,
        PAUSE_IR,
        EXIT2_IR,
        UPDATE_IR
    } tap_state_t;

    // RESETS
    logic tap_reset_n;
    logic clk_up;

    reset_sync u_tap_reset (
        .clk       (tp_tck),
        .arst_n    (tp_trst_n),
        .test_mode (test_mode),
        .rst_n     (tap_reset_n)
    );

    // A clk reset clears clk_up at once, also while tp_tck is stopped; it is set
    // again only after the clk domain has left reset.
    reset_sync u_clk_up (
        .clk       (tp_tck),
        .arst_n    (clk_reset_n),
        .test_mode (test_mode),
        .rst_n     (clk_up)
    );

    // STATE MACHINE
    tap_state_t state;
    tap_state_t state_next;

    always_comb begin
        case (state)
            TEST_LOGIC_RESET: state_next = tp_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
            RUN_TEST_IDLE:    state_next = tp_tms ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_DR:        state_next = tp_tms ? SELECT_IR : CAPTURE_DR;
            CAPTURE_DR:       state_next = tp_tms ? EXIT1_DR : SHIFT_DR;
            SHIFT_DR:         state_next = tp_tms ? EXIT1_DR : SHIFT_DR;
            EXIT1_DR:         state_next = tp_tms ? UPDATE_DR : PAUSE_DR;
            PAUSE_DR:         state_next = tp_tms ? EXIT2_DR : PAUSE_DR;
            EXIT2_DR:         state_next = tp_tms ? UPDATE_DR : SHIFT_DR;
            UPDATE_DR:        state_next = tp_tms ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_IR:        state_next = tp_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
            CAPTURE_IR:       state_next = tp_tms ? EXIT1_IR : SHIFT_IR;
            SHIFT_IR:         state_next = tp_tms ? EXIT1_IR : SHIFT_IR;
            EXIT1_IR:         state_next = tp_tms ? UPDATE_IR : PAUSE_IR;
            PAUSE_IR:         state_next = tp_tms ? EXIT2_IR : PAUSE_IR;
            EXIT2_IR:         state_next = tp_tms ? UPDATE_IR : SHIFT_IR;
            default:          state_next = tp_tms ? SELECT_DR : RUN_TEST_IDLE;
        endcase
    end

    always_ff @(posedge tp_tck or negedge tap_reset_n) begin
        if (!tap_reset_n) begin
            state <= TEST_LOGIC_RESET;
        end else begin
            state <= state_next;
        end
    end

    // INSTRUCTION REGISTER
    logic [3:0] ir_shift;
    logic [3:0] ir_shift_next;
    logic [3:0] instruction;

    always_comb begin
        case (state)
            CAPTURE_IR: ir_shift_next = 4'b0001;
            SHIFT_IR:   ir_shift_next = {tp_tdi, ir_shift[3:1]};
            default:    ir_shift_next = ir_shift;
        endcase
    end

    always_ff @(posedge tp_tck or negedge tap_reset_n) begin
        if (!tap_reset_n) begin
            ir_shift <= 4'b0001;
            instruction <= IR_IDCODE;
        end else begin
            ir_shift <= ir_shift_next;
            if (state == TEST_LOGIC_RESET) begin
                instruction <= IR_IDCODE;
            end else if (state == UPDATE_IR) begin
                instruction <= ir_shift;
            end
        end
    end

    // DATA REGISTERS
    // One shift register serves every data register; its length follows
    // the instruction (32, 16 or 1 bits).
    logic [15:0] status_seen;
    logic [31:0] dr_shift;
    logic [31:0] dr_shift_next;

    always_comb begin
        dr_shift_next = dr_shift;
        if (state == CAPTURE_DR) begin
            case (instruction)
                IR_IDCODE:       dr_shift_next = IDCODE_VALUE;
                IR_MBIST_STATUS: dr_shift_next = {16'd0, status_seen};
                default:         dr_shift_next = 32'd0;
            endcase
        end else if (state == SHIFT_DR) begin
            case (instruction)
                IR_IDCODE:       dr_shift_next = {tp_tdi, dr_shift[31:1]};
                IR_MBIST_STATUS: dr_shift_next = {16'd0, tp_tdi, dr_shift[15:1]};
                default:         dr_shift_next = {31'd0, tp_tdi};
            endcase
        end
    end

    always_ff @(posedge tp_tck or negedge tap_reset_n) begin
        if (!tap_reset_n) begin
            dr_shift <= 32'd0;
        end else begin
            dr_shift <= dr_shift_next;
        end
    end

    // TDO
    // Launched on the rising edge with the bit that the next edge shifts out.
    always_ff @(posedge tp_tck or negedge tap_reset_n) begin
        if (!tap_reset_n) begin
            tp_tdo <= 1'b0;
        end else if (state_next == SHIFT_IR) begin
            tp_tdo <= ir_shift_next[0];
        end else if (state_next == SHIFT_DR) begin
            tp_tdo <= dr_shift_next[0];
        end else begin
            tp_tdo <= 1'b0;
        end
    end

    // MEMORY-TEST REQUEST
    // A run requested while one is in flight is ignored. The request is
    // withdrawn while the clk domain is in reset and raised again after it.
    logic pending;
    logic ack_seen;
    logic run_update;

    assign run_update = (state == UPDATE_DR) && (instruction == IR_MBIST_START) && dr_shift[0];

    // Reset high, so that no request is raised before the clk side's
    // acknowledge has been seen low.
    sync_cell #(
        .RESET_VALUE (1'b1)
    ) u_ack_sync (
        .clk   (tp_tck),
        .rst_n (tap_reset_n),
        .d     (mbist_acknowledge),
        .q     (ack_seen)
    );

    always_ff @(posedge tp_tck or negedge tap_reset_n) begin
        if (!tap_reset_n) begin
            pending <= 1'b0;
            mbist_request <= 1'b0;
        end else if (!clk_up) begin
            mbist_request <= 1'b0;
            pending <= pending || run_update;
        end else if (mbist_request && ack_seen) begin
            mbist_request <= 1'b0;
            pending <= 1'b0;
        end else begin
            pending <= pending || run_update;
            mbist_request <= (pending || mbist_request) && !ack_seen;
        end
    end

    // STATUS
    sync_cell #(
        .WIDTH (16)
    ) u_status_sync (
        .clk   (tp_tck),
        .rst_n (tap_reset_n),
        .d     (mbist_status),
        .q     (status_seen)
    );

endmodule
