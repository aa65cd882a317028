lobelia_dpi first floorplan
===========================

.. image:: lobelia_dpi_floorplan.png
   :width: 320

The floorplan was made with ``make floorplan-lobelia_dpi THREADS=4`` on a
die of 540 by 270 um. The slice outline (124.2 by 116.1 um) is read from the
slice abstract, and the array is sized from it. The column pitch must be a
multiple of both the site width (0.054 um) and the M5 pitch of the slice pins
(0.048 um), so it is a multiple of 0.432 um, and the widest such channel
under the 12 um limit is 11.88 um. The spine is 30.24 um (112 rows). The core
is the array itself, so the slices stand flush with the core edges and the
only rows are in the spine and the three channels. The run took 16 s.

.. table:: Slice placement (``build/lobelia_dpi/logs/2_floorplan.log``)

   ====== ================= ================= =====================
   Column South slice (R0)  North slice (MX)  x of lower left (um)
   ====== ================= ================= =====================
   0      ``u_slice_0``     ``u_slice_1``     3.888
   1      ``u_slice_2``     ``u_slice_3``     139.968
   2      ``u_slice_4``     ``u_slice_5``     276.048
   3      ``u_slice_6``     ``u_slice_7``     412.128
   ====== ================= ================= =====================

The south row stands at y = 3.78 um and the north row at 150.12 um, so the
spine runs from 119.88 to 150.12 um. The centre channel runs from 264.168 to
276.048 um, and ``core_clk`` with ``core_rst_n`` (south) and ``cfg_clk``
with ``cfg_rst_n`` (north) are placed at x = 270.0 and 268.8 um, above and
below it.

.. table:: Pin groups

   ============== ===== ================================= =====================
   Interface      Pins  Edge                              Layers
   ============== ===== ================================= =====================
   Window in,     261   west, across the spine            M4, M6
   metadata out
   Match records  50    east, across the spine            M4, M6
   Register port  83    north, above the centre channel   M5, M7
   Scan           40    south, below the centre channel   M5, M7
   ============== ===== ================================= =====================

The grid has M1 and M2 rails with M5 and M6 straps at 5.4 um in the spine and
channels, M7 straps of 0.544 um at 10.8 um over the whole array, and M8 and M9
straps of 1.6 um at 27 um. It is fed on M9. The M7 straps cross the slices'
M6 supply pins, with vias at a cut pitch of 0.078 um (M6 to M7) and 0.114 um
(M8 to M9). ``check_power_grid`` passes on VDD and VSS.

Faults met on the way
---------------------

The first floorplans used a provisional slice LEF made from the plan's
outline, since the abstract did not exist yet. ``place_macro`` moved the
slices onto the pin tracks by up to 42 nm, which left ``u_slice_7`` 0.042 um
outside the core. The column pitch on the 0.432 um grid removed the shift.

The abstract blocks M1 to M6 only over the slice's core (0.54 um in from the
west, east and south edges). Top nets could then run inside a slice's outline
below M7 along those edges, so the floorplan blocks them with 144 routing
obstructions (eight slices, six layers, three edges). The pin edge stays open.

Not checked here
----------------

The flat utilization is 54.7% after placement (``scripts/check_utilization.tcl``),
against a target of 50% that the outline is meant to meet at RTL freeze.
Because the core equals the slice array, a larger die alone does not lower
the figure. The core must grow beyond the array, by a taller spine or by
strips beside the outer columns, and that is not decided here.
