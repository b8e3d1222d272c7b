Spare-cell base
===============

This record is ``spare_base_1``: the base revision with spare cells at both
levels, laid out from commit 46c6516 and judged by one whole sign-off run
each with ``--record`` (``make signoff-run-pou_slice RECORD=1``, then
``signoff run signoff/pou_top.toml --record``), which wrote the rows of
runs/signoff.csv. The late revision on this base is recorded in
runs/metal_eco_1.rst.

Spare groups
------------

Groups are placed by query after the first global placement
(``scripts/spare_cells.tcl``), before the scan stitch, and legalized with the
rest. From ``build/<level>/reports/spares.rpt`` at placement::

    pou_slice  34 groups, 1122 cells, 122.9 um2 of 6490.5 um2 of cells (1.89%)
    pou_top    54 groups,  972 cells,  90.6 um2 of 5254.1 um2 of cells (1.72%)

Routed, the slice's cells take 6,638.6 um2, so the spares are 1.85% of them.
The longest distance from a cell of each unit to the nearest spare of every
function:

====================================================  =========  ==========
unit                                                  cells      reach
====================================================  =========  ==========
slice, intake decide stage (``u_intake.decide_*``)    117        18.2 um
slice, slice registers (``u_slice_regs.*``)           82         10.1 um
slice, south configuration pin registers              13         7.1 um
top, target sequencer                                 1,172      40.7 um
top, fabric arbiter                                   7,246      31.2 um
top, response path                                    11         13.0 um
====================================================  =========  ==========

The sequencer and the arbiter run the length of the corridor, so their reach
is set by the corridor's 70 um grid. The late changes land in the centre,
where the spares within 20 um of the cells that each change rewires are
at least twice what the retry needs (``make count-eco``).

Verdicts
--------

::

    run-pou_slice  1254 s  SIGNOFF PASS pou_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    run-pou_top    3918 s  SIGNOFF PASS pou_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Figures
-------

==================================  =================  =================  ======================
figure                              pou_slice          pou_top            release 1.0
==================================  =================  =================  ======================
setup at SS                         +15.46 ps          +9.79 ps           +19.15 / +5.58 ps
hold at FF                          +9.53 ps           +7.53 ps           +7.34 / +7.24 ps
IR drop, worst rail                 0.59%              0.95%              0.59% / 0.95%
power                               24.42 mW           205.71 mW          24.40 / 205.42 mW
lines / branches covered            100% / 100%        99.73% / 99.68%    the same
mutants caught (all / control)      100% / 100%        100% / 95%         top 100% / 90%
cells synthesized / placed          40,489 / 44,388    20,125 / 38,705    placed 42,983 / 38,508
cell area, routed                   6,638.6 um2        6,331.9 um2
spare cells                         1,122 (1.85%)      972 (1.43%)
hold buffers in the top                                1,438              1,914
router violations, DRC violations   0, 0               0, 0               0, 0
==================================  =================  =================  ======================

The release 1.0 column gives slice and top. The spare share is of the routed
cell area. The top's control mutants rose to 95% with the close_rate test,
which catches mutant 105; mutant 104 still survives. The clock tree puts the
slices' registers 9.9 ps after the top's at SS and 7.1 ps after at FF.

The project's own checks on these layouts (``make checks`` with both whole
runs' reports)::

    pass  func_SS_setup: wns 6.81 ps, tns 0.00 ps
    pass  func_FF_hold: wns 7.54 ps, tns 0.00 ps
    pass  shift_FF_hold: wns 7.54 ps, tns 0.00 ps
    pass  skew: 55.6 ps over 80611 registers (at most 120) ... SS
    pass  skew: 44.5 ps over 80611 registers (at most 120) ... FF
    pass  slice SLVT share: 2.5% of 44388 cells (at most 28%)
    pass  top SLVT share: 16.1% of 38705 cells (at most 28%)
    pass  pou_slice: utilization: 58.7% of 11049 um2 of rows, target 53 to 61%
    pass  layer: 95.5% of 1681 um lengthwise on M6 (least 80%)
    pass  sum VDD: 0.580% + 0.893% = 1.473% (at most 3%)
    pass  sum VSS: 0.590% + 0.950% = 1.540% (at most 3%)
    checks: 0 of 7 failed

Flat timing now takes each corner in a session of its own, with the top's
constraints as the top's session at that corner resolves them. ``make
gatesim`` traced and flushed 8 chains of at most 1,116 flops in the slice
and 72 of at most 1,343 in the top, the four-state reset run passed, and
each routed netlist was proved equal to its RTL (``make
equivalence-route-pou_slice`` and ``equivalence-route-pou_top``).

What changed against release 1.0
--------------------------------

The spares add leakage and clock load, and their legalization moves the
logic around them. The slice's last repair now aims at 15 ps of setup,
because flat timing on a first spare base read a slice path 14.6 ps below the
slice's own figure. The base stages also keep 80 ps more setup at the barrier
rows and 60 ps more at the sequencer's joined and in-flight sets, as an
uncertainty of the layout's own, so that the retry can be made in metal only.
Slice utilization at the first placement is 58.7% of the rows (the check
allows 53 to 61%), against 57.7% in release 1.0, because the spares were
added without growing the die, so that the top's floorplan stays.

The top's global route lists 838 gcell edges over the adjusted capacity,
against 1,164 in release 1.0, with 0 router violations. Three builds of the
top with other spare mixes read between 1,086 and 2,549, so the figure
follows small changes of the placement more than the spares' sites. The
tightest area is 103% of what detailed routing can fill
(runs/spare_base_1_congestion.png).

What was not run
----------------

- No clean ``make signoff RELEASE=1`` from a fresh clone of this base, so
  these are record runs, not release runs.
- ``make handoff`` was not run on these layouts.
