.. ===========================================================================
.. rtl_freeze.rst  RTL freeze of the base revision
.. ===========================================================================

==========================
RTL freeze, base revision
==========================

1. Frozen RTL
=============

The RTL of the base revision is frozen at commit f10f4ef, the last commit
that changed ``rtl/``. Layout run 5, sign-off run 2 and every later
layout were built from it. A later change to ``rtl/`` needs a reason from a report, a
review or a failing test, and each ECO stays a patch in ``eco/`` that is
applied to a copy.

2. Basis
========

The routed timing and the whole sign-off of run 2 (Sign-off runs 1-3,
section 2) called for no further RTL change. The tests were then
strengthened without any change to the RTL. Each mutant that had survived
the first drawing has a better test (Kirkwall-AUTH verification,
section 3), which ``tests/survivors/survivors.py`` (``make survivors``)
shows failing on the mutant and passing without it.

.. table:: Function checks on the frozen RTL, sign-off command with the
   new bench (``--only lock,design,bench,coverage,mutants``)

   ==========================  =====================  =====================
   Check                       Before the new tests   With the new tests
   ==========================  =====================  =====================
   Bench runs                  8 of 8 pass            8 of 8 pass
   Line coverage               99.0%                  99.0%
   Branch coverage             99.1%                  99.1%
   Mutants, whole design       26 of 30               26 of 30
   Mutants, control logic      16 of 20               18 of 20
   ==========================  =====================  =====================

The sign-off command draws its mutants in one instance, while
``survivors.py`` changes the module. Four survivors of the whole-design
draw and two of the control draw stay survivors there, because no port of
the block shows them: the three ``expand_ok`` mutants, ``sig_we``,
``rep_req`` in one lane and the read enable of the VB wrapper. The unit
benches catch each of them.

.. code-block:: text

   mutant   6 kw_control.sv      make -s control     caught
   mutant  28 kw_control.sv      make -s control     caught
   mutant 103 kw_control.sv      make -s control     caught
   mutant   9 kw_msg_rx.sv       make -s msg_rx      caught
   mutant  22 kw_lane.sv         make -s bench       caught
   mutant  99 kw_sram_256x32.sv  make -s test        caught
   mutant 100 kw_control.sv      sh tb/run.sh capture   caught
   mutant 105 kw_verifier.sv     sh tb/run.sh workload  caught
