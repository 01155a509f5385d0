Testbench and test plan
=======================

The top-level testbench ``tb/wcb_tb.sv`` drives ``wcb`` at its ports only, as the PCIe controller, the mesh stop and
the fabric would, and judges everything it sees against the rules of the interface specification. It was written from
the specification, not from the RTL. Each run is chosen by ``+test=NAME``, ends with ``BENCH PASS`` or with
``BENCH FAIL`` and ``$error``, and stops itself at a cycle limit. ``core_clk`` runs at ``+period_ns`` and ``tck`` at
20 ns, started at an odd phase so that the two drift against each other. Inputs change a fifth of a period after the
clock edge, and outputs are sampled at the edge, which keeps the bench free of races on a zero-delay netlist.

The file list is ``tb/bench.f``. It names the RTL, the macro model and the kit's models of the three library cells that
the RTL instantiates. With Verilator::

   verilator --binary --timing -Wno-fatal --top-module wcb_tb -f tb/bench.f --Mdir build/tb/obj -o wcb_tb
   build/tb/obj/wcb_tb +test=workload +period_ns=1.111

The four-state simulator takes the same list (see ``tools/``). The bench reads ``tests/cases/`` and writes no file.

How the bench judges
--------------------

Every accepted beat is recorded with its cycle, stream and the configuration then in force. When a line leaves, the
scoreboard finds the pending writes to its address in acceptance order and takes the longest prefix that the merge rules
allow (one stream and one configuration, nothing merged after the mask is full or with combining disabled, and on a
strict stream no write of that stream to another line in between). The union of their byte enables must equal
``eg_req_mask``, and the newest value of every masked byte must equal ``eg_dat_data``. Bytes outside the mask are not
compared. Which writes merged depends on flush timing that the specification leaves free, so the scoreboard accepts
any partition that the rules allow. The directed cases below fix the partition where the specification does.

The mesh stop model has 24 slots per channel. It returns them as credit pulses only after it sees ``eg_active`` rise,
restarts when ``eg_active`` falls, and frees each slot a set number of cycles after its beat. Runs change the latency,
the pulse rate and a budget of pulses, which withholds credits. The fabric model sends lookups with free ids only,
holds ``rs_rsp_ready`` low at a set rate, and frees an id at its last response.

These checks run in every run.

================================ ===================================================================================
check                            rule
================================ ===================================================================================
line content                     mask and masked data equal the merge of a legal prefix of the line's writes
opcode                           ``eg_req_opcode`` is 1 exactly when the mask is all ones
beats                            request and data beats in the same cycle, equal tags, never more beats than credits
line order                       two entries of one line leave in allocation order
stream order                     a strict stream's lines leave in the order of their first beats
barrier                          no line of a later configuration leaves before a line of an earlier one
drain latency (R4)               a full line, or any line with combining disabled, leaves within 8 cycles of its last
                                 beat or of its last predecessor's departure, whichever is later
timeout                          every line leaves within ``timeout`` + 10 cycles of its first beat, or within 10 cycles
                                 of its last predecessor's departure
lookup outcome                   ``released`` only if no write to the line was pending; ``hit`` or ``blocked`` only if one
                                 was; a hit's ``released`` not before the line that it found has left
responses (R6)                   per id: ``released`` once, ``hit`` then ``released``, or ``blocked`` once; none for an
                                 id without a lookup outstanding
wait slots                       ``blocked`` only with eight earlier hits that may still hold slots; no ``hit`` while
                                 eight earlier hits surely hold theirs
reset                            the outputs that the Resets table names are low from the second edge after ``rst_n``
                                 falls to the second edge after it rises; east valids and ``eg_active`` do not change
                                 between the fall of ``rst_n`` and the next edge
unknown values                   no X on ``in_ready``, ``rs_req_ready``, ``eg_active``, the valids, the fields of a
                                 valid beat or response, or ``tdo`` while shifting
fields hold                      the east request and data fields do not change while ``eg_req_valid`` is low, nor
                                 the response fields while ``rs_rsp_valid`` is low or a response waits for
                                 ``rs_rsp_ready``, across resets too
response time                    a first response within 24 cycles of the lookup, and a hit's ``released`` within
                                 24 cycles of the last departure of a line holding a write to its line accepted by
                                 the lookup's cycle, not counting cycles with ``rs_rsp_ready`` low
end                              every write has left and every lookup is answered, else the run reports a lost line
                                 or a deadlock
================================ ===================================================================================

The latency and timeout checks count from the later of the trigger and the departure of the line's last predecessor,
and they excuse each cycle in which another line left, fewer than 4 credits of either channel were free as the bench
counts them, ``in_ready`` was low, or ``eg_active`` was low. A lookup is required to see a write when the newest write
accepted by its cycle kept ``in_ready`` high from its acceptance to two edges after the lookup, since a write held
behind a stall is ordered late. A line that leaves within 4 cycles after a lookup may count as seen or not.

Directed cases from the reference model
---------------------------------------

