Run 003: hold delay cells, the signed-off layout
================================================

The whole flow rebuilt with ``make gds`` from the synthesized netlist (15m20s at four threads),
with one change over run 002: the repairs after placement may use the kit's hold delay cells
(``HB1xp67`` to ``HB4xp67``, RVT), which placement bars with the other weak cells. Every
repair stage had inserted more hold buffers than the design has macro inputs, and a delay cell
does the work of several ``BUFx2``.

Hold cells and area
-------------------

================================ ============ ============
figure                           run 002      run 003
================================ ============ ============
hold cells at the tree           3,620        2,201
hold cells on the global routes  1,180        1,327
hold cells in the ECO stage      1,212        1,229
placed cells at the end          58,283       57,124
cell area                        8,736 um2    8,550 um2
utilization after the ECO        60.1%        59.0%
================================ ============ ============

The final netlist holds 5,379 delay cells (3,995 of them ``HB1xp67``). The saving is 1,160 cells,
less than hoped: the repairs still take the smallest delay cell for most endpoints.

Route and sign-off
------------------

::

    routed   func_ss setup_slack_ps -57.0 setup_tns_ps -536.3 hold_slack_ps 17.8
    repaired func_ss setup_slack_ps 26.8 setup_tns_ps 0.0 hold_slack_ps 28.4
    repaired func_ff setup_slack_ps 286.6 setup_tns_ps 0.0 hold_slack_ps 10.1
    [INFO GRT-9010] 3 gcell edges exceed the adjusted capacity by 3 tracks; all have free tracks.
    routed (extracted) func_ff hold_slack_ps 2.2

The detailed route ended with no violation (414,112 um, 579,292 vias). On extracted parasitics
the routed database already met setup and hold, and the ECO stage only padded hold to its 10 ps
margin. Antennas, the final routing check and the floorplan check (band, chains, keep-outs)
were clean.

``signoff run signoff/wcb.toml --only slack,electrical,clocks``:

=========== ============ ============ ============ ============
mode        setup SS     setup FF     hold SS      hold FF
=========== ============ ============ ============ ============
func        +57.3 ps     +319.0 ps    +39.4 ps     +12.9 ps
bist        +57.3 ps     +319.0 ps    +39.4 ps     +12.9 ps
shift       +780.8 ps    +880.3 ps    +39.4 ps     +12.9 ps
capture     +780.8 ps    +880.3 ps    +39.4 ps     +12.9 ps
=========== ============ ============ ============ ============

TNS is zero and no endpoint fails in any mode or corner. Slack (96 items) and electrical
(25 items) pass. The clock arrivals that sign-off measured over the registers:

=================== ============ ============ ============ ===============
clock, corner       earliest     latest       spread       mean insertion
=================== ============ ============ ============ ===============
``core_clk`` SS     229.1 ps     290.5 ps     61.4 ps      255.6 ps
``core_clk`` FF     130.5 ps     178.1 ps     47.5 ps      150.9 ps
``tck`` SS          80.4 ps      82.3 ps      1.9 ps       81.4 ps
``tck`` FF          41.3 ps      43.9 ps      2.6 ps       42.6 ps
=================== ============ ============ ============ ===============

Run times at four threads: floorplan to detailed placement 1m30, clock tree 5m06, global route
4m23, detailed route 0m37, ECO 2m09, finish 0m13, GDS 1m21.

Open
----

* The clocks check had not finished when this record was written (its constraint audits take
  about 20 minutes a mode). A rough count by a probe script, on the router's extraction in the func
  mode at SS, put 56 of 13,302 register pins on port paths more than 30 ps from the mean arrival,
  the worst by 33 ps (``u_match.gen_line[20].line_entry[19]``). The port skew may therefore
  fail by a few picoseconds.

* The ``core_clk`` spread is three times the planned 20 ps and the insertion 28% over the
  planned 200 ps. The root tree does not balance the four branch buffers against the latency
  below them.
* ``tck`` is 174 ps earlier than ``core_clk`` at SS, not within the planned 50 ps.
* The ECO stage's 10 ps hold margin adds about 1,200 delay cells to endpoints that already meet
  hold on extracted wires.
