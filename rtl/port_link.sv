// Registered link between the top and one partition, placed at its entry
//
// Every signal to and from the partition passes one register here: the time
// bus, the partition reset, the register bus in both directions and the port
// interrupt. busy stays set from a request until its response is captured, so
// a partition never sees a second request before it has answered the first.
module port_link (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        pin_rst_n,
    input  logic        test_mode,

    input  logic [63:0] tod_ns,
    input  logic [1:0]  tod_epoch,

    input  logic        req,
    input  logic        write,
    input  logic [10:0] addr,
    input  logic [31:0] wdata,
    output logic        busy,
    output logic        resp,
    output logic        err,
    output logic [31:0] rdata,
    output logic        irq,

    output logic        port_rst_n,
    output logic [63:0] port_tod_ns,
    output logic [1:0]  port_tod_epoch,
    output logic        rb_req,
    output logic        rb_write,
    output logic [10:0] rb_addr,
    output logic [31:0] rb_wdata,
    input  logic        rb_resp,
    input  logic [31:0] rb_rdata,
    input  logic        rb_err,
    input  logic        irq_port
);

    logic rst_copy_n;

    // Partition reset
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rst_copy_n <= 1'b0;
        end else begin
            rst_copy_n <= 1'b1;
        end
    end

    assign port_rst_n = test_mode ? pin_rst_n : rst_copy_n;

    // Time bus
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_tod_ns <= '0;
            port_tod_epoch <= '0;
        end else begin
            port_tod_ns <= tod_ns;
            port_tod_epoch <= tod_epoch;
        end
    end

    // Register bus request
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rb_req <= 1'b0;
            rb_write <= 1'b0;
            rb_addr <= '0;
            rb_wdata <= '0;
        end else begin
            rb_req <= req;
            if (req) begin
                rb_write <= write;
                rb_addr <= addr;
                rb_wdata <= wdata;
            end
        end
    end

    // Register bus response and interrupt
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            resp <= 1'b0;
            err <= 1'b0;
            rdata <= '0;
            busy <= 1'b0;
            irq <= 1'b0;
        end else begin
            resp <= rb_resp;
            if (rb_resp) begin
                err <= rb_err;
                rdata <= rb_rdata;
            end
            if (req) begin
                busy <= 1'b1;
            end else if (resp) begin
                busy <= 1'b0;
            end
            irq <= irq_port;
        end
    end

endmodule
