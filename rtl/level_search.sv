// Reference level search

module level_search #(
    parameter int COARSE_GROUPS = 128
) (
    input  logic                          clk,
    input  logic                          rst_n,
    input  logic                          scan_en,
    input  logic                          rank_valid,
    input  logic [8:0]                    rank,
    input  logic [7:0]                    center_pixel,
    input  logic                          center_output,
    input  logic                          center_end_of_row,
    input  logic [COARSE_GROUPS-1:1][8:0] below_counts,
    input  logic [3:0][6:0]               read_counts,
    output logic                          fine_valid,
    output logic [7:0]                    fine_address,
    output logic                          result_valid,
    output logic                          result_end_of_row,
    output logic [7:0]                    result_pixel,
    output logic [7:0]                    result_level
);

    localparam int FINE_LEVELS = 256 / COARSE_GROUPS;
    localparam int FINE_BITS   = $clog2(FINE_LEVELS);
    localparam int GROUP_BITS  = 8 - FINE_BITS;

    logic [COARSE_GROUPS-1:0]           reached;
    logic [COARSE_GROUPS-1:0]           first_reached;
    logic [GROUP_BITS-1:0]              reached_group;
    logic [GROUP_BITS-1:0]              group;
    logic                               search_output;
    logic                               base_pending;
    logic [COARSE_GROUPS-1:0][7:0]      prefix_table;

    logic [FINE_BITS-1:0]               fine_index;
    logic [2:0]                         read_valid;
    logic                               pair_valid;
    logic [7:0]                         pair_low;
    logic [7:0]                         pair_high;
    logic                               sum_valid;
    logic [8:0]                         level_sum;
    logic [FINE_BITS-1:0]               step_index;
    logic [8:0]                         remaining;
    logic                               found;
    logic                               group_clk;
    logic                               pair_clk;
    logic                               sum_clk;
    logic                               remaining_clk;
    logic                               level_clk;

    // Compare the rank with every reference counter
    // The last group always reaches the rank, as it counts all 256 pixels.
    always_comb begin
        for (int g = 0; g < COARSE_GROUPS - 1; g++) begin
            reached[g] = below_counts[g + 1] >= rank;
        end
        reached[COARSE_GROUPS - 1] = 1'b1;
    end

    assign first_reached = reached & ~{reached[COARSE_GROUPS-2:0], 1'b0};

    always_comb begin
        reached_group = '0;
        for (int g = 0; g < COARSE_GROUPS; g++) begin
            reached_group = reached_group | ({GROUP_BITS{first_reached[g]}} & GROUP_BITS'(g));
        end
    end

    // Take the group and the column's tags
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            base_pending  <= 1'b0;
            search_output <= 1'b0;
        end else begin
            base_pending <= rank_valid;
            if (rank_valid) begin
                search_output <= center_output;
            end
        end
    end

    clock_gate u_group_gate (
        .clk        (clk),
        .enable     (rank_valid || !rst_n),
        .test_enable(scan_en),
        .gated_clk  (group_clk)
    );

    always_ff @(posedge group_clk) begin
        group             <= reached_group;
        result_pixel      <= center_pixel;
        result_end_of_row <= center_end_of_row;
    end

    // Read the group from the reference banks
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fine_valid <= 1'b0;
            fine_index <= '0;
        end else if (rank_valid) begin
            fine_valid <= 1'b1;
        end else if (fine_valid) begin
            fine_valid <= fine_index != FINE_BITS'(FINE_LEVELS - 1);
            fine_index <= fine_index + 1'b1;
        end
    end

    assign fine_address = {group, fine_index};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid <= '0;
        end else begin
            read_valid <= {read_valid[1:0], fine_valid};
        end
    end

    // Subtract the count below the group
    always_comb begin
        prefix_table[0] = 8'd0;
        for (int g = 1; g < COARSE_GROUPS; g++) begin
            prefix_table[g] = below_counts[g][7:0];
        end
    end

    // Add the bank counts of each level
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_valid <= 1'b0;
            sum_valid  <= 1'b0;
        end else begin
            pair_valid <= read_valid[2];
            sum_valid  <= pair_valid;
        end
    end

    clock_gate u_pair_gate (
        .clk        (clk),
        .enable     (read_valid[2] || !rst_n),
        .test_enable(scan_en),
        .gated_clk  (pair_clk)
    );

    clock_gate u_sum_gate (
        .clk        (clk),
        .enable     (pair_valid || !rst_n),
        .test_enable(scan_en),
        .gated_clk  (sum_clk)
    );

    always_ff @(posedge pair_clk) begin
        pair_low  <= 8'(read_counts[0]) + 8'(read_counts[1]);
        pair_high <= 8'(read_counts[2]) + 8'(read_counts[3]);
    end

    always_ff @(posedge sum_clk) begin
        level_sum <= 9'(pair_low) + 9'(pair_high);
    end

    // Step through the group until the count reaches the rank
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step_index   <= '0;
            found        <= 1'b0;
            result_valid <= 1'b0;
        end else begin
            result_valid <= sum_valid && step_index == FINE_BITS'(FINE_LEVELS - 1) && search_output;
            if (base_pending) begin
                found <= 1'b0;
            end else if (sum_valid) begin
                found      <= found || level_sum >= remaining;
                step_index <= step_index + 1'b1;
            end
        end
    end

    clock_gate u_remaining_gate (
        .clk        (clk),
        .enable     (base_pending || sum_valid || !rst_n),
        .test_enable(scan_en),
        .gated_clk  (remaining_clk)
    );

    clock_gate u_level_gate (
        .clk        (clk),
        .enable     ((sum_valid && !found) || !rst_n),
        .test_enable(scan_en),
        .gated_clk  (level_clk)
    );

    always_ff @(posedge remaining_clk) begin
        if (base_pending) begin
            remaining <= rank - 9'(prefix_table[group]);
        end else begin
            remaining <= remaining - level_sum;
        end
    end

    always_ff @(posedge level_clk) begin
        result_level <= {group, step_index};
    end

endmodule
