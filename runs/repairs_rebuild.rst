repairs_rebuild: all six levels rebuilt with the repairs from a clean checkout
==============================================================================

``make signoff THREADS=8 RECORD=1`` ran once, in the background, from a
fresh clone of commit 2d16100 with ``build/`` pointing at an empty folder on
a new machine, from 06:27 to 12:03 UTC on 31 December. ``RECORD=1`` writes
each configuration's figures to ``runs/signoff.csv`` instead of comparing
them with it, since the repairs move the figures.

Result
------

::

    lobelia_dpi_final-route FAIL 462
    lobelia_dpi_1g-route FAIL 1443
    signoff: 69 passed, 2 failed, 95 steps expected

- Both failures are detailed routes of tops. The final top's was killed by
  the kernel for want of memory at 09:20 (``Out of memory: Killed process
  31654 (openroad.bin) ... anon-rss:11635032kB``), with two top detailed
  routes, the base top's hold rounds and three slice release sign-offs
  (below) side by side. The speed grade's top was stopped by hand at 09:37,
  after run ``speed_1g_c`` had placed it better from a later commit.
- The base revision passed every step: both sign-offs and every own check
  with its self-test (12 of 12 bad inputs caught).

::

    SIGNOFF PASS dpi_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dpi_slice_final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dpi_slice_1g: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lobelia_dpi: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The final top was then taken on from its global route by hand in the same
clone (``make gds-lobelia_dpi_final THREADS=8``, 09:40 to about 11:00): its
detailed route, trunk trim, hold rounds with the slew split, final stage and
GDS all passed, and its sign-off (``signoff run
signoff/lobelia_dpi_final.toml -j 14 --record``) was started at 13:13.
Its verdict is under Final top's sign-off below.

Release sign-offs of the slices
-------------------------------

With the slices' recorded figures committed (commit 5f61d63), ``signoff run
--release`` ran on each slice of this build from a clone of that commit,
each into a folder of its own (``--out build/signoff_release/NAME``)::

    SIGNOFF PASS dpi_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dpi_slice_1g: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dpi_slice_final: 30 passed; not applicable: antenna, rebuilt, levels, faults

Figures
-------

Every slice figure and every figure of the base top equals that of run
``repairs_signoff`` (the same inputs, the flow being deterministic at a
fixed thread count), and the final top's stage figures equal those of run
``repairs_signoff_b``.

=============================== =============== =============== ===============
Figure                          Base            Final           1.0 GHz
=============================== =============== =============== ===============
Slice setup, SS                 +150.5 ps       +120.3 ps       +16.7 ps
Slice hold, FF                  +6.3 ps         +6.0 ps         +7.5 ps
Worst byte loop, SS             658.2 ps        629.7 ps        646.8 ps
Slice placed cells              26,704          30,878          30,795
Slice drop, VDD                 0.932%          0.932%          1.035%
Slice power                     58.3 mW         58.7 mW         65.1 mW
Top setup, SS ``func``          +59.6 ps        +78.5 ps        see speed_1g_c
Top hold, FF                    +6.7 ps         +6.0 ps
Top hold, SS ``shift``          +43.8 ps        +33.5 ps (SS)
Top placed cells                25,809
Top power                       476.4 mW
Top drop, VDD                   0.910%
Top mutants, all and control    27 of 30, 18 of 20
=============================== =============== =============== ===============

The final top's figures are those of its final stage (``6_final.log``),
not of sign-off. Its eight slice clock pins lie at 217.4 to 219.7 ps at SS
(2.2 ps apart) and 8.7 ps apart at FF; its shift round split no wire this
time and found no slew or load violation on the extracted wires.

Own checks of the base revision (all passed)::

    check_slvt: flat (8 x dpi_slice + lobelia_dpi)        239441 cells  19481 SLVT   8.14% (within 28%)
    check_utilization: top core 157114.3 um2, flat utilization 50.30% (band 45 to 55%)
    check_channels: 8 slices in 2 rows, widest channel 11.880 um
    check_clock_tree: ss block: insertion 433.3 ps (at most 595), skew 47.1 ps (at most 100)
    check_ir_sum: VDD: dpi_slice 0.932% (net) + lobelia_dpi 0.910% (net) = 1.842% (within 3%)
    check_ir_sum: VSS: dpi_slice 0.904% (net) + lobelia_dpi 0.685% (net) = 1.589% (within 3%)
    flat_timing: PASS, setup and hold met in every mode and corner
    selftest: caught 12: xsim slvt utilization channels clock_tree_placed clock_tree_skew clock_tree_slew ir_sum_over ir_sum_missing scan_shift_cut scan_shift_enable scan_shift_gate_enable

.. image:: repairs_rebuild_top_final.png
   :width: 360
   :alt: the routed final top of this run

Final top's sign-off
--------------------

The sign-off started at 13:13 had not ended when this record was
committed, and the run was stopped before it could be read, so the final
top is not signed off in this run and ``runs/signoff.csv`` keeps release
1.1's figures for it.

What failed or was not checked
------------------------------

- No top was signed off under ``--release``: the base top's release run,
  which compares with the figures recorded here, was not run for want of
  time, nor was the final top's.
- The final revision's own checks that read its top (SLVT share,
  utilization, channels, clock tree, scan shift, IR sum, flat timing and
  its self-test) were not run on this build.
- The speed grade's top was not routed in this run (see ``speed_1g_c``).
- The base and final tops were placed with the placement script of commit
  2d16100. Commit 5e43e0a changes that script only in code that runs for a
  level that names ``port_gates_at_pins``, which only the speed grade does;
  the base and final tops were not placed again at that commit to show it.
- ``make handoff`` was not run on this build.
