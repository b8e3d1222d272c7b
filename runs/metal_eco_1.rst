Late revision on the spare-cell base
====================================

This record is ``metal_eco_1``: the late revision laid out on the base of
``spare_base_1`` at commit 46c6516, the commit retry in metal only at both
levels and the barrier watermark placed, judged by one whole sign-off run a
level with ``--record``.

Layouts
-------

From the late scripts' own reports and ``make count-eco``::

    pou_slice retry: spares used 30 (flops 3) retired 2 limit 300; base cells moved, resized, added or removed 0, fill included
    pou_slice watermark: added 138 removed 4 resized 6 moved 0 changed 144 limit 300 grid kept
    pou_top retry: spares used 60 (flops 0) retired 0 limit 150; base cells moved, resized, added or removed 0, fill included

=========================  ==========  ===============  ===============  ==========================
change                     method      cells            setup / hold     repair
=========================  ==========  ===============  ===============  ==========================
slice, commit retry        metal only  28 on spares     +11.31 / +9.78   2 SLVT spares, 2 spare
                                                                         buffers
slice, watermark           placed      133 placed       +11.31 / +9.78   5 hold buffers, 6 cells
                                                                         swapped or sized
top, commit retry          metal only  60 on spares     +3.17 / +7.54    none in the recorded
                                                                         layout, 4 spare buffers
                                                                         for fanout after it
=========================  ==========  ===============  ===============  ==========================

The setup and hold columns are the layouts' own figures at SS and FF. The
slice retry's patch takes its three new flops (``ack_status_q[1]``,
``cfg_wdata_q[3]`` and the ``COMMIT_RETRY`` sticky bit) on spare flops, which
keep their clock leaf and their place in the chains, and it retires two base
cells that no longer drive anything. Within 20 um of the cells that each
retry rewires lie at least twice the spares of every function that it needs
(``make count-eco``).

The watermark in metal only
---------------------------

On the same base the watermark's patch, made in metal only, took 133 spares
and missed setup by 66.45 ps at SS, at 294 endpoints behind the decide
stage's accept (the barrier rows' clock-gate enables, ``open_count`` and the
pending matrix's issue registers). The worst path starts at a compare flop on
a spare, goes through its RVT clock-to-output (133 ps), an inverter, the
select of the two compare flops and a gate onto the accept, and then 500 ps
of the base's accept fan-out, where the base keeps 64 ps. The setup repair
moved 12 spares to SLVT spares. Within 20 um of the path's base cells lie
249 free spares, 32 of them SLVT gates and 11 flops, so the miss is for want
of setup room after the select, not of spares. On a trial base with SLVT
spare flops and an SLVT select spare the miss was 65 ps. The watermark is
therefore placed, with its cells legalized among the locked base cells and
repaired as in release 1.0.

Verdicts
--------

::

    run-pou_slice_eco  1867 s  SIGNOFF PASS pou_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    run-pou_top_eco    3144 s  SIGNOFF FAIL pou_top_eco (not signed off): 29 passed; failed: electrical; not applicable: antenna, rebuilt, faults, record

The late top's run fails one check::

    FAIL  electrical   11 of 13 items passed, 896 s
            fail slew/func/SS: 27 pins over; worst spare_024_00/A 0.3641 ns (at most 0.32), spare_024_01/A 0.3641 ns (at most 0.32)
            fail slew/shift/SS: 27 pins over; worst spare_024_00/A 0.3641 ns (at most 0.32), spare_024_01/A 0.3641 ns (at most 0.32)

The patch drives one inverted late signal from a single spare inverter
(``spare_029_03``, INVx1) to 26 spare inverters in six groups over about
15 um, and no step of the metal-only repair looked at slew. The repair now
splits such a net: a spare gate that drives more than ten loads keeps its own
and the nearest groups' loads, and each further group takes a free spare
buffer (``scripts/eco_spare_repair.tcl``, FANOUT). On the same base the late
top then uses 64 spares, four of them buffers, with the same setup and hold
in its own report. That layout was judged by a sign-off run of the
electrical, slack and frozen checks only::

    PASS  frozen       6 of 6 items passed, 234 s
    PASS  electrical   13 of 13 items passed, 588 s
    PASS  slack        42 of 42 items passed, 589 s
    figures: period_ns=0.847 setup_slack_ns=0.009733 hold_slack_ns=0.007527

The worst slew at SS is then 0.227 ns, on ``spare_024_04/A``. The mended
netlist was proved equal to the late RTL again, and ``make gatesim-late``
passed on it.

The whole late top run on it was not made, so the late top is not signed off
in this record. Its other 29 checks passed on the recorded layout, among them
frozen with every base layer kept and no exception (0 cells added, removed,
resized or moved, 115 nets rerouted), slack, the proofs against the RTL and
the bench.

Figures
-------

==================================  =================  =================
figure                              pou_slice_eco      pou_top_eco
==================================  =================  =================
setup at SS                         +8.09 ps           +9.73 ps
hold at FF                          +9.60 ps           +7.53 ps
IR drop, worst rail                 0.59%              0.95%
power                               24.44 mW           205.89 mW
lines / branches covered            100% / 100%        99.74% / 99.69%
mutants caught (all / control)      100% / 95%         100% / 95%
cells synthesized / placed          45,351 / 44,522    31,548 / 38,705
frozen layout                       pass (7 of 7)      pass (6 of 6)
cells added / removed / resized     138 / 4 / 6        0 / 0 / 0
nets rerouted                       290                115
router violations, DRC violations   0, 0               0, 0
==================================  =================  =================

The late revision is synthesized without the functions that the spares lack,
which takes more cells (slice 45,351 against 40,489, top 31,548 against
20,125); only the patches' cells reach the layout. The surviving control
mutant at both late levels is the row head's ``walk_data_last`` term of the
base's mutant 104.

The own checks on the late layouts (``checks`` with the late settings, the
IR split left out until the late top's run passes)::

    pass  func_SS_setup: wns 3.17 ps, tns 0.00 ps
    pass  func_FF_hold: wns 7.54 ps, tns 0.00 ps
    pass  shift_FF_hold: wns 7.54 ps, tns 0.00 ps
    pass  skew: 55.6 ps over 80699 registers (at most 120) ... SS
    pass  skew: 44.5 ps over 80699 registers (at most 120) ... FF
    pass  slice SLVT share: 2.5% of 44522 cells (at most 28%)
    pass  top SLVT share: 16.1% of 38705 cells (at most 28%)

Each routed late netlist is proved equal to the late RTL (``make
equivalence-retry-pou_slice_eco``, ``equivalence-route-pou_slice_eco`` and
``equivalence-route-pou_top_eco``), and ``make gatesim-late`` traced and
flushed 8 slice chains of at most 1,127 flops and 72 top chains of at most
1,343, with the four-state reset run passing.

What was not run
----------------

- No whole sign-off run of the late top after the fanout repair, and so no
  IR split on the late revision.
- ``make handoff`` ran on the recorded layouts, before the fanout repair.
- No clean ``make signoff RELEASE=1`` from a fresh clone.
