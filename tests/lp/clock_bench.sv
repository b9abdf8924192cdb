// SRAM clock bench of release 1.5

`timescale 1ns/1ps

package lp_clock_results;

    localparam int LANES = 8;
    localparam int SRAMS = 8;
    localparam int CHECKS = 6;
    localparam int PRINTS = 10;

    // failure kinds
    localparam int READ_MISSED = 0, WRITE_MISSED = 1, NO_ENABLE = 2, NOT_NEEDED = 3, DOUBLE_EDGE = 4,
                   UNKNOWN = 5;

    int cycles [LANES];
    int rows [LANES];
    int test_cycles [LANES];
    int clocked [LANES][SRAMS];
    int group_enabled [LANES][2];
    int failures [LANES][CHECKS];
    int sram_failures [LANES][SRAMS];
    int checked [LANES];
    int failed [LANES];
    bit armed [LANES];

    function automatic string check_name(int kind);
        case (kind)
            READ_MISSED: return "read of a slice without its clock";
            WRITE_MISSED: return "write without its clock";
            NO_ENABLE: return "clock edge with ce_in low";
            NOT_NEEDED: return "clock edge with neither read nor write";
            DOUBLE_EDGE: return "more than one edge in a cycle";
            default: return "unknown value";
        endcase
    endfunction

endpackage

// One lane's eight SRAMs
// The row, ce_in and we_in are taken in the middle of the cycle before the edge, so that they are the
// values that the edge samples, whatever delta the gated clock rises in.
module lp_sram_clocks #(
    parameter int LANE = 0
) (
    input logic       clk,
    input logic       rst_n,
    input logic       scan_en,
    input logic       valid6,
    input logic       group6,
    input logic [7:0] start6,
    input logic [6:0] step6,
    input logic [3:0] bits6,
    input logic [7:0] ram_clk,
    input logic [7:0] ram_ce,
    input logic [7:0] ram_we
);

    import lp_clock_results::*;

    // row and pins held for the next edge
    logic       held_valid;
    logic       held_group;
    logic [7:0] held_start;
    logic [6:0] held_step;
    logic [3:0] held_bits;
    logic [7:0] held_ce;
    logic [7:0] held_we;
    logic [7:0] held_clk;
    logic       held_scan;

    int  edges [SRAMS];
    int  unknown_edges [SRAMS];
    bit  reset_seen;
    int  cycle;
    int  prints;
    bit  sram_failed;

    // Find the slices that hold a row's positions
    // Position i lies at start + i * (2 * step + 1), modulo the 256 bits of the block, and every 64 bits
    // are one slice. A key has at most eight positions, as many as the mask has.
    function automatic logic [3:0] row_slices(logic [7:0] start, logic [6:0] step, logic [3:0] bits);
        logic [3:0] slices = '0;
        int stride = 2 * int'(step) + 1;
        for (int i = 0; i < 8 && i < int'(bits); i++)
            slices[((int'(start) + i * stride) % 256) / 64] = 1'b1;
        return slices;
    endfunction

    function automatic void fail(int kind, int sram);
        failures[LANE][kind]++;
        sram_failed = 1'b1;
        prints++;
        if (prints <= PRINTS)
            $error("clock bench: lane %0d SRAM %0d cycle %0d: %s (row valid %b group %b start %0d step %0d bits %0d, %s)",
                   LANE, sram, cycle, check_name(kind), held_valid, held_group, held_start, held_step, held_bits,
                   $sformatf("ce %b, we %b, edges %0d", held_ce[sram], held_we[sram], edges[sram]));
    endfunction

    // count the edges of each SRAM clock pin
    for (genvar sram = 0; sram < SRAMS; sram++) begin : gen_sram
        always @(posedge ram_clk[sram]) begin
            if (ram_clk[sram] === 1'b1)
                edges[sram]++;
            else
                unknown_edges[sram]++;
        end
    end

    // judge the cycle that has just ended
    task automatic judge();
        logic [3:0] slices;
        bit row_known;

        cycles[LANE]++;
        row_known = held_valid === 1'b0 || (held_valid === 1'b1 && !$isunknown({held_group, held_start, held_step, held_bits}));
        slices = (held_valid === 1'b1 && row_known) ? row_slices(held_start, held_step, held_bits) : 4'd0;
        if (held_valid === 1'b1)
            rows[LANE]++;
        if (held_scan === 1'b1)
            test_cycles[LANE]++;

        // count the cycles in which release 1.4 enabled each whole group
        for (int group = 0; group < 2; group++)
            if ((held_valid === 1'b1 && held_group == group) || held_we[4 * group] === 1'b1)
                group_enabled[LANE][group]++;

        for (int sram = 0; sram < SRAMS; sram++) begin
            bit read = held_valid === 1'b1 && held_group == sram / 4 && slices[sram % 4];
            bit write = held_we[sram] === 1'b1;
            bit clocked_now = edges[sram] > 0;

            sram_failed = 1'b0;
            checked[LANE]++;
            if (clocked_now)
                clocked[LANE][sram]++;

            if (!row_known || $isunknown({held_we[sram], held_ce[sram], held_clk[sram], held_scan})
                || unknown_edges[sram] > 0)
                fail(UNKNOWN, sram);
            if (read && !clocked_now)
                fail(READ_MISSED, sram);
            if (write && !clocked_now)
                fail(WRITE_MISSED, sram);
            if (clocked_now && held_scan === 1'b0 && held_ce[sram] !== 1'b1)
                fail(NO_ENABLE, sram);
            if (clocked_now && held_scan === 1'b0 && !read && !write)
                fail(NOT_NEEDED, sram);
            if (edges[sram] > 1)
                fail(DOUBLE_EDGE, sram);
            if (sram_failed) begin
                failed[LANE]++;
                sram_failures[LANE][sram]++;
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
        held_start = start6;
        held_step = step6;
        held_bits = bits6;
        held_ce = ram_ce;
        held_we = ram_we;
        held_clk = ram_clk;
        held_scan = scan_en;
        for (int sram = 0; sram < SRAMS; sram++) begin
            edges[sram] = 0;
            unknown_edges[sram] = 0;
        end
    end

endmodule

// The eight lanes, bound into the locked testbench
module lp_clock_bench;

    import lp_clock_results::*;

    // lane instances, written by tests/lp/clock_taps.py for the RTL or a netlist
    `include "lp_clock_taps.svh"

    string test_name;

    // Print the cycles, rows and clocked cycles of each lane, then the checks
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
        $display("clock table %s: lane, cycles, rows, then the cycles in which SRAM 0 to 7 is clocked", test_name);
        for (int lane = 0; lane < LANES; lane++) begin
            line = $sformatf("clock count  %0d %6d %6d", lane, cycles[lane], rows[lane]);
            for (int sram = 0; sram < SRAMS; sram++)
                line = {line, $sformatf(" %6d", clocked[lane][sram])};
            $display("%s", line);
        end
        $display("clock table %s: lane, then the share of cycles in which SRAM 0 to 7 is clocked", test_name);
        for (int lane = 0; lane < LANES; lane++) begin
            line = $sformatf("clock share  %0d", lane);
            for (int sram = 0; sram < SRAMS; sram++)
                line = {line, $sformatf(" %5.1f%%", cycles[lane] > 0 ? 100.0 * clocked[lane][sram] / cycles[lane] : 0.0)};
            $display("%s", line);
        end
        $display("clock table %s: lane, then the share of cycles in which release 1.4 enabled group 0 and 1", test_name);
        for (int lane = 0; lane < LANES; lane++)
            $display("clock group  %0d %5.1f%% %5.1f%%", lane,
                     cycles[lane] > 0 ? 100.0 * group_enabled[lane][0] / cycles[lane] : 0.0,
                     cycles[lane] > 0 ? 100.0 * group_enabled[lane][1] / cycles[lane] : 0.0);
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
            for (int sram = 0; sram < SRAMS; sram++)
                line = {line, $sformatf(" %6d", sram_failures[lane][sram])};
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

bind mrtf_tb lp_clock_bench u_lp_clock_bench ();
