Release runs
============

``signoff run --release`` judges a level against the release bars, under
which nothing may stay open. This record is ``release_1``. It lists the
release runs made on the delivered layouts, each with its own output folder,
and those that were not made.

=========  =====  ===================  ==================================  ==========================================
revision   level  run                  layout                              verdict
=========  =====  ===================  ==================================  ==========================================
base       slice  slice_release_1      slice_route_3, which the clean run  SIGNOFF PASS, 29 passed, release true
                                       rebuilt unchanged
base       top    not run              signoff_clean_1                     the clean run's whole run only
late       slice  stopped              late_eco_1, which the clean run     started, then stopped after 7 minutes
                                       rebuilt unchanged                   to give the late top's run the cores
late       top    not run              late_eco_2 on signoff_clean_1       the whole run top_eco_signoff_1 only
=========  =====  ===================  ==================================  ==========================================

The slice's release run took 5,069 s on three cores while other runs shared
the machine. Its last lines::

    PASS  drc          3 of 3 items passed, 4860 s
            note: the deck ran on 36 of the die's 143 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 5069 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS pou_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal those of the slice's whole run in the clean ``make
signoff`` (setup +19.2 ps at SS, hold +7.3 ps at FF, IR drop 0.59%,
24.40 mW), whose routed netlist is byte for byte the one judged here.

The other three release runs were not made to the end; the late slice's was
stopped after 7 minutes, with only its lock check passed, so that the late top's
whole run had the cores. Each is a whole run of its own
(about 90 minutes for a top and 45 for a slice on this machine), and the
time went to the clean run and the late top. A release run also refuses
``--record`` (``SIGNOFF ERROR: CI and releases compare figures with the
record; write it in a run of your own``), so the late top's one whole run was
made with ``--record`` to give its row in runs/signoff.csv, and its release
run would have been a second one. The whole runs of these three levels are
not release runs, and release 1.0 is not declared on them.
