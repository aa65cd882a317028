lobelia_dpi routing
===================

The top was routed and streamed with ``make -o build/lobelia_dpi/3_place.odb
gds-lobelia_dpi THREADS=4``, from the clock tree stage of
``runs/lobelia_dpi_cts.rst``. Signals use M2 to M7 and clocks M4 to M7. The
floorplan blocks M1 to M6 over the slices, so top nets can cross a slice only
on M7. The supply grid is the floorplan's (M7 straps over the array, M8 and M9
straps, fed on M9).

Global routing runs at the kit's capacity less 25% on every layer and must
end with no overflow. The flow then repairs slew, setup and hold on the
global routes, routes the changes incrementally, fills the rows with plain
fill cells of each threshold flavour and hands over to the detailed router.
Timing after detailed routing and in the final stage is on wires extracted
with the kit's rules, one SPEF read for both corners. Paths into and out of
the slices rest on the slice abstract and are estimates.

Results
-------

.. table:: Routing (``logs/5_1_grt.log``, ``logs/5_route.log``)

   ====================================== ===================================
   Figure                                 Value
   ====================================== ===================================
   Global route overflow                  0 (after one extra iteration)
   Global route wire length               383 mm
   Layer use M2 / M3 / M4 / M5 / M6 / M7  20.3 / 11.9 / 22.0 / 4.7 / 14.9 /
                                          0.1%
   Detailed route violations by pass      7,949, 867, 420, 10, 0
   Wire length, vias                      338 mm, 266,001
   Wire on M7                             298 um
   Antenna findings                       none (the kit has no rules)
   Run time at 4 threads                  global 6 min, detailed 40 min,
                                          final and GDS 3 min
   ====================================== ===================================

.. table:: Timing by stage, func mode, after hold repair

   ============================ ========== ========== ========== ==========
   Stage                        Setup SS   Hold SS    Setup FF   Hold FF
   ============================ ========== ========== ========== ==========
   Clock tree (estimated)       -4.3 ps    +9.9 ps
   Global route                 +24.2 ps   +31.8 ps   +208.6 ps  +9.3 ps
   Detailed route, extracted    +13.9 ps   +24.4 ps   +199.9 ps  +2.7 ps
   ============================ ========== ========== ========== ==========

TNS is 0 at every stage after global routing. The worst setup paths at SS
are still the ``meta_ready`` port paths into ``u_meta_merge``. 848 hold
buffers stand in the final netlist, 73 of them added on the global routes.

.. table:: Clock on extracted wires (``reports/6_clock.rpt``)

   ===================================== ================= =================
   Figure                                SS                FF
   ===================================== ================= =================
   Port to the eight slice clock pins    179.1 to 189.3 ps 123.6 to 133.1 ps
   Spread among the slice pins           10.2 ps           9.5 ps
   Top core registers (3,729)            328.8 to 380.3 ps 212.9 to 251.9 ps
   Mean against the slice flops          +13.4 ps          +13.2 ps
   Skew among the top registers          51.6 ps           39.0 ps
   ``cfg_clk`` registers (87)            87.4 to 92.1 ps   50.1 to 54.7 ps
   ===================================== ================= =================

The routed wires spread the slice pins to 10.2 ps at SS, just over the 10 ps
budget, and widen the top register skew from 42 to 52 ps.

.. image:: lobelia_dpi_route_congestion.png
   :width: 640

The map shows the routing congestion of the spine after global routing, with
a slice row above and below, which read as full because they block M1 to M6.
The west half of the spine, which holds the input register, the dispatcher
and the staging buffers, is the busiest part, and no edge overflows.

Faults met on the way
---------------------

With the double-width rule on the column nets of the clock trunk, global
routing could not reach the slice clock pins. It took 15 minutes and
dropped the rule one net at a time (``GRT-0273``). The rule now stays on the
long trunk nets only, as the clock tree record describes.

A first detailed route timed the slices with views from the slice's clock
tree database before its routing. It also ended clean (8,044 violations in
the first pass, 41 minutes) with -9.9 ps of setup at SS and -0.9 ps of hold
at FF. The slice abstract was then rewritten from the routed slice, with
60 ps less insertion, and the tree, global and detailed routes were run
again on it. The table above is from that second run.

A first version of the GDS rule listed the slice's GDS as a prerequisite,
which made make run the slice's own routing stage from this target. The
slice's GDS is now named in the signature of the final stage only.

Not checked here
----------------

The slice's GDS (``build/dpi_slice/6_final.gds``) is merged into the top's
GDS. Its ``fakeram_256x64`` and ``fakeregfile_64x64`` cells have no layout in
the kit and stay empty. DRC, LVS, IR drop and flat timing across both levels
are judged by the sign-off run (``runs/lobelia_dpi_signoff.rst``).
