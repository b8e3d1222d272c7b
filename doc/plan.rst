Betio-POU specification and plan
================================

Betio-POU is the persist-ordering unit of the fabric NIC initiator. It holds
every store that follows a persist barrier in its stream until each target
that the barrier touched has flushed and committed, and it issues stores,
flushes and commits on two credit-based fabric request channels. It is built
in ASAP7 at 1.18 GHz (847 ps) as eight identical hardened slices in one row,
four on each side of the top's centre block, in a strip of about 9:1 between
the queue engine (north) and the fabric pipeline (south).

The ports, formats, register maps and the outcome of every conflict at the
ports are in the interface note (``doc/interface.rst``).

Parameters and table sizes
--------------------------

The values live in ``rtl/pou_pkg.sv``. ``OPEN_BARRIERS`` is a module parameter
of ``pou_slice`` and is set by the first synthesis.

==================  ==========  ====================================================
name                value       meaning
==================  ==========  ====================================================
``OPEN_BARRIERS``   24          barrier-table rows per slice, accepted from 24 to 56
``NUM_SLICES``      8           slices, ``u_slice0`` to ``u_slice7`` west to east
``NUM_TARGETS``     32          targets; target t uses channel t mod 2
``STREAM_ENTRIES``  64          stream-table entries per slice, index stream[5:0]
``SRAM_DEPTH``      256         entries of each slice SRAM
``APPEND_DEPTH``    8           append-queue entries in front of the SRAMs
``CQ_DEPTH``        6           entries of each centre queue (one per slice and parity)
``SLICE_CHAINS``    8           scan chains per slice
``TOP_CHAINS``      8           top's own chains, 7 on ``clk_core`` and 1 on ``clk_reg``
==================  ==========  ====================================================

Each slice holds two pending matrices (flush and commit) of
``OPEN_BARRIERS`` x 32 cells, each cell a pending and an issued flop, a
``fakeram7_256x32`` waiter-list SRAM and a ``fakeram_256x64`` store-record
SRAM. The top holds 16 centre queues, the target sequencer's state for 32
targets and two kinds, and a 6-bit credit counter per fabric channel.

Operation
---------

Stores and barriers arrive as 128-bit descriptors. The queue engine sends all
descriptors of a stream to one slice, and each slice accepts one per cycle in
bursts. The slice keeps each stream's state in its stream table: the target
mask since the stream's last barrier and the stream's newest open barrier.
Streams that share an entry (equal stream[5:0]) are ordered as one, which
costs waiting but never order.

We keep these ordering rules. The RTL, the reference model and the testbench
all follow them, and the message and pipeline models check them.

#. A store of a stream with no open barrier passes straight to the slice's
   release port. A store whose stream has an open barrier when the store is
   decided at the head of the intake is held. Its record and target go through
   the append queue into the SRAMs and are linked behind the stream's newest
   open barrier. Either way its target joins the stream's mask.
#. A barrier with a non-empty mask takes a barrier-table row. Its flush and
   commit rows get the mask, the stream's mask restarts from empty, and the
   row becomes the stream's newest open barrier. A barrier with an empty mask
   takes no row and has no effect. The stream's newest open barrier, if any,
   already orders every later store.
#. A row issues nothing while an older barrier of its stream is open. Each
   row keeps an "older open" bit, cleared by the closing row in the one row
   that follows it in the stream. A row completes when both of its rows of
   cells are clear, it is not failed, and its older-open bit is clear.
#. Per target the flush goes first. A row's commit cell for target t may
   issue only after its flush cell for t has cleared.
#. A slice has at most one flush and one commit in flight per target, marked
   by issued bits. Several rows that need the same (kind, target) while none
   is in flight are issued together: one marker goes out and all their
   eligible cells become issued.
#. Markers go out on the release bus in order behind every store that the
   slice released earlier to the same parity.
#. A row that an ERROR acknowledgment hits on one of its issued cells is
   failed. It issues no further cells and never completes, so its stores and
   every later store of its stream stay held until a core reset. The slice's
   sticky error bit reports it.
#. When a row completes, the walker releases its held stores in arrival
   order, at most one store per cycle for the whole slice. The barrier stays
   open, holding later stores of its stream behind it, until its list is
   empty and the append queue holds none of its stores. Then it closes: the
   row is freed, the next row of its stream has its older-open bit cleared,
   and the stream's newest open barrier is cleared if it is this row. A
   store is never linked to a row that closes in the same cycle.
#. Descriptors are handled strictly in arrival order per slice. The intake
   stops (``desc_ready`` falls) when it cannot take the next one: a barrier
   with a non-empty mask and no free row, a held store with no SRAM entry or
   append-queue slot, a passed store with the release port busy, or
   ``CTRL.ENABLE`` = 0.
#. At the top, a marker leaves the head of its centre queue for the
   sequencer, where its slice then waits on (kind, target), only after every
   store ahead of it in that queue has been granted. It takes no fabric credit. The
   sequencer merges all waiting slices of one (kind, target) while none is in
   flight into one fabric request on channel target[0]. The set of slices is
   taken at the grant. The response's acknowledgment, with its status, goes
   only to the slices of that set.
#. A request to target t always uses channel t mod 2, and the fabric keeps
   order within a channel, so a flush stays behind the stores that it covers.

Rule 2 exists because a chain of empty barriers would otherwise take a row
each, wait on one another and break the release-latency limit. Rule 3's bit
replaces a row number, because a closed row can be taken again by a later
barrier of the same stream and would then be mistaken for the older one.
Rule 10 keeps a flush from overtaking a store of its epoch that still waits
in the centre queue for a grant. The last sentence of rule 8 comes from the
pipeline model (counterexample C1 of the design review): a store that was
linked to its stream's newest row in the cycle in which that row closed sat
in the append queue for a row that no longer existed, and was lost or later
linked behind whichever barrier took the row next. The intake section says
how the slice avoids it.

Statuses
--------

A response carries OK, ERROR or RETRY. In the base revision:

- OK clears the issued cells of the acknowledged column in every slice of the
  merged set.
- ERROR clears them too, marks every row that had one of them issued as
  failed, and sets the slice's sticky ``FLUSH_ERR`` or ``COMMIT_ERR``. Clearing
  the column keeps the one-in-flight rule moving for other rows. The failed
  bit keeps the failed row's stores held, because their earlier data may not
  be persistent. Only a core reset frees them.
- RETRY acts as OK.
- The reserved code 11 is treated as ERROR. The response unit forwards it as
  01.

The base revision relies on a RETRY meaning that the target has carried out
the flush or commit, and both models count a RETRY as done in their base
setting. If a target answers RETRY to a commit that it has not carried out,
the base revision releases the barrier's stores before their data is
persistent. The late revision gives a RETRY on a commit its own meaning and
sends the commit again (see Late changes).

Rates and release latency
-------------------------

- Each slice accepts one descriptor per cycle in bursts, including bursts of
  up to eight held stores during a walk.
- When every store is held, the sustained rate is 0.5 per cycle per slice.
  Each held store needs one SRAM write (append) and one SRAM read (walk), and
  both SRAMs are single ported.
- The block reaches two fabric requests per cycle only with traffic to both
  even and odd targets. Two slices streaming to one hot target, or traffic to
  even targets only, get at most one per cycle.
- The two per cycle (2.000, 3,000 requests in 1,500 cycles) come from the
  bench's workload run at the top (the top's bench check at commit 46ef9fa).
  Each slice gets 700 descriptors over 16 streams; each is a barrier with a
  chance of one in ten and otherwise a store, on a random stream. The stores
  visit all 32 targets in a shuffled rotation, so a barrier's mask holds the
  targets of its stream's stores since its previous barrier, about nine by the
  mix. The fabric answers each request 4 to 20 cycles after taking it. The
  count runs from cycle 219 while every slice still has descriptors waiting.
- The barriers of one stream complete one after another, so denser barriers
  give less. ``make rate-probe`` (scripts/rate_probe.py, run at commit
  c153640, seeds 1 to 3) gives each slice 1,500 descriptors over four
  streams, stores to random targets and answers 1 to 3 cycles after each
  request. A barrier every 12 descriptors, in turn over the four streams,
  gave 1.996 to 2.000 per cycle; a barrier with a chance of one in 17 gave
  2.000, one in 9 gave 1.951 to 2.000, and one in 5 gave 1.906 to 1.929.
  Every request short of two was a cycle in which a channel held a credit
  and had nothing to send.
