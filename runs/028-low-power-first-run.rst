Release 1.5: first whole run
============================

``make signoff-lp SIGNOFF_FLAGS=--record THREADS=8`` ran on a clean
checkout of commit ``6eff1de`` with an empty build folder, and took 77
minutes. Every step passed except the top's drop at full probe rate (32 of
33 steps):

.. code-block:: text

   SIGNOFF PASS mrtf_lane_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN mrtf_top_lp (not signed off): 28 passed; open: frozen, goals; not applicable: antenna, rebuilt, faults, record
   FAIL  ir           0 of 2 items passed, 601 s
           fail drop/VDD: 2.272 % (at most 2), 15.9 mV at u_lane0 (2.678, 58.017)
           fail drop/VSS: 2.0977 % (at most 2), 14.7 mV at u_lane1 (65.27, 173.809)
   SIGNOFF FAIL mrtf_top_lp_drop (not signed off): 1 passed; failed: ir
   signoff-lp failures: top_drop
   32 passed, 1 failed

The top's drop configuration gave each lane 43.9 mW, the partition drop
configuration's figure, in which every SRAM draws release 1.4's ungated
3.37 mW on top of its own gated power (4.45 mW each). The requirement asks
each SRAM to draw no less than 3.37 mW, which is release 1.4's partition
power on lane 7's activity (35.648 mW, SRAMs at 3.37 mW and release 1.4's
logic, which draws more than release 1.5's). Read with that figure on this
run's layouts (``--only power,ir``), the top's drop is 1.85% at 292.3 mW.
Commit ``2563f90`` sets it, and ``make lp-tables`` now fails when release
1.5's logic with its SRAMs at 3.37 mW would draw more than the figure given.
Run 29 is the whole run again.

Every other figure of this run equals run 29's: the partition's final DEF
and synthesized netlist are the same byte for byte as those of run 27's last
build and of run 29.
