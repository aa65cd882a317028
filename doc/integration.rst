Integration notes
=================

``lobelia_dpi`` is delivered as a hardened block of 572 by 286 um with its
GDS, a LEF abstract, Liberty views at SS, TT and FF, the final netlist, SPEF
for each corner and the SDC of each mode. The block contains eight copies of
the hardened slice ``dpi_slice``, whose own views come with it. This page
tells you what the block expects from the chip around it and where each view
comes from. Ports and registers are given in *Interface of lobelia-dpi*, and
function and timing behind them in *Design specification of lobelia-dpi*.

Every measured figure on this page names the run that measured it, and the
runs are described in *Run records*. Release 1.0 signed off both
revisions at both levels. The design has been repaired since (register
access after a core reset, and the final revision's first window after a
core reset), and which level of the repaired design is signed off, in which
run, is given under Status in *lobelia-dpi*, the project's overview. The
points still open are listed under `Open points`_.

Revisions
---------

The block comes in two revisions with the same outline, pins and supply
pins, so you can floorplan and route the chip on the base revision and swap
in the final views later. They carry the same file names in the final
revision's folder (see `Hand-off views`_).

============================ ================================= =================================
Item                         Base revision                     Final revision
============================ ================================= =================================
Top outline                  572 x 286 um                      572 x 286 um
Slice outline                124.2 x 116.1 um                  124.2 x 116.1 um
Pins and supply pins         as in the LEF                     unchanged
Depth registers              ``DEPTH0`` to ``DEPTH15`` are     sixteen 16-bit depth registers
                             reserved. A write is ignored      in each slice, written through
                             and a read returns 0.             ``DEPTH0`` to ``DEPTH15``
Matches                      every accepting entry reports     a match past its rule's depth
                                                               limit is dropped
Windows past the limits      scanned                           abandoned (see below)
Figures on this page         measured                          in the run records, within a few
                                                               percent of the base's
============================ ================================= =================================

In the final revision, bits [7:4] of a rule tag select the depth register
of the rule. A match whose payload offset is greater than that limit is
dropped. A window is abandoned only if a byte that it would scan lies past
the largest of the sixteen limits. It then returns ``done`` set, its offset
advanced as if fully scanned, and the state it arrived with, and it reports
only the matches of bytes within their rules' limits. Like the tables, the
depth registers have no reset.

The final revision adds about 9% of synthesized cells to the slice, which
takes them in the room that the base held free. With the base top, the flat
utilization rises from 50.29% to 52.19% (run ``release_1_0``). The final
slice has +122.6 ps of setup and +6.2 ps of hold and draws 58.5 mW, and the
final block draws 478.7 mW. The figures below are the base revision's, and
the final revision's are within a few percent of them (its run record
gives both).

Placement and supplies
----------------------

The window input and metadata output pins are on the west edge, the match
record pins on the east edge, the register port with ``cfg_clk`` and
``cfg_rst_n`` on the north edge, and ``core_clk``, ``core_rst_n`` and the
scan pins on the south edge. The clock and reset of each domain sit at the
middle of their edge. Pins on the west and east edges are on M4 and M6, and
those on the north and south edges on M5 and M7. Place the parser and the
metadata bridge to the west and the event logger to the east.

Signal routing inside the block uses M1 to M7. M8 and M9 carry power. M8 is
covered by 1.6 um straps at a pitch of 5.4 um, and the LEF blocks every layer
up to M9 over the whole outline, so chip-level signals cannot cross the
block. The supply pins are the M9 straps, 1.6 um wide, in VDD and VSS pairs
at a pitch of 13.608 um across the whole core. Drop your chip grid's vias
onto the M9 straps along their length, because the drop figures below were
measured with the block fed over all of them.

The static drop limit is 3% of the supply on each rail, of which 1% is
given to the slices and 2% to the top level.

.. table:: Power and static drop of the base revision

   ================================= ============= ============= =========================
   Figure                            VDD           VSS           Run
   ================================= ============= ============= =========================
   Drop in a slice                   0.93%         0.90%         ``release_1_0``
   Drop in the top level             0.91%         0.69%         ``release_1_0``
   Sum of the two levels             1.84%         1.59%         ``release_1_0``
   Power of one slice                58.3 mW                     ``release_1_0``
   Power of the block                476.5 mW                    ``release_1_0``
   ================================= ============= ============= =========================

Power is measured on the testbench's sustained workload at 900 MHz, and the
block's figure counts each slice at the power of the slice's own run. The
top-level drop peaks at the slices' supply pins, with 6.4 mV on VDD at
``u_slice_1`` and 4.8 mV on VSS at ``u_slice_7``.

Clocks and port timing
----------------------

