Model checking of the ordering rules
====================================

The ordering tracker decides, for every write, whether it merges or allocates and which older entries it waits on, and for every lookup, which entry it waits on. These rules were checked in two Murphi models before the tracker's RTL was written. Both run at the smallest size at which requests collide: two entries, two streams, two lines of two bytes, and one wait slot. Stream 0 is strict and stream 1 is relaxed, and combining is enabled.

``make model`` runs ``model/murphi/run_models.py``, which generates each verifier with rumur (4 threads), compiles it with ``gcc -std=c11 -O2 -mcx16`` and runs it in ``build/murphi/``, where the logs and traces stay. It runs outside CI.

Models
------

``wcb_messages.m`` is the message model. Each rule handles one message: a write's order (I1) and record (I2), a timer or stream flush, an issue at D0, a completion from the egress, a lookup's decision (L1) and its move into the wait slot (L2), and a response taken by the fabric. Any interleaving of these is allowed. An entry moves through free, open, flushed and issued, and a message that its receiver does not expect is an error: an allocation of a live entry, a merge into a free or issued entry, a flush of a free entry, a completion of an entry that is not issued, and a response that the lookup id does not expect (``hit`` twice, ``hit`` after ``released``, anything while idle). Two lookup ids share the one wait slot, so ``blocked`` is covered.

``wcb_pipeline.m`` is the pipeline model. One rule firing is one ``core_clk`` cycle, with the write in I1, the lookup in L1, the entry issued at D0 and the timer flush as free inputs of the cycle. Every decision reads the state at the start of the cycle, and every update lands at its end, as in the RTL. It holds the entry table (valid, line, stream, tail, stream youngest, flush, issued, drain count, line and stream links, byte mask, data), the I2 register, the L2 register and the wait slot. The only stall is the ingress holding a write that would need an entry while none is free, and the only bypass is the L2 resolve against the write that was in I1 during L1.

Both models check the same properties.

=========== ================================================================================================
property    check
=========== ================================================================================================
ownership   an allocation finds its entry free, each line with live entries has one tail (its youngest
            entry), every waiting link and the wait slot name a live, older entry of the right line or stream
data        when the block is empty, the ports hold the newest value written to every byte
order       at issue no older, unissued entry of the same strict stream or line remains, and a lookup is
            released only after every write ordered before it has left the ports
deadlock    from every reachable state the block can reach empty (rumur ``liveness``), and no state is stuck
=========== ================================================================================================

Data are abstracted to one bit per copy of a byte, set while that copy holds the newest value ordered for the byte. Ordering a write clears the bit of every other copy, including the copy last sent to the ports, so a lost merge or a stale line leaving late leaves a cleared bit at the ports once the block is empty. Which writes must leave before a lookup is released is tracked by a ghost bit on entries and on the I2 write, set at the lookup's order point.

Decisions
---------

These choices were made while writing the models. They are also the rules that the tracker's RTL follows.

* A write is ordered in I1. The fields that a write in I1 reads (valid, line address, tail, open, stream youngest and links) are written at the end of I1, and only the byte mask and data at the end of I2. A full line is detected after I2.
* A link is satisfied when its predecessor is issued at D0. A link whose predecessor is issued in the cycle that the link is decided or written is stored as satisfied. In the message model the issue also clears a link still held between order and record.
* A lookup waits for completion, not issue. A lookup whose target completes in its L1 or L2 cycle is released at once (after its ``hit`` in the message model). Both models release it without taking the slot, and differ there from the design, which takes a wait slot for it as for any hit, or answers ``blocked`` when none is free.
* L1 compares the lookup with the chain tails and requests a flush of the tail that it finds. L2 looks only at the write now in I2, which was in I1 during L1 and is ordered first. If that write is to the same line, the lookup waits on its entry and flushes it. Writes then in I0 or I1 are ordered after the lookup and are not looked at.
* An entry that the write in I1 or I2 targets is not eligible at D0, and flush requests raised in a cycle are dropped for an entry freed in that cycle.
* The timeout and the capacity flush are modelled as a flush of any one open entry in any cycle, which covers every timeout value. Strict-stream flushes pass back one stream link per cycle.
* D0 may issue any eligible entry or none, which covers credits and the round-robin choice. Completion follows issue by a fixed ``DRAIN_CYCLES``.

Left out
--------

The configuration packet and its barrier, BIST start, combining disabled, resets, credit counters, the response queue and ``rs_req_ready``, the timer and capacity threshold values, and fairness of the round-robin choice are not modelled. The I0 and L0 registers are left out, since they only delay a request and the order point lies at I1 and L1. The pipeline model keeps at most one lookup between L1 and its release, and ``blocked`` is covered by the message model only. The pipeline model also leaves out the bypass by which a lookup's flush request in L2 closes its entry to the write in I1 in the same cycle. The pipeline model takes 3 cycles from D0 to the ports, as the design does.

Results
-------

The variants are generated from the same files with one constant changed. ``R2_FIX`` and ``R3_FIX`` remove the fixes of findings R2 and R3 of the design review. ``LATE_MERGE_CHECK`` asserts the last row of the order-point table in the interface specification (a write accepted in a later cycle than a lookup is not seen by it). The runner fails on any outcome other than the expected one. Passing runs use 4 threads. Runs expected to fail use one thread, so that they print the same counterexample every time.

