.. ===========================================================================
.. eco_c.rst  ECO C: layout run 9 and its sign-off
.. ===========================================================================

======================
ECO C, layout run 9
======================

1. Change
=========

ECO C (specification, section 11) adds ``PRN[9]`` to each lane, the overlay
sign change from period m + 1 to period m + 2, as a revision of its own on
the routed database of the ECO revision (layout run 7). The RTL and test
changes stand in ``eco/kirkwall_auth_eco_c.patch``, which ``make eco-c``
applies after the ECO revision's patch to a copy of the frozen sources.
``flow/eco_c.tcl`` then edits ``7_eco.odb``:

- per lane, the register ``late_flip`` on a clock leaf of the lane's ``PRN``
  word gate, with a reset of that word's registers, loaded from a copy of
  ``active_wdata[9]`` that already feeds a bit 9 register of the lane, and
  joined to the scan chain after the bit 8 register;
- in the code expander, a seven-cell select of the current lane's bit 9
  by ``lane[3:0]``, the register ``late_flip`` loaded at ``LOAD`` with its
  load multiplexer and tie cell, and an AND and an XOR that feed the chip
  value's inversion term ``flip xor (late_flip and period_step[0])`` in
  place of ``flip``;
- for the read-back, a second seven-cell select by ``active_word[6:3]``,
  four gates that qualify a ``PRN`` setting read, and an OR in front of
  bit 9 of the bridge's read data register;
- for ``ID`` revision 0x03, ECO B's gate in front of bit 8 of that register
  is removed and the register takes its old input again.

Before it edits anything the script checks each existing gate, net and
source that it uses against the function that it stands for: the chip
value's NAND of ``period_step[1]`` and ``flip``, the only load of ``flip``
outside its hold multiplexer and the scan chain, the ``LOAD`` decode that
ECO A found, and each lane's bit 9 data net, traced through buffers and
inverter pairs to ``active_wdata[9]``. Every new cell takes the nearest
run of filler cells wide enough for it, so no existing cell moves, and
only the nets whose pins changed are routed again.

2. Runs
=======

The first three runs of the script stopped at its own checks, before any
database was written:

- the bit 9 data nets of lane 0 run from ``active_wdata[9]`` through a pair
  of inverters that timing repair put in, which the trace did not yet
  follow;
- the same trace compared instance names with a pattern that read the
  brackets of ``active_wdata\[9\]`` as a set, and so never matched;
- every copy of ``active_word[3]`` already drove eight loads, so the
  read-back select found no source with room. A source whose copies are
  all full now gets a new buffer beside the new logic, which takes over the
  root net's nearest load (the scan input of ``active_word[6]``) and serves
  the new one.

The fourth run, layout run 9, completed in 12 s with four threads.

.. table:: Figures of the ECO C script's run

   ============================  ==============  ==============
   Figure                        ECO (run 7)     ECO C (run 9)
   ============================  ==============  ==============
   Instances added to run 7                      31
   Instances removed                             1
   Existing instances moved      0               0
   Added and moved from run 5    90              120
   Registers                     6,083           6,090
   Nets routed again                             80
   Setup slack, slow (ns)        +1.366          +1.366
   Hold slack, fast (ns)         +0.098          +0.098
   Utilization                   46.24%          46.26%
   DRC markers, antennas         0, 0            0, 0
   ============================  ==============  ==============

The slack figures come from ``signoff run`` with the layout, logic and
timing checks alone (``--only``, output ``build/signoff/eco_c_quick``),
which passed everything it ran but ``goals``, whose bench figures that run
does not measure. A second run of the same kind with ``lock``, ``design``
and ``bench`` alone (``build/signoff/eco_c_bench``) passed all 13 bench
runs on the twice-patched RTL, the ``overlay`` run among them, before the
bench's last changes; the whole sign-off of section 3 ran the final bench. The new registers' loads after the change, as the script
reports them, are given below. No net exceeds the fanout limit of 8.