``core_clk`` runs at 900 MHz in function and 100 MHz in scan shift.
``cfg_clk`` runs at 250 MHz in function and is asynchronous to ``core_clk``.
In shift both clocks run at 100 MHz in phase. The clock trees inside the
block are built, so you time the block with propagated clocks and the
insertion below.

.. table:: Clock insertion of the base revision, from the clock pin

   ======================================= ================= ================= =========================
   Sinks                                   SS                FF                Run
   ======================================= ================= ================= =========================
   The eight slice clock pins              224.4 to 225.0 ps 147.3 to 151.9 ps ``release_1_0e``
   Top-level ``core_clk`` registers        401.2 to 443.4 ps 256.8 to 284.8 ps ``release_1_0e``
   ``cfg_clk`` registers                   435.3 to 469.6 ps 259.8 to 281.0 ps ``release_1_0e``
   Every ``core_clk`` sink, timed flat     400.6 to 443.4 ps 242.5 to 276.2 ps ``release_1_0e``
   ======================================= ================= ================= =========================

The limits are 595 ps of insertion and 100 ps of skew over the block. The
flat figure, with 42.8 ps of spread at SS, comes from the clock check over
both levels in that run, and the other rows from the flow's final clock
report. In the final revision the slice clock pins see 209.9 to 215.6 ps at
SS and the block's spread is 54.5 ps (same run). The Liberty views carry the insertion of each clock pin
as its clock tree path arcs.

Every port budget counts from the clock edge at one reference register of
the top level, the one whose arrival is nearest the mean over the top
level's own registers. The hand-off SDC names that register with
``-reference_pin``. Balance the clocks of the parser, the metadata bridge,
the event logger and the register master to the arrival at the block's
registers, or take the difference out of the budgets.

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
The reset pins have no budget, because each reset is synchronized inside the
block. In function, ``scan_en`` and ``scan_mode`` are held at 0 and the scan
data pins are static.

With these budgets the base revision has +47.5 ps of setup at SS, and
+33.5 ps (SS) and +2.1 ps (FF) of hold in function (run
``release_1_0e``). In shift its hold is +20.1 ps at SS and +2.1 ps at FF, so
the scan inputs must not change before the clock edge at the reference
register. The top's hold rounds repair every input port's path with 10 ps
more hold than that, since the flat view counts a port's budget from the
mean arrival over the slices' flops too. The flat timing of both levels in
the same run gives +50.6 ps of setup at SS and +2.1 ps of hold at FF, in both
modes.

The kit characterizes the SRAM macros at its typical corner only (0.7 V,
25 C), and that view is used at every corner with a 10% derate on the
macros' delays and checks in the slice's constraints. Wherever a path
starts or ends at a transition bank or the window buffer, the slice's setup
and hold and the flat timing on this page are therefore estimates, and you
need slow and fast views of the real memories to confirm them.

Resets
------

Each reset is active low, asserted asynchronously at its pin and released
through a synchronizer inside the block. Hold ``core_rst_n`` low for at
least 16 ``core_clk`` cycles and ``cfg_rst_n`` for at least 8 ``cfg_clk``
cycles, with the clocks running. The two resets may be asserted together or
in either order. The edge after which the ports are quiet is given in the
*Design specification of lobelia-dpi*, Resets and the register crossing.

Tables, the class map and (in the final revision) the depth registers keep
their contents through either reset, so you need not load them again after
one.

Bring-up
--------

After both resets, load the tables with scanning disabled:

1. Write each class-map entry with ``CLASS_WRITE``. The class map has no
   reset, so write all 256 entries after power-up.
2. For each transition bank word, write ``TABLE_LO`` and ``TABLE_HI``, then
   ``TABLE_WRITE`` with the bank and word address. Words that no reachable
   state uses may be left unwritten.
3. In the final revision, write the sixteen limits into ``DEPTH0`` to
   ``DEPTH15``. They have no reset either.
4. Read ``STATUS`` and check that ``table_error`` is 0.
5. Set ``CTRL.enable``.

To change the tables or limits later, clear ``CTRL.enable``, wait for
``STATUS.drained``, write them, and set ``CTRL.enable`` again. A write at
another time is refused and sets ``table_error``.

Scan
----

The block has 19 scan chains, each with its own pin pair on the south edge.

================= ============ =====================================================
Chains            Clock        Flops
================= ============ =====================================================
0 to 15           ``core_clk`` chain ``2*s + c`` is chain ``c`` of slice ``s``
16 and 17         ``core_clk`` top-level core registers
18                ``cfg_clk``  top-level register front end
================= ============ =====================================================

