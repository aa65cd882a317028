release_1_1: release 1.1, the speed grade at 1.0 GHz beside both revisions
==========================================================================

``make signoff THREADS=8 RELEASE=1`` ran once, as one command in the
background, from a fresh clone of commit b65552a with ``build/`` pointing
at an empty folder. It rebuilt the base revision, the final revision and
the speed grade (``REVISIONS`` at its default, ``final 1g``) at both
levels to GDS, ran ``signoff run --release`` on the six configurations,
and ran every own check of the three with their self-tests. Each release
run compared its figures with ``runs/signoff.csv``. The constraints and
flow files that the final revision shares with the base and the speed
grade changed after release 1.0, so the final revision's inputs are not
byte for byte those of ``release_1_0e``, and all three revisions were
rebuilt.

Result
------

The run started at 22:37 UTC on 28 December and ended at 02:17 UTC on
29 December, after 3 h 39 min, with 94 of its 97 steps passed::

    lobelia_dpi_final-signoff FAIL 680
    check-ir-sum-final FAIL 1
    lobelia_dpi_1g-signoff FAIL 2439
    signoff: 94 passed, 3 failed, 97 steps expected

- ``lobelia_dpi_1g-signoff``: every check of the speed grade's top
  passed but crossings, whose one item is the 'tool:' row of
  ``signoff/pending`` for the core reset synchronizer (below). Under
  ``--release`` nothing may be open, so the row fails the top, and the
  verdict is ``SIGNOFF FAIL`` with crossings as its only failed check.
- ``lobelia_dpi_final-signoff``: the kernel's out-of-memory killer ended
  the final top's sign-off 680 s into it (``Out of memory: Killed process
  1547 (python3) ... anon-rss:15432252kB``), while the base top's and the
  speed grade top's sign-offs, both revisions' hold rounds and their
  checks ran beside it on the 47 GB machine. Every check that had ended
  by then had passed. ``check-ir-sum-final`` then failed, as it should,
  on the missing ``report.json``.

The final top was signed off again on the same build and checkout after
the run (below). ``scripts/signoff_all.sh`` now runs at most two top
sign-offs at a time (``TOP_SIGNOFF_SLOTS``); that change came after this
run and has not been run in a whole ``make signoff``.

Verdicts
--------

From the run::

    SIGNOFF PASS dpi_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dpi_slice_final: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dpi_slice_1g: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS lobelia_dpi: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF FAIL lobelia_dpi_1g (not signed off): 30 passed; failed: crossings; not applicable: antenna, rebuilt, faults

    lobelia_dpi_1g     PASS  frozen       3 of 3 items passed, 295 s
    lobelia_dpi_1g     FAIL  crossings    7 of 8 items passed, 315 s
                         fail reset/core_rst_n: core_rst_n to u_core_reset.first_n_reg: stage 1 of 2
                         (u_core_reset.first_n_reg) must feed one flip-flop of its own clock and nothing
                         else, and feeds u_core_reset.copies[0].copy_n_reg, u_core_reset.copies[1].copy_n_reg,
                         u_core_reset.copies[2].copy_n_reg [open: tool: ...]
    lobelia_dpi_1g     PASS  slack        30 of 30 items passed, 905 s
    lobelia_dpi_1g     PASS  routing      5 of 5 items passed, 1648 s
    lobelia_dpi_1g     PASS  drc          3 of 3 items passed, 2427 s
    lobelia_dpi_1g     PASS  record       19 of 19 items passed, 0 s
    dpi_slice_1g       PASS  frozen       3 of 3 items passed, 126 s
    dpi_slice_1g       PASS  record       17 of 17 items passed, 0 s

From the final top's sign-off after the run, ``signoff run
signoff/lobelia_dpi_final.toml -j 8 --release`` in the release checkout
on the release build, with nothing else on the machine but its own checks
(below)::

        PASS  crossings    8 of 8 items passed, 231 s
    PASS  frozen       3 of 3 items passed, 237 s
    PASS  slack        30 of 30 items passed, 1119 s
    PASS  routing      5 of 5 items passed, 1391 s
    PASS  drc          3 of 3 items passed, 2501 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS lobelia_dpi_final: 31 passed; not applicable: antenna, rebuilt, faults

