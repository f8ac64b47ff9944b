// Byte crossbar of the TX path: each lane keeps its byte or takes one signature byte
//
// Signature byte k can reach lane j only as a byte of the signature that
// starts in the word when k <= j, and only as a byte of the signature that
// continues from an earlier word when k > j. So each lane selects among 16
// candidates with the 4-bit byte number from the lane map.
module tx_crossbar (
    input  logic [63:0]      word_in,
    input  logic [7:0]       lane_replace,
    input  logic [7:0][3:0]  lane_byte,
    input  logic [7:0][7:0]  start_bytes,
    input  logic [15:1][7:0] carry_bytes,
    output logic [63:0]      word_out
);

    logic [7:0][15:0][7:0] candidates;

    always_comb begin
        for (int lane = 0; lane < 8; lane++) begin
            for (int number = 0; number < 16; number++) begin
                if (number <= lane) begin
                    candidates[lane][number] = start_bytes[number];
                end else begin
                    candidates[lane][number] = carry_bytes[number];
                end
            end
        end
    end

    always_comb begin
        for (int lane = 0; lane < 8; lane++) begin
            if (lane_replace[lane]) begin
                word_out[8 * lane +: 8] = candidates[lane][lane_byte[lane]];
            end else begin
                word_out[8 * lane +: 8] = word_in[8 * lane +: 8];
            end
        end
    end

endmodule
