# lobelia-dpi

lobelia-dpi is the payload scanner of a security switch. It matches packet
payloads against a DFA in 64-byte windows, one window for each recirculation
pass, with the DFA state and byte offset carried in the packet's metadata so
that a match can span windows. Eight identical slices `dpi_slice` each hold
two scan engines with four 256x64 transition banks apiece, a 64x64 window
buffer, a class map, a match reporter and the metadata update. The top level
`lobelia_dpi` dispatches windows over four column links, merges metadata in
arrival order, arbitrates match records and holds the register port. The
block is implemented in ASAP7 at 900 MHz, with 72 SRAM macros, and as a
speed grade at 1.0 GHz in the same outlines and pins.

<img src="runs/release_1_0c_top.png" width="360" alt="routed top level of release 1.0: eight slices around the spine">

The specification is the [Design specification of lobelia-dpi](doc/plan.rst),
the ports and registers are in [Interface of lobelia-dpi](doc/interface.rst),
the integration notes in [Integration notes](doc/integration.rst), and the
review of the plan is in [Design review](doc/design_review.rst). Run records
are in [Run records](runs/index.rst).

## Status

Release 1.1 is commit 6038e75, from run [release_1_1b](runs/release_1_1b.rst):
one `make signoff RELEASE=1 THREADS=8` from a clean checkout on a new
machine rebuilt the base revision, the final revision and the speed grade
at 1.0 GHz at both levels, ran `signoff run --release` on all six
configurations and every own check of the three revisions, in 4 h 23 min.
96 of its 97 steps passed:

- `dpi_slice`, `dpi_slice_final`, `lobelia_dpi`, `lobelia_dpi_final` and
  `dpi_slice_1g`: `SIGNOFF PASS`, signed off in the run.
- `lobelia_dpi_1g`: every check passed but crossings, whose one failed
  item is a 'tool:' row of `signoff/pending` (below); under `--release`
  the row fails, so its verdict is `SIGNOFF FAIL` and it is not signed
  off.

Every own check of the three revisions passed in the run, each with its
self-test. Every figure equals that of the earlier run of release 1.1,
[release_1_1](runs/release_1_1.rst) (commit b65552a, whose RTL,
constraints and flow 6038e75 keeps unchanged), and the base and final
revisions' figures equal those of release 1.0. The table's figures come
from `release_1_1` at b65552a and were reproduced by `release_1_1b` at
6038e75. In `release_1_1` the final top's sign-off was killed for want of
memory with three top sign-offs side by side; `scripts/signoff_all.sh`
now runs at most two at a time, and `release_1_1b` is the first whole
run with that limit.

Release 1.0 is commit ab694eb, from run [release_1_0e](runs/release_1_0e.rst),
which rebuilt both revisions at both levels from one clean checkout with
`make signoff RELEASE=1` and ran `signoff run --release` on all four
configurations and every own check of both revisions:

- `dpi_slice`: `SIGNOFF PASS`, signed off.
- `dpi_slice_final`: `SIGNOFF PASS` with its `[frozen]` outline, pins and
  pin order, signed off.
- `lobelia_dpi`: `SIGNOFF PASS`, signed off.
- `lobelia_dpi_final`: `SIGNOFF PASS` with its `[frozen]` outline, pins and
  pin order against the base top, signed off.

Every own check of both revisions passed in that run, with its self-test
(12 bad inputs each): four-state simulation, SLVT share, flat utilization,
channels, flat clock insertion and skew, IR sum, scan shift of every chain,
and flat timing in both modes at every corner. `signoff/pending` is empty.

Commit ab694eb replaces commit ce14c76 (run `release_1_0d`), which signed
off every level too, but whose final top's eight slice clock pins were
17.1 ps apart at SS, over the plan's budget of 10 ps (review R28). Each
top's flow now trims its trunk's column buffers by threshold flavour on
the routed database, ahead of the hold rounds, and the pins are 5.7 ps
apart at SS and 8.0 ps at FF in the final top, 0.6 and 4.2 ps in the base
top. The slices and both routed tops came out byte for byte as in
`release_1_0d`. Earlier release runs each left something open. In
`release_1_0` (commit d71cc47) the final top missed hold in scan shift
after its hold round's router moved the top's clock trunk (review R24); the
rounds now route only the nets that they changed, in a session that holds
every other wire. In `release_1_0b` (commit bbde019) that session's router
left two corner spacing markers against held wires in the base top (review
R25), and the final pair's flat timing missed hold by 2.3 ps at a reset
input whose flat budget counts from a reference 7.1 ps earlier than the
top's own (review R26); each round's routes are now checked against every
neighbour, and input port paths are repaired with 10 ps more hold. In
`release_1_0c` (commit a754937) the final slice's worst byte loop path was
2.1 ps longer than the base's (review R27); each setup repair of the final
slice now bounds the loop by the base's routed figure. Release 1.1
reproduced every figure of `release_1_0e` for both revisions.

