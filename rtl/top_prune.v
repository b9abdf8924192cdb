// Page pruning and skip port

module top_prune (
    input  wire         clk,
    input  wire         port_rst_n,
    input  wire         core_rst_n,
    input  wire         scan_en,

    input  wire         stat_clear,
    input  wire         stat_min,
    input  wire         stat_max,
    input  wire         stat_counts,
    input  wire         stat_last,
    input  wire [1:0]   stat_position,
    input  wire         stat_null_aware,
    input  wire         stat_filter_valid,
    input  wire [63:0]  low_value,
    input  wire [3:0]   low_type,
    input  wire [63:0]  high_value,
    input  wire [3:0]   high_type,
    output wire [63:0]  low_normalized,
    output wire [63:0]  high_normalized,

    input  wire [255:0] summary_min,
    input  wire [255:0] summary_max,
    input  wire [3:0]   summary_has_value,
    input  wire [3:0]   summary_has_null,

    output wire         credit_available,
    input  wire         credit_take,

    output wire         skip_valid,
    output wire         skip_page,
    input  wire         skip_ready
);

    // Normalize the page minimum and maximum
    key_normalize u_normalize_low (
        .key_type   (low_type),
        .value      (low_value),
        .normalized (low_normalized)
    );

    key_normalize u_normalize_high (
        .key_type   (high_type),
        .value      (high_value),
        .normalized (high_normalized)
    );

    // Select the position's summary
    wire [63:0] position_min = summary_min[64*stat_position +: 64];
    wire [63:0] position_max = summary_max[64*stat_position +: 64];

    // Register the compare operands
    wire low_clk;
    wire high_clk;

    clock_gate u_low_gate (
        .clk         (clk),
        .enable      (stat_min),
        .test_enable (scan_en),
        .gated_clk   (low_clk)
    );

    clock_gate u_high_gate (
        .clk         (clk),
        .enable      (stat_max),
        .test_enable (scan_en),
        .gated_clk   (high_clk)
    );

    reg [63:0] page_min;
    reg [63:0] bound_max;
    reg [63:0] page_max;
    reg [63:0] bound_min;

    always @(posedge low_clk) begin
        page_min <= low_normalized;
        bound_max <= position_max;
    end

    always @(posedge high_clk) begin
        page_max <= high_normalized;
        bound_min <= position_min;
    end

    // Carry the beat to the compare stage
    reg       compare_clear;
    reg       compare_min;
    reg       compare_max;
    reg       compare_counts;
    reg       compare_last;
    reg [1:0] compare_position;
    reg       compare_filter_valid;
    reg       rows_nonzero;
    reg       value_counts;
    reg       null_match;

    wire [31:0] row_count = low_value[63:32];
    wire [31:0] null_count = low_value[31:0];

    always @(posedge clk) begin
        if (!core_rst_n) begin
            compare_clear <= 1'b0;
            compare_min <= 1'b0;
            compare_max <= 1'b0;
            compare_counts <= 1'b0;
            compare_last <= 1'b0;
        end else begin
            compare_clear <= stat_clear;
            compare_min <= stat_min;
            compare_max <= stat_max;
            compare_counts <= stat_counts;
            compare_last <= stat_last;
        end
    end

    // Check the counts
    always @(posedge clk) begin
        compare_position <= stat_position;
        compare_filter_valid <= stat_filter_valid;
        rows_nonzero <= row_count != 32'd0;
        value_counts <= (null_count < row_count) & summary_has_value[stat_position];
        null_match <= (null_count != 32'd0) & stat_null_aware & summary_has_null[stat_position];
    end

    // Collect the result of each position
    reg [3:0] seen_min;
    reg [3:0] seen_max;
    reg [3:0] seen_counts;
    reg [3:0] below_max;
    reg [3:0] above_min;
    reg [3:0] position_rows;
    reg [3:0] position_values;
    reg [3:0] position_nulls;
    reg       decide;
    reg       decide_filter_valid;

    wire min_in_range = page_min <= bound_max;
    wire max_in_range = page_max >= bound_min;

    always @(posedge clk) begin
        if (!core_rst_n) begin
            seen_min <= 4'd0;
            seen_max <= 4'd0;
            seen_counts <= 4'd0;
            decide <= 1'b0;
        end else begin
            decide <= compare_last;
            if (compare_clear) begin
                seen_min <= 4'd0;
                seen_max <= 4'd0;
                seen_counts <= 4'd0;
            end
            if (compare_min) begin
                seen_min[compare_position] <= 1'b1;
            end
            if (compare_max) begin
                seen_max[compare_position] <= 1'b1;
            end
            if (compare_counts) begin
                seen_counts[compare_position] <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        decide_filter_valid <= compare_filter_valid;
        if (compare_min) begin
            below_max[compare_position] <= min_in_range;
        end
        if (compare_max) begin
            above_min[compare_position] <= max_in_range;
        end
        if (compare_counts) begin
            position_rows[compare_position] <= rows_nonzero;
            position_values[compare_position] <= value_counts;
            position_nulls[compare_position] <= null_match;
        end
    end

    // Decide the page
    // A position is impossible only when all three of its beats arrived. A
    // zero row count makes it impossible even with a nonzero null count, so
    // an empty page is always skipped while the filter is valid.
    wire [3:0] complete = seen_min & seen_max & seen_counts;
    wire [3:0] value_possible = below_max & above_min & position_values;
    wire [3:0] possible = position_rows & (value_possible | position_nulls);
    wire decision = decide_filter_valid & ((complete & ~possible) != 4'd0);

    // Queue the decisions
    // The output register is the head of the queue and holds one of its
    // four entries. A credit is taken at each statistics header and given
    // back in the cycle after a decision leaves. The queue therefore never
    // overflows, and skip_ready stays out of the credit count.
    reg       out_valid;
    reg       out_page;
    reg [2:0] queue_page;
    reg [1:0] queue_count;
    reg [2:0] credits;
    reg       credit_return;

    wire pop = out_valid & skip_ready;
    wire out_free = ~out_valid | pop;
    wire queue_empty = queue_count == 2'd0;
    wire direct = decide & queue_empty;
    wire from_queue = out_free & ~queue_empty;
    wire queue_push = decide & ~(direct & out_free);

    always @(posedge clk) begin
        if (!port_rst_n) begin
            out_valid <= 1'b0;
        end else if (out_free) begin
            out_valid <= ~queue_empty | decide;
        end
    end

    always @(posedge clk) begin
        if (out_free) begin
            out_page <= queue_empty ? decision : queue_page[0];
        end
    end

    // Shift the queue toward the head
    wire [2:0] queue_shifted = from_queue ? {1'b0, queue_page[2:1]} : queue_page;
    wire [1:0] queue_left = queue_count - {1'b0, from_queue};

    always @(posedge clk) begin
        queue_page <= queue_shifted;
        if (queue_push) begin
            queue_page[queue_left] <= decision;
        end
    end

    always @(posedge clk) begin
        if (!core_rst_n) begin
            queue_count <= 2'd0;
            credits <= 3'd4;
            credit_return <= 1'b0;
        end else begin
            queue_count <= queue_left + {1'b0, queue_push};
            credits <= credits - {2'd0, credit_take} + {2'd0, credit_return};
            credit_return <= pop;
        end
    end

    assign credit_available = credits != 3'd0;
    assign skip_valid = out_valid;
    assign skip_page = out_page;

endmodule
