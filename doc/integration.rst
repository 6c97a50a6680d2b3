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

Two revisions ship, base and ECO (section 9). They share one abstract and
one pin list. Figures in this document name the run that made them. Layout
run 5 is the base layout, signed off by sign-off run 3, and layout run 6
is the ECO layout with its own sign-off (ECO revision, layout run 6,
section 3). Every figure that names a run is taken again from the release
run's reports.

2. Views
========

2.1 Delivery
------------

``make handoff`` writes the base revision's views into ``build/handoff``
and ``make eco-handoff`` the ECO revision's into ``build/handoff_eco``. The
rules stand in ``flow/handoff.mk``. The GDS, the netlist and the SPEF are
copied from the routed database as signed off. ``flow/views.tcl`` writes
the timing models and the abstract from the routed database and its SPEF,
each model in a session of its own. Each delivery carries ``manifest.txt``,
which holds the SHA-256 sum of every view. The views of one delivery are
listed below.

.. table:: Views of one revision

   ====================================  =====================================================
   File                                  Content
   ====================================  =====================================================
   ``kirkwall_auth.gds``                 layout with the standard cells and SRAMs merged
   ``kirkwall_auth.lef``                 abstract: outline, pins, obstructions, antenna data
   ``kirkwall_auth.v``                   netlist with scan, as routed
   ``kirkwall_auth.spef``                parasitics extracted from the routed layout
   ``kirkwall_auth_func.sdc``            functional mode constraints, stand-alone
   ``kirkwall_auth_shift.sdc``           scan shift mode constraints, stand-alone
   ``kirkwall_auth_func_CORNER.lib``     timing model of functional mode at one corner
   ``kirkwall_auth_shift_CORNER.lib``    timing model of scan shift mode at one corner
   ``manifest.txt``                      SHA-256 sum of each view
   ====================================  =====================================================

``CORNER`` is ``slow``, ``typ`` or ``fast``. The constraints of each mode
read no other file. The file names above must be confirmed against the
``manifest.txt`` of the delivery, which is the list that counts.

2.2 Corners
-----------

The models are written at the corners of sign-off, given below.

.. table:: Corners

   ========  =========  ===========  ===========
   Corner    Supply     Temperature  Wire RC
   ========  =========  ===========  ===========
   ``slow``  1.08 V     125 C        maximum
   ``typ``   1.20 V     25 C         nominal
   ``fast``  1.32 V     -40 C        minimum
   ========  =========  ===========  ===========

Each model holds the block's clock tree in its arcs. The clock ports had
no driving cell when the models were written, so the chip's own clock tree
delay adds to the model once.

3. Clocks
=========

3.1 Clock ports
---------------

Both clock pins are on the north edge, on Metal4.

.. table:: Clock ports (abstract of layout run 5)

   ========  ==========================  ==========  ===========================
   Port      ``func``                    ``shift``   Pin, x from the left edge
   ========  ==========================  ==========  ===========================
   ``clk``   102.3 MHz                   25 MHz      1,453.92 um
   ``pclk``  50 MHz, asynchronous to     25 MHz      2,065.92 um
             ``clk``
   ========  ==========================  ==========  ===========================

3.2 Insertion delay
-------------------

The front end and the tracking blocks meet the block across synchronous
ports on ``clk``. The budgets of section 4 count from the mean arrival of
``clk`` at the block's registers. The chip's clock tree must therefore
reach its own registers on those interfaces when it reaches the block's
registers, which is its arrival at the ``clk`` pin plus the figure below
for the corner.

.. table:: Mean clock arrival at the registers (sign-off run 3)

   ========  ================  =================
   Corner    ``clk`` (ns)      ``pclk`` (ns)
   ========  ================  =================
   slow      1.621             0.332
   typ       1.053             0.215
   fast      0.735             0.151
   ========  ================  =================

