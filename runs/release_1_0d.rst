release_1_0d: release 1.0 with the final slice's byte loop held to the base's
==============================================================================

``make signoff THREADS=8 RELEASE=1`` ran once, as one command in the
background, from a fresh clone of commit ce14c76 with ``build/`` pointing
at an empty folder. It rebuilt the base and final revisions at both levels
to GDS, ran ``signoff run --release`` on the four configurations, and ran
every own check of both revisions with their self-tests. Each release run
compared its figures with ``runs/signoff.csv``. It repeats run
``release_1_0c`` (commit a754937) with one change to the final slice's
flow.

Cause
-----

In ``release_1_0c`` the final slice's worst byte loop path was 2.1 ps
longer than the base slice's, with the same four gates on it::

    base   engines[1].scan.banks[0] rd_out[4] to banks[3] addr_in[5]   658.2 ps from the clock pin, 418.4 ps from read data
    final  engines[1].scan.banks[0] rd_out[6] to banks[1] addr_in[7]   660.3 ps from the clock pin, 420.5 ps from read data

Both loops had about 360 ps of setup slack, so no repair looked at them,
and each loop's delay was what its placement gave.

Change
------

The slice's final stage writes its worst loop path to
``reports/6_loop.rpt``, timed from the launching bank's clock pin without
the clock's latency: the bank's clock-to-output, the loop's gates and its
wires. Each setup repair of the final slice (placement, clock tree and
global route) puts a path-delay limit on every loop path while it runs,
the base's figure less 10 ps, and takes it off afterwards. The base
revision's repairs are unchanged, and its databases came out byte for byte
as in ``release_1_0c``. Before the change was committed it was tried on a
copy of ``release_1_0c``'s final slice up to global route, with the same
figures as this run.

Result
------

The final slice's repairs swapped one cell, ``_49453_`` (the OA21 on the
worst loop path), from RVT to SLVT at placement. Its worst loop path is
now 12.9 ps shorter than the base's, from its final stage::

    placement     budget 648.2 ps, worst loop 661.9 ps before repair, 643.0 ps after
    clock tree    643.0 ps, nothing to repair
    global route  647.4 ps, nothing to repair
    final         engines[1].scan.banks[1] rd_out[17] to banks[1] addr_in[2], 645.3 ps from the clock pin, 405.5 ps from read data
                  645.3 ps against 658.2 ps in build/dpi_slice/reports/6_loop.rpt, -12.9 ps

Every other database came out as in ``release_1_0c``: the base slice and
both tops byte for byte in their DEF, and the final slice with that one
cell's flavour changed. The slice's sign-off figures equal
``release_1_0c``'s to the fourth digit (leakage 0.00001 mW higher), and
the final top, which reads the slice's Liberty views, came out the same.

What ran
--------

The run started at 15:13 UTC on 27 December, at 8 threads for each flow,
with the two revisions' independent stages side by side. For its first
half hour trials of the change (at 8 threads) and a dry run of CI (at 4)
shared the machine, and from 16:50 trials on copies of routed tops (at 2 to
4 threads, at a lower priority). It ended at 18:17 UTC, after 3 h 4 min,
with all 63 of its steps passed::

    signoff: 63 passed, 0 failed, 63 steps expected

Wall time of each step
----------------------

======================================== ============= ============= ========================================
Step                                     Base          Final         Note
======================================== ============= ============= ========================================
Slice synthesis                          34 s          36 s          side by side from the start
Slice floorplan to placement             113 s         157 s         the final floorplan reads the base slice
Slice clock tree                         123 s         147 s
Slice global route                       100 s         85 s
Slice detailed route                     1,011 s       1,433 s       no violation after the last pass
Slice final database, GDS, abstract      160 s         165 s
Slice sign-off, ``--release``            596 s         890 s
Top synthesis                            20 s          25 s
Top floorplan to placement               321 s         375 s         the final top waits for the base top's pins
Top clock tree, shift hold               373 s         354 s
Top global route and repair              1,203 s       1,262 s
Top detailed route                       1,503 s       1,410 s       no violation
Top hold rounds, final database          2,215 s       1,001 s
Top GDS                                  16 s          20 s
Top sign-off, ``--release``              2,623 s       2,109 s       ``-j 8`` and ``-j 12``
======================================== ============= ============= ========================================

The same stages took 40% less time than in ``release_1_0c``, on the same
databases and thread counts.

Verdicts
--------

::

    SIGNOFF PASS dpi_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dpi_slice_final: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS lobelia_dpi: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS lobelia_dpi_final: 31 passed; not applicable: antenna, rebuilt, faults

    dpi_slice_final    PASS  frozen       3 of 3 items passed, 92 s
    dpi_slice_final    PASS  record       17 of 17 items passed, 0 s
    lobelia_dpi        PASS  drc          3 of 3 items passed, 2617 s
    lobelia_dpi_final  PASS  frozen       3 of 3 items passed, 225 s
    lobelia_dpi_final  PASS  slack        30 of 30 items passed, 652 s