| Target | Limit | Base revision (release_1_1 at b65552a, equal in release_1_1b at 6038e75) | Final revision (release_1_1 at b65552a, equal in release_1_1b at 6038e75) | Speed grade, 1.0 GHz (release_1_1 at b65552a, equal in release_1_1b at 6038e75) |
|---|---|---|---|---|
| Throughput on the workload | at most 4.5 cycles a window | 4.036 | 4.036 | 4.036 |
| First beat to `meta_valid`, uncontended | at most 80 cycles | 77 | 77 | 77 |
| Setup of the slice, extracted, SS | no negative slack | +150.5 ps | +122.6 ps | +35.5 ps |
| Hold of the slice, extracted, FF | no negative slack | +6.3 ps | +6.2 ps | +5.7 ps |
| Setup of the top, extracted, SS | no negative slack | +47.5 ps | +47.4 ps | +17.5 ps |
| Hold of the top, extracted | no negative slack | `func` and `shift` +2.1 ps FF | `shift` +5.0 ps SS, `func` +7.6 ps FF | `func` and `shift` +6.5 ps FF |
| Flat timing, both modes, SS, TT, FF | no negative slack | setup +50.6 ps SS, hold +2.1 ps FF | setup +38.0 ps SS, hold +5.0 ps SS (`shift`) | setup +27.8 ps SS, hold +5.7 ps FF |
| Worst byte loop path of the slice, SS | final no longer than base | 658.2 ps from the bank clock pin (418.4 ps from read data) | 645.3 ps (405.5 ps) | 642.4 ps (402.6 ps) |
| Insertion and skew in a slice, SS | 350 ps and 80 ps | 205.4 ps and 29.2 ps | 238.2 ps and 36.4 ps | 244.9 ps and 46.4 ps |
| Port to the eight slice clock pins, SS | 230 ps, within 10 ps (budget) | 224.4 to 225.0 ps | 209.9 to 215.6 ps | 213.1 to 216.6 ps |
| Insertion and skew over the block, SS | 595 ps and 100 ps | 443.4 ps and 42.8 ps | 466.2 ps and 54.5 ps | 472.9 ps and 61.3 ps |
| Clock slew at clock pins, SS | at most 60 ps | slice 37.5 ps, top 41.0 ps | slice 37.1 ps, top 35.4 ps | slice 37.4 ps, top 34.0 ps |
| Clock slew at every tree pin, SS | at most 60 ps (own) | slice 49.7 ps, top 45.9 ps | slice 49.1 ps, top 49.9 ps | slice 49.8 ps, top 51.9 ps |
| SLVT share | at most 28% | 8.29% flat | 7.10% flat | 7.01% flat |
| Flat utilization | 50% base, about 54% final | 50.29% | 52.19% | 52.34% |
| Channels between slices | at most 12 um | 11.88 um | 11.88 um | 11.88 um |
| Outline and pins | final as base | 572 x 286 um, 124.2 x 116.1 um | slice and top: no change | slice and top: no change |
| Static IR drop, summed over the levels | 3% per rail | VDD 1.842%, VSS 1.589% | VDD 1.845%, VSS 1.591% | VDD 2.048%, VSS 1.767% |
| DRC of the GDS | no class beyond a stock block's | no judged marker | no judged marker | no judged marker |
| Cells | about 27,000 a slice, 231,000 in all | 26,704 a slice, 239,292 flat | 29,090 a slice, 260,354 flat | 29,465 a slice, 263,389 flat |
| Power, sign-off workload | none | 476.5 mW | 478.7 mW | 531.5 mW |
| Mutants caught, top draw | at least 85% and 70% in control | 28 of 30, 18 of 20 | 30 of 30, 18 of 20 | 30 of 30, 18 of 20 |
| Mutants caught, slice draw | at least 85% and 70% in control | 26 of 30, 20 of 20 | 26 of 30, 20 of 20 | 26 of 30, 20 of 20 |
| Coverage, lines and branches | 90% | slice 98.8% and 98.9%, top 100% and 100% | slice and top 100% and 100% | slice and top 100% and 100% |

