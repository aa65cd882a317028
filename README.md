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

<img src="runs/lobelia_dpi_rebuild.png" width="360" alt="routed top level: eight slices around the spine">

The specification is the [Design specification of lobelia-dpi](doc/plan.rst),
the ports and registers are in [Interface of lobelia-dpi](doc/interface.rst),
and the review of the plan is in [Design review](doc/design_review.rst). Run
records are in [Run records](runs/index.rst).

## Status

The design is **not signed off**. `dpi_slice` gives `SIGNOFF PASS` at its own
level (run `dpi_slice_signoff`, commit 3d85d03). The top level `lobelia_dpi`
is rebuilt from the frozen RTL in the die fixed at RTL freeze, 572 by 286 um,
routed with no violations and streamed to GDS (run `lobelia_dpi_rebuild`,
commit 6c8b73f). Its sign-off result is in
[lobelia_dpi rebuild in the frozen die](runs/lobelia_dpi_rebuild.rst), and
each miss stands in `signoff/pending`. Figures below name the run and commit
that made them.

| Target | Limit | Measured | Run (commit) |
|---|---|---|---|
| Throughput on the workload | at most 4.5 cycles a window | 4.036 | `lobelia_dpi_rebuild`, bench (6c8b73f) |
| First beat to `meta_valid`, uncontended | at most 80 cycles | 77 | `lobelia_dpi_rebuild`, bench (6c8b73f) |
| Setup and hold of the slice, extracted | no negative slack | setup +134.3 ps SS, hold +18.6 ps SS and +8.2 ps FF | `dpi_slice_signoff` (3d85d03) |
| Setup of the top, extracted | no negative slack | +75.1 ps SS | `lobelia_dpi_rebuild` (6c8b73f) |
| Hold of the top, extracted | no negative slack | `func` +31.2 ps SS, +8.6 ps FF; `shift` +3.3 ps SS, +4.9 ps FF | `lobelia_dpi_rebuild` (6c8b73f) |
| Flat timing, both levels | no negative slack | setup +36.8 ps SS, hold +8.2 ps FF, crossing in `shift` +3.3 ps | `flat_timing` on the final pair (6c8b73f) |
| Insertion and skew in a slice | 350 ps and 80 ps | 205.8 ps and 29.6 ps at SS | `check-clock-tree` (6c8b73f) |
| Port to the eight slice clock pins | 230 ps, within 10 ps | 180.6 to 183.4 ps at SS | `lobelia_dpi_rebuild` (6c8b73f) |
| Insertion and skew over the block | 595 ps and 100 ps | 404.4 ps and 68.8 ps at SS, flat | `flat_timing` on the final pair (6c8b73f) |
| Clock slew | at most 60 ps at TT (signoff) | 76.3 ps on 7 `cfg_clk` register pins | `lobelia_dpi_rebuild` (6c8b73f) |
| SLVT share | at most 28% | 9.95% flat | `check-slvt` (6c8b73f) |
| Flat utilization | 50% | 50.38% at 572 x 286 um | `check-utilization` (6c8b73f) |
| Channels between slices | at most 12 um | 11.88 um | `check-channels` (6c8b73f) |
| Routing layers | M6 slice, M7 top | M1 to M6 in the slice, M2 to M7 at the top | `dpi_slice_signoff`, `lobelia_dpi_rebuild` |
| Static IR drop | 3% per rail (1% slice, 2% top) | VDD 0.93% + 0.91% = 1.84%, VSS 0.90% + 1.13% = 2.04% | `check-ir-sum` (6c8b73f) |
| DRC of the top's GDS | no class beyond a stock block's | no judged marker on the 337 of 1,682 windows that signoff drew | `lobelia_dpi_rebuild` (6c8b73f) |
| Cells | about 27,000 a slice, 231,000 in all | 26,926 a slice and 241,127 in all, routed | `check-slvt` (6c8b73f) |
| Mutants caught, top draw | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | `lobelia_dpi_rebuild` (6c8b73f) |
| Mutants caught, slice draw | 26 of 30, 14 of 20 in control | 26 of 30, 20 of 20 | `dpi_slice_signoff` (3d85d03) |
| Coverage | 90% of lines and branches | 100% and 100% | `lobelia_dpi_rebuild` (6c8b73f) |

Closed: the specification with the review's findings R1 to R14 and their
tests, the reference model, the full-size RTL, the top-level testbench with
twelve runs, constraints for both levels and both modes, both levels through
scan, clock tree, routing and GDS from committed files, the slice's
`SIGNOFF PASS`, the top's sign-off run with every miss listed, flat timing
over both levels, the scan shift simulation of all 19 chains on the final
netlists, and the project's own checks, all passing on the final pair, with
their self-test (10 of 10 bad inputs caught).

Open, with the reason:

- The top's clock slew: seven `cfg_clk` register pins of the register port,
  at the north edge, see 76.3 ps at TT against signoff's 60 ps, because their
  leaf buffer stands in the spine about 78 um away. Moving it to its sinks
  on the routed top is the next change.
- DRC of the top was judged on the 337 of its 1,682 windows of 10 um that
  signoff drew, and the other windows were not checked.
- Hold in `shift` is +3.3 ps at SS, within the rounds' 5 ps margin but with
  little to spare, and the repair on the global routes buffers most scan
  paths (3,119 hold buffers), because the flow times them with `scan_en`
  free at a 20 ps margin.
- `make signoff` has not been run as one command from a clean checkout.
  Its steps were run one at a time on the build of commit 6c8b73f, with the
  slice's stages and sign-off reused from commit 3d85d03, whose inputs are
  unchanged.
- The final revision is not built.

## RTL freeze

The RTL is frozen at commit 1d09de3. After it, an RTL change needs a reason
from a report, a review or a failing test. The measured flat areas, from the
routed slice and the top after its clock tree (`check-utilization`), are:

| Item | Area |
|---|---|
| Standard cells, 8 slices and the top | 31,758 um2 (8 x 3,545 + 3,401) |
| Macros, 64 banks and 8 window buffers | 46,816 um2 |
| Total | 78,574 um2 |

At 50% the core needs 157,150 um2. With width twice height and the top's
core inset of 3.78 um, that is a die of about 572 by 286 um. The final
revision's 8% more logic then gives about 51.5%. The top is laid out in
this die, and the final pair measures 50.38% (`check-utilization`).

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
failing on a bad input. The final revision's slice is laid out in the base
slice's outline, so its floorplan waits for the base slice. With
`make signoff RELEASE=1` every `signoff run` applies the release bars. The
whole command takes hours and runs outside CI.

The checks also run on their own. `make checks` runs them on the base
revision, and `make checks-final` on the final revision's sources, databases
and sign-off reports, writing into `build/checks_final`.
`make check-selftest-final`, `make flat-timing-final` and
`make flat-timing-fails-final` are the final revision's self-test and flat
timing. Like the base checks, they start no flow stage, and a missing input
fails them.

Results are written under `build/`, which you can point at any folder.
