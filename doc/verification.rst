.. ===========================================================================
.. verification.rst  Benches, runs, coverage and surviving mutants
.. ===========================================================================

============================
Kirkwall-AUTH verification
============================

1. Top-level testbench
======================

The self-checking testbench ``tb/kirkwall_auth_tb.sv`` was written from the
specification and the interface, without the RTL units' internals. It
drives the ports only and compares every result with the reference model
``model/kirkwall.py``, whose expected values stand in ``tests/cases/``
together with the stimulus, all written by ``model/make_cases.py``. The
model's AES and P-256 parts are checked against published vectors (FIPS
197, Advanced Encryption Standard, appendices B and C.1; RFC 6979,
Deterministic Usage of DSA and ECDSA, appendix A.2.5).

The runs below are selected by ``+test=NAME``. The sign-off command runs all
of them in Verilator, on the RTL and on both netlists.

.. table:: Bench runs

   ==================  ============================================================
   Run                 Content
   ==================  ============================================================
   ``workload``        capture at the front end's pacing (one sample per 25 cycles
                       with five-cycle pulses at 9.775 ns, per 30 with six-cycle
                       pulses at 8.145 ns), a valid message, verify, markers, one
                       pass, every result checked, the figures for the goals and
                       the power window
   ``errors``          r and s at 0, n and n+1, a replayed r with s = 0, short and
                       long messages, ``NO_SNAPSHOT``, one-cycle sample pulses
   ``fail_then_pass``  a failed signature, a new capture and a valid message, with
                       a second message, key and digest writes during the verify
                       and the pass, ``res_ready`` back-pressure, ``msg_valid`` gaps
   ``capture``         capture requests while held, a first word in the cycle a
                       capture completes, ``CAPTURE_FIRST`` and ``SAMPLE_COUNT``
   ``registers``       register map, access kinds, refused addresses, interrupt
   ``resets``          each reset alone in mid-traffic at its minimum length, both
                       together, in each phase of an APB transfer
   ``high_x``          a valid signature whose x lies between n and p, a digest
                       above n, a sum at infinity
   ``reset_access``    an access in the first cycle after each reset ends, and 29
                       writes across the bridge's view of a core release
   ==================  ============================================================

The bench takes its lane count from the define ``KW_LANES``, 6 unless the
design description sets it. The eight-lane derivative's sets 8, and the
sign-off command then runs every run above on the derivative's RTL and
netlists. The workload reads the lane count back from ``ID`` and prints it
as ``FIGURE lanes``, and it checks the exact latency outside the verify and
the pass at six lanes (44 cycles) and at eight (48). Every other valid
message with ``res_ready`` high is held to the rule of the specification,
section 6 (44 or 45 cycles at six lanes, 48 at eight). Each check was seen to
fail once on a bad input. The bench built for eight lanes against the
six-lane RTL stopped at the first ``ID`` read (expected 0x4B410108, seen
0x4B410106), and a fixed part of 46 cycles at eight lanes stopped the
workload (``auth latency 529434, expected VERIFY_CYCLES 508926 +
PASS_CYCLES 20460 + 46``).

``tests/lanes/kirkwall_lanes_tb.sv`` reuses the bench's tasks and runs the
workload at eight and nine lanes with ``res_ready`` toggling at random.
``tests/lanes/kirkwall_phases_tb.sv`` runs the workload's message at each
phase of the replica port, and ``tests/lanes/kirkwall_handshake_tb.sv``
sweeps digest writes around a message's last word (section 7).

2. Unit benches
===============

Each unit has a self-checking Verilator bench in ``tests/units/``, run by
``make`` there, which also shows the bench failing once on a wrong
expectation. The lane bench compares full passes with an independent model,
the verifier bench runs published and constructed signatures, and the
control benches cover every handshake phase of the APB bridge under each
reset.

``make units`` runs every unit bench with its build in ``build/units``, and
``make eco-units`` runs the ECO revision's patched copies against the
patched RTL in ``build/eco/src``. CI runs both after the ECO bench. Each
target prints a PASS or FAIL line for every bench and fails when a bench
fails or prints no verdict line, after the other benches have run. The
table below gives each bench's time at four threads from an empty build
folder and the survivors of section 3 that only it catches. The verifier
folder's time, with the multiplier bench, is the base's, since the ECO
patch leaves that folder and the RTL it reads unchanged.

.. table:: Unit bench times and the survivors they catch

   ============  ========  =======  ===========================================
   Bench         Base (s)  ECO (s)  Survivors caught
   ============  ========  =======  ===========================================
   control       43        45       ``expand_ok`` (three mutants), ``sig_we``
   expander      49        40
   lane          11        11       ``rep_req`` raised at ``prepare``
   marker_gen    9         8        ``kw_marker_gen.sv:68``
   reset         66        66
   results       17        20
   snapshot      16        18
   verifier      28        28       ``kw_mont_mul.sv`` ``d_memory`` load
   wrappers      6         7        ``kw_sram_256x32.sv`` read enable
   total         245       243
   ============  ========  =======  ===========================================

2.1 Core reset bench
--------------------

