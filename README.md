# lobelia-dpi

lobelia-dpi is the payload scanner of a security switch. It matches packet
payloads against a DFA in 64-byte windows, one window for each recirculation
pass, with the DFA state and byte offset carried in the packet's metadata so
that a match can span windows. Eight identical slices `dpi_slice` each hold
two scan engines with four 256x64 transition banks apiece, a 64x64 window
buffer, a class map, a match reporter and the metadata update. The top level
`lobelia_dpi` dispatches windows over four column links, merges metadata in
arrival order, arbitrates match records and holds the register port. The
block is implemented in ASAP7 at 900 MHz, with 72 SRAM macros.

<img src="runs/build_1_0_top.png" width="360" alt="routed top level: eight slices around the spine">

The specification is the [Design specification of lobelia-dpi](doc/plan.rst),
the ports and registers are in [Interface of lobelia-dpi](doc/interface.rst),
the integration notes in [Integration notes](doc/integration.rst), and the
review of the plan is in [Design review](doc/design_review.rst). Run records
are in [Run records](runs/index.rst).

## Status

Release 1.0 is not made yet. Run [build_1_0](runs/build_1_0.rst) rebuilt
both revisions at both levels from one clean checkout of commit eccf06d,
and its figures are recorded in `runs/signoff.csv` for the release to be
compared with. Its `make signoff` asked for `--release` and `--record`
together, which `signoff run` refuses, so each level's sign-off and the own
checks were run by hand on that build. The tops' hold rounds were run again
after a router stop (DRT-1231) was handled (commits e63d8eb and 7817b0d).

- `dpi_slice`: `SIGNOFF PASS` (build_1_0).
- `dpi_slice_final`: `SIGNOFF PASS`, with its `[frozen]` outline, pins and
  pin order (build_1_0).
- `lobelia_dpi`: `SIGNOFF PASS` (build_1_0).
- `lobelia_dpi_final`: `SIGNOFF FAIL` on `crossings` and `frozen`, every
  other check passing. The crossing entry for the depth index register was
  missing and is now listed (commit da6e4c2, rechecked PASS on the same
  build). The pins were placed by the pin placer and 402 of them differ from
  the base's. The floorplan now copies the base top's pins (commit c42b2f8),
  and the final top has not been rebuilt with it.

The release is the next clean `make signoff RELEASE=1`, after the final top
has been rebuilt with the base's pins.

| Target | Limit | Base revision (build_1_0) | Final revision (build_1_0) |
|---|---|---|---|
| Throughput on the workload | at most 4.5 cycles a window | 4.036 | 4.036 |
| First beat to `meta_valid`, uncontended | at most 80 cycles | 77 | 77 |
| Setup of the slice, extracted, SS | no negative slack | +150.5 ps | +122.6 ps |
| Hold of the slice, extracted, FF | no negative slack | +6.3 ps | +6.2 ps |
| Setup of the top, extracted, SS | no negative slack | +41.9 ps | +39.1 ps |
| Hold of the top, extracted, FF | no negative slack | `func` +9.7 ps, `shift` +3.7 ps | `func` +8.2 ps, `shift` +4.2 ps |
| Flat timing, both modes, SS, TT, FF | no negative slack | setup +42.6 ps SS, hold +3.8 ps TT | setup +49.1 ps SS, hold +4.2 ps FF |
| Insertion and skew in a slice, SS | 350 ps and 80 ps | 205.4 ps and 29.2 ps | 238.2 ps and 36.4 ps |
| Port to the eight slice clock pins, SS | 230 ps, within 10 ps | 214.5 to 218.9 ps | 217.2 to 226.3 ps |
| Insertion and skew over the block, SS | 595 ps and 100 ps | 438.3 ps and 47.6 ps | 480.4 ps and 61.4 ps |
| Clock slew at clock pins, SS | at most 60 ps | slice 37.5 ps, top 35.8 ps | slice 37.1 ps, top 30.9 ps |
| Clock slew at every tree pin, SS | at most 60 ps (own) | slice 49.7 ps, top 61.7 ps (miss) | slice 49.1 ps, top 65.4 ps (miss) |
| SLVT share | at most 28% | 8.29% flat | 7.11% flat |
| Flat utilization | 50% base, about 54% final | 50.29% | 52.19% |
| Channels between slices | at most 12 um | 11.88 um | 11.88 um |
| Outline and pins | final as base | 572 x 286 um, 124.2 x 116.1 um | slice PASS; top outline PASS, pins miss (402 moved) |
| Static IR drop, summed over the levels | 3% per rail | VDD 1.842%, VSS 1.589% | VDD 1.845%, VSS 1.591% |
| DRC of the GDS | no class beyond a stock block's | no judged marker | no judged marker |
| Cells | about 27,000 a slice, 231,000 in all | 26,704 a slice, 239,274 flat | 29,090 a slice, 260,238 flat |
| Power, sign-off workload | none | 476.5 mW | 478.8 mW |
| Mutants caught, top draw | at least 85% and 70% in control | 28 of 30, 18 of 20 | 30 of 30, 18 of 20 |
| Mutants caught, slice draw | at least 85% and 70% in control | 26 of 30, 20 of 20 | 26 of 30, 20 of 20 |
| Coverage, lines and branches | 90% | 100% and 100% | 100% and 100% |

