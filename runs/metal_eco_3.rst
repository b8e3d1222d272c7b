Both late changes in metal only, on spare_base_3
================================================

This record is ``metal_eco_3``: the late revision laid out on the base of
``spare_base_3`` (runs/spare_base_3.rst) at commit d02e32b, the commit
retry in metal only at both levels and the barrier watermark in metal only
in the slice, judged by one whole sign-off run a level with ``--record``,
the late top's alone on the machine. The late scripts are those of
``metal_eco_2`` (runs/metal_eco_2.rst); only the base changed, and each
patch was made again on it.

Layouts
-------

From the late scripts' own reports and ``make count-eco``::

    pou_slice retry: spares used 27 (flops 3) retired 1 limit 300; base cells moved, resized, added or removed 0, fill included
    pou_slice watermark: spares used 119 (flops 9) retired 4 limit 300; base cells moved, resized, added or removed 0, fill included
    pou_top retry: spares used 55 (flops 0) retired 0 limit 150; base cells moved, resized, added or removed 0, fill included

=========================  ==========  =========  ================  ===========================
change                     method      spares     setup / hold      repair
=========================  ==========  =========  ================  ===========================
slice, commit retry        metal only  27         +10.26 / +4.72    2 port buffers
slice, watermark           metal only  119        +6.06 / +4.46     2 port, 3 fanout and 2
                                                                    side-load buffers
top, commit retry          metal only  55         +9.33 / +7.06     4 fanout buffers
=========================  ==========  =========  ================  ===========================

The setup and hold columns are the layouts' own figures at SS and FF, each
on the layout that the change leaves (the watermark's on both changes). The
slice's retry patch rewired 7 shared nets and the top's 25. The slice's
three retry flops and nine watermark flops are spare flops, which keep
their clock leaf and their place in the chains.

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
setup at SS                         +19.62 ps          +10.11 ps
hold at FF                          +6.10 ps           +7.11 ps
IR drop, worst rail                 0.59%              0.95%
power                               24.50 mW           205.61 mW
lines / branches covered            100% / 100%        99.73% / 99.68%
mutants caught (all / control)      100% / 100%        100% / 95%
cells synthesized                   45,320             31,548
frozen layout                       pass (6 of 6)      pass (6 of 6)
base cells added, removed, resized  0 / 0 / 0          0 / 0 / 0
router violations, DRC violations   0, 0               0, 0
==================================  =================  =================

Both frozen tables keep ports, outline, pins, pin order, base_layers (every
cell's master, place and orientation, fill included) and the clock tree
against the base, with no exception.

The late top's whole run was made with patience 3 (design review E24),
beside the base top's for its first 80 minutes; it took about 134 minutes,
its constraint audit about 70. A first whole run of the late top, made
beside the base top's at the same time, was stopped by the system when the
machine's memory ran out (46 of 47 GB in use), and gave no verdict. The late
synthesis is made without the functions that the spares lack, which takes
more cells; only the patches' cells reach the layout.

The own checks on the late layouts (``make checks-late``, with the late
whole runs' reports)::

    pass  func_SS_setup: wns 5.02 ps, tns 0.00 ps
    pass  func_FF_hold: wns 0.21 ps, tns 0.00 ps
    pass  shift_FF_hold: wns 0.21 ps, tns 0.00 ps
    pass  skew: 53.9 ps over 80613 registers (at most 120) ... SS
    pass  skew: 38.4 ps over 80613 registers (at most 120) ... FF
    pass  slice SLVT share: 2.6% of 44693 cells (at most 28%)
    pass  top SLVT share: 14.0% of 38102 cells (at most 28%)
    pass  sum VDD: 0.581% + 0.896% = 1.477% (at most 3%)
    pass  sum VSS: 0.590% + 0.954% = 1.543% (at most 3%)
    checks: 0 of 7 failed

Each routed late netlist is proved equal to the late RTL (``make
equivalence-retry-pou_slice_eco``, ``equivalence-route-pou_slice_eco`` and
``equivalence-route-pou_top_eco``: EQUIVALENT), and ``make gatesim-late``
traced and flushed 8 slice chains of at most 1,116 flops and 72 top chains
of at most 1,337, with the broken-chain cases failing and the four-state
reset run passing.

What was not run
----------------

- No clean ``make signoff RELEASE=1`` from a fresh clone, so release 1.1 is
  not made.
