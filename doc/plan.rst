Bluebill-EVM specification
==========================

Bluebill-EVM is the carrier analyzer of the monitoring receiver. One demodulator
pipeline, shared in time by up to 64 carriers, takes one carrier at a time in
blocks of 128 samples at two samples per symbol, recovers symbol timing, equalizes,
tracks the carrier, decides each symbol and measures its error vector. The block is
hardened as one flat macro, ``evm``, on IHP SG13G2 at 120 MHz with seven SRAM
macros. The chip places one instance east of the ADC and channelizer.

This document is the specification that the RTL, the reference model
(``model/evm_model.py``) and the testbench are written from. The ports and the
register map are in the Bluebill-EVM interface document.

Data flow
---------

.. code-block:: text

   s_axis -> evm_input -> evm_timing -> symbol queue -> evm_equalizer
                |                                          |
            evm_state (5 x 64x64)                     evm_carrier -> evm_slicer -> m_axis
                                                            |
                                                        evm_stats (2 x 512x64)
   s_axil -> evm_regs (ctl_clk)

===============  ==============================================================
unit             work
===============  ==============================================================
evm_input        AXI4-Stream slave, block framing, carrier switch, configuration snapshot
evm_timing       cubic Farrow interpolator, Gardner detector, timing loop, 24-bit NCO, symbol queue, slot issue
evm_equalizer    4-tap T/2 complex FIR, CMA then DD-LMS update
evm_carrier      sine and cosine table, derotator, point-frame error, second-order loop, 24-bit phase, DD error rotation
evm_slicer       QPSK, 8PSK, 16APSK and 32APSK decisions, stream-out registers
evm_stats        MER sums of every carrier, per-point bins of up to 16 slots, host reads of bins
evm_state        five state macros, prefetch, capture, write-back, reset sweep, host reads of MER words
evm_regs         AXI4-Lite slave on ``ctl_clk``, configuration, host commands
evm_clocks       clock divider, ``ctl_phase``, reset synchronizers
===============  ==============================================================

Number formats
--------------

All arithmetic is two's complement on integers. We use three operators:

* ``rnd(v, s)`` is ``(v + 2**(s-1)) >> s`` with an arithmetic shift for ``s >= 1``,
  and ``v`` for ``s = 0``. This is round half up, used at every rescale.
* ``sat(v, n)`` clamps ``v`` to ``[-2**(n-1), 2**(n-1) - 1]``.
* ``clamp(v, a)`` clamps ``v`` to ``[-a, a]``.

Phases are 24-bit unsigned fractions of a turn and wrap modulo ``2**24``. A loop
gain is a right shift of 0 to 31 bits, set per profile.

==================  ===========  ===========================================
quantity            format       note
==================  ===========  ===========================================
input sample        10 bits      I and Q
interpolant         12 bits      input scaled by 4
tap                 12 bits      10 fraction bits, 1.0 is 1024
equalizer output y  12 bits      saturated
derotated z         12 bits      saturated, the stream output
table value         12 bits      11 fraction bits, 1.0 is 2047
errors er, et, e    13 bits      saturated
==================  ===========  ===========================================

Blocks, symbols and slots
-------------------------

A block is the run of beats of one carrier that ends with TLAST. The carrier is
given by TID of the block's first beat and TID of later beats is ignored. The 128th
beat ends a block whether or not TLAST is set. Beats after such a forced end, up to
and including the next TLAST, are accepted, discarded and counted in
``MALFORMED_COUNT``.

The input accepts at most one beat every two cycles. A block of 128 beats therefore
takes 256 cycles, and the carrier switch adds at most 8 more, so the sustained rate
is one block every 264 cycles or better.

A block starts once its first beat is at the input and the previous block's token
has reached the stats unit. The input then takes a snapshot of the carrier's enable
bit and of its profile. A block of a disabled carrier is accepted and discarded, and it
changes no state. A block of an enabled carrier gets a block-start token that takes
a slot of its own, ahead of its symbols.

