Bluebill-EVM integration notes
==============================

The chip places one instance of ``evm`` east of the ADC and channelizer. These notes
give what the chip must provide at the macro's boundary. The ports and registers are
in the interface document, and the function is in the specification.

Release 1.2 (run R13) is the signed-off block, and these notes describe it. Run R13 was
``make signoff`` from a fresh checkout of commit 8f152c3 with an empty build folder, and
it passed sign-off and every script of the project; ``signoff run --release`` was then
run on commit de54997, which holds its recorded figures. Release 1.3 is revision 02 of
the block, a functional ECO on release 1.2's routed database, signed off in run R18 and
its release run on commit 01fb0ae; the section Revision 02 gives what changes for the
chip. Every measured figure below
names the run it comes from (``runs/``), and what was not checked is listed at the end.

Outline and pins
----------------

The outline is 2137.5 x 1425 um, 1.5 times as wide as tall. The specification
(Floorplan) derives it for 54% utilization from the cell area of the frozen RTL, and
the Makefile sets it with ``DIE_HEIGHT=1425``. Runs R1 and R2 were built on the
earlier outline of 2205 x 1470 um, and runs R3 to R13 on this one. Releases 1.0, 1.1 and
1.2 are runs R6, R11 and R13; these notes describe run R13.

The northeast corner holds a keep-out square of 498.75 um (35% of the height) for the
chip's sampling-clock PLL. The macro has no cell, pin, wire or grid there, and the
views are not written if anything of the block is found in it.

A LEF macro has one rectangle as its size, so the ``SIZE`` of the abstract
(``evm.lef``) is the bounding rectangle of 2137.5 x 1425 um, and the L is described by
obstructions. Metal1 to TopMetal1 are obstructed by the two rectangles of the L that
the keep-out leaves, and the same two rectangles stand on the ``OVERLAP`` layer. The corner square has no obstruction on
any layer, so the chip can place the PLL there, overlapping the macro's bounding box,
and route over it. A chip placer that does not read the ``OVERLAP`` layer sees the
whole rectangle as taken. TopMetal2 has no obstruction anywhere and is left to the
chip.

The macro is placed unrotated. Pins lie on Metal2 (south edge) and Metal3 (west and
east edges), at least 5 um apart.

=========  =====================================================  ===========================================
edge       pins                                                   position
=========  =====================================================  ===========================================
west       ``clk``, ``rst_n``, ``s_axis_*``                       within 100 um of mid height
south      ``s_axil_*``, ``ctl_phase``, ``ctl_rst_n``, scan       west of the bin macros
east       ``m_axis_*``                                           between the southeast macros and the keep-out
north      none
=========  =====================================================  ===========================================

Supplies
--------

The supply pins are the vertical TopMetal1 straps of VDD and VSS (2.2 um wide, one
pair every 75.6 um). The chip feeds them from horizontal TopMetal2 straps of its own,
through TopVia2 at every crossing. Our static drop analysis feeds the grid only at
those crossings, with VDD and VSS straps alternating and each net repeating every
151.2 um (``scripts/power_sources.tcl``). The chip's TopMetal2 pitch must not be wider.

The 3% static drop limit of each rail is the block's own share, from the crossings to
the cells. The chip's drop down to the crossings adds to it and must be budgeted by
the chip. Run R13 measured 0.087% (1.04 mV) on VDD and 0.154% (1.85 mV) on VSS in the block, at
50.3 mW on the bench's
workload.

Clocks
------

``clk`` is the only clock input, at 120 MHz. The control clock ``ctl_clk`` (60 MHz) is
made inside by a clock gate that passes every second ``clk`` pulse, so the AXI4-Lite
port is synchronous to ``clk``. ``ctl_phase`` is high in the ``clk`` cycle that ends
with a rising edge of ``ctl_clk``. The chip's AXI4-Lite master runs on ``clk`` and
drives and samples the port only at the edges that end such a cycle. ``ctl_phase`` is
a registered output with the stream-out budget.

The chip balances its clock to the ``clk`` pin against the latency given in the
Liberty views. Port budgets count from the mean clock arrival at the macro's port
registers.

