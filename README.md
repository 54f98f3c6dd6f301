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
asynchronous to each other. The specification is `doc/specification.rst`, the
ports and registers are in `doc/interface.rst`.

![Placed layout, cells coloured by unit](doc/figures/hssync_placed.png)

The picture shows run R4 after detailed placement: sample FIFOs (yellow) on the
west edge, interpolator (orange), timing loop (magenta), carrier loop (blue),
correlator and accumulator banks (green) beside the SRAMs (dark), equalizer port
(red) on the east edge, ring node and registers (violet) in the north-west.

## Targets and results

Figures come from commit `RESULTS_COMMIT` and the run named in each row
(`runs/runs.rst`). The design is not signed off: routing, the clock tree and the
full sign-off run are still to come.

| Target (the specification's) | Measured | Run | State |
|---|---|---|---|
| Setup at slow, 1.08 V, 125 C, 5% OCV, 0.25 ns uncertainty | +0.004 ns after placement, ideal clocks | R4 | placed only |
| Hold at slow and fast | - | - | open (clock tree) |
| Insertion delay at most 2.7 ns | - | - | open (clock tree) |
| Skew at most 0.6 ns beyond the schedule | - | - | open (clock tree) |
| Scheduled offsets within 150 ps after routing | - | - | open (routing) |
| Hold-fix buffers under 8% of cell area | - | - | open (clock tree) |
| Rectangle about 1.5:1, starting utilization 53% | 1.501:1, 53.2% | R4 | met |
| Signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as set, nothing on TopMetal2 | R4 | met at placement |
| Static IR drop at most 3% per rail | - | - | open (routing) |
| Throughput at least 10,750 ksymbol/s per channel | BENCH_FIGURE ksymbol/s | bench workload | BENCH_STATE |
| About 33,000 cells (ceiling 66,000) | 30,309 logic cells | R2 | met |

## What is closed and what is open

CLOSED_OPEN

## Building and testing

The project needs the machine's `signoff` command (the sign-off tool), Yosys,
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator, KLayout, Python 3
with NumPy and the IHP SG13G2 kit in `$PDK_ROOT`. Only a SIGNOFF PASS from
`signoff` counts as signed off.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: `make ci` |
| `make ci` | bench, mutants, flow through placement, floorplan check, early sign-off |
| `make bench` | `signoff run signoff/hssync.toml --only lock,design,bench` |
| `make vectors` | bench vectors from the model into `tests/cases` |
| `make model` | model checks (lock detector, accumulator bound) |
| `make place` | synthesis, floorplan, scan, grid and placement in `build/flow` |
| `make check-floorplan` | outline, macros, pins, chains, layers, legality, supplies |
| `make early` | `signoff run --early` on the placed database |
| `make signoff` | the whole sign-off run |

`build/` is a link to a folder under `/var/cache` on a developer's machine and an
ordinary folder elsewhere. Every result is rebuilt from committed files.