Behind the interpolator, entries move on a fixed cadence of one slot every four
cycles. An entry is a block-start token or a symbol. A queue of four entries absorbs
timing stuffs and input gaps, and an empty queue leaves an empty slot. Within a
block, symbols are numbered ``m = 0, 1, ...``.

* Symbol 0 of every block fills the equalizer line and has no earlier strobe for
  the timing detector. It is neither output nor counted, and it gives no error term
  to any loop. Every later symbol is *valid*.
* Every symbol, valid or not, advances the timing and carrier phases.

Every loop has a fixed delay in symbols, independent of input gaps and pipeline
depth. The state used for symbol ``m`` holds exactly the error terms of the valid
symbols up to ``m - D``:

==========  ======  ===========================================================
loop        D       state used for symbol m
==========  ======  ===========================================================
timing      3       step into the interpolants of symbol m
carrier     3       phase used to derotate symbol m
equalizer   6       taps used to filter symbol m
==========  ======  ===========================================================

Error terms of a block's last symbols, which would reach the state after the block
ends, are dropped. A symbol that would be processed before its state is ready is
held by the RTL. Results thus depend on symbol indices alone, and the reference
model is untimed.

Timing recovery
---------------

The timing unit keeps a four-sample line ``x0 x1 x2 x3`` of the block's samples and
a position ``p = n + mu / 2**24`` in samples, where ``mu`` is the 24-bit NCO.

Interpolant positions
~~~~~~~~~~~~~~~~~~~~~

The first interpolant of a block is at position ``1 + mu / 2**24`` with the
restored ``mu``. Each interpolant at position ``p`` needs samples ``n - 1`` to
``n + 2`` of the block, ``n = floor(p)``, so with ``L`` samples in the block the
positions ``p < L - 2`` are produced. A block of three samples or fewer produces
none. The next position is ``p + 1 + d / 2**24`` with the step ``d`` below, so the
NCO is updated as ``mu = (mu + d) mod 2**24`` and ``n`` advances by 0, 1 or 2.

Interpolants alternate between strobe and mid. The first one of a block takes the
restored parity (0 is strobe). A symbol is a strobe followed by its mid. A mid that
opens a block and a strobe that closes it belong to no symbol and are dropped.

Farrow interpolator
~~~~~~~~~~~~~~~~~~~

With ``x0 = x[n-1]``, ``x1 = x[n]``, ``x2 = x[n+1]``, ``x3 = x[n+2]`` (10-bit) and
``f = mu >> 12`` (the top 12 bits of the NCO, a phase truncation), I and Q each
follow the cubic Lagrange interpolator in Farrow form:

.. code-block:: text

   v3 = -x0 + 3*x1 - 3*x2 + x3
   v2 = 3*x0 - 6*x1 + 3*x2
   v1 = -2*x0 - 3*x1 + 6*x2 - x3
   t  = rnd(v3 * f, 12) + v2
   t  = rnd(t * f, 12) + v1
   t  = rnd(t * f, 12)
   y  = sat(4*x1 + rnd(t * 2731, 12), 12)

The constant 2731 is ``4/6`` in 12 fraction bits, because ``t`` is six times the
offset from ``x1``.

Gardner detector and loop
~~~~~~~~~~~~~~~~~~~~~~~~~

For symbol ``m`` with strobe ``s[m]`` and the mid ``h[m-1]`` between ``s[m-1]`` and
``s[m]``, the error of a valid symbol is

.. code-block:: text

   e = h_i[m-1] * (s_i[m-1] - s_i[m]) + h_q[m-1] * (s_q[m-1] - s_q[m])

A late strobe gives a negative error. The loop keeps the integrator ``integ``
(24 bits) and the proportional term ``prop``:

.. code-block:: text

   integ = clamp(integ + rnd(e, TIMING_KI), 2**16)
   prop  = rnd(e, TIMING_KP)
   d     = clamp(integ + prop, 2**16)

