// Position walk check of release 1.5

`timescale 1ns/1ps

// Where remaining takes pending with the current position not selected, pending[0] must be 0, because
// position 0 is the first one walked and is taken when it is selected. A change that breaks this makes
// the top's surviving mutant 26 (pending[0] stuck at 0 there) a real fault. Bound into the RTL only.
module lp_align_check (
    input logic clk,
    input logic reset,
    input logic scan_en,
    input logic advance,
    input logic group_done,
    input logic at_selected,
    input logic first_pending
);

    localparam int PRINTS = 10;

    bit reset_taken = 1'b0;
    int judged = 0;
    int failures = 0;

    // check every edge that loads remaining
    always @(posedge clk) begin
        if (reset_taken && ((advance & ~group_done) | scan_en) === 1'b1 && at_selected === 1'b0) begin
            judged++;
            if (first_pending !== 1'b0) begin
                failures++;
                if (failures <= PRINTS)
                    $display("align check: %m at %0.3f ns: remaining takes pending with pending[0] = %b and the position not selected",
                             $realtime, first_pending);
            end
        end
        if (reset === 1'b1 && !reset_taken)
            reset_taken = 1'b1;
    end

    // report the lane's count
    final $display("align checks: %m %0d edges judged, %0d failed", judged, failures);

endmodule

bind lane_align lp_align_check u_lp_align_check (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .advance       (advance),
    .group_done    (group_done),
    .at_selected   (at_selected),
    .first_pending (pending[0])
);
