// Delay variation histogram bin: zero, then sign and floor(log2) of the magnitude
module hist_dv_bin #(
    parameter int BIN_BITS = 6
) (
    input  logic [31:0]         delay,
    output logic [BIN_BITS-1:0] bin
);

    logic [31:0] magnitude;
    logic [4:0]  exponent;

    assign magnitude = delay[31] ? -delay : delay;

    always_comb begin
        exponent = 5'd0;
        for (int i = 1; i < 32; i++) begin
            if (magnitude[i]) begin
                exponent = 5'(i);
            end
        end
    end

    always_comb begin
        if (delay[31]) begin
            bin = BIN_BITS'({1'b1, exponent});
        end else if (delay == 32'd0) begin
            bin = '0;
        end else begin
            bin = BIN_BITS'({1'b0, exponent} + 6'd1);
        end
    end

endmodule