The specification limits the insertion delay of ``clk`` to 2.7 ns and its
skew to 0.6 ns. Sign-off run 3 measured 0.187 ns of skew over the
registers, and 0.069 ns over the 120 registers at the ``clk`` ports at the
slow corner. The ECO revision's arrivals are the same to within 1 ps
(sign-off of layout run 6).

The project's own clock check counts the SRAM clock pins as sinks as well.
Its figures for the latest sink and the skew over every sink are given
below, with the figures that the timing models hold for ``clk`` at an
ideal input edge.

.. table:: Clock tree of ``clk`` by corner

   ========  ===========  ===========  ==============  ===========================
   Corner    Latest sink  Skew, every  SRAM clock      Model clock tree path,
             (ns)         sink (ns)    lead (ns)       min to max, rise (ns)
   ========  ===========  ===========  ==============  ===========================
   slow      1.810        0.363        0.249           1.243 to 1.577
   typ       1.219        0.243        0.175           0.811 to 1.031
   fast      0.905        0.188        0.127           0.571 to 0.724
   ========  ===========  ===========  ==============  ===========================

The first three columns come from the own checks on layout run 5, and the
last from the models of ``make handoff`` on layout run 5. The model's
figures grow with the transition at the ``clk`` pin, as its tables give.

3.3 SRAM clock lead
-------------------

The clock reaches the SRAM clock pins earlier than the registers. The
clock tree stage puts buffers in front of an SRAM clock pin that leads the
registers' mean by more than 0.15 ns at the slow corner, and routing then
adds to the lead. The routed block keeps a lead of up to 0.249 ns (own
checks, layout run 5), under the 0.4 ns that the own check allows. The
lead lies inside the block and is held in the models' arcs, so it needs no
action at the chip.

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

4.2 Drive and load
------------------

The constraints drive every input with an ``sg13g2_buf_4`` cell and load
every output with 20 fF. The models leave the driving cell off the clock
ports (section 2.2). A heavier load or a slower input edge must be timed
at the chip with the models' tables.

4.3 Results
-----------

Sign-off run 3 met every budget in both modes at the three corners. Its
worst port figures are given below.

.. table:: Worst port slack (sign-off run 3)

   ==============  ======  =========  =================  ============
   Check           Mode    Corner     Pin                Slack (ns)
   ==============  ======  =========  =================  ============
   Output setup    func    slow       ``res_data[42]``   2.822
   Output hold     func    fast       ``prdata[16]``     0.147
   ==============  ======  =========  =================  ============

5. Resets
=========

``rst_n`` resets the core on ``clk`` and ``presetn`` the APB bridge's pclk
half. Both are active low, asserted asynchronously and released through two
synchronizer flops in their own domain. With ``test_mode`` high each reset
acts straight from its pin. The minimum lengths and the outcome of each
reset are set by the interface specification, section 5, and the
specification, section 7.2, and are repeated below for the chip's reset
generator.

.. table:: Resets

   ===========  =======  ===================================  =========================================
   Reset        Minimum  Effect when asserted alone           First access after release
   ===========  =======  ===================================  =========================================
   ``rst_n``    100 ns   clears the whole core, a held        message words once ``msg_ready`` is
                         snapshot, a message in progress and  high; APB accesses that start within
                         the result stream included; the      150 ns after ``rst_n`` rises complete
                         Legendre SRAM, VA, VB and the        with ``pslverr``, no effect and read
                         replica keep their contents          zero, later ones complete normally
   ``presetn``  40 ns    clears the bridge's pclk half; a     an access in the next pclk cycle
                         transfer cut by it may or may not    completes normally
                         have reached the core
   both         100 ns   as ``rst_n``, and the bridge's pclk  an access at once may complete with
                         half cleared                         ``pslverr`` and no effect, or wait and
                                                              complete normally with its effect
   ===========  =======  ===================================  =========================================

While the core is in reset, ``msg_ready`` and ``res_valid`` are low,
samples are dropped and every APB transfer completes with ``pslverr``.

