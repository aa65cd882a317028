build_1_0: both revisions rebuilt from a clean checkout, figures recorded
=========================================================================

``make signoff THREADS=8 RELEASE=1 RECORD=1`` ran once from a fresh clone of
commit eccf06d, with ``build/`` pointing at an empty folder. It rebuilt the
base and final revisions at both levels. It was meant as release 1.0, but
``signoff run`` refuses ``--release`` together with ``--record``::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

so each of the four sign-off steps stopped at once, while the flows went
on. A release compares its figures with ``runs/signoff.csv``, which must
come from an earlier run of the same design. This run therefore became the
run that records the figures: each level was signed off by hand with
``--record`` on this build as soon as its GDS was written, and the project's
own checks were run on the same build after the sign-off runs. Release 1.0
is the next clean ``make signoff RELEASE=1``, whose databases this build
predicts. ``make signoff`` now refuses ``RELEASE=1`` with ``RECORD=1``.

Changes since the last record
-----------------------------

============================== ============================================ ==========================
Change                         Cause                                        Review
============================== ============================================ ==========================
Slice branch buffers moved to  the branch buffer behind engine 0's clock    R21
their loads, or sized up,      gate stood 50 um from its leaves, 73.4 ps
where their loads see over     of slew at SS at their inputs
45 ps on estimated wires
Final slice started beside     the final slice waited for the base slice's
the base top, its sign-off     sign-off, and the final top for the final
beside the final top           slice's
The top's hold rounds route    DRT-1231 stopped the base top's shift round
again after DRT-1231           in its second routing pass (below)
============================== ============================================ ==========================

What ran, and what stopped
--------------------------

The clean run started at 14:10 UTC and ended at 17:02, at 8 threads for
each flow, with 37 of its 63 steps passed. Every step of the slices' flows
and the tops' flows up to detailed routing passed. It failed in these
steps:

- The four ``signoff run`` steps, at once, on the error above.
- The base top's shift hold round, 25 minutes in, when the router stopped
  in its second pass::

      [ERROR DRT-1231] Pin u_meta_merge.column_data_q\[178\]_reg/SE does not have access point

  The round had added one hold buffer, away from that flop. The hold
  rounds now catch DRT-1231, unroute the net of the pin named (here
  ``net6600``) and route again (commits e63d8eb and 7817b0d). The first
  form of that fix passed the router's command to ``tee`` in braces, so the
  marker report's path was not substituted and the round stopped at its
  end (``ODB-0269``). The second passes it as a list.
- The final top's shift hold round, which had routed clean, when its script
  was replaced under the running OpenROAD session by the first form of
  that fix. OpenROAD reads its script as it runs, so the session read on
  into the new file and stopped (``invalid command name "etailed_route"``),
  and make deleted the round's database. Scripts of a running stage must
  not be changed.
- The checks that read the sign-off reports (``check-ir-sum``,
  ``flat-timing``, their self-tests), which found no reports.

Both tops' hold rounds were then run again from their routed databases
with the fixed script, by ``make gds-lobelia_dpi`` and
``make gds-lobelia_dpi_final`` in the same checkout and build.

Wall time of each step
----------------------

At 8 threads for each flow. The slices' figures are from the clean run,
the tops' hold rounds from the reruns (two flows side by side in both).

======================================== ============= ============= ========================================
Step                                     Base          Final         Note
======================================== ============= ============= ========================================
Slice synthesis                          43 s          43 s          side by side from the start
Slice floorplan to placement             135 s         139 s         the final floorplan reads the base slice
Slice clock tree                         132 s         161 s
Slice global route                       101 s         95 s
Slice detailed route                     1,176 s       1,635 s       no violation after the last pass
Slice final database, GDS, abstract      195 s         202 s
Slice sign-off, ``-j 4``                 16 min 26 s   23 min 16 s   by hand, ``--record``
Top synthesis                            26 s          28 s
Top floorplan to placement               357 s         380 s
Top clock tree, shift hold               474 s         391 s
Top global route and repair              1,556 s       1,542 s
Top detailed route                       1,563 s       1,601 s       no violation
Top hold rounds, final database, GDS     93 min        47 min        reruns, see above
======================================== ============= ============= ========================================

Verdicts
--------

