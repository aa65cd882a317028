lobelia_dpi first placement
===========================

.. image:: lobelia_dpi_place.png
   :width: 320

The top level was placed with ``make place-lobelia_dpi THREADS=4`` around the
eight slices, whose timing comes from the slice abstract of its placed
database with an ideal clock. The picture shows the slices (blue), the scan
flops (green), other cells (grey), the placement blockages over the slices
(orange) and the pins (red). The staging buffers and the input logic fill the
west half of the spine, and the register front end sits in the centre channel
under the north pins.

Timing is at SS in func with the 5% derates, 30 ps of setup uncertainty and
parasitics estimated from placement. Every path into or out of a slice rests
on the abstract's model, so those slacks are estimates.

.. table:: Results of the placed run (``build/lobelia_dpi/reports/3_timing.rpt``, ``3_cells.rpt``, ``3_global_route.rpt``)

   =============================== ==========================================
   Figure                          Value
   =============================== ==========================================
   Setup WNS, TNS (func, SS)       +1.1 ps, 0 ps
   Setup WNS (shift, SS)           +5,396 ps, hold +31 ps (ideal clocks)
   Standard cells                  20,968 (18,181 logic, 2,787 buffers)
   Flops, macros                   3,816, 8
   Taps and end caps               6,529
   SLVT share                      1.9%
   Utilization, slices as macros   84.8%
   Flat utilization                54.7% (``scripts/check_utilization.tcl``)
   Scan chains 16, 17, 18          1,864 and 1,865 core flops, 87 config flops
   Global route estimate           0 overflow, 373 mm of wire
   Run time at 4 threads           synthesis 20 s, floorplan 16 s, global
                                   placement 115 s, placement and
                                   congestion estimate 96 s
   =============================== ==========================================

.. table:: Worst path of each group

   ============== ======== ==============================================================
   Group          Slack    Path
   ============== ======== ==============================================================
   Ports          +1.1     ``meta_ready`` (550 ps in) to ``u_meta_merge.queue_q[7]_reg``, 500 ps of logic
   Window link    +545.9   ``link_data`` register to ``u_slice_7/win_data``
   Metadata bus   +491.3   ``u_meta_merge.column_data_q`` to ``meta_data`` output register
   Slice records  +1535.0  ``u_slice_0/match_data`` to ``u_match_arb.column_data_q``
   Match arbiter  +578.5   ``u_match_arb.column_data_q`` to ``match_data`` output register
   ============== ======== ==============================================================

The only tight paths are the ``meta_ready`` port paths. After the port's
550 ps, the metadata queue's pop logic leaves almost no margin (the next
paths have 2 ps and more). A register on ``meta_ready`` in ``dpi_meta_merge``
would give them a whole cycle.

The link registers are not yet beside their columns. The worst window link
runs from a register in the west half to ``u_slice_7`` in the east column.
It arrives at 488 ps, after three buffers and an ``INVx1`` that drives both
slices of the column with a 265 ps slew, and still leaves 546 ps.

Faults met on the way
---------------------

The first run with the abstract failed setup by 223 ps, all on ``scan_en``,
which the flow leaves free in func so that shift paths get hold repair::

   scan_en (input port clocked by core_clk)   500.0  input external delay
   u_slice_7/scan_en (dpi_slice)              829.6  data arrival time
                                             -474.4  library setup time
                                             -223.0  slack (VIOLATED)

The slice model needs ``scan_en`` 474 ps ahead of the clock, for the slice's
own enable tree. Scan enable is static in function, and sign-off holds it
low there, so the flow now times it from the port edge (0 ps) and it meets.

The first early sign-off failed the func budgets of the scan data ports,
``no [[timing.port]] gives input_ns (the SDC has [0, 0.5] ns as written at
SS)``, and before that their missing input delays. Scan data is now bounded
in func like an asynchronous port, by ``set_max_delay -ignore_clock_latency``
to one core period with ``set_false_path -hold``. The flow's own check
accepts a port without a delay only where such a bound times all its paths.

A run at a placement density of 0.45 packed the west half of the spine, and
the congestion map showed its centre near full although the global route had
no overflow. At 0.30 the cells spread further east. Both runs in the table
are on the earlier netlist of 18,423 logic cells.

.. table:: Placement density

   ========================== ================ ================
   Figure                     Density 0.45     Density 0.30
   ========================== ================ ================
   Setup WNS (func, SS)       +3.1 ps          0.0 ps
   Global route overflow      0                0
   Wire length                342 mm           356 mm
   M2 / M4 / M6 demand        18.5 / 20.5 /    19.8 / 21.6 /
                              14.0%            12.0%
   ========================== ================ ================

.. image:: lobelia_dpi_congestion.png
   :width: 640

The map shows the spine of the final run (density 0.30) with a slice row
above and below, which read as full because they block M1 to M6.

.. table:: ``signoff run --early``

   ============ ================ ================ ==========================
   Check        First, on        Now, on          Now, on
                ``1_synth.v``    ``1_synth.v``    ``3_place.odb``
   ============ ================ ================ ==========================
   sdc          20 of 21 passed  21 of 21 passed  21 of 21 passed
   constrained  10 of 12 passed  19 of 19 passed  19 of 19 passed
   exceptions   2 of 2 passed    3 of 3 passed    3 of 3 passed
   placement    N/A              N/A              2 of 2 passed
   ============ ================ ================ ==========================

Not checked here
----------------

Hold in func, the clock tree, routing, IR drop and timing with extracted
parasitics belong to the next stages and were not judged. The top's flops
are not yet delayed into the slices' arrival window, so the link paths will
change once the tree is built. The abstract came from a slice placed with an
ideal clock. The floorplan check script ``scripts/check_floorplan.tcl`` reads
the slice's settings and was not run on the top.
