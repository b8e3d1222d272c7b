Spare-cell base with the walk ahead of appends
==============================================

This record is ``spare_base_4``: the base revision laid out from commit
04ff6c6, which carries the walk's priority over appends to a completed row
(commit 961c6b4), a new spare mix in the slice (commit 41acc84) and a hold
fix in the top's routed repair (commit 04ff6c6), judged
by one whole sign-off run a level with ``--record`` in ``make signoff
RECORD=1`` (``signoff run signoff/<level>.toml --record``), one run at a
time, which wrote the rows of runs/signoff.csv. The late revision on this
base is recorded in runs/metal_eco_4.rst.

Cause and fix
-------------

A completed row's head and count take an append one cycle late, so the
walker leaves the row out of its pick in the cycle after an append to it.
The waiter list gave the SRAMs to the append queue in every cycle in which
the walker issued no read. A stream that kept holding a store in every cycle
behind its own completed barrier therefore appended to the row in every
cycle, and the row was not walked until the stream's stores stopped or the
waiter list filled. The walker now raises ``append_hold`` in the cycle after
an append to a completed row that has a release credit for its head's
parity, and the append queue waits in that cycle, so the walk takes the row
in the next.

The bench's new ``held_stream`` test sends a store, a barrier and a held
store, then 100 more held stores of the same stream at one per cycle, with
the freeing commit answer accepted 20 stores in, on slices 5 and 0, and the
same at one store every 2 cycles. It checks that the run flows at its rate
around the answer, and the release latency against the limit of 12 cycles
(``make -f tools/sim.mk sim-held_stream``):

====================================  =================  ===============
case                                  before (3f83ddc)   after (961c6b4)
====================================  =================  ===============
slice 5, one store a cycle            88 cycles, FAIL    9 cycles
slice 0, one store a cycle            88 cycles, FAIL    9 cycles
slice 5, one store every 2 cycles     9 cycles           9 cycles
slice 0, one store every 2 cycles     8 cycles           8 cycles
====================================  =================  ===============

The other bench figures are unchanged but the burst test's held-store rate,
which went from 0.797 to 0.792 per cycle (at least 0.5): a completed row
that takes appends now gives up one append cycle in two to its walk.

Spare groups
------------

The new RTL moved the slice's placement. The boxes of the decide stage and
the slice registers crossed a pitch and took 39 groups (2.22% of the placed
cell area), and the retry patch, made again on that base, took 48 cells
with 17 OR2, against 27 cells on ``spare_base_3``. Twice both changes' OR2
within 20 um of the watermark's cells was then 72, against 45 there, and
``make count-eco`` failed. The slice's group now holds five RVT OR2 (two
before), one fewer INVx1, AND2, OR3 and OA21 and one more OR4, 35 cells as
before; the decide stage takes a 30 um grid (25 um before); and a point of
the 35 um grid inside a dense box is left out (doc/plan.rst, Spare cells).
From ``build/<level>/reports/spares.rpt`` at placement::

    pou_slice  spares 1155 cells 123.7 um2 of 6485.1 um2 of cells (1.91%)
    pou_top    spares 954 cells 88.9 um2 of 5194.9 um2 of cells (1.71%)

====================================================  ==========  ==============
unit                                                  reach       spare_base_3
====================================================  ==========  ==============
slice, intake decide stage (``u_intake.decide_*``)    23.8 um     20.2 um
slice, slice registers (``u_slice_regs.*``)           10.4 um     9.7 um
slice, south configuration pin registers              7.3 um      7.6 um
top, target sequencer (``u_target_sequencer.*``)      43.4 um     43.0 um
top, fabric arbiter (``u_fabric_arbiter.*``)          31.5 um     29.8 um
top, response path (``u_response.*``)                 14.9 um     11.2 um
====================================================  ==========  ==============

``make count-eco`` finds at least twice what both slice changes need within
20 um of the cells that each rewires, function by function, and the same
for the top's retry. The tightest are at the watermark: 27 AND2 for 26, 25
AO32 for 24 and 79 OR2 for 74.

Top hold at the fabric arbiter
------------------------------

