Both late changes in metal only, on spare_base_6
================================================

This record is ``metal_eco_6``: the late revision laid out on the base of
``spare_base_6`` (runs/spare_base_6.rst), the commit retry in metal only at
both levels and the barrier watermark in metal only in the slice, judged by
one whole sign-off run a level with ``--record``. The late RTL patches in
``eco/`` are those of ``metal_eco_5``, and each layout patch was made again
on the new base.

Layouts
-------

From the late scripts' own reports and ``make count-eco``::

    pou_slice retry: spares used 19 (flops 3) retired 1 limit 300; base cells moved, resized, added or removed 0, fill included
    pou_slice watermark: spares used 126 (flops 9) retired 4 limit 300; base cells moved, resized, added or removed 0, fill included
    pou_top retry: spares used 55 (flops 0) retired 0 limit 150; base cells moved, resized, added or removed 0, fill included
    pou_slice: PASS, at least 2 times the needs of all changes within 20 um of each
    pou_top: PASS, at least 2 times the needs of all changes within 20 um of each

=========================  ==========  =========  ================  ===============================
change                     method      spares     setup / hold      repair
=========================  ==========  =========  ================  ===============================
slice, commit retry        metal only  19         +20.29 / +5.74    2 port buffers
slice, watermark           metal only  126        +6.06 / +5.70     2 port, 4 fanout and 2 side-load
                                                                    buffers, 4 SLVT swaps
top, commit retry          metal only  55         +20.31 / +6.81    4 fanout buffers
=========================  ==========  =========  ================  ===============================

The setup and hold columns are the layouts' own figures at SS and FF, each
on the layout that the change leaves (the watermark's on both changes). The
slice's base is that of ``spare_base_5``, and its two patches and its late
layout came out byte for byte as on ``metal_eco_5`` (the routed DEF's digest
91d9fa3e...). The top's retry patch rewired 25 shared nets (28 on
``metal_eco_5``) and added 51 cells. The watermark layout leaves one
endpoint below the repair's 10 ps aim, the enable of a stream entry's clock
gate (``u_intake.g_stream[18].u_gate``) at +6.06 ps, with no free SLVT spare
of its cells' functions within 15 um.

The late slice was streamed again from the same DEF. A stream writes its
time into the GDS header, so the GDS differs from the one that the late
slice's whole run of ``metal_eco_5`` judged, and that run was made again
here.

Verdicts
--------

::

    run-pou_slice_eco  (539830c) SIGNOFF PASS pou_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    run-pou_top_eco    (539830c) SIGNOFF PASS pou_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Figures
-------

==================================  =================  =================
figure                              pou_slice_eco      pou_top_eco
==================================  =================  =================
setup at SS                         +19.01 ps          +14.88 ps
hold at FF                          +6.51 ps           +6.71 ps
IR drop, worst rail                 1.00% (0.99571%)   0.93% (VSS)
IR drop, slice plus top             (split below)      1.85% (VDD)
power                               24.52 mW           206.6 mW (macro)
lines / branches covered            100% / 100%        99.73% / 99.69%
mutants caught (all / control)      100% / 100%        100% / 95%
cells synthesized                   45,085             31,548
cell area, routed                   6,637.9 um2        6,413.2 um2
frozen layout                       pass (6 of 6)      pass (6 of 6)
==================================  =================  =================

The top's control mutant 102 survives, as in the base top's run, and is
proved equivalent (README, Status).

Both frozen tables keep ports, outline, pins, pin order, base_layers (every
cell's master, place and orientation, fill included) and the clock tree
against the base, with no exception.

The own checks on the late layouts (``make checks-late`` without the IR
split, then the IR split with the late whole runs' reports)::

    pass  func_SS_setup: wns 6.06 ps, tns 0.00 ps
    pass  func_FF_hold: wns 6.59 ps, tns 0.00 ps
    pass  shift_FF_hold: wns 6.59 ps, tns 0.00 ps
    pass  skew: 56.8 ps over 80587 registers (at most 120) ... SS
    pass  skew: 41.7 ps over 80587 registers (at most 120) ... FF
    pass  slice SLVT share: 3.8% of 44711 cells (at most 28%)
    pass  top SLVT share: 17.2% of 39776 cells (at most 28%)
    pass  sum VDD: 0.996% + 0.855% = 1.850% (at most 3%)
    pass  sum VSS: 0.894% + 0.931% = 1.825% (at most 3%)

Flat setup at SS is smallest inside the late slice, at the watermark's
clock gate enable (+6.06 ps in the slice's own report).

Each routed late netlist is proved equal to the late RTL (``make
equivalence-route-pou_top_eco``: EQUIVALENT on this base; the late slice's
netlist is that of ``metal_eco_5``). ``make gatesim-late`` traced and flushed all 72 chains of the top
(at most 1,327 flops) and 8 of the slice, with the broken-chain cases
failing as they must, and the four-state reset run passed.

What was not run
----------------

- No clean ``make signoff RELEASE=1`` from a fresh clone, so no release
  carries these layouts.
- The whole runs were started by hand at commit 539830c, not by ``make
  signoff RECORD=1``. The late top's run ran beside the base top's from
  that run's 28th minute, not one after the other as ``make signoff``
  runs them.
