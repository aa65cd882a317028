speed_1g_b: the speed grade's top routed and signed off
=======================================================

The speed grade's top ``lobelia_dpi_1g`` was taken from the global route
of run ``speed_1g_a`` through detailed route, the trunk trim, the hold
rounds and the final stage, at 8 threads, on the same build folder, and
signed off with ``signoff run --record``. The slice ``dpi_slice_1g`` is
that of ``speed_1g_a``. The flow files are those of commit 376f7ef, and
for the second func round those of commit 553317c, which adds the repair
of ``scan_mode``'s net (below). Commit d8022e0 then moved that repair to
the global route, which this run did not build through. This is a
development run, not the release run of 1.1.

Stage wall times
----------------

=============================== ========== ==========================================
Stage                           Wall time  Note
=============================== ========== ==========================================
Detailed route                  23 min     no violation after the last pass
Trunk trim                      12 min     two column buffers swapped
Hold rounds, shift              45 min     two rounds
Hold round, func (first)        10 min     one round
Final database and GDS          4 min
Sign-off, first, ``-j 12``      39 min     ``SIGNOFF FAIL``: crossings, electrical
Hold rounds, func (second)      26 min     three rounds, with the repair of
                                           ``scan_mode``'s slew
Final database and GDS          4 min
Sign-off, second, ``-j 12``     36 min     ``SIGNOFF FAIL``: routing, drc; crossings
                                           open
Hold rounds, func (third)       52 min     a trial, stopped, not kept (below)
Sign-off, third, ``-j 10``      42 min     the second's database again, with
                                           ``--record``: the same verdict
=============================== ========== ==========================================

Detailed route and the hold rounds
----------------------------------

The extracted timing after detailed route was better than at global route,
as the tool notes lead one to expect: setup +18.8 ps at SS against +0.6 ps,
hold +10.0 ps at FF::

    timing: ss setup wns 18.8 ps, tns 0.0 ps, hold wns 35.2 ps, tns 0.0 ps
    timing: ff setup wns 173.3 ps, tns 0.0 ps, hold wns 10.0 ps, tns 0.0 ps
    clock: ss slice pins 206.5 to 218.8 ps, spread 12.3 ps
    clock: ff slice pins 136.7 to 147.3 ps, spread 10.6 ps

The slice clock pins were 12.3 ps apart at SS, over the plan's 10 ps. The
trunk trim swapped two column buffers' threshold flavour and brought them
to 3.7 ps at SS and 4.7 ps at FF::

    trim: clock_column_1 from BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_SL
    trim: clock_column_3 from BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_R
    trim: 2 flavour swaps, slice pins 3.7 ps apart at ss and 4.7 ps at ff