The Liberty views have no ``ctl_clk``. Their AXI4-Lite arcs (setup and hold at the
inputs, clock to output at the outputs) are related to ``clk`` and include the latency
through the internal gate. A model cannot express that only every second ``clk`` edge
reaches those registers. The chip must therefore time the ``s_axil_*`` pins as
two-cycle paths of ``clk`` on the ``ctl_phase`` edges, with a setup multiplier of 2 and
a hold multiplier of 1 between its master's registers and these pins. The reason for
this exception is that the master launches and samples only at the edges that end a
cycle with ``ctl_phase`` high, and the block's control registers are clocked only at
those edges. Of the 16.666 ns, the port budgets below leave the chip 7.5 ns each
way.

Resets
------

``rst_n`` (core) and ``ctl_rst_n`` (control) are asynchronous and active low, and each
is synchronized inside. At power-on both are held low together, which resets both
domains at once and stops ``ctl_clk``. Either may then be released first, and
``ctl_clk`` runs as soon as one is high. After ``rst_n`` rises the core clears its
state and bin memories (512 cycles) before ``s_axis_tready`` rises.

==================  ===============================================  ==============================================
reset alone         core                                             control port
==================  ===============================================  ==============================================
``rst_n`` low       pipeline, state, counters and pending            keeps its configuration, MER and bin reads
                    restarts and clears lost, no stream transfer     answer SLVERR until the sweep has ended
``ctl_rst_n`` low   every carrier reads as disabled, so blocks       no AXI4-Lite transfer, configuration reset,
                    are accepted and discarded                       pending read answers lost
==================  ===============================================  ==============================================

The interface document (Resets) gives the cycle at which each port takes its first
transfer after a reset ends and the width that a reset needs. The shortest pulses in
the testbench are 8 cycles with both inputs low and about 16 cycles for a lone reset.

Port budgets
------------

All inputs are driven by ``sg13g2_buf_4`` in both modes. Setup uncertainty is 0.25 ns
and hold uncertainty 0.05 ns. The delays are outside the macro, as maximum and
minimum.

==========================================  ======  ============  ==========  ==========  ========
ports                                       mode    clock         input ns    output ns   load fF
==========================================  ======  ============  ==========  ==========  ========
``s_axis_tvalid``, ``tdata``, ``tid``,      func    ``clk``       3.3 / 0.0
``tlast``
``s_axis_tready``                           func    ``clk``                   3.3 / 0.0   20
``m_axis_*``, ``ctl_phase``                 func    ``clk``                   4.2 / 0.0   30
``s_axil_*``                                func    ``ctl_clk``   7.5 / 0.0   7.5 / 0.0   40
``scan_in``, ``scan_out``                   func    ``clk``       2.0 / 0.0   2.0 / 0.0   20
``scan_in``, ``scan_out``                   shift   ``clk``       8.0 / 0.0   8.0 / 0.0   20
functional ports                            shift   ``clk``       8.0 / 0.0   8.0 / 0.0   as func
``rst_n``, ``ctl_rst_n``                    both    none          8.333 max
==========================================  ======  ============  ==========  ==========  ========

The period of ``clk`` is 8.333 ns in ``func`` and 40 ns in ``shift``, and ``ctl_clk``
has a period of 16.666 ns. The resets are asynchronous, so their paths are bounded by a
maximum delay of 8.333 ns from the pins and have no hold check.

Test
----

