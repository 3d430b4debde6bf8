Strip revision to GDS
=====================

The ``strip`` revision was laid out from the scan-stitched netlist of run r05's ``base`` (RTL of commit
f48f1ef, layout scripts of commit a534b9a), with four threads, in about ten minutes. It keeps the width of
``base`` and 443 of its 496 rows, and every macro and pin where ``base`` has them.

=============  =========  ========  ===========  ==========  ==========
Stage          Cells      Util.     Setup SS     Hold FF     Hold SS
=============  =========  ========  ===========  ==========  ==========
placement      92,754     46.9 %    +19.4 ps
clock tree     89,483     47.5 %    +24.1 ps     -44.6 ps    -52.4 ps
hold repair    91,350     47.9 %    +15.9 ps     +15.0 ps    +29.9 ps
routed         91,350     47.9 %    +20.5 ps     -1.4 ps     +8.8 ps
post-route     92,995     48.2 %    +20.5 ps     +16.9 ps    +32.9 ps
=============  =========  ========  ===========  ==========  ==========

Figures from the flow's own extraction (``build/strip/*.rpt``); utilization counts the cells, taps and macros
against the core, and the floorplan check's 46.9 % counts the placed cells and macros. Global routing had no
overflow, and the router left no violation after routing or after the post-route stage, which edited 1,727
cells and rewired 162 nets. The clock reaches the registers at 442.0 ps on average at the slow corner (spread
30.4 ps) and 266.8 ps at the fast corner (spread 28.8 ps), about 30 ps later than in ``base``.

Checks of our own on this layout: the floorplan check passes its 12 items, among them the macros where
``base`` has them. The scan chains are those of ``base``, bit for bit in the chain report, and every chain of
the final netlist shifts its pattern with no mismatch. SLVT cells are 12.6 % of 92,995.

The final netlist of ``strip`` was proved equivalent to the RTL with ``scan_en`` held at 0 (``make equiv
EQUIV_NETLIST=build/strip/final.v``), as the final netlist of ``base`` is in the sign-off run r05, so both
revisions implement one design (review row R12).

Not done for ``strip``: a sign-off run of its own, which needs a configuration of its own beside that of
``base``, and the layout picture, which ``make layout REV=strip`` writes to ``build/strip/final_picture``.
