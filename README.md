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

<img src="runs/repairs_rebuild_top_final.png" width="360" alt="routed final top of run repairs_rebuild: eight slices around the spine">

The specification is the [Design specification of lobelia-dpi](doc/plan.rst),
the ports and registers are in [Interface of lobelia-dpi](doc/interface.rst),
the integration notes in [Integration notes](doc/integration.rst), and the
review of the plan is in [Design review](doc/design_review.rst). Run records
are in [Run records](runs/index.rst).

## Status

The RTL carries three repairs that no earlier release's layout has:

- register access after a core reset: the front end takes a request only
  while the core reports itself idle through a synchronizer of its own
  (commit a49184f, every revision);
- the final revision's first window after a core reset: the largest depth
  limit is a register loaded every cycle, and no window waits for it
  (commits 3f487b7 and 42ed742, final revision and speed grade);
- the speed grade's core reset synchronizer: its first stage feeds the last
  stage only, and test bypass gates of their own on the last stage gate
  `win_ready`, `meta_valid` and `match_valid` (commit a2e2b30).

Run [repairs_final](runs/repairs_final.rst) rebuilt the base and final
revisions with them from a clean checkout of commit 1696ffd on an empty
build folder (`make signoff THREADS=8 RECORD=1 REVISIONS=final`), and run
[repairs_rebuild](runs/repairs_rebuild.rst) the speed grade's slice from
commit 2d16100. Where each configuration stands:

| Configuration | Verdict | Run, commit |
|---|---|---|
| `dpi_slice` | `SIGNOFF PASS`, also under `--release` | `repairs_final`, 1696ffd; release run in `repairs_rebuild` from 5f61d63, same figures |
| `dpi_slice_final` | `SIGNOFF PASS`, also under `--release` | the same |
| `dpi_slice_1g` | `SIGNOFF PASS`, also under `--release` | `repairs_rebuild`, 2d16100; release run from 5f61d63 |
| `lobelia_dpi` | `SIGNOFF PASS` (with `--record`), with every own check and its self-test; its `--release` run was stopped with the session before its DRC windows ended, every other check having passed | `repairs_final`, 1696ffd |
| `lobelia_dpi_final` | `SIGNOFF PASS` (with `--record`), with every own check and its self-test; its `--release` run was stopped after 11 of its checks had passed, so it is not signed off under `--release` | `repairs_final`, 1696ffd |
| `lobelia_dpi_1g` | not routed, not signed off | `speed_1g_c`, 8519ec4 (flow as 5e43e0a) |

So the repaired design is signed off at both levels of the base and final
revisions, and at the slice level of the speed grade; the speed grade's top
is not signed off (below).

| Target | Limit | Base revision | Final revision | Speed grade, 1.0 GHz |
|---|---|---|---|---|
| Throughput on the workload | at most 4.5 cycles a window | 4.036 | 4.036 | 4.036 |
| First beat to `meta_valid`, uncontended | at most 80 cycles | 77 | 77 | 77 |
| Setup of the slice, extracted, SS | no negative slack | +150.5 ps | +120.3 ps | +16.7 ps |
| Hold of the slice, extracted, FF | no negative slack | +6.3 ps | +6.0 ps | +7.5 ps |
| Worst byte loop path of the slice, SS | final no longer than base | 658.2 ps | 629.7 ps | 646.8 ps |
| Static drop in a slice, VDD | with the top, 3% | 0.932% | 0.932% | 1.035% |
| Setup of the top, SS | no negative slack | +59.6 ps (sign-off) | +78.3 ps (sign-off) | +1.0 ps at global route (`speed_1g_c`) |
| Hold of the top | no negative slack | +6.7 ps FF (sign-off) | +6.0 ps FF (sign-off) | not routed |
| Flat timing, both modes, SS, TT, FF | no negative slack | passed, setup +59.5 ps SS, hold +6.3 ps FF | passed, setup +87.9 ps SS, hold +6.0 ps FF | not run |
| Port to the eight slice clock pins, SS | within 10 ps | 210.0 to 215.0 ps | 217.4 to 219.7 ps | not routed |
| Insertion and skew over the block, SS | 595 ps and 100 ps | 433.3 ps and 47.1 ps | 494.1 ps and 56.7 ps | not run |
| SLVT share | at most 28% | 8.14% flat | 7.57% flat | not run |
| Flat utilization | 50% base, about 54% final | 50.30% | 53.12% | not run |
| Static IR drop, summed over the levels | 3% per rail | VDD 1.842%, VSS 1.589% | VDD 1.848%, VSS 1.594% | not run |
| Cells | about 27,000 a slice, 231,000 in all | 26,704 a slice, 239,441 flat | 30,878 a slice, 274,521 flat | 30,795 a slice |
| Power, sign-off workload | none | 476.4 mW | 480.1 mW | slice 65.1 mW |
| Mutants caught, top draw | at least 85% and 70% in control | 27 of 30, 18 of 20 | 28 of 30, 18 of 20 | not run |
| Mutants caught, slice draw | at least 85% and 70% in control | 26 of 30, 20 of 20 | 26 of 30, 20 of 20 | 26 of 30, 20 of 20 |

