release_1_0c: release 1.0, both revisions from one clean ``make signoff RELEASE=1``
===================================================================================

``make signoff THREADS=8 RELEASE=1`` ran once, as one command in the
background, from a fresh clone of commit a754937 with ``build/`` pointing
at an empty folder. It rebuilt the base and final revisions at both levels
to GDS, ran ``signoff run --release`` on the four configurations, and ran
every own check of both revisions with their self-tests. Each release run
compared its figures with ``runs/signoff.csv``, which run ``build_1_0``
wrote. It repeats run ``release_1_0b`` (commit bbde019) with the causes of
that run's two misses removed.

Causes of the misses in release_1_0b
------------------------------------

Two corner spacing markers in the base top. Each pair had one net that the
base top's first shift hold round had routed in its held session
(``_00105_`` and ``net10707``) against a held neighbour, and that session's
router reported none. The router's rule check, run in a session of its own
on that run's shift round database with every wire an ordinary wire, finds
both in the boxes round the two nets::

    net _00105_ ...
    violation type: Corner Spacing
        srcs: net:_00105_ net:_13005_
        bbox = (280.0360, 163.2420) - (280.0390, 163.2600) on Layer M2
    net net10707 ...
    violation type: Corner Spacing
        srcs: net:_11234_ net:net10707
        bbox = (95.7060, 140.7340) - (95.7240, 140.7370) on Layer M3

The M2 pair is a patch of ``_00105_`` (5 nm of M2 that the router added
past its via at the cell pin, to x = 280.036 um) whose corner stands 3 nm
from a corner of ``_13005_``'s wire at its via (x = 280.039 um), a held
wire. The held session's router treats the held wires as fixed special shapes and did not
judge corner spacing against them. In ``release_1_0b``'s trial the same
check had been read in the round's own session, and routing the pairs
again had seemed not to clear them; a check of that check on the same
database, with ``_13005_``'s wire removed between two runs of it, showed
that it reads the wires afresh each time, and the new route of the pair
(``_13005_`` by another path) has no marker, so the trial's second reading
stays unexplained.

One hold miss in the final pair's flat timing, in scan shift, at
``core_rst_n`` to ``u_core_reset.sync.stage[0]_reg/D`` (-2.3 ps at FF): a
port's budget counts from the register nearest the mean clock arrival, and
the flat view takes that mean over the slices' flops too, which put its
reference 7.1 ps before the top's own; the top's hold round had left the
path +4.5 ps on its own view.

Change
------

================================ ============================================ ========
Change                           Cause                                        Review
================================ ============================================ ========
A hold round checks its routes   the held session's router does not judge     R25
in a session of its own, read    corner spacing against held wires
from the round's database, with
the router's rule check over
each 40 um tile that a routed
wire comes near
(``flow/lib/eco_check.tcl``); a
net that breaks a rule is routed
again with its unheld partner,
for at most three passes
The hold rounds time every input the flat view takes a port's budget 7.1 ps   R26
port's data 10 ps earlier than   earlier than the top's own view
the constraints, in both modes
================================ ============================================ ========

Before the change was committed it was tried on a copy of the
``release_1_0`` build (whose tops' routed databases this run rebuilds bit
for bit), at 4 and 7 threads:

- The check, run on ``release_1_0b``'s base shift round database for the
  nets ``_00105_``, ``net10707`` and ``_03823_``, found both markers, and
  none on ``_03823_``. Its first form, one run of the router's check a net,
  took about 11 s a net, since each run reads the whole design; the tile
  form checks the base round's 150 nets in 25 tiles in about 3 minutes.
- The base top's first shift round, with the port margin, changed 71
  cells and routed 150 nets. The check found 10 corner spacing markers on
  them, each against a neighbour; the second pass routed the 16 nets of
  those pairs and left 1 new marker, and the third pass routed that pair
  with none left. Hold read -11.3 ps at FF with the port margin, so a second
  round followed, changed 2 cells, routed 6 nets with no marker, and read
  +0.3 ps (FF) and +20.1 ps (SS) with the margin.
