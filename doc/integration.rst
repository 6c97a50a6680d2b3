.. ===========================================================================
.. integration.rst  Kirkwall-AUTH views and rules for chip integration
.. ===========================================================================

===============================
Kirkwall-AUTH integration notes
===============================

1. Block
========

Kirkwall-AUTH is delivered as one flat hard macro in IHP SG13G2, built with
``LANES = 6``. The die is 2,872.32 x 1,924.02 um with its origin at the
lower left corner. The core clock ``clk`` runs at 102.3 MHz and the APB
clock ``pclk`` at 50 MHz, asynchronous to it. The block takes samples from
the front end and key messages from the chip on ``clk``, returns results
and an interrupt on ``clk``, and is programmed over APB on ``pclk``.
Signals are routed on Metal2 to Metal5 and the supply grid on Metal5 and
TopMetal1. TopMetal2 belongs to the chip.

Three six-lane revisions ship, base, ECO and ECO C (section 9). They
share one abstract and one pin list. An eight-lane derivative of the base
is delivered beside them with its own abstract (section 11), and a
122.76 MHz speed grade of ECO C on ECO C's abstract and pins (section 12),
with ECO D on the grade (section 13). Every configuration is laid out from
the RTL whose core reset is asserted at ``clk`` edges, and figures in this
document name the run that made them. The layout runs are listed below.

.. table:: Layout runs of the delivered configurations

   ==============  ==========  ===========================================  ==========
   Configuration   Layout run  Made by                                      Final DEF
   ==============  ==========  ===========================================  ==========
   base            22          the base's scripts                           1a70ead9
   ECO revision    23          the ECO script on the routed database of     c4f1fa84
                               run 22
   ECO C           24          the ECO C script on the routed database of   2a19a32a
                               run 23
   eight lanes     25          the base's scripts with ``LANES = 8``        cf319a4c
   speed grade     26          the grade's scripts on ECO C's die and pins  6262dcbc
   ECO D           27          metal only on the routed database of run 26  beb80b8a
   ==============  ==========  ===========================================  ==========

The views of every configuration come from hand-off run 5 (Hand-off
views, section 10). The whole sign-offs with ``--record`` passed on the
final DEFs above, for the base on commit 3c5ef09, for the ECO revision,
ECO C, the speed grade and ECO D on commit d64bc5b, and for the derivative
on commit d2322e9 (Sign-off runs, section 13).
Release 1.3 delivered the earlier layouts, made from the RTL before
the core reset fix, and they stay reproducible from commit 109ec84.

2. Views
========

2.1 Delivery
------------

``make handoff`` writes the base revision's views into ``build/handoff``,
``make eco-handoff`` the ECO revision's into ``build/handoff_eco`` and
``make eco-c-handoff`` ECO C's into ``build/handoff_eco_c``. The
rules stand in ``flow/handoff.mk``. Each revision is delivered as 16 views
and ``manifest.txt``, which holds the SHA-256 sum of every view. Logs, port
tables and the read-back summary go to the folder of the same name with
``_logs`` added and are not part of the delivery. The views of
one revision and the way each is made are given below.

.. table:: Views of one revision

   =====================================  ========================================  ==========================================
   View                                   Content                                   Made by
   =====================================  ========================================  ==========================================
   ``kirkwall_auth.gds``                  layout with the standard cells and        copy of the final GDS
                                          SRAMs merged
   ``kirkwall_auth.v``                    netlist with scan, as routed              copy of the routed netlist
   ``kirkwall_auth.spef``                 parasitics of the routed layout           copy of the flow's extraction
   ``kirkwall_auth.lef``                  abstract: outline, pins, obstructions,    ``flow/views.tcl``, in the session of
                                          antenna data                              the functional model at the slow corner
   ``kirkwall_auth_MODE_CORNER.lib``      timing model of one mode at one corner,   ``flow/views.tcl``, one session a mode
   (six files)                            library ``kirkwall_auth_MODE_CORNER``     and corner
   ``kirkwall_auth_MODE_CORNER.sdc``      stand-alone constraints of one mode at    ``flow/handoff_sdc.tcl``, one OpenROAD
   (six files)                            one corner                                session a mode and corner
   ``manifest.txt``                       SHA-256 sum of each of the 16 views       ``sha256sum`` over the views
   =====================================  ========================================  ==========================================

``MODE`` is ``func`` or ``shift`` and ``CORNER`` is ``slow``, ``typ`` or
``fast``. The manifest is the list that counts, and every file received
must match its sum there. A delivered SDC reads no other file and holds
plain numbers (section 4.2).

The timing models are written on the routed database from the project's
SDC of the mode, with the clock ports left without a driving cell. The
functional models hold ``scan_en`` and ``test_mode`` at zero by case
analysis and therefore give those pins no arc. Each shift model has setup
and hold arcs for both pins against ``clk`` and ``pclk``.

2.2 Corners
-----------

The models and the delivered SDC are written at the corners below, each in
a session that holds the kit's Liberty of that corner alone.

.. table:: Corners

   ========  =========  ===========
   Corner    Supply     Temperature
   ========  =========  ===========
   ``slow``  1.08 V     125 C
   ``typ``   1.20 V     25 C
   ``fast``  1.32 V     -40 C
   ========  =========  ===========

Every model and SDC of a revision rests on the one delivered SPEF, so the
wires are the same at the three corners. Sign-off extracts each corner
afresh with its own wire RC (maximum, nominal, minimum), which moves the
clock arrival (section 3.2).

Each model holds the block's clock tree in its arcs. The clock ports had
no driving cell when the models were written, so the chip's own clock tree
delay adds to the model once.

3. Clocks
=========

3.1 Clock ports
---------------

