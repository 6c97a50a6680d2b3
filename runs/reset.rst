.. ===========================================================================
.. reset.rst  Core reset fix: layout runs 16 to 21
.. ===========================================================================

=====================================
Core reset fix, layout runs 16 to 21
=====================================

1. Change
=========

Two faults of the RTL stood in every configuration. The flops that drive
the enables, write enables and addresses of the nine SRAMs were cleared
asynchronously by the core reset, so a core reset falling between two
``clk`` edges changed the macro pins inside their setup and hold window
while the macros' clock kept running. And ``valid_in`` and
``valid_before`` of the capture unit reset to 0, so a sample pulse that
was high when the core left its reset was counted (design review SG7),
which ECO D alone had fixed in metal.

The RTL now holds each unit's request flops in a ``kw_request_reg`` on the
free ``clk``, cleared in step with ``clk`` behind a synchronizer of its
own, and resets both sample flops to 1 (specification, section 7.2 and
4.1). The reset bench (``tests/units/reset``) failed on the earlier RTL for
all nine SRAMs and passes now, and the capture unit bench's ``release``
run failed on it (40 of 225 checks at 9.775 ns) and passes now, in every
configuration's default unit run (Kirkwall-AUTH verification, sections
2.1 and 7.7). Every configuration is laid out again from this RTL, each by
the same kind of run as before: the base and the eight-lane derivative by
the base's scripts, the ECO revision and ECO C by their scripts on the
routed database before them, the speed grade on ECO C's die with spare
cells, and ECO D in metal on the routed grade.

2. What failed, and the fixes
=============================

The first base layout stopped at global route with two g-cells one
Metal4 track over, both inside the Montgomery multiplier::

   overflow in 2 g-cells, the worst of them:
     Vertical     1 tracks over,  10 used, at (597.6000, 1396.8000) - (604.8000, 1404.0000) um
     Vertical     1 tracks over,  11 used, at (554.4000, 1411.2000) - (561.6000, 1418.4000) um

The speed grade already pads the multiplier's cells by a site on each
side for the same crowding, and the 102.3 MHz layouts now do too.

The resynthesized netlist names every unit's cells anew, and in places
gives them other shapes, so the ECO scripts stopped at their first
anchor. ECO A's chip k load mux was recognized only as an inverted a22oi
with a fixed pin order, and in lane 4 the new netlist builds it as an
a21o beside a nor2b, with the pins of the other lanes swapped by repair::

   Error: eco.tcl, 81 chip k's load mux of g_lane\[5\].u_lane. is not as expected

Every anchor of ECO A's third guard chip and of ECO C's period m + 2 edit
was found again by its function: each old net was compared with its
candidate on random vectors over the same registers. Gates are now
checked by kind at any drive strength and by the nets on their inputs.
The first ECO revision on the new base then failed sign-off's equivalence
check on two registers::

   FAIL  equiv        5 of 6 items passed, 66 s
           fail registers: 2 of 6089 registers' next states differ from the synthesised netlist: u_code_expander.guard_pending, u_code_expander.request_active

The pending term had taken the phase decode high in SETUP where it needs
the inverse. With the decode's inverter the check passes on the ECO
revision and on ECO C (6 of 6 each). The new registers of ECO A and ECO C
also found no room on the clock leaves next to them, so they now take the
nearest leaf of the code expander's gated clock with room.

The resynthesized base netlist is 5,632 um2 smaller, and the floorplan
sized the core from it: 2,848.32 x 1,898.88 um instead of 2,852.16 x
1,901.34 um. The speed grade, on ECO C's die, then failed its drop-in
cap::

   FAIL  outline 2848 x 1898 um, utilization 46.64%: 1, such as utilization 46.6% outside 43 to 46.5%

The floorplan now holds the core fixed at RTL freeze for both outlines
(``CORE_SIZE``), so the chip keeps the outline it plans with. On that die
the grade came to 46.49%. Its spare check then found the cluster of
snapshot channel 2 with its buf across the channel's top edge in the lane
band, and each cluster's cells now stay in the region of its centre.

ECO D no longer moves the two sample flops, since the grade's RTL holds
that fix. Its revision change is found on the new netlist by the ID
term's loads, and it uses one spare.

3. Layout runs
==============

Each run goes from the RTL of commit 2e80d96 or later to the final
layout; the figures are those of the routing stage at the slow corner
(setup) and the fast corner (hold), from the flow's own timing report.

.. table:: Layout runs on the fixed RTL

   ===  ==================  ==========================  =========  ==========  ======  ============  ==========
   Run  Configuration       Made by                     Setup      Hold, fast  DRC     Utilization   Final DEF
                                                        (ns)       (ns)                (own check)   (SHA-256)
   ===  ==================  ==========================  =========  ==========  ======  ============  ==========
   16   base                base's scripts, held core   +1.34      +0.13       0       46.20%        715c1eb5
   17   ECO revision        ECO script on run 16,       +1.34      +0.05       0       46.22%        243ce2d9
                            91 cells added
   18   ECO C               ECO C script on run 17,     +1.34      +0.05       0       46.24%        1040ad54
                            30 added, 1 removed
   19   eight lanes         base's scripts, its own     +1.34      +0.11       0       46.08%        ae1f3f2d
                            held core
   20   speed grade         on ECO C's die, 44 spare    +0.46      +0.13       0       46.49%        206cf612
                            clusters
   21   ECO D               metal only on run 20,       +0.46      +0.13       0       46.49%        dbf0cceb
                            1 spare used
   ===  ==================  ==========================  =========  ==========  ======  ============  ==========

