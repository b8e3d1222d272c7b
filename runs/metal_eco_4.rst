Both late changes in metal only, on spare_base_4
================================================

This record is ``metal_eco_4``: the late revision laid out on the base of
``spare_base_4`` (runs/spare_base_4.rst), the commit retry in metal only at
both levels and the barrier watermark in metal only in the slice, judged by
one whole sign-off run a level with ``--record``. The late scripts and the
RTL patches in ``eco/`` are those of ``metal_eco_3`` (runs/metal_eco_3.rst);
the base changed, so each patch was made again on it, and the late RTL
carries the walk's priority over appends through the base RTL that the
patches apply to.

Layouts
-------

From the late scripts' own reports and ``make count-eco``::

    pou_slice retry: spares used 56 (flops 3) retired 3 limit 300; base cells moved, resized, added or removed 0, fill included
    pou_slice watermark: spares used 126 (flops 9) retired 4 limit 300; base cells moved, resized, added or removed 0, fill included
    pou_top retry: spares used 56 (flops 0) retired 0 limit 150; base cells moved, resized, added or removed 0, fill included

=========================  ==========  =========  ================  ===============================
change                     method      spares     setup / hold      repair
=========================  ==========  =========  ================  ===============================
slice, commit retry        metal only  56         +9.45 / +5.68     2 port and 7 fanout buffers,
                                                                    4 SLVT swaps
slice, watermark           metal only  126        +9.43 / +5.83     2 port and 5 fanout buffers,
                                                                    6 SLVT swaps
top, commit retry          metal only  56         +23.05 / +5.14    4 fanout buffers
=========================  ==========  =========  ================  ===============================

The setup and hold columns are the layouts' own figures at SS and FF, each
on the layout that the change leaves (the watermark's on both changes). The
slice's retry patch rewired 14 shared nets (7 on ``spare_base_3``) and the
top's 26 (25). Both slice layouts end with one endpoint below the repair's
10 ps aim, a barrier row's completion register at +9.4 ps, with no free
SLVT or buffer spare within 15 um of its path. The slice's three retry
flops and nine watermark flops are spare flops, which keep their clock leaf
and their place in the chains.

Verdicts
--------

::

    run-pou_slice_eco  SIGNOFF PASS pou_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    run-pou_top_eco    SIGNOFF PASS pou_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Figures
-------

==================================  =================  =================
figure                              pou_slice_eco      pou_top_eco
==================================  =================  =================
setup at SS                         +22.55 ps          +28.94 ps
hold at FF                          +6.02 ps           +2.82 ps
IR drop, worst rail                 0.59%              0.93%
power                               24.43 mW           205.34 mW
lines / branches covered            100% / 100%        99.74% / 99.69%
mutants caught (all / control)      100% / 100%        100% / 95%
cells synthesized                   45,419             31,548
frozen layout                       pass (6 of 6)      pass (6 of 6)
base cells added, removed, resized  0 / 0 / 0          0 / 0 / 0
router violations, DRC violations   0, 0               0, 0
==================================  =================  =================

The mutant figures come from the bench, coverage and mutant checks run
again at commit 46ef9fa (runs/spare_base_4.rst). The late top's whole run,
on the testbench before it, caught 96.7% of all mutants (29 of 30) and 95%
of the control ones: mutant 5 survived there too.

Both frozen tables keep ports, outline, pins, pin order, base_layers (every
cell's master, place and orientation, fill included) and the clock tree
against the base, with no exception.

The late slice's first whole run, at commit 41acc84, failed its design
check with 13 bench runs (at most 12), since held_stream joined a list that
already held the late tests. Its other 28 checks passed. The latency and
held_stream runs were joined into one (commit dcc897d), and the second run
passed. The late top's whole run (commit 04ff6c6, patience 3, six cores)
ran beside the base top's from that run's 24th minute, with at most 39.9 GB
of the machine's 47 GB in use. Its constraint audit ended 87 minutes into
the run, which took 107 minutes.

The own checks on the late layouts (``make checks-late`` without the IR
split, then the IR split with the late whole runs' reports)::

    pass  func_SS_setup: wns 9.43 ps, tns 0.00 ps
    pass  func_FF_hold: wns 7.16 ps, tns 0.00 ps
    pass  shift_FF_hold: wns 5.14 ps, tns 0.00 ps
    pass  skew: 81.3 ps over 80594 registers (at most 120) ... SS
    pass  skew: 58.9 ps over 80594 registers (at most 120) ... FF
    pass  slice SLVT share: 1.7% of 44817 cells (at most 28%)
    pass  top SLVT share: 13.2% of 38261 cells (at most 28%)
    pass  sum VDD: 0.580% + 0.852% = 1.432% (at most 3%)
    pass  sum VSS: 0.590% + 0.928% = 1.517% (at most 3%)

Flat setup at SS reads +9.43 ps at the late slice's barrier row
completion register, the endpoint that both late slice layouts leave below
the repair's 10 ps aim. Each routed late netlist is proved equal to the
late RTL (``make equivalence-route-pou_slice_eco`` and
``equivalence-route-pou_top_eco``: EQUIVALENT), and ``make gatesim-late``
traced and flushed 8 slice chains of at most 1,115 flops and 72 top chains
of at most 1,335, with the broken-chain cases failing and the four-state
reset run passing.

What was not run
----------------

- No clean ``make signoff RELEASE=1`` from a fresh clone, so no release
  carries these layouts.
