.. ===========================================================================
.. ir.rst  Static IR drop at the chip's feed points
.. ===========================================================================

========================================
Static IR drop at the chip's feed points
========================================

1. Chip grid
============

The block's supply pins are the vertical TopMetal1 straps of its grid,
3 um wide, one pair every 30 um (specification, section 9). The chip feeds
them from its own TopMetal2 straps where these cross a pin of the same net,
not along the whole pin. The block assumes the chip grid below over its
area.

.. table:: Chip grid assumed over the block

   ===============================  ==========================================
   Item                             Value
   ===============================  ==========================================
   Layer and direction              TopMetal2, horizontal, across the pins
   Strap width                      10 um
   Order                            VDD and VSS alternate every 50 um
   Pitch per net                    100 um
   VDD strap centres                y = 50 + 100 k um from the die origin
   VSS strap centres                y = 100 + 100 k um from the die origin
   Space between straps             40 um
   Block orientation                any that keeps the TopMetal1 pins vertical
   ===============================  ==========================================

The straps keep the kit's layout rules for TopMetal2 (TM2.a, width at least
2.0 um, TM2.b, space at least 2.0 um, and TM2.bR, 5.0 um of space beside a
line wider than 5.0 um over a parallel run of 50 um). Supply takes 20% of
the chip's TopMetal2 over the block, a usual share for a top-level mesh,
and leaves the rest for the chip's own wiring.

The current per strap stays far below what a strap can carry. The kit's
technology LEF allows 16 mA per um of TopMetal2 width, so 160 mA on a
10 um strap. At the flow's default-activity estimate of 141 mW at 1.08 V
the block draws 131 mA per rail, 6.9 mA for each of the 19 straps of a net
and 0.07 mA per feed point. At the workload's 23.6 mW at 1.2 V it draws
19.7 mA per rail, 1.0 mA per strap. Because the pins span 1,902 um, any
vertical offset of the chip grid crosses every pin with 18 or 19 straps of
its net, so the figures below do not rest on the chosen offset.

2. Feed points
==============

``flow/power_sources.py`` reads the final DEF, takes the TopMetal1 shapes
of the VDD and VSS pins and puts a feed point in the middle of every
crossing that a strap of the same net covers across its full width. It
writes ``signoff/kirkwall_auth.sources.toml``, which both sign-off
configurations include. The file is made by::

   python3 flow/power_sources.py build/flow/6_final.def signoff/kirkwall_auth.sources.toml

The feed points per net are given in the table below.

.. table:: Feed points from the final DEF of layout run 5

   =====  ====  ======  ===========
   Net    Pins  Straps  Feed points
   =====  ====  ======  ===========
   VDD    95    19      1,805
   VSS    95    19      1,805
   =====  ====  ======  ===========

The ECO revision keeps the base grid. The script run on its DEF
(``build/eco/flow/7_eco.def``) gives exactly the same points. The
``[power]`` keys of the generated file join those of the shared settings
file, and a second value for a key that one included file already sets is
refused as an error.

3. Drop at the crossings
========================

Both revisions were measured on 2026-12-26 with ``signoff run
signoff/kirkwall_auth.toml --only power,ir -j 4`` and the same command on
``signoff/kirkwall_auth_eco.toml``, each with its own output folder. The
base layout was that of layout run 5 (final DEF of 03:13 UTC) and the ECO
layout that of layout run 6 (03:39 UTC). The base ran on commit e1fbd1f and
the ECO revision on commit e354865, each with the feed points and include
lines that commit f2f94ca added. The ir check reported::

   base  drop/VDD  0.023833 % (at most 3), 0.286 mV at clkbuf_3_1_0_clk (1873.03, 1134.44)
   base  drop/VSS  0.0215 % (at most 3), 0.258 mV at clkbuf_7_30__f_clk (2110.32, 608.19)
   ECO   drop/VDD  0.023833 % (at most 3), 0.286 mV at clkbuf_3_1_0_clk (1873.03, 1134.44)
   ECO   drop/VSS  0.021417 % (at most 3), 0.257 mV at clkbuf_7_30__f_clk (2110.32, 608.19)

The drop per rail against the specification's 3% is given in the table
below, beside the earlier figure with every pin fed (sign-off run 3).

.. table:: Static drop at the workload's power, 1.2 V

   ==================================  ==========  ================  ================
   Run                                 Power (mW)  VDD               VSS
   ==================================  ==========  ================  ================
   Base, every pin fed (run 3)         23.62       0.284 mV, 0.024%  0.256 mV, 0.021%
   Base, 1,805 crossings per net       23.62       0.286 mV, 0.024%  0.258 mV, 0.022%
   ECO, 1,805 crossings per net        23.57       0.286 mV, 0.024%  0.257 mV, 0.021%
   ==================================  ==========  ================  ================

The release's whole sign-off of layout run 7, the ECO layout with the
third guard chip, gave the same ECO figures, 0.286 mV on VDD and 0.257 mV
on VSS, and its base figures equal those above (Sign-off runs, section 4).

Feeding at the crossings adds 2 uV. The drop sits in the via stacks from
the Metal1 rails to TopMetal1, not along the TopMetal1 straps. The largest
segment current of either rail is 54 uA, on TopMetal1 beside a feed point.

