release_1_0: release 1.0, both revisions from one clean ``make signoff RELEASE=1``
==================================================================================

``make signoff THREADS=8 RELEASE=1`` ran once, as one command in the
background, from a fresh clone of commit d71cc47 with ``build/`` pointing
at an empty folder. It rebuilt the base and final revisions at both levels
to GDS, ran ``signoff run --release`` on the four configurations, and ran
every own check of both revisions with their self-tests. Each release run
compared its figures with ``runs/signoff.csv``, which run ``build_1_0``
wrote.

Changes since build_1_0
-----------------------

================================ ============================================ ========
Change                           Cause                                        Review
================================ ============================================ ========
The final top copies the pins    402 of the final top's 520 pin shapes stood  R22
of the base top's global         elsewhere than in the base, and copying the
placement, and its placement     base's floorplan pins did not hold, since
stage keeps them                 the base top places its pins again after
                                 its first global placement
The tops' clock stage repairs    the ``cfg_clk`` chain's last stage stood     R23
chain and branch nets over       65 um from its chain (61.7 ps at SS), and
45 ps on estimated wires         a final-top branch buffer drove 15 leaf
                                 buffers (65.4 ps)
The flat clock check judges      tree pins were only reported                 R23
every tree pin against 60 ps,
with a self-test on a weakened
slice tree buffer
================================ ============================================ ========

What ran
--------

The run started at 20:38 UTC on 26 December, at 8 threads for each flow,
with the two revisions' independent stages side by side. Both slices, both
slice sign-offs and the base top ended as expected, and their figures equal
those recorded by ``build_1_0`` within the record's bounds (the slices'
databases are the same, bit for bit in their Liberty views). The base top
and the final top were built with the changes above. The run ended at 01:52 UTC, after 5 h 13 min,
with 61 of its 63 steps passed. The two that failed are the final top's
sign-off and the final pair's flat timing, both on one hold endpoint in
scan shift (below).

Wall time of each step
----------------------

At 8 threads for each flow, two flows side by side for most of the run, and
with a sign-off run beside them from 21:14 on.

======================================== ============= ============= ========================================
Step                                     Base          Final         Note
======================================== ============= ============= ========================================
Slice synthesis                          37 s          38 s          side by side from the start
Slice floorplan to placement             147 s         210 s         the final floorplan reads the base slice
Slice clock tree                         173 s         197 s
Slice global route                       134 s         114 s
Slice detailed route                     1,410 s       1,880 s       no violation after the last pass
Slice final database, GDS, abstract      223 s         191 s
Slice sign-off, ``--release -j 6``       835 s         1,154 s
Top synthesis                            23 s          27 s
Top floorplan to placement               475 s         478 s         the final top waits for the base top's pins
Top clock tree, shift hold               489 s         471 s
Top global route and repair              1,665 s       1,915 s
Top detailed route                       1,959 s       2,013 s       no violation
Top hold rounds, final database          2,989 s       3,558 s
Top GDS                                  25 s          35 s
Top sign-off, ``--release``              3,751 s       3,298 s       ``-j 8`` and ``-j 12``
======================================== ============= ============= ========================================

Verdicts
--------

::

    SIGNOFF PASS dpi_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dpi_slice_final: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS lobelia_dpi: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF FAIL lobelia_dpi_final (not signed off): 30 passed; failed: slack; not applicable: antenna, rebuilt, faults

Every release run also passed its ``record`` check, so the figures are
within 2% of those that ``build_1_0`` recorded (slack within 22 ps). The
base top's setup slack moved from +41.9 to +52.0 ps and its hold from +3.7
to +3.8 ps, with the tree repair in the clock stage. The final top's setup slack moved from +39.1 to
+23.8 ps with the base's pins, and its hold, read at the failing endpoint,
from +4.2 to -16.1 ps, both within the record's 22 ps.

The final slice's ``[frozen]`` check found no change of pins, pin order
or outline against the base slice, and the final top's none against the
base top::

    PASS  frozen       3 of 3 items passed, 334 s

The final top's sign-off failed on one endpoint::

    FAIL  slack        27 of 30 items passed, 1294 s
            fail hold/shift/SS: -0.012111 ns (at least 0), core_rst_n to u_core_reset.sync.stage[0]_reg/D; 1 of 9020 endpoints miss, by 0.01211 ns in all
            fail hold/shift/TT: -0.012078 ns (at least 0), core_rst_n to u_core_reset.sync.stage[0]_reg/D; 1 of 9020 endpoints miss, by 0.01208 ns in all
            fail hold/shift/FF: -0.016098 ns (at least 0), core_rst_n to u_core_reset.sync.stage[0]_reg/D; 1 of 9020 endpoints miss, by 0.0161 ns in all

