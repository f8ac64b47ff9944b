// No control output of fhlt_core is unknown once both resets have acted
`timescale 1ns/1ps
module four_state_tb;
    localparam real PERIOD = 8.138;
    localparam int RESET_CYCLES = 16;
    localparam int CHECK_CYCLES = 600;

    reg clk = 1'b0;
    reg aclk = 1'b0;
    reg rst_n = 1'b0;
    reg aresetn = 1'b0;

    // clk at 122.88 MHz, aclk at half rate with aligned rising edges
    always #(PERIOD / 2.0) clk = !clk;
    always @(posedge clk) aclk <= !aclk;

    wire [3:0] txo_valid;
    wire [3:0] txo_sof;
    wire       cap_out_n_valid;
    wire       cap_out_s_valid;
    wire       awready;
    wire       wready;
    wire       bvalid;
    wire [1:0] bresp;
    wire       arready;
    wire       rvalid;
    wire [1:0] rresp;
    wire       irq;

    fhlt_core dut (
        .clk (clk), .rst_n (rst_n), .pps_in (1'b0),
        .p0_txi_data (64'd0), .p0_txi_valid (1'b0), .p0_txi_sof (1'b0),
        .p0_txo_data (), .p0_txo_valid (txo_valid[0]), .p0_txo_sof (txo_sof[0]),
        .p0_rxi_data (64'd0), .p0_rxi_valid (1'b0), .p0_rxi_sof (1'b0),
        .p1_txi_data (64'd0), .p1_txi_valid (1'b0), .p1_txi_sof (1'b0),
        .p1_txo_data (), .p1_txo_valid (txo_valid[1]), .p1_txo_sof (txo_sof[1]),
        .p1_rxi_data (64'd0), .p1_rxi_valid (1'b0), .p1_rxi_sof (1'b0),
        .p2_txi_data (64'd0), .p2_txi_valid (1'b0), .p2_txi_sof (1'b0),
        .p2_txo_data (), .p2_txo_valid (txo_valid[2]), .p2_txo_sof (txo_sof[2]),
        .p2_rxi_data (64'd0), .p2_rxi_valid (1'b0), .p2_rxi_sof (1'b0),
        .p3_txi_data (64'd0), .p3_txi_valid (1'b0), .p3_txi_sof (1'b0),
        .p3_txo_data (), .p3_txo_valid (txo_valid[3]), .p3_txo_sof (txo_sof[3]),
        .p3_rxi_data (64'd0), .p3_rxi_valid (1'b0), .p3_rxi_sof (1'b0),
        .cap_in_n_data (137'd0), .cap_in_n_valid (1'b0),
        .cap_in_s_data (137'd0), .cap_in_s_valid (1'b0),
        .cap_out_n_data (), .cap_out_n_valid (cap_out_n_valid),
        .cap_out_s_data (), .cap_out_s_valid (cap_out_s_valid),
        .s_axi_aclk (aclk), .s_axi_aresetn (aresetn),
        .s_axi_awaddr (16'd0), .s_axi_awprot (3'd0), .s_axi_awvalid (1'b0), .s_axi_awready (awready),
        .s_axi_wdata (32'd0), .s_axi_wstrb (4'd0), .s_axi_wvalid (1'b0), .s_axi_wready (wready),
        .s_axi_bresp (bresp), .s_axi_bvalid (bvalid), .s_axi_bready (1'b1),
        .s_axi_araddr (16'd0), .s_axi_arprot (3'd0), .s_axi_arvalid (1'b0), .s_axi_arready (arready),
        .s_axi_rdata (), .s_axi_rresp (rresp), .s_axi_rvalid (rvalid), .s_axi_rready (1'b1),
        .irq (irq),
        .scan_en (1'b0), .test_mode (1'b0), .scan_in (10'd0), .scan_out ()
    );

    wire [21:0] controls = {txo_valid, txo_sof, cap_out_n_valid, cap_out_s_valid,
                            awready, wready, bvalid, bresp, arready, rvalid, rresp, irq, 1'b0};

    integer cycle;
    integer unknown_cycles;

    initial begin
        unknown_cycles = 0;
        repeat (RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        aresetn = 1'b1;

        // The reset synchronizers and the clearing delay settle within 8 cycles
        repeat (8) @(posedge clk);
        for (cycle = 0; cycle < CHECK_CYCLES; cycle = cycle + 1) begin
            @(negedge clk);
            if (^controls === 1'bx) begin
                unknown_cycles = unknown_cycles + 1;
                if (unknown_cycles <= 5)
                    $display("unknown control output at cycle %0d: %b", cycle, controls);
            end
        end
        if (unknown_cycles == 0)
            $display("FOUR-STATE PASS: no control output unknown over %0d cycles after reset", CHECK_CYCLES);
        else
            $display("FOUR-STATE FAIL: %0d cycles with an unknown control output", unknown_cycles);
        $finish;
    end
endmodule