The kit characterizes `fakeram_256x64` and `fakeregfile_64x64` at its
typical corner only (0.7 V, 25 C), and the flow uses that one view at SS,
TT and FF, with a 10% derate on the macros' delays and on their setup and
hold checks in the slice's constraints. The slice's setup and hold, the
worst byte loop path and the flat timing in the table cover paths into and
out of the banks and the window buffer, so they are estimates on the
typical view, and slow and fast views of the real memories are needed to
confirm them.

DRC is judged on the windows that sign-off draws (337 of 1,682 at a top, 36
of 156 in a slice). After the release run, sign-off's drc check drew four
more samples of each top and six more of each slice with `--seed` on the
release build, and every draw passed (run `release_1_0e`). The draws
overlap, and the windows that no draw covered were not checked. Release 1.1
judged only the windows of each level's default draw.

Closed:

- The specification with the review's findings R1 to R28 and their tests or
  runs, the reference model, the full-size RTL and the self-checking
  testbench (twelve runs), constraints for both levels and both modes.
- Release 1.0 (run `release_1_0e`, commit ab694eb): both revisions rebuilt
  at every level from one clean checkout with `make signoff RELEASE=1`, and
  every level of both revisions signed off in that one run, the final
  revision in the base's outlines and pins.
- The final slice's worst byte loop path is no longer than the base's
  (645.3 against 658.2 ps at SS, review R27, run `release_1_0e`): each of
  its setup repairs bounds every loop path by the base's routed figure.
- The eight slice clock pins of each top are within the plan's 10 ps at SS
  and FF (review R28, run `release_1_0e`): 0.6 and 4.2 ps apart in the base
  top, 5.7 and 8.0 ps in the final top, after the trunk trim. In
  `release_1_0d` the final top's were 17.1 ps apart at SS.
- The final top's pins, pin order and outline equal the base top's
  (review R22), and every clock tree pin of both levels and both revisions
  is within 60 ps at SS, TT and FF (review R23).
- Mutant survivors (review R18): every survivor of both draws of each
  revision is proved equivalent on that revision's own RTL, or changes only
  which engine takes a window, which the specification leaves free.
  `make mutant-proofs` runs the eleven proofs on the base RTL and
  `make mutant-proofs-final` on the patched final RTL. All 22 were proved
  on commit 02ca073 (22 and 26 minutes), and each proof fails on a bad
  input in its self-test. `make signoff` does not run them. The test enable survivor is proved on
  the RTL, where `scan_en` reaches nothing but the clock gates; its netlist
  form, the test enable of the slice's largest clock gate inverted, makes
  the scan shift simulation fail on every slice chain (the self-test's
  twelfth bad input, run in `release_1_0e`).
- `make handoff`, which writes GDS, LEF, Liberty at SS, TT and FF, netlist,
  SPEF for each corner and SDC for each mode of each level and revision,
  run on the release build of both revisions of release 1.0 (not on the
  build of release 1.1).
- Release 1.1's run (`release_1_1b`, commit 6038e75) signed off both
  revisions of release 1.0 again with every figure unchanged, and the
  speed grade's slice; `release_1_1` (commit b65552a) gave the same
  figures.

Open, with the reason (each also in `signoff/pending` where it is a miss):

- The hold rounds' route check (review R25) reports corner spacing
  markers that sign-off does not, between nets that no round routed; it
  acts only on markers that touch a net that the round routed, so such a
  marker could make a round route a net again without need.
- Hold passes with little margin at the top: +2.1 ps at FF in the base top
  (`link_data[177]` into the register port's read data) and +5.0 ps at SS
  in scan shift in the final top (the acknowledge synchronizer), both in
  `release_1_0e` and again in `release_1_1`.
- The mutant survivors that change only which engine takes a window (three
  in the base draws, two in the final) stay survivors.

### Speed grade at 1.0 GHz: release 1.1

The speed grade is the final revision with `core_clk` at 1000 ps, in the
base's outlines, pins and macros (levels `dpi_slice_1g` and
`lobelia_dpi_1g`, see Speed grade at 1.0 GHz in the design specification).
Release 1.1 is commit 6038e75, from run
[release_1_1b](runs/release_1_1b.rst): one `make signoff RELEASE=1
THREADS=8` from a clean checkout rebuilt the base, the final revision and
the speed grade at both levels, and ran `signoff run --release` on all six
configurations and every own check of the three revisions (96 of 97 steps
passed, 4 h 23 min). Its figures equal those of the earlier run
[release_1_1](runs/release_1_1.rst) (commit b65552a, 94 of 97 steps,
3 h 39 min), which are the speed-grade column of the table above.