The first whole run of the top (commit dcc897d) failed slack: hold at FF
missed by 4.17 ps, in func and shift mode, from ``u_slice3/rel_data[61]``
into ``u_fabric_arbiter.g_slice[3].g_parity[1].g_entry[2].stored[61]``, and
at three more entries of slice 3 by up to 1.0 ps. The routed layout's own
report read +7.08 ps on that path. Sign-off's capture clock arrives 14 ps
later there, most of it at ``clkbuf_2_1_0_clk_core`` (56.3 ps against
45.8 ps), whose branch it extracts slower; its next-worst endpoints were at
+9.5 ps. A hold margin of 16 ps for every register in the top's routed
repair made each round lose about 100 ps of setup, and every round was
undone. The stage now gives the entries of slice 3 alone 12 ps more hold
uncertainty (commit 04ff6c6). It then reads -4.92 ps there, as sign-off
does, and its second round keeps 18 hold buffers with setup unchanged; the
second whole run reads hold +2.6 ps there::

    first run   FAIL  slack  fail hold/func/FF: -0.004174 ns (at least 0), u_slice3/rel_data[61] to u_fabric_arbiter.g_slice[3].g_parity[1].g_entry[2].stored[61]$_DFF_P_/D; 4 of 19481 endpoints miss
    second run  PASS  slack  42 of 42 items passed

The first run was stopped after its slack check, and its other checks have
no verdict.

How the runs were made
----------------------

``make signoff RECORD=1`` at commit 41acc84 built the four layouts and ran
the slice's whole run (SIGNOFF PASS, 28 passed). The late slice's run then
failed its design check with 13 bench runs, at most 12 (runs/metal_eco_4.rst),
and the base top's bench list had 13 too, so that make was stopped, the
latency and held_stream runs were joined in the two tops and the late slice
(commit dcc897d), and the remaining whole runs were started one by one with
``--record``. The base top's step target ran the slice's whole run again
first, with the same figures. The top's first run failed its hold at FF
(below), and its second run, at commit 04ff6c6, passed. Commit 41acc84's
slice, the late slice of dcc897d and both tops of 04ff6c6 read the same
inputs as the commit that this record lands with, but the testbench, which
gained the row sweep of held_stream at commit 46ef9fa; the bench, coverage
and mutant checks were run again on it at every level (below).

Verdicts
--------

::

    run-pou_slice  SIGNOFF PASS pou_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    run-pou_top    SIGNOFF PASS pou_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Figures
-------

==================================  =================  =================  ======================
figure                              pou_slice          pou_top            spare_base_3
==================================  =================  =================  ======================
setup at SS                         +28.59 ps          +29.23 ps          +19.16 / +9.79 ps
hold at FF                          +8.13 ps           +2.63 ps           +7.93 / +7.11 ps
IR drop, worst rail                 0.59%              0.93%              0.59% / 0.95%
power                               24.42 mW           205.28 mW          24.50 / 205.57 mW
lines / branches covered            100% / 100%        99.73% / 99.68%    the same
mutants caught (all / control)      100% / 100%        100% / 95%         100% / 100%, 100% / 95%
cells synthesized                   40,959             20,125             40,489 / 20,125
cell area, routed                   6,649.0 um2        6,300.2 um2        6,659.7 / 6,277.6 um2
spare cells                         1,155 (1.86%)      954 (1.41%)        1,190 / 1,008
router violations, DRC violations   0, 0               0, 0               0, 0
==================================  =================  =================  ======================

The spare share is of the routed cell area. Slice utilization at the first
placement is 58.7% of the rows (the check allows 53 to 61%, the
specification gives 57%).

The top's global route lists 626 gcell edges over the adjusted capacity by
645 tracks, all with free tracks, against 682 on ``spare_base_3``
(``build/pou_top/groute/groute.log``, GRT-9010). The final congestion
report's largest overflow is 5 tracks across and 2 upright, and detailed
routing ends with 0 violations (runs/spare_base_4_congestion.png). The pile
still sits in the corridor beside slices 2 to 5 (runs/spare_base_4.png).

