# Huangshan-SYNC

Huangshan-SYNC is the carrier and symbol-timing synchronizer of an 8-VSB
headend demodulator in IHP SG13G2 at a 120 MHz core clock, with three
asynchronous clocks (`clk_core`, `clk_sample`, `clk_ring`), closed flat with
a skew schedule. One RTL is built at two levels, each a block of its own:

| Block | What it is | Release | Latest build | Sign-off of the latest build |
|---|---|---|---|---|
| `hssync` | one engine of four channels, four 512x32 SRAMs, 12 scan chains | 1.1.4 (tag `v1.1.4`, E14 of `1d90c8a`, the RTL before every mend below); no release of a mended RTL | E18 of commit `054e5b9`: the RTL of `ca154f0` (both A/53 mends, the in-phase sync correlation and the ring node's core-reset `sync_bit`), multipliers with Booth encoding, the clock ECO before the ECO | `SIGNOFF PASS hssync: 29 passed` (recorded runs at `488622f` and `054e5b9`, equal figures); every project check passes, setup +0.262 ns, 54.5% at the floorplan |
| `hssync8` | top module holding `hssync` with two engines: eight channels, eight 512x32 SRAMs, the whole 160-bit sample bus, 16 scan chains | 2.0 (tag `v2.0`, D7 of `f4cef72`, signed off and released: `SIGNOFF PASS hssync8: 29 passed`, release run 30 passed), which carries every fault mended since | D10 of commit `62d1696` (the RTL of `ca154f0`; each engine's timing loop below its carrier recurrence's clock root, clock rebalance window 0.15 ns) | `SIGNOFF FAIL hssync8 (not signed off): 28 passed; failed: clocks` (recorded run at `0031f03`): the clock-pin slew at typical is 170.41 ps against 150 ps on 5 pins of engine 1's correlator; setup in func at slow +0.114 ns with 2 end points below +0.25 ns (the setup margin check fails) |

Each level has its own design file, locked limits, sign-off configuration
and flow settings (`design.json` and `designs/hssync8.json`,
`signoff/hssync*.toml`, `flow/hssync.mk` and `flow/hssync8.mk`), and every
`make` target takes `LEVEL=hssync` (the default) or `LEVEL=hssync8`. The
figures on this page name their builds: E18 (hssync, commit `054e5b9`, the
RTL of `ca154f0`), E17 (hssync, commit `ca154f0`), D10 (hssync8, commit
`62d1696`, the RTL of `ca154f0`), D9 (hssync8, commit `054e5b9`), D8
(hssync8, commit `328b822`) and D7 (hssync8, release 2.0, commit
`f4cef72`).

## Targets and results

Each figure names its build, from that block's recorded sign-off run and
the project's own checks on it: E18 is hssync at `054e5b9` (the RTL of
`ca154f0`), D10 is hssync8 at `62d1696` (the same RTL; its recorded
sign-off ran at `0031f03`, whose changes after `62d1696` are documents),
D7 is hssync8's release 2.0 at `f4cef72`. D9 (`054e5b9`), D8 (`328b822`),
E17 (hssync at `ca154f0`, 55.1% at the floorplan), E16 and E15 are in the
run records and release 1.1.4's E14 in the release record.