The reset bench (``tests/units/reset``) runs the whole block at six lanes
with the kit's SRAM models and asserts the core reset 50 times. In 30 runs
an access of one of the nine SRAMs is registered at its pins when
``rst_n`` falls: Legendre reads and writes and digest writes over APB,
words of a message on the message port, a write of each snapshot SRAM in a
capture, a write of each replica SRAM and a Legendre read in an expansion,
a VA write and a VB read in a verify, and a read of each replica and
snapshot SRAM in a pass. In 20 more runs the access is still at the
inputs of its request register: five each of a Legendre write and a root
key write over APB, a replica write in an expansion and a product write to
VA in a verify. ``rst_n`` falls 0.5 to 9.3 ns after a ``clk`` edge, in five
steps across the period, and stays low for 100 to 118.6 ns.

The bench checks the following:

- ``A_MEN``, ``A_WEN``, ``A_REN`` and ``A_ADDR`` of every SRAM change only
  at ``clk`` edges, from the fall of ``rst_n`` to six edges after its rise,
  and every enable is low at the end of the reset;
- no input of the three request registers (``d`` and ``enable``), no next
  value of the verifier's write-data flops or of the code expander's
  address and write-data flops, and neither clock gate enable in front of
  them changes between the fall of ``rst_n`` and the next ``clk`` edge (23
  signals, each seen to change during the bench);
- the root key in VA and the Legendre sequence are intact after every
  reset, and a key or Legendre word that a reset cuts reads its old or its
  new value;
- the workload's message authenticates after the resets, with every result
  as expected.

It has no wrong-expectation run. On the RTL before the core reset was
clocked, every run fails on the input check, because the clear reached the
request logic the moment ``rst_n`` fell:

.. code-block:: text

   66797.963 ns  u_code_expander.u_request.enable changes 0.000 ns after rst_n falls, before the next clk edge
   FAIL  run 17, u_sram_va root key write over APB at the request input, rst_n low 4.89 ns ...: 10 request inputs change before the next clk edge: u_verifier.u_request.d u_verifier.u_request.enable u_verifier.u_clock_gate.enable u_verifier.va_wdata next ...
   BENCH FAIL

The pin and contents checks pass on that RTL, because in a simulation
without delays the whole clear lands at once and the SRAM model takes its
pins only at ``clk`` edges. The input check is the one that finds the
fault. On RTL whose request flops are cleared asynchronously the pin check
fails for all nine SRAMs as well. With the clocked core reset of the
specification, section 7.2, every check passes, in the unit run of every
configuration.

A gate-level sweep (``tests/units/reset/gate``, outside the unit run and
CI) shows the same fault with cell delays. It synthesizes the verifier
alone at 9.775 ns on the slow library, writes the cells' slow-corner delays
to SDF with OpenSTA (no wires, ideal clocks), loads the key, digest, r and
s and starts a verify, and lets ``rst_n`` fall in 10 ps steps from 2.0 ns
before the edge that registers the first product write to VA (slot 11,
word 0) to 0.1 ns after it. The results are in the run records (core reset
at clk edges).

3. Coverage and mutants
=======================

All runs together reach 99.0% of lines and 99.1% of branches. The bench
catches 26 of 30 drawn mutants and 18 of 20 in control logic. These
figures come from the sign-off command's function checks on the frozen RTL
(runs/rtl_freeze.rst).

Eight mutants survived the first drawing, and the draw on the RTL with
the SRAM request registers left one more (``kw_mont_mul.sv:112``). Each now
has a better test, and
``tests/survivors/survivors.py`` applies each of them to a copy of the RTL
and runs that test, which must fail on the mutant and pass without it.

.. table:: Survivors and the tests that answer them

   =====================================  =====================================  ========================================
   Mutant                                 Why the first bench missed it          Test that catches it
   =====================================  =====================================  ========================================
   ``kw_control.sv``, ``expand_ok``       the verify (at least 418,000 cycles)   sequencer unit bench, whose verify and
   never cleared, set at once, or not     always outlasts the expansion (about   expansion take random lengths, so the
   waited for (three mutants)             81,000 cycles at six lanes)            expansion often ends last
   ``kw_msg_rx.sv``, ``sig_we`` on        the extra writes land in signature     message receiver unit bench, which
   every word                             slots that the later r and s words     checks the write enable on every word
                                          overwrite
   ``kw_lane.sv``, ``rep_req`` raised     the lane fetches its first replica     lane unit bench, which checks that each
   at ``prepare``                         word a cycle early, and the pass       lane is ready 13 cycles after prepare
                                          waits for the slowest lane anyway      with a fixed acknowledge, and the
                                                                                 workload's exact latency, when every
                                                                                 lane has the mutant
   ``kw_sram_256x32.sv``, read enable     a write-through read changes read      wrapper unit bench, which checks that
   during writes                          data that the verifier ignores         read data holds through writes
   ``kw_control.sv``, ``capture_abort``   needs a capture request accepted in    capture run, which sweeps the first
   missed in the cycle of a capture       the exact cycle of a first message     word over 31 cycles around the
   start                                  word                                   request's acceptance
   ``kw_verifier.sv``, ``product``        ``MODMUL_CYCLES`` was only held        every verify, which checks
   inverted                               within the verify                      ``MODMUL_CYCLES`` exactly against the
                                                                                 model's count
   ``kw_mont_mul.sv``, ``d_memory``       the verifier holds ``d_memory`` from   multiplier unit bench, which changes the
   taken in every cycle but the start     start to done, and the register        command in every cycle after start and
                                          ends with the same value               checks the memory, slot and data of
                                                                                 every result word
   =====================================  =====================================  ========================================

