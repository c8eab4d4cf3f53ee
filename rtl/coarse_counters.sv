// Cumulative coarse-group counters

module coarse_counters #(
    parameter int COARSE_GROUPS  = 128,
    parameter int COUNTER_COPIES = 2
) (
    input  logic                               clk,
    input  logic                               rst_n,
    input  logic                               scan_en,
    input  logic                               event_valid,
    input  logic                               event_decrement,
    input  logic [COUNTER_COPIES-1:0][3:0][$clog2(COARSE_GROUPS)-1:0] event_group,
    output logic [COARSE_GROUPS-1:1][8:0]      below_counts
);

    localparam int GROUP_BITS = $clog2(COARSE_GROUPS);

    logic                              delta_clk;
    logic                              count_clk;
    logic                              delta_valid;
    logic                              count_enable;
    logic                              delta_decrement;
    logic [COARSE_GROUPS-1:1][2:0]     delta;

    // Gate the delta and count stages
    clock_gate u_delta_gate (
        .clk        (clk),
        .enable     (event_valid),
        .test_enable(scan_en),
        .gated_clk  (delta_clk)
    );

    // The count stage also runs while reset is asserted, so that a simulation
    // that starts with the reset already low still loads the reset counts.
    assign count_enable = delta_valid || !rst_n;

    clock_gate u_count_gate (
        .clk        (clk),
        .enable     (count_enable),
        .test_enable(scan_en),
        .gated_clk  (count_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            delta_valid <= 1'b0;
        end else begin
            delta_valid <= event_valid;
        end
    end

    // Count the events below each group boundary
    // Each equal share of the groups reads its own copy of the event groups.
    always_ff @(posedge delta_clk) begin
        delta_decrement <= event_decrement;
        for (int g = 1; g < COARSE_GROUPS; g++) begin
            delta[g] <= 3'(event_group[g * COUNTER_COPIES / COARSE_GROUPS][0] < g)
                + 3'(event_group[g * COUNTER_COPIES / COARSE_GROUPS][1] < g)
                + 3'(event_group[g * COUNTER_COPIES / COARSE_GROUPS][2] < g)
                + 3'(event_group[g * COUNTER_COPIES / COARSE_GROUPS][3] < g);
        end
    end

    // Apply the deltas
    always_ff @(posedge count_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int g = 1; g < COARSE_GROUPS; g++) begin
                below_counts[g] <= 9'd256;
            end
        end else begin
            for (int g = 1; g < COARSE_GROUPS; g++) begin
                below_counts[g] <= delta_decrement ? below_counts[g] - 9'(delta[g])
                    : below_counts[g] + 9'(delta[g]);
            end
        end
    end

endmodule
