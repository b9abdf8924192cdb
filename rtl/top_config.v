// Key settings, filter-valid bit and summaries

module top_config (
    input  wire         clk,
    input  wire         core_rst_n,
    input  wire         scan_en,

    input  wire         keys_write,
    input  wire [1:0]   keys_count,
    input  wire [15:0]  keys_type,
    input  wire         keys_null_aware,
    input  wire         valid_clear,
    input  wire         valid_set,
    output reg  [1:0]   key_count,
    output reg  [15:0]  key_type,
    output reg          null_aware,
    output reg          filter_valid,

    input  wire         stage_valid,
    input  wire         stage_block,
    input  wire [10:0]  stage_addr,
    input  wire         stage_high,
    input  wire [63:0]  low_normalized,
    input  wire [63:0]  high_normalized,
    output wire         beat_valid,
    output wire         beat_block,
    output wire [10:0]  beat_addr,
    output wire [63:0]  beat_data,

    input  wire         written_valid,
    input  wire         written_block,
    input  wire [10:0]  written_addr,
    input  wire [63:0]  written_data,
    output wire [255:0] summary_min,
    output wire [255:0] summary_max,
    output reg  [3:0]   summary_has_value,
    output reg  [3:0]   summary_has_null
);

    // Hold the key settings
    // Only the fields that the top reads are kept. Their reset value is
    // that of KEYS, 0xe4eeee23.
    always @(posedge clk) begin
        if (!core_rst_n) begin
            key_count <= 2'd3;
            null_aware <= 1'b0;
            key_type <= 16'heeee;
        end else if (keys_write) begin
            key_count <= keys_count;
            null_aware <= keys_null_aware;
            key_type <= keys_type;
        end
    end

    // Set and clear the filter-valid bit
    always @(posedge clk) begin
        if (!core_rst_n) begin
            filter_valid <= 1'b0;
        end else if (valid_clear) begin
            filter_valid <= 1'b0;
        end else if (valid_set) begin
            filter_valid <= 1'b1;
        end
    end

    // Form the broadcast beat
    assign beat_valid = stage_valid;
    assign beat_block = stage_block;
    assign beat_addr = stage_addr;
    assign beat_data = stage_high ? high_normalized : low_normalized;

    // Keep a copy of each summary write
    // The copy is taken from the broadcast source register, which already
    // holds the normalized value and the register address.
    wire       summary_write = written_valid & ~written_block & (written_addr[10:4] == 7'd1);
    wire [1:0] summary_position = written_addr[3:2];
    wire [1:0] summary_field = written_addr[1:0];

    genvar position;
    generate
        for (position = 0; position < 4; position = position + 1) begin : g_summary
            wire min_write = summary_write & (summary_position == position) & (summary_field == 2'd0);
            wire max_write = summary_write & (summary_position == position) & (summary_field == 2'd1);
            wire flags_write = summary_write & (summary_position == position) & (summary_field == 2'd2);
            wire min_clk;
            wire max_clk;
            reg [63:0] min_value;
            reg [63:0] max_value;

            clock_gate u_min_gate (
                .clk         (clk),
                .enable      (min_write),
                .test_enable (scan_en),
                .gated_clk   (min_clk)
            );

            clock_gate u_max_gate (
                .clk         (clk),
                .enable      (max_write),
                .test_enable (scan_en),
                .gated_clk   (max_clk)
            );

            always @(posedge min_clk) begin
                min_value <= written_data;
            end

            always @(posedge max_clk) begin
                max_value <= written_data;
            end

            always @(posedge clk) begin
                if (flags_write) begin
                    summary_has_value[position] <= written_data[0];
                    summary_has_null[position] <= written_data[1];
                end
            end

            assign summary_min[64*position +: 64] = min_value;
            assign summary_max[64*position +: 64] = max_value;
        end
    endgenerate

endmodule
