C2: clock tree stage trials for area
====================================

Run R7 ended at 55.8% utilization, and its area table showed that the flops, logic and
repair buffers alone hold 0.855 mm2. The trials below looked for area in the clock
tree stage and in the ECO, each on a saved database of run R6 (commit 92468d4) or
R7 (commit 5e426c0), with 4 threads. None of them went through sign-off; the figures
are the flow's own, timed one corner at a time where a slack is given.

Where the area after the tree goes
----------------------------------

R6's final database, counted by kind (the table of run R7): flops 393,219 um2, logic
380,581, buffers 81,370, delay cells 56,713 (3,473 cells), clock buffers 42,027 (2,016
``buf_8``: 578 leaf, 934 level and 87 slew buffers, the rest dummy loads), inverters
28,838 and tie cells 14,058. The core less the keep-out is 2,731,048 um2 and the
macros take 552,650, so 55% allows 949,426 um2 of cells and 54% allows 922,116.

Two readings of R6's final database decided the trials:

* Scan links. Of the 6,173 links between consecutive flops of the eight chains, 4,769
  joined flops on different clock leaves and held 1,995 delay cells; the 1,404 links
  inside one leaf held none. The chains are stitched at placement, before the tree
  exists, so the skew between leaves lands on the shift paths.
* Hold cells behind ``ctl_clk``. On R7's final database, with the SPEF read one corner
  at a time, 1,111 of its 2,561 delay cells (1,476 from the tree stage, 737 from the
  routing stage, 348 from the ECO) could each be taken out with 0.05 ns of hold to
  spare at both corners. 845 of the 2,561 lay on paths from or to ``u_regs`` flops on
  ``ctl_clk``, and 811 of those were among the removable ones. The two-corner sessions
  of the repair steps give ``ctl_clk`` the slow latency up to its gate at the fast
  corner too (flow notes, Timing repair).

Trials
------

==========  =====================================================  ========================================================
trial       change                                                 result
==========  =====================================================  ========================================================
E2          clock buffers ``buf_2`` and ``buf_4``, root ``buf_8``  clock buffer area 42,027 to 32,529 um2, but delay cells
                                                                   2,558 to 3,243 and mean clock arrival 2.69 to 3.24 ns;
                                                                   cells after the tree 975,715 um2, more than before.
                                                                   Not taken.
E3          ``repair_timing -recover_power 100`` after the tree    4,300 um2 less, 1,156 slew violations left, 224 s.
                                                                   Not taken.
E4          scan chains stitched again after the tree, leaves in   links between leaves 4,769 to 1,770, but chain wire
            order of their mean chain index                        264 to 389 mm and 588 slew violations. Not taken.
E4b         as E4, leaves in a serpentine order (west half up,     links between leaves 4,769 to 1,825, chain wire 264 to
            east half down)                                        258 mm, slew violations 94 to 111, tree-stage delay
                                                                   cells 2,492 to 1,969, cells after the tree 973,507 to
                                                                   964,018 um2 (0.15 ns hold margin, no tie sharing).
                                                                   Taken in commit 436fbae.
E6          ECO on R6's routed database: recovery with merges up   378 of 1,218 candidates recovered, 373 of 1,721 delay
            to 100 um, delay cells with 0.2 ns of hold to spare    cells made buffers, 213 delay cells and 10 ``buf_2``
            made ``buf_1``, hold repair with 0.1 ns setup margin   added; after the ECO setup +0.092 ns slow, hold +0.073
                                                                   ns slow and +0.048 ns fast. Taken in commits 436fbae
                                                                   and 6fec3b3. The area of its database was not read
                                                                   before the machine that held it was replaced.
E10         sibling leaves with 8 flops or fewer within 120    94 leaves and 56 dummy loads out, 3,361 um2 less after
            um merged, their dummy loads removed, on R9's          the tree (937,560 against 940,921 um2), delay cells
            placement (8 threads)                                  1,263 to 1,253, scan links between leaves 1,825 to
                                                                   1,698, setup +0.052 ns, hold +0.069 ns slow and
                                                                   +0.051 ns fast, worst clock-pin slew 0.090 ns.
                                                                   Taken in commit eb99e0f.
E11         as E10, and a gated net's root buffer more than 50    two root buffers moved (144 and 161 um), 936,826 um2
            um from its clock gate moved beside the gate           after the tree, 1,208 delay cells; on the global routes
                                                                   286 hold endpoints (R9's tree: 346), worst -0.450 ns
                                                                   (R9: -0.622 ns), none at ``u_stats/fetch_data_q``
                                                                   (R9: 54). Taken in commit 03e77e0.
E12         as E11, and each SRAM clock buffer fed from the        taps 1.39 to 1.44 ns against a median flop arrival of
            nearest register-tree net whose clock arrives 0.9 to   2.431 ns, 205 to 622 um from the macros; read slack
            1.2 ns before the median flop arrival                  state 2.06 to 2.71 ns (R9: 1.25 to 2.70), bins 2.03 ns
                                                                   (R9: 0.90), write slack state 5.74 to 6.15 ns, bins
                                                                   3.52 ns; 738 delay cells (187 on SRAM inputs, R9: 599),
                                                                   929,269 um2 after the tree (R9: 940,921), setup +0.039
                                                                   ns, hold +0.056 ns slow and +0.048 ns fast; on the
                                                                   global routes 73 hold endpoints, worst -0.160 ns, none
                                                                   at an SRAM (R9's tree: 213). Taken in commit 03e77e0.
E7          net slew limit 1.0 ns at placement (run P3)            through the tree: setup -0.407 ns, 2,742 delay cells,
                                                                   961,064 um2. Not taken.
==========  =====================================================  ========================================================

From the ``ctl_clk`` reading, commit 6fec3b3 leaves every path that starts or ends at
``ctl_clk`` out of the two-corner hold repairs (tree, routing and ECO) and repairs them
in the tree stage in one session per corner, with a 0.15 ns margin. Its effect is
measured by run R9.

The figures "on the global routes" come from a session that loads the tree-stage
database, routes it globally with the routing stage's layer settings and reads hold
with both corners loaded and the paths from and to ``ctl_clk`` left out, as the
routing stage's repair does, before any repair on the routes.

Not run: any of the trials through routing and sign-off, except as part of runs R8,
R9 and R10.
