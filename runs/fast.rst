.. ===========================================================================
.. fast.rst  122.76 MHz speed grade: layout runs 11 to 14
.. ===========================================================================

=========================================
122.76 MHz speed grade, layout runs 11-14
=========================================

1. Build
========

The speed grade is ECO C's twice-patched RTL synthesized at 8.145 ns and
laid out by the base's stage scripts in ``build/fast`` (``make fast``).
Three settings of its own are given to those scripts by ``flow/fast.mk``:

- ``REFERENCE_DEF``, ECO C's final layout. ``flow/reference_floorplan.tcl``
  reads its die, core, macro places and the layer and shape of each signal
  pin into a file that the floorplan sources in place of its own sizing.
  The rows, the supply pins and the power grid of the floorplan come out
  equal to ECO C's, line for line in the DEF.
- ``PLACEMENT_PADDING``, one site on each side of every cell of the
  Montgomery multiplier (section 3).
- ``SRAM_LEAD``, the window in which each 1024x64 SRAM's clock pin must
  lead its own arrival registers (section 4).

The runs are numbered on from the trial placement (run 10). Each one went
from synthesis to GDS in about two and a half minutes with eight threads.
Their timing below is sign-off's: its extraction at each corner and its
timer, run as ``signoff run signoff/kirkwall_auth_fast.toml --only
slack,clocks,electrical`` on the run's final DEF, with the worst path of
each class and the leads read from the same parasitics by
``flow/path_classes.tcl``.

.. table:: Layout runs of the speed grade

   ===  =======  ==================================  =========  =========  ==============
   Run  Commit   Change                              Setup ns   Hold ns    SRAM lead ns
   ===  =======  ==================================  =========  =========  ==============
   11   8bea7e0  drop-in floorplan, SRAM branches,   +0.407     +0.122     not read
                 lead set on placement estimates
   12   03caebe  lead trimmed again on global        --         --         0.301 - 0.390
                 routes and on the extraction,
                 flow aim 0.32 ns
   13   cbed07c  flow aim 0.6 ns, names of the       +0.369     +0.116     0.616 - 0.699
                 branches apart (a336c8e)
   ===  =======  ==================================  =========  =========  ==============

In runs 11 and 12 each chain buffer and its output net had the same name.
Sign-off's netlist reader stopped on that, and the partial runs that read
the DEF left the chain nets without parasitics, so their leads read 0.3 ns
too high there. Run 12's leads above were read on its renamed layout
(a336c8e), with sign-off's extraction, after the project's own clock check
had failed it at 0.26 to 0.35 ns. Run 13 is the layout signed off
(section 6).

2. Global routing
=================

The first attempt of run 11 stopped at global route with six g-cells
over by one track::

   overflow in 6 g-cells, the worst of them:
     Vertical     1 tracks over,  11 used, at (583.2000, 1382.4000) - (590.4000, 1389.6000) um
     Vertical     1 tracks over,  11 used, at (568.8000, 1404.0000) - (576.0000, 1411.2000) um

Every net in them belongs to ``u_verifier.u_mont_mul`` or to a repair
buffer beside it. Synthesis at 8.145 ns gives the multiplier more and
larger cells, which the timing-driven placer packs to its target density
of 50%, and the pins then need more Metal2 and Metal4 tracks than the
g-cells have. With a site of padding on each side of the multiplier's
cells the route had no overflow, and the 102.3 MHz grade's placement is
unchanged.

3. Clock tree and SRAM lead
===========================

A 1024x64 read needs 8.35 ns at the slow corner (Specification, section
14.4), so each of the six SRAMs must be clocked at least 0.55 ns ahead of
its arrival registers. Two ways of building that lead were measured on
run 11's placed tree before the flow was written, on placement estimates:

- tapping the register tree above the arrival registers' common net, with
  a buffer at the tapped net's driver, gave at most 0.49 ns for five of
  the SRAMs and 0.73 ns for R0, since the upper levels are long wires
  whose delay the tap then pays in full;
- a branch of its own from the ``clk`` pin with ``sg13g2_buf_8`` cells
  every 400 um gave 0.02 to 0.43 ns, and with ``sg13g2_buf_16`` cells
  every 1,200 um 0.37 to 0.59 ns.

The flow takes the second way. The 1024x64 clock pins are taken off the
clock before the tree is built, a root buffer beside the ``clk`` pin
drives one chain for each SRAM, buffers in front of the register tree's
root would be added where the least lead stays under the aim, and each
SRAM is then trimmed with small buffers in series at its pin.

