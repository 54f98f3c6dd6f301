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

The picture shows the routed design of build E13 (commit `c8d11b1`,
release 1.1.3, below; the picture of E12 is equal to it byte for byte)
without the fill. Every standard cell is coloured by
its unit. A cell without a unit in its name takes the unit of the
registers it feeds, or of the registers that feed it when it feeds none
(`scripts/layout_picture.py`). The area shares below are of the 759,408 um2
of standard cells (antenna diodes included, filler cells left out). E10's
classes differ by 60 cells at most. E9,
E8 (release 1.1) and E7 (release 1.0.1) are drawn with the same classes in
`doc/figures/hssync_layout_e9.png`, `doc/figures/hssync_layout_e8.png` and
`doc/figures/hssync_layout_e7.png`.

| Colour | What it shows | Cells | Area share |
|---|---|---:|---:|
| yellow | sample FIFOs, on the west edge | 2,928 | 8.8 % |
| orange | Farrow interpolator | 6,061 | 10.7 % |
| magenta | timing loop | 5,732 | 12.7 % |
| light blue | carrier frequency history, its sums and settle counts, north-west | 1,296 | 6.7 % |
| blue | carrier recurrence (C1 to C4 and the loop state), one square west of the SRAM channel | 11,339 | 20.8 % |
| green | segment correlator | 9,472 | 21.8 % |
| yellow-green | accumulator banks, beside the SRAMs | 2,319 | 5.0 % |
| red | equalizer port | 618 | 1.3 % |
| violet | ring node and configuration registers, north of the centre | 1,093 | 2.7 % |
| cyan | scan-only logic: the scan enable tree, scan path buffers and scan port buffers | 1,057 | 1.1 % |
| pink | reset synchronizers, sample write hold and slot counter | 32 | 0.2 % |
| brown | clock tree: clock buffers, dummy loads and clock gates | 2,421 | 7.6 % |
| light grey | antenna diodes | 816 | 0.6 % |
| dark blue-grey blocks | the four SRAMs (318,880 um2) | 4 | |
| white | filler cells or no cell | | |
| black line | the die's outline | | |

## Sign-off and release

