.. ===========================================================================
.. signoff.rst  Whole sign-off runs of every configuration
.. ===========================================================================

=============
Sign-off runs
=============

1. Run 1, layout of run 4 with the back end of run 5
====================================================

The first whole run (``signoff run signoff/kirkwall_auth.toml``) passed
timing, layout, DRC, LVS, power and function, and failed five checks::

   FAIL  structure    4 of 6 items passed
         fail constant_output: ... res_tag[4]
         fail unread_input: ... paddr[0], paddr[1], penable
   FAIL  crossings    3 of 5 items passed
         fail unlisted/func: 139 crossings with no [[crossing]] entry
   FAIL  sdc          17 of 21 items passed
         fail input_delay/func: scan_in[0] ... no [[timing.port]] gives input_ns
   FAIL  rtl          5 of 6 items passed
         fail registers: 504 of 6068 registers' next states differ from the RTL:
         g_lane[0].u_lane.marked_i[10] ...
         note: 24 registers of the final netlist have no partner:
         g_lane[0].u_lane.term_i[0][4] ...

The structure, crossing and scan budget items were missing entries of the
configuration: bit 3 of the lane number is constant with six lanes, the APB
byte offset and ``penable`` are not read by design, and the bridge's
request, acknowledge, hold registers and the core reset state had no
[[crossing]] entry. They were added with their reasons.

The RTL check paired the lane's term registers, declared ``[4:1]``, with
netlist bits numbered from 0, so every accumulator behind them seemed to
differ. The registers were declared ``[3:0]`` with the same values, the
lane unit bench passed again, and the block was rebuilt (run 5). The
``record`` check failed because runs/signoff.csv did not exist yet.

2. Run 2, layout of run 5
=========================

Run 2 was made with ``--record`` on the layout of run 5.

.. table:: Figures before and after

   ===========================  =========  =========
   Figure                       Run 1      Run 2
   ===========================  =========  =========
   Failed checks                5          0
   Setup slack, slow (ns)       +1.367     +1.367
   Hold slack, fast (ns)        +0.098     +0.098
   Clock latency, clk (ns)      1.621      1.621
   Clock skew, clk (ns)         0.187      0.187
   Power, workload (mW)         23.6       23.6
   IR drop (%)                  0.024      0.024
   ===========================  =========  =========

Run 2 passed every check::

   PASS  rtl          7 of 7 items passed, 607 s
   PASS  drc          3 of 3 items passed, 2195 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kirkwall_auth: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The figures equal those of run 1, because renumbering the term registers
changed no logic. The project's own checks passed on the same layout::

   PASS  scan_shift  8 chains, 6073 flops, lengths 90 to 855
   PASS  xcheck_netlist_random  2978 samples over 2000 clk cycles after release
   PASS  clock_insertion  insertion 1.810 ns (func slow), skew 0.363 ns (func slow), SRAM lead 0.249 ns, 6 views
   N/A   clock_slew  the SDC sets no set_max_transition -clock_path in any of 6 views
   PASS  outline  utilization 46.21% (target 46), aspect 1.4929 (target 1.5)
   PASS  topmetal2  0 shapes on TopMetal2 (layer 134), 0 TM2.bR pairs

The own clock check counts every register and SRAM clock pin as a sink and
reads 0.363 ns of skew, against the sign-off command's 0.187 ns; both are
under 0.6 ns. A rebuild of the layout from an empty build folder at commit
e5aa946 gave the same final DEF.

3. Run 3, the same layout with the strengthened bench
=====================================================

Run 3 (``--record``) followed the tests that answer the surviving mutants
(RTL freeze of the base revision, section 2): ``MODMUL_CYCLES`` checked
exactly, the capture sweep and the exact latency at six lanes. The RTL and
the layout did not change, and the layout rebuilt by ``make handoff`` from
the frozen sources gave the same figures, so runs/signoff.csv came out
unchanged. Run 3 passed every check::

   PASS  bench        12 of 12 items passed, 166 s
         note: the runs took 45 s in all; over 40 s makes gatesim and mutants slow
   PASS  gatesim      16 of 16 items passed, 1339 s
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS kirkwall_auth: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The bench took 45 s on a loaded machine against about 34 s alone. The
mutant figures of run 3 are 26 of 30 and 18 of 20, against 26 of 30 and 16
of 20 in run 2.

4. Release runs
===============

Release 1.0 (commit 7699914) was built by ``make release`` from a clean
checkout with an empty build folder and 12 threads. It rebuilt the base
layout to the final DEF of layout run 5 (SHA-256 prefix 3c40032e), and the
ECO script gave layout run 7. Each revision's whole
sign-off ran with ``--record`` and passed:

