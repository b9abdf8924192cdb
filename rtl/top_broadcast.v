// Configuration broadcast to the lanes

module top_broadcast #(
    parameter LANES = 8
) (
    input  wire              clk,
    input  wire              core_rst_n,
    input  wire              scan_en,

    input  wire              beat_valid,
    input  wire              beat_block,
    input  wire [10:0]       beat_addr,
    input  wire [63:0]       beat_data,

    output reg               source_valid,
    output reg               source_block,
    output reg  [10:0]       source_addr,
    output reg  [63:0]       source_data,

    output wire [LANES-1:0]    lane_valid,
    output wire [LANES-1:0]    lane_block,
    output wire [11*LANES-1:0] lane_addr,
    output wire [64*LANES-1:0] lane_data
);

    // Register the beat at the source
    wire source_clk;

    clock_gate u_source_gate (
        .clk         (clk),
        .enable      (beat_valid),
        .test_enable (scan_en),
        .gated_clk   (source_clk)
    );

    always @(posedge clk) begin
        if (!core_rst_n) begin
            source_valid <= 1'b0;
        end else begin
            source_valid <= beat_valid;
        end
    end

    always @(posedge source_clk) begin
        source_block <= beat_block;
        source_addr <= beat_addr;
        source_data <= beat_data;
    end

    // Copy the beat for each lane
    // Each copy is placed in the channel beside its lane, so synthesis must
    // keep the copies apart although they hold the same value.
    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            wire copy_clk;
            reg        copy_valid;
            reg        copy_block;
            reg [10:0] copy_addr;
            reg [63:0] copy_data;

            clock_gate u_copy_gate (
                .clk         (clk),
                .enable      (source_valid),
                .test_enable (scan_en),
                .gated_clk   (copy_clk)
            );

            always @(posedge clk) begin
                if (!core_rst_n) begin
                    copy_valid <= 1'b0;
                end else begin
                    copy_valid <= source_valid;
                end
            end

            always @(posedge copy_clk) begin
                copy_block <= source_block;
                copy_addr <= source_addr;
                copy_data <= source_data;
            end

            assign lane_valid[lane] = copy_valid;
            assign lane_block[lane] = copy_block;
            assign lane_addr[11*lane +: 11] = copy_addr;
            assign lane_data[64*lane +: 64] = copy_data;
        end
    endgenerate

endmodule
