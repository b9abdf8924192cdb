// Probe lane key words

module lane_keys (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,

    input  wire         in_valid,
    input  wire [255:0] in_values,
    input  wire [3:0]   in_nulls,
    input  wire [15:0]  in_offset,
    input  wire         in_filter_valid,

    input  wire [1:0]   key_count,
    input  wire [7:0]   key_map,
    input  wire [15:0]  key_type,
    input  wire [3:0]   bits_per_key,
    input  wire         null_aware,

    output reg          out_valid,
    output reg  [255:0] out_words,
    output reg  [3:0]   out_nulls,
    output wire [3:0]   out_used,
    output reg  [3:0]   out_bits_per_key,
    output reg          out_null_aware,
    output reg  [15:0]  out_offset,
    output reg          out_filter_valid
);

    wire [3:0]   used = {key_count == 2'd3, key_count >= 2'd2, key_count >= 2'd1, 1'b1};
    reg  [3:1]   used_upper;
    wire [255:0] words;
    wire [3:0]   nulls;

    // Form one word for each key position
    genvar j;
    generate
        for (j = 0; j < 4; j = j + 1) begin : gen_position
            wire [1:0]  port = key_map[2*j+1:2*j];
            wire [63:0] value = in_values[64*port +: 64];
            wire [63:0] normalized;

            key_normalize u_normalize (
                .key_type   (key_type[4*j+3:4*j]),
                .value      (value),
                .normalized (normalized)
            );

            assign nulls[j] = in_nulls[port];
            assign words[64*j+63:64*j] = (used[j] & ~nulls[j]) ? normalized : 64'd0;
        end
    endgenerate

    // Register the words with the settings that the row keeps
    wire stage_clk;

    clock_gate u_stage_gate (
        .clk         (clk),
        .enable      (in_valid),
        .test_enable (scan_en),
        .gated_clk   (stage_clk)
    );

    always @(posedge clk) begin
        if (reset) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= in_valid;
        end
    end

    always @(posedge stage_clk) begin
        out_words <= words;
        out_nulls <= nulls;
        used_upper <= used[3:1];
        out_bits_per_key <= bits_per_key;
        out_null_aware <= null_aware;
        out_offset <= in_offset;
        out_filter_valid <= in_filter_valid;
    end

    // Tie position 0 as used, which it always is
    assign out_used = {used_upper, 1'b1};

endmodule
