.. ===========================================================================
.. handoff.rst  Hand-off views and their stand-alone read-back
.. ===========================================================================

===================================
Hand-off views, hand-off run 1
===================================

1. Delivery
===========

Each revision is delivered as 16 views and ``manifest.txt``, which holds
their SHA-256 sums. ``make handoff`` writes the base revision into
``build/handoff`` and ``make eco-handoff`` the ECO revision into
``build/handoff_eco``. Logs, port tables and the read-back summary go to
``build/handoff_logs`` and ``build/handoff_eco_logs``, outside the
delivery. The views of one revision and the way each is made are listed
below.

.. table:: Views of one revision

   =====================================  ====================================================
   View                                   Made by
   =====================================  ====================================================
   ``kirkwall_auth.gds``                  copy of the final GDS
   ``kirkwall_auth.v``                    copy of the routed netlist
   ``kirkwall_auth.spef``                 copy of the flow's extraction of the final layout
   ``kirkwall_auth.lef``                  ``flow/views.tcl``, in the session of the
                                          functional model at the slow corner
   ``kirkwall_auth_MODE_CORNER.lib``      ``flow/views.tcl``, one session a mode and corner,
                                          library ``kirkwall_auth_MODE_CORNER``
   ``kirkwall_auth_MODE_CORNER.sdc``      ``flow/handoff_sdc.tcl``, one OpenROAD session a
                                          mode and corner
   =====================================  ====================================================

``MODE`` is ``func`` or ``shift`` and ``CORNER`` is ``slow``, ``typ`` or
``fast``. The timing models are written from the project's SDC of the mode,
with the clock ports left without a driving cell as before. The shift
models are new. The functional models hold ``scan_en`` and ``test_mode`` at
zero by case analysis and therefore give those pins no arc, while each
shift model has setup and hold arcs for both of them against ``clk`` and
``pclk``.

2. Constraints
==============

2.1 Method
----------

The project's SDC counts every port budget from the mean clock arrival at
the block's registers. It does so through the sign-off command's SDC
procedures, which ``kirkwall_auth_func.sdc`` and
``kirkwall_auth_shift.sdc`` source, and whose ``at_mean_arrival`` returns
the register nearest the mean as a ``-reference_pin``. An integrator has
neither those procedures nor the block's registers, so the delivered SDC
must carry plain numbers.

``flow/handoff_sdc.tcl`` reads the final DEF and SPEF at one corner,
reads the project's SDC with the clock tree built, and asks
``at_mean_arrival`` for the register of each clock. It then runs the
project's file a second time in an interpreter of its own, in which every
SDC command writes out its line and every object query returns its text.
Variables, conditions and the ``unit_cells`` procedure are resolved there,
and the comments are copied with the commands that they describe. A budget
with a reference pin becomes a delay against the clock port: the late
arrival at the register is added to a ``-max`` input delay and the early
arrival to a ``-min`` one, and both are taken from output delays in the
same way. Every object query of the new file is checked against the block
before it is written. The resolution is exact because the timer launches a
budget with a reference pin from that pin's arrival and credits no common
clock path to it. Section 5 confirms this on the netlist.

Because the arrival differs by corner, a delivered SDC holds one mode at
one corner. Its header states the arrivals that its delays assume.

2.2 Clock arrival
-----------------

The mean arrival of each clock at the registers, as the delivered SDC
headers of hand-off run 1 state it, is given below in ns with the early
and late arrival at the register nearest the mean. Both modes give the
same figures.

.. table:: Clock arrival assumed by the delivered SDC, base revision

   ======  ======  =========================  =========================  ==========================================
   Corner  Clock   Mean                       Early, late                Register nearest the mean
   ======  ======  =========================  =========================  ==========================================
   slow    clk     1.506                      1.430, 1.581               ``g_lane[4].u_lane.marked_i[11]``
   slow    pclk    0.315                      0.299, 0.330               ``u_apb_bridge.hold_addr[5]``
   typ     clk     0.987                      0.938, 1.036               ``u_verifier.u_mont_mul.product[45]``
   typ     pclk    0.203                      0.193, 0.213               ``u_apb_bridge.hold_wdata[15]``
   fast    clk     0.693                      0.658, 0.727               ``u_verifier.u_mont_mul.t_word[4][1]``
   fast    pclk    0.139                      0.132, 0.146               ``u_apb_bridge.hold_wdata[27]``
   ======  ======  =========================  =========================  ==========================================

