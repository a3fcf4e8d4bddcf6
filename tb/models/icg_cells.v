// Simulation models of the kit's clock gates

// The Liberty of these cells has no latch group, so no model can be built
// from it. Each model latches ENA or SE while CLK is low.

module ICGx1_ASAP7_75t_R (
    output GCLK,
    input  ENA,
    input  SE,
    input  CLK
);

    reg gate_open;

    // Latch the enable while the clock is low
    always @(CLK or ENA or SE) begin
        if (!CLK) begin
            gate_open = ENA | SE;
        end
    end

    assign GCLK = CLK & gate_open;

endmodule

module ICGx2_ASAP7_75t_R (
    output GCLK,
    input  ENA,
    input  SE,
    input  CLK
);

    reg gate_open;

    // Latch the enable while the clock is low
    always @(CLK or ENA or SE) begin
        if (!CLK) begin
            gate_open = ENA | SE;
        end
    end

    assign GCLK = CLK & gate_open;

endmodule

module ICGx2p67DC_ASAP7_75t_R (
    output GCLK,
    input  ENA,
    input  SE,
    input  CLK
);

    reg gate_open;

    // Latch the enable while the clock is low
    always @(CLK or ENA or SE) begin
        if (!CLK) begin
            gate_open = ENA | SE;
        end
    end

    assign GCLK = CLK & gate_open;

endmodule

module ICGx3_ASAP7_75t_R (
    output GCLK,
    input  ENA,
    input  SE,
    input  CLK
);

    reg gate_open;

    // Latch the enable while the clock is low
    always @(CLK or ENA or SE) begin
        if (!CLK) begin
            gate_open = ENA | SE;
        end
    end

    assign GCLK = CLK & gate_open;

endmodule

module ICGx4_ASAP7_75t_R (
    output GCLK,
    input  ENA,
    input  SE,
    input  CLK
);

    reg gate_open;

    // Latch the enable while the clock is low
    always @(CLK or ENA or SE) begin
        if (!CLK) begin
            gate_open = ENA | SE;
        end
    end

    assign GCLK = CLK & gate_open;

endmodule

module ICGx4DC_ASAP7_75t_R (
    output GCLK,
    input  ENA,
    input  SE,
    input  CLK
);

    reg gate_open;

    // Latch the enable while the clock is low
    always @(CLK or ENA or SE) begin
        if (!CLK) begin
            gate_open = ENA | SE;
        end
    end

    assign GCLK = CLK & gate_open;

endmodule

module ICGx5_ASAP7_75t_R (
    output GCLK,
    input  ENA,
    input  SE,
    input  CLK
);

    reg gate_open;

    // Latch the enable while the clock is low
    always @(CLK or ENA or SE) begin
        if (!CLK) begin
            gate_open = ENA | SE;
        end
    end

    assign GCLK = CLK & gate_open;

endmodule

module ICGx5p33DC_ASAP7_75t_R (
    output GCLK,
    input  ENA,
    input  SE,
    input  CLK
);

    reg gate_open;

    // Latch the enable while the clock is low
    always @(CLK or ENA or SE) begin
        if (!CLK) begin
            gate_open = ENA | SE;
        end
    end

    assign GCLK = CLK & gate_open;

endmodule

module ICGx6p67DC_ASAP7_75t_R (
    output GCLK,
    input  ENA,
    input  SE,
    input  CLK
);

    reg gate_open;

    // Latch the enable while the clock is low
    always @(CLK or ENA or SE) begin
        if (!CLK) begin
            gate_open = ENA | SE;
        end
    end

    assign GCLK = CLK & gate_open;

endmodule

module ICGx8DC_ASAP7_75t_R (
    output GCLK,
    input  ENA,
    input  SE,
    input  CLK
);

    reg gate_open;

    // Latch the enable while the clock is low
    always @(CLK or ENA or SE) begin
        if (!CLK) begin
            gate_open = ENA | SE;
        end
    end

    assign GCLK = CLK & gate_open;

endmodule
