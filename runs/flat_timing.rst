Flat timing across the hierarchy
================================

Sign-off times the top with the slice's Liberty views, so its slack leaves
out every path inside a slice, and its clock figures count only the top's
own registers. The flat run reads the top's netlist and the slice's netlist
together, so that all eight copies are real logic, and times the whole block
in one ``sta`` session for each mode and corner:

* The cell Liberty of the corner (LVT, RVT and SLVT, unpacked into
  ``build/flat/lib``) and the typical SRAM views, derated 10% as in the
  slice's constraints.
* The top's SPEF, then the slice's SPEF once for each copy with
  ``read_spef -path u_slice_N``.
* The top's constraints of the mode, read as sign-off reads them
  (``SIGNOFF_MODE``, ``SIGNOFF_CORNER`` and ``SIGNOFF_ROLE`` set, clocks
  propagated, on-chip variation).

You run it with ``make flat-timing``. By default it reads each level's
``layout/final.v`` and ``parasitics/CORNER.spef`` from its sign-off run
folder. Before those exist, ``make flat-timing-views`` writes both netlists
and extracted SPEF from the flow's final databases into ``build/flat/views``,
and ``make flat-timing FLAT_INPUTS=views`` reads them. The target prints
PASS only when every setup, recovery, gating and hold check of every mode
and corner is met and no endpoint is unconstrained. Otherwise it prints FAIL
with the figures and exits non-zero. A missing or unreadable input, an
unlinked slice copy, a cell without a Liberty view or a loaded net without
parasitics fails the run as well.

Each path is given a scope from where it starts and ends: inside one slice
copy, top to slice, slice to top, the top alone, or the register crossing
(``cfg_clk`` to ``core_clk`` and back). The tables are in ``build/flat``:
``summary.tsv`` (worst slack and TNS by scope and by path group),
``hold_margin.tsv``, ``clock.tsv``, and for each session ``worst_paths.rpt``
and ``check_setup.rpt``.

Inputs of this run
------------------

This run used the slice as signed off (``build/signoff/dpi_slice``, with its
``final.odb`` as the source) and the top's routed database
(``build/lobelia_dpi/6_final.odb``), for which no sign-off run exists yet.
That top was built on the earlier slice views, with
``slice_clock_insertion`` at 225 ps (SS) and 141 ps (FF) and two delay
stages in most columns, so the balance between top registers and slice
flops below belongs to that tree.
Both were extracted with the kit's ``rcx_patterns.rules``. The kit has one
rule set, so every corner reads the same SPEF, as in sign-off. The exported
slice netlist is the same as sign-off's ``final.v``, and its SPEF differs
only in the date line. The commands were::

   FLAT_SLICE_DB=build/signoff/dpi_slice/layout/final.odb \
     FLAT_TOP_DB=build/lobelia_dpi/6_final.odb make flat-timing-views
   make flat-timing FLAT_INPUTS=views

A flat session takes about 5 minutes and 3.2 GB, and the twelve sessions
(six flat, six of the slice alone) take about 20 minutes two at a time.
Every SRAM figure rests on a typical-only view and is an estimate.

Results
-------

.. table:: Worst setup slack by scope, in ps (``build/flat/summary.tsv``)

   ===== ====== ====== ============ ============ ============ ========
   Mode  Corner Top    Top to slice Slice to top Inside slice Crossing
   ===== ====== ====== ============ ============ ============ ========
   func  SS     9.3    249.3        237.1        240.4        376.8
   func  TT     126.8  464.1        459.8        450.3        591.7
   func  FF     189.7  587.2        589.1        535.7        713.0
   shift SS     5402.3 7408.9       7477.9       9129.4       9281.0
   shift TT     5547.1 7532.8       7565.2       9339.3       9434.3
   shift FF     5633.8 7609.7       7620.9       9424.7       9522.4
   ===== ====== ====== ============ ============ ============ ========

.. table:: Worst hold slack by scope, in ps (``build/flat/summary.tsv``)

   ===== ====== ====== ============ ============ ============ ========
   Mode  Corner Top    Top to slice Slice to top Inside slice Crossing
   ===== ====== ====== ============ ============ ============ ========
   func  SS     9.2    169.7        57.2         21.5         none
   func  TT     0.5    110.5        36.3         13.8         none
   func  FF     -6.7   70.9         20.6         6.7          none
   shift SS     7.8    125.1        57.2         21.5         -284.9
   shift TT     0.5    78.5         36.3         13.8         -232.6
   shift FF     -6.7   52.8         20.6         6.7          -204.7
   ===== ====== ====== ============ ============ ============ ========

