base_signoff: one make signoff of the base revision from a clean checkout
==========================================================================

``make signoff THREADS=8`` ran once from a fresh clone of commit 0e9034f,
with ``build/`` pointing at an empty folder. It rebuilt both levels of the
base revision to GDS, ran ``signoff run`` on ``signoff/dpi_slice.toml`` and
``signoff/lobelia_dpi.toml`` in full, and then the project's own checks.
The slice was built beside the top's synthesis, the slice's sign-off beside
the top's back end, and the checks on the databases beside the top's
sign-off. This was the second start: the first one (commit f0c65cf) was
stopped in the top's placement, when the slice's timing views were found to
lack their wires (review R17) and the record queue to lose records (review
R19). Both were fixed before this run.

Changes since the last record
-----------------------------

============================== ============================================ ==========================
Change                         Cause                                        Review
============================== ============================================ ==========================
Leaves within 30 um of their   register port flops 78 um from their         R15
sinks, in the clock stage      ``cfg_clk`` leaf, 76.3 ps of slew at TT
Repeaters halfway on the       136 um trunk wires, 79.3 ps of slew at SS    R16
three trunk wires
Slice views timed on their     insertion read 164.6 ps for 205.8 ps         R17
extracted wires, top balanced
to 206 ps (SS) and 129 ps (FF)
Record queue stalls four       139 of 7,086 records lost in                 R19
records ahead of each engine   ``record_burst``
============================== ============================================ ==========================

Wall time of each step
----------------------

The run started at 09:39 UTC and ended at 13:17, at 8 threads for each flow
and 6 for the slice's sign-off. The slice, the top's synthesis and the
four-state simulation ran side by side.

======================================== ========== ========================================
Step                                     Wall time  Note
======================================== ========== ========================================
``check-xsim`` (RTL)                     1 s        beside the builds
``dpi_slice`` synthesis                  29 s
``dpi_slice`` floorplan                  9 s
``dpi_slice`` global placement           55 s
``dpi_slice`` placement                  36 s
``dpi_slice`` clock tree                 105 s
``dpi_slice`` global route               95 s
``dpi_slice`` detailed route             937 s      no violation after the last pass
``dpi_slice`` final database, GDS        74 s
``dpi_slice`` abstract, SS TT FF         83 s       one session a corner, on extracted wires
``lobelia_dpi`` synthesis                18 s       beside the slice
``lobelia_dpi`` floorplan                14 s
``lobelia_dpi`` global placement         100 s
``lobelia_dpi`` placement                200 s
``lobelia_dpi`` clock tree, shift hold   345 s
``lobelia_dpi`` global route and repair  1,375 s
``lobelia_dpi`` detailed route           1,806 s
``lobelia_dpi`` hold round, ``shift``    2,310 s    6 cells, incremental detailed route
``lobelia_dpi`` hold round, ``func``     1,860 s    4 cells, incremental detailed route
``lobelia_dpi`` final database, GDS      120 s
``signoff run`` on the slice             547 s      beside the top's back end
``signoff run`` on the top               3,095 s    beside the database checks
Database checks                          238 s      SLVT, utilization, channels, clock tree,
                                                    scan shift
IR sum, self-test                        386 s
======================================== ========== ========================================

Verdicts
--------

The last lines of ``make signoff``::

    === dpi_slice-signoff: pass (547 s)
    === lobelia_dpi-signoff: FAIL (3095 s)
    === flat-timing: FAIL (0 s)
    === flat-timing-fails: FAIL (0 s)
    signoff: 28 passed, 3 failed, 31 steps expected

The slice::

    SIGNOFF PASS dpi_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top, whose every check of the layout, timing and decks passed::

    FAIL  design       13 of 14 items passed, 56 s
            fail bench/runs: 13 runs (at most 12)
    PASS  slack        30 of 30 items passed, 1070 s
    PASS  clocks       16 of 16 items passed, 1301 s
    PASS  drc          3 of 3 items passed, 3086 s
            note: the deck ran on 337 of the die's 1682 windows; --seed draws others
    FAIL  record       18 of 19 items passed, 0 s
            fail setup_slack_ns: 0.036203, recorded as 0.075105 (within 0.0222)
    SIGNOFF FAIL lobelia_dpi (not signed off): 28 passed; failed: design, record

