// SRAM clock bench of release 1.6

`timescale 1ns/1ps

package wide_clock_results;

    localparam int LANES = 8;
    localparam int MACROS = 2;
    localparam int CHECKS = 6;
    localparam int PRINTS = 10;

    // failure kinds
    localparam int READ_MISSED = 0, WRITE_MISSED = 1, NO_ENABLE = 2, NOT_NEEDED = 3, DOUBLE_EDGE = 4,
                   UNKNOWN = 5;

    int cycles [LANES];
    int rows [LANES];
    int test_cycles [LANES];
    int reads [LANES][MACROS];
    int writes [LANES][MACROS];
    int clocked [LANES][MACROS];
    int failures [LANES][CHECKS];
    int macro_failures [LANES][MACROS];
    int checked [LANES];
    int failed [LANES];
    bit armed [LANES];

    function automatic string check_name(int kind);
        case (kind)
            READ_MISSED: return "read of the group without its clock";
            WRITE_MISSED: return "write without its clock";
            NO_ENABLE: return "clock edge with ce_in low";
            NOT_NEEDED: return "clock edge with neither read nor write";
            DOUBLE_EDGE: return "more than one edge in a cycle";
            default: return "unknown value";
        endcase
    endfunction

endpackage

// One lane's two macros
// The row, ce_in and we_in are taken in the middle of the cycle before the edge, so that they are the
// values that the edge samples, whatever delta the gated clock rises in.
module wide_sram_clocks #(
    parameter int LANE = 0
) (
    input logic       clk,
    input logic       rst_n,
    input logic       scan_en,
    input logic       valid6,
    input logic       group6,
    input logic [1:0] ram_clk,
    input logic [1:0] ram_ce,
    input logic [1:0] ram_we
);

    import wide_clock_results::*;

    // row and pins held for the next edge
    logic       held_valid;
    logic       held_group;
    logic [1:0] held_ce;
    logic [1:0] held_we;
    logic [1:0] held_clk;
    logic       held_scan;

    int edges [MACROS];
    int unknown_edges [MACROS];
    bit reset_seen;
    int cycle;
    int prints;
    bit macro_failed;

    function automatic void fail(int kind, int macro);
        failures[LANE][kind]++;
        macro_failed = 1'b1;
        prints++;
        if (prints <= PRINTS)
            $error("clock bench: lane %0d macro %0d cycle %0d: %s (row valid %b group %b, ce %b, we %b, edges %0d)",
                   LANE, macro, cycle, check_name(kind), held_valid, held_group, held_ce[macro], held_we[macro],
                   edges[macro]);
    endfunction

    // count the edges of each macro's clock pin
    for (genvar macro = 0; macro < MACROS; macro++) begin : gen_macro
        always @(posedge ram_clk[macro]) begin
            if (ram_clk[macro] === 1'b1)
                edges[macro]++;
            else
                unknown_edges[macro]++;
        end
    end

    // judge the cycle that has just ended
    task automatic judge();
        bit row_known;

        cycles[LANE]++;
        row_known = held_valid === 1'b0 || (held_valid === 1'b1 && !$isunknown(held_group));
        if (held_valid === 1'b1)
            rows[LANE]++;
        if (held_scan === 1'b1)
            test_cycles[LANE]++;

        for (int macro = 0; macro < MACROS; macro++) begin
            bit read = held_valid === 1'b1 && held_group === 1'(macro);
            bit write = held_we[macro] === 1'b1;
            bit clocked_now = edges[macro] > 0;

            macro_failed = 1'b0;
            checked[LANE]++;
            if (read)
                reads[LANE][macro]++;
            if (write)
                writes[LANE][macro]++;
            if (clocked_now)
                clocked[LANE][macro]++;

            if (!row_known || $isunknown({held_we[macro], held_ce[macro], held_clk[macro], held_scan})
                || unknown_edges[macro] > 0)
                fail(UNKNOWN, macro);
            if (read && !clocked_now)
                fail(READ_MISSED, macro);
            if (write && !clocked_now)
                fail(WRITE_MISSED, macro);
            if (clocked_now && held_scan === 1'b0 && held_ce[macro] !== 1'b1)
                fail(NO_ENABLE, macro);
            if (clocked_now && held_scan === 1'b0 && !read && !write)
                fail(NOT_NEEDED, macro);
            if (edges[macro] > 1)
                fail(DOUBLE_EDGE, macro);
            if (macro_failed) begin
                failed[LANE]++;
                macro_failures[LANE][macro]++;
            end
        end
    endtask

    // Start once the lane has been in reset and every watched pin is known, since each register
    // starts unknown.
    always @(negedge clk) begin
        if (rst_n === 1'b0)
            reset_seen = 1'b1;
        if (armed[LANE]) begin
            cycle++;
            judge();
        end else if (reset_seen && !$isunknown({valid6, ram_ce, ram_we, ram_clk, scan_en})) begin
            armed[LANE] = 1'b1;
        end

        held_valid = valid6;
        held_group = group6;
        held_ce = ram_ce;
        held_we = ram_we;
        held_clk = ram_clk;
        held_scan = scan_en;
        for (int macro = 0; macro < MACROS; macro++) begin
            edges[macro] = 0;
            unknown_edges[macro] = 0;
        end
    end

endmodule

// The eight lanes, bound into the locked testbench
module wide_clock_bench;

    import wide_clock_results::*;

    // lane instances, written by tests/wide/clock_taps.py for the RTL or a netlist
    `include "wide_clock_taps.svh"

    string test_name;

    function automatic real share(int count, int total);
        return total > 0 ? 100.0 * count / total : 0.0;
    endfunction

    // Print the cycles, rows, reads, writes and clocked cycles of each lane, then the checks
    final begin
        int busiest;
        int all_checked;
        int all_failed;
        string line;

        busiest = 0;
        all_checked = 0;
        all_failed = 0;
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        $display("clock table %s: lane, cycles, rows, reads of group 0 and 1, writes of group 0 and 1, %s",
                 test_name, "cycles in which macro 0 and 1 is clocked");
        for (int lane = 0; lane < LANES; lane++)
            $display("clock count  %0d %6d %6d %6d %6d %6d %6d %6d %6d", lane, cycles[lane], rows[lane],
                     reads[lane][0], reads[lane][1], writes[lane][0], writes[lane][1], clocked[lane][0],
                     clocked[lane][1]);
        $display("clock table %s: lane, share of cycles in which macro 0 and macro 1 is clocked, then their mean",
                 test_name);
        for (int lane = 0; lane < LANES; lane++)
            $display("clock share  %0d %5.1f%% %5.1f%% %5.1f%%", lane,
                     share(clocked[lane][0], cycles[lane]), share(clocked[lane][1], cycles[lane]),
                     share(clocked[lane][0] + clocked[lane][1], 2 * cycles[lane]));
        for (int lane = 1; lane < LANES; lane++)
            if (rows[lane] > rows[busiest])
                busiest = lane;
        $display("clock bench: lane %0d probes most, %0d rows in %0d cycles", busiest, rows[busiest], cycles[busiest]);

        // tally the checks
        for (int lane = 0; lane < LANES; lane++) begin
            if (!armed[lane]) begin
                $error("clock bench: lane %0d never left reset with known pins, so it was not checked", lane);
                all_checked++;
                all_failed++;
            end
            if (test_cycles[lane] > 0)
                $display("clock bench: lane %0d had scan_en high in %0d cycles, where edges need no enable", lane,
                         test_cycles[lane]);
            all_checked += checked[lane];
            all_failed += failed[lane];
        end
        for (int lane = 0; lane < LANES; lane++) begin
            if (failed[lane] == 0)
                continue;
            line = $sformatf("clock failed %0d", lane);
            for (int macro = 0; macro < MACROS; macro++)
                line = {line, $sformatf(" %6d", macro_failures[lane][macro])};
            $display("%s", line);
        end
        for (int kind = 0; kind < CHECKS; kind++) begin
            int count;
            count = 0;
            for (int lane = 0; lane < LANES; lane++)
                count += failures[lane][kind];
            $display("clock check %0d, %s: %0d failures", kind + 1, check_name(kind), count);
        end
        $display("clock checks: %0d passed, %0d failed", all_checked - all_failed, all_failed);
    end

endmodule

bind mrtf_tb wide_clock_bench u_wide_clock_bench ();
