dpi_slice clock tree
====================

The slice's tree was built with ``make cts-dpi_slice`` (``flow/dpi_slice/clock.tcl``)
on the placed database, in 2 minutes at 8 threads. It holds 949 buffers and
inverters of LVT ``BUFx4`` to ``BUFx12`` under the two engine clock gates, for
3,583 flops, the eight bank clock pins and the two window buffer clock pins.
Figures in this record are without derates, with wires estimated from
placement and clock wires on M5, and come from the run on the final
floorplan, whose two macro fixes are described in the route record. The
routed figures are there too.

First trial
-----------

The first version of the script ran the tree builder with every sink on the
clock. The builder put the ten SRAM clock pins and both clock gates on a
short macro tree of their own, so each gate was clocked at about 170 ps and
its 288 registers hung a full gated tree below it. To balance that, it
inserted 21 delay buffers, four at the root of the register tree and five in
front of each bank leaf. One ``BUFx8`` drove the clock pins of four banks
(100 fF of pin load), which gave those pins 137 ps of slew at SS.

::

   [INFO CTS-0011]  Clock net "core_clk" for macros has 12 sinks.
   [INFO CTS-0036]  inserted 21 delay buffers
   [INFO RSZ-0032] Inserted 1613 hold buffers.

Fix
---

The SRAM clock pins are taken off the clock before the tree is built. The
builder then puts only the two clock gates on its macro tree near the root,
their gated trees come out as deep as the register tree, and it inserts no
delay buffers (``CTS-0036 inserted 0 delay buffers``). After the tree, each
SRAM clock pin gets its own ``BUFx8_ASAP7_75t_L`` beside the pin, fed from
the register tree's net whose arrival brings the pin closest to the mean
register arrival, with nearby nets preferred. One flop that the builder had
hung on a branch net, among buffers, is moved to the nearest leaf net of its
gate. The kit's clock wire figure is for M2, so clock wires are estimated as
M5 (``set_wire_rc -clock -layer M5``). The constraints are read again once
``clock_tree_built`` is set, so the port budgets count from the built tree,
and setup and hold are repaired after that.

.. table:: Clock arrivals after the tree (``scripts/check_clock_tree.tcl``, no derates)

   ============================ ================= =================
   Sinks                        SS (ps)           FF (ps)
   ============================ ================= =================
   Free registers (3,007)       247 to 267        142 to 160
   Engine 0 gated (288)         238 to 257        130 to 148
   Engine 1 gated (288)         241 to 257        133 to 148
   Bank clock pins (8)          237 to 239        136 to 138
   Window buffer clock pins (2) 266               154
   All sinks, skew              237 to 267, 30    130 to 160, 30
   ============================ ================= =================

The banks are clocked about 20 ps ahead of the mean free register, which helps
hold at their inputs and costs no setup on the byte loop, whose both ends
are banks.

Byte loop hold
--------------

The banks and the window buffer need 55 ps of hold at their inputs (50 ps
from the view, with the 10% derate). Before the general repair, the script
finds every register that starts a path into an SRAM input with less than
15 ps of hold slack at SS or FF, and puts ``HB1xp67`` to ``HB4xp67`` delay
cells on that register's output, in front of only the loads that lead to an
SRAM input. The cells therefore stand ahead of the start/hold mux and of the
entry select, and the path from the bank outputs back to the address pins
gets none. The ``xp67`` cells are barred for the placer's own use and are
named here explicitly.

.. table:: Delay cells by register (``build/dpi_slice/reports/4_loop_hold_cells.rpt``)

   ======================================================= =======
   Registers                                               Outputs
   ======================================================= =======
   Link data and kind into the window buffer               63
   Table write data into the banks (``bank_write_data``)   48
   ``held_state_q`` (start/hold mux, held side)            8
   Bank enables and write enable                           16
   Window buffer read and write addresses                  13
   ``address_low_q``                                       4
   Window fill count                                       1
   ======================================================= =======

In all, 153 delay cells went on 153 register outputs. The general hold
repair that follows added 972 ``BUFx2`` cells: 751 on scan inputs, 221 on
other register inputs, none at an SRAM input and none on a path that starts
at an SRAM output (``build/dpi_slice/reports/4_hold_cells.rpt``).

Results
-------

.. table:: First trial against this run, SS and FF, estimated wires

   ========================== ================== ==================
   Figure                     First trial        This run
   ========================== ================== ==================
   Insertion at SS            269 to 379 ps      237 to 267 ps
   Skew at SS, at FF          111 ps, 87 ps      30 ps, 30 ps
   Delay buffers of the tree  21                 0
   Hold buffers               1,613              972 and 153 delay cells
   Setup WNS (flow, SS)       +28.1 ps           +17.3 ps
   Hold WNS (flow)            +10.0 ps           +10.0 ps
   Standard cells             27,033             26,495
   ========================== ================== ==================

The worst setup path in the flow runs from ``scan_en`` to the clock gates'
test enable, which sign-off holds constant in both modes. The byte loop's
worst path at this stage runs from ``engines[1].scan.banks[1]`` ``rd_out[22]``
through the entry select and the start/hold mux to ``engines[1].scan.banks[3]``
``addr_in[7]``, with +309.3 ps at SS.

Not checked here
----------------

Clock pin slew, latency and skew with extracted wires, and hold at sign-off,
are judged after routing. The SRAMs have a typical view only, so every figure
at an SRAM pin is an estimate.
