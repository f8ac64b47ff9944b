// Reset generator of one clock domain
//
// The pin is synchronized and first raises a registered block flag, which the
// other domain reads as ordinary data. The domain reset follows CLEAR_DELAY
// cycles after the flag and is released one cycle after the synchronized pin
// rises, and the flag drops one cycle after the release. So the other domain
// sees the block before the first flop is cleared and until the last is free.
module reset_control #(
    parameter int CLEAR_DELAY = 4
) (
    input  logic clk,
    input  logic pin_rst_n,
    input  logic test_mode,
    output logic block,
    output logic rst_out_n
);

    logic                   pin_sync_n;
    logic [CLEAR_DELAY-2:0] block_delay;
    logic                   clear_n;

    reset_sync u_sync (
        .clk       (clk),
        .rst_in_n  (pin_rst_n),
        .test_mode (test_mode),
        .rst_out_n (pin_sync_n)
    );

    // Block flag and its delay line
    // These are set by the reset they lead to. In function mode they are
    // already 1 when it asserts, so the set pin never makes an edge of its own.
    always_ff @(posedge clk or negedge rst_out_n) begin
        if (!rst_out_n) begin
            block <= 1'b1;
            block_delay <= '1;
        end else begin
            block <= !pin_sync_n || !clear_n;
            block_delay[0] <= block;
            for (int i = 1; i < CLEAR_DELAY - 1; i++) begin
                block_delay[i] <= block_delay[i - 1];
            end
        end
    end

    // Domain reset
    // Asserted and released synchronously from the synchronized pin. An
    // asynchronous clear here would skip the delay from block to clear.
    always_ff @(posedge clk) begin
        if (pin_sync_n) begin
            clear_n <= 1'b1;
        end else if (block_delay[CLEAR_DELAY-2]) begin
            clear_n <= 1'b0;
        end
    end

    assign rst_out_n = test_mode ? pin_rst_n : clear_n;

endmodule
