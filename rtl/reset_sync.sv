// Reset synchronizer

module reset_sync (
    input  logic clock,
    input  logic reset_n_in,
    input  logic test_mode,
    output logic reset_n
);

    logic first_stage;
    logic second_stage;

    // Assert at once, release on the second edge
    always_ff @(posedge clock or negedge reset_n_in) begin
        if (!reset_n_in) begin
            first_stage <= 1'b0;
            second_stage <= 1'b0;
        end else begin
            first_stage <= 1'b1;
            second_stage <= first_stage;
        end
    end

    // Hand the reset to the tester in test mode
    assign reset_n = test_mode ? reset_n_in : second_stage;

endmodule
