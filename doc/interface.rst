Interface of lobelia-dpi
========================

This page gives every port and register of ``lobelia_dpi`` as you see them
from outside the block, and of ``dpi_slice`` as the top level sees it. It is
written to verify from. Function and timing behind the ports are in the
*Design specification of lobelia-dpi*.

Conventions
-----------

Every data interface on ``core_clk`` is valid/ready. A transfer takes place on
a rising edge of ``core_clk`` at which valid and ready are both high. Once
valid is high, the sender holds valid and data unchanged until the transfer.
Ready may rise and fall at any time and does not wait for valid. Resets are
active low. All bit fields are numbered from bit 0.

Top-level ports
---------------

Window input (west edge, ``core_clk``)

============== ===== ===== ==========================================================
Port           Dir   Width Meaning
============== ===== ===== ==========================================================
``win_valid``  in    1     A beat is offered.
``win_ready``  out   1     The block takes the beat on this edge.
``win_first``  in    1     The beat is beat 0 of a window.
``win_data``   in    128   Payload bytes. Byte ``16*k + j`` of the window is
                           ``win_data[8*j+7:8*j]`` of beat ``k``.
``win_meta``   in    64    Metadata of the window, read on beat 0 only.
============== ===== ===== ==========================================================

Metadata output (west edge, ``core_clk``)

============== ===== ===== ==========================================================
Port           Dir   Width Meaning
============== ===== ===== ==========================================================
``meta_valid`` out   1     Updated metadata of one window is offered.
``meta_ready`` in    1     The metadata bridge takes it on this edge.
``meta_data``  out   64    Updated metadata, in the format of ``win_meta``.
============== ===== ===== ==========================================================

Match records (east edge, ``core_clk``)

=============== ===== ===== ==========================================================
Port            Dir   Width Meaning
=============== ===== ===== ==========================================================
``match_valid`` out   1     A match record is offered.
``match_ready`` in    1     The event logger takes it on this edge.
``match_data``  out   48    Match record.
=============== ===== ===== ==========================================================

Register port (north edge, ``cfg_clk``)

=============== ===== ===== ==========================================================
Port            Dir   Width Meaning
=============== ===== ===== ==========================================================
``reg_req``     in    1     An access is requested. Held high until ``reg_ack`` rises.
``reg_ack``     out   1     The access is complete. Held high until ``reg_req`` falls.
``reg_we``      in    1     1 for a write, 0 for a read. Stable while ``reg_req`` is high.
``reg_addr``    in    16    Register address (one address for each 32-bit register).
``reg_wdata``   in    32    Write data. Stable while ``reg_req`` is high.
``reg_rdata``   out   32    Read data. Valid while ``reg_ack`` is high after a read.
=============== ===== ===== ==========================================================

Clocks, resets and test (``core_clk`` and ``core_rst_n`` at the centre of the
south edge, ``cfg_clk`` and ``cfg_rst_n`` at the centre of the north edge,
scan ports on the south edge)

=============== ===== ===== ==========================================================
Port            Dir   Width Meaning
=============== ===== ===== ==========================================================
``core_clk``    in    1     Core clock, 900 MHz (1111 ps) in function, 100 MHz in shift.
``core_rst_n``  in    1     Core reset, asynchronous, active low.
``cfg_clk``     in    1     Configuration clock, 250 MHz, asynchronous to ``core_clk``.
``cfg_rst_n``   in    1     Configuration reset, asynchronous, active low.
``scan_en``     in    1     Scan shift enable. 0 in functional operation.
``scan_mode``   in    1     Test mode: reset synchronizers pass the reset ports
                            through. 0 in functional operation.
``scan_in``     in    19    Scan chain inputs.
``scan_out``    out   19    Scan chain outputs.
=============== ===== ===== ==========================================================

Scan chains are numbered as follows. Chain ``2*s + c`` is chain ``c`` of slice
``s`` (``s`` from 0 to 7, ``c`` 0 or 1). Chains 16 and 17 hold the top level's
``core_clk`` registers and chain 18 its ``cfg_clk`` registers. Chains invert
an odd number of times, so read the expected pattern from the scan netlist.

Record formats
--------------

Metadata word (``win_meta`` and ``meta_data``)