Scan has eight chains from ``scan_in[i]`` to ``scan_out[i]``, stitched by placement.
Run R13 has 6,181 scan flops in chains of 772 and 773 (run R1 had 5,874, before the
state macros' request registers). The chains
shift at 25 MHz with these settings:

* ``scan_en`` high opens every clock gate and selects the scan inputs, so every
  register shifts on ``clk`` and ``ctl_clk`` follows ``clk``.
* ``scan_mode`` high holds the synchronized resets released.
* The tester holds the functional inputs and ignores the functional outputs.
* In functional operation both are held low.

The BIST ports of the SRAMs are tied off inside.

Views
-----

``make views`` writes the hand-off views into ``build/evm/views/`` from the final
database, and ``make signoff`` builds them before it runs sign-off.

====================  ======================================================  ===================================
view                  file                                                    corner
====================  ======================================================  ===================================
layout                ``evm.gds``
abstract              ``evm.lef``
netlist               ``evm.v``
timing                ``evm_slow.lib``                                        1.08 V, 125 C (SRAMs 1.08 V, 125 C)
timing                ``evm_fast.lib``                                        1.32 V, -40 C (SRAMs 1.32 V, -55 C)
parasitics            ``evm_slow.spef``                                       slow, capacitance x1.12
parasitics            ``evm_fast.spef``                                       fast, capacitance x0.88
constraints           ``evm_func.sdc``, ``evm_shift.sdc``
resolved constraints  ``evm_func_resolved.sdc``, ``evm_shift_resolved.sdc``
pins                  ``evm_pins.csv``, ``evm_pins.rst``
====================  ======================================================  ===================================

Timing at both corners uses 5% derates on cells and nets, early and late.

The two SPEF files come from one extraction of the final database with the kit's
nominal rules. Coupling and ground capacitance are scaled by 1.12 for the slow corner
and by 0.88 for the fast one, and resistance is left nominal, as our sign-off scales
them.

Each Liberty view is written in a session with its corner alone, from the SPEF file of
that corner and a copy of the functional SDC that has no driving cell on ``clk``, no
``ctl_clk`` and no port loads. The chip adds its own clock driver and loads. The
AXI4-Lite arcs refer to ``clk``, as the Clocks section describes.
``scripts/check_views.tcl`` holds each view to the final database timed at its corner,
within 25 ps, for setup at the stream and AXI4-Lite inputs and clock to output at
their outputs.

``evm_func.sdc`` and ``evm_shift.sdc`` are the block's constraints as committed. They
count the port budgets from the mean clock arrival through procedures of our sign-off
installation, which the chip does not have. The resolved copies are written back by
the timer after it has read the final database, its parasitics and the constraints
with propagated clocks, so the clock latencies stand there as numbers and the files
need no procedure.

The pin list gives every pin's direction, width, edge, layer, position along the edge
and budget in each mode. It is generated from the final database and the constraints
of both modes, and the same table stands among the documents as the Pin list.

Revision 02 (release 1.3)
-------------------------

Revision 02 changes two things at the register map (interface document, Status
counters): the three counters of BLOCK_COUNT and MALFORMED_COUNT stop at 0xFFFF instead
of wrapping, and ID reads 0x45564D02. Ports, pins, flops, clocks and memories are those
of release 1.2. It was made as an ECO on release 1.2's final database (flow notes,
Revision 02): the fan-in cones of the 50 changed registers (the three counters and two
bits of the AXI4-Lite read register) were built from the patched RTL's synthesis, taking
release nets proved equal where they exist and copying the other cells, the release's
dead cells swept, and the new cells placed and routed around the locked cells of release
1.2. Its views are written into ``build/eco/views/`` with the same names as
above.

Measured in run R18 (``runs/R18_rev02_release.rst``):

* The abstract (``evm.lef``) and the pin list of revision 02 equal release 1.2's:
  ``scripts/compare_views.py`` found no difference in the LEF's pins, shapes and
  obstructions or in any row of the pin list.
* Liberty arcs that moved by more than 1 ps: 193 of 286 arcs at the slow corner, 176 of
  286 at the fast corner. The largest are the setup constraints of ``s_axil_araddr[2]``
  to ``[5]``, up to +524 ps at the slow corner (``s_axil_araddr[2]``, 3.81592 to 4.33979
  ns), and the hold constraint of ``s_axil_araddr[2]``, which fell. The address selects
  the read mux, and the mux of ``rdata_q[0]`` and ``[1]`` (the ID bits) was built from
  the patched RTL's synthesis and placed among the locked cells, with leaves across the
  die, so its paths from the address are longer than release 1.2's. The port budgets are
  unchanged (7.5 ns of the 16.666 ns ``ctl_clk`` period each way), and sign-off's setup
  and hold checks with them pass. The list of every moved arc is written by ``make
  signoff`` to ``build/eco/checks/compare_views.txt``; the table below gives the twelve
  largest moves at the slow corner.
