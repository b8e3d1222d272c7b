Top: first floorplan and placement
==================================

The top is laid out with the eight slices as macros, from the slice's abstract and its SS timing
view, and with the top's own logic synthesized with ``pou_slice`` as a black box. These runs
decided the floorplan, the scan chain order, the constraints on the test ports and where the core
reset synchronizer stands. All timing below is at SS with 5% derates and 25 ps of setup
uncertainty, on ideal clocks, before the clock tree. Paths into and out of the slices rest on the
slice's view, whose SRAMs have a typical view only, so those figures are estimates.

Floorplan
---------

The strip is derived from the slice abstract in the floorplan script: eight slices, six 10 um
channels, a 90 um centre, 8 um at each end and a 24 um corridor under the slices.

==========================  ====================================
item                        value
==========================  ====================================
slice abstract              121.66 x 102.60 um
die                         1141.51 x 128.79 um (8.9:1)
corridor                    24.07 um, full width
channels                    10.00 um (six)
centre                      89.96 um, full height
slices                      0 to 3 R0, 4 to 7 MY, north-aligned
rows                        corridor and centre only, 2 um halo
taps                        2,450 taps and 938 end caps
==========================  ====================================

Descriptor pins are placed one by one above the slice pin that each feeds, so every descriptor net
is about a micron long and carries no top cell. The fabric ports, ``clk_core`` and ``rst_core_n``
sit under the centre, and the register port, test controls and the chains of slices 0 to 3 and
of the top on the west edge. The M7 straps (0.544 um, 8.64 um pitch) cover the whole strip and
drop onto the slices' M6 straps with a 78 nm via cut pitch.

Runs
----

The first three runs used a development abstract of the planned 116 x 96 um slice with no timing
view, before the slice's views existed.

* ``top_place_dev_1``: every scan flop's SI was still tied low at repair, and repair buffered that
  one tie net with 6,909 buffers. The chains are now stitched right after global placement.
* ``top_place_dev_2``: chains cut from one serpentine over the whole strip began and ended up to a
  millimetre from their west-edge ports (``scan_in[67]`` to its first flop took 18 inverters). Each
  chain now takes a band of equal count, runs east along its lower half and back west along its
  upper half, so both ends sit beside the ports. Chain 71 holds the 90 ``clk_reg`` flops.
* ``top_place_1`` was the first run with the slice's views, and missed by 345 ps::

    -344.77  u_slice2/scan_out[7] -> scan_out[23]     slice clock-to-output 307 ps, 30% budget
    -278.67  scan_en -> u_slice7/scan_en              slice pin setup 336 ps, bound 847 ps
    -217.10  rst_core_stage_n -> u_slice7/rst_core_n  stage register placed at x = 51 um

  The scan ports and ``scan_en`` carry data only in shift, at 10 ns. Outside shift they are now
  bounded by the shift period (``set_max_delay 10000 -ignore_clock_latency`` with no hold check),
  and in the shift mode the scan ports keep their 30% budget. The placer had drawn the core reset
  synchronizer and its distribution stage to the west end, beside ``test_mode``. A placement group
  now holds them within 15 um of ``rst_core_n`` at the south centre, so the stage register is as
  far from slice 0 as from slice 7.
* ``top_place_2`` meets at placement::

    worst slack max 42.23
    tns max 0.00

==================  ========  =========  ===========================================
run                 WNS (ps)  TNS (ps)   note
==================  ========  =========  ===========================================
top_place_dev_1     +73.4     0          development abstract, 6,909 tie buffers
top_place_dev_2     +2.8      0          development abstract, chain ends far away
top_place_dev_3     +50.5     0          development abstract, chains out and back
top_place_1         -344.8    -10,733    slice views, scan and reset as above
top_place_2         +42.2     0          scan bounds and core reset group
top_groute_1        -29.9     -369       global route of top_place_2
==================  ========  =========  ===========================================

Long paths in the RTL
---------------------

With the test ports settled, the worst paths are logic, not wire:

* ``u_target_sequencer.g_offer[1].offer[1]`` to ``u_target_sequencer.offer_index[5]``: 22 cells in
  series, a chain of 11 two- to four-input ANDs and then eleven more levels of AND and OR, 675 ps of
  logic with no repeater. Slack is +42 ps, which the clock tree's 120 ps skew budget can take away. The offer
  search should be rebuilt as a tree.
* ``u_fabric_arbiter.g_slice[6].g_parity[0].g_entry[2].stored[70]`` to
  ``u_fabric_arbiter.g_channel[0].record_q[43]``: about 14 cells of selection and 7 repeaters,
  because the queue entries spread along the corridor. Slack +47 ps.
* ``u_response.response_target[3]`` to ``u_target_sequencer.ack_valid[0]``: 11 cells of decode, then
  four repeaters toward slice 0's acknowledgment register. It missed by 19 ps in ``top_place_1`` and
  meets in ``top_place_2``.

Cell count
----------

Synthesis gives 16,215 cells (6,961 registers, 2.0% SLVT) against the plan's 28,000. Placement
brings 23,388 cells without taps (4,407 um2, 6.4% SLVT): port buffers, repair buffers along the
corridor and the scan-swapped flops.

Corridor at global route
------------------------

A global route of ``top_place_2`` (M2 to M7, 0.25 adjustment on every layer) takes 5 s. The
corridor holds, 5 um west of the centre, 550 nets crossing that cut below the slices, as the plan
counted. Two gcell edges at the corridor's mouth on the east side of the centre (x = 615.6 um)
exceed the adjusted capacity by two tracks and stay within the raw capacity; there is no overflow.
Setup with global-route parasitics reads -29.9 ps, within the 42 ps that the floorplan may lose.

Checks
------

``scripts/check_floorplan.py`` passes on ``top_place_2`` and on the slice's placement (31 items).
On ``tests/cases/floorplan_bad_slice.def``, a small layout written to break it, it exits 1 with
seven failures: a cell inside an SRAM's keep-out, an unstitched chain, a plain flop, a pin on M7,
the utilization, an SRAM facing away from the logic and a descriptor pin on the south edge.

``signoff run signoff/pou_top.toml --early`` on the placed DEF passes lock, placement (taps),
exceptions and constrained, and fails sdc on items that the locked limits do not cover:

* no ``[[timing.port]]`` gives a driver or a load, while the constraints set ``BUFx4_ASAP7_75t_R``
  and 10 fF as the integration notes assume;
* every port entry is limited to func, so in shift no port may carry a delay, scan ports included.

These need entries in the limits, not changes to the constraints. The verdict is therefore
SIGNOFF FAIL. With a scratch copy of the limits that adds the driver and load to every port
entry, extends the port entries to shift, and adds ``scan_in*`` and ``scan_out*`` at 30% in shift,
the same run ends in SIGNOFF PARTIAL with sdc passing all 21 items.

Run times
---------

On 4 threads: synthesis 10 s, floorplan 5 s, placement 50 s (global placement 17 s, timing repair
6 s), global route 7 s, the early sign-off run about 4 minutes.

Not checked
-----------

Hold is not judged before the clock tree (-7.2 ps on ideal clocks). No clock tree, routing,
extraction or flat timing across the slices has been run. The picture (``top_place_2.png``) is
written by ``make picture-pou_top`` from the placed DEF.