Both clock pins are on the north edge, on Metal4, at the positions below
in the final DEFs of layout runs 22, 23, 24, 26 and 27 alike.

.. table:: Clock ports

   ========  ==========================  ==========  ===========================
   Port      ``func``                    ``shift``   Pin, x from the left edge
   ========  ==========================  ==========  ===========================
   ``clk``   102.3 MHz                   25 MHz      1,451.52 um
   ``pclk``  50 MHz, asynchronous to     25 MHz      2,020.32 um
             ``clk``
   ========  ==========================  ==========  ===========================

3.2 Insertion delay
-------------------

The front end and the tracking blocks meet the block across synchronous
ports on ``clk``. The budgets of section 4 count from the mean arrival of
each clock at the block's registers. The chip's clock tree must therefore
reach its own registers on those interfaces when it reaches the block's
registers, which is its arrival at the clock pin plus the mean arrival for
the corner.

Two figures exist for that arrival. The delivered SDC, models and SPEF rest
on the flow's extraction of the routed layout, and the header of each
delivered SDC states the arrival that its delays assume. The base's
delivered arrivals of hand-off run 5 (layout run 22) are given below.

.. table:: Mean clock arrival at the registers in the delivered SDC, base revision

   ========  ===========  ===========
   Corner    ``clk``      ``pclk``
             (ns)         (ns)
   ========  ===========  ===========
   slow      1.324        0.321
   typ       0.856        0.206
   fast      0.583        0.140
   ========  ===========  ===========

Sign-off extracts each corner afresh and reads ``clk`` 6 to 7% later and
``pclk`` 4 to 6% later (the base's whole sign-off on commit 3c5ef09, on
layout run 22). Its arrivals and their difference from the delivered
arrivals of that layout are given below.

.. table:: Mean clock arrival at sign-off and its difference, base revision, layout run 22

   ========  ===========  ==========  ===========  ==========
   Corner    ``clk``,     ``clk``,    ``pclk``,    ``pclk``,
             sign-off     difference  sign-off     difference
             (ns)         (ns)        (ns)         (ns)
   ========  ===========  ==========  ===========  ==========
   slow      1.423        0.099       0.334        0.013
   typ       0.910        0.054       0.215        0.009
   fast      0.617        0.034       0.149        0.009
   ========  ===========  ==========  ===========  ==========

The chip's clock tree should be balanced to the delivered arrival, because
the chip's timing reads the delivered views and checks the interfaces
against that arrival. The block's registers can then see the clock up to
0.099 ns later than the chip's timing assumes (``clk``, slow corner). A
later clock takes the difference of its corner off the setup slack of an
output and the hold slack of an input. Taken off every port slack of the
model reads of hand-off run 5 (section 4.4), it leaves each of them
positive, the smallest being 0.116 ns of hold on the samples at the fast
corner.

The ECO revision's delivered SDC states the base's mean arrivals, and ECO
C's states 1.325 and 0.857 ns for ``clk`` at the slow and typical corners
and the base's elsewhere. Their registers nearest the mean of ``clk`` are
others.
Sign-off on commit d64bc5b reads 1.423 ns for ``clk`` at the slow corner
in both revisions, and each of their differences is within 1 ps of the
base's. The smallest port slack after taking off the difference is
0.116 ns of hold on the samples at the fast corner in both.

The specification limits the insertion delay of ``clk`` to 2.7 ns and its
skew to 0.6 ns. The base's sign-off measured 0.191 ns of skew over the
registers, and 0.067 ns over the 122 registers at the ``clk`` ports at the
slow corner.

The project's own clock check counts the SRAM clock pins as sinks as well.
Its figures for the latest sink and the skew over every sink are given
below, with the figures that the timing models hold for ``clk`` at an
ideal input edge.

.. table:: Clock tree of ``clk`` by corner, base revision

   ========  ===========  ===========  ==============  ===========================
   Corner    Latest sink  Skew, every  SRAM clock      Model clock tree path,
             (ns)         sink (ns)    lead (ns)       min to max, rise (ns)
   ========  ===========  ===========  ==============  ===========================
   slow      1.616        0.267        0.146           1.150 to 1.380
   typ       1.091        0.174        0.092           0.748 to 0.891
   fast      0.783        0.116        0.057           0.521 to 0.604
   ========  ===========  ===========  ==============  ===========================

The first three columns come from the own checks on layout run 22, and the
last from the functional models of hand-off run 5. The model's figures
grow with the transition at the ``clk`` pin, as its tables give. The own
checks give the ECO revision (layout run 23) the base's figures, and ECO C
(layout run 24) the same but for a lead of 0.147 ns at the slow corner and
a skew of 0.115 ns at the fast corner. The models of both reach 1.380 ns
at most at the slow corner.

3.3 SRAM clock lead
-------------------

The clock reaches the SRAM clock pins earlier than the registers. The
clock tree stage puts buffers in front of an SRAM clock pin that leads the
registers' mean by more than 0.15 ns at the slow corner, and routing then
adds to the lead. The routed block keeps a lead of up to 0.146 ns (own
checks, layout runs 22 and 23) or 0.147 ns (layout run 24), under the
0.4 ns that the own check allows. The lead lies inside the block and is
held in the models' arcs, so it needs no action at the chip.

4. Port budgets
===============

4.1 Budgets
-----------

An input budget is the share of the period that the chip's path takes from
the clock edge, counted at the mean arrival of section 3.2, to the block's
pin. An output budget is the share that the chip's path takes from the
block's pin to its own register. Every minimum delay is zero, so the
chip's hold paths need no more than a balanced clock. The budgets of each
interface are given below.

