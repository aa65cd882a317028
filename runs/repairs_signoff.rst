repairs_signoff: all three revisions rebuilt after the register crossing, depth and reset repairs
=================================================================================================

``make signoff THREADS=8 RECORD=1`` ran once, in the background, from a
clone of commit eda99eb, to rebuild every level that the repairs of run
``reset_repairs`` change and to sign them off. ``RECORD=1`` writes each
configuration's figures to ``runs/signoff.csv`` instead of comparing them
with it, since the repairs move the figures; a release run then compares
with the new file. The base slice's sources are unchanged, so its stages
were copied from a build of the same inputs made just before the run;
synthesis ran again (its script had changed) and gave the same netlist, so
no later stage of the base slice ran again. Every other level was built
from nothing.

At 06:25, before the speed grade's top had started its floorplan, the clone
was moved to commit 6dc6e0c, which drops the hold of the speed grade's
reset synchronizer (see run ``reset_repairs``) and brings the proof files,
CI and documents. No stage that had run reads a changed file, and no stage
ran again for it.

Result
------

The run ended after 6 h 17 min with 77 of the 95 expected steps passed and 5
failed::

    signoff: 77 passed, 5 failed, 95 steps expected

================================= ======================================================
Step                              Result
================================= ======================================================
``dpi_slice-signoff``             ``SIGNOFF PASS``
``dpi_slice_final-signoff``       ``SIGNOFF PASS``
``dpi_slice_1g-signoff``          ``SIGNOFF PASS``
``lobelia_dpi-signoff``           ``SIGNOFF PASS``
``lobelia_dpi_final-signoff``     ``SIGNOFF FAIL``, electrical only (three pins over the
                                  slew limit, below)
``lobelia_dpi_1g-route-global``   failed, router error GRT-0229 (below), so the speed
                                  grade's top and its own checks did not run (13 steps)
``check-xsim-final``              failed, Icarus 13 aborted while compiling the final
                                  revision's ``dpi_depth_limits``
``check-xsim-1g``                 failed, the same abort on the speed grade's sources
``check-selftest-final``          failed, missed 1 (``xsim``, the same abort)
every other own check             passed: SLVT share, flat utilization, channels, flat
                                  clock tree, scan shift, IR sum and flat timing of the
                                  base and final revisions, and the base's self-test
================================= ======================================================

Icarus 13 aborts on the part select of the packed limit array in the
largest-limit function of ``dpi_depth_limits``. Commit 42ed742 names the
four limits of each group one by one. Both four-state simulations then pass,
and the final and speed-grade slice netlists come out byte for byte as in
this run, so no slice figure below changes with it.

Slices
------

The three slices signed off::

    SIGNOFF PASS dpi_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dpi_slice_final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dpi_slice_1g: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=================== ===================== ===================== =====================
Figure              ``dpi_slice``         ``dpi_slice_final``   ``dpi_slice_1g``
=================== ===================== ===================== =====================
Setup, SS           +150.5 ps             +120.3 ps             +16.7 ps
Hold, FF            +6.3 ps               +6.0 ps               +7.5 ps
Worst byte loop     658.2 ps              629.7 ps              646.8 ps
Placed cells        26,704                30,878                30,795
Static IR drop      0.932%                0.932%                1.035%
=================== ===================== ===================== =====================

The base slice's figures equal those of release 1.1. The final slice gained
1,788 cells over release 1.1 (29,090), most of them the fifteen 16-bit
comparators and their multiplexers of the largest-limit register, and its
setup fell from +122.6 to +120.3 ps. Its worst byte loop path is 28.5 ps
shorter than the base's. The speed grade's slice now has its worst setup
path on ``match_ready`` into the record count (+16.7 ps, against +35.5 ps
on ``meta_ready`` in release 1.1), and its worst hold path runs from the
largest-limit stage into a limit register's scan input (+7.5 ps at FF).

.. image:: repairs_signoff_slice_final.png
   :width: 300
   :alt: the routed final slice of this run

