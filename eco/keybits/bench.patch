--- a/tb/README.rst
+++ b/tb/README.rst
@@ -53,7 +53,8 @@
 starts with an 8-cycle reset, as after power-up. The last line judges them
 all. The sign-off descriptions of release 1.2 run ``strings`` behind ``keys``
 and ``string_pages`` behind ``prune`` in this way, because the sign-off
-command takes at most twelve runs.
+command takes at most twelve runs. Those of release 1.4 also run
+``low_bits`` behind ``strings`` and ``bits_sweep`` behind ``random``.
 
 Runs
 ----
@@ -103,10 +104,10 @@
        flags over full blocks, so that rows pass or fail on the flags alone
    * - ``keys``
      - 7
-     - one to four key columns, permuted and repeated key maps, 4 to 8 bits
-       per key, every key type, float keys one bit away from zero, NaN and
-       infinity, and configurations cut short after positions 0, 1 and 2,
-       two of them right before an enable packet
+     - one to four key columns, permuted and repeated key maps, bits per
+       key fields of 2, 4 to 8 and 15, every key type, float keys one bit
+       away from zero, NaN and infinity, and configurations cut short after
+       positions 0, 1 and 2, two of them right before an enable packet
    * - ``reset``
      - 8
      - a 4-cycle reset in mid-traffic with beats offered from the first
@@ -148,6 +149,19 @@
        15 and back, twice, by configuration packets while every lane takes a
        row a cycle, with statistics packets on both sides of each packet, and
        the 22 resets into a configuration packet of ``reset`` on RAW64 keys
+   * - ``low_bits``
+     - 7
+     - filters that the builder makes at ``k`` = 1, 2 and 3 (release 1.4),
+       at a field of 0 and at a field of 12, with blocks that hold only the
+       bits of their build rows, and statistics packets, then the last filter
+       probed at ``k`` = 1, 2, 3 and 8 with no new load
+   * - ``bits_sweep``
+     - 12
+     - every bits per key field from 0 to 15 against 52 keys that each have
+       a block holding only their first ``n`` positions (``n`` from 0 to
+       8), so that a key passes exactly when ``k`` is at most ``n``. The
+       sweep starts with 2, where keys with their first two positions set
+       pass, and 0, where a key needs four
 
 Checks
 ------
@@ -274,6 +288,16 @@
 at a time in ``key_normalize`` and ``top_pstat`` and expects every fault to
 fail some run of the release's sign-off description.
 
+Release 1.4 lets the bits per key field of ``KEYS`` give ``k`` = 1 to 3
+(see *Marialite-RTF interface*, Key settings). The testbench needs no change
+for it, because the model decides every row.
+``scripts/keybits_faults.sh`` checks the change in the same way as
+``str8_mutants.sh``, with four faults in ``lane_config``: the clamp of
+release 1.3, 0 taken as 1, 3 taken as 4 and 1 taken as 2. Each run of a
+list plays on its own there, and ``low_bits`` and ``bits_sweep`` catch all
+four. A field above 8 that is not lowered gives the same mask as 8 at the
+ports, so no run can catch it and it is not on the list.
+
 Cases
 -----
 
