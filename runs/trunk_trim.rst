trunk_trim: slice clock pins evened out by threshold flavour, on the routed tops
================================================================================

The final top's eight slice clock pins were 17.1 ps apart at SS in
``release_1_0d`` (13.6 ps at FF), against the plan's budget of 10 ps. The
record of ``release_1_0d`` times the cause: the trunk is balanced at the
clock stage on estimated wires without coupling, and routed, the west half
of the spine has up to 60% more capacitance than the east on wires of the
same length and layers. These trials run a trim on copies of that run's
routed tops, at 4 threads for the final top and 6 for the base top, at a
low priority beside other runs.

Change
------

A stage at the head of the shift hold repair (``flow/lobelia_dpi/trunk_trim.tcl``)
reads the routed top with its extracted wires, times the slice clock pins
at SS and FF without derates, and tries every choice of threshold flavour
(SLVT, LVT, RVT) for the four column buffers. It keeps the choice with the
smallest spread over both corners, with fewer swaps first among equals.
The column buffers drive the slice pins alone. A flavour twin keeps the
cell's footprint and pins, so no wire changes, and the hold rounds then
repair and route as before, from the trimmed database.

A first form also trimmed the repeaters and branch buffers, one swap at a
time. On the final top it reached 6.3 ps at SS and 6.1 ps at FF, but the
register trees hang from the branch nets, and with the east branch in RVT
the register of an output path (``u_core_reset.sampled_n_reg`` to
``meta_valid``) was clocked 17.8 ps later and the flow's setup fell from
+48.7 to +28.1 ps after the hold rounds. That form ran on a copy of
``release_1_0c``'s routed final top, the same database byte for byte, and
was dropped. One swap at a time also found
nothing on the base top, where the two columns of each half stand
together, so every choice is timed instead.

Trials
------

::

    lobelia_dpi_final  trim: slice pins 17.1 ps apart at worst over ss ff
                       trim: clock_column_1 from BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_SL
                       trim: clock_column_2 from BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_R
                       trim: clock_column_3 from BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_R
                       trim: 3 flavour swaps, slice pins 5.7 ps apart at ss and 8.0 ps at ff
    lobelia_dpi        trim: slice pins 9.8 ps apart at worst over ss ff
                       trim: clock_column_2 from BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_R
                       trim: clock_column_3 from BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_R
                       trim: 2 flavour swaps, slice pins 0.6 ps apart at ss and 4.7 ps at ff

The 81 choices took 21 minutes on the final top (at 4 threads, with the
machine loaded to 20) and 6 on the base top.

On the final top the hold rounds then ran as in ``release_1_0d`` and
changed one cell fewer::

    shift round 1: 5 cells, 10 nets, no rule broken, hold -3.0 ps (FF) with the port margin
    shift round 2: 1 cell, 2 nets, no rule broken, hold +6.3 ps (FF), +5.0 ps (SS)
    func round 1:  nothing to repair, hold +7.6 ps (FF)

``signoff run signoff/lobelia_dpi_final.toml`` (without ``--release``, at
``-j 4``) on the trimmed final top passed 29 checks and failed two,
``levels`` and ``record``, because the trial's build held no sign-off run
of the final slice: ``levels`` found no run that had judged the slice's
GDS, and ``power`` counted the top alone (10.3 mW against 478.8 mW
recorded). With ``release_1_0d``'s slice run copied in, ``signoff run
--only levels,power,record`` passed all three (478.66 mW, as in
``release_1_0d``)::

    SIGNOFF FAIL lobelia_dpi_final (not signed off): 29 passed; failed: levels, record; not applicable: antenna, rebuilt, faults
    PASS  power        4 of 4 items passed, 271 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       2 of 2 items passed, 0 s

================================ =========================== ===========================
Final top                        ``release_1_0d``            trimmed (trial)
================================ =========================== ===========================
Slice pins apart, SS             17.1 ps (201.6 to 218.7)    5.7 ps (209.9 to 215.6)
Slice pins apart, FF             13.6 ps                     8.0 ps
Top registers, SS                424.3 to 466.1 ps           424.1 to 466.2 ps
Setup, SS (sign-off)             +47.3 ps                    +47.4 ps
Hold (sign-off)                  +8.1 ps                     +5.0 ps
Hold cells changed in the rounds 7                           6
================================ =========================== ===========================

On the base top the first shift round changed 75 cells and routed 158
nets (71 and 150 in ``release_1_0d``), and its route check found rules
broken by 16 nets, which two more passes routed again with none left.
A second shift round changed 3 cells, and the func round routed one net
again. Sign-off on the trimmed base top, run the same way, passed 28
checks and failed ``levels`` and ``record`` for the same want of the
slice's run, and passed both with it copied in::

    SIGNOFF FAIL lobelia_dpi (not signed off): 28 passed; failed: levels, record; not applicable: frozen, antenna, rebuilt, faults
    PASS  power        4 of 4 items passed, 243 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       2 of 2 items passed, 0 s

================================ =========================== ===========================
Base top                         ``release_1_0d``            trimmed (trial)
================================ =========================== ===========================
Slice pins apart, SS             9.7 ps (215.1 to 224.7)     0.6 ps (224.4 to 225.0)
Slice pins apart, FF             8.6 ps                      4.6 ps
Setup, SS (sign-off)             +47.5 ps                    +47.5 ps
Hold (sign-off)                  +2.4 ps                     +2.1 ps
Hold cells changed in the rounds 73                          78
================================ =========================== ===========================

What was not checked
--------------------

- No release run has the trim yet. Its figures above are from trials on
  copies of ``release_1_0d``'s routed tops, with the stages run by hand in
  the order that make runs them.
- The trials' sign-off ran without ``--release`` and without the
  slices' own runs in their builds, so ``levels``, ``power`` and
  ``record`` ran again on their own once those runs were copied in.
- At FF the final top's pins stay 8.0 ps apart: the two halves differ by
  corner in a way that one flavour step of a column buffer cannot follow.
- The trim times 81 choices in one session, 21 minutes on the final top
  under load. A release run will give its time at 8 threads.
