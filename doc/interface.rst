Betio-POU interfaces
====================

Betio-POU sits between the queue engine, which abuts its north edge, and the
fabric pipeline on its south edge. The queue engine hands it stores and persist
barriers on eight descriptor ports, one for each slice. The unit sends stores,
flushes and commits on two credit-based fabric request channels, takes one
fabric response per cycle, and has a register port for software. The slice
(``pou_slice``) is hardened once and placed eight times, so its pins are
specified here as well as the top's.

Every port of the top and of the slice goes straight into or out of a flop.

Conventions
-----------

- A cycle is one period of ``clk_core`` (847 ps) unless the text says
  ``clk_reg``. Cycle *n* + 1 follows cycle *n*.
- On a valid/ready port a transfer happens at a rising edge at which both
  signals are 1; valid may fall again before a transfer, and nothing is then
  taken.
- ``valid`` on the release, acknowledgment, fabric request and configuration
  buses marks one transfer in that cycle. These buses have no ready. Their
  flow control is by credit or by the rules stated with each bus.
- Reserved and ignored fields are driven 0 by the unit and ignored when the
  unit receives them.

Ports of the top
----------------

``k`` is the slice number (0 to 7) and ``c`` the fabric channel (0 or 1).
Clock domain "none" marks pins that are asynchronous or static.

=========================  =====  =====  =========  ==========================================
port                       width  dir    clock      meaning
=========================  =====  =====  =========  ==========================================
``clk_core``               1      in     (clock)    core clock, 847 ps in func, 10 ns in shift
``rst_core_n``             1      in     none       core reset, active low
``clk_reg``                1      in     (clock)    register clock, 5 ns in func, 10 ns in shift
``rst_reg_n``              1      in     none       register reset, active low
``desck_valid``            1      in     clk_core   descriptor k offered
``desck_ready``            1      out    clk_core   slice k can take a descriptor
``desck_data``             128    in     clk_core   descriptor k
``fab_reqc_valid``         1      out    clk_core   fabric request on channel c
``fab_reqc_data``          128    out    clk_core   fabric request c
``fab_reqc_credit``        1      in     clk_core   one credit returned on channel c
``fab_rsp_valid``          1      in     clk_core   fabric response offered
``fab_rsp_ready``          1      out    clk_core   unit takes a response (1 out of reset)
``fab_rsp_data``           64     in     clk_core   fabric response
``reg_req``                1      in     clk_reg    register request (four-phase)
``reg_ack``                1      out    clk_reg    register acknowledgment
``reg_write``              1      in     clk_reg    1 for a write, 0 for a read
``reg_addr``               16     in     clk_reg    register number
``reg_wdata``              32     in     clk_reg    write data
``reg_rdata``              32     out    clk_reg    read data, valid while ``reg_ack`` = 1
``scan_en``                1      in     none       scan shift enable, 0 in func
``test_mode``              1      in     none       1 in scan: reset pins bypass the synchronizers
``scan_in``                72     in     see text   scan chain inputs
``scan_out``               72     out    see text   scan chain outputs
=========================  =====  =====  =========  ==========================================

Scan bits 8k to 8k + 7 are slice k's eight chains, which run on ``clk_core``.
Bits 64 to 71 are the top's own chains: bits 64 to 70 run on ``clk_core`` and
bit 71 on ``clk_reg``. In func mode ``scan_en`` and ``test_mode`` are 0 and the
``scan_in`` pins are ignored. Pin edges and the timing budgets of these ports
are in the integration notes.

Ports of the slice
------------------

The slice has one clock, ``clk_core``. Its reset pin ``rst_core_n`` is driven
by the top's reset distribution, already synchronized to ``clk_core``, and is
low for at least 32 cycles.

