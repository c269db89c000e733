# Bluebill-EVM

Bluebill-EVM is the carrier analyzer of a satellite monitoring receiver. One demodulator, shared in
time by up to 64 carriers, takes each carrier in blocks of 128 samples at two samples per symbol and
runs a cubic Farrow interpolator under Gardner timing recovery, a four-tap T/2 equalizer (CMA, then
DD-LMS), a decision-directed carrier loop, a QPSK to 32APSK slicer with per-carrier ring ratios and
error-vector statistics. Each carrier's loop state and MER sums live in five 64x64 SRAMs, and two
512x64 SRAMs hold per-point bins of up to 16 carriers. The block is one flat macro, `evm`, on IHP
SG13G2 at 120 MHz.

![routed layout](runs/layout.png)

The picture is the routed final database of run R11 (2137.5 x 1425 um): state macros in the
northwest, MER and bin macros in the southeast, the PLL keep-out in the northeast corner.

## Status

Run R11 is **signed off**. `make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record` on commit 03e77e0
ended `SIGNOFF PASS evm: 30 passed; not applicable: frozen, levels, faults, record`, and every
script of the project passed with it: the four-state Icarus run, the shift through all eight chains
on the final netlist, the floorplan and utilization check (54.6%), the loop report at both corners
and the views check at both corners. Its figures are recorded in `runs/signoff.csv`, and
`signoff/pending` is empty. The build folder was seeded with the synthesis-to-placement stages of
run R9, whose inputs have the same hashes and which were made at the same thread count; everything
from the clock tree on was built in the run (record `runs/R11_macro_clocks.rst`). The release run
(`signoff run --release`) passed (below the table).

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner | 120 MHz, setup met with 5% OCV | met: +0.153 ns (`u_stats/bin_hi_capture_q[33]` to `u_stats/write_hi_q[59]`) | R11 signoff, 03e77e0 |
| hold, slow and fast corners | met | met: +0.177 ns slow, +0.039 ns fast; output hold +0.015 ns in shift mode (`s_axil_rdata[16]`, fast) | R11 signoff, 03e77e0 |
| one-cycle loop paths | positive at both corners | worst setup +0.467 ns slow, worst hold +0.142 ns fast (table below) | R11, 03e77e0 |
| clock-pin slew | 150 ps at typical | 58.3 ps | R11 signoff, 03e77e0 |
| slew, capacitance | Liberty and SDC limits | pass; SRAM inputs up to 0.555 ns (0.595 allowed), SRAM outputs up to 53.0 fF (64 allowed) | R11 signoff, 03e77e0 |
| sustained rate | one block in 264 cycles | 257 cycles (`bench_block_cycles`) | R11 signoff, 03e77e0 |
| carrier loop | 12 cycles or fewer | 12 cycles (`bench_carrier_loop_cycles`) | R11 signoff, 03e77e0 |
| bench, gate simulation | every run passes | 14 of 14 bench items on RTL; gate simulation 22 of 22 (11 runs on each of the synthesized and final netlists) | R11 signoff, 03e77e0 |
| mutants, coverage | limits of the sign-off configuration | pass; 98.5% lines, 96.7% branches, 93.3% of mutants (four survivors explained in the bench) | R11 signoff, 03e77e0 |
| equivalence, crossings, structure | | pass | R11 signoff, 03e77e0 |
| constraints | both modes, every budget | sdc, constrained, exceptions pass | R11 signoff, 03e77e0 |
| static IR drop | 3% per rail | 0.090% (1.09 mV) on VDD, 0.082% on VSS, fed at the TopMetal2 crossings | R11 signoff, 03e77e0 |
| power | | 49.8 mW at typical on the workload | R11 signoff, 03e77e0 |
| routing, antennas, DRC, LVS | clean | pass: 0 router violations, 0 antenna violations, KLayout deck 0 violations (862 rules), LVS pass | R11 signoff, 03e77e0 |
| outline | 1.5:1, 2137.5 x 1425 um | 2137.5 x 1425 um | R11, 03e77e0 |
| utilization | 54% after tree and repair | 54.6% final (53% to 55% allowed by the check), 52.3% placed; 0.938 mm2 of cells, 647 hold delay cells | R11, 03e77e0 |
| keep-out, pin edges, layers, scan | as specified | floorplan check passes; 8 chains of 772 and 773 flops shift 837 bits each | R11, 03e77e0 |
| hand-off views | GDS, LEF, Liberty slow and fast, netlist, SPEF, SDC, pin list | built by `make signoff`; Liberty within 17 ps (slow) and 6 ps (fast) of the layout at the ports | R11, 03e77e0 |
| size | about 39,000 logic cells at four taps (specification, Size) | 48,644 logic cells (buffers and ties aside) and 60,872 placed cells; 103,016 mapped before buffer removal | R11 signoff, 03e77e0 |

