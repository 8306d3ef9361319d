c0-13: C0 with unchanged nets near the limit keeping their wires (unfinished)
=============================================================================

C0's third attempt at the 80 ps transition limit: the size-and-buffer stage
of ``fd4e6c6``, in which an unchanged signal net with a pin over 72 ps at SS
keeps its wires through the route of every signal net
(``FLOW_REPAIR_KEEP_SLEW``, ``runs/c0-12.rst`` for the reason). It runs in a
clone of ``fd4e6c6`` whose build folder holds a copy of route-13's B0 build
(the same figures as route-14's), with make told to take B0's final files as
they are::

   make c0-final c0-handoff FLOW_THREADS=12 -o build/ote/final/ote.odb ... \
     FLOW_OPENROAD="<wrapper> -no_init -no_splash -threads 12 -exit"

The wrapper, a local script that is not part of the project, held each
OpenROAD session until route-14 had ended and then ran it unchanged, at a
lower priority and as the first process for the kernel to stop if memory
ran out.

This record was first written while the run was still routing, and then
given the stage's and the ECO's figures at 07:45, before the end of the
session that made it. C0's finishing, own checks and sign-off run had not
been run on it.

The repair session
------------------

It repeats c0-12's repair (1,962 cells added and 136 resized for slew, 110
added for hold; 3,848 nets to route) and then keeps 2,688 unchanged nets on
their wires, found from 14,197 pins over 72 ps at SS::

   repair 06:04:56 (530 s, 6.5 GB): 2688 unchanged nets keep their wires, from 14197 pins over 72 ps at ss
   repair 06:10:01 (835 s, 7.3 GB): pin access done
   wires of 90939 signal nets taken out, 4027 clock nets and 2688 signal nets kept

A first start of the route session, at 03:54, was stopped by the kernel
for want of memory at about 04:2x, when route-14's C0 sign-off run, views
and own checks shared the machine with it (the session was set to be the
first stopped). It was started again from the repair session at 05:56.

The route so far
----------------

Violations after each of the router's iterations, against route-14's C0
route of every signal net (c0-12's stage)::

   iteration        1       2      3     4     5     6     7     8     9    10    11
   c0-13       57,110   7,240  4,613   590   302   233   222   221   209   205    70
   route-14    47,837   6,051  3,958   335   122   109    89    60    59    59    41

The route with kept wires converged more slowly: after ten iterations it
stood at 205 violations and after eleven at 70, where the route of every net
stood at 59 and 41; it reached 0 at 07:28, after 78 min (route-14's: 87 min,
46 iterations).

After the route
---------------

::

   nets rerouted: 91547 (all 90939 router 608), route attempts 1
   unchanged signal nets that kept their wires for slew: 2688
   violations after detailed route: 0
   ss     after    setup -1.8 ps    hold 15.5 ps    634 pins over 80 ps
   tt     after    setup 173.5 ps   hold 8.8 ps     0
   ff     after    setup 250.7 ps   hold 2.0 ps     0
   wire check: PASS (untouched nets kept exactly 6254, changed 0)

   eco slew pass 1: 636 pins over the limit
   eco slew pass 2: 31 pins over the limit
   eco changes by step: setup 42 slew 204 hold 14; 260 cells changed
   eco accepted: setup -1.8 -> 8.7 ps, hold 2.0 -> 5.0 ps

Against c0-12: 634 pins over 80 ps after the route in place of 846, and 31
before the ECO's last slew pass in place of 45 (c0-12 then ended with 38 in
sign-off). The router rerouted 608 of the nets that kept their wires, so
the kept set held only in part. The attempt lowers the count and does not
remove it: the pins that swaps cannot reach remain (scan flop QN, SLVT
gates). No sign-off figure exists for this run.
