.. ===========================================================================
.. route.rst  Record of the first routed run
.. ===========================================================================

==============================
Routed run 4
==============================

1. Result
=========

Run 4 took the RTL of its day (34,092 cells, 6,073 flops) from synthesis to
the final GDS in about 2.5 minutes, 45 s of it synthesis. Global routing
left no overflow, and detailed routing ended with no violation. Sign-off
read the final DEF with its own extraction.

.. table:: Sign-off figures of run 4

   =============================  ================  ==================
   Figure                         Run 4             Target
   =============================  ================  ==================
   Setup slack, all modes         +1.27 ns          0
   Hold slack, all modes          +0.098 ns         0
   Core                           2,852 x 1,901 um  1.5:1
   Utilization                    46.1%             46%
   Clock latency, clk (slow)      1.60 to 1.95 ns   at most 2.7 ns
   Clock skew, clk (slow)         0.35 ns           at most 0.6 ns
   Static drop, default activity  1.31% (VDD)       3%
   =============================  ================  ==================

The groups placement, grid, antenna, slack, electrical, routing, macros and
clocks passed. The drop comes from the flow's own analysis at the default
switching activity, not from the workload.

2. Hold at the SRAM inputs
==========================

The first routed run missed hold by 3 ps at the fast corner, from
``u_code_expander.r_wdata[26]`` into ``A_DIN[26]`` of R2, in both modes.
The global-route estimate had read that net at 1.2 mm of wire, as it is,
but the repair then kept only 0.05 ns in hand. Hold repair now keeps
0.1 ns after global routing, and a stage after detailed routing repairs
hold on extracted wires and routes the touched nets again (1,275 nets, 604
delay cells, no routing violation). Hold then passed with 0.098 ns.

3. Port buffers
===============

Sign-off's electrical check found 138 ports that met logic with no buffer
between. The placement now gives every input and output a buffer of its
own before design repair, and the check passed.

4. Not yet checked
==================

The drop under the workload's activity, DRC, LVS, the logic checks and the
bench on the netlist were not judged in this run.

Run 4 used a first set of back-end scripts. Run 5 replaced them with the
stages of ``flow/backend.mk`` (clock tree with both modes and corners
loaded before the constraints are read, gate cloning, SRAM lead buffers,
global route, detailed route with repair on extracted wires, fill and the
KLayout merge). No earlier trial of these stages, at any lane count, is
recorded. Their first recorded use is sign-off run 1, on the layout of run
4 with the back end of run 5, which passed DRC and LVS (Sign-off runs 1-3,
section 1).
