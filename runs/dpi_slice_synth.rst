dpi_slice first synthesis
=========================

The slice was synthesized flat with ``make synth-dpi_slice`` (Yosys with
``read_slang``, ABC mapped for 1111 ps against the SS Liberty of LVT, RVT and
SLVT cells). Flops map to ``DFFHQNx1`` with ``DFFHQx4`` barred, so that every
flop has a scan twin, and keep their register names (``class_map.class_q[122][1]_reg``).
The two clock gates stay as the ``ICGx1_ASAP7_75t_R`` of ``dpi_clock_gate``.
The run took 35 s.

The RTL still changed while the flow was brought up. The first synthesis and
the one used for the placed run differ by three flops.

.. table:: Cell counts from ``build/dpi_slice/synth_stat.txt``

   ============================== =============== ================
   Cells                          First synthesis Placed run input
   ============================== =============== ================
   All standard cells             25,628          25,485
   Buffers                        2,493           2,490
   Tie cells                      2               2
   Logic (buffers and ties aside) 23,133          22,993
   Flops                          3,580           3,583
   Clock gates                    2               2
   SLVT share                     12.2%           17.8%
   Standard cell area (um2)       2,928           2,919
   Macros                         9               9
   ============================== =============== ================

The specification plans about 27,000 cells a slice with ``ENGINES`` = 2. The
netlist has 22,993 logic cells. The synthesis buffers are removed at the
floorplan, and port buffering and repair add their own, which gives 24,444
standard cells after placement (taps and end caps aside). The count is
reported as it comes, with nothing added or removed to meet the estimate.

Note that the SLVT share is counted over all standard cells. It stays under
the 28% limit here and after placement (11.6%).