.. code-block:: text

   signoff run signoff/kirkwall_auth.toml -j 12 --record
   PASS  drc          3 of 3 items passed, 3046 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kirkwall_auth: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   signoff run signoff/kirkwall_auth_eco.toml -j 12 --record
   PASS  frozen       7 of 7 items passed, 230 s
   PASS  ir           2 of 2 items passed, 1574 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS kirkwall_auth_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The base figures equal those of run 3 but for the IR drop, which is now
fed at the chip grid's 1,805 crossings per net (Static IR drop at the
chip's feed points). The ECO revision's figures come from layout run 7.

.. table:: Figures of the release's recorded runs

   ===============================  ==============  ==============
   Figure                           Base            ECO
   ===============================  ==============  ==============
   Setup slack, slow (ns)           +1.367          +1.366
   Hold slack, fast (ns)            +0.098          +0.098
   Clock latency, ``clk`` (ns)      1.621           1.622
   Clock skew, ``clk`` (ns)         0.187           0.187
   Skew at the ``clk`` ports (ns)   0.069           0.070
   Power, workload (mW)             23.62           23.57
   IR drop, VDD (mV, %)             0.286, 0.0238   0.286, 0.0238
   IR drop, VSS (mV, %)             0.258, 0.0215   0.257, 0.0214
   Die area (mm2)                   5.526           5.526
   Utilization                      46.21%          46.24%
   Registers                        6,073           6,083
   Instances added, moved                           90, 0
   Lines, branches covered          99.0, 99.1%     99.0, 99.1%
   Mutants, whole design            26 of 30        26 of 30
   Mutants, control logic           18 of 20        17 of 20
   ===============================  ==============  ==============

The ECO draw's seven survivors are the base's six and the marker
generator's ``!req`` at line 68, each caught by a unit bench
(Kirkwall-AUTH verification, section 3). The release bars that followed
are in section 5.

5. Release bars
===============

``signoff run --release`` then ran on both configurations, each in a run
of its own after the recorded one, and compared the figures with the
record:

.. code-block:: text

   signoff run signoff/kirkwall_auth.toml -j 10 --release --out build/signoff/kirkwall_auth.release
   PASS  drc          3 of 3 items passed, 919 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS kirkwall_auth: 30 passed; not applicable: frozen, rebuilt, levels, faults

   signoff run signoff/kirkwall_auth_eco.toml -j 12 --release --out build/signoff/kirkwall_auth_eco.release
   PASS  drc          3 of 3 items passed, 794 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS kirkwall_auth_eco: 31 passed; not applicable: rebuilt, levels, faults

The release bars' DRC left the kit's extra rules out, as the note says.
The recorded runs of section 4 had run them on the same GDS files with no
marker. No run of either kind checked metal or active density.

6. Release 1.1 runs
===================

Release 1.1 (commit 1c74d9a) was built from a clean checkout with an empty
build folder and 12 threads (Release 1.0 and 1.1, section 6). It rebuilt
the base layout to the final DEF of layout run 5 (SHA-256 prefix
3c40032e), the ECO layout to that of run 7 (b2cb177c) and the derivative
to that of layout run 8 (880fd6ba). Each configuration's whole sign-off
ran with ``--record``, one after the other, and passed:

.. code-block:: text

   signoff run signoff/kirkwall_auth.toml -j 12 --record
   PASS  drc          3 of 3 items passed, 2468 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kirkwall_auth: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   signoff run signoff/kirkwall_auth_eco.toml -j 12 --record
   PASS  frozen       7 of 7 items passed, 272 s
   PASS  drc          3 of 3 items passed, 2490 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS kirkwall_auth_eco: 30 passed; not applicable: rebuilt, levels, faults, record

   signoff run signoff/kirkwall_auth_lanes8.toml -j 12 --record
   PASS  bench        12 of 12 items passed, 382 s
   PASS  drc          3 of 3 items passed, 2855 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS kirkwall_auth_lanes8: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The derivative's goals include the sustained run with eight lanes
(``bench_lanes`` 8, from the ``ID`` register) and its die area band::

   goals bench_lanes/min | 8 (at least 8)
   goals bench_lanes/max | 8 (at most 8)
   goals die_area_um2/min | 5.7628e+06 (at least 5.64e+06)
   goals die_area_um2/max | 5.7628e+06 (at most 5.88e+06)

The base and ECO figures equal those of release 1.0 (section 4), and the
derivative's those of its sign-off run 1 (Eight-lane derivative, layout
run 8). Each run now also records the bench's lane count.