The draw on the RTL with the clocked core reset left
``kw_core_reset.sv:19`` (``stage1`` stuck at 1), which releases the port
reset and the core's reset one edge early and shows at no port that the
testbench watches, since its checks start after its settling cycles. The
ports bench ``tests/ports/tb_reset_ports.sv``, an extra bench of every
sign-off configuration, releases ``rst_n`` at three places in the cycle
at both periods and checks that ``msg_ready`` rises exactly at the fifth
``clk`` edge after the rise and that ``msg_ready`` and ``res_valid`` fall
as soon as ``rst_n`` falls. It catches the mutant, and with it the base's
mutant check passes (26 of 30). ``survivors.py`` runs it as well.

The ECO revision's draw also left ``kw_marker_gen.sv:68`` (``!req`` stuck at
1 in ``done``), which the base run had set aside by rule. The marker
generator's unit bench catches it with a restart in the block's last step,
and ``survivors.py`` runs it too.

The three ``expand_ok`` mutants and the ``sig_we`` mutant change no port of
the block as built, nor does the ``rep_req`` mutant in a single lane. The expansion ends more than 300,000 cycles before any
verify does, and the signature slots are always written again before the
verifier reads them. The unit benches catch them, and they would show at
the ports in a block whose verify were shorter than its expansion.

4. ECO revision
===============

The ECO revision's bench is the same bench with the patch of ``eco/``
applied (``make eco-source`` writes it to ``build/eco/src``). It reads its
expected values from ``tests/cases_eco/``, which ``model/make_cases.py``
writes with the ECO A rule beside the base cases. The sign-off command runs
it through ``eco/design.json``.

.. table:: Checks added for the ECO revision

   ==================  ============================================================
   Run                 Added checks
   ==================  ============================================================
   ``workload``        every lane's sums by the ECO A rule
   ``high_x``          the ``edges`` case: marked chips at the first and last
                       snapshot chips and at guard chips 0, 10,231 and 10,232, at
                       both ends of the code Doppler range; an overrun request
                       during a message on a held snapshot, and then a second
                       capture and the workload's message over the
                       ``doppler_top`` case (below)
   ``registers``       ``ID`` revision 0x02, ``IRQ_ENABLE[2]``, the overrun flag
                       set, set again, cleared by writing 1, and ``irq`` from it
   ``capture``         no flag for a request while a capture runs; the flag for a
                       request while held
   ``fail_then_pass``  the flag for requests during a verify and a pass, none for
                       a request during a message without a snapshot
   ``errors``          requests swept over the release of twelve messages: each
                       either starts a capture or sets the flag, never both
   ``resets``          the flag and its enable kept through an APB reset and
                       cleared by a core reset
   ==================  ============================================================

The lane bench at nine lanes runs the ``edges`` case and then the
``doppler_top`` case, and the lane and register unit benches follow the ECO
rules. The code expander unit bench reads an ECO case of its own,
``tests/cases_eco/expander.hex``, written with guard chip 10,233 by the ECO
revision's ``make_case.py``. In it lanes 2 and 5 (phi = 5,438 and 10,228)
take a marker block for chip 10,233 alone, and lanes 2, 5 and 7 have that
chip marked. Each check added with the first ECO patch was seen to fail on
a wrong expectation. One point cannot be reached from the ports: a set and
a clear of the overrun flag in one cycle, since both need an APB write. The
value of guard chip 10,233 never reaches the sums either, because no sample
sits on it, so only the code expander unit bench checks it.

The ``doppler_top`` case holds nine lanes at the upper code Doppler limit
whose last samples sit in guard chip 10,232, unmarked between an unmarked
chip 10,231 and a marked chip 10,233. By the ECO A rule those samples add to
neither sum, which needs chip 10,233 written (specification, sections 4.6
and 4.7). Lanes 1, 4 and 8 have phi + 2 a multiple of 32 and lane 2 has
phi = 10,228, so their chip 10,233 needs a block of its own. Lanes 2 and 3
take it from period m + 2.

The case was added before the code expander was changed. Its first runs,
``tb/run.sh high_x lanes9``, took the ECO RTL of commit 9adfa7c, which
writes chip 10,233 as zero, with the bench that adds the second pass and
the cases of commit dfa2fc0. Both fail at the first result of the second
pass, after a clean ``edges`` pass:

.. code-block:: text

   high_x           7.1      BENCH FAIL
   lanes9           11.4     BENCH FAIL
   11982454.0 ns  MISMATCH  result 0 data (lane 5, marked 0): expected fffffec00000b6f0, seen fffffeb90000b6f9
   12051309.1 ns  MISMATCH  result 0 data (lane 8, marked 0): expected 000007280000b486, seen 0000072c0000b48e

With the simulator's error limit raised, the same runs show every lane's
unmarked result wrong and every marked result right. Each seen sum equals
the model's ECO A sum over a replica whose chip 10,233 is zero, as the
table shows for the ``lanes9`` run (``high_x`` gives lanes 0 to 5 alike).

