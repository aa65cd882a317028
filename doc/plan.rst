Design specification of lobelia-dpi
===================================

lobelia-dpi is the payload scanner of a security switch. It matches packet
payloads against a deterministic finite automaton (DFA) in 64-byte windows,
one window for each recirculation pass of a packet. The DFA state and the
byte offset travel in the packet's metadata, so a match that spans windows
completes on a later pass. The block runs on ``core_clk`` at 900 MHz (1111 ps)
and sustains one window every 4.5 cycles, about 100 Gb/s. Its register port
runs on ``cfg_clk`` at 250 MHz, asynchronous to the core.

The block is built at two levels. ``dpi_slice`` holds two scan engines with
their transition banks, a window buffer, a class map, a match reporter and
the metadata update. It is hardened once and placed eight times. The top
level ``lobelia_dpi`` feeds the slices with windows, merges their metadata and
match records, and holds the register port.

Ports, registers and record formats are given in *Interface of lobelia-dpi*.

Function
--------

Scanning a window
~~~~~~~~~~~~~~~~~

A window is four beats of 128 bits. Beat 0 carries ``win_first`` and the
metadata word. The window's bytes are numbered 0 to 63 from bit 0 of beat 0
upwards, and byte ``i`` stands at payload offset ``offset + i``.

A window scans ``n = min(64, length - offset)`` bytes. A window whose
metadata has ``done`` set, or whose ``offset`` is not below ``length``, is
passed through unscanned: its metadata returns with ``done`` set and every
other field unchanged. Bytes ``n`` to 63 of a short last window are ignored.

Each scanned byte ``b`` is first mapped to a 5-bit class ``c = class_map[b]``.
The entry for the current state ``s`` and class ``c`` gives the next state
and, if its accept bit is set, a match with its rule tag. The scan starts in
the state that the metadata carries. A match produces one record with the
window's flow, the entry's rule tag and the byte's payload offset.

The updated metadata has ``offset + n`` as its offset, the state after the
last scanned byte, and ``done`` set if ``offset + n`` equals ``length``. Flow
and length return unchanged.

Order
~~~~~

Metadata leaves in the order in which windows started at the input (beat 0
taken), because the metadata bridge pairs it with packets by position. Every
beat 0 that the block takes gives exactly one metadata word. The records of
one window leave in byte order. Records of different windows, and records
against metadata, may leave in any order.

Framing and aborted windows
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A beat with ``win_first`` set where beat 1, 2 or 3 was due aborts the window
being received and starts a new one with this beat as its beat 0. A beat
without ``win_first`` where beat 0 was due is dropped. Both count in
``FRAME_ERRORS``.

An aborted window keeps its place in the output order. It produces no
records, and its metadata word is its header, returned unchanged, so the
packet is scanned again from the same offset and state on its next pass.
This keeps the bridge's positional pairing intact after any framing error.

Enable, drain and table writes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``CTRL.enable`` opens the window input. Clearing it takes effect at a window
boundary: while a window is partly received, ``win_ready`` stays available
for its remaining beats, and it falls once the window commits or aborts. A
beat with ``win_first`` that aborts the open window is taken and starts a new
window, which must complete in turn. ``STATUS.drained`` is 1 when the input
is closed and no window, whole or partial, remains anywhere in the block:
not in the input register, the staging buffers, the links, the slices or
the metadata merge. Match records may still be queued.

Transition banks, class map and depth registers are written only while the
block is drained. A write at another time is not performed, sets
``STATUS.table_error`` and is acknowledged. A performed write is acknowledged
only after it has reached every slice, so no later reset can lose an
acknowledged write. The tables cannot be read back, and are checked by
traffic.

Architecture
------------

.. table:: Units of the slice

   ====================== ==================================================================
   Unit                   Contents
   ====================== ==================================================================
   ``dpi_window_store``   Window buffer ``fakeregfile_64x64`` behind ``dpi_window_ram``: eight
                          slots of eight 64-bit words. A header register, a written-word
                          count and a state for each slot, the slot free list, the open slot,
                          commit and abort, the order of committed windows, engine start, and
                          read arbitration between the engines.
   ``dpi_class_map``      256 entries of 5 bits in flops, one write port and one read port for
                          each engine.
   ``dpi_engine``         Four transition banks ``fakeram_256x64`` behind ``dpi_bank_ram``, word
                          prefetch and byte select, the byte loop, offset count, accept check,
                          window advance, record stall and the engine's clock gate.
   ``dpi_reporter``       Record queue of 16 records in flops, fed by both engines, and the
                          record output register.
   ``dpi_meta_update``    Updated metadata for each slot, the completed-window order (commit
                          order), the metadata output register and the credit return.
   ``dpi_slice_cfg``      Decodes configuration words into bank and class-map writes (and in the
                          final revision depth-register writes).
   ====================== ==================================================================