Each level's ``signoff run ... --record`` on this build::

    SIGNOFF PASS dpi_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dpi_slice_final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lobelia_dpi: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF FAIL lobelia_dpi_final (not signed off): 28 passed; failed: crossings, frozen; not applicable: antenna, rebuilt, faults, record

The final top failed two checks, and passed every other check of its
function, timing, layout and decks (setup +39.1 ps at SS, hold +4.2 ps at
FF, drc on the 337 windows drawn). Its sign-off run had started before the
base top's routed database existed, which its ``[frozen]`` table names::

    ERROR frozen       0 of 1 items passed, 0 s
            error run: frozen.start: there is no file build/lobelia_dpi/6_final.odb
    FAIL  crossings    7 of 8 items passed, 832 s
            fail unlisted/func: 1886 crossings with no [[crossing]] entry: load_index[3]_reg (cfg_clk) to u_table_load.index_q[3]_reg (core_clk).

``load_index[*]_reg`` holds the low bits of the register address for a
depth write, and is held with the request like ``load_field[*]_reg``. It
now stands in the qualified crossing of ``signoff/lobelia_dpi_final.toml``
(commit da6e4c2). With that entry, and the base top routed,
``signoff run ... --only frozen,crossings`` on the same build gave::

    PASS  crossings    8 of 8 items passed, 84 s
    FAIL  frozen       1 of 3 items passed, 167 s
            fail pins: 402 changes: match_data[0] (was M4 571.916 150.288 572.0 150.312, is M6 571.931 157.888 572.0 157.92), ...
            fail pin_order: 392 changes: cfg_clk (was top edge after reg_wdata[27], is top edge after reg_rdata[11]), ...

The outline passed, the pins did not. The top's floorplan placed its pins
with the pin placer, which follows the netlist, and the final netlist
differs from the base's. The final top's floorplan now copies every signal
pin shape from the base top's floorplan database (commit c42b2f8), and
``make signoff`` starts the final top's back end once the base top's
floorplan is written. On the final netlist the floorplan placed 438 pins as
in the base. The final top has not been rebuilt with it, and its figures in
``runs/signoff.csv`` come from the layout with the moved pins.

Worst paths
-----------

