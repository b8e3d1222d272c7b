Clean make signoff
==================

This record is ``signoff_clean_1``: one ``make signoff RECORD=1
SIGNOFF_CORES=10`` in a fresh clone of commit 2a8174f, with an empty build
folder and nothing else heavy on the machine for most of its time. It built
both levels of both revisions to GDS, ECOs included, ran each through a whole
sign-off run, and then ran the project's own checks. Its wall time was
8,626 s. The summary's first line reads ``commit 2a8174f, with uncommitted
changes``; the only change in the clone is runs/signoff.csv, which the
recorded runs wrote.

Verdicts
--------

From ``build/signoff/summary.txt``::

    run-pou_slice pass in 2103 s: SIGNOFF PASS pou_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    run-pou_top pass in 6139 s: SIGNOFF PASS pou_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    run-pou_slice_eco pass in 2803 s: SIGNOFF PASS pou_slice_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    run-pou_top_eco FAIL in 4548 s: no verdict, exit 143
    checks pass in 187 s
    check-tests pass in 68 s
    gatesim pass in 118 s
    check-floorplan pass in 16 s
    check-trunk pass in 8 s
    equivalence-route-pou_slice pass in 32 s
    equivalence-route-pou_top pass in 37 s
    equivalence-route-pou_slice_eco pass in 35 s
    equivalence-route-pou_top_eco pass in 26 s
    signoff: 16 passed, 1 failed

The four proof steps above are quoted under their present names
(``equivalence-route-<level>``); when this run was made they were named
after the equivalence tool.

``lock`` is not applicable in the clone because no lock folder stands beside
it; ``signoff lock`` passes in the project. ``record`` is not applicable in a
run that writes the record.

The late top's whole run was stopped at its start. The flow of this commit
built the late top with the patch that moved the reset's buffer nets (design
review L13): 211 cells against the limit of 150, with 17 moved cells that its
frozen list did not name, so its run could only fail, and the machine was
needed for the mended late top. That late top was built and judged after
this run on the same base databases (runs/late_eco_2.rst, run
``top_eco_signoff_1``).

The top's DRC ran on 325 of the die's 1,624 windows, which the command draws;
the slice's ran on 36 of 143.

Figures
-------

==================================  =====================  =====================  =====================
figure                              pou_slice              pou_top                pou_slice_eco
==================================  =====================  =====================  =====================
setup at SS                         +19.15 ps              +5.58 ps               +19.13 ps
hold at FF                          +7.34 ps               +7.24 ps               +8.80 ps
IR drop VDD / VSS                   0.58% / 0.59%          0.89% / 0.95%          0.58% / 0.59%
power                               24.40 mW               205.42 mW              24.42 mW
lines / branches covered            100% / 100%            99.73% / 99.68%        100% / 100%
mutants caught (all / control)      100% / 100%            100% / 90%             100% / 100%
die area                            12,882 um2             154,953 um2            12,882 um2
cells synthesized / placed          40,489 / 42,983        20,125 / 38,508        40,142 / 43,113
router violations, DRC violations   0, 0                   0, 0                   0, 0
==================================  =====================  =====================  =====================

The top's power counts each slice at the 24.4 mW of its own run. The slice's
layout is the one of ``slice_route_3``, rebuilt byte for byte (same routed
netlist), and the late slice's is that of ``late_eco_1``.

The base top is new: it differs from ``top_route_4`` from placement on
(design review L12). Its ECO stage reads setup +6.55 ps at SS and hold
+7.24 ps at FF, with 1,914 hold buffers. The clock tree's matching puts the
slices' registers 10.0 ps after the top's at SS and 1.4 ps before them at FF.
Global routing lists 1,164 gcell edges over the adjusted capacity, with the
tightest area at 104% of what detailed routing can fill, and detailed routing
ends with 0 violations (``signoff_clean_1_congestion.png``).

Own checks
----------

The ``checks`` step ran all seven layout checks on these layouts and the two
whole runs' reports::

    pass  func_SS_setup: wns 4.86 ps, tns 0.00 ps
    pass  func_FF_hold: wns 7.24 ps, tns 0.00 ps
    pass  shift_FF_hold: wns 5.28 ps, tns 0.00 ps
    pass  skew: 59.0 ps over 80013 registers (at most 120) ... SS
    pass  skew: 59.5 ps over 80013 registers (at most 120) ... FF
    pass  slice SLVT share: 1.9% of 42983 cells (at most 28%)
    pass  top SLVT share: 16.6% of 38508 cells (at most 28%)
    pass  pou_slice: utilization: 57.7% of 11049 um2 of rows, target 53 to 61%
    pass  kept: 99.9% of 1797 um of trunk wire keeps clock_trunk (least 80%)
    pass  sum VDD: 0.581% + 0.892% = 1.473% (at most 3%)
    pass  sum VSS: 0.590% + 0.950% = 1.539% (at most 3%)
    checks: 0 of 7 failed

The IR split is measured here for the first time on one set of whole runs,
so its pending row is gone. The gate-level runs traced 8 chains of at most
1,107 flops in the slice and 72 of at most 1,326 in the top, and flushed
them. Each routed netlist was proved equal to its RTL.

What was not run
----------------

- The cell counts of the late changes (``count-eco``) were not part of
  ``make signoff`` at this commit; they are now, and were run on the same
  layouts in late_eco_2 (slice 96 and 98 of 300, top 91 of 150).
- No release run was part of it (runs/release_1.rst).
- The picture is ``signoff_clean_1.png``.