The ECO revision gives the same means. Its early or late arrival differs by
1 ps at three places (slow ``clk`` early 1.431, typ ``clk`` late 1.037,
fast ``clk`` late 0.728), and its registers nearest the mean of ``clk`` are
others.

These figures come from the flow's own extraction, which is the delivered
SPEF and the one that the models are written with. Sign-off extracts the
layout afresh for each corner and reads the clock 6 to 8% later. Its mean
arrivals (sign-off run 3, whose DEF equals that of run 1 here) are
compared with the delivered ones below, in ns.

.. table:: Mean clock arrival, delivered SDC and sign-off run 3

   ======  ===================  ===================  ===================  ===================
   Corner  ``clk`` delivered    ``clk`` sign-off     ``pclk`` delivered   ``pclk`` sign-off
   ======  ===================  ===================  ===================  ===================
   slow    1.506                1.621                0.315                0.332
   typ     0.987                1.053                0.203                0.215
   fast    0.693                0.735                0.139                0.151
   ======  ===================  ===================  ===================  ===================

The delivered SDC, models and SPEF agree with each other, since they rest
on one extraction. A chip that balances its clock tree to the block should
allow for the difference of up to 0.115 ns.

3. Read-back
============

``flow/read_back.sh`` copies the files that ``manifest.txt`` names into a
fresh folder under ``/tmp``, checks their sums, and starts every session
there with an empty ``HOME``, an environment that holds only the kit's
files, and a mount namespace in which the repository, the build folder and
the sign-off installation are empty. Two sessions run for each mode and
corner:

- the model read: the kit's technology LEF and the block's LEF, the kit's
  cell Liberty and the block's model, a top whose ports carry the block's
  pin names, and the delivered SDC of that mode and corner;
- the netlist read: the kit's LEFs and Liberty of the corner, the
  delivered netlist and SPEF, and the same SDC.

The delivered SDC is read one command at a time. A line fails unless it is
an SDC command with SDC object queries only, without a variable or a file
path, and runs without an error or a warning. In the model read, the ten
commands that name cells inside the block (the clock crossing bounds) are
counted and left out, because the model has no inner cells and a
``set_false_path -hold -to`` a clock would otherwise lose its cells and
widen to every path of that clock. The netlist read applies them all.

Each read reports the worst setup and hold slack of every port group. A
port that no delay or case analysis names fails the read. The netlist's
port slack must be within 2 ps of the slack that the project's own SDC
gave in the constraint writer's session, since the delivered delays are
rounded to 1 ps. The model must leave the same ports untimed as the
netlist. These are ``paddr[1:0]`` and ``penable``, which the block leaves
unconnected, and ``res_tag[4]``, which a tie cell drives.

4. First read-back on the copied SDC
====================================

The new read-back was first run on the delivery of layout run 5 as it
stood before commit 324d401, in which the SDC were copies of the project's
files. The former read-back had passed that delivery, because it set clocks
and zero port delays of its own and never read the SDC. The functional SDC
at the slow corner failed both reads. The model read gave::

   read back: 217 LEF signal pins, 217 Liberty pins
   read back: kirkwall_auth_func.sdc line 15: if is no SDC command
   read back: kirkwall_auth_func.sdc line 41: source is no SDC command
   read back: kirkwall_auth_func.sdc line 42: set is no SDC command
   ...
   read back: model func slow, 19 commands read, 0 inside the block, 52 unread, 211 ports unconstrained

Read whole by ``read_sdc`` in the same kind of session, the copy stopped at
its ``source`` line, whose file the session cannot see::

   Error: kirkwall_auth_func.sdc, 41 couldn't read file "/opt/signoff/sdc.tcl": no such file or directory

The functional SDC at the slow corner, as copied and as now delivered,
gave the counts below in the read of the functional model.

