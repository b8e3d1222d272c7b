Spare-cell base with the forwarded append
=========================================

This record is ``spare_base_5``: the base revision laid out from commit
92d2e0e, which carries the walker's forwarded append (commits f5ec82e and
d2ba86e), the slice's outline and pins kept from ``spare_base_4``, 275 ps
of layout-only setup room at the barrier rows and a denser spare grid over
the slice registers, judged by one whole sign-off run a level with
``--record`` (``signoff run signoff/<level>.toml --record``). The late
revision on this base is recorded in runs/metal_eco_5.rst.

Cause and fix
-------------

A row's head and count take an append one cycle late, and the walker left
the row out of its pick in the cycle after an append to it. Commit 961c6b4
made the append queue wait a cycle after each append to a completed row, so
that the walk took the row in the next cycle. Once the walk has caught up
with a stream that keeps sending behind its completed barrier, the row's
list holds one store at a time, and each store took an append, an idle SRAM
cycle and a read. Such a stream was taken at one descriptor every three
cycles.

The walker now forwards the append of the cycle before into its pick. When
the row's count is zero, the appended entry is the row's head and its last
store, and the walker may read it in that cycle. After an append to a list
that holds stores, the head is not the last. The append never meets a read
in flight, since the walk has the SRAMs first, and the append queue no
longer waits. Reads and appends then alternate.

The first form of the fix chose the forwarded head by the append's own
"first" bit. It agrees with a zero count in every reachable state, but the
walker then read a row's head register while the count was zero, and PDR
had no answer on the proof of the top's control mutant 104 after 790 s.
With the count (commit d2ba86e) PDR proves it in 1.97 s again.

The bench's new ``held_rate`` run sends a store, a barrier and 1,800 held
stores of one stream back to back on slices 5 and 0, and counts the slice's
descriptors over 2,000 cycles from 200 cycles after the freeing commit
answer (``make -f tools/sim.mk sim-held_rate``, seed 1):

====================================  ========================  ==================
figure                                before (RTL of a6c3a2d)   after (d2ba86e)
====================================  ========================  ==================
held_rate, descriptors per cycle      0.334, BENCH FAIL         0.500
held_rate, release latency            9 cycles                  8 cycles
held_stream, release latency          9 cycles                  8 cycles
burst, held-store rate                0.792                     0.792
====================================  ========================  ==================

The slice's whole run at the fix left control mutant 94 alive: the last
read's term of row 17's ``list_empty`` stuck at 0. An append in the cycle
of the row's last read is then taken as one to a list that holds stores,
and the row's head keeps the entry just read. The forwarded pick reads the
new store directly, so the fault shows only when that pick is refused. The
new ``held_stall`` run (commit 6eb4c5a) starves one fabric channel's credits
so that the forwarded pick is refused for want of a release credit, with
the case's barrier in each of the 24 rows. The mutant then fails in row
17's case ("walk of a free memory entry", and with the design's checks
compiled out the scoreboard's "store 4282 left twice"). The whole runs
below were started again with it.

The top's first whole run then left mutant 19 of its draw alive: the store
block's term of slice 1's ``row_closable`` stuck at 1, so that a completed,
empty row may close in the cycle in which a store of its stream is being
held on it. The close races never put such a store at the decide stage in
that cycle in slice 1. The new ``close_block`` run (commit bba99d4) sends
the stream's next store 0 to 31 cycles after the freeing commit answer,
with the case's barrier in every row of every slice; the term dropped in
any one row of slice 1 then fails (the intake's check "row closed under a
store that is being held", or with the design's checks compiled out, a
store not released within 200 cycles). Its control mutant 102 is the term
that earlier draws numbered 104, ``~walk_data_last`` stuck at 1 at row 7's
head, which ``make mutant-104-equivalence`` proves equivalent on this RTL.

Outline and pins
----------------

The slice's floorplan sized its die from the synthesized area, and the pin
placer moved 273 of 307 signal pins, by up to 110 um, on the new netlist.
The top laid out on those views read 2,620 gcell edges over the adjusted
capacity at its first global route (626 on ``spare_base_4``). The slice now
keeps the outline (123.552 x 104.220 um) and every signal pin of
``spare_base_4`` (flow/pou_slice/outline.tcl and pins.tcl, written by
scripts/freeze_outline.py from the placed slice of commit a6c3a2d, whose
pins match the hand-off LEF of ``spare_base_4``). The slice's views LEF then
has the same size and pin shapes as that of ``spare_base_4``.

