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

The picture shows the routed design of run E4: sample FIFOs (yellow) on the
west edge, interpolator (orange), timing loop (magenta), carrier loop (blue),
correlator and accumulator banks (green) beside the SRAMs (dark), equalizer port
(red) on the east edge, ring node and registers (violet) north of the centre.

## Targets and results

Figures come from the runs named in each row (the run table in `runs/`), made
from commit `0cfcb81` with the RTL frozen at `0cfcb81`. Run E4 is the ECO of
the routed run R11, and its whole sign-off run is recorded in
`runs/signoff.csv`. That run ended in SIGNOFF OPEN, because the bench's silence run
fails (see below), so the design is not signed off.

| Target (the specification's) | Measured | Run | State |
|---|---|---|---|
| Setup at slow, 1.08 V, 125 C, 5% OCV, 0.25 ns uncertainty, both modes | worst +0.072 ns (extracted) | E4 | met |
| Hold at slow and fast, both modes | worst +0.050 ns (extracted) | E4 | met |
| Insertion delay at most 2.7 ns | 2.116 ns slow, 0.944 ns fast | E4 | met |
| Skew at most 0.6 ns beyond the schedule | 0.313 ns clk_core, 0.138 ns clk_sample, 0.036 ns clk_ring (slow) | E4 | met |
| Scheduled offsets within 150 ps after routing | worst sink 0.079 ns from its target (C2, slow) | E4 | met |
| Hold-fix buffers under 8% of cell area | 0.35% (159 cells) | E4 | met |
| Rectangle about 1.5:1, starting utilization 53% | core 1,619.0 x 1,077.3 um, 1.503:1, 53.3% at the floorplan | R11 | met |
| Signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as set, nothing on TopMetal2 | R11 | met |
| Static IR drop at most 3% per rail | 0.08% VDD, 0.05% VSS, fed at the TopMetal1 pins | E4 | met |
| DRC and LVS clean, antennas | clean | E4 | met |
| Throughput at least 10,750 ksymbol/s per channel | 10,762 ksymbol/s (lowest of channels 0 to 3) | bench run workload | met |
| About 33,000 cells (ceiling 66,000) | 32,625 cells in the netlist (sign-off's count) | R11 | met |
| Every bench run passes | 10 of 11 runs pass; silence fails | E4 | not met |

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

- Every physical and timing check of sign-off passes on E4 in both modes at
  slow, typical and fast, and the own checks pass on it: clock tree and
  offsets, hold buffers, scan shift through all twelve chains of the final
  netlist, four-state reset simulation, floorplan and scan targets.
- The cases of the second review of the plan (DR-14 to DR-18 in the design
  review) have directed steps in the bench. The segment lock rule changed
  after the RTL freeze of `ab994c0`, because the reset_sample run failed
  (a sample reset while the broadcast goes on let a channel lock on a data
  position or one symbol beside the sync peak). Before lock, wins now count
  only after five counting segments in a row, and the same position must
  win K segments in a row (specification, section 3.9; record in
  `runs/segment_lock.rst`). The freeze moved to `0cfcb81`.
- The ECO stage extracts the routed design with the kit's rules at sign-off's
  RC corners and repairs setup and hold before placing its buffers
  (`runs/second_route.rst`).

Open:

- The bench's silence run fails, and sign-off therefore does not score
  mutants or coverage (rows in `signoff/pending`). With 0.7 ms of noise at
  signal power before the signal, channels 1 and 2 declare segment lock on
  positions that the noise left in the accumulators, since counting segments
  occur in noise too. The earlier rules have the same weakness, which the
  shorter noise of the old silence set did not reach. In 96 such model starts
  50 locked on a noise position first (`make model` fails on it). A trial
  rule that counts a segment only when its winner leads the best position
  more than one symbol away by 25% removed every such lock in the model, but
  then 45 of 144 clean starts did not lock within 2.5 ms
  (`runs/segment_lock.rst`).
  With the silence set's segment-start check left out, in a copy, the
  mutants caught 27 of 30 and 19 of 20, and coverage was 99.3% of lines and
  98.2% of branches.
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
- Six of 576 model starts still declare segment lock one symbol beside the
  sync peak while the timing loop converges. The follow rule then moves the
  peak, so two segment starts lie 831 or 833 symbols apart, and a lock one
  symbol before the last sync symbol can give a wrong polarity flip.
- Mutant survivors, in a copy with the silence run's segment-start check
  left out: two of the thirty drawn over all modules (the sample write hold
  on the FIFO storage enable, bit 14 of an early sum) and one of the twenty in
  control logic (the loss branch of the polarity counter). The reasons are
  listed in the bench's description in `tb/`.
- The static IR drop is computed with ideal supplies over the TopMetal1 pins,
  not with the chip's bumps.
- DRC did not check metal density, and the flow inserts no metal fill.
