// Deliberate test fault: output buffer whose entry valid flags have no reset, in the patched copy

module output_stage (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        reset_sweep,
    input  logic        scan_en,
    input  logic        clear,
    input  logic        reserve,
    input  logic        push,
    input  logic        push_end_of_row,
    input  logic [7:0]  push_test,
    input  logic [7:0]  push_mapped,
    input  logic        pix_ready,
    output logic        pix_valid,
    output logic        pix_eor,
    output logic [7:0]  pix_test,
    output logic [7:0]  pix_mapped,
    output logic        entry_free,
    output logic [11:0] pixel_count
);

    localparam int DEPTH = 4;

    logic [DEPTH-1:0]        entry_valid;
    logic [DEPTH-1:0][16:0]  entry;
    logic                    take;
    logic [DEPTH-1:0]        kept_valid;
    logic [DEPTH-1:0][16:0]  kept_entry;
    logic [DEPTH-1:0]        free_slot;
    logic [2:0]              outstanding;
    logic                    entry_clk;

    // Move the queue up when the head leaves
    assign take       = entry_valid[0] && pix_ready;
    assign kept_valid = take ? {1'b0, entry_valid[DEPTH-1:1]} : entry_valid;
    assign kept_entry = take ? {17'd0, entry[DEPTH-1:1]} : entry;

    // Fill the first free entry
    assign free_slot = ~kept_valid & {kept_valid[DEPTH-2:0], 1'b1};

    // Clock the queue only while it holds an entry or takes one
    clock_gate u_entry_gate (
        .clk        (clk),
        .enable     (push || entry_valid[0] || reset_sweep),
        .test_enable(scan_en),
        .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
        entry_valid <= kept_valid | ({DEPTH{push}} & free_slot);
    end

    always_ff @(posedge entry_clk or negedge rst_n) begin
        if (!rst_n) begin
            entry <= '0;
        end else begin
            for (int i = 0; i < DEPTH; i++) begin
                entry[i] <= push && free_slot[i] ? {push_end_of_row, push_test, push_mapped} : kept_entry[i];
            end
        end
    end

    assign pix_valid                        = entry_valid[0];
    assign {pix_eor, pix_test, pix_mapped}  = entry[0];

    // Count outputs reserved and not yet taken
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            outstanding <= '0;
        end else begin
            outstanding <= outstanding + 3'(reserve) - 3'(take);
        end
    end

    assign entry_free = !outstanding[2] || take;

    // Count taken outputs
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pixel_count <= '0;
        end else if (clear) begin
            pixel_count <= '0;
        end else if (take) begin
            pixel_count <= pixel_count + 1'b1;
        end
    end

endmodule
