Run 004: choice of ENTRIES
==========================

The number of combining entries is set once, after the first synthesis, so that the placed cell
count comes nearest 50,000. The same RTL, constraints and flow were run through detailed placement
at three sizes, each in a folder of its own. Placed cells are counted as after detailed placement,
without taps, and before the clock tree, hold cells and port buffers.

========= ================= =============== ======================= =====================
ENTRIES   synthesized cells registers       placed cells (no taps)  func worst slack, SS
========= ================= =============== ======================= =====================
64        52,697            12,904          58,424                  +39.4 ps
53        45,183            not read        50,783                  not read
52        44,624            11,104          49,412                  +58.2 ps
========= ================= =============== ======================= =====================

An entry costs about 700 placed cells, half of them in the address match and the entry state, as
the requirements estimate. 52 entries come 588 cells under 50,000 and 53 come 783 over, so
``ENTRIES`` is 52 in ``wcb_pkg``.

The clock tree, port buffers and hold repair then add about 7,000 cells (run 003: 57,124 placed
cells in the routed layout), which the choice does not count.