Tops
----

The base top signed off. The final top failed only its electrical check::

    SIGNOFF PASS lobelia_dpi: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF FAIL lobelia_dpi_final (not signed off): 29 passed; failed: electrical; not applicable: antenna, rebuilt, faults, record
    electrical slew/func/SS fail: 3 pins over; worst output423/A 0.34 ns (at most 0.32), _22154_/Y 0.3391 ns (at most 0.32)

======================================= ================== ===================
Figure                                  ``lobelia_dpi``    ``lobelia_dpi_final``
======================================= ================== ===================
Setup, SS, ``func``                     +59.6 ps           +78.1 ps
Hold, FF                                +6.7 ps            +6.0 ps
Hold, SS, ``shift``                     +43.8 ps           +16.3 ps
Placed cells                            25,809             27,496
Static IR drop, VDD                     0.910%             0.916%
Power, sign-off workload                476.4 mW           480.1 mW
Mutants, all and control                27 of 30, 18 of 20 28 of 30, 18 of 20
Lines and branches covered              100% and 100%      100% and 100%
======================================= ================== ===================

.. image:: repairs_signoff_top.png
   :width: 360
   :alt: the routed base top of this run, eight slices around the spine

The base top's worst setup path is the reset term of ``win_ready`` from the
core reset synchronizer's last stage (+59.6 ps). Its worst hold path is in
the metadata merge (+6.7 ps at FF). The final top's three slew violators
are the input of ``scan_out[2]``'s port buffer, ``output423/A`` (0.340 ns), at
the end of a long wire from a placement buffer, and two column link drivers, ``_22154_/Y`` and ``_22155_/Y`` (0.339 and
0.323 ns), each driving the same link bit into two slices. The hold
rounds' ``repair_design`` judges routed wires by wire load, and these three
nets pass there while they fail on the extracted wires. Commit f6074dd
makes every hold round split a routed wire that breaks a slew or load
limit on the extracted wires, with a buffer midway to its loads, and check
the limits in every round of both modes. Run ``repairs_signoff_b`` rebuilt
the final top's hold rounds with it.

The draws of both tops left two survivors that no earlier decision
covers: the table loader's reset lost (``u_table_load.active_q``, both
tops) and bit 7 of one largest-limit pair held at 0 (final top). Neither
is equivalent. A directed simulation of the top beside the golden RTL
showed each at the ports, and each stays a survivor until the bench runs
the test that the Verification plan gives for it (Survivors of the latest
draws), since the bench and its test inputs are locked.

Own checks of the base revision (all passed)::

    check_slvt: flat (8 x dpi_slice + lobelia_dpi)  239441 cells  19481 SLVT  8.14% (within 28%)
    check_utilization: top core 157114.3 um2, flat utilization 50.30% (band 45 to 55%)
    check_channels: 8 slices in 2 rows, widest channel 11.880 um
    check_clock_tree: ss slice: insertion 205.4 ps (at most 350), skew 29.2 ps (at most 80)
    check_clock_tree: ss slice clock pins: 210.0 to 215.0 ps
    check_clock_tree: ss block: insertion 433.3 ps (at most 595), skew 47.1 ps (at most 100)
    check_ir_sum: VDD: dpi_slice 0.932% (net) + lobelia_dpi 0.910% (net) = 1.842% (within 3%)
    check_ir_sum: VSS: dpi_slice 0.904% (net) + lobelia_dpi 0.685% (net) = 1.589% (within 3%)
    flat_timing: PASS, setup and hold met in every mode and corner (setup +59.5 ps SS, hold +6.3 ps FF)

The final revision's own checks passed on this run's final top, but that top
was replaced in run ``repairs_signoff_b``, where they ran again.

The speed grade's top: global route stopped
-------------------------------------------

