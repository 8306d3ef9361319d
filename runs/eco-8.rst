eco-8: post-route ECO on route-8's routed database
==================================================

``make signoff FLOW_THREADS=10`` in a clone of commit ``8d8eaf2``, started at
18:02:53 on a build that held copies of route-8's stages up to the routed
database. make's content keys kept them, so the run started at the ECO stage
(``FLOW_ECO`` = 1) and went on through finishing, the hand-off views, the own
checks and ``signoff run``. The routed database, its wires and its placement
are route-8's (``runs/route-8.rst``).

A first run of the same ECO (eco-8a, commit ``b1da300``, in route-8's own
clone from 16:29:48) extracted the parasitics inside the ECO session before
``write_db``. Extraction rewrote the routed wires and dropped the router's
162,499 patches (the routed database holds 162,499 patch rectangles, the
ECO's database none), and sign-off of its GDS failed DRC and LVS::

   FAIL  lvs          6 of 7 items passed, 952 s
   FAIL  drc          2 of 9 items passed, 1681 s
   M1.S.2 7,286, LIG.S.4-5 7,147, V1.M2.EN.2 29,056, V7.M8.AUX.2 31,021, ...

The ECO now reads the routing stage's SPEF, written from the same wires,
and extracts nothing. Its timing figures below are the same in both runs.

Why flavour swaps
-----------------

Route-8 missed setup by 121.0 ps at SS and hold by 3.45 ps at FF, had 544
pins over the 120 ps slew limit and core_clk port registers up to 119.4 ps
from the mean arrival. Every earlier ECO that resized or buffered had to
route the changed nets again, and neither an incremental route (11,715
violations that did not fall) nor a route of the whole design from the
guides (setup -292 to -766 ps) gave a usable database (``runs/trials-4.rst``).

An R, L and SL cell of one function and size have the same outline and pin
layout in the kit. The ECO stage therefore changes flavours only, so that no
cell moves and no wire is touched, and the timing it reads is the timing of
the routed wires. It works in four steps, each on the extracted parasitics
of the routed database, one corner to a file:

- clock: tree cells above core_clk port registers more than 45 ps from the
  mean (at SS or FF) take a faster flavour, while no register below them
  comes more than 20 ps to the other side of the mean;
- setup: cells on the paths under 5 ps of slack at SS take one flavour
  faster a pass, four passes, and the clock branch of an SRAM whose read
  paths miss is made faster where its write paths have room;
- slew: the drivers of pins over the limit take a faster flavour where their
  output keeps 15 ps of hold slack;
- hold: on each path under 5 ps of hold slack at SS or FF, the cell with the
  most setup room (over 30 ps) takes a slower flavour.

Clock cells are left out of the setup, slew and hold steps. A probe that let
the setup step speed up the launch clock of its paths reached -43.5 ps of
setup but -26.4 ps of hold at SS, which the hold step could not mend, and the
acceptance rule (``flow/eco_accept.tcl``) rejected it: "the ECO made timing
worse: setup -121.0 -> -43.5 ps, hold -3.5 -> -26.4 ps".

ECO stage
---------

In eco-8a, with the extraction, the stage took 11 min::

   eco clock pass 1 at ss: mean 578.4 ps, 86 port registers beyond 45 ps, up to 119.4
   eco clock pass 1 at ff: mean 361.3 ps, 66 port registers beyond 45 ps, up to 101.6
   eco clock pass 3 at ss: mean 574.6 ps, 0 port registers beyond 45 ps, up to 40.5
   eco clock pass 3 at ff: mean 360.3 ps, 7 port registers beyond 45 ps, up to 75.7
   eco after clock: setup -112.8 ps, hold -1.0 ps, 47 changes
   eco setup pass 4: 37 endpoints under 5 ps, worst -75.7 ps
   eco slew pass 1: 514 pins over the limit
   eco hold pass 3: 1 endpoints under 5 ps at SS or FF, worst 3.2 ps
   eco changes by step: clock-late 47 clock-sram 4 setup 1216 slew 190 hold 11; 1453 cells changed
   eco accepted: setup -121.0 -> -75.7 ps, hold -3.5 -> 3.2 ps

===================================  ==================  ==================
OpenROAD on the routed database      route-8             eco-8
===================================  ==================  ==================
Setup, SS                            -121.0 ps           -75.7 ps
Hold, SS and FF                      -3.45 ps            +3.2 ps
Pins over 120 ps of slew             544                 214
core_clk skew, SS                    249.2 ps            227.9 ps
Port registers from the mean, SS     114.8 ps            40.5 ps
Port registers from the mean, FF     101.6 ps            75.7 ps
Clock slew, SS                       122.7 ps            121.3 ps
Cells changed                                            1,453
SL cells (of 98,220 with taps)       4,407 of 89,360     5,237
===================================  ==================  ==================

By flavour, the setup step made 591 cells R to L and 625 L to SL, the slew
step 34 R to L and 156 L to SL, the clock step 46 tree cells L to SL and one
R to L, and the hold step 10 cells L to R and one SL to L.

The worst paths left all run from the read data of ``u_fwd_lo`` into
``u_nsmap`` (``any_match`` -75.7 ps, ``winner[28]`` -65.9 ps). Their cells are
SL already, and the SRAM's clock branch could not be made faster because its
write paths had 17.0 ps of room against the 21 ps that its four buffers need.
The ``u_stage`` write data, -75.3 ps in route-8, now meets. At FF seven
``u_peer_tx`` port registers (``peer_tx_epoch[11]`` latest) stay up to
75.7 ps after the mean, against 40.5 ps at SS: their branch round the south
end of ``u_stage`` is mostly wire, which gains less at FF, and the cells
above them that may still change are all SL. The remaining slew pins sit on
long nets whose wire, not their driver, sets the slew.

Finishing read setup -75.7 ps and hold +4.8 ps on the filled database, with
214 slew pins over 120 ps.

.. image:: images/eco-8.png

The finished block (``build/ote/final/ote.png``, reduced). Nothing moved, so
it matches route-8's picture.

Sign-off
--------

Two ``signoff run signoff/ote.toml --record`` runs read this netlist. The
one of eco-8a ran on the GDS without the router's patches; the one of eco-8
on the GDS that keeps them, and it had not ended when this record was
committed. Its lines so far::

   PASS  gatesim      20 of 20 items passed, 630 s
   PASS  lvs          7 of 7 items passed, 858 s
   PASS  drc          3 of 3 items passed, 1467 s
   FAIL  slack        41 of 43 items passed, 2204 s
   PASS  corners      11 of 11 items passed, 2204 s
   PASS  ir           2 of 2 items passed, 2526 s

The timing reports of eco-8a (``build/signoff/ote/timing``)::

   setup    SS -75.7 ps (u_fwd_lo rd_out to u_nsmap any_match), -65.9 and
            -65.3 ps next; TT and FF meet; shift meets
   hold     no violation at SS, TT or FF in either mode (route-8: -3.45 ps
            at FF, -0.73 ps at TT), so its pending row is removed
   slew     214 pins over 120 ps at SS (worst place43078/A 281 ps), 94 at
            TT, 96 at FF (route-8: 544, 116, 106)

No hold miss is left, so the slack item's second failure is most likely the
pending hold row, under which nothing fails any more; the item list was not
read, because neither run had written its report when this was committed. The own checks on the final database: ``check-clocks`` fails at
FF (75.7 ps from the mean, SS passes at 40.5 ps) and on the link-clock slew
(121.3 ps); layout passes with SLVT at 5.9% (5,237 of 89,360); scan shift,
unknown states after reset and the feed points pass.