The chains hold 32,614 flops in all (35,886 in the final revision), which
the scan shift simulation of run ``release_1_0`` shifted through on the
final netlists of both revisions. Each chain
holds flops of one clock domain, so no lockup latch is needed. Set
``scan_mode`` to 1 for test, which passes the reset pins straight through
the synchronizers, and ``scan_en`` to 1 to shift. In function both are 0.
The chains invert, so take the expected pattern from the hand-off netlists.

Hand-off views
--------------

The views are generated from the final databases of both levels and are
never committed. You build them with::

   make handoff THREADS=3                  # base revision, and final once built
   make handoff-base                       # base revision only
   make handoff-final                      # final revision only
   make handoff BUILD=/path/to/build       # from another build folder

The targets start no flow stage. They read each level's ``6_final.odb`` and
``6_final.gds``, and for the top also the slice abstract that the top was
built on. A missing file fails the target, and so does any failing session.
``make handoff`` builds the final revision as soon as one of its databases
exists, and from then on fails until both are complete. A view is written
again when the content of any of its inputs changes.

============================ ========================================== ==================================
Revision                     Databases                                  Slice views for the top
============================ ========================================== ==================================
base                         ``BUILD/dpi_slice``, ``BUILD/lobelia_dpi`` ``BUILD/dpi_slice/abstract``
final                        ``BUILD/dpi_slice_final``,                 ``BUILD/dpi_slice_final/abstract``
                             ``BUILD/lobelia_dpi_final``
============================ ========================================== ==================================

The views are written to one folder for each revision and level::

   BUILD/handoff/
     base/
       dpi_slice/        views of the slice
       lobelia_dpi/      views of the block
       logs/             one log for each session
     final/              the same for the final revision

Each level's folder holds these files, with ``LEVEL`` the level's name,
``CORNER`` one of SS, TT and FF, and ``MODE`` one of func and shift. A
``MANIFEST.txt`` lists each file with its size and source database.

======================= ==================================================================
File                    Contents
======================= ==================================================================
``LEVEL.gds``           Layout, a copy of the final GDS. The top's holds the slice layout.
                        The SRAM macros of the kit have no layout and stay empty cells.
``LEVEL.lef``           Abstract with the pins and supply pins, every used layer blocked
                        over the outline.
``LEVEL.v``             Netlist of the final database, without fill, tap and decap cells.
``LEVEL_CORNER.lib``    Timing model of the corner.
``LEVEL_CORNER.spef``   Extracted wires of the corner.
``LEVEL.MODE.sdc``      Constraints of the mode, as sign-off reads them.
======================= ==================================================================

Each corner's Liberty view is written in an OpenROAD session of its own
with only that corner's libraries loaded, because with several corners
loaded the fast view gets the slow delays and hides hold misses. It is
timed on the SPEF that the same session extracts and writes. Port drivers
are left out, since ``write_timing_model`` would count a driver's delay into
every arc. The kit has one set of extraction rules, so the three SPEF files
hold the same wires.

The SDC files are not copies of the project's constraints. Those source a
script of the sign-off tool and find their reference registers in the
database when they are read, so they only work inside the flow. The
hand-off reads each mode with the clock tree built and the hand-off SPEF
loaded at SS, TT and FF, and writes it out with ``write_sdc``. The written
file holds the reference registers and plain values. ``func`` is written
with ``scan_en`` held at 0, as sign-off times it.

The top's netlist instantiates ``dpi_slice`` eight times as a black box, and
the slice's netlist holds the SRAM macros as black boxes. For gate-level
simulation or flat timing, read the slice's netlist with the top's, and read
the slice's SPEF once for each copy (``read_spef -path u_slice_N``) after the
top's. For chip-level timing with the block as a macro, the top's Liberty
views are enough.

Open points
-----------

The figures on this page come from run ``release_1_0``, the first release
1.0 build (commit d71cc47), unless they name another run. The views are
handed off from run ``repairs_final`` (commit 1696ffd), which built the
base and final revisions with the repairs of register access after a core
reset and of the final revision's first window after a core reset, and
signed off each of their four configurations (each slice also under ``--release`` in run ``repairs_rebuild`` with the same figures; neither top has ended a ``--release`` run). Where
a figure names ``release_1_0``, the power, drop and scan figures, the
repairs and the later changes to the tops' flow do not reach it. These
points are open:

* DRC of each level was judged on the 10 um windows that its sign-off drew
  (337 of 1,682 at the top), not on the whole layout.
* Hold at the block's level passes with little margin: +6.7 ps in the base
  top and +6.0 ps in the final top, at FF in ``func``, against the flow's
  5 ps margin.
* The speed grade's top is not routed and not signed off, so ``make
  handoff`` writes no speed grade views.
