.. ===========================================================================
.. eco.rst  ECO revision: layout runs 6 and 7 and their sign-off
.. ===========================================================================

=====================================
ECO revision, layout runs 6 and 7
=====================================

1. Change
=========

ECO A and ECO B (specification, section 11) were made as one revision on
the routed base database of layout run 5. The RTL and test changes stand in
``eco/kirkwall_auth_eco.patch``, which ``make eco`` applies to a copy of the
frozen sources. ``flow/eco.tcl`` then edits ``6_final.odb``:

- per lane, the register ``chip_km1`` with its load multiplexer and tie
  cell, the neighbour terms ``near_even`` and ``near_odd``, and a gate in
  front of each unmarked accumulate enable;
- for ECO B, ``IRQ_STATUS[2]`` and ``IRQ_ENABLE[2]`` with their set, clear
  and write logic, a term in the interrupt register's input and in three
  bits of the bridge's read-data register (bit 2, and bits 8 and 9 of
  ``ID`` for revision 0x02).

Each new cell takes the nearest run of filler cells wide enough for it, so
no existing cell moves. Each new register takes a clock leaf, scan enable
and reset of registers of its own RTL clock with room under the fanout
limit, and joins the scan chain after one of them. The 155 nets whose pins
changed were routed again; no other wire was touched on purpose.

.. table:: Figures of the ECO script's run

   ============================  ============  ============
   Figure                        Base (run 5)  ECO (run 6)
   ============================  ============  ============
   Instances added                             76
   Existing instances moved                    0
   Registers                     6,073         6,081
   Nets routed again                           155
   Setup slack, slow (ns)        +1.367        +1.36
   Hold slack, fast (ns)         +0.098        +0.11
   Utilization                   46.21%        46.24%
   DRC markers, antennas         0, 0          0, 0
   ============================  ============  ============

The setup and hold figures of run 6 are the ECO script's own report on
extracted wires; the sign-off figures follow in section 3.

2. Equivalence
==============

The equivalence tool gave no answer within its time budget on the routed
ECO netlist against the patched RTL. The clock tree's copies of clock gates
and the register duplicates of timing repair left 735 registers without a
partner, and 55 compare points of one wide sum stayed open (Kirkwall-AUTH
build tools, section 3.3, gives the tool's own report lines). The proof
therefore runs in two steps. ``make eco-equivalence`` proves the
synthesized netlist of the patched RTL equal to that RTL, and the sign-off
command's ``equiv`` check proves the routed ECO netlist equal to that
synthesized netlist. The same target fails with the base revision's netlist
against the patched RTL.

3. Sign-off of run 6
====================

The whole sign-off of the ECO revision (``signoff run
signoff/kirkwall_auth_eco.toml --record``) passed every check, with the same
limits as the base and a [frozen] table against the base's final DEF::

   PASS  equiv        6 of 6 items passed, 159 s
   PASS  frozen       7 of 7 items passed, 268 s
   PASS  bench        12 of 12 items passed, 422 s
   PASS  slack        42 of 42 items passed, 583 s
   PASS  rtl          7 of 7 items passed, 1260 s
   PASS  mutants      2 of 2 items passed, 1915 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS kirkwall_auth_eco: 30 passed; not applicable: rebuilt, levels, faults, record

.. table:: Sign-off figures, base (run 3) and ECO revision

   ===============================  ============  ============
   Figure                           Base          ECO
   ===============================  ============  ============
   Setup slack, slow (ns)           +1.367        +1.367
   Hold slack, fast (ns)            +0.098        +0.098
   Clock latency, clk (ns)          1.621         1.622
   Clock skew, clk (ns)             0.187         0.187
   Power, workload (mW)             23.6          23.6
   IR drop (%)                      0.024         0.024
   Instances added, moved                         76, 0
   Nets rerouted                                  196
   Lines, branches covered          99.0, 99.1%   99.0, 99.1%
   Mutants, whole design            26 of 30      26 of 30
   Mutants, control logic           18 of 20      17 of 20
   ===============================  ============  ============

The ECO's draw of control mutants left one more survivor than the base's:
``kw_marker_gen.sv:68``, ``!req`` stuck at 1 in the marker generator's
``done``, which the base run set aside by rule as a change that shows only
in a RAM's idle pins or unused reads and which the ECO run did not decide.
The marker generator's unit bench catches it, with a restart request in the
block's last step, and ``tests/survivors/survivors.py`` now includes it.
The other survivors are those of the base (Kirkwall-AUTH verification,
section 3).

4. Layout run 7, the third guard chip
=====================================

Design review E1 found that ECO A failed at the upper code Doppler limit,
where the last samples sit in guard chip 10,232 and chip 10,233 was
written as zero. Run 7 adds the fix to the same script, so the ECO revision
is again one script on the routed base database of run 5. In the patch, the
code expander's zero-chip decode starts one chip later, at word chip 26 of
word 319, and the marker requests run one block past the second guard
chip's block when the third guard chip starts a block of its own (phi mod
32 = 30, or phi = 10,228). Two registers hold that case: ``guard_block``,
loaded with the lane settings, and ``guard_pending``, set by the request of
the second guard chip's block.