Late retry margin
-----------------

On the first base with the kept pins the late slice's retry patch took four
spare gates and a spare buffer, one of them across 35 um, from the
acknowledgment register into row 12's completion register::

    u_pending_matrix.ack_status_q[0]  ->  spare_019_34 (AO21)  spare_019_33 (OR2)  spare_017_33 (OR2)
      spare_002_31 (INV)  spare_020_05 (BUF, 100.12 ps)  ...  u_barrier_table.g_row[12].complete
    -40.76 ps at SS (late layout's own report), -42.82 ps after the watermark

The base kept 200 ps above the clock's uncertainty there, and the patch
took about 265 ps. The base stages now keep 275 ps (commit 3d9d111).

Spare groups
------------

On the next base the slice registers' box came out at 51.5 x 37.3 um (52.6
x 43.4 um on ``spare_base_4``), and its 13 um grid gave 12 groups where it
had given 20: 24 groups and 840 spares. ``make count-eco`` failed at the
watermark (AO21 25 within 20 um for 34, OA21 11 for 20, AND2 25 for 26, OR3
11 for 12) and at the retry (AO21 30, OA21 14). That box takes an 11 um
grid now, and a group holds two OA21 and three INVx1 (commit ec3ec27), since
the retry alone had 19 OA21 within reach for the 20 that both changes need.
From ``build/pou_slice/reports/spares.rpt`` at placement::

    pou_slice  spares 1120 cells 121.8 um2 of 6458.3 um2 of cells (1.89%)
    pou_top    spares 1008 cells 94.0 um2 of 5311.7 um2 of cells (1.77%)

====================================================  ==========  ==============
unit                                                  reach       spare_base_4
====================================================  ==========  ==============
slice, intake decide stage (``u_intake.decide_*``)    24.7 um     23.8 um
slice, slice registers (``u_slice_regs.*``)           9.2 um      10.4 um
slice, south configuration pin registers              7.3 um      7.3 um
top, target sequencer (``u_target_sequencer.*``)      43.0 um     43.4 um
top, fabric arbiter (``u_fabric_arbiter.*``)          32.9 um     31.5 um
top, response path (``u_response.*``)                 14.4 um     14.9 um
====================================================  ==========  ==============

``make count-eco`` finds at least twice what both slice changes need within
20 um of the cells that each rewires, function by function, and the same
for the top's retry. The tightest are the top's OR2, 54 within reach for
the 54 required, and in the slice AO21, 44 at the retry and 48 at the
watermark for 34.

Top slack
---------

The top's first whole run on this base (commit a8310e2, from 09:29) failed
two checks, with 27 passed::

    fail setup/func/SS: -0.006015 ns (at least 0), u_fabric_arbiter.g_slice[3].g_parity[0].read_pointer[0]$_SDFFE_PP0P_/QN to u_fabric_arbiter.g_channel[0].record_q[17]$_DFF_P_/D; 4 of 19558 endpoints miss, by 0.01143 ns in all
    fail hold/func/FF: -0.000847 ns (at least 0), u_slice2/rel_data[16] to u_fabric_arbiter.g_slice[2].g_parity[1].g_entry[1].stored[16]$_DFF_P_/D; 1 of 19484 endpoints miss, by 0.000847 ns in all
    fail pou_slice: no run of its own has judged this GDS; see 'signoff help levels'

The routed repair had read +5.98 ps of setup and +3.94 ps of hold there.
Sign-off reads both kinds of path about 12 ps below the repair, as it read
slice 3's entries on ``spare_base_4``. The ECO stage now gives the arbiter
entries of slices 2 and 3 12 ps more hold uncertainty and the channels'
request registers 12 ps more setup uncertainty (commit 92d2e0e); it then
reads +9.53 ps of setup and +7.61 ps of hold, with 1,857 hold cells in the
top against 1,335. The levels check failed because the testbench had
changed after the slices' whole runs (``close_block``, commit bba99d4), so
both slices were run whole again on it. The late top's first whole run was
stopped, since its base had changed.

Verdicts
--------

