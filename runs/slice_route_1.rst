Slice clock tree and routing
============================

The placed slice (``OPEN_BARRIERS`` = 24, 8,853 scan flops, two SRAMs) was
taken through the clock tree, global and detailed routing, filler cells and
the stream to GDS, and its views were written from the routed database. From
the clock tree on every stage loads SS and FF in one session, so that setup
is repaired at SS and hold at both corners.

.. image:: slice_route_1.png
   :width: 100%

The picture (``make picture-route-pou_slice``) shows the routed DEF with the
signal wires over the cells. The congestion map below
(``make picture-congestion-pou_slice``) comes from a fresh global route of
the same placement.

.. image:: slice_route_1_congestion.png
   :width: 60%

Clock tree
----------

- Clock wires are estimated on M5 (19 ohm/um) in place of the platform's
  51 ohm/um, in every stage.
- The SRAM clock pins are disconnected while the tree is built and then
  joined to the nearest leaf buffer (4.8 and 6.6 um away). The tree builder
  would otherwise give them a macro branch of their own.
- The tree is LVT (BUFx16f root, 182 BUFx12f leaves, 197 buffers in five
  levels), bounded at 30 ps of skew and aimed at 60 ps of slew at SS. The
  88 clock gates are balanced with the free branches by the builder.
- The constraints are read again with the tree built, so that the port
  budgets count from the registers' mean arrival, before timing repair.

From the tree builder::

    [INFO CTS-0901]  Latency 170.9 - 184.9 ps, skew 14.0 ps, largest slew at a register 62.4 ps, wire 13131 um
    [WARNING CTS-0928] By the timer the registers of clk_core lie 48.5 ps apart, over all ways and edges, derates included.

Right after the tree, hold failed at 205 endpoints (-50.9 ps at SS, -34.2 ps
at FF), all of them port registers behind inputs with a zero minimum delay.
Hold repair with a 6 ps margin added 629 buffers. The margin is there
because flat timing reads hold inside a block 4 to 6 ps worse than the block
alone.

Routing
-------

Global routing ran on M2 to M6 (clock trunks M4 to M6) with a 0.25 layer
adjustment. It ended with no overflow after two extra iterations. The
busiest layers are M3 and M4 at 34% of their tracks, and the tightest gcell
(79.8, 30.8 um) is at 89% of what detailed routing can fill::

    [INFO GRT-9038] Overflow of the first routes: 290 tracks on 247 gcell edges, 1 edges short of tracks.
    [INFO GRT-9038] Overflow: 1 tracks on 1 gcell edges, 0 edges short of tracks.
    [INFO GRT-9011] Tightest area (79.8, 30.8) (82.1, 33.1) um: 89% of what detailed routing can fill; 0.0% of the die is above 100%.

Setup on global routes missed by 1.7 ps at seven endpoints
(``u_slice_regs.cfg_addr_q[0]`` and other configuration pin registers).
Incremental repair closed them and padded 678 near-critical hold endpoints
with 580 more buffers. Detailed routing on 8 threads ended with no
violation, 255,250 um of wire and 451,793 vias. Fillers were placed after
routing, since they carry only the supply rails.

=====================  =========  =========  =========  =========  =========
figure                 placed     tree       global     detailed   sign-off
                                  repaired   route      route
=====================  =========  =========  =========  =========  =========
setup WNS SS (ps)      +37.6      +0.04      +5.08      +3.93      +6.97
setup TNS SS (ps)      0.00       0.00       0.00       0.00       n/a
setup WNS FF (ps)      n/a        +72.4      +72.1      +70.7      +73.4
hold WNS SS (ps)       -6.9       +10.3      +23.0      +23.4      +23.4
hold WNS FF (ps)       n/a        +6.05      +6.60      +8.02      +6.50
overflow (tracks)      n/a        n/a        0          n/a        n/a
router violations      n/a        n/a        n/a        0          0
utilization            60.2%      61.3%      61.6%      61.6%      61.6%
=====================  =========  =========  =========  =========  =========

