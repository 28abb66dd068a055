// Register port: a four-phase request/acknowledge front end on reg_clk that
// hands each transfer to the clk side as a one-clock access. The registered
// request crosses to clk through a synchronizer, and the address, data and
// direction held on the reg_clk side are taken over when it arrives. A done
// flag crosses back to raise reg_ack, with the read data taken over in the same
// way. A reset of either side reaches the other only as the fall of its own
// handshake flag through that flag's synchronizer, and each request is
// acknowledged once across a reset of either side.
module register_port (
    input  logic        reg_clk,
    input  logic        rst_reg_n,
    input  logic        reg_req,
    input  logic        reg_we,
    input  logic [7:0]  reg_addr,
    input  logic [15:0] reg_wdata,
    output logic        reg_ack,
    output logic [15:0] reg_rdata,

    input  logic        clk,
    input  logic        rst_clk_n,
    output logic        acc_valid,
    output logic        acc_we,
    output logic [7:0]  acc_addr,
    output logic [15:0] acc_wdata,
    input  logic [15:0] acc_rdata
);

    // reg_clk side
    logic        request_in;
    logic        request;
    logic        capture;
    logic        hold_we;
    logic [7:0]  hold_addr;
    logic [15:0] hold_wdata;
    logic        done;
    logic        done_seen;
    logic        acknowledged;
    logic        ack_rose;
    logic        served;

    // A new transfer is taken from the registered request once the previous
    // one has returned to idle, so one raised before reg_ack fell waits for
    // it. A request that the host has seen acknowledged is not taken again
    // after reg_rst_n, however long reg_req stays high.
    assign capture = request_in & ~request & ~reg_ack & ~served;

    always_ff @(posedge reg_clk or negedge rst_reg_n) begin
        if (!rst_reg_n) begin
            request_in <= 1'b0;
            request <= 1'b0;
        end else begin
            request_in <= reg_req;
            if (capture) begin
                request <= 1'b1;
            end else if (!request_in) begin
                request <= 1'b0;
            end
        end
    end

    // The acknowledged flag rises with reg_ack and falls one edge after the
    // request flag, also when reg_rst_n clears the request, so the clk side
    // never sees the request without it after the acknowledge. It crosses to
    // clk so that a clk side that leaves rst_n with the request still high
    // does not make the access again. It needs no reset of its own.
    always_ff @(posedge reg_clk) begin
        acknowledged <= request & (acknowledged | done_seen);
    end

    // Served is set on the edge on which the host first samples a new
    // reg_ack high, and cleared when it lowers reg_req, so a request raised
    // while the last reg_ack is still high is not taken as served. It has no
    // reset because it must outlast reg_rst_n, and it clears itself while
    // reg_req is low.
    always_ff @(posedge reg_clk or negedge rst_reg_n) begin
        if (!rst_reg_n) begin
            ack_rose <= 1'b0;
        end else begin
            ack_rose <= done_seen & ~reg_ack;
        end
    end

    always_ff @(posedge reg_clk) begin
        served <= reg_req & (served | ack_rose);
    end

    always_ff @(posedge reg_clk) begin
        if (capture) begin
            hold_we <= reg_we;
            hold_addr <= reg_addr;
            hold_wdata <= reg_wdata;
        end
    end

    sync_2ff u_done_sync (
        .clk   (reg_clk),
        .rst_n (rst_reg_n),
        .d     (done),
        .q     (done_seen)
    );

    // The ack follows the done flag, so the next request never meets a done
    // flag of the previous one. After reg_rst_n the done synchronizer samples
    // again more than two reg_clk periods after the reset asserted, and the
    // clk side clears the done flag of a withdrawn request within four clk
    // periods, so reg_clk periods down to 25 ns are safe.
    always_ff @(posedge reg_clk or negedge rst_reg_n) begin
        if (!rst_reg_n) begin
            reg_ack <= 1'b0;
            reg_rdata <= 16'd0;
        end else begin
            reg_ack <= done_seen;
            if (done_seen && !reg_ack) begin
                reg_rdata <= acc_rdata;
            end
        end
    end

    // clk side
    logic request_seen;
    logic acknowledged_seen;
    logic request_taken;
    logic start;

    sync_2ff u_request_sync (
        .clk   (clk),
        .rst_n (rst_clk_n),
        .d     (request),
        .q     (request_seen)
    );

    sync_2ff u_acknowledged_sync (
        .clk   (clk),
        .rst_n (rst_clk_n),
        .d     (acknowledged),
        .q     (acknowledged_seen)
    );

    // After rst_n the flags are sampled again at least ten clk periods after
    // the assertion, later than an acknowledge whose done flag was already
    // in the synchronizer can raise the acknowledged flag.
    assign start = request_seen & ~acknowledged_seen & ~request_taken;

    always_ff @(posedge clk or negedge rst_clk_n) begin
        if (!rst_clk_n) begin
            request_taken <= 1'b0;
            acc_valid <= 1'b0;
            done <= 1'b0;
        end else begin
            request_taken <= request_seen;
            acc_valid <= start;
            done <= request_seen & (acc_valid | done);
            single_access : assert (!(acc_valid && start));
        end
    end

    // Taken over once per request; the holding registers are stable from
    // before the request flag rose until it falls.
    always_ff @(posedge clk) begin
        if (start) begin
            acc_we <= hold_we;
            acc_addr <= hold_addr;
            acc_wdata <= hold_wdata;
        end
    end

endmodule