Worst paths, clock and own checks
---------------------------------

The worst setup and hold paths of each level and of the flat block, the
clock figures and the own checks' figures are those of ``release_1_0c``,
to the digit, since the databases are the same but for one cell inside
the final slice: slices +150.5 and +122.6 ps of setup (SS) and +6.3 and
+6.2 ps of hold (FF), tops +47.5 and +47.3 ps of setup and +2.4 and +8.1 ps
of hold, flat +46.0 and +34.9 ps of setup and +2.4 and +6.7 ps of hold.
Every own check of both revisions passed, the self-test of each with 11
of 11 bad inputs caught. The layouts are those of ``release_1_0c``, byte
for byte:

.. image:: release_1_0c_top.png
   :width: 360
   :alt: the base top at release_1_0d, the same as at release_1_0c

.. image:: release_1_0c_top_final.png
   :width: 360
   :alt: the final top at release_1_0d, the same as at release_1_0c

After the run, the self-test's twelfth bad input (commit 77e68f2), the
test enable of the slice's largest clock gate inverted, was run on this
run's databases of both revisions, and each self-test caught 12 of 12::

    base   damage: engines\[1\].scan.clock_gate.gate/SE inverted from net4205, 315 clock pins below it
           selftest: scan_shift_gate_enable caught: check_scan_shift: chain 0: 1189 of 2329 bits differ, first sent at cycle 0
    final  damage: engines\[0\].scan.clock_gate.gate/SE inverted from net4268, 367 clock pins below it
           selftest: scan_shift_gate_enable caught: check_scan_shift: chain 0: 1179 of 2405 bits differ, first sent at cycle 2

Hand-off views
--------------

``make handoff-base`` and ``make handoff-final`` at 2 threads, at a low
priority after the run, wrote both revisions' views from this build: for
each level the GDS, the LEF, Liberty at SS, TT and FF (each corner in a
session of its own), the Verilog netlist, SPEF for each corner and the
SDC of each mode. Both completed, with a manifest in each level's folder.

Before and after
----------------

=================================== =========================== ===========================
Figure                              ``release_1_0c`` (a754937)  ``release_1_0d`` (ce14c76)
=================================== =========================== ===========================
Sign-off verdicts                   4 of 4 pass                 4 of 4 pass
Final slice worst loop, SS          660.3 ps (420.5 from read   645.3 ps (405.5 from read
                                    data)                       data)
Base slice worst loop, SS           658.2 ps (418.4)            658.2 ps (418.4)
Final slice setup and hold          +122.6 and +6.2 ps          +122.6 and +6.2 ps
Final slice SLVT cells              2,204                       2,205
Self-test bad inputs caught         11 of 11                    11 of 11 in the run, 12 of
                                                                12 after it
Run wall time                       4 h 59 min                  3 h 4 min
Final slice pins apart, SS          17.1 ps                     17.1 ps
=================================== =========================== ===========================

Clock pins of the final top
---------------------------

The eight slice clock pins of the final top were 17.1 ps apart at SS in
``release_1_0c``, against the plan's budget of 10 ps (no limit). Timed on
that run's extracted wires, the west half of the spine is late and the
east half early, stage by stage:

============================== ================ ================
Stage, SS                      West (columns 0  East (columns 2
                               and 1)           and 3)
============================== ================ ================
Repeater output                131.8 ps         130.6 ps
Branch buffer input            140.8 ps         136.5 ps
Branch buffer output           170.0 ps         162.8 ps
Column buffer inputs           181.0, 183.2 ps  169.9, 169.9 ps
Slice clock pins               215.6 to 218.7   201.6 to 202.1
============================== ================ ================

The nets are alike in shape: the repeater nets have 68.2 and 67.1 um of
M4, the branch nets 136.0 and 136.7 um of M4 with 3.6 and 3.5 um of M5, and
the column nets 46 um of M5 each. Their extracted capacitance is not:
8.9 fF against 5.7 fF for the repeater nets and 18.8 fF against 11.8 fF
for the branch nets, so the west half's wires see more coupling to the
signal wires beside them. The tree is balanced at the clock stage on
estimated wires without coupling (1.4 ps apart), and nothing balances it
again once the wires are routed. The base top shows the same, smaller
(9.7 ps apart).

What failed or was not checked
------------------------------

- No step of the run failed, and ``signoff/pending`` is empty.
- The final top's eight slice clock pins are 17.1 ps apart at SS, over
  the plan's 10 ps budget (no limit is set on it), for the cause above.
- DRC was judged on the windows that sign-off drew: 337 of 1,682 at each
  top, 36 of 156 in each slice.
- The route check of the hold rounds acts only on markers that touch a
  net that the round routed. As in ``release_1_0c``, the base top's first
  shift round found 10 on its 150 routed nets, then 1, then none, and
  whether sign-off would report each of them is not known.
- The self-test's twelfth bad input ran after the run, from a later
  commit, on this run's databases.
