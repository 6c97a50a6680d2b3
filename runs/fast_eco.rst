.. ===========================================================================
.. fast_eco.rst  ECO D: metal-only fix of the speed grade
.. ===========================================================================

=====================================
ECO D, metal-only fix of speed grade
=====================================

1. Change
=========

ECO D fixes design review SG7 in the 122.76 MHz speed grade: a sample
pulse that is high when the core leaves its reset is no longer counted in
``SAMPLE_COUNT``, and ``ID`` reads revision 0x04 (specification, sections
4.1, 11 and 14.7). The RTL and test change is ``eco/kirkwall_auth_fast_eco.patch``,
applied after both ECO patches to a copy in ``build/fast_eco/src``. The
layout change is ``flow/fast_eco.tcl``, run by ``make fast-eco`` on the
grade's routed database of layout run 14, with the grade's spare cells
only. Its bench, unit benches and the proof of its synthesized netlist
are recorded in the verification notes (Kirkwall-AUTH verification,
section 8).

2. Layout
=========

The script checks each cell and net it changes by name, rewires three
spares and ties off two pins::

   eco_d: spare_39_flop_set for u_snapshot.valid_in$_DFF_PN0_, 133.2 um away
   eco_d: spare_39_flop_set renamed u_snapshot.valid_in$_DFF_PN1_, the old flop eco_d_old_valid_in
   eco_d: spare_05_flop_set for u_snapshot.valid_before$_DFF_PN0_, 285.8 um away
   eco_d: spare_05_flop_set renamed u_snapshot.valid_before$_DFF_PN1_, the old flop eco_d_old_valid_before
   eco_d: spare_31_a22oi for u_apb_bridge._1517_, 129.1 um away
   eco_d: revision 0x04, ID bits 8 and 9 tied off and bit 10 through spare_31_a22oi
   eco_d: 3 spares used, 17 spare pins connected, cells left without loads and tied: u_snapshot.valid_in$_DFF_PN0_, u_snapshot.valid_before$_DFF_PN0_, u_apb_bridge._1516_
   eco_d: 23 nets routed again
   eco_d checks: 0 antenna violations, 0 DRC markers

The nearest flop with set to ``valid_in`` stands 133 um from it. The next
one, for ``valid_before``, stands 286 um from the old register, beyond the 225 um reach that the plan gives for one spare of a
kind (design review D2), and its wires are timed on the changed layout.
No cell is added, removed, moved or resized, and the 23 nets are routed
again in one incremental global and detailed route, in 8 s.

The two spare flops take the names of the registers they replace, and the
old flops names of their own, since names are no part of the masks. The
first run kept the names, and sign-off's rtl check then paired the RTL's
``valid_in`` and ``valid_before`` with the old flops, whose clock pins
stand on a tie net::

   FAIL  rtl          3 of 6 items passed, 71 s
           fail registers: 147 of 6067 registers' next states differ from the RTL: u_snapshot.valid_before, u_snapshot.valid_in, ...
           note: 21 registers of the final netlist have no partner: spare_05_flop_set, spare_39_flop_set, ...

With the names moved, the rtl, equiv, frozen and structure checks passed
(``--only frozen,equiv,rtl,structure``), as did slack, electrical, clocks,
placement, routing, antenna and crossings::

   PASS  frozen       11 of 11 items passed, 67 s
           note: clock_tree: frozen.except allows 8 changes
   PASS  equiv        6 of 6 items passed, 108 s
   PASS  rtl          7 of 7 items passed, 233 s
           note: not a full proof: 58 of 20538 compare points rest on 20000 random cycles (u_verifier.u_mont_mul.product[10], ...)

No antenna needed mending, so no diode was wanted. The first run of the
script was made on the second try of layout run 14 (commit 594c725), and
the runs above on layout run 14 itself, with the same spares and the same
routes.

The figures of the routing stage of the grade and of the script are given
below, at both corners with 5% OCV.

