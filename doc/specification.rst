==========================================
Huangshan-SYNC specification
==========================================

.. sectnum::
   :depth: 2

Design
======

Huangshan-SYNC (module ``hssync``) is the carrier and symbol-timing
synchronizer of an eight-channel ATSC 1.0 (8-VSB) headend demodulator. It
takes matched-filtered complex baseband channels at a fixed 25 Msample/s and
delivers each channel's derotated on-time symbols to the equalizer at
10.762 Msymbol/s. The block is built in IHP SG13G2 and closed flat on a
120 MHz core clock, with scheduled clock skew.

The channels are served by identical engines, each of which rotates through
four channels at one sample per core cycle. Channel ``k`` of an engine owns
every core cycle ``n`` with ``n mod 4 = k``. Each channel thus has
30 Msample/s of slots against its 25 Msample/s input, and a slot without a
sample carries a cleared valid bit. Global channel ``c`` (0 to 7) belongs to
engine ``c / 4``, slot ``c mod 4``.

The number of engines is the parameter ``ENGINES`` (1 or 2). It is the one
setting that moves the size of the block, and it is set to the value whose
synthesized cell count lies nearest the specification's estimate of 33,000
cells. The first synthesis gave 59,106 logic cells with two engines and
30,309 with one (122,816 and 41,778 with the buffers that synthesis inserts
and the floorplan step removes). One engine lies 2,691 cells from the
estimate and two lie 26,106 from it, so the block is built with
``ENGINES = 1`` and serves channels 0 to 3. The ports keep the width of two
engines. With ``ENGINES = 1`` the outputs of
engine 1 are driven 0 and its inputs are not read.

The main figures of the block are listed below.

.. table:: Table 1. Main figures

   ===================================  ====================================
   Item                                 Value
   ===================================  ====================================
   Engines                              1 (ENGINES = 2 gives two)
   Channels                             4 (8 with ENGINES = 2)
   Input per channel                    10-bit I and Q, 25 Msample/s
   Output per channel                   10.762 Msymbol/s, at least 10,750
                                        ksymbol/s measured
   Core clock                           120 MHz (8.333 ns)
   Sample clock, ring clock             25 MHz, 20 MHz, both asynchronous
   Logic cells, first synthesis         30,309 (59,106 with ENGINES = 2)
   SRAM macros                          4 x RM_IHPSG13_1P_512x32_c2_bm_bist
                                        (8 with ENGINES = 2)
   Process                              IHP SG13G2, 1.2 V
   ===================================  ====================================

Clocks, resets and modes
========================

Clocks
------

The block has three clocks, each asynchronous to the other two. The
uncertainties are the specification's (3% of each period for setup, 50 ps for
hold).

.. table:: Table 2. Clocks in functional mode

   ==========  =========  ========  ==========  ==========  ================
   Clock       Frequency  Period    Setup unc.  Hold unc.   Source
   ==========  =========  ========  ==========  ==========  ================
   clk_core    120 MHz    8.333 ns  0.25 ns     0.05 ns     chip clock pin
   clk_sample  25 MHz     40 ns     1.2 ns      0.05 ns     front end
   clk_ring    20 MHz     50 ns     1.5 ns      0.05 ns     register ring
   ==========  =========  ========  ==========  ==========  ================

The only other clocks are gated copies of clk_core, each made by one
``clock_gate`` cell (section 4.1). Every crossing between the domains goes
through a two-stage synchronizer (``sync_bit``) or is qualified by one. The
sample FIFOs pass Gray pointers, and the register handshake passes a request
and an acknowledge toggle beside held data.

Resets
------

Each domain has its own active-low reset (``core_rst_n``, ``sample_rst_n``,
``ring_rst_n``). Each is asserted asynchronously and released through a
two-stage reset synchronizer in its own domain (``u_core_reset``,
``u_sample_reset``, ``u_ring_reset``). The core reset is also brought into
clk_sample by ``u_core_reset_sample``, and into clk_ring by the ring node's
``sync_bit`` ``u_core_ready_sync``.

The sample and ring resets also clear some state synchronously. The output of
the domain's reset synchronizer is retimed by two more flip-flops of that
domain and then clears the ring packet parser and the FIFO write enables on a
clock edge. An asynchronous clear of these registers would be unsafe, because
an assertion close to a clock edge could let a held register capture a mix of
old and cleared bits. The two retiming flip-flops have no reset of their own.
They clear while the reset is held with the clock running.

The register handshake follows the same rule for the core reset. The ring
node brings ``core_rst_n`` into clk_ring through a ``sync_bit`` whose reset is
tied inactive, and the
configuration registers retime their synchronized core reset in two plain
clk_core flip-flops. The request toggle, the held request, the request and
acknowledge synchronizers, the core copy of the toggle and the held read
data have no asynchronous clear, so a core reset never changes them between
clock edges. Every refusal of the ring node is decided from its synchronized
copy.

A reset of one domain alone has the effects below. What every port does
during each reset and in the first cycle after it is given in the interface
specification (Huangshan-SYNC interface, section 7).

Core reset
   Every engine register and every configuration register returns to its
   default. Through ``u_core_reset_sample`` the FIFO write pointers and
   storage are cleared and writes are held off. The ring node clears its
   side of the register handshake (request toggle and held request) two
   clk_ring edges after the reset reaches it, so ``core_rst_n`` must be low
   for at least four clk_ring edges with clk_ring running. The packet parser
   is not reset by it. From the third clk_core edge after ``core_rst_n``
   falls until the sixth after it rises, the core copy of the request toggle
   follows the synchronized request without executing it, so an access that
   completed before the reset is never executed again. After release every
   SRAM is swept clear, one word per cycle, before accumulation starts.

Sample reset
   FIFO writes stop. The write pointers and the FIFO storage keep their
   values, since a pointer that jumped while the other domain sampled it
   could read as a full or part-full FIFO. The sample-reset status is brought
   into clk_core by a ``sync_bit``. While it is active, the read side of every
   FIFO discards by moving its read pointer to the synchronized write pointer,
   and each channel drops segment lock, returns to acquisition and keeps its
   segment-start marker low. The carrier frequency integrator and the NCO
   phase keep their values, because the carrier offset has not changed.
   Every other channel state is kept: the timing loop and interpolator taps,
   the on-time label, the level mean, the frequency history and settle
   count, and the pending corrections. When
   the status ends, each channel sweeps its SRAM clear, since an unknown
   number of symbols was lost and the old segment position is stale.

Ring reset
   The packet parser clears and the ring output goes idle. After release the
   node ignores its input until it has seen ``ring_in_valid`` low for at least
   one cycle, and a packet cut by the reset is never parsed from its middle.
   The register handshake is not touched. An access already passed to the
   core completes there, and only its response is lost. Configuration lives
   in the core domain and is kept.

Modes
-----

The block has two modes. In functional mode (``func``) the clocks run at the
frequencies of Table 2, and ``scan_en`` and ``test_mode`` are held at 0. Scan
shift mode (``shift``) holds ``scan_en`` and ``test_mode`` at 1 and runs every
clock pin at 25 MHz (40 ns). While ``test_mode`` is 1 every clock gate is open
and every reset synchronizer passes its raw reset port. The scan chains then
shift on the port clocks, and the resets are controlled from their pins.
Registers behind a clock gate have no load enable of their own. With
``test_mode`` at 1 they load in every cycle, and the block does not work
functionally.

Engine
======

Units
-----

An engine contains the units listed below, in data-flow order. Each is one
module.

.. table:: Table 3. Units of one engine

   ===================  =====================================  =============================================
   Unit                 Module                                 Function
   ===================  =====================================  =============================================
   Sample FIFOs         sample_fifo (x4)                       clk_sample to clk_core, 8 words of 20 bits
   Interpolator         farrow_interp                          parabolic Farrow, two interpolants per symbol
   Timing loop          timing_loop                            Gardner detector, PI filter, timing NCO
   Carrier loop         carrier_loop, sine_table               NCO, derotator, slicer, gear-shift PI filter
   Segment correlator   segment_correlator, seed_calculator    sync correlation, peak search, seeds
   Accumulators         accumulator_bank (x4), acc_ram (x4)    read-add-write of 832 accumulators per channel
   Equalizer port       eq_port                                port registers, pending corrections
   ===================  =====================================  =============================================

The top adds the ring node (``ring_node``, clk_ring), the configuration
registers (``config_regs``, clk_core), four reset synchronizers
(``reset_sync``) and the wrappers ``sync_bit``, ``clock_gate`` (around
sg13g2_slgcp_1) and ``acc_ram`` (around the SRAM macro). SRAMs, clock gates
and synchronizers appear only inside these wrappers.

Rotation and pipeline
---------------------

A 2-bit slot counter in each engine selects the channel. In its slot ``t`` a
channel reads one sample from its FIFO if one is there, and the sample then
passes one stage per cycle. The stages are listed below, with the registers
loaded at the end of each cycle.