``model/wcb_model.py`` is a transaction-level model of the specification: the merge rules, the flush triggers without
their timing, the line and stream chains, the configuration packet and the lookup outcomes. It takes writes and lookups
in order of their order points, a write before a lookup of the same cycle, and lets lines leave only when it is told to
drain. ``python3 model/wcb_model.py --check`` runs its own self-test (16 checks). The directed cases are written by::

   python3 model/wcb_model.py --generate tests/cases

which gives ``stimulus.hex`` (beats and lookups with their cycle offsets) and ``expected.hex`` (every line with its
stream, opcode, mask, data and entry number, and every lookup's outcome). The bench reads both with ``$readmemh``. It
first withholds credits and spends the block's own on filler lines, so that nothing leaves while a case is applied and
the outcome is fixed. Each stimulus item must be taken in its cycle. At the end of a case the bench returns credits and
sends a configuration packet that writes no field, which drains every entry as the model's drain does, and compares the
lines address by address in leaving order and the lookups in sending order.

============================================================= ==========================================================
case                                                          what it fixes
============================================================= ==========================================================
halves of one line in consecutive cycles                      one full line (R2), and thirds merging into one
two streams alternating on one line                           six lines in beat order (R2)
lookup one cycle after, and in the same cycle as, a write     ``hit`` (R2); a lookup one cycle before a write is
                                                              ``released``
lookup and write to an open line in adjacent cycles           order-point table: a later write allocates behind the line
                                                              that the lookup flushed, a same-cycle write merges first
merge rules on strict and relaxed streams                     youngest-entry rule, overlap (later beat wins), zero
                                                              enables, another stream allocating behind
eight hits, then two more lookups                             ninth and tenth ``blocked``, a lookup of an idle line
                                                              ``released``
ids reused after their release                                ``released`` once each, then ``hit`` on a reused id
combining disabled                                            one line per beat, full beat as opcode 1
============================================================= ==========================================================

Every entry
-----------

An idle block allocates entries from 0 upward, so the capacity run writes lines in a row to distinct addresses and
knows the entry of each. It checks each rule at every entry number, and checks the tag of every line against the
lowest free entry.

* Two lines written in turn on one strict stream, with credits withheld. No beat may merge (the tail is never its
  stream's youngest entry), at least 50 entries fill before ``in_ready`` falls, and every line leaves alone in entry
  0 to 51 once credits return.
* Upper halves of 44 lines fill entries 0 to 43 with timeout 4000 (a 45th would start capacity flushes). The lower
  halves complete them from entry 43 down, one every three cycles, and each full line must leave within the drain
  limit.
* Timer sweep: eight rounds of 44 partial lines, one a cycle, on relaxed streams with timeouts 56 to 63, each round
  started at another cycle modulo 8. Each line must leave between ``t + timeout + 4`` and ``t + timeout + 10``.
  The design gives ``t + timeout + 6``. In these rounds the drain is busy in every cycle, so a line whose timer fires
  early waits behind its neighbours and still leaves in time. Two more rounds therefore take one line every three
  cycles with timeout 160, started half a turn of 8 apart, and hold every line to the same bounds.
* Stream flush: a full line behind 43 open lines of its strict stream must leave within ``8 + 2k`` cycles (92 of
  94 measured), and two chains in alternate entries are flushed one by a full line and one by a lookup of its newest
  line.

Runs
----

=============================== ======= =========================================================================
run                             cycles  content
=============================== ======= =========================================================================
``+test=workload``              4,700   4,700 full lines to distinct addresses on stream 0, strict from reset, one
                                        a cycle, credits returned 3 cycles after use. Prints
                                        ``FIGURE writes_per_cycle`` and ``FIGURE lines_per_cycle`` over 4,096
                                        cycles after the first 300 beats.
``+test=merge``                 5,400   a line rewritten every cycle and every three cycles with timeout 40 (its
                                        first write must leave in time), partial merges on strict and relaxed
                                        streams, timeout 0, combining disabled
``+test=streams``               7,100   all 16 streams with lookups; configuration packets in mid-traffic change
                                        the strict mask and timeout (barrier); slow and bursty credits
``+test=lookups``               6,200   the directed model cases; a hit on an open line with timeout 4000 must be
                                        released within 120 cycles; many lookups on 12 lines with responses held
                                        back and slow credits; misses offered every cycle after 12 cycles of
                                        ``rs_rsp_ready`` low, with a hit every 24 cycles that must still be
                                        answered in time
``+test=hazards``               5,200   halves of a line back to back (40 times), one line written every cycle,
                                        two streams alternating on one line, lookups in the same cycle as and one
                                        cycle after a write and beside a write that allocates behind the tail, a
                                        write to a line around the cycle its tail leaves followed by reuse of the
                                        freed entry (R3, offsets 2 to 14 cycles, three variants), entry 0 for the
                                        first line of an idle block
``+test=capacity``              5,600   80 lines with no credit (ingress must stall, then all drain); capacity
                                        flushes with timeout 2000; credits withheld in mid-stream, then at least
                                        380 lines in the 400 cycles that follow; data credits alone withheld;
                                        the entry sweeps above
``+test=reset``                 3,150   ``rst_n`` alone three times in mid-traffic, at three phases of the cycle,
                                        with a hit waiting in a slot; beats and a lookup waiting through the
                                        reset; 4 credits returned from the first cycle of ``eg_active`` with
                                        pulses during the reset, and 5 full lines of which exactly 4 must leave;
                                        the cancelled id sent again; ``rst_n`` three times, at the three phases,
                                        while a response waits with ``rs_rsp_ready`` held low through the reset
                                        and 20 cycles after it: ``rs_rsp_valid`` low from the second edge of the
                                        reset on, the lookup cancelled, its id answered when sent again;
                                        ``rst_n`` three more times while full lines of many streams leave one a
                                        cycle; 600 lines after; ``trst_n`` alone in traffic
``+test=tap``                   18,900  Capture-IR, IDCODE after ``trst_n`` and by instruction, BYPASS and an
                                        unused code; a run with traffic; ``trst_n`` alone in traffic, status kept;
                                        ``trst_n`` during a run; ``rst_n`` during a run (status cleared, a run bit
                                        left at 1 starts nothing, the next 0 then 1 starts a run); with six open
                                        lines on a strict stream, a 1 updated and ``tck`` held low after the
                                        falling edge in Update-DR for 5,000 cycles: both readies low within 5
                                        cycles of that edge, the lines out and the run over while ``tck`` is
                                        still stopped, then status 003
``+test=bist``                  3,300   timeout ffff with 21 open lines, BIST started through the TAP: the open
                                        line must leave within 100 cycles (R7), the run must end, status 003, no
                                        beat or lookup taken during the run while 61 beats and 13 lookups are
                                        offered throughout, every earlier line gone, then entry 0 and traffic
                                        again
``+test=bist +macro_fault=...`` 3,200   the same with ``u_data3`` broken in its model: status 021, and lines kept to
                                        the bytes of a sound data macro
``+test=random +seed=1`` and 2  4,800   eight phases of random traffic, lookups, configuration packets (combining,
                                        timeout, strict mask) and a credit stall
=============================== ======= =========================================================================

The twelve runs take about 3 s together in Verilator on this machine (0.07 s to 0.44 s each), and 7.5 s in the sign-off bench check under load.

Coverage of the design review
-----------------------------

==== =============================================================================================================
row  covered by
==== =============================================================================================================
R1   ``+test=workload``: writes and lines per cycle of 1.0 on one strict stream
R2   model cases (halves, alternating streams, lookup after a write); ``+test=hazards``
R3   ``+test=hazards``: writes around the cycle a tail leaves, then reuse of the freed entry; the end-of-run
     deadlock check
R4   drain latency check in every run
R5   ``+test=reset``: credit in the first cycle of ``eg_active``, pulses during the reset ignored, exactly 4 of 5
     lines leave
R6   response check in every run; model cases with hits, blocked lookups and reused ids
R7   ``+test=bist``: BIST start with open partial lines and timeout ffff, bounded
S1   ``+test=merge``: one partial line rewritten every cycle and every three cycles, timeout check
S2   ``+test=reset``: a hit waiting in a slot at the reset is cancelled, its id sent again at once
S3   line and stream order checks in every run
S4   the mesh stop model pairs request and data beats by cycle and never by tag; tags repeat in every run
S6   ``+test=reset``: resets at three phases of the cycle; east valids do not change between the fall of ``rst_n``
     and the next edge; request and data beats stay paired; a response held by ``rs_rsp_ready`` low is withdrawn
     by the reset's first edge and not offered again
==== =============================================================================================================

Limits of the checks
--------------------

* Timing the specification leaves free is not judged: when a partial line leaves before its timeout in traffic with
  other triggers, and the order of lines of different streams or of a relaxed stream. The earliest departure of a
  timed-out line is judged in the timer sweep alone.
* The bench allows 32 cycles from the TAP's Update-DR to the stop of the ingress at a BIST start, and 6,000 cycles to
  the end of a run. The specification states neither.
* A beat taken at the first edge after ``rst_n`` falls is treated as lost with the entries.
* ``wcb_sync`` has three instances. A wrong reset value of its second stage shows at the ports only through the copy
  of ``rst_n`` that clears the east-port controls (``u_port_sync``): with it the block keeps ``rs_rsp_valid`` high
  through a reset that comes while a response waits for ``rs_rsp_ready``, which the reset run's response case fails.
  In the other two instances no output can show it. The BIST run synchronizer (``u_run_sync``) is cleared by the core
  reset like the BIST engine. Its second stage leaves the wrong value at the first edge after the release, and the
  engine ignores the start until the fourth; in scan mode the start is held low. The TAP's status
  synchronizer (``u_status_sync``) feeds only the status filter, which is cleared by ``trst_n`` with it and takes a
  value only when two successive samples agree; the wrong value stands at the synchronizer's output in reset and
  until the first ``tck`` edge after it, so it is sampled once at most, and the filter's output is as without it in every
  cycle. These two are argued from the RTL here, not proved by a tool.
* The scoreboard is the reference for random traffic. The Python model is tied to the bench through the directed cases.
