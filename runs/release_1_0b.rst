release_1_0b: release 1.0, both revisions from one clean ``make signoff RELEASE=1``
===================================================================================

``make signoff THREADS=8 RELEASE=1`` ran once, as one command in the
background, from a fresh clone of commit bbde019 with ``build/`` pointing
at an empty folder. It rebuilt the base and final revisions at both levels
to GDS, ran ``signoff run --release`` on the four configurations, and ran
every own check of both revisions with their self-tests. Each release run
compared its figures with ``runs/signoff.csv``, which run ``build_1_0``
wrote. It repeats run ``release_1_0`` (commit d71cc47), whose final top
missed hold at one endpoint, with the cause of that miss removed.

Cause of the miss in release_1_0
--------------------------------

The final top's shift hold round of ``release_1_0`` read two misses on the
routed top (-2.4 ps at SS, -5.3 ps at FF, both at the ``cfg_clk`` reset
synchronizer's input), added two hold buffers and ran the detailed router
on the whole top. On its own extraction the ``core_clk`` reset
synchronizer's input, which had +4.8 ps at FF before, then read -20.8 ps.
Timing that endpoint on the round's input and output databases, with the
shift constraints at FF and each database's own SPEF, shows where the
25.6 ps went: the data path is unchanged, and the clock moved::

    clock pin                                        before     after
    link_data[194]_reg/CLK (reference register)      262.1 ps   254.5 ps
    u_core_reset.sync.stage[0]_reg/CLK               286.9 ps   304.9 ps
    clock_repeater_1/Y to clock_branch_1/A, wire     6.1 ps     11.7 ps   (slew 19.8 to 36.3 ps)
    clock_branch_1/Y to clock_delay_29/A, wire       7.5 ps     14.4 ps

The extracted capacitance of 898 nets changed. All that changed by more
than 1 fF lie in a band from y = 140 to 145 um, the congested centre
channel between the slice rows, where the top's clock trunk runs: among
them ``clknet_clock_repeater_1`` (5.7 to 7.6 fF) and
``clknet_clock_branch_1`` (11.8 to 14.8 fF), while the two hold buffers
stood at (284.9, 230.9) and (273.7, 153.4) um. The router had re-solved
the channel around the changes, and branch 1 of the trunk arrived 18 ps
later while branch 0 arrived 7.6 ps earlier. Any path from branch 0 to
branch 1 lost 25 ps, and the reset input, whose budget is given at a
branch 0 register, lost it in full. A further round would route again
and move the trunk again, and each round took 55 minutes, most of it in
the router's passes over the whole top.

Change
------

================================ ============================================ ========
Change                           Cause                                        Review
================================ ============================================ ========
A hold round routes only the     the detailed router rerouted the clock       R24
nets that it unrouted or made,   trunk around two hold buffers and moved a
in a session read from DEF that  branch by 18 ps (above)
holds every other routed net as
a special net with a copy of its
shapes; the round's session
encodes those routes back
(``flow/lib/eco_route.tcl``,
``flow/lib/hold_wires.tcl``,
``flow/lib/def_wires.py``)
A round that leaves routing      a held wire cannot move, so a marker that    R24
violations asks for another,     the router cannot clear is routed again
which reroutes the marked nets   with its net freed
The final database checks run    the final top's sign-off and checks end the  none
beside the final top's sign-off, run
and its self-test beside its
flat timing
================================ ============================================ ========

Before the change was committed it was tried on a copy of the
``release_1_0`` build, from the final top's routed database
(``5_route.odb``, which this run rebuilds bit for bit, since every stage
before it is unchanged and runs at the same thread count):

- Holding the nets in the round's own session, read from ``.odb``, let
  the router finish its passes in 21 s, and then stopped it with a crash
  (signal 11 in ``odb::dbITerm::setAccessPoint``, called from
  ``drt::io::Writer::updateDbAccessPoints``). Cleared preferred access
  points avoided the crash, but the router then dropped the held nets'
  own wires, and hold read -55.1 ps. Neither is used.
- Read from DEF in a session of its own, the router routed the round's 4
  nets in under 2 minutes, with one marker after its first pass and none
  after its second, and the held nets' wires came back unchanged. The
  round then read +12.2 ps (SS) and +5.1 ps (FF) on its extraction,
  against -16.1 and -19.3 ps in ``release_1_0``.
- The base top's round routed its 11 nets with no marker left and read
  +13.5 ps (SS) and -1.3 ps (FF), so a second round followed in a
  session of its own: it added one buffer, routed 3 nets in one pass with
  no marker, and read +13.5 ps (SS) and +2.4 ps (FF).

What ran
--------

The run started at 03:50 UTC on 27 December, at 8 threads for each flow,
with the two revisions' independent stages side by side. For its first
25 minutes the trials above and a dry run of CI shared the machine, which
slowed the base slice's detailed route (1,629 s against 1,410 s in
``release_1_0``). The hand-off builds ran beside it at the lowest priority
from 06:45, and a trial of a route check (below) from 07:44 to 08:07. The slices' databases and views came out the same as in
``release_1_0``, byte for byte in their netlists, DEF and LEF, and so did
both tops up to their routed databases: the hold rounds read the same
misses there as before. The base top's shift rounds ran twice and its
function round found nothing to change; the final top's shift round ran
once, and its function round found nothing to repair::

    lobelia_dpi_final  eco: shift, 4 nets to route, pass 1 of the router 1 marker, pass 2 none
    lobelia_dpi_final  timing: ss ... hold wns 12.2 ps      timing: ff ... hold wns 5.1 ps
    lobelia_dpi        round 1: 11 nets, hold -1.3 ps (FF); round 2: 3 nets, hold +2.4 ps (FF), +13.5 ps (SS)

