// Reset synchronizer

module rma_reset_sync (
    input  clk,
    input  rst_n_in,
    output rst
);

    reg first_stage;
    reg second_stage;

    // Sample the pin twice
    always @(posedge clk) begin
        first_stage <= ~rst_n_in;
        second_stage <= first_stage;
    end

    assign rst = second_stage;

endmodule
