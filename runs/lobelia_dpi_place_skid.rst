lobelia_dpi placement with output skid registers
================================================

.. image:: lobelia_dpi_place_skid.png
   :width: 320

The first placement left +1.1 ps on ``meta_ready``, because the port's
550 ps budget was followed by about 500 ps of the metadata merge's pop logic.
The RTL at commit 1d09de3 puts a skid register behind each output register
of the metadata merge and the record arbiter, so ``meta_ready`` and
``match_ready`` reach only those two registers, and it decodes the
dispatcher's column controls a cycle early into registers in each column.
The top was placed again with ``make place-lobelia_dpi BUILD=build/lead_top
THREADS=3`` on the same floorplan and the same slice views as before.

.. table:: Before and after, at SS in ``func`` with estimated wires

   ============================ ==================== ====================
   Figure                       Commit 167688d       Commit 1d09de3
   ============================ ==================== ====================
   Setup WNS, TNS               +1.1 ps, 0 ps        +53.9 ps, 0 ps
   Worst path                   ``meta_ready`` to    ``u_core_reset``
                                ``u_meta_merge``     ``sampled_n_reg`` to
                                queue                ``match_valid``
   Standard cells               20,968               20,777
   Flops                        3,816                3,950
   SLVT share                   1.9%                 4.5%
   Global route overflow        0                    0
   Chains 16, 17, 18            1,864, 1,865, 87     1,931, 1,932, 87
   ============================ ==================== ====================

The worst path now runs from the core reset synchronizer through the gate
that holds ``match_valid`` low in reset to the port, with the port's 610 ps
budget. The slice views are those of the placed slice with an ideal clock,
so every path into or out of a slice is an estimate. Hold was not timed.