DRC is judged on the windows that sign-off draws (337 of 1,682 at a top, 36
of 156 in a slice), and the other windows were not checked.

Closed:

- The specification with the review's findings R1 to R21 and their tests or
  runs, the reference model, the full-size RTL and the self-checking
  testbench (twelve runs), constraints for both levels and both modes.
- Both revisions rebuilt at every level from one clean checkout
  (`build_1_0`), with their figures recorded.
- The slices' clock trees meet 60 ps at every pin at SS (review R21), and
  every clock pin of both levels is within 60 ps at SS, TT and FF.
- The final revision's RTL drop as a patch set, with its bench (every test
  passing), its slice signed off in the base slice's outline and pins, and
  its top passing every check of its function, timing, layout and decks.
- Mutant survivors (review R18): four proved equivalent by
  `make mutant-proofs` (eight proofs), three left free by the
  specification.
- `make handoff`, which writes GDS, LEF, Liberty at SS, TT and FF, netlist,
  SPEF for each corner and SDC for each mode of each level and revision
  (run `build_1_0`, 19 min 20 s, every view of both revisions).

Open, with the reason (each also in `signoff/pending`):

- Release 1.0 has not been made.
- The final top's pins: the fix is in its floorplan and has not been built.
- One buffer input in each top's clock tree is over 60 ps at SS (base
  top 61.7 ps in the `cfg_clk` tree, final top 65.4 ps in the `core_clk`
  tree). Every clock pin is within 60 ps.
- The lost reset of `entry_valid_q` in the top's mutant draw is undecided:
  no test can show it and its slice miter did not close in 30 minutes, so
  `make mutant-proofs` fails.
- The byte loop of the final slice is 2.1 ps longer than the base's in this
  build (420.5 against 418.4 ps), with the same gates on it.
- The integration notes still quote the figures of run `base_signoff`.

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
this die, and the final pair measures 52.19% (`check-utilization`, run `build_1_0`).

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

It runs the lock, design and bench checks of both levels, mutants and
coverage, the slice flow through global placement with its floorplan check
(and that check's failure on a flipped bank), and `signoff run --early` on
the placed slice and on the synthesized top. It prints a closing line of
passed and failed steps.

The flow runs by level and stage, and each stage reruns only when the content
of its inputs changes:

    make place-dpi_slice            # synthesis, floorplan, global and detailed placement
    make abstract-dpi_slice         # LEF and Liberty views of the slice for the top
    make place-lobelia_dpi          # the top, with the slice as a hardened block
    make check-floorplan-dpi_slice  # floorplan and scan targets of the placed slice

`make signoff` rebuilds both revisions from a clean checkout to GDS, runs
`signoff run` on the slice and then the top of each, and runs the project's
own checks on each: the four-state simulation, SLVT share, flat utilization,
channel widths, flat clock insertion and skew, the sum of IR drop, the scan
shift simulation, flat timing, and the self-tests that show each of them
failing on a bad input. The final slice's floorplan reads the base slice's
routed database, and the final top's floorplan copies the base top's pins,
so each waits for its base. With `make signoff RELEASE=1` every
`signoff run` applies the release bars and compares its figures with
`runs/signoff.csv`. `make signoff RECORD=1` writes that file instead, and
the two cannot be combined. The whole command takes five to six hours at 8
threads and runs outside CI.

The checks also run on their own. `make checks` runs them on the base
revision, and `make checks-final` on the final revision's sources, databases
and sign-off reports, writing into `build/checks_final`.
`make check-selftest-final`, `make flat-timing-final` and
`make flat-timing-fails-final` are the final revision's self-test and flat
timing. Like the base checks, they start no flow stage, and a missing input
fails them.

Results are written under `build/`, which you can point at any folder.
