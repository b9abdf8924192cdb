// Probe lane key hash

module lane_hash (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,

    input  wire         in_valid,
    input  wire [255:0] in_words,
    input  wire [3:0]   in_bits_per_key,
    input  wire [15:0]  in_offset,
    input  wire         in_filter_valid,

    output reg          out_valid,
    output reg  [8:0]   out_block,
    output reg  [7:0]   out_start,
    output reg  [6:0]   out_step,
    output reg  [3:0]   out_bits_per_key,
    output reg  [15:0]  out_offset,
    output reg          out_filter_valid
);

    localparam [255:0] SEED = {64'h7465646279746573, 64'h6c7967656e657261, 64'h646f72616e646f6d, 64'h736f6d6570736575};

    function [63:0] rotl;
        input [63:0] word;
        input integer amount;
        begin
            rotl = (word << amount) | (word >> (64 - amount));
        end
    endfunction

    // Pack the state as {v3, v2, v1, v0}
    function [255:0] half_round_a;
        input [255:0] state;
        reg [63:0] sum0;
        reg [63:0] sum2;
        begin
            sum0 = state[63:0] + state[127:64];
            sum2 = state[191:128] + state[255:192];
            half_round_a[63:0] = rotl(sum0, 32);
            half_round_a[127:64] = rotl(state[127:64], 13) ^ sum0;
            half_round_a[191:128] = sum2;
            half_round_a[255:192] = rotl(state[255:192], 16) ^ sum2;
        end
    endfunction

    function [255:0] half_round_b;
        input [255:0] state;
        reg [63:0] sum0;
        reg [63:0] sum2;
        begin
            sum2 = state[191:128] + state[127:64];
            sum0 = state[63:0] + state[255:192];
            half_round_b[63:0] = sum0;
            half_round_b[127:64] = rotl(state[127:64], 17) ^ sum2;
            half_round_b[191:128] = rotl(sum2, 32);
            half_round_b[255:192] = rotl(state[255:192], 21) ^ sum0;
        end
    endfunction

    // Run the first pair of half rounds
    wire [255:0] first_pair = half_round_b(half_round_a(in_words ^ SEED));

    reg [255:0] state3;
    reg [255:0] state4;
    reg         valid3;
    reg         valid4;
    reg [20:0]  side3;
    reg [20:0]  side4;

    wire stage3_clk;
    wire stage4_clk;
    wire stage5_clk;

    clock_gate u_stage3_gate (
        .clk         (clk),
        .enable      (in_valid),
        .test_enable (scan_en),
        .gated_clk   (stage3_clk)
    );

    always @(posedge stage3_clk) begin
        state3 <= first_pair;
        side3 <= {in_filter_valid, in_offset, in_bits_per_key};
    end

    // Run the second pair
    wire [255:0] second_pair = half_round_b(half_round_a(state3));

    clock_gate u_stage4_gate (
        .clk         (clk),
        .enable      (valid3),
        .test_enable (scan_en),
        .gated_clk   (stage4_clk)
    );

    always @(posedge stage4_clk) begin
        state4 <= second_pair;
        side4 <= side3;
    end

    // Run the third pair and fold the words
    // v0 cancels in the final xor, so its last rotation and sum are left out.
    wire [63:0] fifth_sum0 = state4[63:0] + state4[127:64];
    wire [63:0] fifth_v2 = state4[191:128] + state4[255:192];
    wire [63:0] fifth_v1 = rotl(state4[127:64], 13) ^ fifth_sum0;
    wire [63:0] fifth_v3 = rotl(state4[255:192], 16) ^ fifth_v2;
    wire [63:0] last_sum2 = fifth_v2 + fifth_v1;
    wire [63:0] hash = rotl(fifth_v1, 17) ^ last_sum2 ^ rotl(last_sum2, 32) ^ rotl(fifth_v3, 21);

    clock_gate u_stage5_gate (
        .clk         (clk),
        .enable      (valid4),
        .test_enable (scan_en),
        .gated_clk   (stage5_clk)
    );

    always @(posedge stage5_clk) begin
        out_block <= hash[8:0];
        out_start <= hash[23:16];
        out_step <= hash[31:25];
        {out_filter_valid, out_offset, out_bits_per_key} <= side4;
    end

    // Pass the valid bits
    always @(posedge clk) begin
        if (reset) begin
            valid3 <= 1'b0;
            valid4 <= 1'b0;
            out_valid <= 1'b0;
        end else begin
            valid3 <= in_valid;
            valid4 <= valid3;
            out_valid <= valid4;
        end
    end

endmodule
