// TX placement scheduler
//
// The placement table is shadowed at every sof, and we match the frame
// position of the next word against it, so each word reaches stage 1 with its
// match already registered. In stage 2 the signature starting in the word and
// the one continuing from earlier words give the lane map, which tells the
// crossbar in stage 3 which lanes take which signature byte. The per-stream
// sequence numbers are read and advanced in stage 3.
module tx_scheduler #(
    parameter int STREAMS = 8
) (
    input  logic                     clk,
    input  logic                     rst_n,

    input  logic                     stage1_valid,
    input  logic                     stage1_sof,
    input  logic                     stage2_valid,
    input  logic                     stage2_sof,
    output logic                     locked,

    input  logic                     tx_en,
    input  logic [14:0]              place_en,
    input  logic [14:0][2:0]         place_stream,
    input  logic [14:0][7:0]         place_offset,

    input  logic                     seq_write,
    input  logic [2:0]               seq_index,
    input  logic [31:0]              seq_wdata,
    output logic [STREAMS-1:0][31:0] seq_value,

    output logic [7:0]               lane_replace,
    output logic [7:0][3:0]          lane_byte,
    output logic                     sig_start,
    output logic [2:0]               sig_stream,
    output logic [31:0]              sig_seq
);

    logic [4:0] next_index;

    frame_tracker u_tracker (
        .clk        (clk),
        .rst_n      (rst_n),
        .valid      (stage1_valid),
        .sof        (stage1_sof),
        .next_index (next_index),
        .locked     (locked)
    );

    // placement shadow
    logic [14:0]      shadow_en;
    logic [14:0][2:0] shadow_stream;
    logic [14:0][7:0] shadow_offset;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            shadow_en <= '0;
            shadow_stream <= '0;
            shadow_offset <= '0;
        end else if (stage1_valid && stage1_sof) begin
            shadow_en <= tx_en ? place_en : 15'd0;
            shadow_stream <= place_stream;
            shadow_offset <= place_offset;
        end
    end

    // placement match one word ahead
    logic [4:0]  next_payload_word;
    logic [14:0] hit;
    logic [2:0]  hit_stream;
    logic [2:0]  hit_shift;
    logic        ahead_hit;
    logic [2:0]  ahead_stream;
    logic [2:0]  ahead_shift;

    assign next_payload_word = next_index - 5'd2;

    always_comb begin
        hit_stream = '0;
        hit_shift = '0;
        for (int place = 0; place < 15; place++) begin
            hit[place] = shadow_en[place] && next_payload_word == shadow_offset[place][7:3];
            hit_stream = hit_stream | ({3{hit[place]}} & shadow_stream[place]);
            hit_shift = hit_shift | ({3{hit[place]}} & shadow_offset[place][2:0]);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ahead_hit <= 1'b0;
            ahead_stream <= '0;
            ahead_shift <= '0;
        end else begin
            ahead_hit <= |hit;
            ahead_stream <= hit_stream;
            ahead_shift <= hit_shift;
        end
    end

    // stage 2
    logic       start;
    logic [2:0] start_stream;
    logic [2:0] start_shift;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start <= 1'b0;
            start_stream <= '0;
            start_shift <= '0;
        end else begin
            start <= stage1_valid && !stage1_sof && ahead_hit;
            start_stream <= ahead_stream;
            start_shift <= ahead_shift;
        end
    end

    // signature continuing from earlier words, as the byte number at lane 0
    logic       carry_active;
    logic [3:0] carry_base;
    logic       carry_live;

    assign carry_live = stage2_valid && !stage2_sof && carry_active;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            carry_active <= 1'b0;
            carry_base <= '0;
        end else if (stage2_valid) begin
            if (start) begin
                carry_active <= 1'b1;
                carry_base <= 4'd8 - {1'b0, start_shift};
            end else if (stage2_sof || !carry_active || carry_base[3]) begin
                carry_active <= 1'b0;
            end else begin
                carry_base <= carry_base + 4'd8;
            end
        end
    end

    // lane map
    logic [7:0]      map_replace;
    logic [7:0][3:0] map_byte;
    logic [4:0]      carry_byte;

    always_comb begin
        for (int lane = 0; lane < 8; lane++) begin
            carry_byte = {1'b0, carry_base} + 5'(lane);
            if (start && 3'(lane) >= start_shift) begin
                map_replace[lane] = 1'b1;
                map_byte[lane] = {1'b0, 3'(lane) - start_shift};
            end else if (carry_live && !carry_byte[4]) begin
                map_replace[lane] = 1'b1;
                map_byte[lane] = carry_byte[3:0];
            end else begin
                map_replace[lane] = 1'b0;
                map_byte[lane] = '0;
            end
        end
    end

    // stage 3
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_replace <= '0;
            lane_byte <= '0;
            sig_start <= 1'b0;
            sig_stream <= '0;
        end else begin
            lane_replace <= map_replace;
            lane_byte <= map_byte;
            sig_start <= start;
            sig_stream <= start_stream;
        end
    end

    // sequence numbers
    logic [31:0] seq_next;

    always_comb begin
        sig_seq = '0;
        for (int stream = 0; stream < STREAMS; stream++) begin
            if (sig_stream == 3'(stream)) begin
                sig_seq = seq_value[stream];
            end
        end
    end

    assign seq_next = sig_seq + 32'd1;

    // a software write wins over the increment of the same cycle
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            seq_value <= '0;
        end else begin
            for (int stream = 0; stream < STREAMS; stream++) begin
                if (seq_write && seq_index == 3'(stream)) begin
                    seq_value[stream] <= seq_wdata;
                end else if (sig_start && sig_stream == 3'(stream)) begin
                    seq_value[stream] <= seq_next;
                end
            end
        end
    end

endmodule