The base and final figures come from run `repairs_final` at commit
1696ffd; the base figures equal those of `repairs_rebuild` (2d16100) to
every digit recorded. The speed grade's figures come from `repairs_rebuild`
at 2d16100, but its top's setup, which comes from `speed_1g_c` at 8519ec4.

The kit characterizes `fakeram_256x64` and `fakeregfile_64x64` at its
typical corner only (0.7 V, 25 C), and the flow uses that one view at SS,
TT and FF, with a 10% derate on the macros' delays and on their setup and
hold checks in the slice's constraints. The slice's setup and hold, the
worst byte loop path and the flat timing in the table cover paths into and
out of the banks and the window buffer, so they are estimates on the
typical view, and slow and fast views of the real memories are needed to
confirm them. DRC is judged on the windows of each level's default draw
only.

Closed:

- The specification with the review's findings and their tests or runs,
  the reference model, the full-size RTL and the self-checking testbench,
  constraints for both levels and both modes.
- The three repairs above, each in the RTL with its test passing on the
  RTL of every revision that has it (`reset_access`, `depth_reset`, run
  `reset_repairs`), and on the netlists of every level signed off here
  (sign-off's gatesim runs every bench run on the synthesized and final
  netlists).
- Every slice with the repairs, signed off under `--release`
  (`repairs_rebuild`, release runs from 5f61d63, with the figures that
  `repairs_final` gave again); the base and final tops with the repairs,
  signed off in `repairs_final`, each with every own check of its revision
  and the self-test (12 of 12 bad inputs caught in each).
- The final slice's worst byte loop path is no longer than the base's
  (629.7 against 658.2 ps at SS).
- The final top's three slew violators of run `repairs_signoff` are split
  by the hold rounds (commit f6074dd); in `repairs_rebuild` and
  `repairs_final` its rounds found no slew or load violation on the
  extracted wires.
- The hand-off views of both revisions are written from the build of
  `repairs_final` (`make handoff`), and the pins and outline in the final
  revision's LEF views equal the base's, as sign-off's frozen check found
  on the databases.
- Mutant survivors: those of the earlier draws are proved equivalent or
  change only which engine takes a window (see the Verification plan).

Open, with the reason (each also in `signoff/pending` where it is a miss):

- Neither top is signed off under `--release`. Both release runs of the
  build of `repairs_final` were stopped before their end for want of
  session time: the base top's with every check but DRC passed, the final
  top's after 11 checks had passed; neither had failed a check. The final
  top's recorded figures are those of commit 3962efe.
- The speed grade's top is not signed off. Its reset term of `match_valid`
  missed the 360 ps output budget in every layout up to
  `repairs_signoff_b` (-17.4 ps at global route), because the core reset
  synchronizer sits in the spine about 300 um from the east pin and was an
  SDFHx1 behind a weak bypass gate. With the registers sized, a buffer
  beside the bypass gate and the chain kept, run `speed_1g_c` met it at
  global route (+1.0 ps), but its detailed route was killed for want of
  memory, so the design row in `signoff/pending` stands.
