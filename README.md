# Huangshan-SYNC

Huangshan-SYNC (`hssync`) is the carrier and symbol-timing synchronizer of an
8-VSB (ATSC 1.0) headend demodulator, built in IHP SG13G2 on a 120 MHz core
clock. It takes matched-filtered complex baseband channels at 25 Msample/s,
interpolates them to two samples per symbol under a Gardner timing loop,
derotates them in a four-stage decision-directed carrier loop with a gear-shift
filter, finds the segment sync in SRAM accumulators, and delivers each channel's
symbols to the equalizer at 10.762 Msymbol/s. The first synthesis set
`ENGINES = 1`, so the block is one engine of four channels with four
512x32 SRAMs, closed flat with a skew schedule. Three clocks (core, sample,
register ring) are asynchronous to each other. The Huangshan-SYNC
specification, the interface specification and the skew schedule in `doc/`
describe the design, its ports, its registers and its clocking.

![Routed layout, cells coloured by unit](doc/figures/hssync_layout.png)

The picture shows the routed design of run E2: sample FIFOs (yellow) on the
west edge, interpolator (orange), timing loop (magenta), carrier loop (blue),
correlator and accumulator banks (green) beside the SRAMs (dark), equalizer port
(red) on the east edge, ring node and registers (violet) in the north-west.

## Targets and results

Figures come from the runs named in each row (the run table in `runs/`), made
from commit `53e3d77` with the RTL frozen at `ab994c0`. Run E2 is the ECO of
the routed run R9, and its whole sign-off run is recorded in
`runs/signoff.csv`.

| Target (the specification's) | Measured | Run | State |
|---|---|---|---|
| Setup at slow, 1.08 V, 125 C, 5% OCV, 0.25 ns uncertainty, both modes | worst +0.085 ns (extracted) | E2 | met |
| Hold at slow and fast, both modes | worst +0.028 ns (extracted) | E2 | met |
| Insertion delay at most 2.7 ns | 2.088 ns slow, 0.923 ns fast | E2 | met |
| Skew at most 0.6 ns beyond the schedule | 0.414 ns clk_core, 0.154 ns clk_sample, 0.007 ns clk_ring (slow) | E2 | met |
| Scheduled offsets within 150 ps after routing | worst sink 0.085 ns from its target (SRAM, fast) | E2 | met |
| Hold-fix buffers under 8% of cell area | 0.70% (318 cells) | E2 | met |
| Rectangle about 1.5:1, starting utilization 53% | core 1,619.0 x 1,077.3 um, 1.503:1, 53.3% at the floorplan | R9 | met |
| Signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as set, nothing on TopMetal2 | R9 | met |
| Static IR drop at most 3% per rail | 0.05% VDD, 0.06% VSS, fed at the TopMetal1 pins | E2 | met |
| DRC and LVS clean, antennas | clean | E2 | met |
| Throughput at least 10,750 ksymbol/s per channel | 10,762 ksymbol/s (lowest of channels 0 to 3) | bench run workload | met |
| About 33,000 cells (ceiling 66,000) | 32,643 cells in the netlist (sign-off's count), 41,633 with synthesis buffers | R9 | met |

## Tools

The project needs OpenROAD-flow-scripts with OpenROAD and Yosys, Icarus
Verilog, Verilator, KLayout, the IHP SG13G2 kit, and the installed sign-off
command `signoff`. Only its `SIGNOFF PASS` counts as signed off.

## Commands

| Command | What it does |
|---|---|
| `make place` | synthesis, floorplan with scan, placement |
| `make eco` | clock tree, global and detailed routing, GDS, and the ECO on the routed design |
| `make signoff` | everything to GDS, then `signoff run` and the own checks (floorplan, clock tree and hold buffers, scan shift, four-state) |
| `make ci` | the test command of CI: function checks beside the flow through placement |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and constraints in `build/handoff` |

`.ci/run` runs `make ci` and ends with `ci: N passed, M failed`.

## What is closed and what is open

Closed:

- The whole design is routed and signed off in both modes at slow, typical
  and fast: run E2 gave SIGNOFF PASS from a checkout of commit `53e3d77`,
  where the lock was not reachable, and the lock passed from the project's own
  checkout. The own
  checks pass on it: clock tree and offsets, hold buffers, scan shift through
  all twelve chains of the final netlist, four-state reset simulation,
  floorplan and scan targets.
- RTL freeze is declared at commit `ab994c0`. Later RTL changes need a reason
  from a report, a review or a failing test.
- Coverage (97.9% of lines, 96.9% of branches) and mutants (26 of 30, 19 of
  20) pass and run in CI, with the four-state simulation.

Open:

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
- The static IR drop is computed with ideal supplies over the TopMetal1 pins,
  not with the chip's bumps.
- DRC did not check metal density, and the flow inserts no metal fill.
- The directed tests of the second review of the plan are not in the bench
  yet. Working through them showed a weakness of segment lock: after a sample
  reset while the broadcast goes on, lock can be declared one symbol before the
  sync peak, or for up to four segments on a data position, since lock follows
  K wins that may each be a neighbour of the candidate while the accumulators
  are still small after the clear. The model behaves the same. It is not fixed.