The run ended at 08:30 UTC, after 4 h 40 min, with 61 of its 63 steps
passed. The two that failed are the base top's sign-off (two corner
spacing markers) and the final pair's flat timing (one hold endpoint in
scan shift, below).

Wall time of each step
----------------------

At 8 threads for each flow, two flows side by side for most of the run, and
with a sign-off run beside them from 04:29 on.

======================================== ============= ============= ========================================
Step                                     Base          Final         Note
======================================== ============= ============= ========================================
Slice synthesis                          52 s          54 s          side by side from the start
Slice floorplan to placement             182 s         214 s         the final floorplan reads the base slice
Slice clock tree                         198 s         193 s
Slice global route                       169 s         121 s
Slice detailed route                     1,629 s       2,223 s       no violation after the last pass
Slice final database, GDS, abstract      232 s         274 s
Slice sign-off, ``--release -j 6``       1,017 s       1,335 s
Top synthesis                            32 s          33 s
Top floorplan to placement               483 s         517 s         the final top waits for the base top's pins
Top clock tree, shift hold               594 s         552 s
Top global route and repair              2,086 s       2,429 s
Top detailed route                       2,292 s       2,240 s       no violation
Top hold rounds, final database          2,182 s       992 s         release_1_0: 2,989 s and 3,558 s
Top GDS                                  27 s          31 s
Top sign-off, ``--release``              4,446 s       3,385 s       ``-j 8`` and ``-j 12``
======================================== ============= ============= ========================================

Verdicts
--------

::

    SIGNOFF PASS dpi_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dpi_slice_final: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL lobelia_dpi (not signed off): 28 passed; failed: routing, drc; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS lobelia_dpi_final: 31 passed; not applicable: antenna, rebuilt, faults

The final top's hold miss of ``release_1_0`` is closed: its ``slack``
check passed all 30 items, and its ``frozen`` check found no change of
pins, pin order or outline against the base top::

    PASS  frozen       3 of 3 items passed, 348 s
    PASS  slack        30 of 30 items passed, 1293 s
    PASS  routing      5 of 5 items passed, 2498 s

The base top, which ``release_1_0`` signed off, failed on two corner
spacing markers, each found by both the router's rule check and the
DRC deck::

    FAIL  routing      4 of 6 items passed, 2521 s
            fail rules/Corner_Spacing/M2: 1 in .../routing/violations.txt: _00105_ and _13005_ at 280.038 163.251 um
            fail rules/Corner_Spacing/M3: 1 in .../routing/violations.txt: _11234_ and net10707 at 95.715 140.736 um
    FAIL  drc          3 of 5 items passed, 4433 s
            fail rule/M2.S.6: 1 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (280.04, 163.25) in lobelia_dpi; stock blocks have none
            fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (95.72, 140.74) in lobelia_dpi; stock blocks have none

Each pair has one net that the base top's first shift round routed in
its held session (``_00105_`` and ``net10707``, among the round's 11
nets), against a held neighbour, and that session's router reported no
violation. So the held session's router does not judge
corner spacing the way the router's check in the round's own session and
sign-off do. A check was tried on a copy of the build (the base top's
round from its routed database, as in this run): ``drt::check_drc_cmd``
in a box round each routed net's pins, in the round's own session, found
exactly these two pairs, and the round then routed both nets of each pair
again in a held session with the other nets held. The router again reported no violation, and the check
found the same two markers at the same places, twice. The cause is not
found, and the check is not in the flow: it finds the markers but does
not mend them. In ``release_1_0``, where the whole top was routed again,
these nets routed clean.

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
Top setup, SS      +47.5 ps, ``u_core_reset.sampled_n_reg`` to             +47.3 ps, ``u_core_reset.sampled_n_reg`` to
                   ``match_valid`` (output budget)                         ``meta_valid`` (output budget)
Top hold, FF       ``func`` and ``shift`` +2.4 ps,                         ``func`` +6.0 ps, ``reg_wdata[19]`` to
                   ``link_data[177]_reg`` to                               ``u_regs.front_wdata_q[19]_reg/D``; ``shift``
                   ``u_regs.core_rdata_q[10]_reg/SI``                      +4.5 ps (+11.0 ps at SS), ``core_rst_n`` to
                                                                           ``u_core_reset.sync.stage[0]_reg/D``
