lobelia_dpi first synthesis
===========================

The top level was synthesized flat with ``make synth-lobelia_dpi THREADS=4``,
using the shared synthesis script with the slice's rules: LVT, RVT and SLVT
cells, ABC mapped for 1111 ps against the SS Liberty, and every flop mapped to
``DFFHQNx1`` so that it has a scan twin. The eight slices stay black boxes
``u_slice_0`` to ``u_slice_7``, and so do the SRAM modules, which only the
slice instantiates. The run took 20 s, 12 s of it in ABC.

.. table:: Cell counts from ``build/lobelia_dpi/synth_stat.txt``

   ============================== =============== ================
   Cells                          First synthesis Placed run input
   ============================== =============== ================
   All standard cells             20,249          20,043
   Buffers                        1,875           1,861
   Tie cells                      1               1
   Logic (buffers and ties aside) 18,373          18,181
   Flops                          3,816           3,816
   SLVT share                     7.7%            8.0%
   Standard cell area (um2)       2,592           2,587
   Slices (black boxes)           8               8
   ============================== =============== ================

The specification plans about 15,000 cells of top logic, and the locked limit
allows 1.5 times its 30,000. The netlist has 18,181 logic cells, of which the
four staging buffers (2,048 flops) and the metadata column registers and
queue make up most. The count is reported as it comes. The RTL changed
between the two columns.

Faults met on the way
---------------------

The first run stopped in elaboration, because the SystemVerilog reader
compiles every file of ``design.json`` and did not know the SRAM modules::

   rtl/dpi_bank_ram.sv:12:3: error: unknown module 'fakeram_256x64'

The SRAM masters are now listed with the slice as black boxes.

With the slice's Liberty model read ahead of the RTL, the hierarchy check
then failed::

   ERROR: Module `dpi_slice' referenced in module `lobelia_dpi' in cell
   `u_slice_7' does not have a parameter named 'engine'.

The reader gives each black-boxed slice the names of the slice's generate
loops (``engine``, ``slot``) as parameters. Synthesis now reads an empty
library in place of the slice model, so that the reader's own black box is
kept, which also lets synthesis run before the slice has an abstract.
OpenSTA then rejected the netlist at line 129,271 (``STA-0171 syntax error``)
on ``dpi_slice #(.engine(...), .slot(...)) u_slice_0``, so
``flow/lobelia_dpi/synth_slices.tcl`` drops those parameter lists after
synthesis (8 of 8 instances). The slice has no parameters, and ``ENGINES``
still comes from ``dpi_pkg``.

``signoff run signoff/lobelia_dpi.toml --early build/lobelia_dpi/1_synth.v``
gives SIGNOFF PARTIAL with lock, sdc (21 of 21), constrained (19 of 19) and
exceptions (3 of 3) passed. The constraints record says how it got there.
