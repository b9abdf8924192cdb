// Probe lane alignment

module lane_align (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,

    input  wire         sel_valid,
    input  wire [63:0]  sel_mask,
    input  wire [3:0]   sel_dense,
    input  wire [5:0]   sel_rows,
    input  wire         sel_first,
    input  wire [3:0]   sel_used,
    output wire         sel_pop,

    input  wire [3:0]   col_valid,
    input  wire [255:0] col_data,
    input  wire [3:0]   col_null,
    output wire [3:0]   col_pop,

    input  wire         filter_valid,
    input  wire         insert_bubble,
    input  wire         credit_return,

    output reg          row_valid,
    output reg  [255:0] row_values,
    output reg  [3:0]   row_nulls,
    output reg  [15:0]  row_offset,
    output reg          row_filter_valid
);

    reg        fresh;
    reg [63:0] remaining;
    reg [5:0]  position;
    reg [15:0] group_base;
    reg [4:0]  credits;

    // Find the selected positions not yet passed
    wire [6:0]  row_count = {sel_rows == 6'd0, sel_rows};
    wire [5:0]  last_position = sel_rows - 6'd1;
    wire [63:0] pending = fresh ? sel_mask : remaining;

    // Take the lowest pending position
    wire [63:0] first_onehot = pending & (~pending + 64'd1);
    wire [63:0] later = pending & ~first_onehot;
    wire        any_pending = |pending;
    wire        more_pending = |later;
    wire [5:0]  first_position;

    assign first_position[0] = |(first_onehot & 64'haaaaaaaaaaaaaaaa);
    assign first_position[1] = |(first_onehot & 64'hcccccccccccccccc);
    assign first_position[2] = |(first_onehot & 64'hf0f0f0f0f0f0f0f0);
    assign first_position[3] = |(first_onehot & 64'hff00ff00ff00ff00);
    assign first_position[4] = |(first_onehot & 64'hffff0000ffff0000);
    assign first_position[5] = |(first_onehot & 64'hffffffff00000000);

    // Walk positions when a used column is dense, else selected rows
    wire       dense_group = |(sel_dense & sel_used);
    wire       at_selected = dense_group ? pending[position] : any_pending;
    wire [3:0] needed = sel_used & ((sel_dense & {4{dense_group}}) | {4{at_selected}});
    wire       beats_present = &(col_valid | ~needed);
    wire       credit_free = |credits;
    wire       advance = sel_valid & ~insert_bubble & beats_present & (credit_free | ~at_selected);
    wire       emit = advance & at_selected;
    wire       group_done = dense_group ? (position == last_position) : ~more_pending;
    wire [15:0] base_now = sel_first ? 16'd0 : group_base;

    assign sel_pop = advance & group_done;
    assign col_pop = needed & {4{advance}};

    // Step through the group
    always @(posedge clk) begin
        if (reset) begin
            fresh <= 1'b1;
            position <= 6'd0;
            group_base <= 16'd0;
        end else if (advance & group_done) begin
            fresh <= 1'b1;
            position <= 6'd0;
            group_base <= base_now + {9'd0, row_count};
        end else if (advance) begin
            fresh <= 1'b0;
            position <= position + 6'd1;
        end
    end

    always @(posedge clk) begin
        if (advance & ~group_done) begin
            remaining <= at_selected ? later : pending;
        end
    end

    // Count result credits
    always @(posedge clk) begin
        if (reset) begin
            credits <= 5'd16;
        end else begin
            credits <= credits - {4'd0, emit} + {4'd0, credit_return};
        end
    end

    // Register the row
    wire row_clk;

    clock_gate u_row_gate (
        .clk         (clk),
        .enable      (emit),
        .test_enable (scan_en),
        .gated_clk   (row_clk)
    );

    always @(posedge clk) begin
        if (reset) begin
            row_valid <= 1'b0;
        end else begin
            row_valid <= emit;
        end
    end

    always @(posedge row_clk) begin
        row_values <= col_data;
        row_nulls <= col_null;
        row_offset <= base_now + {10'd0, first_position};
        row_filter_valid <= filter_valid;
    end

endmodule