From the sign-off reports (5% derates, the specification's uncertainty):

============ ============= ======== ================================================ ==========
Level        Check         Corner   Path                                             Slack
============ ============= ======== ================================================ ==========
slice        setup         SS       ``match_ready`` to ``engines[0].scan.            +150.5 ps
                                    record_stall_reg``
slice        hold          FF       ``reporter.queue_q[339]_reg`` to                 +6.3 ps
                                    ``reporter.queue_q[441]_reg``
final slice  setup         SS       ``meta.order_head_q[1]_reg`` to                  +122.6 ps
                                    ``meta_data[27]_reg``
final slice  hold          FF       ``reporter.queue_q[674]_reg`` to                 +6.2 ps
                                    ``depth.limit[54]_reg``
top          setup         SS       ``u_core_reset.sampled_n_reg`` to                +41.9 ps
                                    ``match_valid``
top          hold, func    FF       ``u_dispatch.columns[3].stage_q[266]_reg`` to    +9.7 ps
                                    ``u_dispatch.columns[3].stage_q[6]_reg``
top          hold, shift   FF       ``core_rst_n`` to                                +3.7 ps
                                    ``u_core_reset.sync.stage[0]_reg``
final top    setup         SS       ``match_ready`` to ``match_data[0]_reg``         +39.1 ps
final top    hold, func    FF       ``u_match_arb.skid_data_q[21]_reg`` to           +8.2 ps
                                    ``u_match_arb.skid_data_q[14]_reg``
final top    hold, shift   FF       ``load_field[7]_reg`` to                         +4.2 ps
                                    ``u_regs.depth_q[9][7]_reg``
flat         setup         SS       ``u_core_reset.sampled_n_reg`` to                +42.6 ps
                                    ``match_valid``
flat         hold, shift   TT       a ``cfg_clk`` crossing                           +3.8 ps
final flat   setup         SS       ``match_ready`` to ``match_data[0]_reg``         +49.1 ps
final flat   hold, shift   FF       a ``core_clk`` crossing                          +4.2 ps
============ ============= ======== ================================================ ==========

.. image:: build_1_0_top.png
   :width: 480
   :alt: routed base top level with the eight slices around the spine

.. image:: build_1_0_slice.png
   :width: 240
   :alt: routed base slice

.. image:: build_1_0_slice_final.png
   :width: 240
   :alt: routed final slice

Clock tree
----------

The slice's clock stage moved five branch buffers to their loads::

    clock: branch clknet_5_21__leaf_core_clk_regs, 52.9 ps to 29.6 ps, driver moved from 74020 10875 to {100483 24782}, BUFx12_ASAP7_75t_L
    clock: branch clknet_2_0_0_engines\[0\].scan.clock_gate.gated_clk, 55.6 ps to 31.0 ps, driver moved from 50180 76903 to {26365 62056}, BUFx12_ASAP7_75t_L
    clock: 5 branch nets repaired to a slew of 45 ps

``check-clock-tree`` reads the slew at every pin of each tree on the routed
databases (extracted wires, no derates). The worst pin of each level at SS:

=========== ============================================ ==================================================
Level       Worst clock pin (at most 60 ps)              Worst pin inside the tree
=========== ============================================ ==================================================
slice       37.5 ps ``engines[1].scan.banks[0]`` clock   49.7 ps ``clkbuf_macro_5/Y``
final slice 37.1 ps ``store.buffer.ram/wclk``            49.1 ps ``clkbuf_macro_0/Y``
top         ``core_clk`` 35.8 ps ``u_slice_6``,          ``core_clk`` 53.2 ps
            ``cfg_clk`` 24.3 ps                          ``clkbuf_leaf_17_clknet_clock_delay_2/A``,
            ``u_regs.front_wdata_q[24]_reg``             ``cfg_clk`` 61.7 ps ``clock_delay_4/A``
final top   ``core_clk`` 30.9 ps ``u_slice_6``,          ``core_clk`` 65.4 ps
            ``cfg_clk`` 26.7 ps ``load_field[5]_reg``    ``clkbuf_leaf_24_clknet_clock_delay_2/A``,
                                                         ``cfg_clk`` 28.3 ps ``clock_delay_4/A``
=========== ============================================ ==================================================

At TT the worst clock pins are 26.1, 25.8, 27.9 and 23.7 ps, and at FF
20.2, 20.0, 25.4 and 20.5 ps. The slices' trees now meet 60 ps at every pin
(73.4 ps in ``base_signoff``). The tops' trees do not: one buffer input in
each top is over 60 ps at SS (58.0 ps at TT in the final top), which is
listed in ``signoff/pending``. The top's clock stage gives leaves and
trunk repeaters their places, but not yet the branch buffers between them.

Insertion and skew, flat over both levels (``check-clock-tree``), SS:

=============================== ===================== =====================
Figure                          Base                  Final
=============================== ===================== =====================
Slice insertion and skew        205.4 and 29.2 ps     238.2 and 36.4 ps
Slice clock pins                214.5 to 218.9 ps     217.2 to 226.3 ps
Block insertion and skew        438.3 and 47.6 ps     480.4 and 61.4 ps
=============================== ===================== =====================

The limits are 350 and 80 ps in a slice, 230 ps within 10 ps at the slice
clock pins, and 595 and 100 ps over the block.

Hold rounds on the routed tops
------------------------------

The repair on the global routes keeps its 20 ps margin. The rounds on the
routed tops then found:

=============== ========================================= =========================================
Round           Base top                                  Final top
=============== ========================================= =========================================
Before, FF      func +6.5 ps, shift -9.1 ps               func +0.8 ps, shift -8.8 ps
                (``u_core_reset.sync.stage[0]_reg/D``)
Shift round     1 hold buffer; DRT-1231 once, one net     6 cells, routed clean
                unrouted and routed again; 74 markers
                left after 12 passes
Func round      hold +8.4 ps; no new cell, the 28 nets    nothing to repair (hold +6.0 ps, no slew
                with markers unrouted and routed clean    or load violation)
After, FF       hold +9.7 ps, 0 markers                   hold +8.2 ps, 0 markers
=============== ========================================= =========================================

The figures are the flow's, on its own extraction, before sign-off.

Byte loop of the slices
-----------------------

The byte loop runs from a bank's read data through the bank and entry
select to the next bank address (``loop paths`` of the flow's final timing
report, SS). In both revisions it passes the same four gates (AO22, two
OR4 and OA21) and buffers:

========== ===================================================== =========
Revision   Path                                                  Delay
========== ===================================================== =========
Base       ``engines[1].scan.banks[0]`` ``rd_out[4]`` 461.4 ps    418.4 ps
           to ``banks[3]`` ``addr_in[5]`` 879.8 ps
Final      ``engines[1].scan.banks[0]`` ``rd_out[6]`` 483.0 ps    420.5 ps
           to ``banks[1]`` ``addr_in[7]`` 903.5 ps
========== ===================================================== =========

The final revision's depth comparison reads registered values and adds no
gate to the loop, but in this placement its loop is 2.1 ps longer than the
base's (in ``dpi_slice_final`` it was 22 ps shorter). The difference comes
from the cells' places and threshold flavours, not from the logic.

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Check
     - Base
     - Final
   * - ``check-xsim``
     - PASS (in the clean run)
     - PASS
   * - ``check-slvt``
     - PASS, 8.83% slice, 3.79% top, 8.29% flat
     - PASS, 7.58% slice, 3.16% top, 7.11% flat
   * - ``check-utilization``
     - PASS, 50.29%
     - PASS, 52.19%
   * - ``check-channels``
     - PASS, 11.880 um
     - PASS, 11.880 um
   * - ``check-clock-tree``
     - PASS, as above
     - PASS, as above
   * - ``check-scan-shift``
     - PASS, 19 chains
     - PASS, 19 chains
   * - ``check-ir-sum``
     - PASS, VDD 0.932% + 0.910% = 1.842%, VSS 0.904% + 0.685% = 1.589%
     - PASS, VDD 0.931% + 0.913% = 1.845%, VSS 0.904% + 0.687% = 1.591%
   * - ``flat-timing``
     - PASS, setup +42.6 ps (SS), hold +3.8 ps (TT, shift, a ``cfg_clk`` crossing), no violation in either mode at SS, TT or FF
     - PASS, setup +49.1 ps (SS), hold +4.2 ps (FF, shift), no violation in either mode at SS, TT or FF
   * - ``check-selftest``
     - PASS, 10 of 10 bad inputs caught
     - PASS, 10 of 10 bad inputs caught
   * - ``flat-timing-fails``
     - PASS, a missing SPEF and an unlinked slice copy both fail
     - PASS, a missing SPEF and an unlinked slice copy both fail

Hand-off views
--------------

``make handoff THREADS=4`` wrote both revisions' views from this build
(19 min 20 s at 4 threads, every view of both revisions): for each level the GDS, the LEF, Liberty at SS, TT and FF
(each corner in a session of its own), the Verilog netlist, SPEF for each
corner and the SDC of each mode. The final top's views carry the pins of
this build, which are not the base's.

Before and after
----------------

=================================== =========================== ===========================
Figure                              ``base_signoff`` (0e9034f)  ``build_1_0`` (eccf06d)
=================================== =========================== ===========================
Slice tree, worst pin, SS           73.4 ps                     49.7 ps
Slice setup and hold                +154.6 and +3.3 ps          +150.5 and +6.3 ps
Slice clock pins, SS                223.6 to 227.5 ps           214.5 to 218.9 ps
Block insertion and skew, SS        438.9 and 40.3 ps           438.3 and 47.6 ps
Top setup, SS                       +36.2 ps                    +41.9 ps
Top hold, FF                        +8.8 ps (shift)             +3.7 ps (shift)
Flat utilization                    50.30%                      50.29%
Final slice setup and hold          +115.7 and +4.0 ps          +122.6 and +6.2 ps
(``dpi_slice_final``)
=================================== =========================== ===========================

Not run or not met
------------------

- Release 1.0 was not made: the run asked for ``--release`` and
  ``--record`` together. The figures recorded here are what the release
  will be compared with.
- The sign-off of each level and the own checks were run by hand on the
  clean run's build, not by the one ``make signoff``, and the tops' hold
  rounds were run again after the fixes above.
- The final top fails ``frozen`` on its pins. The fix is in the floorplan
  and has not been built.
- One buffer input in each top's clock tree is over 60 ps at SS.
- The lost reset of ``entry_valid_q`` is still an undecided mutant
  survivor (``make mutant-proofs``: eight proved, one undecided).
- DRC was judged on the windows that sign-off drew (337 of 1,682 at each
  top, 36 of 156 in each slice). The other windows were not checked.
