// Simulation model of the 256x64 SRAM macro

module fakeram_256x64 (
    output reg  [63:0] rd_out,
    input  wire [7:0]  addr_in,
    input  wire        we_in,
    input  wire [63:0] wd_in,
    input  wire        clk,
    input  wire        ce_in
);

    reg [63:0] memory [0:255];

    // Read the old word and store the new one
    // A write replaces the word, where the platform's model ORs it in. The
    // output is unknown after an edge with ce_in low, as the macro's is.
    always @(posedge clk) begin
        if (ce_in) begin
            rd_out <= memory[addr_in];
            if (we_in) begin
                memory[addr_in] <= wd_in;
            end
        end else begin
            rd_out <= {64{1'bx}};
        end
    end

endmodule
