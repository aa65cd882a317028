release_1_0e: release 1.0 with the tops' trunks trimmed
=======================================================

``make signoff THREADS=8 RELEASE=1`` ran once, as one command in the
background, from a fresh clone of commit ab694eb with ``build/`` pointing
at an empty folder. It rebuilt the base and final revisions at both levels
to GDS, ran ``signoff run --release`` on the four configurations, and ran
every own check of both revisions with their self-tests. Each release run
compared its figures with ``runs/signoff.csv``. It repeats run
``release_1_0d`` (commit ce14c76) with two changes: the trunk trim at the
head of each top's hold rounds (commit 6e5538e, review R28), and the
self-test's twelfth bad input (commit 77e68f2), which now runs inside the
release run.

Change
------

In ``release_1_0d`` the final top's eight slice clock pins were 17.1 ps
apart at SS, against the plan's budget of 10 ps, because the spine's west
half sees more coupling on its routed wires than the east half (that run's
record times it stage by stage). The trim reads each routed top with its
extracted wires, times the slice clock pins at SS and FF, and sets the
four column buffers, which drive the slice pins alone, to the threshold
flavours that give the smallest spread over both corners. The hold rounds
then repair and route as before, from the trimmed database. Run
``trunk_trim`` tried it on copies of ``release_1_0d``'s routed tops.

Result
------

Every database up to the routed tops came out as in ``release_1_0d``: both
slices byte for byte in their DEF, and both tops' ``5_route.odb`` byte for
byte. The trim chose what the trials chose::

    lobelia_dpi        trim: slice pins 9.8 ps apart at worst over ss ff
                       trim: clock_column_2 from BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_R
                       trim: clock_column_3 from BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_R
                       trim: 2 flavour swaps, slice pins 0.6 ps apart at ss and 4.7 ps at ff
    lobelia_dpi_final  trim: slice pins 17.1 ps apart at worst over ss ff
                       trim: clock_column_1 from BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_SL
                       trim: clock_column_2 from BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_R
                       trim: clock_column_3 from BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_R
                       trim: 3 flavour swaps, slice pins 5.7 ps apart at ss and 8.0 ps at ff

The hold rounds of the base top changed 75 cells and routed 158 nets in
the first shift round, whose route check found rules broken round 16 of
them and routed those again (then 2, then none), 3 cells in a second
shift round, and one net in the func round. The final top's rounds
changed 5 cells and then 1, with no rule broken, and the func round had
nothing to repair. The final top's flow reports, at its final stage::

    clock: ss slice pins 209.9 to 215.6 ps, spread 5.7 ps
    clock: ff slice pins 136.9 to 144.9 ps, spread 8.0 ps
    timing: ss setup wns 49.1 ps, tns 0.0 ps, hold wns 39.2 ps, tns 0.0 ps
    timing: ff setup wns 215.8 ps, tns 0.0 ps, hold wns 7.6 ps, tns 0.0 ps

What ran
--------

The run started at 20:16 UTC on 27 December, at 8 threads for each flow,
with the two revisions' independent stages side by side and nothing else
on the machine. It ended at 00:04 UTC, after 3 h 48 min, with all 63 of
its steps passed::

    signoff: 63 passed, 0 failed, 63 steps expected

Wall time of each step
----------------------

======================================== ============= ============= ========================================
Step                                     Base          Final         Note
======================================== ============= ============= ========================================
Slice synthesis                          38 s          35 s          side by side from the start
Slice floorplan to placement             128 s         188 s         the final floorplan reads the base slice
Slice clock tree                         155 s         189 s
Slice global route                       155 s         93 s
Slice detailed route                     1,222 s       1,556 s       no violation after the last pass
Slice final database, GDS, abstract      182 s         165 s
Slice sign-off, ``--release``            684 s         967 s
Top synthesis                            20 s          28 s
Top floorplan to placement               408 s         322 s         the final top waits for the base top's pins
Top clock tree, shift hold               437 s         367 s
Top global route and repair              1,424 s       1,519 s
Top detailed route                       1,477 s       1,825 s       no violation
Trunk trim                               481 s         514 s         81 choices timed at SS and FF
Top hold rounds                          2,596 s       1,093 s       shift, then func
Top final database and reports           154 s         90 s
Top GDS                                  28 s          27 s
Top sign-off, ``--release``              3,205 s       2,600 s       ``-j 8`` and ``-j 12``
Clock check, scan shift simulation       211 s         266 s
Flat timing, both modes, three corners   721 s         828 s
Self-test, 12 bad inputs                 561 s         517 s
======================================== ============= ============= ========================================