- The final top's first shift round changed 6 cells and routed 12 nets
  with no marker and read -3.0 ps (FF) with the margin; its second changed
  one cell and read +5.9 ps (FF) and +29.2 ps (SS).

What ran
--------

The run started at 09:19 UTC on 27 December, at 8 threads for each flow,
with the two revisions' independent stages side by side. For its first
hour the trials above (at 4 threads) and a dry run of CI (at the lowest
priority) shared the machine, and from 12:36 the hand-off builds ran
beside it at the lowest priority, 2 threads each. The slices' databases
and views came out the same as in ``release_1_0b``, byte for byte in their
netlists and DEF, and so did both tops up to their routed databases: the
hold rounds read the same figures there as the trials did. The rounds::

    lobelia_dpi        shift round 1: 71 cells, 150 nets; check: 10 markers, pass 2: 16 nets, 1 marker, pass 3: 2 nets, none
                       hold -11.3 ps (FF) with the port margin; round 2: 2 cells, 6 nets, none, hold +0.3 ps (FF), +20.1 ps (SS)
                       func round 1: no cell changed, 2 nets routed, no marker, hold +2.4 ps (FF) with the port margin
    lobelia_dpi_final  shift round 1: 6 cells, 12 nets, no marker, hold -3.0 ps (FF) with the port margin
                       round 2: 1 cell, 2 nets, no marker, +5.9 ps (FF), +29.2 ps (SS); func: nothing to repair, +8.1 ps (FF)

The run ended at 14:18 UTC, after 4 h 59 min, with all 63 of its steps
passed::

    signoff: 63 passed, 0 failed, 63 steps expected

Wall time of each step
----------------------

At 8 threads for each flow, two flows side by side for most of the run.

======================================== ============= ============= ========================================
Step                                     Base          Final         Note
======================================== ============= ============= ========================================
Slice synthesis                          54 s          56 s          side by side from the start
Slice floorplan to placement             190 s         266 s         the final floorplan reads the base slice
Slice clock tree                         218 s         212 s
Slice global route                       159 s         122 s
Slice detailed route                     1,595 s       2,048 s       no violation after the last pass
Slice final database, GDS, abstract      221 s         263 s
Slice sign-off, ``--release``            914 s         1,341 s
Top synthesis                            34 s          34 s
Top floorplan to placement               574 s         473 s         the final top waits for the base top's pins
Top clock tree, shift hold               579 s         616 s
Top global route and repair              2,101 s       2,199 s
Top detailed route                       2,431 s       2,255 s       no violation
Top hold rounds, final database          3,604 s       1,662 s       release_1_0b: 2,182 s and 992 s
Top GDS                                  29 s          28 s
Top sign-off, ``--release``              4,243 s       3,472 s       ``-j 8`` and ``-j 12``
======================================== ============= ============= ========================================

The base top's hold rounds took 24 minutes longer than in ``release_1_0b``:
its first round changed 71 cells where it had changed 5, since the port
margin reaches more input paths, and routed 150 nets where it had routed
11, and the route check and its two extra passes added about 15 minutes.

Verdicts
--------

::

    SIGNOFF PASS dpi_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dpi_slice_final: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS lobelia_dpi: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS lobelia_dpi_final: 31 passed; not applicable: antenna, rebuilt, faults

All four configurations pass with the release bars in one run. The base
top's two corner spacing markers of ``release_1_0b`` are gone, and the
final top's ``frozen`` check found no change of pins, pin order or outline
against the base top::

    lobelia_dpi        PASS  routing      5 of 5 items passed, 2001 s
    lobelia_dpi        PASS  drc          3 of 3 items passed, 4231 s
    lobelia_dpi        PASS  slack        30 of 30 items passed, 824 s
    lobelia_dpi_final  PASS  frozen       3 of 3 items passed, 320 s
    lobelia_dpi_final  PASS  slack        30 of 30 items passed, 1058 s
    lobelia_dpi_final  PASS  routing      5 of 5 items passed, 2352 s
    lobelia_dpi_final  PASS  drc          3 of 3 items passed, 3458 s

Worst paths
-----------

From each run's ``slack`` items, extracted, on the levels' own views (the
slices by their Liberty views at the top).

