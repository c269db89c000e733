Implementation flow
===================

The block is built flat by our own Yosys and OpenROAD scripts, one script per stage,
and ``make`` runs them in order. Each stage reads the checkpoint of the one before and
writes its own under ``build/evm/``. A stage reruns only when the hash of one of its
inputs or settings changes, so touching a file alone rebuilds nothing. Every run uses
``NUM_THREADS`` threads (4 unless set), and each stage log gives the wall time of its
main steps on its ``time`` lines.

=========  ==========================  =====================================================================
target     checkpoint                  work
=========  ==========================  =====================================================================
synth      ``1_synth.v``               read_slang, flatten, flop names kept, ABC for delay
floorplan  ``2_floorplan.odb``         ABC buffers removed, scan flops, outline, macros, pin channel regions,
                                       keep-out, pins
pdn        ``3_pdn.odb``               rails, SRAM straps, TopMetal1 straps
place      ``4_place.odb``             channel registers seeded, global placement, eight scan chains,
                                       repair, legalization
cts        ``5_cts.odb``               clock tree, macro clock buffers, long clock nets split, setup and
                                       hold repair
route      ``6_route.odb``             global route, repair, antenna diodes, fill, detailed route, SPEF per
                                       corner
eco        ``7_eco.odb``               setup sizing and hold repair on the routed wires, incremental route
final      ``8_final.odb``             checks, ``final.def`` and ``final.gds``, SPEF per corner
views      ``views/``                  GDS, netlist, LEF, SDC, SPEF and Liberty per corner, pin list
=========  ==========================  =====================================================================

Revision 02, a functional ECO on this database, has targets of its own (section Revision 02).

Two corners are used throughout: slow (1.08 V, 125 C, SRAMs at their slow view) and
fast (1.32 V, -40 C, SRAMs at their 1.32 V, -55 C view). The typical corner is timed
only for the clock-pin slew that sign-off limits there. The repair steps load both,
so setup is repaired at the slow corner and hold at the fast one in the same session.
The setup and hold reports from the clock tree on are made in OpenROAD sessions of one
corner (``TIMING_CORNER``), as sign-off times it. With both corners loaded, the
generated ``ctl_clk`` takes the slow latency up to its gate at the fast corner too, and
such a session sees hold misses on paths into and out of ``ctl_clk`` that do not exist.

Repair holds every net to 0.6 ns of slew. This is a flow setting and not part of the
SDC, and it lies well inside the library's 2.5 ns. In run R3, ``u_carrier/phase_q[15]``
drove 296 fF and the inverter after it 320 fF across 500 um of the carrier logic, with
slews of 1.5 and 2.1 ns at the slow corner. Both were under the library limit, so
repair left them alone, and the path missed setup by 3.2 ns at sign-off. With the
tighter limit such nets get buffers at placement already.

Outline
-------

The outline is 1.5 times as wide as tall, and the keep-out is a square at the northeast
corner whose side is 35% of the height. With height h, the core less the keep-out is

.. code-block:: text

   1.5 h * h - (0.35 h)**2 = 1.3775 h**2

At 54% utilization after the tree and repair, cells A_c and macros A_m need
h = sqrt((A_c + A_m) / (0.54 * 1.3775)). The plan's estimate (0.70 mm2 and 0.553 mm2)
gives 1.30 mm. ``DIE_HEIGHT`` sets h in micrometres, and the Makefile holds it at the
1425 um fixed at RTL freeze (specification, Floorplan). Before the freeze we used
``DIE_HEIGHT=auto``, which derives h from the synthesized netlist, counting its cell
area after scan replacement 30% larger for placement repair, the tree and timing
repair, and rounds it up to 10 um. On the first full RTL, placement repair alone
added 15%. The core is inset 10 um from the die edge.

Macros
------

The macros are found by master and instance name, so the scripts hold no coordinates.

===================================  =========  ===============================================
instance                             place      orientation
===================================  =========  ===============================================
``u_state/u_state_eq_a/u_sram``      northwest  R0, at the top edge, pins down
``u_state/u_state_eq_b/u_sram``      northwest  MX, pins up into the channel below eq_a
``u_state/u_state_carrier/u_sram``   northwest  R0, abutting eq_b, pins down
``u_state/u_state_timing/u_sram``    northwest  MX, pins up into the channel below carrier
``u_state/u_state_mer/u_sram``       southeast  MX, pins up into the logic under the keep-out
``u_stats/u_bin_hi/u_sram``          southeast  R0, abutting mer, pins down
``u_stats/u_bin_lo/u_sram``          southeast  MX, at the bottom edge, pins up
===================================  =========  ===============================================