The testbench's ``resets`` run applies each reset alone in mid-traffic at
its minimum length, in each ``clk`` cycle of an APB transfer, and both
together. Its ``reset_access`` run starts an access in the first pclk cycle
after each reset ends. Both runs passed on the RTL and on the synthesized
and routed netlists in sign-off run 3.

6. Test
=======

6.1 Pins and chains
-------------------

Every flop is a scan flop, and the clock gates take ``scan_en`` as their
test enable. ``test_mode`` takes each reset straight from its pin. The
test pins are on the south edge. The chains are stitched by location after
global placement and do not invert. No chain ends on a synchronizer's first
stage, and no chain crosses between the two clocks. The chains are given
below.

.. table:: Scan chains

   =====  ========  ===================  ====================
   Chain  Clock     Flops, base          Flops, ECO
                    (layout run 5)       (layout run 6)
   =====  ========  ===================  ====================
   0      ``clk``   854                  856
   1      ``clk``   855                  855
   2      ``clk``   855                  855
   3      ``clk``   854                  854
   4      ``clk``   855                  857
   5      ``clk``   855                  855
   6      ``clk``   855                  859
   7      ``pclk``  90                   90
   All              6,073                6,081
   =====  ========  ===================  ====================

6.2 Shift
---------

A shift holds ``test_mode`` and ``scan_en`` high and both resets inactive,
and runs ``clk`` and ``pclk`` at 40 ns. The chain inputs are set before the
rising edge within the budget of section 4, and the chain outputs change
after it. The own scan shift simulation drives both clocks on the same
edges, shifts a pattern through every chain and compares every bit at
``scan_out``. It passed on layout runs 5 and 6.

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
joined to them inside the block. The straps are given below.

.. table:: Supply pins (abstract of layout run 5)

   =======  ======  =========  =======  =============================  ==================
   Net      Straps  Width      Pitch    First strap, x                 Extent in y
   =======  ======  =========  =======  =============================  ==================
   ``VSS``  95      3 um       30 um    16.08 um                       10.71 to 1,912.90
   ``VDD``  95      3 um       30 um    31.08 um                       11.12 to 1,913.31
   =======  ======  =========  =======  =============================  ==================

Nothing is drawn on TopMetal2 (own checks, layout runs 5 and 6).

7.2 Drop in the block
---------------------

The block draws 23.6 mW under the testbench's workload at the typical
corner. At that power its static drop is 0.024% on ``VDD`` (0.284 mV) and
0.021% on ``VSS`` (sign-off run 3). The figure holds every point of the
95 pin shapes of each net at its ideal supply, so it leaves out the drop
in the chip's grid up to those shapes. The drops add, and the block and
the chip share the specification's limit of 3% per rail.

7.3 Chip grid
-------------

.. CHIP GRID: the chip grid text and its figures go here. Give the
   TopMetal2 straps over the block with their width and pitch, the feed
   points, the chip's drop at the block's pins, and the sum with the
   block's drop against the 3% limit, each with its run.

The chip grid and its feed points are being fixed. The figures that depend
on them are open and are given below.

.. table:: Drop of the chip grid at the block

   ==========================================  ==============  ==========
   Quantity                                    Value           Run
   ==========================================  ==============  ==========
   Chip drop at the block's pins, VDD, VSS     open            --
   Chip and block drop, VDD, VSS               open            --
   ==========================================  ==============  ==========

The chip's TopMetal2 straps over the block must keep the kit's TM2.bR
spacing. Where a TopMetal2 line is wider than 5 um and runs beside another
for over 50 um, the two must be at least 5 um apart, in straps and rings
alike.

8. Abstract
===========

8.1 Pins
--------

The abstract (LEF 5.8, class BLOCK) is the same file in both revisions,
with one SHA-256 sum in both manifests (views of layout runs 5 and 6). Its
217 signal pins are 0.2 um wide and 0.72 um deep at the die edge, at a
pitch of at least 2.1 um. They are placed by edge as given below.

