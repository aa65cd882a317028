speed_1g_a: first build of the 1.0 GHz speed grade
==================================================

The speed grade's slice ``dpi_slice_1g`` was built to GDS and signed off
with ``signoff run`` (not ``--release``), and its top ``lobelia_dpi_1g``
was taken through placement, the clock tree and global route, at 8
threads, on a build folder that held the base and final revisions of
release 1.0 (run ``release_1_0e``). The slice's flow ran on commit 9b6a7d6
and the top's on commit e674ac1 with the RTL patch; the flow files that
they read are those of commit 0d7b6e9. This is a development run, not the
release run of 1.1.

Inputs
------

- Sources: the final revision's with ``eco/1g``: ``bench.patch`` (core
  period 1000 ps, the register and reset runs at 1007 ps, 18-cycle core
  reset), ``design.patch`` (the period file in the design descriptions)
  and, for the top, ``rtl.patch`` (three copies of the core reset's last
  stage gate ``win_ready``, ``meta_valid`` and ``match_valid`` at their
  pins).
- Constraints: ``constraints/speed_1g.sdc`` (1000 ps) ahead of each
  level's functional constraints; every port budget as at 900 MHz.
- Floorplans: the final revision's, read from the base's routed slice and
  the base top's global placement (outline, rows, grid, macros and pins).

Slice
-----

Stage wall times: synthesis 46 s, floorplan 12 s, global placement 83 s,
placement 51 s, clock tree 169 s, global route 157 s, detailed route
29 min, final 2 min (with a synthesis rerun that gave the same netlist),
abstract 101 s.

.. table:: dpi_slice_1g by stage, SS, func, 1000 ps

   =================== ============ =========== =====================
   Stage               Setup WNS    Hold WNS    Note
   =================== ============ =========== =====================
   placement           +92.5 ps                 26,535 cells, 8.1% SLVT
   clock tree          +1.3 ps      +9.8 ps     scan enable into the
                                                clock gates, which
                                                sign-off holds low
   global route        +6.8 ps      +7.6 ps FF  after repair
   detailed route      +31.6 ps     +5.7 ps FF  extracted
   =================== ============ =========== =====================

Flow lines of the final stage::

    timing: ss setup wns 34.9 ps, tns 0.0 ps, hold wns 17.0 ps, tns 0.0 ps
    timing: ff setup wns 167.4 ps, tns 0.0 ps, hold wns 5.7 ps, tns 0.0 ps
    clock: ss insertion 226.6 to 273.1 ps, skew 46.4 ps
    loop: 642.4 ps against 658.2 ps in build/dpi_slice/reports/6_loop.rpt, -15.8 ps

``signoff run signoff/dpi_slice_1g.toml`` passed 29 checks, with antenna,
rebuilt, levels and faults not applicable, and failed only ``record``,
because ``runs/signoff.csv`` had no row for ``dpi_slice_1g``::

    PASS  frozen       3 of 3 items passed, 106 s
    PASS  slack        36 of 36 items passed, 140 s
    PASS  clocks       10 of 10 items passed, 332 s
    PASS  ir           2 of 2 items passed, 777 s
    PASS  drc          3 of 3 items passed, 859 s
    PASS  mutants      2 of 2 items passed, 941 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for dpi_slice_1g: run once with --record, and commit it
    figures: ... setup_slack_ns=0.035457 hold_slack_ns=0.005695 ...

The slice was then signed off again with ``--record`` on the same build
at commit 7279947, which wrote its 15 figures to ``runs/signoff.csv``::

    PASS  frozen       3 of 3 items passed, 77 s
    PASS  slack        36 of 36 items passed, 120 s
    PASS  clocks       10 of 10 items passed, 347 s
    PASS  gatesim      6 of 6 items passed, 959 s
    PASS  drc          3 of 3 items passed, 973 s
    PASS  ir           2 of 2 items passed, 985 s
    PASS  mutants      2 of 2 items passed, 1018 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dpi_slice_1g: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

