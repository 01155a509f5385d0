Run 013: production test simulations on the routed netlist
===========================================================

The routed netlist of run 011 (commit 90b4a9b, ``wcb.v`` of the hand-off views) and its chain order were simulated three
ways: BIST started and read through the TAP, the scan shift through all 16 chains, and the four-state check after
reset. The RTL, macro model, benches and scripts used are unchanged since that commit. The BIST bench
``tests/bist_routed_tb.sv`` and its targets ``bist_sim`` and ``bist_sim_self_test`` are new. Every run uses the kit's
cell models, with LVT and SLVT copies and 10 ps on each register output (``scripts/cell_models.py``), and the project's
macro model.

BIST through the TAP
--------------------

``make bist_sim`` runs the bench on ``BIST_NETLIST`` (the routed ``wcb.v`` by default) in the four-state simulator,
from unknown registers and without delays. ``core_clk`` runs at 1111 ps and ``tck`` at 20 ns, started 3.37 ns later so
that their edges drift. Both resets are held for two ``tck`` periods and eight core cycles. The bench then drives the
TAP as follows, with ``tms`` and ``tdi`` changed at the falling edge of ``tck`` and ``tdo`` taken at the rising edge:

==== =========================================== ================ =========================================
step TAP                                         data register    expected
==== =========================================== ================ =========================================
1    Test-Logic-Reset, Run-Test/Idle, IDCODE     32 bits out      ``0C5EA001``
2    IR ``4'h5`` (BIST_STATUS)                   11 bits out      ``000``, no run yet
3    IR ``4'h4`` (BIST_START)                    1 bit, 1 in      run bit set at Update-DR
4    IR ``4'h5`` (BIST_STATUS)                   11 bits out      read again until done, ``000`` before
==== =========================================== ================ =========================================

Faults are planted with ``+macro_fault=NAME``, the hook of the macro model that the testbench's ``bist`` test also
uses. The named macro then reads data bit 5 as 0 in every row. The bench fails unless ``in_ready`` and
``rs_req_ready`` fall after the start and rise again, and unless the final status is exactly the expected one.

=============== ======================= ============== ======================================== ======
run             fault                   status at tdo  done, pass, fail bits 8 to 0             result
=============== ======================= ============== ======================================== ======
``clean``       none                    ``003``        1, 1, ``000000000``                      pass
``fault_data3`` ``u_data3`` bit 5 at 0  ``021``        1, 0, ``000001000``                      pass
``fault_mask``  ``u_mask`` bit 5 at 0   ``401``        1, 0, ``100000000``                      pass
``self_test``   ``u_data3`` bit 5 at 0  ``021``        expected ``041``, the bit of ``u_data4`` fails
=============== ======================= ============== ======================================== ======

In every run ``in_ready`` stayed low for 647 core cycles, which is the drain wait of 4 cycles, 640
March C- operations (64 rows times 10) and 3 cycles for the last compare. From the Update-DR of BIST_START to the rise
of ``in_ready`` took 652 core cycles, of which 5 are the run bit's synchronizer and start detection. The status reads
lag the run: the bench read ``000`` at core cycles 2082 and 2370 and the final status at 2658, because each read takes
16 ``tck`` periods and the status passes a synchronizer and the two-sample filter. A sweep with the fault in each of the
nine macros in turn gave each its own fail bit and no other (``005`` to ``201`` for ``u_data0`` to ``u_data7``,
``401`` for ``u_mask``). ::

    bist_routed_tb: run bit set at Update-DR, core cycle 1614
    bist_routed_tb: status 000 at core cycle 2082
    bist_routed_tb: status 000 at core cycle 2370
    bist_routed_tb: status 021 at core cycle 2658
    bist_routed_tb: core_clk period measured 1111.0 ps over 1000 cycles
    bist_routed_tb: in_ready low from core cycle 1619 to 2266 (647 cycles), 652 cycles after Update-DR
    PASS bist_routed: status 021 (fail 000001000, pass 0, done 1), fault u_data3, ingress stopped 647 core cycles

The self-test plants the fault in ``u_data3`` and expects the fail bit of ``u_data4``, and the check fails as it must::

    bist_routed_tb: status 021 (fail 000001000, pass 0, done 1), expected 041
    FAIL bist_routed: status 021, expected 041, fault u_data3, failed checks 1 (self_test)

Annotated delays
~~~~~~~~~~~~~~~~