``prop`` is 0 at the start of every block. The step into the interpolants of symbol
``m`` (the step into its strobe and the step into its mid) uses the state after the
error of symbol ``m - 3``. The step into an interpolant that belongs to no symbol
uses the state of the symbol that follows it. The clamp holds the step within
``1/256`` of a sample, far beyond any rate error of the channelizer. A block of 128
samples then yields at most 126 interpolants and 63 symbols. The interpolator takes
two cycles an interpolant and loads the next block's token with its first sample,
so it needs at most 256 cycles a block, and the slot issue needs 64 slots of four
cycles. A pair of blocks whose 128 samples straddle a boundary can hold 127
interpolants and 64 symbols with the token, which bounds a pair at 260 cycles.

Block end
~~~~~~~~~

At the end of a block, let ``P = n_next + mu / 2**24`` be the first position that was
not produced, relative to the block. The timing word saves ``mu``, the integrator
(with the errors of symbols up to ``M - 3``, where ``M`` is the number of symbols of
the block), and

* ``gap = L + 1 - n_next``, the number of interpolant positions that fall into the
  samples lost at the next block's start (0 to 3),
* the parity of the interpolant at ``P``, inverted when ``gap`` is odd.

The next block of the carrier starts at ``1 + mu / 2**24`` with that parity, so the
strobe and mid sequence continues across blocks.

Equalizer
---------

The equalizer has four taps at T/2 spacing. Its line for symbol ``m`` holds four
interpolants, ``L = (h[m], s[m], h[m-1], s[m-1])``, and the output is

.. code-block:: text

   y = sat(rnd(sum over k of w[k] * L[k], 10), 12)      (complex products)

Initial taps are ``w[1] = 1024`` and zero elsewhere, so a new carrier starts with
``y`` equal to its own strobe, one precursor tap and two postcursor taps.

The taps are updated by ``w[k] = sat(w[k] + rnd(e * conj(L[k]), SHIFT), 12)`` per
component, with the error ``e`` (13 bits) of the block's mode:

* CMA, with ``SHIFT = EQ_SHIFT_CMA``:

  .. code-block:: text

     q = rnd(CMA_R2 - (y_i*y_i + y_q*y_q), 11)
     e = sat(rnd(y * q, 11), 13)

* DD, with ``SHIFT = EQ_SHIFT_DD``: ``e`` is the decision error rotated back to the
  equalizer output (Carrier loop, below).

The update of symbol ``m`` is applied after symbol ``m + 5`` has been filtered, in
symbol order. A block saves the taps that its last symbol used, so the updates of
its last six symbols are dropped.

A carrier runs CMA in its first ``CMA_BLOCKS`` blocks after a reset or a restart
and DD afterwards. The block counter saturates at 255. The mode is fixed for a
block by the counter value restored at its start.

Carrier loop and decisions
--------------------------

Sine and cosine table
~~~~~~~~~~~~~~~~~~~~~

``S(i) = floor(2047 * sin(2*pi*i/1024) + 0.5)`` and ``C(i) = S((i + 256) mod
1024)`` for the index ``i = phase >> 14``. The tables are computed in double precision by the
model's table functions, which are normative where a product falls on a rounding
tie, and the RTL tables are generated from them.

Derotator
~~~~~~~~~

With ``c = C(theta >> 14)`` and ``s = S(theta >> 14)`` for the symbol's phase:

.. code-block:: text

   z_i = sat(rnd(y_i*c + y_q*s, 11), 12)
   z_q = sat(rnd(y_q*c - y_i*s, 11), 12)

Decision
~~~~~~~~

The ring is chosen on ``r2 = z_i*z_i + z_q*z_q``: ring 0 if ``r2 < TH01``, else
ring 1 if ``r2 < TH12`` or the modulation has two rings, else ring 2. QPSK and 8PSK
have ring 0 only.

=========  =============  =================  ===================
mod code   modulation     rings (points)     point angles
=========  =============  =================  ===================
0          QPSK           4                  45 + 90k degrees
1          8PSK           8                  45k
2          16APSK         4, 12              45 + 90k, 15 + 30k
3          32APSK         4, 12, 16          45 + 90k, 15 + 30k, 22.5k
=========  =============  =================  ===================

Points are numbered ring by ring from the inner ring, and by ``k`` within a ring,
so that 32APSK has points 0 to 3, 4 to 15 and 16 to 31. Ring radii are R0, R1 and
R2 of the profile.

