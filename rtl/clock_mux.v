// Clock multiplexer

module clock_mux (
    input  wire clk0,
    input  wire clk1,
    input  wire select,
    output wire clk_out
);

    // Build the mux from kit cells, because the kit has no clock mux and a
    // behavioural one may be mapped to a structure with a non-unate clock
    // arc. select is static in both modes, so the AND-OR needs no glitch
    // protection.
    wire select_n;

    INVx2_ASAP7_75t_L u_select_inv (
        .A (select),
        .Y (select_n)
    );

    AO22x2_ASAP7_75t_L u_mux (
        .A1 (clk0),
        .A2 (select_n),
        .B1 (clk1),
        .B2 (select),
        .Y  (clk_out)
    );

endmodule