================== ======================================================= =======================================================
Level, check       Base                                                    Final
================== ======================================================= =======================================================
Slice setup, SS    +150.5 ps, ``match_ready`` to                           +122.6 ps, ``meta.order_head_q[1]_reg`` to
                   ``engines[0].scan.record_stall_reg/D``                  ``meta_data[27]_reg/D``
Slice hold, FF     +6.3 ps, ``reporter.queue_q[339]_reg`` to               +6.2 ps, ``reporter.queue_q[674]_reg`` to
                   ``reporter.queue_q[441]_reg/SI``                        ``depth.limit[54]_reg/SI``
Top setup, SS      +47.5 ps, ``u_core_reset.sampled_n_reg`` to             +47.3 ps, ``u_core_reset.sampled_n_reg`` to
                   ``match_valid`` (output budget)                         ``meta_valid`` (output budget)
Top hold, FF       ``func`` and ``shift`` +2.4 ps,                         ``func`` and ``shift`` +8.1 ps,
                   ``link_data[177]_reg`` to                               ``u_meta_merge.columns[3].row_read_q[0]_reg`` to
                   ``u_regs.core_rdata_q[10]_reg/SI``                      ``u_meta_merge.columns[1].row_fifo_q[2]_reg/SI``
Flat setup, SS     +46.0 ps, top registers (``flat-timing``)               +34.9 ps, top registers (``flat-timing``)
Flat hold          +2.4 ps, FF, top registers, both modes                  +6.7 ps, FF, inside a slice, both modes; top
                                                                           +7.3 ps in shift
================== ======================================================= =======================================================

Clock
-----

From ``check-clock-tree`` on the routed databases with extracted wires
(worst tree pin of each clock, with the worst clock pin in brackets), and
the slice clock pins from each top's final database.

=============================== =========================================== ===========================================
Figure                          Base                                        Final
=============================== =========================================== ===========================================
Slice clock pins, SS            215.1 to 224.7 ps (9.7 ps apart)            201.6 to 218.7 ps (17.1 ps apart)
Block insertion and skew, SS    443.4 ps and 52.1 ps                        466.1 ps and 62.7 ps
Block insertion and skew, FF    276.2 ps and 37.7 ps                        285.1 ps and 37.4 ps
Slice ``core_clk``, SS          49.7 ps ``clkbuf_macro_5/Y`` (37.5 ps)      49.1 ps ``clkbuf_macro_0/Y`` (37.1 ps)
Slice ``core_clk``, TT          34.3 ps ``clkbuf_macro_5/Y`` (26.1 ps)      37.1 ps ``clkbuf_leaf_15_...gated_clk/A``
                                                                            (25.8 ps)
Slice ``core_clk``, FF          29.8 ps ``clkbuf_leaf_388_core_clk_regs/A`` 32.3 ps ``clkbuf_leaf_15_...gated_clk/A``
                                (20.2 ps)                                   (20.0 ps)
Top ``core_clk``, SS            45.9 ps ``clkbuf_leaf_13_clknet_clock_      49.6 ps ``clock_column_1/A`` (31.3 ps)
                                delay_2/A`` (35.8 ps)
Top ``core_clk``, TT            42.3 ps ``clock_branch_0/A`` (28.7 ps)      44.1 ps ``clock_column_1/A`` (24.0 ps)
Top ``core_clk``, FF            40.9 ps ``clock_branch_0/A`` (26.1 ps)      41.5 ps ``clock_column_1/A`` (20.2 ps)
Top ``cfg_clk``, SS             44.2 ps ``clock_delay_4/A`` (24.4 ps)       30.4 ps ``clkbuf_3_5__f_clknet_clock_
                                                                            delay_4/A`` (28.2 ps)
Top ``cfg_clk``, TT             38.1 ps ``clock_delay_4/A`` (18.2 ps)       24.5 ps, same pin (22.9 ps)
Top ``cfg_clk``, FF             35.2 ps ``clock_delay_4/A`` (15.2 ps)       21.6 ps, same pin (20.4 ps)
=============================== =========================================== ===========================================

