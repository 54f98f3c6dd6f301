==========================================
Huangshan-SYNC design review
==========================================

.. sectnum::
   :depth: 1

Findings
========

The plan of Huangshan-SYNC was worked through concrete cases before design
work began: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. Thirteen faults were shown, each with a failing case, and the plan
was fixed for every one. A second review of the plan worked through five more
cases (DR-14 to DR-18). A third review, of the changes to segment lock and
carrier acquisition after the RTL freeze, worked through five more (DR-19 to
DR-23). The findings against the plan and their disposition
are listed below, with the testbench run, model check, flow check or
sign-off check that covers each. The findings on the eight-channel derivative
hssync8 are given in section 3.

.. list-table:: Table 1. Findings and disposition
   :header-rows: 1
   :widths: 7 8 40 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-01
     - high
     - A lock detector that counts small phase errors cannot tell lock from
       no lock. With outer-level acquisition (tau 6, Th 28, N 16) the median
       time to reach N is 19,900 symbols at 0 degrees and 268 at 45 degrees,
       because VSB quadrature interference keeps the phase error large at
       lock. The gear changes while unlocked and loads a frequency from the
       middle of acquisition.
     - Count consecutive small in-phase slicer errors. A sample without a
       decision leaves the count unchanged. Tau is set from the model's
       outer-level S-curve. The gear change also waits for a settled
       frequency history (seven pushes in a row within 2.6 kHz of the mean),
       because in the closed loop a correct count at -50 kHz still loaded
       the mean of a swinging integrator, -41.4 kHz.
     - ``model/check_lock_detector.py``, with a median of 29 symbols to
       reach N at 0 degrees, no gear change at 15 and 30 degrees and one at
       45 degrees in 200,000 symbols. Its closed-loop trials of 50 random
       starts per sign at the pull-in limit of +/-30 kHz must each apply
       both seeds, change gear within 3.5 ms, stay in tracking for 1,024
       symbols and keep the pilot within 25 degrees. Run acquisition (pull-in set at the limit,
       pilot angle after the gear change).
   * - DR-02
     - high
     - A Gardner detector ahead of the derotator has no S-curve on a
       one-sided VSB spectrum, and its real-part form turns with twice the
       carrier phase. With 1 kHz of residual carrier the timing NCO runs
       open, and 20 ppm of clock offset moves the strobe half a symbol in
       2.3 ms.
     - Gardner detector on the derotated output of carrier stage C2, with a
       bandwidth below the carrier loop's in both gears. Its integrator runs
       in the tracking gear only.
     - Run workload (20 ppm clock offset with carrier offset, symbols and
       rate held over the run).
   * - DR-03
     - medium
     - A slicer that ignores the 1.25-level pilot puts seven of the eight
       levels one level high at lock, and a -7 is never an outer decision,
       so acquisition errors come only from positive symbols.
     - Subtract a per-channel pilot estimate before slicing. The pilot
       estimate (1.25 level units) and the level spacing both come from a
       running mean of ``|I - pilot|``, off the recurrence.
     - Run workload (pilot, level 20% off nominal, symbols bit-exact after
       lock).
   * - DR-04
     - high
     - Plain 16-bit accumulators overflow. The sync position wraps after 52
       to 88 segments (4 to 7 ms), and with noise alone after reset every
       position saturates in about 50 ms, so segment lock never comes.
     - Leaky, saturating update ``acc - (acc >> 4) + min(m, 4095)``, at most
       65,520. The channel's SRAM is swept again on loss of segment lock.
     - ``model/check_accumulator.py``. Run silence (noise only, then
       signal, segment lock found).
   * - DR-05
     - medium
     - Seeds loaded as values are wrong, because the correlator follows the
       derotator and measures residual errors. With the NCO at 90 degrees
       and the carrier at 100, the angle is 10, loading it leaves 90 degrees
       of error and the loop can settle inverted. The early-late timing seed
       has the same fault.
     - Add each seed to the current NCO state at a fixed interpolant after
       the peak symbol, and only in acquisition.
     - Run phases (carrier phases over the whole circle, no inverted
       symbols).
   * - DR-06
     - high
     - A reset of one side replays a ring access. After a write the request
       toggle, the core copy and the acknowledge are all 1. A core reset
       alone clears the core copy while the synchronized request still
       reads 1, and the write is done again. A ring reset that cleared the
       toggle would invent a write.
     - The core copy follows the synchronized request during the core reset
       and two cycles after. The ring side of the handshake is cleared by
       the core reset brought into clk_ring, never by ``ring_rst_n``. An
       access in flight completes and only its response is lost.
     - Runs reset_core and reset_ring (reset in mid-access, registers
       checked after release, an access in the first cycle after it).
   * - DR-07
     - medium
     - A ring reset that ends in mid-packet loses the framing. The address
       byte 0x00 is read as a header with hop count zero, and the following
       bytes make a spurious write.
     - A packet is an unbroken run of ``ring_in_valid`` with an idle cycle
       after it. After reset the node ignores its input until valid has been
       low. A run shorter than its command is discarded.
     - Run reset_ring (release in mid-packet). Run ring (packet cut short
       upstream). No register changes in either.
   * - DR-08
     - medium
     - Clearing the write pointer on a sample reset races the status
       synchronizer. For one cycle the read side can see 1, 10 or 11 words
       and read a sample eight samples old into the loops.
     - A sample reset only stops writes. Pointers and storage are cleared
       only by the core reset, while both sides are in reset. The read side
       discards by moving to the synchronized write pointer.
     - Run reset_sample (reset at several phases in mid-traffic, no stale
       sample, a sample in the first written cycle after release). Run fifo
       (samples stopping and resuming).
   * - DR-09
     - medium
     - The cell area was underestimated. About 9,400 scan flip-flops at
       63.5 um2 take 597,000 of the 680,000 um2 first assumed. About
       850,000 um2 gives 60% in the first core, and the west strip is
       overfull.
     - Core of about 2,050 x 1,370 um from 850,000 um2 of cells, west strip
       about 290 um, final outline from the first synthesis.
     - ``scripts/check_floorplan.tcl`` (utilization at the floorplan,
       aspect ratio) and sign-off check size. The first synthesis gave
       59,106 logic cells with two engines and 30,309 with one, so
       ENGINES = 1.
   * - DR-10
     - medium
     - One offset value cannot hold within 150 ps at both corners. A branch
       1.0 ns early at slow is about 0.52 ns early at fast, a miss of
       0.48 ns.
     - A target for each corner, each checked at its own corner.
     - Sign-off checks corners and slack on the routed design at the slow
       and the fast corner. The routed offsets are entered against both
       targets in the results (Huangshan-SYNC specification, section 9).
   * - DR-11
     - medium
     - A drive-1 clock gate (sg13g2_slgcp_1) on eight flip-flops gives a
       0.183 ns rise at typical, over the 150 ps clock-pin slew.
     - At most five direct loads on a gate, or a clock buffer after it.
     - Sign-off checks clocks (clock-pin slew) and electrical (slew,
       capacitance and fanout).
   * - DR-12
     - medium
     - 5.4 ns is less than 65% of 8.333 ns (5.417 ns). An SDC with 5.4 ns
       fails a 65% budget on every east port by 17 ps.
     - The east budget is 65% of the period (5.417 ns), the stricter
       reading, which leaves 2.67 ns inside.
     - Sign-off checks sdc and slack on the east ports.
   * - DR-13
     - medium
     - The floorplan fails with one engine. One row of four SRAMs is
       1,757 um long on a core about 1,480 um wide at 1.5:1.
     - Two rows of two SRAMs for one engine.
     - ``scripts/check_floorplan.tcl`` (macro count, rows, orientation,
       channels and keep-outs), which accepts either value of ENGINES.
       ENGINES = 1 is the chosen value, so the two rows of two are the
       built floorplan.
   * - DR-14
     - high
     - A carrier loop sent back to acquisition can relock half a turn off.
       Segment lock holds through the disturbance, because the accumulators
       use the correlation magnitude, so no angle seed follows. A
       decision-directed detector is stable at 0 and 180 degrees. At 180
       degrees a signed running mean of the in-phase part settles at -1.25
       level units, the slicer then sees eight clean levels, and the lock
       detector takes the loop to tracking with every symbol negated.
     - Acquisition keeps the pilot weight in its phase error, in the pilot
       stage alone and with the outer-level decisions after the carrier
       seed, so 0 degrees is its one stable point, and the pilot weight makes
       180 degrees unstable in tracking too. The pilot estimate comes from the mean of ``|I - pilot|``,
       which has no sign. The polarity check runs while segment lock holds,
       in either gear, and gives a half turn after three segments with a
       negative CI at the peak that exceeds ``|CQ|``.
     - Run polarity, half_turn set: a half-turn step in tracking after the
       seeds, with the default loss rule. Every channel leaves tracking and
       returns on the pilot alone (no flip), segment starts stay 832 apart,
       every symbol is exact and the pilot lies within 20 degrees at the
       end. The polarity set covers a flip in tracking.
   * - DR-15
     - medium
     - A register response and a forwarded packet can need the ring output
       together. A read to this node, one idle cycle and a packet for a
       later node leave the read's response ready while that packet is
       still being forwarded.
     - The master keeps one access outstanding. A packet that breaks this
       meets the node's own rule: the response waits for a cycle with
       input and output idle, a header in the first four cycles of a
       response is dropped whole, and any other packet is forwarded one
       cycle later.
     - Run ring (a read, 1 to 10 idle cycles and packets of 1 to 9 bytes
       for a later node, both packets whole and apart in the cycles the
       rule gives). Every run checks that the bench's master sends nothing
       while one of its requests is outstanding, outside steps that break
       the rule on purpose.
   * - DR-16
     - high
     - An asynchronous ring reset can write a corrupted configuration value.
       With a complete write held in the parser, ``ring_rst_n`` falling a
       few hundred picoseconds before the ``clk_ring`` edge that loads
       address and data into the handshake can clear some of those bits and
       load others. The FIFO write pointers under a sample reset have the
       same exposure.
     - The ring and sample resets reach the packet parser and the FIFO
       write enables only through two retiming flip-flops, as a synchronous
       clear at a clock edge. The handshake registers and the FIFO pointers
       and storage are cleared by the core reset alone.
     - Run reset_ring (ring reset 0.3 ns before edges L to L + 3 of a write
       and 0.3 ns after L + 2, where the handshake loads: the write is done
       whole exactly when the fall comes after edge L, and no other register
       changes). Run reset_sample (sample reset 0.3 ns before an edge with
       samples flowing: at most the words of edges 1 and 2 arrive, and every
       symbol before the reset is exact). Recovery and removal at the
       synchronizers are left to sign-off slack and crossings, since a
       zero-delay simulation shows no metastability.
   * - DR-17
     - medium
     - After a sample reset the segment start can be marked at the old
       place. Samples stop for 10 us while the broadcast goes on, so the
       stimulus resumes about 107 symbols later, and a position that stays
       locked marks the wrong symbols.
     - A sample reset drops segment lock, counts positions from 0 again,
       sweeps the SRAM and clears for one whole segment, so
       ``eq_sym_first`` stays low until segment lock is declared again.
       Before lock a segment counts only when its best value exceeds 1.5698
       times the bank mean, wins count only after 18 settling segments, and
       the same position must win K counting segments in a row. A data
       position that leads while the accumulators are still small, a
       neighbour that alternates with the peak, or a position that noise
       left in the accumulators therefore no longer gets the lock, as they
       did under the earlier rules.
     - Run reset_sample, relock set with a 10 us sample reset at 2.52 ms:
       segment lock again by evaluation 29 on every channel, no start before
       CHAN_STATUS shows it or before symbol (K + 19) x 832 after the
       release, and the first three starts on the sync pattern. Run silence
       (0.7 ms of noise at signal power first) and
       ``model/check_segment_lock.py`` with and without that noise.
   * - DR-18
     - medium
     - Port budgets that do not say from which clock arrival they count can
       be met in the constraints and missed on the routed block. The clock
       reaches the east port registers about 1.8 ns after the pin at slow
       and 0.8 ns at fast, against 2.67 ns inside on those ports, and the
       chip can only balance its neighbours to an arrival that is stated
       for each corner.
     - Every port budget counts from the mean arrival of its clock at the
       registers behind the ports. Port registers carry no offset and lie
       within 300 ps of that mean arrival.
     - Sign-off timing (port budgets and port-register skew) and the
       per-corner mean arrival at the port registers (Huangshan-SYNC skew
       schedule, section 4).
   * - DR-19
     - high
     - After a timing slip of one symbol the bank keeps the old peak for
       about ten segments, and every segment stays a hit. ``CI`` at the old
       peak is the data symbol less 5, negative in six of eight cases, so
       three negatives in a row come in about nine of ten slips and the
       polarity check gives a half turn to a channel locked at 0 degrees. A
       lock declared one symbol beside the peak gives a carrier seed 80 to
       125 degrees off in the same way.
     - A negative counts only when ``-CI`` exceeds ``|CQ|``, and the carrier
       seed is 0 unless ``|CI|`` exceeds ``|CQ|``. At the sync peak ``CI`` is
       about 20 level units with ``CQ`` small, at a neighbour ``CQ`` is large.
     - ``model/check_recovery.py``: one-symbol slips either way in tracking,
       8 starts each, stay in tracking with no flip and one move of the
       segment start. Without the comparison all 16 slips took a wrong flip
       (``tests/cases/recovery_without_guard.sh``).
   * - DR-20
     - medium
     - The bounds of the testbench and of the plan still followed five
       settling segments: no start before symbol (K + 6) x 832 after a
       release and lock again by evaluation 18, where the new rule cannot
       lock before evaluation 22. The numbering of evaluations was not
       stated, so the earliest lock could be read as 1.62 or 1.70 ms.
     - Evaluation n comes at on-time symbol n x 832 after the release,
       evaluation 0 at the first symbol, so the earliest lock is evaluation
       K + 19 (symbol 18,304 with K = 3, 1.70 ms). The bench bounds follow.
     - Runs reset_sample, silence and polarity (no start before symbol
       (K + 19) x 832 after a release, and after K = 15 before 34 x 832).
   * - DR-21
     - medium
     - Noise alone passes the ratio in about one segment in a thousand at
       evaluations 20 to 39, so with K of 1 (or 0, which acts as 1) a single
       such segment declares lock on noise.
     - The specification states that the immunity rests on K segments in a
       row and that K must be 3 or more wherever noise alone can reach the
       input. The default is 3. No hardware change.
     - ``model/check_segment_lock.py --silent-ms 0.7`` (96 starts, K = 3)
       and the recorded banks of 192 noise-only starts (no lock). No run
       with K below 3 was made.
   * - DR-22
     - medium
     - A zero input after some segments of signal keeps the bank's ratio
       while it decays, so lock can be declared on the zero input. The
       carrier seed is then the CORDIC angle of 0 + j0, about 100 degrees.
     - The carrier seed is 0 unless ``|CI|`` exceeds ``|CQ|``, and the timing
       seed is 0 when the early and late sums are equal, 0 and 0 included.
       A lock on the decaying bank is on the sync position and ends after
       the loss count of misses.
     - ``model/check_recovery.py``, input muted at 1.2 ms in 8 starts: every
       seed on the zero input is 0. Without the comparison the model gave a
       carrier seed of 18,101 (99 degrees) in four of them.
   * - DR-23
     - low
     - A lock detector length N of 0 changes gear on any decided symbol,
       whatever its error, including the timing seed's own symbol.
     - N = 0 acts as 1, as K and the loss count do.
     - The model (``max(N, 1)``) and the RTL follow the specification. No
       bench run sets N to 0.
   * - DR-29
     - high
     - The ring node took the core reset from its reset synchronizer, which
       the port clears at once, and used it as data in the access sequence,
       while the same fall cleared the request toggle and the acknowledge
       synchronizer. A fall inside the clock skew at the edge that leaves
       the issue state could move the state to the response with status
       still OK, so the previous response's data went out for an access
       that the core never saw. In the wait state ``handshake_free`` could
       rise while the reset was still seen high, giving OK with read data
       that the reset was clearing. A write was then reported done that
       never took effect.
     - The ring node brings ``core_rst_n`` into clk_ring through a
       ``sync_bit`` with its reset tied inactive and takes every refusal, the issue and the clear of the
       toggle and held request from the second. The acknowledge and request
       synchronizers and the core copy have no asynchronous clear, the core
       side sees its reset through two clk_core flip-flops, and the held
       read data has no reset. The status is checked again when byte 0 is
       loaded, so the reset rule's window ends at edge L + 4 and NOT_READY
       leaves in cycle min(X + 4, L + 7). ``core_rst_n`` must be low for
       four clk_ring edges. A ring reset reaches the response start through
       a copy of ``ring_out_valid`` without asynchronous clear.
     - The interface edge bench's run ``core_reset_window`` (both levels)
       drops ``core_rst_n`` 3 ns before and after each clk_ring edge from
       L - 1 to L + 7 for a write and a read, and checks status, latency,
       data and that nothing executes after the release. It fails on the
       earlier ring node (18 positions). The race itself, a fall inside the
       skew between two flip-flops, cannot be placed by a zero-delay
       simulation and is covered by structure only: the access sequence
       reads no asynchronously cleared register and no copy of the reset
       but the retimed one. No formal proof of it is part of the project.
       Recovery and removal at the new flip-flops are left to sign-off's
       crossings and slack checks.
   * - DR-30
     - high
     - After a core reset every channel field of the pipeline was 0, so
       channel 0 passed C4 in cycles 3 to 9 in a row. C3 reads the context
       one cycle ahead, so the takes of cycles 4, 6 and 8 were overwritten
       one cycle later, and corrections for slot 0 at edges 4 and 6 were
       lost.
     - The channel fields of the interpolator and carrier stages reset to
       the values of the running rotation, so every channel passes C4 once
       in four cycles from cycle 3 (cycle 3 takes slot 2). The other units
       write their context only with a valid sample and had no such hazard.
     - The locked run ``corrections`` (slot 0 of each engine at edges 4 and
       6) and the interface edge bench's ``take_schedule`` (single
       corrections for every slot at edges 1 to 16) pass. Both fail on the
       earlier RTL, and ``take_schedule`` also fails with only
       ``interp_channel``'s reset value taken back, which the locked run
       does not catch. The ports show only the sum of the corrections, so a
       take one cycle late with nothing lost would pass.
   * - DR-31
     - high
     - On an A/53 channel (0.62 MHz roll-off at each band edge) 13 of 1,024
       model starts at the pull-in limit do not acquire (0.8% was seen in
       RTL simulation). The Gardner detector has half the slope there, the
       proportional-only timing path leaves 0.040 symbol of error at 20 ppm
       in acquisition, and the strobes wander up to 0.12 symbol in
       tracking, where the loss rule then trips. The first mend (fields T,
       R, S and A, reset 0xEB32) still missed 4 of 2,048: two loaded a
       frequency 0.95 to 0.97 kHz off at the gear change, taken from one
       symbol in 64, and two changed gear with the strobes 0.10 to 0.13
       symbol off.
     - ``TIMING_GAIN`` (reset 0xAC22) runs the timing integrator from the
       carrier seed in acquisition (A 2), gives tracking its own shifts at a
       quarter of the acquisition's proportional gain (T 4, I 2), divides
       the timing seed by 4 with its carrier part (S), and restarts a
       carrier frequency integrator that reaches its limit in the pilot
       stage (R). With A not 0 each frequency history entry is the mean of
       its 64-symbol block, which took the load error from 382 to 207 Hz
       rms. At 0x0042, which the locked vector sets write, the loop is the
       earlier one. Every one of 2,112 starts acquires; 58 return to
       acquisition later within the 3.7 ms of the start, which the rule
       does not count and which stays a weakness of the Gardner detector on
       this spectrum.
     - ``model/check_acquisition.py`` (``make model``) passes on 2,048
       random starts and 64 at two named conditions that missed in RTL
       simulation; it failed at the first mend (4 of 2,048) and fails with
       0x0042 (13 of 1,024, ``tests/cases/acquisition_loop_before.sh``).
       The ``hssync8`` bench's run ``a53`` compares the RTL with the model
       on eight cold starts at the limit at the reset values (the run
       record of carrier acquisition, section 8).
   * - DR-32
     - low
     - The ring node sampled the ``core_rst_n`` port, asynchronous to
       clk_ring, in two flip-flops written in the module, a synchronizer
       outside the ``sync_bit`` and ``reset_sync`` wrappers.
     - The two flip-flops are the ``sync_bit`` ``u_core_ready_sync`` with
       its reset tied inactive, as the acknowledge synchronizer has it, with
       the same function and latency. Scan stitching keeps a flip-flop whose
       D comes from another domain's reset port ahead of its second stage,
       so no chain ends on this first stage.
     - No bench run can fail on it, since the function is unchanged; the
       benches pass at the mended RTL. Sign-off's structure and crossing
       checks of the layouts built from it.
   * - DR-33
     - medium
     - With noise alone for 0.7 ms before the signal, segment lock was
       declared one symbol beside the peak in about 2% of model starts (8
       of 384, with the earlier loop as with the block-mean history), at the
       segment lock check's bound, which 96 starts passed or failed on a
       single start. Before the timing seed the strobes can sit near half a
       symbol off, and the magnitude of the one-sided VSB correlation then
       gives the sync's two neighbours nearly equal values.
     - With ``TIMING_GAIN`` field A not 0, a channel whose frequency
       history is settled accumulates the in-phase sync correlation
       ``|CI|``, whose peak is one symbol wide with the pilot loop holding
       the phase. At A = 0 the magnitude is kept.
     - ``model/check_segment_lock.py --starts 96 --silent-ms 0.7`` (``make
       model``) passes with no lock beside the peak; 384 starts gave none.
       The ``hssync8`` bench compares the RTL's correlator with the model
       at the reset values in every set.

