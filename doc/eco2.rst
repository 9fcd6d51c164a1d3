ECO 2 of hzc
============

ECO 2 changes how a write of ``SURVIVOR_LIMIT`` meets a core reset. It is
made on the routed databases of release 1.1 and of the speed grade
``hzc_1200`` (release 2.0), and the results are release 1.2 and release
2.1. Nothing else changes: function, ports, pins, outline, scan chains and
the flip-flops are those of the release below each.

A write reaches the core on the request and acknowledge of the register
crossing, and the core loads the limit on the edge at which it raises its
acknowledge. That acknowledge then needs two ``clk_reg`` synchronizer flops
and the ``reg_ack`` register to reach the port, 12 to 16 ns in all. A core
reset at its minimum of 16 ``clk_core`` cycles holds the core logic for
13.3 ns at 0.833 ns and 14.5 ns at 0.909 ns. So a reset can reach the core
logic just after the core took a write and end before the port
acknowledges it, and the driver must then find the new value in effect.
Making the reset longer only moves the window, since a synchronizer that
resolves one edge late adds a ``clk_reg`` cycle.

Rule
----

Interface of hzc, Resets, gives the outcome by the ``clk_reg`` edge at which
the write's ``reg_ack`` is high. A write acknowledged before ``rst_core_n``
falls is undone by the reset, a write acknowledged after the core logic has
left reset has its value in effect, and a write acknowledged in between
leaves 1,024 or the written value. A write that the reset meets before the
core has taken it still waits for the reset to end. ``eco2/spec.patch``
applies the rule, and it also carries the interface's corrections that fall
in sentences of ECO 1's specification patch.

RTL change
----------

``eco2/rtl.patch`` changes ``hzc_reg_cdc`` and one connection in ``hzc``:

* A write's request stays high until the ``clk_reg`` edge at which
  ``reg_ack`` is sampled, one cycle longer than a read's. ``hzc`` connects
  ``reg_ack`` to the crossing as ``port_acknowledge``, which ends a write's
  request and masks ``read_done`` in the write's acknowledge cycle.
* The core reset sets ``limit`` to 1,024 only in cycles in which no write's
  transfer is open. A transfer is open while the core's acknowledge, the
  synchronized request and the write flag are all high, which is from the
  edge after the core takes the write until it sees the request fall.

No flip-flop is added or removed, and reads keep their timing. The longer
request is also one half of the handshake, so a request that starts in the
cycle after a write's acknowledge waits for the core to see it fall. ECO 3
of hzc moves the hold from the request to a synchronizer of ``reg_ack`` in
releases 1.3 and 2.2, which keep the interface's acknowledge times for
every request.

Why it holds
------------

While the core sees the request high, the port has not yet acknowledged.
If the port acknowledges after the core logic has left reset, the request
was high through every cycle of the reset, the transfer was open in each of
them, and the limit kept the written value. This needs no bound on the
synchronizers' delay or on the ratio of the clocks.

If the port acknowledges before ``rst_core_n`` falls, the core sees the
request fall at most three ``clk_core`` cycles later (a synchronizer
resolving one edge late). The logic enters reset at the third edge that
samples the pin low, so the transfer closes at most one cycle into the
reset, and the remaining cycles of the 16 set 1,024.

We keep no flag that remembers a write across the reset. Every flip-flop
has a synchronous reset only, so such a flag would power up at random and
could hold a random limit through the first core reset.

The open transfer is made of the handshake's own state, which the register
reset clears, but only from the register logic's fourth ``clk_reg`` edge
on. At power-up that state can look like an open write, so a core reset
released at its 16-cycle minimum could leave a random limit, and since
ECO 1 the core could take a random request once its reset had ended. The
interface therefore has a power-on rule: ``rst_core_n`` stays low until six
rising ``clk_reg`` edges have sampled ``rst_reg_n`` low. The formal model
proves both outcomes at five edges and fails them at four (Design review
of hzc, ECO 2 review).

Tests
-----

``eco2/bench.patch`` takes every acknowledge time at the ``clk_reg`` edge at
which ``reg_ack`` is sampled, and the core's reset window from the third
``clk_core`` edges that sample the pin low and high. Its sweep of the reset
pin over a limit write at the minimum reset, in steps of a twentieth of a
``clk_reg`` cycle at four random phases, runs at 0.909 ns and at 0.833 ns in
the ``resets`` run, and every acknowledge after the core logic has left
reset must come with the new value, read back and in a bin of passing
one-tile primitives. ECO 1's sweep of the minimum resets over the transfer
checks the same rules.

The sign-off bench runs on Verilator with no look inside the block, so the
acknowledge synchronizer resolving one edge late is tried in a white-box
bench of its own (``tests/eco2``, Icarus): the same sweep at both periods,
with the synchronizer as built and with a third flop forced in, and reads
back to back and after each write. The formal model of the crossing
proved the rule for a write acknowledged after the core logic has left
reset, the power-on outcomes under the rule, and the acknowledge times
that the interface of releases 1.2 and 2.1 gave, and reached a write
acknowledged after a core reset by a cover. Each of the three fails on the
sources without the RTL patch. The formal model in that form runs at
commit f9a4691 (``make eco2-formal``). It now proves the crossing of ECO 3
(``tests/crossing_formal``, ECO 3 of hzc).

ECO method
----------

ECO 2 is made as ECO 1 was (ECO 1 of hzc, ECO method), once on each
routed database, by ``eco2/eco2.mk``: the patched sources are synthesized
with the level's settings, ``eco/cone_patch.py`` copies the fan-in cones
of the changed registers into the routed netlist, and the two rounds of
the ECO stage place the new gates with every start cell locked, repair,
route incrementally and fill. Both levels change the same 14 endpoints
(``u_reg_cdc.request``, the 11 bits of ``u_reg_cdc.limit``,
``u_regs.core_read`` and the ``reg_ack`` register), with 16 gates copied
at release 1.1 and 25 at release 2.0.

The stage's setup repair runs at sign-off's margin, not the flow's 20 ps
(``eco2/repair_margin.tcl``). The grade closed at +3.6 ps, and at 20 ps
the repair reworked 121 closed endpoints and routed the grade at -0.5 ps
(run 127). At zero it works only on paths that the patch broke.

``signoff/hzc_eco2.toml`` and ``signoff/hzc_1200_eco2.toml`` include the
locked limits of ``hzc`` and of ``hzc_1200``. Each holds ports, pins, pin
order, outline, placement and clock tree to its start database, with the
removed start gates named in its generated frozen table, and bounds the
added cells at twice the copied gates, for the repair's buffers.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (run 128)
     - release 2.1 (run 129)
   * - cells added, removed, moved
     - 18, 9, 0
     - 39, 9, 0
   * - setup at SS with aging, before and after (ps)
     - +21.1, +20.7
     - +3.6, +3.3
   * - hold at FF, before and after (ps)
     - +10.0, +10.0
     - +9.8, +10.0
   * - sign-off
     - SIGNOFF PASS, 30 checks; ``--release`` 31
     - SIGNOFF PASS, 30 checks; ``--release`` 31

Every own check passed on both databases, and the scan chains and clock
tree are those of the start.
