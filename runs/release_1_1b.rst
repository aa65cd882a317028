release_1_1b: release 1.1 rerun, all three revisions in one run
================================================================

``make signoff THREADS=8 RELEASE=1`` ran once, as one command in the
background, from a fresh clone of commit 6038e75 with ``build/`` pointing
at an empty folder on a new machine. Commit 6038e75 differs from the
commit of run ``release_1_1`` (b65552a) only in its records, in the text
of the 'tool:' row of ``signoff/pending`` (same key) and in
``scripts/signoff_all.sh``, which now runs at most two top sign-offs at a
time (``TOP_SIGNOFF_SLOTS=2``). It rebuilt the base revision, the final
revision and the speed grade at both levels to GDS, ran ``signoff run
--release`` on the six configurations and every own check of the three
revisions with their self-tests. This is the first whole ``make signoff``
with the two-slot limit.

Result
------

The run started at 03:51 UTC and ended at 08:14 UTC on 29 December, after
4 h 23 min, with 96 of its 97 steps passed::

    lobelia_dpi_1g-signoff FAIL 1820
    signoff: 96 passed, 1 failed, 97 steps expected

The verdict lines::

    SIGNOFF PASS dpi_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dpi_slice_1g: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dpi_slice_final: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS lobelia_dpi: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS lobelia_dpi_final: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF FAIL lobelia_dpi_1g (not signed off): 30 passed; failed: crossings; not applicable: antenna, rebuilt, faults

- Five of the six configurations signed off under ``--release`` in this
  one run, the final top among them: with at most two top sign-offs side
  by side no step ran out of memory (the machine's free memory did not
  fall below 9 GB in the samples taken during the run).
- ``lobelia_dpi_1g``: every check passed but crossings, 7 of 8 items,
  whose failed item is the 'tool:' row of ``signoff/pending`` for the core
  reset synchronizer, as in ``release_1_1`` (see that record, The speed
  grade's core reset synchronizer). Under ``--release`` nothing may be
  open, so the row fails the top. The check was run again with signoff
  1.6d in this run and gave the same message. No run without
  ``--release`` was made of this build.
- Every own check of the three revisions passed with its self-test: the
  IR sums (VDD 1.842%, 1.845% and 2.048%; VSS 1.589%, 1.591% and 1.767%),
  flat timing of each revision with its failing inputs failing, 12 of 12
  bad inputs caught by each self-test, the scan shift simulations, the
  clock checks, and ``make check-reset-copies-1g`` with its bad input.

Figures
-------

Every figure that this run's sign-off reports give equals that of run
``release_1_1`` to the digits recorded there (setup and hold of each
corner and mode, drop, power and cell counts, read from each level's
``report.json``), and each release sign-off's record check compared its
figures with ``runs/signoff.csv`` and passed. The worst paths, the clock
figures, the own checks' table and the before-and-after table of
``release_1_1`` stand for this run. In short, setup at SS and hold at FF
(ps)::

    dpi_slice           +150.5  +6.3      lobelia_dpi         +47.5  +2.1
    dpi_slice_final     +122.6  +6.2      lobelia_dpi_final   +47.4  +7.6 (shift SS +5.0)
    dpi_slice_1g        +35.5   +5.7      lobelia_dpi_1g      +17.5  +6.5

The layout pictures that this run drew (``6_final.png`` of each level) are
byte for byte the files in this folder named by ``release_1_1``:
``speed_1g_b_top.png``, ``speed_1g_a_slice.png``, ``release_1_0c_top.png``
and ``release_1_0c_top_final.png``.

.. image:: speed_1g_b_top.png
   :width: 360
   :alt: the speed grade's top at release_1_1b, drawn the same as in run speed_1g_b

Wall time of each step
----------------------

=================================== ========= ========= =========
Step                                Base      Final     1.0 GHz
=================================== ========= ========= =========
Slice clock tree                    122 s     174 s     168 s
Slice global route                  112 s     99 s      142 s
Slice detailed route                1,197 s   1,888 s   1,862 s
Slice sign-off, ``--release``       791 s     1,309 s   1,245 s
Top placement                       240 s     282 s     293 s
Top clock tree, shift hold          528 s     567 s     606 s
Top global route and repair         1,829 s   1,870 s   1,666 s
Top detailed route                  1,991 s   2,117 s   2,048 s
Trim, hold rounds, final stage      3,829 s   1,830 s   2,665 s
Top sign-off, ``--release``         2,809 s   2,197 s   1,820 s
Clock check                         135 s     130 s     150 s
Scan shift simulation               81 s      116 s     138 s
Flat timing, both modes, 3 corners  767 s     824 s     736 s
Self-test, 12 bad inputs            485 s     590 s     520 s
=================================== ========= ========= =========

The run took 44 minutes longer than ``release_1_1``, on a different
machine of the same kind, with the top sign-offs two at a time.

What failed or was not checked
------------------------------

- The speed grade's top is not signed off under ``--release``, on the
  crossings 'tool:' row alone; ``make check-reset-copies-1g`` stands in.
- DRC was judged on the windows of each level's default draw only.
- ``make handoff`` was not run on this build.
