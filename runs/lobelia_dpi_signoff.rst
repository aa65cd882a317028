lobelia_dpi sign-off
====================

.. image:: lobelia_dpi_final.png
   :width: 320

The routed top was judged with ``signoff run signoff/lobelia_dpi.toml -j 4
--out build/signoff_top_full``. The picture shows the final layout, with the
slices (hatched), the top's scan flops (green) in the spine and the two
inner channels, and the pins (red).

The run took 67 minutes at 4 cores. DRC took 67 of them, on 292 of the
die's 1,458 windows of 10 um, and the mutants 44. It ended ``SIGNOFF FAIL``.
The layout was made from the RTL before the output skid registers, and the
slice was timed by the abstract that its routed database gave, with the 22:44
LEF, so several misses below belong to that layout and not to the flow.

.. table:: Checks that failed in the first full run

   =========== =============================================================
   Check       Figure and cause
   =========== =============================================================
   rtl         626 of 1,742 registers differ from the RTL. The layout is
               older than the RTL freeze.
   crossings   3,718 crossings had no ``[[crossing]]`` entry. The entries
               are now in ``signoff/lobelia_dpi.toml``.
   macros      12 differences in the slice's obstructions (implant layers)
               between the LEF that placed the top and the abstract now in
               ``build/dpi_slice/abstract``.
   ir          4.26% on VSS and 4.07% on VDD at the slices, against the
               top's share of 2.0%, fed over the 20 M9 strap pins.
   drc         14 markers in two rules, ``M4.W.3`` (10) and ``M5.W.3`` (4),
               all on the clock trunk, whose double-width rule drew wires
               at an even multiple of the minimum width.
   slack       Hold in ``shift`` misses by 231 ps at SS on 213 endpoints,
               from the register front end into the core registers
               (``u_regs.front_wdata_q`` to ``table_word``).
   electrical  One pin at 0.321 ns of slew at SS, against 0.32 ns.
   record      ``runs/signoff.csv`` has no row for the top yet.
   =========== =============================================================

Every other check passed, ``levels`` included, and ``antenna``,
``frozen``, ``rebuilt`` and ``faults`` had nothing to judge.

.. table:: Main figures of the first full run

   ================================== ========================================
   Figure                             Value
   ================================== ========================================
   Setup slack, func (SS / TT / FF)   +13.7 / +135.1 / +199.9 ps
   Hold slack, func (SS / TT / FF)    +24.5 / +10.9 / +2.7 ps
   Hold slack, shift (SS / TT / FF)   -230.8 / -194.9 / -176.8 ps
   Setup slack, shift (SS)            +5,393 ps
   Clock latency, skew (top only)     357 ps, 49.7 ps
   Port skew, clock slew (TT)         31.2 ps, 22.8 ps
   Power                              477 mW, of which 467 mW in the slices
   Workload                           4.036 cycles a window, 77 cycles latency
   Mutants caught                     93% (control 90%)
   Wire length, router violations     338 mm, 0
   DRC markers judged                 14 (127,890 in rules that stock blocks
                                      break too)
   ================================== ========================================

Cause and fix
-------------

The hold misses in ``shift`` come from the clocks' insertion, not from the
logic. The shift constraints time ``cfg_clk`` and ``core_clk`` together,
because the tester drives them in phase. The config registers were clocked
at 87 ps and the core registers at 357 ps, so every path from the front end
into the core missed hold by about the difference::

   u_regs.front_wdata_q[13]_reg -> table_word[13]_reg   -0.2308

``cfg_clk`` now hangs from a delay chain of its own, set like the columns'
chains to the slice flops' arrival, so both clocks reach their registers
together. In ``func`` the two clocks are asynchronous and their budgets count
from each clock's mean arrival, so the delay costs nothing there.

The DRC markers lie on the trunk's long wires at double width, which the
kit's deck forbids as an even multiple of the minimum width. The one slew miss
was answered with a 10% slew margin in the repair on the global routes.

Second run, frozen RTL
----------------------

The top was then rebuilt from the frozen RTL and the routed slice's abstract
in the same die, with the ``cfg_clk`` delay chain and a triple-width trunk
rule, and judged again with ``--out build/signoff_top_full``. The session
ended after ``gatesim``, so ``drc``, ``mutants``, ``levels``, ``goals`` and
``record`` did not run. Its lines::

   FAIL  slack        26 of 30 items passed
     fail hold/func/FF: -0.003921 ns, win_meta[1] to u_dispatch.in_meta_q[1]_reg/D; 5 of 8469 endpoints miss
     fail hold/shift/SS: -0.020776 ns, cfg_rst_n to u_cfg_reset.sync.stage[0]_reg/D; 8 of 8492 endpoints miss
     fail hold/shift/FF: -0.047774 ns, load_field[3]_reg/QN to table_word[3]_reg/D; 89 of 8492 endpoints miss
   OPEN  electrical   fail slew/func/SS: 3 pins over; worst _19755_/Y 0.3383 ns (at most 0.32)
   OPEN  ir           fail drop/VSS: 4.2624 % (at most 2), 29.8 mV at u_slice_1 (65.988, 208.467)
   PASS  crossings, equiv, rtl, macros, lvs, routing, bench, gatesim, power, clocks, sdc

With the crossing entries, ``crossings`` passed, and ``rtl`` and ``macros``
passed on the rebuilt layout. The delay chain moved the ``cfg_clk`` registers
to within about 45 ps of the core registers at SS, and the remaining shift
misses were those of the paths that the functional constraints never time
for hold: the crossing, the reset ports and the scan ports.

The drop report showed why the grid fails. The analysis joins each slice's
current to the middle of each of its 22 M6 supply straps, so each slice's
current entered the top grid on the slice's centre line. The M7 straps, 10.8
um apart, crossed that line up to 6 um away, and the M8 and M9 straps were 27
um apart::

   M6,332.0320,199.9830,M6,338.1480,199.9830,2.610e-03
   M6,338.1480,199.9830,M6,342.8320,199.9830,2.896e-03

The slices whose centre lay 0.4 um from an M7 strap dropped 2.0%, and the
others 4.0% to 4.3%.

.. table:: What followed, in the rebuild of ``runs/lobelia_dpi_rebuild.rst``

   ======================= ==================================================
   Miss                    Change
   ======================= ==================================================
   Utilization 56.2%       Die 572 by 286 um, as fixed at RTL freeze
   IR drop 4.26%           M7 at 5.67 um and M9 at 13.608 um with a pair on
                           every slice's centre line, M8 at 5.4 um
   Hold in ``shift``       A hold repair with the shift constraints after the
                           tree, and a shift round on the routed top
   Hold at FF, slew        Hold margin of 20 ps on the global routes, and a
                           functional round of slew and hold repair on the
                           routed top
   ======================= ==================================================

Not checked here
----------------

Flat timing across both levels is not part of these runs (``signoff help
levels``), and every slack into or out of a slice rests on the slice abstract.
