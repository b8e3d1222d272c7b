Closure pass: clocks across corners, hold buffers, the trunk rule and the centre
================================================================================

This pass takes both levels from the first full pass (``slice_route_2``,
``top_route_2``) to the layouts that the whole runs ``slice_signoff_6`` and
``top_signoff_3`` judge. The slice is ``slice_route_3`` and the top is
``top_route_4``. Both carry the 6-deep centre queues of design review L1 and
end in the new ECO stage.

.. image:: top_route_4.png
   :width: 100%

.. image:: top_route_4_congestion.png
   :width: 100%

Clock: top against slices
-------------------------

The trunk of ``top_route_2`` had four long legs and was mostly wire, while the
top's tree and the slice's are mostly buffers, so they scaled differently from
SS to FF. The matching script also read the slice pin's FF arrival by a path
search that gave about 100 ps too much. The trunk now has repeaters at most
50 um apart (35 buffers, 11 on every path), and the slice pin's arrival is
read as sign-off reads a register's (``report_arrival``, midway between early
and late). Every count of delay stages up to eight is tried. From
``top_route_4``'s clock tree log::

    branch without delay: slow slices 485.0 top 418.9 fast slices 298.5 top 267.8
    matching: 2 stages, gaps 9.0 ps at SS and -1.3 ps at FF
    matching: 3 stages, gaps -14.9 ps at SS and -15.2 ps at FF

========================================  ============  ============
slices minus top registers                top_route_2   top_route_4
========================================  ============  ============
SS                                        -43 ps        +9.0 ps
FF                                        +52 ps        -1.3 ps
flat skew, every register, SS             46.0 ps       53.5 ps
flat skew, every register, FF             not measured  46.5 ps
========================================  ============  ============

The slice keeps 20 ps of extra hold at its descriptor pins (was 30), for a
gap within 20 ps at either corner.

Hold buffers in the top
-----------------------

Of the 7,174 hold buffers of ``top_route_2``, 3,211 chains of them ended on
the scan inputs of the centre queues' gated entries. A shift path has no
logic, so any step between two registers whose clock paths part early fails
hold at FF under 5% OCV, and the chains, stitched by height before the tree
existed, stepped between leaves at almost every register. Three orders were
tried after the tree:

- falling clock arrival over the whole chain: chain wires crossed the die and
  global routing failed (12,044 nets over the centre's edge);
- falling arrival 40 registers at a time: 4,375 hold buffers, since leaves of
  near-equal arrival interleaved;
- registers grouped by clock leaf, the core chains sharing their registers
  and dealt whole leaves in the order the chains first meet them: 819 leaf
  steps in place of 2,253, and 1,638 hold buffers.

The top also repairs hold to 3 ps instead of the slice's 6, since flat timing
reads the top's own paths as the top does. The slice gets the same leaf
grouping, chain by chain (1,299 hold buffers before, 711 after).

Slice setup at the centre inputs
--------------------------------

``ack_status[0]`` (and after a rebuild ``cfg_addr[0]``) missed setup at SS
through three hold buffers. Hold at a slice input is judged against the mean
clock arrival with nothing in common to credit, so the OCV of the whole
insertion delay counted, and a zero minimum input delay made the flow put
three buffers on every centre input. The SLVT clock gates that the tree
builder chose made gated leaves early at FF and late at SS, which moved the
reference register the other way. The centre inputs now take a 20 ps
minimum delay (the top register's clock-to-output and wire, less the clock
gap), and every clock gate stays LVT. The slice's setup at SS went from
-0.37 ps to +12.3 ps in the flow, and sign-off passes. The ECO stage on the
routed database (router's own repair, 5 ps setup and 4 ps hold margin) found
nothing to do on the slice and took the top from +4.65 ps to +6.61 ps at SS,
leaving 3 pins at or over the flow's slew and capacitance limits.

Trunk rule
----------

The new ``check-trunk`` found that all 1,810 um of ``top_route_2``'s trunk was
drawn as taper: the kit's width tables allow no double width on M4 to M7, and
the router then keeps neither the width nor the spacing. The rule is now
double spacing at the default width. In ``top_route_4`` 99.9% of the trunk's
1,788 um keeps it, and 92.3% of its lengthwise wire is on M6.

Centre placement
----------------

The target was no gcell edge over capacity at the top's global route. Three
attempts were made and none met it:

========================================  ==========================================
attempt                                   result at global route
========================================  ==========================================
regions for queues, sequencer and the     cells piled on the regions' edges, 12,044
register path (top_route_3a)              nets across the centre's edge, failed
30% partial blockage of the corridor      legalization moved cells up to 176 um
beside the centre (top_route_3b)          (HPWL +66%), placement check failed
target density 0.45 and routability mode  846 edges over the adjusted capacity
(top_route_3)                             (25% kept back), all with free tracks
same, with the leaf-grouped chains        2,105 edges over the adjusted capacity,
(top_route_4)                             all with free tracks, tightest 106%
========================================  ==========================================

No edge is over its real capacity, and detailed routing ends with 0 router
violations, but the adjusted-capacity target stays open. The longer scan
wires of the leaf-grouped chains cost the difference between the last two
rows. The centre's upper part still holds little logic; the pile sits in
the corridor beside slices 3 and 4, where the release buses arrive.

Figures
-------

==============================  ==============  ==============  ==============  ==============
figure                          slice_route_2   slice_route_3   top_route_2     top_route_4
==============================  ==============  ==============  ==============  ==============
setup at SS (flow extraction)   +2.26 ps        +12.30 ps       +9.06 ps        +6.61 ps
hold at FF (flow extraction)    +6.42 ps        +8.30 ps        +7.31 ps        +6.74 ps
hold buffers                    not counted     711             7,174           1,638
router violations               0               0               0               0
cells, fillers aside            43,587          42,983          41,722          38,485
==============================  ==============  ==============  ==============  ==============

Own checks on these layouts (``make checks`` without the IR split, then the
split after ``top_signoff_3``): flat setup at SS +6.61 ps, flat hold at FF
+6.74 ps in both modes, flat skew 53.5 ps at SS and 46.5 ps at FF, SLVT share
slice 1.9%, top 16.7%, flat 3.4%, slice utilization 57.7%, all pins on their
sides, scan chains of at most 1,322 flops, and the scan flush and four-state
reset runs pass.