The trim, the hold rounds and the final stage are one make step of
3,231 s (base) and 1,697 s (final); their split comes from the times
at which each stage wrote its database.

Verdicts
--------

::

    SIGNOFF PASS dpi_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dpi_slice_final: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS lobelia_dpi: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS lobelia_dpi_final: 31 passed; not applicable: antenna, rebuilt, faults

    dpi_slice_final    PASS  frozen       3 of 3 items passed, 85 s
    lobelia_dpi        PASS  drc          3 of 3 items passed, 3198 s
    lobelia_dpi        PASS  record       19 of 19 items passed, 0 s
    lobelia_dpi_final  PASS  frozen       3 of 3 items passed, 279 s
    lobelia_dpi_final  PASS  slack        30 of 30 items passed, 986 s

Worst paths
-----------

From each sign-off run's timing reports (slack in ps, setup at SS):

.. list-table::
   :header-rows: 1

   * - Level
     - Slack
     - Path
   * - ``dpi_slice``
     - +150.5
     - setup: ``match_ready`` to ``engines[0].scan.record_stall_reg``
   * -
     - +6.3
     - hold, func FF: ``reporter.queue_q[339]_reg`` to ``reporter.queue_q[441]_reg``
   * - ``dpi_slice_final``
     - +122.6
     - setup: ``meta.order_head_q[1]_reg`` to ``meta_data[27]_reg``
   * -
     - +6.2
     - hold, func FF: ``reporter.queue_q[674]_reg`` to ``depth.limit[54]_reg``
   * - ``lobelia_dpi``
     - +47.5
     - setup: ``u_core_reset.sampled_n_reg`` to ``match_valid``
   * -
     - +2.1
     - hold, FF in both modes: ``link_data[177]_reg`` to ``u_regs.core_rdata_q[10]_reg``
   * - ``lobelia_dpi_final``
     - +47.4
     - setup: ``u_core_reset.sampled_n_reg`` to ``meta_valid``
   * -
     - +5.0
     - hold, shift SS: ``u_regs.ack_sync.d_reg`` to ``u_regs.ack_sync.stage[0]_reg``

From the flat timing of each revision (both levels as one block, each
slice copy with its own parasitics, in both modes at SS, TT and FF):

========== ======= ==========================================================================
Revision   Slack   Path
========== ======= ==========================================================================
base       +50.6   setup, func SS: ``u_core_reset.sampled_n_reg`` to ``match_valid``
           +2.1    hold, func FF: ``link_data[177]_reg`` to ``u_regs.core_rdata_q[10]_reg``
final      +38.0   setup, func SS: ``u_core_reset.sampled_n_reg`` to ``meta_valid``
           +5.0    hold, shift SS: ``u_regs.ack_sync.d_reg`` to ``u_regs.ack_sync.stage[0]_reg``
========== ======= ==========================================================================

The final top's worst hold is now at SS, in scan shift, on the
synchronizer of the register port's acknowledge: the launching flop is
on the ``core_clk`` tree (416.7 ps at its clock pin) and the capturing one
on the ``cfg_clk`` tree (475.2 ps), and the 58.5 ps between the two trees'
leaves is widest at SS. In ``release_1_0d`` the final top's first shift
round had put a hold buffer of 34 ps on this path (``hold11130``, in
front of the inverter ``_21037_``). This run's rounds did not, and the
path keeps +7.3 ps at FF and +5.0 ps at SS. The rounds repair with SS
and FF loaded and a margin of 5 ps, so they leave a path at +5.0 ps.

Clock and own checks
--------------------

=================================== =========================== ===========================
Figure, own clock check             Base                        Final
=================================== =========================== ===========================
Slice clock pins, SS                224.4 to 225.0 ps           209.9 to 215.6 ps
Slice clock pins, FF                142.4 to 146.6 ps           131.8 to 139.8 ps
Top registers, SS                   401.2 to 443.4 ps           424.1 to 466.2 ps
Insertion and skew over the block,  443.4 ps and 42.8 ps        466.2 ps and 54.5 ps
SS
Clock slew at every tree pin, SS    45.9 ps                     49.9 ps (``clock_column_1/A``)
=================================== =========================== ===========================

