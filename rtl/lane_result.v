// Probe lane result FIFO and port

module lane_result (
    input  wire        clk,
    input  wire        reset,
    input  wire        port_reset,

    input  wire        in_valid,
    input  wire        in_filter_valid,
    input  wire        in_range_ok,
    input  wire        in_hit,
    input  wire [15:0] in_offset,

    output reg         res_valid,
    output reg         res_pass,
    output reg  [15:0] res_offset,
    input  wire        res_ready,

    output reg         credit_return
);

    // Keep 15 entries behind the port register, which is the head
    localparam DEPTH = 15;

    reg [16:0] storage [0:DEPTH-1];
    reg [3:0]  read_slot;
    reg [3:0]  write_slot;
    reg [3:0]  stored;

    wire        pass = ~in_filter_valid | (in_range_ok & in_hit);
    wire [16:0] incoming = {pass, in_offset};
    wire        storage_empty = stored == 4'd0;
    wire        port_free = ~res_valid | res_ready;
    wire        from_storage = port_free & ~storage_empty;
    wire        straight = port_free & storage_empty & in_valid;
    wire        store = in_valid & ~straight;
    wire [3:0]  read_next = (read_slot == DEPTH - 1) ? 4'd0 : read_slot + 4'd1;
    wire [3:0]  write_next = (write_slot == DEPTH - 1) ? 4'd0 : write_slot + 4'd1;

    // Work out the fill level for a free and a held port
    // res_ready arrives late, so it only picks between the two.
    wire [3:0]  stored_free = (~storage_empty & ~in_valid) ? stored - 4'd1 : stored;
    wire [3:0]  stored_held = in_valid ? stored + 4'd1 : stored;

    // Write the free slot for every result
    // The slot is kept only when the result does not go straight to the port,
    // so res_ready stays out of the storage enables.
    always @(posedge clk) begin
        if (in_valid) begin
            storage[write_slot] <= incoming;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            read_slot <= 4'd0;
            write_slot <= 4'd0;
            stored <= 4'd0;
        end else begin
            if (from_storage) begin
                read_slot <= read_next;
            end
            if (store) begin
                write_slot <= write_next;
            end
            stored <= port_free ? stored_free : stored_held;
        end
    end

    // Select the head slot
    reg [16:0] head_word;
    integer    slot;

    always @(*) begin
        head_word = 17'd0;
        for (slot = 0; slot < DEPTH; slot = slot + 1) begin
            if (read_slot == slot[3:0]) begin
                head_word = storage[slot];
            end
        end
    end

    // Load the result port
    // res_valid takes the early reset as the ready outputs do, so the port is
    // quiet for the whole reset.
    always @(posedge clk) begin
        if (port_reset) begin
            res_valid <= 1'b0;
        end else if (port_free) begin
            res_valid <= ~storage_empty | in_valid;
        end
    end

    always @(posedge clk) begin
        if (from_storage) begin
            {res_pass, res_offset} <= head_word;
        end else if (straight) begin
            {res_pass, res_offset} <= incoming;
        end
    end

    // Return one credit for every result taken
    always @(posedge clk) begin
        if (reset) begin
            credit_return <= 1'b0;
        end else begin
            credit_return <= res_valid & res_ready;
        end
    end

endmodule
