# Huangshan-SYNC

Huangshan-SYNC (`hssync`) is the carrier and symbol-timing synchronizer of an
8-VSB (ATSC 1.0) headend demodulator, built in IHP SG13G2 on a 120 MHz core
clock. It takes matched-filtered complex baseband channels at 25 Msample/s,
interpolates them to two samples per symbol under a Gardner timing loop,
derotates them in a four-stage decision-directed carrier loop with a gear-shift
filter, finds the segment sync in SRAM accumulators, seeds both loops from the
sync peak, and delivers each channel's symbols to the equalizer at
10.762 Msymbol/s. The first synthesis set `ENGINES = 1`, so the block is one
engine of four channels with four 512x32 SRAMs, closed flat with a skew
schedule. Three clocks (core, sample, register ring) are asynchronous to each
other. The Huangshan-SYNC specification, the interface specification, the skew
schedule and the integration notes in `doc/` describe the design, its ports,
its registers, its clocking and its hand-off.

![Routed layout, cells coloured by unit](doc/figures/hssync_layout.png)

The picture shows the routed design of run E5, the clean build. Every colour
in it is one of these:

| Colour | What it shows |
|---|---|
| yellow | sample FIFOs, on the west edge |
| orange | Farrow interpolator |
| magenta | timing loop |
| blue | carrier loop |
| green | segment correlator |
| yellow-green | accumulator banks, beside the SRAMs |
| dark blue-grey blocks | the four SRAMs |
| red | equalizer port, on the east edge |
| violet | ring node and configuration registers, north of the centre |
| grey | every other cell: clock tree, repair and hold buffers, reset synchronizers, the engine's slot logic, tap cells and antenna diodes |
| white | filler cells or no cell |
| black line | the die's outline |

## Sign-off

The design is signed off: `make signoff` from a fresh clone of commit
`d1c2aed` with an empty build folder gave **SIGNOFF PASS** for hssync, and
the project's own checks passed on the same build. That run is recorded in
`runs/signoff.csv` (run E5 of `runs/runs.rst`, record `runs/third_route.rst`).
The first sign-off run of that build stopped on a crossing that the
configuration did not name, fixed in `d1c2aed`, and the recorded run is the
second, on the same build with no stage rebuilt. The RTL is frozen at
`34fb035`. The figures below come from that run.