.. table:: Table 4. Engine pipeline of one sample

   =====  ===========  ========================================================================
   Cycle  Stage        Registers loaded
   =====  ===========  ========================================================================
   t      N, F1        timing NCO context, tap history, Farrow sums, mu, on-time flag
   t+1    F2           inner Horner term (16 bits per rail)
   t+2    F3           interpolant I and Q (10 bits)
   t+3    C1           sine and cosine (9 bits), pilot estimate and thresholds of the channel
   t+4    C2           derotated I and Q (10 bits), the C2 output register, slicer levels,
                       gear and gains of the channel
   t+5    C3, T1       phase error, slicer error, decided flag, carrier context read ahead
                       (settle count and settled flag among it), Gardner product
   t+6    C4, T2       carrier context (phase, frequency, gear, counts, level mean),
                       Gardner error terms
   t+7    T3, H        timing integrator, pending step and seed, frequency history entry,
                       running sum and settle count
   =====  ===========  ========================================================================

The carrier stages C1 to C4 lie at ``t + 3`` to ``t + 6``, one per slot, so
C4 of a channel writes the phase that C1 of the same channel reads at
``t + 7``, in its next slot. A channel's carrier context is written only by
its own C4. C3 can therefore read it one cycle ahead, which keeps the
context multiplexers off the C4 adders. The C2 output register feeds the correlator,
the Gardner detector and, for on-time interpolants, the equalizer port.

The gains loaded at C2 are those of the channel's gear, with the acquisition
gains one step lower once the channel's frequency history has begun to
settle (section 3.8). The settle count is updated in H from registers and
enters the loop only through that gain selection and through the settled
flag that C3 registers for the gear change, so it adds no delay to the
recurrence.

Every channel passes C4 once every four cycles, with or without a sample,
six cycles after its FIFO read slot. In that cycle the channel's pending
equalizer correction is taken. The channel fields of the pipeline reset to
the values of the running rotation, so this also holds in the first cycles
after a core reset, where C3 reads the context one cycle ahead of C4.

A channel's output symbols depend only on its own input sample sequence and
on the configuration, never on which slots happen to carry samples. Every
state update of a channel is triggered by its own samples, and a result that
returns later than the channel's next slot is applied a fixed number of the
channel's samples or interpolants later. This makes the engine bit-exact
against the reference model. Equalizer corrections, resets and the clear
sweep after a core reset depend on time by nature, and are checked by
behaviour instead.

Sample FIFOs
------------

Each channel has an 8-word FIFO of 20-bit samples, written on clk_sample and
read on clk_core. The storage flip-flops capture the sample bus directly and
are the input register of the west edge. The 4-bit pointers cross in Gray
code through ``sync_bit`` chains, and each word is read under the
synchronized write pointer. Eight words cover the round trip of about five
words through the two synchronizers. A write into a full FIFO is dropped and
sets a sticky overflow flag (``CHAN_STATUS`` bit 3). The FIFO never fills in
normal use, because the read side has 30 Msample/s of slots against
25 Msample/s in.

Number formats
--------------

All arithmetic is in two's complement integers, and every right shift of a
signed value is arithmetic (floor). The per-channel state is listed below.

.. table:: Table 5. Channel state

   ====================  ======  =======================================  ===============
   Quantity              Bits    Unit                                     Reset
   ====================  ======  =======================================  ===============
   Timing position p     27      2^-24 sample, range -4 to 4              0
   Step control c        22      2^-24 sample per interpolant             0
   Timing integrator g   30      2^-32 sample                             0
   mu                    8       1/256 sample                             0
   Carrier phase theta   24      2^-24 turn                               0
   Carrier frequency f   29      2^-36 turn per interpolant               0
   Level mean M          20      LSB, 10 fraction bits                    128.0
   Frequency history     8 x 17  f >> 12, with a 20-bit running sum       0
   Settle count          3       history pushes in a row, 0 to 7          0
   ====================  ======  =======================================  ===============

The level unit ``u`` is the distance from 0 to the symbol level +1. At
nominal input level, ``u`` is 32 LSB, the pilot 40 LSB and level +7 224 LSB.
The mean ``M`` tracks the mean of ``|I - pilot|``, which is ``4u`` for
uniform 8-level data, so ``M_int = M >> 10`` is ``4u`` in LSB. Thresholds set
in 1/64 of ``u`` therefore follow the signal level, and the detectors behave
the same from 0.8 to 1.2 of nominal level.

Timing NCO and interpolator
---------------------------

The timing NCO decides for each read sample whether an interpolant falls
between the two samples before the newest one, and where. The nominal step
is ``STEP_NOMINAL = 19,486,638``, which is ``2^24 x 25 / (2 x 10.762)``
rounded. For each read sample, with ``x0`` the new sample and ``x1``, ``x2``,
``x3`` the previous three::

   seed = 0
   if due:  c = pending_c;  seed = pending_seed
   due = wait;  wait = 0
   emit = p < 2^24
   mu = 0 if p < 0 else p[23:16]
   if emit:
       interpolate between x2 (mu = 0) and x1 (mu = 1)
       label = on-time flag;  flip the flag;  if label is on-time: wait = 1
   p = p - 2^24 + (STEP_NOMINAL + c if emit else 0) + seed

The interpolator is a parabolic Farrow structure (alpha = 1/2) over four
taps, with two Horner multiplies per rail::

   curve = x0 - x1 - x2 + x3                      12 bits
   slope = 3 x1 - x0 - x2 - x3                    13 bits
   inner = (curve mu + (slope << 8)) >> 6         16 bits
   y     = sat10((inner mu + (x2 << 11) + 1024) >> 11)

``sat10`` limits to -512 to 511. At most one interpolant is made per input
sample, which is enough because two interpolants per symbol
(21.52 Msample/s) are fewer than the 25 Msample/s input. Interpolants
alternate between on-time and mid-symbol, starting on-time after reset, and
every interpolant is derotated.

Timing loop
-----------

The Gardner detector works on the derotated in-phase output of carrier stage
C2. A detector ahead of the derotator would fail, because a VSB spectrum is
one-sided and the complex Gardner detector then has no S-curve (DR-02). For
on-time interpolant ``k``::

   e = I_mid(k - 1/2) x (I_on(k - 1) - I_on(k))     21 bits

The PI filter takes its shifts from ``TIMING_GAIN`` (``P`` in bits 3:0,
``I`` in bits 7:4, ``T`` in bits 10:8, ``A`` in bits 15:14)::

   Kp           = T if tracking and T != 0 else P
   increment    = e >> I                 tracking
                  e >> A                 acquisition, carrier_seeded and A != 0
                  0                      otherwise
   proportional = (e << 12) >> Kp
   pending_c    = sat((g + increment + proportional) >> 8, 2^21 - 1)
   g            = sat(g + increment, 2^29 - 1)

``sat(x, L)`` limits ``x`` to -L to L. ``tracking`` and ``carrier_seeded``
are the channel's gear and carrier seed bit before the interpolant's own
update in C4.

Before the carrier seed the carrier phase error is large or moving, and the
in-phase Gardner product then turns with twice that error, so the integrator
would collect a bias; only the proportional path runs. From the carrier seed
the integrator runs with the shift ``A`` (2), so that the static error of
the proportional path, 0.040 symbol at 20 ppm on an A/53 channel, is gone by
the gear change, and it keeps its value through the gear change. In
tracking the proportional shift is ``T`` (4) and the integral shift ``I``
(2), a quarter of the acquisition's proportional gain. On the A/53 spectrum
the Gardner detector has half the slope and the same self-noise as with the
bench stimulus's wider edge, and the strobes wander slowly with it. Of the
shifts compared in the model (T 3 to 5, I 2 to 4), T 4 with I 2 left the
fewest returns to acquisition after the acquisition rule's 1,024 symbols,
and only A 2 held the strobes of the last missed start within 0.06 symbol
on average after its gear change (section 3.12). Linearized at nominal level with the detector's
A/53 slope, the loop then has a noise bandwidth of about 2.8 kHz and a
damping of 0.9 in acquisition, and about 3.2 kHz with a damping of 0.22 in
tracking. The carrier loop's is about 26 kHz in tracking and above 50 kHz in
the pilot stage, so the timing loop stays well below it in both gears. With
``T`` and ``A`` at 0 and ``I`` at 4 the loop is the one of the bench vector
sets (``TIMING_GAIN`` = 0x0042). The saturation keeps the step within
1.16 +/- 0.125 samples. At most one interpolant is then made per sample, and
``p`` stays inside its range.

The error of the on-time interpolant made from the channel's sample ``m`` is
applied when the channel reads sample ``m + 2``, through the ``wait`` and
``due`` flags above. On-time interpolants of one channel are at least two
samples apart, so one pending update per channel is enough. A timing seed
arrives the same way, scaled to the NCO unit as
``pending_seed = seed_timing x 152,239``.

The timing seed is delivered divided by ``2^S`` (``TIMING_GAIN[13:12]``,
default 2), rounded towards 0, and its carrier part follows the divided
value. Measured against the strobe error in the model, the
early-late balance of eight segments scatters by about 0.12 symbol rms on
the A/53 spectrum, twice the error that the loop leaves by then, so the
full seed moved the strobes further from the symbol centres than it took
them. A quarter of it keeps the seed's sign and order of the acquisition
and adds at most 0.03 symbol rms.

Carrier loop
------------

The carrier loop treats the signal as offset QAM and slices only the
in-phase part. Its recurrence is exactly four cycles long, one stage per
slot. A fifth stage would collide with the channel's next slot, and any
extra delay in the loop would destabilize high-gain acquisition.