.. table:: Port budgets

   =================  ========================================  ======  ===========  ===========  ============
   Interface          Ports                                     Clock   Input (ns)   Output (ns)  Modes
   =================  ========================================  ======  ===========  ===========  ============
   Samples            ``smp_valid``, ``smp_i``, ``smp_q``       clk     3.5          --           both
   Messages           ``msg_valid``, ``msg_data``,              clk     4.4          4.4          both
                      ``msg_last``, ``msg_ready``
   Results            ``res_ready``, ``res_valid``,             clk     5.3          5.3          both
                      ``res_data``, ``res_tag``
   Interrupt          ``irq``                                   clk     --           4.9          both
   APB                ``psel``, ``penable``, ``pwrite``,        pclk    8.0          9.0          both
                      ``paddr``, ``pwdata``, ``prdata``,
                      ``pready``, ``pslverr``
   Scan, clk chains   ``scan_in[6:0]``, ``scan_out[6:0]``       clk     4.0          4.0          both
   Scan, pclk chain   ``scan_in[7]``, ``scan_out[7]``           pclk    4.0          4.0          both
   Test controls      ``scan_en``, ``test_mode``                both    4.0          --           ``shift``
   =================  ========================================  ======  ===========  ===========  ============

In ``func`` the test controls are held low. In ``shift`` the functional
ports keep their budgets, which the 40 ns period leaves loose. The reset
pins have no budget. Each is bounded to 5.0 ns from its pin to the first
flops in ``func`` and to 10.0 ns in ``shift``, where it reaches every
register of its domain, and has no hold check.

The front end's sample clock is ``clk`` divided by five. The block times the
sample port on ``clk``, so the front end must launch samples from a clock
in phase with ``clk`` as the chip balances it.

4.2 Delivered constraints
-------------------------

One SDC is delivered for each mode and corner. The project's own SDC counts
every budget from the register nearest the mean clock arrival, through
procedures of the sign-off command that a chip flow does not have.
``flow/handoff_sdc.tcl`` therefore writes each budget as a plain delay
against the clock port. The late arrival at that register is added to a
``-max`` input delay and the early arrival to a ``-min`` one, and both are
taken from output delays in the same way. The samples at the slow corner,
for example, get ``-max 4.890`` (3.5 ns plus the late arrival of 1.390 ns)
and ``-min 1.258`` in the base revision. Because the arrival differs by
corner, each file holds one mode at one corner, and its header states the
mean, early and late arrival of both clocks with the register nearest the
mean.

The exceptions of the project's SDC are kept, each with the comment that
gives its reason. They are listed below.

.. table:: Exceptions in the delivered SDC

   ==========================================  ========  ===================================================
   From, to                                    Commands  Reason
   ==========================================  ========  ===================================================
   ``rst_n``, ``presetn`` to their first       4         asserted at any time and released through a
   flops                                                 synchronizer, so a bound of 5.0 ns (``func``) or
                                                         10.0 ns (``shift``) replaces a budget, with no hold
                                                         check
   APB request into its synchronizer           2         asynchronous crossing, wire bound to 4.0 ns so that
                                                         the first stage has most of the period to settle
   APB acknowledge into its synchronizer       2         as the request
   Core reset state into the ``pclk``          2         bound to 5.0 ns, as prompt as the reset inputs
   reset synchronizer
   Held write, address and write data to       2         loaded before the request rises and held until the
   ``clk``                                               acknowledge returns, bound to one ``clk`` period
                                                         (9.775 ns) to settle ahead of the synchronized
                                                         request
   Held read data and error to ``pclk``        2         loaded with the acknowledge and held until the
                                                         request falls, bound to one ``pclk`` period
                                                         (20.0 ns) to settle ahead of the synchronized
                                                         acknowledge
   ==========================================  ========  ===================================================

The ten crossing commands name cells inside the block. They apply where the
chip times the block from its netlist and SPEF. Where the model stands in
for the block they must be left out, because the model has no inner cells,
and a ``set_false_path -hold`` to a clock whose ``-from`` cells are missing
would widen to every path of that clock. The crossings lie wholly inside
the block, so the model needs no arc for them, and sign-off timed them on
the netlist.

4.3 Drive and load
------------------

The constraints drive every input with an ``sg13g2_buf_4`` cell and load
every output with 20 fF. The models leave the driving cell off the clock
ports (section 2.2). A heavier load or a slower input edge must be timed
at the chip with the models' tables.

4.4 Results
-----------

The base's whole sign-off on commit 3c5ef09 met every budget in both modes
at the three corners. Its worst port figures are given below.

.. table:: Worst port slack, base sign-off on commit 3c5ef09

   ==============  ======  =========  =================  ============
   Check           Mode    Corner     Pin                Slack (ns)
   ==============  ======  =========  =================  ============
   Output setup    func    slow       ``res_data[23]``   2.938
   Output hold     both    fast       ``prdata[23]``     0.151
   ==============  ======  =========  =================  ============

The sign-offs of the ECO revision and ECO C (commit d64bc5b) both gave
2.939 ns of output setup at the same pin and 0.151 ns of output hold at
``prdata[23]``.

Hand-off run 5 timed the delivered SDC of every mode and corner on the
model. Its worst port slack over both modes and the three corners is given
below (Hand-off views, section 10).

.. table:: Worst port slack on the model (hand-off run 5)

   ============  ==================================  ======================================
   Revision      Setup                               Hold
   ============  ==================================  ======================================
   Base          2.024 ns, results, ``func`` slow    0.133 ns, APB, fast, both modes
   ECO           1.995 ns, results, ``func`` slow    0.133 ns, APB, fast, both modes
   ECO C         1.994 ns, results, ``func`` slow    0.133 ns, APB, fast, both modes
   ============  ==================================  ======================================

The reset bounds are judged on the netlist read, since a model can only
approximate a ``set_max_delay -ignore_clock_latency`` from a pin and reads
them looser. Their slack on the netlists of hand-off run 5 is given below
in ns.

