Design review
=============

The plan of lobelia-dpi was reviewed before design work by reading it against
the requirements and working concrete cases through it. Each finding below
was shown with a failing case, and the plan was changed as stated. The last
column names the testbench run (``+test=NAME`` of ``tb/lobelia_dpi_tb.sv``)
or the flow run that covers the finding. Run records are in ``runs/``.

Findings R1 to R9 come from the first reading of the plan. R10 to R14 come
from a second reading of the plan and the requirements, in which no
simulation was run.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - With cut-through dispatch, the parser pauses 20 cycles after beat 0,
       and an engine reads word 2 of a slot before it is written, so it scans
       the previous window's bytes.
     - serious
     - A written-word count for each slot. An engine reads a word only after
       it has been written, and otherwise stalls with the held state.
     - ``+test=pauses``: random pauses before every beat position, checked
       against the model.
   * - R2
     - ``win_first`` arrives where beat 3 was due after the header is already
       in a slice. The slice waits for words that never come, the in-order
       merge waits for it, and ``win_ready`` stays low for good.
     - serious
     - Commit and abort on the column link. An engine starts a window only
       at commit, after beat 3 has passed the framing check.
     - ``+test=framing``: ``win_first`` on beats 1, 2 and 3, with and
       without pauses, then clean traffic that must complete.
   * - R3
     - A core reset clears the core's read data and acknowledge one cycle
       after the front end sampled the acknowledge, so ``reg_ack`` rises with
       read data 0. A config reset likewise clears address and data while the
       core captures them.
     - serious
     - The registers that hold an access in flight have no reset. An access
       caught by a reset completes with correct data or is performed again.
     - ``+test=reset_access``: each reset at its minimum length in each cycle
       of a register read and a register write.
   * - R4
     - The spine's column registers are clocked about 260 ps after the clock
       port while slice flops are clocked 480 to 560 ps after it, so hold on
       about 2,100 link bits fails by about 165 ps at SS.
     - serious
     - Every top flop is delayed into the slices' flop arrival window. Skew
       is split as 70 ps in a slice, 10 ps between slice clock pins, and top
       flops inside the slices' window.
     - ``check-clock-tree`` and flat timing on the routed pair of
       ``lobelia_dpi_rebuild``: top registers 335.6 to 361.2 ps at SS
       against slice flops at about 347 ps, and no flat hold miss at SS, TT
       or FF.
   * - R5
     - A 22 um spine needs about 543 nets across its widest cut against about
       600 usable tracks, with the top's own cells on M2 in the same strip.
     - moderate
     - A spine of about 30 um. Configuration writes use the window links and
       metadata returns on one 65-bit bus. About 330 nets against about 800
       tracks.
     - Global route congestion of ``lobelia_dpi``, with the congestion map
       in its run record (``lobelia_dpi_rebuild``, spine of 45.9 um, no
       overflow).
   * - R6
     - No level measures 50% utilization as the plan defines it, since
       signoff counts a slice as one macro at the top.
     - moderate
     - Utilization is the flat cell and macro area over the core area,
       measured by the project's floorplan check.
     - ``scripts/check_floorplan`` in CI on the placed slice, and
       ``check-utilization`` on both levels in ``make signoff`` (50.38% on
       the routed pair of ``lobelia_dpi_rebuild``).
   * - R7
     - In the final revision a core reset clears the depth registers while
       tables survive, so every flow is abandoned after one byte.
     - moderate
     - Depth registers have no reset, like the tables.
     - Final revision bench run that resets the core between loading depths
       and traffic (final revision, not built yet).
   * - R8
     - After a scan load that leaves an engine's clock gate closed and a
       record valid bit set, a core reset does not clock that engine, and a
       record of pattern bits leaves the match port.
     - moderate
     - Gate enables are forced on while the core reset is asserted, and the
       minimum reset length counts this.
     - ``+test=reset_access`` from a random start state. The gate-level run
       after a scan load is part of the scan stage (not yet run).
   * - R9
     - The byte-loop budget was derived as about 650 ps, and the bank
       inputs' 55 ps hold needs delay cells that the plan did not place.
     - moderate
     - 786 ps for logic and wire, with about 130 ps kept for hold delay cells
       on the branches from registers, never on the bank outputs.
     - Placed timing of ``dpi_slice`` at SS with the loop path listed in its
       run record, and routed hold at FF (routing stage, not yet run).
   * - R10
     - An aborted window left no metadata, so the metadata bridge, which
       pairs metadata with packets by position, gave every later packet the
       next packet's offset and state, and a model written from the plan
       missed it.
     - serious
     - An aborted window keeps its place and returns its header unchanged.
       Every beat 0 taken gives exactly one metadata word.
     - ``+test=framing``: aborted headers checked in order against the
       model.
   * - R11
     - With credits returned when the engine has read a window, a long
       ``meta_ready`` low lets slices keep scanning, and the completed-window
       queue overflows after about 260 cycles.
     - serious
     - A slot's credit returns only when its metadata has left the slice.
       The order FIFO holds 72 entries, more than 64 slots and four column
       registers.
     - ``+test=backpressure``: ``meta_ready`` and ``match_ready`` held low
       for long stretches.
   * - R12
     - A table write acknowledged when sent can be lost to a core reset two
       cycles later, while the config side may already have seen the
       acknowledge.
     - serious
     - The core acknowledges a table, class-map or depth write only 16
       cycles after sending it, when it has reached every slice.
     - ``+test=reset_traffic``: core reset in each of 48 cycles of a class-map write,
       then traffic that needs the written entry.
   * - R13
     - Clearing ``CTRL.enable`` after beats 0 and 1 of a window leaves it
       neither committed nor aborted, so the block never drains and every
       table write is refused.
     - moderate
     - Disabling takes effect at a window boundary, and ``drained`` counts
       partial windows.
     - ``+test=tables``: disable in mid-window, then check that the window
       completes and ``drained`` rises.
   * - R14
     - In the final revision, the metadata of a window abandoned at the
       depth limit depended on pipeline depth and stalls.
     - moderate
     - A window is abandoned only if a byte that it would scan lies past the
       largest limit. It then returns ``done``, its offset advanced as if
       fully scanned, and its input state.
     - Final revision bench run (final revision, not built yet).
