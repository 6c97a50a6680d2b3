.. ===========================================================================
.. lanes8.rst  Eight-lane derivative: layout run 8 and its sign-off
.. ===========================================================================

========================================
Eight-lane derivative, layout run 8
========================================

1. Build
========

The derivative is the frozen RTL with ``LANES = 8`` (specification, section
13). ``make lanes8`` copies the top module with 8 as the default of
``LANES`` into ``build/lanes8/src``, checks that the copy differs in that
line alone, and runs the base revision's stages on it in ``build/lanes8``.
No layout script was changed for it. The floorplan script sized the core
from the derivative's netlist and put the lanes into their columns by the
replica SRAM that feeds them.

.. table:: Synthesis and floorplan, derivative against base

   ==================================  ==================  ==================
   Figure                              Run 8 (eight)       Run 5 (six)
   ==================================  ==================  ==================
   Cells after synthesis               36,918              34,092
   Registers                           7,105               6,073
   Netlist cell area                   636,511 um2         558,779 um2
   Core                                2,911.68 x          2,852.16 x
                                       1,942.92 um         1,901.34 um
   Lane band height                    524.8 um            452.9 um
   Cell density of the free core       27.2%               25.3%
   ==================================  ==================  ==================

2. Layout run 8
===============

The whole flow, synthesis to GDS, took about six minutes at eight threads.
Global routing started from 475 overflowing tracks, against 17 in the base,
and ended with none after seven extra rounds. The tightest gcell stood at
94% of what detailed routing can fill, at (547, 1,498) um in the west of
the north band. Detailed routing left no violation, and the final checks
found no antenna violation and no DRC marker::

   [INFO GRT-0096] Final congestion report:
   Total          3129782        440259           14.07%             0 /  0 /  0
   final checks: 0 antenna violations, 0 DRC markers

The first ``make lanes8`` stopped at the layout picture, after the GDS.
Timing repair had remapped logic into 434 cells named ``remap*``, which
belonged to no unit of the picture script::

   layout picture: 434 cells belong to no unit, such as remap37366, remap37367, ...

The base layout has no such cells. The picture script now counts them with
the repair cells, and the rerun drew the picture from the same DEF (final
DEF 880fd6ba). Its lanes fill the west and middle columns with three lanes
each and the east column with two and the result collector, as planned.

The flow's own timing after routing, on its estimated wires, gave setup
slack of +1.32 ns at the slow corner and hold slack of +0.13 ns at the fast
corner in both modes.

Sign-off's worst setup path (section 3) runs inside the verifier, from
VA's arrival register ``rdata_arrival[1]`` through 36 gates of the
multiplier's carry logic to ``u_mont_mul.zero``, with +1.254 ns. It is one
cycle of logic in the north band, which the two added lanes do not reach.
Its launch clock arrives 0.12 ns after the capture clock, which sits
behind the verifier's clock gate. In the base revision this endpoint is
not among the 20 worst paths of sign-off's report. The next paths are the SRAM reads into the arrival registers of R0
and S0 (+1.31 ns), which are the worst in the base (+1.367 ns). No lane
path is among the worst, so the broadcast and replica buses across the
taller band cost no slack that binds.

3. Sign-off run 1
=================

Sign-off run 1 of the derivative was made without ``--record`` on layout
run 8. Every check passed except ``record``, which fails until
``runs/signoff.csv`` holds the derivative's figures::

   PASS  drc          3 of 3 items passed, 2746 s
   PASS  goals        7 of 7 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for kirkwall_auth_lanes8: run once with --record, and commit it
   SIGNOFF FAIL kirkwall_auth_lanes8 (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

.. table:: Sign-off figures of run 1, derivative against the base's release sign-off

   ====================================  ===============  ===============
   Figure                                Derivative       Base
   ====================================  ===============  ===============
   Workload lanes                        8                6
   Pass                                  20,460 cycles    20,460 cycles
   Last message word to last result      529,434 cycles   529,430 cycles
   Setup slack, slow (ns)                +1.254           +1.367
   Hold slack, fast (ns)                 +0.099           +0.098
   Clock latency, clk, slow (ns)         1.460            1.621
   Clock skew, clk, slow (ns)            0.204            0.187
   Power, workload (mW)                  26.47            23.62
   IR drop, VDD and VSS (%)              0.018, 0.021     0.024, 0.022
   Die area (mm2)                        5.763            5.526
   Utilization                           46.13%           46.21%
   Cells, synthesis                      36,909           34,083
   Cell area, routed (mm2)               0.847            0.744
   Mutants, all and control              26/30, 17/20     26/30, 18/20
   ====================================  ===============  ===============

The die of 5.763 mm2 lies inside the goal's 5.64 to 5.88 mm2, so the 46%
outline needed no change. The seven surviving mutants are the ECO
revision's seven, and the unit benches catch each of them (Kirkwall-AUTH
verification, section 3). The extra control survivor against the base is
``kw_marker_gen.sv:68``, which the base's draw set aside by rule.

The project's own checks passed on the same layout::

   PASS  scan_shift  8 chains, 7105 flops, lengths 90 to 1003, 65 to 978 bits out of each chain as shifted in
   PASS  xcheck_netlist_random  2978 samples over 2000 clk cycles after release, ID read answered
   PASS  clock_insertion  insertion 1.662 ns (func slow), skew 0.289 ns (func slow), SRAM lead 0.174 ns, 6 views
   N/A   clock_slew  the SDC sets no set_max_transition -clock_path in any of 6 views
   PASS  outline  utilization 46.13% (target 46), aspect 1.4916 (target 1.5), die 2931.84 x 1965.60 um
   PASS  topmetal2  0 shapes on TopMetal2 (layer 134), 0 TM2.bR pairs, in kirkwall_auth

``make lanes8-handoff`` wrote the 16 views and read back both modes at all
three corners in the isolated session, every one passing (Hand-off views,
hand-off run 2).

4. Sign-off run 2, release 1.1
==============================

Release 1.1 rebuilt layout run 8 from a clean checkout to the same final
DEF (880fd6ba) and signed it off with ``--record``: SIGNOFF PASS, 29
passed, with the figures of run 1 (Sign-off runs, section 6). The release
bars followed in a run of their own (Sign-off runs, section 7).

5. Sign-off run 3, release 1.2
==============================

Release 1.2 rebuilt layout run 8 from a clean checkout of commit fff6d3a to
the same final DEF (880fd6ba) and signed it off with ``--record``: SIGNOFF
PASS, 29 passed, with the figures of release 1.1 (Sign-off runs, section
8). Its release bar ran last, in a run of its own started again in the next
session, and passed: SIGNOFF PASS, 30 passed, record compared (Sign-off
runs, section 9).
