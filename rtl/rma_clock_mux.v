// Clock root multiplexer

module rma_clock_mux (
    input  clk_func,
    input  clk_scan,
    input  select,
    output clk_out
);

    wire select_n;

    // Invert the select
    INVx2_ASAP7_75t_R u_select_inverter (
        .A (select),
        .Y (select_n)
    );

    // Kit cells are placed by name, so that the clock is defined on one
    // known output pin (u_clock_select/Y).
    AO22x2_ASAP7_75t_R u_clock_select (
        .A1 (clk_func),
        .A2 (select_n),
        .B1 (clk_scan),
        .B2 (select),
        .Y  (clk_out)
    );

endmodule