.. table:: Model read of the functional SDC, slow corner, base revision

   =========================  ======================  ======================
   Figure                     Copied SDC              Delivered SDC, run 1
   =========================  ======================  ======================
   Commands read              19                      44
   Commands inside the block  0                       10
   Lines unread               52                      0
   Ports unconstrained        211                     0
   Result                     fail                    pass
   =========================  ======================  ======================

5. Results
==========

Hand-off run 1 ran ``make handoff eco-handoff`` with ``THREADS=4`` in an
empty build folder at commit ddc0ed9, which holds the scripts of commit
324d401. Synthesis and both layouts were built afresh in that run. The
ECO layout added 90 cells and routed 190 nets again, with no DRC marker or
antenna violation. All 12 mode and corner reads of each revision passed.
The netlist reads matched the project's constraints to within 2 ps
everywhere.

The worst port slack of the model reads of the base revision is given
below in ns, as setup / hold. Held means that case analysis fixes the
group's ports, and a dash that the group has no hold check.

.. table:: Model read, base revision, worst port slack (ns)

   ==========  ==============  ==============  ==============  ==============  ==============  ==============
   Group       func slow       func typ        func fast       shift slow      shift typ       shift fast
   ==========  ==============  ==============  ==============  ==============  ==============  ==============
   samples     4.171 / 0.626   4.868 / 0.360   5.261 / 0.212   34.396 / 0.626  35.093 / 0.360  35.486 / 0.212
   messages    3.535 / 0.383   4.121 / 0.234   4.455 / 0.156   33.760 / 0.383  34.346 / 0.234  34.680 / 0.156
   results     1.868 / 0.634   2.726 / 0.377   3.237 / 0.220   32.093 / 0.634  32.951 / 0.377  33.462 / 0.220
   interrupt   3.663 / 0.726   3.996 / 0.434   4.189 / 0.277   33.888 / 0.726  34.221 / 0.434  34.414 / 0.277
   apb         8.342 / 0.410   9.484 / 0.231   9.948 / 0.139   28.342 / 0.410  29.484 / 0.231  29.948 / 0.139
   scan        3.597 / 0.472   4.307 / 0.276   4.716 / 0.162   33.490 / 0.472  34.207 / 0.276  34.644 / 0.162
   test        held / held     held / held     held / held     25.530 / 1.388  29.306 / 0.797  31.559 / 0.475
   resets      4.913 / --      4.957 / --      4.976 / --      7.731 / --      8.618 / --      9.120 / --
   ==========  ==============  ==============  ==============  ==============  ==============  ==============

The same figures for the ECO revision follow.

.. table:: Model read, ECO revision, worst port slack (ns)

   ==========  ==============  ==============  ==============  ==============  ==============  ==============
   Group       func slow       func typ        func fast       shift slow      shift typ       shift fast
   ==========  ==============  ==============  ==============  ==============  ==============  ==============
   samples     4.171 / 0.627   4.867 / 0.360   5.260 / 0.212   34.396 / 0.627  35.092 / 0.360  35.485 / 0.212
   messages    3.535 / 0.384   4.120 / 0.234   4.454 / 0.156   33.760 / 0.384  34.345 / 0.234  34.679 / 0.156
   results     1.861 / 0.634   2.721 / 0.376   3.233 / 0.220   32.086 / 0.634  32.946 / 0.376  33.458 / 0.220
   interrupt   3.662 / 0.726   3.996 / 0.435   4.190 / 0.277   33.887 / 0.726  34.221 / 0.435  34.415 / 0.277
   apb         8.342 / 0.410   9.484 / 0.231   9.929 / 0.139   28.342 / 0.410  29.484 / 0.231  29.929 / 0.139
   scan        3.597 / 0.473   4.308 / 0.276   4.716 / 0.162   33.490 / 0.473  34.207 / 0.276  34.644 / 0.162
   test        held / held     held / held     held / held     25.527 / 1.388  29.303 / 0.797  31.556 / 0.475
   resets      4.913 / --      4.957 / --      4.976 / --      7.728 / --      8.616 / --      9.121 / --
   ==========  ==============  ==============  ==============  ==============  ==============  ==============

