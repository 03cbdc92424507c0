// Register ring

module register_ring (
    input  logic        ring_clock,
    input  logic        ring_reset_n,
    input  logic        ring_in_valid,
    input  logic [31:0] ring_in_data,
    output logic        ring_in_ready,
    output logic        ring_out_valid,
    output logic [31:0] ring_out_data,
    input  logic        ring_out_ready,
    input  logic        core_clock,
    input  logic        core_reset_n,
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

    logic        request;
    logic        request_settings;
    logic [3:0]  request_register;
    logic        request_adapt;
    logic [3:0]  request_hold;
    logic [15:0] request_mu;
    logic [2:0]  request_beta;
    logic [15:0] request_delta;
    logic        acknowledge;
    logic [15:0] snapshot;
    logic        settings_missing;
    logic        core_running;

    ring_node node (
        .ring_clock           (ring_clock),
        .ring_reset_n         (ring_reset_n),
        .ring_in_valid        (ring_in_valid),
        .ring_in_data         (ring_in_data),
        .ring_in_ready        (ring_in_ready),
        .ring_out_valid       (ring_out_valid),
        .ring_out_data        (ring_out_data),
        .ring_out_ready       (ring_out_ready),
        .request              (request),
        .request_settings     (request_settings),
        .request_register     (request_register),
        .request_adapt        (request_adapt),
        .request_hold         (request_hold),
        .request_mu           (request_mu),
        .request_beta         (request_beta),
        .request_delta        (request_delta),
        .acknowledge          (acknowledge),
        .snapshot             (snapshot),
        .core_settings_missing(settings_missing),
        .core_running         (core_running)
    );

    ring_core_end core_end (
        .core_clock          (core_clock),
        .core_reset_n        (core_reset_n),
        .request             (request),
        .request_settings    (request_settings),
        .request_register    (request_register),
        .request_adapt       (request_adapt),
        .request_hold        (request_hold),
        .request_mu          (request_mu),
        .request_beta        (request_beta),
        .request_delta       (request_delta),
        .acknowledge         (acknowledge),
        .snapshot            (snapshot),
        .settings_missing    (settings_missing),
        .running             (core_running),
        .settings_strobe     (settings_strobe),
        .settings_adapt      (settings_adapt),
        .settings_hold       (settings_hold),
        .settings_mu         (settings_mu),
        .settings_beta       (settings_beta),
        .settings_delta      (settings_delta),
        .status_applied_block(status_applied_block),
        .status_ready        (status_ready),
        .status_muted        (status_muted),
        .status_block_count  (status_block_count),
        .count_tx_framing    (count_tx_framing),
        .count_err_framing   (count_err_framing),
        .count_skip          (count_skip),
        .count_late          (count_late),
        .count_coef_sat      (count_coef_sat),
        .count_est_sat       (count_est_sat)
    );

endmodule
