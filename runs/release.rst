===========================
Release 1.0 run (E6)
===========================

``signoff run signoff/hssync.toml --release -j 7 --out build/signoff/release``
(``make release``) on the clean build E6, 2026-12-21, in a fresh clone at
``b683d55`` with the build folder emptied before the flow. Sign-off 1.6d.
The run took 29 minutes beside the recorded sign-off run of the same build.

Verdict::

   SIGNOFF FAIL hssync (not signed off): 29 passed; failed: drc; not applicable: frozen, rebuilt, levels, faults

A release allows nothing open, so the two pending density rules fail it::

   FAIL  drc          3 of 5 items passed, 1389 s
           fail rule/TM1.c: 1 of '5.22. TM1.c: Min. global TopMetal1 density [%]: 25.00.' [open: ...]
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' [open: ...]
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist (the kit's)
           note: the kit's extra rules were not run: this is a release of over 10,000 cells

Every other check passed, among them lvs (10 of 10), routing, antenna,
slack (39 of 39), gatesim (22 of 22), bench (16 of 16), mutants, coverage,
power, ir and record (17 of 17 figures within 2% of ``runs/signoff.csv``).
The release run leaves out the kit's extra rules; the recorded sign-off run
of the same GDS ran them (``runs/fill.rst``, section 5).

Figures of the run: setup +0.045 ns and hold +0.034 ns (worst of both modes
and three corners), power 48.86 mW, static IR drop 0.065% (0.78 mV), 33,828
logic cells (43,194 synthesized cells with buffers and tie cells, 42,454
placed), cell area 760,393 um2, utilisation 61.9% of the core with the SRAMs,
wire length 1,748,944 um, 298,082 vias, 0 router violations. These equal the
figures of E5, whose routed design E6 reproduces.

TopMetal1 carries the block's grid alone and TopMetal2 belongs to the chip
(requirements, physical targets), so these two global rules are the chip's
(integration notes, section 7.1). Release 1.0 is therefore made from this
build with the verdict above, and the block is not signed off.