| Target (the specification's) | Measured | State |
|---|---|---|
| Setup at slow, 1.08 V, 125 C, 5% OCV, 0.25 ns uncertainty, both modes | worst +0.045 ns (extracted) | met |
| Hold at slow and fast, both modes | worst +0.034 ns (extracted) | met |
| Insertion delay at most 2.7 ns | 2.068 ns slow, 0.923 ns fast (clk_core, latest sink) | met |
| Skew at most 0.6 ns beyond the schedule | 0.336 ns clk_core, 0.139 ns clk_sample, 0.029 ns clk_ring (slow) | met |
| Scheduled offsets within 150 ps after routing | worst sink 0.098 ns from its target (SRAM clock, fast); means -0.985 / -0.440 ns against -1.00 / -0.52 (SRAM), +0.280 / +0.117 ns against +0.25 / +0.13 (C2) | met |
| Hold-fix buffers under 8% of cell area | 0.35% (162 cells, 2,645 um2) | met |
| Rectangle about 1.5:1, starting utilization 53% | die 1,640.00 x 1,101.08 um fixed at the earlier freeze, core 1,619.52 x 1,077.30 um (1.503:1), 54.3% at the floorplan | met |
| Signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as set, nothing on TopMetal2 | met |
| Static IR drop at most 3% per rail | 0.065% VDD, 0.060% VSS, fed at the TopMetal1 pins | met |
| DRC, LVS, antennas | clean (DRC without the density rules, see below) | met |
| Throughput at least 10,750 ksymbol/s per channel | 10,762 ksymbol/s (lowest channel, bench run workload) | met |
| About 33,000 cells | 33,828 logic cells in the synthesized netlist, sign-off's count without buffers and tie cells (43,194 with them; 42,454 placed in the routed design) | met |
| Every bench run passes, on RTL and both netlists | 11 of 11 runs, mutants and coverage within their bars | met |

## Tools

The project needs OpenROAD-flow-scripts with OpenROAD and Yosys, Icarus
Verilog, Verilator, KLayout, Python 3 with NumPy, the IHP SG13G2 kit, and the
installed sign-off command `signoff`. Only its `SIGNOFF PASS` counts as signed
off.

## Commands

| Command | What it does |
|---|---|
| `make model` | the reference model's checks (lock detector and pull-in, segment lock with and without noise first, recovery from steps, accumulator bound) |
| `make place` | synthesis, floorplan with scan, placement |
| `make eco` | clock tree, global and detailed routing, GDS, and the ECO on the routed design |
| `make signoff` | everything to GDS, then `signoff run` and the own checks (floorplan, clock tree and hold buffers, scan shift, four-state); `SIGNOFF_FLAGS=--record` records the run |
| `make ci` | the test command of CI: function checks beside the flow through placement |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF, stand-alone SDC per mode and corner, skew schedule and pin tables in `build/handoff` |
| `make check-views` | reads the hand-off views back and compares them with the netlist's own timing |
| `make fill` | metal and Activ fill on the ECO's GDS (not yet part of sign-off) |

`.ci/run` runs `make ci` and ends with `ci: N passed, M failed`.

## What is closed and what is open

Closed:

- The block is signed off on a clean build (above), with every target of
  the specification held and no pending row.
- Segment lock in noise: a segment counts only when its best value exceeds
  1.5698 times the bank's mean, and wins count after 18 settling segments,
  both derived from the bank statistics of the model (specification,
  section 3.9). The silence run passes on the RTL and both netlists. In the
  model no start of 576 clean and 96 with 0.7 ms of noise first locked on
  noise or data, and every clean start locked by 2.24 ms (median 1.93 ms).
  The six neighbour locks of the earlier rule are gone in the clean starts,
  and one of the 96 noisy starts locks beside the peak, after which the
  follow rule moves it (`runs/lock_in_noise.rst`).
- Carrier acquisition follows the specification's text: a pilot stage pulls
  in the frequency, the correlator's peak seeds the carrier phase at segment
  lock, the loop acquires on outer-level decisions at the acquisition gains,
  and the gear change waits for the timing seed, so both seeds act in every
  cold start (bench run acquisition checks it per channel). All 400 model
  starts at +/-20 and +/-30 kHz acquired within 3.5 ms
  (`runs/carrier_acquisition.rst`). The outer-level stage keeps the pilot
  weight in its phase error, as tracking does.
- The review of these changes (DR-19 to DR-23) found wrong polarity flips
  after a one-symbol timing slip and a seed on a zero input, now fixed and
  covered by `model/check_recovery.py`.
- The die is fixed at the outline of the earlier freeze (1,640.00 x
  1,101.08 um), and the floorplan check reports the utilization on it.

Open:

- Metal fill and density: the flow's fill stage is written, but sign-off
  does not yet judge the density rules, and the signed-off GDS has no fill.
  On E5 the fill leaves six density rules unmet (Activ at 34.07%, Metal2 at
  28.62% and Metal3 at 30.38% against 35%, Metal2 in three windows over the
  SRAMs, TopMetal1 and TopMetal2, which the block leaves to the chip), and an
  estimate of the fill's coupling on E4 moved the worst setup path by -0.13
  to -0.51 ns, which sign-off's extraction does not see (`runs/fill.rst`).
- Hand-off: `make handoff` writes the views of E5 (GDS without fill, LEF,
  Liberty at three corners timed with sign-off's extraction, netlist, SPEF,
  stand-alone SDC per mode and corner, skew schedule), and
  `make check-views` passes on them (LEF against the database, each Liberty
  within its tolerance of sign-off's port timing). The integration notes
  take their tables from E5. Release 1.0 has not been made, since the block
  is to be delivered filled and the fill has not passed sign-off.
- The margin of the segment lock rule is 4.3% below the sync peak's tail at
  25 dB SNR, and no run below that SNR was made. The noise immunity needs
  K of 3 or more.
- Segment lock now takes about 2 ms and the first gear change 2.5 to 3.1 ms
  from a cold start, against 0.9 and 0.2 to 0.6 ms before.
- Mutant survivors 13, 26, 91 and 108 are equivalent, with the reasons in
  the bench's description in `tb/`.
- The static IR drop is computed with ideal supplies over the TopMetal1
  pins, not with the chip's bumps.