The worst setup slack at a port is 1.868 ns (base) and 1.861 ns (ECO), on
the results at the slow corner, and the worst hold slack is 0.139 ns on APB
at the fast corner in both revisions. Every group but the resets reads
within 2 ps of the netlist. The reset bound reads 0.31 to 1.41 ns looser
on the model (4.913 against 4.219 ns, func slow, base). The bound is a
``set_max_delay -ignore_clock_latency`` from the pin, which a model can
only approximate, since its recovery arc counts from the clock pin through
the block's clock tree. The reset bounds are therefore judged on the
netlist read, where the base revision gives 4.219, 4.510 and 4.669 ns in
``func`` and 6.322, 7.689 and 8.468 ns in ``shift`` at the slow, typical
and fast corners. The ECO revision gives the same to within 3 ps.

6. Not checked
==============

- No chip-level flow of the integrator has read these views. The read-back
  stands in for one with OpenROAD and the kit.
- The read-back hides the repository, the build folder and the sign-off
  installation. The rest of the machine stays visible to the session,
  though nothing in the delivery names it.
- The views and the delivered SDC rest on the flow's single extraction,
  not on sign-off's corner extractions (section 2.2).
- The model read leaves the ten crossing bounds out by design. They are
  read and timed only in the netlist read.

7. Hand-off run 2, eight-lane derivative
========================================

Hand-off run 2 ran ``make lanes8-handoff`` with ``THREADS=2`` at commit
e2f0246 on layout run 8 (Eight-lane derivative, layout run 8). It wrote
the same 16 views and manifest into ``build/lanes8/handoff`` by the same
rules, and all six mode and corner reads passed, each with 217 pins in the
LEF and in every model. The netlist reads matched the project's
constraints to within 2 ps. The worst port slack of the model reads is
given below in ns, as setup / hold.

.. table:: Model read, eight-lane derivative, worst port slack (ns)

   ==========  ==============  ==============  ==============  ==============  ==============  ==============
   Group       func slow       func typ        func fast       shift slow      shift typ       shift fast
   ==========  ==============  ==============  ==============  ==============  ==============  ==============
   samples     4.195 / 0.579   4.852 / 0.356   5.246 / 0.235   34.420 / 0.579  35.077 / 0.356  35.471 / 0.235
   messages    3.525 / 0.625   4.123 / 0.359   4.456 / 0.219   33.750 / 0.625  34.348 / 0.359  34.681 / 0.219
   results     1.954 / 0.603   2.755 / 0.369   3.222 / 0.228   32.179 / 0.603  32.980 / 0.369  33.447 / 0.228
   interrupt   3.740 / 0.660   4.067 / 0.375   4.253 / 0.222   33.965 / 0.660  34.292 / 0.375  34.478 / 0.222
   apb         8.896 / 0.397   9.642 / 0.227   9.916 / 0.135   28.896 / 0.397  29.642 / 0.227  29.916 / 0.135
   scan        3.426 / 0.590   4.205 / 0.346   4.657 / 0.217   33.530 / 0.590  34.225 / 0.346  34.635 / 0.217
   test        held / held     held / held     held / held     23.783 / 1.221  28.001 / 0.654  30.483 / 0.375
   resets      4.926 / --      4.963 / --      4.979 / --      5.866 / --      7.427 / --      8.321 / --
   ==========  ==============  ==============  ==============  ==============  ==============  ==============

The worst setup slack at a port is 1.954 ns, on the results at the slow
corner, and the worst hold slack 0.135 ns, on APB at the fast corner. The
points of section 6 hold for the derivative as well.

8. Hand-off run 3, ECO C
========================

Hand-off run 3 ran ``make eco-c-handoff`` with ``THREADS=2`` on layout run
9 (ECO C, layout run 9), at commit 54308b9 with the make rules of commit
8b38ac2. It wrote the same 16 views and manifest into
``build/handoff_eco_c`` by the same rules, and all six mode and corner reads
passed, each with 217 pins in the LEF and in every model. The netlist reads
matched the project's constraints to within 2 ps. The abstract
(``kirkwall_auth.lef``) is byte for byte the ECO revision's, and the mean
``clk`` arrival at the slow corner that the delivered SDC states is the ECO
revision's, 1.506 ns. The worst port slack of the model reads is given
below in ns, as setup / hold.