Each pair whose pins face each other leaves a 90 um channel for the capture registers
of both macros. About 400 SRAM nets leave such a channel at its ends, and at 70 um
global routing needed 70 extra iterations to clear the channel mouths. Pin edges keep
8 um and the other edges 4 um free of cells. The SRAMs block every vertical routing
layer (Metal2 and Metal4), so the northwest stack keeps 40 um from the west core edge
and the southeast stack 40 um from the east one. Both ends of every pin channel are
then open, and vertical wires can pass the stacks. With the stack flush against the
west edge, global routing of a test netlist overflowed at the timing macro.

Pin channel regions
-------------------

The registers that talk to a macro are held in front of its pins. The floorplan makes
one region per macro, of whole rows in the half of the pin channel next to the macro,
as wide as the span of its signal pins and as deep as half the channel less the 8 um
pin halo. The MER macro faces open logic and gets a region of the same depth. The
placement stage finds the members by name and by connection:

==================  ===================================================================
macro               members
==================  ===================================================================
each state macro    request registers and clock gate of its ``evm_sram_64x64`` wrapper,
                    its capture registers (``u_state/cap_*``), every other cell that
                    drives one of its input pins
MER macro           as a state macro, and the MER fetch register (``u_state/fetch_word_q``)
each bin macro      its capture registers (``u_stats/bin_hi_capture_q*``,
                    ``u_stats/bin_lo_capture_q*``), and the gates that drive its data,
                    address and enable pins (the first region found keeps a gate that
                    drives both bin macros)
==================  ===================================================================

Each member is seeded in front of the macro pin that it drives or reads, on the region
row next to the pins, one row further away for each cell between it and the pin, and is
held fixed through global placement, so that the logic around it is placed against its
final position. The pin is found through signal nets of at most 16 pins.

The bin wrappers register nothing, so the bin write registers (``u_stats/write_hi_q``
and ``write_lo_q``) feed the pins through two gates. In trial A of run P4 they joined the
regions too. The adders between the capture and write registers then spread along the
780 um pin row, and the worst setup at placement fell from -0.36 to -2.41 ns
(``u_stats/write_hi_q[62]``). They are therefore left free, and only their pin drivers
join the region. In run R1 placement left the capture
and write registers far from the macros, and sign-off read up to 3.04 ns of slew and
245 fF on the SRAM data nets. Run R3 had the request registers in the wrappers, but
the placer still left some of them away from their macro. ``A_DIN[56]`` of the timing
macro saw 0.97 ns at the slow corner against the macro's limit of 0.595 ns.

The global placer fails on a region that has a group (GPL-0304), so the regions are
kept free by placement blockages during global placement and get their groups
afterwards. Repair puts tie cells and buffers into the regions and halos, and the
legalizer keeps every cell outside a group out of every region. A cell that lies in a
region, or on or within 8 um of its macro, therefore joins that region's group and is
moved to the region's edge. The groups
and regions are removed at the end of placement, because later stages put hold delay
cells on the SRAM inputs, and those must land in the channels.

Synthesis and repair give every tied pin a tie cell of its own, and most of them tie
the reset pins of flops without a reset (1,937 cells, 0.014 mm2, in run R4). After
repair, the tie cells that lie in the same 40 um square share one cell, up to the
fanout limit of 8. On R4's placement that leaves 424 of them.

Keep-out, pins and layers
-------------------------

The keep-out carries a hard placement blockage and an obstruction on every routing
layer from Metal1 to TopMetal2, and rows stop at its edge. Pins are placed on Metal2
(south edge) and Metal3 (east and west edges), at least 5 um apart, because pins packed
at the minimum pitch next to the bins overflowed global routing:

* ``clk``, ``rst_n`` and the stream input within 100 um of mid height on the west edge
* AXI4-Lite, ``ctl_phase``, ``ctl_rst_n`` and scan on the south edge west of the bins
* the stream output on the east edge between the southeast stack and the keep-out

