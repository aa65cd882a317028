lobelia_dpi clock tree
======================

The top's clock tree was built with ``make -o build/lobelia_dpi/3_place.odb
cts-lobelia_dpi THREADS=4`` on the placed database of 20,968 cells. ``-o``
keeps make from rebuilding the placement, whose RTL had changed in the
checkout since it was placed.

``core_clk`` enters at the south pin and rises through the centre channel to
a buffer at the middle of the spine. Two branch buffers, each midway between
two columns, feed one buffer for each column, which stands between the
column's two slice clock pins. Every slice pin therefore sees the same wire
from the centre. The long trunk wires carry a rule of double width and
spacing (``clock_trunk``).

Each branch net also drives, for each of its two columns, a chain of
``BUFx4`` delay stages whose last stage is the root of the register tree of
the top registers nearest that column. The script sets the length of each
chain so that the column's mean register arrival at SS is the mean slice pin
arrival plus the slice's own insertion. That insertion is the setting
``slice_clock_insertion`` in ``flow/lobelia_dpi/setup.tcl``: 165 ps at SS and
96 ps at FF, the rising ``max_clock_tree_path`` arc of the slice abstract
written from the routed slice. ``cfg_clk`` gets a stock tree of its own over
the 87 register front-end flops.

Results
-------

Figures are from ``build/lobelia_dpi/reports/4_clock.rpt``, with parasitics
estimated from placement (clock wires as M5) and without the 5% derates.
Slice figures rest on the slice abstract and are estimates.

.. table:: Clock arrivals after the tree

   ===================================== ================= =================
   Figure                                SS                FF
   ===================================== ================= =================
   Port to the eight slice clock pins    189.6 to 191.1 ps 121.8 to 123.1 ps
   Spread among the slice pins           1.4 ps            1.3 ps
   Slice flops (pin and slice insertion) about 355.3 ps    about 218.4 ps
   Top core registers (3,729)            343.8 to 386.2 ps 212.7 to 242.7 ps
   Mean of the top registers             368.9 ps (+13.6)  229.5 ps (+11.0)
   Skew among the top registers          42.4 ps           29.9 ps
   ``cfg_clk`` registers (87)            101.4 to 105.5 ps 56.8 to 60.5 ps
   ===================================== ================= =================

Columns 0 to 2 have the shortest chain, one stage of 34 ps, and still sit 12
to 17 ps late at SS, so the top registers reach up to 31 ps past the slice
flops' latest arrival (rising arc 165 ps). Column 3 holds only 113 registers,
so its tree is shallow and its chain has three stages. The longest top
insertion is 386 ps, against the limit of 595 ps.

.. table:: Timing and cells after the tree (``4_timing.rpt``, ``4_cells.rpt``)

   ======================================= ===================================
   Figure                                  Value
   ======================================= ===================================
   Setup WNS, TNS (func, SS, estimated)    -4.3 ps, -4.3 ps
   Hold WNS (SS and FF after repair)       +9.9 ps
   Hold buffers                            775
   Standard cells                          22,769 (4,495 buffers)
   Run time at 4 threads                   2 min 10 s
   ======================================= ===================================

The only setup miss is a ``meta_ready`` port path into
``u_meta_merge.queue_count_q``, 550 ps after the mean clock arrival. The
launch counts from the reference register's late arrival and the capture
from an early one, and the report shows no reconvergence credit on these
port paths, so the 5% derates on the clock cost them about 35 ps. Most hold
buffers lie on scan paths between flops, because the flow leaves
``scan_en`` free. The rest are on paths from input ports, whose minimum
delay of 0 counts from the mean arrival.

Trials
------

The first six runs timed the slice with views written from its clock tree
database before it was routed (insertion 225 ps at SS and 141 ps at FF). The
abstract then in ``build/dpi_slice/abstract`` had been written with an ideal
clock, so its clock pin showed 1,644 fF and no insertion delay. Runs 7 and 8
use the abstract written from the routed slice.

.. table:: Trials of the tree (SS, skew at SS and FF)

   === ======================================== ========== ========= ======= ======= =====
   Run Tree                                     Slice pins Top regs  Skew    Setup   Hold
                                                           vs slices         WNS     bufs
   === ======================================== ========== ========= ======= ======= =====
   1   One register tree from the centre        258.1 ps   +18.1 ps  41 / 35 -20.0   640
   2   Branch buffers drive four slice pins     256.5 ps   +7.0 ps   57 / 50 -15.6   821
   3   Column buffers, a tree a column          236.7 ps   +2.3 ps   50 / 45 -3.6    928
   4   Run 3 with stock tree settings           236.7 ps   +5.6 ps   27 / 19 -18.1   1,016
   5   Run 4, double width on every trunk net   199.0 ps   +7.8 ps   27 / 19 -9.8    937
   6   Run 4, double width on long nets only    200.5 ps   +5.5 ps   27 / 19 -9.8    931
   7   Run 6 on the routed slice's abstract     190.3 ps   +13.6 ps  42 / 30 -4.3    775
   8   Run 7 with looser sink clusters          190.3 ps   +2.2 ps   68 / 56 -18.3   953
   === ======================================== ========== ========= ======= ======= =====

Run 1 hung every top register from one chain at the centre. The stock tree
across the whole spine was nine buffers deep, so even a single delay stage
left the registers 18 ps late, and the trunk took 258 ps to the slice pins
against the budget of 230 ps.

In run 2, driving the slice pins straight from the branch buffers over 83 um
left a slew of 236 ps at every slice pin, and the registers came 28 ps early
at FF::

   clock_branch_0/Y (BUFx16f_ASAP7_75t_L)    85.0 fF   70.8   77.0  185.4 ^
   u_slice_0/core_clk (dpi_slice)                     236.2   72.0  257.3 ^

A buffer for each column fixed the slew (47 ps). Hanging each column's
registers beside the slice pins also made them follow the pins across
corners, since both share the wire-heavy part of the trunk. The FF error
fell from -28 to -7 ps.

In run 3, tighter clustering in the tree builder (``-sink_clustering_size
20``, ``-sink_clustering_max_diameter 50``, ``-distance_between_buffers
150``) doubled the skew among the top registers, and in run 8 looser
clusters (30 and 100 um) did the same. The stock settings are kept.

The wide rule on the trunk cut the port to pin time from 237 to 200 ps.
With the rule on the column nets as well, global routing could not reach
the slice pins. It ran 190 extra iterations and 15 minutes, and dropped the
rule net by net::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_clock_column_1

The column nets now keep the default rule, and global routing finishes in
12 s with no overflow.

The routed slice's abstract has 60 ps less insertion at SS than the earlier
views. Run 7 first failed, because even a chain of one stage behind the
column buffer was late::

   clock: round 0, column 0, slice pins 188.2 ps, registers 415.9 ps, target 353.2 ps, 2 stages of 28.1 ps, -2
   Error: clock.tcl, 179 clock: the register tree of column 0 alone is 63 ps late against the slices

The chains now start on the branch nets, ahead of the column buffers, which
saves a buffer and the wire to it.

Not checked here
----------------

Flat timing across both levels, and the clock figures on extracted wires, are
in the route and sign-off records. If the slice's insertion changes, set
``slice_clock_insertion`` from its abstract and rebuild from this stage.
