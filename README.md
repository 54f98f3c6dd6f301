# Huangshan-SYNC

Huangshan-SYNC is the carrier and symbol-timing synchronizer of an 8-VSB
headend demodulator in IHP SG13G2 at a 120 MHz core clock, with three
asynchronous clocks (`clk_core`, `clk_sample`, `clk_ring`), closed flat with
a skew schedule. One RTL is built at two levels:

| Level | What it is | Last release | Current build | Sign-off |
|---|---|---|---|---|
| `hssync` | one engine of four channels, four 512x32 SRAMs, 12 scan chains | 1.1.4, tag `v1.1.4`, build E14 of `1d90c8a`, RTL before the mends below | E15 of the mended RTL, flow commit `64f1e7d`, built to the filled GDS | E15: SIGNOFF PASS (recorded run at `64f1e7d`), the project's own checks pass |
| `hssync8` | top module holding `hssync` with two engines: eight channels, eight SRAMs, the whole 160-bit sample bus, 16 scan chains | none (2.0 open) | D7 of the mended RTL, flow commit `9c07bc8`, through global route | not run |

Each level has its own design file, locked limits, sign-off configuration
and flow settings (`design.json` and `designs/hssync8.json`,
`signoff/hssync*.toml`, `flow/hssync.mk` and `flow/hssync8.mk`), and every
`make` target takes `LEVEL=hssync` (the default) or `LEVEL=hssync8`.

## Design faults after release 1.1.4

Three faults of the shared RTL were found after release 1.1.4, so release
1.1.4 and build D6 of hssync8 carry them. Two are mended (commit `04ea555`)
and one is open. The review table (`doc/design_review.rst`, rows DR-29 to
DR-31) gives each with its test.

| Fault | State | Test, failing before the mend |
|---|---|---|
| Corrections for slot 0 at core edges 4 and 6 after a core reset were lost, because channel 0 passed C4 seven cycles in a row and C3 reads the context one cycle ahead | mended: the pipeline's channel fields reset to the running rotation, so cycle 3 takes slot 2 and every channel passes C4 once in four cycles (interface, section "Corrections") | locked run `corrections`; interface edge bench run `take_schedule` of both levels |
| The ring node used the asynchronously asserted core reset as data in plain flip-flops, so one edge could split a refusal and answer OK for an access the core never saw | mended: `core_rst_n` is retimed in two clk_ring flip-flops, the handshake registers have no asynchronous clear, and the status is checked again when byte 0 is loaded; the reset window ends at edge L + 4 and NOT_READY after a fall leaves in cycle min(X + 4, L + 7), and `core_rst_n` must be low for four clk_ring edges (interface, section "Core reset") | interface edge bench run `core_reset_window` of both levels (36 positions; 18 fail on the earlier node); the race inside the clock skew is covered by structure only |
| On an A/53 channel about 1% of cold starts at the pull-in limit do not acquire | open: `model/check_acquisition.py` fails 13 of 1,024 starts and `make model` fails with it; no register setting of the present loop meets the limit, and a candidate loop (1 of 1,024 missed) is not adopted, since the bench's register test and vector sets, which are locked, fix the register defaults and the loop's behaviour (specification, Table 9; carrier acquisition record, section 6) | the acquisition check itself |

The interface edge bench (`tb/interface_edges_tb.sv`,
`tb/hssync8/interface_edges_tb.sv`) runs in sign-off's coverage and mutants
checks as an extra bench. The crossing check's allowance for the FIFOs'
binary pointers names only the bit-3 flip-flops that synthesis keeps in
place of their Gray bits, no other binary bit.

## hssync, build E15 of the mended RTL

A fresh clone with an empty build folder built E15 from synthesis to the
filled GDS in 80 minutes (eight threads, beside the hssync8 flow). Two
sign-off runs before the last one failed and were stopped: crossings, on
the allowance's `read_binary[3]`, which this synthesis does not keep
(fixed in `b06000f`), then electrical, one SRAM output (`A_DOUT[11]` of
bank 0) driving 66.51 fF against its 64 fF limit at slow. The ECO now puts
a buffer beside every SRAM output loaded above 51.2 fF (`64f1e7d`, two
outputs in E15). The ECO and fill were run again from E15's routed
database, and `make signoff SIGNOFF_FLAGS=--record CORES=7` at `64f1e7d`
printed, as its last line:

    SIGNOFF PASS hssync: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own checks that `make signoff` runs after it (floorplan,
four-state reset, fill timing, setup margin, clock tree, hold buffers, scan
shift) all passed. The commits after `64f1e7d` change only documents and
records. The figures of E15 (runs/mended_rtl.rst, section 1):