.. table:: Unmarked sums (I, Q) of the doppler_top case, first run

   ====  ======  ==========  =========  ==================  ==================
   Lane  phi     CODE_FRAC   Samples    Expected            Seen, chip 10,233
                             in 10,232                      zero
   ====  ======  ==========  =========  ==================  ==================
   0     5,808   0xFFFFFFFF  4          (46679, 171)        (46683, 173)
   1     1,406   0xFFFFFFFF  4          (46453, 1517)       (46457, 1515)
   2     10,228  0xFFFFFFF0  4          (43472, -20636)     (43468, -20634)
   3     10,229  0xFFFFFF00  4          (48734, -924)       (48742, -930)
   4     7,326   0xFFFFFFFE  4          (47400, -756)       (47396, -758)
   5     736     0xC0000000  3          (46832, -320)       (46841, -327)
   6     10,227  0xF0000000  3          (48877, -2315)      (48888, -2312)
   7     0       0x40000000  1          (48425, -885)       (48432, -886)
   8     8,158   0x80000000  2          (46214, 1832)       (46222, 1836)
   ====  ======  ==========  =========  ==================  ==================

The code expander unit bench with its ECO case (``make case bench``) fails
on the same RTL. The model's case matches the committed file, and the bench
reports the missing block requests and the missing chip in word 319:

.. code-block:: text

   FAIL 109659600: lane 2: 321 marker requests, expected 322
   FAIL 109659600: lane 5: 321 marker requests, expected 322
   FAIL 111807600: lane 2 word 319: got 0000455146020076, expected 0008455146020076
   expander: 4 passed, 5 failed

The second pass lengthens the ``high_x`` run by one verify, from about 5 s
to about 8 s of run time on the build machine.

With the code expander of commit 7057c5f, which writes chip 10,233 and
requests its block, the same runs pass, and so do the ECO unit benches of
the lane (58 runs), the control units, the code expander (9 lanes) and the
marker generator:

.. code-block:: text

   high_x           10.6     BENCH PASS
   lanes9           10.4     BENCH PASS
   expander: 9 passed, 0 failed
   lane: 58 passed, 0 failed

The ECO sign-off's bench check then runs all twelve bench runs on the
patched RTL and netlists (Sign-off runs, section 4).

5. ECO C
========

ECO C's bench is the ECO revision's bench with the second patch of
``eco/`` applied after the first (``make eco-c-source`` writes it to
``build/eco_c/src``). It reads the ECO revision's cases and the overlay
cases of ``tests/cases_eco_c/``, which ``model/make_cases.py`` writes with
the rule of ECO C (specification, section 4.6). The sign-off command runs it
through ``eco_c/design.json`` with one more run, ``overlay``.

.. table:: Checks added for ECO C

   ==================  ============================================================
   Run                 Added checks
   ==================  ============================================================
   ``overlay``         the ``overlay_zero`` case (``PRN[9]`` = 0) and then the
                       ``overlay`` case, every lane's sums exactly; ``PRN`` writes
                       with bit 9 during the message refused with ``pslverr`` and
                       bit 9 unchanged; bits 9 to 0 of ``PRN`` read back in every
                       lane for two patterns; every ``PRN`` read as 0 after a core
                       reset; ``ID`` revision 0x03, checked last
   ``registers``       ``PRN`` reads back 0x3FF
   all runs            a refused ``PRN`` write during processing carries bits 8
                       and 9
   ==================  ============================================================

The ``overlay`` case holds nine lanes. Lanes 0 to 3 have phi = 10,229 at
the upper code Doppler limit with ``PRN[9]`` set, so that their last one to
four samples sit in guard chip 10,232, which lies in period m + 2 and takes
the sign of bit 8 xor bit 9. Chip 10,232 is unmarked between unmarked
neighbours (lanes 0 and 2) or marked (lanes 1 and 3), so both sums are
reached. Lanes 4 to 8 must keep the ECO revision's sums: phi = 10,228,
where only guard chip 10,233 lies in period m + 2; bits 8 and 9 at 0;
phi = 10,227; the lower code Doppler limit; and bit 9 clear with bit 8
set. ``overlay_zero`` holds the same lanes with bit 9 at 0, whose sums the
model checks against the ECO revision's rule before it writes them. The
nine-lane bench runs the ``overlay`` case over all nine lanes. The sums of
lanes 0 to 3 differ from the ECO revision's by a few units only, since no
more than four samples change sign, so the bench compares them exactly.

The ``overlay`` run was first run on the ECO revision's RTL (release 1.1,
``eco/kirkwall_auth_eco.patch`` alone) with ECO C's bench of commit
54308b9 (``tb/run.sh overlay``). ``overlay_zero`` passes there, and the run
fails at the first wrong result of the ``overlay`` pass:

.. code-block:: text

   6058557.1 ns  case overlay_zero: 529429 cycles from the last word to the last result
   12046920.2 ns  MISMATCH  result 2 data (lane 2, marked 0): expected ffffad6700009ec5, seen ffffad6b00009ebd
   BENCH FAIL

