# Bluebill-EVM

Bluebill-EVM is the carrier analyzer of a satellite monitoring receiver. One demodulator, shared in
time by up to 64 carriers, takes each carrier in blocks of 128 samples at two samples per symbol and
runs a cubic Farrow interpolator under Gardner timing recovery, a four-tap T/2 equalizer (CMA, then
DD-LMS), a decision-directed carrier loop, a QPSK to 32APSK slicer with per-carrier ring ratios and
error-vector statistics. Each carrier's loop state and MER sums live in five 64x64 SRAMs, and two
512x64 SRAMs hold per-point bins of up to 16 carriers. The block is one flat macro, `evm`, on IHP
SG13G2 at 120 MHz.

Revision 02 of the register map (release 1.3) makes the three status counters hold at 0xFFFF
instead of wrapping and reads ID 0x45564D02; it is made as an ECO on release 1.2's routed
database.

![routed layout](runs/layout.png)

The picture is the routed final database of revision 02, run R18 (2137.5 x 1425 um): state
macros in the northwest, MER and bin macros in the southeast, the PLL keep-out in the
northeast corner. It is release 1.2's layout with the new cells of the status counters and
the ID bits placed among its cells.

## Status

Release 1.3 (revision 02, run R18) is **signed off**: it passed `make signoff` from a fresh
checkout and `signoff run --release`. Release 1.2 (run R13) is its frozen base and passed
again in the same run.

Run R18 was `make signoff NUM_THREADS=10 SIGNOFF_FLAGS=--record` in a fresh clone of commit
940ed2d with `build/` linked to an empty folder, so release 1.2 and revision 02 were both built
from synthesis on in the run (1 hour 49 minutes). Its end:

- release 1.2, `signoff run signoff/evm.toml`: `SIGNOFF PASS evm: 31 passed; not applicable: frozen, levels, faults`; its record check compared the
  run's figures with R13's recorded ones.
- revision 02, `signoff run signoff/evm_rev02.toml --record`: `SIGNOFF PASS evm_rev02: 31 passed; not applicable: levels, faults, record`; the
  run wrote revision 02's 15 figures to `runs/signoff.csv` (commit 01fb0ae).
  - goals: cells added 381 (at most 1,549), removed 166 (at most 1,258), resized 0, moved 0,
    nets rerouted 1,106 (at most 1,600; R16 had 1,884).
  - equivalence of the final netlist with the patched RTL's synthesis, the bench and gate
    simulation on both netlists, mutants and coverage on the patched RTL, frozen (ports, pins,
    pin order, outline, clock tree, placement), timing, electrical, clocks, routing,
    antennas, DRC, LVS, IR and power all passed.
- every script of the project passed on both databases: the four-state run, the scan shift of
  8 chains, the floorplan check, the loop report and the views check at both corners; the
  views comparison printed `compare views: LEF and pin list match. Liberty arcs moved by more than 1 ps: slow 193, fast 176, largest change +523.87 ps`.
- `signoff run signoff/evm_rev02.toml --release` on commit 01fb0ae: `SIGNOFF PASS evm_rev02: 32 passed; not applicable: levels, faults`, record check 17 of 17 against R18's recorded figures (01:08 to 01:18, `-j 14`; 590 DRC rules, the kit's extra rules left out above 10,000 cells, 0 markers).

Records: `runs/R18_rev02_release.rst`; the earlier tries are records E16, R14, R16 and E17
to E20.

| release | commit | run | verdict |
|---|---|---|---|
| 1.0 | 92468d4 | R6 | `SIGNOFF PASS evm: 30 passed`, with utilization (56.8%) open in `signoff/pending`; the floorplan check failed; no release run |
| 1.1 | 03e77e0, release run on 29cb294 | R11 | `SIGNOFF PASS evm: 31 passed` in `signoff run --release`; every project script passed; stages 1 to 4 taken from run R9 |
| 1.2 | de54997 (clean run of 8f152c3) | R13 | `SIGNOFF PASS evm: 31 passed` in `signoff run --release` on de54997; every project script passed; every stage built in the run; frozen base of 1.3 |
| 1.3 | 01fb0ae (clean run of 940ed2d) | R18 | `SIGNOFF PASS evm_rev02: 32 passed` in `signoff run --release` on 01fb0ae; `make signoff` passed both configurations and every project script; every stage built in the run; built on release 1.2's database |

