.. ===========================================================================
.. fast_trial.rst  122.76 MHz speed grade: trial placement
.. ===========================================================================

==========================================
122.76 MHz speed grade, trial placement
==========================================

1. Build
========

The speed grade is ECO C's function with ``clk`` at 8.145 ns instead of
9.775 ns. Its functional constraints differ from those of the 102.3 MHz
grade in the ``clk`` period and in the settling bound of the APB request's
held address and data. This run is a trial for the speed grade's timing
plan and stops after placement.

``make fast-place THREADS=4`` was run on commit df4bed2, with
``flow/fast.mk`` and the speed grade's constraints added. It reads ECO C's
RTL from ``build/eco_c/src``, the frozen sources with both ECO patches
that ``make eco-c-source`` writes, and runs the base's stages from
synthesis to placement on them in ``build/fast``. The placement picture
and the floorplan check follow. Every stage read the speed grade's
constraints, and no layout script was changed. The whole run took 89 s.
The floorplan check passed::

   PASS  outline 2849 x 1901 um, utilization 45.2%
   PASS  scan chains of 857/857/857/857/857/857/858/90 flops
   floorplan check: all passed

The floorplan script sizes the core from the netlist, so the outline is
not exactly that of the 102.3 MHz grade. The core is 2.88 um (six sites)
narrower, the macro gaps are 1.5 um narrower and Row B stands 3.8 um
higher. The die of 5.521 mm2 stays within the speed grade's goal of 5.49
to 5.61 mm2.

The following table compares the trial with ECO C's synthesis at 9.775 ns,
which reads the same RTL, and with the base's placed database.

.. table:: Synthesis and placement, trial against the 102.3 MHz grade

   ================================  ==================  ==================
   Figure                            Trial, 8.145 ns     102.3 MHz grade
   ================================  ==================  ==================
   Cells after synthesis             32,723              33,029 (ECO C)
   Registers                         6,090               6,090 (ECO C)
   Synthesized area, with SRAMs      2,316,496 um2       2,320,206 um2
                                                         (ECO C)
   Netlist cell area                 554,267 um2         558,779 um2
   Core                              2,849.28 x          2,852.16 x
                                     1,901.34 um         1,901.34 um
   Die                               5.521 mm2           5.526 mm2
   Cells after placement             38,078              39,327
   Placed cell area                  684,341 um2         687,171 um2
   Utilization                       45.16%              45.17%
   ================================  ==================  ==================

2. Timing at placement
======================

