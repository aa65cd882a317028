dpi_slice_final: the final revision's slice in the base outline
================================================================

The final revision's slice was synthesized from the patched sources
(``make final-src``) and placed and routed in the base slice's outline, rows,
pins, macro places and power grid, which its floorplan reads from the base's
routed slice and compares with it shape by shape::

    floorplan: die 0.0 0.0 124.2 116.1, core 0.54 0.54 123.66 115.56, 1171 rows as in the base
    floorplan: power grid of 28131 shapes as in the base
    floorplan: 193 pins placed as in the base
    Design area 9341 um^2 66% utilization.

The room that the base held free at the north end of each logic column was
released. The macros kept their base places, since no report called for a
move. The stages ran at 4 threads beside the base revision's runs, in the
build of commit 8d28e2a (flow) with the final RTL of ``eco/final/rtl.patch``.
Their base database was the base slice of the earlier build, whose outline,
rows, pins and grid are those of the rebuilt base (``base_signoff``), since
the floorplan scripts did not change. The reporter fix of commit f4ca225 is
in the final RTL too (five records of headroom an engine there).

Results
-------

=========================== ============================ ============================
Figure                      Base (``base_signoff``)      Final
=========================== ============================ ============================
Synthesized cells           25,420                       27,720 (+9.0%)
Cells after routing         26,730                       29,610 (+10.8%)
Flops                       3,583                        3,959
Cell area, routed           3,484 um2                    3,862 um2 (+10.8%)
Slice utilization           66.5%                        69.1%
SLVT share                  8.8%                         7.4%
Setup, SS, extracted        +154.6 ps                    +115.7 ps
Hold, FF, extracted         +3.3 ps                      +4.0 ps
Clock insertion, SS         223.3 ps                     247.5 ps
Byte loop, bank data to     436.1 ps                     414.0 ps
bank address (SS)
Power (sign-off workload)   58.3 mW                      58.4 mW
=========================== ============================ ============================

The byte loop is the path from a bank's read data through the bank and
entry select to the next bank address, from the flow's final timing report
(``loop paths``). The final revision compares the depth one stage after the
entry register, from registered values, so the loop keeps its cells and
is 22 ps shorter in this placement than in the rebuilt base::

    base   engines[1].scan.banks[1].ram.ram/rd_out[36]  460.8  ->  banks[3] addr_in[5]  896.9   slack 343.6
    final  engines[1].scan.banks[1].ram.ram/rd_out[17]  484.2  ->  banks[3] addr_in[2]  898.2   slack 365.3

Detailed routing ended with no violation after 12 passes (10,252 at the
first). The stage times were 36 s synthesis, 12 s floorplan, 83 s global
placement, 45 s placement, 138 s clock tree, 121 s global route, 39 min
detailed route and 80 s final database, at 4 threads on a loaded machine.

Sign-off
--------

``signoff run signoff/dpi_slice_final.toml -j 4 --record`` (its ``[frozen]``
start is the base's routed slice, keeping ``pins``, ``pin_order`` and
``outline``) passed on its third run, at commit 8f4bd30 on these databases::

    PASS  frozen       3 of 3 items passed, 125 s
    PASS  bench        6 of 6 items passed, 721 s
    PASS  slack        36 of 36 items passed, 1096 s
    PASS  drc          3 of 3 items passed, 1580 s
    PASS  mutants      2 of 2 items passed, 1643 s
    SIGNOFF PASS dpi_slice_final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``record`` wrote the configuration's first figures to ``runs/signoff.csv``.
The two runs before it failed, each at a cause that was then fixed:

- The first failed its bench, coverage, gate simulation, mutants, power and
  drop, because sign-off runs the bench from the project root, where the
  final revision's depth cases are missing (``$readmem file not found:
  tests/cases/depth_max.hex``). The bench now reads its cases from the
  folder that ``+cases`` names, and the final design descriptions pass the
  patched copy's folder.
- The second failed only the mutant draw, 25 of 30 (83.3%, at least 85%).
  Three survivors lay in the depth logic (a bit of the largest limit stuck
  at 1, the largest-limit walk's condition inverted, the depth write decode
  stuck at 0), because the slice's bench ran only ``workload``, whose limits
  are all at their maximum. The slice's final bench now also runs
  ``depth_drop,depth_limit,depth_random`` and ``depth_reset,depth_ack``, and
  the draw caught 26 of 30 and 20 of 20 in control. The four left are the
  base's kinds (a clock gate's test enable, the window buffer's clock edge,
  engine choice twice).

Not run
-------

The final revision's top, its flat timing and its own checks on the final
pair. Only some checks ran on the final slice with the base top standing in
(SLVT 7.44% in the slice, flat utilization 52.23%, scan shift of 35,622
flops, slice insertion 238.5 ps and skew 36.0 ps at SS), and they are
estimates for the block.
