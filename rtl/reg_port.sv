// Four-phase register port from rp_clk into the clk-domain register file.
module reg_port (
    input  logic        clk,
    input  logic        rst_n,              // clk domain, synchronized
    input  logic        clk_reset_n,        // clk domain, synchronized, from the top
    input  logic        test_mode,
    input  logic        test_enable,
    input  logic        rp_clk,
    input  logic        rp_rst_n,
    input  logic        rp_req,
    input  logic        rp_write,
    input  logic [7:0]  rp_addr,
    input  logic [31:0] rp_wdata,
    output logic        rp_ack,
    output logic [31:0] rp_rdata,
    output logic        access_valid,
    output logic        access_write,
    output logic [7:0]  access_addr,
    output logic [31:0] access_wdata,
    input  logic        access_done,
    input  logic [31:0] access_rdata
);

    // RESETS OF THE RP_CLK SIDE
    // clk_up is cleared at once by the clk domain's synchronized reset, so even
    // a reset shorter than an rp_clk period withdraws the request, and is set
    // only after the clk domain has left reset, so no request meets a clk side
    // in reset.
    logic rp_reset_n;
    logic clk_up;

    reset_sync u_rp_reset (
        .clk       (rp_clk),
        .arst_n    (rp_rst_n),
        .test_mode (test_mode),
        .rst_n     (rp_reset_n)
    );

    reset_sync u_clk_up (
        .clk       (rp_clk),
        .arst_n    (clk_reset_n),
        .test_mode (test_mode),
        .rst_n     (clk_up)
    );

    // RP_CLK SIDE
    logic        request;                   // request to the clk side
    logic        ack_seen;
    logic        done;                      // performed, waiting for rp_req low
    logic        rdata_clk;
    logic        take_rdata;
    logic        acknowledge;
    logic [31:0] read_hold;
    logic        raise;
    logic        bus_hold_clk;
    logic        write_held;
    logic [7:0]  addr_held;
    logic [31:0] wdata_held;

    // Reset high, so that no request is raised before the clk side's
    // acknowledge has been seen low.
    sync_cell #(
        .RESET_VALUE (1'b1)
    ) u_ack_sync (
        .clk   (rp_clk),
        .rst_n (rp_reset_n),
        .d     (acknowledge),
        .q     (ack_seen)
    );

    assign take_rdata = request && ack_seen && clk_up;

    always_ff @(posedge rp_clk or negedge rp_reset_n) begin
        if (!rp_reset_n) begin
            request <= 1'b0;
            done <= 1'b0;
        end else if (!clk_up) begin
            request <= 1'b0;
            done <= 1'b0;
        end else if (take_rdata) begin
            request <= 1'b0;
            done <= 1'b1;
        end else if (done) begin
            done <= rp_req;
        end else if (raise) begin
            request <= 1'b1;
        end
    end

    assign rp_ack = done && clk_up;

    // The bus is held in rp_clk flops from the edge that raises the request,
    // so that only flops cross into clk.
    assign raise = clk_up && !take_rdata && !done && !request && rp_req && !ack_seen;

    clock_gate u_rp_bus_gate (
        .clk         (rp_clk),
        .enable      (raise),
        .test_enable (test_enable),
        .gated_clk   (bus_hold_clk)
    );

    always_ff @(posedge bus_hold_clk) begin
        write_held <= rp_write;
        addr_held <= rp_addr;
        wdata_held <= rp_wdata;
    end

    clock_gate u_rp_rdata_gate (
        .clk         (rp_clk),
        .enable      (take_rdata),
        .test_enable (test_enable),
        .gated_clk   (rdata_clk)
    );

    always_ff @(posedge rdata_clk) begin
        rp_rdata <= read_hold;
    end

    // CLK SIDE
    // The clk side takes a request only after it has seen it low since its
    // own reset, and once for each high phase.
    logic        request_seen;
    logic        armed;
    logic        start;
    logic        bus_clk;
    logic        hold_clk;

    // The synchronizer resets high, so that only a low that has really
    // crossed arms the clk side after its reset.
    sync_cell #(
        .RESET_VALUE (1'b1)
    ) u_req_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (request),
        .q     (request_seen)
    );

    assign start = request_seen && armed;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            armed <= 1'b0;
            access_valid <= 1'b0;
            acknowledge <= 1'b0;
        end else begin
            if (!request_seen) begin
                armed <= 1'b1;
                acknowledge <= 1'b0;
            end else if (start) begin
                armed <= 1'b0;
                access_valid <= 1'b1;
            end
            if (access_done) begin
                access_valid <= 1'b0;
                acknowledge <= 1'b1;
            end
        end
    end

    // The held bus is stable from before the request rises until after
    // the acknowledge, so it is stable whenever start is.
    clock_gate u_bus_gate (
        .clk         (clk),
        .enable      (start),
        .test_enable (test_enable),
        .gated_clk   (bus_clk)
    );

    always_ff @(posedge bus_clk) begin
        access_write <= write_held;
        access_addr <= addr_held;
        access_wdata <= wdata_held;
    end

    clock_gate u_hold_gate (
        .clk         (clk),
        .enable      (access_done),
        .test_enable (test_enable),
        .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
        read_hold <= access_rdata;
    end

endmodule