The speed grade's core reset synchronizer
-----------------------------------------

Review S4 asks that the speed grade's outputs take their reset term from
the synchronizer's last stage or a parallel copy of it. In the routed
netlist the first stage ``u_core_reset.first_n_reg`` feeds the D pins of
three flops and no gate: ``copies[0]``, which synthesis merged with the
last stage and which gates ``win_ready`` and the core, and ``copies[1]``
and ``copies[2]`` for ``meta_valid`` and ``match_valid``. Sign-off's
crossings check takes a synchronizer only if each stage but the last
feeds one flop, so it cannot classify this one, and ``signoff/pending``
holds a 'tool:' row for ``lobelia_dpi_1g:crossings:reset/core_rst_n``.
``make check-reset-copies-1g`` checks the structure in its place, and
passed in the run, with its bad input failing::

    check_reset_copies: the first stage u_core_reset.first_n_reg feeds the last stage and 2 copies; each of win_ready meta_valid match_valid takes its reset term from one of them
    check_reset_copies: PASS
    selftest: reset_copies caught: check_reset_copies:   combinational gate _38133_/B (AND2x2_ASAP7_75t_SL) reads the first stage from QN directly (FAIL)

The speed grade's top
---------------------

This is the first routed database of the speed grade's top with the
repair of ``scan_mode``'s slew at global route (commit d8022e0). Global
route repaired it ahead of detailed routing, as the trial of run
``speed_1g_b`` did::

    static inputs: repairing the slew of scan_mode
    [INFO RSZ-0034] Found 4 slew violations.
    [INFO RSZ-0036] Found 1 capacitance violations.
    [INFO RSZ-0038] Inserted 11 buffers in 4 nets.
    timing: ss setup wns 0.6 ps, tns 0.0 ps, hold wns 38.6 ps, tns 0.0 ps
    timing: ff setup wns 164.5 ps, tns 0.0 ps, hold wns 19.5 ps, tns 0.0 ps

On the extracted wires after detailed routing, the func hold round still
found one slew violation with the case analysis lifted and repaired it
with two buffers in one net. It routed three nets, with no rule broken
round them, and sign-off's routing and drc checks found no marker. The
corner spacing marker of run ``speed_1g_b`` is gone. The trim and the
hold rounds of each top::

    lobelia_dpi        trim: 2 flavour swaps, slice pins 0.6 ps apart at ss and 4.7 ps at ff
                       shift: 75 new or resized cells, 158 nets routed, then 16 and 2 again; 3 cells and 7 nets; func: 1 net
    lobelia_dpi_final  trim: 3 flavour swaps, slice pins 5.7 ps apart at ss and 8.0 ps at ff
                       shift: 5 cells and 10 nets, then 1 cell and 2 nets; func: nothing to repair
    lobelia_dpi_1g     trim: clock_column_1 from BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_SL
                       trim: clock_column_3 from BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_R
                       trim: 2 flavour swaps, slice pins 3.0 ps apart at ss and 5.2 ps at ff
                       shift: 12 new or resized cells, 21 nets routed, then 4 and 2 again; func: 2 cells, 3 nets

The speed grade top's final stage reports::

    clock: ss slice pins 213.1 to 216.6 ps, spread 3.4 ps
    clock: ss 4129 top registers 445.5 to 472.9 ps, mean 456.8 ps, skew 27.4 ps, -2.9 ps from the slice flops
    clock: ff slice pins 140.6 to 145.8 ps, spread 5.2 ps
    timing: ss setup wns 17.4 ps, tns 0.0 ps, hold wns 32.5 ps, tns 0.0 ps
    timing: ff setup wns 169.8 ps, tns 0.0 ps, hold wns 8.2 ps, tns 0.0 ps

Its sign-off gives the 338 core port registers within 10.6 ps of their
mean clock arrival at SS (review S3 allows 45 ps), the 84 register-port
registers within 37.1 ps, static drop VDD 1.014% and VSS 0.763% against
the top's share of 1.8% (review S2), the worst signal slew 311.9 ps at SS
against 320 ps, 531.5 mW on the workload at TT, and gate simulation 24 of
24 items.

Wall time of each step
----------------------

