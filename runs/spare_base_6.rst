Spare-cell base with the top placed on its global route's capacity
===================================================================

This record is ``spare_base_6``: the base revision laid out from commit
539830c, judged by one whole sign-off run a level with ``--record``
(``signoff run signoff/<level>.toml --record``). The slice's layout is that
of ``spare_base_5`` (runs/spare_base_5.rst), byte for byte: it carries the
walker's forwarded append, the outline and pins of ``spare_base_4``, 275 ps
of layout-only setup room at the barrier rows and the 11 um spare grid over
the slice registers. The top is laid out again from the same netlist,
outline and pins. The late revision on this base is recorded in
runs/metal_eco_6.rst.

.. image:: spare_base_6.png
   :width: 100%

.. image:: spare_base_6_congestion.png
   :width: 100%

Top placement
-------------

The top's target is no gcell edge over the adjusted capacity (25% of each
layer's tracks kept back) at its first global route. On ``spare_base_5`` that
route listed 1,466 edges against 626 on ``spare_base_4``, on the same netlist,
outline and pins: the slice's new timing views had moved the top's
timing-driven placement.

The placer's routability mode judges the design by global routes of its
own. The top's placement script set neither the routing layers nor the
adjustment that the global route stage uses, so the placer took the layers'
full capacity as room and swelled no cell where the global route stage,
with a quarter of the tracks kept back, ran short. The placement script now
sets the global route stage's layers and its adjustment of 0.25 before
global placement (commit 539830c). Each row below is the top's flow from
the floorplan of ``spare_base_5`` to the stage named, on the slice of
``spare_base_5``, judged by the first global route's GRT-9010 line:

=============================================  ==========  =============  =============================
placement                                      edges       setup at SS    sign-off slack check alone
                                                           (ECO stage)
=============================================  ==========  =============  =============================
as on ``spare_base_5``                         1,466       +9.53 ps       +8.3 ps / +7.5 ps (whole run)
global route's layers and adjustment           320         +8.06 ps       +14.6 ps / +6.7 ps
without ``-timing_driven``                     216         +5.83 ps       -11.4 ps (fail) / +7.4 ps
both                                           253         +5.76 ps       not run
adjustment, routability target 0.9             420         not run        not run
=============================================  ==========  =============  =============================

Placement without net weights by timing gave fewer edges, but sign-off read
setup 11.4 ps short on it, so the placer keeps its timing mode. From
``build/pou_top/groute/groute.log`` of this base::

    [INFO GRT-9010] 320 gcell edges exceed the adjusted capacity by 321 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (449.2, 23.9) (451.4, 26.2) um: 103% of what detailed routing can fill; 0.0% of the die is above 100%.
    [INFO GRT-0018] Total wirelength: 715465 um
    corridor cut: 607 nets cross x = 538.328 um below y = 25.152 um

The final congestion report of that route gives 66 edges on M2, 226 on M4,
27 on M6 and one each on M3 and M7, with a largest overflow of 2 tracks
across and 1 upright. The global route after the routed repair's buffers
lists 849 edges by 870 tracks (2,279 on ``spare_base_5``), also all with
free tracks. Detailed routing ends with 0 violations, and so does the ECO
stage. The target of no edge stays open in ``signoff/pending``.

Spare cells
-----------

The top's spare groups follow the placed boxes of its units, which the new
placement spreads further. From ``build/pou_top/reports/spares.rpt`` at
placement::

    spares 1116 cells 104.1 um2 of 5209.3 um2 of cells (2.00%)

That is 1.998% of the placed cell area (1,008 cells and 1.77% on
``spare_base_5``), within the plan's 2%. The reach to the nearest spare of
each function is 43.3 um over the target sequencer, 31.4 um over the fabric
arbiter and 13.5 um over the response path (43.0, 32.9 and 14.4 um on
``spare_base_5``). ``make count-eco`` finds at least twice what the top's
retry needs within 20 um of each cell that it rewires.

