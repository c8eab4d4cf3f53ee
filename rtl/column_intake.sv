// Column intake and window history

module column_intake #(
    parameter int COARSE_GROUPS  = 128,
    parameter int COUNTER_COPIES = 2
) (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            scan_en,
    input  logic            col_valid,
    input  logic            col_sor,
    input  logic [127:0]    col_ref,
    input  logic [127:0]    col_test,
    output logic            col_ready,
    input  logic            enable,
    input  logic            clear,
    input  logic [15:0]     row_length,
    input  logic            round_up,
    input  logic            entry_free,
    output logic            reserve,
    output logic            framing,
    output logic            init_done,
    output logic            init_active,
    output logic [7:0]      init_address,
    output logic            test_event_valid,
    output logic            test_event_decrement,
    output logic [3:0][7:0] test_event_level,
    output logic [COUNTER_COPIES-1:0][3:0][$clog2(COARSE_GROUPS)-1:0] test_counter_group,
    output logic            counter_event_valid,
    output logic            counter_event_decrement,
    output logic [COUNTER_COPIES-1:0][3:0][$clog2(COARSE_GROUPS)-1:0] reference_counter_group,
    output logic            reference_event_valid,
    output logic            reference_event_decrement,
    output logic [3:0][7:0] reference_event_level,
    output logic            fine_start,
    output logic [7:0]      center_pixel,
    output logic            center_output,
    output logic            center_end_of_row,
    output logic            center_round_up
);

    localparam int FINE_LEVELS   = 256 / COARSE_GROUPS;
    localparam int FINE_BITS     = 8 - $clog2(COARSE_GROUPS);
    localparam int COLUMN_CYCLES = 8 + FINE_LEVELS;
    localparam int LAST_STAGE    = 12 + FINE_LEVELS;

    logic [127:0]          port_ref;
    logic [127:0]          port_test;
    logic                  port_sor;
    logic                  transfer;
    logic [LAST_STAGE:0]   column_stage;
    logic                  slot_open;

    logic                  row_open;
    logic [15:0]           row_remaining;
    logic [3:0]            row_position;
    logic                  could_output;
    logic                  column_output;
    logic                  column_end_of_row;
    logic                  row_round_up;

    logic [127:0]          buffer_ref;
    logic [127:0]          buffer_test;

    logic [3:0]            slot;
    logic [3:0]            center_slot;
    logic                  history_enable;
    logic                  history_write;
    logic                  history_read;
    logic [5:0]            history_address;
    logic [63:0]           history_write_data;
    logic [63:0]           history_read_data;
    logic [63:0]           history_data;

    logic [1:0][31:0]      test_leaving_low;
    logic [1:0][31:0]      test_leaving_high;
    logic [1:0][31:0]      reference_leaving_low;
    logic [1:0][31:0]      reference_leaving_high;
    logic [3:0][31:0]      test_leaving;
    logic [3:0][31:0]      reference_leaving;
    logic [3:0][7:0][7:0]  test_source;
    logic [3:0][7:0][7:0]  reference_source;
    logic [3:0][7:0]       test_pick;
    logic [3:0][7:0]       reference_counter_pick;

    logic                  port_clk;
    logic                  column_clk;
    logic                  init_clk;
    logic                  history_write_clk;
    logic                  history_data_clk;
    logic                  test_leaving_low_clk;
    logic                  test_leaving_high_clk;
    logic                  center_clk;
    logic                  reference_leaving_low_clk;
    logic                  reference_leaving_high_clk;
    logic                  test_event_clk;
    logic                  counter_event_clk;
    logic                  reference_event_clk;

    // Gate a register's clock by its load condition
    // Each gate also runs while reset is asserted, as the other gates do.
    function automatic logic load(input logic condition, input logic reset_n);
        load = condition || !reset_n;
    endfunction

    // Pick one pixel by a one-hot slot
    function automatic logic [7:0] pick(input logic [7:0] slot_hot, input logic [7:0][7:0] pixel);
        pick = '0;
        for (int i = 0; i < 8; i++) begin
            pick = pick | ({8{slot_hot[i]}} & pixel[i]);
        end
    endfunction

    // Capture the column bus while ready
    // The port register loads at every edge that can take a transfer and holds
    // the transferred column in the cycle after it, when ready is low. The bus
    // arrives late in the cycle, so the gate reads only the ready register.
    clock_gate u_port_gate (
        .clk        (clk),
        .enable     (load(col_ready, rst_n)),
        .test_enable(scan_en),
        .gated_clk  (port_clk)
    );

    always_ff @(posedge port_clk) begin
        port_ref  <= col_ref;
        port_test <= col_test;
        port_sor  <= col_sor;
    end

    // Time the steps of each column
    assign transfer = col_valid && col_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            column_stage <= '0;
        end else begin
            column_stage <= {column_stage[LAST_STAGE-1:0], transfer};
        end
    end

    // Run the init sequence
    assign init_active = !init_done;

    clock_gate u_init_gate (
        .clk        (clk),
        .enable     (load(!init_done, rst_n)),
        .test_enable(scan_en),
        .gated_clk  (init_clk)
    );

    always_ff @(posedge init_clk or negedge rst_n) begin
        if (!rst_n) begin
            init_done    <= 1'b0;
            init_address <= '0;
        end else begin
            init_done    <= &init_address;
            init_address <= init_address + 1'b1;
        end
    end

    // Raise ready once per column slot
    assign slot_open    = !(|column_stage[COLUMN_CYCLES-3:0]);
    assign could_output = row_open && row_position == 4'd15;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            col_ready <= 1'b0;
        end else begin
            col_ready <= init_done && enable && !transfer && slot_open && (!could_output || entry_free);
        end
    end

    // Track the row
    clock_gate u_column_gate (
        .clk        (clk),
        .enable     (load(column_stage[0], rst_n)),
        .test_enable(scan_en),
        .gated_clk  (column_clk)
    );

    always_ff @(posedge column_clk or negedge rst_n) begin
        if (!rst_n) begin
            row_open          <= 1'b0;
            row_remaining     <= '0;
            row_position      <= '0;
            row_round_up      <= 1'b0;
            column_output     <= 1'b0;
            column_end_of_row <= 1'b0;
        end else begin
            column_output     <= could_output && !port_sor;
            column_end_of_row <= row_remaining == 16'd0;
            if (port_sor) begin
                row_open      <= row_length > 16'd1;
                row_remaining <= row_length - 16'd2;
                row_position  <= 4'd1;
                row_round_up  <= round_up;
            end else if (row_open) begin
                row_open      <= row_remaining != 16'd0;
                row_remaining <= row_remaining - 16'd1;
                if (row_position != 4'd15) begin
                    row_position <= row_position + 4'd1;
                end
            end
        end
    end

    assign reserve = column_stage[1] && column_output;

    // Set the framing flag
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            framing <= 1'b0;
        end else if (clear) begin
            framing <= 1'b0;
        end else if (column_stage[0] && port_sor == row_open) begin
            framing <= 1'b1;
        end
    end

    // Copy the transferred column
    always_ff @(posedge column_clk) begin
        buffer_ref  <= port_ref;
        buffer_test <= port_test;
    end

    // Read the leaving column, then write its slot
    assign center_slot = slot + 4'd9;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            history_enable  <= 1'b0;
            history_write   <= 1'b0;
            history_read    <= 1'b0;
            history_address <= '0;
            slot            <= '0;
        end else begin
            history_enable <= init_active || (|column_stage[8:0]);
            history_write  <= init_active || (|column_stage[8:5]);
            history_read   <= |column_stage[4:0];
            if (init_active) begin
                history_address <= init_address[5:0];
            end else if (column_stage[0]) begin
                history_address <= {slot, 2'd2};
            end else if (column_stage[1]) begin
                history_address <= {slot, 2'd3};
            end else if (column_stage[2]) begin
                history_address <= {center_slot, 2'd3};
            end else if (column_stage[3]) begin
                history_address <= {slot, 2'd0};
            end else if (column_stage[4]) begin
                history_address <= {slot, 2'd1};
            end else if (column_stage[5]) begin
                history_address <= {slot, 2'd0};
            end else if (column_stage[6]) begin
                history_address <= {slot, 2'd1};
            end else if (column_stage[7]) begin
                history_address <= {slot, 2'd2};
            end else if (column_stage[8]) begin
                history_address <= {slot, 2'd3};
            end
            if (column_stage[9]) begin
                slot <= slot + 4'd1;
            end
        end
    end

    clock_gate u_history_write_gate (
        .clk        (clk),
        .enable     (load(init_active || (|column_stage[8:5]), rst_n)),
        .test_enable(scan_en),
        .gated_clk  (history_write_clk)
    );

    always_ff @(posedge history_write_clk) begin
        if (init_active) begin
            history_write_data <= '0;
        end else if (column_stage[5]) begin
            history_write_data <= buffer_ref[63:0];
        end else if (column_stage[6]) begin
            history_write_data <= buffer_ref[127:64];
        end else if (column_stage[7]) begin
            history_write_data <= buffer_test[63:0];
        end else begin
            history_write_data <= buffer_test[127:64];
        end
    end

    history_ram u_history_ram (
        .clk       (clk),
        .enable    (history_enable),
        .write     (history_write),
        .read      (history_read),
        .address   (history_address),
        .write_data(history_write_data),
        .read_data (history_read_data)
    );

    // Register the history words that the column reads
    // The five words read in stages 1 to 5 are used in stages 3 to 7.
    clock_gate u_history_data_gate (
        .clk        (clk),
        .enable     (load(|column_stage[6:2], rst_n)),
        .test_enable(scan_en),
        .gated_clk  (history_data_clk)
    );

    always_ff @(posedge history_data_clk) begin
        history_data <= history_read_data;
    end

    // Hold the leaving pixels and the center pixel
    clock_gate u_test_leaving_low_gate (
        .clk        (clk),
        .enable     (load(column_stage[3], rst_n)),
        .test_enable(scan_en),
        .gated_clk  (test_leaving_low_clk)
    );

    clock_gate u_test_leaving_high_gate (
        .clk        (clk),
        .enable     (load(column_stage[4], rst_n)),
        .test_enable(scan_en),
        .gated_clk  (test_leaving_high_clk)
    );

    clock_gate u_center_gate (
        .clk        (clk),
        .enable     (load(column_stage[5], rst_n)),
        .test_enable(scan_en),
        .gated_clk  (center_clk)
    );

    clock_gate u_reference_leaving_low_gate (
        .clk        (clk),
        .enable     (load(column_stage[6], rst_n)),
        .test_enable(scan_en),
        .gated_clk  (reference_leaving_low_clk)
    );

    clock_gate u_reference_leaving_high_gate (
        .clk        (clk),
        .enable     (load(column_stage[7], rst_n)),
        .test_enable(scan_en),
        .gated_clk  (reference_leaving_high_clk)
    );

    always_ff @(posedge test_leaving_low_clk) begin
        test_leaving_low <= history_data;
    end

    always_ff @(posedge test_leaving_high_clk) begin
        test_leaving_high <= history_data;
    end

    always_ff @(posedge center_clk) begin
        center_pixel <= history_data[7:0];
    end

    always_ff @(posedge reference_leaving_low_clk) begin
        reference_leaving_low <= history_data;
    end

    always_ff @(posedge reference_leaving_high_clk) begin
        reference_leaving_high <= history_data;
    end

    assign test_leaving      = {test_leaving_high, test_leaving_low};
    assign reference_leaving = {reference_leaving_high, reference_leaving_low};

    always_ff @(posedge center_clk or negedge rst_n) begin
        if (!rst_n) begin
            center_output     <= 1'b0;
            center_end_of_row <= 1'b0;
            center_round_up   <= 1'b0;
        end else begin
            center_output     <= column_output;
            center_end_of_row <= column_end_of_row;
            center_round_up   <= row_round_up;
        end
    end

    // Line up each bank's pixels by slot
    // Banks 2 and 3 take their first leaving pixel straight from the history
    // read, because their word arrives one cycle after that of banks 0 and 1.
    always_comb begin
        for (int g = 0; g < 4; g++) begin
            test_source[g][0] = port_test[32*g +: 8];
            for (int i = 1; i < 4; i++) begin
                test_source[g][i] = buffer_test[32*g + 8*i +: 8];
            end
            for (int i = 0; i < 4; i++) begin
                test_source[g][4 + i]      = test_leaving[g][8*i +: 8];
                reference_source[g][i]     = buffer_ref[32*g + 8*i +: 8];
                reference_source[g][4 + i] = reference_leaving[g][8*i +: 8];
            end
        end
        test_source[2][4] = history_data[7:0];
        test_source[3][4] = history_data[39:32];
    end

    // Issue the event streams
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            test_event_valid          <= 1'b0;
            test_event_decrement      <= 1'b0;
            counter_event_valid       <= 1'b0;
            counter_event_decrement   <= 1'b0;
            reference_event_valid     <= 1'b0;
            reference_event_decrement <= 1'b0;
        end else begin
            test_event_valid          <= |column_stage[7:0];
            test_event_decrement      <= |column_stage[7:4];
            counter_event_valid       <= |column_stage[12:5];
            counter_event_decrement   <= |column_stage[12:9];
            reference_event_valid     <= |column_stage[FINE_LEVELS+12:FINE_LEVELS+5];
            reference_event_decrement <= |column_stage[FINE_LEVELS+12:FINE_LEVELS+9];
        end
    end

    assign fine_start = column_stage[8];

    always_comb begin
        for (int g = 0; g < 4; g++) begin
            test_pick[g]              = pick(column_stage[7:0], test_source[g]);
            reference_counter_pick[g] = pick(column_stage[12:5], reference_source[g]);
        end
    end

    // Load the event registers only in their stream's event cycles
    // Between events they hold the last event, so that the banks' and the
    // counters' inputs stay steady.
    clock_gate u_test_event_gate (
        .clk        (clk),
        .enable     (load(|column_stage[7:0], rst_n)),
        .test_enable(scan_en),
        .gated_clk  (test_event_clk)
    );

    clock_gate u_counter_event_gate (
        .clk        (clk),
        .enable     (load(|column_stage[12:5], rst_n)),
        .test_enable(scan_en),
        .gated_clk  (counter_event_clk)
    );

    clock_gate u_reference_event_gate (
        .clk        (clk),
        .enable     (load(|column_stage[FINE_LEVELS+12:FINE_LEVELS+5], rst_n)),
        .test_enable(scan_en),
        .gated_clk  (reference_event_clk)
    );

    always_ff @(posedge test_event_clk) begin
        for (int g = 0; g < 4; g++) begin
            test_event_level[g] <= test_pick[g];
        end
    end

    always_ff @(posedge reference_event_clk) begin
        for (int g = 0; g < 4; g++) begin
            reference_event_level[g] <= pick(column_stage[FINE_LEVELS+12:FINE_LEVELS+5], reference_source[g]);
        end
    end

    // Copy the event groups for each part of the counters
    // Each copy holds only the group bits that the counters read and feeds one
    // part of them, so that no register drives every counter across the block.
    always_ff @(posedge test_event_clk) begin
        for (int c = 0; c < COUNTER_COPIES; c++) begin
            for (int g = 0; g < 4; g++) begin
                test_counter_group[c][g] <= test_pick[g][7:FINE_BITS];
            end
        end
    end

    always_ff @(posedge counter_event_clk) begin
        for (int c = 0; c < COUNTER_COPIES; c++) begin
            for (int g = 0; g < 4; g++) begin
                reference_counter_group[c][g] <= reference_counter_pick[g][7:FINE_BITS];
            end
        end
    end

endmodule
