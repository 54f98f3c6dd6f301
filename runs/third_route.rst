==============================================
Rebuild of the 34fb035 freeze (R12, R13, E5)
==============================================

Runs R12 and R13, 2026-12-20, both ``make eco`` at 8 threads from synthesis
of the RTL frozen at ``34fb035`` (segment lock against the bank mean, seeded
outer-level carrier acquisition), on the outline fixed at the previous
freeze. R12 ran in a scratch build folder beside the change. R13 is the
clean build: a fresh clone with an empty build folder. Both gave the same
figures at every stage, as the flow repeats exactly at a fixed thread count,
so only R13 and its ECO E5 are listed below. Floorplan, placement, tree,
routing and ECO scripts were those of R11 and E4.

1 Floorplan and placement
=========================

The outline no longer follows synthesis. On the fixed core of 1,620.00 x
1,081.08 um the synthesized cells and the four SRAMs fill 54.0% (53.3% for
R11), since the change adds 130 flip-flops and a 26-bit sum per channel::

   Floorplan: 5781 flip-flops, cells 626124 um2 with scan, macros 318880 um2
   Floorplan: core 1620.00 x 1081.08 um at 54.0%, die 1640.00 x 1101.08 um

Placement ended at 56.6% with +0.296 ns of setup slack on ideal clocks
(R8, the first run with the same scripts, had +0.103 ns).

2 Clock tree and global route
=============================

Global route had no overflow (Metal2 at 50.5%, Metal3 at 47.7% of its
resources) and -0.040 ns of setup slack on one endpoint, with hold at
+0.050 ns. Setup reads worse at global route than once extracted, as in R11
(+0.02 ns), so detailed routing was started. It ended with 0 violations
after six iterations.

3 ECO
=====

The ECO extracted the routed design at sign-off's RC corners and read the
worst slacks before and after its repair::

   worst slack max 0.05
   worst slack min -0.01
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 2 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2 hold buffers.
   worst slack max 0.05
   worst slack min 0.03

It also buffered twelve SRAM inputs whose slew was 0.51 to 0.62 ns, and the
scan ports, then rerouted with no antenna violation. Sign-off's figures of
E5 are in the README's table and in ``runs/signoff.csv``.

4 Sign-off
==========

The first sign-off run of the clean build failed one check, crossings::

   fail unlisted/func: 1 crossings with no [[crossing]] entry:
   u_engine0.g_fifo[0].u_fifo.read_binary[3] (clk_core) to
   u_engine0.g_fifo[0].u_fifo.g_sync[3].u_read_pointer_sync.stage1 (clk_sample)

The top bits of a Gray count and of its binary count are equal, and this
synthesis merged them on the read side of FIFO 0 as it did on every write
side before, so the synchronizer is fed from ``read_binary[3]``. The
configuration's synchronizer entry now names ``read_binary`` as well. That
run was stopped, and the whole sign-off run was made again in the same clone
on the same build, with no stage of the flow rebuilt.

.. table:: Table 1. Before and after the rebuild

   ===============================  ==============  ==============
   Figure                           E4 (R11)        E5 (R13)
   ===============================  ==============  ==============
   Utilization at the floorplan     53.3%           54.0%
   Setup at placement (ideal)       -               +0.296 ns
   Setup at global route            +0.02 ns        -0.040 ns
   Overflow at global route         0               0
   Detailed route violations        0               0
   Hold buffers added by the ECO    -               2
   Setup, sign-off (worst)          +0.072 ns       +0.045 ns
   Hold, sign-off (worst)           +0.050 ns       +0.034 ns
   clk_core insertion, slow         2.116 ns        2.068 ns
   Skew beyond offsets, slow        0.313 ns        0.336 ns
   Hold buffer share                0.35%           0.35%
   Logic cells (sign-off's count)   32,625          33,828
   Cell area                        744,015 um2     760,393 um2
   Power, workload                  49.15 mW        48.86 mW
   IR drop, VDD                     0.084%          0.065%
   ===============================  ==============  ==============

The second sign-off run ended in ``SIGNOFF PASS hssync: 29 passed``, with
mutants at 93.3% (all) and 90.0% (control), coverage at 98.1% of lines and
97.5% of branches, and the bench's runs at 42.9 s of simulation, over the
40 s that sign-off advises (its own build, against 31.8 s at -O1 alone).
The project's checks passed on the same build: floorplan (54.3% at the
floorplan, 1.503:1), clock tree and offsets (worst sink 0.098 ns from its
target), hold buffers, scan shift through all twelve chains of the final
netlist and the four-state reset simulation.

5 Not checked
=============

The density rules are off in this run, and the GDS has no fill. The
static IR drop uses ideal supplies at the TopMetal1 pins.