=================== ========== ========= ========= ======== ======== =========================================================
run                 changed    expected  outcome   states   time (s) first error
=================== ========== ========= ========= ======== ======== =========================================================
messages                       pass      pass      1138920  30
messages_no_r2      R2_FIX     error     error     16       0        order: lookup released before an earlier write left
messages_no_r3      R3_FIX     error     error     7656     0        ownership: links name older live entries
pipeline                       pass      pass      56183    47
pipeline_no_r2      R2_FIX     error     error     726      0        order: lookup released before an earlier write left
pipeline_no_r3      R3_FIX     error     error     30238    11       ownership: wait slot names a live entry of its line
pipeline_late_merge check on   error     error     99       0        a write after the lookup merged into the entry it waits on
=================== ========== ========= ========= ======== ======== =========================================================

Most of the time of the passing runs goes to the liveness check. The whole of ``make model``, compilation included, takes a little over two minutes.

Counterexamples
---------------

Each case below is a trace that rumur printed, written as a sequence a testbench can drive. Lines X and Y are two line addresses, stream 0 is strict and stream 1 relaxed, and every write enables byte 0 only. Cycle numbers count the cycles in which a write is in I1 and a lookup in L1. I0 and L0 are one register each, so a testbench accepts the write and the lookup in the same relative cycles.

**R2, pipeline.** Cycle 1: write A (stream 0, line X) is in I1 and allocates entry 0. Cycle 2: a lookup of X is in L1. Without the fix, entry 0's valid, line and tail are written only at the end of A's I2 cycle, so the lookup finds no tail. Cycle 3: the write in I2 is none, so the lookup gets ``released`` while A is still in entry 0. With the fix, the lookup finds entry 0 in cycle 2, gets ``hit``, and is released when entry 0 completes. The same variant also reaches the other R2 failure (found in an earlier run with four threads): writes A and B in cycles 1 and 2 both pick entry 0, because its valid bit is not yet set, and B's allocation in I2 finds the entry already valid, whether or not the two writes share a line. The bench cases are a lookup one cycle after a write to its line, and two halves of one line on one stream in consecutive cycles, which must leave as one full line.

**R2, messages.** Write A (stream 0, line X) is ordered, and a lookup of X is decided before A's record. Without the fix, the lookup finds no tail and is released while A is pending.

**R3, pipeline, lookup path.** Cycle 1: write A (stream 0, line X) allocates entry 0. Cycle 2: the timer flushes entry 0. Cycle 3: D0 issues entry 0, which completes in cycle 6. Cycle 5: a lookup of X is in L1 and finds entry 0 as the tail. Cycle 6: the lookup is in L2 and takes the wait slot on entry 0 while entry 0 completes. Without the fix, the slot is written as waiting, entry 0 is freed at the end of the cycle, and the lookup waits on a free entry. With no more traffic it is never released. With the fix, the lookup gets ``hit`` and then ``released`` in cycle 6. The bench case is a lookup accepted two cycles before the line it hits completes (the L2 cycle equal to the completion cycle), and a second one a cycle earlier (the L1 cycle equal to it). Each must get ``hit`` and ``released`` within a few cycles.

**R3, pipeline, write path** (found in an earlier run with four threads). Cycle 1: write A (stream 0, line X) allocates entry 0, and a lookup of X in L1 later flushes it. Cycle 3: D0 issues entry 0, and in the same cycle write B (stream 0, line X) is in I1, allocates entry 1 and links it to entry 0 on the line and the stream chain. Without the fix, the issue clears only the links that existed at the start of the cycle, so both links of entry 1 stay waiting. Cycle 6: entry 0 completes and is freed while entry 1 still waits on it. The trace stops at that dangling link. A later write of stream 0 to line Y allocates entry 0 behind entry 1, and the two entries wait on each other, which is the deadlock of the review. The bench case writes a line in the cycle that D0 issues its tail, then writes another line of the same strict stream after the tail has completed, and both lines must leave.

**R3, messages.** Write A (stream 0, line X) is ordered and recorded in entry 0. Write B (stream 1, line X) is ordered, allocates entry 1 behind entry 0 and flushes it. Entry 0 is issued before B's record, so without the fix B's record stores a waiting link to an entry that has already been issued. Entry 0 then completes, and B's link names a free entry.

**Order point, pipeline.** Cycle 1: write A (stream 0, line X) is in I1 and allocates entry 0, and a lookup of X is in L1. Cycle 2: the lookup resolves against A in L2 and waits on entry 0, and write B (stream 0, line X), accepted one cycle after the lookup, is in I1. Entry 0 is still open at the start of cycle 2, so B merges into it, and the lookup is released only after B has left. This breaks no ordering rule, since the release only comes later than needed, but the design does otherwise. The plan states the bypass (section Bypasses and hazards): the lookup's flush request from L2 closes entry 0 to B in cycle 2, so B allocates entry 1 behind entry 0, as the order-point table of the interface specification says. The variant is expected to report this case because the pipeline model lacks that bypass.
