.. ===========================================================================
.. gds_checks.rst  Density and strict antenna runs on the released GDS
.. ===========================================================================

=====================================
Kirkwall-AUTH density and antennas
=====================================

1. Runs
=======

After release 1.2, ``flow/gds_checks.mk`` ran two of the kit's decks on the
GDS of each of the four configurations, built in the development build
folder from the committed scripts to the released final DEFs (SHA-256
prefixes 3c40032e, b2cb177c, 56b33616 and 880fd6ba for the base, the ECO
revision, ECO C and the derivative). Neither run is part of the sign-off
command, the release or CI. Both decks are KLayout's, from the kit, run
with 2 threads each, seven runs side by side: 23 to 26 minutes for an
antenna run and 28 to 31 for a density run.

- ``make density eco-density eco-c-density lanes8-density``: the kit's
  density deck, whose global and 800 um window minimums apply to the whole
  filled chip.
- ``make antenna-strict eco-antenna-strict eco-c-antenna-strict
  lanes8-antenna-strict``: the kit's antenna deck, changed at run time in
  build/gds_checks so that a diode is not taken as the sole protection of
  a net that only a higher metal joins. It is stricter than the sign-off
  command's antenna check, which passed on every configuration.

``flow/gds_report.py`` summarizes each run from the deck's log and marker
database, and fails on any marker, on a missing or unreadable report, and
on a log without the density table or without a run of every antenna rule.
A first density run on ECO C wrote no report, since the deck takes a
relative report path from the layout's folder, and it ended with a zero
exit; the summary failed it, and the targets now give absolute paths.

2. Antennas
===========

The strict antenna run found no marker on any of the four GDS files: all
nine antenna rules ran, and no net of the block breaks a ratio with its
diodes left out where only a higher metal joins them.

``make antenna-probe`` writes a GDS with one inverter whose input carries a
300 um Metal1 strip (about 100 um2 of metal on 0.24 um2 of gate) and no
diode (tests/gds/antenna_probe.py), runs the same strict deck on it, and
passes only when that run fails with markers. It did::

   FAIL  antenna  14 markers in 7 rules
   antenna-probe: the strict antenna run failed on the probe, as it must

The same probe with a 2 um strip gave no marker.

3. Density
==========

Every configuration misses the deck's minimum densities, and none reaches a
maximum. The block holds filler cells and no metal or active fill.

.. table:: Global density in percent, from the deck's table

   ==========  ======  ======  ======  ==========  ===========
   Layer       Base    ECO     ECO C   Derivative  Deck limits
   ==========  ======  ======  ======  ==========  ===========
   Activ       29.03   29.03   29.03   29.25       35 to 55
   GatPoly     24.08   24.08   24.07   24.19       15 or more
   Metal1      22.79   22.80   22.81   22.87       35 to 60
   Metal2      15.04   15.05   15.05   14.68       35 to 60
   Metal3      17.24   17.25   17.25   16.90       35 to 60
   Metal4      18.05   18.08   18.09   17.43       35 to 60
   Metal5       9.43    9.44    9.45    9.45       35 to 60
   TopMetal1   19.62   19.62   19.62   19.63       25 to 70
   TopMetal2    0.00    0.00    0.00    0.00       25 to 70
   ==========  ======  ======  ======  ==========  ===========

The markers are the global minimums of Activ (AFil.g), Metal1 to Metal5
(M1.j to M5.j), TopMetal1 (TM1.c) and TopMetal2 (TM2.c), one each, and the
800 um window minimum of 25% on Metal1 to Metal5 (M1Fil.h to M5Fil.h): 27
or 28 windows a layer, 24 on Metal1 in the derivative. That is 147 markers
in 13 rules in the base, the ECO revision and ECO C, and 144 in the
derivative. The slit rules of wide metal, the GatPoly minimum and every
maximum gave no marker.

