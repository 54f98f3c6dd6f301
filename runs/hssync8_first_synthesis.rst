========================================
First synthesis and floorplan of hssync8
========================================

Run D1, 2026-12-23. The eight-channel top ``hssync8`` was synthesized by the
flow (``make synth LEVEL=hssync8``, Yosys with the slow library) at commit
``7cb45b2``, and each unit was mapped separately by ``flow/synth_units.tcl``
for the breakdown (report ``synth_units.txt``). The floorplan, the pin
placement and the first global placement followed in the same build folder
(``make place LEVEL=hssync8``). They set the clock pin, the recurrence fences
and the scan chains. The placement read ``flow/scan_stitch.tcl`` as it was
later committed in ``16af818``, which counts the scan ports by pattern. The
rest of ``flow/``, ``rtl/``, ``signoff/`` and ``constraints/`` is that of
``7cb45b2``. The build folder is not in the repository.

Cell counts
===========

The synthesis report gives the lines below for the flat netlist::

      138791 2.44E+06 cells
       45352 3.29E+05   sg13g2_buf_1
         287  1.3E+04   sg13g2_buf_16
       10826 9.82E+04   sg13g2_buf_2
        8930  1.3E+05   sg13g2_buf_4
        6452 1.52E+05   sg13g2_buf_8
       11352 5.56E+05   sg13g2_dfrbpq_1
         119 3.67E+03   sg13g2_slgcp_1
      Chip area for module '\hssync8': 2441321.127000

The counts without the buffers that ABC inserts, which the floorplan step
removes, are listed below beside hssync's first synthesis with two engines
(run R1, on the RTL of 2026-12-20, before the freeze).

.. table:: Table 1. Cells at the first synthesis

   =========================  ==============  ==============
   Item                       R1 (hssync,     D1 (hssync8)
                              ENGINES = 2)
   =========================  ==============  ==============
   Flat netlist, all cells    122,816         138,791
   ABC buffers                63,710          71,847
   Logic cells                59,106          66,944
   Flip-flops                 11,032          11,352
   Clock gates                119             119
   Unit total (by unit)       55,286          58,114
   Chip area with buffers     -               2,441,321 um2
   and SRAMs
   =========================  ==============  ==============

The logic count lies 1.4% above the estimate of about 66,000 cells and at
half of the locked ceiling of 132,000. The units are listed below.

.. table:: Table 2. Units of hssync8 (D1)

   ================================  ==================================  =======  ==============
   Unit                              Instance                            Cells    Area (um2)
   ================================  ==================================  =======  ==============
   Engine 0, with four SRAMs         ``u_hssync.u_engine0``              28,517   828,958
   Engine 1, with four SRAMs         ``u_hssync.g_engine1.u_engine1``    28,532   829,517
   Configuration registers           ``u_hssync.u_config_regs``          631      10,245
   Ring node                         ``u_hssync.u_ring_node``            413      7,476.5
   Reset synchronizers               five ``reset_sync``                 5 x 3    5 x 116.1
   Sample status synchronizer        ``u_hssync.u_sample_status``        2        98.0
   Top level                         ``hssync8``                         4        108.9
   Total                                                                 58,114   1.68E+06
   ================================  ==================================  =======  ==============

The engine of release 1.1.4 (build E14), mapped by the same script, is
28,481 cells and 8.29E+05 um2. Twice that is 56,962 cells against 57,049 for
the two engines here (+0.15%), so the second engine costs what the first
does and the top adds no logic of its own beyond its four cells.

Floorplan
=========

``flow/floorplan.tcl`` counts every flip-flop at the area of its scan twin
and leaves out the ABC buffers. It reported::

   Floorplan: 11352 flip-flops, cells 1246271 um2 with scan, macros 637759 um2
   Floorplan: core 2307.84 x 1538.46 um at 53.1%, die 2328.00 x 1562.00 um
   [INFO IFP-0001] Added 406 rows of 4807 site CoreSite.
   [INFO IFP-0101] Core BBox: ( 10.080 11.340 ) ( 2317.440 1546.020 ) um

The outline of the plan came from an estimate of the cells. It is set
against the synthesized figures below.

.. table:: Table 3. Outline, plan and first synthesis

   ================================  ========================  ========================
   Item                              Plan                      D1
   ================================  ========================  ========================
   Standard cells, scan twins        about 1,244,000 um2       1,246,271 um2
   SRAMs                             637,760 um2               637,759 um2
   Core at 53% and 1.5:1             2,307.7 x 1,538.5 um      2,309.1 x 1,539.4 um
   Die with hssync's margins         2,328.2 x 1,562.3 um      2,329.6 x 1,563.2 um
   Die, fixed                        2,328.00 x 1,562.00 um    2,328.00 x 1,562.00 um
   Die area                          3,637,300 um2 before      3,636,336 um2 (ceiling
                                     rounding                  3,710,000)
   Core from the floorplan script    -                         2,307.84 x 1,538.46 um
   Core aspect                       1.45 to 1.55 (locked)     1.500
   Utilization                       53%                       53.1%
   ================================  ========================  ========================

