Release 1.5.1: the first starts
===============================

Release 1.5.1 runs every release's target and release bars from clean
checkouts of one commit, three side by side at ``THREADS=8``. Two sets of
three were started and stopped before the set of runs 36 to 41, which is the
release's record. Neither stop touched a design or a figure, and no figure of
these runs was recorded.

Runs 30 to 32 (commit ``534ab2e``: ``make signoff-spare``, ``signoff-lp``,
``signoff-keybits``) were stopped about 25 minutes in. Run 32's top sign-off
failed at once: the new stage that writes the top's frozen database
(``keybits-top-odb``) had its LEF list in double quotes inside the stage
runner's own double quotes, and the shell stopped with exit 126. Earlier the
command had been tried by hand and not through the stage runner. The fix is
``1ba2f10``, whose exact stage command wrote release 1.5's frozen database
and wrote back the final DEF byte for byte.

Runs 33 to 35 (commit ``1ba2f10``, the same three targets) were stopped about
35 minutes in, for three reasons:

- Run 34's faults step failed: ``lp faults: 0 of 4 caught`` with every bench
  line unparsed. The SRAM clock bench's run lines had gained the align
  check's verdict after the clock checks' (``b4f38d2``), and the faults
  script's pattern no longer found the clock verdict. ``9825ffb`` fixes the
  pattern, and ``make lp-faults`` then gave 4 of 4 caught.
- The checkouts stood outside the folder that holds the locked files, so
  the sign-off command's lock check had nothing to compare and read N/A.
  Runs 36 to 41 stand beside the project's own checkout, where the lock is
  compared.
- The machine ran out of memory with the three runs, a CI run, the first
  build of release 1.6 and an equivalence job side by side. The kernel
  stopped two timing processes and a sign-off process (9.7 GB), and run
  33's top sign-off ended ``Killed``. Runs 36 to 41 start about seven
  minutes apart, and 16 GB of swap was added to the machine.

.. code-block:: text

   step top_odb: running
   make[1]: *** [mk/keybits.mk:162: keybits-top-odb] Error 126
   lp faults: FAIL the copy without a fault fails the testbench in (), the clock checks in (), cannot run (unparsed ...)
   make[1]: *** [mk/spare.mk:101: spare-top-signoff] Killed
