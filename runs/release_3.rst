Release 1.1
===========

``signoff run --release`` judges a level against the release bars, under
which nothing may stay open, and compares the run's figures with the rows of
runs/signoff.csv. This record is ``release_3``, release 1.1: the base
revision with spare cells at both levels, and the late revision's two changes
(the commit retry at both levels, the barrier watermark in the slice) made in
metal only on it. All four release runs were the whole runs of the clean
``make signoff RELEASE=1`` at commit 2f1b8c8 (``signoff_clean_3``,
runs/signoff_clean_3.rst), each in its default output folder, so that the
tops counted their slices' power and levels from the release runs of the same
clone.

=========  =====  ==========================  =======  ===================================================
revision   level  configuration               release  last line
=========  =====  ==========================  =======  ===================================================
base       slice  signoff/pou_slice.toml      true     SIGNOFF PASS pou_slice: 29 passed
base       top    signoff/pou_top.toml        true     SIGNOFF PASS pou_top: 30 passed
late       slice  signoff/pou_slice_eco.toml  true     SIGNOFF PASS pou_slice_eco: 30 passed
late       top    signoff/pou_top_eco.toml    true     SIGNOFF PASS pou_top_eco: 31 passed
=========  =====  ==========================  =======  ===================================================

Each ``record`` check passed, with every figure within 2% of its row in
runs/signoff.csv (21 items at a slice, 22 at a top); the rows are those of
``spare_base_3`` and ``metal_eco_3``, whose layouts this run rebuilt byte for
byte. The ``lock`` check passed in every run, since the clone stood beside
the locked limits. The checks that were not applicable are ``frozen`` at the
base levels, ``antenna`` (the kit has no antenna rules), ``rebuilt``,
``faults``, and ``levels`` at the slices. The late top's last lines::

    PASS  frozen       6 of 6 items passed, 555 s
    PASS  drc          3 of 3 items passed, 4087 s
            note: the deck ran on 325 of the die's 1624 windows; --seed draws others
            note: 231663 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS pou_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

The late levels' ``frozen`` check keeps base_layers, ports, pins,
pin_order, outline and clock_tree against the spare-cell base, with no
placement exception.

The one item of signoff/pending, the top's routing congestion (682 gcell
edges over the adjusted capacity), is a target of the project's own under a
key without a colon, which sign-off does not read. It stays open with its
figure (README, Status).

Release 1.0 (``release_2``, commit 6bfacbc) is superseded by this record; it
is rebuilt by ``git checkout 6bfacbc`` and ``make signoff RELEASE=1``.