===================  =====  =====  ============================================
port                 width  dir    meaning
===================  =====  =====  ============================================
``clk_core``         1      in     core clock
``rst_core_n``       1      in     synchronized core reset, active low
``desc_valid``       1      in     descriptor offered (the top's ``desck_valid``)
``desc_ready``       1      out    slice can take a descriptor
``desc_data``        128    in     descriptor
``rel_valid``        1      out    release entry valid
``rel_data``         71     out    release entry (kind, target, record)
``rel_credit``       2      in     one credit returned for parity p on bit p
``ack_valid``        1      in     acknowledgment valid
``ack_kind``         1      in     0 flush, 1 commit
``ack_target``       5      in     acknowledged target
``ack_status``       2      in     00 OK, 01 ERROR, 10 RETRY, 11 as ERROR
``cfg_valid``        1      in     configuration access for this slice
``cfg_write``        1      in     1 for a write
``cfg_addr``         8      in     slice register number
``cfg_wdata``        32     in     write data
``cfg_rvalid``       1      out    answer to the access
``cfg_rdata``        32     out    read data, 0 whenever ``cfg_rvalid`` = 0
``scan_en``          1      in     scan shift enable
``scan_in``          8      in     chain inputs
``scan_out``         8      out    chain outputs
===================  =====  =====  ============================================

Descriptor
----------

``desck_data`` at the top and ``desc_data`` at the slice carry the same
128-bit descriptor.

=========  =================================================================
bits       field
=========  =================================================================
127:126    opcode: 01 STORE, 10 BARRIER, 00 and 11 reserved
125:110    stream number; the slice indexes its stream table with bits 115:110
           (stream[5:0])
109:69     reserved, ignored
68:64      target (stores only)
63:0       record (stores only): line address, buffer tag and length, opaque
           to the unit and passed unchanged to the fabric
=========  =================================================================

A barrier uses only its opcode and stream. A descriptor with a reserved
opcode is accepted (the handshake completes), counted in ``DESC_COUNT``,
dropped, and sets the slice's sticky ``BAD_DESC`` bit. It changes no stream's
state.

The queue engine sends every descriptor of a stream to the same slice. Streams
whose numbers agree in bits 5:0 share one stream-table entry and are ordered
as one stream: a barrier of either holds later stores of both. This costs
waiting, never order, and the reference model includes it.

Release bus (slice to top)
--------------------------

``rel_data`` = {kind[1:0] (70:69), target[4:0] (68:64), record[63:0] (63:0)}.
Kind is 00 STORE, 01 FLUSH, 10 COMMIT; 11 is never sent. Flush and commit
entries are markers and carry record = 0. The entry goes into the slice's
centre queue for parity target[0].

Each slice holds one credit counter per parity, reset to 6 (the depth of each
centre queue). Sending an entry of parity p takes one credit. The top pulses
``rel_credit[p]`` for one cycle each time it pops an entry from that slice's
parity-p queue, and both bits may pulse in one cycle. The slice sends at most
one entry per cycle and only for a parity whose credit count is above 0. A
returned credit may be used in the cycle after it arrives at the pin register.

Credit round trip. A credit taken by the walk in cycle n is usable again in
cycle n + 6 at the earliest: the walk takes its credit one cycle ahead of its
data (n), the release register drives the bus (n + 2), the entry is written
and is the head in n + 3, where it is granted and popped, the top's
``rel_credit`` register pulses in n + 4, the slice's pin register holds it in
n + 5, and the walk's registered permission counts it for n + 6. The walk also
leaves the last credit of a parity to a queue entry that waits for it, which
costs one more credit while such an entry is held. The rule is: the depth of
each centre queue is at least the round trip, 6 cycles, so that a walk of one
parity leaves at one store per cycle with no contention. The depth is 6.

Acknowledgment (top to slice)
-----------------------------

``ack_valid``, ``ack_kind``, ``ack_target`` and ``ack_status`` carry at most
one acknowledgment per cycle to a slice. They are registered once at the
centre, in one register set for each slice, and again at the slice pin. The
slice takes an acknowledgment in every cycle, back to back, and never loses
one. A slice receives an acknowledgment only for a (kind, target) on which it
has a marker in flight; the status values are described under Statuses. An
acknowledgment may come in any cycle after the one in which its marker was
valid on the release bus.

Fabric request
--------------

``fab_reqc_data`` = {kind[1:0] (127:126), target[4:0] (125:121), 57'b0
(120:64), record[63:0] (63:0)}. Kind is 00 STORE, 01 FLUSH or 10 COMMIT. Flush
and commit requests carry record = 0. A request to target t always goes on
channel t[0] (t mod 2).

``fab_reqc_valid`` is 1 for exactly one cycle per request, at most one request
per channel per cycle. The unit sends a request only while it holds a credit
for that channel. Its credit counter for each channel is 6 bits wide, is 0
after a core reset, and counts one up for each cycle in which
``fab_reqc_credit`` = 1 and one down for each request sent. A credit and a
request in the same cycle leave it unchanged. A credit returned in cycle n can
carry a request that is valid at ``fab_reqc`` in cycle n + 2 at the earliest.
The fabric returns at most 32 credits per channel beyond the requests that it
has received (its receive buffer), so the counter never passes 32.

Stores are posted: the fabric returns no response for a store. Every flush
and every commit gets exactly one response.

Fabric response
---------------

``fab_rsp_data`` = {kind[1:0] (63:62), target[4:0] (61:57), status[1:0]
(56:55), 55 bits ignored (54:0)}. Kind is 01 for a flush and 10 for a commit.

``fab_rsp_ready`` comes from a flop and is 1 in every cycle in which the core
domain is out of reset, so the unit accepts one response per cycle. The
fabric may hold ``fab_rsp_valid`` at 1 for back-to-back responses.

A response matches the request in flight for its (kind, target); at most one
exists, because the sequencer keeps at most one flush and one commit in
flight per target. The unit drops a response whose (kind, target) has no
request in flight, and a response with kind 00 or 11, and sets the top's
sticky ``UNEXPECTED`` bit. Every accepted response, dropped or not, counts in
``RSP_COUNT``.

Statuses
--------

====  ========  =================================================================
code  name      effect (base revision)
====  ========  =================================================================
00    OK        The target is done for this kind in every barrier that had it
                issued.
01    ERROR     As OK for the issued cells, and every barrier that had one of them
                issued is marked failed. A failed barrier issues no further
                flushes or commits, never completes, and holds its stores and every
                later store of its stream until a core reset. The slice's sticky
                ``FLUSH_ERR`` or ``COMMIT_ERR`` bit is set.
10    RETRY     Acts as OK. The late revision changes this for a commit only
                (see Commit retry).
11    reserved  Treated exactly as ERROR; the top forwards it to the slices as 01.
====  ========  =================================================================

The response's status goes, unchanged except for 11, to every slice of the
merged request and to no other slice. The late revision gives RETRY on a
commit its own meaning (see Late-change revision).

Register port
-------------

The register port runs on ``clk_reg`` with a four-phase handshake:

#. The master raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
   ``reg_wdata`` stable. They stay stable until ``reg_ack`` rises.
#. The unit carries out the access and raises ``reg_ack``. For a read,
   ``reg_rdata`` holds the data from that edge until ``reg_ack`` falls. For a
   write it holds 0.
#. The master lowers ``reg_req``.
#. The unit lowers ``reg_ack``. Only then may the master raise ``reg_req``
   again.

``reg_ack`` and ``reg_rdata`` come from flops. ``reg_rdata`` has no reset and
is valid only while ``reg_ack`` = 1. With neither domain in reset and both
clocks at their func periods, ``reg_ack`` rises within 16 ``clk_reg`` cycles
of ``reg_req`` and falls within 8 ``clk_reg`` cycles of ``reg_req`` falling,
and a testbench may treat a longer wait as an error. An access to slice 7,
the farthest, spends about 25 ``clk_core`` cycles in the core domain, so the
bound does not hold in shift mode, where both clocks run at 10 ns.

``reg_addr`` is a register number (one 32-bit register each), not a byte
address.

===============  ==============  ================================================
reg_addr[15:12]  reg_addr[11:8]  target of the access
===============  ==============  ================================================
0                0 to 7          slice k = reg_addr[11:8], register reg_addr[7:0]
0                8               top register reg_addr[7:0]
0                9 to 15         unmapped
1 to 15          any             unmapped
===============  ==============  ================================================

An unmapped access, and an access to an unmapped register of a slice or of
the top, reads 0, ignores its write data, and is acknowledged like any other.

Configuration bus (slice pins)
------------------------------

The top carries register accesses to the slices on a registered chain in the
corridor, with one tap for each slice and one for the centre. The tap of slice
k gives the slice ``cfg_valid`` for one cycle only for an access whose unit
number is k, with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` valid in the
same cycle. At most one access is in flight on the whole bus, so after
``cfg_valid`` in cycle n the next ``cfg_valid`` comes in cycle n + 3 at the
earliest.

If ``cfg_valid`` is 1 at the slice pins in cycle n, the slice drives
``cfg_rvalid`` = 1 in cycle n + 2 and at no other time. ``cfg_rdata`` then
holds the read data, or 0 for a write or an unmapped register, and it is 0 in
every cycle in which ``cfg_rvalid`` = 0, so the chain can OR the answers. A
write takes effect at the edge that ends cycle n + 1, the edge at which
``cfg_rvalid`` is registered.

Slice registers
---------------

Each slice has the same map, reached at reg_addr = 0xk00 + cfg_addr.

=======  ==========  ======  ==========  ==================================================
cfg      name        access  reset       meaning
=======  ==========  ======  ==========  ==================================================
0x00     CTRL        RW      0x00000001  bit 0 ENABLE: while 0 the slice holds
                                         ``desc_ready`` at 0. Other bits read 0.
0x01     STATUS      W1C     0x00000000  sticky bits: 0 FLUSH_ERR, 1 COMMIT_ERR,
                                         2 BAD_DESC. Writing 1 clears a bit.
0x02     OPEN_COUNT  RO      0x00000000  barrier-table rows in use (0 to OPEN_BARRIERS)
0x03     HELD_COUNT  RO      0x00000000  held stores, in the SRAMs or the append queue
                                         (0 to 256)
0x04     DESC_COUNT  RO      0x00000000  descriptors accepted, all opcodes, wraps at 2^32
0x05     reserved    RO      0x00000000  reads 0, writes ignored (WATERMARK in the late
                                         revision)
0x06     PARAMS      RO      see text    [7:0] OPEN_BARRIERS, [15:8] 64 (stream entries),
                                         [31:16] 0
others   unmapped    RO      0           reads 0, writes ignored
=======  ==========  ======  ==========  ==================================================

PARAMS reads 0x00004018 with the delivered ``OPEN_BARRIERS`` of 24. Its bits
23:16 would hold the slice number, which the slice does not know, so they
read 0.

Top registers
-------------

Reached at reg_addr = 0x0800 + register.

=======  ==========  ======  ==========  ==================================================
reg      name        access  reset       meaning
=======  ==========  ======  ==========  ==================================================
0x00     STATUS      W1C     0x00000000  bit 0 UNEXPECTED: a response was dropped
0x01     CREDIT0     RO      0x00000000  [5:0] fabric credits held on channel 0
0x02     CREDIT1     RO      0x00000000  [5:0] fabric credits held on channel 1
0x03     RSP_COUNT   RO      0x00000000  responses accepted, wraps at 2^32
others   unmapped    RO      0           reads 0, writes ignored
=======  ==========  ======  ==========  ==================================================

All registers of the top and the slices are in the core domain and take their
reset values from ``rst_core_n``. A register-domain reset changes none of
them.

Ordering seen at the ports
--------------------------

The testbench and the reference model check these rules. They follow from the
ordering rules in the specification.

- A store of a stream with no open barrier passes to the fabric without
  waiting for any response.
- A store is held when its stream has an open barrier as the store is decided
  at the head of the slice's intake; one that waits there until that barrier
  has closed passes. A held store leaves only after every barrier of its
  stream that arrived before it has completed, that is, after each target in
  each such barrier's mask has had its flush and then its commit answered with
  OK (or RETRY, except on a commit in the late revision). A barrier's mask is
  the set of targets of every store of its stream since the previous barrier,
  held stores included. Streams that share a stream-table entry count as one
  stream here.
- A barrier whose mask is empty has no effect.
- The flush of target t for a barrier leaves on channel t[0] after every
  store to t that the barrier covers. Its commit leaves only after the
  flush's response.
- Stores of one stream to one target leave the fabric in arrival order.
  Other stores are in no fixed order.
- After a barrier completes, its held stores leave in arrival order on each
  channel, at most one store per cycle for the slice. Held stores of two
  completed barriers (always of different stream entries) may interleave.
- With no contention (credits held, empty queues, no walk in progress), the
  first held store of a completed barrier is valid at ``fab_reqc`` at most 12
  cycles after the freeing commit response was accepted (planned 8). The
  count is the number of rising edges from the edge that accepts the
  response to the first edge at which the store is valid.
- The unit sends at most one flush and one commit in flight per target. It
  sends a flush or commit request for a target only if some open barrier
  needs it.

Flow control and rates
----------------------

=====================  =====================================================================
port                   flow control
=====================  =====================================================================
descriptor k           ``desck_ready`` from a flop. Falls when the slice cannot take a
                       further descriptor of any opcode: a barrier with a non-empty mask
                       waits for a free row, a held store for an SRAM entry or append-
                       queue slot, a passed store for the release port, or ENABLE = 0.
                       Descriptors are handled strictly in arrival order per slice, so a
                       waiting descriptor holds back the ones behind it. The exact rule
                       follows the table. One per cycle in bursts, 0.5 per cycle
                       sustained when every store is held.
release bus            credits per parity per slice (see Release bus), returned on
                       ``rel_credit``
acknowledgment         none; the slice takes one per cycle
fabric request c       credits from ``fab_reqc_credit``, 0 after reset, at most 32
fabric response        ``fab_rsp_ready`` = 1 whenever the core domain is out of reset
register port          four-phase handshake
configuration bus      one access in flight; answer two cycles after ``cfg_valid``
=====================  =====================================================================

``desck_ready`` is registered and follows the room in the slice's
three-entry skid queue, which holds the accepted descriptors behind the head
of the intake, where a descriptor is decided. It does not count cycles. Let
q(n) be the number of descriptors accepted at or before the edge that starts
cycle n that have not moved to the head by the edge that ends cycle n. Then
``desck_ready`` is 1 in cycle n + 1 exactly when ``CTRL.ENABLE`` is 1 in
cycle n and q(n), plus 1 if ``desck_ready`` is 1 in cycle n, is at most 2.
Behind a descriptor that waits at the head, ``desck_ready`` therefore stays 1
while at most one descriptor waits behind it, and is 0 for good once three
do. With exactly two waiting it alternates between 0 and 1 until a third is
accepted. Offered back to back, three descriptors are accepted behind a
waiting one and ``desck_ready`` is 0 from the cycle after the third. None of
them passes the waiting one.

The two channels together carry up to two requests per cycle. Because a
target is tied to one channel, two per cycle needs traffic to both even and
odd targets. A single hot target, or even targets only, gives at most one per
cycle. Each slice holds at most 256 held stores, those in the append queue
included, because a held store takes its SRAM entry when it is accepted.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - Two slices' markers for one (kind, target) in one cycle
     - Both join the sequencer's waiting set and are merged into one fabric
       request. Its response goes to both slices.
   * - A marker arrives while a request for its (kind, target) is in flight
     - It waits. The next request for that (kind, target), sent after the
       response, includes it.
   * - A marker arrives while a merged request waits for its channel grant
     - It joins that request, because the set of slices is taken at the grant. A
       marker that joins in the grant cycle or later waits for the next request.
   * - A marker of a slice that is already waiting or in flight on that (kind,
       target)
     - Cannot happen, because a slice has at most one flush and one commit in
       flight per target.
   * - A flush and a commit to one target, for different barriers
     - Both may be in flight at once. Their order on the channel and the order
       of their responses are free.
   * - Several (kind, target) waiting on one channel
     - The sequencer offers one at a time, in round robin. The order is free.
   * - Store heads of several slices and a merged request on one channel in
       one cycle
     - One grant per channel per cycle, and only with a fabric credit held.
       The nine requesters are served in round robin. The order is free.
   * - Markers for several barriers of one slice on one target
     - The slice sends one marker. Every pending cell of that column whose row
       may issue becomes issued, and one acknowledgment clears them all.
   * - Several columns of one slice ready to issue in one cycle
     - One marker per cycle. The order is free (the slice goes round robin
       over the 64 columns).
   * - A walked store, passed stores and markers of one slice for the release
       bus
     - A walked store goes in the cycle after its read, ahead of any passed
       store or marker that waits. Passed stores and markers of one parity
       keep the order in which they were decided, the store first when both
       come in one cycle. The order between parities is free.
   * - An acknowledgment for (kind, t) in the cycle in which the slice would
       issue on (kind, t)
     - The acknowledgment clears the issued cells first. No cell of that column
       issues in that cycle. Cells left pending issue together at the earliest
       in the next cycle.
   * - An acknowledgment for (kind, t) while some cells of that column are
       pending but not issued
     - Only issued cells are cleared. The others are untouched and issue after
       it.
   * - Back-to-back acknowledgments to one target
     - Each is applied in its own cycle. None is lost.
   * - An acknowledgment for (kind, t) in the cycle in which a new barrier
       with t in its mask takes a row
     - The new row's cell is not issued, so the acknowledgment leaves it
       pending. It issues later.
   * - An ERROR acknowledgment for a barrier that has another cell in flight
     - The barrier is failed at once. The other cell's acknowledgment still
       clears that cell, and the barrier issues nothing more.
   * - A flush acknowledgment and the commit of the same row and target
     - The commit cell issues at the earliest in the cycle after its flush cell
       cleared.
   * - A store arrives for a barrier whose list is being walked
     - It is appended behind the list's tail and released by the same walk in
       arrival order. The barrier closes only when its list is empty and the
       append queue holds none of its stores.
   * - Walk and append want the SRAMs in one cycle
     - The walk has priority. The append waits in the append queue.
   * - An SRAM entry freed by the walk
     - It may be taken by a later held store. Its write reaches the SRAM after
       the walk's read of that entry.
   * - A store arrives in the cycle in which its stream's last open barrier
       closes
     - The order is free: the slice passes it, or holds it and keeps the
       barrier open until the store has been walked. It is never linked to a
       barrier that closes. Either way it leaves after every earlier store of
       its stream.
   * - A barrier arrives, or waits for a free row, in the cycle in which its
       stream's newest open barrier closes
     - Its row starts with its older-open bit clear and never waits for the
       closing barrier. It may take the row that the close freed.
   * - A barrier-table row freed by a close
     - It may be taken by a new barrier, at the earliest in the second cycle
       after the close.
   * - Several barriers complete in one cycle
     - The walk order is free. Each barrier's held stores leave in arrival
       order, and stores of two barriers may interleave. One barrier closes
       per cycle.
   * - A store to be held while all 256 waiter-list entries are taken
     - It waits at the intake, and every later descriptor of the slice waits
       behind it. Each walk read frees one entry for it.
   * - A response with no request in flight for its (kind, target)
     - Dropped. It sets UNEXPECTED and counts in RSP_COUNT.
   * - A response and a new request for the same (kind, target)
     - A response accepted in cycle x is the answer to the request for its
       (kind, target) that is valid at ``fab_reqc`` in cycle x + 1 or
       earlier and not yet answered. With no such request it is dropped. No
       new request for that (kind, target) is sent while one is unanswered.
       Note that a response accepted in the cycle before its request is valid
       can only be a stray one, since the fabric has not yet received the
       request, and the unit takes it as the answer.
   * - A fabric credit and a request on one channel in one cycle
     - The counter is unchanged.
   * - Both ``rel_credit`` bits in one cycle
     - Both are counted.
   * - A sticky bit set by an event in the cycle of a write that clears it
     - The bit stays set.
   * - A counter incremented in the cycle in which it is read
     - The read may return the value before or after. The order is free.
   * - A descriptor in the cycle in which ENABLE falls
     - A descriptor is accepted exactly when ``desc_valid`` and ``desc_ready``
       are 1 at one edge, and every accepted descriptor is handled in full. For
       a write of ENABLE = 0 with ``cfg_valid`` in cycle n, ``desc_ready`` is 0
       from cycle n + 3, so it is 0 before the register port acknowledges the
       write.
   * - A register access and a reset of either domain
     - See Resets. The handshake at the register port always completes or is
       abandoned by a register-domain reset.

Resets
------

``rst_core_n`` resets the core domain: every slice, the sequencer, the
arbiter, the centre queues, the response unit, the configuration chain, and
the core side of the register-port crossing. ``rst_reg_n`` resets only the
register side of that crossing. Both are asserted asynchronously and released
synchronously. ``rst_core_n`` must stay low for at least 32 ``clk_core``
cycles and ``rst_reg_n`` for at least 4 ``clk_reg`` cycles, with both clocks
running. The specification derives both figures.

While the core domain is in reset, ``desck_ready`` and ``fab_rsp_ready`` are
0, ``fab_reqc_valid`` is 0, and no transfer is accepted. Each of these flops
falls with the logic behind it: ``fab_rsp_ready`` at the second rising edge
after ``rst_core_n`` falls, and every ``desck_ready`` and ``fab_reqc_valid``
at the third. A transfer accepted before that is lost with the rest of the
core state. The request register takes the top units' reset stage, so a
request can still go out at the first two edges; it is lost with the fabric
link. After the release, ``fab_rsp_ready`` rises at the fourth rising edge
after ``rst_core_n`` rises and every ``desck_ready`` at the fifth, or one edge
later each when the synchronizer takes one more. A core reset clears all held
stores, barriers and queued entries, sets every fabric credit counter to 0 and
every slice's release credits to their reset value (see Release bus), and
resets every register of the maps above. The SRAM contents are not cleared and
are never read before being written again.

A core reset in the middle of a register access:

- An access whose request reaches the core side while it is in reset is
  carried out after the core domain leaves reset.
- An access that the core had started or finished when the reset came
  completes with its pre-reset result if the register side had already taken
  the core's acknowledgment. Otherwise it is carried out again after the
  reset, because the register side holds its request until it is
  acknowledged. A write is thus carried out at least once, and its effect is
  lost to the reset only if the register port acknowledged it before the core
  domain left reset. A read returns either the value before the reset or the
  value after it.
- The handshake at the register port always completes.

A register-domain reset alone:

- ``reg_ack`` falls, or stays low, and the register port accepts nothing
  while it lasts. The access in progress is abandoned at the port. The core
  side finishes any access it had started, so a write may or may not have
  taken effect.
- After the reset, the unit starts no new access toward the core domain until
  the core side's acknowledgment of the abandoned access has fallen. An access
  whose ``reg_req`` is high when the reset ends is then carried out normally.
- Nothing else changes: traffic, registers and credits are untouched.

The fabric link is reset with ``rst_core_n``. The integration notes give the
fabric's part: no credit until every response from before the reset has been
received and discarded or can no longer arrive, and no credit before the
fabric has seen ``fab_rsp_ready`` high. A response from before the reset that
reaches the unit after it is dropped as unexpected and sets UNEXPECTED.

Late-change revision
--------------------

The unit is delivered in two revisions. The rest of this note describes the
base revision. The late revision is the base revision with the two changes
below, and all that they do not change is the same in both. After a core
reset, slice register 0x05 reads 0 in the base revision and
``OPEN_BARRIERS`` in the late revision, so software can tell them apart.

Slice registers of the late revision that differ from the base revision:

=======  ==========  ======  ==========  ==================================================
cfg      name        access  reset       meaning
=======  ==========  ======  ==========  ==================================================
0x01     STATUS      W1C     0x00000000  sticky bits 0 to 2 as in the base revision, and
                                         3 COMMIT_RETRY: a commit acknowledgment with
                                         RETRY reached the slice. Writing 1 clears a bit.
0x05     WATERMARK   RW      0x00000018  [5:0] limit on open barrier-table rows, reset to
                                         ``OPEN_BARRIERS`` (24). [31:6] read 0 and are
                                         ignored on a write.
=======  ==========  ======  ==========  ==================================================

Commit retry
~~~~~~~~~~~~

In the late revision a RETRY response to a commit means that the target has
not carried out the commit. The barriers that wait on it stay open and the
unit sends the commit again.

- The acknowledgment, with status 10, goes to every slice of the answered
  request in the same cycles as any other status. The slice leaves each cell
  of that commit column as it was, pending and issued, so no barrier that
  waits on the commit completes and none is failed. Its later barriers that
  need a commit to that target wait, as they do while any commit is in
  flight. ``COMMIT_RETRY`` is set at the edge at which ``COMMIT_ERR`` would be
  set for an ERROR, that is the one that ends the cycle after ``ack_valid``
  at the slice pins. No other status bit is set.
- At the top, the answered request is no longer in flight, and its slices
  wait on that commit again together with any slice that has joined it since.
  The unit sends the commit again as one request for every slice that waits
  on it at the grant, by the base rule for a marker that arrives while a
  merged request waits for its grant (Where requests meet).
- Each RETRY to a commit is followed by exactly one new request for it,
  whatever the failed bits of the barriers that wait on it, and the unit sets
  no bound on the number of retries. A failed barrier issues no new flushes
  or commits (Statuses), but a commit already in flight for it is sent again
  after a RETRY like any other, and the answer to the re-sent commit clears
  its cell.
- The re-sent commit asks for its channel like any waiting request, with a
  fabric credit and in round robin with the channel's other requests. If the
  RETRY is accepted at ``fab_rsp`` in cycle r, ``fab_reqc_valid`` is 1 for
  the re-sent commit in cycle r + 4 at the earliest. It is exactly r + 4 when
  the channel's credit counter is above 0 in cycle r + 3 (a credit held, or
  one returned by cycle r + 2) and no other request of the channel (a store
  at a centre-queue head, or another flush or commit) waits in cycles r + 2
  and r + 3. Otherwise it goes later, and its order against the other
  requests is free.
- Let v be the cycle in which the re-sent commit is valid at ``fab_reqc``. A
  commit response for that target accepted in cycles r + 1 to v − 2 finds no
  commit in flight, is dropped and sets ``UNEXPECTED``. One accepted in
  v − 1 or later is the answer to the re-sent commit, by the base rule for a
  response and a new request (Where requests meet).
- An OK or ERROR to a re-sent commit acts as in the base revision on every
  slice of that request, whether or not the slice had a RETRY before.
  ``COMMIT_RETRY`` stays set until software clears it.
- A RETRY to a flush keeps its base meaning (Statuses).
- The release latency counts from the response that completes the barrier,
  which is the OK to the last re-sent commit.

Barrier watermark
~~~~~~~~~~~~~~~~~

In the late revision ``WATERMARK`` limits the rows that new barriers may
take. A barrier needs a row when its stream entry's mask is non-empty as it
is decided, that is when a store of its stream entry has arrived since the
entry's last barrier that took a row. Only such a barrier can be refused. A
barrier with an empty mask, a store and a descriptor with a reserved opcode
never are, though they wait behind a refused barrier.

- ``OPEN_COUNT`` counts every row taken and not yet closed, failed rows
  included. A row taken in cycle c counts from cycle c + 1, and a row closed
  in cycle c no longer counts from cycle c + 1. A close and an allocation in
  one cycle leave it unchanged.
- A row is available in cycle c when it was free at the start of cycle c − 1
  and no barrier took it in c − 1. A row closed in cycle c is thus available
  from c + 2, as in the base revision.
- A barrier that needs a row is tried in every cycle in which it is at the
  head of the slice's intake. It takes a row in exactly those cycles in which
  a row is available and ``OPEN_COUNT``, as it stands at the start of the
  cycle, is below ``WATERMARK``. In every other cycle it is refused and tried
  again in the next. No allocation therefore takes ``OPEN_COUNT`` above the
  ``WATERMARK`` in force in its cycle, even for back-to-back barriers.
- A refused barrier has already been accepted at the descriptor port. It
  waits at the head of the slice's intake exactly as a barrier that finds no
  free row, and every rule of this note for such a barrier holds for it,
  among them the rule for ``desck_ready`` (Flow control and rates). No later
  descriptor of the slice passes it.
- A close lowers ``OPEN_COUNT`` from the next cycle, so a barrier refused in
  the cycle of a close takes a row in the next cycle if another row is
  available then.
- A ``WATERMARK`` at or below ``OPEN_COUNT`` leaves the open rows alone. They
  complete, release their stores and close as in the base revision.
- Every value is stored as written. Values from ``OPEN_BARRIERS`` to 63 set
  no limit beyond the table's size. A value of 0 refuses every barrier that
  needs a row, until a larger value is written or the core domain is reset.
  A write of 64 stores 0, because bits 31:6 are ignored.

Timing of a write at the slice pins. If ``cfg_valid`` is 1 in cycle n for a
write of ``WATERMARK``, the new value takes effect at the edge that ends cycle
n + 1, by the rule of the configuration bus. A barrier is checked against the
old value up to cycle n + 1 and against the new one from cycle n + 2. A
barrier accepted at the descriptor port in cycle a is first checked in cycle
a + 3 when nothing waits ahead of it in the slice, and otherwise in the
cycle after the descriptor ahead of it leaves the intake. At the top, every
barrier accepted after the register port has acknowledged the write is checked
against the new value, and one accepted while the write is on its way may be
checked against either value.
