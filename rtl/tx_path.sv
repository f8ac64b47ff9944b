// TX path: five-stage pipeline that inserts signatures into the IQ payload
//
// Stage 1 is the input register and stage 5 drives the txo pins, so every
// word leaves exactly five cycles after it arrived. In stage 3 we build the
// signature that starts in the word, stamped with the registered time bus,
// and the crossbar writes it into the word on its way to stage 4 as the lane
// map from the scheduler says. Bytes 1 to 15 are held for the next words.
module tx_path #(
    parameter int STREAMS = 8
) (
    input  logic                     clk,
    input  logic                     rst_n,
    input  logic [1:0]               port_id,

    input  logic [63:0]              txi_data,
    input  logic                     txi_valid,
    input  logic                     txi_sof,
    output logic [63:0]              txo_data,
    output logic                     txo_valid,
    output logic                     txo_sof,

    input  logic [63:0]              time_ns,
    input  logic [1:0]               time_epoch,

    input  logic                     tx_en,
    input  logic [8:0]               tx_tag,
    input  logic [14:0]              place_en,
    input  logic [14:0][2:0]         place_stream,
    input  logic [14:0][7:0]         place_offset,
    input  logic                     seq_write,
    input  logic [2:0]               seq_index,
    input  logic [31:0]              seq_wdata,
    output logic [STREAMS-1:0][31:0] seq_value,
    output logic                     locked
);

    logic [63:0] stage1_data;
    logic        stage1_valid;
    logic        stage1_sof;
    logic [63:0] stage2_data;
    logic        stage2_valid;
    logic        stage2_sof;
    logic [63:0] stage3_data;
    logic        stage3_valid;
    logic        stage3_sof;
    logic [63:0] stage4_data;
    logic        stage4_valid;
    logic        stage4_sof;

    // stages 1 to 3
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_data <= '0;
            stage1_valid <= 1'b0;
            stage1_sof <= 1'b0;
            stage2_data <= '0;
            stage2_valid <= 1'b0;
            stage2_sof <= 1'b0;
            stage3_data <= '0;
            stage3_valid <= 1'b0;
            stage3_sof <= 1'b0;
        end else begin
            stage1_data <= txi_data;
            stage1_valid <= txi_valid;
            stage1_sof <= txi_sof;
            stage2_data <= stage1_data;
            stage2_valid <= stage1_valid;
            stage2_sof <= stage1_sof;
            stage3_data <= stage2_data;
            stage3_valid <= stage2_valid;
            stage3_sof <= stage2_sof;
        end
    end

    // scheduler
    logic [7:0]      lane_replace;
    logic [7:0][3:0] lane_byte;
    logic            sig_start;
    logic [2:0]      sig_stream;
    logic [31:0]     sig_seq;

    tx_scheduler #(
        .STREAMS (STREAMS)
    ) u_scheduler (
        .clk          (clk),
        .rst_n        (rst_n),
        .stage1_valid (stage1_valid),
        .stage1_sof   (stage1_sof),
        .stage2_valid (stage2_valid),
        .stage2_sof   (stage2_sof),
        .locked       (locked),
        .tx_en        (tx_en),
        .place_en     (place_en),
        .place_stream (place_stream),
        .place_offset (place_offset),
        .seq_write    (seq_write),
        .seq_index    (seq_index),
        .seq_wdata    (seq_wdata),
        .seq_value    (seq_value),
        .lane_replace (lane_replace),
        .lane_byte    (lane_byte),
        .sig_start    (sig_start),
        .sig_stream   (sig_stream),
        .sig_seq      (sig_seq)
    );

    // signature build in stage 3
    logic [15:0]       sig_id;
    logic [13:0][7:0]  sig_body;
    logic [15:0]       sig_crc;
    logic [15:1][7:0]  carry_bytes;

    assign sig_id = {time_epoch, port_id, sig_stream, tx_tag};

    // bytes 13 down to 0, most significant byte of each field first on the wire
    assign sig_body = {time_ns[7:0], time_ns[15:8], time_ns[23:16], time_ns[31:24],
                       time_ns[39:32], time_ns[47:40], time_ns[55:48], time_ns[63:56],
                       sig_seq[7:0], sig_seq[15:8], sig_seq[23:16], sig_seq[31:24],
                       sig_id[7:0], sig_id[15:8]};

    signature_crc u_crc (
        .message (sig_body),
        .crc     (sig_crc)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            carry_bytes <= '0;
        end else if (sig_start) begin
            carry_bytes <= {sig_crc[7:0], sig_crc[15:8], sig_body[13:1]};
        end
    end

    // crossbar into stage 4
    logic [63:0] inserted;

    tx_crossbar u_crossbar (
        .word_in      (stage3_data),
        .lane_replace (lane_replace),
        .lane_byte    (lane_byte),
        .start_bytes  (sig_body[7:0]),
        .carry_bytes  (carry_bytes),
        .word_out     (inserted)
    );

    // stages 4 and 5
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage4_data <= '0;
            stage4_valid <= 1'b0;
            stage4_sof <= 1'b0;
            txo_data <= '0;
            txo_valid <= 1'b0;
            txo_sof <= 1'b0;
        end else begin
            stage4_data <= inserted;
            stage4_valid <= stage3_valid;
            stage4_sof <= stage3_sof;
            txo_data <= stage4_data;
            txo_valid <= stage4_valid;
            txo_sof <= stage4_sof;
        end
    end

endmodule