The make target runs without delays. The same three cases were also run with gate and wire delays annotated, from SDF
written by the layout tool (OpenROAD's ``write_sdf``) after it read the corner's cell libraries, the macro's typical
view and the extracted parasitics of the hand-off views (``wcb_ss.spef``, ``wcb_ff.spef``). The simulator took the
maximum values at SS and the minimum at FF. It applied the delays of all 57,631 cells, all 457,224 timing checks, the
macro's 218 ps from clock to read data at its pins, and 170,126 of the 170,792 wire delays. The other 666 end at the
block's output ports, which have no load inside the block. The SDF files and the short script that wrote them were not
committed.

======= ================ ============================= ============================================= ======
corner  values           status (clean, data3, mask)   timing check violations                       result
======= ================ ============================= ============================================= ======
SS      maximum          ``003``, ``021``, ``401``     1,511, all before 0.88 ns                     pass
FF      minimum          ``003``, ``021``, ``401``     10, all before 0.74 ns                        pass
======= ================ ============================= ============================================= ======

Every violation falls at the first ``core_clk`` edge, while the reset is still spreading through registers that start
unknown. None falls later, so none in the run. The checks only report here and do not corrupt a register. The stop of
the ingress again lasted 647 cycles. It began and ended one core cycle later than without delays, 653 cycles after
Update-DR, which is within the one-edge play of the run bit's crossing into ``core_clk``. To see
that an annotated run can fail on timing, the clean case was run at SS with a 600 ps ``core_clk``. The run never
finished, the status stayed ``000`` through 20 reads, and 26,201 timing checks were violated.

The annotated runs carry no OCV derate, no clock uncertainty and no crosstalk, and the macro has only its typical view.
The at-speed claim therefore rests on the sign-off timing of the ``bist`` mode in run 011 (setup +43.8 ps at SS, hold
+14.8 ps at FF, TNS 0), and the annotated runs show the same function with the routed delays at both corners.

Scan shift
----------

``make scan_shift`` with ``SCAN_NETLIST``, ``LAYOUT_DIR`` and ``CHECKS_DIR`` set to the copy in the build folder. Both
clocks pulse in phase at 10 ns with ``scan_en`` and ``scan_mode`` high, and a two-state simulation (Verilator)
starts from random register values.

=============================== ==============================================================================
figure                          run 011 routed netlist
=============================== ==============================================================================
chains                          16, ``scan_in[i]`` to ``scan_out[i]``
chain length                    694 flops each, spread 0, limit 10
lockup latches                  36: 2 on each chain, 5 on chain 9, 3 on chain 11
``tck`` flops                   90 at the end of chain 11 behind a lockup latch, the falling-edge ``tdo`` flop last
pattern                         random, seed 1, 16 bits a cycle
cycles                          950 (694 to fill, 256 compared)
result                          every chain shifts: 256 bits after 694 cycles, chain 11 257 bits after 693
=============================== ==============================================================================

::

    PASS chain_lengths: 694 to 694 flops, spread 0, limit 10
    PASS chain 9: 256 bits after 694 cycles (694 flops, 5 lockup latches, not inverting)
    PASS chain 11: 257 bits after 693 cycles (694 flops, 3 lockup latches, not inverting)
    PASS scan_shift: wcb.v: every chain shifts

Chain 11 shows one cycle less because its last flop takes data at the falling edge. The self-test ties the scan input of a
flop of chain 5 to ``scan_in[5]`` in a copy of the netlist, and the check then fails on chain 5 alone, as it must::

    self-test: scan input of u_ingress.store_data[182]$_DFFE_PP_ in chain 5 tied to scan_in[5]
    FAIL chain 5: 125 of 256 bits wrong; 256 bits after 694 cycles (694 flops, 2 lockup latches, not inverting); delays that fit: 594
    FAIL scan_shift: broken.v: a chain does not shift as listed

Four-state outputs after reset
------------------------------

``make xcheck`` with ``XCHECK_NETLIST`` set to the copy. The bench holds both resets, then samples the seven control
outputs ``in_ready``, ``eg_active``, ``eg_req_valid``, ``eg_dat_valid``, ``rs_req_ready``, ``rs_rsp_valid`` and ``tdo``
once in reset, at 64 ``core_clk`` edges after it and at 4 ``tck`` edges after the TAP reset.

========================== ========= =====================================================================
design                     samples   result
========================== ========= =====================================================================
RTL                        69        pass, every control output known
routed netlist of run 011  69        pass, every control output known
self-test (RTL, no reset)  69        fails as it must, unknown in 69 of 69 samples
========================== ========= =====================================================================

Not checked
-----------

* The fault model is one stuck bit on a macro's read port. Address decoder, coupling and write faults, and two faulty
  macros at once, were not simulated.
* A core reset or a TAP reset during a run, and open lines at the start, were not simulated in this bench. The
  testbench's ``tap`` and ``bist`` tests have them, and sign-off's two-state simulation of the routed netlist of run 011
  passed both.
* The block was idle at the start, so the drain ended at once.
* Scan capture was not simulated, and no test patterns were generated.
* The timing checks of the annotated runs were reported and not acted on, and the annotated runs are not part of a make
  target.