In run 11 the tree stage set the leads at 0.60 to 0.69 ns on placement
estimates, with two buffers in front of the register tree. Run 12 added a
trim on the global routes and on the routing stage's extraction, and
took the flow's aim down to 0.32 ns on a reading of run 11 that the
shared names had spoiled (section 1). Its own clock check read 0.26 to
0.35 ns, and sign-off's extraction 0.30 to 0.39 ns, under the 0.55 ns
bound. Run 13 aims at the specification's 0.6 ns again. The routing
stage then reads 0.58 to 0.66 ns and sign-off 0.62 to 0.70 ns, so the
flow's own reading is within 0.04 ns of sign-off's.

.. table:: SRAM lead at the slow corner with the setup derates, sign-off's parasitics, run 13

   ================================  ==========  ==============  ========
   SRAM                              Pin, late   Registers,      Lead ns
                                     ns          earliest ns
   ================================  ==========  ==============  ========
   ``g_replica[0].u_sram_r``         0.952       1.629           0.676
   ``g_replica[1].u_sram_r``         0.912       1.582           0.670
   ``g_replica[2].u_sram_r``         0.969       1.619           0.650
   ``g_snapshot[0].u_sram_s``        0.977       1.631           0.654
   ``g_snapshot[1].u_sram_s``        0.914       1.613           0.699
   ``g_snapshot[2].u_sram_s``        1.003       1.618           0.616
   ================================  ==========  ==============  ========

Every clock gate's gating check is reported after the tree
(``reports/cts_gating.rpt``). The worst enable kept 1.40 ns at placement
parasitics in run 13 and 1.90 ns at sign-off, so no gate was moved
(Design review, SG6).

4. Paths by class
=================

The worst setup path of each class at the slow corner is given below,
before (the trial placement, ideal clocks and estimated wires) and after
(run 13, sign-off's parasitics and propagated clocks).

.. table:: Worst setup slack by class (ns)

   ================================  ========  ========  ========
   Class                             Run 10    Run 11    Run 13
   ================================  ========  ========  ========
   1024x64 SRAM reads                -0.164    --        +0.446
   512x32 SRAM read (L)              +0.767    +0.730    +0.721
   256x32 SRAM reads (VA, VB)        +2.094    +2.026    +2.033
   Multiply stage                    -0.002    +0.407    +0.369
   Accumulate add                    +0.570    +0.541    +0.569
   AES column step                   +0.285    +0.428    +0.447
   AES key schedule                  +1.124    +1.245    +1.250
   Clock gate enables                --        +1.951    +1.902
   ``clk`` inputs                    --        +0.606    +0.610
   ``clk`` outputs                   --        +1.214    +1.208
   ================================  ========  ========  ========

Run 11's SRAM reads are left out, since their launch clock ran on chain
nets without parasitics. The SRAM reads met once the lead stood. The
multiplier and AES classes were met by the placement and post-tree repair
stages without a change of their own, and the clock gate enables keep
1.9 ns. The worst path of run 13 is a multiply path::

   u_verifier.u_mont_mul.operand_a[6] -> u_verifier.u_mont_mul.product[39]   slack +0.369

The results and ``res_ready`` keep their 2.845 ns inside the block with
1.21 ns and 0.61 ns to spare.

Hold at the fast corner is worst at the ``msg_data`` inputs, +0.125 ns,
and at the SRAM inputs, +0.129 ns into ``A_DIN[0]`` of VA. The 1024x64
reads keep 2.12 ns over their hold requirement with the lead in.

5. Picture
==========

The routed layout of run 13 is drawn by unit in
``doc/figures/layout_fast.png`` (``make fast``). The 29 cells of the SRAM
clock branches are ringed: the root below the ``clk`` pin, the chains
down the middle of the north band and the macro gaps, and the last
buffers at the SRAMs' pin edges.

6. Sign-off
===========

``signoff run signoff/kirkwall_auth_fast.toml --record -j 10`` on commit
cbed07c, with run 13's layout, gave::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  frozen       4 of 4 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed, 2266 s
   figures: ... power_mw=28.72 period_ns=8.145 setup_slack_ns=0.36861 hold_slack_ns=0.11581 ...
   SIGNOFF PASS kirkwall_auth_fast: 30 passed; not applicable: rebuilt, levels, faults, record

Its figures went into ``runs/signoff.csv``. The run took 57 minutes with
ten threads. A first run on commit a336c8e was stopped during its DRC,
once run 12's leads were found under the bound. The sign-off's clock
figures are a mean ``clk`` arrival of 1.743 ns at the slow corner, 0.195 ns
of skew and 64 ps of clock slew at the typical corner.

The static drop is 0.078% on VDD and 0.061% on VSS at the chip grid's
crossings, against 0.024% and 0.021% in ECO C. The worst place on both
rails is beside the ``clk`` pin, where the SRAM branches' root and the
first buffer of each chain stand in one row, and the workload's power is
28.7 mW against ECO C's 23.6 mW.

The release bar, ``signoff run signoff/kirkwall_auth_fast.toml --release``
on commit 170a09c with the same layout, passed and compared the run's
figures with the recorded ones::

   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS kirkwall_auth_fast: 31 passed; not applicable: rebuilt, levels, faults

Release 1.3 ran both again on commit 109ec84 with the same layout, the
recorded run (SIGNOFF PASS, 30 passed, the same figures) and the release
bar (SIGNOFF PASS, 31 passed), among the five configurations' runs (Sign-off
runs, sections 10 and 11).

