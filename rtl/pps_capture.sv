// 1PPS capture of the time of day
module pps_capture (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        pps_in,
    input  logic [63:0] tod_ns,
    input  logic [31:0] tod_frac,
    output logic [63:0] capture_ns,
    output logic [31:0] capture_frac,
    output logic [31:0] capture_count,
    output logic        capture_event
);

    logic pps_sync;
    logic pps_last;
    logic pps_rise;

    sync_2ff u_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .data_in  (pps_in),
        .data_out (pps_sync)
    );

    assign pps_rise = pps_sync && !pps_last;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pps_last <= 1'b0;
            capture_ns <= '0;
            capture_frac <= '0;
            capture_count <= '0;
            capture_event <= 1'b0;
        end else begin
            pps_last <= pps_sync;
            capture_event <= pps_rise;
            if (pps_rise) begin
                capture_ns <= tod_ns;
                capture_frac <= tod_frac;
                capture_count <= capture_count + 32'd1;
            end
        end
    end

endmodule
