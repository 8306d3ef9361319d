Integration
===========

``ote`` is a flat hard block that appears once on each controller ASIC. It
sits between the NVMe front end on its west edge, the FTL on its east edge and
the bridge to the other controller on its north edge. The host-DMA data bus
passes through it from west to east. The south edge has no signal pins.

Clocks
------

``core_clk`` runs at 900 MHz, a quarter of the DDR5-7200 clock that the chip
shares with the DRAM controller. The block receives the divided clock at its
``core_clk`` pin and sees no other. Every core-domain port is timed against
``core_clk`` at the block boundary, so the neighbours must launch and capture
on the same divided clock, at the same phase, within the budgets below.

``fab_clk`` runs at 400 MHz and has no relation to ``core_clk``. All crossings
between the two domains are inside the block. In scan shift both clocks run at
100 MHz. Both clocks must keep running while their resets are asserted,
because control state resets synchronously.

Clock arrival at the ports
--------------------------

The port budgets count from the clock at the block's port registers, so the
chip must balance its own launch and capture registers to the insertion
delay below. The figures are those of route-20's finished B0 database
(``make check-clocks``: OpenROAD, extracted parasitics, propagated clocks),
from the clock pin of the block to the register clock pins. C0 keeps B0's
tree cells.

==========  ======  ==============  ========  ==============================
Clock       Corner  Insertion       Mean      Port registers from the mean
==========  ======  ==============  ========  ==============================
core_clk    SS      472 to 530 ps   497.0 ps  33.3 ps (3,417 registers)
core_clk    FF      296 to 338 ps   309.5 ps  28.9 ps
fab_clk     SS      208 to 217 ps   211.1 ps  5.5 ps (82 registers)
fab_clk     FF      126 to 130 ps   128.3 ps  2.7 ps
==========  ======  ==============  ========  ==============================

The specification allows 5% of the period between any port register and the
mean (55.6 ps for ``core_clk``, 125 ps for ``fab_clk``). The Liberty views
carry the arcs from each clock pin to the ports with this insertion included.

Resets
------

``core_rst_n`` and ``fab_rst_n`` are active low, asserted asynchronously and
released through synchronizers inside the block. Either can be asserted alone,
and they can be released in either order. At power-up we release
``fab_rst_n`` first, so that firmware can poll ``STATUS``. Core registers answer
with ERROR until the core is out of reset.

- A core reset clears the directory, which ends 257 ``core_clk`` cycles after
  the synchronized reset releases, and then waits for firmware. Its effect at
  every port is given in the interface note.
- The pass-through is reset with the core. The host-DMA bus must be idle
  while ``core_rst_n`` is low and until the fourth ``core_clk`` edge after it
  rises, because beats offered then are lost.
- ``ahb_hreadyout`` is high while ``fab_rst_n`` is low. An address phase
  in the two ``fab_clk`` cycles after it rises is recorded, its data phase
  is extended with ``ahb_hreadyout`` low, and the access starts once the
  slave is out of reset. It is then served, or ends with ERROR for a bad
  size or alignment or a core known to be in reset. The fabric must not
  select the block while ``fab_rst_n`` is low.
- The other controller sees a core reset of this block as a fall of
  ``peer_partner_up``. Commands held in the reset engine's own buffers are
  lost, and the host recovers them by its own time-out.

Ports and pin edges
-------------------

Each budget is the share of the period left outside the block, for the
neighbour and the wire to it, counted from the clock at the block's port
registers. The figures assume that every input is driven by a
``BUFx4_ASAP7_75t_R`` and every output sees 5 fF.

======================================  =====  ======================  ==========
Interface                               Edge   Outside share           Outside
======================================  =====  ======================  ==========
Ingress ``ing_*``                       west   40% of ``core_clk``     444 ps
Dispatch ``dsp_*``                      east   45% of ``core_clk``     500 ps
Completion ``cpl_*``                    east   40% of ``core_clk``     444 ps
Peer link ``peer_*``                    north  55% of ``core_clk``     611 ps
Pass-through in ``pt_in_*``             west   50% of ``core_clk``     556 ps
Pass-through out ``pt_out_*``           east   50% of ``core_clk``     556 ps
AHB-Lite ``ahb_*``                      west   50% of ``fab_clk``      1,250 ps
``scan_en``, ``scan_in``                west   50% of the shift clock  5,000 ps
``scan_out``                            east   50% of the shift clock  5,000 ps
Clocks and resets                       west
======================================  =====  ======================  ==========

West pins spread over y 20 to 215 um, east pins likewise with the completion
pins at the low end, and north pins over the two peer channels and the
macros beside them. Exact pin positions come from the block's LEF.

Port timing
-----------

The worst slack of the paths from each interface's inputs and to its
outputs, in route-20's B0 sign-off run: functional mode, setup at SS and
hold at FF, against the budgets above and the clock arrivals at the port
registers. The table is the output of ``python3 flow/port_timing.py
build/signoff/ote``, which reads the sign-off run's endpoint tables. The
paths from the two resets, timed by ``set_max_delay`` alone, are not in it.