Signals route on Metal2 to Metal5, and cell pins are reached on Metal1. The grid has
Metal1 rails (0.44 um), horizontal Metal5 straps over each SRAM (2.2 um, 16 um pitch)
that cross its Metal4 supply pins, and vertical TopMetal1 straps (2.2 um, 75.6 um
pitch), which are the block's supply pins. TopMetal2 is left to the chip.

Scan
----

Flops are swapped for ``sg13g2_sdfrbp*`` in the floorplan stage, because
``scan_replace`` crashes once the grid exists. After global placement the flops are
split into eight columns of equal count, and each chain climbs the west half of its
column and comes back down the east half, from ``scan_in[i]`` to ``scan_out[i]``. A
flop whose output feeds only the data input of another flop is kept directly ahead of
it, so no synchronizer stage feeds anything but its next stage.

Once the clock tree exists, each chain is stitched again leaf by leaf. A link between
flops of two clock leaves carries the skew between them, and in run R6 those links held
1,995 of the 3,473 hold delay cells while the 1,404 links inside a leaf held none. The
flops keep their chain. The leaves of a chain are ordered as the chain ran before, up
the west half of its flops and down the east half, and the first and last flops stay
next to the ports. A flop that feeds only the next flop's data input stays directly
ahead of it, so synchronizers keep their stages together. On R6's placement this takes
the links between leaves from 4,769 to 1,825 and the chain wire from 264 mm to 258 mm
(half perimeter).

Clock tree
----------

Before the tree, the cells of the one-cycle loop paths (carrier phase and frequency,
timing integrator and NCO, with the logic between their registers) that lie within
the northwest macro stack are mirrored to just below it, and placement is legalized
and repaired again. In run R3 the placer had put most of the carrier loop registers
into the pin channel between the timing and carrier macros and the rest of the loop
south of them, so each loop path crossed the stack and the carrier phase missed
setup by 3.2 ns. With the pin channel regions of the placement stage the channels
hold no loop cell, and the step then moves nothing.

Clusters hold at most 8 sinks, since the library limits every net to a fanout of 8.
The tree builder also gives some gated roots 16 branches. Those loads are split by
position into groups of at most 8, each behind a buffer of its own.

The sinks of a gated net are not clustered either. The builder halves the net's region
until a part holds fewer than 8 sinks, so its leaves drive 4 sinks or fewer: after the
tree of run R9 the 88 gated nets held 3,085 sinks on 809 buffers, and the register
tree 3,185 sinks on 703. Two leaves on the same parent net whose flops number 8 at most
and lie within 120 um (half perimeter) are therefore merged, and the merged leaf sits
at the centre of its flops. Every flop keeps the number of buffers between it and the
root. The dummy loads of merged leaves are removed, since the loads they balanced have
changed. On R9's placement (trial E10 of run C2) 94 leaves and 56 dummy loads went,
3,361 um2, and the scan links between leaves fell from 1,825 to 1,698.

The tree builder would give the SRAMs a tree of their own, far off the registers that
capture their outputs. Their clock pins are therefore taken off before the tree is
built, and afterwards each SRAM gets a buffer of its own beside its clock pin. Hanging
the SRAM pin directly on a leaf net put up to 260 um of wire behind a leaf buffer and
clocked the SRAMs 0.7 ns after their input registers (run C1). From run R4 to run R9 a
state macro's buffer was fed from the net that feeds the nearest ungated leaf buffer,
and a bin macro's one level higher. The macros then took their clock about as late as
the registers that write them, while their data inputs need about 1 ns of hold at the
slow corner (0.99 ns for ``A_DIN`` in the 64-word view). In run R9, 599 of the 1,263
delay cells of the tree stage stood on SRAM inputs, and on the global routes 213 SRAM
inputs missed hold again by up to 0.30 ns. Each SRAM buffer is now fed from the nearest
net of the ungated register tree whose clock arrives 0.9 to 1.2 ns (slow corner,
placement estimate) before the median clock arrival at the flops. The writes give up
that much of their slack (6.3 ns at the state macros and 4.5 ns at the bins in R9) and
the reads gain it, which the 512-word reads need (specification, Timing budget). On
R9's placement (trial E12 of run C2) the tree stage put in 738 delay cells instead of
1,208, 187 of them on SRAM inputs, and the global routes left 73 hold endpoints to
repair instead of 286, none of them at an SRAM.

