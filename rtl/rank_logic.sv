// Rank of the center test pixel

module rank_logic #(
    parameter int COARSE_GROUPS = 128
) (
    input  logic                          clk,
    input  logic                          rst_n,
    input  logic                          scan_en,
    input  logic                          fine_start,
    input  logic [7:0]                    center_pixel,
    input  logic                          round_up,
    input  logic [COARSE_GROUPS-1:1][8:0] below_counts,
    input  logic [3:0][6:0]               read_counts,
    output logic                          fine_valid,
    output logic [7:0]                    fine_address,
    output logic                          rank_valid,
    output logic [8:0]                    rank
);

    localparam int FINE_LEVELS = 256 / COARSE_GROUPS;
    localparam int FINE_BITS   = $clog2(FINE_LEVELS);

    logic [FINE_BITS-1:0]           fine_index;
    logic [2:0]                     read_valid;
    logic [COARSE_GROUPS-1:0][7:0]  prefix_table;
    logic [7:0]                     prefix_count;
    logic                           pair_valid;
    logic [FINE_BITS-1:0]           pair_index;
    logic [7:0]                     pair_low;
    logic [7:0]                     pair_high;
    logic [FINE_BITS-1:0]           center_offset;
    logic                           below_center;
    logic                           at_center;
    logic [9:0]                     addend_low;
    logic [9:0]                     addend_high;
    logic [9:0]                     base;
    logic [9:0]                     twice_rank;
    logic                           prefix_clk;
    logic                           pair_clk;
    logic                           rank_clk;

    // Read the center pixel's group from the test banks
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fine_valid <= 1'b0;
            fine_index <= '0;
        end else if (fine_start) begin
            fine_valid <= 1'b1;
        end else if (fine_valid) begin
            fine_valid <= fine_index != FINE_BITS'(FINE_LEVELS - 1);
            fine_index <= fine_index + 1'b1;
        end
    end

    assign fine_address = {center_pixel[7:FINE_BITS], fine_index};

    // Follow the reads through the bank pipeline
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid <= '0;
        end else begin
            read_valid <= {read_valid[1:0], fine_valid};
        end
    end

    // Register the count below the center pixel's group
    always_comb begin
        prefix_table[0] = 8'd0;
        for (int g = 1; g < COARSE_GROUPS; g++) begin
            prefix_table[g] = below_counts[g][7:0];
        end
    end

    clock_gate u_prefix_gate (
        .clk        (clk),
        .enable     ((read_valid[0] && !read_valid[1]) || !rst_n),
        .test_enable(scan_en),
        .gated_clk  (prefix_clk)
    );

    always_ff @(posedge prefix_clk) begin
        prefix_count <= prefix_table[center_pixel[7:FINE_BITS]];
    end

    // Add the bank counts in pairs as they arrive
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_valid <= 1'b0;
        end else begin
            pair_valid <= read_valid[2];
        end
    end

    clock_gate u_pair_gate (
        .clk        (clk),
        .enable     (read_valid[2] || !rst_n),
        .test_enable(scan_en),
        .gated_clk  (pair_clk)
    );

    always_ff @(posedge pair_clk) begin
        pair_low  <= 8'(read_counts[0]) + 8'(read_counts[1]);
        pair_high <= 8'(read_counts[2]) + 8'(read_counts[3]);
    end

    // Weigh each level against the center pixel
    // The sum is twice the rank. Levels below the center pixel count twice
    // and its own level once, so dropping the last bit rounds the equal half
    // down. The row's rounding rule enters as the first sum's lowest bit, which
    // rounds the half up when set. A unique maximum then reaches 512, so the sum
    // is ten bits wide.
    assign center_offset = center_pixel[FINE_BITS-1:0];
    assign below_center  = pair_index < center_offset;
    assign at_center     = pair_index == center_offset;

    always_comb begin
        addend_low  = '0;
        addend_high = '0;
        if (below_center) begin
            addend_low  = {1'b0, pair_low, 1'b0};
            addend_high = {1'b0, pair_high, 1'b0};
        end else if (at_center) begin
            addend_low  = {2'b0, pair_low};
            addend_high = {2'b0, pair_high};
        end
    end

    assign base = pair_index == '0 ? {1'b0, prefix_count, round_up} : twice_rank;

    // Accumulate the levels
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_index <= '0;
            rank_valid <= 1'b0;
        end else begin
            rank_valid <= pair_valid && pair_index == FINE_BITS'(FINE_LEVELS - 1);
            if (pair_valid) begin
                pair_index <= pair_index + 1'b1;
            end
        end
    end

    clock_gate u_rank_gate (
        .clk        (clk),
        .enable     (pair_valid || !rst_n),
        .test_enable(scan_en),
        .gated_clk  (rank_clk)
    );

    always_ff @(posedge rank_clk) begin
        twice_rank <= base + addend_low + addend_high;
    end

    assign rank = twice_rank[9:1];

endmodule
