Integration notes
=================

``lobelia_dpi`` is delivered as a hardened block with its GDS, a LEF
abstract, Liberty views at SS, TT and FF, the final netlist, SPEF and the
SDC of each mode. This page tells you what the block expects from the chip
around it. Ports and registers are given in *Interface of lobelia-dpi*.

Placement and supplies
----------------------

The block is a rectangle of 572 by 286 um. The window input and
metadata output pins are on the west edge, the match record pins on the east
edge, the register port and ``cfg_clk`` on the north edge, and ``core_clk``,
``core_rst_n`` and the scan pins on the south edge. Place the parser and the
metadata bridge to the west and the event logger to the east.

Signal routing inside the block uses M1 to M7. M8 and M9 carry power, and the
block is fed on its M9 straps, which are its supply pins: 1.6 um wide, in VDD
and VSS pairs 13.608 um apart across the whole die. M8 is covered by 1.6 um
straps at a pitch of 5.4 um, so chip-level signals cannot cross the block on
M8. Drop your chip grid's vias onto the M9 straps along their length. The static drop inside
the block is held to 3% of the supply, 1% in the slices and 2% at the top,
with the bumps or straps of the chip as the sources. The budget assumes
3.0 mW for each transition bank and 1.2 mW for each window buffer.

Clocks and port timing
----------------------

``core_clk`` runs at 900 MHz in function and 100 MHz in scan shift.
``cfg_clk`` runs at 250 MHz, or 100 MHz in shift, and is asynchronous to
``core_clk``. The block's insertion delay from its ``core_clk`` port to its
flops is up to 595 ps. The parser and the metadata bridge must be balanced to
the same insertion, because every port budget below counts from the mean
clock arrival at the block's registers.

============================================ ========== ====================
Interface                                    Budget     Reference
============================================ ========== ====================
Window input, ``win_ready``                  500 ps     ``core_clk``
Metadata output, ``meta_ready``              550 ps     ``core_clk``
Match records, ``match_ready``               610 ps     ``core_clk``
Register port                                1,600 ps   ``cfg_clk``
Every port in scan shift                     2,000 ps   its clock
============================================ ========== ====================

An input budget is the latest arrival after the clock edge, and an output
budget the time that the block leaves for the logic outside. Minimum delays
are 0. Port drivers are taken as ``BUFx2_ASAP7_75t_L`` and loads as 5 fF.

Resets
------

Each reset is active low, asynchronous at its pin and synchronized inside the
block. Hold ``core_rst_n`` low for at least 16 ``core_clk`` cycles and
``cfg_rst_n`` for at least 8 ``cfg_clk`` cycles, with the clocks running.
Tables and the class map keep their contents through a core reset, so you
need not load them again after one.

Bring-up
--------

After both resets, load the tables with scanning disabled:

1. Write each class-map entry with ``CLASS_WRITE``. The class map has no
   reset, so write all 256 entries after power-up.
2. For each transition bank word, write ``TABLE_LO`` and ``TABLE_HI``, then
   ``TABLE_WRITE`` with the bank and word address. Words that no reachable
   state uses may be left unwritten.
3. Read ``STATUS`` and check that ``table_error`` is 0.
4. Set ``CTRL.enable``.

To change the tables later, clear ``CTRL.enable``, wait for
``STATUS.drained``, write the tables, and set ``CTRL.enable`` again. A write
at another time is refused and sets ``table_error``.

Scan
----

The block has 19 scan chains, each with its own pin pair on the south edge.
Chains 0 to 15 are the slices' chains, 16 and 17 the top level's
``core_clk`` flops, and 18 its ``cfg_clk`` flops. Set ``scan_mode`` to 1 for
test, which passes the reset pins straight through the synchronizers, and
``scan_en`` to 1 to shift. In function both are 0. The scan flops have an
inverting output, so chains invert.