The angle decision folds ``z`` into the first octant. With ``a = |z_i|``,
``b = |z_q|``, the swap flag ``w = (b > a)``, ``u = max(a, b)`` and
``v = min(a, b)``, the folded angle is tested against constants with 12 fraction
bits: ``v * 4096 < u * K``, with K11 = 815 (11.25 degrees), K22 = 1697, K30 = 2365
and K34 = 2737 (33.75 degrees). The decided point in the folded octant, in units
of 7.5 degrees, is:

==============  ====================================================
ring points     folded point
==============  ====================================================
4               6 (45 degrees)
8               0 if below K22, else 6
12              2 if below K30, else 6
16              0 if below K11, 3 if below K34, else 6
==============  ====================================================

The folded point ``f`` is unfolded to the angle ``A`` (units of 7.5 degrees, modulo
48) by quadrant, where zero counts as positive:

================  ========  ========
quadrant          w = 0     w = 1
================  ========  ========
z_i>=0, z_q>=0    f         12 - f
z_i<0, z_q>=0     24 - f    12 + f
z_i<0, z_q<0      24 + f    36 - f
z_i>=0, z_q<0     48 - f    36 + f
================  ========  ========

The index within the ring is ``((A - offset) mod 48) / spacing``, with spacing 12,
6, 4 and 3 and offset 6, 0, 2 and 0 for rings of 4, 8, 12 and 16 points.

Point-frame error
~~~~~~~~~~~~~~~~~

``U(A) = (floor(2047*cos(A*pi/24) + 0.5), floor(2047*sin(A*pi/24) + 0.5))`` is the
unit vector of the decided point. The error is taken in the point's own frame:

.. code-block:: text

   w_i = rnd(z_i*U_c + z_q*U_s, 11)
   w_q = rnd(z_q*U_c - z_i*U_s, 11)
   er  = sat(w_i - R, 13)          (radial, R of the decided ring)
   et  = sat(w_q, 13)              (tangential)

Carrier loop
~~~~~~~~~~~~

The loop keeps the phase ``theta`` (24 bits, wraps) and the frequency integrator
``freq`` (24 bits, saturates). For every symbol ``m`` of a block:

.. code-block:: text

   E     = et[m-2] * 4096                       (0 if symbol m-2 is not valid)
   theta[m+1] = (theta[m] + freq[m] + rnd(E, CARRIER_KP)) mod 2**24
   freq[m+1]  = sat(freq[m] + rnd(E, CARRIER_KF), 24)

The error of symbol ``m`` thus reaches the phase of symbol ``m + 3``. The phase
advances by ``freq`` for every symbol, valid or not. A block of ``M`` symbols saves
``theta[M]`` and ``freq[M]``. At the next block of the carrier, the phase is
advanced over the lost samples:

.. code-block:: text

   theta[0] = (theta_saved + rnd(freq_saved * gap, 1)) mod 2**24
   freq[0]  = freq_saved

The advance counts half a symbol for each lost interpolant position, which
misses the true distance to the next strobe by up to one symbol of ``freq``. At
the offsets the loop tracks (below 3e-4 cycles a symbol) this is under 0.1 degree.

The decision-directed detector can settle on a false lock of APSK, a multiple of
the ring's point spacing away, when it starts more than about 10 degrees off. The
block counts on the carrier's CMA blocks and a small offset to start within
reach.

DD error
~~~~~~~~

With ``(c, s) = (C(i), S(i))`` at ``i = ((theta[m] + PHI(A)) mod 2**24) >> 14`` and
``PHI(A) = floor(A * 2**24 / 48 + 0.5)``:

.. code-block:: text

   e_i = sat(rnd(-(er*c - et*s), 11), 13)
   e_q = sat(rnd(-(er*s + et*c), 11), 13)

Statistics
----------

Each valid symbol has the error power ``pw = er*er + et*et``.

MER sums
~~~~~~~~

Every carrier has an error power sum (40 bits), a symbol count (23 bits) and a stop
flag. Each valid symbol adds ``pw`` and 1, unless the stop flag is set. After an
add, the stop flag is set if the count is ``2**23 - 1`` or the sum is at least
``2**40 - 2**25``, so no later add can overflow and the sums stay exact until they
are cleared.

