// March C- test of the partition's three SRAMs through their BIST ports.
module mbist_engine (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            start,
    input  logic [2:0][31:0] read_data,     // registers at the SRAM outputs
    output logic            bist_en,
    output logic            bist_read_en,
    output logic            bist_write_en,
    output logic [7:0]      bist_addr,
    output logic [31:0]     bist_write_data,
    output logic            busy,           // functional SRAM access is held off
    output logic            done,
    output logic [2:0]      fail,           // lag, psum0, psum1
    output logic            finished        // one-cycle pulse as busy falls
);

    // SEQUENCE
    // Elements: up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0),
    // up(r0). Reads go to port A and writes to port B, one access per cycle.
    // bist_en rises two cycles after busy and falls two cycles after the last
    // access, and busy stays up for two more cycles, so no access of either
    // kind falls in the cycle before or after a change of bist_en.
    typedef enum logic [1:0] {
        IDLE,
        ENTER,
        MARCH,
        LEAVE
    } state_t;

    state_t     state;
    logic [1:0] pause;
    logic [2:0] element;                    // 6 once the last access is issued
    logic [7:0] address;
    logic       second;                     // write half of a read-write pair
    logic       paired;
    logic       descending;
    logic       reading;
    logic       background;
    logic       last_address;

    assign paired = element >= 3'd1 && element <= 3'd4;
    assign descending = element == 3'd3 || element == 3'd4;
    assign reading = element != 3'd0 && !second;
    assign background = reading ? (element == 3'd2 || element == 3'd4) : (element == 3'd1 || element == 3'd3);
    assign last_address = descending ? address == 8'd0 : address == 8'd255;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            pause <= '0;
            element <= '0;
            second <= 1'b0;
            busy <= 1'b0;
            done <= 1'b0;
            finished <= 1'b0;
            bist_en <= 1'b0;
            bist_read_en <= 1'b0;
            bist_write_en <= 1'b0;
        end else begin
            finished <= 1'b0;
            case (state)
                IDLE: begin
                    if (start) begin
                        state <= ENTER;
                        pause <= '0;
                        element <= '0;
                        second <= 1'b0;
                        busy <= 1'b1;
                        done <= 1'b0;
                    end
                end
                ENTER: begin
                    pause <= pause + 2'd1;
                    if (pause == 2'd1) begin
                        bist_en <= 1'b1;
                        state <= MARCH;
                    end
                end
                MARCH: begin
                    if (element == 3'd6) begin
                        bist_read_en <= 1'b0;
                        bist_write_en <= 1'b0;
                        state <= LEAVE;
                        pause <= '0;
                    end else begin
                        bist_read_en <= reading;
                        bist_write_en <= !reading;
                        if (paired && !second) begin
                            second <= 1'b1;
                        end else begin
                            second <= 1'b0;
                            if (last_address) begin
                                element <= element + 3'd1;
                            end
                        end
                    end
                end
                LEAVE: begin
                    pause <= pause + 2'd1;
                    if (pause == 2'd0) begin
                        bist_en <= 1'b0;
                    end
                    if (pause == 2'd2) begin
                        busy <= 1'b0;
                        done <= 1'b1;
                        finished <= 1'b1;
                        state <= IDLE;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // ADDRESS AND DATA
    logic pattern;

    always_ff @(posedge clk) begin
        if (state == IDLE) begin
            address <= 8'd0;
        end else if (state == MARCH && element != 3'd6) begin
            bist_addr <= address;
            pattern <= background;
            if (!(paired && !second)) begin
                if (last_address) begin
                    address <= (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
                end else begin
                    address <= descending ? address - 8'd1 : address + 8'd1;
                end
            end
        end
    end

    assign bist_write_data = {32{pattern}};

    // COMPARE
    // Read data reaches the output registers two cycles after the read.
    logic [1:0] checking;
    logic [1:0] expected;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            checking <= '0;
            fail <= '0;
        end else begin
            checking <= {checking[0], bist_en & bist_read_en};
            if (state == IDLE && start) begin
                fail <= '0;
            end else if (checking[1]) begin
                for (int m = 0; m < 3; m++) begin
                    if (read_data[m] != {32{expected[1]}}) begin
                        fail[m] <= 1'b1;
                    end
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        expected <= {expected[0], pattern};
    end

endmodule
