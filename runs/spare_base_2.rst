Spare-cell base for both metal-only changes
===========================================

This record is ``spare_base_2``: the base revision with the spare mix, grids,
pins and setup room that both late changes need in metal only, laid out from
commit 63597dc and judged by one whole sign-off run a level with
``--record`` (``signoff run signoff/<level>.toml --record``, the slice's run
first), which wrote the rows of runs/signoff.csv. The late revision on this
base is recorded in runs/metal_eco_2.rst. It replaces ``spare_base_1``
(runs/spare_base_1.rst), on which the watermark could not be made in metal
only.

What changed against spare_base_1
---------------------------------

- The slice's spare mix is taken from the metal-only patches: AO221, OA21,
  AO32, AND3 and OR3 two a group, AO33, OA331 and one AO332 left out, 35
  cells a group (doc/plan.rst, Spare cells; design review E17 and E22).
- The slice's grid over the rows is 35 um, and a 10 um grid covers the south
  configuration pin registers grown by 5 um, where the south edge cut the
  reach of the other grids in half.
- The buses whose unread bits the late changes read, ``cfg_wdata`` and
  ``ack_status``, keep their pins together in bit order. The pin placer had
  put ``cfg_wdata[5:3]`` and ``ack_status[1]`` at the die's corners, 70 um
  from their buses' registers (design review E21).
- The layouts keep more setup room where the changes land, above the clock's
  25 ps: 200 ps at the slice's barrier-row registers (80 before), 190 ps at
  the top sequencer's joined and in-flight sets (60 before) and 20 ps at its
  acknowledgment registers (none before). The sign-off constraints do not
  hold it (design review E18).

Spare groups
------------

From ``build/<level>/reports/spares.rpt`` at placement::

    pou_slice  34 groups, 1190 cells, 125.9 um2 of 6523.4 um2 of cells (1.93%)
    pou_top    990 cells, 92.3 um2 of 5195.4 um2 of cells (1.78%)

The longest distance from a cell of each unit to the nearest spare of every
function:

====================================================  =========  ==========
unit                                                  cells      reach
====================================================  =========  ==========
slice, intake decide stage (``u_intake.decide_*``)    117        20.2 um
slice, slice registers (``u_slice_regs.*``)           82         9.7 um
slice, south configuration pin registers              13         7.6 um
top, target sequencer                                 1,172      43.8 um
top, fabric arbiter                                   7,246      30.8 um
top, response path                                    11         13.9 um
====================================================  =========  ==========

``make count-eco`` finds at least twice what both slice changes need, and
what the top's retry needs, within 20 um of the cells that each change
rewires, function by function.

Verdicts
--------

::

    run-pou_slice  SIGNOFF PASS pou_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    run-pou_top    SIGNOFF FAIL pou_top (not signed off): 25 passed; failed: clocks, sdc, constrained, exceptions; not applicable: frozen, antenna, rebuilt, faults, record

Figures
-------

==================================  =================  ==========================  ======================
figure                              pou_slice          pou_top                     spare_base_1
==================================  =================  ==========================  ======================
setup at SS                         +16.43 ps          +7.40 ps +15.46 / +9.79 ps
hold at FF                          +7.93 ps           +7.26 ps                    +9.53 / +7.53 ps
IR drop, worst rail                 0.59%              0.95% 0.59% / 0.95%
power                               24.49 mW           205.69 mW                   24.42 / 205.71 mW
lines / branches covered            100% / 100%        99.73% / 99.68%             the same
mutants caught (all / control)      100% / 100%        100% / 95%                  top 100% / 95%
cells synthesized                   40,489             20,125 40,489 / 20,125
cell area, routed                   6,659.7 um2        6,311.3 um2                 6,638.6 / 6,331.9 um2
spare cells                         1,190 (1.89%)      990 (1.46%) 1,122 / 972
router violations, DRC violations   0, 0               0, 0 0, 0
==================================  =================  ==========================  ======================

The spare share is of the routed cell area. Slice utilization at the first
placement is 59.0% of the rows (the check allows 53 to 61%, the
specification gives 57%), against 58.7% on ``spare_base_1``.

The top's global route lists 1,328 gcell edges over the adjusted capacity,
against 838 on ``spare_base_1`` and 1,164 in release 1.0, with 0 router
violations. The tightest area is 108% of what detailed routing can fill,
and 0.1% of the die is above 100% (runs/spare_base_2_congestion.png). The
sequencer runs along the corridor, and its larger setup room took more
repair there.

The project's own checks on these layouts (``make checks`` with both whole
runs' reports)::

    open  func_SS_setup: wns -2.68 ps, tns -2.68 ps, 1 endpoints (pending: ...)
                 1 endpoint down to -2.68 ps at u_slice*/u_barrier_table.g_row[*].list_count[*]
    pass  func_FF_hold: wns 0.11 ps, tns 0.00 ps
    pass  shift_FF_hold: wns 0.11 ps, tns 0.00 ps
    pass  skew: 55.2 ps over 80612 registers (at most 120) ... SS
    pass  skew: 43.0 ps over 80612 registers (at most 120) ... FF
    pass  slice SLVT share: 2.6% of 44693 cells (at most 28%)
    pass  top SLVT share: 17.6% of 38646 cells (at most 28%)
    pass  pou_slice: utilization: 59.0% of 11049 um2 of rows, target 53 to 61%
    pass  layer: 90.2% of 1679 um lengthwise on M6 (least 80%)
    pass  sum VDD: 0.581% + 0.896% = 1.476% (at most 3%)
    pass  sum VSS: 0.590% + 0.953% = 1.543% (at most 3%)

Flat setup at SS misses by 2.68 ps at one register of slice 7, behind the
walk's adder (``walk_data_row`` to ``g_row[16].list_count[8]``), which the
slice's own run reads at no worse than +16.43 ps: flat timing reads that
path 19 ps below the slice alone, more than the 15 ps that the slice's last
repair aims at. The check read its first run as a failure (``checks: 1 of 7
failed``); the miss is now a row of ``signoff/pending``, which the check
prints as open. The fix, a slice repair aimed at 25 ps, is not made. Flat
hold at FF holds with 0.11 ps in both modes.

The top's whole run failed only the four checks that share its constraint
audit (sdc, exceptions, clocks, constrained): the audit had not finished
after 60 minutes, since the late top's whole run shared the machine, where
it takes about 32 minutes alone. A run of those four checks alone (``--only``) on the same layout had not finished when this stop was made.

``make gatesim`` traced and flushed 8 chains of 1,109 to 1,116 flops in the
slice and 72 of at most 1,327 in the top, with the broken-chain cases
failing as they must, and the four-state reset run passed. Each routed
netlist was proved equal to its RTL (``make equivalence-route-pou_slice``
and ``equivalence-route-pou_top``). ``make check-floorplan`` and ``make
check-trunk`` passed. A fresh clone's slice flow at four threads gave a
routed DEF and timing view byte for byte the same as the recorded ones,
built at twelve.

What was not run
----------------

- No clean ``make signoff RELEASE=1`` from a fresh clone of this base, so
  these are record runs, not release runs, and release 1.1 is not made.
