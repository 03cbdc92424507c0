// Clock multiplexer

module clock_mux (
    input  logic functional_clock,
    input  logic test_clock,
    input  logic test_mode,
    output logic clock
);

    sg13g2_mux2_2 mux_cell (
        .A0(functional_clock),
        .A1(test_clock),
        .S (test_mode),
        .X (clock)
    );

endmodule