A host clear (``MER_CLEAR``) of carrier ``c`` is applied when the token of ``c``'s
next block reaches the stats unit, whether its state is restored or forwarded. The
word is then replaced by ``MER_PRESET`` as it stands, before the block's first symbol
is added, and the clear reads back as done. The interface document (Where requests
meet) bounds this point by port events. ``MER_PRESET`` serves the clears of all 64
carriers and must not be written while a MER clear is pending. A preset at or beyond
a limit must have its stop flag set, because the flag is set only after an add.

Bins
~~~~

Sixteen slots each name a carrier (``SLOT_CTRL``). A valid symbol of a carrier that
an enabled slot names also updates one bin of the lowest such slot, at address
``slot * 32 + point``. A bin is 128 bits, split over the two 512x64 macros:

=========  ======  ===========================================
macro      bits    field
=========  ======  ===========================================
bin_lo     13:0    count
bin_lo     38:14   radial error sum (25 bits)
bin_lo     63:39   tangential error sum (25 bits)
bin_hi     31:0    radial error power sum
bin_hi     63:32   tangential error power sum
=========  ======  ===========================================

A slot stops by itself after an add that leaves, in that bin, a count of
``2**14 - 1`` or a power sum of ``2**32 - 2**24`` or more. The error sums need no
limit of their own, because a sum ``S`` over ``n`` symbols forces a power sum of at
least ``S**2 / n``, so with fewer than ``2**14`` symbols the power limit is reached
well before either error sum could leave its 25 bits. A slot also stops while its
freeze bit is set. A stopped slot takes no updates. The host reads the bins of a
stopped slot. A bin clear of a stopped slot zeroes its 32 bins in free port cycles
and clears its stop flag. A clear of a running slot is ignored and never reads as
pending. A pending clear runs to its end, and the slot takes no updates until it is
done, even if the slot is unfrozen meanwhile (as by a control reset). Both bin macros
are cleared by the reset sweep.

Each update is a read, a capture at the macro pins, an add and a write, in four
consecutive cycles. Symbols come at most once a slot, so the write of one update
always lands before the read of the next, and the macro itself forwards the sum to
the next symbol that hits the same bin. No bypass path is built, because it could
never be used. An update takes two port cycles, so two port cycles of every slot
are free for host reads, bin clears and the sweep.

Per-carrier state
-----------------

Five 64x64 macros hold each carrier's state at its address:

=================  ========  =========================================
macro              bits      field
=================  ========  =========================================
u_state_timing     23:0      timing NCO ``mu``
u_state_timing     47:24     timing integrator
u_state_timing     55:48     block counter
u_state_timing     56        parity of the next interpolant
u_state_timing     58:57     gap
u_state_timing     63:59     zero
u_state_eq_a       63:0      tap bits 63:0
u_state_eq_b       31:0      tap bits 95:64
u_state_eq_b       63:32     zero
u_state_carrier    23:0      phase ``theta``
u_state_carrier    47:24     frequency integrator
u_state_carrier    63:48     zero
u_state_mer        39:0      error power sum
u_state_mer        62:40     symbol count
u_state_mer        63        stop flag
=================  ========  =========================================

The 96 tap bits hold ``w[k]`` real part at bits ``24k+11:24k`` and imaginary part
at ``24k+23:24k+12``. The initial state is zero except ``w[1] = 1024``. Six taps
would fill 144 bits, and the layout leaves room for them. The tap count of four
was set from the first synthesis (runs/).

Carrier switch
~~~~~~~~~~~~~~

The input reads all five macros at the new carrier's address as soon as it sees the
block's first beat, and captures the words in registers at the macros' pins. It
holds this read until the previous block's token has reached the stats unit, so
every write-back lands first and the captured words are never overwritten early.
Full blocks never wait for this. The token then enters the pipeline, and each unit
swaps state when the token reaches it. In that cycle it writes its live state to its
own fields, with the macros' bit masks, and loads the captured words.

