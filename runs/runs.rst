.. ===========================================================================
.. runs.rst  Table of Kirkwall-AUTH layout runs
.. ===========================================================================

====================
Kirkwall-AUTH runs
====================

1. Runs
=======

Each run went from the RTL of its day through synthesis to the stated
stage. Up to placement, slack is at the slow corner (1.08 V, 125 C) with 5%
OCV and the SDC's uncertainty, on estimated wires and ideal clocks, so hold
is not yet meaningful there. Run 5 gives the sign-off timing of the routed
block, from its whole sign-off (Sign-off runs, sections 2 and 3). Runs 6
and 7 are the ECO revision, made by a script on the database of run 5, and
their cell counts are the base synthesis's with the cells that the script
adds. Run 7 is the released ECO revision (Release 1.0). Run 8 is the
eight-lane derivative, built from the same RTL with ``LANES = 8`` by the
base's scripts, and its figures come from its sign-off run 1. Run 9 is
ECO C, made by a script on the database of run 7; its cells are run 7's
with the 31 that the script adds and the one it removes, and its figures
come from the layout and timing checks of the sign-off command. Run 10 is
a trial of the 122.76 MHz speed grade, ECO C's RTL synthesized and placed
at 8.145 ns by the base's scripts, and its cells are those of its
synthesis. Runs 11 to 13 lay the speed grade out on ECO C's die and pins,
with cells counted after synthesis and timing from sign-off's extraction;
run 12's timing was not read, and run 13 is the one signed off in release
1.3. Run 14 lays the grade out again with spare cells, counted apart from
the cells of its synthesis, and replaces run 13. Run 15 is ECO D, made by
a script on the database of run 14 with its spare cells, so its cells and
area are run 14's. The timing of runs 14 and 15 is the routing stage's;
their sign-offs are recorded in their own records (122.76 MHz speed grade,
layout runs, section 7; ECO D, metal-only fix of the speed grade). Runs 16
to 21 lay every configuration out again on the RTL with the core reset
fix, each made as before; their cells are those of the new synthesis with
the cells that the ECO scripts add and remove, and their timing is the
routing stage's (Core reset fix, layout runs 16 to 21). Runs 22 to 27 lay
every configuration out again on the RTL whose core reset is asserted at
``clk`` edges, each made as before, with cells and timing counted in the
same way (Core reset at clk edges, layout runs 22 to 27). The records of
the runs (Placement runs 1 to 3, Routed run 4,
ECO revision, Eight-lane derivative, ECO C, 122.76 MHz speed grade, trial
placement, 122.76 MHz speed grade, layout runs) give the reports, causes
and fixes.

.. table:: Runs

   ===  ================================  =========  ======  ========  ========  =========  ========  ===  =========
   Run  Change                            Stage      Cells   WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC  Cell area
                                                                                                           (mm2)
   ===  ================================  =========  ======  ========  ========  =========  ========  ===  =========
   1    first placement, design repair    placement  44,704  -3.58     -169.7    -0.52      --        --   0.850
   2    fences, timing repair             placement  44,704  +1.11     0.0       -0.52      --        --   0.836
   3    RTL of the chain shift fix,       placement  36,918  +1.40     0.0       -0.49      --        --   0.777
        TopMetal1 pairs every 30 um
   4    clock tree, routing, repair on    final      34,092  +1.27     0.0       +0.098     0         0    0.719
        extracted wires
   5    term registers from zero, back    final      34,083  +1.37     0.0       +0.098     0         0    0.744
        end of flow/backend.mk, whole
        sign-off, release
   6    ECO A and ECO B on the routed     final      34,159  +1.36     0.0       +0.11      0         0    0.745
        base, 76 cells
   7    run 6 with the third guard chip   final      34,173  +1.36     0.0       +0.11      0         0    0.745
        of ECO A, 90 cells, release
   8    eight-lane derivative, same       final      36,909  +1.25     0.0       +0.099     0         0    0.847
        scripts, its own outline
   9    ECO C on the routed run 7,        final      34,203  +1.37     0.0       +0.098     0         0    0.746
        31 cells added, 1 removed
   10   122.76 MHz trial, ECO C's RTL     placement  32,723  -0.164    -61.1     -0.52      --        --   0.684
        at 8.145 ns
   11   122.76 MHz grade on ECO C's       final      32,714  +0.407    0.0       +0.122     0         0    0.740
        outline, SRAM clock branches
   12   lead trimmed on global routes     final      32,714  --        --        --         0         0    0.740
        and extraction, aim 0.32 ns
   13   aim 0.6 ns, whole sign-off        final      32,714  +0.369    0.0       +0.116     0         0    0.740
   14   48 spare clusters (1,200 cells)   final      32,714  +0.45     0.0       +0.14      0         0    0.756
        after the tree, lead trimmed
        to 0.1 ns above the aim
   15   ECO D in metal on the routed      final      32,714  +0.45     0.0       +0.14      0         0    0.756
        run 14, 3 spares rewired
   16   base on the fixed RTL, core       final      32,584  +1.34     0.0       +0.13      0         0    0.743
        held at RTL freeze
   17   ECO revision on run 16            final      32,675  +1.34     0.0       +0.05      0         0    0.744
   18   ECO C on run 17, 30 added,        final      32,704  +1.34     0.0       +0.05      0         0    0.745
        1 removed
   19   eight lanes on the fixed RTL      final      36,834  +1.34     0.0       +0.11      0         0    0.844
   20   speed grade on the fixed RTL,     final      32,726  +0.46     0.0       +0.13      0         0    0.759
        44 spare clusters
   21   ECO D in metal on run 20,         final      32,726  +0.46     0.0       +0.13      0         0    0.759
        1 spare rewired
   22   base, core reset asserted at      final      34,151  +1.38     0.0       +0.13      0         0    0.747
        ``clk`` edges
   23   ECO revision on run 22            final      34,245  +1.38     0.0       +0.13      0         0    0.748
   24   ECO C on run 23, 32 added,        final      34,276  +1.38     0.0       +0.13      0         0    0.749
        1 removed
   25   eight lanes, core reset at        final      38,958  +1.39     0.0       +0.13      0         0    0.859
        ``clk`` edges
   26   speed grade, core reset at        final      33,740  +0.46     0.0       +0.13      0         0    0.758
        ``clk`` edges, 45 spare clusters
   27   ECO D in metal on run 26,         final      33,740  +0.46     0.0       +0.13      0         0    0.758
        1 spare mux2 rewired
   ===  ================================  =========  ======  ========  ========  =========  ========  ===  =========