.. table:: Units of the top level

   ====================== ==================================================================
   Unit                   Contents
   ====================== ==================================================================
   ``dpi_dispatch``       Input register, framing check, four column staging buffers of one
                          window each, slot credits for every slice, column selection, the
                          column link registers with commit and abort, and the order of windows.
   ``dpi_meta_merge``     A metadata register for each column, the 65-bit metadata bus along
                          the spine, the in-order merge and the output register.
   ``dpi_match_arb``      A 2-to-1 round-robin merge in each column, a 4-to-1 round-robin
                          arbiter and the output register.
   ``dpi_regs``           Register front end on ``cfg_clk``, the request/acknowledge crossing,
                          and the core-side registers and counters.
   ``dpi_table_load``     Sends each table, class-map or depth write over all four column links
                          and times its acknowledge.
   ``dpi_reset_sync``     Reset synchronizer wrapper.
   ``dpi_sync``           Two-flop synchronizer wrapper.
   ``dpi_clock_gate``     Integrated clock gate wrapper.
   ====================== ==================================================================

``ENGINES`` in ``dpi_pkg`` sets the number of engines in a slice, 1 or 2. It
is 2. The slice takes it from the package, with no parameter at
instantiation.

Dispatch and the column links
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The eight slices stand in four columns of two. The two slices of a column
share one 64-bit column link, which carries a window as a header word and
eight data words in nine cycles. Four links carry a window every 2.25 cycles,
faster than the input's four beats.

When beat 0 is taken, the dispatcher picks the column whose staging buffer is
free and, within it, a slice that has a free slot credit. It prefers the
slice with the most credits. If no slice can take a window, ``win_ready``
stays low before beat 0. The dispatcher forwards the header and the data
words on the link as the beats arrive, one word a cycle. It marks the window
committed once beat 3 has passed the framing check, and aborted if beat 1, 2
or 3 carries ``win_first``. At commit or abort the slice's number enters the
order FIFO, so aborted windows keep their place.

Each slice has eight slots and the dispatcher holds eight credits for it. A
credit is taken when a header is sent and returned when that window's
metadata has left the slice. A full metadata path therefore stops the
dispatcher, which stops the input, and nothing is overwritten. The order FIFO
holds 72 entries, more than the 64 slots and the four column registers
together.

In the slice
~~~~~~~~~~~~

The window store writes the header into the slot's header register and each
data word into the window buffer as it arrives, and counts the words written.
A committed window joins the queue of windows to scan, in commit order. An
aborted window is marked complete at once, with its header as its result.

A free engine starts the oldest committed window. It reads the window's
words from the window buffer, one every eight cycles, and prefetches the next.
An engine reads a word only after the word has been written; otherwise it
stalls. The two engines share the buffer's read port in round robin.

Each byte goes through the class map one cycle before the bank read. The
entry index is ``{state, class}``. The bank is ``class[4:3]``, the word
address ``{state, class[2]}`` and the entry in the word ``class[1:0]``. Bank and
entry selects depend on the class only, so chip enables and select lines come
from registers one cycle ahead, and only the seven next-state bits close the
loop in one cycle: bank clock-to-output, a 16-to-1 select with early selects,
the start/hold mux (start takes the header state, a stall re-issues the held
state), and the wire back to the address pins of the four banks. Only the
selected bank is enabled. The entry is registered after the select, and the
accept check, record build, offset count and window advance work from that
register, off the loop.

An engine stalls on two registered conditions, decided a cycle ahead: the
next word has not been written, or the record queue has fewer free places
than the records that may still be in its pipeline. A stall re-issues the held
state to the banks.

When the last byte's entry is registered, the engine writes the updated
metadata into the slot and the slot becomes complete. The metadata unit sends
completed slots in commit order. When a metadata word leaves the slice, its
slot is freed and ``win_credit`` pulses.

An idle engine has its registers clock-gated and its banks disabled. The gate
is forced on while the core reset is asserted, so the gated registers take the
reset too.

Throughput
~~~~~~~~~~

