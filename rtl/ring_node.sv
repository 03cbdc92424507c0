// Register ring node

module ring_node (
    input  logic        ring_clock,
    input  logic        ring_reset_n,
    input  logic        ring_in_valid,
    input  logic [31:0] ring_in_data,
    output logic        ring_in_ready,
    output logic        ring_out_valid,
    output logic [31:0] ring_out_data,
    input  logic        ring_out_ready,
    output logic        request,
    output logic        request_settings,
    output logic [3:0]  request_register,
    output logic        request_adapt,
    output logic [3:0]  request_hold,
    output logic [15:0] request_mu,
    output logic [2:0]  request_beta,
    output logic [15:0] request_delta,
    input  logic        acknowledge,
    input  logic [15:0] snapshot,
    input  logic        core_settings_missing,
    input  logic        core_running
);

    // Flit kinds
    localparam logic [1:0] WRITE_RESPONSE = 2'd3;
    localparam logic [1:0] READ_RESPONSE = 2'd2;

    // Register map
    localparam logic [7:0] ID_ADDRESS = 8'h00;
    localparam logic [7:0] CONTROL_ADDRESS = 8'h01;
    localparam logic [7:0] MU_ADDRESS = 8'h02;
    localparam logic [7:0] BETA_ADDRESS = 8'h03;
    localparam logic [7:0] DELTA_ADDRESS = 8'h04;
    localparam logic [7:0] FIRST_CORE_ADDRESS = 8'h05;
    localparam logic [7:0] LAST_CORE_ADDRESS = 8'h0D;

    // Reset values
    localparam logic [15:0] ID_VALUE = 16'h7A1C;
    localparam logic        ADAPT_RESET = 1'b1;
    localparam logic [15:0] MU_RESET = 16'h1000;
    localparam logic [2:0]  BETA_RESET = 3'd4;
    localparam logic [15:0] DELTA_RESET = 16'h0100;

    typedef enum logic [1:0] {
        FLIT_STARTING,
        FLIT_EMPTY,
        FLIT_WAITING,
        FLIT_SENDING
    } flit_state_t;

    typedef enum logic [1:0] {
        CHANNEL_SETTLING,
        CHANNEL_IDLE,
        CHANNEL_WAITING_ACK,
        CHANNEL_WAITING_RELEASE
    } channel_state_t;

    flit_state_t    flit_state;
    channel_state_t channel_state;
    logic [31:0]    flit;
    logic [1:0]     settle_stages;
    logic           serving_flit;
    logic           settings_pending;

    logic           adapt;
    logic [3:0]     hold;
    logic [15:0]    mu;
    logic [2:0]     beta;
    logic [15:0]    delta;

    logic           acknowledge_synced;
    logic           settings_missing_synced;
    logic           core_running_synced;
    logic           core_in_reset;

    logic [1:0]     in_kind;
    logic [5:0]     in_hop;
    logic [7:0]     in_address;
    logic [15:0]    in_data;
    logic           in_request;
    logic           in_write;
    logic           for_this_block;
    logic           settings_address;
    logic           core_address;
    logic [15:0]    local_read_data;
    logic [31:0]    accepted_flit;
    logic           accepting;
    logic           settings_write;
    logic           needs_core;
    logic           answering_at_once;
    logic           starting_transaction;
    logic           transaction_done;

    // Synchronize the core end
    sync_bit acknowledge_sync (
        .clock   (ring_clock),
        .reset_n (ring_reset_n),
        .data_in (acknowledge),
        .data_out(acknowledge_synced)
    );

    sync_bit settings_missing_sync (
        .clock   (ring_clock),
        .reset_n (ring_reset_n),
        .data_in (core_settings_missing),
        .data_out(settings_missing_synced)
    );

    sync_bit core_running_sync (
        .clock   (ring_clock),
        .reset_n (ring_reset_n),
        .data_in (core_running),
        .data_out(core_running_synced)
    );

    // Trust the synchronizers only once they have refilled after a ring reset
    assign core_in_reset = channel_state != CHANNEL_SETTLING && !core_running_synced;

    // Decode the incoming flit
    assign in_kind = ring_in_data[31:30];
    assign in_hop = ring_in_data[29:24];
    assign in_address = ring_in_data[23:16];
    assign in_data = ring_in_data[15:0];
    assign in_request = !in_kind[1];
    assign in_write = in_kind[0];
    assign for_this_block = in_request && in_hop == 6'd0;
    assign settings_address = in_address >= CONTROL_ADDRESS && in_address <= DELTA_ADDRESS;
    assign core_address = in_address >= FIRST_CORE_ADDRESS && in_address <= LAST_CORE_ADDRESS;

    // Read the ring side registers, with core registers as zero
    always_comb begin
        case (in_address)
            ID_ADDRESS: local_read_data = ID_VALUE;
            CONTROL_ADDRESS: local_read_data = {11'd0, hold, adapt};
            MU_ADDRESS: local_read_data = mu;
            BETA_ADDRESS: local_read_data = {13'd0, beta};
            DELTA_ADDRESS: local_read_data = delta;
            default: local_read_data = 16'd0;
        endcase
    end

    // Forward, pass on or answer
    always_comb begin
        if (!for_this_block && in_request) begin
            accepted_flit = {in_kind, in_hop - 6'd1, in_address, in_data};
        end else if (!for_this_block) begin
            accepted_flit = ring_in_data;
        end else if (in_write) begin
            accepted_flit = {WRITE_RESPONSE, 6'd0, in_address, in_data};
        end else begin
            accepted_flit = {READ_RESPONSE, 6'd0, in_address, local_read_data};
        end
    end

    assign accepting = flit_state == FLIT_EMPTY && ring_in_valid;
    assign settings_write = accepting && for_this_block && in_write && settings_address;
    assign needs_core = for_this_block && (in_write ? settings_address : core_address) && !core_in_reset;

    // Answer a waiting flit at once when the core goes into reset
    assign answering_at_once = flit_state == FLIT_WAITING && core_in_reset;

    assign starting_transaction = channel_state == CHANNEL_IDLE
                               && (settings_pending || settings_missing_synced || flit_state == FLIT_WAITING);
    assign transaction_done = channel_state == CHANNEL_WAITING_ACK && acknowledge_synced;

    // Hold one flit
    always_ff @(posedge ring_clock or negedge ring_reset_n) begin
        if (!ring_reset_n) begin
            flit_state <= FLIT_STARTING;
            flit <= 32'd0;
        end else begin
            case (flit_state)
                FLIT_STARTING: begin
                    flit_state <= FLIT_EMPTY;
                end
                FLIT_EMPTY: begin
                    if (ring_in_valid && needs_core) begin
                        flit <= accepted_flit;
                        flit_state <= FLIT_WAITING;
                    end else if (ring_in_valid) begin
                        flit <= accepted_flit;
                        flit_state <= FLIT_SENDING;
                    end
                end
                FLIT_WAITING: begin
                    if (transaction_done && serving_flit) begin
                        if (flit[31:30] == READ_RESPONSE) begin
                            flit[15:0] <= snapshot;
                        end
                        flit_state <= FLIT_SENDING;
                    end else if (core_in_reset) begin
                        flit_state <= FLIT_SENDING;
                    end
                end
                FLIT_SENDING: begin
                    if (ring_out_ready) begin
                        flit_state <= FLIT_EMPTY;
                    end
                end
            endcase
        end
    end

    assign ring_in_ready = flit_state == FLIT_EMPTY;
    assign ring_out_valid = flit_state == FLIT_SENDING;
    assign ring_out_data = flit;

    // Write the settings
    always_ff @(posedge ring_clock or negedge ring_reset_n) begin
        if (!ring_reset_n) begin
            adapt <= ADAPT_RESET;
            hold <= 4'd0;
            mu <= MU_RESET;
            beta <= BETA_RESET;
            delta <= DELTA_RESET;
        end else if (settings_write) begin
            case (in_address)
                CONTROL_ADDRESS: begin
                    adapt <= in_data[0];
                    hold <= in_data[4:1];
                end
                MU_ADDRESS: mu <= in_data;
                BETA_ADDRESS: beta <= in_data[2:0];
                default: delta <= in_data;
            endcase
        end
    end

    // Send the settings after a reset of either side and after each write
    always_ff @(posedge ring_clock or negedge ring_reset_n) begin
        if (!ring_reset_n) begin
            settings_pending <= 1'b1;
        end else begin
            settings_pending <= (settings_pending && !starting_transaction) || settings_write;
        end
    end

    // Run the four-phase handshake
    always_ff @(posedge ring_clock or negedge ring_reset_n) begin
        if (!ring_reset_n) begin
            channel_state <= CHANNEL_SETTLING;
            settle_stages <= 2'b00;
            request <= 1'b0;
            serving_flit <= 1'b0;
        end else begin
            settle_stages <= {settle_stages[0], 1'b1};
            case (channel_state)
                // Wait two cycles after a ring reset, while the synchronizers still show their
                // reset value, and then for an acknowledge left from before the reset to fall
                CHANNEL_SETTLING: begin
                    if (settle_stages[1] && !acknowledge_synced) begin
                        channel_state <= CHANNEL_IDLE;
                    end
                end
                CHANNEL_IDLE: begin
                    if (starting_transaction) begin
                        request <= 1'b1;
                        serving_flit <= flit_state == FLIT_WAITING && !core_in_reset;
                        channel_state <= CHANNEL_WAITING_ACK;
                    end
                end
                CHANNEL_WAITING_ACK: begin
                    if (acknowledge_synced) begin
                        request <= 1'b0;
                        serving_flit <= 1'b0;
                        channel_state <= CHANNEL_WAITING_RELEASE;
                    end else if (answering_at_once) begin
                        serving_flit <= 1'b0;
                    end
                end
                CHANNEL_WAITING_RELEASE: begin
                    if (!acknowledge_synced) begin
                        channel_state <= CHANNEL_IDLE;
                    end
                end
            endcase
        end
    end

    // Load the request data. It has no reset, so that a ring reset never changes it
    // while the core end captures it.
    always_ff @(posedge ring_clock) begin
        if (starting_transaction) begin
            request_settings <= settings_pending || settings_missing_synced;
            request_register <= flit[19:16];
            request_adapt <= adapt;
            request_hold <= hold;
            request_mu <= mu;
            request_beta <= beta;
            request_delta <= delta;
        end
    end

endmodule