- `dpi_slice_1g`: `SIGNOFF PASS` under `--release`, with its `[frozen]`
  outline, pins and pin order, signed off.
- `lobelia_dpi_1g`: every check passed under `--release` but crossings,
  whose one item is the 'tool:' row of `signoff/pending` (below), so the
  verdict is `SIGNOFF FAIL` with crossings as its only failed check, and
  the top is not signed off. `[frozen]` outline, pins and pin order
  passed. Setup +17.5 ps at SS, hold +6.5 ps at FF; the core outputs from
  the reset, which release 1.0's slacks less 111 ps put at about -64 ps,
  meet their budget with +60.9 ps.
- Every own check of the speed grade passed in the run, with its
  self-test (12 of 12 bad inputs caught): four-state simulation, SLVT
  share, flat utilization, channels, flat clock insertion and skew, clock
  slew at every tree pin at SS, TT and FF, IR sum, scan shift of all 19
  chains, flat timing in both modes at SS, TT and FF at 1000 ps, and the
  check of the reset copies with its bad input.
- Review S1 to S5 (design review, Speed grade findings): the register and
  reset runs at 1007 ps and the rest at 1000 ps (S1), the macro power and
  the drop shared as 1.2% and 1.8% (S2: slice 1.035%, top 1.014%, sum
  2.048% on VDD), port registers within 9.2 ps and 10.6 ps of their
  level's mean clock arrival against 45 ps (S3), the reset term from the
  synchronizer's last stage or a parallel copy (S4), and the 18-cycle
  minimum core reset (S5), each covered in `release_1_1`.
- `eco/1g/bench.patch` sets the 18-cycle minimum core reset and the core
  periods of the runs; sign-off's bench check passed on both speed-grade
  levels (4.036 cycles a window, 77 cycles of latency). CI runs the lock,
  design and bench checks of both speed-grade configurations, and the
  early check on both levels' synthesized netlists.
- `eco/1g/rtl.patch` gates `win_ready`, `meta_valid` and `match_valid`
  with copies of the core reset synchronizer's last stage, loaded from its
  first stage (review S4). Mutants on the speed grade's RTL: top 30 of 30
  and 18 of 20 in control, slice 26 of 30 and 20 of 20, coverage 100% of
  lines and branches; the eleven equivalence proofs of the survivors pass
  on the speed grade's RTL, each failing on its bad input
  (`make mutant-proofs-1g`, commit 0db3aa3).
- The base and final revisions, rebuilt in the same run with the flow
  files that they now share with the speed grade, came out with the same
  figures as in `release_1_0e`. The base signed off in the run. In
  `release_1_1` the final top's sign-off was killed by the kernel for
  want of memory while three tops' sign-offs and flows ran side by side;
  in `release_1_1b`, with at most two top sign-offs at a time, the final
  top signed off in the run.
- `make handoff-1g` wrote the speed grade's views (GDS, LEF, Liberty at
  SS, TT and FF, netlist, SPEF per corner, SDC per mode) from the build of
  `release_1_1` after that run, in 6 min 35 s at 4 threads; it was not
  run on the build of `release_1_1b`.

Open for the speed grade:

- Sign-off's crossings check cannot classify the core reset synchronizer
  whose first stage feeds the last stage and its copies (review S4): it
  takes a synchronizer only if each stage but the last feeds one flop. The
  item stands in `signoff/pending` as a 'tool:' row, with
  `make check-reset-copies-1g` in its place, so the top is at best
  `SIGNOFF OPEN`, and under `--release`, where nothing may be open, it
  fails. No run without `--release` was made of either release build.
- The copies for `win_ready` and `meta_valid` were placed beside the
  dispatcher and the metadata merge, 192 and 185 um from their west-edge
  pins, not at the pin edge that the review names; their paths meet their
  budgets (output setup +60.9 ps at SS for `win_ready`).
- Hold at the speed grade's top stands on the flows' 5 ps margin: +6.5 ps
  at FF on the register port's write data, +5.7 ps in the flat timing
  inside a slice.
- When its route check still names a net after three rounds, the hold
  rounds end with the line "hold still misses after 3 rounds", which
  names the wrong cause (seen in run `speed_1g_b`).
- Synthesis merges equal registers: the base and final tops' four column
  registers of the slices' core reset (`slice_reset_n_q`) came out as one
  flop, which drives all eight slices, and the speed grade's last reset
  stage merged with the copy for `win_ready`. Timing and the bench passed
  with both.

## RTL freeze

