.. ===========================================================================
.. reset_clocked.rst  Core reset at clk edges: layout runs 22 to 27
.. ===========================================================================

===============================================
Core reset at clk edges, layout runs 22 to 27
===============================================

1. Fault
========

Layout runs 16 to 21 held every SRAM's enables, write enables and
addresses in a ``kw_request_reg`` on the free ``clk``, but the logic in
front of those registers was still cleared by the core reset between
``clk`` edges. When ``rst_n`` fell shortly before an edge, the address and
enable bits settled to their reset values at different times, so the edge
could register a write of the access in flight at a partly cleared
address.

A gate-level sweep of the verifier alone (``tests/units/reset/gate``)
shows it. The unit is synthesized at 9.775 ns on the slow library, its
cells get their slow-corner delays from an OpenSTA SDF (no wires, ideal
clocks), and ``rst_n`` falls in 10 ps steps from 2.0 ns before the edge E
that registers the first product write to VA (slot 11, word 0, address
88) to 0.1 ns after it. On the RTL of commit ad37e22, 53 of the 211 fall
times changed a word that the access in flight did not address:

.. code-block:: text

   fall (ps to E)    result    registered at E          registered at E+1        writes from E
   -1230 to -1120    corrupted VA 11 0, VB 00 0         VA 00 0, VB 00 0         VA[0] at E+1
   -1110 to -930     corrupted VA 11 8, VB 00 8         VA 00 0, VB 00 0         VA[8] at E+1
   -920 to -710      corrupted VA 11 24, VB 00 8        VA 00 0, VB 00 0         VA[24] at E+1
   -700 to -620      intact    VA 11 88, VB 00 8        VA 00 0, VB 00 0         VA[88] at E+1
   corrupting fall times: 53 of 211, without result: 0

VA[0] and VA[8] hold the least significant words of Qx and Qy. A firmware
that trusts the documents and does not load the key again after the reset
then fails every signature. The count depends on the delay model: the
netlist and SDF of this sweep differ from those of the case that first
showed the fault, which gave 26 of 211 at other addresses (16 and 0).

The reset unit bench has a check that fails on the same RTL without
delays. It watches the 23 inputs of the three request registers, the next
values of the write-data and address flops and the two clock gate
enables, and fails when one of them changes between the fall of ``rst_n``
and the next ``clk`` edge. On commit ad37e22 every one of its 50 runs
failed (``u_code_expander.u_request.enable changes 0.000 ns after rst_n
falls, before the next clk edge``). Its pin and contents checks pass there,
because without delays the whole clear lands at once.

2. Change
=========

``kw_core_reset`` replaces ``kw_reset_sync`` for the core. ``stage1`` and
``stage2`` are the reset synchronizer as before and give the port reset,
asserted at once. ``stage3`` and ``stage4`` are plain flops after it and
give the core's reset, asserted at the second or third ``clk`` edge after
``rst_n`` falls and released two edges after the port reset. Every flop of
the core takes the core's reset except ``msg_ready`` and ``res_valid``,
which are copies of internal flops on the port reset, loaded only while
the core's reset is high, and the bridge's pclk half, which sees the port
reset. ``kw_request_reg`` clears through its data input from the core's
reset and has no synchronizer of its own (specification, section 7.2).

The first version had the port flop sample ``stage1`` beside ``stage2``.
Sign-off's crossing check refused it::

   reset/rst_n  rst_n to u_core_reset.stage1: stage 1 of 2 (u_core_reset.stage1) must feed one flip-flop of its own clock and nothing else, and feeds u_core_reset.port_stage, u_core_reset.stage2

so the port reset kept the synchronizer of ``kw_reset_sync`` and the core's
reset follows it. That moves the core's release two edges later and the
bridge's short-reset race to 20.9 ns, and the unit benches follow both
(bridge bench at 31 ns, capture unit release three to four cycles after
the rise).

With the change, the sweep gives 0 of 211 on commit 890db63, and the reset
bench passes every run:

.. code-block:: text

   -2000 to -400     intact    VA 11 88, VB 00 88       VA 11 89, VB 00 89       VA[88] at E+1, VA[89] at E+2
   -390 to 100       intact    VA 11 88, VB 00 88       VA 11 89, VB 00 89       VA[88] at E+1, VA[89] at E+2, VA[90] at E+3
   corrupting fall times: 0 of 211, without result: 0

   PASS  23 request inputs watched in 50 runs, each changed only at clk edges
   BENCH PASS

.. table:: Verifier sweep before and after the change

   ==========  =====================  ===================================
   Commit      Corrupting fall times  Words written in error
   ==========  =====================  ===================================
   ad37e22     53 of 211              VA[0] (Qx), VA[8] (Qy), VA[24]
   890db63     0 of 211               none
   ==========  =====================  ===================================

The sweep does not model metastability, and its netlist has no buffer tree
on the reset (about 5 to 6 ns from the multiplexer to its 265 loads in
the SDF). The timer leaves preset and clear arcs out, so the project's own
timing run ``reset_clear.tcl`` checks the layouts with them enabled
(Kirkwall-AUTH verification, section 6).

3. What failed, and the fixes
=============================

