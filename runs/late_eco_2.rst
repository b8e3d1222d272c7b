Late top: the commit retry on the routed top
=============================================

This record is ``late_eco_2``. It lays out the commit retry on the routed base
top, which ``late_eco_1`` had left at 727 patch cells against the change's
limit of 150. The late slice of ``late_eco_1`` supplies the slice's views and
GDS; the clean run rebuilt it byte for byte.

Two base tops appear below. ``top_route_4`` stood on a placement that the
committed flow does not rebuild: the top's later stages did not hash the
slice's timing views, and the placement script changed after it was placed
(design review L12). The clean ``make signoff`` (runs/signoff_clean_1.rst)
rebuilt the top with the committed flow, and that base top is the one the
late revision is signed off on.

Cause
-----

In the late RTL a response clears the joined slices of its sequencer entry
only when it is not a commit RETRY (``released``), while it still ends the
request in flight (``answered``). In the routed netlist one decode per entry
(an OR3 that is low when the response hits the entry) feeds the OA21 cells of
the entry's eight ``joined`` registers and the next-state logic of its
``in_flight`` registers. The patch could only rewire a net on all its loads,
and no function of this net serves both sets, so 248 of the 256 changed
``joined`` registers were mended in their own cones, at 727 new cells.

Fix
---

The patch takes ``--selective`` for the top. Nets in the changed registers'
cones whose loads are partly changed-only come first, ordered by how many
changed registers they feed, and each takes its new function on those loads
alone. The function is found from the care set of the endpoints that the
selected loads reach, as for a whole net. For the entry decode it is the old
net ORed with the late netlist's RETRY decode (kind commit, status RETRY), one
OR2 per entry. The slice's patches do not take the flag and came out
unchanged (compared byte for byte).

On ``top_route_4`` the first layout repaired hold with the base's margin of
4 ps. The change shortens no path and hold before the repair was +6.74 ps at
FF, as in the base top, but the repair padded 39 narrowly met endpoints with
buffers and the change came to 158 cells. The late script now repairs hold
only where it fails.

On the clean run's base top the same script gave 84 patch cells and 211
counted cells. Ten of the rewirings moved loads of the core reset's buffer
nets onto new inverters of the reset register itself, a change of wiring but
not of function, accepted because the endpoints they reach had already been
mended. Their long new wires left the patched top at -468.6 ps of setup with
672 pins over a limit, and the repair's buffers did the rest. A net whose
present value already makes the selected endpoints right is now left alone.
From the patch log on the clean base top::

    eco_patch: 28 shared nets rewired, 0 changed endpoints left to their cones, 0 new, 48 cells added, 0 removed

Results
-------

Counts are taken from the DEF before and after the change, fillers left out.

=======================  ==============  ==============  ==============  ==============
figure                   top_route_4,    top_route_4,    clean base,     clean base,
                         hold margin     hold only       no-op           no-op
                         4 ps            where it fails  rewirings       rewirings
                                                                         skipped (kept)
=======================  ==============  ==============  ==============  ==============
patch cells              57              57              84              48
cells added              128             89              154             72
cells resized            28              18              40              16
cells moved              3               3               17              4
counted (limit 150)      158, FAIL       109, PASS       211, FAIL       91, PASS
setup before repair, SS  -154.5 ps       -154.5 ps       -468.6 ps       -23.0 ps
setup, SS (flow)         +6.60 ps        +6.60 ps        +6.31 ps        +6.55 ps
hold, FF (flow)          +6.74 ps        +6.74 ps        +7.24 ps        +7.24 ps
router violations        0               0               0               0
=======================  ==============  ==============  ==============  ==============

The third column is what the clean run's make built at its commit, before the
fix. From the kept layout's report::

    late_retry slow max wns 6.55 tns 0.00 min wns 21.18 tns 0.00
    late_retry fast max wns 253.13 tns 0.00 min wns 7.24 tns 0.00

The routed late netlist is proved equal to the late RTL, with the same
``golden_x`` setting as the base top (the centre queues' head read passes the
array's end at pointer values that no reset reaches)::

    Verdict: EQUIVALENT (exit 0): ... boxes, compared at their pins alone: 8

With ``golden_x`` free, as the late proofs had it before, the search had not
ended at 600 s.

Frozen layout
-------------

On ``top_route_4``, sign-off's frozen check failed on the first list
(``late_retry_*``), since new cells are no change to the base places and
three cells had moved::

    FAIL  frozen       5 of 7 items passed, 561 s
            fail placement: 3 changes: _22047_ (was 578.448 50.49 MX, is 578.286 50.49 MX), load_slew16388 (...), load_slew18234 (...)
            fail listed: 1 frozen.except names that match no change: late_retry_*

With those three listed, frozen passed there, and routing and slack passed
too (run ``pou_top_eco.layout``)::

    PASS  frozen       7 of 7 items passed, 460 s
    PASS  routing      6 of 6 items passed, 2921 s
    PASS  slack        42 of 42 items passed, 1307 s

On the clean base top the repair shifts four other cells by one or two sites.
The list names them, and frozen passes on the kept layout (run
``pou_top_eco.frozen``)::

    PASS  frozen       7 of 7 items passed, 379 s
            note: placement: frozen.except allows 4 changes

Checks across both levels
-------------------------

The flat checks were run on the late slice and the kept late top (outside
``make signoff``, folder ``build/checks_eco``). Skew and the SLVT share pass,
and flat timing misses setup at SS on three descriptor-ready outputs::

    FAIL  func_SS_setup: wns -6.39 ps, tns -9.14 ps, 3 endpoints
    pass  func_FF_hold: wns 7.24 ps, tns 0.00 ps
    pass  shift_FF_hold: wns 7.24 ps, tns 0.00 ps
    pass  skew: 59.0 ps over 80101 registers (at most 120) ... SS
    pass  skew: 59.4 ps over 80101 registers (at most 120) ... FF
    pass  top SLVT share: 16.5% of 38580 cells (at most 28%)

The slice's own path is the base's (desc_ready's flop, an INVx1 and a BUFx2,
73.6 ps from clock to output at TT against 73.1 ps). The difference is in
the capture: the port delays refer to the register at the mean clock
arrival, which in the late netlist lies in slice 2 (4.2 ps of reconvergence
pessimism given back at TT) and in the base in slice 5 (21.4 ps). This is
open (design review L14, signoff/pending).

Whole run
---------

The kept late top's whole run ``top_eco_signoff_1`` (commit 2abf1cd, six
cores, with ``--record``) passes, with the late slice's whole run of
``signoff_clean_1`` as its slices' report::

    PASS  frozen       7 of 7 items passed, 514 s
    PASS  slack        42 of 42 items passed, 1172 s
    PASS  routing      6 of 6 items passed, 3896 s
    PASS  drc          3 of 3 items passed, 7673 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS pou_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Its figures: setup +4.88 ps at SS, hold +7.24 ps at FF, IR drop 0.89% on VDD
and 0.95% on VSS (1.47% and 1.54% with the slice's), 205.64 mW, 99.73% of
lines and 99.68% of branches covered, mutants 100% and control 90%.

What is open
------------

- The frozen list names cells of one routed base. A change to the base
  layout renames them, and the list must follow.
- The layout picture is ``late_eco_2.png``, the kept late top.
