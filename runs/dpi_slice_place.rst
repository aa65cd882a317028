dpi_slice first placement
=========================

.. image:: dpi_slice_place.png
   :width: 320

The first full slice was placed with ``make place-dpi_slice`` in the outline
of 124.2 by 116.1 um (2,300 sites by 430 rows, core inset 0.54 um). The
picture shows the banks (blue), scan flops (green), other cells (grey), the
reserved regions (orange) and the pins on the north edge (red). Each
engine's four banks stand as a 2 by 2 cluster on the south edge, with their
pins facing a 16.2 um logic column and the clock and address pins of all four
meeting at the column's middle. The class map fills the 23.8 um column
between the clusters, and the window buffer lies on its side under the pin
edge, centred on ``core_clk``.

Timing is at SS with the 5% derates, 10% on the SRAMs, 30 ps of setup
uncertainty and parasitics estimated from placement. The SRAMs have a typical
view only, so every figure that passes through them is an estimate.

.. table:: Results of the placed run (``build/dpi_slice/reports/3_timing.rpt``, ``3_cells.rpt``)

   =============================== ==========================================
   Figure                          Value
   =============================== ==========================================
   Setup WNS, TNS (func, SS)       +128.7 ps, 0 ps
   Utilization (cells, taps and    64.7% (band 52 to 68%)
   macros over the core)
   Standard cells                  24,444 (22,993 logic, 1,387 buffers, 64 ties)
   Flops, clock gates, macros      3,583, 2, 9
   Taps and end caps               2,382
   SLVT share                      11.6%
   Scan chains                     1,791 and 1,792 flops
   Global route, separate session  0 overflow, M2 40% and M3 42% used
   Run time at 8 threads           synthesis 35 s, floorplan 13 s, global
                                   placement 80 s, placement 45 s
   =============================== ==========================================

The global route was run once by hand on the placed database (M2 to M6,
adjustment 0.25), and is not part of the flow yet.

The worst path in the flow is the scan enable's buffer tree into the scan
flops' SE pins, which the flow leaves free so that shift paths get hold
repair. Sign-off holds ``scan_en`` low in this mode. The functional groups:

.. table:: Worst path of each group

   ============================ ======== ===========================================================
   Group                        Slack    Path
   ============================ ======== ===========================================================
   Link inputs                  +165.6   ``match_ready`` (450 ps in) to ``engines[0].scan.record_stall_reg``
   Class map read               +198.7   ``byte_value[1]_reg`` through the 256-entry mux to ``banks[2].ram.enable_reg``
   Byte loop                    +357.0   ``banks[0]`` ``rd_out[22]`` (240 ps) to ``banks[1]`` ``addr_in[7]``, 429 ps of logic and wire
   Window buffer read           +422.0   ``store.buffer.ram`` ``rdata_out[0]`` to ``byte_value[8]_reg``
   ============================ ======== ===========================================================

The byte loop leaves 357 ps against the 130 ps held back for hold cells on its
register branches, before the clock tree.

Faults met on the way
---------------------

The window buffer is turned by 90 degrees, which puts its M4 supply bars
along the M5 straps. While the floorplan script was written, pdngen found no
via for it (PDN-0232) and stopped with PDN-0233, ``Failed to generate full
power grid``. A second macro grid for turned macros now joins the bars to the
M6 straps.
The banks still give 110 warnings ``PDN-0110 No via inserted between M4 and
M5`` along one edge of bank 0 of engine 0, where a strap covers the pin bar's
end only in part. The other straps over that bank connect it, and
``check_power_grid`` passes.

The reserve for the final revision is a partial placement blockage at 20%.
The legalizer takes it as hard, and its check then rejected the taps inside
it (DPL-0004, ``Placed in rows check failed``, then DPL-0033). The blockages are made soft after global placement, which has already kept
the regions thin. They hold 9% and 12% of cells after legalization.

``signoff --early`` failed the SDC on the SRAM derates, ``-early -cell_check:
the derate helps, by 10%``, because 0.90 shrinks the hold check. The checks
now take 1.10 both early and late. The same run failed every port of the
slice for want of ``[[timing.port]]`` entries, and ``core_clk`` for want of a
driver. The SDC now drives ``core_clk`` with ``BUFx2_ASAP7_75t_L``. With
``[[timing.port]]`` entries for 0.45 ns in and out in function and 2.0 ns in
shift, which the configuration does not hold yet, the early run gives PARTIAL
with sdc, constrained, exceptions and taps passed. The configuration now
holds them.

.. table:: ``signoff run --early`` on ``build/dpi_slice/3_place.odb``

   ============ =============== =====================
   Check        Before          After
   ============ =============== =====================
   sdc          10 of 20 passed 20 of 20 passed
   constrained  19 of 19 passed 19 of 19 passed
   exceptions   3 of 3 passed   3 of 3 passed
   placement    2 of 2 passed   2 of 2 passed
   ============ =============== =====================

Not checked here
----------------

Hold, the clock tree, routing, IR drop and timing with extracted parasitics
belong to the next stages and were not judged. A first clock tree run
(``make cts-dpi_slice``) gave +28 ps of setup and +10 ps of hold with 1,613
hold buffers, which is not yet reviewed. The abstract views come from the
placed database with an ideal clock, so they carry no insertion delay.

The flow's own checks in ``make ci-dpi_slice`` were each seen to fail once on
a bad input, in sessions whose logs were not kept: a name that matches
nothing (STA-0366), a missing output delay (unconstrained endpoints), a macro
outside the core, and a disconnected supply pin. The floorplan check's failure
on a flipped bank runs in CI itself.

Routing later needed two changes to this floorplan: the macros moved onto the
M4 tracks, and the window buffer stands upright (R0) instead of on its side.
Placement after them gives +123.3 ps of setup. The record of the slice's
routing has the details.
