// Per-stream sequence number tracking
//
// Each stream keeps the next expected number, a 32-bit window of the numbers
// just below it and a tracking flag. The first cycle reads the expected number
// and takes the serial-number distance to the arriving number. The second
// reads the window, classifies the arrival and writes the state back. Arrivals
// of one stream are at least two cycles apart, so the next one always reads
// the written state.
module seq_tracker #(
    parameter int STREAMS     = 8,
    parameter int STREAM_BITS = 3
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   scan_en,

    input  logic                   in_valid,
    input  logic [STREAM_BITS-1:0] in_stream,
    input  logic [31:0]            in_seq,
    input  logic [STREAMS-1:0]     clear,

    output logic                   out_valid,
    output logic [STREAM_BITS-1:0] out_stream,
    output logic                   out_gap,
    output logic                   out_late,
    output logic                   out_duplicate,
    output logic                   out_resync,
    output logic [9:0]             out_missing,
    output logic                   evt_seq
);

    logic [31:0]        expected [STREAMS];
    logic [31:0]        window [STREAMS];
    logic [STREAMS-1:0] tracking;

    // Read and distance
    logic [31:0] read_expected;
    logic [31:0] distance;
    logic        read_tracking;

    assign read_expected = expected[in_stream];
    assign read_tracking = tracking[in_stream] & ~clear[in_stream];
    assign distance      = in_seq - read_expected;

    logic                   check_valid;
    logic [STREAM_BITS-1:0] check_stream;
    logic [31:0]            check_seq;
    logic                   check_tracking;
    logic [31:0]            check_distance;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            check_valid    <= 1'b0;
            check_stream   <= '0;
            check_seq      <= '0;
            check_tracking <= 1'b0;
            check_distance <= '0;
        end else begin
            check_valid    <= in_valid;
            check_stream   <= in_stream;
            check_seq      <= in_seq;
            check_tracking <= read_tracking;
            check_distance <= distance;
        end
    end

    // Classification
    logic [31:0] read_window;
    logic [4:0]  late_bit;
    logic        seen;
    logic        in_window;
    logic        ahead;
    logic        behind;
    logic        late;
    logic        duplicate;
    logic        resync;
    logic        gap;

    assign read_window = window[check_stream];
    assign late_bit    = ~check_distance[4:0];
    assign seen        = read_window[late_bit];
    assign in_window   = check_distance[9:5] == 5'd0;
    assign ahead       = check_tracking & (check_distance[31:10] == 22'd0);
    assign behind      = check_tracking & (&check_distance[31:5]);
    assign late        = behind & ~seen;
    assign duplicate   = behind & seen;
    assign resync      = check_tracking & ~ahead & ~behind;
    assign gap         = ahead & (check_distance[9:0] != 10'd0);

    // Next state, shared by all streams
    logic [31:0] next_expected;
    logic [31:0] next_window;

    assign next_expected = check_seq + 32'd1;

    always_comb begin
        if (late) begin
            next_window = read_window | (32'd1 << late_bit);
        end else if (ahead && in_window) begin
            next_window = ((read_window << 1) << check_distance[4:0]) | 32'd1;
        end else begin
            next_window = 32'd1;
        end
    end

    // State registers
    for (genvar s = 0; s < STREAMS; s++) begin : g_stream
        logic selected;
        logic expected_enable;
        logic window_enable;
        logic expected_clk;
        logic window_clk;
        logic [31:0] expected_q;
        logic [31:0] window_q;

        assign selected        = check_valid & (32'(check_stream) == s);
        assign expected_enable = selected & ~behind;
        assign window_enable   = selected & ~duplicate;

        clock_gate u_gate_expected (
            .clk         (clk),
            .enable      (expected_enable),
            .test_enable (scan_en),
            .gated_clk   (expected_clk)
        );

        clock_gate u_gate_window (
            .clk         (clk),
            .enable      (window_enable),
            .test_enable (scan_en),
            .gated_clk   (window_clk)
        );

        always_ff @(posedge expected_clk or negedge rst_n) begin
            if (!rst_n) begin
                expected_q <= '0;
            end else begin
                expected_q <= next_expected;
            end
        end

        always_ff @(posedge window_clk or negedge rst_n) begin
            if (!rst_n) begin
                window_q <= '0;
            end else begin
                window_q <= next_window;
            end
        end

        assign expected[s] = expected_q;
        assign window[s]   = window_q;

        // A clear wins over the write in the same cycle, because that arrival is older than the clear
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                tracking[s] <= 1'b0;
            end else if (clear[s]) begin
                tracking[s] <= 1'b0;
            end else if (selected) begin
                tracking[s] <= 1'b1;
            end
        end
    end

    // Outcome
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid     <= 1'b0;
            out_stream    <= '0;
            out_gap       <= 1'b0;
            out_late      <= 1'b0;
            out_duplicate <= 1'b0;
            out_resync    <= 1'b0;
            out_missing   <= '0;
        end else begin
            out_valid     <= check_valid;
            out_stream    <= check_stream;
            out_gap       <= check_valid & gap;
            out_late      <= check_valid & late;
            out_duplicate <= check_valid & duplicate;
            out_resync    <= check_valid & resync;
            out_missing   <= check_distance[9:0];
        end
    end

    assign evt_seq = out_gap | out_late | out_duplicate | out_resync;

endmodule