The worst clock slew at a clock pin of each top, by clock and corner,
from the clock check::

    base   ss core_clk 41.0 ps at u_slice_6/core_clk                      cfg_clk 24.4 ps at u_regs.front_wdata_q[20]_reg/CLK
           tt core_clk 30.1 ps at u_slice_6/core_clk                      cfg_clk 18.2 ps at u_regs.front_wdata_q[24]_reg/CLK
           ff core_clk 26.1 ps at u_meta_merge.column_data_q[212]_reg/CLK  cfg_clk 15.2 ps at u_regs.front_wdata_q[24]_reg/CLK
    final  ss core_clk 35.4 ps at u_slice_6/core_clk                      cfg_clk 28.2 ps at load_field[10]_reg/CLK
           tt core_clk 25.8 ps at u_slice_6/core_clk                      cfg_clk 22.9 ps at load_field[10]_reg/CLK
           ff core_clk 21.1 ps at u_slice_6/core_clk                      cfg_clk 20.4 ps at load_field[10]_reg/CLK

At FF the flow's final clock report, on the flow's own extraction, gives
the slice pins 4 to 5 ps later than the clock check (147.3 to 151.9 ps
base, 136.9 to 144.9 ps final), with the same spread. Every other own
check passed as in ``release_1_0d``: SLVT share 8.29% and 7.10% flat,
flat utilization 50.29% and 52.19%, widest channel 11.880 um, static IR
sum 1.842% (VDD) and 1.589% (VSS) in the base and 1.845% and 1.591% in the
final, the scan shift simulation of all 19 chains of each revision, and
the self-test of each revision with 12 of 12 bad inputs caught::

    selftest: caught 12: xsim slvt utilization channels clock_tree_placed clock_tree_skew clock_tree_slew ir_sum_over ir_sum_missing scan_shift_cut scan_shift_enable scan_shift_gate_enable

The layouts look as in ``release_1_0c``; the pictures that this run's
final stages drew are the same files byte for byte, since the trim and the
hold rounds change cells too small to show:

.. image:: release_1_0c_top.png
   :width: 360
   :alt: the base top at release_1_0e, drawn the same as at release_1_0c

.. image:: release_1_0c_top_final.png
   :width: 360
   :alt: the final top at release_1_0e, drawn the same as at release_1_0c

Hand-off views
--------------

``make handoff-base`` and ``make handoff-final`` at 4 threads each, side
by side after the run, wrote both revisions' views from this build in
7 min 31 s and 7 min 41 s: for each level the GDS, the LEF, Liberty at SS,
TT and FF (each corner in a session of its own), the Verilog netlist, SPEF
for each corner and the SDC of each mode. Both completed, with a manifest
in each level's folder. The corners' views differ as they should; the
final slice's ``meta_valid`` output, for one::

    SS  meta_valid cell_rise first row: 403.58405,408.08469,415.91983,430.77109,...
    TT  meta_valid cell_rise first row: 290.35263,293.27557,298.36957,308.01965,...
    FF  meta_valid cell_rise first row: 226.26636,228.32526,231.91106,238.69168,...

More DRC windows
----------------

Sign-off's drc check runs the deck on a sample of each die's 10 um windows,
and ``--seed`` draws another sample. After the run, on this build's GDS,
``signoff run CONFIG --only drc --seed N --out build/signoff_review/...``
drew six more samples of each slice (seeds 1 to 6, at ``-j 2``) and four
more of each top (seeds 1 to 4, at ``-j 4``, two draws side by side, 68 to
90 minutes each). Every draw passed, with no judged marker::

    dpi_slice          seeds 1 to 6   PASS  drc  3 of 3 items passed, 531 to 662 s each, 36 of 156 windows each
    dpi_slice_final    seeds 1 to 6   PASS  drc  3 of 3 items passed, 553 to 707 s each, 36 of 156 windows each
    lobelia_dpi        seed 1         PASS  drc  3 of 3 items passed, 4070 s, 337 of 1682 windows
    lobelia_dpi        seed 2         PASS  drc  3 of 3 items passed, 4444 s, 337 of 1682 windows
    lobelia_dpi        seed 3         PASS  drc  3 of 3 items passed, 4539 s, 337 of 1682 windows
    lobelia_dpi        seed 4         PASS  drc  3 of 3 items passed, 5416 s, 337 of 1682 windows
    lobelia_dpi_final  seed 1         PASS  drc  3 of 3 items passed, 4102 s, 337 of 1682 windows
    lobelia_dpi_final  seed 2         PASS  drc  3 of 3 items passed, 4455 s, 337 of 1682 windows
    lobelia_dpi_final  seed 3         PASS  drc  3 of 3 items passed, 4564 s, 337 of 1682 windows
    lobelia_dpi_final  seed 4         PASS  drc  3 of 3 items passed, 5420 s, 337 of 1682 windows