In run R11 the four northwest state macros took their buffers from one such net, up to
622 um from its driver, and on the routed wires the slew at their buffer inputs was
0.41 ns at the typical corner. Macros that share a feed more than 200 um from its
driver therefore get a branch of their own: an ``sg13g2_buf_8`` beside the macro buffer
that lies nearest the others, fed from the net nearest to it whose clock arrives one
buffer delay (0.1 ns) earlier than the macros' own window. The macro buffers hang on the
branch net.

The tree builder puts the root buffer of a gated net at the centre of its sinks,
wherever the clock gate stands. In run R9 the gate of ``u_stats/fetch_data_clk``
drove 308 um of wire to its root buffer with its single drive strength; on the global
routes its delay grew from 0.15 to 0.34 ns at the fast corner, and 54 inputs of the
net's flops missed hold by up to 0.62 ns after the tree stage had repaired them. A root
buffer more than 50 um from its gate that drives only buffers is therefore moved
beside the gate, and the buffer drives the wire.

The tree builder does not cluster the sinks of the smaller gated nets and can leave
eight sinks spread over several hundred micrometres behind one buffer. Sign-off limits
the clock-pin slew to 150 ps at the typical corner, and runs R1 and R3 missed it with
380 and 341 ps. Every clock net whose loads span more than 300 um (half perimeter) is
therefore cut in two across the longer side of its loads. Where the net's input has
room, the driver is copied for the second half, so both halves keep the same number of
buffers. Behind a clock gate, or where the input net is full, each half gets a new
buffer. This repeats for up to eight rounds, and the stage stops if any clock pin is
left above 0.15 ns at the slow corner, which is never faster than the typical one.

The tree builder does not trace through the control clock gate, and the ``ctl_clk``
registers come out early against the ``clk`` registers (mean arrivals of 2.345 and
2.856 ns at the slow corner in run C1). Hold on paths that start or end at ``ctl_clk``
is handled apart from the other paths, as described below.

Timing repair
-------------

After the tree the constraints are read again with ``clock_tree_built`` set, so that
the port budgets count from the mean clock arrival. Setup is repaired with a 0.05 ns
margin. Repair strings rebuffer cells one after another along some paths (91 in run
C1, and 34 in a row along one adder path on the first full RTL). Every rebuffer cell
next to another one is therefore removed again, and a second pass runs without
buffering.

Hold is repaired with a 0.05 ns margin, with ``scan_en`` and ``scan_mode`` released,
so that the shift paths between flops are repaired too. The estimate after the tree is
optimistic on hold (in run R1 it read +0.078 ns there, while the routed SRAM data pins
failed by 0.84 ns), and the ECO stage repairs what extraction finds. Runs R2 to R4 used
0.15 ns, which put 2,492 delay cells here in run R4, after which the routed database
missed hold at only 15 endpoints. On R4's placement the 0.05 ns margin gives 1,549.
Hold repair may not deepen a setup miss, because with that allowed it put 0.7 ns delay
cells on the register read path of ``u_regs``.

The two-corner hold repair leaves out every path that starts or ends at ``ctl_clk``.
With the slow gate latency at the fast corner, it put delay cells on the paths from
``clk`` into ``ctl_clk`` for misses that do not exist and broke their setup. On the
paths out of ``u_regs`` it put delay cells that are not needed: on run R7's final
database, timed one corner at a time, 811 of the 845 delay cells behind ``u_regs``
flops kept their own delay and 0.05 ns more of hold slack at both corners. These paths
are repaired afterwards in a session with the slow corner alone and then in one with
the fast corner alone, in which every other hold check is set aside. The fast session
cannot see setup at the slow corner. These paths keep a 0.15 ns margin here, and the
routing and ECO stages repair them again, one corner at a time, with the 0.05 ns margin
of the other paths.

Routing
-------

Global routing derates Metal2 by 0.5, Metal3 by 0.3, Metal4 by 0.15 and Metal5 by 0.1.
Design and timing are repaired again on the global routes, because the placement
estimate missed long wires into the SRAM data pins by up to 2 ns.

The two-corner hold repair on the global routes leaves out the paths that start or end
at ``ctl_clk``, as in the tree stage. ``route.tcl`` saves ``6_route_global.odb`` and then
repairs those paths in a session with the slow corner alone and then in one with the
fast corner alone, each on its own global routes, with a 0.05 ns hold margin and 0.1 ns
of setup kept at its corner. In run R9 scan links launched by ``ctl_clk`` flops missed
hold by 0.48 ns after routing, where the tree stage had repaired them on placement
wires. A session holds one database, so the detailed route runs in a session of its
own (``route_detail.tcl``) that routes the saved database globally again.

