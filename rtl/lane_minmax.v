// Probe lane min-max check

module lane_minmax (
    input  wire         clk,
    input  wire         scan_en,

    input  wire         in_valid,
    input  wire [255:0] in_words,
    input  wire [3:0]   in_nulls,
    input  wire [3:0]   in_used,
    input  wire         in_null_aware,

    input  wire [255:0] sum_min,
    input  wire [255:0] sum_max,
    input  wire [3:0]   has_value,
    input  wire [3:0]   has_null,

    output reg          range_ok
);

    // Compare half words and apply the null rules
    wire [3:0] above_min_high;
    wire [3:0] equal_min_high;
    wire [3:0] above_min_low;
    wire [3:0] below_max_high;
    wire [3:0] equal_max_high;
    wire [3:0] below_max_low;
    wire [3:0] value_case;
    wire [3:0] null_case;

    genvar j;
    generate
        for (j = 0; j < 4; j = j + 1) begin : gen_position
            wire [63:0] word = in_words[64*j+63:64*j];
            wire [63:0] low_bound = sum_min[64*j+63:64*j];
            wire [63:0] high_bound = sum_max[64*j+63:64*j];

            assign above_min_high[j] = word[63:32] > low_bound[63:32];
            assign equal_min_high[j] = word[63:32] == low_bound[63:32];
            assign above_min_low[j] = word[31:0] >= low_bound[31:0];
            assign below_max_high[j] = word[63:32] < high_bound[63:32];
            assign equal_max_high[j] = word[63:32] == high_bound[63:32];
            assign below_max_low[j] = word[31:0] <= high_bound[31:0];
            assign value_case[j] = in_used[j] & ~in_nulls[j] & has_value[j];
            assign null_case[j] = ~in_used[j] | (in_nulls[j] & in_null_aware & has_null[j]);
        end
    endgenerate

    reg [3:0] above_min_high3;
    reg [3:0] equal_min_high3;
    reg [3:0] above_min_low3;
    reg [3:0] below_max_high3;
    reg [3:0] equal_max_high3;
    reg [3:0] below_max_low3;
    reg [3:0] value_case3;
    reg [3:0] null_case3;

    wire stage3_clk;

    clock_gate u_stage3_gate (
        .clk         (clk),
        .enable      (in_valid),
        .test_enable (scan_en),
        .gated_clk   (stage3_clk)
    );

    always @(posedge stage3_clk) begin
        above_min_high3 <= above_min_high;
        equal_min_high3 <= equal_min_high;
        above_min_low3 <= above_min_low;
        below_max_high3 <= below_max_high;
        equal_max_high3 <= equal_max_high;
        below_max_low3 <= below_max_low;
        value_case3 <= value_case;
        null_case3 <= null_case;
    end

    // Join the halves and the positions
    wire [3:0] min_ok = above_min_high3 | (equal_min_high3 & above_min_low3);
    wire [3:0] max_ok = below_max_high3 | (equal_max_high3 & below_max_low3);
    wire [3:0] accepted = null_case3 | (value_case3 & min_ok & max_ok);

    reg range_ok4;

    // Delay one cycle to meet the hash
    always @(posedge clk) begin
        range_ok4 <= &accepted;
        range_ok <= range_ok4;
    end

endmodule