| Target (the specification's) | hssync, E18 | hssync8, D10 | hssync8, D7 (release 2.0) |
|---|---|---|---|
| Setup at slow (1.08 V, 125 C, 5% OCV, 0.25 ns uncertainty), both modes; at least +0.25 ns in func | +0.262 ns in func (engine 0's history sum `g_channel[2].sum_reg[18]`, from the channel register `u_correlator.p2_channel[0]` through the block sum), 0 end points below +0.25 ns; shift +1.965 ns | +0.114 ns in func (engine 0's Gardner product `u_timing.t1_product[18]` from the C2 output register `u_carrier.derotated_ontime`), 2 end points below +0.25 ns (setup margin check fails); shift +2.319 ns | +0.273 ns in func (engine 0 `g_bank[1].u_bank.write_position[0]` to bank 0's SRAM `A_DIN[14]`), 0 end points below +0.25 ns; shift +2.193 ns |
| Hold at slow and fast, both modes | +0.039 ns at fast, +0.179 ns at slow | +0.025 ns at fast, +0.109 ns at slow | +0.025 ns at fast (engine 1 `u_timing.g_channel[0].control_reg[17]` to `g_channel[3].control_pending_reg[16]`, scan input), +0.123 ns at slow |
| Setup and hold with the fill as grounded metal, not negative | +0.233 / +0.039 ns | +0.095 / +0.026 ns | +0.197 / +0.028 ns |
| clk_core insertion delay at most 2.7 ns | 2.076 ns at slow, 0.880 ns at fast | 2.359 ns at slow, 1.030 ns at fast | 2.276 ns at slow, 0.993 ns at fast |
| Skew at most 0.6 ns beyond the scheduled offsets | 0.437 ns clk_core, 0.035 ns clk_sample, 0.013 ns clk_ring (slow) | 0.585 ns clk_core, 0.213 ns clk_sample, 0.028 ns clk_ring (slow) | 0.494 ns clk_core, 0.189 ns clk_sample, 0.051 ns clk_ring (slow) |
| Scheduled offsets met within 150 ps (SRAM -1.00 / -0.52 ns, C2 +0.25 / +0.13 ns; from E17 the Gardner product T1 +0.25 / +0.13 ns) | worst sink 0.092 ns (SRAM clock, slow); means SRAM -1.067 / -0.450 ns, C2 +0.248 / +0.098 ns, T1 +0.255 / +0.113 ns | worst sink 0.139 ns (SRAM clock, fast), C2 0.069 ns, T1 0.055 ns; means SRAM -1.020 / -0.430 ns, C2 +0.239 / +0.103 ns, T1 +0.232 / +0.116 ns | worst sink 0.121 ns (SRAM clock, fast), C2 0.057 ns; means SRAM -1.028 / -0.436 ns, C2 +0.247 / +0.113 ns |
| Hold-fix buffers under 8% of cell area | 113 cells, 1,845 um2, 0.24% | 929 cells, 15,170 um2, 0.97% | 486 cells, 7,936 um2, 0.52% |
| Power at the bench workload (hssync: at most 2% above E7's 48.86 mW) | 46.18 mW (-5.5%) | 93.32 mW (its power item passes) | 90.42 mW, 24.86 mW of it in the clock network (2.9% above twice E15) |
| Static IR drop at most 3% per rail, fed at the chip's TopMetal2 crossings | 0.092% (1.11 mV, VDD), VSS 0.068% | 0.10% (1.16 mV, VDD), VSS 0.07% | 0.106% (1.27 mV, VSS), VDD 0.083% |
| Electrical rules (slew, capacitance, fanout), every mode and corner | met (19 of 19); the ECO buffers 18 SRAM inputs, 8 SRAM outputs, 4 long nets and 19 ports | met (19 of 19); the ECO buffers 33 SRAM inputs, 30 SRAM outputs, 3 long nets, 6 clock leaves and 19 ports | met (19 of 19); 29 SRAM outputs buffered by the ECO |
| DRC (kit's main and extra rules, filled GDS), LVS, antennas | clean (2,097 s in the recorded run) | clean: the kit's main and extra rules on the filled GDS (9,364 s in the recorded run), LVS, antennas | clean: the kit's main and extra rules on the filled GDS (7,980 s in the recorded run), LVS, antennas |
| Crossings, equivalence, structure | pass | pass | pass |
| Outline about 1.5:1, 53% at the floorplan (hssync8: die at most 3,710,000 um2, core 1.45 to 1.55) | 1,640.00 x 1,101.08 um, core 1.503:1, 54.5% at the floorplan (E17: 55.1%) | die 2,328.00 x 1,562.00 um, core 1.503:1, 53.9% at the floorplan | die 2,328.00 x 1,562.00 um (3,636,336 um2), core 1.503:1, 53.4% at the floorplan |
| Signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, nothing on TopMetal2 | as set | as set: signals on Metal2 to Metal5, nothing on TopMetal2 | as set: signals on Metal2 to Metal5, nothing on TopMetal2 |
| Throughput at least 10,750 ksymbol/s per channel (`FIGURE channel_ksym_s`, lowest channel) | 10,761.9 | 10,761.9 ksymbol/s, lowest of eight | 10,761.9 ksymbol/s, lowest of eight |
| Cells (hssync about 33,000; hssync8 locked 132,000) | 33,483 logic cells by sign-off's size check (43,126 after synthesis with buffers and ties), 784,015 um2 | 141,892 after synthesis with buffers and ties (the synthesis of D9), 1,570,430 um2 of cells | 67,340 logic cells by sign-off's size check (139,642 after synthesis with buffers and ties), 11,359 flip-flops, 1,526,330 um2 |
| Bench on the RTL and both netlists, coverage, mutants | bench 16 of 16, gate level 22 of 22, 98.4 / 97.3%, mutants 86.7 / 90.0% | bench 15 of 15, gate level 20 of 20, lines 99.4% and branches 98.5%, mutants 27 of 30 and 18 of 20 in control | bench 13 of 13 (RTL runs 24.3 s), gate level 16 of 16, lines 99.4% and branches 98.3%, mutants 26 of 30 and 18 of 20 in control |
| Scan chains (hssync8: 16, 13/2/1 by clock; hssync 12), at most 1,000 flip-flops, shift through; four-state reset | 12 chains shift 128 bits through; four-state passes | 16 chains (13/2/1, 11,557 flip-flops), each shifts 128 bits through; four-state passes | 16 chains, 13 x 757 or 758, 2 x 707 and 99 flip-flops, each shifts 128 bits through; four-state passes |

## Closed and open

Closed:

- Cold starts at the stated pull-in limit on an A/53 channel acquire: at
  the reset values (`TIMING_GAIN` 0xAC22) the model's acquisition check
  acquires all 2,048 random starts and 64 more at two named conditions that
  missed in RTL simulation of the first mend (specification, Table 9). The
  frequency history takes block means (load error 207 Hz rms instead of
  382), and the timing loop runs its acquisition integrator at A 2 and
  tracking at T 4, I 2. The hssync8 bench compares the RTL with the model at
  the new reset values, bit for bit, in every set (15 of 15), and the
  locked hssync bench passes unchanged at 0x0042 (16 of 16).
- The segment lock check passes both of its runs at the reset values, with
  no lock beside the peak in 576 clean starts or in 96 with noise first
  (none in 384 either): a settled channel accumulates the in-phase sync
  correlation (specification, Table 8; review row DR-33).
- hssync's E18 (commit `054e5b9`, the RTL of `ca154f0`) is signed off
  with every target held: its recorded sign-off run prints `SIGNOFF PASS
  hssync: 29 passed`, setup at slow is +0.262 ns on sign-off's parasitics
  with no end point below +0.25 ns, and every project check passes, the
  floorplan check at 54.5% (E17: 55.1%, outside 53% +/- 2). Synthesis maps
  hssync's multipliers with Booth encoding, and the clock ECO runs before
  the ECO on both levels.
- The ECO ends despite RSZ-0074: a net whose global route misses a pin is
  routed again and the round runs again from its input (E18 and D9 met it
  on one net each in their first rounds); where a net routed again stops
  the repair once more, the round runs without setup repair (open below).
- The ring node's synchronizer of the core reset is the `sync_bit`
  `u_core_ready_sync` (review row DR-32) in E16, D8, E17 and E18.
- hssync8 2.0 (D7) remains signed off and released as before.
- The settled step at `CARRIER_ACQ` field I of 0 is tested: the gain edge
  bench (`tb/gain_edges_tb.sv`, an extra bench of hssync) plays the model's
  `gain_floor` set at `CARRIER_ACQ` 0x0000 and compares every symbol and
  the final status. With the settled frequency shift at 1 instead of 0
  (`settled_integral` in `rtl/carrier_loop.v`) it fails from symbol 201 of
  channel 3 and on the final `CHAN_FREQ` of all four channels
  (`tests/cases/bench_settled_integral_floor.sh`). Sign-off's function
  checks of hssync at `b69dbaa` (lock, design, bench, coverage, mutants)
  pass: bench 16 of 16, lines 98.4% and branches 97.3%, mutants 26 of 30
  and 18 of 20 in control, with the survivors listed below. The RTL is
  unchanged, and E18's full sign-off was not run again at this commit.

Open:

- hssync8's layout of the mended RTL misses the setup target of +0.25 ns
  in func at slow. D10 (commit `62d1696`) reads +0.114 ns on sign-off's
  parasitics, with 2 end points below +0.25 ns: engine 0's Gardner product
  `u_timing.t1_product[18]` and `[19]` from the C2 output register
  `u_carrier.derotated_ontime`. The path now shares 1.347 ns of clock path
  (D9: 0.368 ns). Its data path crosses 1,540 um from the fence's west
  edge to the timing loop's detector in the east through two buf_16
  (0.281 pF) and then the multiplier, and the ECO's sizing cannot close it
  (next item). D9
  (`054e5b9`) read +0.177 ns with 5 end points below, and D8 (`328b822`)
  +0.215 ns.
- D10's sign-off fails its `clocks` item: the clock-pin slew at typical
  reaches 170.41 ps against 150 ps at engine 1's correlator register
  `slot[1].flipped`, 5 of 11,557 pins over, in both modes. D8's first
  sign-off failed the same way behind one leaf buffer of engine 1's timing
  loop, and the ECO splits clock leaves only where a register's clock slew
  at slow exceeds 0.20 ns; the leaf behind these 5 pins was not traced.
- The ECO's setup repair credits changed nets with gains that the routed
  design does not keep. In a round that routes no net again, the repair has
  no global-route estimate for the nets that it changes. D10's second round
  claimed +0.306 ns from 11 pin swaps and one resizing, and the result
  reads +0.114 ns. A third round run by hand on D10's result, outside the
  flow, read +0.145 ns on the ECO's extraction as the script stands, and
  +0.2185 ns with the global-route estimate taken in every round (3 end
  points still below +0.25 ns). The ECO script is unchanged, since the
  change moves the ECO of both levels and neither was built with it.
  RSZ-0074 did not occur in D10; why D9's new global route of
  `derotated_ontime` missed a pin was not traced (run records, section 8).
- 58 of the 2,112 starts (about 2.5%) return to acquisition after the
  1,024 symbols that the acquisition rule watches, within the 3.7 ms of the
  start, from the Gardner detector's slow wander on the A/53 spectrum
  (review row DR-31). No start longer than 3.7 ms, below 25 dB SNR or
  beyond +/-30 kHz was run with this loop.
- hssync8's mutant survivor 15 (engine 1's `seed_timing[0]` stuck at 0 in
  the delivery multiplexer of `rtl/sync_engine.v`) is equivalent by
  reasoning, not by proof. Survivors 4, 104 and 107 are not traced to a
  proof; 0 needs inputs outside the specification's sets.
- hssync's survivors 0 and 32 (the frequency integrator's upper limit and
  the restart's enable forced on) need a bench set that drives a channel of
  engine 0 to the integrator's limit in the pilot stage; survivors 13, 26,
  91 and 109 are not traced either.
- hssync8's benches write no `CARRIER_ACQ` field of 0, so a fault of the
  settled step at a field of 0 passes hssync8's own function checks;
  hssync's gain edge bench catches it in the same `rtl/carrier_loop.v`.
- Neither level has a release of a mended RTL: no release run or hand-off
  views of E16, E17, E18, D8, D9 or D10 were made, and release 1.1.4 and release 2.0
  carry every fault of the table below.
- Hold is met but thin (+0.039 ns at fast in E18, +0.025 ns in D10).
- TopMetal2 density (TM2.c) is the chip's: the density runs fail on that
  rule alone (0% against 25% globally); the chip's TopMetal2 straps and
  fill over the block must supply it (Huangshan-SYNC integration, section
  7.2). No density run of E16, E17, E18, D8 or D10 was made.
- The ring node's reset race inside the clock skew is covered by
  structure only; no formal proof was completed (review row DR-29).
- Sign-off's extraction holds no fill (`make fill-timing` bounds it), and
  the chip's own IR drop, dynamic drop and electromigration are not
  analysed.
- The loop bandwidths in the specification are linear estimates from the
  detectors' slopes; the segment lock margin at 25 dB SNR is 4.3% below the
  sync peak's tail, and no run below that SNR was made.
- hssync8's datasheet, skew schedule tables and integration notes still
  give release 2.0's (D7) measured figures.

## Design faults after release 1.1.4

Six faults of the shared RTL were found after release 1.1.4, so release
1.1.4, hssync8's D6 and D7 and the builds E16 and D8 carry some of them.
The review table (`doc/design_review.rst`, rows DR-29 to DR-33) gives each
with its test.

| Fault | State | Test |
|---|---|---|
| Corrections for slot 0 at core edges 4 and 6 after a core reset were lost, because channel 0 passed C4 seven cycles in a row and C3 reads the context one cycle ahead | mended in `04ea555` (E15, D7, E16): the pipeline's channel fields reset to the running rotation (interface, section "Corrections") | locked run `corrections`; interface edge bench run `take_schedule` of both levels, failing before the mend |
| The ring node used the asynchronously asserted core reset as data in plain flip-flops, so one edge could split a refusal and answer OK for an access the core never saw | mended in `04ea555` (E15, D7, E16): the core reset is synchronized into `clk_ring`, the handshake registers have no asynchronous clear, and the status is checked again when byte 0 is loaded; `core_rst_n` must be low for four `clk_ring` edges (interface, section "Core reset") | interface edge bench run `core_reset_window` of both levels (18 of 36 positions fail on the earlier node); the race inside the clock skew is covered by structure only |
| The ring node's synchronizer of the core reset was two flip-flops written in the module, outside the wrappers | mended in `fcd08ef` (E16, D8): the `sync_bit` `u_core_ready_sync`, reset tied inactive, same function and latency | no bench run can fail on it; the structure and crossings checks of E16 and D8 pass |
| On an A/53 channel 13 of 1,024 cold starts at the pull-in limit did not acquire, and 59 of 128 starts played for 7 ms returned to acquisition after their gear change; the first mend (`f1f7029`, E16, D8) still missed 4 of 2,048 | mended in `ca154f0` (E17, E18, D9): with `TIMING_GAIN` field A not 0 each frequency history entry is the mean of its 64-symbol block (load error 382 to 207 Hz rms), and the reset value 0xAC22 runs the acquisition integrator at A 2 and tracking at T 4, I 2; 0x0042, which the locked vector sets write, is the earlier loop. Every one of 2,112 starts acquires; 58 return to acquisition later within the 3.7 ms of the start, which the rule does not count (specification, Table 9; carrier acquisition record, section 8) | `model/check_acquisition.py` passes (it failed at `f1f7029`, 4 of 2,048); `tests/cases/acquisition_loop_before.sh` gives the earlier 13 of 1,024; hssync8's bench compares the RTL with the model at the reset values in every set, run `a53` on eight cold starts at the limit |
| With noise alone before the signal, segment lock was declared one symbol beside the peak in about 2% of starts (8 of 384, with the earlier loop as with the block-mean history), at the segment lock check's bound; 96 starts passed or failed on one start | mended in `21c4b0e` (E17, E18, D9): with field A not 0 a channel whose frequency history has settled accumulates the in-phase sync correlation, whose peak is one symbol wide; 0 of 384 beside the peak (specification, Table 8) | `model/check_segment_lock.py` passes on 576 clean starts and on 96 with noise first, none beside the peak |

The locked bench takes `TIMING_GAIN`'s reset value and writable bits from
the bench defines in `design.json` (0xAC22, 0xFFFF), as the interface's
register table gives them, and the locked vector sets pass unchanged; both
vector generators reproduce every committed vector file byte for byte.

## hssync, build E18 of the second A/53 mend

E18 is hssync's build of the RTL of `ca154f0` at commit `054e5b9`, in a
fresh clone with an empty build folder and eight flow threads. E17, the
build of `ca154f0` itself, passed sign-off but filled 55.1% of the fixed
outline at the floorplan, outside the floorplan check's 53% +/- 2; with
multipliers mapped with Booth encoding (`flow/hssync.mk`) the synthesized
cells fill 54.5%. Global route read +0.094 ns with 26 end points below
+0.25 ns and no overflow, and detailed routing left no violation. The ECO's
first round stopped on RSZ-0074 and ran again with that net routed again;
the clock ECO before it took out six late C2 stages and delayed eight early
register leaves. Sign-off (`make signoff SIGNOFF_FLAGS=--record`, eight
threads, `drc` last at 2,097 s at `488622f` and 2,206 s at `054e5b9`), last
line as printed:

    SIGNOFF PASS hssync: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

It wrote E18's figures to `runs/signoff.csv`. The ECO and sign-off ran at
`488622f` and again, on the same routed database, at `054e5b9`, whose ECO
script adds only a path for a repair that stops twice on one net; the
second ECO took the same five resizings and 49 buffers, and its recorded
run gave every figure of the first. The project's own checks, run by the
same `make signoff`, all passed with the figures of the table above:
floorplan (54.5%, core 1.503:1, 12 chains 9/2/1), four-state reset, timing
with the fill as grounded metal, setup margin (0 end points below
+0.25 ns, worst +0.262 ns at engine 0's history sum), clock tree, hold
buffers and scan shift through all 12 chains. The worst setup path runs
from the channel register that synthesis shares between the correlator's
stage 2 and the frequency history, on a clock branch that shares only the
root buffer with its capture. The run records
("Builds E15 and D7 of the mended RTL", section 8) give the runs.

## hssync8, build D10 of the second A/53 mend

D10 is hssync8's build of the RTL of `ca154f0` at commit `62d1696`, with
eight flow threads in a build folder that started empty. Two clock tree
changes of hssync8's own (`flow/hssync8.mk`) set it apart from D9
(`054e5b9`), whose setup margin check failed at +0.177 ns with five end
points whose launch and capture clocks shared only the root buffer:

- each engine's timing loop, its registers and clones of its clock gates,
  hangs from the clock root of its carrier recurrence
  (`flow/recurrence_clones.tcl`, `HSSYNC_ROOT_UNITS`), so the Gardner
  product and stage T2 share 1.35 to 1.6 ns of clock path with the
  registers they capture from;
- the clock rebalance after global route, and the clock ECO, hold the
  registers' leaves within 0.15 ns before their mean at slow, as hssync
  does: the roots' gate clones end up to 0.39 ns after the mean, and the
  window of 0.25 ns left the registers spread over 0.635 ns, over the skew
  limit of 0.6 ns.

hssync names no unit, and its clock tree database is the same with the new
script, so E18 stands as hssync's build. Global route read +0.221 ns with
3 end points below +0.25 ns and no overflow (D9: +0.142 ns, 38), and the
routed design +0.019 ns with 16 (D9: -0.111 ns, 41). The clock ECO added
335 delay stages and took out 9; the ECO's two rounds met no RSZ-0074,
resized 8 cells, added one hold buffer and 91 buffers at SRAM pins,
ports, long nets and clock leaves. Sign-off (`make signoff LEVEL=hssync8
SIGNOFF_FLAGS=--record CORES=14` at `0031f03`, whose changes after
`62d1696` are documents), last line as printed (`drc` last, at 9,364 s):

    SIGNOFF FAIL hssync8 (not signed off): 28 passed; failed: clocks; not applicable: frozen, rebuilt, levels, faults, record

The `clocks` item fails the clock-pin slew limit at the typical corner in
both modes: 170.41 ps against 150 ps at engine 1's correlator register
`slot[1].flipped`, 5 of 11,557 pins over (open above). It wrote D10's
figures to `runs/signoff.csv`. On its parasitics the setup margin reads +0.114 ns with 2 end points
below +0.25 ns, engine 0's Gardner product from the C2 output register
(open above); sign-off's own timing items pass with setup +0.114 ns in
func and +2.319 ns in shift, hold +0.025 ns at fast. `make signoff` ran
the floorplan check (53.9%, core 1.503:1, 16 chains 13/2/1), four-state
reset and timing with the fill as grounded metal (+0.095 / +0.026 ns),
which pass, and the setup margin, which fails; it then stopped before the
clock and scan checks. Those were run by hand on the same database with
sign-off's parasitics: clock tree (insertion 2.359 / 1.030 ns, skew
0.585 ns beyond the offsets, every offset within 0.139 ns), hold buffers
(929 cells, 0.97%) and scan shift through all 16 chains pass. The run
record "Setup margin of hssync8 on the mended RTL" gives the runs.

## hssync, build E16 of the A/53 mend

A fresh clone of `f1f7029` with an empty build folder built E16 from
synthesis to the filled GDS in 110 minutes with four flow threads,
beside hssync8's flow and the model's checks. Global route read +0.045 ns
of setup margin at slow (five end points below +0.25 ns, engine 0's
Gardner product `t1_product` from the C2 output register), extraction after
routing +0.31 ns, and the ECO repaired nothing. Sign-off there (`make
signoff CORES=6 SIGNOFF_FLAGS=--record`, about 55 minutes, `drc` last at
3,241 s), last line as printed:

    SIGNOFF PASS hssync: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

It wrote E16's figures to `runs/signoff.csv`. The project's own checks
passed with the figures of the table above: floorplan (54.5% on the fixed
outline, 12 chains 9/2/1), four-state reset, timing with the fill as
grounded metal, setup margin (0 end points below +0.25 ns), clock tree,
hold buffers and scan shift through all 12 chains. The ECO script has
changed since for D8 (`5df1e25` to `328b822`), so `make` at a later commit
runs E16's ECO stage again; the figures above are those of `f1f7029`.

## hssync8, build D8 of the A/53 mend

A fresh clone of `f1f7029` with an empty build folder built D8 from
synthesis to detailed route and the clock ECO with eight flow threads. Its
ECO then stopped in the setup repair on RSZ-0074, which the ECO script now
meets by repairing again on placement estimates (`5df1e25`). The first
sign-off of that ECO failed the slew limit on three clock-gate enables
of engine 0's timing loop, driven across 680 um by nor3_1 cells, and the
clock slew at typical (155.4 ps against 150 ps) on four registers of
engine 1's timing loop behind one leaf buffer; the ECO now buffers such
long nets and splits such clock leaves (`be8e9cb`, `79abe23`). With those,
sign-off's timing, clock and electrical checks passed, but the project's
setup margin read +0.157 ns,
since the repair on placement estimates had not held on the routed design,
so hssync8's ECO runs a second round on the routed and extracted result
(`328b822`). Each ECO ran in a fresh clone of its commit whose build
folder was a copy of D8's, since no earlier stage's key changed. The first
round ran at `79abe23`, whose script differs from `328b822`'s only in the
names of new buffers after an earlier round, and the second continued from
its result. The ECO's first round took 34 minutes,
its second 20, and the fill 5. Sign-off (`make signoff LEVEL=hssync8
SIGNOFF_FLAGS=--record CORES=8` at `328b822`, `drc` last at 6,827 s), last
line as printed:

    SIGNOFF PASS hssync8: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

It wrote D8's figures to `runs/signoff.csv`. The project's own checks on D8
passed except the setup margin: floorplan (53.4%, core 1.503:1, 16 chains
13/2/1), four-state reset, timing with the fill as grounded metal
(+0.139 ns setup, +0.034 ns hold, with the script of `1ecf749`, since
`328b822`'s crashed on D8), clock tree, hold buffers (0.56%) and
scan shift through all 16 chains. The setup margin check fails with two
end points of engine 0's Gardner product at +0.215 and +0.248 ns against
+0.25 ns. The run records ("Builds E15 and D7 of the mended RTL", sections
5 and 6) give the runs as printed.

## hssync, build E15 of the mended RTL

A fresh clone with an empty build folder built E15 from synthesis to the
filled GDS in 80 minutes (eight threads, beside the hssync8 flow). Two
sign-off runs failed and were stopped: crossings, on the allowance's
`read_binary[3]`, which this synthesis does not keep (fixed in `b06000f`),
then electrical, one SRAM output (`A_DOUT[11]` of bank 0) driving 66.51 fF
against its 64 fF limit at slow (the ECO now buffers every SRAM output
loaded above 51.2 fF, `64f1e7d`). The recorded run at `64f1e7d` then
printed `SIGNOFF PASS hssync: 29 passed` and wrote E15's figures to
`runs/signoff.csv`. A later change of the ECO script (`f4cef72`, the name
of an output port's old net) changed hssync's ECO stage key, so the ECO and
fill were run again on E15's routed database at `f4cef72` and gave the same
43 buffers (`7329d1b` changes only hssync8's clock ECO). Sign-off
there (`make signoff CORES=6`), last line as printed:

    SIGNOFF PASS hssync: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its record check passed (17 of 17 figures within 2% of E15's recorded
row, every figure equal at the record's six digits), and the project's own checks passed with the
figures of the table above. The synthesized netlist of the mended RTL has
SHA-256 `f9c68f47de0d5e0b19c501f0ca71bef00d7070483ec69667d3448a66882b1772`
(`1_2_yosys.v` with its source attributes and blank lines taken out), so
hssync no longer builds to release 1.1.4's netlist (`a951be2d...`): the
mends of the corrections and of the ring node change the RTL of both
levels. E15 has no release and no hand-off views; release 1.1.4 remains
hssync's last release, with the faults above.

## hssync8, release 2.0

**Release 2.0** is build D7 of hssync8 at commit `f4cef72`, 2026-12-24,
sign-off 1.6d. A fresh clone of `9c07bc8` with `build` linked to a new,
empty folder ran the flow from synthesis to detailed route and the
finishing step; the clone was then brought to `f4cef72`, whose changes
after `9c07bc8` touch no input of those stages (make redid only the ECO
and fill stages, by their stage keys), and the ECO, fill, sign-off and
hand-off ran there on the same build. The flow thus ran across two
sessions from the kept databases. Run times of hssync8's stages (eight
threads):

| Stage | Run time | Stage | Run time |
|---|---|---|---|
| synthesis | 2 min | global route | 23 min |
| floorplan | 2 min | detailed route | 40 min |
| placement | 15 min | finishing (report, GDS) | 5 min |
| clock tree | 22 min | ECO (clock ECO 16, ECO 30, report and GDS 8) | 56 min |
| | | fill | 5 min |

Sign-off with `make signoff LEVEL=hssync8 SIGNOFF_FLAGS=--record CORES=8`,
last line as printed:

    SIGNOFF PASS hssync8: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Release run (`signoff run signoff/hssync8.toml --release -j 6 --out
build/signoff/hssync8/release`, the recipe of `make release
LEVEL=hssync8`, started beside the recorded run once the record's figures
had been written by a recorded run of the checks that make them), last line
as printed:

    SIGNOFF PASS hssync8: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's own checks on D7 (`make signoff-scripts LEVEL=hssync8`)
passed: floorplan (53.4%, core 1.503:1, 16 chains 13/2/1), four-state
reset, timing with the fill as grounded metal (+0.197 ns setup, +0.028 ns
hold), setup margin (0 end points below +0.25 ns), clock tree, hold
buffers (0.52%) and scan shift through all 16 chains. `make check-views
LEVEL=hssync8` passed on the hand-off views, written again at the
documents commit `ee45600` with D7's skew schedule (16 items: LEF outline, 288
pins, supplies, obstructions, and for each corner the Liberty's ports and
460 timing figures against the netlist's own timing, and 570 port delays
of each stand-alone SDC). The kit's density rules, the chip's, ran in a
run of their own on the same filled GDS (`signoff run
signoff/hssync8_density.toml --only lock,drc -v -j 3`, the recipe of `make
density LEVEL=hssync8`), last line as printed:

    SIGNOFF FAIL hssync8-density (not signed off): 1 passed; failed: drc; not run: design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

Its only failing rule is TM2.c, the global TopMetal2 density (0% against
25%), on the chip's layer, as for hssync. The release record, section
"Release 2.0 (D7)", gives the runs as printed.

hssync8's data sheet `doc/hssync8.rst`, its skew schedule
`doc/hssync8_skew_schedule.rst` and its integration notes
`doc/hssync8_integration.rst` carry the figures of release 2.0 (D7), the
build that they were handed off with; D10's figures are on this page, and
D8's and D9's in the run records. The tables that the hand-off generates are in
`doc/generated/hssync8`. Runs D1 to D6 (the RTL before the mends) are
recorded in `runs/hssync8_*.rst`, and D7 and D8 in `runs/mended_rtl.rst`.

## hssync, release 1.1.4

Release 1.1.4 is of the RTL before the mends above, and its figures are
E14's.

**Release 1.1.4** (tag `v1.1.4`) is build E14 of commit `1d90c8a`,
2026-12-23. A fresh clone of `1d90c8a` with `build` linked to a new, empty
folder ran, on that one build: `make signoff CORES=12
SIGNOFF_FLAGS=--record` (synthesis to the filled GDS, then sign-off and the
project's checks), with `make density CORES=3` beside its sign-off run,
then `make release CORES=12`, `make handoff`, `make check-views`, `make
fill-density`, `make picture` and `make check-pins` against a rebuild of
release 1.0.1 to pin placement. The
commits after `1d90c8a` change only documents and records.

Sign-off of the block (`make signoff`), last line as printed:

    SIGNOFF PASS hssync: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Release run (`make release`), last line as printed:

    SIGNOFF PASS hssync: 30 passed; not applicable: frozen, rebuilt, levels, faults

| Target (the specification's) | E14 (release 1.1.4) | E7 (release 1.0.1), where it differs |
|---|---|---|
| Setup at slow (1.08 V, 125 C, 5% OCV, 0.25 ns uncertainty), both modes; at least +0.25 ns in func | +0.426 ns in func (`u_carrier.derotated_channel[1]` to `u_correlator.p1_sum_b_i[10]`), 0 end points below +0.25 ns; shift +2.567 ns | +0.045 ns, 91 end points below +0.25 ns (8.78 ns in all) |
| Hold at slow and fast, both modes | +0.020 ns at fast (`u_farrow.interp_i[7]` to `u_carrier.c1_i[7]`), +0.094 ns at slow | +0.034 ns |
| Setup and hold with the fill as grounded metal, not negative | +0.267 ns / +0.024 ns | +0.015 ns setup |
| clk_core insertion delay at most 2.7 ns | 2.102 ns at slow, 0.882 ns at fast | 2.068 ns at slow |
| Skew at most 0.6 ns beyond the scheduled offsets | 0.562 ns clk_core, 0.194 ns clk_sample, 0.073 ns clk_ring (slow) | 0.336, 0.139, 0.029 ns |
| Scheduled offsets met within 150 ps | worst sink 0.102 ns off (SRAM clock, slow), C2 0.082 ns; means SRAM -1.083 / -0.458 ns (targets -1.00 / -0.52), C2 +0.256 / +0.101 ns (+0.25 / +0.13) | worst sink 0.098 ns |
| Clock-pin slew at typical at most 150 ps | 104.6 ps, 0 of 5,781 pins over | |
| Hold-fix buffers under 8% of cell area | 30 cells, 490 um2, 0.06% | 162 cells, 0.35% |
| Power at the bench workload at most 2% above E7's 48.86 mW | 43.77 mW (-10.4%), 11.69 mW of it in the clock network | 48.86 mW, clock 17.91 mW |
| One clock trunk for launch and capture, its credit over most of the carrier recurrence's clock path | one trunk; the recurrence's worst paths share 1.210 ns of a 1.86 to 1.96 ns launch path (credit 0.115 ns) | split at the root; the clock port only |
| Electrical rules (slew, capacitance, fanout), every mode and corner | met | |
| Rectangle about 1.5:1, 53% at the floorplan | die 1,640.00 x 1,101.08 um, core 1.503:1, 54.3% at the floorplan, 61.8% with the SRAMs placed | |
| Signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, TopMetal2 the chip's | as set, nothing on TopMetal2 | |
| Static IR drop at most 3% per rail, fed at the chip's TopVia2 | 0.071% (0.85 mV) | 0.069% |
| DRC (kit's main and extra rules, on the filled GDS), LVS, antennas | clean | DRC open on TM2.c, a density rule, then part of the block's run |
| Densities after fill (kit's rules, the chip's; `make density`) | all pass but TM2.c (TopMetal2 0%, the chip's); Activ 36.00%, GatPoly 18.22%, Metal1 to Metal5 35.88 to 40.33%, TopMetal1 27.82% | |
| Throughput at least 10,750 ksymbol/s per channel (`FIGURE channel_ksym_s`) | 10,761.9 ksymbol/s, lowest channel | |
| About 33,000 cells | 33,828 logic cells (43,194 with buffers and ties; 45,184 placed, 759,408 um2) | 42,454 placed, 760,393 um2 |
| Bench on the RTL and both netlists, coverage, mutants, scan shift, four-state reset | bench 16 of 16, gate level 22 of 22, lines 98.1% and branches 97.5%, mutants 93.3% and 90.0% in control; 12 scan chains shift 128 bits through; four-state reset passes | |

Figures of the table are E14's sign-off run's, and the clock, hold-buffer,
floorplan, setup-margin and fill figures the project's own scripts' on
E14 (`make signoff` runs them after sign-off). E7 is release 1.0.1's build,
the reference of the power bound; its figures stand only where they
differ. E14 equals E13 (release 1.1.3) and E12 in every figure of the recorded
run but two: `drc_violations`, 1 to 0, since the density rules left the
block's run, and the RTL bench's run time, 55.6 to 58.0 s. Its synthesized
netlist, routed DEF and final netlist are E13's byte for byte, its GDS and
filled GDS are E13's but for their date stamps, and the worst path of every
mode and corner is E13's to 0.1 ps.

The kit's density rules are not part of the block's sign-off. The kit
states each of them as a global density of the chip or as the coverage of
any 800 x 800 um2 chip area, so they are the chip's rules, and a block fails
the global rule of TopMetal2, the chip's layer, whatever its quality.
Sign-off judges them in a run of their own on the same filled GDS and
locked limits (`make density`, configuration `signoff/hssync_density.toml`),
which adds nothing to the block's verdict; the block's sign-off still runs
the kit's main and extra rules on the filled GDS, so the fill's widths and
spacings are judged. The density run, last line as printed:

    SIGNOFF FAIL hssync-density (not signed off): 1 passed; failed: drc; not run: design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

It ran the kit's 37 density rules, and every one passes there but TM2.c,
the global TopMetal2 density (0% against 25%), on the chip's layer: the
chip's TopMetal2 straps and fill over the block must supply it
(Huangshan-SYNC integration, section 7.2). No density rule of a layer that
the block owns fails, globally or in an 800 um window.

Closed in release 1.1.4 (figures from E14, commit `1d90c8a`):

- The block is signed off: `SIGNOFF PASS` from the recorded sign-off run
  and from the release run, with nothing pending.
- The kit's density rules run in a sign-off run of their own on the same
  GDS, where every rule of the block's layers passes (release record,
  Table 16), and the integration notes list what the chip owes for density.
- The build is one commit's, equal to E13 in its netlist, layout and
  timing, and its LEF's outline and pins equal release 1.0.1's
  (`make check-pins`, 324 lines).

Open, none of them a target of this release:

- TopMetal2 density (TM2.c) is the chip's: its straps and fill over the
  block must reach 25% to 70%, and the chip's density runs must count the
  block's fill (Huangshan-SYNC integration, section 7.2).
- Hold is met but thin: +0.020 ns at fast, from the Farrow output
  `interp_i[7]` on the registers' trunk into the carrier loop's `c1_i[7]`
  behind the recurrence's subtree and the C2 offset.
- The SRAM offsets are built on placement parasitics; their worst sink ends
  0.102 ns from its target routed, inside the tolerance of 150 ps.
- Sign-off's extraction holds no fill; `make fill-timing` bounds it
  (+0.267 ns setup, +0.024 ns hold with the fill as grounded metal).
- The static IR drop leaves out the chip's TopMetal2, TopVia2 and bumps;
  dynamic drop and electromigration were not analysed.
- The margin of the segment lock rule is 4.3% below the sync peak's tail at
  25 dB SNR, and no run below that SNR was made.
- Mutant survivors 13, 26, 91 and 108 are equivalent, with the reasons in
  the bench's description in `tb/`.
- The RTL bench run in sign-off's build takes over the advised 40 s
  (58 s in E14's recorded run, 51 s in its release run).
- The timing loop's east piece (80 registers) stays between the SRAM rows,
  1,080 um east of the `t1_product` registers it feeds.

The release record, section "Release 1.1.4 (E14)", gives the runs' output,
the density run rule by rule, the worst path of every mode and corner, the
comparison with E13 and the LEF's comparison with release 1.0.1. The
specification, the interface specification, the skew schedule and the
integration notes are in `doc/`, and the release record and the other run
records in `runs/`.

## Releases

| Release | Tag, at commit | Build, of commit | Sign-off / release run | What changed |
|---|---|---|---|---|
| 2.0 (hssync8) | `v2.0`, the documents commit after the build | D7, `f4cef72` | PASS / PASS | the eight-channel derivative hssync8, its first release, on the mended RTL |
| 1.1.4 | `v1.1.4`, the documents commit after the build | E14, `1d90c8a` | PASS / PASS | the block signed off as a block; the kit's density rules, the chip's, in a run of their own |
| 1.1.3 | `v1.1.3`, `3c413fb` | E13, `c8d11b1` | OPEN / FAIL, TM2.c alone | the single-commit build of 1.1.2's code, equal to E12 |
| 1.1.2 | `v1.1.2`, `f181cdd` | E12, `fa354e6` | OPEN / FAIL, TM2.c alone | the carrier recurrence's own clock subtree with buffered gate copies: 1.210 ns of its clock path shared |
| 1.1.1 | `v1.1.1`, `eb0e7fe` | E10, `1f6d420` | OPEN / FAIL, TM2.c alone | one clk_core trunk; power 42.76 mW, 12.5% below E7 |
| 1.1 | `v1.1.0`, `5a434c3` | E8, `4ef19a4` | OPEN / FAIL, TM2.c alone | fenced carrier recurrence, no buffer chain over three, setup +0.406 ns; power 3.6% over its bound |
| 1.0.1 | `v1.0.1`, `fef35c9` | E7, `46c8572` then `ebd3744` | OPEN / FAIL, TM2.c alone | TopMetal1 fill; setup +0.045 ns |
| 1.0 | `v1.0`, `46c8572` | E6, `b683d55` | OPEN / FAIL, TM1.c and TM2.c | the first filled block |

The tag's commit holds the release's documents and records; the build's
commit is the code that was built. The release record gives each build's
runs, and its section "Releases 1.0 to 1.1.3 as summarised before 1.1.4"
the account of those releases that this page gave until release 1.1.3.

## Layout

![Routed layout, cells coloured by unit](doc/figures/hssync_layout.png)

The picture shows the routed design of build E18 (commit `054e5b9`)
without the fill. Every standard cell is coloured by its unit. A cell
without a unit in its name takes the unit of the registers it feeds, or of
the registers that feed it when it feeds none (`scripts/layout_picture.py`,
`make picture PICTURE_RUN=E18`). The area shares are of the 784,015 um2 of
standard cells (antenna diodes included, filler cells left out). E17, E16, E15,
E14 (release 1.1.4), E9, E8 (release 1.1) and E7 (release 1.0.1) are drawn
with the same classes in `doc/figures/hssync_layout_e17.png`,
`doc/figures/hssync_layout_e16.png`,
`doc/figures/hssync_layout_e15.png`,
`doc/figures/hssync_layout_e14.png`, `doc/figures/hssync_layout_e9.png`,
`doc/figures/hssync_layout_e8.png` and `doc/figures/hssync_layout_e7.png`.

| Colour | What it shows | Cells | Area share |
|---|---|---:|---:|
| yellow | sample FIFOs, on the west edge | 2,924 | 8.6 % |
| orange | Farrow interpolator | 6,802 | 11.1 % |
| magenta | timing loop | 5,288 | 11.9 % |
| light blue | carrier frequency history, its block sums, sums and settle counts, south of the recurrence | 1,930 | 7.4 % |
| blue | carrier recurrence (C1 to C4 and the loop state), one square west of the SRAM channel | 11,256 | 20.8 % |
| green | segment correlator | 9,500 | 21.2 % |
| yellow-green | accumulator banks, beside the SRAMs | 2,398 | 5.0 % |
| red | equalizer port | 637 | 1.3 % |
| violet | ring node and configuration registers, north of the centre | 1,173 | 2.7 % |
| cyan | scan-only logic: the scan enable tree, scan path buffers and scan port buffers | 1,341 | 1.5 % |
| pink | reset synchronizers, sample write hold and slot counter | 25 | 0.1 % |
| brown | clock tree: clock buffers, dummy loads and clock gates | 2,619 | 7.8 % |
| light grey | antenna diodes | 830 | 0.6 % |
| dark blue-grey blocks | the four SRAMs (318,880 um2) | 4 | |
| white | filler cells or no cell | | |
| black line | the die's outline | | |

### hssync8

![hssync8 routed layout, cells coloured by unit](doc/figures/hssync8_layout.png)

The routed design of build D8 (`make picture LEVEL=hssync8
PICTURE_RUN=D8`), with the same classes and colours. Engine 0 fills the
south half of the band and engine 1 the north half, each west to east:
sample FIFOs and Farrow interpolator on the west edge, part of the timing
loop, the fenced carrier recurrence, then the segment correlator and the
accumulator banks at their SRAM row. The rest of both timing loops and the
carrier frequency histories lie between the two correlators, and the
equalizer ports at the east edge between the rows. The area shares are of
the 1,532,121 um2 of standard cells; the eight SRAMs take 637,759 um2. D7
(release 2.0) is drawn with the same classes in
`doc/figures/hssync8_layout_d7.png`.

| Colour | What it shows | Cells | Area share |
|---|---|---:|---:|
| yellow | sample FIFOs | 5,821 | 8.9 % |
| orange | Farrow interpolator | 12,292 | 10.7 % |
| magenta | timing loop | 11,438 | 12.9 % |
| light blue | carrier frequency history | 2,660 | 6.7 % |
| blue | carrier recurrence | 23,106 | 21.2 % |
| green | segment correlator | 18,995 | 21.7 % |
| yellow-green | accumulator banks | 4,872 | 5.2 % |
| red | equalizer port | 1,202 | 1.3 % |
| violet | ring node and configuration registers | 1,504 | 1.6 % |
| cyan | scan-only logic | 2,611 | 1.6 % |
| pink | reset synchronizers, sample write hold and slot counter | 31 | 0.1 % |
| brown | clock tree | 4,600 | 7.6 % |
| light grey | antenna diodes | 1,570 | 0.6 % |

## Tools

The project needs OpenROAD-flow-scripts with OpenROAD and Yosys, Icarus
Verilog, Verilator, KLayout, Python 3 with NumPy, the IHP SG13G2 kit, and the
installed sign-off command `signoff`. Only its `SIGNOFF PASS` counts as signed
off.

## Commands

| Command | What it does |
|---|---|
| `make model` | the reference model's checks (lock detector and pull-in, segment lock with and without noise first, recovery from steps, accumulator bound, acquisition on an A/53 channel over 2,048 starts and 64 at two named conditions); each passes at `ca154f0`, the acquisition check in about 10 minutes on ten processes |
| `make place` | synthesis, floorplan with scan, placement |
| `make eco` | clock tree, global and detailed routing, GDS, and the ECO on the routed design (the clock ECO first, then one ECO round for hssync and two for hssync8, each run again where the repair stops on RSZ-0074); after each stage from placement on, `scripts/buffer_chains.tcl` stops the flow on a chain of more than three buffers |
| `make signoff` | everything to GDS and fill, then `signoff run` and the own checks (floorplan, clock tree and hold buffers, setup margin, scan shift, four-state, timing with fill); `SIGNOFF_FLAGS=--record` records the run |
| `make ci` | the test command of CI: function checks beside the flow through placement |
| `make handoff` | filled GDS, LEF, Liberty per corner, netlist, SPEF, stand-alone SDC per mode and corner, skew schedule and pin tables in `build/handoff` |
| `make check-views` | reads the hand-off views back and compares them with the netlist's own timing |
| `make fill` | Activ, Metal1 to Metal5 and TopMetal1 fill of the ECO's GDS, sparing clock and setup-critical wires (`6_final_filled.gds`, which sign-off judges) |
| `make fill-density` | the kit's density deck on the filled GDS, for the densities of each layer |
| `make density` | sign-off's decks with the kit's density rules, the chip's, on the same filled GDS and locked limits (`signoff/hssync_density.toml`), into `build/signoff/density`; not part of the block's sign-off |
| `make check-pins PINS_REF=DB` | the hand-off LEF's outline and pins against a placed database, line by line (`scripts/lef_pins.py`, `scripts/odb_pins.tcl`) |
| `make fill-timing` | setup and hold of every mode and corner with the fill extracted as grounded metal |
| `make release` | `signoff run --release` on the built design, into `build/signoff/release` |
| `make power-sources` | sign-off's feed points, the crossings of the chip's TopMetal2 straps with the block's TopMetal1 straps (`signoff/hssync.sources.toml`, `signoff/hssync8.sources.toml` with `LEVEL=hssync8`), taken from the floorplan |
| `make picture` | the layout picture and its legend, every cell coloured by its unit |
| `make setup-margin` | end points of func at slow below the setup target (+0.25 ns) on sign-off's parasitics, with the clock paths of the worst ten; fails below the target (`make signoff` runs it; the flow runs the same count after placement and global route) |

`scripts/power_estimate.tcl` estimates the power of a stage database at the
typical corner with the pin activity of an earlier sign-off run's workload
(its header gives the call); it judged the clock trees H1 to H7 at global
route. `scripts/recurrence_clock.tcl` lists the shared clock path and the
reconvergence credit of the carrier recurrence's worst setup paths on a
stage database, with placement, global-route or sign-off parasitics.

`.ci/run` runs `make ci` and ends with `ci: N passed, M failed`. A local
run with an empty HOME on commit `b69dbaa` (the RTL of this page's builds,
with the gain edge bench added; later commits change documents and
hssync8's clock tree and global-route settings, stages that CI does not
run) took 25 minutes and printed `ci: 4 passed, 0 failed`: both levels'
function checks (hssync bench 16 of 16, coverage 98.4 / 97.3% with the
interface and gain edge benches, mutants 86.7 / 90.0%; hssync8 bench 15 of
15, coverage 99.4 / 98.5%, mutants 90.0 / 90.0%) and both flow parts,
hssync's floorplan check at 54.5% and hssync8's at 53.9%.