In func, the crossing has no hold check, since the constraints drop it
between the asynchronous clocks.

Setup is met everywhere. The func run passes at SS and TT. Four sessions
fail on hold:

.. table:: Hold misses

   ===== ====== ============================ ========= ========== =========
   Mode  Corner Scope                        Endpoints WNS (ps)   TNS (ps)
   ===== ====== ============================ ========= ========== =========
   func  FF     top                          29        -6.7       -70.4
   shift SS     crossing                     215       -284.9     -31,659.5
   shift TT     crossing                     215       -232.6     -28,944.9
   shift FF     crossing                     215       -204.7     -27,747.7
   shift FF     top                          30        -6.7       -72.7
   ===== ====== ============================ ========= ========== =========

No endpoint is unconstrained in either mode. ``check_setup`` lists 21
endpoints in func (the reset synchronizers' first stages and the first flop
of each scan chain), but each has its ``set_max_delay`` bound and only its
hold check is dropped, as the constraints intend.

Window inputs at FF
~~~~~~~~~~~~~~~~~~~

Of the 29 func misses at FF, 28 are window inputs into the dispatcher's
input registers (``win_data``, ``win_meta`` to ``u_dispatch.in_*_q``), and
one is a scan path between two top registers (``u_regs.core_rdata_q[5]`` to
``core_rdata_q[22]/SI``, -1.0 ps). The port delays count from the register
nearest the mean clock arrival, and flat, that mean takes in the 28,816
clock sinks of the slices. The reference register is then a slice flop,
40 ps earlier than the capturing register at FF, and the two clock paths
share only the trunk::

                    9.2    0.4  235.4 ^ u_slice_7/meta_data[31]_reg/CLK (SDFHx1_ASAP7_75t_L)
                           0.0  235.4 v input external delay
                   10.1    0.0  282.9 v u_dispatch.in_data_q[119]_reg/D (SDFHx1_ASAP7_75t_L)
                    9.3    0.3  275.4 ^ u_dispatch.in_data_q[119]_reg/CLK (SDFHx1_ASAP7_75t_L)
                          10.0  285.4   clock uncertainty
                           4.2  289.6   library hold time
                                 -6.7   slack (VIOLATED)

The top's own sign-off takes the mean over the top's registers only, which
stand 7 ps later on average (265.6 ps against 258.6 ps at FF, from
``clock.tsv``). These misses therefore depend on which registers the port
budget counts from. Either the top registers are balanced to the slice
flops at FF as well as at SS (the delay chains were set at SS), or the
window inputs get about 10 ps of hold margin.

In shift at FF the same 29 endpoints miss, and so does ``cfg_rst_n`` into
the first stage of its synchronizer (``u_cfg_reset.sync.stage[0]``, -2.3 ps).
All ``cfg_clk`` registers are in the top, so the flat reference for that
port is the top's own, and the top's sign-off will show this miss as well.

Crossing in scan shift
~~~~~~~~~~~~~~~~~~~~~~

In shift, both clocks have one period and phase, so the functional paths
from the register port's ``cfg_clk`` registers to ``core_clk`` registers get
a hold check. ``cfg_clk`` reaches its registers about 90 ps after its port
at SS and ``core_clk`` about 416 ps after its port::

                    21.2    2.0   81.9 ^ u_regs.front_wdata_q[13]_reg/CLK (SDFHx1_ASAP7_75t_L)
                   10.1    0.0  177.1 v table_word[13]_reg/D (SDFHx1_ASAP7_75t_L)
                   18.0    0.4  447.2 ^ table_word[13]_reg/CLK (SDFHx1_ASAP7_75t_L)
                               -284.9   slack (VIOLATED)

Both registers are in the top, so the top's own sign-off will show the same
misses in shift. With ``scan_en`` held at 1 every flop takes its scan input,
and every chain holds flops of one domain, so no such path is captured in
shift. Either the shift constraints drop the hold check between the two
clocks, with that reason written beside it, or the clocks are balanced.