The RTL is frozen at commit 1d09de3. After it, an RTL change needs a reason
from a report, a review or a failing test. The one change since is the
record queue's headroom (commit f4ca225, review R19), which the new
`record_burst` test showed to lose records. The final revision changes the
RTL only through the patches in `eco/final`. The measured flat areas, from the
routed slice and the top after its clock tree (`check-utilization`), are:

| Item | Area |
|---|---|
| Standard cells, 8 slices and the top | 31,758 um2 (8 x 3,545 + 3,401) |
| Macros, 64 banks and 8 window buffers | 46,816 um2 |
| Total | 78,574 um2 |

At 50% the core needs 157,150 um2. With width twice height and the top's
core inset of 3.78 um, that is a die of about 572 by 286 um. The final
revision's 8% more logic then gives about 51.5%. The top is laid out in
this die, and the final pair measures 52.19% (`check-utilization`, run `release_1_0d`).

## Tools

The project needs these installed tools:

- `signoff`, the sign-off command that judges every level (only its
  `SIGNOFF PASS` counts as signed off),
- Yosys with `read_slang`, OpenROAD with OpenSTA, Verilator 5 and Icarus
  Verilog,
- KLayout with its Python module (`$PYTHON_EXE`) for layout pictures and GDS,
- the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`,
  which is read in place and never copied,
- GNU make, bash and Python 3.

## Use

The test command, which CI runs through `.ci/run`, is

    scripts/ci.sh

It runs the lock, design and bench checks of both levels and of both
speed-grade configurations, mutants and
coverage, the slice flow through global placement with its floorplan check
(and that check's failure on a flipped bank), and `signoff run --early` on
all six levels. The early check reads the placed slice's database and the
synthesized netlists of the other five levels (`lobelia_dpi`,
`dpi_slice_final`, `lobelia_dpi_final`, `dpi_slice_1g` and
`lobelia_dpi_1g`), each with its own sign-off configuration, and a
`SIGNOFF FAIL` or `SIGNOFF ERROR` fails its step. The five syntheses and
their early checks run in the background beside the other steps, on the
cores that `THREADS` (8 by default) leaves free, and are reported as steps
of their own at the end, with their logs in `build/ci`. The script
prints a closing line of passed and failed steps.

The flow runs by level and stage, and each stage reruns only when the content
of its inputs changes:

    make place-dpi_slice            # synthesis, floorplan, global and detailed placement
    make abstract-dpi_slice         # LEF and Liberty views of the slice for the top
    make place-lobelia_dpi          # the top, with the slice as a hardened block
    make check-floorplan-dpi_slice  # floorplan and scan targets of the placed slice

`make signoff` rebuilds the base, the final revision and the speed grade
(`REVISIONS="final 1g"` by default; `make signoff-1g` builds the base and
the speed grade only) from a clean checkout to GDS, runs
`signoff run` on the slice and then the top of each, and runs the project's
own checks on each: the four-state simulation, SLVT share, flat utilization,
channel widths, flat clock insertion and skew, the sum of IR drop, the scan
shift simulation, flat timing, and the self-tests that show each of them
failing on a bad input. The final slice's floorplan reads the base slice's
routed database, and the final top's floorplan copies the pins of the base
top's global placement, so each waits for its base. With `make signoff RELEASE=1` every
`signoff run` applies the release bars and compares its figures with
`runs/signoff.csv`. `make signoff RECORD=1` writes that file instead, and
the two cannot be combined. With two revisions the whole command took three to
five hours at 8 threads, and with three 3 h 39 min (run `release_1_1`) and, with at most two top sign-offs at a time, 4 h 23 min (run `release_1_1b`).
Each top's sign-off holds up to 16 GB of memory, and at most two run at a
time (`TOP_SIGNOFF_SLOTS`, after three side by side ran out of memory on
47 GB in that run). It runs outside CI.

The checks also run on their own. `make checks` runs them on the base
revision, and `make checks-final` on the final revision's sources, databases
and sign-off reports, writing into `build/checks_final`.
`make check-selftest-final`, `make flat-timing-final` and
`make flat-timing-fails-final` are the final revision's self-test and flat
timing. The speed grade's are `make checks-1g`, `make check-selftest-1g`,
`make flat-timing-1g` and `make flat-timing-fails-1g`, and `make handoff-1g` writes its views. Like the base checks, they start no flow stage, and a missing input
fails them. `make mutant-proofs`, `make mutant-proofs-final` and `make mutant-proofs-1g` run the
equivalence proofs of the mutant survivors on each revision's RTL, in about
half an hour each, and fail unless every proof is proved.

Results are written under `build/`, which you can point at any folder.
