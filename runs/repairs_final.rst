repairs_final: base and final revisions rebuilt with the repairs, tops under --release
=====================================================================================

``make signoff THREADS=8 RECORD=1 REVISIONS=final`` ran once, in the
background, from a fresh clone of commit 1696ffd with ``build/`` pointing
at an empty folder on a new machine, from 15:02 UTC on 31 December; its last step ended at 22:09 UTC, after 7 h 7 min.
Commit 1696ffd is the flow of run ``repairs_rebuild`` (2d16100) with the
speed grade's placement changes of commit 5e43e0a and a lock that lets
only one top's detailed route run at a time (``scripts/signoff_all.sh``),
since two side by side ran out of memory in ``repairs_rebuild``.
``REVISIONS=final`` builds the base and final revisions and leaves the speed
grade out. ``RECORD=1`` writes each configuration's figures to
``runs/signoff.csv``.

Result
------

Every step of the build passed::

    signoff: 63 passed, 0 failed, 63 steps expected

The verdict lines::

    SIGNOFF PASS dpi_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dpi_slice_final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lobelia_dpi: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS lobelia_dpi_final: 30 passed; not applicable: antenna, rebuilt, faults, record

- The final top, built with both repairs by make from a clean checkout,
  signs off. Its gatesim check ran the bench's runs, ``reset_access`` and
  ``depth_reset`` among them, on its synthesized and final netlists
  (``gatesim 24 of 24 items passed``), and its frozen check found the
  outline, pins and pin order of the base top (``frozen 3 of 3 items
  passed``).
- No step ran out of memory. The lock of commit 1696ffd let the two tops'
  detailed routes run one after the other (base 16:30 to 17:20, final 17:32
  to 18:35). The machine's available memory, sampled each minute, fell
  to 6.0 GB at 20:41, with the final top's sign-off, the base top's release
  sign-off (below), flat timing and a hand-off session side by side.
- Every own check of both revisions passed, each with its self-test
  (below).

Figures
-------

Every figure of both slices and of the base top equals that of run
``repairs_rebuild`` to every digit recorded: ``signoff run --record``
rewrote their rows of ``runs/signoff.csv`` with the same values, and the
base own checks printed the same lines. The base top was placed with the
placement script of commit 5e43e0a this time, whose new code runs only for
the speed grade, and came out the same. The final top's stage figures
equal those of its build by hand in ``repairs_rebuild`` (setup +78.5 ps,
hold +6.0 ps at FF and +33.5 ps at SS in ``shift`` at the final stage), and
its layout picture is byte for byte the one drawn there, so that picture
stands for this run.

Final top at sign-off, from its ``report.json``:

=============================== ===============
Figure                          repairs_final
=============================== ===============
Setup, SS ``func``              +78.3 ps
Hold, FF (both modes)           +6.0 ps
Hold, SS ``shift``              +16.4 ps
Synthesized cells               21,563
Placed cells                    27,497
Wire length                     322,725 um
Router and DRC violations       0 and 0
Power, sign-off workload        480.1 mW
Drop, VDD                       0.916%
Mutants, all and control        28 of 30, 18 of 20
Latency, uncontended            77 cycles
Throughput                      4.036 cycles a window
=============================== ===============

Own checks of the final revision, on this build::

    check_slvt: flat (8 x dpi_slice + lobelia_dpi)        274521 cells  20781 SLVT   7.57% (within 28%)
    check_utilization: top core 157114.3 um2, flat utilization 53.12% (band 45 to 55%)
    check_channels: 8 slices in 2 rows, widest channel 11.880 um
    check_clock_tree: ss slice clock pins: 217.4 to 219.7 ps (u_slice_7/core_clk to u_slice_3/core_clk)
    check_clock_tree: ss block: insertion 494.1 ps (at most 595), skew 56.7 ps (at most 100)
    check_ir_sum: VDD: dpi_slice 0.932% (net) + lobelia_dpi 0.916% (net) = 1.848% (within 3%)
    check_ir_sum: VSS: dpi_slice 0.904% (net) + lobelia_dpi 0.689% (net) = 1.594% (within 3%)
    check_scan_shift: PASS
    flat_timing: PASS, setup and hold met in every mode and corner (build/flat_final/summary.tsv)
    flat_timing: worst setup +87.9 ps at SS in func, worst hold +6.0 ps at FF in func and shift
    flat_timing: lobelia_dpi func ss FAIL, u_slice_3 is not linked to the slice netlist: its module dpi_slice_unbuilt has no netlist
    flat_timing: unlinked_copy failed as expected
    selftest: caught 12: xsim slvt utilization channels clock_tree_placed clock_tree_skew clock_tree_slew ir_sum_over ir_sum_missing scan_shift_cut scan_shift_enable scan_shift_gate_enable

