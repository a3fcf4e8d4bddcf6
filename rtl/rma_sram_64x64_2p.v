// Tag context register file

module rma_sram_64x64_2p (
    input         clk,
    input         write_enable,
    input  [5:0]  write_addr,
    input  [63:0] write_data,
    input         read_enable,
    input  [5:0]  read_addr,
    output [63:0] read_data
);

    wire [63:0] macro_rdata;
    reg  [63:0] read_word;

    // Write whole words from one clock
    fakeregfile_64x64 u_macro (
        .wclk      (clk),
        .rclk      (clk),
        .wen_in    (write_enable),
        .ren_in    (read_enable),
        .waddr_in  (write_addr),
        .raddr_in  (read_addr),
        .wdata_in  (write_data),
        .wmask_in  ({64{1'b1}}),
        .rdata_out (macro_rdata)
    );

    // Register the read data beside the macro
    always @(posedge clk) begin
        read_word <= macro_rdata;
    end

    assign read_data = read_word;

endmodule
