// Rank-order gray-level matching unit

module rank_match #(
    parameter int COARSE_GROUPS  = 128,
    parameter int COUNTER_COPIES = 2
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         ring_clk,
    input  logic         ring_rst_n,
    input  logic         col_valid,
    input  logic         col_sor,
    input  logic [127:0] col_ref,
    input  logic [127:0] col_test,
    output logic         col_ready,
    output logic         pix_valid,
    output logic         pix_eor,
    output logic [7:0]   pix_test,
    output logic [7:0]   pix_mapped,
    input  logic         pix_ready,
    input  logic         ring_in,
    input  logic         ring_shift,
    input  logic         ring_capture,
    input  logic         ring_update,
    output logic         ring_out,
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [8:0]   scan_in,
    output logic [8:0]   scan_out
);

    logic                          core_rst_n;
    logic                          ring_sync_rst_n;

    logic [18:0]                   ring_config;
    logic [31:0]                   ring_status;
    logic [18:0]                   core_config;
    logic [13:0]                   core_status;
    logic                          round_up;
    logic                          clear;
    logic                          enable;
    logic [15:0]                   row_length;

    logic                          entry_free;
    logic                          reserve;
    logic                          framing;
    logic                          init_done;
    logic                          init_active;
    logic [7:0]                    init_address;
    logic [11:0]                   pixel_count;

    logic                          test_event_valid;
    logic                          test_event_decrement;
    logic [3:0][7:0]               test_event_level;
    logic [COUNTER_COPIES-1:0][3:0][$clog2(COARSE_GROUPS)-1:0] test_counter_group;
    logic                          counter_event_valid;
    logic                          counter_event_decrement;
    logic [COUNTER_COPIES-1:0][3:0][$clog2(COARSE_GROUPS)-1:0] reference_counter_group;
    logic                          reference_event_valid;
    logic                          reference_event_decrement;
    logic [3:0][7:0]               reference_event_level;
    logic                          fine_start;
    logic [7:0]                    center_pixel;
    logic                          center_output;
    logic                          center_end_of_row;
    logic                          center_round_up;

    logic                          test_fine_valid;
    logic [7:0]                    test_fine_address;
    logic                          reference_fine_valid;
    logic [7:0]                    reference_fine_address;
    logic [3:0][6:0]               test_read_counts;
    logic [3:0][6:0]               reference_read_counts;
    logic [COARSE_GROUPS-1:1][8:0] test_below_counts;
    logic [COARSE_GROUPS-1:1][8:0] reference_below_counts;

    logic                          rank_valid;
    logic [8:0]                    rank;
    logic                          result_valid;
    logic                          result_end_of_row;
    logic [7:0]                    result_pixel;
    logic [7:0]                    result_level;

    // Reset synchronizers
    reset_sync u_core_reset (
        .clk      (clk),
        .rst_in_n (rst_n),
        .test_mode(test_mode),
        .rst_out_n(core_rst_n)
    );

    reset_sync u_ring_reset (
        .clk      (ring_clk),
        .rst_in_n (ring_rst_n),
        .test_mode(test_mode),
        .rst_out_n(ring_sync_rst_n)
    );

    // Control ring
    ring_node u_ring_node (
        .ring_clk    (ring_clk),
        .ring_rst_n  (ring_sync_rst_n),
        .ring_in     (ring_in),
        .ring_shift  (ring_shift),
        .ring_capture(ring_capture),
        .ring_update (ring_update),
        .ring_out    (ring_out),
        .config_word (ring_config),
        .status_word (ring_status)
    );

    control_crossing u_control_crossing (
        .ring_clk   (ring_clk),
        .ring_rst_n (ring_sync_rst_n),
        .clk        (clk),
        .rst_n      (core_rst_n),
        .ring_config(ring_config),
        .core_config(core_config),
        .core_status(core_status),
        .ring_status(ring_status)
    );

    assign {round_up, clear, enable, row_length} = core_config;
    assign core_status                 = {pixel_count, framing, init_done};

    // Column intake
    column_intake #(
        .COARSE_GROUPS (COARSE_GROUPS),
        .COUNTER_COPIES(COUNTER_COPIES)
    ) u_column_intake (
        .clk                      (clk),
        .rst_n                    (core_rst_n),
        .scan_en                  (scan_en),
        .col_valid                (col_valid),
        .col_sor                  (col_sor),
        .col_ref                  (col_ref),
        .col_test                 (col_test),
        .col_ready                (col_ready),
        .enable                   (enable),
        .clear                    (clear),
        .row_length               (row_length),
        .round_up                 (round_up),
        .entry_free               (entry_free),
        .reserve                  (reserve),
        .framing                  (framing),
        .init_done                (init_done),
        .init_active              (init_active),
        .init_address             (init_address),
        .test_event_valid         (test_event_valid),
        .test_event_decrement     (test_event_decrement),
        .test_event_level         (test_event_level),
        .test_counter_group       (test_counter_group),
        .counter_event_valid      (counter_event_valid),
        .counter_event_decrement  (counter_event_decrement),
        .reference_counter_group  (reference_counter_group),
        .reference_event_valid    (reference_event_valid),
        .reference_event_decrement(reference_event_decrement),
        .reference_event_level    (reference_event_level),
        .fine_start               (fine_start),
        .center_pixel             (center_pixel),
        .center_output            (center_output),
        .center_end_of_row        (center_end_of_row),
        .center_round_up          (center_round_up)
    );

    // Histogram banks
    for (genvar i = 0; i < 4; i++) begin : g_test
        histogram_bank #(
            .REFERENCE(1'b0),
            .INDEX    (i)
        ) u_bank (
            .clk            (clk),
            .rst_n          (core_rst_n),
            .scan_en        (scan_en),
            .init_active    (init_active),
            .init_address   (init_address),
            .event_valid    (test_event_valid),
            .event_decrement(test_event_decrement),
            .event_level    (test_event_level[i]),
            .fine_valid     (test_fine_valid),
            .fine_address   (test_fine_address),
            .read_count     (test_read_counts[i])
        );
    end

    for (genvar i = 0; i < 4; i++) begin : g_reference
        histogram_bank #(
            .REFERENCE(1'b1),
            .INDEX    (i)
        ) u_bank (
            .clk            (clk),
            .rst_n          (core_rst_n),
            .scan_en        (scan_en),
            .init_active    (init_active),
            .init_address   (init_address),
            .event_valid    (reference_event_valid),
            .event_decrement(reference_event_decrement),
            .event_level    (reference_event_level[i]),
            .fine_valid     (reference_fine_valid),
            .fine_address   (reference_fine_address),
            .read_count     (reference_read_counts[i])
        );
    end

    // Coarse counters
    coarse_counters #(
        .COARSE_GROUPS (COARSE_GROUPS),
        .COUNTER_COPIES(COUNTER_COPIES)
    ) u_test_counters (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .event_valid    (test_event_valid),
        .event_decrement(test_event_decrement),
        .event_group    (test_counter_group),
        .below_counts   (test_below_counts)
    );

    coarse_counters #(
        .COARSE_GROUPS (COARSE_GROUPS),
        .COUNTER_COPIES(COUNTER_COPIES)
    ) u_reference_counters (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .event_valid    (counter_event_valid),
        .event_decrement(counter_event_decrement),
        .event_group    (reference_counter_group),
        .below_counts   (reference_below_counts)
    );

    // Rank and search
    rank_logic #(
        .COARSE_GROUPS(COARSE_GROUPS)
    ) u_rank_logic (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .fine_start  (fine_start),
        .center_pixel(center_pixel),
        .round_up    (center_round_up),
        .below_counts(test_below_counts),
        .read_counts (test_read_counts),
        .fine_valid  (test_fine_valid),
        .fine_address(test_fine_address),
        .rank_valid  (rank_valid),
        .rank        (rank)
    );

    level_search #(
        .COARSE_GROUPS(COARSE_GROUPS)
    ) u_level_search (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .rank_valid       (rank_valid),
        .rank             (rank),
        .center_pixel     (center_pixel),
        .center_output    (center_output),
        .center_end_of_row(center_end_of_row),
        .below_counts     (reference_below_counts),
        .read_counts      (reference_read_counts),
        .fine_valid       (reference_fine_valid),
        .fine_address     (reference_fine_address),
        .result_valid     (result_valid),
        .result_end_of_row(result_end_of_row),
        .result_pixel     (result_pixel),
        .result_level     (result_level)
    );

    // Output buffer
    output_stage u_output_stage (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .clear          (clear),
        .reserve        (reserve),
        .push           (result_valid),
        .push_end_of_row(result_end_of_row),
        .push_test      (result_pixel),
        .push_mapped    (result_level),
        .pix_ready      (pix_ready),
        .pix_valid      (pix_valid),
        .pix_eor        (pix_eor),
        .pix_test       (pix_test),
        .pix_mapped     (pix_mapped),
        .entry_free     (entry_free),
        .pixel_count    (pixel_count)
    );

    // Scan chains are stitched after placement
    assign scan_out = '0;

endmodule
