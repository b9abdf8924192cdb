// Reset X-check testbench

`timescale 1ns/1ps

`define LANE_COLUMN(L, K) \
    .lane``L``_col``K``_valid(col_valid[L][K]), \
    .lane``L``_col``K``_data(col_data[L][K]), \
    .lane``L``_col``K``_null(1'b0), \
    .lane``L``_col``K``_ready(col_ready[L][K])

`define LANE_PORTS(L) \
    `LANE_COLUMN(L, 0), `LANE_COLUMN(L, 1), `LANE_COLUMN(L, 2), `LANE_COLUMN(L, 3), \
    .lane``L``_sel_valid(sel_valid[L]), \
    .lane``L``_sel_mask(64'hf), \
    .lane``L``_sel_dense(4'h0), \
    .lane``L``_sel_rows(6'd4), \
    .lane``L``_sel_first(1'b1), \
    .lane``L``_sel_ready(sel_ready[L]), \
    .lane``L``_res_valid(res_valid[L]), \
    .lane``L``_res_pass(res_pass[L]), \
    .lane``L``_res_offset(), \
    .lane``L``_res_ready(1'b1)

module xcheck_tb;

    localparam int LANES = 8;
    localparam real PERIOD = 0.9375;
    localparam int SETTLE = 4;
    localparam int IDLE = 100;
    localparam int DRAIN = 60;
    localparam int ROWS = 4;

    // Ports by group
    // The X check covers every ready and valid output, skip_page, and res_pass
    // while res_valid is high. Their names are kept for the report.
    localparam int GROUPS = 2 * LANES + 2;

    logic clk = 1'b0;
    logic rst_n = 1'b1;
    logic col_valid [LANES][4];
    logic [63:0] col_data [LANES][4];
    wire col_ready [LANES][4];
    logic sel_valid [LANES];
    wire sel_ready [LANES];
    wire res_valid [LANES];
    wire res_pass [LANES];
    logic pstat_valid = 1'b0;
    logic [63:0] pstat_data = '0;
    logic pstat_last = 1'b0;
    wire pstat_ready;
    wire skip_valid;
    wire skip_page;
    wire [8*LANES+3:0] scan_out;

    mrtf_top dut (
        .clk(clk),
        .scan_clk(1'b0),
        .rst_n(rst_n),
        .scan_mode(1'b0),
        .scan_en(1'b0),
        .scan_in('0),
        .scan_out(scan_out),
        `LANE_PORTS(0), `LANE_PORTS(1), `LANE_PORTS(2), `LANE_PORTS(3),
        `LANE_PORTS(4), `LANE_PORTS(5), `LANE_PORTS(6), `LANE_PORTS(7),
        .pstat_valid(pstat_valid),
        .pstat_data(pstat_data),
        .pstat_last(pstat_last),
        .pstat_ready(pstat_ready),
        .skip_valid(skip_valid),
        .skip_page(skip_page),
        .skip_ready(1'b1)
    );

    always #(PERIOD / 2) clk = ~clk;

    int cycle = -1000;
    bit checking = 1'b0;
    int results [LANES];
    int decisions = 0;
    int x_count [GROUPS];
    string x_first [GROUPS];

    function automatic string group_name(int group);
        if (group < LANES)
            return $sformatf("lane%0d ready (col0 to col3, sel)", group);
        if (group < 2 * LANES)
            return $sformatf("lane%0d result (res_valid, res_pass)", group - LANES);
        if (group == 2 * LANES)
            return "pstat_ready";
        return "skip (skip_valid, skip_page)";
    endfunction

    // Record an X or Z on one port
    function automatic void note(int group, string port, logic value);
        if (!$isunknown(value))
            return;
        if (x_count[group] == 0)
            x_first[group] = $sformatf("%s is %b in cycle %0d", port, value, cycle);
        x_count[group]++;
    endfunction

    // count cycles from the rise of rst_n
    always @(posedge clk) begin
        cycle <= cycle + 1;
        for (int lane = 0; lane < LANES; lane++)
            if (checking && res_valid[lane] === 1'b1)
                results[lane]++;
        if (checking && skip_valid === 1'b1)
            decisions++;
    end

    // check the ports in the middle of every cycle
    always @(negedge clk) begin
        if (checking) begin
            for (int lane = 0; lane < LANES; lane++) begin
                for (int column = 0; column < 4; column++)
                    note(lane, $sformatf("lane%0d_col%0d_ready", lane, column), col_ready[lane][column]);
                note(lane, $sformatf("lane%0d_sel_ready", lane), sel_ready[lane]);
                note(LANES + lane, $sformatf("lane%0d_res_valid", lane), res_valid[lane]);
                if (res_valid[lane] === 1'b1)
                    note(LANES + lane, $sformatf("lane%0d_res_pass", lane), res_pass[lane]);
            end
            note(2 * LANES, "pstat_ready", pstat_ready);
            note(2 * LANES + 1, "skip_valid", skip_valid);
            note(2 * LANES + 1, "skip_page", skip_page);
        end
    end

    // Send one beat and wait for its transfer
    task automatic column_beat(int lane, int column, logic [63:0] value);
        col_valid[lane][column] = 1'b1;
        col_data[lane][column] = value;
        do @(posedge clk); while (col_ready[lane][column] !== 1'b1);
        @(negedge clk);
        col_valid[lane][column] = 1'b0;
    endtask

    task automatic selection_beat(int lane);
        sel_valid[lane] = 1'b1;
        do @(posedge clk); while (sel_ready[lane] !== 1'b1);
        @(negedge clk);
        sel_valid[lane] = 1'b0;
    endtask

    task automatic pstat_beat(logic [63:0] value, logic last);
        pstat_valid = 1'b1;
        pstat_data = value;
        pstat_last = last;
        do @(posedge clk); while (pstat_ready !== 1'b1);
        @(negedge clk);
        pstat_valid = 1'b0;
        pstat_last = 1'b0;
    endtask

    // Send four rows to a lane, one beat of every column each
    task automatic lane_rows(int lane);
        selection_beat(lane);
        for (int column = 0; column < 4; column++) begin
            automatic int k = column;
            fork
                for (int row = 0; row < ROWS; row++)
                    column_beat(lane, k, 64'h100 * lane + 16 * k + row);
            join_none
        end
        wait fork;
    endtask

    // Send a statistics packet for four key positions
    task automatic statistics_packet();
        pstat_beat({4'h1, 60'h0}, 1'b0);
        for (int position = 0; position < 4; position++) begin
            pstat_beat(64'h10 * position, 1'b0);
            pstat_beat(64'h10 * position + 64'h8, 1'b0);
            pstat_beat({32'd100, 32'd0}, position == 3);
        end
    endtask

    initial begin
        int reset_cycles;
        bit delivered;
        string counts;
        int passed;
        int failed;

        if (!$value$plusargs("reset_cycles=%d", reset_cycles))
            reset_cycles = 4;
        for (int lane = 0; lane < LANES; lane++) begin
            sel_valid[lane] = 1'b0;
            results[lane] = 0;
            for (int column = 0; column < 4; column++) begin
                col_valid[lane][column] = 1'b0;
                col_data[lane][column] = '0;
            end
        end
        for (int group = 0; group < GROUPS; group++)
            x_count[group] = 0;
        $display("xcheck: every register from X, rst_n low for %0d cycles of %0.4f ns", reset_cycles, PERIOD);

        // pulse the reset
        repeat (3) @(negedge clk);
        rst_n = 1'b0;
        repeat (reset_cycles) @(negedge clk);
        rst_n = 1'b1;
        cycle = 0;

        // idle after the reset
        repeat (SETTLE) @(posedge clk);
        checking = 1'b1;
        $display("xcheck: checking from cycle %0d after rst_n rose, idle for %0d cycles", SETTLE, IDLE);
        repeat (IDLE) @(posedge clk);

        // send a burst of traffic and let it drain
        @(negedge clk);
        $display("xcheck: traffic from cycle %0d, %0d rows a lane and a statistics packet", cycle, ROWS);
        fork
            begin : traffic
                fork
                    statistics_packet();
                    lane_rows(0);
                    lane_rows(1);
                    lane_rows(2);
                    lane_rows(3);
                    lane_rows(4);
                    lane_rows(5);
                    lane_rows(6);
                    lane_rows(7);
                join
            end
            begin : deadline
                repeat (400) @(posedge clk);
                $display("xcheck: traffic not accepted by cycle %0d", cycle);
                disable traffic;
            end
        join_any
        disable deadline;
        repeat (DRAIN) @(posedge clk);
        checking = 1'b0;

        // report each port group
        passed = 0;
        failed = 0;
        for (int group = 0; group < GROUPS; group++) begin
            if (x_count[group] == 0) begin
                $display("%s: no X, passed", group_name(group));
                passed++;
            end else begin
                $display("%s: FAILED, %0d X, first %s", group_name(group), x_count[group], x_first[group]);
                failed++;
            end
        end

        // check that the traffic came through
        delivered = decisions == 1;
        for (int lane = 0; lane < LANES; lane++)
            if (results[lane] != ROWS)
                delivered = 1'b0;
        if (delivered) begin
            $display("traffic: %0d results in every lane and one page decision, passed", ROWS);
            passed++;
        end else begin
            counts = "";
            for (int lane = 0; lane < LANES; lane++)
                counts = {counts, $sformatf(" %0d", results[lane])};
            $display("traffic: FAILED, results by lane%s for %0d rows each, %0d page decisions for one packet",
                     counts, ROWS, decisions);
            failed++;
        end
        $display("checks: %0d passed, %0d failed, %0d cycles checked", passed, failed, cycle - SETTLE);
        if (failed != 0)
            $fatal(1, "xcheck failed");
        $finish;
    end

endmodule