An engine scans one byte a cycle and starts the next window with at most one
idle cycle, so a 64-byte window takes at most 65 cycles. Sixteen engines give
one window every 65 / 16 = 4.06 cycles. The input takes four beats a window,
so it gives 4.0, and the links 2.25. The requirement is 4.5, which leaves 10%
for stalls on the window buffer and for short last windows that end early.

Latency
~~~~~~~

The table counts rising edges after the edge on which beat 0 is taken, for an
uncontended block. ``meta_valid`` rises 77 cycles after beat 0 is taken,
against the limit of 80. A stage added anywhere must be paid for by removing
one.

======================================================= ====
Stage                                                   Edge
======================================================= ====
Input register takes beat 0                             0
Column link register holds the header                   1
Slice input register holds the header                   2
Slice input register holds word 0                       3
Window buffer write of word 0                           4
Commit reaches the slice (beat 3 checked at 3)          5
Window buffer read of word 0                            6
Byte register                                           7
Class register                                          8
Bank reads of bytes 0 to 63                             9 to 72
Entry register of byte 63                               73
Metadata update                                         74
Slice metadata output register                          75
Column register (top level)                             76
Output register, ``meta_valid`` at the port             77
======================================================= ====

Resets and the register crossing
--------------------------------

Each reset is asserted asynchronously at its port and synchronized into its
own domain by ``dpi_reset_sync``, so the logic sees a synchronous reset (ASAP7
scan flops have no reset pin). The core reset reaches the slices through one
pipeline register in the top level and one in the slice.

=============== ========================================================================
Reset           What it clears
=============== ========================================================================
``core_rst_n``  The whole core domain: dispatcher, credits, staging buffers, order FIFO,
                slices with their slots and queues, merge and arbiter, the core side of
                the register crossing, ``CTRL``, ``STATUS`` and the counters. Tables,
                class map, ``TABLE_LO``, ``TABLE_HI``, the core-side read data register
                and (in the final revision) the depth registers have no reset and keep
                their contents.
``cfg_rst_n``   Only the register front end on ``cfg_clk``. Its address and write data
                registers have no reset.
=============== ========================================================================

While a domain is in reset, no port behind it takes or offers a transfer:
``win_ready``, ``meta_valid`` and ``match_valid`` stay low during a core reset,
and ``reg_ack`` stays low during a config reset. Because each reset is
synchronized, the ports fall quiet a fixed number of edges after the reset
port falls. From the fourth rising edge of ``core_clk`` after ``core_rst_n``
falls, no transfer takes place, and ``reg_ack`` is low after the third rising
edge of ``cfg_clk`` after ``cfg_rst_n`` falls. The ports stay quiet until the
reset has been released and synchronized.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

``core_rst_n`` must be low for at least 16 cycles of ``core_clk``, with the
clock running. Synchronizing takes two cycles, the pipeline to the slices two
more, and the clock gates must pass at least one edge with the reset applied.
The register crossing needs the reset to last more than two ``cfg_clk``
cycles (8 ns) and a core cycle. The front end captures read data two
``cfg_clk`` edges after it last samples a high acknowledge, which must be
before the reset clears it, and an access repeated after the reset reloads
the read data register in the first cycle out of reset. Sixteen cycles
(17.8 ns) cover all of these with margin.

In the 1.0 GHz speed grade (see Speed grade at 1.0 GHz) the minimum core
reset is 18 cycles of ``core_clk`` (18.0 ns), which its testbench applies.
Sixteen cycles (16.0 ns) would also meet every need above at 1000 ps, so the
two further cycles are margin only.

``cfg_rst_n`` must be low for at least 8 cycles of ``cfg_clk``, with the clock
running: two to synchronize, and the rest to clear the front end.

The two resets may be asserted together or in either order.

Register crossing
~~~~~~~~~~~~~~~~~

The only crossing is a four-phase handshake. The front end takes a request
when ``reg_req`` is high, ``reg_ack`` is low and the core reports itself idle
through a synchronizer of its own. It captures address, write enable and
write data and raises its request toward the core. The core synchronizes the
request in two flops, performs the access, loads its read data register, and
raises its acknowledge. The front end synchronizes the acknowledge, captures
the read data, raises ``reg_ack`` and waits for ``reg_req`` to fall. It then
lowers its request, and the core lowers its acknowledge when it sees that.
Address, data and read data are stable whenever the synchronized request or
acknowledge that qualifies them is high.

The core reports itself idle in the cycle after it has seen the request low
with no access in progress and its acknowledge low, and a core reset holds
the report low. The report falls a cycle before the acknowledge rises and
rises a cycle after it falls, so the front end never sees a high
acknowledge from a core that it takes to be idle.

