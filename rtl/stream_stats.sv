// Per-stream latency, delay variation, sequence and exclusion statistics
//
// The first cycle applies the epoch and range exclusions and forms the delay
// variation against the stream's previous latency. The second reads every
// statistic of the stream through one shared multiplexer, which software reads
// also use in the free cycles, and writes the updated set through the stream's
// clock gate. A clear only drops the stream's valid flags, and a stream whose
// flag is low reads as its reset values, so no clear path reaches the
// statistics registers.
module stream_stats #(
    parameter int STREAMS     = 8,
    parameter int STREAM_BITS = 3
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   scan_en,

    input  logic                   in_valid,
    input  logic [STREAM_BITS-1:0] in_stream,
    input  logic                   in_gap,
    input  logic                   in_late,
    input  logic                   in_duplicate,
    input  logic                   in_resync,
    input  logic [9:0]             in_missing,
    input  logic [31:0]            in_latency,
    input  logic                   in_epoch_ok,
    input  logic                   in_range_ok,

    input  logic [STREAMS-1:0]     clear_previous,
    input  logic [STREAMS-1:0]     clear_stats,

    input  logic                   rd_valid,
    input  logic [STREAM_BITS-1:0] rd_stream,
    input  logic [3:0]             rd_word,
    output logic                   rd_take,
    output logic [31:0]            rd_data,
    output logic [31:0]            rd_high,

    output logic                   out_latency_valid,
    output logic                   out_delay_valid,
    output logic [STREAM_BITS-1:0] out_stream,
    output logic [31:0]            out_latency,
    output logic [31:0]            out_delay,
    output logic                   evt_excl
);

    typedef struct packed {
        logic [31:0] lat_count;
        logic [31:0] lat_min;
        logic [31:0] lat_max;
        logic [63:0] lat_sum;
        logic [31:0] dv_count;
        logic [31:0] dv_min;
        logic [31:0] dv_max;
        logic [63:0] dv_sum;
        logic [31:0] seq_lost;
        logic [15:0] seq_late;
        logic [15:0] seq_dup;
        logic [15:0] seq_resync;
        logic [15:0] epoch_excl;
        logic [15:0] range_excl;
    } stats_t;

    localparam stats_t STATS_RESET = '{
        lat_count:  32'd0,
        lat_min:    32'hFFFF_FFFF,
        lat_max:    32'd0,
        lat_sum:    64'd0,
        dv_count:   32'd0,
        dv_min:     32'h7FFF_FFFF,
        dv_max:     32'h8000_0000,
        dv_sum:     64'd0,
        seq_lost:   32'd0,
        seq_late:   16'd0,
        seq_dup:    16'd0,
        seq_resync: 16'd0,
        epoch_excl: 16'd0,
        range_excl: 16'd0
    };

    // Time checks
    logic keep;
    logic excl_epoch;
    logic excl_range;
    logic record;

    assign keep       = in_valid & ~in_duplicate;
    assign excl_epoch = keep & ~in_epoch_ok;
    assign excl_range = keep & in_epoch_ok & ~in_range_ok;
    assign record     = keep & in_epoch_ok & in_range_ok;

    // Delay variation against the previous latency
    logic [31:0]        previous [STREAMS];
    logic [STREAMS-1:0] previous_valid;
    logic [32:0]        difference;
    logic [31:0]        delay;

    assign difference = {1'b0, in_latency} - {1'b0, previous[in_stream]};

    always_comb begin
        case (difference[32:31])
            2'b01:   delay = 32'h7FFF_FFFF;
            2'b10:   delay = 32'h8000_0000;
            default: delay = difference[31:0];
        endcase
    end

    for (genvar s = 0; s < STREAMS; s++) begin : g_previous
        logic        selected;
        logic        previous_clk;
        logic [31:0] previous_q;

        assign selected = keep & (32'(in_stream) == s);

        clock_gate u_gate (
            .clk         (clk),
            .enable      (selected & record),
            .test_enable (scan_en),
            .gated_clk   (previous_clk)
        );

        always_ff @(posedge previous_clk or negedge rst_n) begin
            if (!rst_n) begin
                previous_q <= '0;
            end else begin
                previous_q <= in_latency;
            end
        end

        assign previous[s] = previous_q;

        // An exclusion restarts the delay variation, and a clear wins over the older signature
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                previous_valid[s] <= 1'b0;
            end else if (clear_previous[s]) begin
                previous_valid[s] <= 1'b0;
            end else if (selected) begin
                previous_valid[s] <= record;
            end
        end
    end

    // Update stage
    logic                   update_valid;
    logic [STREAM_BITS-1:0] update_stream;
    logic                   update_gap;
    logic                   update_late;
    logic                   update_duplicate;
    logic                   update_resync;
    logic [9:0]             update_missing;
    logic                   update_excl_epoch;
    logic                   update_excl_range;
    logic                   update_latency_valid;
    logic                   update_delay_valid;
    logic [31:0]            update_latency;
    logic [31:0]            update_delay;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            update_valid         <= 1'b0;
            update_stream        <= '0;
            update_gap           <= 1'b0;
            update_late          <= 1'b0;
            update_duplicate     <= 1'b0;
            update_resync        <= 1'b0;
            update_missing       <= '0;
            update_excl_epoch    <= 1'b0;
            update_excl_range    <= 1'b0;
            update_latency_valid <= 1'b0;
            update_delay_valid   <= 1'b0;
            update_latency       <= '0;
            update_delay         <= '0;
        end else begin
            update_valid         <= in_valid;
            update_stream        <= in_stream;
            update_gap           <= in_gap;
            update_late          <= in_late;
            update_duplicate     <= in_duplicate;
            update_resync        <= in_resync;
            update_missing       <= in_missing;
            update_excl_epoch    <= excl_epoch;
            update_excl_range    <= excl_range;
            update_latency_valid <= record;
            update_delay_valid   <= record & previous_valid[in_stream];
            update_latency       <= in_latency;
            update_delay         <= delay;
        end
    end

    // Shared read of one stream
    //
    // We register the select and the selected stream's valid flag a cycle
    // ahead, because both fan out to every bit of the update path. A software
    // read therefore waits one cycle for the select to reach its stream.
    stats_t                 stats [STREAMS];
    logic [STREAMS-1:0]     stats_valid;
    logic [STREAMS-1:0]     stats_valid_next;
    logic [STREAMS-1:0]     stats_write;
    logic [STREAM_BITS-1:0] next_select;
    logic [STREAM_BITS-1:0] select;
    logic                   select_valid;
    stats_t                 current;

    assign next_select = in_valid ? in_stream : rd_stream;

    // A clear wins over the older signature written in the same cycle
    for (genvar s = 0; s < STREAMS; s++) begin : g_valid
        assign stats_write[s]      = update_valid & (32'(update_stream) == s);
        assign stats_valid_next[s] = ~clear_stats[s] & (stats_write[s] | stats_valid[s]);
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stats_valid  <= '0;
            select       <= '0;
            select_valid <= 1'b0;
        end else begin
            stats_valid  <= stats_valid_next;
            select       <= next_select;
            select_valid <= stats_valid_next[next_select];
        end
    end

    assign current = select_valid ? stats[select] : STATS_RESET;

    // New values
    stats_t      next;
    logic [32:0] lost_sum;

    assign lost_sum = {1'b0, current.seq_lost} + 33'(update_missing);

    always_comb begin
        next = current;

        if (update_latency_valid) begin
            next.lat_count = current.lat_count + 32'(~&current.lat_count);
            next.lat_sum   = current.lat_sum + 64'(update_latency);
            if (update_latency < current.lat_min) begin
                next.lat_min = update_latency;
            end
            if (update_latency > current.lat_max) begin
                next.lat_max = update_latency;
            end
        end

        if (update_delay_valid) begin
            next.dv_count = current.dv_count + 32'(~&current.dv_count);
            next.dv_sum   = current.dv_sum + 64'(signed'(update_delay));
            if (signed'(update_delay) < signed'(current.dv_min)) begin
                next.dv_min = update_delay;
            end
            if (signed'(update_delay) > signed'(current.dv_max)) begin
                next.dv_max = update_delay;
            end
        end

        if (update_gap) begin
            next.seq_lost = lost_sum[32] ? 32'hFFFF_FFFF : lost_sum[31:0];
        end

        if (update_late) begin
            next.seq_lost = current.seq_lost - 32'(current.seq_lost != 32'd0);
            next.seq_late = current.seq_late + 16'(~&current.seq_late);
        end

        if (update_duplicate) begin
            next.seq_dup = current.seq_dup + 16'(~&current.seq_dup);
        end

        if (update_resync) begin
            next.seq_resync = current.seq_resync + 16'(~&current.seq_resync);
        end

        if (update_excl_epoch) begin
            next.epoch_excl = current.epoch_excl + 16'(~&current.epoch_excl);
        end

        if (update_excl_range) begin
            next.range_excl = current.range_excl + 16'(~&current.range_excl);
        end
    end

    // Statistics registers
    for (genvar s = 0; s < STREAMS; s++) begin : g_stats
        logic   stats_clk;
        stats_t stats_q;

        clock_gate u_gate (
            .clk         (clk),
            .enable      (stats_write[s]),
            .test_enable (scan_en),
            .gated_clk   (stats_clk)
        );

        always_ff @(posedge stats_clk or negedge rst_n) begin
            if (!rst_n) begin
                stats_q <= '0;
            end else begin
                stats_q <= next;
            end
        end

        assign stats[s] = stats_q;
    end

    // Software read
    assign rd_take = rd_valid & ~update_valid & (select == rd_stream);
    assign rd_high = rd_word[3] ? current.dv_sum[63:32] : current.lat_sum[63:32];

    always_comb begin
        case (rd_word)
            4'd0:    rd_data = current.lat_count;
            4'd1:    rd_data = current.lat_min;
            4'd2:    rd_data = current.lat_max;
            4'd3:    rd_data = current.lat_sum[31:0];
            4'd5:    rd_data = current.dv_count;
            4'd6:    rd_data = current.dv_min;
            4'd7:    rd_data = current.dv_max;
            4'd8:    rd_data = current.dv_sum[31:0];
            4'd10:   rd_data = current.seq_lost;
            4'd11:   rd_data = 32'(current.seq_late);
            4'd12:   rd_data = 32'(current.seq_dup);
            4'd13:   rd_data = 32'(current.seq_resync);
            4'd14:   rd_data = 32'(current.epoch_excl);
            4'd15:   rd_data = 32'(current.range_excl);
            default: rd_data = 32'd0;
        endcase
    end

    // Histogram side
    assign out_latency_valid = update_latency_valid;
    assign out_delay_valid   = update_delay_valid;
    assign out_stream        = update_stream;
    assign out_latency       = update_latency;
    assign out_delay         = update_delay;
    assign evt_excl          = update_excl_epoch | update_excl_range;

endmodule
