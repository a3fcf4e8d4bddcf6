// Register field

module rma_csr_field #(
    parameter             WIDTH = 8,
    parameter [WIDTH-1:0] RESET = {WIDTH{1'b0}}
) (
    input                  clk,
    input                  rst,
    input                  scan_en,
    input                  write,
    input      [WIDTH-1:0] data,
    output reg [WIDTH-1:0] value
);

    wire field_clk;

    rma_clock_gate u_gate (
        .clk       (clk),
        .enable    (write),
        .reset     (rst),
        .scan_en   (scan_en),
        .gated_clk (field_clk)
    );

    always @(posedge field_clk) begin
        if (rst)
            value <= RESET;
        else
            value <= data;
    end

endmodule