Antenna diodes (``sg13g2_antennanp``) are added after global routing, and fill without
decap cells goes in before detailed routing. Nets that still break an antenna rule
after detailed routing get diodes and another routing pass, for at most three rounds.

Extraction uses the kit's rules, which are nominal. The routing stage writes the
nominal SPEF and two scaled copies, with coupling and ground capacitance times 1.12
for the slow corner and 0.88 for the fast one, as sign-off scales them. Each corner is
then timed in a session of its own from its file, and the typical corner from the
nominal file for the clock-pin slew. In run R3 the flow still timed the nominal
extraction at both corners in one session, and its slow setup figure (-2.267 ns) came
out 0.94 ns better than sign-off's (-3.205 ns).

ECO
---

The ECO stage edits the routed database and routes again only what the edits touched.
The Makefile first extracts the routed database for each corner (``eco_extract.tcl``)
and times it in one session for each mode and corner (``eco_timing.tcl``). It then
runs ``eco.tcl`` and extracts and times the result in the same way, so the logs hold
the figures before and after.

``eco.tcl`` reads the slow and fast SPEF files, takes the fill out, records the pins,
masters and places on every net and opens an incremental global route. The scripts in
``ECO_SCRIPTS`` then run in order. The default is ``eco_setup.tcl``, ``eco_electrical.tcl``
and ``eco_hold.tcl``. This main round is followed by the control rounds described below.

``eco_setup.tcl`` repairs setup by sizing alone, in a session of its own with only the
slow corner loaded, and the ECO session applies the sizes it writes. With both corners
loaded, paths into ``ctl_clk`` read 0.7 ns too pessimistic at the slow corner.
Buffering stops on the routed database (RSZ-0074), because the restored global routes
do not reach every pin. On run R2's routed database it took sign-off's slow setup from
-0.600 ns to -0.394 ns.

``eco_electrical.tcl`` runs next. Every SRAM input pin above 90% of its slew limit at
the slow corner gets its driver one drive stronger, and every SRAM output above 90% of
its 64 fF keeps only its nearest load and hands the others to a buffer beside the pin.
On run R4 the bin macros' write data, address and enable and four MER outputs had
failed sign-off's electrical check (run R5). The buffers and their nets take different name prefixes,
because ``insert_buffer`` numbers each from its own counter, and in the first pass of
run R6 a buffer and a net both came out as ``eco_load29717``, which no netlist reader
accepts.

``eco_hold.tcl`` first takes out delay cells that the estimates before routing made
too many. On run R4's final database 1,990 of its 3,420 delay cells each had more hold
slack at both corners than their own delay and 0.1 ns. The step visits the cells with
over 0.35 ns of hold slack, most slack first, and removes one when the paths through
it keep 0.1 ns at each corner after losing its delay at that corner. Cells that feed a
macro or a port, or whose merged net would pass a fanout of 8 or span more than 100 um,
stay. A merged net is timed as an ideal wire until extraction. In run R7, without the
span limit, one capture register took over the loads of several removed cells and
drove 395 fF after routing. A remaining delay cell with over 0.2 ns of hold slack is
then swapped for ``sg13g2_buf_1`` (7.3 um2 instead of 16.3 um2), and swapped back unless
its paths keep 0.1 ns of hold at each corner.

The step then repairs hold with delay cells at a 0.05 ns margin, with ``scan_en`` and
``scan_mode`` released. Each delay cell must leave 0.1 ns of setup slack on its path,
because the repair times the new cell's output as an ideal wire. In run R7, without
that margin, a 0.665 ns delay cell went onto a path with 0.630 ns of slack and left it
0.009 ns short after extraction. Hold is repaired here on the extracted wires, because the SRAM data pins passed on the estimates before routing and
failed after extraction (runs R1 and R2). Paths that start or end at ``ctl_clk`` are
left out here and repaired by the control rounds.

Every round leaves the nets of the output ports untouched, so that delay cells go ahead
of the port buffers. The Liberty views drive each output from its last cell without the
wire to the pin, and in run R12 a delay cell between the port buffer of
``s_axil_rdata[21]`` and its pin put the slow view's clock-to-output 28 ps early, over
the 25 ps that the views check allows.