.. table:: Model read, ECO C, worst port slack (ns)

   ==========  ==============  ==============  ==============  ==============  ==============  ==============
   Group       func slow       func typ        func fast       shift slow      shift typ       shift fast
   ==========  ==============  ==============  ==============  ==============  ==============  ==============
   samples     4.170 / 0.627   4.867 / 0.360   5.260 / 0.212   34.395 / 0.627  35.092 / 0.360  35.485 / 0.212
   messages    3.534 / 0.384   4.120 / 0.234   4.454 / 0.156   33.759 / 0.384  34.345 / 0.234  34.679 / 0.156
   results     1.860 / 0.634   2.721 / 0.376   3.233 / 0.220   32.085 / 0.634  32.946 / 0.376  33.458 / 0.220
   interrupt   3.662 / 0.728   3.995 / 0.436   4.189 / 0.278   33.887 / 0.728  34.220 / 0.436  34.414 / 0.278
   apb         8.342 / 0.410   9.484 / 0.231   9.924 / 0.139   28.342 / 0.410  29.484 / 0.231  29.924 / 0.139
   scan        3.598 / 0.473   4.308 / 0.276   4.716 / 0.162   33.490 / 0.473  34.207 / 0.276  34.639 / 0.162
   test        held / held     held / held     held / held     25.522 / 1.388  29.301 / 0.797  31.555 / 0.475
   resets      4.913 / --      4.957 / --      4.976 / --      7.726 / --      8.614 / --      9.120 / --
   ==========  ==============  ==============  ==============  ==============  ==============  ==============

The worst setup slack at a port is 1.860 ns, on the results at the slow
corner, and the worst hold slack 0.139 ns, on APB at the fast corner. The
points of section 6 hold for ECO C as well.

9. Hand-off run 4, fixed RTL
============================

Hand-off run 4 delivers the layouts of the RTL with the SRAM request
registers (Core reset fix, layout runs 16 to 21). It ran ``make
eco-handoff eco-c-handoff lanes8-handoff fast-handoff fast-eco-handoff``
with ``THREADS=4`` at commit bb5d460, one target after the other, on
layout runs 17, 18, 20 and 21. Each target took 9 to 10 minutes. The
base's views are those that ``make handoff`` wrote and read back earlier
on 2026-12-28 (07:38 to 07:53 UTC) on the same final DEF of layout run 16
(715c1eb5). ``lanes8-handoff`` found the derivative's views, written and
read back earlier that day on layout run 19 (ae1f3f2d), up to date and
made none of them again. The hand-off scripts did not change in between.
The sums of the GDS, netlist and SPEF in each of the six manifests are
those of the files of its layout run.

All 12 reads of every configuration passed, the model read and the
netlist read of both modes at the three corners, each with 217 signal
pins in the LEF and in every model::

   func slow: pass
     read back: 217 LEF signal pins, 217 Liberty pins
     read back: model func slow, 44 commands read, 10 inside the block, 0 unread, 0 ports unconstrained
     read back: netlist func slow, 54 commands read, 0 unread, 0 ports unconstrained
     read back: netlist port slack is within 2 ps of the project's constraints; model port slack:

The lines above are the speed grade's. Every functional read gives the
same counts, and every shift read two commands more. The netlist reads matched the project's constraints to
within 2 ps everywhere. The base, the ECO revision and ECO C deliver one
abstract, with the SHA-256 prefix fa204a17 in all three manifests, and
ECO D delivers the speed grade's (40005146). The grade's abstract has ECO
C's size, pins and obstructions, and differs from it only in the antenna
figures of 138 pins.

The worst port slack of the model reads over both modes and the three
corners is given below in ns, with the mean ``clk`` arrival at the
registers that the delivered SDC headers state. The worst hold slack is
the same in both modes.

