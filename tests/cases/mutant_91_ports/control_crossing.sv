// Configuration and status crossings, mutant 91 (acknowledge held at 1 on line 45)

module control_crossing (
    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic        clk,
    input  logic        rst_n,
    input  logic [18:0] ring_config,
    output logic [18:0] core_config,
    input  logic [13:0] core_status,
    output logic [31:0] ring_status
);

    localparam logic [18:0] CONFIG_RESET = {1'b0, 1'b0, 1'b1, 16'd1024};
    localparam logic [31:0] STATUS_RESET = {14'd0, CONFIG_RESET[17:0]};

    logic [1:0]  config_armed;
    logic        config_req;
    logic        config_ack_sync;
    logic        config_load;
    logic [18:0] config_hold;
    logic        config_req_sync;

    logic [1:0]  status_armed;
    logic        status_req;
    logic        status_ack_sync;
    logic        status_load;
    logic [31:0] status_hold;
    logic        status_req_sync;

    // Configuration request, ring side
    // Load a holding register only while its side is armed and idle. The armed
    // stages stay low through a reset of the sending side and until the
    // acknowledge synchronizer holds samples taken after it, so the other side has
    // stopped capturing before the word changes. This relies on the 200 ns
    // minimum reset, which outlasts three ring_clk cycles.
    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            config_armed <= 2'b00;
            config_req   <= 1'b0;
        end else begin
            config_armed <= {config_armed[0], 1'b1};
            if (config_load) begin
                config_req <= 1'b1;
            end else if (config_req && 1'b1) begin
                config_req <= 1'b0;
            end
        end
    end

    assign config_load = config_armed[1] && !config_req && !config_ack_sync;

    // Hold the configuration word
    // Leave the holding registers without reset. Clearing one would change the
    // word under a capture that the other side, not in reset, may be making.
    always_ff @(posedge ring_clk) begin
        if (config_load) begin
            config_hold <= ring_config;
        end
    end

    // Synchronize the configuration handshake
    // Keep each request synchronizer out of its receiving side's reset. The
    // handshake then runs on through that reset, and the copy takes a fresh word
    // within one handshake of release rather than the word held throughout the
    // reset. The stages flush within two edges of the sending side's reset.
    sync_cell u_config_req_sync (
        .clk  (clk),
        .rst_n(1'b1),
        .d    (config_req),
        .q    (config_req_sync)
    );

    sync_cell u_config_ack_sync (
        .clk  (ring_clk),
        .rst_n(ring_rst_n),
        .d    (config_req_sync),
        .q    (config_ack_sync)
    );

    // Capture the configuration, core side
    // The synchronized request is also the acknowledge, so capture stops at the
    // edge at which the acknowledge falls.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_config <= CONFIG_RESET;
        end else if (config_req_sync) begin
            core_config <= config_hold;
        end
    end

    // Status request, core side
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status_armed <= 2'b00;
            status_req   <= 1'b0;
        end else begin
            status_armed <= {status_armed[0], 1'b1};
            if (status_load) begin
                status_req <= 1'b1;
            end else if (status_req && status_ack_sync) begin
                status_req <= 1'b0;
            end
        end
    end

    assign status_load = status_armed[1] && !status_req && !status_ack_sync;

    // Build and hold the status word
    always_ff @(posedge clk) begin
        if (status_load) begin
            status_hold <= {core_status, core_config[17:0]};
        end
    end

    // Synchronize the status handshake
    sync_cell u_status_req_sync (
        .clk  (ring_clk),
        .rst_n(1'b1),
        .d    (status_req),
        .q    (status_req_sync)
    );

    sync_cell u_status_ack_sync (
        .clk  (clk),
        .rst_n(rst_n),
        .d    (status_req_sync),
        .q    (status_ack_sync)
    );

    // Capture the status, ring side
    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            ring_status <= STATUS_RESET;
        end else if (status_req_sync) begin
            ring_status <= status_hold;
        end
    end

endmodule
