// Clock gate

module rma_clock_gate (
    input  clk,
    input  enable,
    input  reset,
    input  scan_en,
    output gated_clk
);

    // Open the gate for reset too, so that a synchronous reset reaches the group
    wire gate_open = enable | reset;

    ICGx2_ASAP7_75t_R u_icg (
        .CLK  (clk),
        .ENA  (gate_open),
        .SE   (scan_en),
        .GCLK (gated_clk)
    );

endmodule
