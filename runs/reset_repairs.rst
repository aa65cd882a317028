reset_repairs: register access after a core reset, first window after a core reset
===================================================================================

Two functional bugs came to light with two new testbench checks, and each
was repaired in the RTL before any layout was rebuilt.

- ``reset_access`` now ends with 192 table and class-map writes that a core
  reset meets at their acknowledge, each followed at once by a write and a
  read of ``TABLE_LO``, with ``reg_req`` held 0 to 20 ``cfg_clk`` cycles
  after ``reg_ack``.
- ``depth_reset`` (final revision and speed grade) checks the latency of the
  first window after the core reset that its last part applies.

Both benches ran with ``signoff run CONFIG --only bench`` (lock and design
too for the repaired RTL) on the three top configurations, whose benches
hold every run of the testbench. The runs before the repair used commit
5f250f6 with the new testbench files only.

Register access after a core reset
----------------------------------

Before the repair every revision failed ``reset_access``::

    base   fail run/test=reset_access: BENCH FAIL class-map write, core reset 22.0 ns after the
           request, reg_req held 1 cycles: next TABLE_LO read returned 029d85ab, expected 8b07eaa5
    final  fail run/test=reset_access,cases=cases: BENCH FAIL class-map write, core reset 22.0 ns
           after the request, reg_req held 1 cycles: next TABLE_LO read returned e96df759, expected 0bc1f22f
    1g     fail run/test=reset_access,test_mode,period_ns=1.007,cases=cases: BENCH FAIL table write,
           core reset 19.0 ns after the request, reg_req held 2 cycles: next TABLE_LO read returned
           30280fe4, expected 5b32a968

The front end took a new request whenever the synchronized core acknowledge
was low. A core reset clears that acknowledge, and the core then performs
the finished access again, because the front end's request is still high in
its synchronizer. While the repeat runs its acknowledge is low, so the front
end took the next request and completed it with the repeat's acknowledge and
read data. The next access was never performed. The 16-cycle minimum reset
did not guard against this, because the master may hold ``reg_req`` for any
time after ``reg_ack``.

The repair (commit a49184f) adds an idle report from the core
(``core_idle_q``, high in the cycle after the core has seen the request low
with no access in progress and its acknowledge low, held low by a core
reset) with its own two-flop synchronizer, and the front end takes a request
only while that report is high. The repeat after a core reset is kept as the
interface states it. The crossing entries of the three top configurations
name the new synchronizer's source, ``u_regs.core_idle_q_reg``.

With the repair every revision passes ``reset_access`` (16 of 16 bench
items in each)::

    base   [tb] reset_access: 85 of 192 writes acknowledged during a core reset, each followed at once by the next access
    final  [tb] reset_access: 83 of 192 writes acknowledged during a core reset, each followed at once by the next access
    1g     [tb] reset_access: 92 of 192 writes acknowledged during a core reset, each followed at once by the next access

The specification's Minimum reset lengths now gives the true need of the
crossing: the reset must outlast the two ``cfg_clk`` edges (8 ns) in which
the front end may still capture read data after it last sampled the core's
acknowledge high, plus a core cycle. To check the statement that 16 cycles
would also do at 1000 ps, the speed grade's bench was run once with its
minimum core reset set to 16 cycles in a copy of its patched testbench:
16 of 16 items passed, ``reset_access`` among them at 1007 ps. The speed
grade keeps 18 cycles, which its locked testbench patch applies.

The base top's mutant and coverage checks ran on the repaired RTL
(``signoff run signoff/lobelia_dpi.toml --only mutants,coverage``): both
passed, as CI runs them.

First window after a core reset
-------------------------------

Before the repair the final revision and the speed grade failed
``depth_reset``::

    final  fail run/test=depth_reset,depth_ack,cases=cases: BENCH FAIL first window after a core
           reset: metadata 87 cycles after beat 0, above 80
    1g     fail run/test=depth_reset,depth_ack,cases=cases: BENCH FAIL first window after a core
           reset: metadata 87 cycles after beat 0, above 80

The final slice held every window start until the walk that found the
largest depth limit had ended. The walk read the sixteen limits one a cycle
and restarted at every core reset, from the slice's own release, so it was
still running when the first window reached the slice. The repair (commit
3f487b7) replaces the walk by a register that two stages of four-way maxima
load from the sixteen limits in every cycle. It follows a depth write two
cycles later and is never cleared by a reset, and windows no longer wait for
it. Depth writes are taken only while the block is drained and disabled, so
no window can start in those two cycles. The byte loop does not pass through
it. After the repair::

    final  [tb] depth_reset: first window taken 4 cycles after the core reset ended, metadata 77 cycles after beat 0
    1g     [tb] depth_reset: first window taken 4 cycles after the core reset ended, metadata 77 cycles after beat 0

The speed grade's core reset synchronizer
-----------------------------------------

Sign-off's crossings check failed the speed grade's top because the first
stage of its core reset synchronizer fed the last stage and two parallel
copies of it, which gated ``meta_valid`` and ``match_valid``. The repair
(commit a2e2b30) lets the first stage feed the last stage only. The last
stage drives four test bypass gates (``dpi_reset_gate``), one into the
core's reset distribution and one for each output, and synthesis keeps the
four apart (``keep_modules``): each gate is synthesized as its own module and
flattened only after mapping, since otherwise the mapper shares one gate
among all loads. In the synthesized netlist the last stage
``core_sampled_n_reg`` drives, through its output inverter, the four
``AO21x2`` gates of the bypasses and nothing else.

The placement of the synchronizer was judged at detailed placement, on the
base slice's abstract in place of the speed grade's (the reset paths lie in
the top only), with three settings (SS, estimated wires, after the setup
repair of the placement stage)::

    setting                              sync at (um)    win_ready  meta_valid  match_valid  design WNS  global placement
    A  timing-driven placement           273.0 148.5     +33.8      +9.4        +9.4         +9.4        -35.7
    B  held 50 um east of the middle     336.0 143.1     +24.1      +13.0       +0.1         +0.1        -72.4
    C  held at the middle                286.0 143.1                                          +2.5        -81.2

Setting B shortened the east branch as meant, but the output flop of
``match_valid`` and its AND gate stand inside the spine and not at the pin,
so the long wire after the AND gate (131.6 ps through an ``AND2x6``) sets
the path, and holding the synchronizer made global placement worse for
everything around it. C was no better. The synchronizer is left to
timing-driven placement (commit 6dc6e0c), which put it in the spine 13 um
west of the middle, between both pin groups. The hold of setting B had been
committed at eda99eb and 467bdb7; its code in the top's placement script
stays unused by every level until it is removed after the sign-off run.

Bench before and after
----------------------

============================ ======================== ========================
Bench item                   Before (5f250f6 + tests) After (3f487b7 and later)
============================ ======================== ========================
``lobelia_dpi`` bench        15 of 16                 16 of 16
``lobelia_dpi_final`` bench  14 of 16                 16 of 16
``lobelia_dpi_1g`` bench     14 of 16                 16 of 16
First window after a reset   87 cycles (final, 1g)    77 cycles
============================ ======================== ========================

What was not checked here
-------------------------

- The slice configurations' benches, which run the workload only, and the
  netlist runs were not part of these runs; sign-off runs them on each
  rebuilt level.
- The equivalence proofs of the final revision's mutant survivors modelled
  the walk and had to follow the new RTL (see Survivors of the mutant
  check, in the verification plan).
