# Huangshan-SYNC

Huangshan-SYNC (`hssync`) is the carrier and symbol-timing synchronizer of an
8-VSB (ATSC 1.0) headend demodulator, built in IHP SG13G2 on a 120 MHz core
clock. It takes matched-filtered complex baseband channels at 25 Msample/s,
interpolates them to two samples per symbol under a Gardner timing loop,
derotates them in a four-stage decision-directed carrier loop with a gear-shift
filter, finds the segment sync in SRAM accumulators, and delivers each channel's
symbols to the equalizer at 10.762 Msymbol/s. The first synthesis set
`ENGINES = 1`, so the block is one engine of four channels with four
512x32 SRAMs, closed flat. Three clocks (core, sample, register ring) are
asynchronous to each other. The Huangshan-SYNC specification and interface
specification in `doc/` describe the design, its ports and its registers.

![Placed layout, cells coloured by unit](doc/figures/hssync_placed.png)

The picture shows run R5 after detailed placement: sample FIFOs (yellow) on the
west edge, interpolator (orange), timing loop (magenta), carrier loop (blue),
correlator and accumulator banks (green) beside the SRAMs (dark), equalizer port
(red) on the east edge, ring node and registers (violet) in the north-west.

## Targets and results

Figures come from commit `ec26990` (RTL unchanged since `ab994c0`) and the run named in each row
(the run table in `runs/`). The design is not signed off: detailed routing and the whole
sign-off run are still to come.

| Target (the specification's) | Measured | Run | State |
|---|---|---|---|
| Setup at slow, 1.08 V, 125 C, 5% OCV, 0.25 ns uncertainty | +0.022 ns after placement (ideal clocks); -1.013 ns at global route | R5, R6 | missed at global route |
| Hold at slow and fast | +0.215 ns slow, +0.049 ns fast at global route | R6 | met on estimates |
| Insertion delay at most 2.7 ns | 2.592 ns slow, 1.249 ns fast at global route | R6 | met on estimates |
| Skew at most 0.6 ns beyond the schedule | 0.297 ns clk_core, 0.030 clk_sample, 0.026 clk_ring (slow) | R6 | met on estimates |
| Scheduled offsets within 150 ps after routing | worst miss 0.147 ns (C2, slow) at global route | R6 | open (not routed) |
| Hold-fix buffers under 8% of cell area | 0.17% | R6 | met at global route |
| Rectangle about 1.5:1, starting utilization 53% | 1.503:1, 53.3% (56.2% placed) | R5 | met |
| Signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as set, nothing on TopMetal2 | R5 | met at placement |
| Static IR drop at most 3% per rail | - | - | open (routing) |
| Throughput at least 10,750 ksymbol/s per channel | 10,762 ksymbol/s (lowest of channels 0 to 3) | bench run workload | met |
| About 33,000 cells (ceiling 66,000) | 30,309 logic cells | R2 | met |

## What is closed and what is open

Closed:

- Specification, interface and findings table (`doc/`), bit-true model with its
  two checks (`model/`), the whole RTL at full size, the bench of eleven runs
  that compares every served symbol with the model, constraints for both modes,
  and the flow through detailed placement with scan chains.
- `signoff run --only lock,design,bench,mutants` passes: every run passes,
  mutants 26 of 30 and 19 of 20 caught (bars 26 and 14).
- Placed timing at the slow corner meets setup with ideal clocks (+0.022 ns, R5),
  inside the 5% of the period asked of the trial netlist.
- CI (`.ci/run`) runs the function checks beside the flow through placement,
  the floorplan and scan check and `signoff run --early`.

Open:

- Clock trees with the first skew schedule are built and globally routed
  (R6, no overflow), and the clock figures pass on the router's estimates, but
  setup misses by 1.01 ns at global route: the plan's 0.5 ns late offset on the
  carrier C2 registers takes the slack of C3, and the interpolator and
  timing-loop paths are next (run record of R6 and R7 in `runs/`). Detailed routing,
  GDS and the whole sign-off run are not done, and the design is not signed off.
- Coverage passes (97.9% of lines, 96.9% of branches) and runs in CI. RTL
  freeze is not declared.
- Carrier acquisition uses the pilot term for the phase error, and outer-level
  decisions drive only the lock detector. The specification asks for
  acquisition on outer-level decisions at high gain; that detector let the
  acquisition frequency wander by tens of kHz in the model (specification,
  section 3.7). This deviation awaits the block owner's acceptance.
- The stated pull-in limit is +/-30 kHz (399 of 400 model starts); beyond it
  some starts miss 0.75 ms.
- The gear change usually comes before segment lock, so the seeds are seldom
  used, and the timing seed has a weak slope (specification, sections 3.11
  and 3.12).
- Known weaknesses found by the bench's author: a correctly rotated channel can
  be flipped to 180 degrees when segment lock settles one symbol before the last
  sync symbol, since the neighbour rule allows it and the polarity check then
  reads a mostly negative correlation; and following a neighbouring winner moves
  the segment-start marker by one symbol, so two starts can lie 831 symbols
  apart. The committed vector sets avoid both; neither is fixed.
- Mutant survivors: four of the thirty drawn over all modules (the sample
  write hold on the FIFO storage enable, bit 14 of an early sum, bit 7 of a lock
  candidate, and the gear-down condition stuck at 1) and one of the twenty in
  control logic (the loss branch of the polarity counter) survive. The reasons
  are listed in the bench's description in `tb/`; the gear-down mutant shows only with a loss
  count of zero, which no vector set uses yet.