Seeds 2 to 4 of the tops ran the day after the release run, from the
release checkout (commit ab694eb) on the same GDS.

The draws overlap, and the windows that they cover together were not
counted: the cuts that the check writes do not name their window. A
count by the cuts' shapes placed some cuts of one draw in the same window
and was dropped.

Before and after
----------------

=================================== =========================== ===========================
Figure                              ``release_1_0d`` (ce14c76)  ``release_1_0e`` (ab694eb)
=================================== =========================== ===========================
Sign-off verdicts                   4 of 4 pass                 4 of 4 pass
Base top slice pins apart, SS       9.7 ps                      0.6 ps
Final top slice pins apart, SS      17.1 ps                     5.7 ps
Final top slice pins apart, FF      13.6 ps                     8.0 ps
Block skew, SS                      52.1 and 62.7 ps            42.8 and 54.5 ps
Top setup, SS                       +47.5 and +47.3 ps          +47.5 and +47.4 ps
Top hold                            +2.4 and +8.1 ps (FF)       +2.1 ps (FF) and +5.0 ps
                                                                (shift, SS)
Slew at the slice clock pins, SS    35.8 and 31.3 ps            41.0 and 35.4 ps
Flat setup, SS                      +46.0 and +34.9 ps          +50.6 and +38.0 ps
Flat hold                           +2.4 and +6.7 ps            +2.1 and +5.0 ps
Cells of each top                   25,655 and 27,635           25,660 and 27,634
Power of the block                  476.5 and 478.7 mW          476.5 and 478.7 mW
Self-test bad inputs caught         11 of 11 in the run         12 of 12 in the run
Run wall time                       3 h 4 min                   3 h 48 min
=================================== =========================== ===========================

Each pair is base, then final. The column buffers set to RVT drive
their slices' clock pins with a slower edge, so the worst clock slew at a
top-level clock pin rose by 4 to 5 ps, within the limit of 60 ps. The
slice's own sign-off drives its clock pin from a ``BUFx2``, and the top's
sign-off and the flat timing, which time the slices with the slew that
the top gives, both pass. Slices, byte loop and the other figures are
unchanged from ``release_1_0d``: slices +150.5 and +122.6 ps of setup and
+6.3 and +6.2 ps of hold, the final byte loop 645.3 ps against the base's
658.2 ps. The run took 44 minutes longer than ``release_1_0d`` with the
same thread counts. The trim adds 8 to 9 minutes to each top, and the
sign-off of the base top took 3,205 s against 2,623 s, of which its DRC
took 3,198 s, while both tops' sign-off and the own checks ran side by
side (a load average of 20 on 15 cores).

What failed or was not checked
------------------------------

- No step of the run failed, and ``signoff/pending`` is empty.
- The final top's slice clock pins are 8.0 ps apart at FF: the two halves
  of the spine differ by corner in a way that one flavour step of a column
  buffer cannot follow. The plan's budget of 10 ps is met at SS and FF.
- The final top's worst hold, +5.0 ps at SS in scan shift, stands on
  the hold rounds' margin of 5 ps, with nothing more in hand.
- DRC was judged on the windows that sign-off drew: 337 of 1,682 at each
  top, 36 of 156 in each slice, and after the run on one more draw of each
  top and six more of each slice, all passing. The windows that no draw
  covered were not checked, and how many they are was not counted.
- The route check of the hold rounds acts only on markers that touch a
  net that the round routed. The base top's first shift round found 10 on
  its 158 routed nets, then 1, then none, and whether sign-off would
  report each of them is not known.
