// CRC-16/CCITT-FALSE over signature bytes 0 to 13 (byte k at bits 8k+7:8k)
//
// The CRC is linear in the message, so every output bit is the parity of a
// fixed set of message bits plus the contribution of the 0xFFFF initial
// value. We compute those masks at elaboration and leave one balanced XOR
// tree per bit, rather than the 112-step serial form, which synthesizes to a
// deep chain.
module signature_crc (
    input  logic [111:0] message,
    output logic [15:0]  crc
);

    localparam logic [15:0] POLYNOMIAL = 16'h1021;

    // serial reference, byte 0 first, each byte most significant bit first
    function automatic logic [15:0] serial_crc(input logic [15:0] initial_value, input logic [111:0] data);
        logic [15:0] state;
        logic        feedback;
        state = initial_value;
        for (int position = 0; position < 112; position++) begin
            feedback = state[15] ^ data[8 * (position / 8) + 7 - position % 8];
            state = {state[14:0], 1'b0} ^ (feedback ? POLYNOMIAL : 16'h0000);
        end
        return state;
    endfunction

    function automatic logic [15:0][111:0] bit_masks();
        logic [15:0][111:0] masks;
        logic [15:0]        column;
        masks = '0;
        for (int input_bit = 0; input_bit < 112; input_bit++) begin
            column = serial_crc(16'h0000, 112'd1 << input_bit);
            for (int output_bit = 0; output_bit < 16; output_bit++) begin
                masks[output_bit][input_bit] = column[output_bit];
            end
        end
        return masks;
    endfunction

    localparam logic [15:0][111:0] MASKS = bit_masks();
    localparam logic [15:0] OFFSET = serial_crc(16'hFFFF, 112'd0);

    always_comb begin
        for (int output_bit = 0; output_bit < 16; output_bit++) begin
            crc[output_bit] = ^(message & MASKS[output_bit]) ^ OFFSET[output_bit];
        end
    end

endmodule
