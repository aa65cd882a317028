Design review
=============

The plan of lobelia-dpi was reviewed before design work by reading it against
the requirements and working concrete cases through it. Each finding below
was shown with a failing case, and the plan was changed as stated. The last
column names the testbench run (``+test=NAME`` of ``tb/lobelia_dpi_tb.sv``)
or the flow run that covers the finding. Run records are in ``runs/``.

Findings R1 to R9 come from the first reading of the plan. R10 to R14 come
from a second reading of the plan and the requirements, in which no
simulation was run. R15 to R28 come from the sign-off runs of the base
revision and from the work on the final revision, and are entered in the
same form, each with the case that failed.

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
     - ``+test=depth_drop,depth_limit,depth_random`` of the final
       revision's bench: largest limit 100 with a window at offset 64, and
       largest limit 127 with windows that end at bytes 127 and 128.
   * - R15
     - The register port's flops at the north edge hung on a ``cfg_clk``
       leaf whose buffer stood in the spine about 78 um away, so their clock
       slew was 76.3 ps at TT and 79.2 ps at SS against the 60 ps limit.
     - serious
     - After the tree is built, every register is brought within 30 um of
       its leaf buffer: a far group joins a leaf of the same root within
       reach, a leaf whose sinks lie together takes its buffer to them with a
       repeater on a long input, and otherwise each group gets a buffer.
       The clock check reads the slew at every clock pin at SS, TT and FF.
     - ``clocks`` of ``signoff`` and ``check-clock-tree`` in
       ``base_signoff``.
   * - R16
     - The clock trunk drove two wires of 136 um from the centre of the
       spine, and the port trunk one of 138 um, so the branch buffers saw
       79.3 ps of slew at SS, routed.
     - moderate
     - A repeater halfway along each of the three trunk wires.
     - Tree slew of ``check-clock-tree`` in ``base_signoff``.
   * - R17
     - The slice's timing views were written after extraction without
       reading the wires back, so they were timed without wire parasitics.
       Their clock insertion read 164.6 ps at SS against 205.8 ps on the
       wires, and the top's registers were balanced 41 ps early against the
       slice flops.
     - serious
     - The abstract reads the extracted wires back as SPEF before it writes
       each view, and the top's delay chains aim at 206 ps (SS) and 129 ps
       (FF) inside the slice.
     - Flat timing and ``check-clock-tree`` in ``base_signoff``.
   * - R18
     - Eight mutants survived the sign-off mutant checks of the base
       revision (four a draw), and the verification plan argued them
       equivalent without proof.
     - moderate
     - Three are proved equivalent by miters that the project runs (clock
       gate enable held at 1, test enable inverted, window buffer written on
       the falling edge). Three change only which engine takes a window and
       the order of records of different windows, which the specification
       leaves free. ``credits_full`` held at 1 is proved equivalent by a
       miter that assumes a credit lemma, which is proved too. The lost
       reset of ``entry_valid_q`` is proved by induction over the four
       registers that it can disturb, each bounded by a proved invariant.
       The first miters read zeros from every bank, because the read data
       was exposed after it had been optimized away. With real read data
       the clock gate proofs failed on ``finish_state`` while
       ``finish_valid`` was low, so the engine miter now compares records
       and finishes only while valid, and a lemma proves that the slice
       reads them only then. The test enable proof covers the RTL only,
       where ``scan_en`` reaches nothing but the clock gates. In the
       netlist the same mutation, the test enable of the slice's largest
       clock gate inverted, makes the scan shift simulation fail on every
       slice chain.
     - ``make mutant-proofs`` (eleven proofs, all proved), the same proofs
       on the final revision's RTL by ``make mutant-proofs-final`` (all
       proved), and the ``scan_shift_gate_enable`` case of
       ``check-selftest``.
   * - R19
     - With every byte a match and ``match_ready`` low, both engines of a
       slice fill the record queue, and a registered stall flag lets one
       record more from each engine through than the three-record headroom
       allowed. 139 of 7,086 records were lost or replaced.
     - serious
     - The queue stalls the engines four records ahead of each in the base
       revision, and five in the final revision, whose depth check adds a
       record register.
     - ``+test=record_burst``.
   * - R20
     - The repair on the global routes of the top placed 3,119 hold buffers
       at a 20 ps margin, most of them on scan paths, where the margin might
       be too large.
     - minor
     - None. At FF, extracted hold was 1.5 ps worse than on the global
       routes at the median and up to 38 ps worse on a few pins of the
       register port and the reset synchronizer. 6 pins in ``func`` and 7 in
       ``shift`` lost more than 20 ps, and 78 and 92 more than 10 ps, so the
       margin stays and the rounds on the routed top mend the rest.
     - Hold section of the ``base_signoff`` record.
   * - R21
     - Inside the slice the tree builder left the branch buffer behind
       engine 0's clock gate at its branch point, 50 um from its thirteen
       leaf buffers, whose inputs saw 73.4 ps of slew at SS. Every clock pin
       was within 60 ps, so sign-off passed.
     - minor
     - The slice's clock stage moves a branch buffer to the median of its
       loads, and sizes it up if that is not enough, where its loads see
       over 45 ps on estimated wires. Five branch nets were moved, and the
       skew at FF fell from 30.3 to 24.2 ps.
     - ``check-clock-tree`` in ``build_1_0``.
   * - R22
     - The final top's pins were placed by the pin placer from its own
       netlist, so 402 of its 520 pin shapes stood elsewhere than in the
       base top and the ``[frozen]`` check failed. Copying the pins from the
       base top's floorplan was not enough, because the base top places its
       pins again after its first global placement.
     - serious
     - The final top's floorplan copies every pin shape of the base top's
       global placement, and its placement stage leaves them in place. On
       the ``build_1_0`` netlists all 520 shapes then equal the base top's
       routed ones.
     - ``frozen`` of ``signoff`` on ``lobelia_dpi_final`` in
       ``release_1_0``.
   * - R23
     - In each top's clock tree one buffer input was over 60 ps at SS while
       every clock pin passed. The last stage of the ``cfg_clk`` delay chain
       had been legalized 65 um down the centre channel from the rest of
       its chain (61.7 ps), and in the final top one branch buffer drove 15
       leaf buffers spread over 30 um (65.4 ps).
     - moderate
     - The tops' clock stage repairs every chain and branch net whose loads
       see more than 45 ps on estimated wires. A chain stage is sized up in
       place, and a tree buffer is moved to its loads and sized up if that
       is not enough. The flat clock check judges every tree pin against
       60 ps.
     - ``check-clock-tree`` in ``release_1_0``.
   * - R24
     - The final top's shift hold round repaired the ``cfg_clk`` reset
       synchronizer's input and routed its two hold buffers. The detailed
       router re-solved the congested centre channel around them and
       lengthened two nets of the top's clock trunk, so that branch 1
       arrived 18 ps later and branch 0 7.6 ps earlier. The ``core_clk``
       reset synchronizer's input, whose budget is given at a branch 0
       register, then missed hold by 16.1 ps at FF, and the round, which ran
       once, passed the database on. Sign-off failed on that one endpoint.
     - serious
     - A hold round routes only the nets that it unrouted or made, in a
       session read from DEF in which every other routed net is held as a
       special net with a copy of its shapes, and encodes their routes back
       into its own database; the clock tree's wires stay as they were.
       The rounds repeat from their own extraction while hold or a routing
       marker remains, for at most three rounds, each in a session of its
       own.
     - ``slack`` of ``signoff`` on ``lobelia_dpi_final`` in
       ``release_1_0`` (the miss) and in ``release_1_0b`` (the fix); the
       cause is timed in the record of ``release_1_0b``.
   * - R25
     - The held session's router, which routes a hold round's nets round
       the held wires, left two corner spacing markers between a routed
       net and a held neighbour in the base top, and reported none.
       Sign-off's router check and DRC deck found both.
     - serious
     - The routes of a round are checked in a session of their own, read
       from the round's database, where the held wires are ordinary wires
       again: the router's rule check runs in a box round each routed net's
       wires. A net that breaks a rule is routed again, with the unheld net
       that it breaks it with, for at most three passes, and what remains is
       named to the next round. Each run of the check reads the whole
       design, so it runs once for each 40 um tile that a routed wire comes
       near. On ``release_1_0b``'s shift round database it finds both
       markers.
     - ``routing`` and ``drc`` of ``signoff`` on ``lobelia_dpi`` in
       ``release_1_0c``, and the check's run on ``release_1_0b``'s database
       in the record of ``release_1_0c``.
   * - R26
     - A port's budget counts from the register nearest the mean clock
       arrival. The flat view takes that mean over every register, the
       slices' flops included, and the top's own view over the top's
       registers only: in the final pair the flat reference of ``core_clk``
       came 7.1 ps earlier, and the ``core_rst_n`` path that the top's hold
       round had left at +4.5 ps missed hold by 2.3 ps flat (FF).
     - moderate
     - The top's hold rounds time every input port's data 10 ps earlier
       than the constraints say, in both modes, so that port paths keep
       10 ps more hold than the rounds' 5 ps margin. Sign-off and the flat
       view time the constraints as they stand.
     - ``flat-timing-final`` and ``flat-timing`` in ``release_1_0c``.
   * - R27
     - The final slice's worst byte loop path was 2.1 ps longer than the
       base's (660.3 against 658.2 ps from the bank's clock pin, SS,
       extracted, in ``release_1_0c``), with the same gates on it. The
       loop had 360 ps of setup slack in both revisions, so no repair
       looked at it, and its delay was whatever the placement gave.
     - minor
     - The slice's final stage writes its worst loop path, timed from the
       launching bank's clock pin without the clock's latency. Each setup
       repair of the final slice (placement, clock tree, global route)
       puts a path-delay limit on every loop path while it runs: the
       base's figure less 10 ps, for the change from estimated to
       extracted wires. The base revision's repairs are unchanged.
     - The slices' ``reports/6_loop.rpt`` in ``release_1_0d`` and
       ``release_1_0e``.
   * - R28
     - The final top's eight slice clock pins were 17.1 ps apart at SS,
       against the plan's budget of 10 ps. The trunk is balanced on
       estimated wires without coupling, and routed, the west half of the
       spine had up to 60% more capacitance than the east on wires of the
       same length and layers.
     - minor
     - Before the hold rounds, the column buffers, which drive the slice
       pins alone, are set to the threshold flavours that give the
       smallest spread over SS and FF. Flavour twins keep the footprint
       and pins, so no wire changes. Trimming the branch buffers too was
       tried and dropped, since it moved register trees and took 20 ps
       from an output's setup.
     - Run ``release_1_0e``: the trim in both tops' flows, slice pins
       0.6 and 5.7 ps apart at SS; first tried in run ``trunk_trim``.