The floorplan step snapped the south-west corner of the core to
(10.08, 11.34) um, so the rows hold 4,807 sites by 406 rows. The placed core
is therefore 2,307.36 x 1,534.68 um, aspect 1.503, at 53.2%. It lies inside
the locked aspect range as well.

The SRAMs were placed in two rows of four, one row for each engine::

   Macro u_hssync.u_engine0.g_bank\[0\].u_ram.u_sram MX at 560.64 11.34
   Macro u_hssync.u_engine0.g_bank\[3\].u_ram.u_sram MX at 1900.56 11.34
   Macro u_hssync.g_engine1.u_engine1.g_bank\[0\].u_ram.u_sram R0 at 560.64 1354.68
   Macro u_hssync.g_engine1.u_engine1.g_bank\[3\].u_ram.u_sram R0 at 1900.56 1354.68

The other two macros of each row lie at x = 1,007.28 and 1,453.92 um, 30 um
apart. Each row ends at x = 2,317.20 um, inside the last site of the core.
The pin placement and the fences gave::

   Pins: band 212.7 to 1344.7 um, west strip to 550.6 um, clock channel 977.3 to 1007.3 um, sink centroid at x = 1203.2 um
   Fence carrier_recurrence: 1006 registers, 9983 cells, 149254 um2, box 553.6 221.8 1100.0 768.2
   Fence carrier_recurrence1: 1006 registers, 9977 cells, 149614 um2, box 553.0 789.5 1100.0 1336.5

The clk_core sinks lay about their centroid at x = 1,203.2 um after the first
global placement. The nearest channel of the south row is the one between
engine 0's first and second SRAMs (977.3 to 1,007.3 um), 210.9 um away,
against 235.7 um for the channel in the middle of the row. ``clk_core`` and
``core_rst_n`` were placed in it, at x = 978.72 and 977.76 um.

Scan chains
===========

The chains were stitched after the global placement of D1 on the sixteen
scan ports of the top::

   Scan: 80 synchronizer first stages kept ahead of their second stage
   Scan: chain  0 on clk_core    757 flip-flops, u_hssync.u_engine0.g_fifo\[3\].u_fifo.read_binary\[0\]$_DFFE_PN0P_ to ...
   Scan: chain 12 on clk_core    756 flip-flops, u_hssync.u_engine0.g_bank\[3\].u_bank.read_word\[30\]$_DFF_PN0_ to ...
   Scan: chain 13 on clk_sample  707 flip-flops, u_hssync.u_engine0.g_fifo\[0\].u_fifo.storage\[42\]$_DFFE_PN0P_ to ...
   Scan: chain 15 on clk_ring     98 flip-flops, u_hssync.u_ring_node.request_toggle$_DFFE_PN0P_ to ...

The counts by chain and domain are listed below.

.. table:: Table 4. Scan chains (D1)

   ===========  ==========  =====================  ==========  ==========
   Chains       Clock       Flip-flops per chain   Domain      Capacity
   ===========  ==========  =====================  ==========  ==========
   0 to 11      clk_core    757                    9,840       13,000
   12           clk_core    756
   13 and 14    clk_sample  707                    1,414       2,000
   15           clk_ring    98                     98          1,000
   ===========  ==========  =====================  ==========  ==========

The chains hold all 11,352 flip-flops of the synthesis. hssync's twelve scan
ports would give nine core chains, which hold 9,000, so the 9,840 clk_core
flip-flops need the sixteen ports of the new top.

Decision
========

The outline of the plan holds at 53.1% and an aspect ratio of 1.500 with the
synthesized cells, within 2 um of the die at exactly 53% on each side. It is
fixed as ``flow/hssync8.mk`` gives it, 2,328.00 x 1,562.00 um, and the
floorplan reports the utilization that later syntheses give.

Not checked here
================

The global placement ended at an overflow of 0.192. Its routability stage
stopped after three iterations without less congestion, and its
timing-driven stage then detected a divergence and went back to the
snapshot of iteration 896 (GPL-0999). The global placement report gives a
worst setup slack of +0.22 ns with ideal clocks. Detailed placement, placed
timing, ``make check-floorplan`` and every later stage were not part of D1,
and their figures are recorded with those runs.

Two placements differ from hssync's floorplan and were not judged here.
After the global placement, 23 of the 70 equalizer port registers lay
280 to 1,323 um inside the east core edge, 15 of the 16 ``eq_corr_phase``
registers among them, while the other 47 lay within 75 um of it. The ring
node's flip-flops lay around (1,039, 815) um in the band, not in the
north-west corner under the ring pins. Placed timing will show whether the
2.67 ns inside the east budget holds.
