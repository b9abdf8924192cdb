// Reset synchronizer

module reset_sync (
    input  wire clk,
    input  wire rst_n,
    output wire sync_rst_n
);

    // The first stage samples rst_n, which is asynchronous to clk. It must
    // never end a scan chain, so that scan_out never carries its metastable
    // value.
    reg first_stage;
    reg second_stage;

    always @(posedge clk) begin
        first_stage <= rst_n;
        second_stage <= first_stage;
    end

    assign sync_rst_n = second_stage;

endmodule
