// Simulation model of the 256x256 SRAM macro

module fakeram7_256x256 (
    output reg  [255:0] rd_out,
    input  wire [7:0]   addr_in,
    input  wire         we_in,
    input  wire [255:0] wd_in,
    input  wire         clk,
    input  wire         ce_in
);

    reg [255:0] memory [0:255];

    // Read the old word and store the new one
    // A write replaces the whole word, since the macro has no write mask. The output is unknown
    // after an edge with ce_in low, as the macro's is.
    always @(posedge clk) begin
        if (ce_in) begin
            rd_out <= memory[addr_in];
            if (we_in) begin
                memory[addr_in] <= wd_in;
            end
        end else begin
            rd_out <= {256{1'bx}};
        end
    end

endmodule