The core raises its acknowledge for a register inside the top level one cycle
after the access. For a table, class-map or depth write it waits a fixed 16
cycles, which covers the link registers, the slice input register and the
configuration decode, so the write has landed in every slice.

A core reset during an access drops the core's acknowledge. If the front
end's request is still high when the core leaves reset, the core performs
the access again, which is safe because no access has a side effect. The
repeat runs with the acknowledge low, and the core reports idle only after
the repeat has ended and the request has fallen. Its acknowledge therefore
answers the same request, never a later one, however long the master holds
``reg_req`` after ``reg_ack``. A config reset during an access drops the
request, and the front end then waits for the core to report itself idle
before it takes the next request.

Final revision
--------------

The final revision adds sixteen 16-bit depth registers to each slice, loaded
through ``DEPTH0`` to ``DEPTH15`` and selected by bits [7:4] of a rule tag. A
match past its rule's depth limit (the byte's payload offset greater than the
limit) is dropped. The depth registers have no reset, like the tables.

A window is abandoned at the depth limit only if a byte that it would scan
lies past the largest limit, that is if ``offset + n - 1`` is greater than
the largest limit. Such a window returns ``done`` set, its offset advanced as
if fully scanned, and the state it arrived with. Its records are those of its
bytes within their rules' limits. A window whose bytes all lie within the
largest limit is scanned as in the base revision, even if its updated offset
then passes the limit, and ``done`` follows from ``length`` only.

Ports, outlines and pins do not change in the final revision.

Depth check in the slice
~~~~~~~~~~~~~~~~~~~~~~~~

The depth registers are held in ``dpi_depth_limits``, with one read port for
each engine. They are written so rarely that each register has its own clock
gate instead of a load enable on every bit. Because the slices cannot be read,
``dpi_regs`` keeps a copy of the sixteen limits for read back. The copy is
written when the broadcast starts and has no reset either.

An engine checks a match against its rule's limit in the stage after the entry
register, from the registered tag and offset, and registers the record after
the check. The byte loop is unchanged, and the final slice's layout keeps its
worst path no longer than the base slice's: each setup repair of the final
slice bounds every loop path by the base's routed figure, less 10 ps. Records
leave one cycle later than in the base revision, while the metadata path and
its latency stay as they were. The record queue stalls the engines once it
holds more than six records, because each engine can still deliver five after
the count that raises the stall flag: one in the cycle the flag is set, and
those in the record register, the entry register, the bank read and the read
being issued.

The largest limit is kept in a register that two pipeline stages of
four-way maxima load from the sixteen limits in every cycle, so it follows a
depth write two cycles later and is never cleared or recomputed by a core
reset. Depth writes are taken only while the block is drained and disabled,
and a window can reach an engine only after the write's acknowledge and a
write of ``CTRL.enable``, so every abandon decision uses the largest of the
limits in force and no window waits for it.

A window is abandoned when its last entry is registered, if the offset
register, which then holds the position of the last byte, is greater than the
largest limit. Its updated metadata then takes the state from the slot header,
which still holds the state that the window arrived with.

Speed grade at 1.0 GHz
----------------------

The speed grade is the final revision with ``core_clk`` at 1.0 GHz (1000 ps),
in the same outline, pins and macros. ``cfg_clk`` stays at 250 MHz and scan
shift at 100 MHz. Its levels are ``dpi_slice_1g`` and ``lobelia_dpi_1g``
(modules ``dpi_slice`` and ``lobelia_dpi``), built from the final revision's
sources with the patches of ``eco/1g``. Clock, mode, reset and port names are
those of the base.

- Every port budget keeps its picoseconds, since the neighbours keep their
  output and input times, so the part of each port path inside the block
  shrinks by the full 111 ps: the top has 470 ps for the window inputs and
  ``win_ready``, 420 ps for the metadata output and ``meta_ready``, and
  360 ps for the match records and ``match_ready``, counted from the mean
  clock arrival with 30 ps of setup uncertainty. A slice has 520 ps from
  each link pin. The register port and every shift-mode figure are
  unchanged.
- Every bound of one core period in the constraints (the core reset port,
  the crossing from ``cfg_clk`` to ``core_clk`` and the scan data ports) is
  1000 ps. ``constraints/speed_1g.sdc`` sets the period ahead of each level's
  functional constraints.