| Target (the specification's) | E15 (mended RTL) | E14 (release 1.1.4) |
|---|---|---|
| Setup at slow with 5% OCV, at least +0.25 ns in func | +0.404 ns (`u_correlator.p3_channel[0]` to `slot[1].early_sum[14]`), 0 end points below +0.25 ns; shift +2.407 ns | +0.426 ns |
| Hold at slow and fast, both modes | +0.047 ns at fast (`u_timing.g_channel[2].integral_reg[26]` to `integral[27]`, scan input), +0.207 ns at slow | +0.020 ns |
| Setup and hold with the fill as grounded metal | +0.232 ns / +0.051 ns | +0.267 / +0.024 ns |
| clk_core insertion delay at most 2.7 ns | 2.083 ns at slow, 0.864 ns at fast | 2.102 / 0.882 ns |
| Skew at most 0.6 ns beyond the offsets | 0.506 ns clk_core, 0.176 ns clk_sample, 0.016 ns clk_ring (slow) | 0.562, 0.194, 0.073 ns |
| Offsets within 150 ps | worst sink 0.113 ns (SRAM clock, slow), C2 0.060 ns; means SRAM -1.085 / -0.458 ns, C2 +0.251 / +0.095 ns | 0.102 ns, C2 0.082 ns |
| Hold-fix buffers under 8% of cell area | 52 cells, 849 um2, 0.11% | 0.06% |
| Power at the workload at most 2% above E7's 48.86 mW | 43.95 mW (-10.0%), 11.92 mW of it in the clock network | 43.77 mW |
| Static IR drop at most 3% per rail | 0.073% (0.871 mV, VSS) | 0.071% |
| Electrical rules, DRC, LVS, antennas, crossings, equivalence | met / clean | met / clean |
| Throughput at least 10,750 ksymbol/s per channel | 10,761.9 ksymbol/s | 10,761.9 |
| Cells | 43,231 after synthesis with buffers and ties, 759,319 um2 | 43,194, 759,408 um2 |
| Bench, gate level, coverage, mutants | bench 16 of 16 (RTL run 38.9 s), gate level 22 of 22, lines 98.5% and branches 97.6%, mutants 93.3% and 90.0% in control | 16 of 16, 98.1 / 97.5%, 93.3 / 90.0% |
| Scan, four-state reset | 12 chains shift 128 bits through; four-state passes | same |

## hssync8, toward release 2.0

Build D7 of the mended RTL is under way from a fresh clone of `9c07bc8`:
synthesis, floorplan and placement (placement margin: no end point below
the +0.25 ns target with ideal clocks), and the clock tree, whose hook now
also takes out piles of four or more buffers that setup repair strings
(`flow/cts_chains.tcl`, hssync8 only; the stage had stopped on such a pile
at the flow's chain check). Global route of D7 ended with 0 overflow and
+0.137 ns of setup margin at slow, 43 end points below the +0.25 ns target
(42 in engine 0's timing loop, worst `control_pending_reg[8]` from
`integral[6]`, one in engine 1's carrier loop), against D6's +0.228 ns and 7
end points; the clock rebalance took the registers' spread from 0.739 to
0.490 ns. Detailed route of D7 ended with no violation in 31 minutes (1,828 s, eight
threads; 4,009,591 um of wire). The ECO stage, which repairs setup to +0.30 ns on its own
extraction as it did for D6 (+0.36 ns), was running when this page was
written. The ECO, fill, sign-off, hand-off and release 2.0 are open. The power feed points of
hssync8 (`signoff/hssync8.sources.toml`) are generated from its floorplan
and included in its sign-off configuration.

The figures below are of build D6, the RTL before the mends (flow commit
`aa5b47c`, clock ECO `3f38ab7`), detailed-routed with no violation; D6 was
never filled or signed off. The data sheet `doc/hssync8.rst`, the skew
schedule `doc/hssync8_skew_schedule.rst` and the integration notes
`doc/hssync8_integration.rst` carry D6's figures, marked with their run,
and the runs are recorded in `runs/hssync8_*.rst` (runs D1 to D6).

| Target (the specification's) | hssync8, figure and run | hssync E14 |
|---|---|---|
| Setup at slow with 5% OCV, at least +0.25 ns in func | +0.228 ns at global route (D6), 7 end points below +0.25 ns, all in engine 0's timing loop; +0.36 ns after the ECO's repair on its own extraction (D6); placement +0.341 ns (D2, ideal clocks) | +0.426 ns signed off |
| Hold at slow and fast | repaired at the tree and at global route (+0.05 ns margin, 128 buffers at global route); +0.03 ns after the ECO, on the ECO's extraction (D6) | +0.020 ns |
| clk_core insertion delay at most 2.7 ns | 2.272 ns latest at slow after the clock ECO, ECO extraction (D6); 2.540 ns at global route | 2.102 ns |
| Skew at most 0.6 ns beyond the offsets | 0.502 ns at slow, 0.246 ns at fast, after the clock ECO, ECO extraction (D6); 0.461 ns at global route; D5 0.670 ns | 0.562 ns |
| Offsets within 150 ps (SRAM -1.00 / -0.52 ns, C2 +0.25 / +0.13 ns) | after the clock ECO, ECO extraction (D6): C2 +0.234 / +0.115 ns, worst miss 0.056 ns; SRAM -0.981 / -0.414 ns, worst miss 0.121 / 0.153 ns, bank 1 of each engine late (open: `3610d3c` takes their extra stage out, trial 0.081 ns) | worst 0.102 ns routed |
| Clock net fanout at most 8 | 8 (D6) | 8 |
| Routing | 0 overflow at global route; detailed route with no violation in 80 minutes (D6) | 0 |
| Rectangle about 1.5:1, 53% at the floorplan; die at most 3,710,000 um2, core 1.45 to 1.55 | die 2,328.00 x 1,562.00 um (3,636,336 um2), core 1.503:1, 53.3% at the floorplan (D1, check-floorplan on D2) | 1,640.00 x 1,101.08 um, 54.3% |
| Scan: 16 chains (13/2/1), at most 1,000 flip-flops | 12 x 757 + 756, 2 x 707, 98 (D2); all 16 shift through (`scripts/scan_shift.py` on D2's placed netlist) | 12 chains |
| Cells (locked 132,000, sign-off admits 1.5 times) | 66,925 logic cells by sign-off's size check, first synthesis (D1) | 33,828 |
| Throughput, lowest of eight channels at least 10,750 ksymbol/s | 10,761.9 ksymbol/s (`FIGURE channel_ksym_s`, hssync8 bench, 8 runs, 38.2 s in the CI run on `b438b4b` beside the ECO of D6) | 10,761.9 |
| Equivalence, crossings, structure, DRC, LVS, IR drop, power | not run: they need the filled layout | passed |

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

The picture shows the routed design of build E15 (the mended RTL, flow
commit `64f1e7d`) without the fill. Every standard cell is coloured by its
unit. A cell without a unit in its name takes the unit of the registers it
feeds, or of the registers that feed it when it feeds none
(`scripts/layout_picture.py`, `make picture PICTURE_RUN=E15`). The area
shares are of the 759,319 um2 of standard cells (antenna diodes included,
filler cells left out). E14 (release 1.1.4), E9, E8 (release 1.1) and E7
(release 1.0.1) are drawn with the same classes in
`doc/figures/hssync_layout_e14.png`, `doc/figures/hssync_layout_e9.png`,
`doc/figures/hssync_layout_e8.png` and `doc/figures/hssync_layout_e7.png`.
In E15 the carrier frequency history lies south of the recurrence, where
E14 had it north-west.

| Colour | What it shows | Cells | Area share |
|---|---|---:|---:|
| yellow | sample FIFOs, on the west edge | 2,929 | 9.0 % |
| orange | Farrow interpolator | 6,137 | 10.8 % |
| magenta | timing loop | 5,567 | 12.5 % |
| light blue | carrier frequency history, its sums and settle counts, south of the recurrence | 1,298 | 6.9 % |
| blue | carrier recurrence (C1 to C4 and the loop state), one square west of the SRAM channel | 11,122 | 20.7 % |
| green | segment correlator | 9,384 | 21.8 % |
| yellow-green | accumulator banks, beside the SRAMs | 2,351 | 5.1 % |
| red | equalizer port | 628 | 1.3 % |
| violet | ring node and configuration registers, north of the centre | 1,158 | 2.7 % |
| cyan | scan-only logic: the scan enable tree, scan path buffers and scan port buffers | 1,103 | 1.2 % |
| pink | reset synchronizers, sample write hold and slot counter | 25 | 0.1 % |
| brown | clock tree: clock buffers, dummy loads and clock gates | 2,470 | 7.2 % |
| light grey | antenna diodes | 820 | 0.6 % |
| dark blue-grey blocks | the four SRAMs (318,880 um2) | 4 | |
| white | filler cells or no cell | | |
| black line | the die's outline | | |

## Tools

The project needs OpenROAD-flow-scripts with OpenROAD and Yosys, Icarus
Verilog, Verilator, KLayout, Python 3 with NumPy, the IHP SG13G2 kit, and the
installed sign-off command `signoff`. Only its `SIGNOFF PASS` counts as signed
off.

## Commands

| Command | What it does |
|---|---|
| `make model` | the reference model's checks (lock detector and pull-in, segment lock with and without noise first, recovery from steps, accumulator bound, acquisition on an A/53 channel, which fails on the present design) |
| `make place` | synthesis, floorplan with scan, placement |
| `make eco` | clock tree, global and detailed routing, GDS, and the ECO on the routed design; after each stage from placement on, `scripts/buffer_chains.tcl` stops the flow on a chain of more than three buffers |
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

`.ci/run` runs `make ci` and ends with `ci: N passed, M failed`.