The project's own checks passed on the same layout (``make
fast-own-checks``)::

   PASS  scan_shift  8 chains, 6090 flops, lengths 90 to 858, 65 to 833 bits out of each chain as shifted in
   PASS  clock_insertion  register insertion 1.889 ns (func slow), register skew 0.198 ns (func slow), other SRAMs lead 0.105 ns, window SRAMs lead 0.564 to 0.652 ns (window 0.55 to 1.0 ns), 6 views
   N/A   clock_slew  the SDC sets no set_max_transition -clock_path in any of 6 views
   PASS  outline  utilization 46.15% (target 46, at most 46.5), aspect 1.4929 (target 1.5), die 2872.32 x 1924.02 um, macros 1762374 um2, cells 740382 um2, core 5422926 um2
   PASS  topmetal2  0 shapes on TopMetal2 (layer 134), 0 TM2.bR pairs, in kirkwall_auth

The three four-state runs passed as well. The own clock check reads the
leads on its own extraction and the kit's timing views, 0.04 to 0.05 ns
below sign-off's reading. Each of the own checks and the new ones of the
grade (the lead window, the utilization bound, the drop-in comparison)
failed on its bad input (``make fast-own-faults``), among them::

   PASS  fault clock_late_sram  FAIL  clock_insertion  lead of 1 SRAM outside 0.55 to 1.0 ns, worst g_replica[0].u_sram_r.u_macro -3.989 ns at func slow
   PASS  fault outline_over_bound  FAIL  outline  utilization 47.00% over 46.5%
   PASS  fault floorplan_over_bound  FAIL  outline 2852 x 1901 um, utilization 47.0%: 1, such as utilization 47.0% outside 43 to 46.5%
   PASS  fault dropin_pin_moved  FAIL  dropin  1 difference, first: signal pin clk differs in shapes

``make fast-dropin`` found the die, the 217 signal pins, both supply pins
and the 3,610 feed points equal to ECO C's in the DEF and the hand-off LEF,
with the antenna figures of 116 pins differing. ``make
fast-antenna-strict`` found no marker. ``make fast-density`` gives the kit's
density markers of an unfilled block, as for the other configurations
(Density and antennas, section 3). On run 12's layout it gave 145
markers in 13 rules, against ECO C's 147, and no maximum was exceeded. ``make fast-equivalence`` proved the
placed netlist equal to ECO C's RTL, and ``make fast-handoff`` read all
six views of the grade back in isolation.

7. Layout run 14, spare cells
=============================

Run 14 lays the grade out again with the spare cells of specification
section 14.6, on commit bc974ac, and replaces run 13 as the grade's
released layout. Run 13 stays reproducible from its own commit (cbed07c,
release 1.3). The synthesis, floorplan, placement and clock tree of run 13
are unchanged, and ``make fast`` adds one stage after the tree
(``flow/spares.tcl``, ``build/fast/flow/4_2_spares.odb``). It places 48
clusters in free space by a greedy cover and ties their inputs::

   spares: 48 clusters, 30 over every cell, 17 more for u_control u_regs u_snapshot u_results and 1 for regions without one
   spares: 18 cells and 7 tie cells a cluster, for 43 low and 3 high inputs
   spares: cells within 32.1 um of their cluster's centre
   spares: 1200 cells, 16373 um2, 0.302% of the core

