// Capture stream register stage at the east edge
module passthrough_station (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic [136:0] cap_in_data,
    input  logic         cap_in_valid,
    output logic [136:0] cap_out_data,
    output logic         cap_out_valid
);

    logic data_clk;

    clock_gate u_gate (
        .clk         (clk),
        .enable      (cap_in_valid),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    // the gated clock is the load enable, so the data flops need no feedback mux
    always_ff @(posedge data_clk or negedge rst_n) begin
        if (!rst_n) begin
            cap_out_data <= '0;
        end else begin
            cap_out_data <= cap_in_data;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cap_out_valid <= 1'b0;
        end else begin
            cap_out_valid <= cap_in_valid;
        end
    end

endmodule
