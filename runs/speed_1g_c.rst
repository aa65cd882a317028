speed_1g_c: the speed grade's top with the match_valid path sized, partial
==========================================================================

The speed grade's top was placed, its clock tree built and its global
route run from a clone of commit 8519ec4 (whose flow files are those of
commit 5e43e0a on main), with the speed grade's slice, the base top's
global placement and the top's synthesized netlist copied from the build
of run ``repairs_rebuild``. Each stage ran at 4 threads.

What changed
------------

Run ``repairs_signoff_b`` left ``match_valid``'s reset term at -17.4 ps at
global route. Its path showed three causes, each fixed in the placement
script:

- The synchronizer's last stage was an SDFHx1 in LVT (73.6 ps from clock
  to QN), since the flow keeps every scan flop from the repairs. The
  registers that start the paths into the held gate are now sized to
  SDFHx4 in SLVT (41 ps at SS in the kit's Liberty, 3 fF load)::

      place: match_valid: register u_match_arb.match_valid_q_reg sized from SDFHx1_ASAP7_75t_L to SDFHx4_ASAP7_75t_SL
      place: match_valid: register core_sampled_n_reg sized from SDFHx1_ASAP7_75t_L to SDFHx4_ASAP7_75t_SL

- The bypass gate (AO21x2) drove a 67.5 um wire itself, 93 ps of slew into
  the first repeater (57.4 ps in the gate, 83.3 ps in the repeater). A
  buffer now stands beside it.
- The setup repair's buffer removal took out one buffer of the chain and
  left a 120 um wire into a repeater (74.8 ps). The chain's buffers are now
  kept from the repairs, in SLVT.

Result
------

============================= ============================ =================
Stage                         ``match_valid``, SS          Whole top, SS
============================= ============================ =================
Placement, sizing only        +0.3 ps                      +0.3 ps
and buffer beside the gate    +4.3 ps                      +4.3 ps
and chain kept, in SLVT       +6.5 ps                      +6.5 ps
Clock tree                                                 +4.3 ps
Global route, after repair    at least +1.0 ps             +1.0 ps
============================= ============================ =================

At global route: setup +1.0 ps at SS with no failing endpoint, hold +41.6
ps at SS and +20.0 ps at FF, 4,367 hold buffers, overflow 0. The path from
the synchronizer's clock pin to ``match_valid`` is 348.2 ps::

    core_sampled_n_reg/CLK  559.5
    core_sampled_n_reg/QN    49.9   609.4   (SDFHx4, SLVT)
    _21022_/Y                18.0   627.3   (INVx4)
    _38288_/Y                29.6   656.9   (AO21x2, the bypass gate)
    five BUFx6f, SLVT       186.1   843.0   (about 300 um)
    _37921_/Y                39.3   882.3   (AND2x4 at the pin)
    output316/Y              24.2   906.5
    match_valid                      907.7

.. image:: speed_1g_c_congestion.png
   :width: 360
   :alt: congestion at the speed grade top's global route in this run

Detailed routing
----------------

``make gds-lobelia_dpi_1g THREADS=4`` went on into detailed routing, which
the kernel killed for want of memory after 32 minutes, at 90% of its first
pass with 4,236 violations, beside the final top's detailed route and the
base top's sign-off::

    Completing 90% with 4236 violations.
    elapsed time = 00:32:26, memory = 12253.14 (MB).
    Out of memory: Killed process 2550 (openroad.bin) ... anon-rss:12650940kB

There was no time left to route it again before the runs were stopped, so the speed
grade's top is not routed or signed off with this placement.