=================================== ========= ========= ========= ==========================================
Step                                Base      Final     1.0 GHz   Note
=================================== ========= ========= ========= ==========================================
Slice synthesis                     33 s      35 s      34 s      side by side from the start
Slice floorplan to placement        110 s     192 s     181 s     revisions read the base slice
Slice clock tree                    118 s     139 s     128 s
Slice global route                  101 s     80 s      114 s
Slice detailed route                1,129 s   1,601 s   1,593 s   revisions side by side
Slice final database, GDS, abstract 171 s     174 s     181 s
Slice sign-off, ``--release``       645 s     1,160 s   1,223 s   ``-j 6``
Top synthesis                       22 s      19 s      18 s
Top floorplan to placement          344 s     553 s     539 s     revisions wait for the base top's pins
Top clock tree, shift hold          404 s     448 s     467 s
Top global route and repair         1,425 s   1,456 s   1,186 s
Top detailed route                  1,776 s   1,728 s   1,681 s   no violation
Trunk trim                          398 s     410 s     405 s
Top hold rounds                     2,538 s   991 s     1,606 s   shift, then func
Top final database and reports      173 s     126 s     214 s
Top GDS                             19 s      19 s      26 s
Top sign-off, ``--release``         2,926 s   680 s     2,439 s   ``-j 8``, ``-j 12``, ``-j 12``; the final's killed
Clock check, scan shift simulation  202 s     243 s     330 s
Flat timing, both modes, 3 corners  809 s     1,151 s   726 s
Self-test, 12 bad inputs            457 s     771 s     508 s
Reset copies and their bad input                        14 s      speed grade only
=================================== ========= ========= ========= ==========================================

The trim, the hold rounds and the final stage are one make step of
3,109 s (base), 1,527 s (final) and 2,225 s (speed grade); their split
comes from the times at which each stage wrote its database. The final
revision's flat timing and self-test ran on the parasitics and reports
that its killed sign-off had already written; both ran again after the
final top's second sign-off (below).

The final top's sign-off after the run
--------------------------------------

After the run, in the release checkout (commit b65552a) and on the
release build, with no flow running, the final top's sign-off and the
checks that read it ran once more, one after the other (the self-test
beside flat timing), as ``signoff_all.sh`` runs them::

    signoff run signoff/lobelia_dpi_final.toml -j 8 --release
    make check-ir-sum-final
    make flat-timing-final          # beside: make check-selftest-final
    make flat-timing-fails-final

The sign-off took 2,513 s and gave ``SIGNOFF PASS`` (above), its figures
within the record check's bounds of ``runs/signoff.csv`` (19 of 19). The
IR sum passed::

    check_ir_sum: VDD: dpi_slice 0.931% (net) + lobelia_dpi 0.913% (net) = 1.845% (within 3%)
    check_ir_sum: VSS: dpi_slice 0.904% (net) + lobelia_dpi 0.687% (net) = 1.591% (within 3%)

The final revision's flat timing passed again, with the same worst
paths as in the run and in ``release_1_0e`` (setup +38.0 ps at SS, hold
+5.0 ps at SS in scan shift), in 805 s; its failing inputs failed as they
should, and the self-test caught 12 of 12 bad inputs in 547 s::

    flat_timing: PASS, setup and hold met in every mode and corner (build/flat_final/summary.tsv)
    selftest: caught 12: xsim slvt utilization channels clock_tree_placed clock_tree_skew clock_tree_slew ir_sum_over ir_sum_missing scan_shift_cut scan_shift_enable scan_shift_gate_enable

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
     - hold, FF: ``reporter.queue_q[339]_reg`` to ``reporter.queue_q[441]_reg``
   * - ``dpi_slice_final``
     - +122.6
     - setup: ``meta.order_head_q[1]_reg`` to ``meta_data[27]_reg``
   * -
     - +6.2
     - hold, FF: ``reporter.queue_q[674]_reg`` to ``depth.limit[54]_reg``
   * - ``dpi_slice_1g``
     - +35.5
     - setup: ``meta_ready`` to ``meta.complete_q[7]_reg``
   * -
     - +5.7
     - hold, FF: ``engines[0].scan.record_data[23]_reg`` to ``depth.limit[161]_reg``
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
   * - ``lobelia_dpi_1g``
     - +17.5
     - setup: ``match_ready`` to ``match_data[37]_reg``
   * -
     - +6.5
     - hold, FF in both modes: ``reg_wdata[4]`` to ``load_field[4]_reg``

