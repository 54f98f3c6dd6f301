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

The picture shows the routed design of run E8, the clean build of release
1.1, without the fill. Every standard cell is coloured by its unit. A cell
without a unit in its name takes the unit of the registers it feeds, or of
the registers that feed it when it feeds none (`scripts/layout_picture.py`).
The area shares below are of the 790,674 um2 of standard cells (antenna
diodes included, filler cells left out). E7, the build of release 1.0.1, is
drawn with the same classes in `doc/figures/hssync_layout_e7.png`.

| Colour | What it shows | Cells | Area share |
|---|---|---:|---:|
| yellow | sample FIFOs, on the west edge | 2,928 | 8.4 % |
| orange | Farrow interpolator | 6,056 | 10.3 % |
| magenta | timing loop | 5,741 | 12.2 % |
| light blue | carrier frequency history, its sums and settle counts, north-west | 1,296 | 6.5 % |
| blue | carrier recurrence (C1 to C4 and the loop state), one square west of the SRAM channel | 11,320 | 19.9 % |
| green | segment correlator | 9,465 | 20.9 % |
| yellow-green | accumulator banks, beside the SRAMs | 2,325 | 4.9 % |
| red | equalizer port | 619 | 1.3 % |
| violet | ring node and configuration registers, north of the centre | 1,090 | 2.6 % |
| cyan | scan-only logic: the scan enable tree, scan path buffers and scan port buffers | 1,222 | 1.5 % |
| pink | reset synchronizers, sample write hold and slot counter | 32 | 0.1 % |
| brown | clock tree: clock buffers, dummy loads and clock gates | 2,230 | 10.9 % |
| light grey | antenna diodes | 803 | 0.6 % |
| dark blue-grey blocks | the four SRAMs (318,880 um2) | 4 | |
| white | filler cells or no cell | | |
| black line | the die's outline | | |

## Sign-off and release

**Release 1.1** (tag `v1.1.0`) is built from the code commit `4ef19a4`.
Run E8: a fresh clone of that commit with an emptied build folder, `make
signoff CORES=8 SIGNOFF_FLAGS=--record`, then `make release`, `make handoff`
and `make check-views` on the same build, 2026-12-21 (`runs/release.rst`,
`runs/setup_margin.rst`). Later commits change only documents and records.
The RTL is frozen at `34fb035`, and the synthesized netlist equals E7's
(compared by SHA-256 with the source-path attributes taken out).

**The design is not signed off.** Sign-off gave **SIGNOFF OPEN** for hssync:
28 checks passed, and `drc` is open on the kit's global TopMetal2 density
rule (TM2.c, 0% against 25%) alone, which stands in `signoff/pending`.
TopMetal2 is the chip's layer (requirements, physical targets), and the
chip's TopMetal2 straps and fill must cover 25% to 70% of the block's
outline (integration notes, section 7.1). The release run (`make release`,
`signoff run --release`) gave **SIGNOFF FAIL** on TM2.c alone, since a
release allows nothing open. `make handoff` wrote the views of E8, and `make
check-views` passes on them: the LEF's size, 280 signal pins, supply pins on
TopMetal1 and obstructions, and at each corner the Liberty's 280 ports and
230 figures within tolerance of the netlist's own timing and of sign-off,
and 554 port delays of each stand-alone SDC. The LEF's outline and its 324
pin shapes equal release 1.0.1's (`runs/release.rst`). The project's own
checks passed on E8. The tag is on the commit that records these runs, which
changes only documents and records after `4ef19a4`.

Release 1.1 moves the setup margin in func at slow from +0.045 ns (E7) to
+0.406 ns, with no end point below +0.25 ns (91 in E7, 8.78 ns short in
all). It misses one target: power at the bench workload is 50.61 mW, 3.6%
above E7's 48.86 mW against the bound of 2% (below). Release 1.0.1 (tag
`v1.0.1`, build E7) and release 1.0 (tag `v1.0`, build E6) failed their
release runs on the density rules of the chip's top metals as well.

The table gives E8's figures; E7's stand beside those that moved.

