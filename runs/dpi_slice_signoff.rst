dpi_slice sign-off
==================

The routed slice (``build/dpi_slice/6_final.odb`` and ``6_final.gds``) was
judged with ``signoff run signoff/dpi_slice.toml -j 8 --record``, which wrote
the slice's figures to ``runs/signoff.csv``, and then with ``signoff run
signoff/dpi_slice.toml -j 8`` in 8 min. The verdict of the last run is
``SIGNOFF PASS dpi_slice: 28 passed``. The configuration needed no new entry
for the full run, and nothing stands in the pending list for the slice.

.. table:: Checks of the final run

   ============ ======== ================================================
   Check        Result   Figure or note
   ============ ======== ================================================
   slack        pass     setup +134.3 ps, hold +8.2 ps (both modes, worst corner)
   clocks       pass     latency 222.5 ps at SS, skew 27.9 ps, clock pin slew 20.4 ps at TT, port skew 8.8 ps
   electrical   pass     13 of 13
   sdc          pass     20 of 20
   constrained  pass     19 of 19
   exceptions   pass     3 of 3
   corners      pass     one set of RC rules for the slow and fast corner
   parasitics   pass     3 of 3
   placement    pass     utilisation 66.6%, taps within reach
   routing      pass     no router violation, 170,315 um of signal wire, 297,541 vias
   grid         pass     7 of 7
   ir           pass     0.93% (6.5 mV) against the slice's 1.0%
   power        pass     58.4 mW, of which 50.6 mW in the SRAMs
   drc          pass     no marker outside the kit's stock rules, on 36 of 156 windows
   lvs          pass     SRAMs as black boxes, no device extracted
   macros       pass     11 of 11
   equiv, rtl   pass     compared with ``scan_en`` = 0
   structure    pass     6 of 6
   crossings    pass     the shift mode was not searched
   size         pass     22,993 of the 54,000 cells planned
   gatesim      pass     2 of 2
   design       pass     14 of 14
   bench        pass     through the top's testbench, as ``dut.u_slice_0`` to ``dut.u_slice_7``
   coverage     pass     3 of 3
   mutants      pass     86.7% caught, control mutants 100%
   lock         pass     2 of 2
   record       pass     17 of 17 figures within 2% of the recorded ones
   ============ ======== ================================================

The kit has no antenna rules, and the configuration lists no frozen start,
rebuilt view, goal or fault, so those checks are N/A.

.. table:: Slack by mode and corner, in ps (``build/signoff/dpi_slice/report.json``)

   ====== ====== ====== ====== ====== ====== ======
   Mode   Setup                Hold
   ------ -------------------- --------------------
   \      SS     TT     FF     SS     TT     FF
   ====== ====== ====== ====== ====== ====== ======
   func   +134.3 +262.3 +327.8 +18.6  +11.8  +8.2
   shift  +7473  +7601  +7667  +18.6  +11.8  +8.2
   ====== ====== ====== ====== ====== ====== ======

The worst hold path at FF runs from a scan flop's ``QN`` to the next flop's
``SI``.

The project's clock script (``scripts/check_clock_tree.py``, slice part, no
derates, extracted wires) measures the slice against the specification's
350 ps of insertion and 80 ps of skew:

.. table:: Slice clock tree

   ====== ========= ======
   Corner Insertion Skew
   ====== ========= ======
   SS     238.7 ps  29.6 ps
   TT     174.3 ps  25.0 ps
   FF     137.9 ps  24.3 ps
   ====== ========= ======

The script's top-level part could not run, since the top is not routed, so
its overall verdict reads FAIL.

Earlier runs
------------

The first full run, on the first clean route, failed three checks::

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 4 pins over; worst engines[1].scan.clock_gate.gate/SE 0.3266 ns (at most 0.32)
   FAIL  mutants      1 of 2 items passed
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for dpi_slice

The route stage now repairs slew with a 10% margin, which cleared the scan
enable's branch into the clock gates. The run on the final route with
``--record`` failed on mutants alone (24 of 30 caught, 80%), and that miss
stood in the pending list. After the testbench's workload run was sharpened
for the slice's own draw, the next run caught enough and failed the pending
row itself (``nothing fails under the pending row``), so the row was removed
and the last run passed.

.. table:: First and final run

   ======================= ============== ==============
   Figure                  First run      Final run
   ======================= ============== ==============
   Failed checks           electrical,    none
                           mutants,
                           record
   Worst slew over limit   6.6 ps         none
   Setup slack             +135.2 ps      +134.3 ps
   Hold slack (FF)         +6.3 ps        +8.2 ps
   Clock skew              27.3 ps        27.9 ps
   IR drop                 0.93%          0.93%
   Mutants caught          80%            86.7%
   ======================= ============== ==============

Open and unverified
-------------------

- Hold at FF is +8.2 ps. Flat timing at the top has shown hold inside a block
  4 to 6 ps worse than alone, and about 10 ps of margin is wanted. A 5 ps
  higher margin at the global route stage was tried and given up (see the
  route record). A hold repair on the extracted wires of the routed slice
  was tried too. It found 27 endpoints under 10 ps at FF and added 27
  buffers, but the incremental detailed route that followed reported 3,572
  broken nets that the repair had not touched (``checkConnectivity break``)
  and stopped with a segmentation fault, so it was not kept.
- The IR drop of 0.93% leaves 0.07% below the slice's share of the limit.
- The SRAMs have a typical view only, so slack, power and drop through them
  are estimates. Their LEF pins stand in for their layout in DRC and LVS.
- DRC ran on 36 of the die's 156 windows, and 11,201 markers in the kit's
  stock rules were not judged.
- Power rests on activity without cell delays, so glitch power is left out.