.. table:: Figures of the release's recorded runs

   ===============================  ==============  ==============  ==============
   Figure                           Base            ECO             Eight lanes
   ===============================  ==============  ==============  ==============
   Lanes in the workload            6               6               8
   Setup slack, slow (ns)           +1.367          +1.366          +1.254
   Hold slack, fast (ns)            +0.098          +0.098          +0.099
   Clock latency, ``clk`` (ns)      1.621           1.622           1.460
   Clock skew, ``clk`` (ns)         0.187           0.187           0.204
   Power, workload (mW)             23.62           23.57           26.47
   IR drop, VDD (mV, %)             0.286, 0.0238   0.286, 0.0238   0.221, 0.0184
   IR drop, VSS (mV, %)             0.258, 0.0215   0.257, 0.0214   0.249, 0.0208
   Die area (mm2)                   5.526           5.526           5.763
   Utilization                      46.21%          46.24%          46.13%
   Registers                        6,073           6,083           7,105
   Lines, branches covered          99.0, 99.1%     99.0, 99.1%     99.0, 99.1%
   Mutants, whole design            26 of 30        26 of 30        26 of 30
   Mutants, control logic           18 of 20        17 of 20        17 of 20
   ===============================  ==============  ==============  ==============

The derivative's seven survivors are the ECO draw's seven, each caught by a
unit bench, which CI now runs (Kirkwall-AUTH verification, sections 2 and
3).

7. Release 1.1 bars
===================

``signoff run --release`` then ran on each configuration in a run of its
own, after the three recorded runs, and compared the figures with the
record:

.. code-block:: text

   signoff run signoff/kirkwall_auth.toml -j 12 --release --out build/signoff/kirkwall_auth.release
   PASS  drc          3 of 3 items passed, 728 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS kirkwall_auth: 30 passed; not applicable: frozen, rebuilt, levels, faults

   signoff run signoff/kirkwall_auth_eco.toml -j 12 --release --out build/signoff/kirkwall_auth_eco.release
   PASS  drc          3 of 3 items passed, 791 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS kirkwall_auth_eco: 31 passed; not applicable: rebuilt, levels, faults

   signoff run signoff/kirkwall_auth_lanes8.toml -j 12 --release --out build/signoff/kirkwall_auth_lanes8.release
   PASS  drc          3 of 3 items passed, 1151 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS kirkwall_auth_lanes8: 30 passed; not applicable: frozen, rebuilt, levels, faults

As in release 1.0, the release bars' DRC ran 590 of the deck's rules and
left the kit's extra rules out, since the design has over 10,000 cells, and
did not check density. The recorded runs of section 6 ran all 862 rules on
the same GDS files with no marker.

8. Release 1.2 runs
===================

Release 1.2 (commit fff6d3a) was built by ``make release`` from a clean
checkout with an empty build folder (Releases 1.0 to 1.3, section 7).
It rebuilt the base, ECO, ECO C and derivative layouts to the final DEFs of
layout runs 5, 7, 9 and 8 (SHA-256 prefixes 3c40032e, b2cb177c, 56b33616
and 880fd6ba). Each configuration's whole sign-off ran with ``--record``,
one after the other, ECO C first, and passed:

.. code-block:: text

   signoff run signoff/kirkwall_auth_eco_c.toml -j 12 --record
   PASS  frozen       7 of 7 items passed, 193 s
   PASS  bench        13 of 13 items passed, 637 s
   PASS  mutants      2 of 2 items passed, 1353 s
   PASS  drc          3 of 3 items passed, 2906 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kirkwall_auth_eco_c: 30 passed; not applicable: rebuilt, levels, faults, record

   signoff run signoff/kirkwall_auth.toml -j 12 --record
   N/A   frozen       the configuration freezes nothing
   PASS  bench        12 of 12 items passed, 184 s
   PASS  mutants      2 of 2 items passed, 1110 s
   PASS  drc          3 of 3 items passed, 2732 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kirkwall_auth: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   signoff run signoff/kirkwall_auth_eco.toml -j 12 --record
   PASS  frozen       7 of 7 items passed, 226 s
   PASS  bench        12 of 12 items passed, 266 s
   PASS  mutants      2 of 2 items passed, 1298 s
   PASS  drc          3 of 3 items passed, 2909 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kirkwall_auth_eco: 30 passed; not applicable: rebuilt, levels, faults, record

   signoff run signoff/kirkwall_auth_lanes8.toml -j 12 --record
   N/A   frozen       the configuration freezes nothing
   PASS  bench        12 of 12 items passed, 305 s
   PASS  mutants      2 of 2 items passed, 1131 s
   PASS  drc          3 of 3 items passed, 3323 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kirkwall_auth_lanes8: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The base, ECO and derivative figures equal those of release 1.1 (section
6), and ECO C's equal the ECO revision's but for the registers and
utilization that its 31 cells add (ECO C, section 3).