The project's own checks on these layouts (``make checks`` without the IR
split, then ``make checks CHECKS=ir-split`` with both whole runs' reports)::

    pass  func_SS_setup: wns 16.69 ps, tns 0.00 ps
    pass  func_FF_hold: wns 7.16 ps, tns 0.00 ps
    pass  shift_FF_hold: wns 5.14 ps, tns 0.00 ps
    pass  skew: 81.3 ps over 80594 registers (at most 120) ... SS
    pass  skew: 58.9 ps over 80594 registers (at most 120) ... FF
    pass  slice SLVT share: 1.7% of 44817 cells (at most 28%)
    pass  top SLVT share: 13.2% of 38261 cells (at most 28%)
    pass  pou_slice: utilization: 58.7% of 11043 um2 of rows, target 53 to 61%
    pass  layer: 96.4% of 1679 um lengthwise on M6 (least 80%)
    pass  sum VDD: 0.580% + 0.851% = 1.432% (at most 3%)
    pass  sum VSS: 0.590% + 0.927% = 1.517% (at most 3%)

The flat skew rose from 53.8 ps to 81.3 ps at SS: the top's latest registers
are fabric arbiter entries at 544.3 ps, behind their clock gates' own
branches, and its earliest the configuration master's at 463.0 ps. The
slices' registers span 473.4 to 500.0 ps. Flat hold at FF reads +7.16 ps
where sign-off reads +2.6 ps, since flat timing extracts as the layout
does. The top's clock tree puts the slices' registers 10.8 ps before the
top's at SS and 3.7 ps before at FF, and the top holds 869 cells from hold
repair. ``make gatesim`` traced and flushed 8 chains of 1,114 to 1,115 flops
in the slice and 72 of at most 1,335 in the top, with the broken-chain
cases failing as they must, and the four-state reset run passed. Each
routed netlist was proved equal to its RTL (``make
equivalence-route-pou_slice`` and ``equivalence-route-pou_top``:
EQUIVALENT). ``make check-floorplan``, ``make check-trunk``, ``make
check-tests`` and ``make count-eco`` passed, and ``make handoff`` built its
56 files in 253 s, beside the late top's whole run.

Bench, coverage and mutants again
---------------------------------

The top's whole run left mutant 5 alive (all mutants 96.7%, 29 of 30):
row 5's completion inverted in the walker's append hold of slice 1, which
holds appends to that row while it is open and lets its appends starve the
walk once it completes. The cases of ``held_stream`` put their barrier in
row 0 only. Commit 46ef9fa adds a sweep: on every slice, 0 to 23 rows are
held open by barriers whose flush answers are held, their count read back
from OPEN_COUNT, and a 40-store case runs on top of them. With k rows open
the case's barrier takes row k - 1, so rows 0 to 22 are covered and row 23
is not. The walker term inverted at rows 0, 1, 5, 12 and 22 of every slice
failed the test with 8 to 19 misses, and at row 23 it passed. All 196 cases
release the first held store within 9 cycles, in 12.5 s of simulation.

``signoff run signoff/<level>.toml --only lock,design,bench,coverage,mutants``
at commit 46ef9fa, each into its own folder::

    pou_slice      bench 15 of 15, coverage 100% / 100%, mutants 100% (30 of 30) / 100% (20 of 20)
    pou_top        bench 16 of 16, coverage 99.73% / 99.68%, mutants 100% (30 of 30) / 95% (19 of 20)
    pou_slice_eco  bench 15 of 15, coverage 100% / 100%, mutants 100% (30 of 30) / 100% (20 of 20)
    pou_top_eco    bench 16 of 16, coverage 99.74% / 99.69%, mutants 100% (30 of 30) / 95% (19 of 20)

The top's remaining survivor is control mutant 104, which ``make
mutant-104-equivalence`` proves equivalent on this RTL (PDR and a 4-step
induction, 127 s).

What was not run
----------------

- No clean ``make signoff RELEASE=1`` from a fresh clone of this base, so
  these are record runs, not release runs, and no release carries the walk's
  priority yet.