=============================  ===========  ===========  ==========
Interface                      Direction    Setup at SS  Hold at FF
=============================  ===========  ===========  ==========
Ingress ``ing_*``              from inputs  +14.0 ps     +22.0 ps
Ingress ``ing_*``              to outputs   +283.4 ps    +165.0 ps
Dispatch ``dsp_*``             from inputs  +92.3 ps     +18.0 ps
Dispatch ``dsp_*``             to outputs   +305.1 ps    +50.6 ps
Completion ``cpl_*``           from inputs  +20.8 ps     +17.0 ps
Completion ``cpl_*``           to outputs   +312.7 ps    +138.9 ps
Peer link ``peer_*``           from inputs  +53.8 ps     +10.0 ps
Peer link ``peer_*``           to outputs   +76.8 ps     +42.0 ps
Pass-through in ``pt_in_*``    from inputs  +107.2 ps    +27.3 ps
Pass-through out ``pt_out_*``  to outputs   +220.2 ps    +43.3 ps
AHB-Lite ``ahb_*``             from inputs  +819.1 ps    +15.8 ps
AHB-Lite ``ahb_*``             to outputs   +932.6 ps    +51.7 ps
=============================  ===========  ===========  ==========

Pass-through
------------

The 576-bit bus (512 data and 64 ECC bits) and its valid pass through exactly
two registers on ``core_clk``. The latency is two cycles at every beat and is
fixed by the neighbours' timing. There is no flow control, and the block does
not look at the bits. ``pt_out_data`` is defined only while ``pt_out_valid`` is
high, because the data registers load only with a valid beat.

Power
-----

The supplies are ``VDD`` and ``VSS`` at 0.7 V. The block's top supply layer is
M9, and its signals stay on M1 to M7. The chip routes no signal over the block
on M8 or M9.

The chip's bumps must land on the block's M9 straps on a 50 um grid for each
rail. The specification's static drop limit of 3% (21 mV) per rail is the
block's own share, counted from the strap points under each bump's pad
footprint. The drop from the supply to those points (package, bumps and any
chip-level grid) adds to it, so the chip's budget must leave the block's
share free. The macro powers are assumed at 26.5 mW in all. On the
activity of the workload run, route-20's sign-off read 98.3 mW at TT for the
whole block and a static drop of 1.13% on VDD and 1.19% on VSS.

Scan
----

``scan_en`` is held at 0 in functional mode, and it drives the test enable of
every clock gate. In shift mode both clocks run at 100 MHz and
``scan_in[n]`` shifts to ``scan_out[n]``. Chains 0 to 15 are on ``core_clk`` and
chain 16 is on ``fab_clk``, so no chain crosses a domain and no lockup latch is
needed. The reset synchronizer flops and the AHB slave's ``held`` flop have
an asynchronous reset and no scan equivalent in ASAP7, and are not on the
chains.

=========  ==========  ===========================  ==========================
Chains     Clock       Length (route-20)            Polarity
=========  ==========  ===========================  ==========================
0 to 5     core_clk    1,134 flops                  inverting (SDFHx1 has QN
6 to 15    core_clk    1,133 flops                  only), so ``scan_out[n]``
16         fab_clk     89 flops                     is the complement of the
                                                    bit shifted in
=========  ==========  ===========================  ==========================

The flow times the paths from ``scan_en`` over ten core periods, so the tester
must hold both clocks for ten shift periods (100 ns) after ``scan_en`` changes
before the first shift or capture edge. The order of the flops in each chain
is in ``build/ote/scan/chains.json``, written by the scan stitching step.

Firmware bring-up
-----------------

On a first start of both controllers, firmware on each one:

1. Releases the resets with both clocks running and polls ``STATUS`` until the
   read ends with OKAY and ``STATUS[0]`` (clear done) is set.
2. Loads the namespace table. For each entry it writes the NSID (+0), the
   range count (+8) and then the word at +4 with valid, LBA shift and first
   range. Both controllers must hold the same table, because each maps the
   commands that the peer forwards with its own.
3. Loads the owner map with epochs. For each run of ranges that share an
   owner and an epoch it writes ``DIR_WDATA`` (owner in [16], epoch in [15:0])
   and then ``DIR_CMD`` with op 1, the first range and the count minus one, and
   waits until ``DIR_BUSY`` reads 0. The clear leaves every range local, so
   every range that the peer owns must be installed as peer. The two
   controllers hold opposite owners and the same epoch for every range.
4. Clears ``IRQ_STATUS`` by writing ones and sets ``IRQ_ENABLE``.
5. Sets ``CTRL.ENABLE``. ``ing_ready`` opens and ``peer_link_up`` rises, and the
   peer restarts its credit count at 64 when it sees ``peer_partner_up`` rise.

After a core reset of one controller while the other runs, its firmware
follows steps 1 and 2 and then:

- waits until its own ``STATUS[2]`` (``peer_partner_up``) is high. The
  survivor raises ``peer_link_up`` only once it has executed every message
  left in its peer-in buffer, and its directory does not change while this
  engine is down, because migrations are refused while the partner is down.
  A read before that point can miss a context header still waiting there,
  and both engines would then own its range.
- reads every range from the survivor (``DIR_CMD`` op 2 with a count of one,
  then ``DIR_RDATA`` once bit 31 is set) and installs here the opposite owner
  with the same epoch. The owner map is exchanged between the two
  controllers' firmware outside the block. A survivor entry that reads
  uncorrectable has no owner to copy, and firmware installs that range on
  both sides from its own records.
- waits until the FTL holds no command from before the reset. Completions
  that arrive meanwhile are discarded and counted in ``DISCARDS``.
- clears and enables the interrupts and sets ``CTRL.ENABLE``.

``LINK_ERRORS`` can rise on either engine around a partner reset without a
fault, for example from an acknowledgment that the reset engine sent before
its reset. Firmware treats it as an alarm only while both engines have been
up.

Uncorrectable entries
---------------------

An uncorrectable directory entry raises ``IRQ_STATUS[5]`` and leaves its range
in ``ECC_LAST``. Commands to the range are dispatched with status 2 until
firmware installs it again. Firmware reads the peer's entry for the range
and installs the range on both engines with that epoch plus one, with the
owner from its own records here and the opposite owner on the peer. The completions of commands counted before the error then meet a
different epoch and are counted in ``ACCT_ERRORS`` instead of taking a count
that belongs to new commands. Firmware does not install a range that is
migrating. A migration that meets the error while its range drains is
aborted, and one past the drain goes on, so firmware installs the range
once ``MIG_STATUS`` reports aborted or done.

Peer link wiring
----------------

The two engines are wired to each other through the chip-to-chip bridge,
which sits at the die edge and is timed with the 55% outside share on both
controllers.

========================================================================  ========================================================================
Driven by engine A                                                        Received by engine B
========================================================================  ========================================================================
``peer_tx_valid``, ``peer_tx_kind``, ``peer_tx_epoch``, ``peer_tx_data``  ``peer_rx_valid``, ``peer_rx_kind``, ``peer_rx_epoch``, ``peer_rx_data``
``peer_rx_credit``                                                        ``peer_tx_credit``
``peer_link_up``                                                          ``peer_partner_up``
========================================================================  ========================================================================

The same connections run from B to A.

The bridge must:

- deliver every beat exactly once and in order, with the two beats of a
  command in consecutive cycles at the receiver.
- deliver every credit pulse as a pulse of one cycle, and never merge two.
- deliver ``peer_link_up`` to the other engine's ``peer_partner_up`` as a
  level on that engine's ``core_clk``, timed like the beats, and never ahead
  of a beat sent before it fell. At a reset or a power loss of the other
  controller the bridge retimes the fall, and it holds ``peer_partner_up``
  low while that controller is in reset or not powered.

One credit is one message. A forwarded command takes two beats, so at the full
link rate of one command every two cycles the 64 credits cover a round trip
of 128 cycles, from a beat leaving one engine to its credit arriving back. A
longer round trip lowers the forward rate in proportion.

Hand-off views
--------------

``make handoff`` writes B0's views into ``build/ote/handoff`` and
``make c0-handoff`` writes C0's into ``build/ote_c0/handoff``:

====================================  ==============================================
File                                  Content
====================================  ==============================================
``ote.gds``                           the finished layout, with fill
``ote.lef``                           abstract with pins and the blockages of the
                                      used layers
``ote_ss.lib``, ``ote_ff.lib``        timing views, each written in a session that
                                      loads that corner alone, from an SDC without
                                      a driving cell on the clock ports
``ote.v``                             the final netlist without physical cells
``ote.spef``                          extracted parasitics; the kit has one
                                      extraction corner, so the same file serves
                                      SS and FF
``ote_func.sdc``, ``ote_shift.sdc``   the constraints of both modes (C0's carry its
                                      10 ps of hold uncertainty and 80 ps of
                                      transition)
====================================  ==============================================

Rebuilding
----------

Both revisions rebuild from a clean checkout with ``make signoff``. B0 is
built from the RTL into ``build/ote``. C0 starts from a copy of B0's finished
database in ``build/ote_c0``, so B0's database and GDS stay as they are; it
resizes and buffers for slew and hold, routes the signal nets again with the
clock nets held fixed, and swaps flavours. Each stage reruns when the content
of its inputs changes. In route-20 (``runs/route-20.rst``), at 12 threads
from an empty build, B0 took 1 h 54 min to its GDS. C0's size-and-buffer
stage then took 1 h 41 min beside B0's sign-off run (the repair 17 min, the
held route 45 min, two more rounds of the route 12 and 13 min, three spacing
checks of about 2 min each, and the report and wire check 7 min), and its
ECO, finishing and views 13 min. The whole ``make signoff``, both sign-off
runs included, took 5 h 40 min (03:59 to 09:39): B0's sign-off run 104 min and C0's 113 min, each beside other work.