### Targets (revision 02, run R18)

Figures of revision 02 from run R18's sign-off of `signoff/evm_rev02.toml` unless named
otherwise; release 1.2's figures (run R13, repeated by R14, R16 and R18) in the last column.

| target | specification | revision 02 (R18) | release 1.2 (R13) |
|---|---|---|---|
| core clock, slow corner | 120 MHz, setup met with 5% OCV | +0.062 ns (`u_equalizer/tap_i[38]` to `u_equalizer/fir_product[94]`, a release path; `ctl_clk` registers +0.648 ns) | +0.067 ns |
| hold, slow and fast corners | met | +0.126 ns slow, +0.026 ns fast (output `scan_out[4]`); shift +0.052 ns fast | +0.125, +0.024; shift +0.052 |
| one-cycle loop paths | positive at both corners | worst setup +0.498 ns slow, worst hold +0.235 ns fast (table below) | +0.498, +0.235 |
| clock-pin slew | 150 ps at typical | 112.49 ps (at most 150), u_state/cap_eq_a[40]/CLK | 112.49 ps |
| slew, capacitance | Liberty and SDC limits | pass; worst u_stats/u_bin_lo/u_sram/A_WEN 0.5156 ns (at most 0.5952); worst u_state/u_state_mer/u_sram/A_DOUT[6] 37.9 fF (at most 64) | pass |
| sustained rate | one block in 264 cycles | 257 cycles | 257 |
| carrier loop | 12 cycles or fewer | 12 cycles | 12 |
| bench, gate simulation | every run passes | 15 of 15 bench items on the patched RTL (12 runs, `saturate` included); gate simulation 24 of 24 (12 runs on each netlist) | 14 of 14; 22 of 22 |
| mutants, coverage | limits of the sign-off configuration | 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent, 1 set aside); 98.497 % (at least 90) lines, 96.753 % (at least 90) branches | 93.3%; 98.5%, 96.7% |
| equivalence | final netlist equals the resynthesized patched RTL | pass; 6181 of 6181 registers' next states proved equal to the synthesised netlist | pass |
| frozen | ports, pins, pin order, outline, clock tree, placement kept | pass (7 of 7; the 166 swept cells listed) |  |
| cells added | goal set from the cones | 381 (at most 1549) |  |
| cells removed | goal set from the cones | 166 (at most 1258) |  |
| cells resized | goal set from the cones | 0 (at most 0) |  |
| cells moved | goal set from the cones | 0 (at most 0) |  |
| nets rerouted | goal set from the cones | 1106 (at most 1600) |  |
| static IR drop | 3% per rail | 0.0865 % (at most 3) VDD, 0.15383 % (at most 3) VSS | 0.087%, 0.154% |
| power |  | 50.29 mW at typical on the workload (clock 14.30 mW) | 50.28 mW |
| routing, antennas, DRC, LVS | clean | routing pass, antenna pass, DRC pass (862 rules; density not checked, SRAMs as black boxes), LVS pass | pass |
| wire, cells |  | 3,522,976 um of wire, 943,156 um2 of cells | 3,490,452 um, 941,512 um2 |
| utilization | 54% after tree and repair | 54.8% final (floorplan check) | 54.7% |
| hand-off views | GDS, LEF, Liberty slow and fast, netlist, SPEF, SDC, pin list | built by `make signoff`; Liberty within 15 ps of the layout slow and 5 ps fast (25 allowed); LEF and pin list equal release 1.2's | 15 ps, 5 ps |
| size | about 49,000 cells by the size check's rule | 103,616 mapped cells in the patched RTL's synthesis | 103,016 |

### Setup and hold by clock, mode and corner, before and after the ECO

Worst slack in ns from sign-off's timing of each mode and corner in run R18; before is
release 1.2 (`signoff/evm.toml`, equal to R13), after is revision 02. "SRAM and gate pins"
are the data pins of the SRAMs and the enables of the clock gates, all on `clk`; output
ports are timed against their clock at the port.

