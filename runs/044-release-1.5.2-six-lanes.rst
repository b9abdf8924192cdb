Release 1.5.2 at six lanes: the repair keeps the top's credit wire
=================================================================

Release 1.5.2 as run 43 signed it off (commit ``2840b98``) could not be built
at six lanes. Its repair patch was the first patch to change
``rtl/mrtf_top.v``: it renamed the wire ``credit_available`` and the ports of
the page-statistics parser and page pruning to ``credit_room``, with hunks at
the eight-lane top's line numbers. With the six-lane top that
``scripts/gen_mrtf_top.py 6`` writes, ``make lp-src`` stopped with "applied only
with offset or fuzz" (the three hunks at an offset of -52 lines), and that top
named a port the modules no longer had.

Commit ``e8d2fae`` keeps the name ``credit_available`` in the repair, so no
patch changes the generated top, and adds ``make lp-six-lanes``
(``scripts/six_lanes.sh``, in CI). The signal means what it meant in run 43.

The check and its bad inputs
----------------------------

``make lp-six-lanes THREADS=4`` on ``e8d2fae`` (70 s):

.. code-block:: text

   six lanes: lp at 8 lanes: copy made and mrtf_top elaborated
   six lanes: wide at 8 lanes: copy made and mrtf_top elaborated
   six lanes: lp at 6 lanes: copy made and mrtf_top elaborated
   six lanes: wide at 6 lanes: copy made and mrtf_top elaborated
   six lanes: PASS, release 1.5.2 and release 1.6 at six and eight lanes

The same script on a checkout of the previous commit ``a8ebf93`` fails, as it
must:

.. code-block:: text

   Hunk #1 succeeded at 212 (offset -52 lines).
   lp source: FAIL eco/lp/rtl_repair.patch applied only with offset or fuzz
   six lanes: FAIL: lp6: the patched copy was not made wide6: the patched copy was not made

The elaboration step alone was also given the six-lane copy with page
pruning's port renamed back to ``credit_room``; it stopped on the instance
that names ``credit_available`` (exit 1).

The whole run
-------------

Synthesis of the top from the new copy wrote a netlist byte for byte equal to
run 43's, so the layout stages of both levels were kept in the development
checkout. ``make signoff-lp SIGNOFF_FLAGS=--record THREADS=8`` then ran from a
clean checkout of commit ``08c8fd2`` (``e8d2fae`` with the tools note and the
documents of the same day) with an empty build folder. It took 107 minutes and
left a build folder of 18 GB. Every one of its 28 steps passed:

.. code-block:: text

   disk: 81 GB free, the build folder holds 1 GB; signoff-lp needs about 24 GB and 5 GB of margin
   clock bench netlist: 12 of 12 runs pass, 27 s
   SIGNOFF PASS mrtf_lane_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   sram paths SS: PASS 600 pins, setup slack 173.93 ps (check 55.00 ps), hold slack 148.58 ps (check 55.00 ps)
   sram paths FF: PASS 600 pins, setup slack 484.00 ps (check 55.00 ps), hold slack 41.89 ps (check 55.00 ps)
   SIGNOFF PASS mrtf_top_lp: 30 passed; not applicable: antenna, rebuilt, faults, record
   flat func SS: setup WNS 21.8 ps TNS 0.0 ps, hold WNS 25.2 ps TNS 0.0 ps: PASS
   flat func FF: setup not judged, hold WNS 8.4 ps TNS 0.0 ps: PASS
   flat shift SS: setup WNS 408.1 ps TNS 0.0 ps, hold WNS 25.2 ps TNS 0.0 ps: PASS
   flat shift FF: setup not judged, hold WNS 8.4 ps TNS 0.0 ps: PASS
   flat timing: 4 passed, 0 failed
   28 passed, 0 failed
   disk: signoff-lp took 107 minutes, the build folder holds 18 GB, 59 GB free

The three repair cases passed (owed_beats, held_rows, page_latency; row
latency 9, page latency 5). Both levels' synthesized netlists, the final
netlists, DEFs and the partition's GDS are byte for byte run 43's (compared
file by file with run 43's build folder). Every figure that ``--record``
writes equals run 43's, so ``runs/signoff.csv`` did not change: partition
setup +15.9 ps, hold +8.4 ps, 17.09 mW, drop 0.71%; top setup +20.2 ps, hold
+9.1 ps, 143.4 mW, drop 1.05%; flat +21.8 / +8.4 ps; mutants 30 of 30 and 28
of 30 (survivors 22 and 26, as in run 43), coverage 100%.

Release bars and hand-off
-------------------------

Each level's release bars ran in the same checkout once its whole run had
recorded its figures (``signoff run signoff/mrtf_lane_lp.toml --release`` and
the same for ``mrtf_top_lp``, the two commands of ``make release-lp``, with
``-j 4``):

.. code-block:: text

   SIGNOFF PASS mrtf_lane_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults   (873 s)
   PASS  record       20 of 20 items passed
   SIGNOFF PASS mrtf_top_lp: 31 passed; not applicable: antenna, rebuilt, faults            (3742 s)
   PASS  record       21 of 21 items passed

The top's bars ran with -j 4 beside the whole run's flat timing and
make handoff-lp, and took longer than run 43's (2,076 s).

``make handoff-lp THREADS=4`` then wrote the views of both levels in the same
checkout:

.. code-block:: text

   handoff mrtf_lane: 14 passed, 0 failed
   handoff mrtf_top: 14 passed, 0 failed

CI passed on a clean clone of ``08c8fd2`` with an empty home folder: 38 of 38
steps in 2,028 s, the six-lane check among them.
