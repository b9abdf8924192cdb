// Probe lane ingress

module lane_ingress (
    input  wire         clk,
    input  wire         reset,
    input  wire         ready_reset,
    input  wire         scan_en,

    input  wire [3:0]   col_valid,
    input  wire [255:0] col_data,
    input  wire [3:0]   col_null,
    output reg  [3:0]   col_ready,

    input  wire         sel_valid,
    input  wire [63:0]  sel_mask,
    input  wire [3:0]   sel_dense,
    input  wire [5:0]   sel_rows,
    input  wire         sel_first,
    output reg          sel_ready,

    input  wire [3:0]   used_ports,

    output wire [3:0]   col_head_valid,
    output wire [255:0] col_head_data,
    output wire [3:0]   col_head_null,
    input  wire [3:0]   col_pop,

    output wire         sel_head_valid,
    output wire [63:0]  sel_head_mask,
    output wire [3:0]   sel_head_dense,
    output wire [5:0]   sel_head_rows,
    output wire         sel_head_first,
    output wire [3:0]   sel_head_used,
    input  wire         sel_pop
);

    // Buffer selection beats with the ports that the group uses
    wire [1:0]  sel_held;
    wire        sel_buffered;
    wire [78:0] sel_buffer_head;
    wire        sel_push = sel_valid & sel_ready;
    wire        group_move;

    skid_buffer #(
        .WIDTH (79)
    ) u_sel_buffer (
        .clk       (clk),
        .reset     (reset),
        .scan_en   (scan_en),
        .in_valid  (sel_valid),
        .in_ready  (sel_ready),
        .in_data   ({used_ports, sel_first, sel_rows, sel_dense, sel_mask}),
        .pop       (group_move),
        .out_valid (sel_buffered),
        .out_data  (sel_buffer_head),
        .held      (sel_held)
    );

    // Register selection ready
    wire [2:0] sel_level_push = {1'b0, sel_held} + 3'd1 - {2'd0, group_move};
    wire [2:0] sel_level_idle = {1'b0, sel_held} - {2'd0, group_move};

    always @(posedge clk) begin
        if (ready_reset) begin
            sel_ready <= 1'b0;
        end else if (sel_push) begin
            sel_ready <= sel_level_push < 3'd2;
        end else begin
            sel_ready <= sel_level_idle < 3'd2;
        end
    end

    // Clear mask bits at and above the row count
    wire [63:0] buffered_mask = sel_buffer_head[63:0];
    wire [3:0]  buffered_dense = sel_buffer_head[67:64];
    wire [5:0]  buffered_rows = sel_buffer_head[73:68];
    wire        buffered_first = sel_buffer_head[74];
    wire [3:0]  buffered_used = sel_buffer_head[78:75];
    wire [6:0]  row_count = {buffered_rows == 6'd0, buffered_rows};
    wire [63:0] row_limit = (buffered_rows == 6'd0) ? {64{1'b1}} : ((64'd1 << buffered_rows) - 64'd1);
    wire [63:0] buffered_selected = buffered_mask & row_limit;

    // Add up selected rows in a tree
    wire [1:0] pair_sum [0:31];
    wire [2:0] quad_sum [0:15];
    wire [3:0] octet_sum [0:7];
    wire [4:0] word16_sum [0:3];
    wire [5:0] word32_sum [0:1];
    wire [6:0] selected_count = {1'b0, word32_sum[0]} + {1'b0, word32_sum[1]};

    genvar i;
    generate
        for (i = 0; i < 32; i = i + 1) begin : gen_pair
            assign pair_sum[i] = {1'b0, buffered_selected[2*i]} + {1'b0, buffered_selected[2*i+1]};
        end
        for (i = 0; i < 16; i = i + 1) begin : gen_quad
            assign quad_sum[i] = {1'b0, pair_sum[2*i]} + {1'b0, pair_sum[2*i+1]};
        end
        for (i = 0; i < 8; i = i + 1) begin : gen_octet
            assign octet_sum[i] = {1'b0, quad_sum[2*i]} + {1'b0, quad_sum[2*i+1]};
        end
        for (i = 0; i < 4; i = i + 1) begin : gen_word16
            assign word16_sum[i] = {1'b0, octet_sum[2*i]} + {1'b0, octet_sum[2*i+1]};
        end
        for (i = 0; i < 2; i = i + 1) begin : gen_word32
            assign word32_sum[i] = {1'b0, word16_sum[2*i]} + {1'b0, word16_sum[2*i+1]};
        end
    endgenerate

    // Queue groups for alignment, head first
    // A group moves in only while the last entry is free, so the move never
    // waits on alignment and sel_ready stays off its paths.
    reg  [3:0]   group_valid;
    wire [315:0] group_words;
    wire [3:0]   group_shifted = sel_pop ? {1'b0, group_valid[3:1]} : group_valid;
    wire [3:0]   group_load;
    wire [78:0]  group_in = {buffered_used, buffered_first, buffered_rows, buffered_dense, buffered_selected};
    wire [315:0] group_above = {group_in, group_words[315:79]};
    wire [3:0]   valid_above = {1'b0, group_valid[3:1]};

    assign group_move = sel_buffered & ~group_valid[3];
    assign group_load[0] = group_move & ~group_shifted[0];
    assign group_load[1] = group_move & group_shifted[0] & ~group_shifted[1];
    assign group_load[2] = group_move & group_shifted[1] & ~group_shifted[2];
    assign group_load[3] = group_move & group_shifted[2] & ~group_shifted[3];

    always @(posedge clk) begin
        if (reset) begin
            group_valid <= 4'b0000;
        end else begin
            group_valid <= group_shifted | group_load;
        end
    end

    generate
        for (i = 0; i < 4; i = i + 1) begin : gen_group
            reg  [78:0] entry;
            wire        entry_clk;

            clock_gate u_entry_gate (
                .clk         (clk),
                .enable      (group_load[i] | (sel_pop & valid_above[i])),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry <= group_load[i] ? group_in : group_above[79*i+78:79*i];
            end

            assign group_words[79*i+78:79*i] = entry;
        end
    endgenerate

    assign sel_head_valid = group_valid[0];
    assign sel_head_mask = group_words[63:0];
    assign sel_head_dense = group_words[67:64];
    assign sel_head_rows = group_words[73:68];
    assign sel_head_first = group_words[74];
    assign sel_head_used = group_words[78:75];

    // Buffer the column ports
    wire [1:0] col_held [0:3];

    generate
        for (i = 0; i < 4; i = i + 1) begin : gen_column
            wire [64:0] head;
            wire        push = col_valid[i] & col_ready[i];
            reg  [6:0]  owed_add;
            reg  [7:0]  owed;

            skid_buffer #(
                .WIDTH (65)
            ) u_buffer (
                .clk         (clk),
                .reset       (reset),
                .scan_en     (scan_en),
                .in_valid    (col_valid[i]),
                .in_ready    (col_ready[i]),
                .in_data     ({col_null[i], col_data[64*i+63:64*i]}),
                .pop         (col_pop[i]),
                .out_valid   (col_head_valid[i]),
                .out_data    (head),
                .held        (col_held[i])
            );

            assign col_head_data[64*i+63:64*i] = head[63:0];
            assign col_head_null[i] = head[64];

            // Add a group's beats as it enters the queue
            always @(posedge clk) begin
                if (reset) begin
                    owed_add <= 7'd0;
                end else if (group_move & buffered_used[i]) begin
                    owed_add <= buffered_dense[i] ? row_count : selected_count;
                end else begin
                    owed_add <= 7'd0;
                end
            end

            // Track the beats still to come on the port
            wire [7:0] owed_next = owed + {1'b0, owed_add};
            wire [2:0] level_push = {1'b0, col_held[i]} + 3'd1 - {2'd0, col_pop[i]};
            wire [2:0] level_idle = {1'b0, col_held[i]} - {2'd0, col_pop[i]};
            wire       ready_push = (owed_next > 8'd1) & (level_push < 3'd2);
            wire       ready_idle = (owed_next != 8'd0) & (level_idle < 3'd2);

            always @(posedge clk) begin
                if (reset) begin
                    owed <= 8'd0;
                end else if (push) begin
                    owed <= owed_next - 8'd1;
                end else begin
                    owed <= owed_next;
                end
            end

            always @(posedge clk) begin
                if (ready_reset) begin
                    col_ready[i] <= 1'b0;
                end else if (push) begin
                    col_ready[i] <= ready_push;
                end else begin
                    col_ready[i] <= ready_idle;
                end
            end
        end
    endgenerate

endmodule
