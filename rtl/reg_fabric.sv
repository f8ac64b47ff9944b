// Register fabric of the core domain
//
// A request from the bridge is decoded to the top registers or to one of the
// four partition windows, issued once the target has no request outstanding,
// and answered when the target responds. A request that has no answer 64
// cycles after it arrived is answered with an error, so a silent partition
// can never hold the AXI4-Lite slave. Its late response only frees the link.
module reg_fabric (
    input  logic              clk,
    input  logic              rst_n,

    input  logic              start,
    input  logic [15:8]       addr,
    output logic              done,
    output logic              done_err,
    output logic [31:0]       done_rdata,

    output logic              top_req,
    input  logic              top_resp,
    input  logic              top_err,
    input  logic [31:0]       top_rdata,

    output logic [3:0]        port_req,
    input  logic [3:0]        port_busy,
    input  logic [3:0]        port_resp,
    input  logic [3:0]        port_err,
    input  logic [3:0][31:0]  port_rdata
);

    typedef enum logic [1:0] {
        IDLE,
        ISSUE,
        WAIT
    } state_t;

    state_t      state;
    logic        to_top;
    logic [1:0]  port;
    logic [5:0]  timer;
    logic        issue;
    logic        answered;
    logic        answer_err;
    logic [31:0] answer_rdata;
    logic        timeout;

    // Issue and answer
    assign issue = state == ISSUE && !timeout && (to_top || !port_busy[port]);
    assign top_req = issue && to_top;

    always_comb begin
        port_req = '0;
        port_req[port] = issue && !to_top;
    end

    always_comb begin
        if (to_top) begin
            answered = top_resp;
            answer_err = top_err;
            answer_rdata = top_rdata;
        end else begin
            answered = port_resp[port];
            answer_err = port_err[port];
            answer_rdata = port_rdata[port];
        end
    end

    assign timeout = timer == 6'd63;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            to_top <= 1'b0;
            port <= '0;
            timer <= '0;
            done <= 1'b0;
            done_err <= 1'b0;
            done_rdata <= '0;
        end else begin
            done <= 1'b0;
            case (state)
                IDLE: begin
                    timer <= '0;
                    if (start) begin
                        to_top <= !addr[15];
                        port <= addr[14:13];
                        if (addr[15] || addr[15:8] == 8'h01) begin
                            state <= ISSUE;
                        end else begin
                            done <= 1'b1;
                            done_err <= 1'b1;
                            done_rdata <= '0;
                        end
                    end
                end
                ISSUE: begin
                    timer <= timer + 6'd1;
                    if (issue) begin
                        state <= WAIT;
                    end else if (timeout) begin
                        state <= IDLE;
                        done <= 1'b1;
                        done_err <= 1'b1;
                        done_rdata <= '0;
                    end
                end
                WAIT: begin
                    timer <= timer + 6'd1;
                    if (answered) begin
                        state <= IDLE;
                        done <= 1'b1;
                        done_err <= answer_err;
                        done_rdata <= answer_rdata;
                    end else if (timeout) begin
                        state <= IDLE;
                        done <= 1'b1;
                        done_err <= 1'b1;
                        done_rdata <= '0;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

endmodule
