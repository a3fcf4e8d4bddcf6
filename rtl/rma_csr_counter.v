// Event counter

module rma_csr_counter (
    input             clk,
    input             rst,
    input             scan_en,
    input             event_pulse,
    input             clear,
    output reg [31:0] value
);

    wire counter_clk;

    rma_clock_gate u_gate (
        .clk       (clk),
        .enable    (event_pulse || clear),
        .reset     (rst),
        .scan_en   (scan_en),
        .gated_clk (counter_clk)
    );

    // An event in the clearing cycle counts after the clear.
    always @(posedge counter_clk) begin
        if (rst || clear)
            value <= {31'd0, event_pulse && !rst};
        else if (event_pulse && value != 32'hffffffff)
            value <= value + 32'd1;
    end

endmodule
