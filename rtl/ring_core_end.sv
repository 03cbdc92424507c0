// Register ring core end

module ring_core_end (
    input  logic        core_clock,
    input  logic        core_reset_n,
    input  logic        request,
    input  logic        request_settings,
    input  logic [3:0]  request_register,
    input  logic        request_adapt,
    input  logic [3:0]  request_hold,
    input  logic [15:0] request_mu,
    input  logic [2:0]  request_beta,
    input  logic [15:0] request_delta,
    output logic        acknowledge,
    output logic [15:0] snapshot,
    output logic        settings_missing,
    output logic        running,
    output logic        settings_strobe,
    output logic        settings_adapt,
    output logic [3:0]  settings_hold,
    output logic [15:0] settings_mu,
    output logic [2:0]  settings_beta,
    output logic [15:0] settings_delta,
    input  logic [15:0] status_applied_block,
    input  logic        status_ready,
    input  logic        status_muted,
    input  logic [15:0] status_block_count,
    input  logic [15:0] count_tx_framing,
    input  logic [15:0] count_err_framing,
    input  logic [15:0] count_skip,
    input  logic [15:0] count_late,
    input  logic [15:0] count_coef_sat,
    input  logic [15:0] count_est_sat
);

    logic        request_synced;
    logic        capture;
    logic        captured;
    logic        settings_capture;
    logic [15:0] selected;

    // Keep the request synchronizer and acknowledge out of the core reset. A core reset then
    // never captures an acknowledged request again, which would reload the snapshot while the
    // ring node samples it.
    sync_bit request_sync (
        .clock   (core_clock),
        .reset_n (1'b1),
        .data_in (request),
        .data_out(request_synced)
    );

    // Show the ring that the core is out of reset
    always_ff @(posedge core_clock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            running <= 1'b0;
        end else begin
            running <= 1'b1;
        end
    end

    // Capture once per request, only while running
    assign capture = request_synced && !acknowledge && !captured && running;
    assign settings_capture = capture && request_settings;

    always_ff @(posedge core_clock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            captured <= 1'b0;
        end else begin
            captured <= capture;
        end
    end

    // Acknowledge one edge after the capture and hold it until the request falls. A core reset
    // in between clears captured, so a snapshot taken as the reset arrives is never acknowledged.
    always_ff @(posedge core_clock) begin
        acknowledge <= request_synced && (acknowledge || captured);
    end

    // Select the register to snapshot
    always_comb begin
        case (request_register)
            4'h5: selected = status_applied_block;
            4'h6: selected = {14'd0, status_muted, status_ready};
            4'h7: selected = status_block_count;
            4'h8: selected = count_tx_framing;
            4'h9: selected = count_err_framing;
            4'hA: selected = count_skip;
            4'hB: selected = count_late;
            4'hC: selected = count_coef_sat;
            4'hD: selected = count_est_sat;
            default: selected = 16'd0;
        endcase
    end

    // Take the snapshot, held until the next request
    always_ff @(posedge core_clock) begin
        if (capture) begin
            snapshot <= selected;
        end
    end

    // Capture the settings
    always_ff @(posedge core_clock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            settings_strobe <= 1'b0;
            settings_missing <= 1'b1;
            settings_adapt <= 1'b0;
            settings_hold <= 4'd0;
            settings_mu <= 16'd0;
            settings_beta <= 3'd0;
            settings_delta <= 16'd0;
        end else begin
            settings_strobe <= settings_capture;
            if (settings_capture) begin
                settings_missing <= 1'b0;
                settings_adapt <= request_adapt;
                settings_hold <= request_hold;
                settings_mu <= request_mu;
                settings_beta <= request_beta;
                settings_delta <= request_delta;
            end
        end
    end

endmodule
