#!/usr/bin/env python3
"""Write rtl/mrtf_top.v for a lane count.

Verilog cannot make a port depend on a parameter, and the lane ports carry
the lane number in their names, so the top level is written by this script
for the chosen LANES (6 or 8) and committed with it. No release's patch
changes it, so every release builds on it at either count (make
lp-six-lanes builds and elaborates release 1.5.2 and release 1.6 at both).
"""

import argparse
import sys

COLUMN_PORTS = [
    ("input", 1, "valid"),
    ("input", 64, "data"),
    ("input", 1, "null"),
    ("output", 1, "ready"),
]

SELECTION_PORTS = [
    ("input", 1, "valid"),
    ("input", 64, "mask"),
    ("input", 4, "dense"),
    ("input", 6, "rows"),
    ("input", 1, "first"),
    ("output", 1, "ready"),
]

RESULT_PORTS = [
    ("output", 1, "valid"),
    ("output", 1, "pass"),
    ("output", 16, "offset"),
    ("input", 1, "ready"),
]


def lane_ports():
    """The lane's port names without the lane prefix, in pin order."""
    ports = []
    for column in range(4):
        for direction, width, name in COLUMN_PORTS:
            ports.append((direction, width, f"col{column}_{name}"))
    for direction, width, name in SELECTION_PORTS:
        ports.append((direction, width, f"sel_{name}"))
    for direction, width, name in RESULT_PORTS:
        ports.append((direction, width, f"res_{name}"))
    return ports


def declaration(direction, width, name):
    kind = "input  wire" if direction == "input" else "output wire"
    size = f"[{width - 1}:0]" if width > 1 else ""
    return f"    {kind} {size:<7} {name}"


def connection(port, signal, width=18):
    return f"        .{port:<{width}} ({signal})"


