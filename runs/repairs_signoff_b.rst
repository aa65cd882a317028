repairs_signoff_b: the final top's hold rounds and the speed grade's top, partial
=================================================================================

This run went on from the build of run ``repairs_signoff``, in a clone of
commit 3758862 whose ``build/`` was a copy of that run's build, to take the
final top through its hold rounds with the slew split of commit f6074dd
and to place and route the speed grade's top with ``match_valid``'s output
gate held at its pin. It was partial: only the stages whose inputs changed
ran. It was stopped unfinished, and the machine was
replaced before it could go on, so its build folder and logs were lost.
The figures below were read off the stage logs and reports while the run
was going; none of them can be read again, and no layout picture of it
survives.

The final top
-------------

The final top's placement, clock tree and routes came out byte for byte
as in ``repairs_signoff`` (same inputs), so the run started at the trunk
trim on the routed database.

- Shift round 1 split the three wires over the slew limit of
  ``repairs_signoff`` with a buffer midway to their loads:
  ``_22154_/Y`` at (348.0, 152.2) um, ``output423/A`` (the input of
  ``scan_out[2]``'s port buffer) at (213.4, 2.8) um and ``_22155_/Y`` at
  (347.1, 152.1) um. With the hold buffers, 55 cells were added or
  resized, and the round's check found no pin over a slew or load limit
  on the extracted wires.
- The ECO route of round 1 read back all 106 nets that it routed, the
  bracketed ``link_data[194]`` among them (the lookup that commit 3758862
  mends).
- Shift rounds 2 and 3 routed again only nets that carried route rule
  markers, and round 3 ended with no rule broken.
- The ``func`` round found hold at +5.6 ps and nothing to repair.
- The final stage: setup +78.5 ps at SS (``func``), hold +6.0 ps at FF and
  +33.5 ps at SS; the eight slice clock pins at 217.4 to 219.7 ps at SS
  (2.2 ps apart) and 8.7 ps apart at FF. The GDS was written.

``signoff run signoff/lobelia_dpi_final.toml -j 6 --record`` was started on
this build and did not finish before the runs were stopped. The final
revision's own checks on this top (four-state simulation, SLVT share,
utilization, channels, clock tree, scan shift, IR sum, self-test and flat
timing) were not run.

The speed grade's top
---------------------

The reset term of ``match_valid`` runs from the core reset synchronizer's
last stage (``core_sampled_n_reg``) through an inverter and its test bypass
gate (``_38288_``, AO21x2) to the AND gate after ``match_valid``'s register
(``_37921_``, AND2x4) and the port buffer (``output316``), against a
budget of 360 ps from the clock. The placements of commits 0667167,
b7fe40b and 3c3467c were made in this run's line of work, the first two
from earlier clones of the same build; the slack is that of
``match_valid`` on placement's estimated wires at SS, and at global route
where one was made.

========== ====================================================== =========== ============
Commit     Placement of the path                                   Placement   Global route
========== ====================================================== =========== ============
6dc6e0c    free (run ``repairs_signoff``)                          +9.4 ps     -46.6 ps
eda99eb    synchronizer held 50 um east (run ``reset_repairs``)    +0.1 ps     not run
0667167    gate and port buffer held at the pin                    -40.8 ps    not run
b7fe40b    and a repeater at least every 80 um into the gate       -5.2 ps     not run
3c3467c    and every wire of the buffer chain cut                  -6.9 ps     -17.4 ps
========== ====================================================== =========== ============

At commit 3c3467c (placement reproduced by this run's clone at 3758862,
which changes no placement script), the clock tree was built and the global
route stage ran through its repair with no router error:

- setup -17.4 ps at SS (``match_valid`` the only failing endpoint, total
  -17.4 ps), hold +47.0 ps at SS and +19.6 ps at FF, 27,745 placed cells
  with 4,580 hold buffers.
- The path at global route: clock arrival at the synchronizer 582.3 ps,
  clock to QN 73.6 ps (SDFHx1), inverter 18.5 ps, bypass gate 55.0 ps,
  three BUFx6f repeaters over 295 um 132.1 ps, the AND gate 60.8 ps behind
  a 115 um wire, port buffer 29.3 ps: 370.6 ps against 360 ps less the
  setup of the output budget.
- The cells: ``win_ready`` and ``meta_valid``'s pins on the west edge at
  (0, 139.5) and (0, 148.5) um, ``match_valid``'s on the east edge at
  (571.9, 151.7) um, the synchronizer in the spine at (259.2, 141.2) um, the
  AND gate held at (567.5, 151.7) um.

Detailed routing of this top was started and did not finish before the
runs were stopped.

Findings
--------

- 187 ps of the 371 ps path is the repeated wire from the bypass gate to
  the AND gate at the pin; the synchronizer sits about 300 um from
  ``match_valid``'s pin, and a nearer place for it lengthens the west
  outputs' paths by as much.
- The synchronizer's last stage is a scan flop of the weakest size, and
  the flow keeps every scan flop (``SDF*``) from the repairs, so no repair
  could size it. The next attempt sizes the registers that start the paths
  into a held gate to the fastest scan flop.

What failed or was not checked
------------------------------

- Neither top was signed off in this run, and no own check ran on either.
- The logs, reports and databases were lost with the machine; the lines
  above are the figures noted from them while the run went on.