Own checks of the base revision print the lines of ``repairs_rebuild``
(SLVT 8.14%, utilization 50.30%, insertion 433.3 ps and skew 47.1 ps at SS,
IR sums 1.842% and 1.589%, flat timing passed with setup +59.5 ps at SS and
hold +6.3 ps at FF, self-test 12 of 12 caught).

.. image:: repairs_rebuild_top_final.png
   :width: 360
   :alt: the routed final top, the same picture as in run repairs_rebuild

Release sign-offs of the tops
-----------------------------

Both tops' release runs were started on this build, each from a clone of
its own with ``build/`` pointing at this run's folder and each into a
folder of its own (``--out build/signoff_release/NAME``):

- ``lobelia_dpi``: ``signoff run signoff/lobelia_dpi.toml --release -j 6``
  from a clone of commit 1696ffd (whose ``runs/signoff.csv`` holds the base
  top's figures of ``repairs_rebuild``, which this run gave again), started
  at 20:27. Every check but DRC had passed
  (26 of them, none failed) when the session had to end; its DRC windows,
  run six at a time beside the other sessions, had reached 254 of 337 at 22:20,
  and the run was stopped with the session, so the base top is not signed
  off under ``--release`` either.
- ``lobelia_dpi_final``: ``signoff run signoff/lobelia_dpi_final.toml
  --release -j 12`` from a clone of commit 3962efe, which records this run's
  figures of the final top, started at 21:41. It was stopped by hand at
  21:59 to give the cores to the base top's release run, since its DRC
  windows alone would have run past the end of the session. By then 11
  checks had passed (lock, size, structure, equiv, design, crossings,
  frozen, bench, coverage, placement, gatesim) and none had failed; the
  rest did not run, so the final top is not signed off under
  ``--release``.

Hand-off views
--------------

``make handoff-base THREADS=3`` (19:01 to 19:15) and ``make
handoff-final THREADS=3`` (20:27 to 20:44) ran in the clone of this run and
wrote every view of the base and final revisions from this build: the
slice and the top of each revision, with GDS, LEF, netlist, Liberty and
SPEF at SS, TT and FF, and the SDC of both modes, each with its
``MANIFEST.txt``. Every session passed. The views are in the build folder
and are not committed.

The frozen check of sign-off compares each final level's database with
the base's and passed on both (``frozen 3 of 3 items passed``). The
hand-off LEF views were also read: their ``SIZE`` line and every pin's
direction, use, layers and rectangles, taken out with a short Python
reading that is not part of the project, are line for line the same in
the base and final revisions, for the slice (823 lines) and for the top
(1,841 lines; the top is 572 by 286 um).

Wall time of each step
----------------------

=================================== ========= =========
Step                                Base      Final
=================================== ========= =========
Slice clock tree                    192 s     255 s
Slice global route                  144 s     173 s
Slice detailed route                1,934 s   2,352 s
Slice sign-off, ``--record``        929 s     1,541 s
Top placement, global and detailed  477 s     537 s
Top clock tree, shift hold          524 s     617 s
Top global route and repair         1,533 s   1,818 s
Top detailed route                  2,978 s   3,791 s
Trim, hold rounds, final stage      5,796 s   5,592 s
Top sign-off, ``--record``          5,373 s   5,340 s
Clock check                         213 s     226 s
Scan shift simulation               151 s     185 s
Flat timing, both modes, 3 corners  2,028 s   1,812 s
Self-test, 12 bad inputs            1,437 s   1,259 s
=================================== ========= =========

The steps took longer than in ``release_1_1b`` with fewer of them side by
side: the base top's route and final stage, and both tops' sign-offs, ran
beside other sessions of 8 and 12 threads on 15 cores.

What failed or was not checked
------------------------------

- Neither top is signed off under ``--release``: both release runs were
  stopped before their end (above). They need about an hour each on an
  otherwise quiet machine, against the figures of commit 3962efe.
- The speed grade was left out of this run (``REVISIONS=final``); its
  slice stands as signed off in ``repairs_rebuild`` and its top is not
  routed (``speed_1g_c``).
- DRC was judged on the windows of each level's default draw only.
- Hold passes with little margin at the tops: +6.7 ps in the base top and
  +6.0 ps in the final top, at FF, against the flow's 5 ps margin.
