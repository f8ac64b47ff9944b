// Word counter of one direction: frame position of the next word and lock
//
// The counter holds the position of the last valid word. We export the
// position that the next valid word will take unless it carries sof, so the
// users can match placements one word ahead and register the result.
module frame_tracker (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       valid,
    input  logic       sof,
    output logic [4:0] next_index,
    output logic       locked
);

    logic [4:0] count;
    logic [4:0] index;

    assign index = sof ? 5'd0 : count + 5'd1;
    assign next_index = valid ? index + 5'd1 : count + 5'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= 5'd0;
            locked <= 1'b0;
        end else if (valid) begin
            count <= index;
            if (sof) begin
                locked <= 1'b1;
            end
        end
    end

endmodule
