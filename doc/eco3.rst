ECO 3 of hzc
============

ECO 3 changes how the core side of the register crossing learns that the
port has acknowledged a write of ``SURVIVOR_LIMIT``. It is made on the
routed databases of release 1.2 and of release 2.1, and the results are
release 1.3 and release 2.2. Function, ports, pins, outline and the start
cells stay as they are. Three flip-flops are added on ``clk_core`` and join
the scan chains.

The core keeps the limit through a core reset while a write's transfer is
open, and the transfer must stay open until the port's ``reg_ack`` has been
sampled (ECO 2 of hzc). ECO 2 told the core by holding a write's request
high one ``clk_reg`` edge longer than a read's. The request is also one half
of the four-phase handshake, so the next request had to wait for the core
to see that later fall and drop its acknowledge, and where the acknowledge
synchronizer resolved one edge late, a request that started in the cycle
after a limit write's acknowledge missed the interface's seven cycles.

RTL change
----------

``eco3/rtl.patch`` changes ``hzc_reg_cdc`` only:

* A write's request falls at the same edge as a read's, once the core's
  acknowledge is seen, and ``read_done`` is again the plain
  ``request & acknowledge_seen``. The register side is that of release
  1.1 again.
* ``reg_ack`` (the port's acknowledge register, already wired in as
  ``port_acknowledge``) enters ``clk_core`` through a new two-flop
  synchronizer, ``u_port_acknowledge_sync``.
* A flip-flop keeps the core's acknowledge of the cycle before
  (``acknowledge_delayed``).
* The core reset sets ``limit`` to 1,024 only in cycles in which no write's
  transfer is open, and a transfer is now open while the write flag is
  high and the core's acknowledge, its delayed copy or the synchronized
  ``reg_ack`` is high.

The handshake, and so every acknowledge time, is release 1.1's: at most
six ``clk_reg`` cycles for a core register with the synchronizers resolving
on their first edge, and seven with any of them one edge late, whatever the
request before.

Why it holds
------------

``reg_ack`` rises at the ``clk_reg`` edge at which the write's request
falls. The core's acknowledge falls one ``clk_core`` cycle after the core
sees the request fall, and its delayed copy one cycle later. Both
synchronizers sample the same ``clk_reg`` edge, but ``reg_ack``'s can see it
up to two core cycles after the request's: one where its first stage
resolves late and the request's does not, and one where its wire is the
slower, since the SDC bounds each wire from ``clk_reg`` to one core period
and no more. The delayed copy covers both, so the synchronized ``reg_ack``
is high by the cycle in which the copy falls. The transfer then stays open
until the core sees ``reg_ack`` fall, which is after the edge at which the
port's driver sampled it. So a write acknowledged after the core logic has
left reset was open through every cycle of the reset, and the limit kept
the written value. For a write acknowledged before ``rst_core_n`` falls,
the core sees ``reg_ack`` fall within four ``clk_core`` edges of the edge at
which it was sampled, while the logic enters reset only at the third edge
that samples the pin low. The transfer closes at most one cycle into the
reset, and the rest of the reset sets 1,024. The Resets table of
the interface is unchanged, and so is the power-on rule.

``reg_ack`` also rises for a request to a register on ``clk_reg``, while the
write flag still holds the last core request's value. After a limit write
such an acknowledge keeps the transfer open for about one ``clk_reg``
cycle. A core reset lasts at least 16 ``clk_core`` cycles, and every cycle
in which the transfer is closed sets 1,024, so the limit still leaves the
reset at 1,024 (Design review of hzc, ECO 3 review).

Tests
-----

The white-box bench of the crossing (``tests/eco3``, Icarus) starts each
kind of request in the cycle after the acknowledge of each kind, at many
phases and at both core periods, with the synchronizers as built, with the
acknowledge synchronizer one edge late, with the request and acknowledge
synchronizers late, with the new one late and with all three late, and
holds every request to the interface's times. It also sweeps the core
reset over a limit write with each of those synchronizers late. On the
sources of release 1.2 the pairs fail: a request after a limit write's
acknowledge takes eight cycles with the acknowledge synchronizer late.
ECO 2's white-box bench (``tests/eco2``) runs on ECO 3's sources too.

The formal model of the crossing (``tests/crossing_formal``, ``make
crossing-formal``) proves on ECO 3's sources the limit rule for a write
acknowledged after the core logic has left reset and for a reset that
meets no write, the power-up outcomes under the power-on rule (at six and
at five ``clk_reg`` edges) and the acknowledge times of seven and two
cycles. It proves the two limit rules again with ``reg_ack``'s first stage
sampling one core edge behind the request's on top of any late resolution
(``hzc_sync_skew.v``). It fails the limit rule on the sources of ECO 1 and
on ECO 3's without the delayed acknowledge under that skew, the seven
cycles on the sources of ECO 2, and the power-up at four edges. The
sign-off bench holds every core request to seven cycles, back to back
included, and is unchanged.

ECO method
----------

ECO 3 is made as ECO 2 was, once on each routed database, by
``eco3/eco3.mk``: the patched sources are synthesized with the level's
settings, ``eco/cone_patch.py`` copies the fan-in cones of the changed
registers into the routed netlist, and the two rounds of the ECO stage
place the new cells with every start cell locked, repair at sign-off's
setup margin, route incrementally and fill. Each new flip-flop is a scan
flop, clocked from a leaf of a nearby ``clk_core`` flop and put into that
flop's chain ahead of its scan successor (ECO 1 of hzc, ECO method).

Both levels change the same 14 endpoints (``u_reg_cdc.request``, the 11 bits
of ``u_reg_cdc.limit``, ``u_regs.core_read`` and the ``reg_ack`` register)
and add ``u_reg_cdc.u_port_acknowledge_sync.stage1`` and ``stage2`` and
``u_reg_cdc.acknowledge_delayed``.

``signoff/hzc_eco3.toml`` and ``signoff/hzc_1200_eco3.toml`` include the
locked limits of ``hzc`` and of ``hzc_1200``, list ``reg_ack`` as a
synchronizer source, hold ports, pins, pin order, outline, placement and
clock tree to the start database, with the removed start gates and the three
new flip-flops named in the generated frozen table, and bound the added
cells at twice the patch's cells.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (run 131)
     - release 2.2 (run 132)
   * - cells added, removed, moved
     - 22, 13, 0
     - 17, 11, 0
   * - setup at SS with aging, before and after (ps)
     - +20.7, +21.0
     - +3.3, +3.3
   * - hold at FF, before and after (ps)
     - +10.0, +10.0
     - +10.0, +10.0
   * - scan chain 2
     - 1,170 flops, not inverting
     - 1,150 flops, not inverting
   * - sign-off
     - SIGNOFF PASS, 30 checks; ``--release`` 31
     - SIGNOFF PASS, 30 checks; ``--release`` 31

Every own check passed on both databases, and the clock tree is that of
the start but for the three new flops' leaves.
