Betio-POU integration notes
===========================

Betio-POU is delivered to the chip as one hard macro, ``pou_top``, which
holds eight placed copies of the hardened slice ``pou_slice`` and the shared
centre between slices 3 and 4. The macro is a strip of 1,156.63 x 133.92 um
(run ``spare_base_6``) with the queue engine abutting its north edge and the
fabric pipeline on its south edge. It uses M1 to M7, and its supply pins are
M7 straps over the whole strip. Formats, handshakes and the outcome of every
conflict at the ports are specified in *Betio-POU interfaces*, and these
notes give what the chip needs around them.

We deliver two revisions. The base revision is the frozen design, and the
late revision adds the commit retry and the barrier watermark. Both have the
same pins, outline, power grid and clock tree.

Views
-----

Every view is built by make from a clean checkout and the installed tools,
and none is committed. ``make handoff`` builds all four sets, and
``make handoff-<level>`` builds one of them.

=====================  ======================  ================================
level and revision     make target             folder
=====================  ======================  ================================
slice, base revision   handoff-pou_slice       build/handoff/pou_slice/
top, base revision     handoff-pou_top         build/handoff/pou_top/
slice, late revision   handoff-pou_slice_eco   build/handoff/pou_slice_eco/
top, late revision     handoff-pou_top_eco     build/handoff/pou_top_eco/
=====================  ======================  ================================

Each slice folder holds eleven files and each top folder seventeen, named
after the level's cell (pou_slice or pou_top) in both revisions, so that a
late view replaces its base view without a rename. The table shows those of the base top. A set is taken from the level's database after its
ECO stage, so the views match the GDS that sign-off judges.

=====================  ============================  ==================================================
view                   files                         content
=====================  ============================  ==================================================
GDS                    pou_top.gds                   layout with the slices merged in
LEF                    pou_top.lef                   abstract with pins and every used layer blocked
Liberty                pou_top_SS.lib, _TT, _FF      timing model per corner, arcs from the clock pin
netlist                pou_top.v                     routed Verilog netlist with scan, without fillers
SPEF                   pou_top_SS.spef, _TT, _FF     extracted parasitics per corner
SDC                    pou_top_func.sdc, _shift      the mode's constraints as sign-off reads them
SDC, top only          pou_top_func_SS.sdc and the   the mode's constraints resolved at each corner,
                       other five                    as flat timing reads them
=====================  ============================  ==================================================

The flow targets behind them are ``gds-pou_slice``, ``views-pou_slice`` and
``gds-pou_top`` for the base revision, and ``gds-pou_slice_eco``,
``views-pou_slice_eco`` and ``gds-pou_top_eco`` for the late one. ``make
signoff`` builds all of these and runs every level of both revisions through
sign-off.

Some properties of the views matter when they are read:

- The Liberty views are written from our constraints without the driving
  cells and derates, which the chip applies. Their clock pin carries the
  insertion delay as minimum and maximum clock-tree paths, and the setup,
  hold and clock-to-output arcs count from the clock pin.
- The SDC files hold the mode's constraints whole, drivers, loads and 5%
  derates included, with the clock arrivals resolved.
- The kit's extraction has one RC model, so the three SPEF files carry the
  same wires. The corners differ in the cells only.
- The SRAMs are the kit's abstract memory models. Their Liberty is a single
  typical view used at every corner. Timing through an SRAM and the SRAMs'
  share of power and IR drop are estimates.
- The kit has no layout for the SRAMs, so their cells in the GDS are empty.
  The real macros' layouts must be merged in their place.
- The late revision keeps the cell names ``pou_top`` and ``pou_slice``, so
  the chip loads one revision at a time.

The four sets were built from the layouts that these notes describe, the
spare-cell base of ``spare_base_6`` and the late revision of ``metal_eco_6``
on it, 56 files in 100 s.

Pins
----

All pins of the top were read from the routed layout of ``spare_base_6``,
whose outline and 1,601 pins are those of ``spare_base_4``, and the pin-side
check passes on it with 1,599 signal pins on their planned edges and layers. Coordinates are in um from the die's south-west corner.