The base netlist was synthesized again, and synthesis maps every unit
anew when the reset nets change, even units whose RTL is unchanged. The
ECO scripts stopped at their first anchors::

   Error: eco.tcl, 102 no CLK net with room near g_lane\[0\].u_lane.chip_k0\[1\]$_DFFE_PP_
   Error: eco.tcl, 246 u_code_expander._2407_ is sg13g2_nor4_1, expected sg13g2_nor2

ECO A's chip k-1 register in lane 0 found every leaf of its six neighbours
full; it now takes the nearest leaf with room among the lane's flops on the
same RTL clock gate, counting the tree builder's copies of the gate. Every
name anchor of ECO A, ECO C and ECO D was found again by its function
against the old netlist, exhaustively over its inputs where they are 20 or
fewer. Three changed form: ECO A's final request term is now an
active-high nor3 into a nand3b (the new term is an a21o, its pending set
an and2), the phi compare an or4 of mismatch terms, and ECO D's ``ID`` term
an active-high nor3 that enters bits 8 and 9 at an a21oi and an a221oi.
ECO D therefore ties those pins low, and bit 10 has no nand2 term for the
old a22oi, so a spare mux2 ORs the term into bit 10's read term
(specification, section 14.7).

The first ECO revision on the new base then failed sign-off's netlist
read, on a cell and a net of the same name::

   ERROR: Cannot add cell `\u_code_expander.eco_final_request' because a signal with the same name was already created

The net was renamed, and sign-off's equiv check then passed on the ECO
revision, ECO C, the grade and ECO D (6 of 6 each).


4. Layout runs and sign-off
===========================

Every configuration was laid out again on commit 4d256cd by the same kind
of run as layout runs 16 to 21, and its final DEF is given by the first
eight hex digits of its SHA-256. Timing is the routing stage's at the slow
corner (setup) and the fast corner (hold). Global routing ended without
overflow and detailed routing without a DRC marker in every run.

.. table:: Layout runs 22 to 27

   ==============  ===  ===========  ======  ========  ========  ========================================
   Configuration   Run  Final DEF    Cells   Setup     Hold      Change made by the run's script
                                             (ns)      (ns)
   ==============  ===  ===========  ======  ========  ========  ========================================
   base            22   1a70ead9     34,151  +1.38     +0.13     none
   ECO revision    23   c4f1fa84     34,245  +1.38     +0.13     94 cells added, 195 nets routed again
   ECO C           24   2a19a32a     34,276  +1.38     +0.13     32 added, 1 removed, 79 nets routed
                                                                 again
   eight lanes     25   cf319a4c     38,958  +1.39     +0.13     none
   speed grade     26   6262dcbc     33,740  +0.46     +0.13     45 spare clusters (1,125 cells) after
                                                                 the tree
   ECO D           27   beb80b8a     33,740  +0.46     +0.13     one spare mux2 wired in, bits 8 and 9
                                                                 tied low, 7 nets routed again
   ==============  ===  ===========  ======  ========  ========  ========================================

Cells are counted after synthesis, with the cells that the ECO scripts
add and remove and without the grade's spares. The new synthesis has
1,567 more cells in the base than that of layout run 16 (Sign-off runs,
section 13). The grade's spare clusters are one more than in layout run
20, every cell has a spare of each kind within 400 um, and the control
unit, register block, capture unit and results unit within 201 um, at
46.48% utilization under the grade's 46.5% cap.

Each configuration then passed its whole sign-off with ``--record``, one
at a time (Sign-off runs, section 13):

.. table:: Whole sign-offs of layout runs 22 to 27

   ==============  ===  ===========  ===========  =========  =============
   Configuration   Run  Commit       Verdict      Checks     Time (min)
                                                  passed
   ==============  ===  ===========  ===========  =========  =============
   base            22   3c5ef09      PASS         29         40
   ECO revision    23   d64bc5b      PASS         30         40
   ECO C           24   d64bc5b      PASS         30         41
   eight lanes     25   d2322e9      PASS         29         50
   speed grade     26   d64bc5b      PASS         30         41
   ECO D           27   d64bc5b      PASS         30         39
   ==============  ===  ===========  ===========  =========  =============

The base's first whole run, on commit 890db63, failed its mutant check
alone (25 of 30 caught), on a survivor in ``kw_core_reset`` that the
ports bench now catches.

The project's own checks passed on all six layouts: clock insertion and
lead, outline, scan shift, four-state runs, TopMetal2, the strict antenna
run and the timing run through clear pins (``reset_clear``), whose worst
hold slack from the core reset into a request register is 1.328 ns in
the 102.3 MHz layouts, 1.241 ns in the derivative and 1.869 ns in the
grade. The equivalence proofs of the ECO revision, ECO C, the grade and
ECO D passed, as did the unit benches on the RTL of each revision, the
base's 17 and the grade's 22 own faults, ECO D's mask list (Metal1 to
Metal5 and Via1 to Via4 changed) with its moved-cell fault, and hand-off
run 5 (Hand-off views, section 10).

The density run of the unfilled GDS still fails as in layout runs 16 to
21, with 147 markers in the same 13 minimum rules on every six-lane
layout and 143 on the derivative, and no maximum exceeded. Activ covers
29.0 to 29.3% and Metal1 to Metal5 9.4 to 22.9%, against the 35% global
minimum (Density and antennas, section 5).