- The unit absorbs one response, and so one acknowledgment, per cycle.

The release latency runs from the cycle in which the freeing commit response
is accepted at ``fab_rsp`` (valid and ready) to the cycle in which the first
store of the freed list is valid at ``fab_reqc``, with no contention. The limit
is 12 cycles and the plan is 8. The rest of the list follows at one store per
cycle and is not bound by the limit.

=====  ==========================================================================
cycle  step (each ends at a register)
=====  ==========================================================================
1      response register
2      sequencer decode, per-slice acknowledgment register at the centre
3      slice acknowledgment register at the pin
4      column clear, row reduction, completion bit
5      walker picks the barrier, SRAM address registered at the macro
6      record and link read, release register (``rel_valid``)
7      centre queue for the target's channel
8      channel arbiter grant, fabric request register (``fab_reqc_valid``)
=====  ==========================================================================

The four spare cycles allow one register station each way on the release and
acknowledgment buses, should placed timing need them.

Release credit round trip. Counted from the cycle in which the walk takes a
credit, with the steps of the table above:

=====  ==========================================================================
cycle  step
=====  ==========================================================================
n      walk issue takes the parity's credit, one cycle ahead of its data
n+1    record read (walk data valid)
n+2    release register (``rel_valid``), the bus to the centre
n+3    centre queue entry is the head; granted and popped
n+4    top's ``rel_credit`` register
n+5    slice's credit pin register; the counter takes the credit back
n+6    walk permission (registered) counts the credit; the walk may use it
=====  ==========================================================================

The round trip is 6 cycles, so a walk of one parity at one store per cycle
needs 6 credits, and each centre queue is 6 deep. The walk leaves the last
credit of a parity to a queue entry that waits for it, which is contention
and may cost a cycle. A depth of 8 would have made the pointers wrap by
themselves, but it adds 4,500 flops to the top and takes its seven core scan
chains past 1,500 flops, while 6 adds 2,300 and keeps them near 1,450. The
pointers therefore wrap at 6. A register station each way on the release bus
would make the round trip, and the depth, 8. The first full pass had a depth
of 4, and a walk of one parity took 54 cycles for 48 stores in the burst run
(design review L1).

Slice units
-----------

The slice has the descriptor interface at the north and the centre-facing
buses at the south. The RTL engineers' notes refine the pipelines below.

Intake (``pou_intake``)
~~~~~~~~~~~~~~~~~~~~~~~

The descriptor port registers ``desc_data`` at the pin and keeps a three-entry
skid queue behind it, so ``desc_ready`` can come from a flop. The head of the
skid queue is decoded and its stream-table entry read in one stage (lookup).
The next stage (decide) chooses pass or hold for a store, or row or no row for
a barrier, updates the stream's mask and newest open barrier, and hands the
store to the release port or the append queue, or the barrier to the barrier
table. A descriptor of the same stream in the next cycle sees the updated
entry through a bypass. A reserved opcode is dropped here and sets
``BAD_DESC``.

A close can meet a descriptor of its stream in two places, and neither may
link a store to the closing row:

- At lookup, the entry is read as it is after a close in the same cycle. A
  store then passes, and a barrier starts with its older-open bit clear. This
  is the rule that the pipeline model checks, since its intake has one stage.
- At decide, a store that is to be held keeps its row from closing until the
  store has entered the append queue. The row then closes only after the
  store has been walked. The pipeline model has no decide stage, so this
  second way is not model-checked.

A barrier that waits at decide for a free row keeps watching its older row.
If that row closes while it waits, the barrier starts with its older-open bit
clear and names no older row, even when it takes the row that just closed.
When a close clears a stream's entry in the cycle in which a barrier of that
stream takes a row, the allocation wins.