After the edits, cells that kept their master and place are locked and the new and
resized cells are legalized. Every net whose pins, cells or places changed loses its
wires and is routed again by the incremental global route and the detailed router,
followed by at most three antenna rounds and the fill. The stage counts the cells it
added itself, because the resizer's summary undercounts them.

Note that the main round has both corners loaded, so it misjudges hold on paths into
and out of ``ctl_clk``. In run R4 its hold repair still covered the paths into
``ctl_clk`` and put 568 delay cells on 657 endpoints, while the routed database, timed
one corner at a time, missed hold at 15 endpoints, none of them into ``ctl_clk``.

The control rounds (``ECO_ROUNDS``) then run ``eco.tcl`` again on the ECO database, each
in a session of one corner and one mode: functional at the slow and then the fast
corner, and shift at the slow and then the fast corner. Each reads that corner's SPEF
of the ECO database. A functional round repairs hold only on paths that start or end at
``ctl_clk``, with ``scan_en`` and ``scan_mode`` released, and a shift round repairs hold on
every path under the shift constraints, whose port budgets differ. A round whose worst
hold slack is at least the 0.05 ns margin ends without an edit. Otherwise it runs
``eco_control.tcl`` (hold repair at 0.05 ns, keeping 0.1 ns of setup at its corner)
inside the same edit frame as the main round, and the Makefile extracts the database
again before the next round. On run R9's ECO database the slow functional round took
the 55 misses (worst -0.480 ns) to +0.097 ns with 56 delay cells (run E14).

Final database and views
------------------------

The final stage runs the placement, macro, supply, grid and antenna checks, saves
``8_final.odb``, writes ``final.def`` and streams ``final.gds`` with KLayout from
``final.def`` and the kit's cell and SRAM layouts, which are read from the installed
platform at run time. The database and DEF are written ahead of extraction, which drops
the router's patches. Its SPEF files and reports are made as in the routing stage.

``make views`` writes the hand-off views from the final database. The integration
notes list the files.

* The GDS is a copy of ``final.gds``. The netlist, the SDC copies and the SPEF per
  corner come from one session. The SPEF files are extracted again and scaled as in
  the routing stage.
* The abstract is written by ``write_abstract_lef``, which covers the whole extent of
  every used layer, keep-out included. The keep-out obstructions are first taken out
  of the session's copy, so that TopMetal2 does not count as used, and then each cover
  is replaced by the two rectangles of the L that the keep-out leaves. The OVERLAP
  layer gets the same L. The stage fails if any cell, pin, grid shape or wire of the
  block lies in the keep-out, or if any rectangle of the abstract reaches into it.
* Each Liberty model is written by ``write_timing_model`` in a session of its own
  corner, because with both corners loaded the fast model would take the slow
  clock-to-output delays. The session reads that corner's SPEF and a copy of the
  functional SDC made at run time. The copy has no driving cell on ``clk``, which would
  go into every arc while the chip adds its own, and no port loads, which would be
  counted into the pin capacitance. It also has no ``ctl_clk``. That clock is defined
  on a gate output inside the block, which has no port in the model, so its AXI4-Lite
  arcs would be lost. Without it ``clk`` reaches the control registers through the gate
  with the same latency, and the AXI4-Lite budgets refer to ``clk``. The stage fails if
  the functional SDC no longer has the form that the copy expects.
* The committed SDC files count the port budgets from the mean clock arrival through
  procedures of the sign-off installation, which the chip does not have. The views
  therefore also hold ``evm_func_resolved.sdc`` and ``evm_shift_resolved.sdc``, which
  the timer writes back after it has read the final database, its parasitics and the
  constraints with propagated clocks. The clock latencies stand there as numbers.
* ``scripts/pin_list.tcl`` writes the pin list in CSV and reStructuredText. It gives
  each pin's edge, layer and position and its budgets in both modes, read from the
  constraints as the timer writes them back. It fails on a pin off the die edge, with
  more than one shape, or without a budget in a mode. ``make pin-doc`` copies it into
  ``doc/``.

The SRAM Liberty files give their output limit as ``6.4e-14`` under a picofarad unit,
which stops repair. The flow reads copies under ``build/evm/lib/`` that state 0.064 pF,
and both SDC files hold the pins to that limit with ``set_max_capacitance``.

Checks
------

