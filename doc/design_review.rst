Design review
=============

The plan was reviewed against the requirements alone, in two rounds. Each finding
below held for the plan as it stood, and each has a fix in the specification and a
test or run that covers it.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Carrier A then B with a gap of G cycles at the derotator: whether the last
       updates of A landed before the swap depended on G, so equal samples gave
       different saved phases and no untimed model could match.
     - high
     - Symbols move on a four-cycle slot cadence behind the interpolator, every loop
       has a fixed delay in symbols, and updates of a block's last symbols are
       dropped by index.
     - run ``gaps`` bit exact against the model; assertions in evm_timing and
       evm_equalizer that no symbol uses a stale state
   * - R2
     - One carrier streamed without a break wrapped its 24-bit count after 0.6 s,
       and a clear never reached a carrier that was always forwarded.
     - high
     - Sum of 40 bits, count of 23 bits and a stop flag that freezes both before
       either can overflow. A clear applies at the carrier's next block,
       restored or forwarded.
     - run ``mer``: clear mid-stream, exact sums, stop at the sum and count limits
       reached through MER_PRESET
   * - R3
     - A, then B of 12 samples with a pause, then A: units swapped on the first
       symbol, which a short block may lack, and A's words were captured before
       B's write-back.
     - high
     - A block-start token takes its own slot and every unit swaps on it. The next
       state read waits until the previous token has reached the stats unit.
     - run ``short_blocks`` (1, 3 and 12 samples, A-B-A, with and without pauses)
   * - R4
     - A host read of a bin waited for a port cycle and a core reset dropped it, so
       RVALID never came. A control reset mid-read let the next read return stale
       data.
     - high
     - The host read path is reset by either reset, reads during a core reset or
       the sweep answer SLVERR at once, and a control reset discards pending
       answers.
     - runs ``reset_core`` and ``reset_ctl`` (reset in the cycle after AR, reads
       during the sweep, a read in the first cycle after each reset)
   * - R5
     - ctl_phase was loaded with the inverse of the toggle, so a host that followed
       the rule launched one core cycle late with 0.58 ns left.
     - high
     - ctl_phase takes the toggle's next value and is a core-clock output with the
       stream-out budget.
     - every run: the testbench host uses only ctl_phase; ctl_phase timed against
       clk in constraints/evm_func.sdc
   * - R6
     - A multiplier for every tap product (48 at six taps) alone took about 34,000
       cells, and the block came to 55,000 to 65,000 cells.
     - high
     - FIR and update multipliers are shared among taps within the slot. The tap
       count and the outline are fixed from the measured area.
     - first synthesis, cells per unit in runs/
   * - R7
     - Both resets low, then ctl_rst_n released first: a divider waiting on the
       control reset's own synchronizer never started.
     - medium
     - The divider toggle is reset only while both reset inputs are low.
     - run ``power_on`` (each reset released first, then an AXI4-Lite access)
   * - R8
     - Eight taps take 192 of the 320 state bits and leave too few for exact sums.
     - medium
     - The state layout holds four to six taps with exact sums.
     - state map in the specification; tap count set at first synthesis

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - ctl_rst_n falls about 100 ps before the edge that takes a block's
       configuration snapshot. The configuration clears asynchronously, so the
       snapshot can mix old and cleared bits or go metastable, and a control reset
       alone damages a carrier's state.
     - high
     - A lone reset is synchronized to clk, isolates its domain two cycles later
       and resets it two cycles after that. Only both resets low assert
       asynchronously at once.
     - run ``reset_ctl`` (traffic through a control reset, state kept); the
       crossings check of the sign-off
   * - S2
     - With updates dropped at block ends, the phase stood still for three symbols
       at every boundary while a 1% offset turned the signal by 10.8 degrees, close
       to the 11.25 degree limit of 32APSK.
     - high
     - The phase advances by the frequency integrator for every symbol, and at a
       block start also over the interpolant positions lost between blocks. Only
       the error terms are delayed and dropped.
     - run ``acquisition`` with a frequency offset in every modulation
   * - S3
     - A slot that stopped near overflow and was given to another carrier kept the
       old carrier's bins, and a retuned carrier could not be returned to CMA
       without a core reset.
     - medium
     - BIN_CLEAR zeroes a stopped slot's bins, and RESTART loads a carrier's
       initial loop state at its next block start, both with pending status.
     - runs ``bins`` and ``restart``
   * - S4
     - A 64-bit MER word read as two 32-bit halves could mix two blocks when a
       write-back fell between the reads, doubling the sum.
     - medium
     - A read of the low half fetches the whole word into a holding register, and
       the high half comes from that register.
     - run ``mer`` (reads while the carrier streams)
   * - S5
     - Symbols formed before the equalizer line was full fed errors of about a ring
       radius into every loop at each block start.
     - medium
     - Symbol 0 of a block gives no error term to any loop, while the phases still
       advance.
     - every run, bit exact against the model
   * - S6
     - An unlocked carrier's timing integrator could wander until a block yielded
       70 symbols, more than the 66 slots of 264 cycles.
     - medium
     - The timing integrator and the total step are clamped to 1/256 of a sample,
       so a block yields at most 63 symbols.
     - run ``workload`` (a carrier of noise among locked ones), ``block_cycles``