The speed grade top's worst output setup is +60.9 ps at SS, from the
copy ``u_core_reset.copies[0].copy_n_reg`` to ``win_ready``: the core's
outputs from the reset, which release 1.0's slack less 111 ps put at
about -64 ps, now meet their budgets.

From the flat timing of each revision (both levels as one block, each
slice copy with its own parasitics, in both modes at SS, TT and FF):

========== ======= ==========================================================================
Revision   Slack   Path
========== ======= ==========================================================================
base       +50.6   setup, func SS: ``u_core_reset.sampled_n_reg`` to ``match_valid``
           +2.1    hold, func FF: ``link_data[177]_reg`` to ``u_regs.core_rdata_q[10]_reg``
final      +38.0   setup, func SS: ``u_core_reset.sampled_n_reg`` to ``meta_valid``
           +5.0    hold, shift SS: ``u_regs.ack_sync.d_reg`` to ``u_regs.ack_sync.stage[0]_reg``
1.0 GHz    +27.8   setup, func SS: ``match_ready`` to ``match_data[37]_reg``
           +5.7    hold, FF: ``u_slice_3/engines[0].scan.record_data[23]_reg`` to
                   ``u_slice_3/depth.limit[161]_reg``
========== ======= ==========================================================================

Clock and own checks
--------------------

=================================== ===================== ===================== =====================
Figure, own clock check             Base                  Final                 1.0 GHz
=================================== ===================== ===================== =====================
Slice insertion and skew, SS        205.4 and 29.2 ps     238.2 and 36.4 ps     244.9 and 46.4 ps
Slice clock pins, SS                224.4 to 225.0 ps     209.9 to 215.6 ps     213.1 to 216.6 ps
Slice clock pins, FF                142.4 to 146.6 ps     131.8 to 139.8 ps     135.7 to 140.5 ps
Top registers, SS                   401.2 to 443.4 ps     424.1 to 466.2 ps     445.5 to 472.9 ps
Insertion and skew over the block,  443.4 and 42.8 ps     466.2 and 54.5 ps     472.9 and 61.3 ps
SS
Clock slew at clock pins, SS        slice 37.5, top 41.0  slice 37.1, top 35.4  slice 37.4, top 34.0
Clock slew at every tree pin, SS    slice 49.7, top 45.9  slice 49.1, top 49.9  slice 49.8, top 51.9
SLVT share, flat                    8.29%                 7.10%                 7.01%
Flat utilization                    50.29%                52.19%                52.34%
Widest channel                      11.880 um             11.880 um             11.880 um
IR sum, VDD and VSS                 1.842% and 1.589%     1.845% and 1.591%     2.048% and 1.767%
Scan shift simulation               19 chains             19 chains             19 chains
Self-test                           12 of 12 caught       12 of 12 caught       12 of 12 caught
=================================== ===================== ===================== =====================

The speed grade's four-state simulation passed (1,925 core edges, no
control output unknown after reset). The 1.0 GHz top's worst clock slew
in the tree is at ``clkbuf_3_6__f_clknet_clock_delay_4/A`` on the
``cfg_clk`` tree (51.9 ps at SS), within 60 ps at SS, TT and FF.

The layouts
-----------

The pictures that this run's final stages drew are the same files byte
for byte as those of the runs named, since the rebuilt databases differ
from them only in cells too small to show:

.. image:: speed_1g_a_slice.png
   :width: 240
   :alt: the speed grade's slice at release_1_1, drawn the same as in run speed_1g_a

.. image:: speed_1g_b_top.png
   :width: 360
   :alt: the speed grade's top at release_1_1, drawn the same as in run speed_1g_b

.. image:: release_1_0c_top.png
   :width: 360
   :alt: the base top at release_1_1, drawn the same as at release_1_0c

.. image:: release_1_0c_top_final.png
   :width: 360
   :alt: the final top at release_1_1, drawn the same as at release_1_0c

The speed grade top's congestion after global route, also the same file
as in run ``speed_1g_a``:

.. image:: speed_1g_a_top_congestion.png
   :width: 360
   :alt: congestion of the speed grade's top after global route, drawn the same as in run speed_1g_a

Before and after
----------------

The base and final columns of ``release_1_0e`` (commit ab694eb) against
all three revisions of ``release_1_1`` (commit b65552a); the speed grade
is set beside the final revision, whose RTL it patches.

====================================== ======================== ======================== ==================
Figure                                 ``release_1_0e``         ``release_1_1``          ``release_1_1``
                                       base, final              base, final              1.0 GHz
====================================== ======================== ======================== ==================
Core period                            1111 ps                  1111 ps                  1000 ps
Sign-off verdicts under ``--release``  4 of 4 pass              4 of 4 pass, the final   slice pass, top
                                                                top after the run        fails on the
                                                                                         'tool:' row only
Slice setup, SS                        +150.5 and +122.6 ps     +150.5 and +122.6 ps     +35.5 ps
Slice hold, FF                         +6.3 and +6.2 ps         +6.3 and +6.2 ps         +5.7 ps
Top setup, SS                          +47.5 and +47.4 ps       +47.5 and +47.4 ps       +17.5 ps
Top hold                               +2.1 ps (FF) and +5.0 ps +2.1 ps (FF) and +5.0 ps +6.5 ps (FF)
                                       (shift, SS)
Flat setup, SS                         +50.6 and +38.0 ps       +50.6 and +38.0 ps       +27.8 ps
Flat hold                              +2.1 and +5.0 ps         +2.1 and +5.0 ps         +5.7 ps
Slice pins apart, SS and FF            0.6 and 4.2 ps; 5.7 and  0.6 and 4.2 ps; 5.7 and  3.5 and 4.8 ps
                                       8.0 ps                   8.0 ps
Block insertion and skew, SS           443.4 and 42.8 ps;       the same                 472.9 and 61.3 ps
                                       466.2 and 54.5 ps
IR sum, VDD                            1.842% and 1.845%        1.842% and 1.845%        2.048%
Cells, flat                            239,292 and 260,354      239,292 and 260,354      263,389
Power of the block                     476.5 and 478.7 mW       476.5 and 478.7 mW       531.5 mW
Run wall time                          3 h 48 min, 63 steps     3 h 39 min, 97 steps
====================================== ======================== ======================== ==================

The base and final revisions came out with the same figures as in
``release_1_0e``, in every row above. The speed grade's slice power is
65.0 mW against the final slice's 58.5 mW (1.0 GHz against 900 MHz, and
the cells that timing at 1000 ps added), and the block's 531.5 mW.

What failed or was not checked
------------------------------

- Two of the run's steps failed for want of memory, not on a figure: the
  final top's sign-off and the IR sum that reads it. They passed in the
  final top's second sign-off on the same build (above), which is not
  the one clean run that a release asks for.
- The speed grade's top is not signed off under ``--release``: crossings
  cannot classify its core reset synchronizer, and the 'tool:' row in
  ``signoff/pending`` stands for it, with ``make check-reset-copies-1g``
  in its place. Without ``--release`` the same row makes the verdict
  ``SIGNOFF OPEN``; no such run was made of this build.
- The speed grade's worst hold at the top is +6.5 ps at FF, on the
  register port's write data into ``load_field[4]``, and in the flat
  timing +5.7 ps inside a slice: both stand on the hold margins of 5 ps
  that the flows repair to.
- DRC was judged on the windows that sign-off drew: 337 of 1,682 at each
  top, 36 of 156 in each slice. No other draw was made in this run.
- The copies of the core reset's last stage for ``win_ready`` and
  ``meta_valid`` were placed 185 to 192 um from their pins (run
  ``speed_1g_b``), not at the pin edge that review S4 names; the outputs
  meet their budgets.
- ``make handoff-1g`` ran on this build after the run, at 4 threads, and
  wrote the speed grade's views of both levels in 6 min 35 s (GDS, LEF,
  Liberty at SS, TT and FF each in a session of its own, netlist, SPEF per
  corner, SDC per mode, with a manifest). ``make handoff-base`` and
  ``make handoff-final`` were not run on this build.