Checked and sound
=================

The same cases showed no fault in the following: slot capacity (30 against
25 Msample/s per channel) and 10.762 Msymbol/s out, at most one interpolant
per input sample, stage C4 writing the phase that C1 reads in the channel's
next slot, at least eight cycles between read-add-write updates of one SRAM,
416 of 512 SRAM words used, a FIFO depth of 8 against a five-word round trip,
the SRAM read path (6.38 to 6.69 ns access at slow), a 10 x 10 complex
multiply of about 5.8 ns at slow with OCV against 8.08 ns, and the static IR
drop, well under 3%.

Twelve scan chains of at most 1,000 flip-flops held against the estimate of
about 7,850 clk_core and 1,570 clk_sample flip-flops. The first synthesis of
two engines has 9,518 clk_core flip-flops, more than nine chains hold. The
chosen single engine has about 4,800, within them.

Eight-channel derivative
========================

The plan of the derivative ``hssync8`` (two engines, eight channels, eight
SRAMs and sixteen scan chains) was worked through against the frozen RTL,
the released skew schedule, its own outline and limits, and the time that
its testbench and flow take. Five cases (DR-24 to DR-28) showed faults or
doubts, listed below with their disposition. An outcome marked pending
awaits the run named in the row.

.. list-table:: Table 2. Findings on hssync8 and disposition
   :header-rows: 1
   :widths: 7 8 30 25 18 12

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Outcome
   * - DR-24
     - high
     - hssync8 cannot be built from the frozen RTL as first planned. The RTL
       has only ``hssync``, whose parameter ``ENGINES`` defaults to 1 and
       whose scan ports are ``scan_in[11:0]``. A design file cannot set a
       parameter. About 9,950 clk_core flip-flops need at least ten chains
       of 1,000, and with the three chains of the other domains that makes
       13 chains against 12 ports.
     - A new top module ``hssync8``, outside hssync's file list, holds
       ``hssync`` with ``ENGINES = 2`` and has sixteen scan ports. hssync's
       defaults stay as they are. The flow's name patterns cover engine 1
       (``u_hssync.g_engine1.u_engine1``).
     - SHA-256 of hssync's synthesized netlist against release 1.1.4's.
       Sign-off of hssync8 (design, rtl, equiv) and scan shift through all
       16 chains.
     - Netlist equal (``a951be2d...``, synthesis of hssync at ``7cb45b2``
       with the source attributes taken out). D1 stitched 16 chains, 9,840
       clk_core flip-flops in 13 of at most 757. Sign-off and scan shift
       pending.
   * - DR-25
     - high
     - The first plan's C2 offset, 0.5 ns late at slow, is the one that
       hssync's first clock tree found failing. At +0.578 ns the path from
       the C2 outputs into the C3 slicer read -1.01 ns at global route (run
       R6), and C3 keeps only about 0.37 ns after placement.
     - Start from the released targets of +0.25 ns at slow and +0.13 ns at
       fast, and reset each engine's C2 targets from hssync8's placed timing
       at the clock-tree stage.
     - The skew schedule of hssync8 with both engines' targets and routed
       results, and the slack into C3 at slow.
     - Targets kept at +0.25 / +0.13 ns: at placement (D2) no end point and
       at global route (D6) none outside engine 0's timing loop lay below
       the +0.25 ns setup target. C2 within 0.056 ns of its targets after
       the clock ECO of D6 (ECO extraction); routed sign-off figures
       pending.
   * - DR-26
     - medium
     - A draft die ceiling of 3,630,000 um2 lay below the plan's own die.
       A core of 2,307.7 x 1,538.5 um with the released snapped margins gives a
       die of 2,328.2 x 1,562.3 um, 3,637,300 um2.
     - Ceiling of 3,710,000 um2, 2% above the plan's die. The outline is
       taken from the first synthesis at 53% and checked by the floorplan
       script.
     - ``flow/floorplan.tcl`` (utilization at the floorplan) and the locked
       goals die_area_um2 and core_aspect at sign-off.
     - Die 2,328.00 x 1,562.00 um, 3,636,336 um2, core 2,307.84 x
       1,538.46 um (aspect 1.500), 53.1% at the floorplan (D1).
   * - DR-27
     - medium
     - The cell limit reads loose. ``cells`` of 132,000 is twice the
       estimate, and sign-off admits 1.5 times it.
     - None. ``cells`` stays at twice the level's estimate, as for hssync,
       because synthesis settings alone move the count by half. The size
       against the estimate is recorded in the project's own records.
     - First synthesis by unit (record "First synthesis and floorplan of
       hssync8").
     - 66,944 logic cells, 1.4% above the estimate (D1). The two engines
       are 0.15% above twice the released engine.
   * - DR-28
     - medium
     - Every released testbench run on eight channels at the released
       lengths would take about 115 s, against the 40 s that gate-level
       simulation and mutants assume. The released bench already takes
       58 s. A clean build of hssync8, estimated at about 404 minutes, is
       longer than the six hours allowed for one run of the flow.
     - hssync8's testbench runs together within 40 s, with the run lengths
       cut and any run that cannot be cut listed. The flow is run stage by
       stage from the kept databases.
     - hssync8's testbench time in sign-off (bench, gatesim, mutants).
     - Bench 8 runs, 35.7 s on ``c62b0e3``, 38.2 s in the CI run on
       ``b438b4b`` with an ECO running beside it; mutants pass. The flow
       runs stage by stage (records of runs D1 to D6). Gate-level
       simulation time pending hssync8's sign-off run.
