Top sign-off, whole run
=======================

The whole sign-off run on the top of ``top_route_2`` ran every check in both
modes and at SS, TT and FF, with the slices as macros by their views of
``slice_route_2``. It took 2 hours 5 minutes, 1 hour 4 minutes of it in the
deck's DRC over 325 windows. 27 checks passed::

    PASS  structure    7 of 7 items passed
    PASS  crossings    10 of 10 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  lvs          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    FAIL  levels       0 of 1 items passed
            fail pou_slice: no run of its own has judged this GDS; see 'signoff help levels'
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for pou_top: run once with --record, and commit it
    SIGNOFF FAIL pou_top (not signed off): 27 passed; failed: levels, record; open: gatesim

=================================  =====================
figure                             value
=================================  =====================
setup slack, func SS               +12.6 ps
hold slack, func FF                +7.4 ps
clock latency, top's registers     489 ps
clock skew, top's registers        54 ps
clock slew, worst                  44.6 ps
lines and branches covered         99.7% and 99.7%
mutants caught, all and control    96.7% and 85%
placed cells, utilization          38,065, 71.4%
router and deck violations         0 and 0
=================================  =====================

The slice's whole run on the same slice GDS (``slice_signoff_4``) ended FAIL,
because its 0.37 ps setup miss was listed as pending only after it had begun,
so ``levels`` found no run that passed or stayed open. A second whole run of
the slice (``slice_signoff_5``) was started on the same GDS. The record check
had no row for the top, and a run that fails records nothing.

What was not judged
-------------------

The power check ran before the slice's run had finished, so each slice
counted 0 mW and the top's IR drop of 0.24% leaves out the slices' 24.4 mW
each. The IR split between the levels is therefore not yet measured on this
layout.
