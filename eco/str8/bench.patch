--- a/tb/mrtf_tb.sv
+++ b/tb/mrtf_tb.sv
@@ -189,7 +189,12 @@
 
   // run settings
   string test_name;
+  string case_root;
   string case_dir;
+  string run_names [$];
+  int run;
+  int run_start;
+  int tail;
   int unsigned seed;
   real period_ns;
   int max_cycles;
@@ -875,7 +880,7 @@
   // watchdog on progress
 
   task automatic watchdog(int e);
-    if (e - last_progress > IDLE_LIMIT || e > max_cycles) begin
+    if (e - last_progress > IDLE_LIMIT || e - run_start > max_cycles) begin
       $display("ERROR cycle %0d: no progress in segment %0d (phase %0d)", e, seg, phase);
       for (int l = 0; l < LANES; l++)
         $display("  lane %0d: selection %0d of %0d sent, results %0d of %0d, columns done %b",
@@ -900,28 +905,25 @@
 
   // main sequence
 
-  initial begin
-    int tail;
-    for (int i = 0; i < PORTS; i++) begin
-      col_data[i] = '0;
-    end
-    for (int l = 0; l < LANES; l++) begin
-      sel_mask[l] = '0;
-      sel_dense[l] = '0;
-      sel_rows[l] = '0;
-    end
-    if (!$value$plusargs("test=%s", test_name))
-      test_name = "workload";
-    if (!$value$plusargs("seed=%d", seed))
-      seed = 1;
-    if (!$value$plusargs("max_cycles=%d", max_cycles))
-      max_cycles = 60000;
-    workload = test_name == "workload";
-    rand_state = 32'h9e3779b9 ^ (seed * 32'h85ebca6b);
-    if (rand_state == 0)
-      rand_state = 1;
-    case_dir = {"tests/cases/", test_name, "/"};
-    $display("run %s, seed %0d, clock period %0.4f ns, cases in %s", test_name, seed, period_ns, case_dir);
+  // split a comma-separated list of runs
+  task automatic split_runs(string text);
+    int from = 0;
+    run_names.delete();
+    for (int i = 0; i <= text.len(); i++)
+      if (i == text.len() || text[i] == ",") begin
+        if (i > from)
+          run_names.push_back(text.substr(from, i - 1));
+        from = i + 1;
+      end
+  endtask
+
+  // load the case files of one run
+  task automatic load_run(string name);
+    case_dir = {case_root, name, "/"};
+    $display("run %s, seed %0d, clock period %0.4f ns, cases in %s", name, seed, period_ns, case_dir);
+
+    // Clear the segment count first, since a missing file leaves the memory as the run before left it.
+    info_mem[0] = 0;
     $readmemh({case_dir, "info.hex"}, info_mem);
     $readmemh({case_dir, "seg.hex"}, seg_mem);
     $readmemh({case_dir, "lseg.hex"}, lseg_mem);
@@ -932,27 +934,16 @@
     $readmemh({case_dir, "skip.hex"}, skip_mem);
     nseg = info_mem[0];
     if (nseg <= 0 || nseg > SEG_MAX) begin
-      $display("BENCH FAIL no case data for run %s", test_name);
+      $display("BENCH FAIL no case data for run %s", name);
       $finish;
     end
+  endtask
 
-    // clear counters, as a gate-level run may start them at random
-    errors = 0;
+  // clear the segment and port state of a run
+  task automatic clear_run_state();
     results_seen = 0;
-    row_latency_max = 0;
-    page_latency_max = 0;
-    switch_old = 0;
-    switch_new = 0;
-    switch_either = 0;
     all_done = 1'b0;
     started = 1'b0;
-    lane_rate_done = 1'b0;
-    load_rate_done = 1'b0;
-    group0_rate_done = 1'b0;
-    lane_rate = 0.0;
-    load_rate = 0.0;
-    group0_rate = 0.0;
-    first_rise = -1;
     rst_ready_seen_pstat = 1'b0;
     rst_ready_seen_sel = '0;
     skip_first = 0;
@@ -978,32 +969,84 @@
       l_col_start[l] = 0;
       sd_ptr[l] = 0;
       sd_accepted[l] = 0;
+      l_sel_end[l] = 0;
+      l_res_end[l] = 0;
     end
     for (int d = 0; d < PORTS; d++) begin
       cd_done[d] = 1'b1;
       cd_grp[d] = 0;
     end
-
-    // power-up reset, handled as any other reset
-    cycle = 0;
     seg = 0;
     phase = PH_END;