| mode | corner | endpoints | setup before | setup after | hold before | hold after |
|---|---|---|---|---|---|---|
| func | slow | SRAM and gate pins | +0.910 | +0.849 | +0.232 | +0.236 |
| func | slow | `clk` registers | +0.067 | +0.062 | +0.125 | +0.126 |
| func | slow | `ctl_clk` registers | +1.447 | +0.648 | +0.344 | +0.348 |
| func | slow | output ports | +3.005 | +3.006 | +0.150 | +0.154 |
| func | fast | SRAM and gate pins | +5.366 | +5.343 | +0.052 | +0.053 |
| func | fast | `clk` registers | +3.714 | +3.713 | +0.052 | +0.052 |
| func | fast | `ctl_clk` registers | +5.428 | +5.369 | +0.101 | +0.109 |
| func | fast | output ports | +3.544 | +3.544 | +0.024 | +0.026 |
| shift | slow | SRAM and gate pins | +5.096 | +5.086 | +0.232 | +0.236 |
| shift | slow | `clk` registers | +4.402 | +4.398 | +0.125 | +0.126 |
| shift | slow | output ports | +30.256 | +30.255 | +0.170 | +0.174 |
| shift | fast | SRAM and gate pins | +7.044 | +7.040 | +0.052 | +0.053 |
| shift | fast | `clk` registers | +6.821 | +6.810 | +0.052 | +0.052 |
| shift | fast | output ports | +31.079 | +31.079 | +0.062 | +0.063 |

### Loop paths (run R18, revision 02 final database, extracted parasitics)

| group | setup slow ns | hold slow ns | setup fast ns | hold fast ns |
|---|---|---|---|---|
| carrier phase | 0.498 | 0.819 | 5.132 | 0.292 |
| carrier frequency | 0.592 | 0.886 | 5.143 | 0.336 |
| carrier phase shift | 1.022 | 0.696 | 5.317 | 0.254 |
| carrier frequency shift | 0.866 | 0.755 | 5.252 | 0.273 |
| carrier restored | 5.354 | 0.886 | 7.001 | 0.326 |
| carrier forwarded | 0.620 | 0.819 | 5.154 | 0.292 |
| carrier updated | 0.592 | 0.985 | 5.143 | 0.363 |
| timing integrator | 2.653 | 0.657 | 6.044 | 0.235 |
| timing NCO | 1.867 | 0.739 | 5.655 | 0.266 |
| timing restored | 4.488 | 0.873 | 6.775 | 0.308 |
| timing forwarded | 1.886 | 0.739 | 5.670 | 0.266 |
| timing updated | 1.867 | 0.657 | 5.655 | 0.235 |

### Changes in release 1.3

- ID reads 0x45564D02, and BLOCK_COUNT bits 15:0 and 31:16 and MALFORMED_COUNT bits 15:0 stop
  at 0xFFFF (interface document, Status counters). The RTL, model, bench and cases of revision
  02 are `eco/rev02.patch` applied to a copy; release 1.2's RTL and constraints are unchanged
  (`git diff de54997 -- rtl constraints` is empty).
- The bench has a run `saturate` that drives each counter past 0xFFFF, reads 0xFFFF, clears
  the counters by a core reset and counts again (verification plan, Revision 02).
- The ECO is scripted in `eco/` and built by `make` (flow notes, Revision 02): changed
  registers found by simulating both synthesized netlists, their new cones built into release
  1.2's final database from release nets proved equal (each behind a buffer of its own) and
  copied cells for the rest, dead gates swept, new cells placed among the locked start cells,
  repaired, routed incrementally, resized on the routed wires and filled.
- `make signoff` builds and signs off both release 1.2 and revision 02, and runs the project's
  scripts on both databases; `make ci` adds revision 02's lock, design and bench checks.

### Changes in release 1.2 (since release 1.1)

- Paths that start or end at `ctl_clk` get hold repair on the global routes and in ECO control
  rounds, one corner and mode a session, on the extracted wires, at the 0.05 ns margin of the
  `clk` paths. On run R9's databases these rounds take its 0.48 ns misses to +0.05 ns (run E14).
- Macros that share a far clock feed get a branch buffer of their own. The slew at the
  northwest macro buffers fell from 0.39-0.43 ns to 0.10-0.15 ns at typical (records P4, R12).
- The MER fetch register and the gates that drive the bin macros' pins stand in the pin-channel
  regions. The ECO's SRAM-pin step went from 31 inputs and 6 outputs to 4 and 0 (R12). The bin
  write registers stay free: in the regions they cost 2 ns of setup at placement (P4, trial A).