::

    run-pou_slice  SIGNOFF PASS pou_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    run-pou_top    (first run, a8310e2) SIGNOFF FAIL pou_top (not signed off): 27 passed; failed: slack, levels
    run-pou_top    (92d2e0e) killed by the machine's memory at its 93rd minute, 21 checks passed, slack 42 of 42

The base top's whole run on the final layout has not finished: a second
run was started and stopped unfinished.

Figures
-------

==================================  =================  =================  ======================
figure                              pou_slice          pou_top            spare_base_4
==================================  =================  =================  ======================
setup at SS                         +18.63 ps          +8.3 ps (slack)    +28.59 / +29.23 ps
hold at FF                          +6.51 ps           +7.5 ps (slack)    +8.13 / +2.63 ps
IR drop, worst rail                 1.00% (0.99571%)   not yet run        0.59% / 0.93%
power                               24.52 mW           not yet run        24.42 / 205.28 mW
lines / branches covered            100% / 100%        not yet run        100% / 100%, 99.73% / 99.68%
mutants caught (all / control)      100% / 100%        not yet run        100% / 100%, 100% / 95%
cells synthesized                   40,485             20,125             40,959 / 20,125
cell area, routed                   6,637.9 um2        not yet run        6,649.0 / 6,300.2 um2
spare cells                         1,120 (1.83%)      1,008 (placed)     1,155 / 954
router violations, DRC violations   0, 0               0, 0               0, 0
==================================  =================  =================  ======================

The spare share is of the routed cell area. Slice utilization at the first
placement is 58.5% of the rows (the check allows 53 to 61%, the
specification gives 57%).

The top's global route lists 1,466 gcell edges over the adjusted capacity
by 1,509 tracks, all with free tracks, against 626 on ``spare_base_4``
(``build/pou_top/groute/groute.log``, GRT-9010). The top's netlist, outline
and pins are those of ``spare_base_4``; the slice's new timing views moved
the top's placement. The final congestion report's largest overflow is 5
tracks across and 2 upright, and detailed routing ends with 0 violations
(runs/spare_base_5_congestion.png).

The project's own checks on these layouts (``make checks`` without the IR
split, then the IR split with both whole runs' reports)::

    pass  func_SS_setup: wns 6.40 ps, tns 0.00 ps
    pass  func_FF_hold: wns 6.59 ps, tns 0.00 ps
    pass  shift_FF_hold: wns 6.59 ps, tns 0.00 ps
    pass  skew: 78.8 ps over 80581 registers (at most 120) ... SS
    pass  skew: 69.4 ps over 80581 registers (at most 120) ... FF
    pass  slice SLVT share: 3.8% of 44711 cells (at most 28%)
    pass  top SLVT share: 17.8% of 39844 cells (at most 28%)
    pass  pou_slice: utilization: 58.5% of 11043 um2 of rows, target 53 to 61%
    pass  layer: 96.2% of 1679 um lengthwise on M6 (least 80%)
    (the IR split waits for the base top's whole run)

The top's clock tree puts the slices' registers 11.5 ps before the top's at
SS and 3.6 ps before at FF, and the top holds 1,857 cells from hold repair.
``make gatesim`` traced and flushed 8 chains of 1,112 to 1,115 flops in the
slice and 72 of at most 1,337 in the top, with the broken-chain cases
failing as they must, and the four-state reset run passed. Each routed
netlist was proved equal to its RTL (``make equivalence-route-pou_slice``
and ``equivalence-route-pou_top``: EQUIVALENT). ``make check-floorplan``,
``make check-trunk``, ``make check-tests`` and ``make count-eco`` passed,
and ``make handoff`` built its 56 files in 95 s. ``make
mutant-104-equivalence`` proved the top's control mutant 102 equivalent on
this RTL (PDR in 1.97 s, invariant of 270 clauses checked, and the 4-step
induction).

What was not run
----------------

- No clean ``make signoff RELEASE=1`` from a fresh clone of this base, so
  these are record runs, not release runs, and no release carries the
  forwarded append yet.
- The whole runs were started by hand, not by ``make signoff RECORD=1``: the
  slices at commit baa9219, the top and the late top at commit 92d2e0e,
  whose layout inputs and testbench are those of the commit that this
  record lands with. The late top's run ran beside the base top's from that
  run's 24th minute, and the late slice's run was stopped once when the
  machine's memory ran short with four runs at once, and run again.
- ``make rate-probe`` was not run on this RTL.