Flat setup, SS     +46.1 ps, top registers (``flat-timing``)               +34.9 ps, top registers (``flat-timing``)
Flat hold          +2.4 ps, FF, top registers, both modes                  -2.3 ps (FF) and -2.0 ps (SS) in ``shift``, the
                                                                           reset input ``core_rst_n`` to its synchronizer
================== ======================================================= =======================================================

Clock
-----

From ``check-clock-tree`` on the routed databases with extracted wires.
The slices are those of ``release_1_0``.

=============================== =========================================== ===========================================
Figure                          Base                                        Final
=============================== =========================================== ===========================================
Slice clock pins, SS            215.1 to 224.7 ps (9.6 ps apart)                                       201.6 to 218.7 ps (17.1 ps apart)
Block insertion and skew, SS    443.4 ps and 52.1 ps                                      466.1 ps and 62.7 ps
Top ``core_clk`` tree slew, SS  45.9 ps ``clkbuf_leaf_13_clknet_clock_delay_2/A``                                   49.6 ps ``clock_column_1/A``
Top ``cfg_clk`` tree slew, SS   47.7 ps ``clock_delay_4/A``                                    30.4 ps ``clkbuf_3_5__f_clknet_clock_delay_4/A``
Slice ``core_clk`` tree slew    49.7 ps (SS) ``clkbuf_macro_5/Y``           49.1 ps (SS) ``clkbuf_macro_0/Y``
=============================== =========================================== ===========================================

The eight slice clock pins of the final top are 17.1 ps apart at SS, over
the plan's budget of 10 ps for that item (the plan gives it no limit; the
block's skew, whose limit is 100 ps, is 62.7 ps). They were 17.1 ps apart
after the final top's detailed route in ``release_1_0`` as well, and that
run's hold round, by rerouting the trunk, happened to bring them to 9.1 ps.
Now that the rounds leave the trunk alone, the routed trunk stands as the
detailed route left it: the tree is balanced on estimated wires in the
clock stage, and nothing balances it again after routing.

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
     - PASS, setup +46.1 ps (SS), hold +2.4 ps (FF), both modes, every corner
     - FAIL, hold -2.3 ps (FF) and -2.0 ps (SS) in ``shift`` at
       ``core_rst_n`` to ``u_core_reset.sync.stage[0]_reg/D``; setup
       +34.9 ps (SS); function mode met at every corner
   * - ``check-selftest``
     - PASS, 11 of 11 bad inputs caught
     - PASS, 11 of 11 bad inputs caught
   * - ``flat-timing-fails``
     - PASS
     - PASS

The final pair's flat timing fails at the endpoint that the final top's
sign-off passes at +4.5 ps (FF). Flat, the reset input's budget is taken
at a register inside a slice (``u_slice_5/match_data[18]_reg``, clocked at
255.0 ps at FF), where the top alone takes it at a top register
(``link_data[194]_reg``, 262.1 ps); the capture clock and the data path
are the same. The top's hold round repairs with a margin of 5 ps on its
own view, which this 7.1 ps difference between the two views exceeds.

Hand-off views
--------------

``make handoff-base`` and ``make handoff-final`` at 4 threads, at the
lowest priority beside the sign-off runs, wrote both revisions' views from
this build once each top's GDS was written (15 min and 39 min): for each
level the GDS, the LEF, Liberty at SS, TT and FF (each corner in a session
of its own), the Verilog netlist, SPEF for each corner and the SDC of each
mode. The base top's views carry its two corner spacing markers.

Before and after
----------------

=================================== =========================== ===========================
Figure                              ``release_1_0`` (d71cc47)   ``release_1_0b`` (bbde019)
=================================== =========================== ===========================
Final top hold, shift, FF           -16.1 ps                    +4.5 ps
Final top setup, SS                 +23.8 ps                    +47.3 ps
Base top setup and hold             +52.0 and +3.8 ps           +47.5 and +2.4 ps
Base top routing and DRC markers    none                        2 corner spacing markers
Final top hold rounds, wall time    3,558 s                     992 s
Base top hold rounds, wall time     2,989 s                     2,182 s
Final slice pins apart, SS          9.1 ps                      17.1 ps
Final block insertion and skew, SS  467.6 and 54.8 ps           466.1 and 62.7 ps
=================================== =========================== ===========================

.. image:: release_1_0b_top_final.png
   :width: 360
   :alt: the final top at release_1_0b

.. image:: release_1_0b_top.png
   :width: 360
   :alt: the base top at release_1_0b

What failed or was not checked
------------------------------

- The base top's sign-off: two corner spacing markers left by its hold
  round's held route (above). ``release_1_0`` signed the base top off at
  commit d71cc47, whose views stand for the base revision.
- The final top's eight slice clock pins are 17.1 ps apart at SS, over
  the plan's 10 ps budget (no limit is set on it).
- DRC was judged on the windows that sign-off drew: 337 of 1,682 at each
  top, 36 of 156 in each slice.
- The test enable survivor is proved on the RTL only.
- The byte loop of the final slice is 2.1 ps longer than the base's, as in
  ``release_1_0`` (same slice databases).
