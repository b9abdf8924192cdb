// Two-entry skid buffer

module skid_buffer #(
    parameter WIDTH = 65
) (
    input  wire             clk,
    input  wire             reset,
    input  wire             scan_en,
    input  wire             in_valid,
    input  wire             in_ready,
    input  wire [WIDTH-1:0] in_data,
    input  wire             pop,
    output wire             out_valid,
    output wire [WIDTH-1:0] out_data,
    output reg  [1:0]       held
);

    reg             write_slot;
    reg             read_slot;
    reg [WIDTH-1:0] slot0;
    reg [WIDTH-1:0] slot1;

    wire push = in_valid & in_ready;
    wire load0 = push & ~write_slot;
    wire load1 = push & write_slot;

    // Load the entry registers
    wire slot0_clk;
    wire slot1_clk;

    clock_gate u_slot0_gate (
        .clk         (clk),
        .enable      (load0),
        .test_enable (scan_en),
        .gated_clk   (slot0_clk)
    );

    clock_gate u_slot1_gate (
        .clk         (clk),
        .enable      (load1),
        .test_enable (scan_en),
        .gated_clk   (slot1_clk)
    );

    always @(posedge slot0_clk) begin
        slot0 <= in_data;
    end

    always @(posedge slot1_clk) begin
        slot1 <= in_data;
    end

    // Move the pointers and fill level
    always @(posedge clk) begin
        if (reset) begin
            write_slot <= 1'b0;
            read_slot <= 1'b0;
            held <= 2'd0;
        end else begin
            write_slot <= write_slot ^ push;
            read_slot <= read_slot ^ pop;
            held <= held + {1'b0, push} - {1'b0, pop};
        end
    end

    assign out_valid = |held;
    assign out_data = read_slot ? slot1 : slot0;

endmodule