| Target (the specification's, and release 1.1's) | E8 | E7 | State |
|---|---|---|---|
| Setup at slow, 1.08 V, 125 C, 5% OCV, 0.25 ns uncertainty, both modes, at least +0.25 ns in func | worst +0.406 ns (func, `derotated_channel[1]` to `u_correlator.p1_sum_b_i[9]`), 0 end points below +0.25 ns; with the fill as grounded metal +0.247 ns (`make fill-timing`) | +0.045 ns, 91 end points and 8.78 ns below +0.25 ns; +0.015 ns with fill | met |
| Hold at slow and fast, both modes | worst +0.031 ns (fast, a scan hop between two history registers); +0.031 ns with the fill | +0.034 ns | met |
| Insertion delay at most 2.7 ns | 2.086 ns slow, 0.923 ns fast (clk_core, latest sink) | 2.068 ns slow | met |
| Skew at most 0.6 ns beyond the schedule | 0.474 ns clk_core, 0.137 ns clk_sample, 0.040 ns clk_ring (slow) | 0.336, 0.139, 0.029 ns | met |
| Scheduled offsets within 150 ps after routing | worst sink 0.086 ns from its target (SRAM clock, fast); means -1.003 / -0.447 ns against -1.00 / -0.52 (SRAM), +0.256 / +0.104 ns against +0.25 / +0.13 (C2) | 0.098 ns; -0.985 / -0.440, +0.280 / +0.117 ns | met |
| Hold-fix buffers under 8% of cell area | 0.47% (226 cells, 3,690 um2) | 0.35% (162 cells, 2,645 um2) | met |
| Power at the bench workload at most 2% above E7 (49.84 mW) | 50.61 mW, of it 18.47 mW in the clock network (+3.6% and +3.1%) | 48.86 mW, 17.91 mW clock | **missed** |
| Rectangle about 1.5:1, starting utilization 53% | die 1,640.00 x 1,101.08 um (release 1.0.1's outline, pins and SRAMs unchanged), core 1.503:1, 54.3% at the floorplan, 63.6% with the SRAMs at sign-off | 61.9% at sign-off | met |
| Signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as set, nothing on TopMetal2 | | met |
| Static IR drop at most 3% per rail, at the chip's TopVia2 feed | 0.072% VDD (0.86 mV), 0.072% VSS (0.86 mV) | 0.069% (0.83 mV), 0.062% (0.74 mV) | met |
| DRC (main and extra rules), LVS, antennas, with fill | LVS and antennas clean; DRC clean but TM2.c (the chip's, above); Activ, Metal1 to Metal5 36.10 to 40.25% and TopMetal1 28.09% after fill | 36.20 to 40.01%, 28.08% | open |
| Throughput at least 10,750 ksymbol/s per channel | 10,762 ksymbol/s (lowest channel, bench run workload) | | met |
| About 33,000 cells | 33,828 logic cells in the synthesized netlist (43,194 with buffers and tie cells; 45,127 placed, cell area 790,674 um2) | 42,454 placed, 760,393 um2 | met |
| Every bench run passes, on RTL and both netlists; scan shift through every chain | bench 16 of 16, gate-level 22 of 22, mutants and coverage within their bars; 12 chains shift 128 bits through unchanged | | met |

The clock figures (insertion, skew, offsets), the hold-buffer, floorplan,
fill-timing and setup-margin figures are the project's own scripts' on E8
(`make signoff` runs them after sign-off); the rest are sign-off's.

### Setup margin

E7's worst path had three causes (release record, "Limits on setup
margin"). Release 1.1 treats them as follows (`runs/setup_margin.rst`):

- Carrier recurrence placed by its data flow (closed): `flow/fence.tcl`
  fences the recurrence's 1,005 registers (C1 to C4 and the loop state) and
  their fan-in cones for global placement in a square west of the SRAM
  channel, between the C2 outputs and the correlator. Its registers now lie
  in 527 x 533 um (E7: 1,139 x 631 um in three pieces), and its longest
  register-to-register connection is 842 um inside the square (E7:
  1,222 um). The frequency history stays in the north-west, where
  `push_entry` feeds it.
- Buffer chains (closed): the global-route repair now runs in the project's
  hook (`flow/grt_repair.tcl`), takes out chains of four or more buffers and
  repairs again by sizing, and the ECO sizes only. `scripts/buffer_chains.tcl`
  counts series buffer chains after placement, clock tree, global route,
  routing and the ECO and stops the flow on one longer than three; E8's
  longest is three (E7: eleven).
- Common clock trunk (open): a trunk that moved the clock gates onto the
  register tree was tried twice (G4, G7) and made global route worse; E8's
  clk_core tree is built as E7's, and launch and capture of gated registers
  still share only the clock port. The worst ten paths of E8 run between
  ungated registers and share 0.51 to 0.87 ns of clock path.

E8's worst path is limited by the scheduled +0.31 ns of the C2 output that
launches it and by the buffer tree of the channel select that it drives
(336 gate inputs, ten buffers and 3.74 ns on this path), not by the carrier loop, whose worst end point has +0.521 ns.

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
| `make eco` | clock tree, global and detailed routing, GDS, and the ECO on the routed design; after each stage from placement on, `scripts/buffer_chains.tcl` stops the flow on a chain of more than three buffers |
| `make signoff` | everything to GDS and fill, then `signoff run` and the own checks (floorplan, clock tree and hold buffers, setup margin, scan shift, four-state, timing with fill); `SIGNOFF_FLAGS=--record` records the run |
| `make ci` | the test command of CI: function checks beside the flow through placement |
| `make handoff` | filled GDS, LEF, Liberty per corner, netlist, SPEF, stand-alone SDC per mode and corner, skew schedule and pin tables in `build/handoff` |
| `make check-views` | reads the hand-off views back and compares them with the netlist's own timing |
| `make fill` | Activ, Metal1 to Metal5 and TopMetal1 fill of the ECO's GDS, sparing clock and setup-critical wires (`6_final_filled.gds`, which sign-off judges) |
| `make fill-density` | the kit's density deck on the filled GDS |
| `make fill-timing` | setup and hold of every mode and corner with the fill extracted as grounded metal |
| `make release` | `signoff run --release` on the built design, into `build/signoff/release` |
| `make power-sources` | sign-off's feed points, the crossings of the chip's TopMetal2 straps with the block's TopMetal1 straps (`signoff/hssync.sources.toml`) |
| `make picture` | the layout picture and its legend, every cell coloured by its unit |
| `make setup-margin` | end points of func at slow below the setup target (+0.25 ns) on sign-off's parasitics, with the clock paths of the worst ten; fails below the target (`make signoff` runs it; the flow runs the same count after placement and global route) |

`.ci/run` runs `make ci` and ends with `ci: N passed, M failed`.

## What is closed and what is open

Closed in release 1.1:

- Setup margin: +0.406 ns in func at slow on sign-off's extraction, with no
  end point below the target of +0.25 ns (E7: +0.045 ns, 91 end points)
  (`runs/setup_margin.rst`).
- Carrier recurrence placement: one fenced square of 527 x 533 um, its
  longest register-to-register connection 842 um (E7: 1,139 x 631 um in
  three pieces, 1,222 um), with the outline, pins and SRAMs of release
  1.0.1.
- Buffer chains: no chain longer than three buffers after any stage, counted
  by `scripts/buffer_chains.tcl`, which stops the flow on a longer one and
  is seen failing on E7's global-route database (eleven) and on a stacked
  chain (`tests/cases/buffer_chains_long_chain.sh`).
- Every other target of the table above, as in release 1.0.1: hold, clock
  tree and schedule, hold buffers, IR drop, LVS, antennas, densities but
  TM2.c, fill timing, scan shift, throughput, size.
- Hand-off: `make handoff` writes the views of E8, and `make check-views`
  reads them back. The integration notes, the skew schedule and the pin
  tables take their figures from E8.

Open:

- Sign-off is OPEN, not PASS, on the global density rule of TopMetal2
  (TM2.c), the chip's layer (above, `signoff/pending`). The release run
  fails on it.
- Power at the bench workload is 50.61 mW, 3.6% above E7's 48.86 mW, over
  the bound of 2%. The clock takes 0.56 mW of the rise and the added repair
  buffers, upsized cells and wire the rest. No power recovery was run after
  the repairs (`runs/setup_margin.rst`, section 6).
- Common clock trunk: clk_core is still split at its root into the register
  tree and the tree of the SRAMs and clock gates, so paths into gated
  registers share only the clock port (the worst, into a carrier frequency
  register, is captured 0.219 ns early and has +0.766 ns). A trunk that
  moved the gates onto the register tree made global route worse twice (G4,
  G7) and was not kept, and the gated branches are still balanced in whole
  `sg13g2_buf_16` stages.
- The timing loop's east piece (80 registers) stays between the SRAM rows,
  1,080 um east of the `t1_product` registers it feeds, which have
  +0.543 ns and more.
- With the fill extracted as grounded metal, setup at slow is +0.247 ns,
  3 ps below the target; sign-off's extraction reads the database, which
  holds no fill, so its timing and power leave the fill out. A fill-aware
  ECO stopped in OpenROAD's timing repair (RSZ-0074) and was not used.
- The static IR drop leaves out the chip's own TopMetal2, TopVia2 and
  bumps, and dynamic drop and electromigration were not analysed.
- The margin of the segment lock rule is 4.3% below the sync peak's tail at
  25 dB SNR, and no run below that SNR was made. The noise immunity needs
  K of 3 or more.
- Segment lock now takes about 2 ms and the first gear change 2.5 to 3.1 ms
  from a cold start, against 0.9 and 0.2 to 0.6 ms before.
- Mutant survivors 13, 26, 91 and 108 are equivalent, with the reasons in
  the bench's description in `tb/`.
- The RTL bench run in sign-off's build takes over the advised 40 s: 51.8 s
  in the recorded run of E8.
