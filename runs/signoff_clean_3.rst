Clean make signoff with release bars, spare-cell base
=====================================================

This record is ``signoff_clean_3``: one ``make signoff RELEASE=1
SIGNOFF_CORES=7 SIGNOFF_CORES_pou_top=13 SIGNOFF_CORES_pou_top_eco=13`` in a
fresh clone of commit 2f1b8c8, beside the locked limits, with an empty build
folder. It built both levels of both revisions to GDS, the base with its
spare cells and the late revision as metal-only changes on it, ran each level
through a whole sign-off run with the release bars (``signoff run
--release``), and then ran the project's own checks on both revisions. Its
wall time was 15,012 s (4 hours 10 minutes); in its first two hours, proof
runs of the mutant-104 work took one to three more threads beside it. A
release run compares its figures with runs/signoff.csv instead of writing
them, so the clone stayed as committed.

Verdicts
--------

From ``build/signoff/summary.txt``::

    commit 2f1b8c8
    flow-pou_slice pass in 187 s
    flow-pou_top pass in 413 s
    flow-pou_slice_eco pass in 479 s
    flow-pou_top_eco pass in 583 s
    run-pou_slice pass in 1879 s: SIGNOFF PASS pou_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    run-pou_top pass in 6853 s: SIGNOFF PASS pou_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    run-pou_slice_eco pass in 2322 s: SIGNOFF PASS pou_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    run-pou_top_eco pass in 11766 s: SIGNOFF PASS pou_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
    checks pass in 199 s
    checks-late pass in 179 s
    check-tests pass in 37 s
    gatesim pass in 76 s
    gatesim-late pass in 82 s
    check-floorplan pass in 12 s
    check-trunk pass in 7 s
    count-eco pass in 90 s
    equivalence-route-pou_slice pass in 24 s
    equivalence-route-pou_top pass in 25 s
    equivalence-route-pou_slice_eco pass in 28 s
    equivalence-route-pou_top_eco pass in 21 s
    signoff: 20 passed, 0 failed

Each report says ``release: true``, the ``lock`` check passed in each run
(the clone stood beside the locked limits), and each ``record`` check found
the run's figures within 2% of the rows of runs/signoff.csv, which the
record runs ``spare_base_3`` and ``metal_eco_3`` wrote.

The slices' runs took seven cores each side by side, and the tops thirteen,
one after the other, since a whole top run takes most of the machine's
memory; the late top's 11,766 s count its wait for the base top's run, and
its own run took about 98 minutes. The top's DRC ran on 325 of the die's 1,624 windows, which the
command draws, the slice's on 36 of 143.

Figures
-------

==================================  =================  =================  =================  =================
figure                              pou_slice          pou_top            pou_slice_eco      pou_top_eco
==================================  =================  =================  =================  =================
setup at SS                         +19.16 ps          +9.79 ps           +19.62 ps          +10.11 ps
hold at FF                          +7.93 ps           +7.11 ps           +6.10 ps           +7.11 ps
IR drop, worst rail                 0.59%              0.95%              0.59%              0.95%
power                               24.50 mW           205.57 mW          24.50 mW           205.61 mW
lines / branches covered            100% / 100%        99.73% / 99.68%    100% / 100%        99.73% / 99.68%
mutants caught (all / control)      100% / 100%        100% / 95%         100% / 100%        100% / 95%
die area                            12,882 um2         154,953 um2        12,882 um2         154,953 um2
cells synthesized / placed          40,489 / 44,693    20,125 / 38,102    45,320 / 44,693    31,548 / 38,102
cell area, routed                   6,659.7 um2        6,277.6 um2        6,659.7 um2        6,277.6 um2
router violations, DRC violations   0, 0               0, 0               0, 0               0, 0
frozen layout                       (none)             (none)             6 of 6, 0 changes  6 of 6, 0 changes
==================================  =================  =================  =================  =================

