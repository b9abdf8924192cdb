// Clock and reset entry

module top_clocking #(
    parameter LANES = 8
) (
    input  wire             clk,
    input  wire             scan_clk,
    input  wire             scan_mode,
    input  wire             rst_n,
    output wire             core_clk,
    output wire [LANES-1:0] lane_rst_n,
    output wire             port_rst_n,
    output wire             core_rst_n
);

    wire sync_rst_n;

    // Select the scan clock in scan mode
    clock_mux u_clock_mux (
        .clk0    (clk),
        .clk1    (scan_clk),
        .select  (scan_mode),
        .clk_out (core_clk)
    );

    // Synchronize the reset
    reset_sync u_reset_sync (
        .clk        (core_clk),
        .rst_n      (rst_n),
        .sync_rst_n (sync_rst_n)
    );

    // Register one reset for each lane
    // These registers are placed in the channel beside their lane, so
    // synthesis must keep them apart.
    reg [LANES-1:0] lane_reset;

    always @(posedge core_clk) begin
        lane_reset <= {LANES{sync_rst_n}};
    end

    assign lane_rst_n = lane_reset;

    // Derive the top's own resets
    // Ready and valid outputs are reset by either copy, so they are low
    // for the whole time that the logic behind them is in reset.
    reg top_reset;
    reg top_reset_delayed;

    always @(posedge core_clk) begin
        top_reset <= sync_rst_n;
        top_reset_delayed <= top_reset;
    end

    assign port_rst_n = top_reset & top_reset_delayed;
    assign core_rst_n = top_reset_delayed;

endmodule