Speed grade findings
--------------------

S1 to S5 come from reading the speed grade's plan (see Speed grade at
1.0 GHz in the design specification) against the requirements, and S5 from
a run of the bench at the new period. The last column names what covers
each and, where that has not yet run in full, says so.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - At exactly 1000 ps every ``cfg_clk`` edge of the bench falls 870 ps
       after a ``core_clk`` edge (4000 ps is four core periods), so every
       register transfer and every reset sweep across the crossing sees one
       phase and one synchronizer latency. At 900 MHz the edges walk across
       the core cycle.
     - serious
     - The speed grade's register-port and reset runs put
       ``+period_ns=1.007`` ahead of the period that sign-off appends
       (within sign-off's 1%, not a divisor of 4000 ps). The workload run
       keeps 1000 ps.
     - Bench runs ``reset_traffic``, ``reset_access,test_mode`` and
       ``tables`` of the speed grade at 1007 ps (``eco/1g/bench.patch``),
       passed in sign-off's bench check of both speed-grade levels at
       commit 9b6a7d6, of the top again at commit e674ac1, and of both in
       release run ``release_1_1`` (commit b65552a).
   * - S2
     - The slice limits kept 3.0 and 1.2 mW of macro power, stated for
       900 MHz, so the drop analysis at 1.0 GHz would leave out 2.8 mW a
       slice. Scaled by 1.11, the slice's 0.93% becomes about 1.03%, over
       its 1.0% share.
     - moderate
     - Macro power 3.34 and 1.34 mW in the speed grade's slice limits, and
       the 3% shared as 1.2% in the slice and 1.8% at the top.
     - Sign-off ir check of both speed-grade levels and the summed-drop
       check, all passed in release run ``release_1_1`` (commit b65552a):
       the slice 1.004% and 1.035% against 1.2%, the top VDD 1.014% and
       VSS 0.763% against 1.8%, the sum (``make check-ir-sum-1g``) VDD
       2.048% and VSS 1.767% against 3%. First passed in runs
       ``speed_1g_a`` and ``speed_1g_b``.
   * - S3
     - sign-off holds port registers within the larger of 5% of the period
       and 30 ps of the level's mean clock arrival, 50 ps at 1000 ps
       against 55.6 ps at 900 MHz. A pin-edge flop 51 ps from the top's
       mean passes at 900 MHz and fails at 1.0 GHz.
     - moderate
     - Each level's port registers are clocked within 45 ps of the level's
       mean arrival, new pin-edge flops included.
     - Sign-off clocks check of both speed-grade levels and the clock-tree
       check, passed in release run ``release_1_1`` (commit b65552a): the
       slice's 230 port registers within 9.2 ps of the mean at SS, the
       top's 338 core port registers within 10.6 ps. First passed in runs
       ``speed_1g_a`` and ``speed_1g_b``.
   * - S4
     - Folding the reset term into a flop at every top output would keep
       ``reg_ack`` high until the third config edge after ``cfg_rst_n``
       falls (the bench expects it low there), and the core outputs would
       keep no cycle to spare.
     - moderate
     - The AND with the synchronized reset stays after each output flop.
       Its reset term comes from the synchronizer's last stage, never
       through an extra flop (the parallel copies of the last stage that
       this fix first allowed are withdrawn by S6). ``reg_ack`` is not
       changed.
     - Bench runs ``reset_access,test_mode`` on the speed grade's RTL and
       netlists (see S6).
   * - S5
     - A minimum core reset of 16 cycles lasts 16.0 ns at 1.0 GHz, which
       does not outlast four ``cfg_clk`` cycles. ``reset_access`` then
       failed at 1000 and 1007 ps ("core reset 7 cycles into a write of
       CTRL: register 0000 reads 00000000, expected 00000001") and passed
       at 1020 ps and above: the access was performed before the reset,
       the front end saw its acknowledge after it, and the write was lost.
     - serious
     - The speed grade's minimum core reset is 18 cycles of ``core_clk``
       (18 ns), derived in the design specification under Minimum reset
       lengths, and its bench patch applies it.
     - Bench run ``reset_access,test_mode`` of the speed grade at 1007 ps
       with the 18-cycle reset, passed at commits 9b6a7d6 and e674ac1 and in
       release run ``release_1_1``. The run at
       1000 ps with 18 cycles has not been made in this project.

   * - S6
     - The speed grade fed the output gates of ``win_ready``,
       ``meta_valid`` and ``match_valid`` from parallel copies of the core
       reset synchronizer's last stage, so its first stage fed three flops.
       sign-off's crossings check failed the top on it ("stage 1 of 2
       (u_core_reset.first_n_reg) must feed one flip-flop of its own clock
       and nothing else"). The copies' loads and wires shorten the first
       stage's resolution time, and copies placed apart can resolve a
       cycle apart.
     - serious
     - The first stage feeds the last stage only. The last stage drives
       one kept test bypass gate per pin group and one into the core's
       reset distribution, so the output branches carry none of the reset's
       fan-out. Rejected: a synchronizer per pin group (the groups would
       release on different cycles) and a third stage (the ports would go
       quiet one edge late).
     - Sign-off crossings check of ``lobelia_dpi_1g`` with no pending row,
       bench runs ``reset_access``, ``reset_traffic`` and ``test_mode`` on
       the speed grade's RTL and netlist, and output setup at SS of the
       three ports in the speed grade's top sign-off.

Final revision cases
--------------------

Each case of the final revision is a test of its bench, run in the run
named (``+test`` lists the tests in order). Results are those of the final
bench at commit 42ba314 and of the final slice's sign-off bench. The last
row is not a bench run but the equivalence proofs of the survivors that the
final revision's mutant draws left, run at commit 02ca073.

.. list-table::
   :header-rows: 1
   :widths: 45 35 20

   * - Case
     - Run
     - Result
   * - A limit per rule in each of the sixteen tag groups, the match at the
       limit kept and the one past it dropped
     - ``depth_drop,depth_limit,depth_random``
     - pass
   * - R14: largest limit 100 and a window at offset 64; largest limit 127
       with windows that end at bytes 127 and 128
     - ``depth_drop,depth_limit,depth_random``
     - pass
   * - Depth writes under traffic (refused with ``table_error``) and across
       a core reset (kept, R7)
     - ``depth_reset,depth_ack``
     - pass
   * - A depth write acknowledged only after it has landed in every slice
       (R12)
     - ``depth_reset,depth_ack``
     - pass
   * - Sustained workload, at most 4.5 cycles a window
     - ``workload``
     - 4.036
   * - Uncontended latency, at most 80 cycles
     - ``latency``
     - 77
   * - Every base test with the limits at their maximum
     - the other runs
     - pass
   * - The final draws' mutant survivors decided on the final RTL
     - ``make mutant-proofs-final``
     - 11 of 11 proved