From its report: static drop 1.004% (VDD) and 1.035% (VSS) against the
slice's 1.2% share (review S2); port registers at most 9.2 ps from the
mean clock arrival at SS against 50 ps (review S3); worst clock slew
18.1 ps; mutants 26 of 30 caught and 20 of 20 in control, as in the final
slice's draws. This is not a release run (no ``--release``).

.. image:: speed_1g_a_slice.png
   :width: 360
   :alt: routed speed-grade slice: the banks along the south edge, the window buffer under the pin edge

Top
---

Stage wall times: floorplan 19 s, global placement about 2 min,
placement about 4 min, clock tree and shift hold about 6 min, global
route 23 min.

.. table:: lobelia_dpi_1g by stage, SS, func, 1000 ps

   =================== ============ =================================================
   Stage               Setup WNS    Worst paths
   =================== ============ =================================================
   placement           +5.5 ps      ``win_valid`` to ``u_dispatch.ready_q`` (+5.5),
                                    ``u_core_reset.copies[0].copy_n`` to
                                    ``win_ready`` (+21.1), ideal clocks
   clock tree          +4.7 ps      ``match_ready`` to ``match_data[37]`` (+4.7),
                                    ``win_meta[4]`` to ``u_dispatch.in_meta_q[4]``
                                    (+5.9), ``win_valid`` to ``u_dispatch.ready_q``
                                    (+7.4)
   global route        +0.6 ps      ``match_ready`` to ``match_data[37]`` (+0.6),
                                    ``meta_ready`` to ``meta_data[13]``, ``[45]``,
                                    ``[49]`` (+0.6 to +0.9), after repair; -13.9 ps
                                    before it. Hold +19.5 ps at FF
   =================== ============ =================================================

Flow lines of the global route::

    timing: ss setup wns -13.9 ps, tns -194.3 ps, hold wns 29.8 ps, tns 0.0 ps
    timing: ff setup wns 162.1 ps, tns 0.0 ps, hold wns 5.4 ps, tns 0.0 ps
    timing: ss setup wns 0.6 ps, tns 0.0 ps, hold wns 38.6 ps, tns 0.0 ps
    timing: ff setup wns 164.5 ps, tns 0.0 ps, hold wns 19.5 ps, tns 0.0 ps
    cells: 27644 standard cells (19755 logic, 7889 buffers, 0 ties), 4216 flops, 8 macros, 3.4% SLVT
    hold: 4487 hold buffers

The global route has no overflow (``Total 7044037 574476 8.16% 0 / 0 /
0``). The congestion map shows the spine's west half, where the top's
logic is packed, at the highest use. The worst paths at global route are
the ready inputs: ``meta_ready`` enters at 550 ps and fans out through an
OR2 and four buffer levels to the 64 metadata output registers' enables
(about 320 ps of its 420 ps inside the block), and ``match_ready`` does the
same to the match record registers. By the tool notes, setup comes out 20
to 45 ps better after detailed route than at global route on this kit, so
the top meets the bar for detailed routing (positive at global route, no
overflow), but its margin is thin; the ready fan-outs are the first place
to work on.

The reset paths to ``meta_valid`` and ``match_valid``, the first limiters
that release 1.0's slacks less 111 ps named (about -64 ps), no longer
appear among the worst paths: the copies of the last stage stand beside
the output gates. The limiters are now the input paths of the window and
match ports, which have 470 and 360 ps inside the block.

Placement had no global-route overflow in its congestion estimate. The
clock tree put the eight slice pins 246.9 to 248.5 ps from the port and
the top's 4,129 registers at 480.4 to 519.5 ps (mean 492.3 ps) at SS;
1,099 hold buffers were added, and 61 more for scan shift.

.. image:: speed_1g_a_top_place.png
   :width: 360
   :alt: placed speed-grade top: the top logic in the spine between the slice rows

Not run
-------

The top's detailed route, hold rounds, final stage and sign-off, flat
timing at 1000 ps, every own check of the speed grade and its hand-off
views. The top's detailed route was not started in this run.

.. image:: speed_1g_a_top_congestion.png
   :width: 480
   :alt: global-route congestion of the speed-grade top: the spine's west half most used