===========================================================  ========  =======  =====================================
pins                                                         edge      layer    place
===========================================================  ========  =======  =====================================
``desck_valid``, ``desck_ready``, ``desck_data[127:0]``      north     M5       over slice k, see the next table
``fab_req0_*``, ``fab_req1_*``, ``fab_rsp_*``                south     M5       x 534.4 to 622.3, under the centre
``clk_core``                                                 south     M5       x 593.4
``rst_core_n``                                               south     M5       x 534.3
``reg_*``                                                    west      M4, M6   y 18.4 to 23.3
``clk_reg``, ``rst_reg_n``                                   west      M4       y 19.7 and 17.9
``scan_en``, ``test_mode``                                   west      M4       y 28.3 and 16.5
``scan_in``, ``scan_out`` bits 64 to 71 (the top's chains)   west      M4, M6   y 2.0 to 2.8
``scan_in`` bits 0 to 31 (slices 0 to 3)                     west      M4, M6   y 25.7 to 31.2
``scan_out`` bits 0 to 31 (slices 0 to 3)                    west      M4, M6   y 122.8 to 124.4
``scan_in`` bits 32 to 63 (slices 4 to 7)                    east      M4, M6   y 25.7 to 31.2
``scan_out`` bits 32 to 63 (slices 4 to 7)                   east      M4, M6   y 122.8 to 124.4
``VDD``, ``VSS``                                             over die  M7       134 straps each, see Power
===========================================================  ========  =======  =====================================

The centre spans x 533.3 to 623.3, so every south pin lies under it. The
queue engine's wiring to slice k stays above slice k, because each
descriptor pin sits over the slice pin that it feeds. Each descriptor pin
drives one buffer in the top's port band, 2 to 3.5 um inside the north edge,
and that buffer drives the slice pin.

=====  ==================  =======================  ===============  ===============
slice  slice in x          ``desck_data`` in x      ``desck_valid``  ``desck_ready``
=====  ==================  =======================  ===============  ===============
0      9.1 to 132.7        10.2 to 131.5            55.2             56.3
1      142.7 to 266.2      143.7 to 265.1           188.7            189.8
2      276.2 to 399.7      277.3 to 398.6           322.3            323.3
3      409.8 to 533.3      410.8 to 532.2           455.9            456.9
4      623.3 to 746.9      624.4 to 745.8           700.8            699.7
5      756.8 to 880.4      758.0 to 879.3           834.3            833.2
6      890.4 to 1,014.0    891.6 to 1,012.9         967.9            966.8
7      1,024.0 to 1,147.5  1,025.1 to 1,146.4       1,101.4          1,100.4
=====  ==================  =======================  ===============  ===============

Slices 4 to 7 are mirrored about their vertical axis, so their pin order runs
the other way. The register master and the scan controller must reach the
west edge, and the east edge carries only the scan ports of slices 4 to 7.

The slice's own abstract (``spare_base_6``, 123.55 x 104.22 um, outline and
pins kept from ``spare_base_4``) has its
descriptor pins on the north edge on M5, its centre-facing pins (release,
acknowledgment, configuration, ``clk_core`` and ``rst_core_n``) on the south
edge on M5, its scan pins on the west edge on M4, and its supply pins as 19
M6 straps of each rail across its width.

Port timing
-----------

Budgets count from the mean clock arrival at the macro's port registers and
are maximum delays. Minimum delays are 0. The functional ports keep the same
figures in shift mode, and the scan ports are budgeted in shift mode only.

=====================================  ==========  ===============  ===============
ports                                  clock       input delay      output delay
=====================================  ==========  ===============  ===============
descriptor ports                       clk_core    340 ps           340 ps
fabric request and response ports      clk_core    380 ps           380 ps
register port                          clk_reg     2.5 ns           2.5 ns
scan ports of the core chains          clk_core    30% of period    30% of period
scan port of the register chain        clk_reg     30% of period    30% of period
=====================================  ==========  ===============  ===============

The logic outside the macro may use the rest of the period after the budget,
less its own setup, uncertainty and skew to our registers. We assume that
every input is driven by a ``BUFx4_ASAP7_75t_R`` and that every output sees
10 fF, which covers about 50 um of wire to a neighbour's register near its
edge. These stand in for figures from the queue engine and the fabric
pipeline, and a heavier load or a weaker driver takes from the budgets above.

In func mode the scan ports are bounded only by the 10 ns shift period,
because a slice's scan output alone takes about 300 ps from the clock. The
reset pins are bounded to one ``clk_core`` period from the pin to their
synchronizers and, in test mode, to the registers behind the bypass. They
have no timing relation to either clock outside the macro.

Clocks
------

==============  =======  =======  =======================  ==========================================
clock           func     shift    pin                      drives
==============  =======  =======  =======================  ==========================================
``clk_core``    847 ps   10 ns    south, M5, x 593.4       every slice and the top's core logic
``clk_reg``     5 ns     10 ns    west, M4, y 19.7         the register side of the register port
==============  =======  =======  =======================  ==========================================

