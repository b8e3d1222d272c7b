Spare-cell base, slice repair aimed at 25 ps
============================================

This record is ``spare_base_3``: the base revision of ``spare_base_2``
(runs/spare_base_2.rst) with one change, laid out from commit d02e32b and
judged by one whole sign-off run a level with ``--record`` (``signoff run
signoff/<level>.toml --record``), the slice's run first and the top's alone
on the machine, which wrote the rows of runs/signoff.csv. The late revision
on this base is recorded in runs/metal_eco_3.rst.

What changed against spare_base_2
---------------------------------

- The slice's last repair, on the extracted routed layout, aims at 25 ps of
  setup instead of 15 ps. On ``spare_base_2`` flat timing at SS missed by
  2.68 ps at one register of slice 7 (``walk_data_row`` to
  ``g_row[16].list_count[8]``), a path that flat timing reads 19 ps below
  the slice alone (design review E23). The repair resized 52 cells (41 of
  them to another threshold voltage) and added one buffer; its worst path is
  now an input port's at +21.21 ps in the layout's own report, and the
  routed cell area grew by 0.06 um2.
- The top is laid out again on the new slice views. Its spare groups are
  placed by the same query on the new placement: 1,008 cells (990 before).

Spare groups
------------

From ``build/<level>/reports/spares.rpt`` at placement::

    pou_slice  spares 1190 cells 125.9 um2 of 6523.4 um2 of cells (1.93%)
    pou_top    spares 1008 cells 93.9 um2 of 5258.5 um2 of cells (1.79%)

The longest distance from a cell of each unit to the nearest spare of every
function:

====================================================  ==========
unit                                                  reach
====================================================  ==========
slice, intake decide stage (``u_intake.decide_*``)    20.2 um
slice, slice registers (``u_slice_regs.*``)           9.7 um
slice, south configuration pin registers              7.6 um
top, target sequencer (``u_target_sequencer.*``)      43.0 um
top, fabric arbiter (``u_fabric_arbiter.*``)          29.8 um
top, response path (``u_response.*``)                 11.2 um
====================================================  ==========

``make count-eco`` finds at least twice what both slice changes need, and
what the top's retry needs, within 20 um of the cells that each change
rewires, function by function.

Verdicts
--------

::

    run-pou_slice  SIGNOFF PASS pou_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    run-pou_top    SIGNOFF PASS pou_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Figures
-------

==================================  =================  =================  ======================
figure                              pou_slice          pou_top            spare_base_2
==================================  =================  =================  ======================
setup at SS                         +19.16 ps          +9.79 ps           +16.43 / +7.40 ps
hold at FF                          +7.93 ps           +7.11 ps           +7.93 / +7.26 ps
IR drop, worst rail                 0.59%              0.95%              0.59% / 0.95%
power                               24.50 mW           205.57 mW          24.49 / 205.69 mW
lines / branches covered            100% / 100%        99.73% / 99.68%    the same
mutants caught (all / control)      100% / 100%        100% / 95%         the same
cells synthesized                   40,489             20,125             40,489 / 20,125
cell area, routed                   6,659.7 um2        6,277.6 um2        6,659.7 / 6,311.3 um2
spare cells                         1,190 (1.89%)      1,008 (1.50%)      1,190 / 990
router violations, DRC violations   0, 0               0, 0               0, 0
==================================  =================  =================  ======================

The spare share is of the routed cell area. Slice utilization at the first
placement is 59.0% of the rows (the check allows 53 to 61%, the
specification gives 57%), as on ``spare_base_2``, since placement did not
change.

The top's global route lists 682 gcell edges over the adjusted capacity by
698 tracks, all with free tracks, against 1,328 on ``spare_base_2``, 838 on
``spare_base_1`` and 1,164 in release 1.0 (``build/pou_top/groute/groute.log``,
GRT-9010). The final congestion report's largest overflow is 5 tracks
across (M2 and M4) and 2 upright, and detailed routing ends with 0
violations (runs/spare_base_3_congestion.png). The pile still sits in the
corridor beside slices 2 to 5 (runs/spare_base_3.png).

The top's whole run was made with patience 3 (commit 316f3e4's
configuration; design review E24). Its constraint audit took about 78
minutes on one thread, with the late top's whole run beside it for all of
that time, and the whole run about 105 minutes. A first whole run on the same layout with
the default patience, alone on the machine for its first hour, passed the
other 30 checks with the same figures and timed out on the audit at 60
minutes.

The project's own checks on these layouts (``make checks`` and ``make
ir-split`` with both whole runs' reports)::

    pass  func_SS_setup: wns 4.96 ps, tns 0.00 ps
    pass  func_FF_hold: wns 0.27 ps, tns 0.00 ps
    pass  shift_FF_hold: wns 0.27 ps, tns 0.00 ps
    pass  skew: 53.8 ps over 80613 registers (at most 120) ... SS
    pass  skew: 38.3 ps over 80613 registers (at most 120) ... FF
    pass  slice SLVT share: 2.6% of 44693 cells (at most 28%)
    pass  top SLVT share: 14.0% of 38102 cells (at most 28%)
    pass  pou_slice: utilization: 59.0% of 11049 um2 of rows, target 53 to 61%
    pass  layer: 96.5% of 1681 um lengthwise on M6 (least 80%)
    pass  sum VDD: 0.581% + 0.896% = 1.476% (at most 3%)
    pass  sum VSS: 0.590% + 0.953% = 1.543% (at most 3%)

Flat setup at SS, which missed by 2.68 ps on ``spare_base_2``, holds with
+4.96 ps, and its row in ``signoff/pending`` is removed. ``make checks``
itself ended with ``checks: 1 of 7 failed``: run by hand it looks for the
whole runs' reports in its default folders (``build/signoff/<level>.full``),
which this record's runs did not use, and fails for the missing file; the IR
split above is the same check given the record runs' reports, as ``make
signoff`` gives them.

The top's clock tree puts the slices' registers 3.0 ps before the top's at
SS and 8.1 ps after at FF, and the top holds 919 cells from hold repair.
``make gatesim`` traced and flushed 8 chains of 1,109 to 1,116 flops in the
slice and 72 of at most 1,337 in the top, with the broken-chain cases
failing as they must, and the four-state reset run passed. Each routed
netlist was proved equal to its RTL (``make equivalence-route-pou_slice``
and ``equivalence-route-pou_top``: EQUIVALENT). ``make check-floorplan``,
``make check-trunk``, ``make check-tests`` and ``make count-eco`` passed,
and ``make handoff`` built its 56 files in 157 s. A fresh clone of commit
6729de1 built both levels and both late layouts at four threads in 18
minutes and gave the same routed DEFs and slice timing views byte for byte,
and GDS files of the same geometry (compared with KLayout; only their
dates differ).

What was not run
----------------

- No clean ``make signoff RELEASE=1`` from a fresh clone of this base, so
  these are record runs, not release runs, and release 1.1 is not made.
- The mutant proof of mutant 104 was not run again.
