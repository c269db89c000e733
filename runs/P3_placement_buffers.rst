P3: placement buffers (not taken)
=================================

Placement repair leaves about 8,500 buffers (0.072 mm2) in the placed database of run
R6, against 5,350 that the fanout limit of 8 needs at the least on the synthesized
netlist (1,101 nets over 8 loads, the clock nets included). Timing-driven placement keeps
the repair of its first timing iteration, at an overflow of 0.63:

::

   [INFO GPL-0101]    Iter: 265, overflow: 0.632, keep resizer changes at: 1, HPWL: 1831309981
   [INFO RSZ-0034] Found 1017 slew violations.
   [INFO RSZ-0035] Found 1032 fanout violations.
   [INFO RSZ-0038] Inserted 5839 buffers in 1533 nets.

Two changes were tried on R6's database after the power grid (commit bbec447, four
threads), each through placement alone.

* Repair kept only at the end (``global_placement -keep_resize_below_overflow 0``). The
  timing iterations then repair virtually, and the repair after placement puts in the
  buffers. It inserted 7,705 buffers in 2,165 nets and saved 1,600 um2, but the placed
  setup WNS fell from -0.362 ns to -4.798 ns (TNS -1984 ns), because the placer spread
  the logic without the buffers it would keep.
* Slew limit of 1.0 ns in place of 0.6 ns at placement. It saved 1,516 buffers and
  0.016 mm2, and placed setup fell to -2.272 ns (TNS -96.5 ns). The 0.6 ns limit was
  set after run R3, where single-drive cells on 500 um nets reached 2.1 ns at the slow
  corner after extraction, three times their placement estimate, and broke the carrier
  loop by 3.2 ns.

==========================  =========  ============  ============
figure                      R6         virtual TD    slew 1.0 ns
==========================  =========  ============  ============
buffers                     8,547      7,894         7,031
buffer area                 71,613     69,593        56,424 um2
placed cell area            887,278    885,716       870,838 um2
utilization, placed         52.7%      52.7%         52.1%
setup WNS, slow, placed     -0.362     -4.798        -2.272 ns
==========================  =========  ============  ============

Neither change was taken into the flow. The slew limit's database was also carried
through the clock-tree stage (4 threads) to see what timing repair gives back: setup
-0.407 ns (TNS -4.8 ns) at the slow corner after the tree, with 2,742 delay cells and
961,064 um2 of cells, more than the flow's own tree stage on the same commit. The
placement saving is spent again on setup and hold repair.

Not run: routing and sign-off on either database.
