.. ===========================================================================
.. synthesis.rst  Cell counts of the synthesized netlist
.. ===========================================================================

==============================
Synthesis of run 4
==============================

1. Cells by unit
================

The netlist of run 4 (six lanes) has 34,092 cells, 6,073 of them flops, and
2.32 mm2 of area with the nine SRAMs (1.76 mm2). Synthesis keeps every
module as a group of cells, so each cell of the flat netlist carries its
unit's path; ``top`` holds the buffers between units. A unit of an SRAM
wrapper holds the macro, its arrival register and its tie cells. The
report is ``build/synth/cells_by_unit.rpt``.

.. table:: Cells by unit

   ==========================  ======  =====  ==========
   Unit                        Cells   Flops  Area (um2)
   ==========================  ======  =====  ==========
   ``u_verifier``              11,602  897    142,571
   ``u_code_expander``         2,897   458    45,270
   ``u_marker_gen``            2,630   312    40,155
   ``g_lane[k].u_lane``, each  1,850   430    34,300
   ``u_apb_bridge``            1,141   128    16,135
   ``u_msg_rx``                1,001   273    19,534
   ``u_snapshot``              947     234    17,886
   ``u_regs``                  802     553    29,678
   ``top``                     569     0      4,469
   ``u_results``               350     96     6,915
   ``u_control``               269     58     4,708
   six 1024x64 SRAM units      98      64     267,325
   VA, VB and L units          53      32     51,205
                                              (L 81,436)
   reset synchronizers         3       2      116
   ==========================  ======  =====  ==========

The lanes differ by a few dozen cells (1,818 to 1,876) and hold about
1,850 cells and 34,300 um2 each, so each lane more or less moves the
block by 5% of its cells. The scan swap then adds 88,000 um2,
and the clock tree, repair and hold buffers bring the placed cell area to
0.72 mm2, which the floorplan's growth factor of 1.31 had foreseen (46.1%
utilization against 46%).

2. Lane count
=============

The first synthesis of the whole design, with eight lanes, counted about
44,000 cells, and six lanes about 38,000, against the planned 31,000. The
units were then made leaner without removing function: clock gates in
place of load multiplexers on the lane and register-file settings (1,771
cells a lane instead of 2,495, and 2,519 cells in the register file instead
of 4,179), and a registered result-chain shift. With the count of section 1
a lane adds about 1,850 cells to a base of about 23,000, so six lanes give
34,092, seven about 35,900 and eight about 37,800. Six lanes come nearest
31,000, and ``LANES`` is 6 in the signed-off build. The bench runs the
workload at eight and nine lanes outside it (``tb/run.sh lanes8 lanes9``).