Every OpenROAD stage stops on a constraint that matches nothing (any warning while the
SDC is read), a macro that is not fixed, lies outside the core, is off grid or overlaps
another, and from the grid stage on, on a supply pin without a net. Placement and later
stages also stop on an unconstrained endpoint. The clock tree stage stops on a clock
pin above 0.15 ns of slew, and the views stage on anything of the block in the
keep-out. The clock slew reports of the routing and final stages give the clock pins
of registers, clock gates and macros apart from the input pins of the tree's own
buffers and of the antenna diodes on its wires. In run R11 the single figure was
0.240 ns at ``ANTENNA_35/A``, a diode on a clock wire.

``make check`` runs ``scripts/check_floorplan.tcl`` on the placed database (outline,
keep-out, pin sides, macro orientations, utilization, scan chains, layers) and
``scripts/report_loops.tcl``, which reports the slack into the loop registers at both
corners. ``make check-views`` runs ``scripts/check_views.tcl`` for each corner. It
times the final database from the views' SPEF and compares each Liberty model's setup
at the stream and AXI4-Lite inputs and its clock-to-output delay at their outputs with
it. It fails on a difference above 25 ps, the agreement we ask of the flow's own
figures against sign-off, and on a figure that exists on one side only.

``make signoff`` builds every stage to the views, the ECO included, for release 1.2 in
``build/evm`` and for revision 02 in ``build/eco`` (next section), writes the feed
points of the IR analysis from the grid (``make power-sources``) and then runs:

* ``signoff run signoff/evm.toml`` and ``signoff run signoff/evm_rev02.toml`` side by
  side, ``SIGNOFF_JOBS`` (7) jobs each
* the four-state simulation of the RTL (``make xcheck``), and of revision 02's patched
  RTL and bench
* the shift through every scan chain of each final netlist
* ``scripts/check_floorplan.tcl`` and ``scripts/report_loops.tcl`` on each final database
* ``scripts/check_views.tcl`` at both corners on each database's views
* ``scripts/compare_views.py`` on the LEF, pin list and Liberty models of the two

Each of them runs even when one before it failed and prints PASS or FAIL with the last
line of its log under ``build/evm/checks/`` or ``build/eco/checks/``. The target fails
at the end if any of them failed. ``signoff/evm.toml`` names the files under
``build/evm``, so the target refuses any other ``BUILD_DIR``. The release's sign-off run
compares its figures with the rows of ``evm`` in ``runs/signoff.csv`` (release 1.2's,
run R13). ``SIGNOFF_FLAGS=--record`` passes ``--record`` to revision 02's run alone, which
then writes its figures under the name ``evm_rev02`` and leaves the release's rows as
they are.

Revision 02
-----------

Revision 02 (interface document, Status counters) is a functional ECO on release 1.2's
final database. Release 1.2's RTL, constraints and stage scripts stay as they are, so
``make`` still builds release 1.2, and the lock check holds the RTL and constraints.
The ECO's targets write under ``build/eco``:

==============  ==============================  ===============================================================
target          output                          work
==============  ==============================  ===============================================================
eco-src         ``src/``                        copy of the RTL, model, bench and cases, patched by
                                                ``eco/rev02.patch`` (``scripts/eco_source.sh``)
eco-synth       ``1_synth.v``                   the patched RTL through the release's ``flow/synth.tcl``
eco-cones       ``cones.tcl``, ``cones.txt``    changed registers and their new fan-in cones
                                                (``eco/netlists.tcl``, ``eco/cones.py``)
eco-apply       ``7_eco.odb``                   ``eco/apply.tcl``, ``eco/route.tcl``, ``eco/resize.tcl``,
                                                ``eco/fill.tcl``, then extraction and timing per mode and
                                                corner
eco-final       ``8_final.odb``                 the release's ``flow/final.tcl``
eco-views       ``views/``                      the release's ``flow/views.tcl`` and ``scripts/pin_list.tcl``
==============  ==============================  ===============================================================

