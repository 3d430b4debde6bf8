Sign-off of the first full pass
===============================

The sign-off command judged the routed base layout of run r03 (RTL of commit f212df7, layout scripts of
commit 1ea888e), with sixteen parallel jobs, in a checkout of its own. The whole run ran out of memory after 31
minutes, at its gate-level simulation, while other simulations shared the machine: the kernel ended it. The
checks that it had finished stand below; the timing reports of its functional mode at all three corners had
been written before it ended and were read by hand. The remaining checks were started again as a run of their
own (``--only``), and the bench was run again after its FIGURE lines were split.

=============  ==========================  ==============================================================
Check          Verdict                     Figure or line
=============  ==========================  ==============================================================
lock           PASS                        2 of 2
design         PASS                        14 of 14
size           PASS                        77,510 cells against 150,000
coverage       PASS                        lines and branches 100 %
bench          PASS on rerun               twelve runs; the first run stopped at the line
                                           ``FIGURE issue_delay_beyond_rules 0:1184 ...``, which is not
                                           one number
structure      PASS on rerun               after listing reg_rdata[31:16] (constant) and
                                           reg_wdata[31:3] (unread), both by the register map
crossings      PASS on rerun               after listing chain 7's end at scan_out[7]
equiv          PASS                        final netlist against the synthesized one
rtl            PASS                        final netlist against the RTL
grid           PASS
placement      PASS
macros         PASS
antenna        PASS                        the kit has no antenna rules
gatesim        PASS                        every run on both netlists from random starts and all ones
=============  ==========================  ==============================================================

Read by hand from the functional mode's reports (``timing/func/CORNER``):

======  ================  ==============  ==============================================
Corner  Setup worst       Hold worst      Other
======  ================  ==============  ==============================================
SS      +55.6 ps          +1.3 ps         42 pins over the slew limit, worst
                                          rebuffer549/A at 420 ps against 320 ps
TT      +234.4 ps         -3.9 ps
FF      +299.2 ps         -5.3 ps
======  ================  ==============  ==============================================

The hold misses are four paths from ``disp_rob[15]`` and ``disp_func[20]`` into the dispatch queue's flops. The
input's minimum delay is zero and the clock reaches those flops about 250 ps after the edge at the fast corner,
so each input needs that much of delay; the flow repaired hold with a 15 ps margin at the hold stage, which the
routed wires then spent. The fix is a hold ECO on the routed database, or a larger hold margin for the
dispatch inputs, in the next run. The slew misses are the inputs of repair buffers (rebuffer5xx) on long wires at the slow corner, which
the flow's repair after routing did not revisit.

The rerun then passed DRC (on the 70 of the die's 350 windows that the command samples, with only the rules
that stock blocks also break), parasitics, corners and power. It failed electrical on 42 slew misses at SS and
on 62 input ports that meet logic with no buffer between, and slack on the hold misses below. In shift mode 85
to 92 endpoints miss hold (worst -269.6 ps at SS), and scan_out[7] misses output hold by 174 ps.

The rerun passed LVS (7 of 8 items, the eighth being the stale pending row). Its shift-mode reports show five
hold misses at TT (worst -212.9 ps, ``u_regport.request`` to ``u_regport.u_request_sync.meta``) and at FF
(worst -180.5 ps), all from reg_clk flops of the register port to clk flops. The shift constraints time the two
clocks as one 10 ns clock and keep every path between them, while no scan path runs from reg_clk to clk (chain
7 passes from clk to reg_clk behind its lockup latch). A hold cut from reg_clk to clk in shift mode, with that
reason, is the next step; it was not made here because no run could confirm it.

Unchecked at the time of this record: clocks, sdc, constrained, exceptions, routing and static IR drop as
verdicts of the command, which the rerun was still working through, and the mutants, which CI runs (27 of 30 and 12 of 20 in control logic on a working tree a few RTL
edits past the freeze).