.. table:: Reset bound slack on the netlist (hand-off run 5)

   ============  =====================  =====================
   Revision      ``func``, slow, typ,   ``shift``, slow, typ,
                 fast                   fast
   ============  =====================  =====================
   Base          4.095, 4.419, 4.607    3.014, 5.582, 7.059
   ECO           4.082, 4.412, 4.602    2.993, 5.569, 7.051
   ECO C         4.076, 4.410, 4.600    2.987, 5.565, 7.049
   ============  =====================  =====================

5. Resets
=========

``rst_n`` resets the core on ``clk`` and ``presetn`` the APB bridge's pclk
half. Both are active low. ``presetn`` is asserted asynchronously and
released through two synchronizer flops on pclk. ``rst_n`` clears the port
flops ``msg_ready`` and ``res_valid`` and the bridge's view of the core at
once, and the rest of the core at the second or third ``clk`` edge after
the fall, through two more flops. ``msg_ready`` and ``res_valid`` fall
between ``clk`` edges, so a message source or result sink that is not
reset with the block must synchronize or tolerate that fall. ``clk`` must
run while ``rst_n`` is low. With ``test_mode`` high each reset acts
straight from its pin. The minimum lengths and the outcome of each
reset are set by the interface specification, section 5, and the
specification, section 7.2, and are repeated below for the chip's reset
generator.

.. table:: Resets

   ===========  =======  ===================================  =========================================
   Reset        Minimum  Effect when asserted alone           First access after release
   ===========  =======  ===================================  =========================================
   ``rst_n``    100 ns   clears the whole core, a held        message words once ``msg_ready`` is
                         snapshot, a message in progress and  high; APB accesses sampled less than
                         the result stream included; the      60 ns after ``rst_n`` rises complete
                         Legendre SRAM, VA, VB and the        with ``pslverr``, no effect and read
                         replica keep their contents,         zero, from 120 ns on normally
                         whenever it falls
   ``presetn``  40 ns    clears the bridge's pclk half; a     an access in the next pclk cycle
                         transfer cut by it may or may not    completes normally
                         have reached the core
   both         100 ns   as ``rst_n``, and the bridge's pclk  an access at once may complete with
                         half cleared                         ``pslverr`` and no effect, or wait and
                                                              complete normally with its effect
   ===========  =======  ===================================  =========================================

While the core is in reset, ``msg_ready`` and ``res_valid`` are low,
samples are dropped and every APB transfer completes with ``pslverr``.
In the two or three ``clk`` cycles before the core's reset, the core still
completes an APB transfer in flight, which may then end with ``pslverr``.

``rst_n`` may fall at any moment while ``clk`` runs. The enables, write
enables, addresses and write data of the nine SRAMs, and all the logic in
front of them, change only at ``clk`` edges, and the SRAM enables go low
by the fourth edge after the fall, so the root key and the Legendre
sequence need not be loaded again after a core reset (specification,
section 7.2).

The testbench's ``resets`` run applies each reset alone in mid-traffic at
its minimum length, in each ``clk`` cycle of an APB transfer, and both
together. Its ``reset_access`` run starts an access in the first pclk cycle
after each reset ends. Both runs passed on the RTL and on the synthesized
and routed netlists in the base's whole sign-off on commit 3c5ef09. The
reset unit bench makes ``rst_n`` fall between ``clk`` edges while an access
of each SRAM is registered (Kirkwall-AUTH verification, section 2.1).

6. Test
=======

6.1 Pins and chains
-------------------

Every flop is a scan flop, and the clock gates take ``scan_en`` as their
test enable. ``test_mode`` takes each reset straight from its pin. The
test pins are on the south edge. The chains are stitched by location after
global placement and do not invert. No chain ends on a synchronizer's first
stage, and no chain crosses between the two clocks. The chains of the
three revisions are given below, as the own scan check traces them from
``scan_in`` to ``scan_out`` in the routed netlists of layout runs 22, 23
and 24.

.. table:: Scan chains (own checks, layout runs 22 to 24)

   =====  ========  ===========  ===========  ============
   Chain  Clock     Flops, base  Flops, ECO   Flops, ECO C
   =====  ========  ===========  ===========  ============
   0      ``clk``   855          859          859
   1      ``clk``   855          855          855
   2      ``clk``   855          855          855
   3      ``clk``   856          858          859
   4      ``clk``   855          855          861
   5      ``clk``   855          857          857
   6      ``clk``   856          858          858
   7      ``pclk``  90           90           90
   All              6,077        6,087        6,094
   =====  ========  ===========  ===========  ============

6.2 Shift
---------

A shift holds ``test_mode`` and ``scan_en`` high and both resets inactive,
and runs ``clk`` and ``pclk`` at 40 ns. The chain inputs are set before the
rising edge within the budget of section 4, and the chain outputs change
after it. The own scan shift simulation drives both clocks on the same
edges for 920 cycles, shifts a pattern into every chain and compares every
pattern bit that reaches ``scan_out`` (65 to 831 bits a chain in the base
revision). It passed on layout runs 22, 23 and 24, through 8 chains of
6,077, 6,087 and 6,094 flops.

The ``shift`` mode leaves ``scan_en`` and ``test_mode`` free, so capture
cycles at 25 MHz with ``test_mode`` high are timed in that mode as well.
Test patterns are not part of the delivery and are made by the chip's test
flow from the netlist.

7. Power
========

7.1 Supply pins
---------------

The block has one supply pair, ``VDD`` at 1.2 V nominal and ``VSS``, on
vertical TopMetal1 straps that are also its supply pins. The SRAM supplies are
joined to them inside the block. The straps are given below. They are the
same in the final DEFs of layout runs 22, 23, 24, 26 and 27 and in the
abstracts of hand-off run 5, and unchanged from release 1.3.