-    rst_fall = 1;
-    rst_rise = -1;
-    rst_release_drive = POWER_UP_RESET;
     reset_pending_at = -1;
     res_held = '0;
     skip_held = 1'b0;
-    last_progress = 0;
-    for (int l = 0; l < LANES; l++) begin
-      l_sel_end[l] = 0;
-      l_res_end[l] = 0;
-    end
     for (int f = 0; f < SEG_WORDS; f++)
       seg_f[f] = 0;
+  endtask
+
+  // load a run and hold the design in reset for its start
+  task automatic start_run();
+    load_run(run_names[run]);
+    clear_run_state();
+    rst_n = 1'b0;
+    rst_fall = cycle + 1;
+    rst_rise = -1;
+    rst_release_drive = cycle + POWER_UP_RESET;
+    run_start = cycle;
+    last_progress = cycle;
     tail = 0;
+  endtask
 
-    while (tail < TAIL_CYCLES) begin
+  initial begin
+    for (int i = 0; i < PORTS; i++) begin
+      col_data[i] = '0;
+    end
+    for (int l = 0; l < LANES; l++) begin
+      sel_mask[l] = '0;
+      sel_dense[l] = '0;
+      sel_rows[l] = '0;
+    end
+    if (!$value$plusargs("test=%s", test_name))
+      test_name = "workload";
+    if (!$value$plusargs("cases=%s", case_root))
+      case_root = "tests/cases/";
+    if (!$value$plusargs("seed=%d", seed))
+      seed = 1;
+    if (!$value$plusargs("max_cycles=%d", max_cycles))
+      max_cycles = 60000;
+    split_runs(test_name);
+    if (run_names.size() == 0) begin
+      $display("BENCH FAIL no run named in +test=%s", test_name);
+      $finish;
+    end
+    workload = run_names[0] == "workload";
+    rand_state = 32'h9e3779b9 ^ (seed * 32'h85ebca6b);
+    if (rand_state == 0)
+      rand_state = 1;
+
+    // clear counters, as a gate-level run may start them at random
+    errors = 0;
+    row_latency_max = 0;
+    page_latency_max = 0;
+    switch_old = 0;
+    switch_new = 0;
+    switch_either = 0;
+    lane_rate_done = 1'b0;
+    load_rate_done = 1'b0;
+    group0_rate_done = 1'b0;
+    lane_rate = 0.0;
+    load_rate = 0.0;
+    group0_rate = 0.0;
+    first_rise = -1;
+    cycle = 0;
+    last_progress = 0;
+
+    // Each run starts from a reset of its own, since its cases assume the state after power-up.
+    // The first is the power-up reset, and the next ones fall after the tail of the run before.
+    run = 0;
+    start_run();
+    while (run < run_names.size()) begin
       @(negedge clk);
       sample();
       @(posedge clk);