.. table:: Figures of the release's recorded runs

   ===============================  ==============  ==============  ==============  ==============
   Figure                           Base            ECO             ECO C           Eight lanes
   ===============================  ==============  ==============  ==============  ==============
   Lanes in the workload            6               6               6               8
   Setup slack, slow (ns)           +1.367          +1.366          +1.366          +1.254
   Hold slack, fast (ns)            +0.098          +0.098          +0.098          +0.099
   Clock latency, ``clk`` (ns)      1.621           1.622           1.622           1.460
   Clock skew, ``clk`` (ns)         0.187           0.187           0.187           0.204
   Power, workload (mW)             23.62           23.57           23.57           26.47
   IR drop, VDD (mV, %)             0.286, 0.0238   0.286, 0.0238   0.286, 0.0238   0.221, 0.0184
   IR drop, VSS (mV, %)             0.258, 0.0215   0.257, 0.0214   0.257, 0.0214   0.249, 0.0208
   Die area (mm2)                   5.526           5.526           5.526           5.763
   Utilization                      46.21%          46.24%          46.26%          46.13%
   Registers                        6,073           6,083           6,090           7,105
   Lines, branches covered          99.0, 99.1%     99.0, 99.1%     99.0, 99.1%     99.0, 99.1%
   Mutants, whole design            26 of 30        26 of 30        26 of 30        26 of 30
   Mutants, control logic           18 of 20        17 of 20        18 of 20        17 of 20
   ===============================  ==============  ==============  ==============  ==============

The mutant draws leave the survivors of release 1.1, each caught by a unit
bench (Kirkwall-AUTH verification, section 3). ECO C's draw leaves six of
them and none in its own logic.

9. Release 1.2 bars
===================

``signoff run --release`` then ran on each of the four configurations,
each in a run of its own after the four recorded runs, and compared the
figures with the record. The derivative's bar ran when ``make release``
was started again in the next session (Releases 1.0 to 1.3, section
7.1):

.. code-block:: text

   signoff run signoff/kirkwall_auth_eco_c.toml -j 12 --release --out build/signoff/kirkwall_auth_eco_c.release
   PASS  drc          3 of 3 items passed, 1009 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS kirkwall_auth_eco_c: 31 passed; not applicable: rebuilt, levels, faults

   signoff run signoff/kirkwall_auth.toml -j 12 --release --out build/signoff/kirkwall_auth.release
   PASS  drc          3 of 3 items passed, 937 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS kirkwall_auth: 30 passed; not applicable: frozen, rebuilt, levels, faults

   signoff run signoff/kirkwall_auth_eco.toml -j 12 --release --out build/signoff/kirkwall_auth_eco.release
   PASS  drc          3 of 3 items passed, 1346 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS kirkwall_auth_eco: 31 passed; not applicable: rebuilt, levels, faults

   signoff run signoff/kirkwall_auth_lanes8.toml -j 12 --release --out build/signoff/kirkwall_auth_lanes8.release
   PASS  drc          3 of 3 items passed, 1129 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS kirkwall_auth_lanes8: 30 passed; not applicable: frozen, rebuilt, levels, faults

As in releases 1.0 and 1.1, the release bars' DRC ran 590 of the deck's
rules and left the kit's extra rules out, since the design has over 10,000
cells, and did not check density. The recorded runs of section 8 ran all
862 rules on the same GDS files with no marker.

10. Release 1.3 runs
====================

Release 1.3 (commit 109ec84) was made by ``make release`` from a clean
checkout (Releases 1.0 to 1.3, section 8), on the final DEFs of layout
runs 5, 7, 9, 8 and 13 (SHA-256 prefixes 3c40032e, b2cb177c, 56b33616,
880fd6ba and 087b147f). Each configuration's whole sign-off ran with
``--record``, one after the other, ECO C first and the speed grade last,
and passed:

.. code-block:: text

   signoff run signoff/kirkwall_auth_eco_c.toml -j 12 --record
   PASS  frozen       7 of 7 items passed, 220 s
   PASS  bench        13 of 13 items passed, 402 s
   PASS  mutants      2 of 2 items passed, 1762 s
   PASS  drc          3 of 3 items passed, 3486 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kirkwall_auth_eco_c: 30 passed; not applicable: rebuilt, levels, faults, record

   signoff run signoff/kirkwall_auth.toml -j 12 --record
   N/A   frozen       the configuration freezes nothing
   PASS  bench        12 of 12 items passed, 214 s
   PASS  mutants      2 of 2 items passed, 1250 s
   PASS  drc          3 of 3 items passed, 3522 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kirkwall_auth: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   signoff run signoff/kirkwall_auth_eco.toml -j 12 --record
   PASS  frozen       7 of 7 items passed, 230 s
   PASS  bench        12 of 12 items passed, 348 s
   PASS  mutants      2 of 2 items passed, 1488 s
   PASS  drc          3 of 3 items passed, 3359 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kirkwall_auth_eco: 30 passed; not applicable: rebuilt, levels, faults, record

   signoff run signoff/kirkwall_auth_lanes8.toml -j 12 --record
   N/A   frozen       the configuration freezes nothing
   PASS  bench        12 of 12 items passed, 210 s
   PASS  mutants      2 of 2 items passed, 1402 s
   PASS  drc          3 of 3 items passed, 3442 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kirkwall_auth_lanes8: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   signoff run signoff/kirkwall_auth_fast.toml -j 12 --record
   PASS  frozen       4 of 4 items passed, 234 s
   PASS  bench        13 of 13 items passed, 434 s
   PASS  mutants      2 of 2 items passed, 1733 s
   PASS  drc          3 of 3 items passed, 3083 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kirkwall_auth_fast: 30 passed; not applicable: rebuilt, levels, faults, record

Each recorded run wrote the figures that its configuration had recorded
before, so ``runs/signoff.csv`` came out unchanged: the base, ECO revision,
ECO C and derivative figures of release 1.2 (section 8) and the speed
grade's of its own sign-off on commit cbed07c (122.76 MHz speed grade,
layout runs, section 6). The main ones, read off the runs' logs:

.. table:: Figures of release 1.3's recorded runs

   ===============================  ==========  ==========  ==========  ===========  ===========
   Figure                           Base        ECO         ECO C       Eight lanes  Speed grade
   ===============================  ==========  ==========  ==========  ===========  ===========
   Clock period (ns)                9.775       9.775       9.775       9.775        8.145
   Setup slack, slow (ns)           +1.367      +1.366      +1.366      +1.254       +0.369
   Hold slack, fast (ns)            +0.098      +0.098      +0.098      +0.099       +0.116
   Power, workload (mW)             23.62       23.57       23.57       26.47        28.72
   Timed endpoints                  36,813      36,869      36,916      42,964       37,009
   Pass (cycles)                    20,460      20,460      20,460      20,460       20,460
   ===============================  ==========  ==========  ==========  ===========  ===========

11. Release 1.3 bars
====================

``signoff run --release`` then ran on each of the five configurations, each
in a run of its own after the five recorded runs, and compared the figures
with the record:

.. code-block:: text

   signoff run signoff/kirkwall_auth_eco_c.toml -j 12 --release --out build/signoff/kirkwall_auth_eco_c.release
   PASS  frozen       7 of 7 items passed, 226 s
   PASS  bench        13 of 13 items passed, 387 s
   PASS  drc          3 of 3 items passed, 912 s
   PASS  mutants      2 of 2 items passed, 1452 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS kirkwall_auth_eco_c: 31 passed; not applicable: rebuilt, levels, faults

   signoff run signoff/kirkwall_auth.toml -j 12 --release --out build/signoff/kirkwall_auth.release
   N/A   frozen       the configuration freezes nothing
   PASS  bench        12 of 12 items passed, 244 s
   PASS  mutants      2 of 2 items passed, 1101 s
   PASS  drc          3 of 3 items passed, 1147 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS kirkwall_auth: 30 passed; not applicable: frozen, rebuilt, levels, faults

   signoff run signoff/kirkwall_auth_eco.toml -j 12 --release --out build/signoff/kirkwall_auth_eco.release
   PASS  frozen       7 of 7 items passed, 233 s
   PASS  bench        12 of 12 items passed, 351 s
   PASS  drc          3 of 3 items passed, 1200 s
   PASS  mutants      2 of 2 items passed, 1260 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS kirkwall_auth_eco: 31 passed; not applicable: rebuilt, levels, faults

   signoff run signoff/kirkwall_auth_lanes8.toml -j 12 --release --out build/signoff/kirkwall_auth_lanes8.release
   N/A   frozen       the configuration freezes nothing
   PASS  bench        12 of 12 items passed, 263 s
   PASS  mutants      2 of 2 items passed, 1093 s
   PASS  drc          3 of 3 items passed, 1122 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS kirkwall_auth_lanes8: 30 passed; not applicable: frozen, rebuilt, levels, faults

   signoff run signoff/kirkwall_auth_fast.toml -j 12 --release --out build/signoff/kirkwall_auth_fast.release
   PASS  frozen       4 of 4 items passed, 186 s
   PASS  bench        13 of 13 items passed, 294 s
   PASS  drc          3 of 3 items passed, 972 s
   PASS  mutants      2 of 2 items passed, 1257 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS kirkwall_auth_fast: 31 passed; not applicable: rebuilt, levels, faults

