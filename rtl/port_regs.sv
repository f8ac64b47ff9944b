// Port register block
//
// A request is registered at the pins and decoded in the next cycle. Error
// counter, statistics and histogram addresses go on to the statistics block,
// and every other address is answered here in that cycle. Both kinds of
// answer are registered again before they leave the partition. A placement
// write is refused when it would leave two enabled entries overlapping.
module port_regs #(
    parameter int STREAMS = 8
) (
    input  logic                     clk,
    input  logic                     rst_n,
    input  logic [1:0]               port_id,

    input  logic                     rb_req,
    input  logic                     rb_write,
    input  logic [10:0]              rb_addr,
    input  logic [31:0]              rb_wdata,
    output logic                     rb_resp,
    output logic [31:0]              rb_rdata,
    output logic                     rb_err,
    output logic                     irq_port,

    output logic                     stats_req,
    output logic                     stats_write,
    output logic [10:0]              stats_addr,
    output logic [31:0]              stats_wdata,
    input  logic                     stats_resp,
    input  logic [31:0]              stats_rdata,
    input  logic                     stats_err,

    input  logic [5:0]               events,
    input  logic                     hist_ready,
    input  logic                     tx_locked,
    input  logic                     rx_locked,

    output logic                     tx_en,
    output logic                     rx_en,
    output logic                     hist_rc,
    output logic [8:0]               tx_tag,
    output logic [8:0]               rx_tag,
    output logic [4:0]               hist_base,
    output logic [14:0]              tx_place_en,
    output logic [14:0][2:0]         tx_place_stream,
    output logic [14:0][7:0]         tx_place_offset,
    output logic [14:0]              rx_place_en,
    output logic [14:0][7:0]         rx_place_offset,

    output logic                     seq_write,
    output logic [2:0]               seq_index,
    output logic [31:0]              seq_wdata,
    input  logic [STREAMS-1:0][31:0] seq_value
);

    localparam logic [7:0] LAST_OFFSET = 8'd224;

    // request register
    logic        request;
    logic        req_write;
    logic [10:0] req_addr;
    logic [31:0] req_wdata;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request <= 1'b0;
            req_write <= 1'b0;
            req_addr <= '0;
            req_wdata <= '0;
        end else begin
            request <= rb_req;
            if (rb_req) begin
                req_write <= rb_write;
                req_addr <= rb_addr;
                req_wdata <= rb_wdata;
            end
        end
    end

    // address decode
    logic [3:0] entry;
    logic       forward;
    logic       control_hit;
    logic       tx_place_hit;
    logic       rx_place_hit;
    logic       seq_hit;
    logic       local_req;
    logic       local_write;

    assign entry = req_addr[3:0];
    assign forward = req_addr[10] || req_addr[10:6] == 5'd1 || req_addr[10:6] == 5'd2 || req_addr[10:2] == 9'd2;
    assign control_hit = req_addr[10:3] == 8'd0;
    assign tx_place_hit = req_addr[10:4] == 7'd1 && entry != 4'd15;
    assign rx_place_hit = req_addr[10:4] == 7'd2 && entry != 4'd15;
    assign seq_hit = req_addr[10:4] == 7'd3 && 32'(entry) < STREAMS;
    assign local_req = request && !forward;
    assign local_write = local_req && req_write;

    assign stats_req = request && forward;
    assign stats_write = req_write;
    assign stats_addr = req_addr;
    assign stats_wdata = req_wdata;

    // placement check against the addressed table
    logic             new_en;
    logic [2:0]       new_stream;
    logic [7:0]       new_offset;
    logic [14:0]      table_en;
    logic [14:0][7:0] table_offset;
    logic [14:0]      overlap;
    logic [8:0]       distance;
    logic             place_refused;

    assign new_en = req_wdata[0];
    assign new_stream = req_wdata[6:4];
    assign new_offset = req_wdata[15:8];
    assign table_en = req_addr[5] ? rx_place_en : tx_place_en;
    assign table_offset = req_addr[5] ? rx_place_offset : tx_place_offset;

    // distance + 15 below 31 is the same as -15 <= distance <= 15
    always_comb begin
        for (int place = 0; place < 15; place++) begin
            distance = {1'b0, new_offset} - {1'b0, table_offset[place]} + 9'd15;
            overlap[place] = table_en[place] && entry != 4'(place) && distance < 9'd31;
        end
    end

    assign place_refused = new_en && (new_offset > LAST_OFFSET || |overlap ||
                                      (!req_addr[5] && 32'(new_stream) >= STREAMS));

    // configuration registers
    logic [5:0] irq_status;
    logic [5:0] irq_enable;
    logic [5:0] irq_clear;

    assign irq_clear = (local_write && control_hit && entry == 4'd6) ? req_wdata[5:0] : 6'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tx_en <= 1'b0;
            rx_en <= 1'b0;
            hist_rc <= 1'b0;
            tx_tag <= '0;
            rx_tag <= '0;
            hist_base <= '0;
            irq_enable <= '0;
        end else if (local_write && control_hit) begin
            case (entry)
                4'd1: begin
                    tx_en <= req_wdata[0];
                    rx_en <= req_wdata[1];
                    hist_rc <= req_wdata[2];
                end
                4'd3: tx_tag <= req_wdata[8:0];
                4'd4: rx_tag <= req_wdata[8:0];
                4'd5: hist_base <= req_wdata[4:0];
                4'd7: irq_enable <= req_wdata[5:0];
                default: ;
            endcase
        end
    end

    // an event in the cycle of a clear stays set
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            irq_status <= '0;
            irq_port <= 1'b0;
        end else begin
            irq_status <= (irq_status & ~irq_clear) | events;
            irq_port <= |(irq_status & irq_enable);
        end
    end

    // placement tables
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tx_place_en <= '0;
            tx_place_stream <= '0;
            tx_place_offset <= '0;
            rx_place_en <= '0;
            rx_place_offset <= '0;
        end else if (local_write && !place_refused) begin
            for (int place = 0; place < 15; place++) begin
                if (tx_place_hit && entry == 4'(place)) begin
                    tx_place_en[place] <= new_en;
                    tx_place_stream[place] <= new_stream;
                    tx_place_offset[place] <= new_offset;
                end
                if (rx_place_hit && entry == 4'(place)) begin
                    rx_place_en[place] <= new_en;
                    rx_place_offset[place] <= new_offset;
                end
            end
        end
    end

    // sequence numbers live in the scheduler
    assign seq_write = local_write && seq_hit;
    assign seq_index = entry[2:0];
    assign seq_wdata = req_wdata;

    // read data and error
    logic [31:0] local_rdata;
    logic        local_err;

    always_comb begin
        local_rdata = '0;
        local_err = 1'b0;
        if (control_hit) begin
            case (entry)
                4'd0: local_rdata = {20'd0, 4'(STREAMS), 6'd0, port_id};
                4'd1: local_rdata = {29'd0, hist_rc, rx_en, tx_en};
                4'd2: local_rdata = {29'd0, rx_locked, tx_locked, hist_ready};
                4'd3: local_rdata = {23'd0, tx_tag};
                4'd4: local_rdata = {23'd0, rx_tag};
                4'd5: local_rdata = {27'd0, hist_base};
                4'd6: local_rdata = {26'd0, irq_status};
                default: local_rdata = {26'd0, irq_enable};
            endcase
        end else if (tx_place_hit) begin
            local_rdata = {16'd0, tx_place_offset[entry], 1'b0, tx_place_stream[entry], 3'd0, tx_place_en[entry]};
            local_err = req_write && place_refused;
        end else if (rx_place_hit) begin
            local_rdata = {16'd0, rx_place_offset[entry], 7'd0, rx_place_en[entry]};
            local_err = req_write && place_refused;
        end else if (seq_hit) begin
            for (int stream = 0; stream < STREAMS; stream++) begin
                if (entry == 4'(stream)) begin
                    local_rdata = seq_value[stream];
                end
            end
        end else begin
            local_err = 1'b1;
        end
        if (req_write || local_err) begin
            local_rdata = '0;
        end
    end

    // response register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rb_resp <= 1'b0;
            rb_rdata <= '0;
            rb_err <= 1'b0;
        end else begin
            rb_resp <= local_req || stats_resp;
            rb_err <= (local_req && local_err) || (stats_resp && stats_err);
            if (local_req) begin
                rb_rdata <= local_rdata;
            end else if (stats_resp && !req_write && !stats_err) begin
                rb_rdata <= stats_rdata;
            end else begin
                rb_rdata <= '0;
            end
        end
    end

endmodule