.. table:: Signal pins (abstract of layout run 5)

   ========  =========  =====  =====================================  =====================
   Edge      Layer      Pins   Ports                                  Along the edge (um)
   ========  =========  =====  =====================================  =====================
   North     Metal4     122    messages                               493.9 to 575.5
                               ``rst_n``, ``clk``                     1,441.9 and 1,453.9
                               APB, ``pclk``, ``presetn``             1,969.9 to 2,809.9
   East      Metal3     72     results                                495.2 to 839.6
                               ``irq``                                1,331.0
   South     Metal4     18     ``scan_in``, ``scan_out``,             796.3 to 1,849.9
                               ``scan_en``, ``test_mode``
   West      Metal3     5      samples                                388.1 to 839.6
   ========  =========  =====  =====================================  =====================

8.2 Obstructions
----------------

Metal1 to TopMetal1 are obstructed over the whole outline. The chip can
route over the block on TopMetal2 only, and reaches the signal pins from
outside the die edge.

8.3 Antenna data
----------------

Every input that drives a gate carries its gate area and the maximum
area and side-area ratios, and every output carries its diffusion area.
In the abstract of layout run 5, 214 pins carry the partial metal area of
the block's own wire to the pin.
``paddr[0]``, ``paddr[1]`` and ``penable`` carry none, because no logic
reads them. The block's own nets pass the antenna check (sign-off run 3),
and the chip's router must count the partial areas given.

9. Revisions
============

Firmware tells the revisions apart by ``ID[15:8]``. The differences seen
by the chip are given below.

.. table:: Revisions

   ===========================  ====================  ===========================
   Item                         Base                  ECO
   ===========================  ====================  ===========================
   ``ID``                       0x4B41_0106           0x4B41_0206
   Unmarked sums                every unmarked chip   only chips whose neighbours
                                                      are unmarked (ECO A)
   ``IRQ_STATUS[2]``,           reserved              ``CAPTURE_OVERRUN`` and its
   ``IRQ_ENABLE[2]``                                  enable (ECO B)
   Abstract, pins, budgets      same                  same
   GDS, netlist, SPEF, models   own                   own, 76 instances added,
                                                      none moved
   ===========================  ====================  ===========================

``ID[7:0]`` gives ``LANES``. The register fields and the ECO rules stand in
the interface specification, section 2, and the specification, sections
4.7 and 11.

10. Checks
==========

10.1 Read back
--------------

Each hand-off reads every corner's model back with the abstract, as a chip
flow would (``flow/check_views.tcl``). The block is linked as the one cell
of a top that drives its ports. The check fails unless the LEF and the
Liberty model name the same pins, both clocks reach the model's registers
and paths run through the model at the specification's periods. The views
of layout runs 5 and 6 passed it at the three corners, with 217 pins timed
through each model. The sign-off runs compared the GDS with the netlist
(219 ports in sign-off run 3) and found no DRC marker on the block's GDS.

No chip-level flow has read the views yet, and the integrator's acceptance
of the abstracts is outstanding.

10.2 At the chip
----------------

The following must be checked in the chip's own flow:

- the sums of ``manifest.txt`` against the files received;
- the chip's clock tree against the arrivals of section 3.2 at every
  corner, and the port budgets of section 4 in both modes, with hold at the
  fast corner;
- the chip's wires to the block's pins against the antenna data of
  section 8.3;
- the chip grid's drop at the block's pins, added to the block's own drop
  of section 7.2, against 3% per rail;
- TM2.bR between the chip's TopMetal2 straps over the block;
- the router's access to every signal pin from outside the die edge,
  since the obstructions cover the pins' layers up to the edge;
- DRC and LVS of the chip with the block's GDS in place;
- the scan chains joined to the chip's test access, and a shift at 25 MHz
  through each of them;
- reset pulses at least as long as section 5 gives.
