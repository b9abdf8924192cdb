// Marialite-RTF probe lane

module mrtf_lane (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out,

    input  wire        col0_valid,
    input  wire [63:0] col0_data,
    input  wire        col0_null,
    output wire        col0_ready,
    input  wire        col1_valid,
    input  wire [63:0] col1_data,
    input  wire        col1_null,
    output wire        col1_ready,
    input  wire        col2_valid,
    input  wire [63:0] col2_data,
    input  wire        col2_null,
    output wire        col2_ready,
    input  wire        col3_valid,
    input  wire [63:0] col3_data,
    input  wire        col3_null,
    output wire        col3_ready,

    input  wire        sel_valid,
    input  wire [63:0] sel_mask,
    input  wire [3:0]  sel_dense,
    input  wire [5:0]  sel_rows,
    input  wire        sel_first,
    output wire        sel_ready,

    output wire        res_valid,
    output wire        res_pass,
    output wire [15:0] res_offset,
    input  wire        res_ready,

    input  wire        cfg_valid,
    input  wire        cfg_block,
    input  wire [10:0] cfg_addr,
    input  wire [63:0] cfg_data
);

    // Tie the chains until they are stitched in the layout
    assign scan_out = 8'd0;

    // Delay the reset
    // Ready and valid outputs are reset by either copy, so they are low while
    // the logic behind them is in reset. The rest is reset by the later copy.
    reg reset_delayed;

    always @(posedge clk) begin
        reset_delayed <= ~rst_n;
    end

    wire ready_reset = ~rst_n | reset_delayed;
    wire reset = reset_delayed;

    // Decode the broadcast
    wire [1:0]   key_count;
    wire [3:0]   bits_per_key;
    wire         null_aware;
    wire [15:0]  key_type;
    wire [7:0]   key_map;
    wire [3:0]   used_ports;
    wire         filter_valid;
    wire [255:0] sum_min;
    wire [255:0] sum_max;
    wire [3:0]   has_value;
    wire [3:0]   has_null;
    wire         block_valid;
    wire [8:0]   block_index;
    wire [255:0] block_data;
    wire [1:0]   blocks_held;
    wire         block_written;

    lane_config u_config (
        .clk            (clk),
        .reset          (reset),
        .scan_en        (scan_en),
        .cfg_valid      (cfg_valid),
        .cfg_block      (cfg_block),
        .cfg_addr       (cfg_addr),
        .cfg_data       (cfg_data),
        .blocks_held    (blocks_held),
        .block_written  (block_written),
        .key_count      (key_count),
        .bits_per_key   (bits_per_key),
        .null_aware     (null_aware),
        .key_type       (key_type),
        .key_map        (key_map),
        .used_ports     (used_ports),
        .filter_valid   (filter_valid),
        .sum_min        (sum_min),
        .sum_max        (sum_max),
        .has_value      (has_value),
        .has_null       (has_null),
        .block_valid    (block_valid),
        .block_index    (block_index),
        .block_data     (block_data)
    );

    // Take column and selection beats
    wire [3:0]   col_ready;
    wire [3:0]   col_head_valid;
    wire [255:0] col_head_data;
    wire [3:0]   col_head_null;
    wire [3:0]   col_pop;
    wire         sel_head_valid;
    wire [63:0]  sel_head_mask;
    wire [3:0]   sel_head_dense;
    wire [5:0]   sel_head_rows;
    wire         sel_head_first;
    wire [3:0]   sel_head_used;
    wire         sel_pop;

    lane_ingress u_ingress (
        .clk            (clk),
        .reset          (reset),
        .ready_reset    (ready_reset),
        .scan_en        (scan_en),
        .col_valid      ({col3_valid, col2_valid, col1_valid, col0_valid}),
        .col_data       ({col3_data, col2_data, col1_data, col0_data}),
        .col_null       ({col3_null, col2_null, col1_null, col0_null}),
        .col_ready      (col_ready),
        .sel_valid      (sel_valid),
        .sel_mask       (sel_mask),
        .sel_dense      (sel_dense),
        .sel_rows       (sel_rows),
        .sel_first      (sel_first),
        .sel_ready      (sel_ready),
        .used_ports     (used_ports),
        .col_head_valid (col_head_valid),
        .col_head_data  (col_head_data),
        .col_head_null  (col_head_null),
        .col_pop        (col_pop),
        .sel_head_valid (sel_head_valid),
        .sel_head_mask  (sel_head_mask),
        .sel_head_dense (sel_head_dense),
        .sel_head_rows  (sel_head_rows),
        .sel_head_first (sel_head_first),
        .sel_head_used  (sel_head_used),
        .sel_pop        (sel_pop)
    );

    assign col0_ready = col_ready[0];
    assign col1_ready = col_ready[1];
    assign col2_ready = col_ready[2];
    assign col3_ready = col_ready[3];

    // Join the columns into rows
    wire         insert_bubble;
    wire         credit_return;
    wire         row_valid;
    wire [255:0] row_values;
    wire [3:0]   row_nulls;
    wire [15:0]  row_offset;
    wire         row_filter_valid;

    lane_align u_align (
        .clk              (clk),
        .reset            (reset),
        .scan_en          (scan_en),
        .sel_valid        (sel_head_valid),
        .sel_mask         (sel_head_mask),
        .sel_dense        (sel_head_dense),
        .sel_rows         (sel_head_rows),
        .sel_first        (sel_head_first),
        .sel_used         (sel_head_used),
        .sel_pop          (sel_pop),
        .col_valid        (col_head_valid),
        .col_data         (col_head_data),
        .col_null         (col_head_null),
        .col_pop          (col_pop),
        .filter_valid     (filter_valid),
        .insert_bubble    (insert_bubble),
        .credit_return    (credit_return),
        .row_valid        (row_valid),
        .row_values       (row_values),
        .row_nulls        (row_nulls),
        .row_offset       (row_offset),
        .row_filter_valid (row_filter_valid)
    );

    // Map and normalize the keys
    wire         key_valid;
    wire [255:0] key_words;
    wire [3:0]   key_nulls;
    wire [3:0]   key_used;
    wire [3:0]   key_bits_per_key;
    wire         key_null_aware;
    wire [15:0]  key_offset;
    wire         key_filter_valid;

    lane_keys u_keys (
        .clk              (clk),
        .reset            (reset),
        .scan_en          (scan_en),
        .in_valid         (row_valid),
        .in_values        (row_values),
        .in_nulls         (row_nulls),
        .in_offset        (row_offset),
        .in_filter_valid  (row_filter_valid),
        .key_count        (key_count),
        .key_map          (key_map),
        .key_type         (key_type),
        .bits_per_key     (bits_per_key),
        .null_aware       (null_aware),
        .out_valid        (key_valid),
        .out_words        (key_words),
        .out_nulls        (key_nulls),
        .out_used         (key_used),
        .out_bits_per_key (key_bits_per_key),
        .out_null_aware   (key_null_aware),
        .out_offset       (key_offset),
        .out_filter_valid (key_filter_valid)
    );

    // Hash and check the range side by side
    wire        probe_valid;
    wire [8:0]  probe_block;
    wire [7:0]  probe_start;
    wire [6:0]  probe_step;
    wire [3:0]  probe_bits_per_key;
    wire [15:0] probe_offset;
    wire        probe_filter_valid;
    wire        probe_range_ok;

    lane_hash u_hash (
        .clk              (clk),
        .reset            (reset),
        .scan_en          (scan_en),
        .in_valid         (key_valid),
        .in_words         (key_words),
        .in_bits_per_key  (key_bits_per_key),
        .in_offset        (key_offset),
        .in_filter_valid  (key_filter_valid),
        .out_valid        (probe_valid),
        .out_block        (probe_block),
        .out_start        (probe_start),
        .out_step         (probe_step),
        .out_bits_per_key (probe_bits_per_key),
        .out_offset       (probe_offset),
        .out_filter_valid (probe_filter_valid)
    );

    lane_minmax u_minmax (
        .clk           (clk),
        .scan_en       (scan_en),
        .in_valid      (key_valid),
        .in_words      (key_words),
        .in_nulls      (key_nulls),
        .in_used       (key_used),
        .in_null_aware (key_null_aware),
        .sum_min       (sum_min),
        .sum_max       (sum_max),
        .has_value     (has_value),
        .has_null      (has_null),
        .range_ok      (probe_range_ok)
    );

    // Probe the Bloom filter and write blocks
    wire        check_valid;
    wire        check_filter_valid;
    wire        check_range_ok;
    wire [15:0] check_offset;
    wire        check_hit;

    lane_bloom u_bloom (
        .clk                (clk),
        .reset              (reset),
        .scan_en            (scan_en),
        .probe_valid        (probe_valid),
        .probe_block        (probe_block),
        .probe_start        (probe_start),
        .probe_step         (probe_step),
        .probe_bits_per_key (probe_bits_per_key),
        .probe_filter_valid (probe_filter_valid),
        .probe_range_ok     (probe_range_ok),
        .probe_offset       (probe_offset),
        .block_valid        (block_valid),
        .block_index        (block_index),
        .block_data         (block_data),
        .blocks_held        (blocks_held),
        .block_written      (block_written),
        .insert_bubble      (insert_bubble),
        .check_valid        (check_valid),
        .check_filter_valid (check_filter_valid),
        .check_range_ok     (check_range_ok),
        .check_offset       (check_offset),
        .check_hit          (check_hit)
    );

    // Queue the results
    lane_result u_result (
        .clk             (clk),
        .reset           (reset),
        .port_reset      (ready_reset),
        .in_valid        (check_valid),
        .in_filter_valid (check_filter_valid),
        .in_range_ok     (check_range_ok),
        .in_hit          (check_hit),
        .in_offset       (check_offset),
        .res_valid       (res_valid),
        .res_pass        (res_pass),
        .res_offset      (res_offset),
        .res_ready       (res_ready),
        .credit_return   (credit_return)
    );

endmodule