The late slice's placed cells are the base's: its changes take spare cells
only (cells added, removed, resized and moved all 0; 243 nets rerouted). The
top's power counts each slice at the power of its own run. Every layout is
the one that the record runs judged: the routed and placed DEFs of the four
levels in this clone's build folder are byte for byte those of
``spare_base_3`` and ``metal_eco_3``, so the pictures of those records
(runs/spare_base_3.png, runs/spare_base_3_congestion.png,
runs/spare_base_3_slice_spares.png and runs/spare_base_3_top_spares.png)
show these layouts. The base top holds 919 cells from hold repair, and its
global route lists 682 gcell edges over the adjusted capacity, against 1,164
in release 1.0, with 0 router violations.

Spare cells and late changes
----------------------------

From the ``count-eco`` step: the slice's retry takes 27 spare cells and the
watermark 119, of 300, and the top's retry 55 of 150; no base cell is added,
removed, moved or resized, fill included; and within 20 um of the cells that
each change rewires lie at least twice the spares of every function that
both changes need, for example::

    pou_slice build/pou_slice_eco/patch/watermark.tcl: rewired cells in 46.2-48.3 x 2.4-9.7 um, spares within 20 um of them
      SDFH     needed   9 by this change,  12 by all,   27 within reach pass
    pou_slice: PASS, at least 2 times the needs of all changes within 20 um of each
    pou_top build/pou_top_eco/patch/retry.tcl: rewired cells in 561.1-601.2 x 35.9-66.2 um, spares within 20 um of them
      INV      needed  26 by this change,  26 by all,  100 within reach pass
      OR2      needed  25 by this change,  25 by all,   60 within reach pass
    pou_top: PASS, at least 2 times the needs of all changes within 20 um of each

Own checks
----------

The ``checks`` step ran the seven layout checks on the base layouts and the
two base whole runs' reports, and ``checks-late`` ran them on the late
layouts and the late whole runs (``checks: 0 of 7 failed`` each). Their
lines for flat timing, skew, threshold-voltage share, utilization, the trunk
and the IR split::

    checks (base)
    pass  func_SS_setup: wns 4.96 ps, tns 0.00 ps
    pass  func_FF_hold: wns 0.27 ps, tns 0.00 ps
    pass  shift_FF_hold: wns 0.27 ps, tns 0.00 ps
    pass  skew: 53.8 ps over 80613 registers (at most 120) ... SS
    pass  skew: 38.3 ps over 80613 registers (at most 120) ... FF
    pass  slice SLVT share: 2.6% of 44693 cells (at most 28%)
    pass  top SLVT share: 14.0% of 38102 cells (at most 28%)
    pass  pou_slice: utilization: 59.0% of 11049 um2 of rows, target 53 to 61%
    pass  layer: 96.5% of 1681 um lengthwise on M6 (least 80%) ...
    pass  sum VDD: 0.581% + 0.896% = 1.476% (at most 3%)
    pass  sum VSS: 0.590% + 0.953% = 1.543% (at most 3%)

    checks-late
    pass  func_SS_setup: wns 5.02 ps, tns 0.00 ps
    pass  func_FF_hold: wns 0.21 ps, tns 0.00 ps
    pass  shift_FF_hold: wns 0.21 ps, tns 0.00 ps
    pass  skew: 53.9 ps over 80613 registers (at most 120) ... SS
    pass  skew: 38.4 ps over 80613 registers (at most 120) ... FF
    pass  layer: 96.5% of 1681 um lengthwise on M6 (least 80%) ...
    pass  sum VDD: 0.581% + 0.896% = 1.477% (at most 3%)
    pass  sum VSS: 0.590% + 0.954% = 1.543% (at most 3%)

Slice utilization at the first placement is 59.0% of the rows, inside the
project's band of 53 to 61% and above the specification's 57% (README,
Status).

The gate-level runs traced and flushed 8 chains of at most 1,116 flops in
the slice and 72 of at most 1,337 in the top, on both revisions, with the
broken-chain case failing as it must, and the four-state reset runs passed.
Each of the four routed netlists was proved equal to its RTL.

What was not run
----------------

- ``make handoff`` is not part of ``make signoff``. Run after it in the same
  clone, it built all 56 hand-off files of both revisions (four folders) in
  127 s.
- The proof of the top's control mutant 104 (``make
  mutant-104-equivalence``) joined CI after commit 2f1b8c8 and is not part of
  ``make signoff``; at commit 72a1feb it proved the mutant equivalent.
