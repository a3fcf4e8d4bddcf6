// Simulation model of fakeram_256x64

module fakeram_256x64 (
    output reg [63:0] rd_out,
    input      [7:0]  addr_in,
    input             we_in,
    input      [63:0] wd_in,
    input             clk,
    input             ce_in
);

    reg [63:0] memory [0:255];

    // Replace the word on a write, read it otherwise.
    // The macro's output is unknown after a write or an idle cycle. The model
    // holds the last read word instead, so that runs stay deterministic.
    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in) begin
                memory[addr_in] <= wd_in;
            end else begin
                rd_out <= memory[addr_in];
            end
        end
    end

endmodule