.. table:: Speed grade and ECO D at the flow's extraction (ns)

   ================================  ============  ============
   Figure                            Run 14        ECO D
   ================================  ============  ============
   Setup, ``clk``, slow corner       +0.45         +0.45
   Hold, ``clk``, fast corner        +0.14         +0.14
   Hold, ``pclk``, fast corner       +0.13         +0.13
   ================================  ============  ============

Sign-off's frozen check, with the grade's final DEF as start, holds the
base layers (every cell and fill cell in its place), the ports, pins, pin
order, outline, the clock tree but its changed sinks under their old and
new names, and TopVia1 to TopMetal2.

3. Masks
========

``make fast-eco-masks`` compares the grade's GDS with ECO D's layer by
layer. Placements of the same cell at the same place cancel out, and the
rest is flattened and compared shape by shape. Only the drawing, pin,
label, filler and text datatypes of Metal1 to Metal5, Via1 to Via4,
TopVia1, TopVia2, TopMetal1 and TopMetal2 may differ, and TopVia1 to
TopMetal2 are held as well. Nine layers differ, and the other 25 layers
and datatypes of the two files are equal.

.. table:: Mask list of ECO D against layout run 14

   ==============  ============  ============  ==========
   Layer           Grade only    ECO D only    XOR um2
   ==============  ============  ============  ==========
   Metal1          17            17            0.000
   Via1            17            17            1.047
   Metal2          181           172           70.493
   Via2            56            67            4.440
   Metal3          137           210           242.180
   Via3            18            54            2.599
   Metal4          61            176           505.789
   Via4            19            42            2.202
   Metal5          39            72            650.517
   ==============  ============  ============  ==========

The Metal1 shapes are the router's pin-access patches, moved with their
vias over the same area. With one ``sg13g2_inv_1`` of ECO D's GDS moved by
one site, the comparison fails on six held layers (``make
fast-eco-fault-masks``)::

   PASS  fault: FAIL masks 6 held layers changed: Activ 4/4, GatPoly 1/1, Cont 15/15, pSD 2/2, NWell 1/1, prBoundary.boundary 1/1

4. Own checks and views
=======================

The own checks passed on ECO D's routed views with the grade's SDC, SRAM
lead window and utilization cap (``make fast-eco-own-checks``)::

   PASS  scan_shift  8 chains, 6090 flops, lengths 90 to 858, 65 to 833 bits out of each chain as shifted in, 96 tied spare flops off the chains
   PASS  clock_insertion  register insertion 1.795 ns (func slow), register skew 0.199 ns (func slow), other SRAMs lead 0.108 ns, window SRAMs lead 0.592 to 0.669 ns (window 0.55 to 1.0 ns), 6 views
   PASS  outline  utilization 46.43% (target 46, at most 46.5), aspect 1.4929 (target 1.5), die 2872.32 x 1924.02 um, macros 1762374 um2, cells 755638 um2, core 5422926 um2
   PASS  topmetal2  0 shapes on TopMetal2 (layer 134), 0 TM2.bR pairs, in kirkwall_auth

The three four-state runs passed, and the ``ID`` read answered. The 96
tied flops off the chains are the grade's 96 spare flops less the two now
on the chains, and the two old registers tied off in their place. The
spare check on ECO D's layout (``make fast-eco-check-spares``, no part of
ECO D's build) measures the spares that are left against the grade's
plan::

   1 spares used: spare_31_a22oi
   PASS  reach of every cell within 450 um: farthest 438 um
   FAIL  reach of u_control, u_regs, u_snapshot, u_results within 225 um: farthest 398 um: 1, such as u_snapshot.valid_in$_DFF_PN1_ 398 um from a flop_set

The floorplan check passed on ECO D's DEF (``make check-floorplan
CHECKED_DEF=build/fast_eco/flow/7_fast_eco.def UTILIZATION_MOST=46.5``),
its routing layers among the rest::

   PASS  outline 2852 x 1901 um, utilization 46.43%
   PASS  routing layers
   PASS  scan chains of 857/857/857/857/857/857/858/90 flops, 96 spare flops off them

