dpi_slice routing
=================

.. image:: dpi_slice_route.png
   :width: 320

The slice was routed from its clock tree database with ``make gds-dpi_slice``,
which runs global routing with repair (``5_1_grt.odb``), detailed routing
(``5_route.odb``), the final database with its DEF and netlist
(``6_final.odb``) and the GDS (``6_final.gds``). Signals use M2 to M6 with M1
for pin access, clocks M4 to M6, at the kit's capacity adjustment of 0.25.
The rows are filled with plain fill cells of each threshold flavour before
detailed routing. The picture shows the banks and the upright window buffer
(blue), scan flops (green), other cells and fill (grey) and the reserved
regions (orange).

Faults met on the way
---------------------

The first detailed route stopped in its first iteration on pins of all nine
SRAMs, 49 times::

   [ERROR DRT-0255] Maze Route cannot find path of net engines\[1\].scan.banks\[3\].ram.read_data\[43\] in worker of routeBox ...
   [WARNING DRT-0419] No routing tracks pass through the center of Term engines\[0\].scan.banks\[0\].ram.ram/rd_out[0]

The banks' M4 pins are 24 nm squares on a 0.288 um pitch. With the lower
banks at y = 0.540 and the upper ones at 42.540, the pin centres lay 12 nm
and 36 nm off the M4 tracks (offset 0.012, pitch 0.048). The floorplan now
moves every macro up by less than a pitch so that its pins lie on the M4
tracks, and stacks each upper bank on the lower one's top before it does.
The banks then stand at 0.576 and 42.600.

The second detailed route went down from 10,064 violations to 948 by the
fifth iteration and stayed there. All 948 lay on M4 along the window
buffer's south edge (564 ``Lef58EolKeepOut``, 188 ``Lef58SpacingEndOfLine``,
187 ``Metal Spacing``, 9 ``Min Area``). On its side (R90), the window buffer
had its 208 M4 pins facing south on a 0.096 um pitch, so every pin had to be
reached through a via from M5, and the via pads broke the end-of-line rules
against each other. The run was stopped. The window buffer now stands
upright (R0) under the pin edge, centred on the clock pin, with its pins
facing west, where each pin has its own M4 track. The third route was clean
after six iterations.

That routed slice went through sign-off with two timing faults of the
layout: the test enables of both clock gates and two scan flops were up to
6.6 ps over their 320 ps slew limit at SS, and hold at FF was +6.3 ps against
the margin of about 10 ps that flat timing at the top needs. The global route
stage now repairs slew with a 10% margin. A first try with a 5 ps higher hold
margin there added 1,676 hold buffers and still ended at +8.8 ps after
legalization, and it let the general repair put one buffer on
``engines[0].scan.bank_address[1]``, which the byte loop shares. That try was
stopped. The stage now tops up the SRAM inputs on their register branches
before the general hold repair, as the clock stage does, and repairs hold
with the margin of the tree stage (10 ps).

Results
-------

.. table:: Global route (``build/dpi_slice/logs/5_1_grt.log``)

   ===== ========= ======== ======= ========
   Layer Resources Demand   Usage   Overflow
   ===== ========= ======== ======= ========
   M2    212,562   84,431   39.7%   0
   M3    289,620   119,483  41.3%   0
   M4    223,020   38,076   17.1%   0
   M5    277,037   24,238   8.8%    0
   M6    231,552   23,430   10.1%   0
   ===== ========= ======== ======= ========

After global routing, 45 delay cells went on 45 register branches into the
SRAM inputs, and the general repair added 385 hold buffers on 362 endpoints.
Of all 1,357 ``BUFx2`` hold buffers of the tree and route stages, 1,105 are
on scan inputs and 252 on other register inputs. None is at an SRAM input,
and none lies on a path that starts at an SRAM output
(``build/dpi_slice/reports/5_1_hold_cells.rpt``). The 198 delay cells of the
two stages stand on register branches only.

Detailed routing took 17 min 50 s at 8 threads, with a peak of 11.0 GB, and
ended with no violation in its fifth iteration. ``check_antennas`` found
nothing, because the kit's technology LEF has no antenna rules. The signal
wires are 170,315 um long, with 297,541 vias.

.. table:: Routed slice, extracted, with the 5% derates (``build/dpi_slice/logs/6_final.log``)

   ============================ ============== ==============
   Figure                       First clean    Final route
                                route
   ============================ ============== ==============
   Setup WNS at SS (flow)       +44.5 ps       +37.1 ps
   Hold WNS at SS               +18.7 ps       +18.6 ps
   Hold WNS at FF               +6.3 ps        +8.2 ps
   Insertion at SS, no derates  209 to 238 ps  209 to 239 ps
   Skew at SS and FF            29.0, 26.5 ps  29.6, 25.7 ps
   Detailed route violations    0              0
   Standard cells (fill aside)  26,758         26,926
   ============================ ============== ==============

The flow's worst setup path is the scan enable into the clock gates' test
enable, which sign-off holds constant. The byte loop's worst path, extracted
at SS, runs from ``engines[1].scan.banks[1]`` to ``engines[1].scan.banks[3]``
with +310.3 ps:

::

   220.4  engines[1].scan.banks[1].ram.ram/clk (fakeram_256x64)
   460.2  engines[1].scan.banks[1].ram.ram/rd_out[22]
   537.9  _31084_/Y (AO22x1_ASAP7_75t_R)         entry select
   635.5  _31085_/Y (OR4x1_ASAP7_75t_R)
   677.6  _31090_/Y (OR4x1_ASAP7_75t_SL)
   732.8  place3229/Y (BUFx2_ASAP7_75t_L)
   801.7  _46625_/Y (OA21x2_ASAP7_75t_R)         start/hold mux
   843.8  place3146/Y (BUFx3_ASAP7_75t_L)
   924.9  place3145/Y (BUFx2_ASAP7_75t_L)
   929.4  engines[1].scan.banks[3].ram.ram/addr_in[7]
   slack +310.3 ps against 1239.6 ps required

Only the placer's buffers stand on it. Its logic and wire take 469 ps of the
786 ps that the specification allows.

Not checked here
----------------

Sign-off results are in the sign-off record, with a hold repair on the
extracted wires that was tried after routing and not kept. The detailed
route log of the final route is partly overwritten, because a second run of
the same rule, started by the top level's GDS target, wrote to the same log
while it ran. The iteration counts above are read from
the lines that survived. The SRAMs have a typical view only, so every figure
at an SRAM pin is an estimate.