.. table:: Loads of the new registers' nets after the change

   ==========================  =========  =========  =======  ====
   Register                    Clock      Scan       Reset    Data
                               leaf       enable
   ==========================  =========  =========  =======  ====
   lane 0 ``late_flip``        8          5          6        7
   lane 1 ``late_flip``        8          6          8        7
   lane 2 ``late_flip``        6          7          8        8
   lane 3 ``late_flip``        6          6          5        8
   lane 4 ``late_flip``        5          6          5        6
   lane 5 ``late_flip``        5          6          8        7
   expander ``late_flip``      6          5          tie      own
   ==========================  =========  =========  =======  ====

3. Sign-off
===========

ECO C's whole sign-off ran as the first recorded run of release 1.2
(``signoff run signoff/kirkwall_auth_eco_c.toml -j 12 --record``, commit
fff6d3a, from a clean checkout; Releases 1.0 to 1.3, section 7) on the
rebuilt layout run 9, whose final DEF equals the one of section 2 (SHA-256
prefix 56b33616). It passed every check in 48 minutes, with the base's
limits and a [frozen] table against the base's final DEF (layout run 5):

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 193 s
   PASS  equiv        6 of 6 items passed, 322 s
   PASS  slack        42 of 42 items passed, 326 s
   PASS  bench        13 of 13 items passed, 637 s
   PASS  rtl          7 of 7 items passed, 882 s
   PASS  gatesim      18 of 18 items passed, 1126 s
   PASS  mutants      2 of 2 items passed, 1353 s
   PASS  ir           2 of 2 items passed, 1535 s
   PASS  drc          3 of 3 items passed, 2906 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS kirkwall_auth_eco_c: 30 passed; not applicable: rebuilt, levels, faults, record

.. table:: Sign-off figures, ECO revision and ECO C (recorded runs)

   ===============================  ==============  ==============
   Figure                           ECO             ECO C
   ===============================  ==============  ==============
   Setup slack, slow (ns)           +1.366          +1.366
   Hold slack, fast (ns)            +0.098          +0.098
   Clock latency, ``clk`` (ns)      1.622           1.622
   Clock skew, ``clk`` (ns)         0.187           0.187
   Power, workload (mW)             23.57           23.57
   IR drop, VDD (mV, %)             0.286, 0.0238   0.286, 0.0238
   IR drop, VSS (mV, %)             0.257, 0.0214   0.257, 0.0214
   Utilization                      46.24%          46.26%
   Registers                        6,083           6,090
   Instances added, moved, from     90, 0           120, 0
   the base
   Bench runs                       12              13
   Lines, branches covered          99.0, 99.1%     99.0, 99.1%
   Mutants, whole design            26 of 30        26 of 30
   Mutants, control logic           17 of 20        18 of 20
   ===============================  ==============  ==============

The bench's ``overlay`` run passes on the RTL and, through ``gatesim``, on
the synthesized and the routed netlist from three random starts and from
all ones. The [frozen] check counts 120 instances added and none moved
against the base, within the goal of 400. The draw's survivors (mutants 6,
9, 22 and 28 of the whole design, 99 and 103 of the control logic) are
six of the base's first survivors, each caught by the unit bench that
``tests/survivors/survivors.py`` names (Kirkwall-AUTH verification,
section 3).

ECO C's own checks (``make eco-c-own-checks``) passed on the same layout:
scan shift through 8 chains of 6,090 flops, the four-state runs, ``clk``
insertion 1.810 ns and skew 0.363 ns at the slow corner over every sink
(limits 2.7 and 0.6 ns), the outline (46.26%, aspect 1.4929), no
TopMetal2, and the equivalence proof of the twice-patched RTL's
synthesized netlist (``make eco-c-equivalence``). The sign-off command's
``equiv`` check proves the routed netlist equal to that synthesized
netlist.

After release 1.2, ``make eco-c-equivalence-routed`` tried the same proof
on the routed ECO C netlist itself, against the twice-patched RTL with the
hints of its synthesis, on the layout of release 1.2 (final DEF 56b33616).
As on the ECO revision's routed netlist, the equivalence tool gave no
answer within its 1,800 s budget: 735 registers had no partner (the clock
tree's copies of the clock gates and the register duplicates of timing
repair), and 53 compare points of one wide sum stayed open (Kirkwall-AUTH
build tools, section 3.3). The target fails on that answer, and the proof
of the routed netlist stays the two-step one above.