========= ======== =====================================================
Bits      Field    Meaning
========= ======== =====================================================
[63:40]   flow     Flow identifier, returned unchanged.
[39:24]   offset   Payload offset of the window's first byte.
[23:8]    length   Payload length in bytes, returned unchanged.
[7:1]     state    DFA state at the window's first byte.
[0]       done     The packet needs no further pass.
========= ======== =====================================================

Match record (``match_data``)

========= ======== =====================================================
Bits      Field    Meaning
========= ======== =====================================================
[47:24]   flow     Flow identifier of the window.
[23:16]   tag      Rule tag of the accepting DFA entry.
[15:0]    offset   Payload offset of the byte that completed the match.
========= ======== =====================================================

Registers
---------

Every register is 32 bits wide and is reached over the register port. The
address counts registers, not bytes. A read of an address that is not listed,
or of a write-only register, returns 0. A write to such an address is ignored
and acknowledged. No read has a side effect, so you can repeat any access.

======== ================ ==== ============================================================
Address  Name             Type Fields
======== ================ ==== ============================================================
0x0000   ``CTRL``         RW   [0] ``enable``: scanning on. Reset 0. Other bits read 0, and
                               a write ignores them.
0x0001   ``STATUS``       RW   [0] ``drained`` (RO). [1] ``table_error``, sticky, a write of
                               1 clears it. [2] ``open`` (RO): ``CTRL.enable`` is 1, or a
                               window is partly received. Other bits read 0.
0x0004   ``FRAME_ERRORS`` RW   Number of aborted windows and dropped beats, one for each,
                               saturating at 0xFFFFFFFF. A write of any value clears it.
0x0005   ``WINDOWS``      RW   Number of metadata words sent, saturating. A write clears it.
0x0006   ``RECORDS``      RW   Number of match records sent, saturating. A write clears it.
0x0010   ``TABLE_LO``     RW   Table staging word, bits [31:0]. Not reset.
0x0011   ``TABLE_HI``     RW   Table staging word, bits [63:32]. Not reset.
0x0012   ``TABLE_WRITE``  WO   [9:8] bank, [7:0] word address. Writes the staging word into
                               that word of that bank in every engine of every slice.
                               Other bits are ignored.
0x0013   ``CLASS_WRITE``  WO   [7:0] byte value, [12:8] class. Writes one class-map entry
                               in every slice. Other bits are ignored.
0x0020   ``DEPTH0`` to    RW   Reserved for the final revision's depth limits, one 16-bit
to       ``DEPTH15``           limit each in bits [15:0]. In the base revision a write is
0x002F                         ignored and a read returns 0. In the final revision bits
                               [31:16] read 0, and a write ignores them.
======== ================ ==== ============================================================

The counters and ``STATUS`` are reset by the core reset. ``TABLE_LO`` and
``TABLE_HI`` have no reset, so they keep their value through either reset. The
transition banks and the class map have no reset either and keep their
contents through either reset.

Table and class-map layout
~~~~~~~~~~~~~~~~~~~~~~~~~~

The DFA entry for state ``s`` (7 bits) and byte class ``c`` (5 bits) is 16
bits: [15:8] rule tag, [7] accept, [6:0] next state. It lies in bank
``c[4:3]``, at word address ``{s, c[2]}``, in bits ``[16*c[1:0]+15 : 16*c[1:0]]``
of the 64-bit word. To load a word you write ``TABLE_LO``, ``TABLE_HI`` and then
``TABLE_WRITE``. Every engine holds the same table.

Outcome where requests meet
---------------------------

This table gives the outcome wherever two requests meet on one address or
resource.

=============================================== =================================================================
Requests                                        Outcome
=============================================== =================================================================
``TABLE_WRITE``, ``CLASS_WRITE`` or, in the     The write is not performed, ``STATUS.table_error`` is set, and the
final revision, a depth write while             access is acknowledged as usual. Scanning is not disturbed.
``CTRL.enable`` is 1 or ``STATUS.drained`` is 0
A table, class-map or depth write while         Performed. ``reg_ack`` rises only after the write has reached every
drained                                         slice, so an acknowledged write is never lost to a later reset.
``CTRL.enable`` cleared while a window is       The window is completed first. ``win_ready`` stays high for its
partly received                                 remaining beats and falls once it commits or aborts. ``drained``
                                                rises only when no window, whole or partial, is left in the block.