Stage C1 turns bits 23:14 of the phase into sine and cosine. A quarter-wave
table of 256 entries, ``S[k] = round(255 sin((k + 0.5) pi / 512))``, is read
at ``index = theta[21:14]`` (low value) and ``255 - index`` (high value),
and the quadrant ``theta[23:22]`` sets the signs.

.. table:: Table 6. Sine and cosine by quadrant

   ========  ========  ========
   Quadrant  sin       cos
   ========  ========  ========
   0         low       high
   1         high      -low
   2         -low      -high
   3         -high     low
   ========  ========  ========

Stage C2 multiplies by exp(-j theta) with a gain of 255/256. It is the long
stage of the recurrence, holds only the multiplies, adds and rounding, and
its output registers are clocked late (section 7.2)::

   I' = sat10((I cos + Q sin + 128) >> 8)
   Q' = sat10((Q cos - I sin + 128) >> 8)

Stage C3 removes the pilot, slices and forms the phase error. The pilot
estimate is ``P = (5 M) >> 14``, 1.25 level units. It and the thresholds
are computed in C1 and C2 from the level mean that the channel's previous C4
left, off the recurrence (DR-03)::

   d       = I' - P
   m       = |d|
   index   = 1 if 4m < 2 M_int, 3 if 4m < 4 M_int, 5 if 4m < 6 M_int, else 7
   a       = index with the sign of d (positive for d = 0)
   s       = |4m - index M_int|                    slicer error, quarter LSB
   decided = on-time and (tracking or 4m >= outer)
   e       = Q' (a + 4)    on-time, tracking         14 bits
             4 Q'          on-time, acquisition
             0             mid-symbol

Acquisition runs in two stages. Until the carrier seed has been applied the
phase error is the pilot term alone, the quadrature output times a pilot
weight of four level units on every on-time symbol. The loop is then a pilot
PLL with a single stable point at 0 degrees, and it pulls in the carrier
frequency while the correlator looks for segment lock.

Once the carrier seed has been applied, an outer decision adds its sliced
level to the pilot weight, so the phase error is ``Q' (a + 4)`` on outer
decisions and ``4 Q'`` on every other on-time symbol, at the acquisition
gains. The loop then acquires on outer-level decisions from the seeded state.
Tracking uses ``Q' (a + 4)`` on every on-time symbol. The weight lets the
detector see the pilot, which does not depend on timing, and makes the point
at 180 degrees unstable. Without it the lock point of the outer-level term
moves with the timing error (a timing error of 0.02 symbol acts like about
8 degrees of phase error), and because the timing integrator does not run in
acquisition, the frequency integrator follows that movement. In the model
this left the frequency loaded at the gear change up to 1.7 kHz off, and a
wrong carrier seed let the integrator run away by tens of kHz (section 3.12).
The decided flag does not enter the phase error. It marks the interpolants
that the lock and loss detectors count (section 3.8), the outer decisions in
acquisition and every on-time symbol in tracking.

Each channel keeps two seed bits. ``carrier_seeded`` is set when the carrier
seed is applied and selects the outer-level stage. ``timing_seeded`` is set
when the timing seed is applied and enables the gear change. Both are
cleared by a sample reset and by every interpolant, on-time or mid-symbol,
that passes C4 while the channel is in acquisition without segment lock. A
gear drop or a loss of segment lock decided by an on-time interpolant thus
clears them before the channel's next on-time interpolant. In tracking they
hold. The
half-turn seed of the polarity check sets neither::

   outer   = 4m >= (ACQ_TAU x M_int) >> 6
   e       = Q' (a + 4)    on-time, tracking or (carrier_seeded and outer)    14 bits
             4 Q'          on-time, otherwise
             0             mid-symbol

Both products are formed on the quadrature side, which is early. The select
depends on the gear, ``carrier_seeded`` and the slicer's magnitude compare,
so only the last multiplexer waits for the slicer.

Stage C4 updates the phase and frequency with the shifts of the current gear
(``CARRIER_ACQ`` or ``CARRIER_TRK``, ``P`` in bits 3:0, ``I`` in bits 7:4),
the acquisition shifts being one lower in a settling channel (section 3.8).
The terms marked with a valid interpolant apply only when one is in C4::

   theta = theta + (f >> 12)               [valid interpolant]
                 + (e_old << P)            [valid interpolant]
                 + (seed_phase << 8)       [seed_apply]
                 + (take_value << 10)                          modulo 2^24
   f     = sat(f + (e << I), 2^28 - 1)     [valid interpolant]
           0 if R, in the pilot stage, and |f + (e << I)| > 2^28 - 1

``e_old`` is the phase error of the on-time interpolant two on-time
interpolants earlier, and 0 for a mid-symbol interpolant. The delay keeps
the proportional kick of the current error away from the next few
interpolants, which the Gardner detector would otherwise read as a timing
error (about 0.1 symbol of bias in tracking, several symbols in
acquisition). The loop margin is not affected at these gains. The frequency
saturates at about +/-84 kHz. In the pilot stage, with ``R``
(``TIMING_GAIN[11]``, default 1), an integrator that would pass that limit
starts again from 0 instead. The pilot term alone then drives the
integrator, and the data's quadrature noise at the full acquisition gains can
carry it beyond the pull-in limit; resting at the limit, 84 kHz from 0 and up
to 114 kHz from the carrier, the loop in the model did not pull back within
3.7 ms in one start of 1,024 at -30 kHz.

The level mean follows every on-time interpolant as
``M = M + (((m << 10) - M) >> 10)``.

Gear shift, lock and loss
-------------------------

A channel starts in the acquisition gear. The lock detector watches the
in-phase slicer error ``s``, not the phase error, because VSB quadrature
interference keeps the phase error large even at lock (DR-01). In
acquisition it counts outer decisions only. An outer decision is an on-time
interpolant with ``|I - pilot|`` at or above the threshold tau
(``ACQ_TAU``, default 2 level units), and every other interpolant counts as
no decision. Tau is set from the model's outer-level S-curve, which has the
wrong sign near 0 degrees for tau of 5 level units or more, because VSB
quadrature interference biases which samples pass the threshold. Each
channel keeps its thresholds in the units of ``s``::

   outer = (ACQ_TAU x M_int) >> 6
   small = (LOCK_DETECT[7:0] x M_int) >> 6
   large = (UNLOCK[7:0] x M_int) >> 6

The gear change also needs a settled frequency estimate. The history takes
one entry at every 64th on-time interpolant counted from the core reset and
keeps a running sum, ``sum = sum + new - oldest``. With ``TIMING_GAIN``
field ``A`` not 0 the entry is the mean of the block of 64 frequencies since
the previous entry, the entry's own included; with ``A`` at 0 it is the
frequency of the entry's symbol::

   block = block + (f >> 12)                       every on-time interpolant
   new   = block >> 6   if A != 0,   f >> 12   if A = 0
   block = 0                                        at every entry

``f`` is the integrator after the interpolant's own update, before a load at
the gear change. The block sum is 23 bits and is cleared only by a core
reset. A sample reset does not restart the count. A single frequency taken
every 64 symbols carries the integrator's noise at that symbol, and on 256
A/53 starts in the model it left the frequency loaded at the gear change
382 Hz rms from the offset, 16 starts more than 700 Hz off. The block mean
gave 207 Hz rms and one start over 700 Hz.
With each push the settle count is updated, with the sum before the push::

   settle = min(settle + 1, 7)   if |new - (sum >> 3)| < 2048
            0                    otherwise

A difference of 2048 is 2.6 kHz. The channel is settled when the count is
7, that is when seven pushes in a row (448 symbols) each lay within 2.6 kHz
of the mean of the eight entries before it. From a count of 2 the
acquisition gains are used one step lower (``P - 1`` and ``I - 1``, not
below 0). This halves the phase jitter of the pilot loop (5.5 to 2.7 degrees
rms with the defaults), so that the lock detector can see N small errors in
a row. The history and the settle count run in both gears. The gains and
the gear change use the count as it stood before the current interpolant's
push.

For every decided on-time interpolant, with ``N = LOCK_DETECT[13:8]`` (a
value of 0 acts as 1)::

   acquisition:  count = count + 1 if s < small else 0
                 if count >= N:  count = 0
                                 if settled and timing_seeded:
                                     tracking = 1, loss = 0, f = (sum >> 3) << 12
   tracking:     loss = loss + 3 if s >= large else max(loss - 2, 0)
                 if loss >= 3 x UNLOCK[15:8]:  tracking = 0, count = 0, loss = 0

A sample without a decision leaves the count unchanged. A count that reaches
N in a channel that has not settled, or that has not had its timing seed,
starts again from 0. The timing seed's own interpolant clears the count
before it counts its own decision, so N small errors in a row after the seed
are needed. Because the seeds are given only in acquisition and the gear
change waits for them, both seeds act in every start. At the change to
tracking the frequency integrator is loaded with the mean of the last eight
frequency estimates, as in the average-mode-change circuit of "Design of
Carrier Recovery Circuit for High-Order QAM, Part II", section II.5. The
load uses the sum before the current interpolant's push. In tracking every
on-time interpolant gives a decision, on all eight levels. The tracking
integrator (2^3) removes a frequency error only slowly, about 0.2 kHz in
50 us, so the loaded frequency must lie within about 1 kHz of the offset.
The settle condition provides this. Without it most returns to acquisition
soon after a gear change came from a loaded frequency 1 to 2 kHz off.

