Second pass of base, with the post-route repair, and its whole sign-off run
===========================================================================

The RTL of commit f48f1ef (the frozen RTL with the pending-lane drop of review row R21) was synthesized and taken
to GDS with the layout scripts of commit a534b9a, with eight threads, in about ten minutes. The sign-off
command then judged it in one uninterrupted whole run with four parallel jobs (``--record``), alone on the
machine but for the reruns named below.

Changes since run r04
---------------------

* Shift constraints: no hold check from ``reg_clk`` to ``clk``, since no scan path runs that way, and
  ``scan_out[7]`` is timed against ``reg_clk``, whose flop ends chain 7. The functional constraints keep the hold
  check from ``scan_in``, so that the layout repairs the shift-mode hold at the chain inputs.
* Every data port meets a buffer (``buffer_ports``), and slew repair at detailed placement lifts the constant on
  ``scan_en``. The 42 slew misses of run r04 all lay in the ``scan_en`` tree, which the constant had hidden from
  the repair.
* A post-route stage (``flow/eco.tcl``) reads the extracted wires at both corners, repairs slew, capacitance and
  hold with a 15 ps margin, legalizes only the cells that it adds or resizes and reroutes only the nets that
  they touch.

Figures by stage
----------------

=============  =========  ========  ===========  ==========  ==========  ==========
Stage          Cells      Util.     Setup SS     Hold FF     Hold SS     Overflow
=============  =========  ========  ===========  ==========  ==========  ==========
placement      93,828     42.2 %    -68.9 ps
clock tree     88,691     42.4 %    +29.7 ps     -37.5 ps    -49.6 ps
hold repair    90,594     42.8 %    +29.7 ps     +15.0 ps    +26.5 ps
global route   90,594     42.8 %    -2.5 ps      +4.8 ps     +15.2 ps    0
routed         90,594     42.8 %    +30.4 ps     +4.7 ps     +19.2 ps
post-route     92,164     43.0 %    +30.3 ps     +16.1 ps    +37.7 ps
=============  =========  ========  ===========  ==========  ==========  ==========

Figures from the flow's own extraction at the end of each stage (``build/base/*.rpt``). The post-route stage
edited 1,622 cells, mostly hold cells and threshold swaps, and rewired 104 nets. The routed design has 0 router
violations and 931,022 um of signal wire on M2 to M7. The clock reaches the registers at 409.4 ps on average
at the slow corner (spread 31.2 ps) and 246.7 ps at the fast corner (spread 25.0 ps).

Sign-off
--------

Worst slack from the command's reports (``timing/MODE/CORNER``), clock group ``clk``:

======  ======  ============  ==========
Mode    Corner  Setup         Hold
======  ======  ============  ==========
func    SS      +38.5 ps      +36.1 ps
func    TT      +231.9 ps     +22.9 ps
func    FF      +301.5 ps     +15.5 ps
shift   SS      +4,882 ps     +36.1 ps
shift   TT      +4,909 ps     +22.9 ps
shift   FF      +4,924 ps     +15.5 ps
======  ======  ============  ==========

The ``reg_clk`` group has at least +1.79 ns of setup and +16.5 ps of hold, and the register-port crossings at
least +524.9 ps against their one-period bound. No pin is over the slew or capacitance limit at any corner
(worst slew 298.1 ps against 320 ps, at SS), and no port meets logic without a buffer.

=============  ===================  ================================================================
Check          Verdict              Figure or line
=============  ===================  ================================================================
lock           PASS                 2 of 2
size           PASS                 77,439 cells (buffers and ties aside) against 150,000
design         FAIL, then PASS      the bench had 14 runs against the command's ceiling of 12; the two
                                    new directed tests joined ``test=flush`` and ``test=dead_load``
                                    (commit 7ee3693), and the rerun passed 14 of 14
structure      PASS                 7 of 7
placement      PASS                 4 of 4; taps at most 12.42 um apart
coverage       PASS                 3 of 3
crossings      FAIL, then PASS      chain 7 of this netlist ends on ``u_regport.read_data[13]``, which
                                    the static crossing to ``scan_out`` did not name; the rerun with
                                    the new name passed 6 of 6
lvs            PASS                 7 of 7 (metal and vias traced to the cells' pins; the kit has no
                                    LVS deck)
equiv          PASS                 6 of 6, final netlist against the synthesized one
rtl            PASS                 6 of 6, final netlist against the RTL, with ``scan_en`` at 0
grid           PASS                 7 of 7
macros         PASS                 7 of 7
bench          ERROR, then PASS     a FIGURE line gave five numbers; one number a line since commit
                                    d69d5c0, and the rerun passed 16 of 16
power          PASS                 134 mW at TT on ``test=workload``
electrical     PASS                 13 of 13
parasitics     PASS                 3 of 3
slack          PASS                 36 of 36
corners        PASS                 11 of 11
mutants        OPEN                 27 of 30, and 12 of 20 in control logic against 14 (pending)
gatesim        FAIL, then PASS      the run read the design's run list before the merge of the two
                                    directed tests and the bench after it; the rerun passed 24 of 24
ir             PASS                 2.87 % on VDD and 2.92 % on VSS (at most 3 %), 20.5 mV, beside
                                    the macro ``u_wakeup.g_bank[1].u_copy_b``
drc            PASS                 on the 70 of 350 windows that the command samples
routing        PASS                 0 opens, shorts or rule violations, nothing above M7
clocks         ERROR                the clock and constraint audit had not ended after 60 minutes
sdc            ERROR                (patience 3); see the rerun below
constrained    ERROR
exceptions     ERROR
goals          PASS                 3.923 issues and 3.927 dispatches a cycle (at least 3.9)
record         N/A                  49 figures written to ``runs/signoff.csv``
=============  ===================  ================================================================

The reruns (``--only``) read the same layout. The bench's figures in ``runs/signoff.csv`` were renewed from the
twelve-run bench with ``--only bench --record``.

The clock and constraint audit was run again on the same layout with patience 6, which gives it two hours
(``--only clocks,sdc,constrained,exceptions``). It took 93 minutes and passed clocks (16 of 16; clock slew 32.5
ps at TT against 60, port skew 17.9 ps at SS against 53.3), sdc (21 of 21), constrained (19 of 19) and
exceptions (3 of 3; 10 exceptions cover 374 of 41,022 timed endpoints).

Checks of our own
-----------------

=========================  ==========================================================================
Check                      Result
=========================  ==========================================================================
floorplan and pin order    11 passed: die 243.216 x 136.080 um, utilization 42.2 %, 728 pins in order,
                           8 chains of 1,179 to 1,180 flops, 29 reg_clk flops last in chain 7
scan shift                 every chain of the final netlist shifts its pattern, 0 mismatches
four-state reset           no unknown control output after reset, on the RTL and the synthesized netlist
SLVT share                 12.1 % of 92,164 cells (limit 25 %)
clock skew and insertion   as above, from ``scripts/clock_skew.tcl``
bench port rule            fires on an injected completion tag for a single-cycle uop
=========================  ==========================================================================

Each check was also seen to fail on its bad input (``make scan-sim-fails reset-sim-fails slvt-fails
check-floorplan-fails bench-fails``): two exchanged chains, a credit counter without its reset, a netlist
with 40 % SLVT cells, two exchanged pins, and an injected tag.