With the simulator's error limit raised, the same run shows exactly the
four results that the model changes wrong (lane 2 unmarked, lane 1 marked,
lane 3 marked, lane 0 unmarked), every other result right, then bit 9
missing from the ``PRN`` read-back of every lane where it was written, and
``ID`` 0x4B410206 where 0x4B410306 is expected. On ECO C's RTL every run
of the bench passes, ``overlay`` in 7.9 s.

The code expander unit bench reads ECO C's case,
``tests/cases_eco_c/expander.hex``, which the patched ``make_case.py``
writes in three rounds of lane settings. Round 0 holds the ECO case's nine
lanes with bit 9 set on lanes where no chip lies in period m + 2. Rounds 1
and 2 cover phi = 10,227, 10,228 and 10,229 with each of the four values of
bits 8 and 9 in lanes 0 to 5, so that runs at six, eight and nine lanes all
see every combination, and every replica word is compared exactly,
chip 10,233 included. It is the only check of guard chip 10,233's value,
which no sample reaches. The register unit benches check bit 9's write,
read-back, reset and refused write for every lane, and that
``exp_late_flip`` follows ``exp_lane``.

Each check added for ECO C was seen to fail on a bad input: a wrong
expected replica word, the ECO revision's committed expander case, bit 9
ignored, bit 9 applied to period m + 1 as well, bit 9 loaded for lane 0
only, bit 9 not stored, ``exp_late_flip`` from the wrong lane, bit 9
written during processing despite ``pslverr``, no ``pslverr`` on such a
write, bit 9 reset to 1, ``ID`` revision 0x02, and bit 9 forced to 1
(``overlay_zero`` fails).

The bench stops at its first error unless the simulator's error limit is
raised, so a normal run shows one failure. ``make eco-c-units`` runs every
unit bench on ECO C's sources.

ECO C's recorded sign-off of release 1.2 reached 99.0% of lines and 99.1%
of branches, and its bench caught 26 of 30 drawn mutants and 18 of 20 in
control logic. The six survivors are mutants of the base's first drawing
(section 3), each caught by its unit bench, and none lies in ECO C's logic.

6. Own sign-off scripts
=======================

``make own-checks`` runs the scripts in ``signoff/checks/``: a scan shift
through every chain of the final netlist, a four-state run in which no
control output is unknown after reset, insertion delay, skew and SRAM
clock lead over every sink at each corner and mode, clock-path slew,
utilization and outline, the TopMetal2 checks, and a timing run of the
core reset through clear pins (``reset_clear.tcl``) with the timer's preset
and clear arcs enabled. That run checks that no SRAM input pin is driven by
a flop that the core's reset clears, that the clear reaches no request,
write-data or address input and no clock gate enable in front of an SRAM
before the edge that asserts it has taken it, and that the port reset
reaches only ``msg_ready``, ``res_valid``, ``stage3``, the bridge's pclk
half and scan data pins. ``make own-faults`` shows each of them failing on
a generated bad input, the reset run on a netlist with one VA request flop
cleared by the core reset and on one with the message receiver's internal
ready on the port reset. One flat level needs
no flat timing across a hierarchy. ``make eco-own-checks`` runs the same
scripts on the ECO layout, and ``make eco-c-own-checks`` on ECO C's.

7. 122.76 MHz speed grade
=========================

7.1 First run
-------------

The speed grade's bench is ECO C's bench, run with the design description's
``clk`` period at 8.145 ns (``fast/design.json``). It was first run that way,
with ECO C's bench and cases unchanged, through the sign-off command's
lock, design and bench groups. Twelve of the 13 runs passed, and the
workload stopped at its exact latency check:

.. code-block:: text

   MISMATCH  auth latency 529431, expected VERIFY_CYCLES 508926 + PASS_CYCLES 20460 + 44

The base revision's bench failed the same way at 8.145 ns.

7.2 Cause
---------

Probes on the sequencer and the replica port, in a copy of the bench, gave
the same verify and pass lengths at both periods, but the lanes became
ready 16 cycles after the prepare at 9.775 ns and 17 at 8.145 ns. Every lane
already had a replica request pending when the prepare came.

The bench asserted both resets at time zero. The core's reset synchronizer
starts low in simulation, so the core reset never fell, and registers with
an asynchronous reset behind a clock gate that stayed stopped during the
reset kept their start values. The lanes' word pointers started at 0
instead of resting at 320, so each lane raised a request at its first
settings write. The code expander, whose clock runs while any request is
pending, then served these requests over and over from the settings writes
until the pass, about 1.5 million cycles. Its slot counter therefore stood
at a phase set by when the settings writes crossed from ``pclk``, which
moves with the clock period, and at 8.145 ns the lanes' first requests met
the idle third slot.

In silicon the asynchronous reset acts on its level and clears these
registers, so the design is not at fault. The fault was the bench's and
touched every configuration: in each earlier run on the RTL, the code
expander and the replica SRAMs were clocked from the lane settings to the
pass. The results and the sign-off's power window (the pass) were not
affected. The sign-off's gate-level runs start from random and all-ones
states, in which the synchronizer can start high, so that the reset falls.

The specification's exact figure of 44 cycles also left out a real
dependence. With the reset fixed, one, two or three extra Legendre reads
before the workload's message (each runs the code expander for four
cycles) gave 44, 45 and 44 cycles at six lanes, and 48 at eight, at both
periods. The specification now gives the fixed part for each phase of the
replica port (section 6), and the review of the speed grade's plan checked
the rest (design review, section 6).