Loss of lock trips when more than two fifths of the decisions have a large
slicer error. Random decisions, as after a phase jump, give about one half,
and the tracking gear's own rate is 0.12 to 0.17 on average. On an A/53
channel (section 3.12) it is 0.20 on average over the 1,024 symbols after
the first gear change and 0.31 at the 90th percentile, because the rate
depends mainly on the timing error. Open loop at 25 dB SNR, strobes 0.06
symbol from the symbol centres give a rate of 0.38 and strobes 0.1 symbol
off give 0.51, no better than random decisions. With the
defaults the loss limit is 384, about 770 symbols of random decisions.
After a 120 degree phase step in tracking, in eight model starts (step at
3.5 ms, carrier offsets of 4 to 15 kHz), the channels left tracking 38 to
48 us after the step and were back 154 to 237 us after it, with the pilot
within 4.2 degrees at the end. After a half-turn step they left tracking 48
to 79 us after it and were back 249 to 338 us after it at the right
polarity, all eight on the pilot weight alone (``model/check_recovery.py``
at commit ca154f0). With the
segment lock rule of the earlier freeze one start of the same kind, after a
120 degree step, took a wrong polarity flip 1,172 us after the step while
its pilot lay at 0 degrees. That case was not traced, and it is listed as an
open weakness. A
rule of one third (+2 and -1) dropped a locked channel in one of 200 starts
at +/-30 kHz, because the rate of large errors rises while the coupled
timing and carrier state wanders. A loss of carrier lock while segment lock holds
returns the channel to the outer-level stage with its seed bits set, so the
gear change is allowed again at once. A loss of segment lock in tracking
changes nothing until carrier lock is lost too. A channel in acquisition
without segment lock is in the pilot stage and waits for the seeds of the
next declaration, so no state waits for seeds that cannot come. A sample
reset returns every channel to acquisition, clears the count, the loss count
and both seed bits, and keeps its frequency and phase, because the carrier
offset has not changed.

Segment correlator
------------------

One correlator per engine serves the four channels. For every interpolant of
a channel it correlates the last four interpolants of the same kind
(on-time or mid-symbol) with the segment sync pattern (+1, -1, -1, +1), in I
and in Q::

   C = x[n] - x[n-1] - x[n-2] + x[n-3]

The pilot cancels, because the pattern sums to zero. CI and CQ are 12-bit
values. The magnitude is approximated without a square root as
``m = L + floor(S / 4) + floor(S / 8)``, where ``L`` and ``S`` are the
larger and the smaller of ``|CI|`` and ``|CQ|``. It lies within -2.8% and
+6.8% of the true modulus and is at most 2,812. The limit of 4,095 that the
accumulator update assumes therefore holds by construction. Only on-time
values are accumulated. Mid-symbol magnitudes serve the timing seed.

With ``TIMING_GAIN`` field ``A`` not 0, a channel whose frequency history
is settled (settle count 7, section 3.8) accumulates ``|CI|`` instead of the
magnitude. The pilot loop then holds the carrier phase at 0 degrees, and the
in-phase correlation is that of the raised-cosine pulse, which falls to the
sync pattern's own sidelobe one symbol away. The magnitude of the one-sided
VSB correlation hardly falls there. With the strobes near half a symbol off
before the timing seed, the sync's two neighbours then accumulated within a
few percent of each other, and lock was declared beside the peak in about 2%
of the model's starts with noise first (8 of 384, with the loop of the bench
vector sets as with the reset values). The channel's settle bit is read as
the symbol enters the correlator, before the interpolant's own push.

A position counter per channel gives the position (0 to 831) of the next
on-time symbol. It starts at 0 after a core reset and after a sample reset
and advances with every on-time interpolant. Every on-time symbol at
position ``p`` updates the accumulator of ``p`` in the channel's bank,
unless the channel is clearing.

The correlator keeps the best value and position of the current segment
from the bank results, the earliest position winning a tie, and a 26-bit sum
of every value that the bank writes in the segment. The on-time symbol at
position 0 closes the previous segment and clears both, and its own update
goes into the new segment. A segment is above the threshold when bits 15:8
of its best value exceed ``SEGMENT[7:0]`` (default 8, a value of at least
2,304). It counts when it is above the threshold and its best value also
stands clear of the bank's mean::

   above  = best[15:8] > SEGMENT[7:0]
   counts = above and (best << 9) + (best << 4) + (best << 1) > sum

The best value must thus exceed 832 / 530 = 1.5698 times the mean of the 832
values. The largest sum, 832 x 65,520, and the largest product, 530 x 65,520,
both fit in 26 bits. No update is made while the channel is clearing, so the
sum is 0 in the clearing segment and that segment never counts. The absolute
threshold guards a zero input, where both sides of the ratio are 0.

Before lock, wins are counted only once the bank has built up. A settling
count rises by one with every segment above the threshold, up to 18, and a
segment below it clears the settling count and the wins, as do a core reset,
a sample reset and a loss of segment lock. Once the settling count is 18, a
counting segment won by the candidate position adds a win, any other
counting segment restarts the count at one with its winner as the
candidate, and a segment that does not count clears the wins. Segment lock
is declared at the winner when the wins reach K (``SEGMENT[11:8]``, default
3), so the same position must win K counting segments in a row. After a
sample reset evaluation n comes at on-time symbol n x 832 after the
release, evaluation 0 at the first symbol. Evaluations 0 and 1 (the end of
the clearing segment) have a best value of 0, evaluations 2 to 19 settle,
and wins count from evaluation 20, so lock comes at the earliest at
evaluation K + 19 (evaluation 22, symbol 18,304, 1.70 ms, with K = 3).

The margin and the settling length come from the statistics of the bank in
the model, measured with segment lock held off (so that no seed acts) at the
specification's conditions: 25 dB SNR, level 0.8 to 1.2, carrier offset up to
30 kHz, up to 20 ppm and any symbol phase, with noise alone at the signal
power where it applies. The ratio of the sync peak to the mean hardly moves
with the age of the bank, because the sync correlation is deterministic. The
ratio of the largest noise or data value to the mean falls as the bank
averages more segments. The margin is the geometric mean of the 99.9th
percentile of noise alone in steady state and the 0.1th percentile of the
sync peak, sqrt(1.504 x 1.638) = 1.5695, rounded to the nearest weight with
three powers of two (530). The settling length is the age of the bank from
which the 99th percentile of noise alone at each evaluation stays below the
margin (1.572 at evaluation 19, 1.549 at 20). With five settling segments no
margin exists, since at evaluation 7 that percentile is 2.03, above the
largest sync ratio of 1.78. Single noise segments still pass the ratio after
18 segments, but a lock needs the same position to win K segments in a row,
and the rule declared no lock on the recorded banks of 192 noise-only starts
of 4 ms (9,792 evaluations).

.. table:: Table 7. Ratio of the largest value to the bank mean in the model, evaluation 20 on

   ==============================================  =======  =======  =======  =======
   Value                                           Samples  p0.1     p50      p99.9
   ==============================================  =======  =======  =======  =======
   Largest value, noise alone, steady state        2,304    1.261    1.336    1.504
   Largest value, noise alone, evaluations 20-39   3,840    1.276    1.376    1.573
   Largest value off the sync after 0.7 ms noise   2,112    1.227    1.323    1.500
   Largest data value, signal from the start       1,248    1.247    1.337    1.550
   Sync peak                                       1,248    1.638    1.710    1.769
   ==============================================  =======  =======  =======  =======

Evaluations in the table count as above, so evaluation 20 is the first at
which a win counts. The margin lies 4.4% above the steady noise tail and
4.3% below the sync tail. No run below 25 dB SNR was made, and a lower SNR
moves the sync ratio toward the margin. The immunity to noise rests on K
segments in a row. At evaluations 20 to 39 about one noise segment in a
thousand passes the ratio, so with K of 1 or 2 noise can declare lock. K
must be 3 or more wherever noise alone can reach the input.

While lock holds, a counting segment whose winner is the peak is a hit. A
counting segment won by one of the peak's two neighbours is also a hit, and
the peak moves to that neighbour once it has won K consecutive segments.
The lock thus follows a slip of one symbol without letting the marker
jitter. Any other segment is a miss, and consecutive misses up to the loss
count (``SEGMENT[15:12]``, default 4) end segment lock. A value of 0 in K or
in the loss count acts as 1.

The peak is the position of the last of the four sync symbols. While segment
lock holds, the on-time symbol at the peak less 3 (modulo 832) is marked as
the first symbol of its segment (``eq_sym_first``).

The lock figures of the model over random starts under the same conditions
are given below. Evaluations count from the first segment that holds signal.

.. table:: Table 8. Segment lock in the model

   ================================  ===========  =========  ========  ============  ============
   Starts                            Data, noise  Neighbour  Unlocked  Median lock   Worst lock
   ================================  ===========  =========  ========  ============  ============
   576, signal from the start        0            0          0         25 (1.93 ms)  28 (2.16 ms)
   96, noise alone for 0.7 ms first  0            0          0         15 (1.16 ms)  18 (1.39 ms)
   ================================  ===========  =========  ========  ============  ============

