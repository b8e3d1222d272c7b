Betio-POU design review
=======================

The plan of Betio-POU was reviewed before design work by working concrete
cases through it: ordering, limits and mode changes, and the budgets. Rows R1
to R17 come from the first review and S1 to S5 from the second. Each fault is
fixed in the specification, and the last column names the testbench run, flow
run or check that covers it. Testbench runs are workload, latency,
held_stream, held_rate, burst, walk_parity, held_stall, ordering,
ordering_rows, status, limits, resets, reset_transfer and registers. Counterexamples found by the message and
pipeline models become ordering cases.

Rows L1 to L5 come from the first full pass through layout and sign-off, L6
to L11 from the closure pass that followed it, L12 to L14 from the clean
``make signoff`` and the late top, and L15 to L17 from held-store streams
after release 1.1.

Row C1 is the pipeline model's counterexample. Rows M1 to M6 are places where
the RTL settles an order of events differently from the models, or has a
stage that the models leave out. None of them breaks an ordering rule, but
the RTL's own choice is not model-checked, so each names the run that
exercises it.

.. list-table::
   :header-rows: 1
   :widths: 5 9 36 34 16

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - R1
     - serious
     - A flush to target 6 reaches the sequencer while a store to 6 that it
       covers still waits in the centre queue (eight slices on channel 0, or
       no credit). The flush is granted first and the barrier completes
       without the store.
     - Flushes and commits travel as markers through the slice's centre queue
       for their parity and join the sequencer only from the queue head.
     - ordering run (all slices on even targets, credits withheld); message
       model
   * - R2
     - serious
     - Store to 3, barrier B0 {3}, barrier B1 with an empty mask, then a
       store held behind B1. B1 clears at once and releases the store before
       B0 is acknowledged. Stream aliasing gives the same case, and held
       stores missing from the mask give another.
     - A barrier completes only with no older barrier of its stream open.
       Held stores' targets join the mask. An empty barrier has no effect
       (S4).
     - ordering run (back-to-back barriers, aliased streams, epochs of held
       stores only); pipeline model
   * - R3
     - serious
     - Row 3's flush to 4 is in flight and row 7 also needs 4. One flop per
       cell cannot tell them apart, so the acknowledgment clears row 7 too
       early or not at all.
     - An issued bit beside each pending bit. An acknowledgment clears only
       issued cells. The flops are counted in the slice area.
     - ordering_rows run (two streams on one target, back-to-back
       acknowledgments); pipeline model
   * - R4
     - serious
     - A barrier names row 0 as its older barrier. Row 0 closes and is taken
       by a later barrier of the same stream, which then waits for the first.
       The stream deadlocks.
     - An older-open bit per row, cleared by the closing row, replaces the
       row number.
     - ordering_rows run (row reuse within one stream); pipeline model
   * - R5
     - serious
     - A flush acknowledgment held by the fabric across a core reset matches
       a new flush to the same target. Credits returned during the reset are
       lost or counted twice.
     - The fabric link is reset with ``rst_core_n``. Credits start at zero and
       are returned after the reset.
     - resets run
   * - R6
     - serious
     - About 10,000 scan flops per slice do not fit the first 4,100 um2 slice
       area, which would start near 67% utilization.
     - Slice area derived from the flop count. ``OPEN_BARRIERS`` and the
       outline are set by the first synthesis.
     - first synthesis count
   * - R7
     - moderate
     - A walk of 120 held stores holds the SRAMs for 120 cycles, and the
       intake stalls every stream behind a one-entry skid.
     - An 8-entry append queue in front of the SRAMs. Passed stores and
       barriers never wait for them. 0.5 held stores per cycle is the stated
       rate when every store is held.
     - burst run
   * - R8
     - moderate
     - Ready flops reset two or three cycles after the logic behind them, so
       ports accept transfers that the reset then wipes.
     - Every ready and acknowledge flop takes the same reset stage as its
       logic. Minimum reset lengths are given in cycles.
     - resets run (minimum lengths, alone and together, access in the first
       cycle after)
   * - R9
     - moderate
     - A core reset while the register side waits: acknowledgment and read
       data change on the same edge, and the register side can sample a
       changing value.
     - Four-phase crossing, each side sees the other's reset, captured data
       have no reset, and the outcome of each case is specified.
     - reset_transfer run (each cycle of a register transfer); registers run
   * - R10
     - moderate
     - With ``scan_en`` at 1 in the flow, every clock gate is forced open and
       gated registers are neither timed nor hold-repaired in shift.
     - The flow's constraints leave ``scan_en`` and ``test_mode`` free. Only
       the sign-off modes set them.
     - placed timing (shift mode, hold at FF)
   * - R11
     - moderate
     - A register behind a closed clock gate misses the synchronous reset,
       and the walker replays a stale list after the reset.
     - The synchronous reset is ORed into every clock gate's enable.
     - four-state reset run; resets run
   * - R12
     - moderate
     - The configuration master at the west end is about 900 um from slice
       7, and per-slice return wires add 165 tracks at the densest cut.
     - A registered chain with one tap per slice, read data ORed at each hop.
     - placed timing; global-route congestion
   * - R13
     - moderate
     - The walker releases one store per cycle, so the sixth store of one list
       leaves at cycle 13 and the latency figure fails by definition.
     - The 12-cycle limit binds the first store of a walk. The rest follow one
       per cycle. The latency run holds one store per barrier.
     - latency run
   * - R14
     - moderate
     - The top's registers matched only the slice's insertion delay and missed
       the trunk's 170 ps, so they were clocked over 120 ps early.
     - Top branches match the trunk plus the slice's insertion delay at every
       corner.
     - flat skew script
   * - R15
     - minor
     - M4 wires cost 0.55 to 0.73 ps/um at SS, not 0.4, and most corridor
       tracks are M4.
     - Wire budgets at 0.6 ps/um on M4, 300 ps to the farthest slice, within
       one cycle. Outer slices' buses on M6.
     - placed timing
   * - R16
     - minor
     - One hot target, or even targets only, give one request per cycle,
       because a target is tied to one channel.
     - The limit is stated in the specification. The workload spreads targets
       over all 32.
     - workload run; limits run
   * - R17
     - minor
     - All scan ports on the east edge send slices 0 to 3's chains through
       the corridor cut next to the centre.
     - Chains of slices 0 to 3 on the west edge, slices 4 to 7 on the east.
     - pin-side check
   * - S1
     - serious
     - The sequencer matches a response by target and kind only, so a late
       acknowledgment from before a core reset can complete a new barrier.
     - The fabric returns no credit after a reset until every response to a
       request from before it has been received and discarded or can no
       longer arrive. The testbench's fabric model keeps this rule.
     - resets run
   * - S2
     - serious
     - The fabric leaves reset first and returns its initial credits while
       the unit is still in reset, where they are lost.
     - The fabric returns its first credit only after sampling
       ``fab_rsp_ready`` high, and that flop is low throughout the unit's
       reset.
     - resets run
   * - S3
     - serious
     - An ERROR acknowledgment clears the column, the row completes, and its
       stores are released although their earlier data is not persistent.
     - A failed bit per row, set when ERROR acknowledges one of its issued
       cells. A failed row issues no more and never completes, and its stores
       and every later store of its stream stay held until a core reset. The
       sticky error bit stays for software.
     - status run
   * - S4
     - moderate
     - A chain of barriers with no stores between them takes a row each, and
       the release after the freeing acknowledgment passes the 12-cycle limit.
     - A barrier with an empty mask takes no row and has no effect.
     - latency run (a chain of empty barriers)
   * - S5
     - moderate
     - The top's IR-drop analysis has no load for the eight slices, so it
       passes without their current.
     - Each ``pou_slice`` instance gets the slice's full-load SS power, SRAMs
       included, from the workload run, at its M6 supply pins. The analysis
       fails if that power is missing. It is not built yet and comes with the
       first routed top.
     - IR analysis
   * - C1
     - serious
     - Stream 0 has one open row whose last held store has just been walked.
       In the cycle in which the row closes, a store of stream 0 reaches the
       intake, is held and queued for that row. The row is freed, and the
       store is lost or linked behind whichever barrier takes the row next.
     - The intake reads the stream table as after a close in the same cycle,
       so the store passes. A store is never linked to a row that closes
       (plan, rule 8 and Intake). The RTL adds a second way (M1).
     - pipeline model; ``test_store_in_the_closing_step_passes`` in
       ``model/test_pou_ref.py``; ordering_rows run (close race over 20
       arrival cycles on every slice, and the row sweep)
   * - M1
     - moderate
     - The RTL's intake has a decide stage that the pipeline model lacks. A
       store already decided to be held, whose row becomes closable, keeps
       the row open until the store is in the append queue, and is released
       by a later walk. The model has the store pass instead.
     - None in the RTL: both outcomes keep every ordering rule, and at lookup
       the RTL reads through the close as the model does. The hold-and-block
       path is not model-checked. A decide stage in the pipeline model would
       cover it.
     - none yet (ordering runs meet closes under random traffic, but no case
       aims at that cycle)
   * - M2
     - moderate
     - A barrier waits at decide for a free row while its stream's newest row
       closes, and may then take that same row. With the older-open state
       read before the wait, it would name itself or a closed row as older
       and never issue.
     - The RTL re-reads the older row's state every cycle of the wait, and
       the allocation then sets no older-open bit and names no older row. The
       model decides from the table in the cycle of the allocation, so it
       has no such wait.
     - ``test_barrier_in_the_closing_step_with_a_full_table`` in
       ``model/test_pou_ref.py``; ordering_rows run (barriers of one stream
       wait for rows, but no case aims at the close of the newest row)
   * - M3
     - minor
     - The pipeline model walks one completed row to its end, lowest row
       first, and closes it in a walker step. The RTL continues its current
       list and otherwise picks the lowest completed row whose head store has
       a credit, so lists of two rows can interleave. Rows close in the
       barrier table, one per cycle and one cycle after the pick, and rows
       without held stores close without a walk.
     - None: two completed rows never share a stream entry, and each list
       still leaves in arrival order.
     - ordering run (credits withheld on channel 0 during walks); latency run
   * - M4
     - minor
     - On the release bus the pipeline model sends a walked store, else a
       passed store, else a marker, each as it is decided. The RTL keeps
       passed stores and markers in a queue per parity, which take turns, and
       a walked store goes ahead of anything waiting there, so it can
       overtake a passed store or marker of its own parity.
     - None: passed stores and markers of one parity keep their order in
       both, the order between parities is free, and a walked store that
       overtakes is never of the waiting store's stream entry and only adds
       to what a marker covers (plan, Release port).
     - ordering run (every slice on even targets, credits withheld)
   * - M5
     - minor
     - The pipeline model issues a marker in the cycle after its cell becomes
       eligible and picks flush before commit, lower target first. The RTL's
       selection takes three cycles and is round robin over the 64 columns.
     - None: the order among columns is free, round robin keeps every column
       served, and the issue is not on the release-latency path, which starts
       at the freeing commit response.
     - ordering_rows run (rows of two streams on one target); workload run
   * - M6
     - minor
     - Two resources become usable a cycle later in the RTL than in the
       models: a row freed by a close (second cycle after the close, not the
       next) and a marker's place in the sequencer's waiting set (the cycle
       after it reaches the centre-queue head, not the same one).
     - None: a later use of a freed resource only delays, and the merge is
       still taken at the grant.
     - ordering_rows run (row reuse); ordering run
   * - L1
     - moderate
     - A walk of 48 held stores to random targets leaves on the fabric at
       one per cycle only while the targets alternate in parity. A run of
       one parity waits on that parity's four centre-queue credits, whose
       round trip is longer than four cycles. From seed 3 the walk takes 54
       cycles against the burst run's bound of 52, on the RTL and on both
       netlists of both levels.
     - The centre queues are 6 deep and each slice's release credit
       counters reset to 6 (specification, Rates and release latency). The
       credit round trip is 6 cycles, so a walk of one parity with no
       contention needs 6 credits and leaves at one store per cycle.
     - burst run from seed 3 (48 stores in 48 cycles, 54 with 4-deep
       queues in slice_signoff_3); walk_parity run from seed 1 (a walk of
       48 stores to even targets and one of 48 to odd targets, each bound
       to 48 cycles, take 48 cycles each, and 70 each with 4-deep queues)
   * - L2
     - serious
     - The descriptor ports fed the slice pins straight from the north edge,
       with no buffer in the top, because the top had no rows above the
       slices. Sign-off needs a buffer at every port and failed all 1,040,
       and the bare nets missed hold at FF by up to 5.5 ps.
     - A 3.51 um port band along the north edge with five rows for the port
       buffers (plan, Placement).
     - top_signoff_1 (fails), top_route_2
   * - L3
     - moderate
     - The top's registers hang on the tree builder's tree, which is mostly
       buffers, and the slices' registers sit behind the trunk, which is
       mostly wire. No one delay chain matches both corners: the top's
       registers are clocked 42 ps after the slices' at SS and 47 ps before
       them at FF (R14).
     - The chain length that makes the larger gap smallest, hold repair at
       FF, and 30 ps of extra hold at the slice's descriptor pins, which have
       no register in the top.
     - cts_matching report of each top clock tree; flat skew check
   * - L4
     - moderate
     - In the flow's constraints the top's scan inputs had no hold check, so
       hold into the first flop of the top's own chains was never repaired.
       Sign-off's shift mode missed by up to 55 ps at SS (scan_in[67]).
     - The flow keeps shift's zero minimum delays on the scan ports.
     - top_signoff_1 (fails), top_route_2
   * - L5
     - serious
     - The stream named the slice's LEF by a relative path, which the GDS
       reader takes from the DEF's folder, so the mirrored slices 4 to 7 were
       streamed one slice width west of their places and overlapped slices
       3 to 6. Sign-off's LVS found them.
     - The stream names every LEF by its absolute path and stops when a
       master of the DEF is in no LEF (seen to fail with the SRAMs' LEFs left
       out).
     - top_signoff_1 (fails), top_route_2
   * - L6
     - moderate
     - The top's trunk was four long legs of wire and the top's own tree was
       buffers, so they scaled differently between corners, and the matching
       read the slice pin's FF arrival about 100 ps late. The top's registers
       were clocked 43 ps after the slices' at SS and 52 ps before them at FF.
     - Repeaters at most 50 um apart on every trunk leg, the slice pin's
       arrival read as sign-off reads a register's, every count of delay
       stages tried. The gap is +9.0 ps at SS and -1.3 ps at FF.
     - cts_matching report of top_route_4; flat-skew at SS (53.5 ps) and FF
       (46.5 ps)
   * - L7
     - moderate
     - The trunk's rule of double width and spacing was never drawn: the
       kit's width tables allow no double width on M4 to M7, and the router
       wrote all 1,810 um of trunk wire as taper at the default width and
       spacing.
     - The rule doubles the spacing at the default width; 99.9% of the
       trunk's wire keeps it and 92.3% of its lengthwise wire is on M6.
     - check-trunk (fails on top_route_2 and on its bad case), top_route_4
   * - L8
     - moderate
     - 7,174 hold buffers in the top, 3,211 chains of them on the scan inputs
       of the centre queues' gated entries: chains stitched by height before
       the tree stepped between clock leaves at almost every register, and a
       shift path with no logic fails hold at FF under OCV wherever the two
       clock paths part early.
     - After the tree, the chains take whole clock leaves (the top's core
       chains share their registers), and the top repairs hold to 3 ps.
       1,638 hold buffers in the top, 711 in the slice.
     - top_route_4 (hold buffer count in runs.csv); scan-flush of both
       routed netlists; flat-timing hold at FF in func and shift
   * - L9
     - moderate
     - The slice missed setup at SS by 0.37 ps at ``ack_status[0]`` through
       three hold buffers. A zero minimum delay at the centre inputs, judged
       against the mean clock arrival with no common path, asked the OCV of
       the whole insertion delay of every centre input, and SLVT clock gates
       made gated leaves early at FF and late at SS.
     - Centre inputs take a 20 ps minimum delay (the top register's earliest
       arrival less the clock gap), clock gates stay LVT, and an ECO stage
       on the routed database repairs what is left.
     - slice_signoff_6 (slack passes, setup +12.3 ps in the flow);
       flat-timing
   * - L10
     - moderate
     - The top's centre logic packs into the corridor beside slices 3 and 4,
       where the release buses arrive, and the north of the centre stays
       nearly empty. Global routing ends with gcell edges over the adjusted
       capacity.
     - Three attempts (regions by data flow, a partial blockage of the
       corridor, a lower target density with the placer's routability mode)
       are recorded in top_route_4. None meets the target. The committed
       flow's top in the clean run ends with 1,164 edges over the adjusted
       capacity, its tightest area at 104% of what detailed routing can fill.
       With the spare groups, 838 edges and 103%. Builds of the top with
       other spare mixes read 1,086 to 2,549, so the figure follows small
       changes of the placement more than the spares' sites.
       The placer now judges routes with the global route stage's layers
       and adjustment (E30): 320 edges on ``spare_base_6``.
     - open: signoff_clean_1 and signoff_clean_2; spare_base_1 (0 router
       violations); spare_base_6 (the top's global route log)
   * - L11
     - low
     - A walk of one parity could not leave at one store per cycle with
       8-deep queues without taking the top's core scan chains past 1,500
       flops (4,500 more entry flops).
     - The queues are 6 deep with pointers that wrap at 6, which is the
       credit round trip; 2,300 more flops, chains of at most 1,322.
     - check-floorplan, scan-flush-pou_top, walk_parity run
   * - L12
     - moderate
     - The clean run's top differs from the top that the closure records
       named (top_route_4) from placement on, with the same synthesized
       netlist and floorplan. The top's placement and later stages read the
       slice's timing views but did not hash them; only the floorplan did,
       and its database does not change with the slice's timing. A top
       placed before the slice was laid out again was therefore kept. The
       placement script also changed after that top was placed.
     - Every layout stage of the top hashes the slice's views. The base
       figures, the hand-off views and the late top are taken from the top
       that the clean ``make signoff`` built from the commit it names.
     - signoff_clean_1
   * - L13
     - moderate
     - The late top's patch moved loads of the core reset's buffer nets onto
       new inverters of the reset register, which changed wiring but not
       function, because the endpoints they reach had been mended already.
       Their new wires broke 672 slew and capacitance limits, and the repair
       took the change to 211 cells against a limit of 150.
     - A net whose present value already serves the selected endpoints is
       left alone. The change takes 91 cells.
     - count-eco in make signoff and CI; late_eco_2
   * - L14
     - moderate
     - The port budgets refer every port to the register at the mean clock
       arrival. The top's own session, with the slices as macros, picks it
       among the top's registers (a fabric arbiter entry in both revisions),
       but the flat session read the source constraints and picked it among
       every slice's registers too. In the late revision that register lay
       in slice 2, which shares only the trunk's root with slices 5 to 7, so
       flat timing gave back less clock reconvergence pessimism on their
       descriptor-ready outputs and missed setup at SS by up to 6.4 ps, where
       the base, whose flat reference lay in slice 5, passed.
     - Fixed in the check: the flat session reads the top's constraints of
       each mode as the top's own session resolves them (the hand-off
       constraints), so both timings refer the budgets to the same register.
       Late flat setup at SS +5.16 ps, base +4.86 ps (signoff_clean_2), and
       make signoff now runs the checks on the late revision too. Flat
       timing then took SS's pick at every corner, where sign-off picks one
       a corner. Now each corner and mode is timed in a session of its own,
       with that corner's libraries alone and the top's constraints as the
       top's session at that corner resolves them. On the release 1.0
       layouts SS setup, FF hold and shift hold were unchanged by this, and
       the port-bound figures at FF and TT moved by 1 to 3 ps.
     - flat-timing, checks-late (make signoff); check-tests (a missing
       corner, a report of three corners)
   * - L15
     - serious
     - A completed row's head and count take an append one cycle late, so
       the walker leaves the row out of its pick in the cycle after an
       append to it, and the append queue took the SRAMs in every cycle
       without a walk read. A stream that holds a store in every cycle
       behind its own completed barrier kept its row from being walked
       until its stores stopped: the first held store left 88 cycles after
       the commit answer that freed it, against the limit of 12.
     - Fixed in the RTL: the walk has the SRAMs ahead of the append queue,
       and the walker takes the append of the cycle before forwarded, so a
       row that takes an append in every cycle is still picked
       (doc/plan.rst, Waiter list). The first held store now leaves after 8
       cycles.
     - held_stream (slices 5 and 0, one store a cycle and one every 2
       cycles)
   * - L16
     - serious
     - A stream that keeps sending stores behind its completed barrier is
       walked one store at a time once the walk has caught up with it. The
       walker could not read a row in the cycle after an append to it, and
       the append queue then waited a cycle for it, so every store took an
       append, an idle SRAM cycle and a read: 0.334 descriptors per cycle,
       against 0.5 sustained when every store is held.
     - Fixed in the RTL: the walker reads an append to an empty list in the
       cycle after it, from the forwarded append, and the append queue never
       waits (doc/plan.rst, Waiter list). Reads and appends then alternate,
       at 0.500 descriptors per cycle.
     - held_rate (slices 5 and 0, 1,800 stores of one stream behind its
       barrier, rate over 2,000 cycles and the first store's latency)
   * - L17
     - moderate
     - The slice's whole run on the forwarded append left a control mutant
       alive: the last read's term of row 17's ``list_empty`` stuck at 0.
       An append in the cycle of the row's last read is then taken as one
       to a list that holds stores, and the row's head keeps the entry just
       read. The walker's forwarded pick reads the new store directly, so
       no test refused that pick.
     - No design change. The bench starves one fabric channel's credits so
       that a store which meets an empty list finds its release credits
       spent and the forwarded pick is refused, with the case's barrier in
       each of the 24 rows. The mutant then fails in row 17's case.
     - held_stall (rows 0 to 23, slices row mod 8, both channels in turn)

Late changes
------------

The two changes after netlist freeze, commit retry and the barrier
watermark, were reviewed in the same way from the requirements and the
specification alone. Rows F1 to F6 are faults shown with a failing case, and
A1 to A8 are rules that were missing or could be read two ways. The runs
named here are the late revision's, on the patched copy that ``make
eco-src`` builds: the base runs, and the retry and watermark runs with cases
R1 to R8 and W1 to W6 of the specification. The model tests named are the
reference model's tests on the same copy.

.. list-table::
   :header-rows: 1
   :widths: 5 9 36 34 16

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - F1
     - serious
     - The re-send was costed at about 40 gates for a joined set that the
       specified sequencer did not have. As written, the waiting set moved to
       the in-flight set at the grant, so a RETRY would have to copy the
       in-flight slices back into 256 commit bits, at least about 290 cells
       against the top's 150.
     - The frozen sequencer does keep a joined set (512 joined and 512
       in-flight flops in the routed top), and the specification now
       describes it, with the waiting slices as those joined and not in
       flight. A RETRY empties the in-flight set and a new term keeps the
       slices joined, with no flop and 35 to 70 gates.
     - retry run (R1, R2, R4); message model, late setting;
       ``test_slice_joins_the_retried_commit``
   * - F2
     - moderate
     - Release credits reset to 6 in the release bus rule but to 4 in both
       reset sections and the release port, and the arbiter still had
       4-entry queues. A testbench built from one place fails on a design
       built to the other, and 4 credits slow a one-parity walk.
     - Every section says 6 (``CQ_DEPTH``). The value stands once, in the
       interface's release bus section, and the other sections refer to it.
     - walk_parity run; burst run from seed 3
   * - F3
     - moderate
     - At ``WATERMARK`` = 1, barriers of two streams are decided in
       consecutive cycles. With ``OPEN_COUNT`` built a cycle late from the
       rows' valid bits the second also takes a row, and the text allowed
       that design.
     - A row taken in cycle c counts from c + 1, a close and an allocation
       in one cycle leave the count unchanged, and no allocation takes it
       above the ``WATERMARK`` in force. The RTL's counter already does so.
       New case W5.
     - watermark run (W5, which fails on a count one cycle late);
       ``test_back_to_back_barriers_at_one_below_the_watermark``. The close
       and allocation in one cycle is not aimed at.
   * - F4
     - minor
     - In the base revision every slice output depends on ``ack_status[0]``
       alone and register 0x05 reads like an unmapped one, so synthesis could
       remove the room that the cost relied on.
     - It did. The routed slice has ``ack_status_q[0]`` only, keeps
       ``cfg_wdata[2:0]`` only and has no 0x05 decode. The cost table now
       counts them, and the read-mux terms for ``STATUS[3]`` and
       ``WATERMARK``. On the spare-cell base of ``spare_base_2`` the
       retry's patch takes 27 spares and the watermark's 118, where the
       table gives about 17 and 40 gates. The watermark's compare,
       registered for timing and made of spare gates alone, is most of the
       difference.
     - ``make count-eco`` on the layouts of ``metal_eco_2`` (slice retry 27
       spares, watermark 118, top retry 57)
   * - F5
     - minor
     - The watermark needs 8 or 9 flops, not 6. The cost was not split by
       change, and neither the patch order nor the owner of
       ``cfg_wdata[3]`` was stated.
     - The cost table is split by change, with 3 slice flops for the retry
       and 8 for the watermark, because every slice port goes straight into a
       flop. The retry patch applies first and owns ``cfg_wdata[3]``.
     - ``make eco-src`` (patches in that order, no fuzz); the late layouts
       of ``metal_eco_2``: 3 spare flops for the retry and 9 for the
       watermark, whose registered compare takes one more than the
       table's 8
   * - F6
     - minor
     - The room kept near the matrices and the sequencer does not cover
       where the watermark lands: the intake's decide stage, the slice
       registers and the south configuration pin registers.
     - The specification names those places, and the base now carries
       spare groups there, every 13 um over the slice registers and their
       south configuration pin registers grown by 20 um and every 25 um
       over the decide stage. Both changes take their spares there.
     - ``spare_base_2`` (spares.rpt); the layouts of ``metal_eco_2``
   * - A1
     - minor
     - A flush ERROR fails a barrier while its commit to another target is
       in flight, and that commit is answered RETRY. "A failed barrier issues
       no further commits" and "each RETRY is followed by one new request"
       disagree.
     - The re-send follows every commit RETRY, whatever the failed bits, and
       a failed barrier issues no new markers. The message model's late
       setting answers every flush OK, so this is not model-checked. New
       case R7.
     - retry run (R7, which fails when the failed row issues its commit);
       ``test_retry_on_a_failed_row_sends_the_commit_again``
   * - A2
     - minor
     - "A credit is held" for the r + 4 re-send named no cycle, and
       "otherwise it goes later" was false when round robin still grants
       the sequencer in r + 3.
     - r + 4 at the earliest, and exactly r + 4 when the credit counter is
       above 0 in r + 3 (a credit returned by r + 2) and no other request of
       the channel waits in r + 2 and r + 3.
     - retry run (every re-send checked against r + 4; R5 two cycles after
       the first returned credit, which fails on an arbiter that ignores a
       credit returned in the cycle before)
   * - A3
     - minor
     - The window in which a stray commit response is dropped ended at the
       re-sent commit's grant, which the ports do not show. A response
       accepted one cycle before the request is valid is already matched.
     - Restated in port terms. With v the cycle in which the re-sent commit
       is valid, a response accepted in r + 1 to v − 2 is dropped and one
       from v − 1 is its answer. The base rule for a response and a new
       request says the same.
     - retry run (R5 with the channel's credits at 0; R8 with answers in
       r + 1 to r + 3)
   * - A4
     - minor
     - ``desc_ready`` behind a refused barrier could fall when the skid
       queue is full or a fixed number of cycles after the refusal. With gaps
       in the offers the two give different waveforms.
     - It follows the skid queue's room, given as an exact rule in the
       interface's flow control section. With two descriptors waiting it
       alternates between 0 and 1. New case W6.
     - watermark run (W1 back to back; W6 with gaps, checked in every cycle,
       which fails on a ready that stays 0 with two waiting)
   * - A5
     - minor
     - The watermark rule gave only a necessary condition, so a design that
       refused a barrier for longer than needed met it.
     - A barrier takes a row in exactly those cycles in which a row is
       available and ``OPEN_COUNT`` is below ``WATERMARK``, and a row closed
       in cycle c is available from c + 2.
     - watermark run (W1, W2 and W5 let the barrier in and check the
       order); ``test_close_lets_the_waiting_barrier_in``. The exact cycle
       is not seen at the ports and is not checked.
   * - A6
     - minor
     - The joined set of the cost table was defined nowhere (part of F1).
     - Defined in the specification's sequencer section.
     - as F1
   * - A7
     - minor
     - Five rules stood in two to five places each: RETRY on a flush, the
       four-cycle re-send, the watermark's values, a marker joining at the
       grant, and unbounded retries. F2 shows how a repeated number drifts.
     - Each stands once in the interface note, and the plan and the test
       list refer to it.
     - none needed
   * - A8
     - minor
     - R5's stray response needs the channel's credit counter at 0 from the
       RETRY until the stray is accepted, and the case did not say so.
     - R5 holds the channel's credits at 0 from before the RETRY until the
       stray ERROR has been accepted, then returns them.
     - retry run (R5)

Spare cells and metal-only changes
----------------------------------

The spare plan and the metal-only method were reviewed by reading while the
first metal-only layouts were made, not before: the mix against the three
patches, the reach against the timing of the changed paths at SS, hold at FF
with no room to add cells, the scan chain limit and the frozen table. Rows E1 to E12 are
its findings and those of the first metal-only layouts, whose records are
``spare_base_1`` and ``metal_eco_1`` (runs/spare_base_1.rst,
runs/metal_eco_1.rst). Rows E13 to E30 come from the later bases and name
their runs.

.. list-table::
   :header-rows: 1
   :widths: 5 9 36 34 16

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - E1
     - serious
     - On the first spare bases the metal-only layouts missed setup at SS:
       the slice's retry by 97.7 ps at 47 barrier-row registers (an RVT
       AO21 and two gates ahead of the rows' completion logic), the
       watermark by 263.5 ps at 5,618 pending-matrix registers (a six-bit
       compare of five spare gates ahead of the accept's fan-out), and the
       top's retry by 73.4 ps at 63 sequencer registers. The placement
       ECO had mended such misses by sizing and swapping base cells, which a
       metal-only change may not do.
     - SLVT spares of the fastest functions in every group, and a late
       repair that moves a spare on a failing path to a free SLVT spare of
       its function within 15 um. The base keeps setup room where the
       changes land: 80 ps more at the barrier rows and 60 ps more at the
       sequencer's joined and in-flight sets, as a layout-only uncertainty.
       The watermark's compare is registered in the late RTL, twice, so
       that the accept gains a two-flop select, and the slice's retry met
       setup with 11.3 ps and the top's with 3.2 ps in the layouts' own
       reports. The watermark still missed by 66 ps at SS on spares (the
       flops' RVT clock-to-output, the select and the gate, against 64 ps
       of base slack), so it is placed and repaired as before. A base with
       SLVT spare flops and an SLVT select spare was built once. There the
       retry patch, made again, took 61 cells and missed by 62 ps, and the
       watermark still missed by 65 ps, with an SLVT select but RVT spare
       flops, which the base's repair had swapped because spare flops are
       not dont_touch. It was not kept. The watermark is now made in
       metal only, from one compare register (E13), and the room is 130 ps
       at the barrier rows and 190 ps at the sequencer (E18).
     - the late layouts' corner reports; ``metal_eco_1`` and
       ``metal_eco_2`` (setup at SS in the late whole runs)
   * - E2
     - serious
     - Sign-off's frozen clock tree knows its sinks by name. A spare flop
       renamed to the register that it holds reads as one sink removed and
       one added, 22 changes in the slice.
     - The spares keep their names. Each change writes which spare holds
       which register, and the proofs against the RTL read a copy of the
       netlist with those names.
     - frozen checks of ``metal_eco_2`` (slice and top with base_layers
       and no exception); ``make
       equivalence-retry-pou_slice_eco`` and ``equivalence-route-*`` of the
       late levels
   * - E3
     - serious
     - Hold was repaired at FF only. A spare flop keeps its own clock leaf,
       so a new pin register at ``cfg_wdata[3]`` missed hold by 0.45 ps at
       SS, and those at ``cfg_wdata[5:4]`` by up to 2.5 ps.
     - Hold rounds take every endpoint below 4 ps at the slow or the fast
       corner, each behind the nearest free spare buffer, only where its
       setup slack at SS can give 25 ps.
     - the late layouts' corner reports; hold at every corner in
       ``metal_eco_1``
   * - E4
     - moderate
     - The setup room of E1 covers the path families that the patches
       lengthened on these bases. A patch made again on another base can
       rewire other nets.
     - None beyond E1 and the SLVT repair. A miss is written down with its
       path and the free spares within 20 um (late_<change>_spares.rpt).
     - the late layouts' spare reports
   * - E5
     - moderate
     - The mix matched the first patches exactly. Made again on new bases,
       the retry patch used OR4 and the watermark's NAND2, NOR2, FA, MAJ,
       XNOR2 and OA332, and the mapping stopped with no free spare.
     - A late change is synthesized without the functions that its level's
       groups lack (plain and reset flops, clock gates and ties stay), and
       NAND2 joins both mixes, since synthesis needs a two-input NAND or NOR.
     - every late patch of ``metal_eco_1`` maps in full
   * - E6
     - moderate
     - The budget of spares within reach of each change was computed by no
       target.
     - ``make count-eco`` checks that the spares within 20 um of the cells
       that each change rewires are at least twice what all of the level's
       changes need, function by function, and its bad case fails on one
       spare inverter for two. The box is coarse, and flavour is not
       counted.
     - ``make count-eco``, ``make count-eco-case``
   * - E7
     - moderate
     - The spare flops changed the chains' lengths and inversions from the
       integration table, the late gate-level run read whatever late slice
       netlist stood, and a retired register would have left its chain
       broken.
     - The table is traced again from the new netlists. ``gatesim-late``
       depends on the late views, and a patch that retires a register is
       refused.
     - ``make gatesim``, ``make gatesim-late``
   * - E8
     - moderate
     - The spare flops are not dont_touch, because the tree builder and the
       shift-mode hold repair must connect them, so the repair sized two of
       them. Reach reported per master then read 294 um.
     - The report and the mapping take any drive and flavour of a function.
     - spares.rpt of ``spare_base_1``
   * - E9
     - minor
     - One tie cell serves a whole group, so each use of a spare rips up the
       group's tie net, and a retired cell's inputs go to the nearest
       group's tie.
     - None: the nets are short and only touched nets are routed again.
     - ``metal_eco_1`` (router violations)
   * - E10
     - minor
     - The spares draw leakage, and dont_touch lives only in the databases.
     - The integration notes ask a chip flow to keep every ``spare_*`` cell
       and net. The power figure of ``spare_base_1`` includes the spares.
     - ``spare_base_1`` (power)
   * - E11
     - minor
     - The metal-only count took the retry's spares again in the
       watermark's count.
     - A spare counts only if it was free in the DEF that the change starts
       from.
     - ``make count-eco``
   * - E12
     - serious
     - No step of the metal-only repair looked at slew. The top's retry
       patch drives one inverted late signal from a single spare inverter
       to 26 spare inverters in six groups, and the late top's whole run
       failed the slew limit there (0.364 ns against 0.32 ns at SS).
     - A spare gate that drives more than ten loads keeps its own and the
       nearest groups' loads, and each further group takes a free spare
       buffer. The patch's shared inverter is left, since the repair cannot
       add cells.
     - ``metal_eco_1`` (the late top's whole run, and the electrical, slack
       and frozen checks on the mended layout); the split by halving of
       E15 replaced the split by group
   * - E13
     - serious
     - Made in metal only from one compare register with the write's select
       ahead of it, the watermark's register input missed setup by 241 ps at
       SS: synthesis shared one compare behind the select of the kept and
       the written watermark, which put the write decode ahead of a 12-gate
       spare chain.
     - Both compares are kept apart in synthesis (a keep attribute on their
       nets) and the write picks one after them. The register drives the
       accept directly. The watermark then met setup on spares.
     - the late slice's corner reports; ``metal_eco_2``
   * - E14
     - serious
     - Spare inputs that take a reset or another signal that the base's
       repair buffered were wired to its root net. Seven new inputs on the
       reset's root slowed its flop's clock-to-output from 97 to 150 ps and
       every reset path with it; the read data's registers missed by 65 ps.
     - A spare's input takes a copy of its signal: in a tree of more than
       eight copies the one with the most setup slack less 0.5 ps a um of
       wire, otherwise the one whose signal arrives first.
     - the late slice's corner reports; ``metal_eco_2``
   * - E15
     - serious
     - On the new base the retry's decode was rewired onto a base net of 49
       loads. The fanout split grouped loads by spare group, so each base
       load took a buffer of its own (41), and the retry missed by 117 ps.
     - Loads are split by halving their box until each part holds at most
       eight, one buffer at each part's middle.
     - the late slice's corner reports; ``metal_eco_2``
   * - E16
     - serious
     - A base gate may take many new spare loads: the top's answered
       decode, an AOI21x1, took 18 spare AND4s and 192 ps at SS, and the
       late top missed by 139 ps. Its loads were all on failing paths, so
       the side-load step did not move them.
     - A base gate that gains more than four spare gate loads hands them to
       spare buffers, split as a spare's fanout is.
     - the late top's corner reports; ``metal_eco_2``
   * - E17
     - serious
     - The slice's mix came from the placed watermark. Made in metal only
       the watermark needs 14 AO221 and 9 OA21 with the retry, and within
       20 um of it lay 19 and 16: ``make count-eco`` failed.
     - The mix is taken from the metal-only patches: AO221, OA21 and AO32
       two a group, AO33, OA331 and one AO332 left out. The base was laid
       out again (``spare_base_2``).
     - ``make count-eco`` on ``spare_base_2``
   * - E18
     - serious
     - On the new bases the room of E1 was short: the retry's three spare
       gates took 116 ps at the barrier rows against 80 ps kept (-19.5 ps),
       and an entry's decode on the corridor's spares took 257 ps at the
       sequencer against 60 kept (-85 ps). A tap on the response decode cost
       a base path into ``ack_kind`` 10 ps (-3.3 ps).
     - The layouts keep 200 ps above the clock's uncertainty at the barrier
       rows (130 ps left -38.7 ps on a later base, where the patch rewired
       16 nets and its decode took 168 ps), 190 ps at the sequencer's joined
       and in-flight sets and 20 ps at its acknowledgment registers. Both
       bases still close.
     - ``spare_base_2`` and ``metal_eco_2`` (setup at SS)
   * - E19
     - moderate
     - A late target never starts the base flow, and its patch's base
       stamp is read when make starts the rule. In one ``make -j`` with the
       base targets, a late patch was derived from the old routed slice and
       its layout stopped on a cell that the new base had renamed.
     - None in the makefiles: ``make signoff`` and CI run the base flow and
       the late flow as separate steps in order, and a stale patch stops
       the late layout rather than passing. Build the base first by hand.
     - the stopped late layout (no cell ``rebuffer265``)
   * - E20
     - serious
     - The late slice's whole run failed sign-off's port check: the base
       left ``cfg_wdata[5]`` unread, so it had no input buffer, and the
       watermark's spare pin register read it directly.
     - An input port that a change newly reads meets a free spare buffer
       before its spare loads, as every port of the base meets one.
     - ``metal_eco_2`` (electrical check of the late slice)
   * - E21
     - serious
     - With that buffer the late slice still missed setup at sign-off by
       1.67 ps from ``cfg_wdata[5]``: the pin placer had put the unread pins
       ``cfg_wdata[5:3]`` and ``ack_status[1]`` at the die's corners, 70 um
       from their buses' registers, and the port budget leaves 175 ps for
       the wire, buffer and flop. Seeding the pin registers at their pins
       put them 56 um away and broke the retry's decode.
     - The base keeps each of those buses' pins together in bit order, so
       the new pin registers lie by their pins.
     - ``spare_base_2`` (floorplan check, pin sides) and ``metal_eco_2``
       (setup at SS)
   * - E22
     - serious
     - With the pins moved, the watermark's rewired cells lie by the south
       edge, which cuts the reach of the groups in half: within 20 um lay 12
       AND3, 13 OR3 and 23 spare flops against 16, 16 and 24 needed, and
       ``make count-eco`` failed.
     - AND3 and OR3 two a group, a 10 um grid over the south configuration
       pin registers grown by 5 um, and the slice's row grid at 35 um, not
       30, to stay under 2% of the cell area (1.93%).
     - ``make count-eco`` on ``spare_base_2``
   * - E23
     - serious
     - On ``spare_base_2`` flat timing at SS missed by 2.68 ps (late
       revision 2.64 ps) at one register of slice 7, behind the walk's adder
       (``walk_data_row`` to ``g_row[16].list_count[8]``): flat timing reads
       that slice path 19 ps below the slice alone, through the trunk's
       reconvergence and the slice's clock entry, and the slice's last
       repair aimed at 15 ps.
     - The slice's last repair aims at 25 ps of setup. Its worst path, an
       input port's, then stands at +21.21 ps in the layout's own report,
       and flat setup at SS at +4.96 ps (late revision +5.02 ps).
     - ``make checks`` and ``make checks-late`` on ``spare_base_3``
   * - E24
     - moderate
     - The whole runs of both tops on ``spare_base_2`` failed sign-off's
       sdc, exceptions, clocks and constrained checks on a time-out: the
       constraint audit that they share runs on one thread and had not
       ended after 60 minutes. It was put down to the two top runs sharing
       the machine, but the base top's run on ``spare_base_3``, alone on the
       machine for its first hour, timed out the same way, about half way
       through the audit's second census of the ports.
     - The top configurations set patience 3, so that each tool's time-out
       is three times the default. The design and its constraints are
       unchanged.
     - the top whole runs of ``spare_base_3`` and ``metal_eco_3``
   * - E25
     - serious
     - The slice's die followed its synthesized area, and the pin placer
       moved 273 of 307 signal pins, by up to 110 um, on the netlist of the
       forwarded append, whereas the top's floorplan and routes are laid
       out against both. The top on those views read 2,620 gcell edges over
       the adjusted capacity at its first global route, against 626.
     - The slice keeps the outline and the signal pins of ``spare_base_4``
       (flow/pou_slice/outline.tcl and pins.tcl, written by
       scripts/freeze_outline.py). The pin placer places only a port that
       the file lacks.
     - ``make check-floorplan`` and the pin sides check of ``make checks``
       on ``spare_base_5``
   * - E26
     - serious
     - On the first base with the kept pins the slice's retry patch took
       four spare gates and a spare buffer, one of them across 35 um, from
       the acknowledgment register into a barrier row's completion register,
       about 265 ps, where the base kept 200 ps: -40.76 ps at SS in the late
       layout's own report.
     - The slice's layout stages keep 275 ps above the clock's uncertainty
       at the barrier rows' registers.
     - the late slice layouts and whole run of ``metal_eco_5``
   * - E27
     - serious
     - The spare grid over the slice registers follows their placed box in
       whole pitches. On the next base the box came out at 51.5 x 37.3 um
       against 52.6 x 43.4 um, and its 13 um grid gave 12 groups where it
       had given 20, so twice both changes' needs were no longer within
       20 um (OA21 11 for 20 at the watermark, AO21 25 for 34).
     - An 11 um grid over that box, and two OA21 and three INVx1 a group,
       since the retry now takes three OA21 (32 groups, 1,120 spares, 1.89%
       of the cell area).
     - ``make count-eco`` on ``spare_base_5``
   * - E28
     - serious
     - The late top's retry patch moved the loads of a buffered decode onto
       a spare OR2, and among them a base hold buffer whose cone reaches
       only a scan input. A load that reaches no endpoint looks right on
       either net, so the scan chain then ran through the OR2, and the late
       top's scan trace failed with 1,263 flops on no chain.
     - The patch keeps every load whose cone reaches no endpoint on its own
       net. The slice's two patches on the same base came out byte for byte
       as before.
     - ``make gatesim-late`` (scan trace and flush) on ``metal_eco_5``
   * - E29
     - serious
     - The top's whole run on the base of ``spare_base_5`` failed slack
       where the routed repair read +5.98 ps of setup at SS and +3.94 ps of
       hold at FF: setup -6.0 ps from slice 3's arbiter read pointer into a
       channel's request register (four endpoints), and hold -0.85 ps from
       slice 2's release bus into its arbiter entries. Sign-off reads both
       about 12 ps below the repair, as it read slice 3's entries on
       ``spare_base_4``.
     - The top's ECO stage gives the arbiter entries of slices 2 and 3
       12 ps more hold uncertainty, and the channels' request registers
       12 ps more setup uncertainty. The sign-off constraints are unchanged.
     - the top whole runs of ``spare_base_5`` and ``metal_eco_5``
   * - E30
     - moderate
     - On the base of ``spare_base_5`` the top's first global route listed
       1,466 gcell edges over the adjusted capacity, against 626 on
       ``spare_base_4``, from the same netlist, outline and pins: the
       slice's new timing views had moved the top's timing-driven
       placement. The placer's routability mode judged its own global
       routes on the layers' full capacity, while the target counts edges
       over the capacity that the global route stage keeps (25% back), so
       it made no room where that stage ran short.
     - The top's placement script sets the global route stage's layers and
       adjustment before global placement: 320 edges, and sign-off's setup
       at SS 6.3 ps better. Placement without net weights by timing gave
       216 edges and missed setup by 11.4 ps at sign-off.
     - the top's global route log and whole runs of ``spare_base_6`` and
       ``metal_eco_6``
