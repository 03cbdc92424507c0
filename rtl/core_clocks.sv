// Core clock tree top

module core_clocks #(
    parameter int GROUPS = 8
) (
    input  logic              core_clk,
    input  logic              scan_clk,
    input  logic              test_mode,
    input  logic              scan_en,
    input  logic [GROUPS-1:0] group_enable,
    output logic              free_clock,
    output logic [GROUPS-1:0] group_clock
);

    // The free branch and every gate are loads of the fan-out stage, at most 8 per buffer
    localparam int LOADS = GROUPS + 1;
    localparam int BUFFERS = (LOADS + 7) / 8;

    logic               root_clock;
    logic [BUFFERS-1:0] fanout_clock;
    logic               test_enable;

    // Select the scan clock in test mode
    clock_mux root_mux (
        .functional_clock(core_clk),
        .test_clock      (scan_clk),
        .test_mode       (test_mode),
        .clock           (root_clock)
    );

    // Fan out
    for (genvar index = 0; index < BUFFERS; index++) begin : fanout
        clock_buffer buffer (
            .clock_in (root_clock),
            .clock_out(fanout_clock[index])
        );
    end

    // Take the free branch from the first buffer
    assign free_clock = fanout_clock[0];

    // Open every gate in test mode and while shifting
    assign test_enable = test_mode | scan_en;

    // Spread the gates over the buffers after the free branch
    for (genvar group = 0; group < GROUPS; group++) begin : gate
        clock_gate mute_gate (
            .clock      (fanout_clock[(group + 1) % BUFFERS]),
            .enable     (group_enable[group]),
            .test_enable(test_enable),
            .gated_clock(group_clock[group])
        );
    end

endmodule
