R6: release 1.0
===============

Release 1.0 comes from ``make signoff NUM_THREADS=8`` in a clean checkout of commit
f5eb202 with an empty build folder on /var/cache. The RTL is that of e0e6b23 and the
flow that of run R4 with the ECO step of run R5.

First pass (f5eb202)
--------------------

Synthesis to the views took 2 h 2 min: placement 8 min, clock tree 7 min, routing
74 min (38 of them repair on the global routes), ECO 23 min, final and views 8 min.
Every stage repeated run R4 and the ECO repeated run R5 to the last figure, since the
flow runs at a fixed thread count::

   placed slow: setup WNS -0.362 ns, TNS -9.016 ns, hold WNS -0.698 ns
   clock tree slow: setup WNS -0.010 ns, TNS -0.010 ns, hold WNS 0.163 ns
   routed slow: setup WNS -0.044 ns, TNS -0.044 ns, hold WNS -0.110 ns
   eco: cells added sg13g2_dlygate4sd3_1 621 sg13g2_buf_2 10
   final slow: setup WNS 0.004 ns, TNS 0.000 ns, hold WNS 0.069 ns
   final fast: setup WNS 3.400 ns, TNS 0.000 ns, hold WNS 0.045 ns

The sign-off run then failed every check that reads the final netlist::

   ERROR rtl          0 of 1 items passed, 18 s
         error run: yosys exited with 1: .../layout/final.v:208649: ERROR: Cannot add cell
         `\eco_load29717' because a signal with the same name was already created at
         .../layout/final.v:37438.7-37438.20!
   FAIL  parasitics   0 of 3 items passed, 166 s
         fail slow_1p08V_125C: 1 of 65292 loaded nets have no or partial parasitics
         (unrouted or open?): eco_load29717
   SIGNOFF FAIL evm (not signed off): 22 passed; failed: gatesim, equiv, rtl, structure,
         crossings, power, ir, parasitics; open: record

The ECO's SRAM load step named its buffers ``eco_load`` and their nets ``eco_load``.
``insert_buffer`` numbers each from its own counter, and one buffer and one net both
came out as ``eco_load29717``, which a Verilog netlist cannot hold. The scan shift
stopped on the same name in Verilator. Every other check passed, among them slack
(setup +0.0042 ns, hold +0.0271 ns), electrical (19 of 19), clocks, DRC, LVS and
routing. Commit 92468d4 gives cells and nets different prefixes.

Second pass (92468d4)
---------------------

``make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record`` was run in the same checkout,
moved to 92468d4, with ``signoff/pending`` holding only the utilization row. Synthesis,
floorplan, grid, placement, clock tree and routing had the same inputs and were kept
from the first pass. The ECO, final stage, views and every check were made again.

The ECO gave the same figures as in the first pass (621 delay cells and 10 buffers,
setup +0.004 ns, hold +0.069 ns slow and +0.045 ns fast). The sign-off run, which
took about 51 minutes (49 of them DRC), and the project's own scripts read::

   PASS signoff: SIGNOFF PASS evm: 30 passed; not applicable: frozen, levels, faults, record
   PASS xcheck: XCHECK PASS 701 cycles, 10 output beats
   PASS scan-sim: SCAN PASS 8 chains
   FAIL floorplan: utilization 56.8% is outside 53% to 55%
   PASS loops: loop report: every group closes at both corners
   PASS views-slow: check views slow: PASS
   PASS views-fast: check views fast: PASS
   make signoff failed: floorplan

   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_block_cycles=257 bench_carrier_loop_cycles=12 synth_cells=1.0302e+05
            die_area_um2=3.0459e+06 cell_area_um2=9.9726e+05 power_mw=50.279
            period_ns=8.333 setup_slack_ns=0.004176 hold_slack_ns=0.027073

=================================  ==================================================
item                               sign-off's figure
=================================  ==================================================
setup, slow corner                 +0.0042 ns, ``u_input/beat_read_q`` to ``u_input/token_q[38]``
hold, slow and fast                +0.0693 ns slow, +0.0446 ns fast (func)
output hold, shift, fast           +0.0271 ns at ``s_axil_rdata[0]``
clock-pin slew, typical            57.9 ps (150 ps allowed)
port skew, func                    0.174 ns ``clk``, 0.133 ns ``ctl_clk`` at slow (0.5 ns allowed)
SRAM pins                          slew 0.561 ns (0.595 allowed), load 55.1 fF (64 allowed)
static drop                        0.079% (0.95 mV) on VDD, 0.074% on VSS
power, typical, workload           50.28 mW
DRC, LVS                           0 violations of 862 rules; 179,679 instances, 0 opens, 0 shorts
gate simulation                    11 runs on the synthesized and 11 on the final netlist
=================================  ==================================================

The flow's final figures equal sign-off's within 1 ps (setup +0.004 ns, hold +0.069 ns
slow and +0.045 ns fast). The view check compared 338 Liberty figures a corner, with
the largest difference 17 ps at the slow corner and 6 ps at the fast one. The scan
shift passed 837 bits through each of the eight chains of 772 and 773 flops. The loop
report equals run R4's table.

``signoff/pending`` held only the project's utilization row, so the sign-off command
passed every check, and ``runs/signoff.csv`` holds this run's figures. The macro is
still not signed off, because the project's floorplan check fails on utilization:
56.8% against 54% (53% to 55% allowed), with 0.997 mm2 of cells, 3,473 of them hold
delay cells (0.057 mm2) and 1,937 tie cells (0.014 mm2). Run R7 records the attempt to
lower it. ``signoff run --release`` was not run, since an item is still open.

The whole run was not repeated from an empty build folder after the fix. Stages up to
routing come from the first pass, and the ECO onward from the second.