Verdicts
--------

::

    run-pou_slice  (spare_base_5, baa9219) SIGNOFF PASS pou_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    run-pou_top    (539830c) SIGNOFF PASS pou_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's run took 5,149 s to its last check, DRC; the constraint audit of
its sdc, exceptions, clocks and constrained checks ended at 3,744 s.

Figures
-------

==================================  =================  =================  ======================
figure                              pou_slice          pou_top            spare_base_5 (top)
==================================  =================  =================  ======================
setup at SS                         +18.63 ps          +14.60 ps          +8.3 ps (slack check)
hold at FF                          +6.51 ps           +6.71 ps           +7.5 ps (slack check)
IR drop, worst rail                 1.00% (0.99571%)   0.93% (VSS)        not run
IR drop, slice plus top             (split below)      1.85% (VDD)        not run
power                               24.52 mW           206.5 mW (macro)   not run
lines / branches covered            100% / 100%        99.73% / 99.68%    not run
mutants caught (all / control)      100% / 100%        100% / 95%         not run
cells synthesized                   40,485             20,125             20,125
cell area, routed                   6,637.9 um2        6,413.2 um2        6,379.2 um2
wire length                         not compared       637,659 um         645,858 um
spare cells                         1,120 (1.83%)      1,116 (1.62%)      1,008 (placed)
router violations, DRC violations   0, 0               0, 0               0, 0
==================================  =================  =================  ======================

The ``spare_base_5`` column gives the slack check of that top's run at
92d2e0e, which did not finish, and the area and wire length of its first
run at a8310e2. The spare share is of the routed cell area. The top's power counts each
slice at its own run's power. The top's control mutant 102 survives and is
proved equivalent (README, Status). The top's worst setup path at SS runs
from an arbiter entry of slice 3 into a channel's request register, and its
worst hold path at FF is a scan path inside one arbiter entry of slice 6.

The project's own checks on these layouts (``make checks`` without the IR
split, then the IR split with both whole runs' reports)::

    pass  func_SS_setup: wns 20.06 ps, tns 0.00 ps
    pass  func_FF_hold: wns 6.59 ps, tns 0.00 ps
    pass  shift_FF_hold: wns 6.59 ps, tns 0.00 ps
    pass  skew: 56.8 ps over 80587 registers (at most 120) ... SS
    pass  skew: 41.7 ps over 80587 registers (at most 120) ... FF
    pass  slice SLVT share: 3.8% of 44711 cells (at most 28%)
    pass  top SLVT share: 17.2% of 39776 cells (at most 28%)
    pass  pou_slice: utilization: 58.5% of 11043 um2 of rows, target 53 to 61%
    pass  layer: 95.6% of 1680 um lengthwise on M6 (least 80%)
    pass  sum VDD: 0.996% + 0.855% = 1.850% (at most 3%)
    pass  sum VSS: 0.894% + 0.931% = 1.825% (at most 3%)

The top's clock tree puts the slices' registers 5.2 ps before the top's at
SS and 3.5 ps after them at FF (4 delay stages), and the top holds 1,724
cells from hold repair. ``make gatesim`` traced and flushed 8 chains of 1,112 to 1,115 flops in the
slice and 72 of at most 1,327 in the top, with the broken-chain cases
failing as they must, and the four-state reset run passed. The routed top netlist was proved equal
to its RTL (``make equivalence-route-pou_top``: EQUIVALENT), and ``make
check-floorplan`` and ``make count-eco`` passed.

What was not run
----------------

- No clean ``make signoff RELEASE=1`` from a fresh clone of this base, so
  these are record runs, not release runs, and no release carries these
  layouts.
- The whole runs were started by hand, not by ``make signoff RECORD=1``, at
  commit 539830c. The slice's whole run of ``spare_base_5`` (commit baa9219,
  the same slice GDS and testbench) stands for this base's slice and was
  not run again.
