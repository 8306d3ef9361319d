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

This record was written while the run was still routing, before the end
of the session that made it; no figure after the route exists yet.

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

The route with kept wires converges more slowly: after ten iterations (54
min) it stood at 205 violations and after eleven at 70, where the route of
every net stood at 59 and 41 and went on to 0 in 46 iterations (87 min). Whether it reaches 0, and what
it does to the pins over 80 ps, is not known at this record's commit.