No tool computes the patch. The two synthesized netlists differ in structure well
beyond the counters, because ABC maps the whole design again, so the changed registers
are found by function. ``eco/netlists.tcl`` writes both netlists as JSON with the kit's
cells as black boxes. ``eco/cones.py`` takes the outputs of registers and macros and the
input ports as cut points, named alike in both netlists, and gives them the same 8,192
random patterns. In each pattern a bus is free, near all ones or near all zeros, so that
a test of a full count is reached. It evaluates the next state of every register and
every output port in both netlists with the functions of the kit's Liberty, and lists
the registers whose next state differs in any pattern. It fails if the two netlists
have different registers, if a clock or reset pin or an output port changed, if no
register changed, or on a cell or function it cannot read. For each changed register it
takes the fan-in cone of the revision's netlist, buffers looked through. It evaluates
every cell output of the release's netlist on the same patterns, and walks each cone from
the register's D pin. A net whose value equals, on every pattern, that of a release cell's
output is proved equal to it before it is taken from that cell (``reuse``): both must
depend on the same cut points, at most 22 of them, and agree on every assignment of them.
Only the cells behind a net that is not taken are copied, as cells named
``rev02_cell_N`` on nets ``rev02_net_N``, with each leaf named by the register, macro or
port that drives it. ``eco/apply.tcl`` connects a reused net to the first of its proved
cells that the final database still holds, and fails if none is there. The new loads of
a reused net hang on a buffer of their own (``rev02_reuse_buf_N``), so that the release's
net takes one small input more: in run E18, without such buffers, the added loads slowed
release paths into the state macros' write data by up to 0.4 ns on the routed wires, and
start cells may not be resized. Of the 533 cells
of the new cones, 252 are copied and 117 nets are taken from the release (the proof
rejected 50 candidates of equal random value). Run E17 took nets on the random patterns
alone, and sign-off's equivalence check and gate simulation failed on nine counter bits.
The first ECO runs (E16, R14, R16) copied the whole cones, and the detailed router then
moved 528 untouched neighbours of the 613 new cells (run R16). The search for changed registers is random and not a proof:
sign-off's equivalence check proves the final netlist against the revision's synthesized
one.

``eco/apply.tcl`` reads release 1.2's ``8_final.odb`` with the slow corner alone, takes
the fill out and lists it, creates the cone cells, reconnects the D pin of each changed
register and removes every gate whose output then reaches no load, with the antenna
diodes of its net, until none is left (registers, clock gates and macros stay). The
removed names go to ``7_eco_removed.txt``; the sign-off configuration of revision 02
lists them as frozen exceptions. Each new cell starts at the mean place of the cells it
connects, found by relaxation, and every start cell is LOCKED while the global placer
spreads the new cells from there (``-skip_initial_place``, density 0.54) and the
legalizer puts them on free sites; a buffer on a reused net is first set on its driver's
place, so that it lands on the nearest free site (run E19: placed by wire length, the
buffers drew the reused nets towards the new cones, and release paths missed setup by
0.043 ns). Only what the edits touched is repaired: every start
net whose pins did not change is dont-touch, ``repair_design`` buffers and sizes the new
cones' nets (a start cell that it resizes gets its master back, since it stays in place),
and ``repair_timing`` then resizes new cells alone at a 0.2 ns setup margin. The script
fails if a start cell ends with another master. Every net whose pins, masters or places
changed is written to ``7_eco_touched.txt``.

``eco/route.tcl`` locks the start cells and opens an incremental global route. Each
touched start net loses its wires and has one pin taken off and put back, which marks it
for the router. Each net that ``eco/apply.tcl`` created is made again with the same name,
type and pins, because the router leaves a net without wires out even when it is marked
(run R14: 613 nets stayed unrouted). The script then closes the incremental route, runs
the detailed router and at most three antenna rounds, and fails if a touched net has no
wire.

The placement estimates read the new cones about 0.37 ns better than their routed wires
(run R14). ``flow/eco_extract.tcl`` therefore extracts the routed database, and
``eco/resize.tcl`` repairs setup on those wires in a session of the slow corner alone,
resizing new cells only (start cells dont-touch, no buffering, 0.1 ns margin). Resized
cells are legalized with the start cells locked, and their nets are routed again as
above. ``eco/fill.tcl`` puts back every fill cell of the release that no new cell
covers, under its own name, and fills the remaining gaps of each row with the kit's
fill cells, outside hard blockages and macro halos. Extraction and timing then run as
in the release's ECO stage, one mode and corner a session, so the log holds the setup
and hold of each. The final stage and the views are the release's scripts on
``build/eco``.

``make ci`` also patches the sources (``make eco-src``), runs the patched model's tests
and runs ``signoff run signoff/evm_rev02.toml --only lock,design,bench``.
