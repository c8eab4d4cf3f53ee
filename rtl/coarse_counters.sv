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
    localparam int SPLIT      = COARSE_GROUPS / 2;
    localparam int BLOCK      = 8;
    localparam int BLOCKS     = COARSE_GROUPS / BLOCK;

    logic                              delta_clk;
    logic                              delta_valid;
    logic                              delta_decrement;
    logic [COARSE_GROUPS-1:1][2:0]     delta;

    // Gate the delta stage
    clock_gate u_delta_gate (
        .clk        (clk),
        .enable     (event_valid),
        .test_enable(scan_en),
        .gated_clk  (delta_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            delta_valid <= 1'b0;
        end else begin
            delta_valid <= event_valid;
        end
    end

    // Count the events on each counter's nearer side
    // A counter in the lower half counts the events below its boundary, one in
    // the upper half those at or above it. Most events then leave most
    // counters unchanged, and a block of counters whose deltas are all zero
    // keeps its clock stopped. Each equal share of the groups reads its own
    // copy of the event groups.
    always_ff @(posedge delta_clk) begin
        delta_decrement <= event_decrement;
        for (int g = 1; g < SPLIT; g++) begin
            delta[g] <= 3'(event_group[g * COUNTER_COPIES / COARSE_GROUPS][0] < g)
                + 3'(event_group[g * COUNTER_COPIES / COARSE_GROUPS][1] < g)
                + 3'(event_group[g * COUNTER_COPIES / COARSE_GROUPS][2] < g)
                + 3'(event_group[g * COUNTER_COPIES / COARSE_GROUPS][3] < g);
        end
        for (int g = SPLIT; g < COARSE_GROUPS; g++) begin
            delta[g] <= 3'(event_group[g * COUNTER_COPIES / COARSE_GROUPS][0] >= g)
                + 3'(event_group[g * COUNTER_COPIES / COARSE_GROUPS][1] >= g)
                + 3'(event_group[g * COUNTER_COPIES / COARSE_GROUPS][2] >= g)
                + 3'(event_group[g * COUNTER_COPIES / COARSE_GROUPS][3] >= g);
        end
    end

    // Apply the deltas, one gated block of counters at a time
    // Every counter starts at 256, the count below its boundary in a window of
    // zero pixels. An upper counter moves against its events: an entering pixel
    // at or above the boundary lowers it and a leaving one raises it. Once the
    // window holds its 256 pixels, it too holds the count below. A lower block's
    // deltas grow with the group and an upper block's shrink, so the block's
    // outermost delta tells whether any counter in it moves. The gates also run
    // while reset is asserted, so that a simulation that starts with the reset
    // already low still loads the reset counts.
    for (genvar b = 0; b < BLOCKS; b++) begin : g_block
        localparam int FIRST = b == 0 ? 1 : b * BLOCK;
        localparam int LAST  = b * BLOCK + BLOCK - 1;
        localparam int KEY   = LAST < SPLIT ? LAST : FIRST;

        logic                      count_clk;
        logic                      count_enable;
        logic [LAST-FIRST:0][8:0]  counts;

        assign count_enable = (delta_valid && delta[KEY] != 3'd0) || !rst_n;

        clock_gate u_count_gate (
            .clk        (clk),
            .enable     (count_enable),
            .test_enable(scan_en),
            .gated_clk  (count_clk)
        );

        always_ff @(posedge count_clk or negedge rst_n) begin
            if (!rst_n) begin
                for (int g = FIRST; g <= LAST; g++) begin
                    counts[g - FIRST] <= 9'd256;
                end
            end else begin
                for (int g = FIRST; g <= LAST; g++) begin
                    counts[g - FIRST] <= delta_decrement ^ (g >= SPLIT) ? counts[g - FIRST] - 9'(delta[g])
                        : counts[g - FIRST] + 9'(delta[g]);
                end
            end
        end

        // Present the count below each boundary
        for (genvar g = FIRST; g <= LAST; g++) begin : g_count
            assign below_counts[g] = counts[g - FIRST];
        end
    end

endmodule
