// Simulation model of fakeregfile_64x64

module fakeregfile_64x64 (
    input             wclk,
    input             rclk,
    input             wen_in,
    input             ren_in,
    input      [5:0]  waddr_in,
    input      [5:0]  raddr_in,
    input      [63:0] wdata_in,
    input      [63:0] wmask_in,
    output reg [63:0] rdata_out
);

    reg [63:0] memory [0:63];

    // Replace the masked bits of the word
    always @(posedge wclk) begin
        if (wen_in) begin
            memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end
    end

    // Read the old word, also when the same edge writes it.
    // The output is held while ren_in is 0, so that runs stay deterministic.
    always @(posedge rclk) begin
        if (ren_in) begin
            rdata_out <= memory[raddr_in];
        end
    end

endmodule
