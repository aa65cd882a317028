lobelia_dpi rebuild in the frozen die
=====================================

.. image:: lobelia_dpi_rebuild.png
   :width: 360

The top was rebuilt from the frozen RTL (1d09de3) and the routed slice's
abstract with ``make gds-lobelia_dpi THREADS=8``, in the die that was fixed at
RTL freeze. The changes answer the misses of ``runs/lobelia_dpi_signoff.rst``.

Floorplan and grid
------------------

The die is 572 by 286 um and the core is the die less 3.78 um, 564.44 by
278.44 um. The slice array (532.44 by 278.1 um, channels of 11.88 um) stands
in the middle of the core, with about 16 um of rows at each end and a spine
of 45.9 um. The floorplan log::

   floorplan: slice 124.200 x 116.100 um, grid 0.432 um, channel 11.880 um, spine 45.900 um
   floorplan: die 572.00 x 286.00 um, core 564.44 x 278.44 um, slice array at 19.872 3.780
   pdn: M7 pitch 5.670 um, M9 pitch 13.608 um, centred on x 81.972 um

The top grid now has M7 straps at 5.67 um and M9 straps at 13.608 um, both
dividing the column pitch, with a VDD and VSS pair on each slice's centre
line, and M8 straps at 5.4 um. On the first slice the M7 pair lies at 81.172
and 82.772 um and the M9 pair at 80.572 and 83.372 um, either side of its
centre at 81.972 um.

Clock tree and the trunk rule
-----------------------------

The first detailed route of the rebuild kept the triple-width rule on the
trunk. It ended its third pass with 18 markers and then stalled at 10 for
three more passes of four to seven minutes each, nine of them on the trunk's
centre net at its joins on M5 (``reports/5_route_ndr3_drc.rpt``)::

   violation type: Rect Only
        srcs: net:clknet_clock_trunk_centre
        bbox = (189.2160, 142.8240) - (189.2400, 142.8610) on Layer M5
   violation type: Metal Spacing
        srcs: obstruction: ... net:net418
        bbox = (428.0990, 118.7100) - (428.1120, 118.7280) on Layer M2

A wide wire's join to a via of the standard enclosure is not a rectangle, and
M1 to M7 are rectangle-only in the kit's LEF. The run was stopped, the trunk
rule became double spacing at the minimum width, and the build restarted
from the clock tree. Detailed routing now stops after twelve passes, and the
first hold round reroutes any net that still has a marker.

.. table:: Clock tree, placement wires (``logs/4_cts.log``)

   ===================================== ================= =================
   Figure                                SS                FF
   ===================================== ================= =================
   Port to the eight slice clock pins    231.8 to 233.8 ps 161.6 to 163.4 ps
   Top core registers (3,863)            392.5 to 420.2 ps 255.5 to 274.7 ps
   ``cfg_clk`` registers (87)            400.9 to 426.9 ps 234.5 to 256.5 ps
   ===================================== ================= =================

Without the wide trunk the slice pins moved from about 190 ps to 232 ps,
just over the 230 ps of the plan, while the eight pins stay within 2 ps.

Hold in both modes
------------------

After the tree, the shift session found 277 ps of negative hold at FF and
added 96 buffers (``logs/4_2_shift_hold.log``)::

   timing: ff setup wns 5604.9 ps, tns 0.0 ps, hold wns -16.8 ps, tns -277.2 ps
   timing: ff setup wns 5604.9 ps, tns 0.0 ps, hold wns 9.9 ps, tns 0.0 ps
   hold: 96 hold buffers for scan shift

Routing and the rounds on the routed top
----------------------------------------

Global routing ended with no overflow and 361 mm of wire, with M2 at 13.9%,
M4 at 14.0% and M7 at 0.05% of their capacity. The congestion map of the
spine (``reports/5_1_congestion.png``) is below; the west half, where the
dispatcher, merge and column registers sit, is the busiest part.