The two clocks are asynchronous to each other, and no phase relation is
assumed. Both must run while either reset is asserted. The macro's crossings
between them (the synchronizer inputs and the held request and read-data
buses of the register port) carry 847 ps max delays; the chip keeps these max
delays and applies no clock group between ``clk_core`` and ``clk_reg`` inside
the macro, since a clock group overrides them.

``clk_core`` reaches the slices through a balanced trunk along the south
corridor, and the top's own registers hang on branches matched to the
trunk plus the slice's insertion delay. The figures below come from the
spare-cell base ``spare_base_6``. The flat skew check reads the arrival at
every ``clk_core`` register of the macro (80,587 clock pins, SRAMs and spare
flops included), with the derates removed; the late revision reads
the same.

==============================================  ================  ================
``clk_core`` insertion delay                    SS                FF
==============================================  ================  ================
slices' registers, flat skew check              479.1 to 518.6    295.0 to 324.5
top's registers, flat skew check                489.7 to 536.0    297.7 to 336.8
skew over every register (limit 120 ps)         56.8 ps           41.7 ps
slices' mean at the clock tree's matching       487.9 ps          303.0 ps
top's mean at the clock tree's matching         493.1 ps          299.5 ps
==============================================  ================  ================

The flat skew has not been measured at TT. The slice alone adds 174.9 ps at
SS, 127.9 ps at TT and 102.9 ps at FF from its clock pin to the mean of its
port registers (``signoff_clean_2``, without spare cells), and the rest is the top's trunk. The
port budgets assume that the chip clocks the neighbours' port registers at
the mean arrival of ours. The Liberty views carry each corner's insertion
delay, and any difference comes out of the budgets.

``clk_reg`` has its own small tree at the west end, 64 to 77 ps from the pin
to its registers in the ECO stage's skew report of ``signoff_clean_2``, without
spare cells.

Resets
------

``rst_core_n`` and ``rst_reg_n`` are active low. They may be asserted
asynchronously, alone or together, and each is released through its own
synchronizer inside the macro. The minimum lengths are derived in
*Betio-POU specification and plan*, section Resets:

==============  ========================  ========  ========
reset           minimum length            func      shift
==============  ========================  ========  ========
``rst_core_n``  32 ``clk_core`` cycles    27.1 ns   320 ns
``rst_reg_n``   4 ``clk_reg`` cycles      20 ns     40 ns
==============  ========================  ========  ========

While the core domain is in reset, every ``desck_ready``, ``fab_rsp_ready``
and ``fab_reqc_valid`` is 0 and no transfer is accepted. While the register
domain is in reset, ``reg_ack`` is 0. What each reset does to an access in
progress and to traffic is specified in *Betio-POU interfaces*, section
Resets. In ``test_mode`` both reset pins reach the registers directly.

Fabric link
-----------

The request and response formats and the credit counters are specified in
*Betio-POU interfaces*, sections Fabric request, Fabric response and Flow
control and rates. The fabric pipeline must keep these rules, and the
testbench's fabric model keeps them:

- A request to target t always comes on channel t mod 2. The fabric must
  keep the order of the requests within a channel, so that a flush reaches
  its target behind every store that it covers.
- The unit's request credits are 0 after a core reset, and the fabric
  returns credits only after the unit's reset. Its first credit goes out only
  once it has sampled ``fab_rsp_ready`` high, so a fabric that leaves reset
  first cannot hand credits to a unit that would lose them.
- The fabric link is reset with ``rst_core_n``. After that reset the fabric
  returns no credit until every response to a request from before the reset
  has been received and discarded, or can no longer arrive. A late response
  that still reaches the unit is dropped and sets ``UNEXPECTED``.
- The fabric returns at most 32 credits per channel beyond the requests that
  it has received (its receive buffer).
- Every flush and every commit gets exactly one response, and stores get
  none. In the late revision this holds for every re-sent commit too.
- ``fab_rsp_ready`` is 1 in every cycle in which the core domain is out of
  reset, so the fabric may send one response per cycle.

Registers
---------

Software reaches the registers through the register port on ``clk_reg``,
which has a four-phase handshake. ``reg_addr`` is a register number, not a
byte address. Slice k's registers start at 0x0k00 and the top's at 0x0800.
The handshake, the map and every register are specified in *Betio-POU
interfaces*, sections Register port, Slice registers and Top registers. All
registers lie in the core domain and take their reset from ``rst_core_n``.

Test
----

