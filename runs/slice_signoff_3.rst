Slice sign-off, whole run
=========================

The whole sign-off run on the routed slice of ``slice_route_1`` (commit
051e988, testbench and models as committed there) ended with 27 checks
passed and one failed. It ran every check in both modes (``func``,
``shift``) and at SS, TT and FF, and took 28 minutes.

::

    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
    FAIL  gatesim      18 of 20 items passed
            fail synth/test=burst: fails from seed3: ... walk: 48 held stores took 54 cycles to leave, one per cycle expected
            fail final/test=burst: fails from seed3: ... walk: 48 held stores took 54 cycles to leave, one per cycle expected
    SIGNOFF FAIL pou_slice (not signed off): 27 passed; failed: gatesim; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Main figures
------------

=================================  ==============
figure                             value
=================================  ==============
setup slack, func SS               +6.97 ps
hold slack, func FF                +6.50 ps
clock latency at SS                165 ps
clock skew                         23.2 ps
clock slew, worst                  47.5 ps
lines and branches covered         100% and 100%
mutants caught, all and control    100% and 85%
power on the workload              24.4 mW (SRAMs 14.6 mW)
static IR drop                     0.59% (3.7 mV)
router and deck violations         0 and 0
placed cells, utilization          43,521, 61.6%
=================================  ==============

The gate-level failure
----------------------

The burst run's walk sends 48 held stores to targets drawn at random and
requires them to leave on the fabric within 52 cycles. From seed 3 the walk
takes 54 cycles. The same seed fails on the RTL too (the sign-off bench runs
the RTL with its default seed only), so this is the draw of targets and not
the netlist: seeds 1 to 5 give 52, 49, 54, 52 and 52 cycles. A run of
stores of one parity leaves at the rate that the slice's four centre-queue
credits of that parity allow, and the credit's round trip is longer than four
cycles. The test stays as it is and the item is listed in
``signoff/pending``. Whether the walk's rate over a one-parity run is a
requirement is an open point of the specification.

The control-logic mutants caught 17 of 20 (85%, the bar). The three
survivors are in the barrier table's list-empty and successor logic and in
the walker's leaf-valid term.