* If the block is of the same carrier as the one before, the captured words are
  stale, and each unit keeps its live state (forwarded).
* A restart (``RESTART``) of the carrier makes every unit load the initial state
  instead, MER sums included, and it is applied at the carrier's next block start.
  A MER clear applied to the same block loads the preset over it.
* The timing unit increments the block counter at every block start.

Interpolator and equalizer histories are not saved. Each block starts with empty
lines, which is why symbol 0 is not valid.

Reset sweep
~~~~~~~~~~~

After a core reset the state unit writes the initial state to all 64 words of every
state macro, and the stats unit clears both bin macros (512 cycles). The input is
not ready until both have ended.

Clocks and resets
-----------------

``clk`` is the only clock input. ``ctl_clk`` is made by one clock gate that passes
every second core pulse, with its enable from a toggle register. ``ctl_phase`` is a
port register loaded with the toggle's next value, so it is high in the core cycle
that ends with a rising edge of ``ctl_clk``. A host on the core clock drives and
samples the AXI4-Lite port on those edges. Paths between the two clocks are timed
as synchronous paths of one core period.

Each reset is synchronized to ``clk`` in two stages, and a second pair of stages
follows. A lone reset therefore acts in two steps, both synchronous to ``clk``:

#. Two cycles after the reset input falls, the domain is isolated. A core
   isolation makes the control domain answer host reads of sums and bins at once
   with SLVERR. A control isolation makes every carrier read as disabled and
   stops host commands and read answers from reaching the core.
#. Two cycles later the domain's registers are reset.

Only when both reset inputs are low do both domains reset asynchronously at once,
as at power-on. The divider toggle is reset only then, so ``ctl_clk`` starts as soon
as either reset releases, in either order, and runs through a reset of either domain
alone.

=========================  ==============================  ==============================
event                      core domain                     control domain
=========================  ==============================  ==============================
``rst_n`` low alone        pipeline, stream ports, state   keeps configuration, answers
                           lost, sweep on release          sums and bins reads SLVERR
``ctl_rst_n`` low alone    carriers read disabled, blocks  AXI4-Lite slave and
                           discarded, a started block      configuration reset, pending
                           keeps its snapshot              answers discarded
both low                   both reset at once              both reset at once
=========================  ==============================  ==============================

No port accepts a transfer while the logic behind it is in reset. ``s_axis_tready``
is low during a core reset and the sweep, and the AXI4-Lite ready signals are low
during a control reset.

In ``shift`` mode the clock gates are forced open by ``scan_en``, every register
shifts on ``clk`` at 25 MHz, and ``scan_mode`` holds the synchronized resets
released.

Timing budget
-------------

The slow corner is 1.08 V and 125 C with 5% OCV and 0.25 ns of setup uncertainty on
the 8.333 ns period, which leaves 8.08 ns for a register-to-register path.

===============================  ==============================================
path                             budget
===============================  ==============================================
512x64 read to capture register  6.5 ns access, about 1 ns left for wire and skew
64x64 read to capture register   5.2 ns access, about 2.5 ns left
loop update                      one cycle, no exception, reported on its own
carrier loop                     derotator input to phase within 12 cycles
stream in, 3.3 ns outside        registered at the pins, 4.8 ns inside
stream out, ctl_phase, 4.2 ns    registered outputs, 3.9 ns inside
AXI4-Lite, 7.5 ns each way       8.9 ns inside on the 16.666 ns control period
===============================  ==============================================

The one-cycle loop paths are the timing integrator and NCO, the carrier phase and
frequency registers, and the choice among restored, forwarded and updated state
in front of them. No logic stands between an SRAM output and its capture register.

Power budget
------------

The static drop limit of 3% per rail applies to the block alone, because the block
is one level. The chip's own drop down to the TopMetal1 pins is outside this
budget (integration notes).

Size
----

The requirements plan about 33,000 placed cells with six taps and accept four to
eight taps after trial synthesis. We build four taps, the fewest accepted, because
a registered 12 by 12 product costs 730 to 790 cells in this library (run S1).