Two misses were the project's own, not the layout's. ``record_burst`` made
the bench a thirteenth run, over sign-off's limit of twelve, and the setup
slack moved from the last recorded +75.1 ps to +36.2 ps, more than 2% of the
period, because the top registers are now clocked 41 ps later (review R17),
which the path from the reset sampler to ``meta_valid`` feels in full. The
bench now runs lists of tests, with twelve runs (commit 42ba314). The top's
sign-off was then run again in full on the same databases from commit
96776d3 with ``--record``, which renews the recorded figures::

    PASS  design       14 of 14 items passed, 38 s
    PASS  bench        16 of 16 items passed, 341 s
    PASS  mutants      2 of 2 items passed, 1058 s
    PASS  drc          3 of 3 items passed, 3657 s
    SIGNOFF PASS lobelia_dpi: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures are the clean run's: setup +36.2 ps at SS, hold +8.8 ps at FF,
28 of 30 mutants and 18 of 20 in control, 100% of lines and branches, and
476.5 mW. They are now in ``runs/signoff.csv``.

The flat timing failed on a fault of its script: the default SPEF path's
``{corner}`` was cut short by the shell's parameter expansion, so it found no
slice SPEF (``parasitics/{corner.spef}``). The script was fixed (commit
3381edb). Its first rerun timed every session as FF, because a loop of the
top's settings (commit 8f4bd30) overwrote its corner, and was discarded.
With that loop moved into a procedure (commit d68f760), ``make flat-timing``
(578 s) and ``make flat-timing-fails`` (9 s) were run again on the same
build and passed::

    flat_timing: PASS, setup and hold met in every mode and corner (build/flat/summary.tsv)
    func   FF      hold         inside slice             62104      0           3.9     0.0
    func   SS      setup        top                      8031       0           36.0    0.0

Worst paths
-----------