The figures are those of ``model/check_segment_lock.py`` at the reset values
of commit ca154f0 (model run M5). With the magnitude in every segment (field
A at 0, or before the pilot loop settles) 8 of 384 starts with noise first
locked beside the peak, with the loop of the bench vector sets as with the
reset values, and each moved to the peak later (the run record of carrier
acquisition, section 8).

A neighbour lock comes from the strobes lying near half a symbol off, or
slipping one symbol, while the timing loop pulls in. The winner is then one
neighbour for a run of segments and the peak for good, not alternating as a
split peak would. The follow rule moves the peak once the new position wins
K segments. The earlier rule, which
counted a segment on the threshold alone after five settling segments,
declared lock on a position that the noise had left in 49 of the 96 starts
with noise first, and one symbol beside the peak in 6 of the 576 clean
starts.

Accumulators
------------

Each channel's 832 accumulators are 16-bit values held two to a word in its
own 512 x 32 SRAM (416 words). Position ``p`` is word ``p >> 1``, half
``p & 1`` (half 0 in bits 15:0), written through the SRAM's bit mask. Each
update is leaky and saturating::

   new = min(acc - (acc >> 4) + m, 65520)

A store at or below 65,520 = 16 x 4095 never leaves that bound, and the
limit acts only as a guard (DR-04). Without the leak the sync position wraps after
52 to 88 segments, and noise alone saturates every position in 13 to 244 ms
depending on its level. With the leak no noise level saturates the store,
and the largest value seen with 128 LSB of noise per rail is 7,968.

An update is a read-add-write over three cycles. The read is issued at cycle
``t``, its data is registered at ``t + 1`` and the sum is written at
``t + 2``. An update two cycles after the previous one would meet its write,
and the bank drops it. Two on-time symbols of one channel lie at least two of
its slots (eight cycles) apart, so this never happens and a read never meets
a pending write to the same SRAM.

A clear sweep writes zero to all 416 words, one per cycle, and drops every
update of that channel while it runs, including one already in flight. A
sweep runs after the core reset, after a sample reset ends and after loss of
segment lock. After a loss of lock or a sample reset the channel is also
clearing for one whole segment (832 on-time symbols), with no updates and no
peak search. The sweep of 416 cycles always ends inside that segment,
because one channel has at most 52 on-time symbols in 416 cycles, so the
result does not depend on slot timing. The sweep after a core reset is not
covered this way, and updates in its 416 cycles are lost. Samples for a
bit-exact comparison therefore start after that sweep.

Seeds
-----

Because the correlator follows the derotator, the angle of the complex
correlation and the balance of the correlations half a symbol early and late
measure residual errors, not absolute ones. Each seed is therefore added to
the current NCO state, never loaded as a value (DR-05), and only while the
channel's carrier loop is in acquisition.

Two seeds follow each declaration of segment lock, each at most once:

* The carrier seed comes from the first segment after lock, the segment
  whose peak symbol follows the declaring symbol (with the peak at position
  0, the next segment). It is the angle
  of CI + jCQ at the peak symbol in 2^-16 turn, from an 8-iteration
  vectoring CORDIC with a residual error under 0.5 degree, and is added to
  bits 23:8 of the NCO phase. Since the derotator multiplies by
  exp(-j phase), this removes the measured residual rotation. The
  single-segment angle has about 8 degrees rms of data noise. The seed is 0
  unless ``|CI|`` exceeds ``|CQ|``. A seed of 0 still counts as applied and
  sets ``carrier_seeded``. At the sync peak ``CI`` is about 20 level
  units and ``CQ`` small, while at a neighbour of the peak ``CQ`` is large
  (the vestigial quadrature part of the sync) and ``CI`` is the data symbol
  less 5. The rule thus gives a seed of 0 from a lock one symbol beside the
  peak, where the angle would lie 80 to 125 degrees off, and from a zero
  input, where the CORDIC would return about 100 degrees.
* The timing seed comes from the early and late mid-symbol magnitudes
  ``E`` and ``Lt`` beside the peak symbol, each summed over the first
  8 segments after lock (the carrier seed's segment included) and divided
  by 8. It is delivered on its own, as a second seed in the eighth segment.
  Its value is ``min(floor(2048 |Lt - E| / (Lt + E)), 127)`` in 1/256
  symbol, positive (strobe later) when ``Lt > E`` and 0 when ``Lt = E``
  (a zero input included), and it is added to the
  timing NCO where the Gardner error of the delivering interpolant is
  applied. Moving the strobe later by ``d`` symbols turns the derotated VSB
  data by ``d / 4`` turn, because the spectrum is centred a quarter of the
  symbol rate above the pilot. The timing seed therefore also carries a carrier seed of
  ``64 x seed_timing`` (modulo 2^16), so that the carrier loop sees no step.

A seed is presented with the sixth on-time interpolant after the peak symbol
of its segment, a fixed interpolant of the channel, so that its effect does
not depend on slot timing. It is given only if the channel's loop is in
acquisition at that interpolant. The carrier seed carries no timing part.
One seed calculator per engine serves the four channels in turn, lowest
channel first, in 9 cycles per job. The last of four simultaneous requests
is ready at least 6 cycles before its delivery.

The early-late balance of a one-sided VSB pulse is weak. Per segment it
moves by only about 0.11 per symbol of timing error, with 0.05 rms of data
noise, which is why 8 segments are summed. Measured open loop, the averaged
seed has the right sign up to 0.3 symbol of error, with a spread as large as
the error it removes. In the closed loop of the engine model its sign is
right for early strobes, with an offset of about +25/256 symbol and a spread
of about 40/256, and it is unreliable for late strobes, partly because the
timing loop is already pulling during the 8 segments. The loops recover
from a wrong timing seed. The timing loop acquires on its own, and the
timing seed is kept only as the designed start for it.

A decision-directed detector alone has stable points at 0 and 180 degrees.
The pilot weight makes the point at 180 degrees unstable, and a polarity
check guards against a lock there. The check starts with the first peak
symbol after the timing seed's delivering interpolant, whether or not the seed was given, and runs
while segment lock holds, in either gear. A CI at the peak symbol that is
negative and larger than ``|CQ|``, in three consecutive segments, gives a
polarity flip, a half-turn carrier seed (0x8000) delivered like a seed but
in either gear. Any other segment restarts the run of negatives. After a
timing slip of one symbol the bank keeps the old peak for about ten
segments, and ``CI`` there is the data symbol less 5, negative in six of
eight cases. The comparison with ``|CQ|`` keeps such a stale peak from
giving a flip to a channel locked at 0 degrees. The pilot estimate
comes from the level mean, which has no sign, and needs no change.
``CHAN_STATUS`` bit 4 records the flip until segment lock is next declared.

Acquisition order
-----------------

A channel acquires from a cold start in the order below, which follows the
specification's text: the correlator's peak seeds both loops, and the carrier
loop acquires on outer-level decisions from the seeded state.

1. Frequency. The carrier loop runs the pilot stage from the first sample
   and pulls in the carrier frequency, with its acquisition gains one step
   lower once the frequency history has begun to settle.
2. Segment lock. The accumulators find the sync position after a median of
   25 segment evaluations (1.93 ms, section 3.9), accumulating the in-phase
   correlation once the pilot loop has settled.
3. Carrier seed. In the first segment after lock the carrier seed is added
   to the NCO phase, and the carrier loop changes to the outer-level stage.
4. Timing seed. It is added 8 segments after lock, restarts the lock
   detector's count and enables the gear change.
5. Tracking. The lock detector reaches N on outer decisions in a settled
   channel, and the loop loads the mean frequency estimate and changes to
   tracking gain on all eight levels.

Both seeds are therefore applied in every cold start. The restart of the
count at the timing seed keeps the gear change away from the step that the
seed gives. Without it, 2 of 200 model starts at +/-20 kHz changed gear on
the timing seed's own interpolant, left tracking again 50 to 80 us later and
changed gear a second time 130 to 330 us after the first.

The stated pull-in limit is +/-30 kHz of carrier offset, with +/-20 ppm of
symbol-clock offset, a level of 0.8 to 1.2 of nominal and any carrier and
timing phase at 25 dB SNR. A start acquires when both seeds have been applied
by its first gear change, the gear change comes within 3.5 ms of the first
sample, its pilot stays within 25 degrees over the next 1,024 symbols and
the channel does not return to acquisition in them. The acquisition check
(section 8) runs 512 cold starts per offset and sign on an A/53 channel,
whose band edges are rolled off over 0.62 MHz each, with the symbol clock,
level, carrier phase and timing phase drawn at random within the limit, and
32 starts at each of two named conditions (+30 kHz, +3.6 ppm, level 0.93
and -30 kHz, -1.8 ppm, level 0.95) with random phases. At the reset values
every start acquires (``python3 model/check_acquisition.py``, model run M5
at commit ca154f0), against 13 of 1,024 missed with the loop of the bench
vector sets (``TIMING_GAIN`` 0x0042).

.. table:: Table 9. Carrier acquisition in the model, A/53 channel

   ========================================  =======  =======  =======  =======  =======  =======
   Starts                                    +20 kHz  -20 kHz  +30 kHz  -30 kHz  Named 1  Named 2
   ========================================  =======  =======  =======  =======  =======  =======
   Starts acquired within 3.5 ms             512/512  512/512  512/512  512/512  32/32    32/32
   Starts with both seeds applied            512/512  512/512  512/512  512/512  32/32    32/32
   Median first gear change (us)             2,585    2,584    2,582    2,573    2,602    2,611
   Latest first gear change (us)             2,990    2,968    2,933    2,887    2,833    2,930
   Worst pilot after the gear change (deg)   9.1      9.6      9.1      8.4      6.7      6.3
   ========================================  =======  =======  =======  =======  =======  =======

Every start changed gear by 2.99 ms with both seeds applied. Over the 1,024
symbols after the gear change the strobes lay 0.038 symbol rms from the
centres on average (0.131 at most), their jitter about that mean was 0.009
symbol rms (0.035 at most) and the carrier phase's 1.25 degrees rms (2.71 at
most). 58 starts returned to acquisition later, 135 to 1,127 us after the
1,024 symbols and within the 3.7 ms of the start. The acquisition rule does
not count them, and they are listed as a weakness (design review, DR-31).
They follow the Gardner detector's self-noise on the A/53 spectrum, which
moves the strobes slowly, with a loop time constant of thousands of symbols.
A second draw of 1,024 starts (seed 2) acquired every start, with 23 later
returns (the run record of carrier acquisition, section 8). On the bench
stimulus, with the timing phase within 0.1 symbol of the first strobe, every
one of 400 starts at +/-20 and +/-30 kHz acquired with the earlier loop.

