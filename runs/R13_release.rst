R13: clean run for release 1.2
===============================

``make signoff NUM_THREADS=10 SIGNOFF_FLAGS=--record`` in a fresh clone of commit
8f152c3, with ``build/`` a link to an empty folder, so every stage from synthesis on was
built in the run, none taken from another. The sign-off command and every script of the
project passed, and the run's figures were written to ``runs/signoff.csv`` (commit
de54997). ``signoff run signoff/evm.toml --release`` was then run on de54997 (section
Release run below).

Against run R12 (commit 98d081a) the flow changes only in the ECO, which sets the nets of
output ports dont-touch in every round (commit 3193858, run E15), so that no hold delay
cell drives a port. Against release 1.1 (run R11) it carries the changes listed in record
R12: hold repair of the ``ctl_clk`` paths on the global routes and in ECO control rounds,
branch buffers for macros sharing a far clock feed, the MER fetch register and the bin pin
drivers in the pin-channel regions, and the clock slew reports by kind of pin.

Stages 1 to 6 repeated R12 line for line, and the ECO repeated E15 (R12's routed database
with the ECO of 3193858). Lines from the stage logs::

   placed slow: setup WNS -0.844 ns, TNS -14.110 ns, hold WNS -0.698 ns
   clock tree: branch for 4 macros sharing delaynet_59_clk (348 um) fed from delaynet_58_clk (clock 1.399 ns), 275 um away
   clock tree: branch for 3 macros sharing delaynet_1_clk (396 um) fed from clknet_leaf_4_clk (clock 1.363 ns), 328 um away
   clock tree slow: setup WNS -0.125 ns, TNS -0.373 ns, hold WNS 0.095 ns
   clock tree fast: setup WNS 3.518 ns, TNS 0.000 ns, hold WNS 0.052 ns
   routed slow: control hold WNS 0.014 ns on the global routes
   routed fast: control hold WNS -0.021 ns on the global routes
   routed slow: setup WNS -0.321 ns, TNS -1.349 ns, hold WNS -0.002 ns
   routed fast: setup WNS 3.544 ns, TNS 0.000 ns, hold WNS -0.047 ns
   eco: slow setup after resizing WNS 0.057 ns, TNS 0.000 ns, 0 endpoints
   eco: 4 SRAM input pins above 90% of their slew limit
   eco: 0 SRAM output pins above 90% of 64.0 fF
   eco: control round func fast: hold WNS 0.028 ns, 0 endpoints under zero
   eco: control round func fast: hold WNS 0.052 ns after repair
   eco: control round shift fast: hold WNS 0.013 ns, 0 endpoints under zero
   eco: control round shift fast: hold WNS 0.052 ns after repair
   final slow: setup WNS 0.067 ns, TNS 0.000 ns, hold WNS 0.125 ns
   final fast: setup WNS 3.544 ns, TNS 0.000 ns, hold WNS 0.024 ns
   check views slow: 338 figures of evm_slow.lib compared, largest difference -0.015 ns (s_axil_rdata[0] rise clock to output: layout 3.181 ns, model 3.166 ns)
   check views fast: 338 figures of evm_fast.lib compared, largest difference -0.005 ns (s_axil_rdata[0] rise clock to output: layout 1.339 ns, model 1.334 ns)

Stage times at ten threads, from the logs' times: synthesis to placement 11.5 minutes,
clock tree 9, routing 64 (13 for the global routes, their repair and the two control
sessions, 48.5 for detailed routing), ECO 38 (22 of them in the four control rounds),
final stage 4.5, views 5, and the sign-off command with the project's scripts 75:
3 hours 27 minutes in all.

Sign-off
--------

The end of the run::

   PASS signoff: SIGNOFF PASS evm: 30 passed; not applicable: frozen, levels, faults, record
   PASS xcheck: XCHECK PASS 701 cycles, 10 output beats
   PASS scan-sim: SCAN PASS 8 chains
   PASS floorplan: floorplan check passed on build/evm/8_final.odb (200 signal pins, 7 macros)
   PASS loops: loop report: every group closes at both corners
   PASS views-slow: check views slow: PASS
   PASS views-fast: check views fast: PASS

``record`` is not applicable with ``--record``, which writes the figures instead of
comparing them. Against R12's recorded figures, two changed in the last digits: hold
slack 0.024434 ns (R12 0.024511) and wire length 3.49045e+06 um (R12 3.49044e+06); the
other fifteen are equal.

Release run
-----------

``signoff run signoff/evm.toml --release -j 14 --out build/signoff/release`` in the same
checkout at commit de54997, on the build folder of the run (22 minutes 47 seconds)::

   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  lvs          11 of 11 items passed, 1278 s
   PASS  drc          3 of 3 items passed, 1355 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_block_cycles=257 bench_carrier_loop_cycles=12 synth_cells=1.0302e+05 die_area_um2=3.0459e+06 core_area_um2=2.9692e+06 cell_area_um2=9.4151e+05 wire_length_um=3.4905e+06 power_mw=50.278 period_ns=8.333 setup_slack_ns=0.066601 hold_slack_ns=0.024434 timed_endpoints=31748 exceptions=8 excepted_endpoints=52 max_delays_ns=8.333
   SIGNOFF PASS evm: 31 passed; not applicable: frozen, levels, faults

The release run compared the figures with ``runs/signoff.csv`` of de54997 (17 of 17).
It ran 590 KLayout rules and left out the kit's extra rules, as it does above 10,000
cells; the ``make signoff`` run above ran 862 rules, the extra ones included, and both
passed with no marker. Both runs note that density was not checked, and that the SRAMs
are black boxes, not checked inside.

