First full pass of base to GDS
==============================

The frozen RTL (commit f212df7) was synthesized, placed on the resized outline, stitched into eight scan chains,
given its clock tree, hold repair, routing, fill and GDS, from the layout scripts of commit 1ea888e, with eight
threads.

Routing congestion
------------------

The first global route left one gcell edge over capacity by a track, on M2 in the 4.32 um gap between the two
macro rows (capacity 32, usage 30 plus the reserve). That gap carries every horizontal wire that passes the
macros. Two attempts followed:

=====================================================  ===========================================
Change                                                 Global route
=====================================================  ===========================================
none (gap 4.32 um, M2 reserve 0.25)                    1 overflow, mid-gap, M2
region adjustment of 0 over the gap on M2, M4, M6      4, moved to the upper row's lower edge
gap 6.48 um, M2 reserve 0.15, region adjustment kept   8, all at the gap's west mouth (x = 68 um)
gap 6.48 um, M2 reserve 0.15, no region adjustment     0
=====================================================  ===========================================

A trial of the three variants on the same hold database showed that the region adjustment itself lowered the
capacity of the gcells on its edge. It was dropped. The wider gap moves the macro rows down to 78.48 um, and
their top (118.56 um) stays under the 12 % keep-out line (118.93 um).

Figures by stage
----------------

=============  =========  ========  ===========  ==========  ==========  ==========
Stage          Cells      Util.     Setup SS     Hold FF     Hold SS     Overflow
=============  =========  ========  ===========  ==========  ==========  ==========
placement      91,735     41.5 %    -31.4 ps
clock tree     88,611     42.4 %    +38.7 ps     -49.2 ps    -72.0 ps
hold repair    90,465     42.8 %    +38.8 ps     +15.0 ps    +15.4 ps
global route   90,465     42.8 %    +7.1 ps      -2.0 ps     +4.1 ps     0
routed         90,465     42.8 %    +43.0 ps     -2.4 ps     +2.5 ps
=============  =========  ========  ===========  ==========  ==========  ==========

Figures from the flow's own extraction at the end of each stage. The routed design has 0 router violations,
899,661 um of signal wire on M2 to M7 and a 187 MB GDS. The clock reaches the registers at 420.5 ps on average
at the slow corner (spread 33.0 ps) and the macros' clock pins at 434.0 ps. Hold at the fast corner is 2.4 ps
short on two endpoints after routing, which the hold margin of 15 ps at the hold stage did not cover. The whole
sign-off run on this layout is recorded in run r04.
