R8: tie sharing, scan reorder and the new ECO (stopped in routing)
=================================================================

``make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record`` in a clean checkout of commit
436fbae with an empty build folder. The commit brings back run R7's tie sharing and
0.05 ns hold margin after the tree, stitches the scan chains again leaf by leaf after
the tree (trial E4b of run C2), limits the ECO's hold recovery to merges of 100 um and
gives the ECO's hold repair 0.1 ns of setup margin.

The run reached detailed routing and was then stopped, with every other process, when
the machine that ran it was replaced. Its databases were lost. The figures below are
from the stage logs, read while it ran.

Lines from the stage logs::

   placed cell area 876268 um2, macro area 552650 um2, utilization 52.3% of the core less the keep-out
   [INFO RSZ-0032] Inserted 1322 hold buffers.      (clock tree, two corners)
   [INFO RSZ-0032] Inserted 31 hold buffers.        (clock tree, paths into ctl_clk)
   clock tree slow: setup WNS 0.043 ns, hold WNS 0.046 ns
   clock tree fast: hold WNS 0.051 ns

==========================  ===========  ===========
figure                      R7           R8
==========================  ===========  ===========
placed cell area            876,268 um2  876,268 um2
scan links between leaves   about 4,769  1,825
cells after the tree        947,046 um2  942,412 um2
utilization after the tree  54.91%       54.74%
setup WNS, slow, tree       +0.005 ns    +0.043 ns
final utilization           55.8%        not reached
==========================  ===========  ===========

The placement is the same as R7's, since both commits place alike. In R7 routing and
the ECO added 24,099 um2 to the tree-stage area; with the same growth R8 would end near
55.6%, still over the 55% that the floorplan check allows. Run R9 (commit 6fec3b3) takes
the hold cells on ``ctl_clk`` paths out of the two-corner repairs as well.

Not run: routing to the end, the ECO, sign-off and the project's own scripts.