The placed column is the placement with ideal clocks, rerun on the scripts of
this change (+37.6 ps against +38.7 ps in ``slice_place_4``). The sign-off
column is ``signoff run --only slack,electrical,clocks,routing,placement,macros,grid``
on the routed DEF, with extracted parasitics, one mode and corner at a
time.

The worst setup paths after routing are the configuration inputs
(``cfg_valid``, ``cfg_addr[*]``) into their pin registers. Their 672 ps input
budget leaves 175 ps of the period, and the hold buffers that the zero
minimum delay needs take most of it, so that setup and hold are both within
a few ps there. Any later change on those pins should be judged at both
corners.

Clock figures at sign-off:

=========================  =======
figure                     value
=========================  =======
mean latency SS (ps)       165.0
mean latency TT (ps)       121.6
mean latency FF (ps)       98.5
clock skew (ps)            23.2
port register skew (ps)    13.5
clock pin slew TT (ps)     47.5
=========================  =======

Views and stream
----------------

The LEF abstract, a Liberty view for each of SS, FF and TT (each in a session
of its own, from constraints without the driving cells and the derates),
the netlist without fillers and the SPEF come from the routed database. The
clock-tree latency in the views is 173 to 210 ps at SS, 109 to 126 ps at FF
and 132 to 157 ps at TT, over the input slew range. The GDS is streamed from
the routed DEF with the platform's layer map and the kit's cell layouts, pins
on datatype 251. Both SRAMs have no layout in the kit and stay empty cells.

Run times on 4 threads (8 for the detailed route):

=============================  ========
stage                          wall
=============================  ========
clock tree and repair          40 s
global route and repair        24 s
detailed route and fillers     21 s
stream to GDS                  16 s
three views                    44 s
sign-off, layout checks        14 min
sign-off, every check          40 min
=============================  ========

Sign-off
--------

The layout checks passed: placement, grid, macros, electrical, slack,
routing and clocks (7 of 7). The full run passed 23 checks, drc, lvs, power,
ir, equiv, crossings and mutants among them::

    PASS  drc          3 of 3 items passed, 2070 s
    PASS  lvs          7 of 7 items passed, 249 s
    PASS  ir           2 of 2 items passed, 2165 s
    figures: ... power_mw=24.392 period_ns=0.847 setup_slack_ns=0.006968 hold_slack_ns=0.006503 ...

It failed on five checks. Structure listed 81 unread inputs (the reserved
descriptor bits, the stream bits above the table index, the unwritable
configuration bits and the second status bit of the base revision). We
listed them with their reasons under ``[[allow]]``. Record had no row in
``runs/signoff.csv``. A second full run with ``--record`` wrote the 17
figures to that file and passed structure (7 of 7), with every layout figure
unchanged. It failed on four checks, none of which reads the layout:

- design: ``model/pou_ref.py`` does not exist in the checkout.
- bench and coverage: the reset run fails on the RTL
  (``pou_release_port.sv:200: release credit above the queue depth`` in
  ``u_slice2``). In the first run the bench did not build
  (``tb/pou_tb.sv:1444``).
- gatesim: every run fails on the synthesized netlist too
  (``arbiter: release of kind 11``), and on the final netlist with
  ``register port: completion without an access`` for some seeds.

The bench was being changed in the working tree during both runs, so the
bench figures in ``runs/signoff.csv`` (release latency 8 cycles, 2 fabric
requests and 1 acknowledgment per cycle) belong to that state of it.

::

    SIGNOFF FAIL pou_slice (not signed off): 23 passed; failed: design, bench, coverage, gatesim

The equivalence checker proved the routed netlist equal to the RTL
(``make equivalence-route-pou_slice``, 31 s; the target was then named
after the tool), with ``scan_en`` held low and the
scan outputs left out of both sides.

Not checked
-----------

- Paths through the SRAMs rest on their typical-only model and are estimates.
- The slack of the configuration inputs is only a few ps at SS and FF.
- The scan chains are the placed ones (eight chains of 1,104 to 1,107 flops,
  ports on the west edge); no shift simulation was run on the routed netlist.
