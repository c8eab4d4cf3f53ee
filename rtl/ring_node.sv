// Control ring node

module ring_node (
    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic        ring_in,
    input  logic        ring_shift,
    input  logic        ring_capture,
    input  logic        ring_update,
    output logic        ring_out,
    output logic [18:0] config_word,
    input  logic [31:0] status_word
);

    localparam logic [18:0] CONFIG_RESET = {1'b0, 1'b0, 1'b1, 16'd1024};

    logic [1:0]  wake_stages;
    logic        awake;
    logic [31:0] segment;

    // Count out the quiet time
    // The reset synchronizer in front already swallows two edges after the pin's
    // release, so two more here make the fifth edge the first that acts.
    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            wake_stages <= 2'b00;
        end else begin
            wake_stages <= {wake_stages[0], 1'b1};
        end
    end

    assign awake = wake_stages[1];

    // Shift, capture or update
    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            segment     <= '0;
            config_word <= CONFIG_RESET;
        end else if (awake) begin
            if (ring_shift) begin
                segment <= {ring_in, segment[31:1]};
            end else if (ring_capture) begin
                segment <= status_word;
            end else if (ring_update) begin
                config_word <= segment[18:0];
            end
        end
    end

    assign ring_out = segment[0];

endmodule
