// March C- test of the two capture RAMs through their BIST ports.
module capture_mbist (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             start,             // functional access already blocked
    input  logic [1:0][31:0] ram_dout,
    output logic             bist_en,
    output logic             bist_men,
    output logic             bist_wen,
    output logic             bist_ren,
    output logic [7:0]       bist_addr,
    output logic [31:0]      bist_din,
    output logic             done,              // pulse, after the last compare
    output logic [1:0]       fail
);

    typedef enum logic [2:0] {
        IDLE,
        ENTER,
        SETTLE,
        MARCH,
        LEAVE,
        QUIET
    } state_t;

    // MARCH ELEMENTS
    // up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
    function automatic logic is_read(input logic [2:0] element, input logic second);
        return (element != 3'd0) && !second;
    endfunction

    function automatic logic op_value(input logic [2:0] element, input logic second);
        if (is_read(element, second)) begin
            return (element == 3'd2) || (element == 3'd4);
        end
        return (element == 3'd1) || (element == 3'd3);
    endfunction

    state_t     state;
    logic [2:0] element;
    logic       second;
    logic       bist_value;
    logic       two_ops;
    logic       descending;
    logic       last_address;
    logic       last_op;
    logic [2:0] element_next;
    logic       second_next;
    logic [7:0] addr_next;

    assign two_ops = (element != 3'd0) && (element != 3'd5);
    assign descending = (element == 3'd3) || (element == 3'd4);
    assign last_address = descending ? (bist_addr == 8'd0) : (bist_addr == 8'd255);
    assign last_op = (element == 3'd5) && last_address;

    always_comb begin
        element_next = element;
        second_next = 1'b0;
        addr_next = bist_addr;
        if (two_ops && !second) begin
            second_next = 1'b1;
        end else if (last_address) begin
            element_next = element + 3'd1;
            addr_next = (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
        end else if (descending) begin
            addr_next = bist_addr - 8'd1;
        end else begin
            addr_next = bist_addr + 8'd1;
        end
    end

    // SEQUENCE
    // BIST_EN changes only with both enables low on the edges before and
    // after the change, as the macro requires.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            element <= 3'd0;
            second <= 1'b0;
            bist_en <= 1'b0;
            bist_men <= 1'b0;
            bist_wen <= 1'b0;
            bist_ren <= 1'b0;
            bist_addr <= 8'd0;
            bist_value <= 1'b0;
            done <= 1'b0;
        end else begin
            done <= 1'b0;
            case (state)
                IDLE: begin
                    if (start) begin
                        state <= ENTER;
                    end
                end
                ENTER: begin
                    bist_en <= 1'b1;
                    state <= SETTLE;
                end
                SETTLE: begin
                    state <= MARCH;
                    element <= 3'd0;
                    second <= 1'b0;
                    bist_addr <= 8'd0;
                    bist_men <= 1'b1;
                    bist_wen <= 1'b1;
                    bist_ren <= 1'b0;
                    bist_value <= 1'b0;
                end
                MARCH: begin
                    if (last_op) begin
                        state <= LEAVE;
                        bist_men <= 1'b0;
                        bist_wen <= 1'b0;
                        bist_ren <= 1'b0;
                    end else begin
                        element <= element_next;
                        second <= second_next;
                        bist_addr <= addr_next;
                        bist_wen <= !is_read(element_next, second_next);
                        bist_ren <= is_read(element_next, second_next);
                        bist_value <= op_value(element_next, second_next);
                    end
                end
                LEAVE: begin
                    bist_en <= 1'b0;
                    state <= QUIET;
                end
                default: begin
                    done <= 1'b1;
                    state <= IDLE;
                end
            endcase
        end
    end

    assign bist_din = {32{bist_value}};

    // COMPARE
    // Read data reaches the wrappers' output registers two cycles after the
    // read is on the pins.
    logic [1:0] check;
    logic [1:0] expect_one;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            check <= 2'b00;
            expect_one <= 2'b00;
            fail <= 2'b00;
        end else begin
            check <= {check[0], bist_men && bist_ren};
            expect_one <= {expect_one[0], bist_value};
            if (start) begin
                fail <= 2'b00;
            end else if (check[1]) begin
                for (int r = 0; r < 2; r++) begin
                    if (ram_dout[r] != {32{expect_one[1]}}) begin
                        fail[r] <= 1'b1;
                    end
                end
            end
        end
    end

endmodule