Except in the one start above, the pilot stage alone reaches the frequency. Two other forms of the
outer-level stage were tried in the model and missed starts within
+/-20 kHz. With the outer-level term and the pilot weight in the phase
error from a cold start, 95 of 100 starts at -30 kHz acquired. With
the seeded order but the outer-level term alone in the phase after the seed
and the pilot term only in the frequency integrator, 96 and 97 of 100 starts
at -20 and +20 kHz acquired, because the frequency loaded at the gear change
lay up to 1.7 kHz off and in one start a carrier seed 74 degrees off let the
integrator run away. The initial timing error of up to half a symbol does not
limit acquisition.

Equalizer port
--------------

Each engine gives at most one symbol per cycle to the equalizer, the
derotated on-time I and Q of one channel from the C2 output register, with
the pilot still included and with the segment-start marker. There is no
back-pressure. Corrections from the equalizer are summed per channel and
added to the channel's NCO phase when the channel passes C4. The
cycle-level rules are in the interface specification (Huangshan-SYNC
interface, section 4).

Test and clock gating
=====================

Clock gating
------------

Registers that load only on an enable are clocked through ``clock_gate``, a
wrapper around sg13g2_slgcp_1 whose test enable is driven by ``test_mode``.
Gating covers the per-channel context registers of every stage, which load
only when that channel's data passes the stage, the eight-deep frequency
history, the correlator's channel contexts, and the configuration registers,
which load only on a write to their own address. A gate drives at most five flip-flops
directly, or a clock buffer follows it; from code commit ``fa354e6`` a
gate whose estimated load (its clock pins and 1.5 times the half
perimeter of its wire) passes 28 fF also takes one. A drive-1 gate on eight flip-flops
gives a 0.183 ns clock-pin rise at the typical corner, over the 150 ps limit
(DR-11). The flow adds no clock gates of its own, but from code commit
``0e77c9f`` (build E11, not released) it replaces each of the four carrier context gates (``u_gate_context`` of
each channel) by copies with the same enable, test enable and clock, one
for each group of at most five of its registers, so that the carrier
recurrence's registers share their clock path (Huangshan-SYNC skew
schedule, section 2). Each copy takes the same enable, test enable and
clock net as the gate it replaces, so it gates the same cycles.

Scan
----

Scan is full, with twelve chains inserted by the flow after the floorplan.
Each chain lies in one clock domain and holds at most 1,000 flip-flops. The
chains are stitched by location after global placement. Their capacity per
domain is listed below. The first synthesis with one engine has about 4,800
clk_core flip-flops, well inside the nine core chains. Two engines would
have 9,518, more than nine chains of 1,000 hold, so ``ENGINES = 2`` would
need more core chains.

.. table:: Table 10. Scan chains

   ==========  ======  ==========
   Domain      Chains  Capacity
   ==========  ======  ==========
   clk_core    9       9,000
   clk_sample  2       2,000
   clk_ring    1       1,000
   ==========  ======  ==========

Chains 0 to 8 are on clk_core, 9 and 10 on clk_sample and 11 on clk_ring. No
chain ends on the first stage of a synchronizer. The SRAMs are not scanned. ``scan_in[11:0]``, ``scan_out[11:0]`` and ``scan_en`` are ports of
the RTL, but only the inserted chains use them.

Floorplan
=========

Core outline
------------

The core was sized at the specification's starting utilization of 53% and an
aspect ratio of about 1.5:1, wider than tall to follow the west-to-east data
flow. At the RTL freeze the synthesized cells, with every flip-flop counted at
the area of its scan twin, and the four SRAMs filled 53.3% of a core of
1,620.00 x 1,081.08 um on the site and row grid. This outline is now fixed:
the die is 1,640.00 x 1,101.08 um (1.806 mm2) with a core margin of 10 um,
whatever a later synthesis gives, and the floorplan reports the utilization
that results. The derivation from the planning estimate is given below for
both values of ``ENGINES``. The planning estimate counts 9,400 scan
flip-flops, more than one engine holds, so the outline from synthesis is
smaller (section 9).

.. table:: Table 11. Core outline from the planning estimate

   ================================  ==========================================  ===============  ===============
   Item                              Derivation                                  ENGINES = 1      ENGINES = 2
   ================================  ==========================================  ===============  ===============
   Scan flip-flops                   9,400 x 63.5 um2 (sg13g2_sdfrbpq_1)         597,000 um2      597,000 um2
   Standard cells                    33,000 cells                                850,000 um2      850,000 um2
   SRAMs                             416.64 x 191.34 um each                     318,880 um2      637,760 um2
   Core area                         (cells + SRAMs) / 0.53                      2.21 mm2         2.81 mm2
   Core outline                      1.5:1                                       1,820 x 1,210    2,050 x 1,370
   SRAM row                          n x 416.64 + (n - 1) x 30 um                863 um (n = 2)   1,757 um (n = 4)
   Macro-free west part              outline width less the row                  about 960 um     about 290 um
   Band between the SRAM rows        outline height less 2 x 191.34 um           827 um           987 um
   Band inside the keep-outs         band less 2 x 10 um                         807 um           967 um
   Cell density outside the SRAMs    cells / (core area - SRAMs)                 45%              39%
   ================================  ==========================================  ===============  ===============

Placement
---------

The SRAMs form two rows that end at the east core edge. The south row lies
along the south core edge, mirrored (MX) so that its pins face north, and the
north row lies along the north edge in R0, with its pins facing south. With
``ENGINES = 1`` each row holds two of the engine's four SRAMs. With
``ENGINES = 2`` the south row holds the four SRAMs of engine 0 and the north
row those of engine 1. One row of four would not fit the outline of one
engine (DR-13). The macros are 30 um apart, and each has a 10 um keep-out,
which also covers the channel to its east.

The floorplan fixes the macros and the pins, and the data flow sets the rest.
The FIFO storage, which is also the input register of the sample bus, lies
at the west edge. The engine follows west to east: FIFO read side and
interpolator, timing loop, carrier loop, correlator, and the equalizer port
registers at the east edge, between the SRAM rows. Each accumulator bank
sits at the pin edge of its SRAM, so that the read data reaches its register
over a short wire. With ``ENGINES = 2`` engine 0 takes the south half of the
band and engine 1 the north half. The ring node sits in the north-west
corner.

Pins
----

The pins are placed by interface as listed below.

.. table:: Table 12. Pin placement

   ================================================  ======  ===========================================
   Ports                                             Edge    Position
   ================================================  ======  ===========================================
   sample_data                                       west    engine 0 bits south half, engine 1 north
   clk_sample, sample_rst_n                          west    middle of the edge
   eq_sym_*, eq_corr_*                               east    between the SRAM rows, engine 0 bits south
   ring_*, clk_ring, ring_rst_n                      north   west of the north SRAM row
   clk_core, core_rst_n                              south   channel in the middle of the south row
   scan_en, test_mode, scan_in, scan_out             south   west of the south SRAM row
   ================================================  ======  ===========================================

clk_core enters through the channel in the middle of the south SRAM row (the
only channel with ``ENGINES = 1``), so that the root buffer sits near the
centre of the logic between the rows.

Power grid
==========

The grid uses Metal1, Metal5 and TopMetal1, with the straps listed below.
VDDARRAY! of the SRAMs is joined to VDD.

.. table:: Table 13. Power grid

   ==========  ===========  ==========  ==========  ==============================================
   Layer       Direction    Width       Pitch       Use
   ==========  ===========  ==========  ==========  ==============================================
   Metal1      horizontal   0.44 um     row         follow-pin rails of the standard-cell rows
   Metal5      horizontal   2.0 um      105.84 um   sparse straps over the logic
   Metal5      horizontal   2.0 um      10 um       macro grid over each SRAM, on its Metal4 pins
   TopMetal1   vertical     4.0 um      75.6 um     straps across the core, block supply pins
   ==========  ===========  ==========  ==========  ==============================================