Barrier table (``pou_barrier_table``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each of the ``OPEN_BARRIERS`` rows holds its stream index, valid, failed and
older-open bits, list head with the head store's target, list tail, held
count, and the row that follows it in its stream. The two lowest free rows
are kept in registers ahead of need, so back-to-back barriers take rows
without a wait. A row freed by a close can be taken from the second cycle
after the close. The pipeline model offers it in the next cycle.

Each row's completion bit is registered. A row is closable when it is
complete, its list is empty, the append queue holds none of its stores and no
store at the intake's decide stage is to be held for it. One row closes per
cycle: the lowest closable row is picked in one cycle and closes in the next
if it is still closable. Which of several closable rows goes first is free.
The close clears the older-open bit of the row that follows it in its stream,
or clears the stream's newest open barrier when no row follows. A row with no
held stores closes without a walk. The row clocks are gated per row through
``pou_clock_gate``.

Pending matrices (``pou_pending_matrix``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flush and commit matrices are held in flops because every row and column
is used each cycle. In the cycle after the acknowledgment reaches the pin
register, the acknowledged column of one matrix is cleared in every row whose
cell is issued, and each row reduces to its completion bit, which is
registered. The issue selection picks one (kind, target) per cycle among the
columns with no issued cell and an eligible pending cell, sets the issued bit
of every eligible cell of that column, and hands one marker to the release
port. A cell is eligible when its row is not failed and has its older-open bit
clear, and for a commit cell when the row's flush cell for that target is
clear. The selection reads the issued bits at the start of the cycle, so a
column being cleared issues again at the earliest in the next cycle.

The selection takes three cycles. The open columns are registered, one is
picked in the next cycle, and it is issued in the one after, with the picks
of those two cycles masked out. The pick is round robin over the 64 columns,
starting above the last one issued, so no column starves. The order among
columns is free, and the pipeline model picks flush before commit and the
lower target first. A marker is issued only in a cycle in which the release
port can take it, and the issued bits are set in that cycle. A pick whose
cells were cleared or failed since it was made sends nothing.

An acknowledgment never touches a row allocated in the same cycle, because a
new row starts with no issued cell. An ERROR fails its row in the cycle in
which it clears the column. Other cells of that row that are already issued
still take their own acknowledgments, and nothing more issues from the row.

Waiter list (``pou_waiter_list``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

It holds both SRAMs, the free list of their 256 entries in flops, and the
8-entry append queue. A held store takes its entry when it is accepted. Its
record is written to the record SRAM and its link and target to the
waiter-list SRAM at the same index. Each cycle the SRAMs serve either one walk
read of both macros at one index or one append write of both at another. The
walk has priority. A row's head and count take an append one cycle late, so
the waiter list forwards each append to the walker in the cycle after it. An
append to an empty list gives the row's head and its target, and the walker
may read that store in the same cycle. A stream that holds a store in every
cycle behind its completed barrier thus cannot keep its own row from being
walked, and once the walk has caught up with it, reads and appends alternate
and its stores are taken at 0.5 per cycle. The free list is in flops so that a
reset needs no pass over the SRAMs, whose contents are never read before being
written. The
kit's memory model ORs a write into the old word, whereas the real macro and
our design do a plain write.

A held store counts against the 256 entries from the cycle in which the
intake holds it, so every store in the append queue has an entry waiting.
With all 256 counted, a store to be held waits at the intake's decide stage,
and every later descriptor of the slice waits behind it. Each walk read frees
its entry in the cycle after the read, and the waiting store can then take
it, so a full waiter list slows the slice to the walk's pace but does not
stop it. Only failed rows can keep it full for good (see Known limits).

Release walker (``pou_release_walker``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

It walks the lists of completed rows one entry per cycle (address registered
at the macro, read data registered at the release port), and frees each entry
once it is read. It continues the list that it read in the cycle before when
it can, and otherwise picks the lowest completed row with a non-empty list. A
store appended to a row while it is walked is reached by the same walk. The
barrier table, not the walker, closes the row.

A read is issued only with a release credit for the store's parity, taken at
the read, so read data never waits. The walker leaves the last credit of a
parity to a passed store or marker that waits for it. When the next store of
its list has no credit, the walker can take another completed row, so lists
of different rows may interleave. Each list still leaves in arrival order,
and two completed rows never share a stream entry, because a row completes
only when no older row of its entry is open. The pipeline model walks one row
to its end before picking the next, so the interleaving rests on this
argument.

Release port (``pou_release_port``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

It merges walked stores, passed stores and markers into one entry per cycle
on ``rel_valid`` and ``rel_data``. A walked store owns the cycle after its
read, and the walker takes its credit one cycle ahead. Passed stores and
markers wait in a two-entry queue per parity, in the order in which they left
the intake and the matrix. A new marker waits in a one-entry buffer until its
queue has room, and passed stores of its parity wait behind it. A passed store
and a marker of one parity that arrive in the same cycle go in with the store
first. When both queue heads hold a credit, they take turns. Passed stores
and markers of one parity thus never overtake one another, and the order
between parities is free (the pipeline model sends a passed store before a
marker).

A walked store can go ahead of a passed store or marker of its parity that
waits in these queues. That is safe. A marker then covers one more store,
and a passed store that waits there is never of the walked store's stream
entry: it either came before the walked store's barrier, whose flush was
answered only after the passed store had been granted, or it came after
that barrier closed, which is after the walk. The port keeps the two credit
counters, each reset to ``CQ_DEPTH``.

Slice registers (``pou_slice_regs``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The configuration-bus target holds ``CTRL``, ``STATUS`` and the occupancy
counters. It answers each access two cycles after ``cfg_valid`` at the pins.
Register address 0x05 is kept free for the second late change's watermark.
In the base revision it reads like an unmapped register, so the netlist has
no decode for it. The pin register keeps only bits 2:0 of ``cfg_wdata``,
which are all that ``CTRL`` and ``STATUS`` use.

Top units
---------

Target sequencer (``pou_target_sequencer``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

It keeps an entry for each (kind, target), 64 in all, and two sets of slices
in each entry, as eight flops each:

- The joined set holds a slice from the cycle after its marker reaches the
  head of its centre queue, which pops it at once, until the response that
  answers it.
- The in-flight set is the part of the joined set that went with the request
  in flight.

The slices that wait are those joined and not in flight, and the sequencer
keeps no waiting set or in-flight flag in flops. An entry is eligible when its joined
set is non-empty and its in-flight set is empty. Each cycle, for each channel,
the sequencer offers one eligible entry to the channel arbiter, in round
robin. The offer is a register and stays until granted. At the grant the
in-flight set is loaded from the joined set, so a marker that joins before the
grant goes with the request, and one that joins in the grant cycle waits for
the next. A flush and a commit to one target are separate entries and may be
in flight together. A decoded response removes the in-flight slices from the
joined set, empties the in-flight set, and loads the per-slice acknowledgment
registers of those slices with the status. A slice that joined after the grant
stays joined, and the entry is eligible again in the next cycle. The hard part
is this acknowledgment path, which fans from the centre to all eight slices.

Fabric arbiter (``pou_fabric_arbiter``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

It holds one queue of ``CQ_DEPTH`` entries per slice and parity. A store at a queue head asks
its channel. A marker at a head joins its sequencer entry and pops.
Every pop pulses the slice's ``rel_credit`` bit. Each channel has a
round-robin arbiter over nine requesters (eight store heads and the
sequencer), grants only with a fabric credit held, and registers the request
at ``fab_reqc``. The credit counters are 6 bits wide and start at 0.

Response (``pou_response``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

It registers ``fab_rsp``, maps status 11 to ERROR and hands the response to
the sequencer, which drops a response with a reserved kind or no request in
flight and sets ``UNEXPECTED``. Every accepted response counts in
``RSP_COUNT``. ``fab_rsp_ready`` is a second copy of the response unit's
reset stage, so it is low in every cycle whose closing edge resets the
response register, and no response is taken and then lost to the reset.

Register port (``pou_reg_port``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register side captures the address and write data at ``reg_req`` and
raises a request level toward the core. The core side sees it through a
``pou_sync``, runs the access through the configuration master, captures the
read data and raises an acknowledgment level, which returns through a second
``pou_sync``. The register side then loads ``reg_rdata``, raises ``reg_ack``
and drops its request level. It lowers ``reg_ack`` once ``reg_req`` has
fallen, and takes no new request until the returning acknowledgment has
fallen and the core domain is seen out of reset. Each side also sees the
other's reset through a ``pou_sync``. The register side ignores the
acknowledgment while it sees the core in reset, and the core side finishes
but never acknowledges an access during which it saw the register side in
reset. The captured address, write data and read data have no reset.

Configuration master (``pou_config_master``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

It sits at the west end beside the register port, decodes the unit number
and drives the configuration chain: one tap register stage per slice along
the corridor (west end, slices 0 to 3, centre, slices 4 to 7). Each tap
registers the forward bus (valid, write, address, write data and a 4-bit unit
number) for the next tap, gives its slice ``cfg_valid`` for its own unit
number, and ORs the slice's answer into the returning register. The centre's
tap serves the top's own registers. No configuration wire spans more than one
slice pitch.

Wrappers
~~~~~~~~

``pou_reset_sync`` (two flops with asynchronous reset, output bypassed to the
pin by ``test_mode``), ``pou_sync`` (two flops), ``pou_clock_gate`` (the
kit's ICG cell) and the two SRAM wrappers. Synchronizers, clock gates and
SRAMs appear nowhere else.

Resets
------

Both resets are active low, asserted asynchronously and released
synchronously, with one ``pou_reset_sync`` each at the top. The core reset
then passes the same number of plain register stages to every register: one
distribution stage in the top and the slice's own pin register, and two stages
for the top's own units, so that all leave reset in the same cycle. Every
ready and acknowledge flop (``desck_ready``, ``fab_rsp_ready``, ``reg_ack``)
takes the same stage as the logic behind it. All other registers use
synchronous reset, because no ASAP7 scan flop has an asynchronous one. The
synchronous reset is ORed into every clock gate's enable so that gated
registers reset too.

A core reset alone clears every slice and every top unit in the core domain:
held stores, barriers, queues, the sequencer, the credits (fabric counters to
0, release credits to their reset value) and every register of both maps. The fabric link is
reset with it (see the integration notes), so no response or credit from
before the reset is matched after it. A register access pending at the time
is carried out after the core domain leaves reset. The register side is not
reset.

A register-domain reset alone resets only the register side of the crossing.
The access in progress is abandoned at the port. The core side, seeing the
reset, finishes any access that it had started, discards its answer and keeps
its acknowledgment low. After the reset the register side starts no request
until the returning acknowledgment has fallen. Traffic and registers are not
touched.

Minimum length of ``rst_core_n``, counted in ``clk_core`` cycles:

.. list-table::
   :header-rows: 1
   :widths: 85 15

   * - step
     - cycles
   * - The pin may fall just after an edge, so the stages wait for the next one.
     - 1
   * - Distribution stage and slice pin register (two stages for the top's
       units).
     - 2
   * - Synchronous reset of every register, gated ones through the ICG enable.
     - 1
   * - The register side's ``pou_sync`` sees the core reset: up to one
       ``clk_reg``
       period to capture it, two stages and one edge for metastability
       (4 x 5 ns = 20 ns).
     - 24
   * - Sum
     - 28
   * - One register station on the reset path, if placed timing adds one.
     - 1
   * - Spare
     - 3
   * - Minimum
     - 32

The register side must see every core reset, because while it does it raises
no ``reg_ack`` and holds its request for the core's return. The same length
keeps the core's read-data register, which has no reset, unchanged until the
register side has sampled it after an acknowledgment that came just before the
reset.

Minimum length of ``rst_reg_n``, counted in ``clk_reg`` cycles:

.. list-table::
   :header-rows: 1
   :widths: 85 15

   * - step
     - cycles
   * - The pin may fall just after an edge. The first edge resets the register
       side, ``reg_ack`` and its request level included (no distribution stage).
     - 1
   * - The core side's ``pou_sync`` sees the reset and stops acknowledging
       within
       five ``clk_core`` cycles (4.2 ns), inside one ``clk_reg`` period.
     - 1
   * - The register side's two synchronizer stages (returning acknowledgment and
       core reset) hold settled values when the reset ends.
     - 2
   * - Minimum
     - 4

Both clocks must run during either reset. The testbench applies each reset at
its minimum length, alone and together, from a random start state, in
mid-traffic and in each cycle of a register transfer, with an access in the
first cycle after each reset ends.

Clocks
------

``clk_core`` (847 ps) enters at the south centre. The top builds a balanced
trunk along the corridor on M6 with double spacing: from the pin to the middle
of each half, then to the middle of each pair of slices, then to each slice's
clock pin, with repeaters at most 50 um apart on every leg. The kit's width
tables allow no double width on M4 to M7, and the router draws a rule that
asks for one at the least width and with no extra spacing. With repeaters
that close, the trunk's delay is mostly cells, like the top's own tree and
the slice's, so the two follow each other from SS to FF. A trunk made of
four long legs was mostly wire, and the top's registers came 43 ps after the
slices' at SS and 52 ps before them at FF. The top's own registers
hang on branches whose delay matches the whole path from the pin to a slice's
registers, that is the trunk plus the slice's insertion delay from its timing
view, at every corner. The target is 120 ps of skew over every register of the
design at SS, measured flat by our own skew script.

``clk_reg`` (5 ns) drives only the register side of the register port, which
sits at the west end next to its pins, and has its own small tree. In shift
mode both clocks run at 10 ns. The two clocks are asynchronous, and the only
paths between them are the ``pou_sync`` inputs and two buses that are held
while a synchronized level crosses: the register port's captured request
(direction, address, write data), read in ``clk_core`` by the configuration
master, and the core's read data, loaded into ``reg_rdata`` on ``clk_reg``.
The constraints bound both buses and the synchronizer inputs with 847 ps max
delays.

Clock gates through ``pou_clock_gate`` cover the barrier-table rows, the
stream-table entries and the centre queues. ``scan_en`` drives their test
enable. The flow's SDC leaves ``scan_en`` and ``test_mode`` free, so that
gated registers are timed and hold-repaired in both states. Only the sign-off
modes fix them by case analysis.

Timing budgets
--------------

The period is 847 ps at SS, 0.63 V, 100 C with 5% OCV, 25 ps of setup and
8 ps of hold uncertainty. We take the scan flop's clock-to-output as 115 ps
and its setup as 40 ps, read from the kit's SS library at about 5 fF and a
40 ps clock slew. A repeated wire costs about 0.6 ps/um on M4 and 0.45 ps/um
on M6 at SS. The farthest slice's south pins lie about 500 um from the centre.

The slice's centre-facing ports get a fixed share of the period, so that the
slice can be signed off alone. Its inputs may take 150 ps from the pin to the
register, setup included. Its outputs may take 200 ps from the clock at the
register to the pin, clock-to-output included. The top's share then covers
the farthest slice with margin:

========================================  ===================  ==================
item (ps)                                 slice 0 to centre    centre to slice 0
                                          (release bus)        (acknowledgment)
========================================  ===================  ==================
period                                    847                  847
setup uncertainty                         -25                  -25
skew target                               -120                 -120
slice share                               -200                 -150
launch clock-to-output in the top         (in slice share)     -115
setup at the capturing register in top    -40                  (in slice share)
OCV, 5% of the data path                  -25                  -21
left for the corridor wire                437                  416
500 um of M4 at 0.6 ps/um                 300                  300
margin                                    137                  116
========================================  ===================  ==================

In the slice's SDC these shares become input delays of 672 ps and output
delays of 622 ps (847 - 25 - share), counted from the mean clock arrival at
the slice's registers. The configuration, credit and reset pins take the same
budgets, and their wires are shorter (one slice pitch at most). The descriptor
pins take the top's 340 ps port budget plus 30 ps for the stub from the die
edge and the difference between the slice's mean clock arrival and the
design's, so the slice's descriptor inputs and ``desc_ready`` are constrained
at 370 ps, which leaves the slice 452 ps. Scan ports get 30% of the period
in each mode.

Hold at a slice input is judged against the mean clock arrival, with no
common clock path to credit, so the 5% OCV falls on the whole insertion delay
at both ends. At FF that alone asks about 20 ps of a path from a pin to a
register beside it, and a zero minimum delay made the slice put three hold
buffers (about 100 ps at SS) on every centre input, which then missed setup
by 0.4 ps (``ack_status[0]`` in the first pass, ``cfg_addr[0]`` after it). A
centre input is launched by a register in the top and crosses the corridor,
so its earliest arrival is the top register's clock-to-output at FF (about
20 ps) and at least 20 ps of wire to the nearest slice, less the 20 ps by
which the top's registers may lead the slices' at FF. The centre inputs
therefore take a minimum delay of 20 ps. The descriptor inputs keep -20 ps,
since only the north band's port buffer lies between them and the top's
port. The top's own hold repair sees the slice's hold requirement at each
pin in its timing view, and flat timing checks the assumption.

We route the two outer slices' release and acknowledgment buses on M6, which
takes 75 ps off their 300 ps. If placed timing still fails, every slice gets
the same one register station on each bus, so that all latencies stay equal.
The top ports keep the requirements' budgets: descriptor 340 ps, fabric
380 ps, register port 2.5 ns, in and out, from the mean clock arrival at the
port registers.

Floorplan
---------

The die is a strip between the queue engine (north) and the fabric pipeline
(south). The slices own M1 to M6 and the top adds M7, which is vertical, so no
lengthwise top-level wire can cross a slice. All lengthwise buses therefore
run in a corridor along the south edge, under the slices and the centre.

Slice area
~~~~~~~~~~

We count the slice's flops at 48 rows:

===========================================================  ============
group                                                        flops
===========================================================  ============
pending matrices, 2 x 48 x 32 cells x 2 (pending, issued)    6,144
barrier table, 48 rows x about 41 bits                       1,968
stream table, 64 x (mask 32, newest row 6, open 1)           2,496
append queue, 8 x (record 64, target 5, index 8, row 6)      664
SRAM free list                                               256
descriptor pin register and skid, 3 x 128                    384
release port, three entries of 71 bits and credits           219
pin registers, slice registers, counters and walker          about 250
total                                                        about 12,400
===========================================================  ============

A row costs 169 flops and about 320 other cells, and the fixed part about
4,280 flops and 9,600 other cells. At 48 rows that is about 12,400 scan flops
at 0.36 um2 and 25,000 other cells at 0.08 um2, so 37,400 cells and
6,460 um2. The SRAMs take 1,053 um2 (8.36 x 42 and 16.72 x 42 um), or
1,522 um2 with 2 um halos. At 57% utilization the slice core is
6,460 / 0.57 + 1,522, about 12,860 um2.

This count is higher than the first estimate of 10,000 flops. It puts the
34,000 cells of the requirements near 41 rows, so we expect the first
synthesis to set ``OPEN_BARRIERS`` in the low forties. The scan limit points
the same way: eight chains of at most 1,500 flops, with ten flops per chain
kept for the late changes, hold about 11,900 flops, which is 45 rows by this
count.

Outline
~~~~~~~

With slice width w and height h, the die is 8w plus six 10 um channels
between slices, a 90 um centre and 10 um at each end, so 8w + 170 um long. Its
height is h plus the 24 um corridor and about 2 um of core margin. Holding 9:1
and the slice area above gives h of about 104 um and w of about 124 um.

======================================  ======================  =====================
item                                    planned (48 rows)       first synthesis
======================================  ======================  =====================
``OPEN_BARRIERS``                       48                      24
cells per slice                         about 37,000            40,354
flops per slice                         about 12,400            8,853
slice                                   124 x 104 um            123.55 x 104.22 um
die                                     1,162 x 130 um          1,156.63 x 130.41 um
corridor height                         24 um                   24 um
slice utilization at first placement    57%                     57.7% (60.7% repaired)
======================================  ======================  =====================

The right-hand column comes from runs ``slice_sweep2_24``, ``slice_place_4``
and ``top_place_3`` (runs/runs.csv). The logic per row came out at about
830 cells, 2.6 times our estimate, so even 24 rows give 18% more cells than
the 34,000 planned. 24 is the value in range nearest that count, and it
keeps each of the eight chains near 1,100 flops. The slice's size and the
die then follow from the formulas above.

The first synthesis sets ``OPEN_BARRIERS`` to the value in 24 to 56 whose
slice comes nearest 34,000 cells, with at most 11,900 flops. The slice size
and the die outline then follow from the formulas above at 57%, keeping 9:1,
and the outline becomes a target at RTL freeze. The right-hand column is
filled from that run's reports and from nothing else.

Since then the slice keeps the outline and the signal pins of the layout
``spare_base_4`` (flow/pou_slice/outline.tcl and flow/pou_slice/pins.tcl,
which scripts/freeze_outline.py writes from a placed DEF). The formulas follow
the synthesized area, and the pin placer moves most pins on any change of the
netlist, whereas the top's floorplan and routes are laid out against both.
The pin placer still places a new port that the file lacks.

Corridor
~~~~~~~~

The densest cut is next to the centre, where four slices' buses on one side
converge. Scan chains of slices 0 to 3 leave on the west edge and those of
4 to 7 on the east, so they do not cross it.

=================================================  ==========  =====
wires crossing the cut west of the centre          per slice   total
=================================================  ==========  =====
release bus (``rel_valid``, ``rel_data``)          72          288
release credits                                    2           8
acknowledgment                                     9           36
core reset stage                                   1           4
configuration chain, forward (46) and return (33)              79
scan enable, test mode, the top's core chains                  16
clock trunk and branch, M6 at double spacing                    4
total tracks                                                   435
=================================================  ==========  =====

M4 and M6 are the lengthwise layers, with 20.8 and 15.6 tracks/um. About 70%
of them remain after power straps, so the corridor carries about 25 wires/um,
and 435 tracks need 17.4 um. We keep 24 um, which leaves about 30% of the
tracks for detours and room for the taps, reset stages and any register
stations placed in the corridor. The global route confirms the figure.

Placement
~~~~~~~~~

- Slices 0 to 3 are placed R0 and slices 4 to 7 MY, so their south pins and
  SRAMs mirror about the centre. Channels between slices are 10 um, at most
  12 um.
- In each slice the two SRAMs sit one above the other against the slice's
  outer edge (west in the slice's own frame), vertically centred, with their
  pin edges facing the logic. Stacked, they take 92 um of height with halos,
  within the 104 um slice. Side by side across the slice, one macro's pins
  would face the other's back.
- The intake takes the slice's north band and the release port its south
  band, with the matrices between them, next to the SRAMs' pins.
- Each slice's descriptor pins are on the north edge of the die directly above
  it, on M5. The slice's centre-facing pins are on its south edge on M5.
- A port band of 3.51 um runs along the north edge above the slices. It holds
  the 2 um halo and five rows for the descriptor ports' buffers, since every
  port of the top needs a buffer. Each buffer sits between its pin and the
  slice pin below it. The first routed top had none, and sign-off failed its
  1,040 descriptor ports (run ``top_signoff_1``). The band makes the die
  3.51 um taller than the outline above.
- The fabric ports, ``clk_core`` and ``rst_core_n`` are at the centre of the
  south edge. The register port, ``clk_reg``, ``rst_reg_n``, ``scan_en``,
  ``test_mode`` and the top's own scan ports are on the west edge.
- The centre (about 90 um wide, full height) holds the centre queues, the
  sequencer, the arbiter and the response unit. The corridor holds the
  configuration taps under each slice and the core reset's distribution
  stage, which placement may copy once per slice. The register port and the
  configuration master sit at the west end of the corridor.
- SLVT cells stay at or below 28% of the cells. LVT is unrestricted.

Power
-----

The slice grid has M1 and M2 rails and M5 and M6 straps. The M6 straps run
the full width of the slice and are its supply pins, so an MY slice needs no
special strap pitch. The SRAMs' M4 rails are joined by M5 straps over the
macros. The top has the same rails and straps in the centre and corridor,
and adds M7 straps over the whole strip. They land on the slices' M6 pins,
and the M7 straps are the top's supply pins.

The static IR-drop limit of 3% per rail is split between the levels because
their drops add: 1% (6.3 mV at 0.63 V) inside a slice and 2% (12.6 mV) in the
top. The SRAMs count 5 mW (256x64) and 3 mW (256x32) at full load.

The top's IR analysis loads each ``pou_slice`` instance with the slice's
full-load SS power, SRAMs included, taken from the workload run, applied at
that instance's M6 supply pins. The analysis fails if that power is missing.
It comes with the first routed top.

Scan
----

Scan chains are at most 1,500 flops long and never mix clocks. A chain never
ends on a synchronizer's first stage, because that flop can go metastable in
capture and would reach ``scan_out`` with no flop after it to settle. The
``pou_reset_sync`` flops have an asynchronous reset and no scan version, so
they stay out of the chains. Each slice has eight chains, all on
``clk_core``. The top has seven chains on ``clk_core`` (about 6,800 flops) and
one on ``clk_reg``. The flow stitches the chains by location after the first
global placement. ``scan_in`` and ``scan_out`` bits 0 to 31 (slices 0 to 3)
and 64 to 71 (the top's own) are on the west edge, and bits 32 to 63 (slices 4
to 7) on the east edge.

Known limits
------------

- A failed row is never freed. Its row, the rows that follow it in its
  stream entry and the SRAM entries of all their held stores stay taken until
  a core reset, and each later barrier of that entry with a non-empty mask
  takes one more row. Other streams go on with what is left. Once the barrier
  table or the waiter list is full, the next barrier or held store waits at
  the intake, and because descriptors are handled in order the slice then
  takes no descriptor at all. Software sees ``FLUSH_ERR`` or ``COMMIT_ERR``,
  ``OPEN_COUNT`` and ``HELD_COUNT``. A core reset is the only remedy, and there
  is no recovery per stream.
- The walker releases at most one store per cycle for the whole slice, and
  each walk read takes the SRAM cycle from the append queue. A list of n held
  stores leaves over at least n cycles, and only its first store is bound by
  the 12-cycle limit. A stream that keeps sending stores while its completed
  barrier is walked keeps that barrier open, and all of its stores then pass
  through the SRAMs at 0.5 per cycle.
- A RETRY is taken as done in the base revision, and on a flush in both
  revisions. A target that answers RETRY to a flush that it has not carried
  out therefore has the commit after it sent too early, in either revision
  (interface note, Statuses).
- In the late revision the unit sends a retried commit again with no bound
  (interface note, Commit retry). A target that keeps answering RETRY keeps
  the barriers behind that commit open.

Late changes
------------

Two functional changes follow netlist freeze. We deliver two revisions: the
base revision keeps the behaviour described above, and the late revision is
the base revision with both changes. Each change is an RTL patch, applied by
make to a copy of the frozen RTL, and a script on the routed databases,
proved equivalent to the patched RTL and signed off again. The retry patch
applies first and the watermark patch on top of it, because both widen the
slice's configuration pin register and extend the ``STATUS`` and read-mux
code. What the changes do at the ports and registers is given in the
interface note, section Late-change revision, and each rule stands there
once. Here we give the design and its reasons.

Either change can be approved after the base revision's masks are made, so
the base revision carries spare cells for a change in metal only. In a
metal-only change every base cell keeps its master, place and orientation,
fill included, and so do the floorplan, slice pins, SRAM places, power grid
and clock tree. New logic takes spare cells, new flops take spare flops, and
each change may use at most 300 cells per slice and 150 in the top. The
commit retry is made so at both levels, and the barrier watermark in the
slice. The frozen netlists keep less room than we planned:

- The top registers both status bits for every slice, and the sequencer keeps
  a joined set beside its in-flight set (Target sequencer), so the re-send
  needs no new state there.
- In the slice, synthesis removed the pin register of ``ack_status[1]``,
  because in the base revision every slice output depends on bit 0 alone
  (RETRY acts as OK, and 11 never reaches the slice). The routed slice has
  ``ack_status_q[0]`` only.
- Register 0x05 has no decode, because in the base revision it reads like an
  unmapped register, and the pin register keeps ``cfg_wdata[2:0]`` only.

Spare cells
~~~~~~~~~~~

A spare group holds the functions that the late patches create, in the
numbers that they need, with a tie-low cell that holds every spare input.
Spare outputs are left open, and the spares are kept out of every repair of
the base (dont_touch). Spare flops are scan flops whose data input is tied.
They are clocked from the clock port like any register, so the tree takes
them as sinks of its existing leaves, and the scan stitch puts them in the
chains. The slice's mix comes from its two patches as made in metal only
(retry 27 spares, watermark 119), the top's from its retry patch as first
made (48 cells), with the repair's hold, fanout and port buffers (BUFx2 and
BUFx4) and SLVT copies of the functions that the patches put on their
fastest paths. The first spare-cell base (runs/spare_base_1.rst) took the
slice's mix from the placed watermark: it held AO33, OA331 and two AO332
that no metal-only patch uses, and one AO221, OA21, AND3 and OR3 a group,
fewer than twice what both changes on spares need within 20 um of the
watermark's cells:

===========  ===================================================  =========
level        one group                                            cells
===========  ===================================================  =========
slice        INVx1 3, INVx2, NAND2x1, BUFx2 2, BUFx4, AND2x2,     35
             AND3x1 2, AND4x1, OR2x2 5, OR3x1, OR4x1 2, AO21x2,
             AO221x1 2, AO32x1 2, AO332x1, OA21x2 2, OA22x2,
             SDFHx1 2, and SLVT INVx1, AND2x2, OR2x2, AO21x2
top          INVx1 4, NAND2x1, BUFx2 2, BUFx4, AND2x2,             18
             AND4x1 2, OR2x2 2, OR4x1, SDFHx1, and SLVT INVx1,
             AND4x1, OR2x2
===========  ===================================================  =========

Cells are RVT unless named otherwise, and a single cell has no count. A
late change is synthesized without the functions that its level's group
lacks, so that every cell of its patch has spares. A patch is made again on
each base and may gate other shared decodes there. On the base that carries
the walk's priority over appends (runs/spare_base_4.rst) the slice's retry
took 56 spares, 18 of them OR2, so the slice's group holds five OR2 and one
more OR4. On the base of the forwarded append (runs/spare_base_5.rst) the
retry took 19 spares, three of them OA21, and both changes together need 10
OA21, so the group holds two OA21 and one INVx1 fewer. That keeps twice both
changes' needs within 20 um of the cells that each change rewires.

Groups are placed by query after global placement, on a grid over the rows
and more densely where the changes land. In the slice the grid is 35 um, the
intake's decide stage takes a 30 um grid over the box of its registers, the
slice registers and the south configuration pin registers take an 11 um grid
over their box grown by 20 um, and the pin registers alone a 10 um grid over
their box grown by 5 um, since the south edge cuts the reach of the others
in half there. The buses whose unread bits the late changes read
(``cfg_wdata`` and ``ack_status``) keep their pins together in bit order, so
that the new pin registers lie by their pins; left free, the pin placer put
the unread pins at the die's corners, 70 um from their buses' registers. In
the top the grid is 70 um along the
corridor and 25 um up the centre, the response path takes a 16 um grid over
its box grown by 12 um, and the target sequencer and the fabric arbiter a
40 um grid. The corridor is the top's tightest routing area, so it takes no
finer grid. The longest distance from a cell of those units to the nearest
spare of each function is given in each base's record, runs/spare_base_6.rst
for the delivered base. A point of the slice's 35 um grid that falls inside one
of its dense boxes is left out. The groups take at most 2% of each level's cell
area.

A spare gate sits up to a few tens of microns from where a placer would have
put the new cell, and its flavour is fixed, so a change costs more delay
than a placed one, and no base cell may be sized or swapped to make up for
it. We therefore shape the changes and the base for it:

- The watermark's compare is registered (Barrier watermark) in one
  register, which drives the decide stage's accept with no gate between
  them. On the first spare-cell base a select of two compare flops there
  missed setup by 66 ps at SS, where the base leaves 64 ps on the accept's
  fan-out, and the watermark was placed (runs/metal_eco_1.rst).
- The base keeps more setup slack on the paths that a change lengthens. Its
  layout stages add a setup uncertainty of their own above the clock's
  25 ps: 275 ps at the barrier rows' completion and failure registers in the
  slice, where the retry's three spare gates took 116 to 168 ps at SS as the
  patch, made again on each base, rewired 7 to 16 nets, and four spare
  gates and a spare buffer about 265 ps on one base; 190 ps at
  the target sequencer's joined and in-flight sets in the top, where an
  entry's decode on the corridor's spares took 257 ps against the base's
  60; and 20 ps at the sequencer's acknowledgment registers, whose response
  decode the retry taps. The sign-off constraints do not hold it.
- A late layout routes only the nets whose pins changed. A spare's input
  takes a copy of its base signal where the base's repair buffered it: by
  slack in a tree of more than eight copies, such as the reset's, whose root
  net, loaded with new inputs, slowed every reset path by 30 to 50 ps, and
  otherwise the copy whose signal arrives first. A spare gate that drives
  more than ten loads for each unit of its drive, or a base gate that gains
  more than four spare gate loads, hands them to free spare buffers, split
  into parts of at most eight by halving their box. An input port that the
  base left unread and a change reads meets a spare buffer before its
  loads, as every port of the base meets one. Where a path then misses
  setup (below 10 ps in the slice, whose sign-off read 3 ps below the
  layout's own report, and 5 ps in the top), its spares are moved to free
  SLVT spares of the same function nearby, and a base net on it hands its
  spare side loads to a buffer by its driver. Where an endpoint misses hold
  at the slow or fast corner, a free spare buffer is put ahead of it. All of
  this is rewiring only.

Commit retry
~~~~~~~~~~~~

In the late revision a RETRY on a commit means that the target has not
carried out the commit. The barrier must not complete, and the same commit
must go to the target again.

- In the slice, the pending matrix's acknowledgment decode treats a commit
  with status RETRY as a clear of nothing. The column's issued and pending
  bits stay set, no row is failed, and the issue selection goes on seeing the
  column in flight, so the slice sends no second marker. The same decode
  gives a one-cycle event that sets the new sticky bit ``COMMIT_RETRY``. The
  decode needs ``ack_status[1]``, so its pin register comes back.
- In the sequencer, a commit response with RETRY empties the entry's
  in-flight set as any response does, but a new term (``released``) keeps the
  answered slices in the joined set. They wait again, together with any slice
  that joined after the grant, and the entry is eligible in the next cycle.
  The offer, the channel arbiter and the merge at the grant are unchanged,
  and no flop is added. The acknowledgment with status 10 goes to the same
  slices as in the base revision.
- A slice that joins the entry while the commit is being retried goes with
  the next request, because the set is taken at the grant. This is safe for
  the same reason as the base merge. A commit marker leaves its slice only
  after that slice's flush for the target was answered, so any commit granted
  after the marker joined covers the slice's data.
- The sequencer does not see the rows' failed bits, so a commit in flight
  for a row that an ERROR on another target has failed is sent again after a
  RETRY like any other. The failed bit stops only new markers, and the answer
  to the re-sent commit clears the cell as usual.
- We set no bound on the number of retries, because a count would need state
  per target and an end that the requirements do not define. Software sees a
  target that answers RETRY for ever by ``COMMIT_RETRY`` and by an
  ``OPEN_COUNT`` that does not fall. Other targets go on.
- A RETRY on a flush keeps its base meaning, because the requirements change
  only the commit. The consequence stays a known limit.

We keep the re-send in the sequencer rather than in the slice. A slice that
cleared its issued bits and kept the pending ones would issue a new marker,
which goes through the release port and the centre queue behind any store
released since, once per slice and retry, and the sequencer would merge the
markers again. The sequencer's re-send is one request at the earliest time
that the interface note gives, costs no flop because the joined set already
holds the slices, and leaves the slice's one-in-flight rule and the marker
path as they are. Had the frozen sequencer moved its waiting slices into the
in-flight set at the grant, the re-send would have had to copy 256 commit
bits back, which is more than the 150 cells that the top may take.

Barrier watermark
~~~~~~~~~~~~~~~~~

Software can limit the barrier-table rows that a slice uses. A barrier that
needs a row, that is one whose stream entry has a non-empty mask (rule 2),
waits at the intake while ``OPEN_COUNT`` is not below ``WATERMARK``. The
register's width, reset and stored values and the exact cycle rule are in the
interface note, section Barrier watermark.

- ``WATERMARK`` is six flops in the slice registers, reset to
  ``OPEN_BARRIERS`` and loaded from bits 5:0 of the registered write data.
  The configuration pin register keeps bits 5:0 of ``cfg_wdata`` in place of
  2:0, of which the retry patch already added bit 3.
- The intake's decide stage accepts a barrier that needs a row only when the
  barrier table offers a free row and ``OPEN_COUNT`` is below ``WATERMARK``,
  compared over six bits. The compare is registered in one flop. It takes
  the compare of the registered count as it is, one up or one down, chosen
  by the allocation and the close of the cycle, against the kept watermark
  or, in the cycle of a write, against the written value. It then equals the
  compare of the two registers in every cycle, and the decide stage's accept
  gains that flop in place of a six-bit compare. Both compares are kept
  apart in synthesis and the write picks one after them: shared behind the
  write's select, the compare put the write decode ahead of a 12-gate spare
  chain and missed by 241 ps at SS. Compared after the registers, it put
  five spare gates ahead of the pending matrix's issue fan-out and missed by
  263 ps; selected from two compare flops, it missed by 66 ps (above).
- ``OPEN_COUNT`` is a counter that adds an allocation and subtracts a close
  at the edge that ends their cycle. A barrier decided in the cycle after an
  allocation therefore already sees that row, and back-to-back barriers
  cannot both pass the compare on one count.
- A refused barrier waits at the decide stage like one that finds no free row.
  The descriptor port has no way to refuse a transfer, and dropping the
  barrier would break order. Every rule for a barrier that waits for a row
  holds unchanged, among them the one for its older row closing meanwhile.
- The compare has no special case for any value.

Cost
~~~~

The estimates in the requirements are about 100 gates and a few flops per
slice and in the sequencer for the first change, and about 60 gates and 6
flops per slice for the second. Counted from the patches and the frozen
netlists, before synthesis of the patched RTL:

======  =========  =====  ==========  ==================================================
change  where      flops  gates       item
======  =========  =====  ==========  ==================================================
1       slice      1      0           ``ack_status[1]`` pin register, which synthesis
                                      removed from the frozen slice
1       slice      0      about 10    commit RETRY decode and the column-clear mask
1       slice      1      about 7     ``COMMIT_RETRY`` sticky bit, its clear and
                                      ``STATUS[3]`` in the read mux
1       slice      1      0           ``cfg_wdata[3]`` at the pin register
1       sequencer  0      35 to 70    ``released`` term, which keeps the joined set on a
                                      commit RETRY
2       slice      6      about 14    ``WATERMARK`` register, its write enable and the
                                      0x05 decode
2       slice      0      about 6     ``WATERMARK[5:0]`` in the read mux
2       slice      2      0           ``cfg_wdata[5:4]`` at the pin register
2       slice      1      about 20    six-bit compare of the next values, registered,
                                      and the decide stage's accept
======  =========  =====  ==========  ==================================================

- Change 1 adds 3 flops and about 17 gates to the slice, and about 35 gates
  to the sequencer: one gate for each of the 32 commit entries, the status
  decode and buffers for its fan-out. It can take up to about 70 if the ECO
  script cannot reuse each entry's answered net and must gate the joined
  flops' inputs instead.
- Change 2 adds 9 flops and about 40 gates to the slice, against the 6 flops
  of the requirements' estimate. Every slice port goes straight into a flop,
  so the write data must be registered at the pins, and the frozen pin
  register keeps only bits 2:0. The compare takes one more flop. On its own,
  without change 1, the watermark would need bit 3 as well, so 10 flops.
- The slice gains 12 flops and about 57 gates in all, all of them spare
  cells, and both changes stay far inside the cells that each may use.

Tests of the late revision
~~~~~~~~~~~~~~~~~~~~~~~~~~

The testbench runs these directed cases on the late revision, as well as its
base runs with every response OK or ERROR. Each checks the rules of the
interface note, section Late-change revision, which give the expected cycles.
R1 follows the trace that the message model's late setting gives when the
slices treat a commit RETRY as a clear (see Model checking).

#. R1, retry holds the barrier. Slice 0 sends a store of stream 0 to target
   1, a barrier of stream 0 and a store of stream 0 to target 0, which is
   held. The flush of target 1 is answered OK and its commit RETRY. The held
   store must not reach the fabric. With no other traffic and credits held,
   the re-sent commit is checked against the earliest cycle of the
   interface's rule. An OK to it releases the store within the
   release-latency limit, and slice 0 reads ``COMMIT_RETRY`` = 1 and
   ``COMMIT_ERR`` = 0.
#. R2, repeated retry. As R1 with RETRY, RETRY and then OK to the commit.
   There are exactly three commit requests, and the store leaves only after
   the OK.
#. R3, error after retry. As R1 with RETRY and then ERROR. The store stays
   held until a core reset, and both ``COMMIT_RETRY`` and ``COMMIT_ERR`` are
   set.
#. R4, a slice joins the retried commit. Slices 0 and 1 each hold a store
   behind a barrier on target 1. Slice 1's commit marker joins while slice
   0's commit is in flight. After a RETRY to slice 0's commit, one commit
   request goes out for both, and its OK releases both stores. A third slice
   whose marker joins after that request's grant goes with the next one.
#. R5, stray response after a retry. The channel's credit counter is 0 from
   the RETRY until the stray response has been accepted, so the re-sent
   commit cannot be granted. A commit ERROR for the target in that time is
   dropped, sets ``UNEXPECTED`` and fails no barrier. When credits return,
   the commit is sent again two cycles after the first returned credit, and
   its OK releases the store.
#. R6, RETRY on a flush acts as OK, and the commit follows.
#. R7, RETRY on a failed row. Slice 0 sends stores of stream 0 to targets 0
   and 1, a barrier, and a store that is held. The flush of 1 is answered OK,
   the flush of 0 ERROR once the commit of 1 has been sent, and that commit
   RETRY. The commit of 1 is sent again, none of 0 is sent, the store stays
   held, and ``STATUS`` reads ``FLUSH_ERR`` and ``COMMIT_RETRY``.
#. R8, answer window. The fabric answers a commit RETRY in cycle r, ERROR in
   r + 1 and r + 2 and OK in r + 3, with the re-sent commit valid in
   r + 4. Both ERROR answers are dropped and set ``UNEXPECTED``, and the OK
   in r + 3 is taken as the answer to the re-sent commit.
#. W1, the watermark refuses. ``WATERMARK`` reads 0x18 after reset. With 1
   written and every commit answer held by the fabric, a barrier of stream 0
   after a store of stream 0 takes a row, a barrier of stream 1 after a store
   of stream 1 waits, and ``OPEN_COUNT`` reads 1. Descriptors offered back to
   back behind it are accepted until three wait, and ``desc_ready`` then
   stays 0. After a write of 2 the second barrier takes its row, its flush
   goes out, and ``OPEN_COUNT`` reads 2 while both commits are unanswered.
   A barrier with an empty mask passes while ``OPEN_COUNT`` = ``WATERMARK``.
#. W2, a close lets the waiting barrier in. As W1 without the second write.
   The first barrier's commit OK closes its row, and then the waiting barrier
   takes a row and its flush goes out.
#. W3, values out of range. Writes of 0, 0x3F, 0x40 and 0xFFFFFFC1 read back
   0, 0x3F, 0 and 1. With 0 the first barrier that needs a row waits while
   stores ahead of it pass. With 0x3F the slice takes all ``OPEN_BARRIERS``
   rows and the next barrier waits for a free row.
#. W4, lowering below ``OPEN_COUNT``. With several rows open, a write of 1
   leaves them to complete, release and close, and a new barrier waits until
   ``OPEN_COUNT`` is 0.
#. W5, back-to-back barriers at the watermark. With ``WATERMARK`` = 1 and no
   row open, stores of streams 0 and 1 and then barriers of streams 0 and 1
   are accepted in four consecutive cycles. The first barrier takes a row,
   the second waits, and ``OPEN_COUNT`` reads 1 until the first row closes.
#. W6, ``desc_ready`` behind a refused barrier. With ``WATERMARK`` = 0 and
   one barrier refused, descriptors offered with gaps between them follow
   the interface's rule for ``desc_ready``: it stays 1 with one descriptor
   waiting behind the barrier, alternates between 0 and 1 with two, and stays
   0 once three wait.

Model checking
--------------

The ordering protocol is model-checked in two Murphi models, which ``make
model`` runs outside CI.

- The message model has two slices, the sequencer, two targets, two fabric
  channels, two barriers per slice, stream aliasing and the RETRY status. A
  message that a state does not expect is an error.
- The pipeline model has one slice, cycle by cycle, with its tables, the
  append queue and the SRAM port sharing, and only the stalls and bypasses
  stated here.

The message model's constant ``RESEND`` selects the revision, and ``make
model`` runs it in both settings. In the late setting a commit RETRY leaves
the slices' cells, the slices join the sequencer's waiting set again, and the
target has not committed. The model keeps waiting and in-flight sets apart
and moves the retried slices back. The RTL keeps them in its joined set and
only empties the in-flight set, which gives the same waiting slices in the
same step, so the order of events is the same. Every flush there is answered OK, because flushes
behave as in the base setting, and up to two commit responses per run are
not OK, so a RETRY can be followed by a second RETRY or by an ERROR. The
pipeline model needs no late setting. To the slice, a commit RETRY changes no
cell, which is the same as an acknowledgment that has not yet come, and the
model's free acknowledgment delay covers that. A barrier refused by the
watermark waits at the intake like one that finds no free row, which the
model has.

Both check ownership (no cell or row is held by two owners, no entry is freed
twice), data (every held store is released once with its own record), order
(the rules above) and deadlock. Any counterexample becomes a testbench case.
The table comes from one ``make model`` run on 4 threads (Rumur 2025.02.02)
on a machine shared with other jobs, so the times vary between runs.

============  ==========  ========  ======  =================================================
model         states      run time  result  left out to stay under 5 minutes
============  ==========  ========  ======  =================================================
message       9,339,789   159 s     pass    stream entries of their own and a third store per
                                            slice (the pipeline model has them), more than two
                                            slices or targets, two targets on one channel,
                                            centre queues deeper than two, fabric credits
                                            (grant order is free), more than one response
                                            that is not OK per run
message late  11,701,263  196 s     pass    as the message model, and flush responses that
                                            are not OK (the base setting has them), more
                                            than two commit responses that are not OK per
                                            run
pipeline      2,516,388   145 s     pass    the descriptor skid queue, registered ready and
                                            decide stage, stream aliasing, other slices, the
                                            rates, the free list and links (one list of stores
                                            per row), any size above three stores and three
                                            barriers per run, two rows, two targets, two SRAM
                                            entries, a two-entry append queue and two credits
                                            per parity, more than one response that is not OK
                                            per run
============  ==========  ========  ======  =================================================

The pipeline model found one counterexample, C1 (a store linked to a row in
the cycle in which the row closed), and rule 8 with the intake's read through
the close fixes it. After a failed row the pipeline model checks order only,
not that other streams still drain, and the message model has a single stream
entry.

The late setting found no counterexample. To see that its checks can fail, we
ran it twice with a fault put in by hand. With the slices treating a commit
RETRY as a clear of the column, as the base revision does, it stops on a held
store that reaches the fabric after the RETRY ("store passed an unfinished
barrier"). Its trace is test R1 of the late changes: a store, a barrier, a
held store, the flush answered OK and the commit RETRY, after which the
held store was released. With the retried slices left out of the sequencer's waiting
set, it finds a deadlock, because nothing sends the commit again. R1 covers
that too, since it waits for the re-sent commit.

The models had to settle the order of events that the rules leave open. The
unit sections above state each of them: the intake against a close, a barrier
waiting for a row, row allocation and close, issue selection, the
acknowledgment against issue and allocation, the walk order, the SRAM port,
the release-bus order and the sequencer's merge at the grant. For the late
revision the message model settled that retried slices join the waiting set
again, so that a re-sent commit also takes the slices that joined meanwhile.
Where the RTL chose differently from a model, the design review lists the
difference with the reason why order still holds and the test that covers
it. The late setting answers every flush OK, so a commit RETRY on a row that
a flush ERROR has failed is not model-checked. Test R7 and the reference
model's tests cover it.

The reference model is a transaction-level Python model of the whole unit.
Each of its steps takes the slices' acknowledgments, one walk step, one
descriptor and the issue, in that order, so it settles no cycle timing. It
is built with eight slices and 48 rows per slice unless a test asks for
another size. 48 is the size planned before the first synthesis, not the
delivered 24, and the model's ``WATERMARK`` resets to its own row count, so
to 48. Tests that need a full table build it with two rows. Its late
revision comes from the same patches as the RTL, with patches of its own for
the late tests, which replace the base test in which a RETRY acts as OK.
CI runs the base revision's tests (``python3 -m pytest -q model``), and the
late revision's run on the patched copy from ``make eco-src``.

Own checks
----------

Sign-off judges each level alone, with the slices as macros at the top. The
targets that span the hierarchy, and those that the command does not
measure, are held by our own checks in ``mk/checks.mk`` and
``mk/gatesim.mk``. Each reads the layouts, netlists, parasitics and sign-off
reports that the flow left in ``build/``, builds nothing, and fails on a
miss, on a missing input and on a figure that it cannot read. ``make
check-tests`` runs each layout check on a bad case in ``tests/cases`` and
expects it to fail for the reason the case was made for, and each gate-level
run carries a case of its own that must fail.

Flat timing links the top's routed netlist with the slice's netlist for all
eight instances, reads the top's SPEF and the slice's SPEF once for each
instance, and applies the top's constraints with propagated clocks. Each
corner and mode is timed in a session of its own, with that corner's
libraries alone, and reads the top's constraints as the top's own session at
that corner resolves them, so the port budgets count from the register that
sign-off picks at that corner. A negative slack passes only while its key (for example
``flat:flat_timing:func_FF_hold``) is listed in ``signoff/pending``. The
skew is the spread of the rising-edge arrival at the clock pin of every
``clk_core`` register, SRAMs included and clock gates left out, with the
derates removed, because OCV is already in the timing checks. It is
measured at SS, where the specification sets its limit, and at FF against the
same limit, since hold between the levels follows the skew there. The trunk
check reads the routed top's DEF, because the router writes a wire that
cannot keep its rule as taper without an error. The IR split
takes each level's drop from its sign-off run on the layout in place, and the
top's figure counts only if every slice draws the power of its own run.

The scan flush traces every chain from ``scan_out`` back to ``scan_in`` in
the routed netlists, checks its length, clock and scan enable, and shifts a
random pattern through all chains at once at the shift clock. The four-state
reset run starts the top from all X, applies both resets for their minimum
lengths, and requires every control output and slice handshake pin to be 0
or 1 in each of the next 256 core cycles with the data inputs at X.

=============  ==============================================  =========================
check          measured                                        limit
=============  ==============================================  =========================
flat-timing    WNS and TNS in func and shift: setup at SS      no negative slack
               and TT, hold at FF and TT
flat-skew      clock arrival spread over every register,       120 ps at each
               func, at SS and at FF
check-trunk    the trunk's spacing rule, the share of its      80% keeps the rule,
               wire that keeps it, its lengthwise layer        80% on M6
slvt-share     SLVT cells over all cells in the slice, the     28% at each
               top and the flat design
slice-fit      slice utilization at first placement and the    53 to 61% (plan 57%),
               channels between slices                         channels 12 um
pin-sides      pin edges at both levels, pin layers and the    slice M1 to M6,
               slice abstract's pin layers                     top M1 to M7
ir-split       static drop per rail from both levels'          slice 1%, top 2%,
               sign-off runs                                   sum 3%
scan-flush     every chain of both routed levels traced and    1,500 flops a chain
               flushed
reset-x        control outputs known after both resets from    no X or Z
               an all-X start (RTL and netlists)
=============  ==============================================  =========================
