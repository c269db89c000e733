R12: clean run for release 1.2 (not released)
==============================================

``make signoff NUM_THREADS=10 SIGNOFF_FLAGS=--record`` in a fresh clone of commit
98d081a, with ``build/`` a link to an empty folder, so every stage from synthesis on was
built in the run. The sign-off command passed, and one script of the project failed:
the views check at the slow corner, by 3 ps over its 25 ps tolerance. Release 1.2 was
therefore not made, and release 1.1 (run R11) stays the signed-off one.

Against release 1.1 (run R11, commit 03e77e0) the flow of commit cdcae04 changes:

* paths that start or end at ``ctl_clk`` get hold repair on the global routes, in a
  session of each corner, and in ECO control rounds of one corner and mode, on the
  extracted wires, at the 0.05 ns margin of the ``clk`` paths (run E14 shows them on
  R9's databases);
* macros that share a clock feed more than 200 um from its driver get a branch buffer
  of their own (run P4);
* the MER fetch register and the gates that drive the bin macros' pins join the
  pin-channel regions (run P4, trial B);
* the routing and final stages report the slew at register, clock-gate and macro clock
  pins apart from the tree's buffer and diode pins.

Placement and the clock tree stage repeated P4's trial B to the last digit, at ten
threads where the trial had eight. Lines from the stage logs::

   placed slow: setup WNS -0.844 ns, TNS -14.110 ns, hold WNS -0.698 ns
   clock tree: branch for 4 macros sharing delaynet_59_clk (348 um) fed from delaynet_58_clk (clock 1.399 ns), 275 um away
   clock tree: branch for 3 macros sharing delaynet_1_clk (396 um) fed from clknet_leaf_4_clk (clock 1.363 ns), 328 um away
   [INFO RSZ-0032] Inserted 389 hold buffers.       (tree, two corners; R11: 439)
   [INFO RSZ-0032] Inserted 72 hold buffers.        (tree, ctl_clk, slow corner; R11: 102)
   [INFO RSZ-0032] Inserted 130 hold buffers.       (tree, ctl_clk, fast corner; R11: 197)
   clock tree slow: setup WNS -0.125 ns, TNS -0.373 ns, hold WNS 0.095 ns
   routed slow: control hold WNS 0.014 ns on the global routes       (2 delay cells)
   routed fast: control hold WNS -0.021 ns on the global routes      (44 delay cells)
   routed slow: setup WNS -0.321 ns, TNS -1.349 ns, hold WNS -0.002 ns
   routed fast: setup WNS 3.544 ns, TNS 0.000 ns, hold WNS -0.047 ns
   routed typ: worst clock-pin slew 0.135 ns at u_state/u_state_timing/u_gate_request/u_cell/CLK
   routed typ: worst slew at the tree's buffer and diode pins 0.422 ns at clkbuf_leaf_228_clk_regs/A
   eco: slow setup before resizing WNS -0.321 ns, TNS -1.349 ns, 8 endpoints
   eco: slow setup after resizing WNS 0.057 ns, TNS 0.000 ns, 0 endpoints
   eco: 4 SRAM input pins above 90% of their slew limit          (R11: 31)
   eco: 0 SRAM output pins above 90% of 64.0 fF                  (R11: 6)
   eco: SRAM pins repaired with 2 resizes and 1 buffers          (R11: 26 and 7)
   eco: control round func slow: hold WNS 0.148 ns, nothing under the margin
   eco: control round func fast: hold WNS 0.028 ns, 0 endpoints under zero   (3 delay cells)
   eco: control round shift slow: hold WNS 0.075 ns, nothing under the margin
   eco: control round shift fast: hold WNS 0.013 ns, 0 endpoints under zero  (32 delay cells)
   final slow: setup WNS 0.067 ns, TNS 0.000 ns, hold WNS 0.125 ns
   final fast: setup WNS 3.544 ns, TNS 0.000 ns, hold WNS 0.025 ns

The routed slow setup miss (-0.321 ns) was on recovery checks of the core reset tree
(``u_clocks/u_core_sync/stage_q[3]`` through a chain of placement buffers to
``u_equalizer/tap_i[42]/RESET_B``), and the ECO's slow-corner sizing took it to
+0.057 ns with five resized cells. The stage times at ten threads: synthesis to placement
13 minutes, clock tree 13, routing 55 (12 of them for the global routes, their repair and
the two control sessions), ECO 33, final stage and views 8, and the checks 59 (the DRC
deck 3,335 s), 3 hours 5 minutes in all.

Sign-off
--------

The end of the run::

   PASS signoff: SIGNOFF PASS evm: 30 passed; not applicable: frozen, levels, faults, record
   PASS xcheck: XCHECK PASS 701 cycles, 10 output beats
   PASS scan-sim: SCAN PASS 8 chains
   PASS floorplan: floorplan check passed on build/evm/8_final.odb (200 signal pins, 7 macros)
   PASS loops: loop report: every group closes at both corners
   FAIL views-slow: Error: check_views.tcl, 185 1 figures of evm_slow.lib differ from the layout at the slow corner by more than 0.025 ns or exist on one side only
   PASS views-fast: check views fast: PASS
   make signoff failed: views-slow

From the sign-off log and the views check::

   figures: bench_block_cycles=257 bench_carrier_loop_cycles=12 synth_cells=1.0302e+05 die_area_um2=3.0459e+06 core_area_um2=2.9692e+06 cell_area_um2=9.4151e+05 wire_length_um=3.4904e+06 power_mw=50.278 period_ns=8.333 setup_slack_ns=0.066601 hold_slack_ns=0.024511 timed_endpoints=31748 exceptions=8 excepted_endpoints=52 max_delays_ns=8.333
   FAIL s_axil_rdata[21]       rise clock to output layout    3.247  model    3.219  difference -0.028 ns

The ECO put a delay cell (``hold28077``) between the port buffer of ``s_axil_rdata[21]``
and its pin, and that delay cell drives the pin and its 46 fF. The Liberty model drives
each port from its last cell without the wire to the pin, which stayed under 10 ps while
port buffers drove every output (R11: 17 ps in all at the slow corner). It is the only
output driven by a delay cell. The ECO now leaves the nets of output ports untouched
(run E15). Figures were recorded in ``runs/signoff.csv``, and ``signoff run --release``
was not run.

Before and after
----------------

Sign-off's worst slack by capture clock (path group), mode and corner, in the
functional mode where not named, and the other figures of both runs.

==================================  =================  =================
figure                              R11 (release 1.1)  R12
==================================  =================  =================
setup, slow, clk                    +0.153 ns          +0.067 ns
setup, slow, ctl_clk                +1.057 ns          +1.448 ns
recovery, slow (asynchronous)       +0.596 ns          +0.227 ns
hold, slow, clk                     +0.177 ns          +0.125 ns
hold, slow, ctl_clk                 +0.372 ns          +0.344 ns
removal, slow (asynchronous)        +0.404 ns          +0.603 ns
hold, fast, clk                     +0.039 ns          +0.025 ns
hold, fast, ctl_clk                 +0.117 ns          +0.102 ns
removal, fast (asynchronous)        +0.084 ns          +0.205 ns
hold, shift, slow                   +0.097 ns          +0.125 ns
hold, shift, fast                   +0.015 ns          +0.052 ns
utilization, placed / final         52.3% / 54.57%     52.5% / 54.71%
standard-cell area, final           937,597 um2        941,512 um2
delay cells, tree stage / final     738 / 647          591 / 546
clock-pin slew, typical             58.3 ps            112.5 ps
northwest macro buffer inputs, typ  0.389 to 0.425 ns  0.104 to 0.145 ns
SRAM input slew, slow               0.555 ns           0.516 ns
SRAM output load, slow              53.0 fF            37.9 fF
power, typical, workload            49.79 mW           50.28 mW
clock power                         14.04 mW           14.29 mW
static drop VDD / VSS               0.090% / 0.082%    0.087% / 0.154%
wire length                         3.377 m            3.490 m
views check slow / fast             17 / 6 ps          28 / 10 ps
DRC, LVS, antennas                  clean              clean
==================================  =================  =================

The worst setup path moved from the bin adders (``u_stats/bin_hi_capture_q[33]`` to
``u_stats/write_hi_q[59]``, +0.153 ns) to the equalizer (``u_equalizer/tap_i[38]`` to
``u_equalizer/fir_product[94]``, +0.067 ns). Timed alone at the slow corner on each
final database, the paths through the moved logic are:

==============================================  ==========  ==========
worst setup path into                           R11         R12
==============================================  ==========  ==========
``u_stats/write_hi_q`` (from bin_hi capture)    +0.15 ns    +0.22 ns
``u_stats/write_lo_q`` (from bin_lo capture)    +0.66 ns    +0.23 ns
``u_state/fetch_word_q`` (from ``A_DOUT``)      +2.04 ns    +1.87 ns
==============================================  ==========  ==========

The state macros' clock buffers, timed at the typical corner on each final database
from its SPEF:

=====================================  ==================  ==================
input slew at the typical corner       R11                 R12
=====================================  ==================  ==================
northwest macro buffers                0.389 to 0.425 ns   0.104 to 0.145 ns
branch buffers                         none                0.032 and 0.043 ns
MER macro buffer                       0.105 ns            0.235 ns
bin macro buffers                      0.018 and 0.037 ns  0.110 and 0.114 ns
register tree buffers, median          0.049 ns            0.048 ns
register tree buffers, 90th / 99th     0.075 / 0.190 ns    0.084 / 0.214 ns
macro clock pins (``A_CLK``)           0.031 to 0.058 ns   0.036 to 0.048 ns
=====================================  ==================  ==================

The northwest buffers now see the slew of the register tree's slower tenth. The MER
buffer hangs 271 um from the southeast branch, and its input slew doubled.

Not checked or left open
------------------------

* The southeast macros share one branch and are clocked 0.15 to 0.19 ns later than in
  R11 after the tree (bin read slack 2.03 to 1.70 ns), and the MER buffer's input slew
  rose to 0.235 ns at the typical corner. Both pass, and neither was tried otherwise.
* Cell area rose by 3,915 um2 against R11 although the delay cells fell from 647 to 546.
  Placement already had 3,533 um2 more, but where it went was not measured.
* The clock-pin slew at sign-off rose from 58.3 to 112.5 ps (``u_state/cap_eq_a[40]/CLK``,
  limit 150 ps), and the flow reads 0.135 ns at the clock gate of the timing macro's
  request registers. The cause was not looked into.
* The worst setup path is now in the equalizer (+0.067 ns), and the recovery checks of
  the core reset tree needed the ECO's sizing (-0.321 ns on the global routes).
* Nothing in this run exercised a shift-mode hold repair on a port net other than
  ``s_axil_rdata[21]``.
