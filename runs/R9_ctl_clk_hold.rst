R9: hold at ctl_clk one corner at a time (failed)
=================================================

``make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record`` in a clean checkout of commit
a26eb89 (flow of commit 6fec3b3) with an empty build folder. Against run R8 the commit
leaves every path that starts or ends at ``ctl_clk`` out of the two-corner hold
repairs and repairs them in the tree stage one corner at a time, and the ECO turns
delay cells with hold to spare into buffers.

The ``make`` process and its shell were stopped while the routing stage ran. The
routing stage's own process ran to its end and wrote its database, and ``make signoff`` was
then started again in the same checkout; it took the routed database as up to date and
went on from the ECO. The run was stopped in the sign-off run, once the final
database had shown the hold misses below, so no sign-off figures exist for it.

Lines from the stage logs::

   placed cell area 876268 um2, macro area 552650 um2, utilization 52.3% of the core less the keep-out
   [INFO RSZ-0032] Inserted 968 hold buffers.       (tree, two corners)
   [INFO RSZ-0032] Inserted 103 hold buffers.       (tree, ctl_clk, slow corner)
   [INFO RSZ-0032] Inserted 192 hold buffers.       (tree, ctl_clk, fast corner)
   clock tree slow: setup WNS 0.052 ns, TNS 0.000 ns, hold WNS 0.046 ns
   [INFO RSZ-0046] Found 432 endpoints with hold violations.   (global routes)
   time repair on global routes: 4419 s
   routed slow: setup WNS -0.389 ns, TNS -1.243 ns, hold WNS -0.481 ns
   eco: 69 of 158 delay cells with hold slack over 0.35 ns recovered
   eco: 161 of 787 delay cells with hold slack over 0.2 ns made buffers
   eco: cells added sg13g2_dlygate4sd3_1 78 sg13g2_buf_2 7
   final slow: setup WNS 0.101 ns, TNS 0.000 ns, hold WNS -0.480 ns
   final fast: setup WNS 3.487 ns, TNS 0.000 ns, hold WNS -0.178 ns

=========================  ===========  ===========  ===========  ===========
stage                      cells um2    utilization  delay cells  delay um2
=========================  ===========  ===========  ===========  ===========
placement                  876,268      52.3%        0            0
clock tree                 940,921      54.69%       1,263        20,624
routing                    955,918      55.24%       1,653        26,993
ECO and final              954,717      55.19%       1,500        24,494
=========================  ===========  ===========  ===========  ===========

The final database missed hold at 55 endpoints at the slow corner, down to -0.480 ns,
11 of the 12 worst at the scan inputs of ``u_stats/fetch_data_q``. Their scan data
come from flops on ``ctl_clk``, so no repair after the tree stage takes them, and the
clock gate of ``u_stats/fetch_data_clk`` drove 308 um of wire to its root buffer, whose
delay grew on the routed wires (run C2, trial E11). The floorplan check would read
55.2%, over the 55% that it allows.

Two causes were read off this run's databases and fixed in commit 03e77e0 (run C2,
trials E11 and E12): the gate's root buffer stands beside the gate, and the SRAMs take
their clock about 1 ns before their write registers, where 599 of the tree stage's
1,263 delay cells had stood on SRAM inputs.

A trial of the ECO on this run's routed database (E13, 4 threads) let the hold
recovery and the delay cell sizing keep 0.05 ns instead of 0.1 ns, as much as hold
repair itself leaves: it recovered 105 delay cells instead of 69 and made 321 buffers
instead of 161, and its database held 952,678 um2 of cells (55.12%) against R9's
954,717, with the same hold misses (-0.480 ns slow, -0.178 ns fast) and setup +0.105 ns.
It was not taken into the flow.

Not run: sign-off, the project's own scripts.
