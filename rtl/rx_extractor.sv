// RX signature extractor
//
// A signature that starts in the word in the input register takes one of two
// collection slots, with the registered time bus delayed by three more cycles
// as its arrival time. The placement match is made one word ahead, as in the
// TX scheduler. Each slot rotates the words it sees by the lane shift of its
// signature, so byte k always comes from lane (k + shift) mod 8, and the slot
// is presented to the statistics as a one-cycle record after its last byte.
module rx_extractor (
    input  logic              clk,
    input  logic              rst_n,

    input  logic [63:0]       rxi_data,
    input  logic              rxi_valid,
    input  logic              rxi_sof,

    input  logic [63:0]       time_ns,
    input  logic [1:0]        time_epoch,

    input  logic              rx_en,
    input  logic [14:0]       place_en,
    input  logic [14:0][7:0]  place_offset,
    input  logic              hist_ready,
    output logic              locked,

    output logic              sig_valid,
    output logic [127:0]      sig_data,
    output logic [63:0]       sig_time,
    output logic [1:0]        sig_epoch
);

    // input register
    logic [7:0][7:0] word;
    logic            word_valid;
    logic            word_sof;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word <= '0;
            word_valid <= 1'b0;
            word_sof <= 1'b0;
        end else begin
            word <= rxi_data;
            word_valid <= rxi_valid;
            word_sof <= rxi_sof;
        end
    end

    logic [4:0] next_index;

    frame_tracker u_tracker (
        .clk        (clk),
        .rst_n      (rst_n),
        .valid      (word_valid),
        .sof        (word_sof),
        .next_index (next_index),
        .locked     (locked)
    );

    // arrival time, the pin time of the word in the input register
    logic [2:0][65:0] time_delay;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            time_delay <= '0;
        end else begin
            time_delay <= {time_delay[1:0], time_epoch, time_ns};
        end
    end

    // placement shadow
    logic [14:0]      shadow_en;
    logic [14:0][7:0] shadow_offset;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            shadow_en <= '0;
            shadow_offset <= '0;
        end else if (word_valid && word_sof) begin
            shadow_en <= rx_en ? place_en : 15'd0;
            shadow_offset <= place_offset;
        end
    end

    // placement match one word ahead
    logic [4:0]  next_payload_word;
    logic [14:0] hit;
    logic [2:0]  hit_shift;
    logic        ahead_hit;
    logic [2:0]  start_shift;
    logic        start;

    assign next_payload_word = next_index - 5'd2;

    always_comb begin
        hit_shift = '0;
        for (int place = 0; place < 15; place++) begin
            hit[place] = shadow_en[place] && next_payload_word == shadow_offset[place][7:3];
            hit_shift = hit_shift | ({3{hit[place]}} & shadow_offset[place][2:0]);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ahead_hit <= 1'b0;
            start_shift <= '0;
        end else begin
            ahead_hit <= |hit;
            start_shift <= hit_shift;
        end
    end

    assign start = word_valid && !word_sof && ahead_hit && hist_ready;

    // collection slots
    logic [1:0]             slot_active;
    logic [1:0][2:0]        slot_shift;
    logic [1:0][1:0]        slot_phase;
    logic [1:0][15:0][7:0]  slot_bytes;
    logic [1:0][65:0]       slot_time;
    logic                   next_slot;

    logic [1:0]             slot_start;
    logic [1:0]             slot_continue;
    logic [1:0]             slot_done;
    logic [1:0][2:0]        rotate_shift;
    logic [1:0][1:0]        word_phase;
    logic [1:0][7:0][7:0]   rotated;
    logic [1:0][15:0]       byte_write;
    logic [1:0]             byte_word;

    always_comb begin
        for (int slot = 0; slot < 2; slot++) begin
            slot_start[slot] = start && next_slot == 1'(slot);
            slot_continue[slot] = word_valid && !word_sof && slot_active[slot];
            rotate_shift[slot] = slot_start[slot] ? start_shift : slot_shift[slot];
            word_phase[slot] = slot_start[slot] ? 2'd0 : slot_phase[slot];
            slot_done[slot] = slot_continue[slot] && slot_phase[slot] == ((slot_shift[slot] == 3'd0) ? 2'd1 : 2'd2);
            for (int lane = 0; lane < 8; lane++) begin
                rotated[slot][lane] = word[3'(lane) + rotate_shift[slot]];
            end
            for (int number = 0; number < 16; number++) begin
                byte_word = 2'((5'(number) + 5'(rotate_shift[slot])) >> 3);
                byte_write[slot][number] = (slot_start[slot] || slot_continue[slot]) && byte_word == word_phase[slot];
            end
        end
    end

    // slot update; a sof drops the slots under way
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_active <= '0;
            slot_shift <= '0;
            slot_phase <= '0;
            slot_bytes <= '0;
            slot_time <= '0;
            next_slot <= 1'b0;
        end else begin
            if (start) begin
                next_slot <= !next_slot;
            end
            for (int slot = 0; slot < 2; slot++) begin
                if (slot_start[slot]) begin
                    slot_active[slot] <= 1'b1;
                    slot_shift[slot] <= start_shift;
                    slot_phase[slot] <= 2'd1;
                    slot_time[slot] <= time_delay[2];
                end else if (word_valid && word_sof) begin
                    slot_active[slot] <= 1'b0;
                end else if (slot_continue[slot]) begin
                    slot_active[slot] <= !slot_done[slot];
                    slot_phase[slot] <= slot_phase[slot] + 2'd1;
                end
                for (int number = 0; number < 16; number++) begin
                    if (byte_write[slot][number]) begin
                        slot_bytes[slot][number] <= rotated[slot][number % 8];
                    end
                end
            end
        end
    end

    // record to the statistics
    logic emit_slot;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sig_valid <= 1'b0;
            emit_slot <= 1'b0;
        end else begin
            sig_valid <= |slot_done;
            emit_slot <= slot_done[1];
        end
    end

    assign sig_data = slot_bytes[emit_slot];
    assign {sig_epoch, sig_time} = slot_time[emit_slot];

endmodule
