Release 1.0
===========

``signoff run --release`` judges a level against the release bars, under
which nothing may stay open, and compares the run's figures with the rows of
runs/signoff.csv. This record is ``release_2``. All four release runs were
the whole runs of the clean ``make signoff RELEASE=1`` at commit 6bfacbc
(``signoff_clean_2``, runs/signoff_clean_2.rst), each in its default output
folder, so that the tops counted their slices' power and levels from the
release runs of the same clone.

=========  =====  ==========================  =======  ===================================================
revision   level  configuration               release  last line
=========  =====  ==========================  =======  ===================================================
base       slice  signoff/pou_slice.toml      true     SIGNOFF PASS pou_slice: 28 passed
base       top    signoff/pou_top.toml        true     SIGNOFF PASS pou_top: 29 passed
late       slice  signoff/pou_slice_eco.toml  true     SIGNOFF PASS pou_slice_eco: 29 passed
late       top    signoff/pou_top_eco.toml    true     SIGNOFF PASS pou_top_eco: 30 passed
=========  =====  ==========================  =======  ===================================================

Each ``record`` check passed, with every figure within 2% of its row in
runs/signoff.csv (21 items at a slice, 22 at a top); the rows are those of
``signoff_clean_1`` and ``top_eco_signoff_1``, whose layouts this run
rebuilt unchanged. The checks that were not applicable are ``lock`` (no lock
folder beside the clone; ``signoff lock`` passes in the project), ``frozen``
at the base levels, ``antenna``, ``rebuilt``, ``faults``, and ``levels`` at
the slices. The late top's last lines::

    PASS  frozen       7 of 7 items passed, 547 s
            note: placement: frozen.except allows 4 changes
    PASS  drc          3 of 3 items passed, 3746 s
            note: the deck ran on 325 of the die's 1624 windows; --seed draws others
            note: 231178 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS pou_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

The one item of signoff/pending, the top's routing congestion, is a target of
the project's own under a key without a colon, which sign-off does not read.
It stays open with its figure (README, Status).

``release_1``, the base slice alone at an earlier commit, is superseded by
this record.