* Timing at sign-off: setup +0.062 ns at the slow corner (release 1.2 +0.067), hold
  +0.026 ns at the fast corner (release 1.2 +0.024); the shift mode +3.844 ns setup and
  +0.052 ns hold.
* Power on the bench's workload: 50.29 mW at typical (release 1.2 50.28 mW), clock
  14.30 mW.
* 1,106 nets were rerouted, the nets of the new and swept cells, the start nets whose pins
  changed, and neighbours that the detailed router moved; the clock tree's cells, places
  and sinks are unchanged (sign-off's frozen check), and the clock figures above are
  measured on the new wires.

==========================  ==============  ================  ======================  ============
port                        arc             transition        slow: old, new ns       change ps
==========================  ==============  ================  ======================  ============
``s_axil_araddr[2]``        setup_rising    rise              3.81592, 4.33979        +523.87
``s_axil_araddr[4]``        setup_rising    rise              3.52555, 3.84780        +322.25
``s_axil_araddr[5]``        setup_rising    fall              3.43198, 3.74486        +312.88
``s_axil_araddr[3]``        setup_rising    rise              4.06585, 4.22249        +156.64
``s_axil_araddr[2]``        hold_rising     rise              0.08743, -0.05283       -140.26
``s_axil_wdata[20]``        setup_rising    rise              -0.03637, 0.01242       +48.79
``s_axil_arvalid``          setup_rising    rise              1.40088, 1.44889        +48.01
``s_axil_araddr[1]``        setup_rising    fall              1.46458, 1.50962        +45.04
``s_axil_araddr[0]``        setup_rising    fall              1.56654, 1.61157        +45.03
``s_axil_araddr[10]``       setup_rising    fall              1.57508, 1.62011        +45.03
``s_axil_araddr[11]``       setup_rising    fall              1.48760, 1.53263        +45.03
``s_axil_araddr[9]``        setup_rising    fall              1.53973, 1.58476        +45.03
==========================  ==============  ================  ======================  ============

What was not checked
--------------------

* Revision 02 (release 1.3) passed ``make signoff`` in run R18 (README, Status). Its views
  were built in that run and checked against its database by ``scripts/check_views.tcl``,
  and its LEF and pin list compared with release 1.2's.
* Run R13 is the database these notes describe. Its whole sign-off run passed every
  check (timing, electrical, clocks, layout, DRC, LVS, IR, power and function), and the
  project's own scripts passed with it, the floorplan check at 54.7% utilization.
* The views of run R13 were built by ``make signoff`` in a fresh checkout of commit
  8f152c3 with an empty build folder, and checked against the final database by
  ``scripts/check_views.tcl``: the slow view agrees within 15 ps and the fast view
  within 5 ps (worst at the clock to output of ``s_axil_rdata[0]``). On the final
  database 88 outputs are driven by their port buffers and the two constant ones,
  ``s_axil_bresp[0]`` and ``s_axil_rresp[0]``, by tie cells; none by a delay cell.
* The testbench passes on the current RTL and on the synthesized and final netlists
  (run R13) with a block every 257 cycles.
* The SRAMs take their clock 0.5 to 0.6 ns before the registers that write them after
  the tree stage (flow notes, Clock tree; record R12, whose tree R13 repeated). The chip sees this only through the block's port timing, which
  the views carry.
* The views have not been read into a chip-level flow. In particular, the two-cycle
  timing of the AXI4-Lite arcs against ``clk`` and the L of the abstract on the
  ``OVERLAP`` layer were not tried in a chip's tools.
* Only the ``shift`` mode is timed for test. Capture with ``scan_en`` low and
  ``scan_mode`` high has no constraints.
* Sign-off's DRC reports that density was not checked, and it checks the SRAMs as black
  boxes (record R13). The flow places filler cells and draws no metal or active fill.
* The static drop figure assumes the chip's TopMetal2 straps at the pitch above. The
  chip's own drop was not analysed.
