109 Input queue for 16 draws, and two ECO fixes
===============================================

The review run's 16-draw case held 14 draws at most on the 8-entry input
queue (Design review of hzc, Tests added at layout closure). The queue now
holds nine words and counts the walker's take of the same cycle when it
raises ``prim_ready`` (RTL f99c765, Plan of hzc, Ordering). In scratch runs of the
review bench the peak was 14 before, 15 with either part alone and 16 with
both. Every bench run passed on the RTL, the scoreboard model passed with
the same ``prim_ready`` rule, and sign-off's bench, coverage and mutant
checks passed on the RTL, so their pending rows were removed.

Run 109 took the new RTL from synthesis to GDS in ``build/hzc`` with
``make views`` at eight threads, at W = 225 um:

.. code-block:: none

   floorplan        utilization 52.1% at the start (target 52.0 +- 0.5), of 28678 um2
                    scan pass 8060 scan flops, chains 1144 1144 1144 1144 1144 1144 1140 56
   placement        port buffers added: 208      worst slack max -65.4 (ideal clocks)
   clock tree       after repair worst slack max 4.3   min 8.8   4680 hold buffers
   global route     0 overflow   worst slack max -34.9   min 5.3
                    Inserted 1819 buffers in 905 nets.   (25% slew margin)
                    after repair worst slack max 14.2   min 9.4
   detailed route   Number of violations = 0.   elapsed time = 00:25:50
   fill, extracted  worst slack max 10.9   min 0.3

ECO, first attempt (eco.tcl of 1277ad8):

.. code-block:: none

   [INFO RSZ-0037] Found 1 long wires.
   [INFO RSZ-0038] Inserted 6 buffers in 6 nets.
   [INFO RSZ-0032] Inserted 325 hold buffers.
   ECO: 1 route rounds, 3344 nets, 1215 s, 0 violations
   worst slack max -38.5    tns max -38.5    worst slack min 9.8

One endpoint failed: the level-1 read through the coarse test to the
chip enable of level-0 bank 0. Before the ECO, a BUFx10 drove the routed
22 fF net to the bank's pin with 60 ps of transition and the path had
+50.3 ps. The ECO's wire-length rule split that net with a BUFx2 and a
BUFx3 (``wire27133``, ``wire27132``), which the setup repair, still on
estimated parasitics for the new nets, took as met. Routed and extracted,
the BUFx2 drove 17.1 fF at 97.8 ps and the path missed by 38.5 ps. On the
routed block the extracted slews and loads are known, so the ECO now
repairs those limits alone, without the wire-length rule (069bdce):

.. code-block:: none

   [INFO RSZ-0038] Inserted 4 buffers in 5 nets.
   ECO: 1 route rounds, 3342 nets, 1185 s, 0 violations
   worst slack max 10.5   worst slack min 9.8

Sign-off on that database (``signoff run``, without ``--record``) passed
every check but two. ``record`` failed only on the two new bench figures,
which a run with ``--record`` writes. ``electrical`` failed at SS in both
modes:

.. code-block:: none

   FAIL  electrical   11 of 13 items passed
        fail slew/func/SS: 3 pins over; worst u_slice1.u_stage6_gate.u_icg/SE 0.08305 ns (at most 0.08), u_slice1.u_stage4_gate.u_icg/SE 0.0828 ns (at most 0.08)

The three pins are clock-gate test enables on the ``scan_en`` tree. The
functional SDC holds ``scan_en`` at 0, and the resizer leaves a constant
net alone. The flow freed the enable for the repair after placement and
for every hold repair, but not for the slew repair after the tree or at
global route, so its routed tree was last slew-repaired on placement
estimates. Run 107 had the same pins at 75.9 ps, under the limit by
chance. Before the ECO, the worst of them hung on ``net18363``: a
BUFx16f (``wire18368``) driving 24 loads, 36.7 fF, with 83 ps at the far
pin.

ECO, third attempt (a43794d): ``scan_en`` freed before the ECO's slew
repair as well. It ran on the same ``6_final.odb``:

.. code-block:: none

   [INFO RSZ-0034] Found 6 slew violations.
   [INFO RSZ-0038] Inserted 5 buffers in 6 nets.
   [INFO RSZ-0032] Inserted 325 hold buffers.
   ECO: 1 route rounds, 3343 nets, 1171 s, 0 violations
   worst slack max 10.5   worst slack min 9.8

Sign-off on that database failed ``electrical`` at SS with eight pins
over, up to 112.2 ps: the resizer had put a BUFx2 (``wire27134``) in
front of seven clock-gate test pins. The ECO had read the routed SPEF but
had never estimated parasitics, so a net that the resizer creates had no
parasitics at all, and the weak buffer read as strong enough; the same
cause had made the BUFx2 of the first attempt. The ECO now estimates
every net from placement first and then reads the SPEF over it (a810ba7),
so that only the new nets keep the estimate; its timing before the repair
read 10.9 and 0.3 ps as with the SPEF alone.

The fix at the cause goes further back: the slew repair after the tree
and at global route now frees ``scan_en`` too (cfba31f), so the enable
tree is repaired on global-route parasitics with the routing stage's 25%
margin, as every other net is, and reaches the ECO within its limits.

The databases of this run are not kept. Both fixes went on from a clean
checkout (run 110).