7.3 Changes
-----------

The bench changes are listed below. Each also runs in the ECO revision's
and ECO C's benches, through the patches.

.. table:: Bench changes for both grades

   ==========================  ============================================================
   Change                      Content
   ==========================  ============================================================
   resets                      both asserted after three ``clk`` and two ``pclk`` edges, so
                               that every synchronizer has released once, and released at
                               the same times as before
   front-end pacing            the sustained capture's pulses are one front-end cycle wide
                               in every fifth front-end cycle, rounded from the period:
                               five and 20 cycles at 9.775 ns, six and 24 at 8.145 ns
   fixed-part rule             every valid message with ``res_ready`` high has a fixed part
                               of 44 or 45 cycles at six lanes and 48 at eight; the
                               workload exactly 44 or 48
   ``phases6``, ``phases8``    ``tests/lanes/kirkwall_phases_tb.sv``: the workload's message
                               three times, each after fresh resets, with 0, 1 and 2 extra
                               Legendre reads; at six lanes the first gives 44 and exactly
                               one of the three gives 45, at eight each gives 48
   ``reset_access``            29 writes started 5 ns apart from 0 to 140 ns after
                               ``rst_n`` rises: refused with no effect if sampled below
                               60 ns, completed from 100 ns, either in between with the
                               effect matching ``pslverr``
   ``handshake6``              ``tests/lanes/kirkwall_handshake_tb.sv``: 13 messages, each
                               with a wrong digest word written 0 to 12 cycles ahead of its
                               last word; a write refused with ``pslverr`` leaves the
                               message valid and its results exact, an accepted one fails
                               the signature, and both outcomes must occur
   ==========================  ============================================================

``make latency-phases`` runs ``phases6``, ``phases8`` and ``handshake6`` on
the frozen RTL, and ``make eco-c-latency-phases`` runs ``phases6`` and
``handshake6`` on ECO C's, each at 9.775 and 8.145 ns. They stay out of the
sign-off runs, whose 40 s budget their many verifies would break, and CI
runs ECO C's.

