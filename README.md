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

<img src="runs/lobelia_dpi_place.png" width="360" alt="placed top level: eight slices around the spine">

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), and the review of the plan is
[doc/design_review.rst](doc/design_review.rst). Run records are in
[runs/](runs/index.rst).

## Status

The design is **not signed off**. The full-size RTL passes its testbench, and
both levels are placed at 1111 ps. Clock trees, routing, GDS and the full
`signoff run` are the next stage. Figures below come from commit 167688d
unless a row names another.

| Target | Limit | Measured | Run (commit) |
|---|---|---|---|
| Throughput on the workload | at most 4.5 cycles a window | 4.036 | bench `+test=workload` (87e2123) |
| First beat to `meta_valid`, uncontended | at most 80 cycles | 77 | bench `+test=latency` (87e2123) |
| Setup at SS, slice, `func` | no negative slack | +128.7 ps, placed, estimated wires | `dpi_slice_place` (dd9648b) |
| Setup at SS, top, `func` | no negative slack | +1.1 ps, placed, estimated wires | `lobelia_dpi_place` (167688d) |
| Hold at SS and FF | no negative slack | not measured (no clock tree) | |
| Insertion and skew | 595 ps and 100 ps block, 350 ps and 80 ps slice | not measured (no clock tree) | |
| SLVT share | at most 28% | 11.6% slice, 1.9% top, placed | `dpi_slice_place`, `lobelia_dpi_place` |
| Flat utilization | 50% | 54.7% at 540 x 270 um, placed | `lobelia_dpi_place` |
| Channels between slices | at most 12 um | 11.88 um | `lobelia_dpi_floorplan` |
| Routing layers | M6 slice, M7 top | set in the flow, not routed | |
| Static IR drop | 3% per rail (1% slice, 2% top) | not measured | |
| Cells | about 27,000 a slice, 231,000 in all | 24,444 a slice, 216,520 in all, placed | `runs/index.rst` |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 17 of 20 | `signoff --only mutants,coverage` (87e2123) |

Closed: the specification with the review's findings R1 to R14 and their
tests, the reference model, the full-size RTL, the top-level testbench with
eleven runs, constraints for both levels and both modes, and the flow of both
levels through placement with scan chains stitched.

Open: clock trees, routing, GDS and the full sign-off of both levels, flat
timing, the scan shift simulation and the project's own checks in
`make signoff`, the die size at RTL freeze (the placed flat utilization is
above 50%), and the final revision. Every miss of a signoff run stands in
`signoff/pending` with its figure.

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

Results are written under `build/`, which you can point at any folder.