As in the earlier releases, the release bars' DRC left the kit's extra
rules out, since the design has over 10,000 cells, and did not check
density. The recorded runs above ran all of the deck's rules on the same
GDS files with no marker.

12. Runs on the core reset fix
==============================

Each configuration laid out again on the RTL with the SRAM request
registers (layout runs 16 to 21) gets a whole sign-off with ``--record``,
one at a time with ten threads. The base's passed on commit 2e80d96, which
holds its RTL, scripts and layout, in 65 minutes, most of them in the
kit's DRC deck::

   signoff run signoff/kirkwall_auth.toml --record -j 10
   PASS  equiv        6 of 6 items passed, 130 s
   PASS  crossings    10 of 10 items passed, 174 s
   PASS  slack        42 of 42 items passed, 436 s
   PASS  bench        12 of 12 items passed, 666 s
   PASS  clocks       16 of 16 items passed, 726 s
   PASS  rtl          7 of 7 items passed, 729 s
   PASS  mutants      2 of 2 items passed, 1621 s
   PASS  ir           2 of 2 items passed, 1780 s
   PASS  drc          3 of 3 items passed, 3899 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kirkwall_auth: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The crossing check passed with the two reset entries narrowed to the
flops their reasons name. Its list holds, in ``func``, only the reset
synchronizers' flops, the bridge's handshake and its held data; the search
does not follow asynchronous clear pins, so the SRAM pins' behaviour at a
core reset rests on the reset bench, not on this check.

.. table:: Base sign-off figures before and after the fix

   ==============================  ===================  ===================
   Figure                          Release 1.3, run 5   Run 16
   ==============================  ===================  ===================
   Setup slack, slow corner        +1.367 ns            +1.342 ns
   Hold slack, fast corner         +0.098 ns            +0.084 ns
   Power on the workload           23.62 mW             22.91 mW
   Static IR drop, VDD             0.024%               0.020%
   Cell area                       743,793 um2          742,781 um2
   ==============================  ===================  ===================

The bench caught 26 of the 30 drawn mutants and 16 of the 20 in control
logic. The draw left ``kw_mont_mul.sv:112`` uncaught beside the known
survivors, and the multiplier unit bench now catches it (Kirkwall-AUTH
verification, section 3).

The ECO revision's first whole run on the new base was stopped after its
clock check failed at the typical corner::

   FAIL  clocks       14 of 16 items passed, 805 s
           fail slew/func/typ_1p20V_25C: 203.63 ps (at most 150), u_regs.irq_status[2]$_DFF_PN0_/CLK; 6 of 6089 pins over

ECO B's two registers had joined a clock leaf of the bridge about 500 um
away, and they now take the nearest leaf of the ungated clock with room
(commit b06a7c2, layout run 17 redone).

The second whole run of the ECO revision, after the slew fix, failed the
fanout check (``u_control.state[1]`` 9 pins, at most 8, in every view)
with 29 other checks passing. With the fanout relief (commit d3e644a,
layout run 17 again) it passed in 63 minutes::

   signoff run signoff/kirkwall_auth_eco.toml --record -j 10
   PASS  ir           2 of 2 items passed, 1716 s
   PASS  drc          3 of 3 items passed, 3013 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS kirkwall_auth_eco: 30 passed; not applicable: rebuilt, levels, faults, record

ECO C's whole run on layout run 18 passed on commit 1fffafc in 49
minutes, with 120 instances counted against the base and its [frozen]
table against the base::

   signoff run signoff/kirkwall_auth_eco_c.toml --record -j 10
   PASS  equiv        6 of 6 items passed, 232 s
   PASS  frozen       7 of 7 items passed, 634 s
   PASS  slack        42 of 42 items passed, 990 s
   PASS  power        4 of 4 items passed, 1823 s
   PASS  ir           2 of 2 items passed, 2077 s
   PASS  drc          3 of 3 items passed, 2911 s
   SIGNOFF PASS kirkwall_auth_eco_c: 30 passed; not applicable: rebuilt, levels, faults, record

Its figures are setup +1.342 ns at the slow corner, hold +0.084 ns at the
fast corner, 22.86 mW on the workload and a static drop of 0.020% on VDD
and 0.025% on VSS.