- Two survivors of the latest draws are not equivalent and stay survivors:
  the table loader without its reset, and bit 7 of a largest-limit pair
  maximum in the final revision (Verification plan, Survivors of the latest
  draws). The tests that would catch them are written down but not in the
  bench, which is locked.
- In the final revision, a depth write dropped by a config reset during a
  core reset can leave `DEPTHn` reading the new limit while the slices keep
  the old one, since the register file writes its copy at the load's start,
  not gated by the core reset (seen in a directed sweep, 7 of 50 points);
  not repaired.
- Hold passes with little margin at the tops: +6.7 ps at FF in the base top
  and +6.0 ps in the final top, against the flow's 5 ps margin.
- The hold rounds' route check reports corner spacing markers that
  sign-off does not, between nets that no round routed.
- The mutant survivors that change only which engine takes a window stay
  survivors.

No ECO script or metal change is retired: the trunk trim, the slew split
and the hold rounds run in every top's flow, and every patch in `eco/`
is applied by the build.

### Earlier releases

Release 1.1 is commit 6038e75 (run [release_1_1b](runs/release_1_1b.rst)),
and release 1.0 is commit ab694eb (run [release_1_0e](runs/release_1_0e.rst)).
Both were laid out before the three repairs, so their layouts still have
these faults: a register access right behind one that a core reset met can
be acknowledged without being performed, or answered with another
register's data (every revision of both releases); the final revision's
first window after a core reset takes up to 87 cycles to `meta_valid`,
against 80 (the final revision of both, and release 1.1's speed grade); and
release 1.1's speed-grade top fails sign-off's crossings check on the core
reset synchronizer's parallel copies, so it was never signed off. Their run
records keep their figures.

### Speed grade at 1.0 GHz

The speed grade is the final revision with `core_clk` at 1000 ps, in the
base's outlines, pins and macros (levels `dpi_slice_1g` and
`lobelia_dpi_1g`, see Speed grade at 1.0 GHz in the design specification).
`eco/1g/rtl.patch` gates `win_ready`, `meta_valid` and `match_valid` with
test bypass gates of their own on the core reset synchronizer's last stage,
whose first stage feeds nothing else, and `eco/1g/bench.patch` sets the
18-cycle minimum core reset and the core periods of the runs.

`match_valid` has the shortest output budget of the three (360 ps from the
clock), and its reset term crosses about 300 um of the die. The top's
placement holds its output gate and port buffer at the pin, cuts the wires
into the gate with SLVT repeaters at most 80 um apart, drives the first
wire from a buffer beside the bypass gate, keeps those buffers from the
setup repair, and sizes the registers that start the paths to SDFHx4 in
SLVT (`flow/lobelia_dpi/place.tcl`, settings in
`flow/lobelia_dpi_1g/setup.tcl`). The attempts on `match_valid`, from the
run records `repairs_signoff`, `reset_repairs`, `repairs_signoff_b` and
`speed_1g_c`:

| Commit | Placement of the path | Placement | Global route |
|---|---|---|---|
| 6dc6e0c | free | +9.4 ps | -46.6 ps |
| eda99eb | synchronizer held 50 um east | +0.1 ps | not run |
| 0667167 | gate and port buffer held at the pin | -40.8 ps | not run |
| b7fe40b | and a repeater at least every 80 um | -5.2 ps | not run |
| 3c3467c | and every wire of the chain cut | -6.9 ps | -17.4 ps |
| 8519ec4 | and registers sized, buffer beside the gate, chain kept in SLVT | +6.5 ps | +1.0 ps (whole top) |

## RTL freeze

The RTL is frozen at commit 1d09de3. After it, an RTL change needs a reason
from a report, a review or a failing test. The one change since is the
record queue's headroom (commit f4ca225, review R19), which the new
`record_burst` test showed to lose records. The repairs since are those
that failing tests showed (`reset_access` and `depth_reset`): the register
crossing's idle report (commit a49184f, base RTL), the final revision's
largest-limit register (commits 3f487b7 and 42ed742, `eco/final/rtl.patch`)
and the speed grade's reset bypass gates (commit a2e2b30,
`eco/1g/rtl.patch`). The final revision changes the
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