The path runs from the reset pin through its port buffer (``input4``) to
the synchronizer's first stage, 43 ps in all, while that flop's clock
arrives 46 ps after the reference register's. The flow's shift round on
the routed top read 2.4 ps (SS) and 5.3 ps (FF) of hold misses at the
``cfg_clk`` reset synchronizer, added two hold buffers there, routed them,
and on its own extraction then read -16.1 ps (SS) and -19.3 ps (FF) at the
``core_clk`` reset synchronizer. It ran once and passed that database on::

    timing: ff setup wns 5656.4 ps, tns 0.0 ps, hold wns -5.3 ps, tns -5.3 ps
    [INFO RSZ-0032] Inserted 2 hold buffers.
    eco: shift, 2 new or resized cells, 0 routed nets unrouted
    timing: ff setup wns 5656.4 ps, tns 0.0 ps, hold wns -19.3 ps, tns -19.3 ps

The func round, which only judges the function mode, found nothing to do.
The base top's shift round did the same with the opposite outcome (-10.5 ps
before, +3.8 ps after). The hold rounds now repeat from their own
extraction while hold misses, for at most three rounds (commits 938fa97 and 307b26b,
review R24).

The new loop was tried on the release build's database after its shift
round (``5_2_hold_shift.odb`` with its SPEF and marker report, in a copy of
the build, at 6 threads beside the release run). Its first round added one
hold buffer at the reset synchronizer's input, estimated at +5.1 ps at FF,
and after routing and extraction read::

    timing: ss setup wns 5392.3 ps, tns 0.0 ps, hold wns 15.0 ps, tns 0.0 ps
    timing: ff setup wns 5644.5 ps, tns 0.0 ps, hold wns -7.5 ps, tns -7.5 ps

So the routed delay of a new hold buffer's wires still differs from the
estimate by about 12 ps at FF, and the loop started a further round. In
the same session that round then spent over 12 minutes single-threaded in
``remove_fillers`` (the detailed router's database callbacks stay
registered once a session has routed, and every filler's removal calls
them), and it was stopped. Each further round now runs in a fresh session
from the last round's database, SPEF and marker report (commit 307b26b).
That form was started on the same database and had not ended when this
record was written, so the fix is not shown to close the miss, and the
final top is not signed off.

Worst paths
-----------

From each release run's ``slack`` items, extracted, on the levels' own
views (the slices by their Liberty views at the top).

================== ======================================================= =======================================================
Level, check       Base                                                    Final
================== ======================================================= =======================================================
Slice setup, SS    +150.5 ps, ``match_ready`` to                           +122.6 ps, ``meta.order_head_q[1]_reg`` to
                   ``engines[0].scan.record_stall_reg/D``                  ``meta_data[27]_reg/D``
Slice hold, FF     +6.3 ps, ``reporter.queue_q[339]_reg`` to               +6.2 ps, ``reporter.queue_q[674]_reg`` to
                   ``reporter.queue_q[441]_reg/SI``                        ``depth.limit[54]_reg/SI``
Top setup, SS      +52.0 ps, ``u_core_reset.sampled_n_reg`` to             +23.8 ps, ``u_core_reset.sampled_n_reg`` to
                   ``match_valid`` (output budget)                         ``meta_valid`` (output budget)
Top hold, FF       ``func`` +8.1 ps, ``match_ready`` to                    ``func`` +6.0 ps, ``reg_wdata[19]`` to
                   ``u_regs.record_event_q_reg/D``; ``shift`` +3.8 ps,     ``u_regs.front_wdata_q[19]_reg/D``; ``shift``
                   ``u_regs.core_rdata_q[19]_reg`` to                      -16.1 ps, ``core_rst_n`` to
                   ``reg_rdata[19]_reg/D``                                 ``u_core_reset.sync.stage[0]_reg/D``
Flat setup, SS     +55.2 ps, top registers (``flat-timing``)               +20.1 ps, top registers (``flat-timing``)
Flat hold          +3.8 ps, FF, ``shift``, a ``cfg_clk`` crossing          -17.8 ps, SS, ``shift``, the reset input above
================== ======================================================= =======================================================

Clock slew
----------

The worst clock slew of each clock's tree at each corner, from
``check-clock-tree`` on the routed databases with extracted wires (tree
pins, with the clock pins in brackets).

=============================== =========================================== ===========================================
Clock, corner                   Base                                        Final
=============================== =========================================== ===========================================
Slice ``core_clk``, SS          49.7 ps ``clkbuf_macro_5/Y`` (37.5 ps)      49.1 ps ``clkbuf_macro_0/Y`` (37.1 ps)
Slice ``core_clk``, TT          34.3 ps ``clkbuf_macro_5/Y`` (26.1 ps)      37.1 ps ``clkbuf_leaf_15_...gated_clk/A``
                                                                            (25.8 ps)
Slice ``core_clk``, FF          29.8 ps ``clkbuf_leaf_388_core_clk_regs/A`` 32.3 ps ``clkbuf_leaf_15_...gated_clk/A``
                                (20.2 ps)                                   (20.0 ps)
Top ``core_clk``, SS            45.9 ps ``clkbuf_leaf_13_clknet_clock_      49.6 ps ``clock_column_2/A`` (31.2 ps)
                                delay_2/A`` (35.8 ps)