.. table:: Supply pins

   =======  ======  =========  =======  =============================  ==================
   Net      Straps  Width      Pitch    First strap, x                 Extent in y
   =======  ======  =========  =======  =============================  ==================
   ``VSS``  95      3 um       30 um    16.08 um                       10.71 to 1,912.90
   ``VDD``  95      3 um       30 um    31.08 um                       11.12 to 1,913.31
   =======  ======  =========  =======  =============================  ==================

Nothing is drawn on TopMetal2 in any of layout runs 22 to 27 (own
checks), and the ECO scripts leave the power grid as it is.

7.2 Drop in the block
---------------------

The block draws 23.13 mW under the testbench's workload at the typical
corner in the base's whole sign-off on commit 3c5ef09, and 23.07 mW in the
ECO revision's and 23.08 mW in ECO C's (commit d64bc5b). The chip feeds
the pins only where its straps cross them, and the drop with that feed is
given in section 7.3. The drop with every point of the pin shapes held at
an ideal supply was not run on these layouts.

7.3 Chip grid
-------------

The block assumes that the chip feeds it from horizontal TopMetal2 straps
across its TopMetal1 pins, as given below.

.. table:: Chip grid assumed over the block

   ==================================  ==========================================
   Item                                Value
   ==================================  ==========================================
   Layer and direction                 TopMetal2, horizontal, across the pins
   Strap width                         10 um
   Order                               ``VDD`` and ``VSS`` alternate every 50 um
   Pitch per net                       100 um
   ``VDD`` strap centres               y = 50 + 100 k um from the die origin
   ``VSS`` strap centres               y = 100 + 100 k um from the die origin
   Space between straps                40 um
   Share of TopMetal2 over the block   20%
   Current per strap                   at most about 6 mA
   ==================================  ==========================================

The 40 um spaces keep the kit's TM2.bR rule, which asks for 5 um between
TopMetal2 lines where one is wider than 5 um and they run side by side for
over 50 um. The chip must keep it in its straps and rings over and beside
the block alike. The current per strap is taken at the flow's
default-activity estimate of 110 mW at 1.08 V (placement stage of layout
run 22), carried by 18 straps of a net, and is about 1 mA at the workload's
power. Both lie far below the 160 mA that the kit's technology
LEF allows a 10 um strap. The pins span 1,902 um, so any vertical offset of
the grid crosses every pin with 18 or 19 straps of its net, and the drop
below does not rest on the chosen offset. The block can be placed in any
orientation that keeps its TopMetal1 pins vertical.

Sign-off feeds each rail at the crossings of these straps with the pins of
the same net, 1,805 points per net, which ``flow/power_sources.py`` takes
from the final DEF. The base's whole sign-off on commit 3c5ef09 gave the
drop below at the workload's power and 1.2 V.

.. table:: Static drop at the crossings, base revision (layout run 22)

   =======  ===========  ========  ==========  ===========
   Net      Feed points  Drop      Drop (%)    Limit (%)
   =======  ===========  ========  ==========  ===========
   ``VDD``  1,805        0.402 mV  0.0335      3
   ``VSS``  1,805        0.507 mV  0.0423      3
   =======  ===========  ========  ==========  ===========

The worst points are the clock buffers ``clkbuf_6_26__f_clk`` (``VDD``) and
``clkbuf_leaf_108_clk`` (``VSS``). The sign-offs of the ECO revision and of
ECO C feed the same 1,805 points per net and gave the same figures.

The chip's own drop up to the crossings, along its TopMetal2 straps,
through TopVia2 and in the package, is not known and is not part of these
figures. It adds to the block's drop, and the sum of the two must stay
within the specification's limit of 3% per rail.

8. Abstract
===========

8.1 Pins
--------

The abstract is written in LEF 5.8 with class BLOCK.

The abstract is the same file in the three revisions, with one SHA-256 sum
in their manifests of hand-off run 5 (prefix 3cfcad18).

Its 217 signal pins are 0.2 um wide and 0.72 um deep at the die edge, at a
pitch of at least 2.1 um. They are placed by edge as given below, in the
final DEFs of layout runs 22, 23, 24, 26 and 27 alike.

.. table:: Signal pins

   ========  =========  =====  =====================================  =====================
   Edge      Layer      Pins   Ports                                  Along the edge (um)
   ========  =========  =====  =====================================  =====================
   North     Metal4     122    messages                               493.9 to 575.5
                               ``clk``, ``rst_n``                     1,451.5 and 1,453.9
                               APB, ``pclk``, ``presetn``             1,969.9 to 2,809.9
   East      Metal3     72     results                                505.7 to 839.6
                               ``irq``                                1,326.8
   South     Metal4     18     ``scan_in``, ``scan_out``,             796.3 to 1,883.5
                               ``scan_en``, ``test_mode``
   West      Metal3     5      samples                                388.1 to 839.6
   ========  =========  =====  =====================================  =====================

The edges, layers and counts are those of release 1.3, but not every
position is. ``clk``, ``rst_n``, ``pclk``, ``irq`` and the ends of the
result, sample and scan groups moved, so a chip floorplan drawn on an
earlier abstract must take the new one.

8.2 Obstructions
----------------

Metal1 to TopMetal1 are obstructed over the whole outline. The chip can
route over the block on TopMetal2 only, and reaches the signal pins from
outside the die edge.

8.3 Antenna data
----------------