From the sign-off reports (5% derates, the specification's uncertainty):

============ ============= ======== ================================================ ==========
Level        Check         Corner   Path                                             Slack
============ ============= ======== ================================================ ==========
slice        setup         SS       ``match_ready`` to ``engines[0].scan.            +154.6 ps
                                    record_stall_reg``
slice        hold          FF       ``class_map.class_q[187][4]_reg`` to             +3.3 ps
                                    ``engines[0].scan.select_q[2]_reg``
top          setup         SS       ``u_core_reset.sampled_n_reg`` to ``meta_valid``  +36.2 ps
top          hold, func    FF       ``reg_wdata[13]`` to                             +10.0 ps
                                    ``u_regs.front_wdata_q[13]_reg``
top          hold, shift   FF       ``cfg_rst_n`` to                                 +8.8 ps
                                    ``u_cfg_reset.sync.stage[0]_reg``
top          hold, shift   SS       ``u_regs.ack_sync.d_reg`` to                     +10.2 ps
                                    ``u_regs.ack_sync.stage[0]_reg``
flat         setup         SS       ``meta_ready`` to ``meta_data[34]_reg``          +36.0 ps
flat         hold          FF       ``u_slice_5/class_map.class_q[187][4]_reg`` to   +3.9 ps
                                    ``u_slice_5/engines[0].scan.select_q[2]_reg``
============ ============= ======== ================================================ ==========

.. image:: base_signoff_top.png
   :width: 480
   :alt: routed top level with the eight slices around the spine

.. image:: base_signoff_slice.png
   :width: 240
   :alt: routed slice

Clock tree
----------

The clock stage now brings every register within 30 um of its leaf buffer
and repeats the trunk's long wires. On the top it moved two leaf buffers to
their sinks, joined four far groups to other leaves and added one repeater::

    clock: clock_leaf_1 repeats the input of clkbuf_3_5__f_clknet_clock_delay_4
    clock: 3 sinks of clknet_3_4__leaf_clknet_clock_delay_4 joined clknet_3_7__leaf_clknet_clock_delay_4
    clock: 2 leaf buffers moved to their sinks, 4 groups joined other leaves, 1 buffers added
    clock: core_clk slew at most 49.4 ps, at clock_column_2/A
    clock: cfg_clk slew at most 52.6 ps, at clock_delay_4/A

``check-clock-tree`` reads the slew at every pin of each tree on the routed
databases (extracted wires, no derates). The worst pin of each clock:

========= ========== ===================================== ========================================
Level     Corner     Worst clock pin (at most 60 ps)       Worst pin inside the tree
========= ========== ===================================== ========================================
top       SS         ``core_clk`` 36.4 ps ``u_slice_6``    ``core_clk`` 47.3 ps ``clock_column_0/A``
                     ``cfg_clk`` 31.7 ps                   ``cfg_clk`` 30.9 ps ``clock_delay_4/A``
                     ``u_regs.front_wdata_q[22]_reg``
top       TT         ``core_clk`` 28.0 ps ``u_slice_6``    ``core_clk`` 41.6 ps ``clock_column_0/A``
                     ``cfg_clk`` 25.7 ps, same pin         ``cfg_clk`` 22.9 ps ``clock_delay_4/A``
top       FF         ``core_clk`` 24.3 ps                  ``core_clk`` 38.9 ps ``clock_column_0/A``
                     ``u_match_arb.column_data_q[191]``    ``cfg_clk`` 20.2 ps
                     ``cfg_clk`` 22.8 ps, same pin         ``clkbuf_2_0_0_clknet_clock_delay_4/A``
slice     SS         37.0 ps ``banks[2].ram/clk``          73.4 ps ``clkbuf_leaf_34`` (engine 0 gate)
slice     TT         25.8 ps, same pin                     66.3 ps, same pin
slice     FF         20.0 ps, same pin                     62.9 ps, same pin
========= ========== ===================================== ========================================

The register port's flops now see 31.7 ps at SS, against 79.2 ps before, and
the trunk's branch buffers 47.3 ps against 79.3 ps. Inside the slice one
leaf buffer behind engine 0's clock gate still sees 73.4 ps at its input at
SS and 66.3 ps at TT. It is a buffer input, not a clock pin, so sign-off's
limit does not apply, but the slice's tree does not meet 60 ps at every pin
at SS.

Insertion and skew, flat over both levels (``check-clock-tree``)::

    ss slice: insertion 205.9 ps (at most 350), skew 30.9 ps (at most 80) within
    ss slice clock pins: 223.6 to 227.5 ps (u_slice_2/core_clk to u_slice_1/core_clk)
    ss top registers: 404.6 to 438.9 ps
    ss block: insertion 438.9 ps (at most 595), skew 40.3 ps (at most 100) within
    tt block: insertion 334.3 ps (at most 595), skew 31.8 ps (at most 100) within
    ff block: insertion 272.6 ps (at most 595), skew 27.6 ps (at most 100) within

The repeaters and the later top registers raised the slice clock pins from
180.6 to 183.4 ps to 223.6 to 227.5 ps at SS, 2.5 ps inside the 230 ps
budget of the slice clock pins, and cut the block's skew from 53.5 to
40.3 ps.

Hold repair on the top
----------------------

The repair on the global routes times hold with ``scan_en`` free, at a
margin of 20 ps, so it covers the shift paths between scan flops as well.
It inserted 3,056 hold buffers (3,119 in ``lobelia_dpi_rebuild``), to 787
from the clock stage and 92 from its shift round. By the path that each chain of hold buffers delays
(``scripts/report_hold.tcl`` with ``ACTION=buffers`` on the final top)::

    report_hold: 3944 hold buffers, 287.5 um2, in 3541 chains
    report_hold: functional, into a top register                      395 chains
    report_hold: shift, from a top register into a top register      3146 chains

The hold slack of every register input and slice input was read at FF on
the global routes of ``5_1_grt.odb`` and on the extracted wires of
``5_route.odb`` (``ACTION=slacks``), and compared by
``scripts/compare_hold.py`` over the pins under 60 ps::

    func   7501 pins: change median -1.5 ps, 1st percentile -10.0 ps, 5th -3.5 ps, worst -28.5 ps
           245 pins lose more than 5 ps, 78 more than 10 ps, 21 more than 15 ps, 6 more than 20 ps
           worst slack 19.8 ps on the global routes, 7.4 ps extracted
    shift  7548 pins: change median -1.4 ps, 1st percentile -10.6 ps, 5th -3.7 ps, worst -37.9 ps
           267 pins lose more than 5 ps, 92 more than 10 ps, 23 more than 15 ps, 7 more than 20 ps
           worst slack 1.5 ps on the global routes, -7.8 ps extracted (u_core_reset.sync.stage[0]_reg/D)

The largest losses are on the register port's input flops and the reset
synchronizer, whose wires the global routes underestimate most. A margin of
10 ps would leave about 80 pins in each mode to the rounds on the routed
top, each of which costs a detailed route of the whole top (40 minutes
here), against about 7 at 20 ps. The data therefore keeps the margin at
20 ps. The shift round then added 6 cells and the ``func`` round 4.

Nine chains in ten delay a scan hop between two top registers of the same
chain, where the scan output drives the next scan input directly. No hold
buffer stands on a path into or out of a slice, and none on the top's scan
ports. The buffers take 287.5 um2, 7.7% of the top's cell area and 0.9% of
the block's flat cell area.

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Check
     - Result in ``base_signoff``
   * - ``check-xsim``
     - PASS, no control output unknown after reset (1 window, 3 records)
   * - ``check-slvt``
     - PASS, 8.82% in the slice, 3.77% in the top, 8.28% flat (at most 28%)
   * - ``check-utilization``
     - PASS, flat utilization 50.30% (cells 32,212.5 um2, macros 46,816 um2)
   * - ``check-channels``
     - PASS, every channel 11.880 um (at most 12 um)
   * - ``check-clock-tree``
     - PASS, block 438.9 ps and 40.3 ps at SS, slew as in the table above
   * - ``check-scan-shift``
     - PASS, all 19 chains shift their patterns through, 32,614 flops
   * - ``check-ir-sum``
     - PASS, VDD 0.932% + 0.910% = 1.842%, VSS 0.904% + 0.685% = 1.589%
       (at most 3%)
   * - ``check-selftest``
     - PASS, 10 of 10 bad inputs caught
   * - ``flat-timing``
     - PASS on the rerun (commit d68f760), no violation in either mode at
       SS, TT or FF, worst setup +36.0 ps (SS) and hold +3.9 ps (FF), no
       slice endpoint worse flat than alone
   * - ``flat-timing-fails``
     - PASS on the rerun, a missing SPEF and an unlinked slice copy both
       fail

The clock check's slew part was seen to fail on the layout of
``lobelia_dpi_rebuild`` before this run::

    check_clock_tree: tt lobelia_dpi cfg_clk slew at clock pins: 75.1 ps (at most 60) OVER at u_regs.front_addr_q\[5\]_reg/CLK, 87 pins
    check_clock_tree: FAIL, insertion, skew, or clock slew not met or not measured

Hand-off views
--------------

``make handoff-base`` then wrote the base revision's views from this build
in 7 min 26 s at 4 threads (commit f610e01): for each level the GDS, the LEF,
Liberty at SS, TT and FF (each corner in a session of its own, on the
extracted wires), the Verilog netlist, SPEF for SS, TT and FF and the SDC of
``func`` and ``shift``, with a ``MANIFEST.txt``. The kit has one set of
extraction rules, so the three SPEF files of a level are the same.

Before and after
----------------

=================================== =========================== ===========================
Figure                              ``lobelia_dpi_rebuild``     ``base_signoff``
                                    (6c8b73f)                   (0e9034f)
=================================== =========================== ===========================
Worst clock slew at a clock pin, TT 76.3 ps (``cfg_clk``)       28.0 ps (``core_clk``)
Worst clock slew in the trunk, SS   79.3 ps                     47.3 ps
Slice clock pins, SS                180.6 to 183.4 ps           223.6 to 227.5 ps
Block insertion and skew, SS        389.1 and 53.5 ps           438.9 and 40.3 ps
Top setup, SS                       +75.1 ps                    +36.2 ps
Top hold, ``func``, FF              +8.6 ps                     +10.0 ps
Top hold, ``shift``, SS and FF      +3.3 and +4.9 ps            +10.2 and +8.8 ps
Slice setup, SS                     +134.3 ps (3d85d03)         +154.6 ps
Slice hold, FF                      +8.2 ps (3d85d03)           +3.3 ps
Hold buffers at the top             3,119 on the global routes  3,056 on the global routes
Top cells                           25,719                      25,621
Flat utilization                    50.38%                      50.30%
IR sum, VDD and VSS                 1.84% and 2.04%             1.84% and 1.59%
Power                               477 mW                      476.5 mW
Mutants, top draw                   28 of 30, 18 of 20          28 of 30, 18 of 20
=================================== =========================== ===========================

The slice's hold slack fell from +8.2 to +3.3 ps at FF with the record
queue change, which moved the placement. It stays positive, with less to
spare than the 4 to 6 ps by which flat timing has read a slice's hold worse
than the slice alone.

Not run or not met
------------------

- The clean run's own verdict of the top was FAIL (design, record). The
  top's ``SIGNOFF PASS`` comes from the full rerun of its sign-off on the
  same databases, and the flat timing from a rerun after its script was
  fixed. No unbroken ``make signoff`` has given both yet.
- ``make signoff`` of commit 0e9034f covered the base revision only. The
  script that also builds and signs off the final revision (commit 3c4a6e5)
  has not run.
- DRC was judged on the 337 of 1,682 windows of the top and 36 of 156 of the
  slice that sign-off drew. The other windows were not checked.
- One leaf buffer inside the slice sees 73.4 ps of slew at its input at SS.
  No clock pin is over 60 ps at any corner.
- The slice's hold is +3.3 ps at FF, and the slice clock pins reach 227.5 ps
  of their 230 ps budget at SS.
- The mutant survivors of the top draw are those of ``lobelia_dpi_rebuild``.
  Two of them are undecided (review R18).