The macro grid crosses the SRAM's Metal4 supply pins (VDD!, VDDARRAY!, VSS!)
over the whole macro height. Signals route on Metal1 to Metal5. TopMetal2
belongs to the chip and carries nothing of the block.

The static drop is at most 3% per rail (36 mV of the 1.2 V supply on VDD and
on VSS), at the typical corner with the activity of the workload run, fed at
the TopMetal1 pins. Drops of the chip grid and of the block add. The 3% is
therefore the block's share alone, counted from its own pins, and the chip's
grid above TopMetal1 carries its own share.

Clock tree and timing
=====================

Clock tree
----------

The clk_core tree drives every core flip-flop and the SRAM clock pins, with a
fanout of at most 8.
Insertion delay is at most 2.7 ns. Skew within each clock is at most 0.6 ns
beyond the scheduled offsets of section 7.2, and each offset is met within
150 ps after routing. The clk_sample and clk_ring trees have no offsets.
Registers on port paths carry no offset and lie within 300 ps of the clock's
mean arrival at the registers, from which the port budgets count.

Skew schedule
-------------

Two groups of clk_core sinks are clocked apart on purpose. An offset is built
from clock cells, whose delay scales with the corner, so one value cannot
hold within 150 ps at both corners (1.0 ns early at slow is about 0.52 ns at
fast, a miss of 0.48 ns). Each offset therefore has a target for each corner
and is checked at that corner (DR-10). The targets are listed below.

.. table:: Table 14. Scheduled clock offsets

   ================================  ==========  ==========  ===============================================
   Group                             Slow        Fast        Reason
   ================================  ==========  ==========  ===============================================
   SRAM clock pins                   -1.00 ns    -0.52 ns    SRAM access plus wire to the read registers
   Carrier C2 output registers       +0.25 ns    +0.13 ns    complex multiply, the long stage of C1 to C4
   ================================  ==========  ==========  ===============================================

A negative offset is an earlier clock. The targets were set from placed
timing. The C2 target was first +0.5 ns, but C3 cannot give up that much,
and +0.25 ns lies within the 0.37 ns that C3 has after placement. The skew
schedule document records each offset with its reason, target and routed
result. Each offset moves
hold onto the short paths beside it at the fast corner, into the late C2
registers and out of the early SRAMs, scan paths among them. These are
mended at the fast corner with hold buffers, under 8% of the standard-cell
area.

Budgets
-------

The main margins are derived below at the slow corner (1.08 V, 125 C) with
5% OCV. A clk_core path has 8.333 - 0.25 = 8.08 ns after the setup
uncertainty.

East ports
   The equalizer takes 65% of the period outside the block, 5.417 ns, which
   is stricter than 5.4 ns (DR-12). This leaves 8.333 - 5.417 - 0.25 = 2.67 ns
   inside, counted from the mean clock arrival, before derating. Every east
   output is therefore driven directly by a flip-flop, and every east input
   goes directly into one, placed beside its pin with at most a buffer
   between.

SRAM read path
   The SRAM's clock-to-output delay at slow is 6.38 to 6.69 ns over its load
   and input slew, 6.70 to 7.02 ns with the 5% late derate. That leaves 1.06
   to 1.38 ns of the 8.08 ns for the wire to the read register and its setup.
   The SRAM clock 1.0 ns early adds 1.0 ns to this margin. The paths into
   the SRAM give up the same 1.0 ns, and its input hold of up to 0.91 ns
   (A_BM and A_DIN at slow) gains it.

Carrier recurrence
   The 10 x 10 complex multiply of C2 takes about 5.8 ns at slow with OCV
   against 8.08 ns. The C2 output registers clocked 0.25 ns late give C2 the
   margin and take it from C3, which slices and forms the phase error from
   registered values. The whole recurrence is 4 x 8.333 = 33.3 ns, one slot of
   the channel, and no stage may be added.

Sample and ring ports
   The sample bus arrives 18 ns (45%) into the 40 ns period, leaving
   40 - 18 - 1.2 = 20.8 ns to the FIFO storage. The ring takes 25 ns each way
   of its 50 ns period, leaving 23.5 ns inside. Inputs with zero minimum delay
   are mended for hold at the fast corner.

Verification
============

A bit-true reference model of one engine's four channels (``model/``) comes
before the RTL. It writes the stimulus and the expected symbols and status
that the testbench reads from ``tests/cases/``. The stimulus is 8-VSB with
the pilot, 832-symbol segments, carrier frequency and phase offsets,
symbol-clock offsets, noise and signal levels off nominal. There are nine
vector sets (workload, phases, pull-in, loss, silence, polarity, half-turn,
loss-zero and relock), each long enough for segment lock, both seeds and the
gear change. The vector writer also lists each channel's seeds and its
first change to tracking, and fails when a channel reaches tracking before
its timing seed. The pull-in set puts its channels at the stated limit (+30 kHz
on even and -30 kHz on odd channels), and the workload set keeps offsets up
to +/-50 kHz. The vector writer fails when any channel of any set ends
without segment lock and tracking gear, except in the loss-zero set. That
set runs with a loss count of 0 (``UNLOCK`` 0x0020). The loss limit is then
0, since a loss count of 0 does not act as 1 as the counts of ``SEGMENT``
do, so a channel leaves tracking at its first decided symbol after each
change to it. The writer asks of that set only a change to tracking on every
channel.

The self-checking testbench (``tb/``) instantiates ``hssync`` once with its
default of one engine and compares every output symbol bit for bit with the
model, in order. In every run it also checks the following:

* The equalizer outputs are 0 in every cycle without a symbol. Each symbol
  comes in the cycle of its slot, and symbols of one channel are at least
  8 cycles apart.
* Segment starts are 832 symbols apart, or 831 or 833 where the peak moves
  to a neighbour after at least K starts in place. After a loss of lock the
  next start comes more than (K + 19) x 832 symbols after the last one, and no
  start comes during a sample reset or before symbol (K + 19) x 832 after its
  release.
* The ring output is 0 whenever it is not valid, and every response is
  exact. On a free output byte 0 of an OK response comes in cycle ``L + 7``
  and that of a NOT_READY response in cycle ``L + 4``.
* The final status of every channel equals the model's, and every served
  channel of a vector set ends in segment lock and tracking gear.
* The mean of the derotated symbols lies within 20 to 25 degrees of the
  positive in-phase axis, so no channel is locked inverted or left unlocked.
* The equalizer outputs of engine 1 stay 0, and the registers of channels 4
  to 7 read 0.

The runs are listed below, and together they must finish within 40 seconds.

.. table:: Table 15. Testbench runs

   ============  ===============================================================================
   Run           What it checks
   ============  ===============================================================================
   workload      the workload set on every channel (carrier, phase and 20 ppm timing offsets,
                 noise, levels 0.8 to 1.2), every symbol, the final status and the pilot, each
                 channel's rate from its first segment start to its last symbol, the lowest
                 printed as ``FIGURE channel_ksym_s``, activity for power
   acquisition   the pull-in set at the stated limit, the gear change seen by polling
                 ``CHAN_STATUS`` and the pilot angle over the 1,024 symbols after it, bit 15
                 (both seeds applied) rising at the model's first timing seed and before
                 tracking in every channel, then the loss set with the phase jump on
                 channels 1 and 3, which leave tracking and return, and a one-symbol slip
                 on channel 0, then the loss-zero set
   phases        carrier phases over the whole circle, every symbol exact, segment lock on every
                 channel, pilot on the positive in-phase axis (no inverted channel)
   silence       noise alone for 0.7 ms at about the signal power, then signal, every symbol
                 exact, segment lock and tracking on every channel, and the first three starts
                 of every segment lock on the sync pattern
   ring          every address read at its default, field masks, writes to read-only and
                 unmapped addresses, long and short runs, forwarding with the hop count one
                 cycle later, foreign responses, minimum gap, a response waiting for a forward,
                 a request during a busy node, a header in the first four cycles of a response
                 dropped whole and one in the fifth cycle forwarded
   reset_core    core reset alone in mid-traffic with a write in the handshake, NOT_READY,
                 forwarding and no symbols during it, defaults (no replayed write) and sweep
                 after it, an access with its header at the first ring edge after release,
                 symbols resuming, a fresh start exact again
   reset_sample  a 10 us sample reset of the relock set at 2.52 ms while the broadcast goes
                 on, segment lock again by evaluation 29, no segment start before
                 ``CHAN_STATUS`` shows it or before symbol (K + 19) x 832, the first three
                 starts on the sync pattern, then sample resets alone at four phases of
                 clk_sample in mid-traffic, no symbols and no segment start during them,
                 status back to acquisition with the seed bit clear, frequency held, no stale
                 sample, samples presented from the first edge after release, sweep started,
                 segment lock found again
   reset_ring    ring reset alone inside a packet whose tail looks like writes, during a write
                 in the handshake (write done, response lost), a packet in the first cycle
                 after release ignored, configuration kept
   corrections   one correction, four in a row at each phase of the rotation, the limits of
                 the pending sum, both engines at once, valid low ignored, corrections across a
                 ring reset, during a core reset and at edges 1 to 3 after it, all through
                 ``CHAN_PHASE`` (each correction ``v`` adds ``4v``)
   fifo          sample clock stopped four times in mid-stream with every symbol still exact,
                 sample clock at 40 MHz for 4 us with the sticky overflow flag set and symbols
                 continuing, the flag cleared only by a core reset
   polarity      the polarity set (UNLOCK 0x80FF) with a one-segment half turn in tracking
                 and then a half-turn step that the polarity flip undoes, a sample reset,
                 K = 15 on the relock set with no start before symbol 34 x 832, then the
                 half_turn set with the default UNLOCK and a half turn in tracking, every
                 symbol exact, each channel out of tracking and back, the pilot within
                 20 degrees at the end
   ============  ===============================================================================

