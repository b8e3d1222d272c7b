Both late changes in metal only
===============================

This record is ``metal_eco_2``: the late revision laid out on the base of
``spare_base_2`` (runs/spare_base_2.rst) at commit 63597dc, the commit
retry in metal only at both levels and the barrier watermark in metal only
in the slice, judged by one whole sign-off run a level with ``--record``.
It replaces ``metal_eco_1`` (runs/metal_eco_1.rst), where the watermark was
placed.

What changed against metal_eco_1
--------------------------------

- The late watermark RTL registers its compare once. The register takes the
  compare for the next cycle, against the kept or, in a write's cycle, the
  written watermark, and drives the decide stage's accept with no gate
  between them. Both compares are kept apart in synthesis (design review
  E13). Two flops fewer: 9.
- The watermark's script maps its patch onto spares and repairs by rewiring,
  as the retries do; the placement-ECO script is gone.
- Mapping: a spare's input takes a copy of a buffered base signal, never the
  root of a tree such as the reset's (E14). Repair: fanout split by halving
  the loads' box (E15), per unit of drive; a base gate's new spare loads go
  behind spare buffers past four (E16); an input port that a change newly
  reads meets a spare buffer (E20); the slice repairs setup below 10 ps.

Layouts
-------

From the late scripts' own reports and ``make count-eco``::

    pou_slice retry: spares used 27 (flops 3) retired 1 limit 300; base cells moved, resized, added or removed 0, fill included
    pou_slice watermark: spares used 119 (flops 9) retired 4 limit 300; base cells moved, resized, added or removed 0, fill included
    pou_top retry: spares used 58 (flops 0) retired 0 limit 150; base cells moved, resized, added or removed 0, fill included

=========================  ==========  =========  ================  ===========================
change                     method      spares     setup / hold      repair
=========================  ==========  =========  ================  ===========================
slice, commit retry        metal only  27         +8.47 / +4.71     1 SLVT spare, 2 port
                                                                    buffers
slice, watermark           metal only  119        +5.33 / +4.56     2 port, 3 fanout and 2
                                                                    side-load buffers
top, commit retry          metal only  58         +6.11 / +7.40     4 fanout buffers
=========================  ==========  =========  ================  ===========================

The setup and hold columns are the layouts' own figures at SS and FF, each
on the layout that the change leaves (the watermark's on both changes). The
slice's three retry flops and nine watermark flops are spare flops, which
keep their clock leaf and their place in the chains. The watermark's worst
path in the layout's own report runs from ``free_row_valid`` through its
gate on the free row to the pending matrix.

Verdicts
--------

::

    run-pou_slice_eco  SIGNOFF PASS pou_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    run-pou_top_eco    not finished: 22 passed (frozen, slack, electrical, lvs, power, ir, routing among them); sdc, exceptions, clocks and constrained timed out at 60 minutes; drc and mutants still running at this stop

Figures
-------

==================================  =================  =================
figure                              pou_slice_eco      pou_top_eco
==================================  =================  =================
setup at SS                         +19.57 ps          +7.4 ps (report)
hold at FF                          +6.19 ps           +7.3 ps (report)
IR drop, worst rail                 0.59%              passed
power                               24.50 mW           not written
lines / branches covered            100% / 100%        passed
mutants caught (all / control)      100% / 100%        not finished
cells synthesized                   45,320             not written
frozen layout                       pass (6 of 6)      pass (6 of 6)
base cells added, removed, resized  0 / 0 / 0          0 / 0 / 0
router violations, DRC violations   0, 0               0, not finished
==================================  =================  =================

Both frozen tables keep ports, outline, pins, pin order, base_layers (every
cell's master, place and orientation, fill included) and the clock tree
against the base, with no exception. The late revision is synthesized
without the functions that the spares lack, which takes more cells; only
the patches' cells reach the layout.

The own checks on the late layouts (``make checks-late``)::

    open  func_SS_setup: wns -2.64 ps, tns -2.64 ps, 1 endpoints (pending: ...)
    pass  func_FF_hold: wns 0.14 ps, tns 0.00 ps
    pass  shift_FF_hold: wns 0.14 ps, tns 0.00 ps
    pass  skew: 55.2 ps over 80612 registers (at most 120) ... SS
    pass  skew: 43.0 ps over 80612 registers (at most 120) ... FF
    pass  slice SLVT share: 2.6% of 44693 cells (at most 28%)
    pass  top SLVT share: 17.6% of 38646 cells (at most 28%)
    checks: 0 of 6 failed

The flat miss is the base's slice path (runs/spare_base_2.rst), listed in
``signoff/pending``. The IR split on the late revision needs the late top's
finished whole run.

Each routed late netlist is proved equal to the late RTL (``make
equivalence-retry-pou_slice_eco``, ``equivalence-route-pou_slice_eco`` and
``equivalence-route-pou_top_eco``), and ``make gatesim-late`` traced and
flushed 8 slice chains of at most 1,116 flops and 72 top chains of at most
1,327, with the four-state reset run passing.

What was not run
----------------

- No clean ``make signoff RELEASE=1`` from a fresh clone, so release 1.1 is
  not made.
