// Latency histogram bin: log-linear with BIN_BITS - 4 mantissa bits, clamped to the last bin
module hist_lat_bin #(
    parameter int BIN_BITS = 6
) (
    input  logic [31:0]         latency,
    input  logic [4:0]          base,
    output logic [BIN_BITS-1:0] bin
);

    localparam int MANTISSA = BIN_BITS - 4;
    localparam int TOP      = 14 + MANTISSA;

    logic [31:0] value;

    assign value = latency >> base;

    // Exponents above TOP would need a fifth exponent bit, so they take the last bin
    always_comb begin
        bin = BIN_BITS'(value[MANTISSA:0]);
        for (int e = MANTISSA + 1; e <= TOP; e++) begin
            if (value[e]) begin
                bin = {4'(e - MANTISSA + 1), value[e-1 -: MANTISSA]};
            end
        end
        if (|value[31:TOP+1]) begin
            bin = '1;
        end
    end

endmodule