4. Flow's figure against sign-off's
===================================

The flow reports the drop of the placed block from its own grid analysis,
1.3% to 1.7% in Placement runs 1 to 3, section 3, and Routed run 4,
section 1. That analysis runs in the router at the slow corner with the
flow's settings, and differs from sign-off's in four factors: activity,
layer resistances, supply voltage and feed.

Each factor was changed alone in OpenROAD runs of 2026-12-26 on the routed
base block of layout run 5, read from ``6_final.def`` with the kit's LEFs
as the flow reads them. Every case was solved without Liberty, with the
power of each instance set from a table. The default activity comes from
OpenROAD's power report at the slow corner with the flow's constraints
(141 mW), and the workload from the sign-off run's ``power/instances.tsv``
(23.6 mW). With sign-off's four settings these
cases give 0.284 mV and 0.256 mV with every pin fed and 0.286 mV and
0.258 mV at the crossings, the same as sign-off. Note that with Liberty
loaded, OpenROAD kept the default-activity hot spot (7.5 mV in the marker
generator) although every instance was given its workload power, so that
set-up was not used.

Each table below gives the worst drop on VDD and VSS before and after one
factor, once with the flow's other settings and once with sign-off's.

.. table:: Activity: default against the workload's pass window

   ========================  ===============  ===============
   Other settings            Default          Workload
   ========================  ===============  ===============
   Flow's                    0.79%, 0.49%     0.13%, 0.09%
   Sign-off's                0.63%, 0.59%     0.024%, 0.021%
   ========================  ===============  ===============

.. table:: Layer resistances: the flow's RC set-up against the kit's

   ========================  ===============  ===============
   Other settings            Flow's           Kit's
   ========================  ===============  ===============
   Flow's                    0.79%, 0.49%     0.77%, 0.73%
   Flow's, kit's cuts only   0.79%, 0.49%     1.47%, 1.20%
   Flow's, kit's wires only  0.79%, 0.49%     0.15%, 0.12%
   Sign-off's                0.11%, 0.07%     0.024%, 0.021%
   ========================  ===============  ===============

.. table:: Supply: slow corner against the typical one

   ========================  ===============  ===============
   Other settings            1.08 V           1.2 V
   ========================  ===============  ===============
   Flow's                    0.79%, 0.49%     0.64%, 0.40%
   Sign-off's                0.029%, 0.026%   0.024%, 0.021%
   ========================  ===============  ===============

.. table:: Feed: every TopMetal1 pin against the crossings

   ========================  ===============  ===============
   Other settings            Every pin        Crossings
   ========================  ===============  ===============
   Flow's                    0.79%, 0.49%     0.84%, 0.54%
   Sign-off's                0.024%, 0.021%   0.024%, 0.022%
   ========================  ===============  ===============

The activity is the main factor. The default activity gives 141 mW, six
times the workload's power, and puts the worst drop in the marker
generator, whose clock is stopped during the pass that the workload
measures. The layer resistances come next. The flow's RC set-up writes its
own values into the database, 2 ohm per cut of Via1 to Via4 and
1.37 ohm/sq on Metal1, where the kit gives 20 ohm and 0.135 ohm/sq. At the
default activity the two errors nearly cancel, while at the workload's
spread-out power the Metal1 rails dominate and the kit's values give a
quarter of the drop. The percentage of 1.2 V is 0.8 times that of
1.08 V at the same power. The flow's feed is already every TopMetal1 pin,
because the supply nets have pins, and the source settings of the analysis
(bumps, straps, full) changed nothing. Moving the feed to the crossings
adds under 1% to the drop at the workload's power, and 6% to 11% at the
default activity's hot spot.

5. Router against OpenROAD
==========================

The router's own analysis reads more than OpenROAD on the same layouts,
with the flow's settings in both. The table below gives the figures of
each tool on the placed and the routed base block of layout run 5.

.. table:: Flow's settings, default activity, every pin fed

   ===================================  ==========  ===============
   Layout and tool                      Power (mW)  VDD, VSS
   ===================================  ==========  ===============
   Placed, router, in the flow          108         1.31%, 1.50%
   Placed, router, database read again  102         1.49%, 1.69%
   Placed, OpenROAD                     112         0.87%, 0.65%
   Routed, router                       127         1.06%, 0.95%
   Routed, OpenROAD                     141         0.79%, 0.49%
   ===================================  ==========  ===============

The router's database holds the flow's resistances, because the RC set-up
wrote them into it, so the router gave the same figures with and without
the set-up read again. The rest of the difference between the two tools
was not traced.

6. Not checked
==============

- The chip's own drop along its TopMetal2 straps, through TopVia2 and in
  the package is not included. It adds to the block's drop.
- Only the assumed chip grid was run, at its one offset. No other strap
  width or pitch was tried, and the block's position in the chip is not
  known yet.
- Current density was not judged against the kit's limits. Sign-off does
  not judge it, and only the largest segment current was read.
- Dynamic drop was not analysed, and the workload's power leaves out
  glitches, as the power check notes.
- The difference between the router's analysis and OpenROAD's was not
  traced.