.. image:: lobelia_dpi_rebuild_congestion.png
   :width: 600

The repair on the global routes met the one setup miss (``match_valid``,
-37.0 ps) and, with its 20 ps margin, added 3,119 hold buffers, most of them
on the scan paths between flops, which the flow times with ``scan_en`` free.
Detailed routing then took seven passes (6,672, 566, 223, 2, 1, 1 and 0
markers). The shift round found one hold miss of 9.8 ps at SS and one slew
miss, added five cells and routed them in four passes (114, 70, 70, 0). The
functional round had nothing to repair::

   eco: shift, 5 new or resized cells, 4 routed nets unrouted
   eco: func, hold 9.8 ps and no slew or load violation, nothing to repair

.. table:: Timing by stage, extracted wires after detailed routing

   ============================ ========== ========== ========== ==========
   Stage                        Setup SS   Hold SS    Setup FF   Hold FF
   ============================ ========== ========== ========== ==========
   Global route, after repair   -1.1 ps    +48.0 ps   +144.7 ps  +20.0 ps
   Detailed route, ``func``     +70.0 ps   +33.6 ps   +249.6 ps  +6.2 ps
   Detailed route, ``shift``               -9.8 ps               +4.6 ps
   Shift round, ``shift``                  +3.3 ps               +4.9 ps
   Final, ``func``              +75.0 ps   +31.3 ps   +226.5 ps  +8.7 ps
   ============================ ========== ========== ========== ==========

.. table:: Clock on extracted wires (``reports/6_clock.rpt``)

   ===================================== ================= =================
   Figure                                SS                FF
   ===================================== ================= =================
   Port to the eight slice clock pins    180.6 to 183.4 ps 124.0 to 125.6 ps
   Slice flops (pins and the abstract)   about 346.8 ps    about 221.1 ps
   Top core registers (3,863)            335.6 to 361.2 ps 216.8 to 234.3 ps
   ``cfg_clk`` registers (87)            378.2 to 402.0 ps 222.4 to 245.5 ps
   ===================================== ================= =================

The final netlist has 25,719 standard cells (3,950 flops), and the routed top
has 319 mm of wire and 250,770 vias. The run took 75 minutes from the clock
tree to the global routes and detailed routing at 8 threads, and 50 minutes
for the two rounds, the final stage and the GDS.

Sign-off
--------

The final top was judged in three parts beside each other, each with its own
folder: the function checks (``--only lock,design,bench,coverage,mutants,goals
-j 5 --record``), the layout and timing checks (``--only`` every other check
but ``drc``, ``-j 5 --record``) and ``drc`` alone (``-j 6``). Together they
cover every check, and every one passed but ``clocks``. The function part
passed with 4.036 cycles a window, 77 cycles of latency, mutants 28 of 30 and
18 of 20, and coverage of 100% of lines and branches. The layout and timing
part ended::

   FAIL  clocks       14 of 16 items passed, 1093 s
     fail slew/func/TT: 76.327 ps (at most 60), u_regs.front_addr_q[5]_reg/CLK; 7 of 3950 pins over
     fail slew/shift/TT: 76.327 ps (at most 60), u_regs.front_addr_q[5]_reg/CLK; 7 of 3950 pins over
   figures: ... setup_slack_ns=0.075105 hold_slack_ns=0.003255 ... power_mw=477.16

Every other check of that part passed: ``crossings``, ``equiv``, ``rtl``,
``gatesim``, ``placement``, ``macros``, ``grid``, ``routing``, ``lvs``,
``power``, ``ir``, ``slack``, ``electrical``, ``corners``, ``parasitics``,
``sdc``, ``constrained``, ``exceptions`` and ``levels``. Its other failures
were pending rows under which nothing failed any more (``ir``, ``slack``,
``electrical``, ``record``), which were then removed. With the list updated,
``--only clocks,slack,electrical,ir,record`` ended::

   PASS  electrical   13 of 13 items passed, 362 s
   PASS  slack        30 of 30 items passed, 362 s
   OPEN  clocks       14 of 16 items passed, 500 s
   PASS  ir           2 of 2 items passed, 1050 s
   PASS  record       4 of 4 items passed, 0 s

