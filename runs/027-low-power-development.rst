Release 1.5: development runs of the low-power version
======================================================

These runs were made in a working build folder while release 1.5 was
written, from commits ``c428904`` to ``c8da0f2`` and the files in progress
between them, so they are not a sign-off. Run 28 is the whole run from a
clean checkout. Power is the sign-off command's (``--only power``) on lane
7's activity, the lane that probes most.

Power of release 1.4 and where it goes
--------------------------------------

Release 1.4's final partition on lane 7's activity
(``mrtf_lane_lp_base``) draws 35.65 mW, of which 26.99 mW is the SRAMs
(macro group), 3.80 mW sequential, 3.01 mW combinational and 1.84 mW clock.
Lane 6 gives 35.63 mW. By instance, 524 flops hang on the free clock, most
of them valid bits and counters that change every cycle, and two banks that
change only now and then held most of the rest: the result
FIFO's 255 storage flops (0.386 mW, enable muxes on the free clock) and the
alignment's 64 remaining-rows flops (0.093 mW). Every other bank above
0.1 mW already had a clock gate.

Each change and its saving
--------------------------

Each row is a separate build of the partition to its final layout with
release 1.5's clock tree step, the RTL changed one step further each time,
measured with ``--only power``. The layouts differ in placement too, so a
saving carries some build noise.

.. list-table::
   :header-rows: 1

   * - Build
     - Change
     - Power
     - Saving
   * - release 1.4
     -
     - 35.65 mW
     -
   * - B
     - SRAM clock gates enabled by the group enable
     - 18.15 mW
     - 17.50 mW
   * - 1
     - and slice enables
     - 17.52 mW
     - 0.63 mW
   * - 2
     - and the gate of the remaining-rows register
     - 17.46 mW
     - 0.06 mW
   * - release 1.5
     - and one gate for each result FIFO slot
     - 16.87 mW
     - 0.59 mW

Clock tree latency
------------------

The first builds' trees came out 20 to 50 ps later than release 1.4's at SS
(mean register latency 240 to 284 ps against 235 ps at the tree step), a
spread that followed small netlist changes. Two causes were found in the
trees: the root had been legalized up to 20 um from the clock port, which
made the port wire and the first level slow, and the builder sized the first
level below release 1.4's. The step now clears the rows beside the port
before the tree is built, builds with a 45 ps slew aim, which comes out
earlier than release 1.4's, and then picks the root size, and a buffer ahead
of it, that brings the mean latency nearest release 1.4's.

The first such build matched release 1.4's mean with the constraints' BUFx2
driving the clock port (+0.5 ps at SS and FF on the final layouts), but flat
timing read the lanes' registers 4.4 ps later than release 1.4's at SS, and
flat setup fell from +8.8 to +4.1 ps on the same path
(``pstat_data[12]`` to ``u_pstat.head_data[12]``, whose input delay counts
from the mean arrival). The weak driver made release 1.4's large root look
slow, and behind the top's BUFx12f trunk the extra buffer ahead of release
1.5's root showed. Measured with the port driven from a BUFx12f, release
1.4's tree gives 224.6 ps at SS and 133.9 ps at FF at the tree step, and
release 1.5's picks a BUFx8 root with no buffer ahead of it:

.. code-block:: text

   cts: tree latency mean 212.6 ps at SS and 127.2 ps at FF, release 1.4's 224.6 and 133.9
   cts: root BUFx8, delay none, latency mean 223.9 ps at SS (-0.7) and 132.3 ps at FF (-1.6)
   clock table: SS register mean latency 211.8 ps in release 1.4, 210.9 ps now (-0.9)
   clock table: FF register mean latency 126.7 ps in release 1.4, 125.0 ps now (-1.7)
   flat func SS: setup WNS 7.6 ps TNS 0.0 ps, hold WNS 28.0 ps TNS 0.0 ps: PASS
   flat func FF: setup not judged, hold WNS 8.5 ps TNS 0.0 ps: PASS

The flat mean over all 39,022 registers is 537.2 ps at SS (536.7 ps in
release 1.4, run 23) and 342.3 ps at FF (343.5 ps).

The top
-------

The partition's abstract as the top reads it is release 1.4's, so the top's
DEF and netlist written again from release 1.4's database are release 1.4's
byte for byte. With release 1.5's views the top's own sign-off passes
(setup +13.2 ps, hold +3.9 ps at FF, against +13.2 and +8.8 ps in release
1.4) and flat timing passes, so the top keeps release 1.4's layout and needs
no ECO. Its hold fell because the partition's timing views ask up to 24 ps
more hold at some inputs (``col0_data[34]``, ``cfg_addr[2]``), whose capture
registers are clocked later in the new tree. Flat timing, which times the
real wires, reads +8.5 ps at those inputs.

The command refuses the top's ``[frozen]`` comparison, since the start is the
final layout itself. Given release 1.3's top database as
``mrtf_top_keybits``'s start instead (the review's first finding), it stops
on reading it:

.. code-block:: text

   error run: openroad exited with 1: Error: incompatible database schema revision 0.139 > 0.129

so the ``tool:`` rows of both tops stay, and the byte comparison stands in.

The sign-off command's mutant draw on the top left two survivors on the
changed lines. Survivor 22 counts position 7 at ``k`` = 7, which reads a
slice that no position needs and changes no output; the SRAM clock bench
catches it in 3 of 12 runs and it is now a fourth fault of
``make lp-faults``. Survivor 26 clears ``pending[0]`` where
``remaining`` takes ``pending`` with the current position not selected;
that bit is always 0 there, because position 0 is the first one walked and
is taken when it is selected, so the mutant changes no output and no test
can catch it.
