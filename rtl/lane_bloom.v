// Probe lane Bloom filter

module lane_bloom (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,

    input  wire         probe_valid,
    input  wire [8:0]   probe_block,
    input  wire [7:0]   probe_start,
    input  wire [6:0]   probe_step,
    input  wire [3:0]   probe_bits_per_key,
    input  wire         probe_filter_valid,
    input  wire         probe_range_ok,
    input  wire [15:0]  probe_offset,

    input  wire         block_valid,
    input  wire [8:0]   block_index,
    input  wire [255:0] block_data,
    output wire [1:0]   blocks_held,
    output wire         block_written,
    output reg          insert_bubble,

    output reg          check_valid,
    output reg          check_filter_valid,
    output reg          check_range_ok,
    output reg  [15:0]  check_offset,
    output wire         check_hit
);

    // Hold blocks in the write buffer, entry 0 first
    reg [2:0]   entry_valid;
    reg [8:0]   entry_index0;
    reg [8:0]   entry_index1;
    reg [8:0]   entry_index2;
    reg [255:0] entry_data0;
    reg [255:0] entry_data1;
    reg [255:0] entry_data2;
    reg [2:0]   entry_age0;
    reg [2:0]   entry_age1;
    reg [2:0]   entry_age2;
    reg         write_issued;

    // Write a block when the row reads the other group or no row is there
    wire       candidate_valid = write_issued ? entry_valid[1] : entry_valid[0];
    wire [8:0] candidate_index = write_issued ? entry_index1 : entry_index0;
    wire       write_now = candidate_valid & (~probe_valid | (probe_block[8] ^ candidate_index[8]));
    wire       write0 = write_now & ~candidate_index[8];
    wire       write1 = write_now & candidate_index[8];

    reg [1:0] sram_enable;
    reg [1:0] sram_write;
    reg [7:0] sram_address0;
    reg [7:0] sram_address1;

    always @(posedge clk) begin
        if (reset) begin
            sram_enable <= 2'b00;
            sram_write <= 2'b00;
            write_issued <= 1'b0;
        end else begin
            sram_enable[0] <= (probe_valid & ~probe_block[8]) | write0;
            sram_enable[1] <= (probe_valid & probe_block[8]) | write1;
            sram_write <= {write1, write0};
            write_issued <= write_now;
        end
    end

    always @(posedge clk) begin
        sram_address0 <= write0 ? candidate_index[7:0] : probe_block[7:0];
        sram_address1 <= write1 ? candidate_index[7:0] : probe_block[7:0];
    end

    // Shift the buffer as the head's write reaches the SRAMs
    wire       pop = write_issued;
    wire [2:0] shifted_valid = pop ? {1'b0, entry_valid[2:1]} : entry_valid;
    wire       load0 = block_valid & ~shifted_valid[0];
    wire       load1 = block_valid & shifted_valid[0] & ~shifted_valid[1];
    wire       load2 = block_valid & shifted_valid[1] & ~shifted_valid[2];

    always @(posedge clk) begin
        if (reset) begin
            entry_valid <= 3'b000;
        end else begin
            entry_valid <= shifted_valid | {load2, load1, load0};
        end
    end

    wire entry0_clk;
    wire entry1_clk;
    wire entry2_clk;

    clock_gate u_entry0_gate (
        .clk         (clk),
        .enable      (load0 | (pop & entry_valid[1])),
        .test_enable (scan_en),
        .gated_clk   (entry0_clk)
    );

    clock_gate u_entry1_gate (
        .clk         (clk),
        .enable      (load1 | (pop & entry_valid[2])),
        .test_enable (scan_en),
        .gated_clk   (entry1_clk)
    );

    clock_gate u_entry2_gate (
        .clk         (clk),
        .enable      (load2),
        .test_enable (scan_en),
        .gated_clk   (entry2_clk)
    );

    always @(posedge entry0_clk) begin
        entry_index0 <= load0 ? block_index : entry_index1;
        entry_data0 <= load0 ? block_data : entry_data1;
    end

    always @(posedge entry1_clk) begin
        entry_index1 <= load1 ? block_index : entry_index2;
        entry_data1 <= load1 ? block_data : entry_data2;
    end

    always @(posedge entry2_clk) begin
        entry_index2 <= block_index;
        entry_data2 <= block_data;
    end

    // Ask alignment for an empty cycle once a block has waited four cycles
    wire       waiting0 = entry_valid[0] & ~pop & ~(write_now & ~write_issued);
    wire       waiting1 = entry_valid[1] & ~(write_now & write_issued);
    wire       waiting2 = entry_valid[2];
    wire [2:0] aged0 = (waiting0 & (entry_age0 != 3'd4)) ? entry_age0 + 3'd1 : entry_age0;
    wire [2:0] aged1 = (waiting1 & (entry_age1 != 3'd4)) ? entry_age1 + 3'd1 : entry_age1;
    wire [2:0] aged2 = (waiting2 & (entry_age2 != 3'd4)) ? entry_age2 + 3'd1 : entry_age2;
    wire       bubble_due = (waiting0 & (entry_age0 == 3'd3)) | (waiting1 & (entry_age1 == 3'd3)) | (waiting2 & (entry_age2 == 3'd3));

    always @(posedge clk) begin
        if (reset) begin
            entry_age0 <= 3'd0;
            entry_age1 <= 3'd0;
            entry_age2 <= 3'd0;
            insert_bubble <= 1'b0;
        end else begin
            entry_age0 <= load0 ? 3'd0 : (pop ? aged1 : aged0);
            entry_age1 <= load1 ? 3'd0 : (pop ? aged2 : aged1);
            entry_age2 <= load2 ? 3'd0 : (pop ? 3'd0 : aged2);
            insert_bubble <= bubble_due;
        end
    end

    assign blocks_held = {1'b0, entry_valid[0]} + {1'b0, entry_valid[1]} + {1'b0, entry_valid[2]};
    assign block_written = write_issued;

    // Carry the row beside the SRAM address
    reg        valid6;
    reg        group6;
    reg [7:0]  start6;
    reg [6:0]  step6;
    reg [3:0]  bits6;
    reg        filter_valid6;
    reg        range_ok6;
    reg [15:0] offset6;

    wire stage6_clk;

    clock_gate u_stage6_gate (
        .clk         (clk),
        .enable      (probe_valid),
        .test_enable (scan_en),
        .gated_clk   (stage6_clk)
    );

    always @(posedge stage6_clk) begin
        group6 <= probe_block[8];
        start6 <= probe_start;
        step6 <= probe_step;
        bits6 <= probe_bits_per_key;
        filter_valid6 <= probe_filter_valid;
        range_ok6 <= probe_range_ok;
        offset6 <= probe_offset;
    end

    // Form the block bit mask at a + i*b
    wire [7:0]   step = {step6, 1'b1};
    wire [255:0] partial_mask [0:8];

    assign partial_mask[0] = 256'd0;

    genvar i;
    generate
        for (i = 0; i < 8; i = i + 1) begin : gen_position
            localparam [7:0] FACTOR = i;
            localparam [3:0] INDEX = i;
            wire [7:0] bit_position = start6 + FACTOR * step;
            wire       bit_used = INDEX < bits6;

            assign partial_mask[i+1] = partial_mask[i] | ({255'd0, bit_used} << bit_position);
        end
    endgenerate

    reg [255:0] mask7;
    reg         group7;

    wire stage7_clk;

    clock_gate u_stage7_gate (
        .clk         (clk),
        .enable      (valid6),
        .test_enable (scan_en),
        .gated_clk   (stage7_clk)
    );

    always @(posedge stage7_clk) begin
        mask7 <= partial_mask[8];
        group7 <= group6;
        check_filter_valid <= filter_valid6;
        check_range_ok <= range_ok6;
        check_offset <= offset6;
    end

    always @(posedge clk) begin
        if (reset) begin
            valid6 <= 1'b0;
            check_valid <= 1'b0;
        end else begin
            valid6 <= probe_valid;
            check_valid <= valid6;
        end
    end

    // Place SRAM 4*group + slice
    wire [63:0] read0;
    wire [63:0] read1;
    wire [63:0] read2;
    wire [63:0] read3;
    wire [63:0] read4;
    wire [63:0] read5;
    wire [63:0] read6;
    wire [63:0] read7;

    bloom_sram u_sram0 (.clk(clk), .ce(sram_enable[0]), .we(sram_write[0]), .addr(sram_address0), .wdata(entry_data0[63:0]), .rdata(read0));
    bloom_sram u_sram1 (.clk(clk), .ce(sram_enable[0]), .we(sram_write[0]), .addr(sram_address0), .wdata(entry_data0[127:64]), .rdata(read1));
    bloom_sram u_sram2 (.clk(clk), .ce(sram_enable[0]), .we(sram_write[0]), .addr(sram_address0), .wdata(entry_data0[191:128]), .rdata(read2));
    bloom_sram u_sram3 (.clk(clk), .ce(sram_enable[0]), .we(sram_write[0]), .addr(sram_address0), .wdata(entry_data0[255:192]), .rdata(read3));
    bloom_sram u_sram4 (.clk(clk), .ce(sram_enable[1]), .we(sram_write[1]), .addr(sram_address1), .wdata(entry_data0[63:0]), .rdata(read4));
    bloom_sram u_sram5 (.clk(clk), .ce(sram_enable[1]), .we(sram_write[1]), .addr(sram_address1), .wdata(entry_data0[127:64]), .rdata(read5));
    bloom_sram u_sram6 (.clk(clk), .ce(sram_enable[1]), .we(sram_write[1]), .addr(sram_address1), .wdata(entry_data0[191:128]), .rdata(read6));
    bloom_sram u_sram7 (.clk(clk), .ce(sram_enable[1]), .we(sram_write[1]), .addr(sram_address1), .wdata(entry_data0[255:192]), .rdata(read7));

    // Compare each slice beside its SRAM and select the enabled group
    wire [7:0] slice_hit;

    assign slice_hit[0] = &(read0 | ~mask7[63:0]);
    assign slice_hit[1] = &(read1 | ~mask7[127:64]);
    assign slice_hit[2] = &(read2 | ~mask7[191:128]);
    assign slice_hit[3] = &(read3 | ~mask7[255:192]);
    assign slice_hit[4] = &(read4 | ~mask7[63:0]);
    assign slice_hit[5] = &(read5 | ~mask7[127:64]);
    assign slice_hit[6] = &(read6 | ~mask7[191:128]);
    assign slice_hit[7] = &(read7 | ~mask7[255:192]);

    assign check_hit = group7 ? &slice_hit[7:4] : &slice_hit[3:0];

endmodule
