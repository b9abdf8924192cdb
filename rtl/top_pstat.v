// Page-statistics port and packet parser

module top_pstat (
    input  wire        clk,
    input  wire        port_rst_n,
    input  wire        core_rst_n,

    input  wire        pstat_valid,
    input  wire [63:0] pstat_data,
    input  wire        pstat_last,
    output wire        pstat_ready,

    input  wire [1:0]  key_count,
    input  wire [15:0] key_type,
    input  wire        null_aware,
    input  wire        filter_valid,
    output wire        keys_write,
    output wire [1:0]  keys_count,
    output wire [15:0] keys_type,
    output wire        keys_null_aware,
    output wire        valid_clear,
    output wire        valid_set,

    input  wire        credit_available,
    output wire        credit_take,

    output reg         stat_clear,
    output reg         stat_min,
    output reg         stat_max,
    output reg         stat_counts,
    output reg         stat_last,
    output reg  [1:0]  stat_position,
    output reg         stat_null_aware,
    output reg         stat_filter_valid,
    output reg         cfg_valid,
    output reg         cfg_block,
    output reg  [10:0] cfg_addr,
    output reg         cfg_high,
    output reg  [63:0] low_value,
    output reg  [3:0]  low_type,
    output reg  [63:0] high_value,
    output reg  [3:0]  high_type
);

    localparam [3:0] TYPE_STAT   = 4'd1;
    localparam [3:0] TYPE_CONFIG = 4'd2;
    localparam [3:0] TYPE_LOAD   = 4'd3;
    localparam [3:0] TYPE_ENABLE = 4'd4;

    localparam [1:0] KIND_STAT   = 2'd0;
    localparam [1:0] KIND_CONFIG = 2'd1;
    localparam [1:0] KIND_LOAD   = 2'd2;
    localparam [1:0] KIND_IGNORE = 2'd3;

    localparam [3:0] KEY_RAW = 4'd14;

    // Buffer the port
    reg        ready;
    reg        head_valid;
    reg        head_last;
    reg [63:0] head_data;
    reg        spare_valid;
    reg        spare_last;
    reg [63:0] spare_data;

    wire consume;
    wire accept = pstat_valid & ready;
    wire head_free = ~head_valid | consume;
    wire spare_valid_next = spare_valid ? ~head_free : accept & ~head_free;

    always @(posedge clk) begin
        if (ready) begin
            spare_data <= pstat_data;
            spare_last <= pstat_last;
        end
        if (head_free) begin
            head_data <= spare_valid ? spare_data : pstat_data;
            head_last <= spare_valid ? spare_last : pstat_last;
        end
    end

    always @(posedge clk) begin
        if (!core_rst_n) begin
            head_valid <= 1'b0;
            spare_valid <= 1'b0;
        end else begin
            head_valid <= head_free ? spare_valid | accept : 1'b1;
            spare_valid <= spare_valid_next;
        end
    end

    always @(posedge clk) begin
        if (!port_rst_n) begin
            ready <= 1'b0;
        end else begin
            ready <= ~spare_valid_next;
        end
    end

    assign pstat_ready = ready;

    reg       in_packet;
    reg [1:0] packet_kind;
    reg [1:0] beat_position;
    reg [1:0] beat_field;
    reg       positions_done;
    reg [1:0] step;
    reg [1:0] slice;
    reg [8:0] block_index;

    // Decode the beat at the head
    wire [3:0] header_type = head_data[63:60];
    wire is_header = head_valid & ~in_packet;
    wire is_body = head_valid & in_packet;

    wire stat_header = is_header & (header_type == TYPE_STAT);
    wire config_header = is_header & (header_type == TYPE_CONFIG);
    wire load_header = is_header & (header_type == TYPE_LOAD);
    wire enable_header = is_header & (header_type == TYPE_ENABLE);

    wire stat_body = is_body & (packet_kind == KIND_STAT) & ~positions_done;
    wire config_body = is_body & (packet_kind == KIND_CONFIG) & ~positions_done;
    wire load_body = is_body & (packet_kind == KIND_LOAD);
    wire flags_beat = config_body & (beat_field == 2'd2);
    wire last_position = beat_position == key_count;
    wire [3:0] position_type = key_type[4*beat_position +: 4];

    // Hold a beat that writes more than one register
    // A configuration header writes CONTROL and then KEYS, and a flags beat
    // writes SUM_MIN, SUM_MAX and SUM_FLAGS, one write a cycle.
    wire header_stall = stat_header & ~credit_available;
    wire header_hold = config_header & (step == 2'd0);
    wire flags_hold = flags_beat & (step != 2'd2);

    assign consume = head_valid & ~header_stall & ~header_hold & ~flags_hold;

    wire emit = config_header | enable_header | load_body | flags_beat;

    // Track the packet
    always @(posedge clk) begin
        if (!core_rst_n) begin
            in_packet <= 1'b0;
            packet_kind <= KIND_IGNORE;
            beat_position <= 2'd0;
            beat_field <= 2'd0;
            positions_done <= 1'b0;
            step <= 2'd0;
            slice <= 2'd0;
        end else begin
            if (config_header | flags_beat) begin
                step <= consume ? 2'd0 : step + 2'd1;
            end
            if (consume) begin
                in_packet <= ~head_last;
            end
            if (consume & is_header) begin
                beat_position <= 2'd0;
                beat_field <= 2'd0;
                positions_done <= 1'b0;
                slice <= 2'd0;
                if (stat_header) begin
                    packet_kind <= KIND_STAT;
                end else if (config_header) begin
                    packet_kind <= KIND_CONFIG;
                end else if (load_header) begin
                    packet_kind <= KIND_LOAD;
                end else begin
                    packet_kind <= KIND_IGNORE;
                end
            end
            if (consume & (stat_body | config_body)) begin
                if (beat_field == 2'd2) begin
                    beat_field <= 2'd0;
                    beat_position <= beat_position + 2'd1;
                    positions_done <= last_position;
                end else begin
                    beat_field <= beat_field + 2'd1;
                end
            end
            if (load_body) begin
                slice <= slice + 2'd1;
            end
        end
    end

    // Count blocks of a load
    always @(posedge clk) begin
        if (load_header & consume) begin
            block_index <= head_data[8:0];
        end else if (load_body & (slice == 2'd3)) begin
            block_index <= block_index + 9'd1;
        end
    end

    // Act on settings at the header
    assign keys_write = header_hold;
    assign keys_count = head_data[1:0];
    assign keys_type = head_data[23:8];
    assign keys_null_aware = head_data[6];
    assign valid_clear = header_hold;
    assign valid_set = enable_header;
    assign credit_take = stat_header & consume;

    // Register the parsed beat
    always @(posedge clk) begin
        if (!core_rst_n) begin
            stat_clear <= 1'b0;
            stat_min <= 1'b0;
            stat_max <= 1'b0;
            stat_counts <= 1'b0;
            stat_last <= 1'b0;
            cfg_valid <= 1'b0;
        end else begin
            stat_clear <= stat_header & consume;
            stat_min <= stat_body & (beat_field == 2'd0);
            stat_max <= stat_body & (beat_field == 2'd1);
            stat_counts <= stat_body & (beat_field == 2'd2);
            stat_last <= consume & head_last & (stat_header | is_body & (packet_kind == KIND_STAT));
            cfg_valid <= emit;
        end
    end

    always @(posedge clk) begin
        stat_position <= beat_position;
        stat_null_aware <= null_aware;
        stat_filter_valid <= filter_valid;
        cfg_block <= load_body;
        cfg_high <= flags_beat & (step == 2'd1);
        high_type <= position_type;
        if (stat_body & (beat_field == 2'd0) | flags_beat & (step == 2'd0)) begin
            low_type <= position_type;
        end else begin
            low_type <= KEY_RAW;
        end
    end

    // Form the register address
    always @(posedge clk) begin
        if (load_body) begin
            cfg_addr <= {block_index, slice};
        end else if (flags_beat) begin
            cfg_addr <= {6'b000000, 1'b1, beat_position, step};
        end else if (config_header) begin
            cfg_addr <= {10'd0, step[0]};
        end else begin
            cfg_addr <= 11'h000;
        end
    end

    // Load the value registers
    // A summary minimum waits in low_value until its flags beat, so that a
    // position whose three beats do not all arrive keeps its old summary.
    wire low_load = config_header | enable_header | load_body | flags_beat & (step == 2'd2)
                  | stat_body & (beat_field != 2'd1) | config_body & (beat_field == 2'd0);
    wire high_load = (stat_body | config_body) & (beat_field == 2'd1);

    always @(posedge clk) begin
        if (low_load) begin
            if (config_header) begin
                low_value <= {32'd0, head_data[31:0] & {32{step[0]}}};
            end else if (enable_header) begin
                low_value <= 64'd1;
            end else if (flags_beat) begin
                low_value <= {62'd0, head_data[1:0]};
            end else begin
                low_value <= head_data;
            end
        end
        if (high_load) begin
            high_value <= head_data;
        end
    end

endmodule
