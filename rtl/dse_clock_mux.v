// Functional clock or scan shift clock

module dse_clock_mux (
    input  wire clk,
    input  wire test_clk,
    input  wire scan_mode,
    input  wire scan_en,
    output wire clk_out
);

    wire select_test;

    sky130_fd_sc_hd__and2_2 u_select (
        .A(scan_mode),
        .B(scan_en),
        .X(select_test)
    );

    sky130_fd_sc_hd__mux2_2 u_mux (
        .A0(clk),
        .A1(test_clk),
        .S(select_test),
        .X(clk_out)
    );

endmodule