Hold inside the slices
----------------------

The slice alone, with its own constraints and the same netlist and SPEF, is
timed in a session of its own for every mode and corner. Its figures are
those of the slice's sign-off (setup 135.2 ps, hold 18.7, 12.4 and 6.3 ps at
SS, TT and FF). For each endpoint inside a slice, the flat hold slack of the
worst copy is set against the slack of paths from the slice's own registers
in that run (``build/flat/hold_margin.tsv``).

.. table:: Hold slack of paths inside the slices, in ps

   ====== ========= ===================== ============= ==================
   Corner Endpoints Slice alone, worst    Flat, worst   Flat minus alone
   ====== ========= ===================== ============= ==================
   SS     7,763     18.7                  21.5          0.0 to +2.8
   TT     7,763     12.4                  13.8          0.0 to +1.3
   FF     7,763     6.3                   6.7           0.0 to +0.4
   ====== ========= ===================== ============= ==================

Shift gives the same figures. No endpoint inside a slice has less hold
slack flat than in the slice's own run, so flat timing needs no extra hold
margin inside the slices at any corner. The difference comes from the
slice's clock pin, which is driven by the column buffer flat and by
``BUFx2_ASAP7_75t_L`` alone. The paths that cross a slice edge keep at
least 20.6 ps of hold (slice to top, FF).

Clock insertion and skew
------------------------

Insertion is the late rising arrival with the derates taken off. For the
block it counts from the clock port, and for a slice from the first cell
behind the slice's clock pin.

.. table:: Clock arrivals, in ps (``build/flat/clock.tsv``)

   ====================================== ============= ============= =============
   Sinks                                  SS            TT            FF
   ====================================== ============= ============= =============
   ``core_clk``, all 32,545 sinks         373.2 - 429.6 287.5 - 332.9 237.2 - 277.0
   Spread over the block                  56.4          45.4          39.8
   Top registers (3,729), mean            416.1         320.9         265.6
   All sinks, mean                        398.0         309.5         258.6
   In a slice (3,602 sinks), each copy    181.7 - 210.7 133.1 - 159.5 103.9 - 130.4
   Spread within a slice                  29.0          26.4          26.5
   ``cfg_clk`` (87 registers)             88.7 - 93.4   64.4 - 69.1   50.7 - 55.4
   ====================================== ============= ============= =============

Against the specification's limits, the largest insertion is 429.6 ps (595
allowed), the block-wide spread 56.4 ps (100 allowed), the insertion in a
slice 211 ps (350 allowed) and the spread in a slice 29 ps (80 allowed).
These figures are reported, and the verdict does not depend on them.

Bad inputs
----------

``make flat-timing-fails`` runs the script on two bad inputs and passes
only when each fails for its own reason::

   flat_timing: lobelia_dpi func ss FAIL, no slice SPEF build/flat/fails/none.spef (FLAT_SLICE_SPEF)
   flat_timing: missing_spef failed as expected
   flat_timing: lobelia_dpi func ss FAIL, u_slice_3 is not linked to the slice netlist: its module dpi_slice_unbuilt has no netlist
   flat_timing: unlinked_copy failed as expected

Notes on the method
-------------------

* The SPEF order matters. Each copy's SPEF joins its port nets to the top
  nets that were read before it, so the driver of a top net sees the wire
  inside the slice too. With the top's SPEF read last, the driver of
  ``u_slice_2/meta_ready`` saw 35.5 fF. Read in this order it sees 38.7 fF,
  which adds the 2.7 fF of wire inside the slice and the load pin.
* Both SPEFs are read again after the constraints, because the constraints
  ask for clock arrivals before their ``set_load``.
* The kit's clock gates lose the condition on their clock arcs in the
  run-time copy of the SEQ library, as in sign-off. Otherwise OpenSTA passes
  no edge through a gate whose test enable is held at 1 in shift.

Not checked
-----------

* The top's own sign-off had not run, so the top's netlist and SPEF were
  written from the flow's final database, not from its sign-off folder.
* Slew, capacitance and fanout limits, pulse width and the port budgets as
  sign-off judges them are not part of this run.
* The SRAM views are typical only, so every SRAM path is an estimate.