Before and after
----------------

Sign-off's worst slack by capture clock (path group), mode and corner, in the
functional mode where not named, and the other figures of the three runs. R11 and R12
are from their records.

==================================  =================  =================  =================
figure                              R11 (release 1.1)  R12                R13 (release 1.2)
==================================  =================  =================  =================
setup, slow, clk                    +0.153 ns          +0.067 ns          +0.067 ns
setup, slow, ctl_clk                +1.057 ns          +1.448 ns          +1.447 ns
recovery, slow (asynchronous)       +0.596 ns          +0.227 ns          +0.227 ns
hold, slow, clk                     +0.177 ns          +0.125 ns          +0.125 ns
hold, slow, ctl_clk                 +0.372 ns          +0.344 ns          +0.344 ns
removal, slow (asynchronous)        +0.404 ns          +0.603 ns          +0.603 ns
hold, fast, clk                     +0.039 ns          +0.025 ns          +0.024 ns
hold, fast, ctl_clk                 +0.117 ns          +0.102 ns          +0.102 ns
removal, fast (asynchronous)        +0.084 ns          +0.205 ns          +0.205 ns
hold, shift, slow                   +0.097 ns          +0.125 ns          +0.125 ns
hold, shift, fast                   +0.015 ns          +0.052 ns          +0.052 ns
utilization, placed / final         52.3% / 54.57%     52.5% / 54.71%     52.5% / 54.7%
standard-cell area, final           937,597 um2        941,512 um2        941,512 um2
delay cells, tree stage / final     738 / 647          591 / 546          591 / 546
clock-pin slew, typical             58.3 ps            112.5 ps           112.5 ps
SRAM input slew, slow               0.555 ns           0.516 ns           0.516 ns
SRAM output load, slow              53.0 fF            37.9 fF            37.9 fF
power, typical, workload            49.79 mW           50.28 mW           50.28 mW
clock power                         14.04 mW           14.29 mW           14.29 mW
static drop VDD / VSS               0.090% / 0.082%    0.087% / 0.154%    0.087% / 0.154%
wire length                         3.377 m            3.490 m            3.490 m
views check slow / fast             17 / 6 ps          28 / 10 ps (fail)  15 / 5 ps
outputs driven by a delay cell      0                  1                  0
DRC, LVS, antennas                  clean              clean              clean
==================================  =================  =================  =================

The drivers of the output ports were read from the final database by a short OpenROAD
query: 88 outputs are driven by their ``sg13g2_buf_1`` port buffers, and the constant
``s_axil_bresp[0]`` and ``s_axil_rresp[0]`` by ``sg13g2_tielo`` cells.

The slack figures come from the ``slack (`` lines of sign-off's setup and hold reports in
``timing/<mode>/<corner>/``, the worst of each path group. The worst setup path is in the
equalizer (``u_equalizer/tap_i[38]`` to ``u_equalizer/fir_product[94]``), and the worst
hold path at the fast corner is on a ``clk`` path in the functional mode. The delay cells
were counted as ``sg13g2_dlygate`` instances in the hand-off netlist (546 in R12, E15 and
R13). The paths through the MER and bin logic moved into the pin-channel regions, the northwest macro buffers and the
macro clock pins are as in record R12, since stages 1 to 6 are identical.

Clock-pin slew
--------------

Sign-off's clock-pin slew (register clock pins at the typical corner) rose from 58.3 ps in
R11 to 112.5 ps in R12 and R13, at ``u_state/cap_eq_a[40]/CLK``. Timed at the typical
corner in OpenROAD on each final database with its sign-off SPEF (E15's database for the
current tree, whose stages up to routing are R12's and R13's):

=============================  ===========================================  =============================================
figure                         R11                                          E15
=============================  ===========================================  =============================================
net of ``cap_eq_a[40]/CLK``    ``clknet_leaf_24_u_state/capture_clk``       ``clknet_slew_28``
driver                         leaf buffer, sg13g2_buf_8                    ``clkbuf_slew_28``, sg13g2_buf_8
loads on the net               3                                            3: the register, a leaf buffer, a dummy load
span of the loads              not measured                                 98.8 x 219.2 um
slew at the driver's input     not measured                                 0.162 ns
slew at the register's pin     0.025 ns                                     0.1125 ns
=============================  ===========================================  =============================================

In the current tree the register hangs on a second-level net of the gated
``u_state/capture_clk`` tree, beside a leaf buffer and a dummy load (``clkload301``). The
tree stage's split of clock nets over 300 um (flow notes, Clock tree) cut that net and
gave this half to ``clkbuf_slew_28``, which is fed with 0.162 ns and drives 219 um, so the
register sees 0.1125 ns where the leaves give 0.025 to 0.06 ns. 407 clock pins in R11 and
547 in E15 sit on nets whose names are not leaves'; apart from clock-gate cells, whose
pins sign-off's figure does not count, every register among them in E15 is below
0.059 ns. The flow does not move a register from an upper net to a leaf; the figure is
within the 150 ps limit and stays open.

Not checked or left open
------------------------

* The southeast macros share one branch and are clocked 0.15 to 0.19 ns later than in
  R11 after the tree, and the MER buffer's input slew is 0.235 ns at the typical corner
  (record R12). Both pass, and neither was tried otherwise.
* Cell area is 3,915 um2 above R11's although the delay cells fell from 647 to 546; where
  it went was not measured.
* The clock-pin slew above: the cause is found, no fix was tried.
* The recovery checks of the core reset tree still need the ECO's sizing (-0.321 ns on
  the routed database before it).
* The run was made at ten threads; the flow was not rebuilt at another count for this
  release.