Timing was read from ``build/fast/flow/3_3_place.odb`` at the slow corner
with ideal clocks, 5% OCV, the SDC's uncertainty and placement
parasitics. The base's placed database was read in the same way with the
102.3 MHz constraints. The flow's placement report gives the same worst
slack (-0.164 ns) and total (-61.091 ns), after timing repair had given up
on the SRAM reads (tool log lines in the build tools' notes).

The slack of every path group is given below.

.. table:: Setup slack by path group (ns)

   ======================  ========  =========  =======  =========  =========  =========
   Group                   WNS       TNS        Failing  WNS        TNS        Failing
                           trial     trial      trial    102.3 MHz  102.3 MHz  102.3 MHz
   ======================  ========  =========  =======  =========  =========  =========
   ``clk``                 -0.164    -61.091    385      +1.426     0.000      0
   ``pclk``                +7.943    0.000      0        +8.305     0.000      0
   set_max_delay bounds    +3.223    0.000      0        +3.177     0.000      0
   recovery                +1.730    0.000      0        +2.577     0.000      0
   ======================  ========  =========  =======  =========  =========  =========

Of the 385 failing endpoints, 384 are the arrival registers of the six
1024x64 SRAMs, 64 for each at -0.162 to -0.164 ns. The other one is
``u_verifier.u_mont_mul.product[54]`` in the multiply stage, at -0.002 ns.

3. Worst paths by class
=======================

The worst path of each class is given below. The SRAM reads are the same
paths in both grades, so their slack falls by the 1.630 ns between the
periods. The logic paths were built faster for the shorter period and lose
less.

.. table:: Worst setup path by class (ns)

   ====================================  =========  =========  ========  ========
   Class                                 Arrival    Arrival    Slack     Slack
                                         trial      102.3 MHz  trial     102.3 MHz
   ====================================  =========  =========  ========  ========
   S0 to S2, R0 to R2 read (1024x64)     7.671      7.670      -0.164    +1.467
   L read (512x32)                       6.740      6.738      +0.767    +2.399
   VA and VB read (256x32)               5.414      5.415      +2.094    +3.722
   Accumulate, into its registers        6.911      7.334      +0.570    +1.784
   Accumulate, from the product          5.705      6.458      +1.776    +2.660
   Multiply stage                        7.479      7.677      -0.002    +1.426
   AES column step                       7.203      7.654      +0.285    +1.463
   AES key schedule                      6.362      6.299      +1.124    +2.815
   ====================================  =========  =========  ========  ========

3.1 SRAM reads
--------------

Each read is one arc of the macro into a scan flop within 60 um of its pin
edge. The macro's clock to output, 7.30 ns at a clock slew of zero and
13 fF, becomes 7.669 ns with the late derate. The capture flop needs
0.338 ns of setup, which leaves 7.507 ns of the 8.145 ns period after the
0.3 ns uncertainty, so the read misses by 0.163 ns whatever the placement.
The worst one is that of R1::

   g_replica[1].u_sram_r.u_macro/A_CLK -> g_replica[1].u_sram_r.rdata_arrival[45]
     7.670 A_DOUT[45] (RM_IHPSG13_1P_1024x64_c2_bm_bist)  0.001 wire to D
     uncertainty -0.300  setup -0.338  arrival 7.671  required 7.507  slack -0.164

In the 102.3 MHz grade the same read has +1.467 ns at placement and
+1.367 ns at sign-off (Sign-off runs, section 2), where it is the worst
path (Eight-lane derivative, layout run 8, section 2). If the clock tree
costs the speed grade as much, the read will stand at about -0.26 ns.
This figure is an estimate.

3.2 Multiplier accumulate stage
-------------------------------

The worst accumulate path starts at the stage's word index, which selects
the running word and whether the carry is added, and ends in the carry
register. From the product register itself the worst path has +1.776 ns.
The stage delays, in ns, are::

   u_verifier.u_mont_mul.accumulate_word[0] -> u_verifier.u_mont_mul.carry[31], slack +0.570
     0.400 sdfrbpq_1  0.149 inv_1     0.252 and3_1    0.108 inv_4     0.161 inv_2     0.236 nand2b_1
     0.314 nand3_1    0.305 inv_1     0.629 a221oi_1  0.224 nor2_1    0.199 a21oi_1   0.176 a21oi_1
     0.283 o21ai_1    0.269 o21ai_1   0.382 o21ai_1   0.253 a21oi_2   0.157 nor2_1    0.269 a21o_2
     0.294 a21o_2     0.171 a21oi_2   0.227 o21ai_1   0.255 a21oi_1   0.225 a21oi_1   0.186 a21oi_1
     0.257 a21o_1     0.164 nor2_1    0.183 xnor2_1   0.105 nand2_1   0.079 o21ai_1
     uncertainty -0.300  setup -0.364  arrival 6.911  slack +0.570

At 102.3 MHz the same class ends in ``carry[32]`` through a ripple of 19
alternating ``nand2`` and ``nor2b`` cells, with 7.334 ns of arrival. At
8.145 ns synthesis chose a prefix form of ``a21oi`` and ``o21ai`` cells.

3.3 Multiply stage
------------------

The 32 x 32 multiply into the product register is the one logic path that
fails. It runs through 31 gates::

   u_verifier.u_mont_mul.operand_a[3] -> u_verifier.u_mont_mul.product[54], slack -0.002
     0.396 sdfrbpq_1  0.231 o21ai_1   0.163 a21oi_2   0.167 and2_1    0.179 o21ai_1   0.264 and2_2
     0.554 nand2b_1   0.467 buf_2     0.652 o21ai_1   0.321 nand2_1   0.153 o21ai_1   0.237 xnor2_1
     0.240 o21ai_1    0.150 nand2b_1  0.221 a21o_1    0.146 nor2_1    0.127 a21oi_1   0.216 o21ai_1
     0.257 and3_1     0.139 nand2b_1  0.197 xor2_1    0.098 nor2_1    0.201 nand2b_1  0.199 nor2_1
     0.231 and2_1     0.220 and2_2    0.180 and2_1    0.197 nor2b_1   0.150 nand2_1   0.201 a21oi_1
     0.157 o21ai_1    0.169 xnor2_1
     uncertainty -0.300  setup -0.368  arrival 7.479  slack -0.002

The slowest stages are a ``nand2b_1`` (0.554 ns), the fanout buffer after
it (0.467 ns) and the ``o21ai_1`` that follows (0.652 ns). In the
102.3 MHz grade this path is the worst of the placement, at +1.426 ns.

3.4 AES column step
-------------------

The worst column step starts at the step counter, whose bit 1 selects
row 2's byte for ShiftRows. The path then passes the S-box, MixColumns,
the final-round select, the round key XOR and the load select::

   u_marker_gen.step[1] -> u_marker_gen.state[3][12], slack +0.285
     0.401 sdfrbpq_2  0.353 and2_2    0.131 nor2b_1   0.353 a21o_2    0.277 xnor2_1   0.333 xnor2_1
     0.185 nor2_1     0.362 a21oi_1   0.299 xor2_1    0.197 xnor2_1   0.323 xnor2_1   0.295 nor2b_1
     0.138 nor2_1     0.322 a21o_1    0.163 nor2_1    0.190 xnor2_1   0.227 xnor2_1   0.327 xnor2_1
     0.630 xnor2_1    0.538 xnor2_1   0.344 xnor2_1   0.240 xnor2_1   0.205 a22oi_1   0.226 xnor2_1
     0.145 o21ai_1
     uncertainty -0.300  setup -0.356  arrival 7.203  slack +0.285

At 102.3 MHz the worst column step starts at ``state[0][28]``, runs
through 29 gates and arrives at 7.654 ns. The key schedule's own S-box
path has +1.124 ns in the trial.

4. SRAM timing from the Liberty
===============================

The macros' figures at the slow corner are read from the Liberty that the
flow reads, at a clock slew of 0.1072 ns, a data slew of 0.1072 ns and a
load of 10 fF, which are points of the tables. The address setup holds
for a read or a write with the memory enabled.

.. table:: SRAM clock to output and setup, slow corner (ns, rise and fall)

   =====================================  ===============  ===============  ===============
   Macro                                  Clock to         Setup            Setup
                                          ``A_DOUT``       ``A_ADDR``       ``A_DIN``
   =====================================  ===============  ===============  ===============
   ``RM_IHPSG13_1P_1024x64_c2_bm_bist``   7.346, 7.231     -0.733, -0.597   -0.875, -0.767
   ``RM_IHPSG13_1P_512x32_c2_bm_bist``    6.447, 6.331     -0.733, -0.597   -0.734, -0.683
   ``RM_IHPSG13_1P_256x32_c2_bm_bist``    5.193, 5.077     -0.733, -0.597   -0.736, -0.685
   =====================================  ===============  ===============  ===============

Only the 1024x64 read does not fit the 8.145 ns period. At this clock
slew its clock to output, derated by 5%, takes 7.71 ns of the 7.845 ns
left after the uncertainty, and the capture flop's setup of 0.338 ns does
not fit in the rest. The address and data setups are negative, and the
paths into the macros keep at least +4.452 ns in the trial (``A_DIN`` of
R0).

5. Not done
===========

No clock tree, routing or sign-off was run, so hold, skew, clock slew,
extracted timing, IR drop under the workload, DRC and LVS are not known
for the speed grade. The hold slack of -0.518 ns at placement has no
meaning before the clock tree. The unit benches and equivalence were not
run on the trial netlist. The figures of section 3 rest on ideal clocks
and placement parasitics.
