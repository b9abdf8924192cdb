Release 1.4: first whole run
============================

``make signoff-keybits SIGNOFF_FLAGS=--record THREADS=8`` ran on a clean
checkout of commit ``ea818a0`` with an empty build folder, and took 68
minutes. Every step passed except the top's sign-off run (27 of 28 steps):

.. code-block:: text

   SIGNOFF PASS mrtf_lane_keybits: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   ERROR frozen       0 of 1 items passed, 38 s
           error run: frozen.start is the final layout itself
   ERROR goals        4 of 9 items passed, 0 s
           error cells_added: this run measured no figure cells_added; it has all_levels_cells, ...
   SIGNOFF FAIL mrtf_top_keybits (not signed off): 28 passed; failed: frozen, goals; not applicable: antenna, rebuilt, faults, record
   signoff-keybits failures: top_signoff
   27 passed, 1 failed

The change lies inside the partition, so the stage had copied release 1.3's
final top DEF as the top's own, and the ``[frozen]`` start of
``mrtf_top_keybits`` was that same file. The sign-off command refuses to
compare a layout with itself, and the goals take their figures from that
comparison, so neither was judged. Writing the DEF again from release 1.3's
top database, in a session that reads the partition's keybits abstract, gives
the same bytes, so the top has no layout of its own that differs from
release 1.3's.

Commit ``895fc32`` gives the top's stage a script of its own
(``flow/keybits/top.tcl``), which writes the top's database, DEF and netlist
from release 1.3's with the new abstract, and make compares the DEF and
netlist with release 1.3's byte for byte. ``make keybits-top-selftest``
shows the comparison failing on a copy with one wire moved by one unit. The
top's ``frozen`` and ``goals`` items stand in ``signoff/pending`` with a
``tool:`` reason. Run 23 is the whole run again on that commit.

Every other figure of this run equals run 23's. The partition's final DEF,
the list of used spares, the changed nets and the mask comparison are the
same byte for byte in both runs.
