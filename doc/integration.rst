Betio-POU integration notes
===========================

Betio-POU is delivered as one hard macro, ``pou_top``, that contains eight
placed copies of the hardened slice ``pou_slice``. It sits in a strip of about
9:1 with the queue engine abutting its north edge and the fabric pipeline on
its south edge. The macro uses M1 to M7, and its supply pins are the M7 straps
over the whole strip. Port formats and behaviour are in the interface note
(``doc/interface.rst``).

Pins
----

==========================================================  ===========  =====  ==============================
pins                                                        edge         layer  place
==========================================================  ===========  =====  ==============================
``desck_valid``, ``desck_ready``, ``desck_data[127:0]``     north        M5     straight above slice k
``fab_req0_*``, ``fab_req1_*``, ``fab_rsp_*``               south        M5     centre of the edge, under the
                                                                                centre block
``clk_core``, ``rst_core_n``                                south        M5     centre of the edge
``reg_*``, ``clk_reg``, ``rst_reg_n``                       west         M4/M6  anywhere on the edge
``scan_en``, ``test_mode``                                  west         M4/M6  anywhere on the edge
``scan_in``, ``scan_out`` bits 0 to 31 and 64 to 71         west         M4/M6  anywhere on the edge
``scan_in``, ``scan_out`` bits 32 to 63                     east         M4/M6  anywhere on the edge
==========================================================  ===========  =====  ==============================

Each slice's 130 descriptor pins lie on the north edge within the slice's own
width, each at the x position of the slice pin that it feeds, so the queue
engine's wiring to slice k stays above slice k. Each pin drives a buffer in
the top's port band, 2 to 3.5 um inside the edge, which drives the slice pin. The exact pin positions are
in the LEF. The register port's master and the scan controller must reach
the west edge, and the east edge carries only scan.

Port timing
-----------

Budgets count from the mean clock arrival at the port registers, for
maximum delay. Minimum delays are 0. The functional ports keep the same
figures in shift mode, and the scan ports are budgeted in shift mode only.

=====================================  ==========  ===============  ===============
ports                                  clock       input delay      output delay
=====================================  ==========  ===============  ===============
descriptor ports                       clk_core    340 ps           340 ps
fabric request and response ports      clk_core    380 ps           380 ps
register port                          clk_reg     2.5 ns           2.5 ns
scan ports of the core chains          clk_core    30% of period    30% of period
scan ports of the register chain       clk_reg     30% of period    30% of period
=====================================  ==========  ===============  ===============

The outside of the macro may use the rest of the period after the budget,
less its own setup, uncertainty and skew to our registers. ``rst_core_n``,
``rst_reg_n``, ``scan_en`` and ``test_mode`` are not timed in func mode. In
func mode the scan ports are bounded only by the 10 ns shift period, because
a slice's ``scan_out`` is a flop output about 300 ps from its pin.

We assume that every input is driven by a ``BUFx4_ASAP7_75t_R`` and that every
output sees 10 fF. These are our assumptions, standing in for figures from the
queue engine and the fabric pipeline. The 10 fF covers about 50 um of wire to
a neighbour's port register near its edge. A heavier load or a weaker driver
takes from the budgets above and must be given to us.

Clocks
------

=============  =========  ==========  ==========================================
clock          func       shift       notes
=============  =========  ==========  ==========================================
``clk_core``   847 ps     10 ns       drives both the slices and the top
``clk_reg``    5 ns       10 ns       drives only the register side of the port
=============  =========  ==========  ==========================================

The two clocks are asynchronous to each other. The integration provides no
phase relation, and none is assumed. The clock insertion delay of
``clk_core`` from the pin to the registers is balanced over the whole macro
to 120 ps of skew. Its value for each corner is in the Liberty views, and the
integration balances the neighbours' clocks against it. Both clocks must run
while their resets are asserted.

Resets
------

``rst_core_n`` and ``rst_reg_n`` are active low, may be asserted
asynchronously, and are synchronized inside the macro. ``rst_core_n`` must be
low for at least 32 ``clk_core`` cycles and ``rst_reg_n`` for at least 4
``clk_reg`` cycles. They may be asserted together or alone. In ``test_mode``
both pins reach the registers directly.

The fabric link is reset with ``rst_core_n``. Its credits start at zero, and
the fabric returns request credits only after the unit's reset, so no credit
from before a reset is ever counted. The fabric pipeline must keep these
rules, and the testbench's fabric model keeps them:

- After a reset the fabric returns no request credit until every response to
  a request from before the reset has been received and discarded, or can no
  longer arrive. Without credits the unit sends no flush or commit, so a late
  response can never complete a new barrier. A response that still reaches
  the unit after the reset is dropped as unexpected and sets ``UNEXPECTED``.
- After a reset the fabric returns its first credit only once it has sampled
  ``fab_rsp_ready`` high. That flop is low throughout the unit's reset, so a
  fabric that leaves reset first cannot hand credits to a unit that would
  lose them.
- The fabric returns at most 32 credits per channel beyond the requests that
  it has received (its receive buffer).
- Each flush and each commit gets exactly one response, and stores get none.

The queue engine sees ``desck_ready`` low throughout a core reset. The
register-port master sees ``reg_ack`` low throughout a register reset. An
access that it started is completed or abandoned as the interface note
states.

Test
----

In func mode ``scan_en`` and ``test_mode`` are 0. In scan, ``test_mode`` is 1
for the whole test, ``scan_en`` is 1 while shifting, and both clocks run at
10 ns. The macro has 72 chains: eight per slice on ``clk_core``, seven of the
top's own on ``clk_core`` and one (bit 71) on ``clk_reg``. Each chain holds
at most 1,500 flops and never mixes clocks.

Power
-----

The macro's supply pins are its M7 straps. The static IR drop inside the
macro is at most 3% per rail at full load and SS, split as 1% inside each
slice and 2% in the top. The chip's grid adds its own drop above the M7
straps. The SRAMs count 5 mW for each of the eight ``fakeram_256x64`` and
3 mW for each of the eight ``fakeram7_256x32`` at full load, and the full-load
power of the whole macro comes from the workload run.

Views
-----

Both revisions are delivered: the base revision, and the revision with both
late changes. Each has the same pins, outline, power grid and clock tree.

========================  ==============================================  =================
view                      content                                         levels
========================  ==============================================  =================
GDS                       layout, slices merged into the top              slice, top
LEF                       abstract with pins, obstructions and M7 grid    slice, top
Liberty                   timing model at SS, TT and FF                   slice, top
netlist                   routed Verilog netlist with scan                slice, top
SPEF                      extracted parasitics at SS, TT and FF           slice, top
SDC                       constraints for func and shift                  slice, top
========================  ==============================================  =================

The SRAMs are the kit's abstract memory models, whose Liberty is a single
view used at every corner. Timing figures that rest on them are estimates and
are marked as such. Everything builds with make from a clean checkout and the
installed tools.