@@ -1037,10 +1080,15 @@
         if (s_skip_valid !== 1'b0 && tail > 1)
           fail("a page decision offered after every expected one was taken");
       end
+      if (tail == TAIL_CYCLES) begin
+        $display("run %s: %0d cycles, %0d results checked, row latency max %0d, page latency max %0d",
+                 run_names[run], cycle - run_start, results_seen, row_latency_max, page_latency_max);
+        run++;
+        if (run < run_names.size())
+          start_run();
+      end
     end
 
-    $display("run %s: %0d cycles, %0d results checked, row latency max %0d, page latency max %0d",
-             test_name, cycle, results_seen, row_latency_max, page_latency_max);
     if (switch_old + switch_new + switch_either > 0)
       $display("rows that a load changes: %0d before it, %0d after it, %0d in between (either accepted)",
                switch_old, switch_new, switch_either);
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -2,10 +2,11 @@
 =======================
 
 ``mrtf_tb`` drives ``mrtf_top`` (instance ``dut``, eight lanes) from the case
-files in ``tests/cases/<run>/`` and checks every result and page decision
-against the reference model in ``model/``. It passes when its last line is
-``BENCH PASS``. A mismatch is printed as an ``ERROR`` line with the cycle,
-segment, lane, row and both values, and the run ends with ``BENCH FAIL``.
+files in ``tests/cases/<run>/``, or in another folder that ``+cases`` names,
+and checks every result and page decision against the reference model in
+``model/``. It passes when its last line is ``BENCH PASS``. A mismatch is
+printed as an ``ERROR`` line with the cycle, segment, lane, row and both
+values, and the run ends with ``BENCH FAIL``.
 
 Running
 -------
@@ -18,8 +19,10 @@
        rtl/*.v sim/fakeram_256x64.v ICG_CELL_MODEL.v tb/mrtf_tb.sv
    build/tb/obj/Vmrtf_tb +test=workload +seed=1 +period_ns=0.938
 
-``ICG_CELL_MODEL.v`` stands for the kit's Verilog model of the clock-gate
-cell. The simulator takes the same files and plusargs.
+``ICG_CELL_MODEL.v`` stands for the kit's Verilog models of the clock-gate
+cell and of the inverter and AO22 cells of ``clock_mux``. The kit has RVT
+models only, so rename them to the ``_L`` cells that the RTL instantiates. The
+simulator takes the same files and plusargs.
 
 .. list-table:: Plusargs
    :header-rows: 1
@@ -29,7 +32,10 @@
      - Meaning
    * - ``+test=NAME``
      - ``workload``
-     - the case folder
+     - the case folder, or several separated by commas
+   * - ``+cases=DIR/``
+     - ``tests/cases/``
+     - the folder that holds the case folders, with its trailing slash
    * - ``+seed=N``
      - 1
      - seed of the idle gaps, stalls and unselected column values
@@ -38,11 +44,17 @@
      - clock period
    * - ``+max_cycles=N``
      - 60000
-     - watchdog
+     - watchdog, counted from the start of each run
 
 The testbench also stops with ``BENCH FAIL watchdog`` when nothing is
 transferred for 3,000 cycles, and prints what each lane still owes.
 
+Runs named together in ``+test`` play in turn in one simulation, and each
+starts with an 8-cycle reset, as after power-up. The last line judges them
+all. The sign-off descriptions of release 1.2 run ``strings`` behind ``keys``
+and ``string_pages`` behind ``prune`` in this way, because the sign-off
+command takes at most twelve runs.
+
 Runs
 ----
 
@@ -118,6 +130,24 @@
    * - ``random``
      - 12
      - random key settings, densities, gaps and stalls
+   * - ``strings``
+     - 7
+     - STRING8 keys (release 1.2) on one filter built from every setting of
+       the run: ranges from ``ab`` to ``b``, from ``\x7f\xff`` to
+       ``\x80\x01``, from the empty string to ``a``, and between two
+       8-byte prefixes, with rows on both sides of each bound and rows equal
+       to it, a minimum equal to its maximum on two positions, composite
+       keys with INT32, DATE32, FLOAT64, FLOAT32, UINT64 and INT64 columns,
+       null string keys with and without a null-aware join, and the cut
+       configurations of ``keys`` on RAW64 (code 15) keys
+   * - ``string_pages``
+     - 5
+     - page pruning on two STRING8 positions with row and null counts that
+       change the decision when their bytes are reversed, RAW64 (code 15)
+       beside STRING8 on one column, then a column switched from code 14 to
+       15 and back, twice, by configuration packets while every lane takes a
+       row a cycle, with statistics packets on both sides of each packet, and
+       the 22 resets into a configuration packet of ``reset`` on RAW64 keys
 
 Checks
 ------
@@ -233,6 +263,17 @@
 therefore never carries a 1. The mutant check keeps it as a survivor because
 its proof on the eight-lane top does not finish in time.
 
+Code 14 is STRING8 from release 1.2 on, so the cuts of ``keys`` and
+``reset``, whose bounds and keys were chosen as raw values of code 14, mostly
+compare strings there. In ``reset`` every row then fails whatever the reset
+cut off, and survivor 26 of the partition returns. ``strings`` and
+``string_pages`` repeat both cuts on code 15, which catches it again.
+
+Release 1.2 has a check of its own for the STRING8 change.
+``scripts/str8_mutants.sh`` builds the patched copy with one hand-made fault
+at a time in ``key_normalize`` and ``top_pstat`` and expects every fault to
+fail some run of the release's sign-off description.
+
 Cases
 -----
 
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -8,7 +8,10 @@
 single run.
 
 Each folder holds one run of ``mrtf_tb`` (``+test=NAME``). The testbench
-reads the files with ``$readmemh``, one hexadecimal word a line.
+reads the files with ``$readmemh``, one hexadecimal word a line, from the
+folder that ``+cases=DIR/`` names (``tests/cases/`` by default). A run
+assumes the state after power-up, so the testbench resets the design before
+each run of a list such as ``+test=keys,strings``.
 
 .. list-table::
    :header-rows: 1