The eight slice clock pins of the final top are 17.1 ps apart at SS, over
the plan's budget of 10 ps for that item (the plan gives it no limit; the
block's skew, whose limit is 100 ps, is 62.7 ps), as in ``release_1_0b``:
the rounds leave the routed trunk as the detailed route made it, and
nothing balances it again after routing.

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Check
     - Base
     - Final
   * - ``check-xsim``
     - PASS
     - PASS
   * - ``check-slvt``
     - PASS, 8.29% flat
     - PASS, 7.10% flat
   * - ``check-utilization``
     - PASS, 50.29%
     - PASS, 52.19%
   * - ``check-channels``
     - PASS, 11.880 um
     - PASS, 11.880 um
   * - ``check-clock-tree``
     - PASS, block 443.4 ps and 52.1 ps at SS, every tree pin within 60 ps
     - PASS, block 466.1 ps and 62.7 ps at SS, every tree pin within 60 ps
   * - ``check-scan-shift``
     - PASS, 19 chains, 32,614 flops
     - PASS, 19 chains, 35,886 flops
   * - ``check-ir-sum``
     - PASS, VDD 1.842%, VSS 1.589%
     - PASS, VDD 1.845%, VSS 1.591%
   * - ``flat-timing``
     - PASS, setup +46.0 ps (SS), hold +2.4 ps (FF), both modes, every corner
     - PASS, setup +34.9 ps (SS), hold +6.7 ps (FF), both modes, every corner; the top's own paths +7.3 ps (FF) in shift
   * - ``check-selftest``
     - PASS, 11 of 11 bad inputs caught
     - PASS, 11 of 11 bad inputs caught
   * - ``flat-timing-fails``
     - PASS
     - PASS

Hand-off views
--------------

``make handoff-base`` and ``make handoff-final`` at 2 threads, at the
lowest priority beside the sign-off runs, wrote both revisions' views from
this build once each top's GDS was written: for each level the GDS, the
LEF, Liberty at SS, TT and FF (each corner in a session of its own), the
Verilog netlist, SPEF for each corner and the SDC of each mode. Both completed.

Before and after
----------------

=================================== =========================== ===========================
Figure                              ``release_1_0b`` (bbde019)  ``release_1_0c`` (a754937)
=================================== =========================== ===========================
Sign-off verdicts                   3 of 4 pass                 4 of 4 pass
Base top routing and DRC markers    2 corner spacing markers    none
Final pair flat hold, shift         -2.3 ps (FF)                +6.7 ps (FF), the top's paths +7.3 ps
Base top setup and hold             +47.5 and +2.4 ps           +47.5 and +2.4 ps
Final top setup and hold            +47.3 and +4.5 ps           +47.3 and +8.1 ps
Base top cells                      25,588                      25,655
Final top cells                     27,630                      27,635
Base top hold rounds, wall time     2,182 s                     3,604 s
Final top hold rounds, wall time    992 s                       1,662 s
Final slice pins apart, SS          17.1 ps                     17.1 ps
Final block insertion and skew, SS  466.1 and 62.7 ps           466.1 and 62.7 ps
=================================== =========================== ===========================

.. image:: release_1_0c_top.png
   :width: 360
   :alt: the base top at release_1_0c

.. image:: release_1_0c_top_final.png
   :width: 360
   :alt: the final top at release_1_0c

What failed or was not checked
------------------------------

- No step of the run failed, and ``signoff/pending`` is empty.
- The final top's eight slice clock pins are 17.1 ps apart at SS, over
  the plan's 10 ps budget (no limit is set on it).
- DRC was judged on the windows that sign-off drew: 337 of 1,682 at each
  top, 36 of 156 in each slice.
- The route check of the hold rounds finds markers that sign-off does not
  report (corner spacing between nets that no round routed, such as
  ``_03663_`` and ``net10025`` at (47.83, 147.63) um in ``release_1_0b``'s
  base top); it acts only on markers that touch a net that the round
  routed, so such a marker could make a round route a net again without
  need. Whether each of the 10 markers of the base top's first shift round
  is one that sign-off would report is not known.
- The test enable survivor is proved on the RTL only.
- The byte loop of the final slice is 2.1 ps longer than the base's, as in
  ``release_1_0`` (same slice databases).