.. table:: Before and after, top level

   ================================= ======================= ====================
   Figure                            Second run, 540 x 270   Rebuild, 572 x 286
   ================================= ======================= ====================
   Setup, ``func`` SS                +13.7 ps                +75.1 ps
   Hold, ``func`` SS / FF            +24.5 / -3.9 ps         +31.2 / +8.6 ps
   Hold, ``shift`` SS / FF           -20.8 / -47.8 ps        +3.3 / +4.9 ps
   Slew over the limit               3 pins, 0.338 ns        none
   IR drop VDD / VSS                 4.07% / 4.26%           0.91% / 1.13%
   Clock slew at TT                  within 60 ps            76.3 ps on 7 pins
   Power                             477 mW                  477 mW
   Flat utilization                  56.2%                   50.38%
   ================================= ======================= ====================

The drop now peaks at a top clock buffer in the spine (VSS, 7.9 mV), and
every slice sees 4.8 mV on VSS and 6.4 mV on VDD. With the slice's own 0.93%
and 0.90%, the two levels sum to 1.84% on VDD and 2.04% on VSS, within 3%.

The clock slew miss is new. The seven pins are register port flops at the
north edge of the centre channel, on the leaf net
``clknet_3_7__leaf_clknet_clock_delay_4``. Its buffer stands in the spine at
y = 202.5 um and its eight sinks reach y = 280.3 um, so the leaf runs about
78 um. The earlier layouts had the same flops on shorter leaves. Moving the
buffer to its sinks on the routed top is the next change.

Own checks and flat timing
--------------------------

On the final pair every check of ``make signoff`` passed: the four-state
simulation, SLVT (9.95% flat), utilization (50.38%), channels (11.88 um),
the clock tree (205.8 ps and 29.6 ps in a slice, 389.1 ps and 53.5 ps over
the block at SS), the scan shift simulation (all 19 chains, 32,614 flops),
the IR sum and flat timing. Flat timing found no violation in either mode at
SS, TT or FF:

.. table:: Flat timing of the final pair, worst slack

   ============ =========== =========== ============ =========== ===========
   Mode, corner Setup top   Setup slice Hold top     Hold slice  Hold crossing
   ============ =========== =========== ============ =========== ===========
   func SS      +36.8 ps    +243.7 ps   +36.0 ps     +21.5 ps
   func FF      +231.9 ps   +539.7 ps   +11.2 ps     +8.2 ps
   shift SS                             +16.6 ps     +21.5 ps    +3.3 ps
   shift FF                             +11.2 ps     +8.2 ps     +4.9 ps
   ============ =========== =========== ============ =========== ===========

No slice endpoint holds worse flat than in the slice's own run, so the slice
needs no extra hold margin for the top. Over the block, ``core_clk`` reaches
its sinks between 335.6 and 404.4 ps at SS (68.8 ps of spread). The clock
script, which composes the two levels, reads 389.1 ps and 53.5 ps, because it
sees neither the wire from a slice pin to its first buffer nor the slice's
real pin load.

Not checked here
----------------

``drc`` ran the kit's deck on the 337 of the die's 1,682 windows of 10 um
that signoff drew, in 54 minutes at 6 threads, and found no marker in a
judged rule (450,865 markers lie in 17 rules that stock blocks break too).
The other windows were not checked. The clock trunk, whose double-width
wires had broken M4.W.3 and M5.W.3 in the first run, now keeps the minimum
width.
Every slack into or out of a slice at the top rests on the slice abstract,
and flat timing, which reads both netlists, covers those paths.