The patches in ``eco/`` were refreshed for the moved context. Only line
numbers and context lines changed, and the patched RTL stays byte-identical:
the SHA-256 of the concatenated ``rtl/*.sv`` and ``rtl/*.svh`` files is
85ff3a1d...aaefbaf4 for the ECO revision and 56196332...681478b8 for ECO C,
before and after.

7.4 Runs after the change
-------------------------

Each configuration's bench was run through the sign-off command's lock,
design and bench groups on commit a123877. The four released
configurations gave every bench figure of their release 1.2 records, and
the speed grade the same cycle figures at 8.145 ns.

.. table:: Bench runs after the change

   =====================  ==========  ======  ================  =================
   Configuration          Period      Runs    Last word to      Fixed part
                          (ns)        passed  last result       (cycles)
   =====================  ==========  ======  ================  =================
   base                   9.775       12/12   529,430           44
   ECO revision           9.775       12/12   529,430           44
   ECO C                  9.775       13/13   529,430           44
   eight-lane derivative  9.775       12/12   529,434           48
   speed grade            8.145       13/13   529,430           44
   =====================  ==========  ======  ================  =================

The layouts do not read the bench, and the patched RTL is unchanged, so no
layout stage saw a new input. A fresh clone of commit ce7003f with an empty
build folder rebuilt the four released layouts (``make gds eco-gds
eco-c-gds`` and ``make lanes8``, four threads each) to the final DEFs of
layout runs 5, 7, 9 and 8 (SHA-256 prefixes 3c40032e, b2cb177c, 56b33616
and 880fd6ba), and the clone's checkout stayed clean.

The fixed part at each phase of the replica port came out as follows, the
same at both periods.

.. table:: Fixed part by extra Legendre reads (cycles)

   ==================================  ======  ======  ======
   Run                                 0       1       2
   ==================================  ======  ======  ======
   ``phases6``, frozen RTL             44      44      45
   ``phases8``, frozen RTL             48      48      48
   ``phases6``, ECO C's RTL            44      44      45
   ==================================  ======  ======  ======

``handshake6`` saw both outcomes at both periods, on the frozen RTL and on
ECO C's: two of the 13 writes refused and 11 accepted at 9.775 ns, four
refused and nine accepted at 8.145 ns, every refused write with its message
valid and its results exact, every accepted one with the signature failed.
Because each write starts at another ``pclk`` phase, the outcomes do not
change at one step only.

7.5 Checks seen to fail
-----------------------

Each added check was seen to fail on a design made to break it, in a copy
of the sources:

- The workload's exact check failed in the first run above, at 8.145 ns
  with the old reset.
- The rule on every message failed on RTL whose sequencer reads the lanes'
  ready flag a cycle late and flushes a cycle longer:
  ``workload: 46 cycles outside the verify and the pass with 6 lanes``.
- ``phases6`` failed on RTL whose replica port skips the idle third slot at
  six lanes, so that every phase gives 44: ``0 of the three phases give
  45``.
- ``handshake6`` failed on a register block that performs digest writes
  during processing despite their ``pslverr``: the message of a refused
  write failed its signature, and the bench stopped at ``msg_ready is high
  while a message is processed`` as it waited for results.
- ``reset_access`` failed on a bridge without the synchronizer after its
  core reset synchronizer: ``access sampled 52.0 ns after rst_n rises:
  pslverr and no effect expected`` at 8.145 ns, and at 51.2 ns at
  9.775 ns.

The sweep's first version expected a normal completion after 80 ns, as the
first fix of the interface specification said, and failed on the
derivative at ``access sampled 80.5 ns after rst_n rises: a normal
completion expected``. The bridge's two synchronizers start from the port reset's
own release, one to two ``clk`` periods after ``rst_n`` rises, which that
count left out. The sweep checks 100 ns. The interface specification
gives 120 ns, which adds the flop, multiplexer and wire delays that a
simulation without delays leaves out (design review, finding RR2).

7.6 Coverage and mutants
------------------------

The sign-off command's coverage and mutant checks ran in the speed grade's
configuration on the bench of commit a123877 (``--only
lock,design,bench,coverage,mutants``, eight threads, 15 minutes). All runs
together reached 99.0% of the lines (1,694 of 1,711) and 99.1% of the
branches (865 of 873). The bench caught 26 of 30 drawn mutants and 18 of 20
in control logic, with one set aside by rule, the figures of ECO C at
release 1.2. The six survivors are the same mutants as ECO C's, all of the
base's first drawing, and each is caught by the unit bench that section 3
names: ``expand_ok`` in ``kw_control.sv`` three times (sequencer unit
bench), ``signature_word`` stuck at 1 in ``kw_msg_rx.sv`` (message receiver
unit bench), ``rep_req`` raised at ``prepare`` in one lane (lane unit
bench), and ``we`` stuck at 0 in the read enable of VB's wrapper,
``kw_sram_256x32.sv``, so that it reads during writes (wrapper unit
bench).

CI on commit eb41e99 ran the base configuration's coverage and mutant
checks on the changed bench. Coverage stayed at 99.0% of lines and 99.1% of
branches, and the draw caught 26 of 30 mutants, as at release 1.2, and 17
of 20 in control logic, against 18 of 20 there. The difference is
``kw_marker_gen.sv:68`` (``!req`` stuck at 1 in ``done``), which the
command's rule set aside in the release run and now counts as a survivor.
The marker generator unit bench catches it (section 3), and
``survivors.py`` runs it.

``make survivors`` ran every mutant of section 3 against its test on the
changed bench: each test passed on the unchanged copy and caught its
mutant (survivors: PASS). Its first try failed on every unchanged copy,
because the make target passes a relative build folder that the unit
benches' makefiles resolved from their own folders. The script now
resolves the folder first.

7.7 Unit benches for review findings SG2 and SG7
------------------------------------------------

The code expander's unit bench reads the replica port's slot counter from
lane 0's wait for its grant. It checks that a lone Legendre access moves
the counter by four, that an expansion moves it by its cycles from start
to done, and that a Legendre write one to four cycles, or a read one to
three cycles, before an expansion starts moves it by exactly the cycles in
which the expander's clock runs. A read returns its word, and a written
word is used by the expansion. The bench passes on all three revisions,
with the marker stand-in and the real marker generator, at six, eight and
nine lanes (17 checks on the frozen RTL, 20 on ECO C). It failed on six
copies of the RTL broken for it, among them the slot counter held while an
access overlaps an expansion::

   FAIL ...: write 1 cycle ahead: slot counter 2 after 108186 clocked cycles, expected 1

The capture unit bench's ``release`` run puts the core's reset
synchronizer (``kw_core_reset``) in front of the capture unit and sends
front-end pulses that start from eight cycles before to five cycles
after ``rst_n`` rises, eight trials at each place, at 9.775 and 8.145 ns.
It checks that the core leaves its reset three or four cycles after the rise.
Cycle 1 is the first cycle in which the core reset is high. From the
levels of ``smp_valid`` the bench finds each pulse's first cycle c,
counting a pulse only where c is 2 or more, and compares ``SAMPLE_COUNT``
in every cycle of the trial with the number of pulses for which c + 2 is
not later than that cycle (specification, section 4.1). Each trial is
classed by the level of ``smp_valid`` in cycle 1, and the run fails unless
all three classes occur at the period.

The run is part of the capture unit bench's default run, so ``make units``
and the unit run of every configuration include it. The bench's main run
sends its first pulse one cycle after the reset ends, because a pulse that
is high in the first cycle is not counted and the bench numbers samples
from the first pulse it sends.

The run passes on the RTL and fails on RTL whose two registers of
``smp_valid`` reset to 0. The table below gives the trials by class, with
the registers' reset value and the period over each column.

.. table:: Release run by trial class (trials failed of trials run)

   ==========================================  ========  ========  ========  ========
   Level of ``smp_valid`` in cycle 1           Reset 1   Reset 1   Reset 0   Reset 0
                                               9.775 ns  8.145 ns  9.775 ns  8.145 ns
   ==========================================  ========  ========  ========  ========
   high, pulse risen before the release        0 of 32   0 of 40   32 of 32  40 of 40
   high, pulse rising in cycle 1               0 of 8    0 of 8    8 of 8    8 of 8
   low                                         0 of 72   0 of 64   0 of 72   0 of 64
   ==========================================  ========  ========  ========  ========

With the registers reset to 0, each failing trial counts the pulse of
cycle 1 in cycle 3. The bench prints the first failure at each place of
the pulse:

.. code-block:: text

   FAIL 9.775 ns: SAMPLE_COUNT 1 in cycle 3 after the core's release, expected 0, pulse high in cycle 1, rising 38.100 ns before the release
   FAIL 9.775 ns: SAMPLE_COUNT 1 in cycle 3 after the core's release, expected 0, pulse rising in cycle 1
   FAIL 9.775 ns: pulse high in cycle 1 after the release, risen before it, not counted, wrong in 32 of 32 trials
   FAIL 9.775 ns: pulse rising in cycle 1 after the release not counted, wrong in 8 of 8 trials
   snapshot release 9.775 ns: 185 passed, 40 failed
   FAIL 8.145 ns: pulse high in cycle 1 after the release, risen before it, not counted, wrong in 40 of 40 trials
   FAIL 8.145 ns: pulse rising in cycle 1 after the release not counted, wrong in 8 of 8 trials
   snapshot release 8.145 ns: 177 passed, 48 failed

The run also failed on copies of the RTL with ``valid_in`` alone reset to
0 (the same failures), with ``valid_before`` alone reset to 0
(``SAMPLE_COUNT 1 in cycle 2 after the core's release, expected 0, pulse
low in cycle 1``) and with ``take`` registered a cycle late
(``SAMPLE_COUNT 0 in cycle 4 after the core's release, expected 1, pulse
low in cycle 1``). Its class check failed on a copy of the bench whose
sweep starts two cycles after ``rst_n`` rises (``a case of the release not
reached (0, 8 and 24 trials)``). The top-level bench never holds
``smp_valid`` high across a core release, so a mutant that puts either
reset value back to 0 would survive it. The ``release`` run catches both.

8. ECO D
========

8.1 Sources and benches
-----------------------

ECO D changes the speed grade's revision in ``ID`` to 0x04 and nothing
else. Its RTL and test changes stand as a third patch in ``eco/``, applied
after those of the ECO revision and ECO C (``make fast-eco-source`` writes
the copy to ``build/fast_eco/src``). The sign-off command runs the locked
bench on it through ``fast_eco/design.json``, with ``clk`` at 8.145 ns and
ECO C's runs and cases. The changes to the patched benches are listed
below.

.. table:: Bench changes of ECO D

   ==========================  ============================================================
   Bench                       Change
   ==========================  ============================================================
   top-level bench             ``ID`` expected as 0x4B410406, in every run that reads it
   register unit bench         ``ID`` read value with revision 0x04
   ==========================  ============================================================

8.2 Runs
--------

``make fast-eco-units`` runs every unit bench on ECO D's copy. From an
empty build folder at four threads, nine benches passed and none failed,
the reset bench and the capture unit's ``release`` run included.

No run of the sign-off command on ECO D's RTL of section 8.1 is recorded,
neither its function checks nor its gate-level runs. The figures below
were recorded on the earlier RTL, whose SRAM request flops were cleared
asynchronously and whose two registers of ``smp_valid`` reset to 0 in the
speed grade and to 1 in ECO D.

.. table:: Function checks of the speed grade at 8.145 ns

   ===============================  ========================  ========================
   Figure                           Without ECO D             ECO D
   ===============================  ========================  ========================
   bench runs passed                13 of 13                  13 of 13
   lines covered                    99.0% (1,694 of 1,711)    99.0% (1,694 of 1,711)
   branches covered                 99.1% (865 of 873)        99.1% (865 of 873)
   mutants caught                   26 of 30                  26 of 30
   control mutants caught           18 of 20, one set aside   18 of 20, one set aside
   last word to last result         529,430 cycles            529,430 cycles
   ===============================  ========================  ========================

In that run the six survivors were the same as ECO C's (numbers 6, 9, 22,
28, 99 and 103 of the draw), each caught by its unit bench (section 3), and
mutant 101 was set aside by the same rule.

8.3 Synthesis and equivalence
-----------------------------

``make fast-eco-synth`` synthesizes ECO D's RTL at 8.145 ns with the
grade's functional constraints, and ``make fast-eco-equivalence`` proves
the netlist equal to that RTL. This netlist is the reference of the
sign-off command's equivalence check of ECO D's routed netlist. The figures
below come from the same earlier RTL as those of section 8.2 and have not
been taken again. The slack is synthesis's ideal-clock estimate before any
repair.

.. table:: Synthesis at 8.145 ns

   ===============================  ==================  ==================
   Figure                           Without ECO D       ECO D
   ===============================  ==================  ==================
   cells                            32,723              32,812
   registers                        6,090               6,090
   worst slack, estimate            -1.944 ns           -2.009 ns
   equivalence with its RTL         equivalent          equivalent
   ===============================  ==================  ==================

8.4 Checks seen to fail
-----------------------

The register unit bench failed on a copy of ECO D's sources whose RTL
keeps revision 0x03, at its first ``ID`` read::

   ERROR cycle 8: read 0000: 4b410308, expected 4b410408

ECO D's layout is made by its own script on the speed grade's routed
database with spare cells (ECO D, metal-only fix of the speed grade).