Top ``core_clk``, TT            35.9 ps, same pin (28.7 ps)                 44.9 ps ``clock_column_2/A`` (23.9 ps)
Top ``core_clk``, FF            32.5 ps ``clock_delay_7/A`` (26.1 ps)       42.6 ps ``clock_column_2/A`` (20.2 ps)
Top ``cfg_clk``, SS             47.7 ps ``clock_delay_4/A`` (24.4 ps)       30.4 ps ``clkbuf_3_5__f_clknet_clock_
                                                                            delay_4/A`` (28.2 ps)
Top ``cfg_clk``, TT             41.5 ps ``clock_delay_4/A`` (18.2 ps)       24.5 ps, same pin (22.9 ps)
Top ``cfg_clk``, FF             38.5 ps ``clock_delay_4/A`` (15.2 ps)       21.6 ps, same pin (20.4 ps)
=============================== =========================================== ===========================================

The base top's ``cfg_clk`` chain now ends beside the rest of its chain's
driver, sized up to BUFx8 (61.7 ps at SS in ``build_1_0``), and the final
top's branch buffers behind chain 2 stand at their leaves (65.4 ps in
``build_1_0``). The clock stage's log of the base top::

    clock: tree net clknet_clock_delay_17, 52.2 ps to 37.1 ps, driver clock_delay_17 kept, BUFx8_ASAP7_75t_L
    clock: tree net clknet_1_0__leaf_clknet_clock_delay_2, 53.8 ps to 41.0 ps, driver clkbuf_1_0__f_clknet_clock_delay_2 moved from 323714 146807 to {315756 148875}, BUFx16f_ASAP7_75t_L
    clock: 3 tree nets repaired to a slew of 45 ps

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
     - PASS, 8.83% slice, 3.80% top, 8.29% flat
     - PASS, 7.58% slice, 3.10% top, 7.10% flat
   * - ``check-utilization``
     - PASS, 50.29%
     - PASS, 52.19%
   * - ``check-channels``
     - PASS, 11.880 um
     - PASS, 11.880 um
   * - ``check-clock-tree``
     - PASS, block 435.8 ps and 45.6 ps at SS, every tree pin within 60 ps
     - PASS, block 467.6 ps and 54.8 ps at SS, every tree pin within 60 ps
   * - ``check-scan-shift``
     - PASS, 19 chains, 32,614 flops
     - PASS, 19 chains, 35,886 flops
   * - ``check-ir-sum``
     - PASS, VDD 0.932% + 0.910% = 1.842%, VSS 0.904% + 0.685% = 1.589%
     - PASS, VDD 0.931% + 0.913% = 1.845%, VSS 0.904% + 0.687% = 1.591%
   * - ``flat-timing``
     - PASS, setup +55.2 ps (SS), hold +3.8 ps (FF, shift), no violation in either mode at SS, TT or FF
     - FAIL, hold -17.8 ps (SS, shift) at the same endpoint as sign-off's miss, setup +20.1 ps (SS), function mode met at every corner
   * - ``check-selftest``
     - PASS, 11 of 11 bad inputs caught, a weakened slice tree buffer among them
     - PASS, 11 of 11 bad inputs caught
   * - ``flat-timing-fails``
     - PASS, a missing SPEF and an unlinked slice copy both fail
     - PASS, a missing SPEF and an unlinked slice copy both fail

Hand-off views
--------------

``make handoff-base`` and ``make handoff-final`` at 4 threads wrote both
revisions' views from this build once each top's GDS was written (29 min
and 12 min, at a low priority beside the sign-off runs): for each level
the GDS, the LEF, Liberty at SS, TT and FF (each corner in a session of
its own), the Verilog netlist, SPEF for each corner and the SDC of each
mode. The final top's views carry its hold miss in shift.

Before and after
----------------

=================================== =========================== ===========================
Figure                              ``build_1_0`` (eccf06d)     ``release_1_0`` (d71cc47)
=================================== =========================== ===========================
Base top tree, worst pin, SS        61.7 ps                     47.7 ps
Final top tree, worst pin, SS       65.4 ps                     49.6 ps
Final top pins moved against base   402 of 520                  none
Base top setup and hold             +41.9 and +3.7 ps           +52.0 and +3.8 ps
Final top setup and hold            +39.1 and +4.2 ps           +23.8 and -16.1 ps
Block insertion and skew, SS        438.3 and 47.6 ps           435.8 and 45.6 ps
Final block insertion and skew, SS  480.4 and 61.4 ps           467.6 and 54.8 ps
Base flat setup and hold            +42.6 and +3.8 ps           +55.2 and +3.8 ps
Mutant survivors proved             eight, one undecided        eleven proofs, all proved
=================================== =========================== ===========================

The slices' databases are the same as in ``build_1_0``, so their layout
pictures there stand for this run.

.. image:: release_1_0_top_final.png
   :width: 360
   :alt: the final top at release 1.0, with the base top's pins

What failed or was not checked
------------------------------

- The final top's sign-off (above). Its fix ran on the release build's
  database only, not in a clean build.
- DRC was judged on the windows that sign-off drew: 337 of 1,682 at each
  top, 36 of 156 in each slice.
- The test enable survivor is proved on the RTL only.
