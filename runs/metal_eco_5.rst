Both late changes in metal only, on spare_base_5
================================================

This record is ``metal_eco_5``: the late revision laid out on the base of
``spare_base_5`` (runs/spare_base_5.rst), the commit retry in metal only at
both levels and the barrier watermark in metal only in the slice, judged by
one whole sign-off run a level with ``--record``. The late RTL patches in
``eco/`` are those of ``metal_eco_4``, and the late RTL carries the
forwarded append through the base RTL that the patches apply to. Each patch
was made again on the new base.

Layouts
-------

From the late scripts' own reports and ``make count-eco``::

    pou_slice retry: spares used 19 (flops 3) retired 1 limit 300; base cells moved, resized, added or removed 0, fill included
    pou_slice watermark: spares used 126 (flops 9) retired 4 limit 300; base cells moved, resized, added or removed 0, fill included
    pou_top retry: spares used 60 (flops 0) retired 0 limit 150; base cells moved, resized, added or removed 0, fill included
    pou_slice: PASS, at least 2 times the needs of all changes within 20 um of each
    pou_top: PASS, at least 2 times the needs of all changes within 20 um of each

=========================  ==========  =========  ================  ===============================
change                     method      spares     setup / hold      repair
=========================  ==========  =========  ================  ===============================
slice, commit retry        metal only  19         +20.29 / +5.74    2 port buffers
slice, watermark           metal only  126        +6.06 / +5.70     2 port, 4 fanout and 2 side-load
                                                                    buffers, 4 SLVT swaps
top, commit retry          metal only  60         +15.60 / +7.61    4 fanout buffers
=========================  ==========  =========  ================  ===============================

The setup and hold columns are the layouts' own figures at SS and FF, each
on the layout that the change leaves (the watermark's on both changes). The
slice's retry patch rewired 2 shared nets (14 on ``spare_base_4``) and added
17 cells, and the top's rewired 28 (26) with 56 cells. The watermark layout
leaves one endpoint below the repair's 10 ps aim, the enable of a stream
entry's clock gate (``u_intake.g_stream[18].u_gate``) at +6.06 ps, with no
free SLVT spare of its cells' functions within 15 um.

The first late top on this base failed its scan trace: the retry patch had
moved a base hold buffer, whose cone reaches only a scan input, onto a spare
OR2 with the other loads of a buffered decode, and chain 70 ran through the
OR2 (design review E28)::

    scan trace: pou_top: chain 70: passes through OR2x2_ASAP7_75t_R spare_039_11 pin Y
    scan trace: pou_top: 1263 scan flops on no chain, e.g. ['spare_009_14', 'spare_010_14', 'spare_011_14']

The patch now keeps such a load on its net (commit 836a270). The slice's
two patches came out byte for byte as before, and the late slice's routed
DEF has the digest that its first whole run recorded (91d9fa3e...). The late
top was made again, once more after the base top's ECO stage changed
(commit 92d2e0e, runs/spare_base_5.rst), and ``make gatesim-late`` then
traced all 72 chains of the top and 8 of the slice, with the broken-chain
cases failing as they must and the four-state reset run passing.

Verdicts
--------

::

    run-pou_slice_eco  SIGNOFF PASS pou_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    run-pou_top_eco    SIGNOFF FAIL pou_top_eco (not signed off): 27 passed; failed: power, ir, levels; not applicable: antenna, rebuilt, faults, record

Power, IR and levels failed with "macro.report: there is no file
build/signoff/pou_slice_eco/report.json": the late slice's whole run had
been stopped when the machine's memory ran short and was run again, and
its report was not there when the late top's power check ran at 1,172 s.
The three checks have no verdict on the design and must run again.

Figures
-------

==================================  =================  =================
figure                              pou_slice_eco      pou_top_eco
==================================  =================  =================
setup at SS                         +19.01 ps          +8.5 ps (slack)
hold at FF                          +6.51 ps           +7.5 ps (slack)
IR drop, worst rail                 1.00% (0.99571%)   not yet run
power                               24.52 mW           not yet run
lines / branches covered            100% / 100%        passed
mutants caught (all / control)      100% / 100%        passed, survivor 102 only
cells synthesized                   45,085             31,548
frozen layout                       pass (6 of 6)      pass
==================================  =================  =================

Both frozen tables keep ports, outline, pins, pin order, base_layers (every
cell's master, place and orientation, fill included) and the clock tree
against the base, with no exception.

The own checks on the late layouts (``make checks-late`` without the IR
split, then the IR split with the late whole runs' reports)::

    pass  func_SS_setup: wns 6.07 ps, tns 0.00 ps
    pass  func_FF_hold: wns 6.59 ps, tns 0.00 ps
    pass  shift_FF_hold: wns 6.59 ps, tns 0.00 ps
    pass  skew: 78.8 ps over 80581 registers (at most 120) ... SS
    pass  skew: 69.4 ps over 80581 registers (at most 120) ... FF
    pass  slice SLVT share: 3.8% of 44711 cells (at most 28%)
    pass  top SLVT share: 17.8% of 39844 cells (at most 28%)
    (the IR split waits for the late top's whole run)

Each routed late netlist is proved equal to the late RTL (``make
equivalence-route-pou_slice_eco`` and ``equivalence-route-pou_top_eco``:
EQUIVALENT).

What was not run
----------------

- No clean ``make signoff RELEASE=1`` from a fresh clone, so no release
  carries these layouts.
- The late top's whole run ran beside the base top's from that run's 24th
  minute, not one after the other as ``make signoff`` runs them.