The flow runs at a fixed thread count: the clock tree stage of R11 repeated trial E12 to the last
digit, and the flow's one-corner figures after the ECO agree with sign-off's to the picosecond
(record R11). Figures come from the records in `runs/`.

### Loop paths (run R11, final database, extracted parasitics)

| group | setup slow ns | hold slow ns | setup fast ns | hold fast ns |
|---|---|---|---|---|
| carrier phase | 0.467 | 0.607 | 5.112 | 0.190 |
| carrier frequency | 0.533 | 0.687 | 5.113 | 0.274 |
| carrier phase shift | 1.142 | 0.694 | 5.383 | 0.252 |
| carrier frequency shift | 1.051 | 0.767 | 5.344 | 0.275 |
| carrier restored | 5.772 | 0.607 | 7.225 | 0.190 |
| carrier forwarded | 0.533 | 0.870 | 5.113 | 0.309 |
| carrier updated | 0.768 | 0.987 | 5.204 | 0.364 |
| timing integrator | 2.498 | 0.620 | 5.958 | 0.225 |
| timing NCO | 1.808 | 0.447 | 5.627 | 0.142 |
| timing restored | 4.840 | 0.447 | 6.905 | 0.142 |
| timing forwarded | 1.808 | 0.780 | 5.627 | 0.280 |
| timing updated | 1.904 | 0.620 | 5.660 | 0.225 |

### Release run

`signoff run signoff/evm.toml --release -j 14` on commit 29cb294 (run R11's commit 03e77e0 with
its recorded figures, the layout picture and the emptied pending list), on R11's build folder, ended
`SIGNOFF PASS evm: 31 passed; not applicable: frozen, levels, faults`, with the recorded figures
compared (`record`, 17 of 17) and the goal on the die area met. This is release 1.1.

### Open

- Nothing is listed in `signoff/pending`.
- Hold on paths that start or end at `ctl_clk` is repaired only in the clock tree stage, one corner
  at a time with 0.15 ns of margin on the placement estimate; the routing stage and the ECO leave
  those paths out. In run R11 the smallest such slack is the output hold of `s_axil_rdata[16]` in
  shift mode, +0.015 ns at the fast corner. In run R9 scan links from `ctl_clk` flops missed hold
  by 0.48 ns after routing (record R9).
- The four northwest state macros take their clock buffers from one net of the delay chain, up to
  622 um from its driver; the slew at those buffer inputs is 0.41 ns at typical (0.06 ns at the
  SRAM clock pins). A repeater near the stack would make the macro clock less sensitive to that
  wire.
- The MER fetch register and the bin write logic are not in the pin-channel regions; the ECO
  works around the SRAM pins they drive or load.
- Four mutants survive that no port test can tell apart (see the bench's notes).

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification (`plan.rst`), ports and registers (`interface.rst`), pin list (`evm_pins.rst`, generated), verification plan, design review, integration and flow notes |
| `rtl/` | SystemVerilog, one module a file; `evm_sine_table.sv` and `evm_point_table.sv` are generated by `scripts/gen_tables.py` |
| `model/` | bit-exact reference model, channel, case generator and its tests |
| `tests/cases/` | stimulus and expected results, generated by `model/make_cases.py` |
| `tb/` | self-checking testbench |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/`, `Makefile` | Yosys and OpenROAD scripts, one a stage |
| `scripts/` | the project's own checks and reports |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The project needs the machine's `signoff` command, Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog,
KLayout with its Python module, Python 3 with NumPy and pytest, and the IHP SG13G2 PDK under
`$PDK_ROOT` with the OpenROAD flow platform under `$FLOW_HOME`.

## Use

The test command is `make ci`. It runs the model's tests, the four-state run, `signoff run
signoff/evm.toml --only lock,design,bench,mutants,coverage`, and the flow through placement with
`signoff --early`, the floorplan check, the loop report and the scan shift. CI calls it from
`.ci/run` (about 12 minutes).

| command | what it does |
|---|---|
| `make ci` | the test command |
| `make place` | synthesis, scan flops, floorplan, grid and placement in `build/evm/` |
| `make views` | every stage to the final database, ECO included, and the hand-off views in `build/evm/views/` |
| `make signoff` | `make views`, the IR feed points, `signoff run signoff/evm.toml` and the project's own scripts; fails if any fails (hours); `SIGNOFF_FLAGS=--record` records the run's figures |
| `python3 model/make_cases.py` | regenerates `tests/cases/` |
| `make picture` | `runs/layout.png` from the routed final database |
| `make pin-doc` | `doc/evm_pins.rst` from the views |
