S2: cell count by unit and kind
===============================

The specification gave about 39,000 logic cells after synthesis (run S1), and the
size check of run R11 (commit 03e77e0) counted 48,644::

   size cells: 48644 cells (at most 99000), buffers and ties aside; 66000 planned
   size figures: synth_cells 103016, logic_cells 48644, registers 6181

The size check reads the flow's synthesized netlist (``build/evm/1_synth.v``), not
the final one. We counted R11's synthesized netlist and final database with
``scripts/cell_count.tcl``, which sorts every instance by master into flops, clock
gates, logic, inverters, buffers, delay cells, ties and others (macros, antenna
diodes, fill). Leaving out buffers, delay cells and ties gives exactly the size
check's figures: 48,644 counted cells, 6,181 flops and 103,016 standard cells in
all. The unit comes from the instance name. Synthesis leaves its gates unnamed,
so each gate goes to the unit of the nearest named cell it drives, and a gate
shared by several units goes to the first one found. The unit split is therefore
approximate, while the totals by kind are exact. The script stops on a missing or
unreadable file and on a master or instance name that it cannot place. It runs
as::

   CELL_INPUT=build/evm/1_synth.v openroad -no_init -threads 4 -exit scripts/cell_count.tcl

On a copy of the netlist with one gate renamed it exits with status 1::

   cell count: instance spare_095667 (sg13g2_nand2_1) has a name that gives no unit or flow step

R11 by unit
-----------

===========  ======  ======  ======  =========  =======  =======  =======  =====
unit         flops   clock   logic   inverters  counted  counted  buffers  ties
                     gates                      synth    final    synth    synth
===========  ======  ======  ======  =========  =======  =======  =======  =====
u_input         443       0   1,838        396    2,677    2,671    3,622      0
u_timing      1,014       0   8,509      1,075   10,598   10,624   11,309      0
u_state         656       6     511        231    1,404    1,325    1,395  1,073
u_equalizer   1,210       9  11,676      1,252   14,147   14,145   15,166      1
u_carrier       663       0   8,116      1,076    9,855    9,895   10,931      0
u_slicer        191       1   1,770        222    2,184    2,198    2,296      0
u_stats         785       9   3,517        525    4,836    4,845    4,826    860
u_regs        1,206      63   1,592         63    2,924    2,921    2,791      0
u_clocks         13       1       2          3       19       20        9      1
outputs           0       0       0          0        0        0       82     10
clock tree        0       0       0          0        0      261        0      0
total         6,181      89  37,531      4,843   48,644   48,905   52,427  1,945
===========  ======  ======  ======  =========  =======  =======  =======  =====

The kinds are those of the synthesized netlist, and the buffers include its 9
delay cells. The final database holds the same 6,181 flops (as scan flops), 89
clock gates, 37,531 logic gates and 4,843 inverters. Its extra 261 counted cells
are inverters among the clock tree's dummy loads. The unit columns differ a little
between the two because inserted buffers change which unit a shared gate reaches
first. The cells that the flow added to the final database:

==============  =========  =======  ===========  =====  =======
group           inverters  buffers  delay cells  ties   others
==============  =========  =======  ===========  =====  =======
clock tree            261    1,670            0      0        0
hold                    0      140          647      0        0
repair                  0    8,855            0      0        0
ports                   0      162            0      0        0
scan                    0        2            0      0        0
ties                    0        0            0      2        0
antenna                 0        0            0      0       71
fill                    0        0            0      0  117,643
==============  =========  =======  ===========  =====  =======

The other 418 ties of the final database carry the names of their units. In all,
the final database holds 60,801 standard cells, antenna diodes and fill aside.

Where 39,000 came from
----------------------

The figure of 38,862 is not in the S1 record, which counted six taps at commit
5d14581. We ran ``scripts/unit_cells.sh``, the method of S1 (each unit synthesized
alone, plain ABC mapping), at four commits, with the synthesis steps of each
commit's own script (those of f9bca94 for 5d14581, which had none). It reproduced S1's table exactly at
5d14581 and gave 38,862 at f9bca94, the four-tap commit that followed S1. The
flow's own synthesis (``flow/synth.tcl``) was run on commit 53246a1 as well.

=========  =====  ================  ======  ======  ======  =========  =======
commit     taps   method            flops   clock   logic   inverters  counted
                                            gates
=========  =====  ================  ======  ======  ======  =========  =======
5d14581    6      each unit alone    6,711       1  45,297      1,787   53,796
f9bca94    4      each unit alone    5,448      82  31,793      1,532   38,855
53246a1    4      each unit alone    5,970      84  36,049      1,781   43,884
03e77e0    4      each unit alone    6,282      89  36,056      1,782   44,209
53246a1    4      flow               5,874      84  38,217      4,623   48,798
03e77e0    4      flow (R11)         6,181      89  37,531      4,843   48,644
=========  =====  ================  ======  ======  ======  =========  =======

The counts of the unit method hold no buffers or ties. Its totals also include the
7 macros, so S1's 53,803 and the 38,862 are the counted cells plus 7. The flops
were part of the 38,862, so it was never a count of logic gates alone.

The difference of 9,789 cells between 38,855 and 48,644 splits as follows:

* The RTL changes from f9bca94 to 53246a1 add 5,029 cells, measured with the unit
  method. Commit 0faf60a pipelined the timing and statistics units and also moved
  the Kogge-Stone adder map to where it takes effect, and 53246a1 registered the
  equalizer and carrier operands. The share of the adder map was not measured on
  its own.
* The RTL change from 53246a1 to 03e77e0 (the state SRAM request registers) adds
  325 cells with the unit method and removes 154 with the flow. The tap count is
  four at all three commits.
* The counting method adds 4,435 cells at 03e77e0. The flow maps the whole design
  flat with its own ABC script (``buffer -c``, ``upsize -c``, ``dnsize -c``), and
  gives 3,061 more inverters and 1,475 more logic gates than the plain mapping of
  each unit, but 101 fewer flops. How much of this comes from the ABC script
  and how much from flattening was not measured.

Scan does not change the count, because each flop becomes one scan flop. Repair
buffers, hold cells and ties are left out of the counted cells at both points.

What was not checked: the unit split of shared gates, and whether the 5,029 cells
of the RTL changes are all needed by the function.