The shift round repaired 17 cells in its first round (hold -14.6 ps at FF
with the input ports' 10 ps of extra margin) and one in a second, after its
route check named five nets that broke a rule; it ended at +6.2 ps at FF.
The first func round changed two cells and ended at +17.6 ps setup at SS
and +6.2 ps hold at FF.

First sign-off: crossings and electrical
----------------------------------------

``signoff run signoff/lobelia_dpi_1g.toml -j 12 --record`` passed 28
checks, with setup +16.85 ps at SS and hold +7.2 ps, and failed two::

    FAIL  crossings    5 of 8 items passed, 117 s
            fail unlisted/func: 2 crossings with no [[crossing]] entry: cfg_rst_n (asynchronous) to u_cfg_reset.first_n_reg (cfg_clk), core_rst_n (asynchronous) to u_core_reset.first_n_reg (core_clk)
    FAIL  electrical   7 of 13 items passed, 669 s
            fail slew/func/SS: 7 pins over; worst _38193_/A2 1.557 ns (at most 0.32), _37808_/A1 1.251 ns (at most 0.32)
    SIGNOFF FAIL lobelia_dpi_1g (not signed off): 28 passed; failed: crossings, electrical; not applicable: antenna, rebuilt, faults, record

Electrical: the failing pins are the loads of ``scan_mode``, which the
constraints hold by case analysis in both modes, so no repair of the flow
saw its slew, and the port had no input buffer (the flow's port buffering
skips inputs under case analysis). In the final revision its loads were
the two reset synchronizers' test bypass gates near the south pins. The
speed grade's copies of the core reset's last stage have bypass gates of
their own at x = 183 and 532 um, so the net spans the die from the south
pin at x = 286 um. The func hold round now lifts the case analysis from
the inputs that a level names in ``flow/LEVEL/static_inputs.tcl`` (the
speed grade's top names ``scan_mode``, func value 0) for its slew and load
check and repair, and sets it again before the hold repair. The round is
a scripted ECO on the routed database, as the hold repair is.

The shift round was not run again after this change: the code that it
adds acts only in the func round, and the shift round's signature file was
renewed by hand to the new inputs, so that make did not rerun it. The
release run builds every stage from the committed files.

Crossings: synthesis named the first stage of each reset synchronizer
after the wire that the speed grade's patch gives it (``first_n``), so the
configuration's ``to`` names (``u_*_reset.sync.stage[*]_reg``) matched
nothing, and the core reset's crossing was not taken as a synchronizer.
The names now follow the netlist. With them the configuration takes the
configuration reset, and the core reset fails for its structure::

    fail reset/core_rst_n: core_rst_n to u_core_reset.first_n_reg: stage 1 of 2 (u_core_reset.first_n_reg) must feed one flip-flop of its own clock and nothing else, and feeds u_core_reset.copies[0].copy_n_reg, u_core_reset.copies[1].copy_n_reg, u_core_reset.copies[2].copy_n_reg

The first stage feeds the parallel copies of the last stage that review
S4 calls for, and the crossings check has no scheme that takes a first
stage with more than one flop. The item stands in ``signoff/pending`` with
a reason that starts with 'tool:', and ``make check-reset-copies-1g``
checks the structure in its place (see Reset copies in the speed grade's
netlist, in the verification plan). Under ``--release``, where nothing may
be open, the item fails the speed grade's top.

The check found that synthesis merged the last stage with the copy for
``win_ready`` (``keep_registers`` keeps the three copies, not the last
stage), so one flop gates ``win_ready`` and drives the core reset's
fan-out, which the review allows (the reset term from the last stage or a
copy). The copies for ``win_ready`` and ``meta_valid`` were placed beside
the dispatcher and the metadata merge, 192 and 185 um from their west-edge
pins, and the copy for ``match_valid`` 48 um from its pin; their paths
meet their budgets.

Second sign-off: one corner spacing marker
------------------------------------------

The second func round repaired the slew of ``scan_mode`` (72 violations
with the case analysis lifted, 7 new or resized cells, none left on the
extracted wires). Its ECO route made the round route again a held net,
``net7747`` (a repair buffer's 83 um net), whose new route broke corner
spacing on M3 against a held leaf net of the clock tree,
``clknet_leaf_32_clknet_clock_delay_2``. The round's route check named it
after three passes in each of three rounds, and the rounds then stopped
with the routes kept; their last line reads "hold still misses after 3
rounds", which is wrong here, since hold was met and the cause was this
marker. The router of the ECO session does not judge corner spacing against
held wires (review R25). Sign-off found the same marker::

    FAIL  routing      4 of 5 items passed, 1633 s
            fail rules/Corner_Spacing/M3: 1 in .../routing/violations.txt: clknet_leaf_32_clknet_clock_delay_2 and net7747 at 387.027 152.106 um
    FAIL  drc          3 of 4 items passed, 2160 s
            fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (387.03, 152.11) in lobelia_dpi; stock blocks have none
    OPEN  crossings    7 of 8 items passed, 227 s
    SIGNOFF FAIL lobelia_dpi_1g (not signed off): 27 passed; failed: routing, drc; open: crossings; not applicable: antenna, rebuilt, faults, record

Every other check passed, electrical included (worst slew 311.6 ps at SS
against 320 ps). From its report: setup +16.9 ps at SS (``match_ready`` to
``match_data[37]``), hold +7.2 ps at FF in shift, +8.9 ps at FF in func;
338 core port registers within 10.1 ps of the mean clock arrival at SS
(review S3), 84 register-port registers within 37.1 ps; static drop VDD
1.014% and VSS 0.763% against the top's 1.8% (review S2); power 531.5 mW on
the workload at TT; gate simulation 24 of 24 items. The same database was
signed off once more with ``--record`` in an out folder of its own, after
the trial below, and gave the same verdict and figures; its 17 figures are
the top's rows in ``runs/signoff.csv``.

A trial let a round route such a held clock leaf net together with the net
that breaks a rule against it. In the next round the two were routed
together and the corner spacing went, but the leaf net's new route carried
same-net spacing and end-of-line markers in the route check through three
passes. The trial's third round stopped with a Tcl error, because the
round's script was edited while the round's session read it; the stage was
not run again, and the trial's code is not kept. For the trial too the
shift round's signature file was renewed by hand. The database of this
record is that of the second func round.

The cause is that the slew of ``scan_mode`` was repaired by an ECO on the
routed database at all. Since commit d8022e0 the top's global route repairs the slew of the
inputs that a level names in ``flow/LEVEL/static_inputs.tcl`` with their
case analysis lifted, ahead of detailed routing, so that the router lays
the new buffers' nets with every other net; the func round keeps its check
of the same nets on the extracted wires, and repairs only what is left.
This order has not been run to a routed database. A global route of the
speed grade's top from this run's clock tree database, at 4 threads in a
folder of its own, repaired 4 slew violations and 1 load violation with
11 buffers in 4 nets once the case analysis was lifted, had no overflow,
and after repair gave the same slack as in run ``speed_1g_a`` (+0.6 ps
setup at SS, +19.5 ps hold at FF) with 27,655 cells against 27,644::

    static inputs: repairing the slew of scan_mode
    [INFO RSZ-0034] Found 4 slew violations.
    [INFO RSZ-0036] Found 1 capacitance violations.
    [INFO RSZ-0038] Inserted 11 buffers in 4 nets.
    timing: ss setup wns 0.6 ps, tns 0.0 ps, hold wns 38.6 ps, tns 0.0 ps
    timing: ff setup wns 164.5 ps, tns 0.0 ps, hold wns 19.5 ps, tns 0.0 ps

The release run of 1.1 is the first to build it through sign-off.

Base and final revisions with the changed shared files
-------------------------------------------------------

The constraints and flow files that the base and final revisions share
with the speed grade changed (the period variable, the reading of several
SDC files, the synthesis option for kept registers). With the files of
commit 376f7ef, in a folder of its own, synthesis of all four base and
final levels gave netlists equal byte for byte to release 1.0's (run
``release_1_0e``), and the base slice's floorplan, global placement and
placement databases at 8 threads were equal byte for byte too. Nothing
later than placement was compared; the release run of 1.1 rebuilds both
revisions.

Worst paths
-----------

From the second sign-off's timing report and the flat timing (slack in ps):

.. list-table::
   :header-rows: 1

   * - Check
     - Slack
     - Path
   * - top setup, SS, func
     - +16.9
     - ``match_ready`` to ``match_data[37]_reg``: the input enters at
       610 ps and fans out through an OR2 and buffers to the match record
       registers' enables
   * - top output setup, SS
     - +60.4
     - ``u_core_reset.copies[0].copy_n_reg`` to ``win_ready``
   * - top hold, FF, shift
     - +7.2
     - ``u_regs.core_rdata_q[30]_reg`` to ``reg_rdata[30]_reg``
   * - top hold, FF, func
     - +8.9
     - ``reg_wdata[4]`` to ``load_field[4]_reg``
   * - flat setup, SS, func
     - +27.0
     - ``match_ready`` to ``match_data[37]_reg`` (the flat reference of
       ``core_clk`` is the mean over every register, the slices' included)
   * - flat hold, FF, func
     - +5.7
     - inside a slice

Own checks
----------

On the second func round's database and the second sign-off's reports,
with the slice of run ``speed_1g_a``:

- ``make check-slvt-1g``: 7.43% in the slice, 3.39% in the top, 7.01% flat
  (at most 28%). PASS.
- ``make check-utilization-1g``: 52.33% flat (band 45 to 55%). PASS.
- ``make check-channels-1g``: widest channel 11.880 um (at most 12). PASS.
- ``make check-clock-tree-1g``: block insertion 472.7 ps and skew 61.5 ps
  at SS (595 and 100 ps), slice 244.9 and 46.4 ps (350 and 80 ps); clock
  slew at every tree pin at most 51.9 ps at SS, TT and FF (60 ps). PASS.
- ``make check-scan-shift-1g``: all 19 chains shift as sent. PASS.
- ``make check-ir-sum-1g``: VDD 1.035% + 1.014% = 2.048%, VSS 1.004% +
  0.763% = 1.767% (3% per rail). PASS.
- ``make flat-timing-1g``: setup and hold met in both modes at SS, TT and
  FF at 1000 ps (915 s); ``make flat-timing-fails-1g`` fails on its bad
  inputs as it should. PASS.
- ``make check-selftest-1g``: 12 of 12 bad inputs caught (623 s). PASS.
- ``make check-xsim-1g``: no control output unknown after reset. PASS.
- ``make check-reset-copies-1g``: the first stage feeds three flops, the
  last stage, which also gates ``win_ready``, and the copies for
  ``meta_valid`` (185 um from its pin) and ``match_valid`` (48 um). PASS;
  its self-test catches the first stage read by the ``win_ready`` gate.
- ``make handoff-1g``: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF
  for each corner and SDC for each mode of both levels, in 464 s.

The database checks ran on the second func round's database; the check of
the reset copies and its self-test ran on it and on the first. Flat timing,
the IR sum and the self-test read the second sign-off's reports.

.. image:: speed_1g_b_top.png
   :width: 480
   :alt: routed speed-grade top: the top logic in the spine's west half between the slice rows