In func mode ``scan_en`` and ``test_mode`` are 0. In scan, ``test_mode`` is 1
for the whole test, ``scan_en`` is 1 while shifting, and both clocks run at
10 ns. The macro has 72 chains, and none mixes clocks. The chain lengths
below were traced on the routed netlists of the spare-cell base
``spare_base_6`` and of the late revision on it (``make gatesim`` and ``make
gatesim-late``); the stitching follows placement, so a new layout can change
the top's lengths and inversions, and a chip's patterns must take them from
the netlist that it receives. The scan
flush passes on both levels of both revisions. The spare flops are chain
members like any other.

==============  ========  ================  ==========================================
scan bits       clock     flops             chains
==============  ========  ================  ==========================================
8k to 8k + 6    clk_core  1,115             slice k's chains 0 to 6, inverting
8k + 7          clk_core  1,112             slice k's chain 7, not inverting
64, 67, 68, 70  clk_core  1,300 to 1,326    the top's core chains, not inverting
65, 66, 69      clk_core  1,319 to 1,327    the top's core chains, inverting
71              clk_reg   90                the register side of the register port
==============  ========  ================  ==========================================

The counts include the spare flops, which stand in the chains in both
revisions. The late changes' flops are spare flops, so every chain of the
late revision is as in the base revision.

The limit is 1,500 flops a chain. The reset synchronizers' flops have an
asynchronous reset and no scan version, so they are outside the chains.

Power
-----

The supply pins are 134 M7 straps of each rail, 0.544 um wide, running the
full height of the macro in pairs every 8.64 um. The chip's grid connects to
them and adds its own drop above them.

The static IR drop inside the macro is at most 3% per rail at full load and
SS. Because the drops of the two levels add, the limit is shared out as 1%
inside each slice and 2% in the top. The SRAMs count 5 mW for each
``fakeram_256x64`` and 3 mW for each ``fakeram7_256x32`` at full load, and the
rest of the power comes from the workload run.

=================  ==========  ==================  ==================  ======================
level              limit       VDD                 VSS                 run
=================  ==========  ==================  ==================  ======================
slice              1%          1.00%               0.89%               spare_base_5
top                2%          0.85%               0.93%               spare_base_6
slice plus top     3%          1.85%               1.83%               spare_base_6
=================  ==========  ==================  ==================  ======================

A slice draws 24.5 mW at SS in the workload run, 14.6 mW of it in its SRAMs,
and the whole macro 206.5 mW, each slice counted at its own run's power
(``spare_base_6``, spare cells included). The slice's worst drop, 0.99571% on
VDD against its 1% share, lies at a clock leaf buffer beside the SRAMs' halo
(x 20.4 um, y 50.0 um), and the top's, 0.93% on VSS, inside slice 5. The split is the sum of the two
levels' figures from the two whole runs on the same GDS.

Revisions
---------

The late revision adds no pin and moves none. Its slice reads two groups of
pins that the base slice leaves unread, ``ack_status[1]`` and
``cfg_wdata[5:3]``, and the top drives them in both revisions. What changes
at the ports and registers:

==================================  ==============================  ==============================================
item                                base revision                   late revision
==================================  ==============================  ==============================================
slice ``STATUS`` (0x01)             bits 0 to 2                     bit 3 ``COMMIT_RETRY`` added, W1C
slice register 0x05                 reserved, reads 0               ``WATERMARK``, RW, bits 5:0, reset 0x18
commit answered RETRY               acts as OK, barrier completes   barrier stays open and the commit is re-sent
re-sent commit at ``fab_reqc``      none                            at the earliest 4 cycles after the RETRY
``desck_ready``                     as specified                    also falls behind a barrier that the
                                                                    watermark refuses
top registers                       as specified                    unchanged
==================================  ==============================  ==============================================

Both late changes are made in metal only, on the base's spare cells: the
commit retry at both levels and the watermark in the slice. No cell of the
late revision differs from the base's in master, place or orientation, fill
included.

Software tells the revisions apart by slice register 0x05 after a core
reset, which reads 0 in the base revision and 0x18 in the late one. The
exact rules of the re-send, the responses dropped around it and the
watermark are in *Betio-POU interfaces*, section Late-change revision. For
the chip, a RETRY to a commit costs one more request on the target's channel
and one more response from the fabric, and a target that keeps answering
RETRY keeps the barriers behind that commit open, since the unit sets no
bound on the retries.

Later metal-only changes
------------------------