The spare check (``make fast`` and ``make check-spares``) counts them by
kind in each region and measures the reach on the routed DEF::

   PASS  spares of 14 kinds in 6 regions
     north band            24427 cells, spares 44/44/44/22/22/22/22/22/44/22/22/22/22/22
     lane band             15503 cells, spares 42/42/42/21/21/21/21/21/42/21/21/21/21/21
     replica channel 1       549 cells, spares 2/2/2/1/1/1/1/1/2/1/1/1/1/1
     replica channel 2       560 cells, spares 2/2/2/1/1/1/1/1/2/1/1/1/1/1
     snapshot channel 1      469 cells, spares 4/4/4/2/2/2/2/2/4/2/2/2/2/2
     snapshot channel 2       42 cells, spares 2/2/2/1/1/1/1/1/2/1/1/1/1/1
   PASS  reach of every cell within 450 um: farthest 408 um
   PASS  reach of u_control, u_regs, u_snapshot, u_results within 225 um: farthest 186 um

The cover alone left replica channel 1 without a cluster, since clusters in
the bands reached its cells, so every region of cells without a cluster
gets one at its cells' middle. With a cluster taken out of snapshot
channel 2 the check fails (``make fast-fault-spares``)::

   PASS  fault spares_cluster_out  FAIL  spares of 14 kinds in 6 regions: 14, such as no inv in the snapshot channel 2, ...

Three tries led to the run. The first placed the clusters before the
tree: with the tied spare flops in the placement the tree builder made
1,873 clock buffers in place of 1,113 and 13 levels in place of 10, and
the utilization came out at 46.49%. A tree built on the same placement
with the spare flops taken out had 1,147 buffers, so the stage moved
behind the tree. The first tie plan held every input of a cluster on one
tie cell each way, about 40 loads against the fanout limit of 8, and was
replaced by tie cells of at most eight inputs. The second try (commit
f401eda) passed the floorplan and spare checks, but the own clock check
read two SRAM leads under the window::

   FAIL  clock_insertion  lead of 2 SRAMs outside 0.55 to 1.0 ns, worst g_replica[1].u_sram_r.u_macro 0.512 ns at shift slow

The global-route stage had trimmed R1 and S1 from 0.723 and 0.736 ns to
0.621 and 0.617 ns, and the routed and extracted lead came out about
0.11 ns below the global-route figure. The first chain buffers now stand
a twentieth of the way out from the root (below), which lengthens the
root's wires, and run 13 had needed no trim there but for S2. The stage
now trims only down to 0.1 ns above the aim, so no SRAM was trimmed at
global route in run 14.

.. table:: SRAM lead in run 14 at the slow corner, ns

   ================================  ===========  ==========  ==========
   SRAM                              Global       Routing     Own clock
                                     route        stage       check
   ================================  ===========  ==========  ==========
   ``g_replica[0].u_sram_r``         0.700        0.647       0.627
   ``g_replica[1].u_sram_r``         0.723        0.664       0.612
   ``g_replica[2].u_sram_r``         0.670        0.617       0.610
   ``g_snapshot[0].u_sram_s``        0.704        0.655       0.621
   ``g_snapshot[1].u_sram_s``        0.736        0.686       0.668
   ``g_snapshot[2].u_sram_s``        0.660        0.613       0.592
   ================================  ===========  ==========  ==========

The root of the SRAM branches and the first buffer of each of the six
chains stood in one row beside the ``clk`` pin in run 13, where both
rails' worst drop was. The first buffers now stand a twentieth of the
way from the root to their SRAM, 52 to 131 um from the root, and the tree
stage needed one buffer in front of the register tree instead of two.

.. table:: Run 13 and run 14

   ==============================  ==============  ==============
   Figure                          Run 13          Run 14
   ==============================  ==============  ==============
   Cells (spares and ties)         0               1,200
   Utilization, own check          46.15%          46.43%
   Setup, routing stage, ns        +0.37           +0.45
   Hold, routing stage, ns         +0.12           +0.14
   Register insertion, slow, ns    1.889           1.795
   Register skew, slow, ns         0.198           0.199
   1024x64 SRAM lead, ns           0.564 - 0.652   0.592 - 0.668
   Antenna, DRC (flow)             0, 0            0, 0
   ==============================  ==============  ==============