ECO C adds 30 cells and removes one here, one cell fewer than in run 9
(ECO C's script log: 6 cells for ``PRN[9]`` of the six lanes, 12 for
period m + 2 and 12 for the read-back and revision); the cause of the
difference was not traced. The greedy spare cover gives 44 clusters (1,100 cells, 15,009 um2) on this
netlist against 48 on run 14's, with every cell within 411 um of each
kind and the four control units within 188 um. The grade's utilization
stands 0.01 point under its cap.

The ECO revision's whole sign-off then failed twice on its own layout,
each time on a figure the earlier base had left room for. Clock slew at
the typical corner reached 203.6 ps (at most 150) at ECO B's
``irq_status[2]``, which had joined a bridge leaf about 500 um away, and
the two registers now take the nearest ungated leaf with room. The fanout
check found ``u_control.state[1]`` driving 9 pins (at most 8), and a net
that a change takes over the limit now hands loads to a buffer beside
its driver (91 cells added). The speed grade's own clock check read two
SRAM leads under the window (``g_replica[2]`` 0.520 ns,
``g_replica[0]`` 0.544 ns); a tree aimed at 0.7 ns held the window but
reached 46.51% utilization, so the route stage now gives back series
buffers where an extracted lead is under 0.61 ns, and the grade holds
0.560 to 0.646 ns at 46.49%.

4. Checks and sign-off
======================

Every configuration passed its whole sign-off with ``--record``, one at a
time with ten threads (Sign-off runs, section 12).

.. table:: Whole sign-offs on the fixed RTL

   ==============  ===  =======  =======  ==========  ==========  ========  =======
   Configuration   Run  Commit   Checks   Setup (ns)  Hold, fast  Power     IR drop
                                 passed               (ns)        (mW)      worst
   ==============  ===  =======  =======  ==========  ==========  ========  =======
   base            16   2e80d96  29       +1.342      +0.084      22.91     0.025%
   ECO revision    17   d3e644a  30       +1.342      +0.084      22.85     0.025%
   ECO C           18   1fffafc  30       +1.342      +0.084      22.86     0.025%
   eight lanes     19   bb5d460  29       +1.324      +0.079      26.92     0.024%
   speed grade     20   93cc947  30       +0.361      +0.113      28.27     0.066%
   ECO D           21   7a58d58  30       +0.361      +0.113      28.27     0.066%
   ==============  ===  =======  =======  ==========  ==========  ========  =======

The own checks passed on all six layouts, among them the grade's clock
check and outline::

   PASS  clock_insertion  register insertion 1.974 ns (func slow), register skew 0.214 ns (func slow), other SRAMs lead 0.133 ns, window SRAMs lead 0.560 to 0.646 ns (window 0.55 to 1.0 ns), 6 views
   PASS  outline  utilization 46.49% (target 46, at most 46.5), aspect 1.4929 (target 1.5), die 2872.32 x 1924.02 um, macros 1762374 um2, cells 758758 um2, core 5422926 um2

ECO C's own checks read 46.24% utilization and a 0.181 ns SRAM lead. The
unit benches passed on the RTL of the base, the ECO revision, ECO C and
ECO D (9 of 9 each; the derivative and the grade build the base's and
ECO C's RTL), and the
equivalence proofs of the ECO revision, ECO C, the grade and ECO D passed
on their synthesized netlists. The grade's 20 own faults each failed their
check, its drop-in comparison found ECO C's die, 217 signal pins, 2 supply
pins and 3,610 feed points, with the pins' antenna figures differing on
138 pins. ECO D's mask list changed Metal1 to Metal5 and Via1 to Via4 and
no other layer, and the same check failed, as it must, on a copy with
one cell moved 0.48 um. The
strict antenna runs found no marker, and the density runs gave the
figures of Density and antennas, section 5.

The hand-off views of all six were written and read back in isolation,
every mode and corner passing (Hand-off views, hand-off run 4).

A fresh clone of commit 93cc947 in a folder of its own, with an empty
build folder, ran ``make gds eco eco-c lanes8 fast fast-eco THREADS=4``
in 12.9 minutes and rebuilt the six final DEFs of the table in section 3
(715c1eb5, 243ce2d9, 1040ad54, ae1f3f2d, 206cf612, dbf0cceb),
with every committed layout picture unchanged.

The equivalence proof on ECO C's routed netlist itself was started again
and stopped after 12 minutes without an answer, as before; ECO C's routed
netlist reaches its RTL through the sign-off command's equiv check.
