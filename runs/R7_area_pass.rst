R7: utilization pass (not taken)
================================

Run R4 ended at 56.7% utilization against the specification's 54%, and the floorplan
check allows 53% to 55%. The placed database was at 52.7%, so most of the excess came
after placement: 3,420 hold delay cells (0.056 mm2), 1,614 clock buffers and one tie
cell for every tied pin (1,937 cells, 0.014 mm2). Three changes were made, each from a
measurement on R4's databases:

* Tie sharing after placement repair (commit c45fedd). Most ties hold the reset pin of
  a flop without a reset high. Ties in the same 40 um square share one cell, up to the
  fanout limit of 8. On R4's placement 1,513 of 1,937 cells went away.
* Hold margin after the tree lowered from 0.15 ns to 0.05 ns (commit c45fedd). With
  0.15 ns the stage put 2,492 delay cells in, and the routed database then missed hold
  at 15 endpoints. Rerun from R4's placement with 0.05 ns, the stage put in 1,549. Paths
  from ``clk`` into ``ctl_clk`` kept 0.15 ns, and the ECO's two-corner hold repair left
  them out, because it reads them too early at the fast corner (568 delay cells on 657
  endpoints in R4, none of them failing when timed one corner at a time).
* Hold recovery in the ECO (commit 5e426c0). On R4's final database 1,990 of the 3,420
  delay cells each had more hold slack at both corners, timed one corner at a time,
  than their own delay and 0.1 ns. The ECO step removed a cell when the paths through
  it kept 0.1 ns at each corner without it. Run on R4's routed database, it removed 435
  cells, hold repair added 214 (621 before), and the one-corner timing after the ECO
  read setup +0.004 ns, hold +0.065 ns slow, +0.050 ns fast and +0.024 ns in shift mode.
  The floorplan check read 56.2% on that ECO database.

``make signoff NUM_THREADS=8`` was then run in a clean checkout with an empty build
folder. The checkout was moved from c45fedd to 5e426c0 while the routing stage ran.
The two commits differ only in ``flow/eco_hold.tcl`` and the flow notes, so every stage
before the ECO had the same inputs in both, and the ECO ran with 5e426c0.

Lines from the stage logs::

   placed: 1517 tie cells shared
   placed cell area 876268 um2, macro area 552650 um2, utilization 52.3% of the core less the keep-out
   [INFO RSZ-0032] Inserted 1547 hold buffers.                    (clock tree, 2,492 in R4)
   clock tree slow: setup WNS 0.005 ns, TNS 0.000 ns, hold WNS 0.058 ns
   routed slow: setup WNS -0.023 ns, TNS -0.023 ns, hold WNS -0.346 ns
   routed fast: setup WNS 3.387 ns, TNS 0.000 ns, hold WNS -0.071 ns
   eco: slow setup after resizing WNS 0.072 ns, TNS 0.000 ns, 0 endpoints
   eco: 389 of 1356 delay cells with hold slack over 0.35 ns recovered
   eco: cells added sg13g2_dlygate4sd3_1 348 sg13g2_buf_2 10
   eco 7_eco func slow: setup WNS -0.009 ns, TNS -0.009 ns, hold WNS 0.017 ns
   eco 7_eco shift fast: setup WNS 6.655 ns, TNS 0.000 ns, hold WNS 0.024 ns
   utilization 55.8% (cells 971145 um2, macros 552650 um2, core less keep-out 2731048 um2)

The lower margin after the tree left more for the ECO. The routed database missed hold
at 37 endpoints at the slow corner (7 in R4), the ECO recovered 389 cells and added
348, and the net saving of the margin was small. Area by kind:

==============  ========  =========  ========  =========
kind            R6 cells  R6 um2     R7 cells  R7 um2
==============  ========  =========  ========  =========
flops           6,181     393,219    6,181     393,208
logic           37,620    380,581    37,620    380,561
buffers         9,127     81,370     9,126     81,245
delay cells     3,473     56,713     2,558     41,771
clock buffers   2,016     42,027     2,016     42,027
inverters       4,843     28,838     4,843     28,833
tie cells       1,937     14,058     420       3,048
==============  ========  =========  ========  =========

The counts are from the final databases. R7 saved 15,000 um2 of delay cells and
11,000 um2 of tie cells, 0.9 points together. The flops, logic and buffers, which the
hold and tie changes do not touch, stay at 0.855 mm2. From R7, 55% needs another 0.022 mm2 and 54% another 0.049 mm2,
which must come out of the logic, the flops or their repair buffers.

Setup
-----

After the ECO the slow corner missed setup by 0.009 ns at ``u_input/token_q[14]/D``.
The ECO's hold repair put ``hold29659`` (0.665 ns at the slow corner) between
``_184684_`` and ``_184686_`` on the path from ``u_input/beat_read_q``, which had
0.630 ns of setup slack on the routed database. Hold repair checks setup in its own
session, where the new cell's output is an ideal wire and the corner mix of the
two-corner session applies, and that check was off by more than 9 ps. The fix is a
setup margin for the ECO's hold repair (``repair_timing -hold -setup_margin``), which
was not tried in this session.

The run was not taken for the release. The flow went back to the stages of f5eb202
(run R6), and the three changes stay in commits c45fedd and 5e426c0.

Sign-off
--------

The whole sign-off run on R7 (stopped before the project's own scripts) read::

   fail setup/func/slow_1p08V_125C: -0.009138 ns, u_input/beat_read_q/Q to u_input/token_q[14]/D
   fail slew/func/slow_1p08V_125C: 2 pins over; worst hold29678/A 2.538 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_stats/bin_hi_capture_q[52]/Q
        395.2 fF (at most 300)
   hold/func/slow_1p08V_125C: 0.016614 ns; hold/shift/fast_1p32V_m40C: 0.04466 ns
   SIGNOFF FAIL (also: gatesim, equiv, rtl, structure, crossings, power, ir, parasitics)

The capture register ``u_stats/bin_hi_capture_q[52]`` drove several delay cells that
the recovery removed, and its merged net, timed as an ideal wire during the ECO,
came out at 395 fF after routing. The recovery therefore also needs a load and slew
limit on the merged net, from the placed positions of its new loads. The checks that
read the netlist failed as in run R6's first pass, on the ECO buffer names, which
commit 92468d4 fixes. DRC, LVS, routing, antenna, clocks and the function checks
passed.

Not run on R7: the project's own scripts, and an ECO with a setup margin for hold
repair and a load limit for the recovery.
