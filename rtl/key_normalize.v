// Key normalization

module key_normalize (
    input  wire [3:0]  key_type,
    input  wire [63:0] value,
    output reg  [63:0] normalized
);

    // Invert the sign bit of the signed forms
    wire [63:0] signed8 = {~value[7], {55{value[7]}}, value[7:0]};
    wire [63:0] signed16 = {~value[15], {47{value[15]}}, value[15:0]};
    wire [63:0] signed32 = {~value[31], {31{value[31]}}, value[31:0]};
    wire [63:0] signed64 = {~value[63], value[62:0]};

    // Make float32 canonical and ordered
    wire single_nan = (&value[30:23]) & (|value[22:0]);
    wire single_zero = ~|value[30:0];
    wire [31:0] single_canonical = single_nan ? 32'h7fc00000 : (single_zero ? 32'h00000000 : value[31:0]);
    wire [31:0] single_ordered = single_canonical[31] ? ~single_canonical : {1'b1, single_canonical[30:0]};

    // Make float64 canonical and ordered
    wire double_nan = (&value[62:52]) & (|value[51:0]);
    wire double_zero = ~|value[62:0];
    wire [63:0] double_canonical = double_nan ? 64'h7ff8000000000000 : (double_zero ? 64'h0 : value);
    wire [63:0] double_ordered = double_canonical[63] ? ~double_canonical : {1'b1, double_canonical[62:0]};

    // Select by type code
    always @(*) begin
        case (key_type)
            4'd0: normalized = signed8;
            4'd1: normalized = signed16;
            4'd2: normalized = signed32;
            4'd3: normalized = signed64;
            4'd4: normalized = {56'd0, value[7:0]};
            4'd5: normalized = {48'd0, value[15:0]};
            4'd6: normalized = {32'd0, value[31:0]};
            4'd7: normalized = value;
            4'd8: normalized = signed32;
            4'd9: normalized = signed32;
            4'd10: normalized = signed64;
            4'd11: normalized = signed64;
            4'd12: normalized = {32'd0, single_ordered};
            4'd13: normalized = double_ordered;
            default: normalized = value;
        endcase
    end

endmodule
