Run 001: first clock tree and global route
==========================================

The first pass of the clock tree and global routing stages on the placed ``ENTRIES`` = 52 database
(49,412 placed cells, 54.1% utilization after detailed placement).

Clock tree
----------

The root buffer under the south clock pin drives the four quadrant branches of ``clock_branches``
(1573, 828, 1205 and 1120 direct sinks). The 156 clock gates got their trees first, then the
branches, then the root, then ``tck``. The macros' clock pins were taken off for the build and each
macro was hung beside its nearest leaf buffer.

========================= =============== =============== ===============
clock, corner             latency min     latency max     mean insertion
========================= =============== =============== ===============
``core_clk`` SS           250.7 ps        313.2 ps        283.1 ps
``core_clk`` FF           149.2 ps        200.5 ps        171.5 ps
``tck`` SS                86.8 ps         87.6 ps         87.1 ps
``tck`` FF                44.4 ps         45.4 ps         44.9 ps
========================= =============== =============== ===============

The spread over the ``core_clk`` registers is 62 ps at SS. The gated trees came out at 1 to 8 ps
each and the branch trees at 12 to 31 ps, and the root tree added the rest, because it balanced
the four branch buffers only roughly against the latency below them. Insertion is 283 ps against
the 200 ps planned, since every gated register sits behind a gate and a two-level tree of its own.

After the tree, setup met in all eight scenes with 34 ps to spare. Hold repair found 2,529
endpoints and inserted 4,649 buffers (+3.7% area). The worst endpoint was the first stage of the
BIST run synchronizer (-87.7 ps, a ``tck`` to ``core_clk`` path timed in shift and capture). The
macro inputs, 1,278 pins with a Liberty hold of 50 ps, are the likely bulk, but the buffers were
not counted by endpoint. Utilization went from 54.2% to 58.8%.

Global route
------------

::

    routed   func_ss setup_wns_ps -40.7 setup_tns_ps -134.3 hold_wns_ps 0.0 hold_tns_ps 0.0
    routed   func_ff setup_wns_ps 0.0 setup_tns_ps 0.0 hold_wns_ps -9.5 hold_tns_ps -24.1
    repaired func_ss setup_wns_ps 0.0 setup_tns_ps 0.0 hold_wns_ps 0.0 hold_tns_ps 0.0
    [INFO GRT-9010] 55 gcell edges exceed the adjusted capacity by 55 tracks; all have free tracks.

The first route left 117 edges over the capacity with a quarter held back on every layer, 109 of
them on M6, over the west macro column (x 53 to 61 um) and in the 4 um gaps between its macros.
Repair on the routes closed setup and hold in every scene and the overflow fell to 55 edges, all
within the real track count.

Diagnosis and fix
-----------------

* No port had a buffer. The output registers and input logic met the ports directly (the router
  reported 651 outputs without a buffer), which the sign-off electrical check does not accept. The
  clock tree stage now buffers every port that switches first, with ``BUFx2`` in RVT. The scan
  muxes are kept from repairs, so the mark is lifted for that step, or ``scan_in[4]`` stays bare.
* M6 is the only east-west layer over the columns and carries the planned crossing, so its
  global route reserve goes from 0.25 to 0.10.

Nothing was detailed-routed in this run.
