Run records
===========

Each row is one run of the flow that decided something. Its record, with the
tool's own lines, the picture and the figures before and after, is the page
of the same name in this folder. Slack is at SS in ``func`` with the 5%
derates, 10% on the SRAMs and the specification's uncertainties. Before the
clock tree, clocks are ideal and wires are estimated from placement, and
every figure that passes through an SRAM or the slice abstract is an
estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area
   * - ``dpi_slice_synth``
     - de9cb5c
     - synthesis
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 2,919 um2 of cells, 25,485 cells
   * - ``dpi_slice_place``
     - dd9648b
     - placement
     - +128.7
     - 0
     - not timed
     - 0 (separate global route)
     - not routed
     - 64.7% of the slice core, 24,444 cells
   * - ``lobelia_dpi_synth``
     - 87e2123
     - synthesis
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 2,587 um2 of cells, 20,043 cells
   * - ``lobelia_dpi_floorplan``
     - 167688d
     - floorplan
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - die 540 by 270 um
   * - ``lobelia_dpi_place``
     - 167688d
     - placement
     - +1.1
     - 0
     - not timed
     - 0 (estimate)
     - not routed
     - 54.7% flat, 20,968 cells
   * - ``lobelia_dpi_place_skid``
     - 1d09de3
     - placement
     - +53.9
     - 0
     - not timed
     - 0 (estimate)
     - not routed
     - 20,777 cells
   * - ``dpi_slice_cts``
     - 3d85d03
     - clock tree
     - +17.3 (scan enable into the clock gates)
     - 0
     - +10.0
     - not routed
     - not routed
     - 66.3% of the slice core, 26,495 cells
   * - ``dpi_slice_route``
     - 3d85d03
     - GDS
     - +37.1 (extracted, scan enable)
     - 0
     - +8.2 (FF)
     - 0
     - 0
     - 66.6% of the slice core, 26,926 cells
   * - ``dpi_slice_signoff``
     - 3d85d03
     - sign-off, PASS
     - +134.3
     - 0
     - +8.2 (FF)
     - 0
     - 0 (36 of 156 windows)
     - 66.6%, 3,498 um2 of cells
   * - ``lobelia_dpi_cts``
     - 3d85d03 (layout from 167688d's RTL)
     - clock tree
     - -4.3 (``meta_ready`` port path)
     - -4.3
     - +9.9
     - not routed
     - not routed
     - 22,769 cells
   * - ``lobelia_dpi_route``
     - 4ccd423 (layout from 167688d's RTL)
     - GDS
     - +13.9 (extracted)
     - 0
     - +2.7 (FF)
     - 0
     - 0 (router)
     - 56.2% flat, 540 by 270 um
   * - ``lobelia_dpi_signoff``
     - 170e6dd, then rebuilt on 1d09de3's RTL
     - sign-off, FAIL
     - +13.7
     - 0
     - -3.9 (FF), -47.8 (``shift``, FF)
     - 0
     - 14 (M4.W.3, M5.W.3)
     - IR drop 4.26%
   * - ``lobelia_dpi_rebuild``
     - 6c8b73f
     - GDS and sign-off, FAIL
     - +75.1
     - 0
     - +3.3 (``shift``, SS), +8.6 (FF)
     - 0
     - 0 judged (337 of 1,682 windows)
     - 50.38% flat, 572 by 286 um, 25,719 cells
   * - ``base_signoff``
     - 0e9034f
     - clean ``make signoff``, slice PASS, top PASS on the rerun
     - +154.6 slice, +36.2 top
     - 0
     - +3.3 slice (FF), +8.8 top (``shift``, FF)
     - 0
     - 0 judged
     - 50.30% flat, 26,730 cells a slice, 25,621 in the top
   * - ``dpi_slice_final``
     - 8d28e2a
     - final slice, GDS and sign-off, mutants FAIL then PASS
     - +115.7
     - 0
     - +4.0 (FF)
     - 0
     - 0 judged (36 of 156 windows)
     - 69.1% of the slice core, 29,610 cells
   * - ``build_1_0``
     - eccf06d
     - clean build of both revisions, sign-off by hand with ``--record``:
       both slices PASS, base top PASS, final top FAIL
       (``crossings``, ``frozen`` pins)
     - +150.5 and +122.6 slices, +41.9 and +39.1 tops
     - 0
     - +6.3 and +6.2 slices (FF), +3.7 and +4.2 tops (FF)
     - 0
     - 0 judged
     - 50.29% and 52.19% flat, 26,704 and 29,090 cells a slice
   * - ``release_1_0``
     - d71cc47
     - release 1.0, one clean ``make signoff RELEASE=1``: both slices
       and the base top PASS, final top FAIL (``slack``, one hold
       endpoint in shift)
     - +150.5 and +122.6 slices, +52.0 and +23.8 tops
     - 0
     - +6.3 and +6.2 slices (FF), +3.8 and -16.1 tops (FF)
     - 0
     - 0 judged
     - 50.29% and 52.19% flat, 26,704 and 29,090 cells a slice
   * - ``release_1_0b``
     - bbde019
     - release run of the hold fix, one clean ``make signoff RELEASE=1``:
       both slices PASS, final top PASS, base top FAIL
       (``routing`` and ``drc``, two corner spacing markers); final
       flat timing misses hold by 2.3 ps
     - +150.5 and +122.6 slices, +47.5 and +47.3 tops
     - 0
     - +6.3 and +6.2 slices (FF), +2.4 and +4.5 tops (FF)
     - 0
     - 2 judged in the base top, 0 in the final top
     - 50.29% and 52.19% flat, 26,704 and 29,090 cells a slice
   * - ``release_1_0c``
     - a754937
     - one clean ``make signoff RELEASE=1``: all four configurations
       PASS, the base top's hold rounds with a route check and both
       tops' with 10 ps of port hold margin; every own check of both
       revisions passes, the final slice's byte loop 2.1 ps longer than
       the base's
     - +150.5 and +122.6 slices, +47.5 and +47.3 tops
     - 0
     - +6.3 and +6.2 slices (FF), +2.4 and +8.1 tops (FF)
     - 0
     - 0 judged
     - 50.29% and 52.19% flat, 26,704 and 29,090 cells a slice
   * - ``release_1_0d``
     - ce14c76
     - release 1.0, one clean ``make signoff RELEASE=1``: all four
       configurations PASS with the final slice's byte loop held to the
       base's (645.3 against 658.2 ps); every own check of both
       revisions passes
     - +150.5 and +122.6 slices, +47.5 and +47.3 tops
     - 0
     - +6.3 and +6.2 slices (FF), +2.4 and +8.1 tops (FF)
     - 0
     - 0 judged
     - 50.29% and 52.19% flat, 26,704 and 29,090 cells a slice
   * - ``trunk_trim``
     - 6e5538e
     - trials of the trunk trim on copies of ``release_1_0d``'s routed
       tops: slice pins 5.7 ps apart at SS in the final top (17.1 before)
       and 0.6 ps in the base top, both tops pass sign-off (without
       ``--release``)
     - +47.5 and +47.4 tops
     - 0
     - +2.1 and +5.0 tops
     - 0
     - 0 judged
     - unchanged
   * - ``release_1_0e``
     - ab694eb
     - release 1.0, one clean ``make signoff RELEASE=1``: all four
       configurations PASS with the trunk trim in both tops, slice pins
       0.6 and 5.7 ps apart at SS; every own check of both revisions
       passes with 12 bad inputs caught in each self-test
     - +150.5 and +122.6 slices, +47.5 and +47.4 tops
     - 0
     - +6.3 and +6.2 slices (FF), +2.1 (FF) and +5.0 (SS, shift) tops
     - 0
     - 0 judged
     - 50.29% and 52.19% flat, 26,704 and 29,090 cells a slice
   * - ``speed_1g_a``
     - 9b6a7d6 (slice), e674ac1 (top)
     - speed grade at 1000 ps: slice routed and signed off (all checks
       but ``record`` passed, which had no row yet); top to global route
     - slice +31.6 routed; top +0.6 at global route
     - 0
     - slice +5.7 (FF)
     - 0 at the top's global route
     - slice passed
     - top 22,076 cells after placement, slice 29,465 at global route
   * - ``speed_1g_b``
     - 376f7ef, 553317c (func round)
     - speed grade's top routed and signed off: ``SIGNOFF FAIL`` on one
       corner spacing marker from the func round's ECO route, crossings
       open with a 'tool:' row; every own check of the speed grade passes
     - top +16.9 (SS)
     - 0
     - top +7.2 (FF, shift)
     - 0
     - 1 judged (M3.S.6, corner spacing)
     - 52.33% flat, 27,668 top cells
   * - ``release_1_1``
     - b65552a
     - release 1.1: all three revisions rebuilt by ``make signoff
       RELEASE=1``; 94 of 97 steps; the speed grade's slice signed off,
       its top failing only on the crossings 'tool:' row; the final top's
       sign-off killed for memory and passed again on the same build
     - slices +150.5, +122.6, +35.5; tops +47.5, +47.4, +17.5
     - 0
     - slices +6.3, +6.2, +5.7; tops +2.1, +5.0, +6.5
     - 0
     - none judged
     - 52.34% flat (speed grade), 263,389 cells
   * - ``release_1_1b``
     - 6038e75
     - release 1.1 rerun: all three revisions rebuilt by ``make signoff
       RELEASE=1`` with two top sign-offs at a time; 96 of 97 steps;
       five configurations signed off, the speed grade's top failing only
       on the crossings 'tool:' row; figures equal ``release_1_1``
     - slices +150.5, +122.6, +35.5; tops +47.5, +47.4, +17.5
     - 0
     - slices +6.3, +6.2, +5.7; tops +2.1, +5.0, +6.5
     - 0
     - none judged
     - 52.34% flat (speed grade), 263,389 cells
   * - ``reset_repairs``
     - a49184f to 6dc6e0c
     - RTL benches of the three tops before and after the register crossing
       and depth repairs; the speed grade's top placed three ways on the
       base slice's abstract to judge its reset synchronizer
     - placed speed-grade top +9.4 (timing-driven), +0.1 and +2.5 (held)
     - 0
     - not timed
     - 0 (placement estimate)
     - not routed
     - 75.6% top placement density
   * - ``repairs_signoff``
     - eda99eb to 6dc6e0c
     - ``make signoff RECORD=1``: all six levels rebuilt for the repairs;
       every slice and the base top signed off, the final top failed on
       three slew violators, the speed grade's top stopped at global route
       (router error GRT-0229)
     - slices +150.5, +120.3, +16.7; tops +59.6, +78.1, -46.6 (speed
       grade at global route)
     - 0
     - slices +6.3, +6.0, +7.5; tops +6.7, +6.0
     - 0
     - none judged
     - 50.30% flat (base), 239,441 cells
   * - ``repairs_signoff_b``
     - 3758862
     - partial, from ``repairs_signoff``'s build: the final top through its
       hold rounds and final stage (sign-off unfinished); the speed grade's
       top placed three ways and globally routed once; logs lost with the
       machine
     - final top +78.5; speed grade's top -17.4 at global route
     - speed grade's top -17.4
     - final top +6.0
     - 0
     - none judged
     - speed grade's top 27,745 cells
   * - ``repairs_rebuild``
     - 2d16100
     - ``make signoff RECORD=1`` from a clean checkout: every slice and the
       base top signed off (slices also under ``--release``), every base
       own check passed; the final top's detailed route killed for memory
       and taken on by hand to GDS; the speed grade's top stopped by hand
     - slices +150.5, +120.3, +16.7; tops +59.6, +78.5
     - 0
     - slices +6.3, +6.0, +7.5; tops +6.7, +6.0
     - 0
     - none judged
     - 50.30% flat (base), 239,441 cells
   * - ``speed_1g_c``
     - 8519ec4
     - speed grade's top placed with the path into ``match_valid`` sized,
       global route met; detailed route killed for memory
     - +1.0 (global route)
     - 0
     - +20.0 (global route, FF)
     - 0
     - not routed
     - 76.0% top placement density
   * - ``repairs_final``
     - 1696ffd
     - ``make signoff RECORD=1 REVISIONS=final`` from a clean checkout: both
       slices and both tops signed off with the repairs, every own check of
       both revisions passed; hand-off views written; tops not run to the end under ``--release``
     - slices +150.5, +120.3; tops +59.6, +78.3
     - 0
     - slices +6.3, +6.0; tops +6.7, +6.0
     - 0
     - 0 in the windows drawn
     - 50.30% flat (base), 53.12% flat (final)

Sizing
------

``ENGINES`` is 2. With two engines a slice places at 24,444 cells and the
block at 8 x 24,444 + 20,968 = 216,520 cells, against about 27,000 a slice
and 231,000 in all in the requirements. Routed, with the clock trees and hold
buffers, the slice has 26,926 cells and the block 8 x 26,926 + 25,719 =
241,127. One engine would remove one of the
two engines with its banks, about a third of the slice's logic, and take the
block further from both figures. The count is reported as it comes, with no
logic added or removed to meet the estimate.

Other records
-------------

``flat_timing`` times the routed slice and the top before the RTL freeze as
one flat block, with each slice copy's parasitics, in both modes at SS, TT
and FF. The same script on the final pair of ``lobelia_dpi_rebuild`` is in
that run's record.
