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

<img src="runs/lobelia_dpi_place_skid.png" width="360" alt="placed top level: eight slices around the spine">

The specification is the [Design specification of lobelia-dpi](doc/plan.rst),
the ports and registers are in [Interface of lobelia-dpi](doc/interface.rst),
and the review of the plan is in [Design review](doc/design_review.rst). Run
records are in [Run records](runs/index.rst).

## Status

The design is **not signed off**. `dpi_slice` gives `SIGNOFF PASS` at its own
level (run `dpi_slice_signoff`, commit 3d85d03). The top level `lobelia_dpi`
is routed with no violations and streamed to GDS, but its layout comes from
the RTL before commit 1d09de3 and the die of 540 by 270 um. A signoff run on
it (run `lobelia_dpi_route`) passes bench, gatesim, equiv, lvs, routing,
clocks, sdc, constrained, power and mutants, and fails crossings (entries not
written yet), electrical (one pin at 0.321 ns against 0.32 ns), hold in
`shift` on the register crossing, the slice LEF (an older abstract), IR drop
(4.26% against the top's 2%) and rtl (the layout is older than the RTL).
Its drc, levels and record checks had not finished when these figures were
taken. Each miss stands in `signoff/pending`.
Figures below name the run and commit that made them.

| Target | Limit | Measured | Run (commit) |
|---|---|---|---|
| Throughput on the workload | at most 4.5 cycles a window | 4.036 | bench `+test=workload` (37d7706) |
| First beat to `meta_valid`, uncontended | at most 80 cycles | 77 | bench `+test=latency` (37d7706) |
| Setup at SS, slice, extracted | no negative slack | +134.3 ps | `dpi_slice_signoff` (3d85d03) |
| Hold at SS and FF, slice, extracted | no negative slack | +18.6 ps SS, +8.2 ps FF | `dpi_slice_signoff` (3d85d03) |
| Setup at SS, top, placed | no negative slack | +53.9 ps, estimated wires | `lobelia_dpi_place_skid` (1d09de3) |
| Setup and hold of the top, routed | no negative slack | setup met, hold in `shift` misses by 231 ps on the register crossing | `lobelia_dpi_route` (3d85d03, RTL before 1d09de3) |
| Insertion and skew in a slice | 350 ps and 80 ps | 239 ps and 30 ps at SS, routed | `dpi_slice_signoff` (3d85d03) |
| Port to the eight slice clock pins | 230 ps, within 10 ps | 190 to 191 ps at SS, estimated | `lobelia_dpi_cts` (3d85d03) |
| Insertion and skew over the block | 595 ps and 100 ps | 430 ps and 56 ps at SS, flat | `flat_timing` (3a7e067) |
| SLVT share | at most 28% | 10.0% flat after the clock tree | `check-slvt` (b2bd43c) |
| Flat utilization | 50% | 56.2% at 540 x 270 um | `check-utilization` (see RTL freeze) |
| Channels between slices | at most 12 um | 11.88 um | `lobelia_dpi_floorplan` (167688d) |
| Routing layers | M6 slice, M7 top | M1 to M6 in the slice, routed | `dpi_slice_route` (3d85d03) |
| Static IR drop | 3% per rail (1% slice, 2% top) | 0.93% in the slice, 4.26% at the top | `dpi_slice_signoff`, `lobelia_dpi_route` (3d85d03) |
| Cells | about 27,000 a slice, 231,000 in all | 24,444 a slice and 216,520 in all, placed | `runs/index.rst` |
| Mutants caught, top draw | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | `signoff --only mutants,coverage` (37d7706) |
| Mutants caught, slice draw | 26 of 30, 14 of 20 in control | 26 of 30, 20 of 20 | `dpi_slice_signoff` (3d85d03) |
| Coverage | 90% of lines and branches | 100% and 100% | `signoff --only mutants,coverage` (37d7706) |

Closed: the specification with the review's findings R1 to R14 and their
tests, the reference model, the full-size RTL, the top-level testbench with
twelve runs, constraints for both levels and both modes, the flow of both
levels through placement with scan chains stitched, the slice through
clock tree, routing, GDS and `SIGNOFF PASS`, the top's clock tree, flat
timing, the scan shift simulation of all 19 chains (on the placed netlists), and the project's own
checks with their self-test.

Open, with the reason:

- The top level's sign-off. Its layout must be rebuilt from the frozen RTL
  and in the die below, with crossing entries, a written hold exception for
  the register crossing in `shift`, and a grid and supply sources that hold
  the top's drop to 2%.
- Flat utilization is 56.2% in the die of 540 by 270 um. The die of the RTL
  freeze below gives 50%.
- Flat hold (run `flat_timing`, on the layout before the freeze) misses by
  6.7 ps at FF on window inputs, where the flat view moves the port reference
  to the slices' mean arrival, and in `shift` on the register crossing
  between the two clocks, which needs a constraint with its written reason.
- Slice hold at FF is +8.2 ps, short of the 10 ps margin that was planned for
  flat effects. Flat timing shows that no margin is needed inside the slices.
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
revision's 8% more logic then gives about 51.5%. The die of the current top
layout is 540 by 270 um.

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

`make signoff` rebuilds every level from a clean checkout to GDS, runs
`signoff run` on the slice and then the top, and runs the project's own
checks: the four-state simulation, SLVT share, flat utilization, channel
widths, flat clock insertion and skew, the sum of IR drop, the scan shift
simulation, flat timing, and the self-tests that show each of them failing on
a bad input. It takes hours and runs outside CI.

Results are written under `build/`, which you can point at any folder.
