// Behavioural model of the kit's scan clock gate for the four-state run
// The kit's own model needs timing checks that Icarus does not run, and the
// Liberty view gives no function for it.
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
    output GCLK;
    input GATE;
    input CLK;
    input SCE;

    reg enable;

    always @(CLK or GATE or SCE)
        if (!CLK)
            enable = GATE | SCE;

    assign GCLK = CLK & enable;
endmodule