The size is counted as the size check counts it: every standard cell of the
synthesized netlist except buffers, delay cells and tie cells, so flops, clock
gates, inverters and logic gates. Run R11 (commit 03e77e0) measured 48,644 such
cells in the flow's synthesized netlist, of which 6,181 are flops, 89 clock gates,
4,843 inverters and 37,531 logic gates. The final database holds the same cells of
these kinds, the flops as scan flops, and 261 clock-tree inverters besides. The
planned size is therefore corrected to about 49,000 cells after synthesis by that
rule and about 61,000 placed standard cells once the clock tree, repair buffers,
hold cells and ties are in (R11: 60,801, antenna diodes and fill aside). The
earlier figure of 38,862 cells came from synthesizing each unit alone with a plain
mapping at commit f9bca94, and it is not comparable (run S2). Nothing is added to reach a size and no function is
cut to meet one. The plan figure of 66,000 cells in the sign-off configuration lets
the size check pass up to 99,000 cells, above both counts.

Floorplan
---------

The outline is 1.5 times as wide as tall. Utilization is standard cells and macros
over the core less the keep-out, 54% after clock tree and repair. The estimate of
0.70 mm2 of cells and 0.553 mm2 of macros gives

.. code-block:: text

   core area A:  (0.70 + 0.553) / 0.54 = 2.32 mm2 outside the keep-out
   outline:      1.5 h * h - (0.35 h)**2 = 1.3775 h**2 = 2.32 mm2
   h = 1.30 mm, w = 1.95 mm, keep-out 455 x 455 um at the northeast corner

The outline is fixed from the measured cell area at RTL freeze. The frozen RTL
(RTL freeze below) measured 0.924 mm2 of standard cells in 61,250 instances after
the clock tree and repair, and the macros take 0.553 mm2. With a core inset of
10 um from the die edge, a die height ``h`` gives a core less the keep-out of
``(1.5 h - 20) (h - 20) - (0.35 h - 10)**2`` square micrometres, and 54% needs

.. code-block:: text

   (0.924 + 0.553) / 0.54 = 2.734 mm2
   1.3775 h**2 - 43 h + 300 = 2.734e6, so h = 1425 um
   outline 2137.5 x 1425 um, keep-out 498.75 um

The first full pass (runs R1 and R2) ran on the outline that the flow sized before
the tree (2205 x 1470 um, 50.8% after the tree). From run R3 on, the flow takes the
fixed height of 1425 um, which is also a sign-off goal (die area at most
3,046,000 um2). Run R6 (release 1.0) measured 52.7% after placement and 56.8%
on the final database, 0.997 mm2 of standard cells, 0.057 mm2 of them hold delay
cells. Run R11 (release 1.1) measured 52.3% after placement and 54.6% on the final
database. Run R13 (release 1.2, a clean run) measured 52.5% after placement and 54.7% on
the final database, with 0.942 mm2 of standard cells, of which 546 hold delay cells take
0.009 mm2 (runs/): the tie cells are shared, and the SRAMs take their clock ahead of the
registers that write them, so that their data inputs need few delay cells for hold. The state macros
stand in the northwest beside the equalizer, and the MER and bin macros stand in
the southeast under the keep-out, each facing its capture registers. Stream in is
on the west edge, AXI4-Lite, ``ctl_phase``, ``ctl_rst_n`` and scan on the south
edge, and stream out on the east edge below the keep-out. Signals route on Metal1
to Metal5. The grid has Metal1 rails, horizontal Metal5 straps over the SRAMs'
Metal4 supply pins and vertical TopMetal1 straps, which are the block's supply pins.

RTL freeze
----------

The RTL was frozen at commit 53246a1, the commit whose RTL the first full pass
through the back end was built from. Later RTL changes cite a report, a review
finding or a failing test.

=====================================  =============================================
change after the freeze                reason
=====================================  =============================================
request register in each state         run R1: setup -3.73 ns from ``u_input`` to
SRAM wrapper (enable, write, address,  ``A_DIN`` of the timing macro, A_DIN slew
write data); a state read returns two  3.04 ns, because write-back data reached the
cycles after its request               macro pins straight from the units' loop
                                       registers; block_cycles 256 to 257
=====================================  =============================================
