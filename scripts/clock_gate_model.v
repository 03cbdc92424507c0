// Clock gate model for Verilator

module sg13g2_slgcp_1 (
    input  GATE,
    input  SCE,
    input  CLK,
    output GCLK
);

    reg enable_latched;

    always_latch begin
        if (!CLK) enable_latched = GATE | SCE;
    end

    assign GCLK = CLK & enable_latched;

endmodule
