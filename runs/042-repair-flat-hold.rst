Repair of release 1.5: both levels pass, flat timing fails hold at FF
=====================================================================

``make signoff-lp SIGNOFF_FLAGS=--record THREADS=8`` ran from a clean
checkout of commit ``a7ea8ac`` (the repair without the port's spare entry,
with the SRAM path report) with an empty build folder. It took 97 minutes and
left a build folder of 14 GB. Both levels are ``SIGNOFF PASS``, and 27 of its
28 steps passed; flat timing failed hold at FF in both modes:

.. code-block:: text

   sram paths SS: PASS 600 pins, setup slack 173.93 ps (check 55.00 ps), hold slack 148.58 ps (check 55.00 ps)
   sram paths FF: PASS 600 pins, setup slack 484.00 ps (check 55.00 ps), hold slack 41.89 ps (check 55.00 ps)
   SIGNOFF PASS mrtf_lane_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mrtf_top_lp: 30 passed; not applicable: antenna, rebuilt, faults, record
   flat func SS: setup WNS 20.5 ps TNS 0.0 ps, hold WNS 22.5 ps TNS 0.0 ps: PASS
   flat func FF: setup not judged, hold WNS -1.2 ps TNS -6.3 ps: FAIL (negative hold slack)
   flat shift SS: setup WNS 333.9 ps TNS 0.0 ps, hold WNS 22.5 ps TNS 0.0 ps: PASS
   flat shift FF: setup not judged, hold WNS -0.3 ps TNS -0.3 ps: FAIL (negative hold slack)
   signoff-lp failures: flat_timing
   27 passed, 1 failed

The partition is the same as run 41's, byte for byte; the top was built again
on the changed ``top_pstat``. Its own sign-off read +3.2 ps setup (func SS,
``pstat_data[45]`` into the port register) and +8.8 ps hold (FF).

Cause
-----

The failing paths run from the top's ports into lane 2's skid buffers:

.. code-block:: text

   flat:       -1.2 ps  lane2_col1_data[3] -> u_lane2/u_ingress.gen_column[1].u_buffer.slot0[3]$_DFF_P_/D
   flat:       -0.6 ps  lane2_col1_data[57] -> u_lane2/u_ingress.gen_column[1].u_buffer.slot0[57]$_DFF_P_/D
   flat:       -0.4 ps  lane2_sel_mask[10] -> u_lane2/u_ingress.u_sel_buffer.slot1[10]$_DFF_P_/D

The same path on the lane's FF view, in the top's own analysis, reads +12.4
ps: the data reaches ``u_lane2/col1_data[3]`` at 350.1 ps against a hold
requirement of 337.0 ps. Flat timing counts the input budget from the
register whose clock arrival is nearest the mean of every register, nearly
all of them in the lanes (the input clock reference reads 323.2 ps flat and
333.9 ps on the views), and times lane 2's own hold buffers and clock tree,
whose skid buffer flop clocks at 373.7 ps. Of the lanes' 3,418 input pins,
332 read below 19 ps of hold on the views. Release 1.5 kept release 1.4's
top layout and read +8.5 ps flat (run 37); the top built from synthesis for
the repair has a clock tree of its own.

Fix
---

The top's layout now repairs to margins beyond sign-off's
(``constraints/lp/mrtf_top_layout.sdc``, read after the func constraints by
the top's layout stages): hold to 24 ps of uncertainty at the lanes' clock
pins instead of 8, and setup to 40 ps instead of 28. The setup margin was
added when a rebuild with the hold margin alone read ``skip_ready`` into the
skip queue 1.0 ps short of setup flat at SS (+9 ps on the views). That
rebuild also read ``pstat_valid`` into the port register 0.4 ps short of hold
flat at FF, through the 65 enables of the register, which commit ``e4ec45d``
removes by loading the register whenever the port is ready.

On a development build of the top with both changes (commit ``2840b98``), the
sign-off command's slack check read +20.2 ps setup and +9.1 ps hold, and flat
timing read +21.8 ps setup at SS and +8.4 ps hold at FF in func mode. Run 43 is
the whole run on that commit.

.. list-table:: The top's timing, run 42 and the development build of 2840b98
   :header-rows: 1

   * - Figure
     - Run 42 (``a7ea8ac``)
     - ``2840b98``
   * - Top setup, hold (own sign-off)
     - +3.2 / +8.8 ps
     - +20.2 / +9.1 ps
   * - Flat func SS setup, FF hold
     - +20.5 / -1.2 ps
     - +21.8 / +8.4 ps
   * - Hold buffers in the top's final stage
     - 2,616
     - 4,506