.. table:: Hand-off run 4, worst model port slack and delivered ``clk`` arrival

   ==============  ======  ===========================  ==================  =======================
   Configuration   Layout  Worst setup                  Worst hold          Mean ``clk`` arrival,
                   run                                                      slow, typ, fast
   ==============  ======  ===========================  ==================  =======================
   base            16      1.925, results, func slow    0.137, APB, fast    1.315, 0.869, 0.607
   ECO revision    17      1.920, results, func slow    0.137, APB, fast    1.315, 0.869, 0.607
   ECO C           18      1.921, results, func slow    0.137, APB, fast    1.316, 0.869, 0.607
   eight lanes     19      1.750, results, func slow    0.135, APB, fast    1.366, 0.881, 0.602
   speed grade     20      0.780, results, func slow    0.134, APB, fast    1.650, 1.070, 0.741
   ECO D           21      0.780, results, func slow    0.134, APB, fast    1.650, 1.070, 0.741
   ==============  ======  ===========================  ==================  =======================

Against hand-off run 1, the base's mean ``clk`` arrival at the slow
corner is 0.191 ns earlier (1.315 against 1.506 ns), its worst setup
slack 0.057 ns larger and its worst hold slack 2 ps smaller. The speed
grade's arrival is 0.334 ns later than ECO C's at the slow corner,
because layout run 20 puts four buffers in front of the register tree's
root to give the 1024x64 SRAMs their lead.

The reset bounds are judged on the netlist read, as in section 5. The
base gives 4.075, 4.429 and 4.620 ns in ``func`` and 2.221, 5.092 and
6.790 ns in ``shift`` at the slow, typical and fast corners. The ECO
revision and ECO C give the same in ``func`` and 2.181 ns in ``shift`` at
the slow corner, the derivative 3.583 ns and the speed grade and ECO D
3.644 ns. Every bound is met, but the base's ``shift`` slack at the slow
corner is 4.101 ns smaller than the 6.322 ns of hand-off run 1, and the
cause was not traced.

The drop-in comparison of the grade with ECO C passed on these layouts
beside this run::

   PASS  dropin  die 2872.32 x 1924.02 um, 217 signal pins, 2 supply pins, 3610 feed points, LEF 219 pins, equal to the reference; antenna figures differ on 138 pins

No chip-level flow has read the views. The points
of section 6 hold for every configuration.

10. Hand-off run 5, core reset at clk edges
===========================================

Hand-off run 5 delivers the layouts of the RTL whose core reset is asserted
at ``clk`` edges (Core reset at clk edges, layout runs 22 to 27). It ran
``make handoff``, ``make eco-handoff``, ``make eco-c-handoff``, ``make
lanes8-handoff``, ``make fast-handoff`` and ``make fast-eco-handoff`` with
``THREADS=3``, one target after the other, on the layouts of commit
4d256cd. The working tree's HEAD was 499aaec at the start and 3c5ef09 from
ECO C's target on. Neither commit changes the flow, the constraints or the
hand-off scripts of 4d256cd. Every target wrote its 16 views and manifest
anew, in the times below.

.. table:: Targets of hand-off run 5

   ==============  ======  ===========  ==============================
   Configuration   Layout  Final DEF    Time (s)
                   run
   ==============  ======  ===========  ==============================
   base            22      1a70ead9     646
   ECO revision    23      c4f1fa84     602
   ECO C           24      2a19a32a     597
   eight lanes     25      cf319a4c     656
   speed grade     26      6262dcbc     525
   ECO D           27      beb80b8a     484
   ==============  ======  ===========  ==============================

The sums of the GDS, netlist and SPEF in each manifest are those of the
files of its layout run, and every file in the six folders matches its
manifest. All 12 reads of every configuration passed, with 217 signal pins
in the LEF and in every model. The base's reads at the slow corner gave::

   func slow: pass
     read back: 217 LEF signal pins, 217 Liberty pins
     read back: model func slow, 44 commands read, 10 inside the block, 0 unread, 0 ports unconstrained
     read back: netlist func slow, 54 commands read, 0 unread, 0 ports unconstrained
     read back: netlist port slack is within 2 ps of the project's constraints; model port slack:
   shift slow: pass
     read back: 217 LEF signal pins, 217 Liberty pins
     read back: model shift slow, 46 commands read, 10 inside the block, 0 unread, 0 ports unconstrained
     read back: netlist shift slow, 56 commands read, 0 unread, 0 ports unconstrained