The speed grade's top placed with setup +9.4 ps at SS (the reset paths to
``win_ready``, ``meta_valid`` and ``match_valid`` at +14.4, +12.0 and
+9.4 ps, on estimated wires) and built its clock tree, but its global route
stage ended with an error of the router during the setup repair::

    timing: ss setup wns -56.3 ps, tns -2351.0 ps, hold wns 27.2 ps, tns 0.0 ps
           0* |  ... |  -56.334 |     -118.9 |    -2342.1 |     94 | u_dispatch.columns\[0\].stage_q\[194\]_reg/SE
         116* |  ... |  -46.629 |      -46.6 |      -46.6 |     94 | match_valid
    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (995, 266) usage=65535 limit=3400

A usage of 65535 reads as a 16-bit count taken below zero. The edge lies at
the die's east boundary (gcell column 995), at the height of the east pins,
and the error came while the setup repair was working on ``match_valid``.
Its cause inside the router has not been found. The same
stage ran without error in release 1.1. The stage is deterministic at a
fixed thread count, so a rerun gives the same stop, and the stage script
is shared by all three tops, so no change to it could be made while the
other two tops were being built. The speed grade's top was therefore not
routed or signed off in this run.

The setup figures at global route also show the next problem. A session on
the clock tree database with a fresh global route gives the reset path to
``match_valid``, on the routed clock tree and global-route wires, at about
-47 ps (the -46.6 ps above)::

    core_sampled_n_reg/CLK   556.0
    core_sampled_n_reg/QN     81.1   637.1
    _21022_/Y (INVx3)         12.7   649.8
    _38288_/Y (AO21x2)        38.9   688.6   the output's bypass gate
    place4864/Y (BUFx6f)      41.5   730.2
    _37921_/Y (AND2x4)       100.8   831.0   the AND after match_valid's flop
    place4819/Y (BUFx6f)      35.2   866.1
    output316/Y (BUFx6f)      94.5   960.7   port buffer

The cells of the path stand at these places (um, the east pin at
x = 571.9)::

    core_sampled_n_reg   276.6 148.8     the synchronizer, in the spine
    _38288_ (AO21x2)     281.6 150.4     bypass gate of match_valid
    place4864            318.6 150.9
    _37921_ (AND2x4)     440.4 151.5     beside match_valid's output flop logic
    place4819            454.7 149.6
    output316            567.3 155.2     at the pin

The AND gate after ``match_valid``'s output flop stands with that flop's
logic 130 um from the pin, and the synchronizer 164 um further west, so the
path crosses about 300 um of the die with a weak scan flop (``SDFHx1``,
81 ps from clock to QN) at its start. In release 1.1 the parallel copy for
``match_valid`` stood 48 um from its pin.

To see whether the router's error depends on the buffer removal that the
repair's first iteration made (3 buffers removed), the stage was run once
more outside the flow, at 4 threads, on the same clock tree database with
``repair_timing -setup -repair_tns 100 -skip_buffer_removal``. It ran to the
end without the error, and the repair stopped with ``match_valid`` as the one
path left failing::

    final |  0 | 19 | 1 | 0 | 3 | +0.0% | -49.305 | -49.3 | -49.3 | 1 | match_valid
    [WARNING RSZ-0062] Unable to repair all setup violations.

The thread count differs from the flow's, so this does not prove the cause
of the error. The reset path to ``match_valid`` is the design problem to
solve next. Ways that follow from the figures are to hold ``match_valid``'s
output flop and AND gate at the pin edge, so that the long stretch is
driven from the bypass gate, and to drive it from a stronger last stage.

What failed or was not checked
------------------------------

- ``lobelia_dpi_1g``: not routed and not signed off (above), so its
  crossings check, the item that the reset repair is meant to close, has
  not run on a routed netlist, and the output budget of ``match_valid``
  misses by about 47 ps at global route.
- The speed grade's own checks that read its top (clock tree, IR sum, scan
  shift, flat timing and its self-test) did not run.
- ``lobelia_dpi_final``: not signed off in this run (three slew violators).
- The runs' ``--record`` rows went to the run's own clone, which was lost
  with its machine; ``runs/signoff.csv`` was not updated from this run.
