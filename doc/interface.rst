Crawfordite-WCB interface
=========================

The write-combining block ``wcb`` takes PCIe posted writes from the controller on its west edge, gathers them into 64-byte lines and sends each line to the mesh stop on its east edge, either as a full line (an invalidating ownership request with no read) or as a masked partial write. Reads and snoops from the fabric are looked up against the pending lines on the east edge and are answered by id. This note gives what is seen at the ports and in the programmer-visible registers, and the outcome wherever two requests meet on one line or resource. The plan describes the implementation.

All ports are synchronous to ``core_clk`` except the TAP, which runs on ``tck``. Cycle numbers below count ``core_clk`` rising edges, and a transfer takes place at the edge where valid and ready (or valid alone, on the credit channels) are sampled high.

Ports
-----

Clock, reset and test (south edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============== ===== ===== =====================================================================
port           dir   width meaning
============== ===== ===== =====================================================================
``core_clk``   in    1     core clock, 900 MHz (1111 ps); 100 MHz during scan
``rst_n``      in    1     core reset, active low, asynchronous assertion
``tck``        in    1     TAP clock, 50 MHz, asynchronous to ``core_clk``
``trst_n``     in    1     TAP reset, active low
``tms``        in    1     TAP mode select
``tdi``        in    1     TAP data in
``tdo``        out   1     TAP data out, changes on the falling edge of ``tck``
``scan_en``    in    1     scan shift enable; also the test enable of every clock gate
``scan_mode``  in    1     held high through scan shift and capture
``scan_in``    in    16    scan chain inputs
``scan_out``   out   16    scan chain outputs (tied low in the RTL, connected by scan insertion)
============== ===== ===== =====================================================================

In functional use ``scan_en`` and ``scan_mode`` are low.

Ingress (west edge)
~~~~~~~~~~~~~~~~~~~

============== ===== ===== =====================================================================
port           dir   width meaning
============== ===== ===== =====================================================================
``in_valid``   in    1     a beat is offered
``in_ready``   out   1     the block takes the beat; registered
``in_addr``    in    46    byte address; bits 45:6 are the line address, bits 5:0 are ignored
``in_be``      in    64    byte enables; bit k enables byte k of the line
``in_data``    in    512   data; byte k is ``in_data[8k+7:8k]``
``in_stream``  in    4     stream tag
============== ===== ===== =====================================================================

``in_ready`` comes from a register and does not depend on ``in_valid`` in the same cycle. ``in_valid`` may fall before its transfer, and nothing is then taken. ``in_ready`` is low when the entries that are sure to be free cannot take both the write in stage I1 and one beat in the ingress register (I0), so at most one accepted beat waits for an entry. It is also low while a configuration packet or a BIST start is waiting, and in the cycle after a configuration packet is accepted. A beat with no byte enabled is accepted and has no effect, also at the configuration line address. Any other beat whose line address is all ones (``in_addr[45:6]`` = ``40'hff_ffff_ffff``) is a configuration packet and is consumed by the block (see Configuration).

Egress (east edge)
~~~~~~~~~~~~~~~~~~

================== ===== ===== =================================================================
port               dir   width meaning
================== ===== ===== =================================================================
``eg_active``      out   1     low during the core reset; high once the credit counters count
``eg_req_valid``   out   1     a request beat is sent
``eg_req_opcode``  out   1     1: full line, invalidating ownership request; 0: masked partial write
``eg_req_addr``    out   40    line address
``eg_req_mask``    out   64    byte mask (all ones for a full line)
``eg_req_stream``  out   4     stream of the writes in the line
``eg_req_tag``     out   6     entry number; pairs nothing, for debug only
``eg_req_credit``  in    1     one request credit returned per cycle that it is high
``eg_dat_valid``   out   1     a data beat is sent
``eg_dat_data``    out   512   line data; bytes outside the mask carry no defined value
``eg_dat_tag``     out   6     entry number, equal to ``eg_req_tag`` of the same line
``eg_dat_credit``  in    1     one data credit returned per cycle that it is high
================== ===== ===== =================================================================

Every request and data field holds its value while ``eg_req_valid`` is low.

Lookup (east edge)
~~~~~~~~~~~~~~~~~~

================== ===== ===== =================================================================
port               dir   width meaning
================== ===== ===== =================================================================
``rs_req_valid``   in    1     a read or snoop lookup is offered
``rs_req_ready``   out   1     the block takes the lookup; registered
``rs_req_addr``    in    40    line address
``rs_req_id``      in    8     lookup id, chosen by the fabric
``rs_rsp_valid``   out   1     a response is offered
``rs_rsp_ready``   in    1     the fabric takes the response
``rs_rsp_id``      out   8     id of the lookup answered
``rs_rsp_status``  out   2     0 released, 1 hit, 2 blocked
================== ===== ===== =================================================================

``rs_req_valid`` may fall before its transfer, and nothing is then taken.

Writes
------

Combining
~~~~~~~~~

The block holds up to 52 pending lines (``ENTRIES``, set in the plan from the cell count). Each entry holds one line address, one stream, its data and its byte mask. A beat either merges into an entry or allocates a new one, at the lowest free entry number.

A beat of stream ``s`` to line ``X`` merges into the entry that is the tail of line ``X`` (its youngest entry) only when all of these hold:

* the tail is open, which means no flush has been requested for it,
* the tail holds stream ``s``,
* for a strict stream, the tail is also the youngest entry of stream ``s``,
* combining is enabled.

Otherwise the beat allocates a new entry. The new entry waits on the old tail of line ``X`` (the line chain) and, for a strict stream, on the youngest entry of stream ``s`` (the stream chain). A write that allocates behind an existing tail requests a flush of that tail. A merge sets the beat's enabled bytes over the entry's data, so a later beat wins on each byte that both enable.

Flush triggers
~~~~~~~~~~~~~~

A flush is requested for an entry when:

* its byte mask becomes all ones (a full line),
* its timer expires: ``timeout`` cycles after the entry was allocated (merges do not restart it),
* a lookup finds it as its line's tail (hit or blocked),
* a later write to its line allocates a new entry behind it,
* fewer than 8 entries are free: each cycle one entry that has no pending stream predecessor and no flush request is flushed, taking the entries in round-robin order,
* a configuration packet or a BIST start is waiting (every entry),
* combining is disabled (every entry, at allocation).

A flush requested for an entry of a strict stream is passed on to every older entry of the same stream, one link per cycle for the whole array. A line so flushed, with ``k`` older open lines of its stream and no other flush being passed on, is at the east ports within ``8 + 2k`` cycles of its trigger when credits are available.

The timer makes the first write of a line visible in bounded time even when the line is written over and over. A write accepted in cycle ``t`` to an otherwise idle block reaches the east ports by cycle ``t + timeout + 10``, when credits are available and no earlier line of its stream or its line is waiting. When no other trigger flushes its line, it reaches them no earlier than cycle ``t + timeout + 4``, because the timer starts at allocation in stage I1 and the drain takes three more stages (the design gives ``t + timeout + 6``).

Drain
~~~~~

An entry is eligible to drain when its flush is requested, its line predecessor and (for a strict stream) its stream predecessor have been issued, no write in the pipeline still targets it, and one credit of each channel is available. Each cycle the block issues at most one eligible entry, choosing in round-robin order of entry number. Once issued, the line leaves as one request beat and one data beat in the same cycle, and nothing after issue can stall. The line's flush completes, and its entry is freed, in the cycle that the beats are at the ports.

A line whose last beat is accepted in cycle ``t`` is at the east ports no later than cycle ``t + 8`` when both credits are available and its predecessors have already left (the design gives ``t + 7``).

Ordering
~~~~~~~~

The block keeps these orders at the east ports:

* Lines of one strict stream leave in the order in which their first beats were accepted.
* Two entries of one line leave in the order of allocation.
* Lines of a relaxed stream, and lines of different streams, may leave in any order, except as the line chain requires.

The mesh stop must make the writes of each stream visible in the order they leave the east ports, and must keep a read that the block has released behind every earlier write to its line. The block has no completion input, so these duties belong to the mesh stop.

Request and data beats pair by their order at the ports, one to one. The tag is the entry number, and the same tag can appear again while earlier beats with it are still buffered in the mesh stop, so the mesh stop must never pair beats by tag.

Credits
~~~~~~~

Each channel has a credit counter (0 to 63), reset to zero. The mesh stop returns free slots as credit pulses only after it sees ``eg_active`` rise, and restarts that exchange (takes every slot as free again and returns all of them) each time ``eg_active`` falls and rises again. A pulse while ``eg_active`` is low is ignored. The mesh stop never holds more than 63 credits out per channel.

Lookups
-------

A lookup of line ``X`` with id ``i`` is answered as follows:

================================================ ======================================================================
case                                             responses
================================================ ======================================================================
no pending entry of ``X``                        ``released`` (0), once
pending entry, a wait slot free                  ``hit`` (1); later ``released`` (0) when the tail that it found completes
pending entry, all eight wait slots taken        ``blocked`` (2), once; the fabric retries later
================================================ ======================================================================

A hit or a blocked lookup requests a flush of the tail that it found. When that tail leaves while the lookup is being resolved, the lookup still takes a wait slot (or is answered ``blocked`` when none is free), and its ``released`` response can follow the ``hit`` at once. The id of a hit stays in use until its ``released`` response, so a hit lookup gets exactly two responses and every other lookup exactly one. A hit holds its wait slot until its ``released`` response is offered. The slot is free again for a lookup accepted in cycle ``a`` when that response is first offered in cycle ``a + 3`` or earlier. Responses for one id keep their order. Responses for different ids come in no fixed order, but wait-slot responses and queued responses take turns. Not counting cycles in which ``rs_rsp_ready`` is low, a lookup's first response is offered within 24 cycles of its acceptance, and the ``released`` response of a hit within 24 cycles of the cycle in which the line that it found is at the east ports. ``rs_rsp_id`` and ``rs_rsp_status`` hold their values while ``rs_rsp_valid`` is low and while a response waits for ``rs_rsp_ready``. ``rs_req_ready`` falls when the response queue cannot take a lookup's responses.

A fall of ``eg_active`` (a core reset) cancels every lookup that has been accepted and not fully answered. The fabric must free those ids, and send the lookups again after ``eg_active`` rises.

Order point between writes and lookups
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A write is ordered when it enters stage I1 and a lookup when it enters stage L1. When both enter in the same cycle, the write is ordered first. In port terms, while ``in_ready`` stays high from the write's acceptance through the cycle after the lookup's acceptance:

============================================================ =====================================================
write to line ``X`` accepted, relative to a lookup of ``X``   outcome
============================================================ =====================================================
in an earlier cycle                                          the lookup sees the write (hit or blocked)
in the same cycle                                            the lookup sees the write (hit or blocked)
in a later cycle                                             the write is not seen; it allocates a new entry
                                                             behind the tail that the lookup flushed, or merges
                                                             if the lookup found nothing
============================================================ =====================================================

A write that is held behind a stall (``in_ready`` low after its acceptance) is ordered when it leaves I0, so a lookup accepted during the stall may be answered before it.

Configuration
-------------

A configuration packet is a beat to line address all ones with at least one byte enabled. Each field is written only when all of its bytes are enabled, and other bytes are ignored. The packet is a barrier: it waits in the ingress, with every pending entry flushed and ``in_ready`` low, until every entry has drained, and then takes effect. Writes accepted after it use the new values.

======== ======= ====== ======================= ==========================================================
bytes    field   width  reset value             meaning
======== ======= ====== ======================= ==========================================================
0        control 8      ``8'h01``               bit 0: combining enabled; bits 7:1 are ignored
3:2      timeout 16     ``16'd64``              flush timeout in ``core_clk`` cycles; 0 flushes at once
5:4      strict  16     ``16'hffff``            bit ``s``: stream ``s`` is strict (1) or relaxed (0)
======== ======= ====== ======================= ==========================================================

With combining disabled every beat allocates its own entry and is flushed at once, and the ordering rules still hold.

Requests that meet
------------------

================================================================= ====================================================================
case                                                              outcome
================================================================= ====================================================================
two writes to one line, one stream, consecutive cycles            the second merges into the entry of the first (if open and, for a
                                                                  strict stream, the stream's youngest)
two writes to one line from two streams, consecutive cycles       the second allocates behind the first, which is flushed; the two
                                                                  lines leave in that order
write to a line whose tail is being drained (flush requested)     the write allocates a new entry behind the tail
write to a line in the cycle its tail is issued or completes      the new entry is linked as if the tail had already left, so it
                                                                  never waits on a freed or reused entry
write and lookup to one line, same or adjacent cycles             as in the order point table above
configuration packet with lines pending                           every entry is flushed; the packet waits until all have drained
BIST start with traffic                                           ingress and lookups stop, every entry is flushed and drained, then
                                                                  March C- runs; afterwards every entry is free
credit pulse while ``eg_active`` is low                           ignored
credit pulse in the first cycle with ``eg_active`` high           counted
================================================================= ====================================================================

Resets
------

================= ==================================================================================================
reset             effect
================= ==================================================================================================
``rst_n``         clears every entry, wait slot, credit counter, the configuration and the BIST engine (a running
                  BIST is aborted and its status cleared). ``in_ready``, ``rs_req_ready``, ``eg_active`` and every
                  valid output are low from the first ``core_clk`` edge after ``rst_n`` falls until at least the second edge
                  after it rises. Outstanding lookups are cancelled. The TAP is not affected. ``rst_n`` must be
                  held low for at least one ``core_clk`` period.
``trst_n``        resets the TAP controller to Test-Logic-Reset and selects IDCODE. A running BIST and its status
                  are not affected, and the core keeps running.
================= ==================================================================================================

A beat or lookup offered in the cycle in which ``rst_n`` falls can be taken, and is then lost with the entries. The east-port valid outputs and ``eg_active`` are cleared at a ``core_clk`` edge, never between edges, so a reset leaves a transfer on the east ports either whole or absent. The data fields hold their values in that cycle.

Test access port
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Capture-IR loads ``4'b0001``. The instruction is loaded on the falling edge of ``tck`` in Update-IR, and Test-Logic-Reset selects IDCODE. Boundary scan belongs to the chip-level TAP.

============ ========== ======== ==================================================================================
instruction  code       register meaning
============ ========== ======== ==================================================================================
IDCODE       ``4'h1``   32 bits  ``32'h0C5E_A001``
BIST_START   ``4'h4``   1 bit    the run bit; a BIST run starts when it changes from 0 to 1 (see below)
BIST_STATUS  ``4'h5``   11 bits  captures the status register below; Update-DR has no effect
BYPASS       ``4'hf``   1 bit    bypass; every other code also selects BYPASS
============ ========== ======== ==================================================================================

Data shifts in at ``tdi`` and out at ``tdo`` least significant bit first.

The run bit is loaded on the falling edge of ``tck`` in Update-DR of BIST_START and cleared by Test-Logic-Reset and ``trst_n``. It holds while ``tck`` is stopped low, so a run can start with ``tck`` stopped in Update-DR. A run starts when the core sees the bit change from 0 to 1, so another run needs a 0 and then a 1. After a core reset the core waits to see the bit at 0 before it accepts a start, so a bit left at 1 never starts a run by itself.

BIST status register
~~~~~~~~~~~~~~~~~~~~

====== ============= =================================================================
bit    name          meaning
====== ============= =================================================================
0      done          the last BIST run has finished
1      pass          the last run found no fault (valid when done is set)
10:2   fail          bit ``2+k`` set: macro ``k`` failed (0 to 7 data, 8 byte mask)
====== ============= =================================================================

The status reads zero after a core reset and while a run is in progress. A run is in progress until the edge that sets its status, and a rise of the run bit that the core sees before that edge is ignored. The core sees a change of the run bit at the second or third ``core_clk`` edge after it.

BIST sequence
~~~~~~~~~~~~~

A start stops the ingress (``in_ready`` low) and the lookup input (``rs_req_ready`` low), flushes every entry and waits until all have drained, and then runs March C- on all nine macros at once at ``core_clk`` speed, over all 64 rows with all-zero and all-one words:
up (w0); up (r0, w1); up (r1, w0); down (r0, w1); down (r1, w0); up (r0).
After the run the status is set, every entry is free and the ingress and lookups resume. Lines accepted before the start leave before the run. The contents of the macros after a run carry no meaning, which is harmless since every entry is free.
