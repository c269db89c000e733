P4: pin-channel members and macro clock branches
================================================

In run R11 the MER fetch register (``u_state/fetch_word_q``) and the bin write logic lay
outside the pin-channel regions, and the ECO's SRAM-pin step resized or buffered 31
drivers of the bin and MER pins. R11's worst setup path at sign-off ran from
``u_stats/bin_hi_capture_q[33]`` to ``u_stats/write_hi_q[59]`` (+0.153 ns). The four
northwest state macros took their clock buffers from ``delaynet_63_clk``, up to 622 um
from its driver, with 0.21 to 0.24 ns of slew at the buffer inputs at the slow corner on
placement wires and 0.41 ns at the typical corner on the routed ones.

Three sets of region members were tried on R11's power-grid database (same hashes, eight
threads), through placement alone. All three add the MER fetch register to the MER
region and seed each member one row further from the pins for each cell between it and
its pin.

* A: the bin write registers (``u_stats/write_hi_q``, ``write_lo_q``) and every gate that
  drives a bin pin join the bin regions.
* B: only the gates that drive a bin pin join (commit cdcae04, the flow since).
* C: the bin regions keep their capture registers alone, as in R11.

=========================  ==========  ==========  ==========  ==========
figure, placed             R11         A           B           C
=========================  ==========  ==========  ==========  ==========
bin_hi / bin_lo members    64 / 64     204 / 192   140 / 128   64 / 64
MER members                137         202         202         201
setup WNS, slow            -0.362 ns   -2.412 ns   -0.844 ns   -1.320 ns
setup TNS, slow            -9.0 ns     -55.4 ns    -14.1 ns    -17.3 ns
cell area                  876,268     880,425     879,801     878,119 um2
utilization                52.3%       52.5%       52.5%       52.4%
=========================  ==========  ==========  ==========  ==========

With the write registers in the regions (A), the adders between the capture and write
registers spread along the 780 um pin row, and ``u_stats/write_hi_q[62]`` missed by
2.41 ns through 0.55 ns of long-wire buffers from its capture register. In B the worst
paths end at the same registers (-0.84 ns), and in C at ``u_state/u_state_eq_a/wdata_q``
(-1.32 ns), so the placed figure moves by more than the members alone explain, and it
was not taken as the measure. B was carried through the clock tree stage:

::

   clock tree slow: setup WNS -0.125 ns, TNS -0.373 ns, hold WNS 0.095 ns
   clock tree fast: setup WNS 3.518 ns, TNS 0.000 ns, hold WNS 0.052 ns

The worst path after the tree is ``u_equalizer/tap_i[39]`` (-0.125 ns, R11 +0.039 ns),
and no path through the bin logic is among the three worst. The tree stage put in 591
delay cells (R11: 738).

The same tree stage gave the macros that share a far feed a branch buffer
(``sg13g2_buf_8``) of their own:

::

   clock tree: branch for 4 macros sharing delaynet_59_clk (348 um) fed from delaynet_58_clk (clock 1.399 ns), 275 um away
   clock tree: branch for 3 macros sharing delaynet_1_clk (396 um) fed from clknet_leaf_4_clk (clock 1.363 ns), 328 um away

The slew at the macro buffer inputs came to 0.065 to 0.073 ns at the slow corner on
placement wires, that of the register tree's buffers. The state macros are clocked as in
R11 (1.87 to 1.89 ns). The southeast macros, which took three separate feeds in R11, now
share one branch and are clocked 0.15 to 0.19 ns later (1.90 ns), which takes the bin
read slack after the tree from 2.03 to 1.70 ns and the write slack from 3.5 to 2.7 ns.

Not run on A, B or C: routing and sign-off. B's flow is the one of release run R12.
