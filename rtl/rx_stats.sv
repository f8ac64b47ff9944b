// Receive back end of a port: checks, sequence, statistics and histograms
//
// A signature passes the checker, the sequence tracker and the statistics in
// a fixed pipeline and reaches both histogram banks five cycles after it
// arrives. Register requests are answered from a held copy of the request.
// STATS_CLEAR is decoded from the request itself and then follows the
// signature pipeline stage by stage, so a signature that arrives in the cycle
// of the request, and every later one, counts after the clear.
module rx_stats #(
    parameter int STREAMS = 8
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         sig_valid,
    input  logic [127:0] sig_data,
    input  logic [63:0]  sig_time,
    input  logic [1:0]   sig_epoch,

    input  logic [8:0]   cfg_rx_tag,
    input  logic [4:0]   cfg_hist_base,
    input  logic         cfg_hist_rc,

    input  logic         reg_req,
    input  logic         reg_write,
    input  logic [10:0]  reg_addr,
    input  logic [31:0]  reg_wdata,
    output logic         reg_resp,
    output logic [31:0]  reg_rdata,
    output logic         reg_err,

    output logic         evt_crc,
    output logic         evt_tag,
    output logic         evt_id,
    output logic         evt_seq,
    output logic         evt_excl,
    output logic         evt_sat,
    output logic         hist_ready
);

    localparam int BIN_BITS    = (STREAMS > 4) ? 6 : 7;
    localparam int STREAM_BITS = 9 - BIN_BITS;

    // Statistics clear, aligned to each stage of the signature pipeline
    logic               clear_request;
    logic               clear_errors;
    logic [STREAMS-1:0] clear_seq;
    logic [STREAMS-1:0] clear_previous;
    logic [STREAMS-1:0] clear_stats;
    logic [2:0]         clear_busy;

    assign clear_request = reg_req & reg_write & (reg_addr == 11'h00B);
    assign clear_errors  = clear_request & reg_wdata[8];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_seq      <= '0;
            clear_previous <= '0;
            clear_stats    <= '0;
            clear_busy     <= '0;
        end else begin
            clear_seq      <= clear_request ? reg_wdata[STREAMS-1:0] : '0;
            clear_previous <= clear_seq;
            clear_stats    <= clear_previous;
            clear_busy     <= {clear_busy[1:0], clear_request};
        end
    end

    // Checks, with signatures dropped until the histogram clear is done
    logic                   check_valid;
    logic [STREAM_BITS-1:0] check_stream;
    logic [31:0]            check_seq;
    logic [31:0]            check_latency;
    logic                   check_epoch_ok;
    logic                   check_range_ok;
    logic [31:0]            crc_errors;
    logic [31:0]            tag_errors;
    logic [31:0]            id_errors;

    rx_checker #(
        .STREAMS     (STREAMS),
        .STREAM_BITS (STREAM_BITS)
    ) u_checker (
        .clk          (clk),
        .rst_n        (rst_n),
        .sig_valid    (sig_valid & hist_ready),
        .sig_data     (sig_data),
        .sig_time     (sig_time),
        .sig_epoch    (sig_epoch),
        .cfg_rx_tag   (cfg_rx_tag),
        .clear_errors (clear_errors),
        .out_valid    (check_valid),
        .out_stream   (check_stream),
        .out_seq      (check_seq),
        .out_latency  (check_latency),
        .out_epoch_ok (check_epoch_ok),
        .out_range_ok (check_range_ok),
        .evt_crc      (evt_crc),
        .evt_tag      (evt_tag),
        .evt_id       (evt_id),
        .crc_errors   (crc_errors),
        .tag_errors   (tag_errors),
        .id_errors    (id_errors)
    );

    // Sequence
    logic                   seq_valid;
    logic [STREAM_BITS-1:0] seq_stream;
    logic                   seq_gap;
    logic                   seq_late;
    logic                   seq_duplicate;
    logic                   seq_resync;
    logic [9:0]             seq_missing;

    seq_tracker #(
        .STREAMS     (STREAMS),
        .STREAM_BITS (STREAM_BITS)
    ) u_seq (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .in_valid      (check_valid),
        .in_stream     (check_stream),
        .in_seq        (check_seq),
        .clear         (clear_seq),
        .out_valid     (seq_valid),
        .out_stream    (seq_stream),
        .out_gap       (seq_gap),
        .out_late      (seq_late),
        .out_duplicate (seq_duplicate),
        .out_resync    (seq_resync),
        .out_missing   (seq_missing),
        .evt_seq       (evt_seq)
    );

    // Time fields wait for the sequence verdict
    logic [31:0] stage2_latency;
    logic        stage2_epoch_ok;
    logic        stage2_range_ok;
    logic [31:0] stage3_latency;
    logic        stage3_epoch_ok;
    logic        stage3_range_ok;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage2_latency  <= '0;
            stage2_epoch_ok <= 1'b0;
            stage2_range_ok <= 1'b0;
            stage3_latency  <= '0;
            stage3_epoch_ok <= 1'b0;
            stage3_range_ok <= 1'b0;
        end else begin
            stage2_latency  <= check_latency;
            stage2_epoch_ok <= check_epoch_ok;
            stage2_range_ok <= check_range_ok;
            stage3_latency  <= stage2_latency;
            stage3_epoch_ok <= stage2_epoch_ok;
            stage3_range_ok <= stage2_range_ok;
        end
    end

    // Statistics
    logic                   stats_read;
    logic                   stats_take;
    logic [31:0]            stats_data;
    logic [31:0]            stats_high;
    logic                   stats_latency_valid;
    logic                   stats_delay_valid;
    logic [STREAM_BITS-1:0] stats_stream;
    logic [31:0]            stats_latency;
    logic [31:0]            stats_delay;
    logic [2:0]             block_stream;
    logic [3:0]             block_word;

    stream_stats #(
        .STREAMS     (STREAMS),
        .STREAM_BITS (STREAM_BITS)
    ) u_stats (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .in_valid          (seq_valid),
        .in_stream         (seq_stream),
        .in_gap            (seq_gap),
        .in_late           (seq_late),
        .in_duplicate      (seq_duplicate),
        .in_resync         (seq_resync),
        .in_missing        (seq_missing),
        .in_latency        (stage3_latency),
        .in_epoch_ok       (stage3_epoch_ok),
        .in_range_ok       (stage3_range_ok),
        .clear_previous    (clear_previous),
        .clear_stats       (clear_stats),
        .rd_valid          (stats_read),
        .rd_stream         (block_stream[STREAM_BITS-1:0]),
        .rd_word           (block_word),
        .rd_take           (stats_take),
        .rd_data           (stats_data),
        .rd_high           (stats_high),
        .out_latency_valid (stats_latency_valid),
        .out_delay_valid   (stats_delay_valid),
        .out_stream        (stats_stream),
        .out_latency       (stats_latency),
        .out_delay         (stats_delay),
        .evt_excl          (evt_excl)
    );

    // Histogram updates
    logic [BIN_BITS-1:0] latency_bin;
    logic [BIN_BITS-1:0] delay_bin;
    logic                latency_update;
    logic [8:0]          latency_update_addr;
    logic                delay_update;
    logic [8:0]          delay_update_addr;

    hist_lat_bin #(
        .BIN_BITS (BIN_BITS)
    ) u_lat_bin (
        .latency (stats_latency),
        .base    (cfg_hist_base),
        .bin     (latency_bin)
    );

    hist_dv_bin #(
        .BIN_BITS (BIN_BITS)
    ) u_dv_bin (
        .delay (stats_delay),
        .bin   (delay_bin)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            latency_update      <= 1'b0;
            latency_update_addr <= '0;
            delay_update        <= 1'b0;
            delay_update_addr   <= '0;
        end else begin
            latency_update      <= stats_latency_valid;
            latency_update_addr <= {stats_stream, latency_bin};
            delay_update        <= stats_delay_valid;
            delay_update_addr   <= {stats_stream, delay_bin};
        end
    end

    // Held request
    logic        request_pending;
    logic        request_write;
    logic [10:0] request_addr;
    logic [31:0] request_wdata;
    logic        respond;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_write <= 1'b0;
            request_addr  <= '0;
            request_wdata <= '0;
        end else if (reg_req) begin
            request_write <= reg_write;
            request_addr  <= reg_addr;
            request_wdata <= reg_wdata;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_pending <= 1'b0;
        end else if (reg_req) begin
            request_pending <= 1'b1;
        end else if (respond) begin
            request_pending <= 1'b0;
        end
    end

    // Decode
    logic is_errors;
    logic is_block;
    logic block_mapped;
    logic is_hist;

    assign is_errors    = request_addr[10:2] == 9'h002;
    assign is_block     = (request_addr[10:8] == 3'd0) & (request_addr[7] ^ request_addr[6]);
    assign block_stream = {request_addr[7], request_addr[5:4]};
    assign block_word   = request_addr[3:0];
    assign block_mapped = is_block & (32'(block_stream) < STREAMS);
    assign is_hist      = request_addr[10];

    // Histogram access
    logic        hist_access;
    logic        hist_issued;
    logic        latency_take;
    logic        latency_done;
    logic [31:0] latency_rdata;
    logic        latency_saturated;
    logic        latency_ready;
    logic        delay_take;
    logic        delay_done;
    logic [31:0] delay_rdata;
    logic        delay_saturated;
    logic        delay_ready;

    hist_bank u_hist_lat (
        .clk          (clk),
        .rst_n        (rst_n),
        .update_valid (latency_update),
        .update_addr  (latency_update_addr),
        .access_valid (hist_access & ~request_addr[9]),
        .access_write (request_write),
        .access_clear (cfg_hist_rc),
        .access_addr  (request_addr[8:0]),
        .access_wdata (request_wdata),
        .access_take  (latency_take),
        .access_done  (latency_done),
        .access_rdata (latency_rdata),
        .saturated    (latency_saturated),
        .ready        (latency_ready)
    );

    hist_bank u_hist_dv (
        .clk          (clk),
        .rst_n        (rst_n),
        .update_valid (delay_update),
        .update_addr  (delay_update_addr),
        .access_valid (hist_access & request_addr[9]),
        .access_write (request_write),
        .access_clear (cfg_hist_rc),
        .access_addr  (request_addr[8:0]),
        .access_wdata (request_wdata),
        .access_take  (delay_take),
        .access_done  (delay_done),
        .access_rdata (delay_rdata),
        .saturated    (delay_saturated),
        .ready        (delay_ready)
    );

    assign hist_ready = latency_ready & delay_ready;
    assign evt_sat    = latency_saturated | delay_saturated;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hist_issued <= 1'b0;
        end else if (latency_take | delay_take) begin
            hist_issued <= 1'b1;
        end else if (respond) begin
            hist_issued <= 1'b0;
        end
    end

    // Response
    logic        response_error;
    logic [31:0] response_data;
    logic        latch_load;
    logic [31:0] sum_latch;

    always_comb begin
        respond        = 1'b0;
        response_error = 1'b0;
        response_data  = 32'd0;
        stats_read     = 1'b0;
        hist_access    = 1'b0;
        latch_load     = 1'b0;
        if (clear_busy[2]) begin
            respond = 1'b1;
        end else if (request_pending) begin
            if (is_errors) begin
                respond = ~(request_write & (request_addr[1:0] == 2'd3));
                if (!request_write) begin
                    case (request_addr[1:0])
                        2'd0:    response_data = crc_errors;
                        2'd1:    response_data = tag_errors;
                        2'd2:    response_data = id_errors;
                        default: response_data = 32'd0;
                    endcase
                end
            end else if (block_mapped) begin
                if (request_write) begin
                    respond = 1'b1;
                end else if (block_word == 4'd4 || block_word == 4'd9) begin
                    respond       = 1'b1;
                    response_data = sum_latch;
                end else begin
                    stats_read    = 1'b1;
                    respond       = stats_take;
                    response_data = stats_data;
                    latch_load    = stats_take & (block_word == 4'd3 || block_word == 4'd8);
                end
            end else if (is_hist && hist_ready) begin
                hist_access = ~hist_issued;
                respond     = latency_done | delay_done;
                if (!request_write) begin
                    response_data = latency_done ? latency_rdata : delay_rdata;
                end
            end else begin
                respond        = 1'b1;
                response_error = 1'b1;
            end
        end
    end

    // The port's one upper-half latch for the 64-bit sums
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_latch <= '0;
        end else if (latch_load) begin
            sum_latch <= stats_high;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reg_resp  <= 1'b0;
            reg_err   <= 1'b0;
            reg_rdata <= '0;
        end else begin
            reg_resp  <= respond;
            reg_err   <= response_error;
            reg_rdata <= respond ? response_data : 32'd0;
        end
    end

endmodule
