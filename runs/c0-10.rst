c0-10: the C0 ECO on route-10's finished database
==================================================

C0 tightens hold uncertainty to 10 ps and the transition limit to 80 ps on
a copy of B0's finished database, with the tree frozen and at most 5% of
B0's instances added or resized. This first run used the flow of commit
``671705d`` (``flow/c0.mk`` with the keys fixed in the next commit) in a
clone whose build folder was route-10's, so B0's stages were route-10's
(commit ``417614d``) and make was told to take B0's finished files as they
were (``make -o``). It ran at 4 threads beside route-10's sign-off run.

The size-and-buffer stage is off (``C0_REPAIR`` = 0), because its route
sessions stop on pins without access points (``runs/repair-9.rst``). So this
run is the flavour-swap ECO alone, with C0's SDC: the clock passes off, the
setup, slew and hold passes as in B0.

What the ECO changed
--------------------

::

   eco after clock    setup +8.0 ps, hold +0.3 ps, no change
   eco setup pass 1   no endpoint under 5 ps
   eco slew pass 1    5,602 pins over 80 ps
   eco slew pass 2    872 pins over 80 ps
   eco hold pass 1    126 endpoints under 5 ps at SS or FF, worst +0.3 ps
   eco hold pass 3    none, worst +5.0 ps
   changes            1,487 for slew, 127 for hold; 1,596 cells in all

Every change is a flavour swap, so no cell was added and no wire moved. The
1,596 changed cells are 1.7% of B0's 92,740 cells and macros, inside the 5%
budget.

Figures before and after
------------------------

OpenROAD at SS on C0's finished database (extracted parasitics, propagated
clocks), against route-10's finished database read with C0's SDC::

                      B0 database     C0 database
   setup SS           +8.0 ps         +8.0 ps
   hold (SS, FF)      +0.3 ps         +5.0 ps
   pins over 80 ps    5,602           817 (worst 106.6 ps at the
                                      u_payload_q data_q[27] D pins)
   clock slew SS      80.9 ps         80.9 ps (the tree is frozen)

The transition misses are wire-bound: a faster flavour of the driver no
longer brings them under 80 ps, and only a buffer or a larger driver would.
The worst clock pin, 80.9 ps at a leaf buffer of ``u_migrate``'s
``g_read_row[3]`` row clock, is part of B0's tree, which C0 may not touch.
B0's tree stage read 57.6 ps there on placement estimates, so the tree's
own target of 75 ps left too little room for the routed wires.

Own checks
----------

``make signoff-own-c0`` on C0's finished database: the scan shift passes on
all 17 chains, the layout targets pass (54.3%, SLVT 5.6%, 5,216 of 92,740),
the port registers lie within 40.6 ps of the mean at SS and 33.4 ps at FF,
and the hold buffers are 3.01% of the standard-cell area (4,624 cells, 453.3
um2) on B0's and on C0's database alike, since C0 added none. The clock check
fails on B0's 80.9 ps clock pin. The bad hold-area layout is rejected.

Sign-off
--------

The first full ``signoff run signoff/ote_c0.toml --record -D
b0_instances=92740`` (08:40 to 09:44) ended SIGNOFF FAIL. It started before
the hand-off step had written C0's shift-mode SDC, so eleven checks stopped
at once on the missing file (crossings, power, ir, corners, parasitics,
slack, clocks, electrical, sdc, constrained, exceptions). The other checks
passed, among them::

   frozen     9 of 9 (tree, logic, ports, pins, pin order, outline, M8/M9)
   goals      6 of 6 (changed cells within 5% of B0's 92,740)
   equiv      6 of 6, rtl 6 of 6, gatesim 20 of 20
   drc        3 of 3, lvs 7 of 7, routing 6 of 6, macros 15 of 15
   bench      14 of 14 (1,000 and 1,000 per 1,000 cycles, latency 7)
   mutants    2 of 2

The file was then written (``make c0-constraints``) and the eleven checks
were run again with ``--only`` into their own folder. By the landing,
crossings, parasitics, slack (42 of 42, hold at 10 ps of uncertainty
included) and corners had passed and electrical had failed::

   slew/func/SS    817 pins over 80 ps, worst u_payload_q
                   g_entry[1].data_q[27]/D 106.6 ps
   slew/func/TT    106 pins, 101.4 ps
   slew/func/FF    92 pins, 100.9 ps
   (the same in shift mode)

Power, ir, clocks, sdc, constrained and exceptions were still running at the
landing and have no result. ``make signoff`` now writes both of C0's SDCs
before the sign-off run.

What failed or was not run
--------------------------

- The size-and-buffer stage (off), so C0's transition misses stand.
- No single full C0 sign-off run with every check judged.
- ``make c0-handoff`` wrote the views, but they were not read back by any
  check.

