Crawfordite-WCB design review
=============================

The plan was reviewed before design work by reviewers who had no part in it and had only the requirements and the plan.
They looked for faults in ordinary operation, at limits and mode changes, and against the budgets, and reported only
faults that they could show with a concrete case. Every finding was fixed in the plan, and the specification carries the
fix. Bench runs are named by their ``+test`` argument. 

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - One strict stream sends full lines back to back. Each line waited for its predecessor's completion, so the drain
       ran at one line in three or four cycles, the entries filled and ``in_ready`` fell.
     - high
     - A successor is eligible once its predecessors have issued at D0, since D0 order is port order.
     - bench ``+test=workload`` (writes and lines per cycle 1.0)
   * - R2
     - Two halves of one line in consecutive cycles. The second read entry state before the first had written it in I2,
       allocated a second entry, and the line left as two masked writes.
     - high
     - Every field that I1 reads is written at the end of I1. L2 resolves against the write that was in I1 with the
       lookup's L1.
     - Murphi pipeline model; model cases in ``+test=lookups`` and ``+test=hazards``
   * - R3
     - A write links to a tail that completes in the same window, the entry is freed and reused, and two entries wait on
       each other.
     - high
     - A link to a predecessor issued or completing in the cycle the link is decided or written is recorded as
       satisfied, on the write and lookup paths.
     - Murphi pipeline model; ``+test=hazards`` (writes around the cycle a tail leaves, then reuse of the freed entry)
   * - R4
     - The drain latency was counted from I0. Port to port it is cycle 7, and a BIST stage plus a split compare would
       reach cycle 9.
     - medium
     - Latency stated as cycle 7 port to port. The BIST muxes add no stage and at most one stage may be added.
     - latency assertion in every bench run
   * - R5
     - Credits returned while the block's reset synchronizer still held the core were lost. A core reset alone left the
       counters at zero for good.
     - medium
     - ``eg_active``, low in reset. The mesh stop returns its credits after the rise and restarts at each fall.
     - ``+test=reset``: core reset in mid-traffic, credit in the first cycle with ``eg_active`` high
   * - R6
     - A hit answered once lets the fabric reuse the id, and the later release of line X reads as line Y's.
     - medium
     - A hit gets ``hit`` and later ``released``, and its id stays in use until then.
     - bench scoreboard, every run
   * - R7
     - BIST started with an open partial line and the maximum timeout waited out the whole timeout.
     - low
     - A BIST start flushes every entry.
     - ``+test=bist``: BIST start with open partial lines and timeout ``16'hffff``, bounded to 100 cycles
   * - R8
     - Over a macro only M6 runs east-west, and about 950 wires cross a column as first drawn.
     - medium
     - Crossing budgeted on M6, strap pitch set from it, write-mask pins joined per byte.
     - first placed and globally routed database, congestion map over the columns (``runs/congestion_m6.png``)
   * - R9
     - The abstract blocked the spine's M7 band, and the band cuts the power vias under it.
     - medium
     - M7 obstructed except the band, no metal of ours in the band, band off the macros, sideways feed in the IR budget.
     - floorplan check (M7 band free of our metal); hand-off views check (the abstract leaves M7 open in the band alone, run 011); run 007 read the band's sideways feed at about 0.9%, not 0.3%, and run 011 read VSS at 2.39% against 2.4%; a VSS strap east of the band, tried in run 012, is not yet in the flow
   * - R10
     - 41 south pins were planned on horizontal layers, which have no track crossing the south edge.
     - low
     - West and east pins on M4 and M6, south pins on M5.
     - floorplan check of pin edges and layers

Second review
-------------

A second review worked further cases through the specification and found six more faults.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A line rewritten every few cycles restarted its timer with each merge and never flushed, so its first write never
       became visible.
     - high
     - The timer counts from allocation and merges do not restart it, which bounds the time to the ports.
     - ``+test=merge``: one partial line rewritten every cycle and every three cycles, with the timeout check
   * - S2
     - Lookups waiting in slots at a core reset lost their ``released`` response, so their ids stayed in use forever.
     - high
     - A fall of ``eg_active`` cancels every lookup not fully answered. The fabric frees the ids and resends.
     - ``+test=reset``: a hit waiting in a slot at the reset is cancelled and its id sent again
   * - S3
     - The block has no completion input, so a mesh stop that reorders one stream's writes, or lets a released read pass
       an earlier write, breaks the ordering.
     - medium
     - Per-stream visibility in port order and reads behind earlier writes are stated as the mesh stop's duties.
     - integration notes in the plan; line and stream order checks in every run
   * - S4
     - A freed entry is reused and its tag sent again while the mesh stop still buffers a beat with that tag. Pairing by
       tag joins data to the wrong request.
     - high
     - Beats pair by arrival order, one to one. Tags are for debug and may repeat.
     - the bench's mesh-stop model pairs beats by cycle, never by tag; tags repeat in every run
   * - S5
     - In capture both clocks are in phase, and a crossing exception without a hold check there hides real hold faults.
     - medium
     - The crossing exception holds only in func and bist. Shift and capture time the crossings both ways.
     - sign-off timing of the capture mode
   * - S6
     - An asynchronous reset near an edge cleared ``eg_req_valid`` and not ``eg_dat_valid``, or cut a valid short,
       splitting a transfer.
     - medium
     - The east-port controls clear synchronously from a synchronized copy of ``rst_n``, and the data fields hold.
     - ``+test=reset``: resets at three phases of the cycle; east valids change only at clock edges
