// Shifts through every scan chain of fhlt_port and checks what comes out
//
// A marker bit gives each chain's length, then a random pattern must come out
// unchanged after exactly that many cycles. The run prints the lengths, whose
// sum the script compares with the number of scan flops in the netlist.
`timescale 1ns/1ps
module scan_shift_tb;
    localparam int CHAINS = 2;
    localparam int MAX_LENGTH = 8000;
    localparam int PATTERN = 3000;

    reg clk = 1'b0;
    always #10 clk = !clk;

    reg  [CHAINS-1:0] scan_in = '0;
    wire [CHAINS-1:0] scan_out;

    fhlt_port dut (
        .clk (clk), .rst_n (1'b1), .port_id (2'd0),
        .txi_data (64'd0), .txi_valid (1'b0), .txi_sof (1'b0),
        .txo_data (), .txo_valid (), .txo_sof (),
        .rxi_data (64'd0), .rxi_valid (1'b0), .rxi_sof (1'b0),
        .cap_in_data (137'd0), .cap_in_valid (1'b0), .cap_out_data (), .cap_out_valid (),
        .tod_ns (64'd0), .tod_epoch (2'd0),
        .rb_req (1'b0), .rb_write (1'b0), .rb_addr (11'd0), .rb_wdata (32'd0),
        .rb_resp (), .rb_rdata (), .rb_err (), .irq_port (),
        .scan_en (1'b1), .test_mode (1'b1), .scan_in (scan_in), .scan_out (scan_out)
    );

    integer length [CHAINS];
    integer errors = 0;
    integer total = 0;
    integer chain;
    integer cycle;
    reg [PATTERN-1:0] pattern [CHAINS];
    reg [PATTERN-1:0] seen [CHAINS];

    initial begin
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            length[chain] = -1;
            for (cycle = 0; cycle < PATTERN; cycle = cycle + 1)
                pattern[chain][cycle] = $random;
        end

        // Flush with zeros, then one marker
        repeat (MAX_LENGTH) @(negedge clk) scan_in = '0;
        @(negedge clk) scan_in = '1;
        for (cycle = 0; cycle < MAX_LENGTH; cycle = cycle + 1) begin
            @(negedge clk);
            scan_in = '0;
            for (chain = 0; chain < CHAINS; chain = chain + 1)
                if (length[chain] < 0 && scan_out[chain] === 1'b1)
                    length[chain] = cycle + 1;
        end

        // Random pattern, seen after each chain's own length
        for (cycle = 0; cycle < PATTERN + MAX_LENGTH; cycle = cycle + 1) begin
            @(negedge clk);
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                scan_in[chain] = cycle < PATTERN ? pattern[chain][cycle] : 1'b0;
                if (length[chain] >= 0 && cycle >= length[chain] && cycle < length[chain] + PATTERN)
                    seen[chain][cycle - length[chain]] = scan_out[chain];
            end
        end

        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (length[chain] < 0) begin
                $display("chain %0d: no marker within %0d cycles", chain, MAX_LENGTH);
                errors = errors + 1;
            end else if (seen[chain] !== pattern[chain]) begin
                $display("chain %0d: pattern corrupted after %0d flops", chain, length[chain]);
                errors = errors + 1;
            end else begin
                $display("chain %0d: %0d flops, pattern intact", chain, length[chain]);
            end
            total = total + (length[chain] < 0 ? 0 : length[chain]);
        end
        $display("SCAN FLOPS %0d", total);
        if (errors == 0)
            $display("SCAN SHIFT PASS");
        else
            $display("SCAN SHIFT FAIL: %0d chains", errors);
        $finish;
    end
endmodule