Every input that drives a gate carries its gate area and the maximum
area and side-area ratios, and every output carries its diffusion area.
In the abstract of hand-off run 5, 214 pins carry the partial metal area
of the block's own wire to the pin. ``paddr[0]``, ``paddr[1]`` and
``penable`` carry none, because no logic reads them. The block's own nets
pass the antenna check (the base's whole sign-off on commit 3c5ef09), and
the chip's router must count the partial areas given.

9. Revisions
============

Firmware tells the revisions apart by ``ID[15:8]``, which reads 0x01 in the
base revision, 0x02 in the ECO revision and 0x03 in ECO C. ECO C is the
revision for the next stepping: the ECO revision with one more functional
change, ``PRN[9]`` of each lane. The differences seen by the chip are given
below.

.. table:: Revisions

   ===========================  ===============  ======================  ======================
   Item                         Base             ECO                     ECO C
   ===========================  ===============  ======================  ======================
   ``ID``                       0x4B41_0106      0x4B41_0206             0x4B41_0306
   Unmarked sums                every unmarked   only chips whose        as ECO
                                chip             neighbours are
                                                 unmarked as well
                                                 (ECO A)
   Replica chip 10,233          not written      third guard chip        as ECO
                                                 (ECO A)
   ``IRQ_STATUS[2]``,           reserved         ``CAPTURE_OVERRUN``     as ECO
   ``IRQ_ENABLE[2]``                             and its enable (ECO B)
   ``PRN[9]`` of each lane      reserved         reserved                overlay sign change
                                                                         from period m + 1 to
                                                                         m + 2 (ECO C)
   Design review E1             does not apply   closed by the third     closed as in ECO
                                                 guard chip
   Design review E5             open             open                    closed by ``PRN[9]``
   Abstract, pins, budgets      same             same                    same
   Flops                        6,077            6,087                   6,094
   GDS, netlist, SPEF,          own              own, 94 instances       own, 32 instances
   models, SDC                                   added to the routed     added to the routed
                                                 base                    ECO revision and one
                                                                         removed
   ===========================  ===============  ======================  ======================

The flops are those that the own scan check finds on the chains of layout
runs 22, 23 and 24 (section 6.1). The ECO revision adds 94 instances to the
routed base database (layout run 23): 76 for ECO A's lane logic and ECO B,
14 in the code expander for the third guard chip, two of them registers,
and four buffers that each take two or four loads of a net that the change
put over the fanout limit. None is moved. Its whole sign-off on commit
d64bc5b passed with its [frozen] table against the base (Sign-off runs,
section 13).

ECO C adds 32 instances to the routed ECO revision (layout run 24): six
registers for ``PRN[9]`` of the lanes, 12 cells in the code expander for
period m + 2, one of them a register, and 14 for the read-back of bit 9
and the revision. Two of the 14 are buffers that take one load each from
a net already at the fanout limit. ECO C removes the gate that ECO B put
before bit 8 of the bridge's read data, so that ``ID`` reads revision
0x03. Counted against the base, the three changes add 126 instances,
remove one and move none,
and ECO C's whole sign-off on commit d64bc5b passed with its [frozen]
table against the base.

E1 concerns the neighbour rule of ECO A, which the base revision does not
have. E5 holds in the base and ECO revisions. With a code phase of 10,229
at the upper code Doppler limit and an overlay sign that changes between
periods m + 1 and m + 2, up to four of the last samples of a pass add with
the wrong sign, at most 72 in a sum (specification, section 4.6, and
design review, E5). ECO C closes E5 for chips that firmware describes
correctly.

Firmware for ECO C writes ``PRN[9]`` as 1 when the overlay symbol of
period m + 2 differs from that of period m + 1, and as 0 otherwise. Bit 8
keeps its meaning, the change from period m to m + 1. Firmware that writes
bit 9 as 0 gets the ECO revision's results exactly, so firmware for the ECO
revision runs unchanged on ECO C if it writes the reserved bit as 0.
``ID[15:8]`` = 0x03 tells it that bit 9 exists.

ECO C's views (``make eco-c-handoff``, in ``build/handoff_eco_c``) replace
the ECO revision's for a chip that takes ECO C. The abstract, pins, supply
pins and port budgets are unchanged, so the chip's floorplan, grid and top
constraints stand. The GDS, netlist, SPEF, timing models and delivered SDC
are ECO C's own and must all be taken together, with its manifest.

``ID[7:0]`` gives ``LANES``. The register fields and the ECO rules stand in
the interface specification, section 2, and the specification, sections
4.6, 4.7 and 11.

10. Checks
==========

10.1 Read back
--------------

Each hand-off reads its own delivery back with ``flow/read_back.sh``. The
script copies the files that ``manifest.txt`` names into a fresh folder,
checks their sums, and starts every session there with an empty ``HOME``,
an environment that holds only the kit's files, and a mount namespace in
which the repository, the build folder and the sign-off installation are
empty. Two sessions run for each mode and corner:

- the model read, with the kit's technology LEF and the block's LEF, the
  kit's cell Liberty and the block's model, a top whose ports carry the
  block's pin names, and the delivered SDC of that mode and corner
- the netlist read, with the kit's LEFs and Liberty of the corner, the
  delivered netlist and SPEF, and the same SDC

The delivered SDC is read one command at a time. A line fails unless it is
an SDC command with SDC object queries only, without a variable or a file
path, and runs without an error or a warning. The model read leaves out the
ten crossing commands of section 4.2, and the netlist read applies them
all. A read fails on a port that no delay or case analysis names, on a
netlist port slack more than 2 ps from that of the project's own SDC, and
on a model that leaves other ports untimed than the netlist. Both leave
``paddr[1:0]`` and ``penable`` untimed, which no logic reads, and
``res_tag[4]``, which a tie cell drives.

In hand-off run 5 all 12 reads of every configuration passed, both modes
at the three corners, with 217 signal pins in the abstract and in every
model (Hand-off views, section 10).

The isolation hides only the repository, the build folder and the sign-off
installation. The rest of the machine stays visible to the sessions,
although nothing in the delivery names it. The read-back uses OpenROAD and
the kit, not the tools of a chip flow. The base's whole sign-off on commit
3c5ef09 compared the GDS of layout run 22 with its netlist (233,286
instances, 44,264 nets and 219 ports) and found no DRC marker on it.

No chip-level flow has read the views yet, and the integrator's acceptance
of the abstracts is outstanding.

10.2 At the chip
----------------

The following must be checked in the chip's own flow:

- The sums of ``manifest.txt`` against the files received.
- The abstract, every model, the netlist and the SPEF read in the chip's
  own tools, since only OpenROAD has read them so far.
- The delivered SDC applied in the block's scope, with the ten crossing
  commands left out where the model stands in for the block and kept where
  the netlist does (section 4.2).
- The chip's clock tree against the delivered arrival of section 3.2 at
  every corner, allowing for sign-off's arrival up to 0.099 ns later
  (0.101 ns in the derivative and 0.106 ns in the speed grade).
- The port budgets of section 4 in both modes at every corner, with hold
  at the fast corner.
- The chip's wires to the block's pins against the antenna data of
  section 8.3, which the block's own antenna checks do not cover. Inside
  the block, a stricter run of the kit's antenna deck, which takes no
  diode as the sole protection of a net that only a higher metal joins,
  found no marker on the GDS of any of layout runs 22 to 27
  (``make antenna-strict`` and the same target of each configuration).
- The chip grid of section 7.3 over the block, with TM2.bR between its
  TopMetal2 straps and rings, and the chip's drop up to the crossings
  added to the block's against 3% per rail.
- The router's access to every signal pin from outside the die edge,
  since the obstructions cover the pins' layers up to the edge.
- DRC and LVS of the chip with the block's GDS in place. The block's
  whole sign-offs ran the kit's DRC deck (862 rules) but checked no metal
  or active density. The block holds filler cells and no metal or active
  fill. On the GDS of every one of layout runs 22 to 27 the kit's density
  deck finds it below the global minimums of Activ (29.0 to 29.3% against
  35%), Metal1 to Metal5 (9.4 to 22.9% against 35%), TopMetal1 (19.6%
  against 25%) and TopMetal2 (empty, the chip grid's layer), and below
  the 25% window minimum on Metal1 to Metal5 (143 to 147 markers), with
  no maximum exceeded. The chip's fill and density checks must cover its
  area.
- The scan chains joined to the chip's test access, and a shift at 25 MHz
  through each of them.
- Reset pulses at least as long as section 5 gives.

11. Eight-lane derivative
=========================

The eight-lane derivative is the base revision's RTL built with
``LANES = 8`` on an outline of its own (specification, section 13). It is
delivered as the same 16 views and manifest by ``make lanes8-handoff``
into ``build/lanes8/handoff``, and read back in the same way. Everything
in sections 2 to 8 holds for it except the figures below, which come from
layout run 25 and hand-off run 5, and for the sign-off rows from its whole
sign-off on commit d2322e9 (Sign-off runs, section 13). The pins keep the
base's names, sides and layers, at positions that follow the derivative's
outline.

.. table:: Derivative against the base revision

   ====================================  ========================  ========================
   Item                                  Derivative                Base
   ====================================  ========================  ========================
   ``ID``                                0x4B41_0108               0x4B41_0106
   Lanes, ``res_tag`` lane numbers       8, 0 to 7                 6, 0 to 5
   Die                                   2,931.84 x 1,965.60 um    2,872.32 x 1,924.02 um
   Pin names, sides and layers           as the base               section 8
   Flops                                 7,109                     6,077
   Scan chains 0 to 6, chain 7           1,002 or 1,003, 90        855 or 856, 90
   Mean ``clk`` arrival, delivered,      1.483, 0.973, 0.670 ns    1.324, 0.856, 0.583 ns
   slow, typ, fast
   Mean ``clk`` arrival, sign-off,       1.584, 1.027, 0.702 ns    1.423, 0.910, 0.617 ns
   slow, typ, fast (layout runs 25
   and 22)
   Mean ``pclk`` arrival, delivered,     0.318, 0.205, 0.141 ns    0.321, 0.206, 0.140 ns
   slow, typ, fast
   Worst port slack, model read          1.964 ns setup (results,  2.024 ns setup (results,
                                         slow), 0.134 ns hold      slow), 0.133 ns hold
                                         (APB, fast)               (APB, fast)
   Power, workload (layout runs 25       27.05 mW                  23.13 mW
   and 22)
   Static drop at the chip's crossings   0.0323% VDD, 0.0241%      0.0335% VDD, 0.0423%
   (layout runs 25 and 22)               VSS, 1,843 points a net   VSS, 1,805 points a net
   ====================================  ========================  ========================

On layout run 25, sign-off read the derivative's ``clk`` up to 0.101 ns
later than that layout's delivered views assumed (slow corner). Taken off
every port slack of hand-off run 5, it leaves each of them positive, the
smallest being 0.111 ns of hold on the scan pins at the fast corner. The
chip grid of section 7.3 feeds the derivative at the crossings of its
straps with the derivative's own TopMetal1 pins.

12. 122.76 MHz speed grade
==========================

The speed grade runs ECO C's function with ``clk`` at 122.76 MHz (8.145 ns)
and is a drop-in replacement for ECO C (specification, section 14). It is
layout run 26, laid out on ECO C's die with 45 clusters of spare cells
(Core reset at clk edges, layout runs 22 to 27), and delivered as the same
16 views and manifest by ``make fast-handoff`` into ``build/fast/handoff``
(hand-off run 5). Every view of ECO C is replaced together, as for the
revisions of section 9.

The chip changes the following for the grade:

- ``clk`` at 122.76 MHz, six times the front end's 20.46 MHz sample clock
  instead of five;
- sample pulses six ``clk`` cycles wide, one every 30 cycles, from the
  same front end;
- the supply's share for the block, 28.25 mW on the workload against ECO
  C's 23.08 mW (the whole sign-offs on commit d64bc5b).

The die, every pin's name, layer, shape and position, the supply pins and
the chip grid's feed points are ECO C's. The final DEFs of layout runs 24
and 26 hold the same 219 pins (217 signal, 2 supply), and the two
abstracts of hand-off run 5 have the same size, pins and obstructions.
Only the pins' antenna figures differ, on 106 pins, since the cells under
them differ. ``make fast-dropin`` makes the same comparison with the
feed points on these layouts and passes (3,610 feed points equal). The
chip's floorplan, grid and top constraints therefore stand, with the clock
period changed. The
port budgets keep their values in ns (section 4.1), so the block keeps
1.63 ns less of each ``clk`` path, and ``pclk`` and the APB budgets are
unchanged. ``ID`` reads 0x4B41_0306, as in ECO C.

The views carry the grade's own clock arrival, given below with the
figure of the grade's whole sign-off on commit d64bc5b for the same
layout and the difference between the two.

.. table:: Mean ``clk`` arrival at the registers, speed grade, layout run 26

   ========  ===============  ===============  ===============
   Corner    Delivered        Sign-off         Difference
             (ns)             (ns)             (ns)
   ========  ===============  ===============  ===============
   slow      1.616            1.722            0.106
   typ       1.062            1.126            0.064
   fast      0.742            0.786            0.044
   ========  ===============  ===============  ===============

The arrival is 0.291 ns later than ECO C's at the slow corner, because two
buffers stand in front of the register tree's root (below). The chip's
tree is balanced to the delivered arrival, as in section 3.2. The
read-back of the views in isolation passed in both modes at the three
corners. Its worst port slacks at 8.145 ns are 0.736 ns of setup on the
results at the slow corner and 0.132 ns of hold on the APB at the fast
corner. Sign-off read the clock up to 0.106 ns later (slow corner).
Taken off every port slack of the read-back, that leaves each of them
positive, the smallest being 0.124 ns of hold on the messages at the fast
corner.

Each 1024x64 SRAM's clock pin leads its own arrival registers by 0.590 to
0.654 ns at the slow corner on the own clock check of layout run 26, inside
the grade's window of 0.55 to 1.0 ns (section 3.3 allows 0.4 ns in the
102.3 MHz grade). The lead is built inside the block. Each of the six
SRAMs has a branch of its own from a buffer beside the ``clk`` pin, and
the register tree starts two buffers later. The register tree's latest
sink is at 1.914 ns and its skew 0.186 ns (slow corner). The lead is held
in the models' arcs, and the chip neither balances to it nor sees it at
the ports.

The static drop at the chip grid's crossings is 0.618 mV (0.052%) on VDD
and 0.576 mV (0.048%) on VSS in the grade's whole sign-off on commit
d64bc5b, against the 3% limit. They are worst at the first buffers of the
clock chains of the ``g_snapshot[1]`` SRAM (``VDD``) and the
``g_replica[1]`` SRAM (``VSS``), near the ``clk`` pin, with the same 1,805
feed points per net as ECO C.

13. ECO D on the speed grade
============================

ECO D changes the revision in ``ID`` of the 122.76 MHz speed grade and
nothing else. It is layout run 27, made in metal only on the grade's
routed database of layout run 26 with one of the grade's spare cells, the
mux2 ``spare_33_mux2_1`` (specification, sections 14.6 and 14.7), and
delivered by ``make fast-eco-handoff`` into ``build/fast_eco/handoff``, as
the same 16 views and manifest. A chip that
takes ECO D replaces every view of the grade together. The changes seen by
the chip are given below.

.. table:: Speed grade and ECO D

   ===========================  =======================  ==========================
   Item                         Speed grade              ECO D
   ===========================  =======================  ==========================
   ``ID``                       0x4B41_0306              0x4B41_0406
   Abstract (LEF)               own                      the grade's, equal line for
                                                         line
   Pins, budgets, clocks,       ECO C's                  the grade's
   supply pins, feed points
   GDS, netlist, SPEF,          own                      own, the grade's cells in
   models, SDC                                           their places with one
                                                         spare mux2 wired in
   ===========================  =======================  ==========================

Firmware tells ECO D from the grade by ``ID[15:8]`` = 0x04. Nothing else in
the register map, the ordering rules or the cycle figures changes.

No cell is added, removed, moved or resized, and the fill is unchanged,
so the masks below Metal1 are the grade's. A layer-by-layer comparison of
the GDS files of layout runs 26 and 27 (``make fast-eco-masks``) finds nine
layers changed and every other one equal, with these shapes only in the
grade or only in ECO D.

.. table:: Masks changed by ECO D

   ==============  ============  ============
   Layer           Grade only    ECO D only
   ==============  ============  ============
   Metal1          1             2
   Via1            1             2
   Metal2          34            40
   Via2            11            16
   Metal3          32            71
   Via3            6             20
   Metal4          13            50
   Via4            0             4
   Metal5          0             8
   ==============  ============  ============

TopVia1, TopMetal1, TopVia2 and TopMetal2 are unchanged, so the chip grid's
connection to the block stands. ECO D's whole sign-off on commit d64bc5b
(layout run 27) passed with the grade's setup and hold slack (+0.354 and
+0.116 ns), 28.25 mW on the workload and a static drop of 0.052% on VDD.

ECO D's abstract in hand-off run 5 is the grade's, equal byte for byte.
Its timing models, netlist and SPEF are its own and read back in isolation
in both modes at the three corners, with the grade's worst port slack and
clock arrival (Hand-off views, section 10).