The eight-lane derivative's whole run on layout run 19 passed on commit
bb5d460 in 49 minutes::

   signoff run signoff/kirkwall_auth_lanes8.toml --record -j 10
   PASS  equiv        6 of 6 items passed, 194 s
   PASS  slack        42 of 42 items passed, 467 s
   PASS  power        4 of 4 items passed, 1362 s
   PASS  ir           2 of 2 items passed, 1688 s
   PASS  drc          3 of 3 items passed, 2955 s
   SIGNOFF PASS kirkwall_auth_lanes8: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures are setup +1.324 ns, hold +0.079 ns at the fast corner,
26.92 mW, a static drop of 0.021% on VDD and 0.024% on VSS, a 20,460-cycle
pass at eight lanes
and 529,434 cycles from the last message word to the last result, on a
die of 5.763 mm2 at 46.08% utilization.

The speed grade's whole run on layout run 20 passed on commit 93cc947 in
43 minutes, with its outline and pins held to ECO C's layout::

   signoff run signoff/kirkwall_auth_fast.toml --record -j 10
   PASS  frozen       4 of 4 items passed, 192 s
   PASS  equiv        6 of 6 items passed, 256 s
   PASS  slack        42 of 42 items passed, 368 s
   PASS  clocks       16 of 16 items passed, 486 s
   PASS  ir           2 of 2 items passed, 1654 s
   PASS  drc          3 of 3 items passed, 2590 s
   SIGNOFF PASS kirkwall_auth_fast: 30 passed; not applicable: rebuilt, levels, faults, record

ECO D's whole run on layout run 21 passed on commit 7a58d58 in 51
minutes, with its [frozen] table against the grade (every layer below
Metal1 held)::

   signoff run signoff/kirkwall_auth_fast_eco.toml --record -j 10
   PASS  equiv        6 of 6 items passed, 230 s
   PASS  frozen       10 of 10 items passed, 316 s
   PASS  slack        42 of 42 items passed, 500 s
   PASS  drc          3 of 3 items passed, 3054 s
   SIGNOFF PASS kirkwall_auth_fast_eco: 30 passed; not applicable: rebuilt, levels, faults, record

.. table:: Speed grade sign-off figures, 8.145 ns

   ==============================  ===================  ===================
   Figure                          Run 20, grade        Run 21, ECO D
   ==============================  ===================  ===================
   Setup slack, slow corner        +0.361 ns            +0.361 ns
   Hold slack, fast corner         +0.113 ns            +0.113 ns
   Power on the workload           28.27 mW             28.27 mW
   Static IR drop, VDD             0.066%               0.066%
   Utilization                     46.49%               46.49%
   ==============================  ===================  ===================

Every configuration on the fixed RTL is now signed off with ``--record``.
The mutant draws of ECO C, the derivative, the grade and ECO D left the
same survivors as the base's draw, each answered by the test that
Kirkwall-AUTH verification, section 3 gives.

13. Runs on the clocked core reset
==================================

Each configuration laid out again on the RTL whose core reset is asserted
at ``clk`` edges (layout runs 22 to 27) gets a whole sign-off with
``--record``, one at a time. The base's first run, on commit 890db63 with
eight threads, failed only its mutant check::

   FAIL  mutants      1 of 2 items passed, 1887 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
   SIGNOFF FAIL kirkwall_auth (not signed off): 28 passed; failed: mutants

The new draw held ``kw_core_reset.sv:19`` (``stage1`` stuck at 1), which
moves the release one edge earlier where the testbench does not look. The
ports bench, an extra bench of every configuration, checks the release
edge at ``msg_ready`` and catches it (Kirkwall-AUTH verification, section
3). The second run passed on commit 3c5ef09 with twelve threads in 40
minutes::

   signoff run signoff/kirkwall_auth.toml --record -j 12
   PASS  crossings    10 of 10 items passed, 98 s
   PASS  equiv        6 of 6 items passed, 265 s
   PASS  slack        42 of 42 items passed, 369 s
   PASS  mutants      2 of 2 items passed, 1050 s
   PASS  ir           2 of 2 items passed, 1178 s
   PASS  drc          3 of 3 items passed, 2366 s
   SIGNOFF PASS kirkwall_auth: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The mutant check caught 26 of 30 and the control draw's share, and the
coverage reached 99.0% of lines and 99.1% of branches. The static drop is
now worst at a clock buffer near (2,032, 867) um, 0.042% on VSS and
0.034% on VDD.