- The clock slew reports give register, clock-gate and macro clock pins apart from the tree's
  buffer and diode pins.
- Every ECO round leaves the nets of output ports untouched, so hold delay cells go ahead of
  the port buffers and the Liberty views keep within 25 ps of the layout (runs R12, E15).
- The size statement is counted as the size check counts it (run S2).
- The clock-pin slew rise since R11 is traced to one register on an upper tree net (R13).

### Open

- Revision 02 reuses 117 nets of release 1.2's logic that `eco/cones.py` proves equal to
  nets of the new cones over at most 22 cut points; each gets a buffer that starts on its
  driver (flow notes, Revision 02). The reused nets are rerouted with their new pin; sign-off's
  timing passes (setup +0.062 ns, on a release path of the equalizer). In run R18's ECO stage
  the placement estimates read -0.460 ns on a new cone (`u_input/beat_read_q` through
  `rev02_reuse_buf_11` to `u_input/discard_count[4]`) before repair and -0.322 ns after it, on
  the equalizer path that they also read below its routed slack in release 1.2; on the routed
  wires the worst was +0.062 ns. Only the routed figure is signed off.
- The detailed router still moves untouched neighbours of the new wires; run R18 rerouted
  1,106 nets in all (goal 1,600). No way to hold the neighbours' wires was found: holding all
  of them as special wires left 1,189 violations on Metal2 (record E17 to E20).
- In the Liberty views the setup constraints of `s_axil_araddr[*]` rose by up to 524 ps at
  the slow corner (integration notes, Revision 02), and the worst `ctl_clk` setup slack fell
  from +1.447 ns to +0.648 ns. The new read-mux cone of the two ID bits gathers register
  outputs from across the die. The port budgets are unchanged, and sign-off passes with them.
- The changed registers are found by 8,192 random patterns, not by a proof; sign-off's
  equivalence check then proves the final netlist against the patched RTL's synthesis, register
  by register.

- The sign-off clock-pin slew is 112.5 ps (R11 58.3 ps), within the 150 ps limit. The cause
  is one register, `u_state/cap_eq_a[40]`, which the tree builder hangs on an upper net of
  the gated `u_state/capture_clk` tree, and which the tree stage's split of long nets then
  gives a buffer that drives 219 um (record R13). No fix was tried.
- The southeast macros share one branch since R12 and take their clock 0.15 to 0.19 ns later than
  in R11, and the MER macro's buffer input sees 0.235 ns at typical (R11 0.105 ns).
- Four mutants survive. The verification document gives the argument for each (Surviving
  mutants); no test was found that kills them, and the bench cannot assert the internal
  properties in the mutants check, which simulates a flattened netlist.
- A scratch build with every register starting at a random value failed early on the unmodified
  RTL. The failures come from the simulator, where an internal reset that is low from time zero
  never falls, and pass once it does (verification plan). The `evm_stats` assertions are not
  qualified by the reset, and the RTL runs start every register at zero; both stay listed.
- Nothing is listed in `signoff/pending`.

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
signoff/evm.toml --only lock,design,bench,mutants,coverage`, revision 02's patched sources, model
tests and `signoff run signoff/evm_rev02.toml --only lock,design,bench`, and the flow through
placement with `signoff --early`, the floorplan check, the loop report and the scan shift. CI
calls it from `.ci/run` (about 15 minutes).

| command | what it does |
|---|---|
| `make ci` | the test command |
| `make place` | synthesis, scan flops, floorplan, grid and placement in `build/evm/` |
| `make views` | every stage to the final database, ECO included, and the hand-off views in `build/evm/views/` |
| `make eco-views` | revision 02: patched sources, synthesis, changed cones, the ECO on release 1.2's final database, final stage and views in `build/eco/` |
| `make signoff` | `make views` and `make eco-views`, the IR feed points, `signoff run` of `signoff/evm.toml` and `signoff/evm_rev02.toml` side by side and the project's own scripts on both databases; fails if any fails (about two hours at ten threads); `SIGNOFF_FLAGS=--record` records revision 02's figures |
| `python3 model/make_cases.py` | regenerates `tests/cases/` |
| `make picture` | `runs/layout.png` from the routed final database |
| `make pin-doc` | `doc/evm_pins.rst` from the views |