def top(lanes):
    lines = []
    emit = lines.append

    emit("// Marialite-RTF top level")
    emit(f"// Written by scripts/gen_mrtf_top.py for LANES = {lanes}. Change the script and run it again")
    emit("// rather than editing this file.")
    emit("")
    emit("module mrtf_top #(")
    emit(f"    parameter LANES = {lanes}")
    emit(") (")

    ports = [
        declaration("input", 1, "clk"),
        declaration("input", 1, "scan_clk"),
        declaration("input", 1, "rst_n"),
        declaration("input", 1, "scan_mode"),
        declaration("input", 1, "scan_en"),
        "    // The top's own chain inputs are read only once the chains are stitched\n"
        "    /* verilator lint_off UNUSEDSIGNAL */\n"
        "    input  wire [8*LANES+3:0] scan_in",
        "    /* verilator lint_on UNUSEDSIGNAL */\n"
        "    output wire [8*LANES+3:0] scan_out",
    ]
    for lane in range(lanes):
        for direction, width, name in lane_ports():
            ports.append(declaration(direction, width, f"lane{lane}_{name}"))
    ports += [
        declaration("input", 1, "pstat_valid"),
        declaration("input", 64, "pstat_data"),
        declaration("input", 1, "pstat_last"),
        declaration("output", 1, "pstat_ready"),
        declaration("output", 1, "skip_valid"),
        declaration("output", 1, "skip_page"),
        declaration("input", 1, "skip_ready"),
    ]
    emit(",\n".join(ports))
    emit(");")
    emit("")

    emit("    wire             core_clk;")
    emit("    wire [LANES-1:0] lane_rst_n;")
    emit("    wire             port_rst_n;")
    emit("    wire             core_rst_n;")
    emit("")
    emit("    // Clock, reset and scan entry")
    emit("    top_clocking #(")
    emit("        .LANES (LANES)")
    emit("    ) u_clocking (")
    emit(",\n".join([
        connection("clk", "clk", 10),
        connection("scan_clk", "scan_clk", 10),
        connection("scan_mode", "scan_mode", 10),
        connection("rst_n", "rst_n", 10),
        connection("core_clk", "core_clk", 10),
        connection("lane_rst_n", "lane_rst_n", 10),
        connection("port_rst_n", "port_rst_n", 10),
        connection("core_rst_n", "core_rst_n", 10),
    ]))
    emit("    );")
    emit("")

    emit("    // Tie the top's own chains until they are stitched in the layout")
    emit("    assign scan_out[8*LANES+3:8*LANES] = 4'b0000;")
    emit("")

    emit("""\
    wire [1:0]   key_count;
    wire [15:0]  key_type;
    wire         null_aware;
    wire         filter_valid;
    wire         keys_write;
    wire [1:0]   keys_count;
    wire [15:0]  keys_type;
    wire         keys_null_aware;
    wire         valid_clear;
    wire         valid_set;
    wire         credit_available;
    wire         credit_take;
    wire         stat_clear;
    wire         stat_min;
    wire         stat_max;
    wire         stat_counts;
    wire         stat_last;
    wire [1:0]   stat_position;
    wire         stat_null_aware;
    wire         stat_filter_valid;
    wire         stage_valid;
    wire         stage_block;
    wire [10:0]  stage_addr;
    wire         stage_high;
    wire [63:0]  low_value;
    wire [3:0]   low_type;
    wire [63:0]  high_value;
    wire [3:0]   high_type;
    wire [63:0]  low_normalized;
    wire [63:0]  high_normalized;
    wire [255:0] summary_min;
    wire [255:0] summary_max;
    wire [3:0]   summary_has_value;
    wire [3:0]   summary_has_null;
    wire         beat_valid;
    wire         beat_block;
    wire [10:0]  beat_addr;
    wire [63:0]  beat_data;
    wire         source_valid;
    wire         source_block;
    wire [10:0]  source_addr;
    wire [63:0]  source_data;

    wire [LANES-1:0]    lane_cfg_valid;
    wire [LANES-1:0]    lane_cfg_block;
    wire [11*LANES-1:0] lane_cfg_addr;
    wire [64*LANES-1:0] lane_cfg_data;

    // Page-statistics port and parser
    top_pstat u_pstat (
        .clk               (core_clk),
        .port_rst_n        (port_rst_n),
        .core_rst_n        (core_rst_n),
        .pstat_valid       (pstat_valid),
        .pstat_data        (pstat_data),
        .pstat_last        (pstat_last),
        .pstat_ready       (pstat_ready),
        .key_count         (key_count),
        .key_type          (key_type),
        .null_aware        (null_aware),
        .filter_valid      (filter_valid),
        .keys_write        (keys_write),
        .keys_count        (keys_count),
        .keys_type         (keys_type),
        .keys_null_aware   (keys_null_aware),
        .valid_clear       (valid_clear),
        .valid_set         (valid_set),
        .credit_available  (credit_available),
        .credit_take       (credit_take),
        .stat_clear        (stat_clear),
        .stat_min          (stat_min),
        .stat_max          (stat_max),
        .stat_counts       (stat_counts),
        .stat_last         (stat_last),
        .stat_position     (stat_position),
        .stat_null_aware   (stat_null_aware),
        .stat_filter_valid (stat_filter_valid),
        .cfg_valid         (stage_valid),
        .cfg_block         (stage_block),
        .cfg_addr          (stage_addr),
        .cfg_high          (stage_high),
        .low_value         (low_value),
        .low_type          (low_type),
        .high_value        (high_value),
        .high_type         (high_type)
    );

    // Settings and summaries
    top_config u_config (
        .clk               (core_clk),
        .core_rst_n        (core_rst_n),
        .scan_en           (scan_en),
        .keys_write        (keys_write),
        .keys_count        (keys_count),
        .keys_type         (keys_type),
        .keys_null_aware   (keys_null_aware),
        .valid_clear       (valid_clear),
        .valid_set         (valid_set),
        .key_count         (key_count),
        .key_type          (key_type),
        .null_aware        (null_aware),
        .filter_valid      (filter_valid),
        .stage_valid       (stage_valid),
        .stage_block       (stage_block),
        .stage_addr        (stage_addr),
        .stage_high        (stage_high),
        .low_normalized    (low_normalized),
        .high_normalized   (high_normalized),
        .beat_valid        (beat_valid),
        .beat_block        (beat_block),
        .beat_addr         (beat_addr),
        .beat_data         (beat_data),
        .written_valid     (source_valid),
        .written_block     (source_block),
        .written_addr      (source_addr),
        .written_data      (source_data),
        .summary_min       (summary_min),
        .summary_max       (summary_max),
        .summary_has_value (summary_has_value),
        .summary_has_null  (summary_has_null)
    );

    // Broadcast to the lanes
    top_broadcast #(
        .LANES (LANES)
    ) u_broadcast (
        .clk          (core_clk),
        .core_rst_n   (core_rst_n),
        .scan_en      (scan_en),
        .beat_valid   (beat_valid),
        .beat_block   (beat_block),
        .beat_addr    (beat_addr),
        .beat_data    (beat_data),
        .source_valid (source_valid),
        .source_block (source_block),
        .source_addr  (source_addr),
        .source_data  (source_data),
        .lane_valid   (lane_cfg_valid),
        .lane_block   (lane_cfg_block),
        .lane_addr    (lane_cfg_addr),
        .lane_data    (lane_cfg_data)
    );

    // Page pruning and skip port
    top_prune u_prune (
        .clk               (core_clk),
        .port_rst_n        (port_rst_n),
        .core_rst_n        (core_rst_n),
        .scan_en           (scan_en),
        .stat_clear        (stat_clear),
        .stat_min          (stat_min),
        .stat_max          (stat_max),
        .stat_counts       (stat_counts),
        .stat_last         (stat_last),
        .stat_position     (stat_position),
        .stat_null_aware   (stat_null_aware),
        .stat_filter_valid (stat_filter_valid),
        .low_value         (low_value),
        .low_type          (low_type),
        .high_value        (high_value),
        .high_type         (high_type),
        .low_normalized    (low_normalized),
        .high_normalized   (high_normalized),
        .summary_min       (summary_min),
        .summary_max       (summary_max),
        .summary_has_value (summary_has_value),
        .summary_has_null  (summary_has_null),
        .credit_available  (credit_available),
        .credit_take       (credit_take),
        .skip_valid        (skip_valid),
        .skip_page         (skip_page),
        .skip_ready        (skip_ready)
    );
""")

    for lane in range(lanes):
        emit(f"    // Lane {lane}")
        emit(f"    mrtf_lane u_lane{lane} (")
        wires = [
            connection("clk", "core_clk"),
            connection("rst_n", f"lane_rst_n[{lane}]"),
            connection("scan_en", "scan_en"),
            connection("scan_in", f"scan_in[{8 * lane + 7}:{8 * lane}]"),
            connection("scan_out", f"scan_out[{8 * lane + 7}:{8 * lane}]"),
        ]
        for _, _, name in lane_ports():
            wires.append(connection(name, f"lane{lane}_{name}"))
        wires += [
            connection("cfg_valid", f"lane_cfg_valid[{lane}]"),
            connection("cfg_block", f"lane_cfg_block[{lane}]"),
            connection("cfg_addr", f"lane_cfg_addr[{11 * lane + 10}:{11 * lane}]"),
            connection("cfg_data", f"lane_cfg_data[{64 * lane + 63}:{64 * lane}]"),
        ]
        emit(",\n".join(wires))
        emit("    );")
        emit("")

    emit("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("lanes", type=int, choices=(6, 8), help="number of probe lanes")
    parser.add_argument("output", help="file to write, usually rtl/mrtf_top.v")
    args = parser.parse_args()
    with open(args.output, "w") as handle:
        handle.write(top(args.lanes))
    print(f"wrote {args.output} for {args.lanes} lanes", file=sys.stderr)


if __name__ == "__main__":
    main()