.. table:: Base sign-off figures before and after the change

   ==============================  ===================  ===================
   Figure                          Run 16               Run 22
   ==============================  ===================  ===================
   Setup slack, slow corner        +1.342 ns            +1.383 ns
   Hold slack, fast corner         +0.084 ns            +0.100 ns
   Power on the workload           22.91 mW             23.13 mW
   Static IR drop, worst rail      0.025%               0.042%
   Cell area                       742,781 um2          746,725 um2
   Cells after synthesis           32,575               34,142
   ==============================  ===================  ===================

The synthesized netlist has 1,567 more cells for 0.3% more cell area,
about half of them in the verifier (11,653 against 10,859). Synthesis maps
every unit again when the reset nets change, and its worst estimated path
moved from the core reset into the code expander's request register to
the crossing into the bridge's synchronizer.

The other configurations ran one at a time on commit d64bc5b with twelve
threads, which changes documents only against 3c5ef09. The ECO revision
passed in 40 minutes with 94 instances against the base, ECO C in 41
minutes with 125 and its [frozen] table against the base::

   signoff run signoff/kirkwall_auth_eco.toml --record -j 12
   PASS  equiv        6 of 6 items passed, 199 s
   PASS  frozen       7 of 7 items passed, 249 s
   PASS  drc          3 of 3 items passed, 2409 s
   SIGNOFF PASS kirkwall_auth_eco: 30 passed; not applicable: rebuilt, levels, faults, record

   signoff run signoff/kirkwall_auth_eco_c.toml --record -j 12
   PASS  frozen       7 of 7 items passed, 213 s
   PASS  equiv        6 of 6 items passed, 262 s
   PASS  drc          3 of 3 items passed, 2447 s
   SIGNOFF PASS kirkwall_auth_eco_c: 30 passed; not applicable: rebuilt, levels, faults, record

The speed grade passed in 41 minutes with its outline and pins held to
ECO C's layout, and ECO D in 39 minutes with its [frozen] table against
the grade::

   signoff run signoff/kirkwall_auth_fast.toml --record -j 12
   PASS  equiv        6 of 6 items passed, 244 s
   PASS  frozen       4 of 4 items passed, 417 s
   PASS  drc          3 of 3 items passed, 2437 s
   SIGNOFF PASS kirkwall_auth_fast: 30 passed; not applicable: rebuilt, levels, faults, record

   signoff run signoff/kirkwall_auth_fast_eco.toml --record -j 12
   PASS  frozen       10 of 10 items passed, 182 s
   PASS  equiv        6 of 6 items passed, 251 s
   PASS  drc          3 of 3 items passed, 2350 s
   SIGNOFF PASS kirkwall_auth_fast_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The eight-lane derivative's first run, on commit d64bc5b, was stopped
during its DRC check when every run on the machine was ended, after its
other checks had passed. It ran again on commit d2322e9, which changes
documents only, and passed in 50 minutes::

   signoff run signoff/kirkwall_auth_lanes8.toml --record -j 12
   PASS  equiv        6 of 6 items passed, 109 s
   PASS  slack        42 of 42 items passed, 263 s
   PASS  ir           2 of 2 items passed, 1346 s
   PASS  drc          3 of 3 items passed, 3001 s
   SIGNOFF PASS kirkwall_auth_lanes8: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every draw caught 16 of 20 mutants in control logic, and 26 of 30 in the
whole design but the derivative's 27, and left the survivors that
Kirkwall-AUTH verification, section 3 answers.
The revisions of one clock share their timing and drop.

.. table:: Sign-off figures of layout runs 22 to 27

   ================  =========  ========  ========  ========  ==================  ===========
   Configuration     Run        Setup     Hold      Power     Static drop,        Cell area
                                (ns)      (ns)      (mW)      VDD and VSS         (um2)
   ================  =========  ========  ========  ========  ==================  ===========
   base              22         +1.383    +0.100    23.13     0.034%, 0.042%      746,725
   ECO revision      23         +1.383    +0.100    23.07     0.034%, 0.042%      748,273
   ECO C             24         +1.383    +0.100    23.08     0.034%, 0.042%      749,044
   eight lanes       25         +1.395    +0.105    27.05     0.032%, 0.024%      859,487
   speed grade       26         +0.354    +0.116    28.25     0.052%, 0.048%      757,946
   ECO D             27         +0.354    +0.116    28.25     0.052%, 0.048%      757,946
   ================  =========  ========  ========  ========  ==================  ===========

The 102.3 MHz layouts' drop is worst at clock buffers near (2,032, 867)
um. The grade's is worst at the first buffers of the snapshot and replica
clock chains near (1,457, 1,829) um, beside the ``clk`` pin, as in layout
run 20 (0.066% on VDD there).