The own checks passed on run 14 (``make fast-own-checks``)::

   PASS  scan_shift  8 chains, 6090 flops, lengths 90 to 858, 65 to 833 bits out of each chain as shifted in, 96 tied spare flops off the chains
   PASS  clock_insertion  register insertion 1.795 ns (func slow), register skew 0.199 ns (func slow), other SRAMs lead 0.108 ns, window SRAMs lead 0.592 to 0.668 ns (window 0.55 to 1.0 ns), 6 views
   PASS  outline  utilization 46.43% (target 46, at most 46.5), aspect 1.4929 (target 1.5), die 2872.32 x 1924.02 um, macros 1762374 um2, cells 755638 um2, core 5422926 um2
   PASS  topmetal2  0 shapes on TopMetal2 (layer 134), 0 TM2.bR pairs, in kirkwall_auth

The three four-state runs passed. The floorplan check and the own scan
check count a scan flop whose clock pin a tie cell holds as a spare, off
every chain. The drop-in comparison with ECO C's DEF and hand-off LEF
passed (``make fast-dropin``)::

   PASS  dropin  die 2872.32 x 1924.02 um, 217 signal pins, 2 supply pins, 3610 feed points, LEF 219 pins, equal to the reference; antenna figures differ on 110 pins

``make fast-antenna-strict`` found no marker, and ``make fast-density``
gives 145 markers in 13 rules, the same as run 12, since
the block carries no fill (Density and antennas, section 3). ``make
fast-handoff`` wrote the 16 views and read all six back in isolation,
with the worst model port slacks 0.748 ns of setup on the results at the
slow corner and 0.138 ns of hold on the APB at the fast corner. A fresh clone of bc974ac with an empty build folder rebuilt
run 14's final DEF (6f501d8f) and the four 102.3 MHz layouts unchanged
(3c40032e, b2cb177c, 56b33616, 880fd6ba).

``signoff run signoff/kirkwall_auth_fast.toml --record -j 10`` on commit
bc974ac, with run 14's layout, gave::

   PASS  frozen       4 of 4 items passed, 363 s
   PASS  clocks       16 of 16 items passed, 994 s
   PASS  ir           2 of 2 items passed, 2019 s
   PASS  drc          3 of 3 items passed, 2563 s
   figures: ... power_mw=28.685 period_ns=8.145 setup_slack_ns=0.4385 hold_slack_ns=0.11716 ...
   SIGNOFF PASS kirkwall_auth_fast: 30 passed; not applicable: rebuilt, levels, faults, record

The run took 43 minutes with ten threads and wrote its figures to
``runs/signoff.csv`` in place of run 13's. Setup slack rose from +0.369 to
+0.439 ns, and hold is +0.117 ns at the fast corner. The static drop fell
from 0.078% to 0.064% on VDD and from 0.061% to 0.048% on VSS, and its worst
place is now the first buffer of R2's chain (``replica2_clock_buffer0``, at
1464.7, 1852.7 um), 71 um below the ``clk`` pin, instead of the row beside
it. Sign-off's mean ``clk`` arrival is 1.648 ns at the slow corner, one
root buffer earlier than run 13's 1.743 ns, with 0.188 ns of skew and
64 ps of clock slew.

.. table:: Sign-off of run 13 and run 14

   ==============================  ==============  ==============
   Figure                          Run 13          Run 14
   ==============================  ==============  ==============
   Setup slack, slow corner, ns    +0.369          +0.439
   Hold slack, fast corner, ns     +0.116          +0.117
   Power on the workload, mW       28.72           28.69
   Static drop VDD, VSS            0.078%, 0.061%  0.064%, 0.048%
   Mean ``clk`` arrival, slow, ns  1.743           1.648
   Cell area, um2                  740,382         755,638
   ==============================  ==============  ==============

During the run the machine's used memory peaked at 23.4 GB of 47 GB, with
the ten threads of the sign-off, the CI run and the own checks beside it.
A second whole sign-off would need about as much again and another ten
threads on the 15 cores, so the release keeps running them one at a time.

8. Layout run 20, fixed RTL
===========================

Layout run 20 lays the grade out again on the RTL with the SRAM request
registers and the sample pulse rule, on ECO C's die of layout run 18,
and replaces run 14. Its utilization is 46.49% under the 46.5% cap, with
44 spare clusters from the same cover, and its failed tries (a core sized
from the new netlist, a spare across a region's edge) and their fixes are
recorded with the other configurations' runs (Core reset fix, layout runs
16 to 21). Run 14 stays reproducible from commit 58cec1f.
