// Probe lane configuration

module lane_config (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,

    input  wire         cfg_valid,
    input  wire         cfg_block,
    input  wire [10:0]  cfg_addr,
    input  wire [63:0]  cfg_data,

    input  wire [1:0]   blocks_held,
    input  wire         block_written,

    output wire [1:0]   key_count,
    output wire [3:0]   bits_per_key,
    output wire         null_aware,
    output wire [15:0]  key_type,
    output wire [7:0]   key_map,
    output wire [3:0]   used_ports,
    output reg          filter_valid,

    output wire [255:0] sum_min,
    output wire [255:0] sum_max,
    output reg  [3:0]   has_value,
    output reg  [3:0]   has_null,

    output wire         block_valid,
    output wire [8:0]   block_index,
    output wire [255:0] block_data
);

    // Leave out reserved bit 7 of KEYS
    localparam [30:0] KEYS_RESET = 31'h72777723;

    // Register the broadcast beat
    reg        beat_valid;
    reg        beat_block;
    reg [10:0] beat_address;
    reg [63:0] beat_data;

    wire beat_clk;

    clock_gate u_beat_gate (
        .clk         (clk),
        .enable      (cfg_valid),
        .test_enable (scan_en),
        .gated_clk   (beat_clk)
    );

    always @(posedge beat_clk) begin
        beat_block <= cfg_block;
        beat_address <= cfg_addr;
        beat_data <= cfg_data;
    end

    always @(posedge clk) begin
        if (reset) begin
            beat_valid <= 1'b0;
        end else begin
            beat_valid <= cfg_valid;
        end
    end

    // Decode register writes
    wire       register_write = beat_valid & ~beat_block;
    wire       write_control = register_write & (beat_address == 11'h000);
    wire       write_keys = register_write & (beat_address == 11'h001);
    wire       summary_write = register_write & (beat_address[10:4] == 7'h01);
    wire [1:0] summary_position = beat_address[3:2];
    wire [3:0] write_min;
    wire [3:0] write_max;
    wire [3:0] write_flags;

    // Hold the key settings
    reg [30:0] keys;

    wire keys_clk;

    clock_gate u_keys_gate (
        .clk         (clk),
        .enable      (write_keys | reset),
        .test_enable (scan_en),
        .gated_clk   (keys_clk)
    );

    always @(posedge keys_clk) begin
        if (reset) begin
            keys <= KEYS_RESET;
        end else begin
            keys <= {beat_data[31:8], beat_data[6:0]};
        end
    end

    assign key_count = keys[1:0];
    assign null_aware = keys[6];
    assign key_type = keys[22:7];
    assign key_map = keys[30:23];

    // Limit bits per key to 4 to 8
    wire [3:0] bits_field = keys[5:2];

    assign bits_per_key = (bits_field < 4'd4) ? 4'd4 : ((bits_field > 4'd8) ? 4'd8 : bits_field);

    // Mark the ports that used positions name
    wire [3:0] position_used = {key_count == 2'd3, key_count >= 2'd2, key_count >= 2'd1, 1'b1};

    genvar p;
    generate
        for (p = 0; p < 4; p = p + 1) begin : gen_port
            localparam [1:0] PORT = p;

            assign used_ports[p] = (position_used[0] & (key_map[1:0] == PORT)) | (position_used[1] & (key_map[3:2] == PORT)) | (position_used[2] & (key_map[5:4] == PORT)) | (position_used[3] & (key_map[7:6] == PORT));
        end
    endgenerate

    // Hold the summaries
    genvar j;
    generate
        for (j = 0; j < 4; j = j + 1) begin : gen_summary
            localparam [1:0] POSITION = j;

            reg  [63:0] minimum;
            reg  [63:0] maximum;
            wire        min_clk;
            wire        max_clk;

            assign write_min[j] = summary_write & (summary_position == POSITION) & (beat_address[1:0] == 2'd0);
            assign write_max[j] = summary_write & (summary_position == POSITION) & (beat_address[1:0] == 2'd1);
            assign write_flags[j] = summary_write & (summary_position == POSITION) & (beat_address[1:0] == 2'd2);

            clock_gate u_min_gate (
                .clk         (clk),
                .enable      (write_min[j]),
                .test_enable (scan_en),
                .gated_clk   (min_clk)
            );

            clock_gate u_max_gate (
                .clk         (clk),
                .enable      (write_max[j]),
                .test_enable (scan_en),
                .gated_clk   (max_clk)
            );

            always @(posedge min_clk) begin
                minimum <= beat_data;
            end

            always @(posedge max_clk) begin
                maximum <= beat_data;
            end

            assign sum_min[64*j+63:64*j] = minimum;
            assign sum_max[64*j+63:64*j] = maximum;

            always @(posedge clk) begin
                if (write_flags[j]) begin
                    has_value[j] <= beat_data[0];
                    has_null[j] <= beat_data[1];
                end
            end
        end
    endgenerate

    // Set filter valid once the blocks held before the enable are written
    reg       enable_pending;
    reg [1:0] earlier_blocks;

    wire [1:0] blocks_left = blocks_held - {1'b0, block_written};
    wire [1:0] earlier_left = earlier_blocks - {1'b0, block_written};

    always @(posedge clk) begin
        if (reset) begin
            filter_valid <= 1'b0;
            enable_pending <= 1'b0;
            earlier_blocks <= 2'd0;
        end else if (write_control & ~beat_data[0]) begin
            filter_valid <= 1'b0;
            enable_pending <= 1'b0;
        end else if (write_control & (blocks_left == 2'd0)) begin
            filter_valid <= 1'b1;
            enable_pending <= 1'b0;
        end else if (write_control) begin
            enable_pending <= 1'b1;
            earlier_blocks <= blocks_left;
        end else if (enable_pending) begin
            earlier_blocks <= earlier_left;
            if (earlier_left == 2'd0) begin
                filter_valid <= 1'b1;
                enable_pending <= 1'b0;
            end
        end
    end

    // Assemble a block, which slice 3 completes
    reg [63:0] staged_slice0;
    reg [63:0] staged_slice1;
    reg [63:0] staged_slice2;

    wire       block_beat = beat_valid & beat_block;
    wire [1:0] slice = beat_address[1:0];
    wire       slice0_clk;
    wire       slice1_clk;
    wire       slice2_clk;

    clock_gate u_slice0_gate (
        .clk         (clk),
        .enable      (block_beat & (slice == 2'd0)),
        .test_enable (scan_en),
        .gated_clk   (slice0_clk)
    );

    clock_gate u_slice1_gate (
        .clk         (clk),
        .enable      (block_beat & (slice == 2'd1)),
        .test_enable (scan_en),
        .gated_clk   (slice1_clk)
    );

    clock_gate u_slice2_gate (
        .clk         (clk),
        .enable      (block_beat & (slice == 2'd2)),
        .test_enable (scan_en),
        .gated_clk   (slice2_clk)
    );

    always @(posedge slice0_clk) begin
        staged_slice0 <= beat_data;
    end

    always @(posedge slice1_clk) begin
        staged_slice1 <= beat_data;
    end

    always @(posedge slice2_clk) begin
        staged_slice2 <= beat_data;
    end

    assign block_valid = block_beat & (slice == 2'd3);
    assign block_index = beat_address[10:2];
    assign block_data = {beat_data, staged_slice2, staged_slice1, staged_slice0};

endmodule