Five model checks stand beside the bench. ``model/check_lock_detector.py``
gives the median time to reach N against phase error for the phase-error
detector and for the in-phase slicer-error detector, with the outer-level
S-curve. It also runs closed-loop trials of the engine model, 100 random
starts per sign at the pull-in limit. It fails when the chosen detector
changes gear at 30 or 45 degrees more than once per 10,000 symbols, or
never locks at 0 degrees, and when a trial start has not applied both seeds
by its first gear change, does not change gear within 3.5 ms, falls back to
acquisition within 1,024 symbols of the gear change or has its pilot beyond
25 degrees over them. It does fail with ``--bound-review`` (the phase-error
detector held to the bound) and with ``--lock-detect 0x1048``.
``model/check_segment_lock.py`` starts one channel 576 times and compares
where segment lock is declared with the sync peak of the settled output
(section 3.9). It fails on a lock away from the peak or before the signal,
on more than 2% of locks beside it, on a start that does not lock, on a lock
lost after it was declared and on a lock after evaluation 32. With
``--silent-ms 0.7`` it runs 96 starts with noise alone first. It does fail
on both with the earlier rule (``tests/cases/segment_lock_no_settling.sh``).
``model/segment_statistics.py`` measures the ratios of Table 7, from which
the margin and the settling length are derived. ``model/check_recovery.py``
steps a channel in tracking, eight starts each, by 120 degrees and by a half
turn of carrier phase and by one symbol of timing either way, and mutes the
input during settling. It fails when a channel does not leave tracking after
a carrier step or does not return within 1 ms at the right polarity, when a
timing slip takes the channel out of tracking, gives a polarity flip or is
not followed by exactly one move of the segment start, and when a seed on
the zero input is not 0. It does fail on the model without the ``|CQ|``
comparison of section 3.11 (``tests/cases/recovery_without_guard.sh``), with
a wrong polarity flip in all 16 timing slips and a carrier seed of 99 degrees
on the zero input.
``model/check_accumulator.py`` shows that the leaky update never passes
65,520 over every 16-bit state and magnitude, and compares the time for
noise to saturate with and without the leak. It fails with
``--magnitude-limit 4096`` or ``--leak-shift 5``.
``model/check_acquisition.py`` applies the acquisition rule of section 3.12
to 512 cold starts per offset and sign at +/-20 and +/-30 kHz on an A/53
channel, with the timing phase drawn over the whole symbol, and to 32
starts at each of two named conditions, and reports the later returns to
acquisition up to the end of each start and the tracking jitter. It passes
at the reset values (Table 9). It failed on the model of commit f1f7029,
before the block means (4 of 2,048 starts), and it fails with the loop of
the bench vector sets (13 of the first 1,024,
``tests/cases/acquisition_loop_before.sh``), and on every start with a loss
count of 0 (``tests/cases/acquisition_no_loss_count.sh``).

The flow checks the placed design against the floorplan and scan targets
with ``scripts/check_floorplan.tcl`` (utilization, aspect ratio, macro rows,
orientation and keep-outs, pin sides, scan chains, routing layers). Sign-off runs the testbench on the RTL and the netlists, coverage,
mutants, equivalence, crossings, timing in both modes at the slow and fast
corners, the clock tree and port skew, the power grid and IR drop, DRC and
LVS.

Results
=======

The RTL was first frozen at commit ``ab994c0``. Each later change to
``rtl/`` had a reason from a failing test or from the specification's text,
and moved the freeze:

.. table:: Table 16. Changes after the RTL freeze

   =========  ==============================================  ====================================
   Freeze     Change                                          Reason
   =========  ==============================================  ====================================
   0cfcb81    segment lock waits for five counting segments   run reset_sample failed: lock on a
              and exact wins (section 3.9)                    data position after a sample reset
   34fb035    a segment counts against the bank mean after    run silence failed: lock on noise
              18 settling segments (section 3.9)              left in the accumulators
   34fb035    seeded outer-level acquisition, gear change     the specification's text: outer-level
              after the timing seed (sections 3.7, 3.8,       decisions at high gain, the
              3.12)                                           correlator's peak seeding both loops
   34fb035    polarity check and carrier seed need            review findings DR-19 and DR-22
              ``|CI| > |CQ|``, N = 0 acts as 1                (wrong flips after a timing slip,
                                                              a seed on a zero input), DR-23
   fcd08ef    the ring node's core-reset synchronizer is a    the rule that synchronizers appear
              ``sync_bit`` (sections 2.2, 3.1)                only in their wrappers (DR-32)
   f1f7029    ``TIMING_GAIN`` fields T, R, S and A, reset     misses at the pull-in limit on an
              0xEB32 (sections 3.6, 3.7)                      A/53 channel (DR-31)
   ca154f0    with field A not 0, block means in the          misses at the pull-in limit on an
              frequency history and the in-phase sync         A/53 channel (DR-31), locks beside
              correlation in a settled channel;               the peak after noise (DR-33)
              ``TIMING_GAIN`` reset 0xAC22 (sections 3.6
              to 3.9)
   =========  ==============================================  ====================================

The RTL is frozen at commit ``ca154f0``. A later change to ``rtl/`` needs a
reason from a report, a review or a failing test, and is recorded here.

The figures below come from synthesis, placement, routing and the sign-off
runs of the clean builds up to E18, the build of the RTL of ca154f0 at
commit 054e5b9, each from the run named beside it, as recorded in the
design's run table. E18 maps multipliers with Booth encoding, which brings
the cells back inside the fixed outline (55.1% at E17). Release 1.1
adds a setup target of +0.25 ns in func at slow and bounds power at 2% above
release 1.0.1's (E7). Setup after placement is read with ideal clocks. The
kit's density rules are the chip's, and sign-off judges them in a run of
their own on the block's filled GDS (Huangshan-SYNC integration, section
7.1); they are not part of the block's sign-off.

.. table:: Table 17. Targets and results

   ====================================  ===================================  ===============================
   Item                                  Target                               Result
   ====================================  ===================================  ===============================
   ENGINES chosen                        nearest 33,000 cells                 1 (R1, R2)
   Logic cells after synthesis           about 33,000, at most 66,000         30,309 (R2), 33,828 (R13)
   Die and core outline                  about 1.5:1 at 53%, die fixed        1,640.00 x 1,101.08 um die,
                                                                              core 1,619.52 x 1,077.30 um,
                                                                              1.503:1
   Utilization at floorplan              53%                                  53.3% (R11), 54.3% (R13),
                                                                              54.5% (E18)
   Setup WNS, slow, both modes           0 ns or more; +0.25 ns in func       +0.262 ns routed (E18)
                                         from release 1.1
   Hold WNS, slow and fast, both modes   0 ns or more                         +0.039 ns routed (E18)
   clk_core insertion delay              at most 2.7 ns                       2.076 ns routed (E18)
   Skew beyond offsets                   at most 0.6 ns                       0.437 ns routed (E18)
   SRAM offset, slow / fast              -1.00 / -0.52 ns within 150 ps       -1.067 / -0.450 ns, worst sink
                                                                              0.092 ns off (E18)
   C2 offset, slow / fast                +0.25 / +0.13 ns within 150 ps       +0.248 / +0.098 ns, worst sink
                                                                              0.046 ns off (E18)
   T1 offset, slow / fast                +0.25 / +0.13 ns within 150 ps       +0.255 / +0.113 ns, worst sink
                                                                              0.030 ns off (E18)
   Hold buffers                          under 8% of standard-cell area       0.24% (E18)
   Static IR drop                        at most 3% each rail                 0.092%, chip's straps 200 um
                                                                              apart (E18)
   Lowest channel rate                   at least 10,750 ksymbol/s            10,762 ksymbol/s (workload)
   DRC (main and extra rules), LVS       clean                                clean (E18)
   Density with fill, Activ and          kit's rules, global and per window   met, 35.88 to 40.33% (E14,
   Metal1 to Metal5                      (the chip's, run of their own)       density run)
   Density, TopMetal1                    25% to 70% global (kit's rule)       27.82% with fill (E14)
   Density, TopMetal2                    25% global (kit's rule)              0%, the chip's layer (E14)
   Setup with fill as grounded metal     0 ns or more                         +0.233 ns (E18)
   Power at the bench workload           at most 2% above E7 (49.84 mW)       46.18 mW (E18)
   ====================================  ===================================  ===============================

References
==========

The gear shift and the averaged frequency load follow "Design of Carrier
Recovery Circuit for High-Order QAM, Part II: Performance Analysis and Design
of the Gear-shift PLL with ATC (Automatic Transfer-mode Controller) and
Average-mode-change Circuit", sections II.4 and II.5. The Gardner timing
detector at two samples per symbol is treated in "Design of a Digital Burst
MODEM for High-Speed ATM Satellite Communications, Part I: Analysis of
Synchronization Techniques", section II.3.