Every configuration gives the same counts. The base, the ECO revision and
ECO C deliver one abstract, with the SHA-256 prefix 3cfcad18 in all three
manifests. The derivative's is e977a3de. The speed grade and ECO D deliver
f9ba368a, and ECO D's target compared the two files::

   PASS  lef  build/fast_eco/handoff/kirkwall_auth.lef equals build/fast/handoff/kirkwall_auth.lef, 3016 lines

The drop-in comparison of the grade with ECO C passed on these layouts and
abstracts beside this run. The antenna figures now differ on 106 pins, against 138 in
hand-off run 4::

   PASS  dropin  die 2872.32 x 1924.02 um, 217 signal pins, 2 supply pins, 3610 feed points, LEF 219 pins, equal to the reference; antenna figures differ on 106 pins

The worst port slack of the model reads over both modes and the three
corners is given below in ns, with the mean ``clk`` arrival at the
registers that the delivered SDC headers state. The worst setup slack is
on the results in ``func`` at the slow corner and the worst hold slack on
APB at the fast corner, in both modes, in every configuration.

.. table:: Hand-off run 5, worst model port slack and delivered ``clk`` arrival

   ==============  ======  ============  ===========  =======================
   Configuration   Layout  Worst setup   Worst hold   Mean ``clk`` arrival,
                   run                                slow, typ, fast
   ==============  ======  ============  ===========  =======================
   base            22      2.024         0.133        1.324, 0.856, 0.583
   ECO revision    23      1.995         0.133        1.324, 0.856, 0.583
   ECO C           24      1.994         0.133        1.325, 0.857, 0.583
   eight lanes     25      1.964         0.134        1.483, 0.973, 0.670
   speed grade     26      0.736         0.132        1.616, 1.062, 0.742
   ECO D           27      0.736         0.132        1.616, 1.062, 0.742
   ==============  ======  ============  ===========  =======================

Against hand-off run 4, the six-lane revisions' arrival is 9 ps later at
the slow corner and 12 to 24 ps earlier at the other two, and their worst
setup slack is 0.073 to 0.099 ns larger. The derivative's arrival is
0.117 ns later at the slow corner (1.483 against 1.366 ns), and its worst
setup slack 0.214 ns larger. The speed grade's arrival is 0.034 ns earlier
(1.616 against 1.650 ns) and its worst setup slack 0.044 ns smaller. Its
clock tree put two buffers in front of the register tree's root, where
layout run 20 had four, so the grade now reads 0.291 ns later than ECO C
at the slow corner. The worst hold slack fell by 1 to 4 ps in every
configuration.

The reset bounds are judged on the netlist read, as in section 5. Their
slack is given below in ns.

.. table:: Hand-off run 5, reset bound slack on the netlist (ns)

   ==============  =====================  =====================
   Configuration   ``func``, slow, typ,   ``shift``, slow, typ,
                   fast                   fast
   ==============  =====================  =====================
   base            4.095, 4.419, 4.607    3.014, 5.582, 7.059
   ECO revision    4.082, 4.412, 4.602    2.993, 5.569, 7.051
   ECO C           4.076, 4.410, 4.600    2.987, 5.565, 7.049
   eight lanes     3.424, 3.985, 4.313    3.897, 6.145, 7.420
   speed grade     4.355, 4.603, 4.737    4.063, 6.288, 7.564
   ECO D           4.355, 4.603, 4.737    4.063, 6.288, 7.564
   ==============  =====================  =====================

Every bound is met. The base's ``shift`` slack at the slow corner is
0.793 ns larger than in hand-off run 4 (3.014 against 2.221 ns) but still
3.308 ns below that of hand-off run 1, and the cause was not traced.

No chip-level flow has read the views, and the points of section 6 hold
for every configuration.
