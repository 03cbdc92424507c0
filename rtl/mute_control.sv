// Mute control

module mute_control (
    input  logic clock,
    input  logic reset_n,
    input  logic mute,
    input  logic datapath_busy,
    input  logic output_empty,
    output logic accept_enable,
    output logic datapath_clock_enable,
    output logic output_clock_enable,
    output logic muted
);

    logic mute_sampled;
    logic mute_delayed;
    logic datapath_stopping;

    // Sample the port
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            mute_sampled <= 1'b0;
            mute_delayed <= 1'b0;
        end else begin
            mute_sampled <= mute;
            mute_delayed <= mute_sampled;
        end
    end

    // Block accepts one edge after the sample, and release them two edges after it
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            accept_enable <= 1'b1;
        end else begin
            accept_enable <= !mute_sampled && !mute_delayed;
        end
    end

    // Stop the datapath once accepts are blocked and the slot in flight is done
    assign datapath_stopping = mute_sampled && !accept_enable && !datapath_busy;

    // Keep the output stage running until its buffer is empty
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            datapath_clock_enable <= 1'b1;
            output_clock_enable <= 1'b1;
        end else begin
            datapath_clock_enable <= !datapath_stopping;
            output_clock_enable <= !(datapath_stopping && output_empty);
        end
    end

    assign muted = !datapath_clock_enable && !output_clock_enable;

endmodule
