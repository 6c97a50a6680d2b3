.. ===========================================================================
.. placement.rst  Record of the first placement runs
.. ===========================================================================

==============================
Placement runs 1 to 3
==============================

1. Lanes away from their replica SRAMs
======================================

The first placement spread the cells over the middle of the core. With
the cells at about 28% of the free rows, the placer gathered every unit
towards the centre of its connections, and the lanes that read R0 stood
1,200 um east of it, mixed with the lanes of R1. Their cells spanned from
x = 540 um to x = 2,060 um.

.. table:: Centre of the lanes that read R0 (x of R0: 10 to 795 um)

   ======================  ============  ============
   Run                     x (um)        y (um)
   ======================  ============  ============
   1, no fences            1,650         900
   2, fences               750           680
   ======================  ============  ============

Four fences now tile the core during global placement: one column under
each replica SRAM and the north band. A lane joins the column of the SRAM
whose arrival registers feed it, the capture unit the middle column and
the result collector the east one. The placer keeps cells of no fence out
of all fences, so glue cells follow the fence of most of their neighbours,
global placement makes no buffers of its own, and the fences are removed
before repair.

2. Result handshake into every lane
===================================

Run 1 missed the clock by 3.58 ns on 252 endpoints, all from ``res_ready``
through the result chain's shift enable into the sums of every lane:

::

   Startpoint: res_ready (input port clocked by clk)
   Endpoint: g_lane[7].u_lane.marked_i[12]$_DFF_P_
      5.300    5.300 v input external delay
      1.395    9.087 v _3856_/Y (sg13g2_nand2_1)
     12.714   data arrival time
     -3.576   slack (VIOLATED)

Timing repair at placement met it with 1.1 ns to spare (run 2), and the
result collector now takes the shift enable from a flop (run 3), so the
path starts at a register.

3. Static drop
==============

With a pair of TopMetal1 straps every 100 um, the grid analysis of the
placed block at the default switching activity (110 mW) gave a drop of
13.5%, worst in the S-boxes of the marker generator. Each via stack from a
rail to TopMetal1 carried 1.6 mA through cuts of 20 ohm. Narrowing the
pitch spreads that current over more stacks.

.. table:: Worst static drop on VDD by strap pitch

   ==================  ===========  ==========
   Pair pitch (um)     Width (um)   Drop
   ==================  ===========  ==========
   100                 4            13.5%
   50                  4            4.0%
   40                  4            2.6%
   30                  3            1.7%
   ==================  ===========  ==========

The grid now has a pair every 30 um. Run 3 gives 1.56% on VDD and 1.70% on
VSS at 117 mW. Sign-off measures the drop with the workload's activity,
which has not been run on a layout yet.

4. Not yet checked
==================

Hold is not judged before the clock tree. The SRAM data outputs keep the
Liberty's capacitance limit of 6.4e-14 in a pF library, which no load
meets, so they are left unbuffered and await a listing in the sign-off
configuration. Routing, overflow and DRC are not reached.
