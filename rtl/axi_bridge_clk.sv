// Core-domain end of the AXI4-Lite bridge
//
// The slave holds a request level with its fields. We copy it once, pass it to
// the fabric and hold the answer with ack until the slave drops the request,
// and only then return to idle. busy covers that whole exchange, so the slave
// can tell when no earlier exchange is left over after a reset of either side.
module axi_bridge_clk (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        core_block,
    input  logic        axi_block,

    input  logic        req_valid,
    input  logic        req_write,
    input  logic [15:2] req_addr,
    input  logic [31:0] req_wdata,
    output logic        busy,
    output logic        ack,
    output logic        resp_err,
    output logic [31:0] resp_rdata,

    output logic        start,
    output logic        write,
    output logic [15:2] addr,
    output logic [31:0] wdata,
    input  logic        done,
    input  logic        done_err,
    input  logic [31:0] done_rdata
);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            ack <= 1'b0;
            resp_err <= 1'b0;
            resp_rdata <= '0;
            start <= 1'b0;
            write <= 1'b0;
            addr <= '0;
            wdata <= '0;
        end else begin
            start <= 1'b0;
            if (!busy) begin
                if (req_valid && !axi_block && !core_block) begin
                    busy <= 1'b1;
                    start <= 1'b1;
                    write <= req_write;
                    addr <= req_addr;
                    wdata <= req_wdata;
                end
            end else if (!ack) begin
                if (done) begin
                    ack <= 1'b1;
                    resp_err <= done_err;
                    resp_rdata <= done_rdata;
                end
            end else if (!req_valid) begin
                busy <= 1'b0;
                ack <= 1'b0;
            end
        end
    end

endmodule