**Release 1.1.3** (tag `v1.1.3`) is build E13 of commit `c8d11b1`,
2026-12-22, the single-commit build of release 1.1.2's code: a fresh clone
of `c8d11b1` with `build` linked to a new, empty folder, then `make fill
CORES=8`, `make signoff CORES=12 SIGNOFF_FLAGS=--record`, `make release
CORES=14`, `make handoff`, `make check-views`, `make picture` and `make
fill-density` on that one build (`runs/release.rst`, "Release 1.1.3
(E13)"). `c8d11b1` holds the code of `fa354e6`; it changes only the
Makefile's default run names for the hand-off tables and the picture. The
commits after it change only documents and records. Sign-off gave
**SIGNOFF OPEN** for hssync: 28 checks passed, and `drc` is open on TM2.c
alone (below). The release run gave **SIGNOFF FAIL** on TM2.c alone (29
passed), since a release allows nothing open, with its record check passed
(17 of 17). No other check failed. `make check-views` passed on E13's views
(16 items). The design is not signed off.

E13 equals E12: the recorded run wrote to `runs/signoff.csv` the same 15
figures as E12's row, byte for byte; the worst path of every mode and
corner, the project's clock-tree, hold-buffer, setup-margin and
fill-timing figures, the generated tables (but the run's name) and the
picture are the same. So the table below, headed E12, gives E13's figures
too. The LEF's outline and pins equal release 1.0.1's (324 lines: the size,
280 signal pins and 43 supply straps, compared with release 1.0.1's
database after pin placement, rebuilt from its tag), and the views carry
the committed skew schedule.

**Release 1.1.2** (tag `v1.1.2`) is build E12 of the code commit
`fa354e6`, 2026-12-22: a fresh clone with an emptied build folder placed
the design at `41c2ba9`, whose flow files equal those of `0e77c9f`, was
moved to `fa354e6`, which changes only the clock-tree step, and ran
`make fill CORES=8` and `make signoff CORES=12 SIGNOFF_FLAGS=--record`,
then `make release CORES=7`, `make handoff HANDOFF_RUN=E12` and `make
check-views` on the same build (`runs/setup_margin.rst`, section 18;
`runs/release.rst`). Synthesis, floorplan and placement were thus kept
from the first commit, since their inputs' content is the same; that is
one step away from a single-commit build and is stated here for that
reason. Sign-off gave **SIGNOFF OPEN** for hssync: 28 checks passed, and
`drc` is open on TM2.c alone (below). The release run gave
**SIGNOFF FAIL** on TM2.c alone (29 passed), since a release allows
nothing open, with its record check passed (17 of 17 figures equal to
E12's row of `runs/signoff.csv`). `make check-views` passed on E12's views
(16 items). The design is not signed off. The integration notes'
generated tables, the skew schedule, the picture and `runs/signoff.csv`
are E12's.

| Figure (func at slow unless stated) | E12 (release 1.1.2) and E13 (release 1.1.3) | E10 (release 1.1.1) | E7 (release 1.0.1) |
|---|---|---|---|
| Worst setup slack, at least +0.25 ns | +0.426 ns (`derotated_channel[1]` to `u_correlator.p1_sum_b_i[10]`); +0.267 ns with the fill as grounded metal | +0.328 ns; +0.291 ns with fill | +0.045 ns |
| End points below +0.25 ns / +0.6 ns | 0 / 14 | 0 / 8 | 91 (8.78 ns) / - |
| Hold, worst, both modes | +0.020 ns (fast, into `u_carrier.c1_i[7]`) | +0.058 ns | +0.034 ns |
| Carrier recurrence's worst paths, shared clock path | 1.210 ns of 1.86 to 1.96 ns (credit 0.115 ns) | 0.251 ns, the root buffer (credit 0.024 ns) | the clock port |
| Clock-pin slew at typical, at most 150 ps | 104.6 ps, 0 of 5,781 pins over | passed | passed |
| Insertion, clk_core (slow / fast), at most 2.7 ns | 2.102 / 0.882 ns | 2.044 / 0.859 ns | 2.068 ns slow |
| Skew beyond the offsets, at most 0.6 ns | 0.562 / 0.215 ns | 0.323 / 0.179 ns | - |
| Offsets, worst sink, within 150 ps | SRAM 0.102 ns, C2 0.082 ns | 0.099 ns | 0.098 ns |
| Hold buffers, under 8% | 30 cells, 490 um2, 0.06% | 0.08% | - |
| Power at the bench workload, at most 2% above E7 | 43.77 mW (-10.4%), clock 11.69 mW | 42.76 mW, clock 10.83 mW | 48.86 mW, clock 17.91 mW |
| Static IR drop, at most 3% | 0.071% | 0.071% | 0.069% |
| Cell area, placed cells | 759,408 um2, 45,184 | 760,341 um2, 45,076 | 760,393 um2, 42,454 |
| Densities after fill | Activ 36.00%, GatPoly 18.22%, Metal1 to Metal5 35.88 to 40.33%, TopMetal1 27.82%, TopMetal2 0% (chip's) | Metal1 to Metal5 36.06 to 40.26% | - |

E12 adds to E10 the carrier recurrence's own clock subtree with copies of
its four context gates, each copy over 28 fF of estimated load followed by
an `sg13g2_buf_4` (runs H12 and H16). Its skew is 38 ps inside the limit and
its hold 20 ps positive, both thinner than E10's.

**Release 1.1.1** (tag `v1.1.1`) is build E10 of the code commit
`1f6d420`: a fresh clone of that commit with an emptied build folder,
`make signoff CORES=8 SIGNOFF_FLAGS=--record`, then `make release
CORES=7`, `make handoff HANDOFF_RUN=E10` and `make check-views` on the same
build, 2026-12-22 (`runs/release.rst`, `runs/setup_margin.rst`). Sign-off
gave **SIGNOFF OPEN** for hssync: 28 checks passed, and `drc` is open on
the kit's global TopMetal2 density rule (TM2.c, 0% against 25%) alone,
which stands in `signoff/pending`. TopMetal2 is the chip's layer
(requirements, physical targets), and the chip's TopMetal2 straps and fill
must cover 25% to 70% of the block's outline (integration notes, section
7.1). The release run gave **SIGNOFF FAIL** on TM2.c alone, since a
release allows nothing open, with its record check passed against E10's
own row of `runs/signoff.csv` (a first release run, started beside the
recorded one, compared with E9's row and is not counted). The design is therefore not signed off.
Its views, the integration notes and the generated tables in
`doc/generated` are E10's.

E10 keeps release 1.1's netlist, floorplan and placement (the synthesized
netlist equals E7's, E8's and E9's by SHA-256 with the source-path
attributes taken out, and the floorplan and placement databases equal E9's
byte for byte) and builds clk_core as one trunk for the free registers, the
63 clock gates and the SRAMs, with `sg13g2_buf_4` leaves and an
`sg13g2_buf_8` tree under an `sg13g2_buf_16` root. `flow/clock_trunk.tcl`
moves each gate up the trunk and balances it in `sg13g2_buf_2` and
`sg13g2_buf_1` stages, and no trunk net drives more than the Liberty's
fanout limit of 8. E10 meets every target of release 1.1 except TM2.c
(above) and the deeper share of the carrier recurrence's clock path, which
is open (below).

Release 1.1 (tag `v1.1.0`, build E8 of `4ef19a4`) stays as it was
delivered. It met setup by +0.406 ns but missed the power bound (50.61 mW,
3.6% above E7's 48.86 mW) and split clk_core at the root. Build E9
(`13c5159`) first built the trunk and met power, but failed sign-off's
electrical check on six trunk nets over the fanout limit, and was not
released; E10 is the clean build of its fix (`d20c314`).

E10's figures are those of `1f6d420`. The commits after it hold records and
documents, the Makefile's default run names, the measuring script
`scripts/recurrence_clock.tcl`, and the hand-off's netlist writer
(`a3df019`): the first `make check-views` on E10 failed on the stand-alone
SDC at slow by 2.9 ps, because the flow's final netlist leaves out the
antenna diodes, two of which load a clk_ring net. The views were written
again from the same build with the diodes in `hssync.v`, and
`make check-views` passed on them (16 items). No stage of the flow uses
these scripts.

The code on `main` from `0e77c9f` on is newer than E10's: the carrier
recurrence has a clock subtree of its own with copies of its four context
clock gates, and every recurrence path shares 1.058 ns of its clock path
at global route (run H12, `runs/setup_margin.rst`, section 15). Its clean
build E11 shares 1.184 ns of a 1.818 ns launch path on the recurrence's
worst ten routed (reconvergence credit 0.113 ns) and meets setup by
+0.397 ns, but gave **SIGNOFF FAIL**: the clock-pin slew at typical is
181.5 ps against 150 ps on 75 pins behind the gate copies, each an
`sg13g2_slgcp_1` driving up to five registers over up to 200 um
(`runs/setup_margin.rst`, section 16). E11 is not released; the released
figures below stay E10's. Code commit `fa354e6` gives every clock gate
whose estimated load passes 28 fF a `sg13g2_buf_4` (run H16, section 17:
worst clock-pin slew at typical 0.123 ns at global route, skew 0.516 ns,
1.285 ns of the recurrence's clock path shared); its builds E12 and E13
are releases 1.1.2 and 1.1.3 (above).

The table gives E10's figures, with those of E8 (release 1.1) and E7
(release 1.0.1) beside the ones that moved. E9's are in `runs/release.rst`.

| Target (the specification's, and release 1.1's) | E10 (release 1.1.1) | E8 (release 1.1) | E7 | State (E10) |
|---|---|---|---|---|
| Setup at slow, 1.08 V, 125 C, 5% OCV, 0.25 ns uncertainty, both modes, at least +0.25 ns in func | worst +0.328 ns (func, `derotated_channel[1]` to `u_correlator.p1_sum_b_i[10]`), 0 end points below +0.25 ns (8 below +0.6 ns); with the fill as grounded metal +0.291 ns (`make fill-timing`) | +0.406 ns, 0 below +0.25 ns (21 below +0.6 ns); +0.247 ns with fill | +0.045 ns, 91 end points and 8.78 ns below +0.25 ns; +0.015 ns with fill | met |
| Hold at slow and fast, both modes | worst +0.058 ns (fast, a scan hop in the timing loop); +0.061 ns with the fill | +0.031 ns | +0.034 ns | met |
| Insertion delay at most 2.7 ns | 2.044 ns slow, 0.859 ns fast (clk_core, latest sink) | 2.086 ns, 0.923 ns | 2.068 ns slow | met |
| Skew at most 0.6 ns beyond the schedule | 0.323 ns clk_core, 0.197 ns clk_sample, 0.081 ns clk_ring (slow) | 0.474, 0.137, 0.040 ns | 0.336, 0.139, 0.029 ns | met |
| Scheduled offsets within 150 ps after routing | worst sink 0.099 ns from its target (SRAM clock, fast); means -1.050 / -0.446 ns against -1.00 / -0.52 (SRAM), +0.238 / +0.098 ns against +0.25 / +0.13 (C2) | 0.086 ns; -1.003 / -0.447, +0.256 / +0.104 ns | 0.098 ns | met |
| Hold-fix buffers under 8% of cell area | 0.08% (39 cells, 637 um2) | 0.47% (226 cells) | 0.35% (162 cells) | met |
| Power at the bench workload at most 2% above E7 (49.84 mW) | 42.76 mW, of it 10.83 mW in the clock network (-12.5% and -39.5%) | 50.61 mW, 18.47 mW clock (+3.6%, missed) | 48.86 mW, 17.91 mW clock | met |
| Common clock trunk for launch and capture, its credit covering most of the recurrence's clock path | one trunk, every clock net at 8 loads or fewer; gated branches balanced within 49 ps at the tree step; worst ten setup paths share 0.251 to 1.000 ns of clock path; the carrier recurrence's paths 0.25 to 0.56 ns of about 1.9 ns, its worst ten (into gated registers) the root buffer only | split at the root; gated captures share the port only | split at the root | trunk built; the recurrence's share **open** |
| Electrical rules (slew, capacitance, fanout) at every mode and corner | met (19 of 19 items) | met | met | met |
| Rectangle about 1.5:1, starting utilization 53% | die 1,640.00 x 1,101.08 um (release 1.0.1's outline, pins and SRAMs), core 1.503:1, 54.3% at the floorplan, 61.9% with the SRAMs at sign-off | 63.6% | 61.9% | met |
| Signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as set, nothing on TopMetal2 | | | met |
| Static IR drop at most 3% per rail, at the chip's TopVia2 feed | 0.071% VDD (0.85 mV), 0.066% VSS (0.79 mV) | 0.072%, 0.072% | 0.069%, 0.062% | met |
| DRC (main and extra rules), LVS, antennas, with fill | LVS and antennas clean; DRC clean but TM2.c (the chip's, above); after fill Activ 36.05%, GatPoly 18.25%, Metal1 to Metal5 36.06 to 40.26%, TopMetal1 27.37% (`make fill-density`) | Metal1 to Metal5 36.10 to 40.25%, TopMetal1 28.09% after fill | | open |
| Throughput at least 10,750 ksymbol/s per channel | 10,762 ksymbol/s (lowest channel, bench run workload) | | | met |
| About 33,000 cells | 33,828 logic cells in the synthesized netlist (43,194 with buffers and tie cells; 45,076 placed, cell area 760,341 um2) | 45,127 placed, 790,674 um2 | 42,454 placed, 760,393 um2 | met |
| Every bench run passes, on RTL and both netlists; scan shift through every chain | bench 16 of 16, gate-level 22 of 22, mutants and coverage within their bars; 12 chains shift 128 bits through unchanged | | | met |

The clock figures (insertion, skew, offsets, clock-net fanout), the
hold-buffer, floorplan, fill-timing and setup-margin figures are the
project's own scripts' on E10 (`make signoff` runs them after sign-off);
the rest are sign-off's.

### Setup margin and clock

E7's worst path had three causes (release record, "Limits on setup
margin"). Release 1.1.1 treats them as follows (`runs/setup_margin.rst`):

- Carrier recurrence placed by its data flow (since E8): `flow/fence.tcl`
  fences the recurrence's 1,005 registers (C1 to C4 and the loop state) and
  their fan-in cones for global placement in a square west of the SRAM
  channel, between the C2 outputs and the correlator. Its registers lie in
  527 x 533 um (E7: 1,139 x 631 um in three pieces), and its longest
  register-to-register connection is 842 um inside the square (E7:
  1,222 um). The frequency history stays in the north-west, where
  `push_entry` feeds it.
- Buffer chains (since E8): the global-route repair runs in the project's
  hook (`flow/grt_repair.tcl`), takes out chains of four or more buffers and
  repairs again by sizing, and the ECO sizes only.
  `scripts/buffer_chains.tcl` counts series buffer chains after placement,
  clock tree, global route, routing and the ECO and stops the flow on one
  longer than three; E10's longest is three (E7: eleven).
- Common clock trunk (E10): the tree step runs without its insertion-delay
  split, so the clock gates hang from the registers' trunk, and
  `flow/clock_trunk.tcl` moves each gate up its trunk path to the deepest
  net from which its branch reaches the free registers' mean arrival,
  shares a tap where that net already drives 8 loads, and balances the
  branch in buf_2 and buf_1 stages. The carrier recurrence's own paths
  share 0.25 to 0.56 ns of their clock path routed: its square
  straddles the tree's first split, and a gate with its own tree is 1.3 ns
  deep, so its tap must sit near the root. A subtree of its own for the
  recurrence (run H7) raised the share of free-to-free paths to 1.25 ns but
  left gated captures at the root, cost 0.9 mW and 79 ps on the
  recurrence's worst path, and was not kept. Copies of every clock gate
  at its registers (run H8) failed skew and an SRAM offset and met at the
  root all the same.

E10's worst path is E8's, limited by the scheduled +0.24 ns of the C2 output
that launches it and by the buffer tree of the channel select that it
drives (336 gate inputs, ten buffers on this path), not by the carrier
loop.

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

`scripts/power_estimate.tcl` estimates the power of a stage database at the
typical corner with the pin activity of an earlier sign-off run's workload
(its header gives the call); it judged the clock trees H1 to H7 at global
route. `scripts/recurrence_clock.tcl` lists the shared clock path and the
reconvergence credit of the carrier recurrence's worst setup paths on a
stage database, with placement, global-route or sign-off parasitics.

`.ci/run` runs `make ci` and ends with `ci: N passed, M failed`.

## What is closed and what is open

Closed in release 1.1.3 (E13, commit `c8d11b1`, figures from its recorded
sign-off run, tag `v1.1.3`):

- The single-commit build: every stage from synthesis to the views ran in
  one fresh clone of one commit with an empty build folder, and gave E12's
  figures.
- The LEF's outline and pins equal release 1.0.1's, compared line by line.
- The release record lists E13's worst paths, the two binding ones in
  full, and the views carry the skew schedule as committed.

Closed in release 1.1.2 (E12, code `fa354e6`, figures from its recorded
sign-off run, tag `v1.1.2`):

- Everything listed for release 1.1.1 below holds in E12 with the figures
  of the table under "Sign-off and release": setup +0.426 ns (0 end points
  below +0.25 ns), hold +0.020 ns, insertion 2.102 ns, skew 0.562 ns,
  offsets within 0.102 ns, hold buffers 0.06%, 43.77 mW, IR 0.071%,
  densities but TM2.c, fill timing (+0.267 ns, +0.024 ns), scan shift;
  `make check-views` passed on E12's views.
- The carrier recurrence's shared clock path: its worst paths meet at the
  recurrence subtree's first split, 1.210 ns into a 1.86 to 1.96 ns launch
  path, with the clock-pin slew at typical 104.6 ps (E11, without the
  copies' buffers, failed at 181.5 ps).

Closed in release 1.1.1 (E10):

- Setup margin: +0.328 ns in func at slow on sign-off's extraction, with no
  end point below the target of +0.25 ns (E7: +0.045 ns, 91 end points;
  E8 +0.406 ns) (`runs/setup_margin.rst`).
- Carrier recurrence placement: one fenced square of 527 x 533 um, its
  longest register-to-register connection 842 um (E7: 1,139 x 631 um in
  three pieces, 1,222 um), with the outline, pins and SRAMs of release
  1.0.1.
- Buffer chains: no chain longer than three buffers after any stage, counted
  by `scripts/buffer_chains.tcl`, which stops the flow on a longer one and
  is seen failing on E7's global-route database (eleven) and on a stacked
  chain (`tests/cases/buffer_chains_long_chain.sh`).
- Power at the bench workload: 42.76 mW, 12.5% below E7's 48.86 mW (E8:
  50.61 mW, over the bound of 2% above E7). The clock network takes
  10.83 mW (E8 18.47 mW): the tree step's own choice of `sg13g2_buf_16` at
  every level took 7.5 mW at the leaves alone in E8
  (`runs/setup_margin.rst`, section 8).
- Common clock trunk: one tree for the free registers, the clock gates and
  the SRAMs, the gates balanced on it within 49 ps at the tree step,
  insertion 2.044 ns and skew 0.323 ns beyond the schedule at slow (E8:
  2.086 ns and 0.474 ns), hold buffers 39 cells (E8 226), every clock net
  at 8 loads or fewer (E9 had six over).
- Hold, clock schedule, hold buffers, electrical rules, IR drop, LVS,
  antennas, densities but TM2.c, fill timing, scan shift, throughput, size.
- Hand-off: `make handoff` wrote the views of E10, and `make check-views`
  read them back; the integration notes and the pin tables take their
  figures from E10.

Open:

- Sign-off is not PASS for any build: the global density rule of
  TopMetal2 (TM2.c), the chip's layer, stays open (above,
  `signoff/pending`), and every release run fails on it.
- Closed in E12: the carrier recurrence's launch and capture share 1.210 ns
  of a 1.86 to 1.96 ns clock path routed (credit 0.115 ns). What follows
  is how it stood in E10 and E11. The carrier recurrence's launch and capture share 0.25 to 0.56 ns of
  their clock path routed in E10 (E9: 0.25 to 0.67 ns), not most of
  it: its square straddles the tree's first split, and the gated registers' branches,
  gate and own tree 1.3 ns deep, tap the trunk near its root. The
  recurrence's own subtree (H7) did not change that for gated captures,
  and copies of every gate at its registers (H8) still met at the root,
  since the tree's first split cuts the recurrence's square; H8 also
  failed skew and an SRAM offset. Both together for the recurrence alone
  (H9) raised the gated share to 0.94 ns at global route but missed the
  skew limit by 2 ps, since late gate copies could not climb past full
  trunk nets. H12 (code `0e77c9f`) adds the climb and an eight-way first
  split; its clean build E11 shares 1.184 ns routed but fails the
  clock-pin slew at typical behind the gate copies (181.5 ps, 75 pins), so
  no release carries it. With 5% early and late derates, the reconvergence
  credit is a tenth of the shared path in any case.
- Hold is met but thin: the worst hold path of E12 and E13 is +0.020 ns
  at fast, from the Farrow output `interp_i[7]` on the registers' trunk
  straight into the carrier loop's `c1_i[7]` behind the recurrence's
  subtree and the C2 offset, whose capture clock comes 0.18 ns after the
  launch clock (full listing in `runs/release.rst`). In E10 it was
  +0.058 ns, a scan hop from the timing loop's update gates, which tap the
  trunk on the root buffer's net.
- The timing loop's east piece (80 registers) stays between the SRAM rows,
  1,080 um east of the `t1_product` registers it feeds.
- The SRAM offsets are built on placement parasitics; their worst sink ends
  0.102 ns from its target routed in E13 (slow; E10 0.099 ns), against the
  tolerance of 150 ps.
- Sign-off's extraction reads the database, which holds no fill, so its
  timing and power leave the fill out; `make fill-timing` bounds it
  (E13: +0.267 ns setup, +0.024 ns hold; E10: +0.291 ns, +0.061 ns).
- The static IR drop leaves out the chip's own TopMetal2, TopVia2 and
  bumps, and dynamic drop and electromigration were not analysed.
- The margin of the segment lock rule is 4.3% below the sync peak's tail at
  25 dB SNR, and no run below that SNR was made. The noise immunity needs
  K of 3 or more.
- Segment lock now takes about 2 ms and the first gear change 2.5 to 3.1 ms
  from a cold start, against 0.9 and 0.2 to 0.6 ms before.
- Mutant survivors 13, 26, 91 and 108 are equivalent, with the reasons in
  the bench's description in `tb/`.
- The RTL bench run in sign-off's build takes over the advised 40 s: 56 s
  in the recorded run of E13 and 58 s in its release run (52.6 s in E10's).