- Insertion and skew limits keep their picoseconds: 595 and 100 ps for the
  block, 350 and 80 ps in a slice, the slice clock pins within 10 ps of each
  other. Port registers are clocked within 45 ps of their level's mean
  arrival, inside sign-off's 50 ps (5% of the period).
- The minimum core reset is 18 cycles (see Minimum reset lengths).
- ``win_ready``, ``meta_valid`` and ``match_valid`` keep their AND with the
  synchronized core reset after the output flop, cycle for cycle as in the
  final revision. The synchronizer's first stage feeds its last stage only.
  The last stage drives four test bypass gates (``dpi_reset_gate``): one
  into the core's reset distribution, and one for each of the three outputs,
  so the output branches carry none of the reset's fan-out. Synthesis keeps
  the four gates apart (``keep_modules`` in the speed grade's top settings).
- Throughput and latency limits are those of the final revision: at most
  4.5 cycles a window and 80 cycles of latency. At 4.036 cycles a window the
  block carries about 127 Gb/s.
- Macro power is stated at 1.0 GHz (3.34 mW a bank, 1.34 mW a window
  buffer), and the 3% static drop per rail is shared as 1.2% in the slice
  and 1.8% at the top.
- The bench runs that exercise the register port or a reset (``reset_traffic``,
  ``reset_access`` with ``test_mode``, ``tables``) run the core at 1007 ps,
  so that the config clock edges walk across the core cycle (28 ps a config
  cycle); at exactly 1000 ps every ``cfg_clk`` edge would fall at one phase
  of ``core_clk``. The other runs keep 1000 ps.

Floorplan
---------

The die is a rectangle twice as wide as it is high. Its size is fixed at RTL
freeze for 50% utilization, where utilization is the area of every standard
cell and macro of the flat block over the core area. This figure is measured
by the project's floorplan check (``scripts/check_floorplan``), because
signoff counts a slice as one macro at the top and reads about 80% there.

.. table:: Area estimate before synthesis

   ============================== ============== ============
   Item                           Each (um2)     Block (um2)
   ============================== ============== ============
   Transition bank (16.72 x 42)   702            44,950
   Window buffer (8.36 x 28)      234            1,870
   Slice cells (27,000)           about 3,000    24,000
   Top cells (15,000)             about 1,650    1,650
   Total                                         about 72,500
   ============================== ============== ============

At 50% the core is about 145,000 um2, which gives about 540 by 270 um. The
final revision's 8% more logic adds about 2,100 um2, for about 51%.

At RTL freeze the measured flat areas were 31,758 um2 of cells and 46,816 um2
of macros, so the die was fixed at 572 by 286 um. The core is the die less a
ring of 3.78 um (14 rows), 564.44 by 278.44 um, which gives 50.0%.

The slices stand in two rows of four, centred in the core. The south row is
placed R0 and the north row MX, so every slice faces the spine with its pin
edge. Four slices of 124.2 um and three channels of 11.88 um take 532.44 um of
the core's width, which leaves about 16 um of rows at each end. Two rows of
116.1 um and a spine of 45.9 um take 278.1 um of the core's height. The spine
holds the top logic and its links. Its west end holds the input register, the
dispatcher and the metadata output next to the west pins, its east end the
match arbiter next to the east pins, and each column's link registers and
merge registers sit in the spine beside that column.

The widest cut of the spine carries about 330 nets: three window links of
about 68 wires, the 65-bit metadata bus, records and control. The spine's
45.9 um of M4 at a 48 nm pitch and of M6 at 64 nm give about 1,670
horizontal tracks, or about 1,250 after power straps and the top's own cell
pins.

A slice is about 124 by 116 um. The macros take 5,850 um2 and the cells about
3,000 um2, so signoff reads about 62% at the slice level. Each engine's four
banks form a 2 by 2 cluster. The banks' pins lie on one edge, so the left
banks are mirrored to face the right banks across a central logic column,
and the upper banks are flipped so that the address, enable and clock pins of
all four meet at the cluster's centre, where the byte loop is placed. The two
clusters lie side by side on the far side of the slice, with the class map
between them. The window buffer, reporter and metadata unit sit near the pin
edge. About 10% of the placement area beside each engine's logic column is
kept free for the final revision's depth checks.

Signal routing uses M1 to M6 in the slices and M1 to M7 at the top, so top
nets cross slices only on M7. The slice grid has M1 and M2 rails and M5 and
M6 straps, which also reach the banks' M4 supply pins, and its supply pins are
on M6. The static drop limit of 3% per rail is shared as 1.0% in the slice and
2.0% at the top, with 3.0 mW for each bank and 1.2 mW for each window buffer.

The top grid adds these layers:

.. table:: Top power grid

   ======= ========= ========= ==========================================
   Layer   Width     Pitch     Placement
   ======= ========= ========= ==========================================
   M7      0.544 um  5.67 um   24 pairs a column, one pair on each slice's
                               centre line
   M8      1.6 um    5.4 um    across the whole core
   M9      1.6 um    13.608 um 10 pairs a column, one pair on each slice's
                               centre line, the block's supply pins
   ======= ========= ========= ==========================================

The M7 and M9 pitches divide the column pitch of 136.08 um, so every slice sees
the same straps. The drop analysis of signoff joins a slice's current to the
middle of each of its M6 supply straps, so a VDD and VSS pair straddles each
slice's centre line on M7 and on M9, and M8 at the slice strap pitch keeps the
M7 runs short. M7 carries almost no signal wires at the top, so the straps
cost no routing.

Clocking
--------

``core_clk`` enters at the centre of the south edge, rises through the middle
channel to the centre of the spine, and branches east and west along the
spine to the four columns. Each branch feeds the clock pins of the column's
two slices and the column's top logic. ``cfg_clk`` enters at the centre of
the north edge and clocks only the register front end. It hangs from a delay
chain set like the columns' chains, so its registers are clocked with the
core registers, because in ``shift`` both clocks run in phase and the paths
from the config registers into core registers must meet hold.

The trunk is balanced at the clock stage on estimated wires, which carry no
coupling. Routed, one half of the spine came up to 17 ps later than the other,
with the same wire lengths and layers, so the trunk is trimmed once more on the
extracted wires before the hold rounds. Each column buffer, which drives its
two slice pins alone, takes the threshold flavour (SLVT, LVT or RVT) that gives
the smallest spread of the eight slice pins over SS and FF, with every choice
timed. A flavour twin keeps the cell's footprint and pins, so no wire changes,
and the register trees, which hang ahead of the column buffers, keep their
timing.

.. table:: Clock budget

   ==================================== ========= =========
   Item                                 Budget    Limit
   ==================================== ========= =========
   Port to each slice clock pin         230 ps
   Slice clock pin to its flops         330 ps    350 ps
   Port to any flop or SRAM             560 ps    595 ps
   Skew inside a slice                  70 ps     80 ps
   Skew between the eight slice pins    10 ps
   Skew over the block                  100 ps    100 ps
   ==================================== ========= =========

Slice flops are clocked about 480 to 560 ps after the port. Every top flop,
the column registers beside the slices included, gets delay so that it is
clocked inside that window, because the links between top and slice
registers must meet hold and the block-wide skew.

Slice port budgets
~~~~~~~~~~~~~~~~~~

Every slice port faces a register in the spine beside its column, so the
1111 ps period is shared between the top's wire and the slice. With 30 ps of
uncertainty, the top takes 450 ps on each side of the link: 60 ps of
clock-to-output, up to 290 ps of buffered wire for about 470 um, 40 ps for the
fan-out to two slices or the 2-to-1 merge, 30 ps of setup and 30 ps spare.
The slice's inputs therefore arrive 450 ps after the clock, and its outputs
must leave 450 ps for the top, which gives the slice 631 ps on each side.

In ``shift`` mode both clocks run at 100 MHz. Each scan chain holds flops of
one clock domain, so no lockup latch is needed between domains. Each slice
has two chains of about 1,800 flops on its own scan ports, and the top adds
two core chains and one config chain. Clock gates take ``scan_en`` on their
test enable. No chain ends on a synchronizer's first stage.

Hold is repaired in both modes at the top. The functional constraints leave
the clocks asynchronous and the reset and scan ports without a hold check, so
after the clock tree a second session repairs hold with the ``shift``
constraints. Detailed routing took up to 15 ps of fast-corner hold from the
global routes, so the repair on the global routes keeps 20 ps, and two rounds
on the routed top, first in ``shift`` and then in ``func``, repair slew and
hold on the extracted wires and route only the nets that changed. The
rounds time every input port's data 10 ps earlier than the constraints say:
a port's budget counts from the register nearest the mean clock arrival, and
the flat view takes that mean over the slices' flops too, which put its
reference 7.1 ps before the top's own in run ``release_1_0b``. Each round's
routes are checked against every neighbour in a session of its own, and a
net that breaks a rule is routed again.
