// Descriptor and reassembly SRAM

module rma_sram_256x128 (
    input          clk,
    input          ce,
    input          we,
    input  [7:0]   addr,
    input  [127:0] wdata,
    output [127:0] rdata
);

    wire [127:0] macro_rdata;
    reg  [127:0] read_data;

    fakeram_256x128 u_macro (
        .clk     (clk),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (macro_rdata)
    );

    // Register the read data beside the macro
    always @(posedge clk) begin
        read_data <= macro_rdata;
    end

    assign rdata = read_data;

endmodule