The two renamed flops count as registers, not spares. With both flops with
set near the capture unit used, the next one stands 398 um from
``valid_in``, so a later change there that needs another such flop would
wire farther than the plan's 225 um.

``make fast-eco-antenna-strict`` found no marker. ``make fast-eco-density``
gives the 145 markers in 13 rules of the unfilled grade, with Metal4 at
18.13% against 18.12% (Density and antennas, section 3). ``make
fast-eco-handoff`` wrote the 16 views and read all six back in isolation,
and its abstract equals the grade's line for line.

5. Picture
==========

``doc/figures/layout_fast_eco.png`` (``make fast-eco-layout-picture``)
shows ECO D by unit, with the spare clusters in their own colour and the
three used spares ringed: the two flops with set near the capture unit's
registers in the lane band and the a22oi beside the bridge's read logic.

6. Sign-off
===========

Release 1.4 ran ECO D's whole sign-off with ``--record`` first among its
recorded runs, on commit 152fe27 in a clean clone with its own build
folder (``make release``)::

   PASS  frozen       11 of 11 items passed, 264 s
   PASS  slack        42 of 42 items passed, 423 s
   PASS  clocks       16 of 16 items passed, 582 s
   PASS  rtl          7 of 7 items passed, 945 s
   PASS  gatesim      18 of 18 items passed, 959 s
   PASS  equiv        6 of 6 items passed, 1012 s
   PASS  ir           2 of 2 items passed, 1187 s
   PASS  drc          3 of 3 items passed, 2135 s
   figures: ... power_mw=28.692 period_ns=8.145 setup_slack_ns=0.43925 hold_slack_ns=0.11071 ...
   SIGNOFF PASS kirkwall_auth_fast_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The release's clone rebuilt the grade's final DEF of layout run 14
(SHA-256 prefix 6f501d8f) and ECO D's (391ec4eb) from an empty build
folder, the same as the development build's. The run took 35 minutes with
twelve threads. Its lock check found no lock
folder beside the clone and compared nothing; the clone was given one for
the later runs, and ECO D's release bar compares the lock. The frozen
check found no change in the base layers, ports, pins, pin order, outline
or the four held layers, and none in the clock tree but the changes that
its ``except`` list names. The gate-level runs passed on the synthesized
and the routed netlists from three random starts and from all ones. The
clock slew is largest at ``u_snapshot.valid_before$_DFF_PN1_``, 82.8 ps at
the typical corner against 150 ps, since its leaf now runs to the spare's
place.

.. table:: Sign-off of the speed grade and of ECO D

   ==============================  ==============  ==============
   Figure                          Run 14          ECO D
   ==============================  ==============  ==============
   Setup slack, slow corner, ns    +0.439          +0.439
   Hold slack, fast corner, ns     +0.117          +0.111
   Power on the workload, mW       28.69           28.69
   Static drop VDD, VSS            0.064%, 0.048%  0.064%, 0.048%
   Mean ``clk`` arrival, slow, ns  1.648           1.648
   Clock slew, typical, ps         63.6            82.8
   Synthesized cells (reference)   32,714          32,803
   Cell area, um2                  755,638         755,638
   ==============================  ==============  ==============

The synthesized cells are those of each configuration's reference
netlist: the grade's from ECO C's RTL, ECO D's from its patched RTL, which
the equiv check proves the routed netlist equal to. The routed netlists
hold the same cells.

7. ECO D on layout run 20
=========================

On the grade of layout run 20, whose RTL resets ``valid_in`` and
``valid_before`` to 1, ECO D is the revision change alone: one spare a22oi
(``spare_34_a22oi``, 68.5 um from the gate it serves) and two tie
connections, 10 nets routed again, no cell added, removed, moved or
resized (layout run 21). The metal change of the two sample flops is kept
in ``flow/fast_eco_sample_pulse.tcl`` and made ECO D's layout of run 15 at
commit 58cec1f. Sign-off's equivalence (6 of 6) and frozen check (10 of
10) pass on run 21; its mask list and whole sign-off are recorded with the
other configurations' runs (Core reset fix, layout runs 16 to 21).