Both revisions carry the spare cells of the base, so a later change can be
made in metal only, as the two late changes are. The groups lie on a grid
over the rows of each level and more densely where those changes land (the
slice's intake decide stage, slice registers and south configuration pin
registers, and the top's target sequencer, fabric arbiter and response
path). Their cells are named ``spare_<group>_<index>``, with the group's
tie-low cell ``spare_<group>_tie`` driving the net ``spare_<group>_lo``.
doc/plan.rst (Spare cells) gives the mix, and build/<level>/reports/
spares.rpt the count and reach of each function on the built layout.

- A change may use only spare cells. A spare gate is free while all its
  inputs are on its group's tie net. A spare flop is free while its data
  input is. Its clock, scan enable and scan input stay as they are, and its
  output keeps driving the next flop's scan input, so it stays on its clock
  leaf and in its chain.
- A change is synthesized without the functions that the level's groups
  lack, and its patch maps each new cell to the nearest free spare of its
  function. A base cell that the change leaves without loads keeps its place,
  with its inputs tied to the nearest group's tie net. A register is never
  retired, since its chain runs through it.
- A spare's input takes the copy of its base signal that the base's own
  buffering offers nearest, by slack in a large tree such as the reset's,
  never loading the root of such a tree with new inputs.
- Repair is rewiring only: free spare buffers take the loads of a spare gate
  that drives more than ten, and the new spare loads of a base gate that
  gains more than four, a spare moves to a free SLVT spare of its function
  for setup, a base net on a failing path hands its spare side loads to a
  buffer, and a free spare buffer goes ahead of an endpoint for hold.
- The base layouts keep extra setup room where the two late changes land
  (doc/plan.rst, Spare cells). A later change that lands elsewhere should
  expect up to about 270 ps more delay at SS on its path than a placed change
  would take, and should be checked against the base's slack there first.
- Sign-off's frozen table (``signoff/pou_slice_eco.toml`` and
  ``signoff/pou_top_eco.toml``) keeps ports, outline, pins, pin order, the
  base layers (every cell's master, place and orientation, fill included)
  and the clock tree against the base database, with no exception. The
  spares keep their names, because the clock tree is compared by sink name.
  The proofs against the RTL read the spare flops by the names of the
  registers that they hold, from the list that each change writes.
- The spares are marked dont_touch in the databases. A chip-level flow that
  reads the netlist must keep every ``spare_*`` cell and net, unbuffered and
  unsized.

Sign-off
--------

A level is signed off when its whole sign-off run gives SIGNOFF PASS. The
layouts that these notes describe, the spare-cell base of ``spare_base_6``
and the metal-only late revision of ``metal_eco_6``, carry the release
walker's forwarded append. Each level's whole run with ``--record`` beside
the locked limits gave the result below (runs/spare_base_6.rst,
runs/metal_eco_6.rst; the slice's run is that of ``spare_base_5``, whose
slice layout this base keeps); no release run has been made on them yet.
Release 1.1 (commit 2f1b8c8, runs/release_3.rst) signed off the layouts of
``spare_base_3`` and ``metal_eco_3`` with the release bars, on the RTL before
that change, and release 1.0 (commit 6bfacbc) the ones before, without spare
cells.

=========  =====  ==================  ===========================================
revision   level  layout              result (record runs)
=========  =====  ==================  ===========================================
base       slice  spare_base_5        SIGNOFF PASS, 28 passed,
                                      setup +18.63 ps at SS, hold +6.51 ps at FF
base       top    spare_base_6        SIGNOFF PASS, 29 passed,
                                      setup +14.60 ps at SS, hold +6.71 ps at FF
late       slice  metal_eco_6         SIGNOFF PASS, 29 passed,
                                      setup +19.01 ps at SS, hold +6.51 ps at FF
late       top    metal_eco_6         SIGNOFF PASS, 30 passed,
                                      setup +14.88 ps at SS, hold +6.71 ps at FF
=========  =====  ==================  ===========================================

The checks that span both levels ran on both revisions' layouts. Flat
timing, one corner a session, gives +20.06 ps of setup at SS and +6.59 ps of
hold at FF in func mode on the base, and +6.06 ps and +6.59 ps on the late revision,
with +6.59 ps of hold at FF in shift mode on the base and +6.59 ps on the
late revision. The slice's last
repair aims at 25 ps of setup, since flat timing reads a slice path up to
19 ps below the slice alone. The flat skew is 56.8 ps at SS and 41.7 ps at FF
on the base, and the same on the late revision.
In the base top's whole run, hold at FF is smallest on a scan path between
two registers of one fabric arbiter entry of slice 6, and setup at SS from
an arbiter entry of slice 3 into a channel's request register.
The scan flush and the four-state reset run pass on the netlists of both
revisions.
