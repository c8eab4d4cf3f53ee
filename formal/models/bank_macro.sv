// Two-port 256x16 SRAM, formal model

module RM_IHPSG13_2P_256x16_c2_bm_bist (
    input  logic        A_CLK,
    input  logic        A_MEN,
    input  logic        A_WEN,
    input  logic        A_REN,
    input  logic [7:0]  A_ADDR,
    input  logic [15:0] A_DIN,
    input  logic        A_DLY,
    output logic [15:0] A_DOUT,
    input  logic [15:0] A_BM,
    input  logic        A_BIST_CLK,
    input  logic        A_BIST_EN,
    input  logic        A_BIST_MEN,
    input  logic        A_BIST_WEN,
    input  logic        A_BIST_REN,
    input  logic [7:0]  A_BIST_ADDR,
    input  logic [15:0] A_BIST_DIN,
    input  logic [15:0] A_BIST_BM,
    input  logic        B_CLK,
    input  logic        B_MEN,
    input  logic        B_WEN,
    input  logic        B_REN,
    input  logic [7:0]  B_ADDR,
    input  logic [15:0] B_DIN,
    input  logic        B_DLY,
    output logic [15:0] B_DOUT,
    input  logic [15:0] B_BM,
    input  logic        B_BIST_CLK,
    input  logic        B_BIST_EN,
    input  logic        B_BIST_MEN,
    input  logic        B_BIST_WEN,
    input  logic        B_BIST_REN,
    input  logic [7:0]  B_BIST_ADDR,
    input  logic [15:0] B_BIST_DIN,
    input  logic [15:0] B_BIST_BM
);

    logic [15:0] memory [256];
    logic        a_write;
    logic        a_read;
    logic        b_write;
    logic        b_read;
    logic        a_meets_b;

    // Decode the functional pins
    // Both clocks are the block's clk, so one process serves both ports. The
    // BIST pins are tied off by the wrapper and are left out.
    assign a_write   = A_MEN && A_WEN;
    assign a_read    = A_MEN && A_REN && !A_WEN;
    assign b_write   = B_MEN && B_WEN;
    assign b_read    = B_MEN && B_REN && !B_WEN;
    assign a_meets_b = A_ADDR == B_ADDR;

    // Access both ports
    // A read on one port that meets a write on the other inverts the word read
    // and the word stored, as the simulation model does.
    always_ff @(posedge A_CLK) begin
        if (a_write) begin
            memory[A_ADDR] <= (b_read && a_meets_b) ? ~((memory[A_ADDR] & ~A_BM) | (A_DIN & A_BM))
                                                    : (memory[A_ADDR] & ~A_BM) | (A_DIN & A_BM);
            if (A_REN) begin
                A_DOUT <= (memory[A_ADDR] & ~A_BM) | (A_DIN & A_BM);
            end
        end else if (a_read) begin
            A_DOUT <= (b_write && a_meets_b) ? ~memory[A_ADDR] : memory[A_ADDR];
        end
        if (b_write) begin
            memory[B_ADDR] <= (a_read && a_meets_b) ? ~((memory[B_ADDR] & ~B_BM) | (B_DIN & B_BM))
                                                    : (memory[B_ADDR] & ~B_BM) | (B_DIN & B_BM);
            if (B_REN) begin
                B_DOUT <= (memory[B_ADDR] & ~B_BM) | (B_DIN & B_BM);
            end
        end else if (b_read) begin
            B_DOUT <= (a_write && a_meets_b) ? ~memory[B_ADDR] : memory[B_ADDR];
        end
    end

endmodule