TopMetal2 is empty by design: it is the chip grid's layer over the block
(Kirkwall-AUTH integration notes, section 7.3). The other shortfalls are
left to the chip's fill after its merge, and the chip's density run must
cover the block's area (integration notes, section 10.2). The block's own
sign-off ran no density rule and no fill was tried on it.

4. Release 1.4
==============

Both decks ran again on every layout of release 1.4. The strict antenna
run is now one of each configuration's own steps in ``make release``, and
on commit 152fe27 it found no marker on any of the six GDS files, all nine
antenna rules run in each. The density deck, which fails on an unfilled
block, stays out of the release and ran beside it in the development
build folder, on the same final DEFs (``make density eco-density
eco-c-density lanes8-density fast-density fast-eco-density``, two threads
each). The four 102.3 MHz layouts gave the figures of section 3 again, 147
markers in 13 rules in the base, the ECO revision and ECO C and 144 in the
derivative. The speed grade of layout run 14, with its spare cells, and
ECO D gave 145 markers in the same 13 rules, with the global figures below.

.. table:: Global density in percent, speed grade and ECO D

   ==========  ===========  ======  ===========
   Layer       Speed grade  ECO D   Deck limits
   ==========  ===========  ======  ===========
   Activ       29.07        29.07   35 to 55
   GatPoly     24.04        24.04   15 or more
   Metal1      22.86        22.86   35 to 60
   Metal2      15.03        15.03   35 to 60
   Metal3      17.22        17.22   35 to 60
   Metal4      18.12        18.13   35 to 60
   Metal5       9.69         9.69   35 to 60
   TopMetal1   19.62        19.62   25 to 70
   TopMetal2    0.00         0.00   25 to 70
   ==========  ===========  ======  ===========

ECO D's rerouted nets add 0.01% of Metal4 to the grade's figures. The window markers are 25 on Metal1 and 28 on
each of Metal2 to Metal5 in both. The fill stays with the chip.

5. Layouts on the fixed RTL
===========================

Both decks ran again on the six layouts of runs 16 to 21 (Core reset fix),
in the development build folder on the final DEFs that the whole
sign-offs read, with two threads a density run. The density runs and the
antenna runs of the ECO revision, ECO C, the grade and ECO D ran at
commits 1fffafc to 93cc947, those of the base and the derivative in the
session before, on the same DEFs. The strict
antenna run found no marker on any of the six GDS files, with all nine
antenna rules run in each. The density deck fails every one of them on the
minimums, as before, and reaches no maximum.

.. table:: Global density in percent on the fixed RTL

   ==========  ======  ======  ======  ==========  ===========  ======  ===========
   Layer       Base    ECO     ECO C   Derivative  Speed grade  ECO D   Deck limits
   ==========  ======  ======  ======  ==========  ===========  ======  ===========
   Activ       29.03   29.04   29.04   29.24       29.07        29.07   35 to 55
   GatPoly     24.10   24.09   24.09   24.19       24.03        24.03   15 or more
   Metal1      22.79   22.80   22.80   22.86       22.88        22.88   35 to 60
   Metal2      15.00   15.00   15.01   14.70       15.04        15.04   35 to 60
   Metal3      17.26   17.27   17.27   16.99       17.15        17.15   35 to 60
   Metal4      18.06   18.09   18.11   17.50       18.13        18.13   35 to 60
   Metal5       9.64    9.65    9.66    9.55        9.74         9.74   35 to 60
   TopMetal1   19.62   19.62   19.62   19.63       19.62        19.62   25 to 70
   TopMetal2    0.00    0.00    0.00    0.00        0.00         0.00   25 to 70
   Markers     147     147     147     143         146          146     --
   ==========  ======  ======  ======  ==========  ===========  ======  ===========

The markers fall in the same 13 rules as in section 3. The window
minimums on Metal2 to Metal5 give 28 markers each everywhere, and on
Metal1 27 in the base, the ECO revision and ECO C, 23 in the derivative
and 26 in the grade and ECO D. The fill stays with the chip.
