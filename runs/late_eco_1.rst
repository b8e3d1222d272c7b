Late changes on the routed layouts: slice retry and watermark, top retry
========================================================================

The late revision adds the commit retry (slice and top) and the barrier
watermark (slice only). Both are applied as scripts on the routed base
databases, ``slice_route_3`` for the slice and ``top_route_4`` for the top, so
that the floorplan, pins, SRAM places, power grid and clock tree stand. Each
change is synthesized from its own patched copy of the RTL, and a patch that
carries only its new and changed logic into the routed netlist is derived
from the two netlists. The slice's watermark script runs on the result of its
retry script. This record is ``late_eco_1``.

Patch derivation
----------------

Registers, clock gate enables, macro inputs and ports pair by name. Both
netlists are simulated on the same random register states and inputs, and an
endpoint whose value differs from its twin's has changed. A routed net whose
reached endpoints all come out right with a new function is rewired once, so
that shared decodes are mended in one place, and what is left is mended in its
own cone. A second random draw checks the whole patch, and a third must find
no endpoint wrong. The routed netlist is then proved equal to the patched RTL.

The watermark was refused in the previous attempt. Its change is one term,
the alloc branch of the intake's ``decide_accept`` that also waits for
``below_watermark``, but in the flat netlist ``free_row_valid`` feeds the
barrier table's own next-state logic and the intake through shared cells, so
no single net could take the new function. About 6,300 endpoints differed
(every row and stream downstream of an accept), and mending them one rewiring
at a time left 31 registers wrong on a third draw.

The patch now takes the register that a change gates (``--gate``). Gating
nets are searched among the new registers' logic within two cells of that
register's output in the late netlist, and every set of the output's logic
loads, each in its own polarity, is tried against every endpoint they reach.
For the watermark, three of the five loads take ``free_row_valid`` gated by
the compare (an AND2 for one load and an OR2 for the two of the other
polarity, behind one compare), and all 6,402 reached endpoints then equal the
late netlist's. The six endpoints left are mended by five more rewirings and
one cone (read data bit 5). A register that the change only reads cannot be
gated, and the search refuses it (``late-patch-case``, on ``open_count[0]``:
no gating makes its 6 reached endpoints right). From the patch log::

    eco_patch: gating u_barrier_table.free_row_valid leaves 6 changed endpoints
    eco_patch: 7 shared nets rewired, 1 changed endpoints left to their cones, 8 new, 56 cells added, 4 removed

Results
-------

Counts are taken from the DEF before and after each change, fillers left
out. The limit is 300 cells added, resized or moved per slice change and 150
in the top.

=======================  ============  ==================  ===============
figure                   slice retry   slice watermark     top retry
=======================  ============  ==================  ===============
cells added              77            59                  not routed
cells removed            2             4                   not routed
cells resized            19            38                  not routed
cells moved              0             6                   not routed
counted (limit)          96 (300)      98 (300)            727 in patch
                                                           (150)
setup, SS                +8.28 ps      +8.41 ps            not routed
hold, FF                 +8.96 ps      +8.95 ps            not routed
router violations        0             0                   not routed
equivalence to RTL       EQUIVALENT    EQUIVALENT          not run
=======================  ============  ==================  ===============

From the slice's ECO stage report after the watermark::

    late_watermark slow max wns 8.41 tns 0.00 min wns 18.60 tns 0.00
    late_watermark fast max wns 85.19 tns 0.00 min wns 8.95 tns 0.00

Between the base slice and the final late slice, 136 cells were added, 6
removed, 57 resized and 6 moved. Of the added cells, 48 are hold buffers of
the routed repair, 77 are the two patches' own cells and 11 are the new
flops. The six moved cells lie next to the new compare: four ``open_count``
flops and a buffer that the repair upsized, and one buffer beside them. The
removed and moved cells and the new flops are listed by name in the slice's
frozen-layout exceptions.

The late slice was streamed to GDS, and its abstract, netlist, parasitics and
timing views at SS, FF and TT were written from the routed database.

Sign-off
--------

The checks frozen, routing, placement and slack were run on the late slice
(run ``pou_slice_eco.layout``). Routing, placement and slack pass, and frozen
failed on its exception list, which then named the patches' own cells and the
repair's new buffers. Added cells are not start cells, so they need no entry,
and an entry that matches no change fails::

    PASS  placement    4 of 4 items passed, 50 s
    FAIL  frozen       6 of 7 items passed, 210 s
            fail listed: 102 frozen.except names that match no change: late_retry_*, late_watermark_*, hold6161, hold6162, hold6163 and 97 more
    PASS  slack        36 of 36 items passed, 967 s
    PASS  routing      6 of 6 items passed, 1154 s
    figures: ... setup_slack_ns=0.019127 hold_slack_ns=0.008804

The list now holds the eleven new flops, the six removed cells and the six
moved ones, and frozen passes on its own (run ``pou_slice_eco.frozen``)::

    PASS  frozen       7 of 7 items passed, 160 s
            note: placement: frozen.except allows 12 changes
            note: clock_tree: frozen.except allows 11 changes

With that list, the four checks pass together on the same layout (run
``pou_slice_eco.layout2``)::

    PASS  placement    4 of 4 items passed, 61 s
    PASS  frozen       7 of 7 items passed, 222 s
    PASS  slack        36 of 36 items passed, 952 s
    PASS  routing      6 of 6 items passed, 1043 s
    SIGNOFF PARTIAL pou_slice_eco (not signed off): 4 passed; not run: lock, design, ...

Paths through the two SRAMs are timed from their typical views only, as in
the base slice's sign-off. The whole sign-off of the late slice was not run.

What is open
------------

- The top retry is not routed. Its patch adds 727 cells against a limit of
  150, because only one shared net was rewired. The change clears joined
  slices with ``released`` (answered and not a retry) where ``answered`` also
  clears ``in_flight``, so the rewiring has to move only the loads of the
  answered decode that feed the joined registers. The gating added here works
  on a register's output, and the answered decode is combinational, so it
  does not apply as it stands. A scratch route with load-selective rewiring in
  the previous attempt left 33,000 to 135,000 router violations in the top's
  congested centre.
- The late top's frozen exceptions, its sign-off and its equivalence are not
  run, since it has no layout.
- The patch script changed, so the next make call redoes the slice retry
  patch and its layout before the watermark. The watermark layout of this run
  was made with the same commands outside make, from the same patch.
