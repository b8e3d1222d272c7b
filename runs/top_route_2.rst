Top clock tree, routing and the first whole sign-off
=====================================================

The top was taken from placement through its clock tree, global and detailed
routing and the stream twice. The first pass (``top_route_1``, judged whole as
``top_signoff_1``) showed four faults. The second pass (``top_route_2``) mends
them and is the layout of this record.

.. image:: top_route_2.png
   :width: 100%

The congestion map (``make picture-congestion-pou_top``) comes from a fresh
global route of the same placement. The slices are blocked up to M6, the
centre is the busiest area, and the corridor beside it runs warm.

.. image:: top_route_2_congestion.png
   :width: 100%

Clock tree
----------

The tree builder clocks the top's own registers (6,869 sinks, 64 clock
gates) with LVT buffers at 30 ps of skew. The script then builds the trunk
from ``clk_core`` to the eight slice pins: the root at the middle of the
pins, a repeater halfway to each half, a buffer at the middle of each half
and one at the middle of each pair. Every slice pin sees the same four
buffers and about 505 um of wire. The trunk nets carry a rule of double width
and spacing, and later repairs leave the trunk alone.

Delay stages then go on the trunk or on the top's branch until the larger of
the two corners' gaps stops shrinking. The slices' registers are clocked at
the slice pin's arrival plus the mean of the slice view's shortest and
longest clock tree path. From ``cts_matching.rpt``::

    branch 0 and trunk 4 delay stages: slow {slices 436.0 top 479.1} fast {slices 357.8 top 306.3}

No one chain matches both corners, because the top's tree is mostly buffers
and the trunk mostly wire (design review L3). The top's registers are clocked
43 ps after the slices' at SS and 52 ps before them at FF. Hold repair at FF
took 7,174 buffers, most of them on the centre queues' gated entries.

Routing
-------

Global routing on M2 to M7 ended with 39 gcell edges over the adjusted
capacity, all with free tracks. The tightest gcell (621.3, 22.8 um), at the
south-west corner of the centre, is at 102% of what detailed routing can
fill. The corridor cut next to the centre carries 638 nets, against 435
tracks planned for the buses alone. Detailed routing ended with 0 router
violations and 520,725 um of wire.

=========================  ============  ============
figure                     top_route_1   top_route_2
=========================  ============  ============
die                        1,156.63 x    1,156.63 x
                           130.41 um     133.92 um
cells, fillers aside       37,311        41,722
setup at SS (flow)         +32.2 ps      +9.1 ps
hold at FF (flow)          -5.5 ps       +7.3 ps
router violations          0             0
=========================  ============  ============

First whole sign-off
--------------------

``top_signoff_1`` ran on ``top_route_1`` and was stopped in its DRC, which
judged a GDS with misplaced slices. Its failures::

    FAIL  structure    4 of 6 items passed
    FAIL  crossings    1 of 2 items passed
    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 1040 ports meet logic with no buffer or pad between: desc0_data[0], ...
    FAIL  slack        37 of 42 items passed
            fail hold/func/FF: -0.007954 ns (at least 0), desc6_data[66] to u_slice6/desc_data[66]; 289 of 14788 endpoints miss
            fail hold/shift/SS: -0.055527 ns (at least 0), scan_in[67] to u_config_master.forward_wdata[16]$_DFFE_PP_/SI
    FAIL  lvs          1 of 3 items passed
            fail gds/cells: 8 cells differ between the GDS and the database: u_slice4 (pou_slice) is not at its place in the GDS, ...
    FAIL  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught

The causes and fixes, each a row of the design review:

- The reserved request bits are constant outputs and the response's ignored
  bits unread inputs, as the interface states. They are listed with reasons,
  and so is every crossing of the register port and the resets.
- The descriptor ports had no buffer (L2). A 3.51 um port band along the north
  edge now holds one for each. The die grew from 130.41 to 133.92 um.
- The same bare nets missed hold at FF, because the slice's registers are
  clocked after the top's there (L3). The slice now keeps 30 ps of extra hold
  at its descriptor pins, and the port buffers add their own delay.
- The flow never repaired hold into the top's own scan chains, because its
  constraints had no hold check on the scan ports (L4).
- The stream read the slice's LEF by a relative path, so the mirrored slices
  were streamed a slice width off (L5). The stream now stops when a master is
  in no LEF; with the SRAMs' LEFs left out it stops as it should.
- Mutants: the testbench's new runs take the top's score up; see the sign-off
  record of this pass.

What failed or was not checked
------------------------------

The slice's setup at SS misses by 0.37 ps at ``ack_status[0]``, whose path
has three hold buffers and a capture register clocked 34 ps ahead of the
mean. A trial repair round on the extracted routed slice found no gain and
was undone, so the miss is listed in ``signoff/pending``. No ECO stage is part
of the flow yet. The trunk's layer is not checked: the router was given M4 to
M7 for clocks and the rule of double width, and no script confirms that the
trunk runs on M6.
