Clean make signoff with release bars
====================================

This record is ``signoff_clean_2``: one ``make signoff RELEASE=1
SIGNOFF_CORES=7 SIGNOFF_CORES_pou_top=13 SIGNOFF_CORES_pou_top_eco=13`` in a
fresh clone of commit 6bfacbc, with an empty build folder. It built both
levels of both revisions to GDS, ECOs included, ran each level through a whole
sign-off run with the release bars (``signoff run --release``), and then ran
the project's own checks on both revisions. Its wall time was 10,127 s, with
nothing else heavy on the machine. A release run compares its figures with
runs/signoff.csv instead of writing them, so the clone stayed as committed.

Verdicts
--------

From ``build/signoff/summary.txt``::

    commit 6bfacbc
    flow-pou_slice pass in 186 s
    flow-pou_top pass in 452 s
    flow-pou_slice_eco pass in 576 s
    flow-pou_top_eco pass in 578 s
    run-pou_slice pass in 1971 s: SIGNOFF PASS pou_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    run-pou_top pass in 4039 s: SIGNOFF PASS pou_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    run-pou_slice_eco pass in 2103 s: SIGNOFF PASS pou_slice_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    run-pou_top_eco pass in 7036 s: SIGNOFF PASS pou_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
    checks pass in 128 s
    checks-late pass in 160 s
    check-tests pass in 39 s
    gatesim pass in 84 s
    check-floorplan pass in 13 s
    check-trunk pass in 6 s
    count-eco pass in 37 s
    equivalence-route-pou_slice pass in 24 s
    equivalence-route-pou_top pass in 25 s
    equivalence-route-pou_slice_eco pass in 32 s
    equivalence-route-pou_top_eco pass in 30 s
    signoff: 19 passed, 0 failed

The four proof steps above are quoted under their present names
(``equivalence-route-<level>``); when this run was made they were named
after the equivalence tool.

``lock`` is not applicable in the clone because no lock folder stands beside
it; ``signoff lock`` passes in the project. Each report says ``release:
true``, and each ``record`` check found the run's figures within 2% of the
rows of runs/signoff.csv.

The slices' runs took seven cores each side by side, and the tops thirteen,
one after the other, since a whole top run takes most of the machine's
memory. The top's DRC ran on 325 of the die's 1,624 windows, which the
command draws, the slice's on 36 of 143.

Figures
-------

==================================  =================  =================  =================  =================
figure                              pou_slice          pou_top            pou_slice_eco      pou_top_eco
==================================  =================  =================  =================  =================
setup at SS                         +19.15 ps          +5.58 ps           +19.13 ps          +4.88 ps
hold at FF                          +7.34 ps           +7.24 ps           +8.80 ps           +7.24 ps
IR drop VDD / VSS                   0.58% / 0.59%      0.89% / 0.95%      0.58% / 0.59%      0.89% / 0.95%
power                               24.40 mW           205.42 mW          24.42 mW           205.64 mW
lines / branches covered            100% / 100%        99.73% / 99.68%    100% / 100%        99.73% / 99.68%
mutants caught (all / control)      100% / 100%        100% / 90%         100% / 100%        100% / 90%
die area                            12,882 um2         154,953 um2        12,882 um2         154,953 um2
cells synthesized / placed          40,489 / 42,983    20,125 / 38,508    40,142 / 43,113    20,182 / 38,580
router violations, DRC violations   0, 0               0, 0               0, 0               0, 0
frozen layout                       (none)             (none)             0 changes          0 changes
==================================  =================  =================  =================  =================

The top's power counts each slice at the power of its own run. Every layout
is the one that the earlier records judged, rebuilt from the committed
flow: the base slice's routed netlist is that of ``slice_route_3``, the base
top's that of ``signoff_clean_1``, the late slice's that of ``late_eco_1``
and the late top's that of ``late_eco_2``, with the same cell counts of the
late changes (slice 96 and 98 of 300, top 91 of 150). The base top has 1,914
hold buffers, and its global route lists 1,164 gcell edges over the adjusted
capacity with 0 router violations. Its routed and congestion pictures, drawn
from this run's database, are byte for byte ``signoff_clean_1.png`` and
``signoff_clean_1_congestion.png``.

Own checks
----------

The ``checks`` step ran the seven layout checks on the base layouts and the
two base whole runs' reports, and ``checks-late`` ran them on the late
layouts and the late whole runs::

    checks (base)
    pass  func_SS_setup: wns 4.86 ps, tns 0.00 ps
    pass  func_FF_hold: wns 7.24 ps, tns 0.00 ps
    pass  shift_FF_hold: wns 7.24 ps, tns 0.00 ps
    pass  skew: 59.0 ps over 80013 registers (at most 120) ... SS
    pass  skew: 59.5 ps over 80013 registers (at most 120) ... FF
    pass  slice SLVT share: 1.9% of 42983 cells (at most 28%)
    pass  top SLVT share: 16.6% of 38508 cells (at most 28%)
    pass  pou_slice: utilization: 57.7% of 11049 um2 of rows, target 53 to 61%
    pass  layer: 93.4% of 1680 um lengthwise on M6 (least 80%)
    pass  sum VDD: 0.581% + 0.892% = 1.473% (at most 3%)
    pass  sum VSS: 0.590% + 0.950% = 1.539% (at most 3%)

    checks-late
    pass  func_SS_setup: wns 5.16 ps, tns 0.00 ps
    pass  func_FF_hold: wns 7.24 ps, tns 0.00 ps
    pass  shift_FF_hold: wns 7.24 ps, tns 0.00 ps
    pass  skew: 59.0 ps over 80101 registers (at most 120) ... SS
    pass  skew: 59.4 ps over 80101 registers (at most 120) ... FF
    pass  slice SLVT share: 1.9% of 43113 cells (at most 28%)
    pass  top SLVT share: 16.5% of 38580 cells (at most 28%)
    pass  layer: 93.4% of 1680 um lengthwise on M6 (least 80%)
    pass  sum VDD: 0.581% + 0.893% = 1.474% (at most 3%)
    pass  sum VSS: 0.590% + 0.951% = 1.540% (at most 3%)

Flat timing now reads the top's constraints as the top's own session
resolves them, so the port budgets refer to the fabric arbiter register that
the top's sign-off picks (design review L14). In ``signoff_clean_1`` the
flat session picked a register in slice 5, and gave +5.28 ps of shift-mode
hold at FF; the func figures are unchanged.

The gate-level runs traced and flushed 8 chains of at most 1,107 flops in
the slice and 72 of at most 1,326 in the top, and the four-state reset run
passed. Each of the four routed netlists was proved equal to its RTL.
``gatesim-late`` joined ``make signoff`` after this commit; at commit
ede255e it ran on this run's late layouts and passed (slice 8 chains of at
most 1,118 flops, top 72 of at most 1,326, reset run clean).

What was not run
----------------

- ``make handoff`` is not part of ``make signoff``. Run after it in the same
  clone, checked out at commit ede255e, it built all 44 hand-off files (four
  folders of eleven) in 53 s.
