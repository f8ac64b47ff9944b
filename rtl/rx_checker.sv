// Receive signature checks and the port error counters
//
// A collected signature is checked in the cycle it arrives: the CRC over bytes
// 0-13, the tag against RX_TAG and the stream against STREAMS, in that order.
// The first failure raises its event and counts in its error counter one cycle
// later. A signature that passes leaves with its latency already taken from
// the 64-bit times, together with its epoch and range verdicts.
module rx_checker #(
    parameter int STREAMS     = 8,
    parameter int STREAM_BITS = 3
) (
    input  logic                   clk,
    input  logic                   rst_n,

    input  logic                   sig_valid,
    input  logic [127:0]           sig_data,
    input  logic [63:0]            sig_time,
    input  logic [1:0]             sig_epoch,
    input  logic [8:0]             cfg_rx_tag,
    input  logic                   clear_errors,

    output logic                   out_valid,
    output logic [STREAM_BITS-1:0] out_stream,
    output logic [31:0]            out_seq,
    output logic [31:0]            out_latency,
    output logic                   out_epoch_ok,
    output logic                   out_range_ok,

    output logic                   evt_crc,
    output logic                   evt_tag,
    output logic                   evt_id,
    output logic [31:0]            crc_errors,
    output logic [31:0]            tag_errors,
    output logic [31:0]            id_errors
);

    localparam int MESSAGE_BITS = 112;

    // CRC-16/CCITT-FALSE, bit-serial reference used at elaboration only
    function automatic logic [15:0] crc16(input logic [15:0] init, input logic [MESSAGE_BITS-1:0] message);
        logic [15:0] crc;
        crc = init;
        for (int i = MESSAGE_BITS - 1; i >= 0; i--) begin
            crc = {crc[14:0], 1'b0} ^ ((crc[15] ^ message[i]) ? 16'h1021 : 16'h0000);
        end
        return crc;
    endfunction

    // The CRC is linear, so each check bit is the parity of a fixed subset of
    // message bits plus a constant from the initial value. Building the
    // subsets here gives balanced XOR trees instead of a 112-step chain.
    function automatic logic [15:0][MESSAGE_BITS-1:0] crc_matrix();
        logic [15:0][MESSAGE_BITS-1:0] matrix;
        logic [15:0] column;
        for (int j = 0; j < MESSAGE_BITS; j++) begin
            column = crc16(16'h0000, MESSAGE_BITS'(1) << j);
            for (int i = 0; i < 16; i++) begin
                matrix[i][j] = column[i];
            end
        end
        return matrix;
    endfunction

    localparam logic [15:0][MESSAGE_BITS-1:0] CRC_MATRIX = crc_matrix();
    localparam logic [15:0] CRC_OFFSET = crc16(16'hFFFF, '0);

    // Big-endian fields
    logic [MESSAGE_BITS-1:0] message;
    logic [15:0]             received_crc;

    always_comb begin
        for (int k = 0; k < 14; k++) begin
            message[8*(13-k) +: 8] = sig_data[8*k +: 8];
        end
    end

    assign received_crc = {sig_data[119:112], sig_data[127:120]};

    logic [1:0]  id_epoch;
    logic [2:0]  id_stream;
    logic [8:0]  id_tag;
    logic [31:0] seq;
    logic [63:0] stamp;

    assign id_epoch  = message[111:110];
    assign id_stream = message[107:105];
    assign id_tag    = message[104:96];
    assign seq       = message[95:64];
    assign stamp     = message[63:0];

    // Checks
    logic [15:0] computed_crc;
    logic        crc_ok;
    logic        tag_ok;
    logic        stream_ok;
    logic [63:0] latency;

    for (genvar i = 0; i < 16; i++) begin : g_crc
        assign computed_crc[i] = ^(message & CRC_MATRIX[i]) ^ CRC_OFFSET[i];
    end

    assign crc_ok    = computed_crc == received_crc;
    assign tag_ok    = id_tag == cfg_rx_tag;
    assign stream_ok = 32'(id_stream) < STREAMS;
    assign latency   = sig_time - stamp;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid    <= 1'b0;
            evt_crc      <= 1'b0;
            evt_tag      <= 1'b0;
            evt_id       <= 1'b0;
            out_stream   <= '0;
            out_seq      <= '0;
            out_latency  <= '0;
            out_epoch_ok <= 1'b0;
            out_range_ok <= 1'b0;
        end else begin
            out_valid    <= sig_valid & crc_ok & tag_ok & stream_ok;
            evt_crc      <= sig_valid & ~crc_ok;
            evt_tag      <= sig_valid & crc_ok & ~tag_ok;
            evt_id       <= sig_valid & crc_ok & tag_ok & ~stream_ok;
            out_stream   <= id_stream[STREAM_BITS-1:0];
            out_seq      <= seq;
            out_latency  <= latency[31:0];
            out_epoch_ok <= id_epoch == sig_epoch;
            out_range_ok <= ~|latency[63:32];
        end
    end

    // Error counters
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            crc_errors <= '0;
            tag_errors <= '0;
            id_errors  <= '0;
        end else if (clear_errors) begin
            crc_errors <= '0;
            tag_errors <= '0;
            id_errors  <= '0;
        end else begin
            crc_errors <= crc_errors + 32'(evt_crc & ~&crc_errors);
            tag_errors <= tag_errors + 32'(evt_tag & ~&tag_errors);
            id_errors  <= id_errors + 32'(evt_id & ~&id_errors);
        end
    end

endmodule