``flow/eco.tcl`` makes the same change in 14 cells of the code expander.
An inverter moves the zero-chip decode, four gates decode the lane setting
from the lane select's outputs and the existing phi = 10,229 compare, and
five gates and the two registers with a load multiplexer and a tie cell
give the new final request. Before it edits anything, the script checks
each existing gate and net that it uses against the function that it
stands for, so a changed base netlist stops it. The registers take a clock
leaf and scan enable of the code expander's own registers with room under
the fanout limit, the reset of ``request_active``, and join the chain after
``last_period`` and ``request_active``.

.. table:: Figures of the ECO script's run, runs 6 and 7

   ============================  ============  ============
   Figure                        Run 6         Run 7
   ============================  ============  ============
   Instances added               76            90
   Existing instances moved      0             0
   Registers                     6,081         6,083
   Nets routed again             155           190
   Setup slack, slow (ns)        +1.36         +1.36
   Hold slack, fast (ns)         +0.11         +0.11
   DRC markers, antennas         0, 0          0, 0
   ============================  ============  ============

Before the whole sign-off, the sign-off command's ``equiv``, ``rtl``,
``frozen``, ``structure`` and ``crossings`` checks passed on the run 7
layout against the synthesized patched RTL, and its bench passed all twelve
runs with the ``doppler_top`` case (Kirkwall-AUTH verification, section 4).
The [frozen] table lists the two new registers as clock tree sinks.

5. Sign-off of run 7
====================

The release's whole sign-off of the ECO revision (``signoff run
signoff/kirkwall_auth_eco.toml --record``, Sign-off runs, section 4) passed
every check on layout run 7, with the [frozen] table against the base's
final DEF and the goal of at most 400 instances added or moved::

   PASS  frozen       7 of 7 items passed, 230 s
   PASS  bench        12 of 12 items passed, 404 s
   PASS  slack        42 of 42 items passed, 443 s
   PASS  rtl          7 of 7 items passed, 828 s
   PASS  mutants      2 of 2 items passed, 1338 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS kirkwall_auth_eco: 30 passed; not applicable: rebuilt, levels, faults, record

.. table:: Sign-off figures, base and ECO revision, release 1.0

   ===============================  ============  ============
   Figure                           Base          ECO (run 7)
   ===============================  ============  ============
   Setup slack, slow (ns)           +1.367        +1.366
   Hold slack, fast (ns)            +0.098        +0.098
   Clock latency, clk (ns)          1.621         1.622
   Clock skew, clk (ns)             0.187         0.187
   Power, workload (mW)             23.62         23.57
   IR drop, VDD and VSS (%)         0.024, 0.022  0.024, 0.021
   Instances added, moved                         90, 0
   Lines, branches covered          99.0, 99.1%   99.0, 99.1%
   Mutants, whole design            26 of 30      26 of 30
   Mutants, control logic           18 of 20      17 of 20
   ===============================  ============  ============

The ECO draw's survivors are the same seven as in run 6, each caught by a
unit bench (Kirkwall-AUTH verification, section 3). The ECO revision's own
checks (``make eco-own-checks``) pass on layout run 7: scan shift through
8 chains of 6,083 flops, the four-state runs, insertion delay 1.810 ns and
skew 0.363 ns, utilization 46.24%, nothing on TopMetal2. The release bars
then passed on both revisions (Release 1.0).

6. Open
=======

- Design review E1 is closed by run 7. E5, the overlay sign of period
  m + 2, holds in both revisions and stays open (Kirkwall-AUTH design
  review, section 2).
- The equivalence tool gave no answer on the routed ECO netlist itself, so
  the proof runs through the synthesized netlist of the patched RTL as in
  section 2.