``CTRL.enable`` set while windows drain         The input reopens at once. ``drained`` stays 0.
A counter write in the cycle that the counter   The write wins. The count of that cycle is lost.
would count
Both engines of a slice request the window      Round robin: the engine not granted last wins.
buffer read port in one cycle                   Each engine needs the port once in eight cycles, so neither starves.
Records from the two engines of a slice in one  Both enter the record queue in that cycle, engine 0's first.
cycle
Records of the two slices of a column, and of   Round robin at each level. Order between windows is free.
the four columns
Full record queue in a slice                    The engines of that slice stall. Nothing is lost.
``meta_ready`` or ``match_ready`` held low      The block stops taking windows once the slots are used up
                                                (``win_ready`` falls). Nothing is lost, and transfers continue in
                                                order when ready rises again.
No slot credit in any slice                     ``win_ready`` falls before beat 0 of the next window. A beat with
                                                ``win_first`` where beat 1, 2 or 3 was due is still taken, and
                                                ``win_ready`` then stays low until a column and a slot credit are
                                                free for the new window.
Register access against a core reset            The core side performs the access once it leaves reset, again if it
                                                had already performed it. Read data and ``reg_ack`` never change
                                                while ``reg_ack`` is high.
Register access against a config reset          The access is dropped if the core side has not taken it yet, and
                                                performed if it has, so you repeat the access after the reset. The
                                                front end waits for the core side to report itself idle, then takes
                                                the next request.
=============================================== =================================================================

Slice ports
-----------

``dpi_slice`` is placed eight times. Its ports, all on its pin edge, are
driven and read by the top level only. The two slices of a column share
``win_data`` and ``win_kind``. ``win_valid``, ``win_commit`` and
``win_abort`` are separate for each slice.

=============== ===== ===== ==================================================================
Port            Dir   Width Meaning
=============== ===== ===== ==================================================================
``core_clk``    in    1     Core clock.
``core_rst_n``  in    1     Core reset, synchronous to ``core_clk``, from the top level.
``win_valid``   in    1     A link word for this slice.
``win_kind``    in    2     0 data word, 1 header, 2 configuration address, 3 configuration data.
``win_data``    in    64    Link word.
``win_commit``  in    1     The open window is complete and correctly framed: scan it.
``win_abort``   in    1     The open window is abandoned: return its header unchanged.
``win_credit``  out   1     One slot is free again (one pulse for each metadata word sent).
``meta_valid``  out   1     Updated metadata offered.
``meta_ready``  in    1     The top level takes it.
``meta_data``   out   64    Updated metadata.
``match_valid`` out   1     Match record offered.
``match_ready`` in    1     The top level takes it.
``match_data``  out   48    Match record.
``scan_en``     in    1     Scan shift enable.
``scan_in``     in    2     Scan chain inputs.
``scan_out``    out   2     Scan chain outputs.
=============== ===== ===== ==================================================================

Link words
~~~~~~~~~~

A window crosses the link as a header word (``win_kind`` 1, the 64-bit
metadata) and then data words 0 to 7 (``win_kind`` 0), one word a cycle at
most, with gaps allowed. Word ``w`` holds payload bytes ``8*w`` to ``8*w+7``,
byte ``8*w + j`` in bits ``[8*j+7:8*j]``. ``win_commit`` or ``win_abort``
pulses once for each header, at or after the cycle of the header and at or
before the cycle after the last data word. After an abort, the remaining data
words of that window are not sent. A new header is sent to a slice only after
the previous window on that slice has committed or aborted.

A configuration write is a configuration address word (``win_kind`` 2) in one
cycle and a configuration data word (``win_kind`` 3) in the next, sent to
every slice.

=============== ========================================================================
Address bits    Meaning
=============== ========================================================================
[15:14]         Target: 0 transition bank, 1 class map, 2 depth register, 3 reserved.
[9:8], [7:0]    Bank target: bank and word address. The data word is the 64-bit table word.
[7:0]           Class-map target: byte value. Data bits [4:0] are the class.
[3:0]           Depth target: register number. Data bits [15:0] are the limit.
=============== ========================================================================

In the base revision a slice ignores targets 2 and 3. The top level sends a
configuration write only while the block is drained, so configuration words
never meet a window on the link.
