.. ===========================================================================
.. design_review.rst  Plan review findings and their coverage
.. ===========================================================================

=============================
Kirkwall-AUTH design review
=============================

1. Findings
===========

The plan was reviewed by reading before design work, from three sides:
normal operation, limits and mode changes, and the budgets. A second set of
cases (C1 to C5) was read against the plan later. Each finding below changed the plan. The table names the bench run
(``+test=NAME``), unit bench or sign-off item that covers it.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - ``smp_valid`` is high for five cycles, so a sample taken per high cycle is stored five times
     - one sample per pulse, taken in its first cycle
     - ``workload`` (five-cycle pulses), ``errors`` and ``fail_then_pass`` (one-cycle pulses)
   * - R2
     - high
     - a failed message never releases the snapshot, so the next pass runs on old samples
     - every outcome finishes the message and releases the snapshot, and a pass needs a fresh snapshot
     - ``fail_then_pass``
   * - R3
     - high
     - r = 0 or s = 0 verifies against any key
     - range check 1 <= r, s <= n-1, accumulator cleared at start, a sum at infinity rejected
     - ``errors`` (r, s at 0, n, n+1, replayed r with s = 0), verifier unit bench
   * - R4
     - high
     - APB hangs during a core reset and writes after it
     - the core reset state crosses into pclk and transfers complete with ``pslverr``, with stated restart rules
     - ``resets``, ``reset_access``, bridge unit bench
   * - R5
     - high
     - markers of one code period are used for a snapshot that spans two
     - blocks of both periods, in snapshot order
     - ``workload`` lanes at phi = 0, 5, 5,000, 10,228 and 10,229, code expander unit bench
   * - R6
     - high
     - ECO A needs chips k-1 to k+2, more than a three-flag window
     - live window k, k+1, k+2 started on a guard chip, guard chips at both ends of the replica
     - lane unit bench (guard chip 10,232 reached), ECO A bench
   * - R7
     - medium
     - a second message or a digest write corrupts a running verify or pass
     - ``msg_ready`` low until finish, key and digest writes refused while processing
     - ``fail_then_pass``
   * - R8
     - medium
     - six lanes leave R2 empty
     - lane l in R(l mod 3) at word (l div 3) x 320
     - ``lanes8`` and ``lanes9`` bench runs, code expander unit bench at 6 and 9 lanes
   * - R9
     - medium
     - the SRAM input hold was read from the address pin
     - SRAM clock lead at most 0.4 ns, delay cells at the wrappers' inputs, ``A_BM`` tied high
     - sign-off hold at the slow and fast corners, own clock tree check
   * - R10
     - medium
     - the verify budget counted too few additions
     - products at most 150 cycles, counts from the program, 10% margin
     - ``workload`` figures, locked goals
   * - C1
     - high
     - the firmware's code phase is not tied to the snapshot's first sample
     - free-running ``SAMPLE_COUNT`` latched in ``CAPTURE_FIRST``, lane settings written after the capture
     - ``capture``
   * - C2
     - high
     - an overlay sign change at the period boundary cancels the sums
     - lane setting ``PRN[8]`` inverts periods m+1 and m+2
     - ``workload`` lanes with the flip set, code expander unit bench
   * - C3
     - high
     - a pass can use samples captured after the seed became public, and a capture after the key message breaks the latency bound
     - an unfinished capture is discarded at the first word, ``NO_SNAPSHOT`` if no fresh snapshot is held, capture requests ignored during a message
     - ``errors``, ``capture``
   * - C4
     - medium
     - the core reset assertion reaches bridge logic between pclk edges
     - core reset state through ``kw_reset_sync`` and ``kw_sync`` on pclk
     - ``resets``, ``reset_access``, bridge unit bench
   * - C5
     - high
     - guard chips need blocks that the expander never takes, and the alignment after the boundary is ten chips late
     - every block that holds a written chip, alignment restarted at each period boundary
     - code expander unit bench, ``workload``

2. ECO revision
===============

The ECO revision's plan (specification, section 11) was reviewed in the
same way before its layout script was written. E1 was left open at first
and closed by a later change to ECO A. That change, the third guard chip,
was reviewed in the same way from the specification alone. The review
worked every class of code phase (0, 1, 29 to 31, 10,206, 10,227 to
10,229) through the block requests, checked all 10,230 phases for the
blocks taken (at most 322 per lane in both revisions), the sample reach
over the whole code Doppler range, the code bits and flip of chip 10,233
and the cycle budget, and found them holding. It added E5.

.. list-table:: ECO review findings
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E1
     - medium
     - at the upper code Doppler limit with ``CODE_FRAC`` = 2^32 - 1, the last samples sit in guard chip 10,232, whose right neighbour 10,233 is written as unmarked, so a marked chip there is not seen
     - the code expander writes replica chip 10,233 as a third guard chip with its marker value and flag, and requests its marker block when that chip starts a block of its own (phi mod 32 = 30, or phi = 10,228). Up to four samples of a pass were affected before the fix
     - ``doppler_top`` case (nine lanes at the upper limit, chip 10,233 marked) in ``high_x``, the nine-lane lane bench and the code expander unit bench. It failed on the ECO RTL before the fix (Kirkwall-AUTH verification, section 4) and passes after it; ECO sign-off of release 1.0 (Sign-off runs, section 4)
   * - E2
     - medium
     - a new register placed by location alone can land on another clock's leaf, a gated unit's leaf or the ``pclk`` chain
     - each new register takes a leaf and scan enable of registers of its own RTL clock (the lane's gated clock, or ``clk`` for the interrupt registers), joins the chain after one of them, and takes their reset
     - ECO layout script, equivalence of the ECO netlist, ECO sign-off (clocks, crossings)
   * - E3
     - low
     - a new load on a scan enable, reset or clock leaf that already drives 8 breaks the fanout limit
     - the script takes only nets with room for one more load
     - ECO sign-off (electrical)
   * - E4
     - low
     - the guard chip 0's marked flag never reached a port in the base revision, so no base test checked it
     - ECO bench cases with a marked chip at the snapshot's first chip, at phi = 0 and 1
     - ECO bench
   * - E5
     - low
     - with phi >= 10,228 the last samples of a pass can sit in chip 0 of period m + 2, which takes the overlay sign of period m + 1. With overlay symbols +1, -1, +1 in periods m to m + 2 (``FLIP`` = 1), up to four samples add with the wrong sign, at most 72 in a sum. The base revision has the same limit
     - none in the ECO revision: a sign for period m + 2 needs a second flip bit in the lane settings, a register change beyond the ECO. The specification states the limit (section 4.6). ECO C adds that bit (section 4)
     - open in the base and ECO revisions and the derivative, listed in the README; closed in ECO C by ``overlay`` (section 4)

3. Eight-lane derivative
========================

The derivative's floorplan and budgets (specification, section 13) were
reviewed in the same way from the specification alone, before any layout
script was changed for it. The review recomputed the core and die (5.762
mm2), the macro gaps (278.8 um), the pins on each edge, the broadcast and
replica buses (about 1 mm at most, well inside one cycle), the lane map and
result chain, the clock tree (890 leaves, four levels above them as in the
base), hold at the SRAMs, the cycle budget and the feed points (1,843 per
net), and found them holding. It found the faults below, in the wording
of the plan rather than in the layout scripts, which stayed unchanged.

.. list-table:: Derivative review findings
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - L1
     - medium
     - at the base's lane band density, 317,050 um2 of lane cells need a band of 560.9 um and not 524.8 um, and the west and middle columns hold three lanes each
     - the plan now states the rule that the script applies: the lane band holds its cells at the mean cell density of the free core, so both bands are equally full (27.2% at eight lanes, 25.3% at six), and a full column fills more of its fence, which reaches to the middles of the macro gaps
     - layout run 8: no overflow after global routing, no DRC marker; the derivative's sign-off runs 1 and 2 (placement, routing, slack; Eight-lane derivative)
   * - L2
     - medium
     - the derivative's outline differs from the base's, so it cannot be signed off against the base's limits as the plan said
     - the derivative has limits of its own, the base's with the lane count and its own die area band (5.64 to 5.88 mm2)
     - the derivative's sign-off runs 1 and 2 (goals)
   * - L3
     - medium
     - the eight-lane exit run rests on a build that the plan did not deliver
     - the derivative is delivered with the same views as the base, and the plan says that the base and ECO revisions measure power with six lanes
     - hand-off run 2 and release 1.1: the derivative's 16 views, all six reads passed
   * - L4
     - low
     - the plan gives the exact latency outside the verify and the pass only at six lanes
     - 48 cycles at eight lanes, one more for each added result; the workload checks it at six and eight lanes
     - ``workload`` at eight lanes (529,434 cycles)
   * - L5
     - low
     - Row B has no middle gap, so the clock cannot pass through one
     - the plan now says that the tree passes through the two gaps of Row B, where its buffers stand in both layouts
     - own clock tree check (insertion and skew) on both layouts

4. ECO C
========

ECO C's plan (specification, sections 4.6, 7.3 and 11, and the ``PRN`` and
``ID`` registers of the interface specification) was reviewed from the
specification alone before its patch and layout script were written. The
review worked phi = 10,227, 10,228 and 10,229 with each of the four values
of bits 8 and 9, guard chip 10,233 at phi = 10,228 and 10,229, the last
samples at the lower and upper code Doppler limits, the ``ID`` change,
reset and read-back of bit 9, a ``PRN`` write during processing, the
instance count against the cap of 400, and the new registers' clock
leaves, scan chains and hold. It found the faults below, all in the
wording of the plan, which was fixed before the script was written.

.. list-table:: ECO C review findings
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - EC1
     - high
     - the plan put seven new registers on existing clock leaves and scan enables without showing room under the fanout limit of 8; the ``PRN`` word's nine registers already need two leaves, and at the plan's leaf count the whole tree has few free places
     - the plan states the rule: no new cell takes a clock leaf, scan enable, reset or data net with eight loads; the script searches nets of the same function for room, stops if there is none, and reports each new register's loads; a full source net gets a buffer that takes over one of its loads
     - layout run 9: every new register found room (leaves at 5 to 8 loads after the change), and ``active_word[3]`` took one buffer; ECO C sign-off (electrical, clocks, frozen)
   * - EC2
     - medium
     - the plan said that bit 9 loads on the ``PRN`` word's gated clock, but section 7.3 named no clock gate in the register block, so a reader would take a free-running clock that reloads bit 9 every cycle
     - section 7.3 now gives the register block's write gate for each stored lane-setting word
     - ``registers`` and ``overlay`` runs of the ECO C bench (bit 9 kept over other writes), register unit bench
   * - EC3
     - medium
     - "a gate on the bit 8 register's output" read literally inverts period m + 1 by bit 8 xor bit 9 too; at phi = 10,227 with bits 8, 9 = 0, 1 every chip from j = 4 on would be inverted
     - the plan names the term: the expander inverts by ``period_step[1] and flip``, and ECO C feeds it ``flip xor (late_flip and period_step[0])``
     - code expander unit bench (phi = 10,227 to 10,229 with all four values of bits 8 and 9), ``overlay`` (lanes at phi = 10,227 and 10,228 keep the ECO revision's sums), equivalence of the ECO C netlist
   * - EC4
     - low
     - the plan said that earlier firmware leaves bit 9 at 0, but reserved bits only ignore writes, so firmware that writes a 1 there would see a change on ECO C
     - the specification, interface specification and integration notes say that firmware must write bit 9 as 0 to get the ECO revision's results
     - ``overlay_zero`` case of ``overlay``
   * - EC5
     - low
     - rules stated for "the ECO revision" (chip 10,233, the neighbour rule, ``CAPTURE_OVERRUN``) did not say that they hold in ECO C
     - section 11 states that ECO C holds every change of the ECO revision, and the replica table and ordering rules name ECO C
     - the ECO C bench runs every run of the ECO revision's bench
   * - EC6
     - low
     - ``CODE_PHASE`` is 14 bits wide, and above 10,229 more chips fall in period m + 2, where the model and the RTL could disagree
     - none: the register table allows 0 to 10,229 only, as in every revision, and the bench and model stay inside that range
     - not covered; firmware's range
   * - EC7
     - low
     - the cap counts instances added or moved, but the plan gave only added cells
     - the plan gives both; the [frozen] table counts from the base's final layout
     - ECO C sign-off (goals: ``eco_instances`` = 120, none moved)

5. Checked and holding
======================

The review recomputed these and found them sound: the macro area of
1.762 mm2, both macro rows fitting the core width, the snapshot of 2,558
words, the replica of 320 words per lane, the Montgomery constant of 1 for
p, the 1024x64 read leaving about 1.35 ns at the slow corner, the marker
generation beside the verifier, and the internal time left by every port
budget. The one-cycle AES column step, the one-cycle accumulate add and the
2.7 ns insertion delay were judged at placement and after the clock tree.

For ECO C the review found these sound: the periods and inverted chips of
every case it worked, samples in period m + 2 only at phi = 10,229 in chip
10,232 with a code step of at least 2^30 + 26,241, the specification's
``CODE_FRAC`` thresholds 0x3A1E6C9E and 0xFA2356E8 (exact at the upper code
step), no sample past chip 10,232 and at most four in it, guard chip
10,233's value never reaching a sum while its marked flag does at phi =
10,228 and 10,229, the block counts (322 at most, 320 phases with the
extra block), bit 9 at 0 giving the ECO revision's results, the three
``ID`` values, reset and read-back of bit 9, the ``PRN`` write rule during
processing, and about 120 instances against the cap of 400. It showed no
hold or scan fault.

6. 122.76 MHz speed grade
=========================

The speed grade's plan (specification, sections 6 and 14, and the interface
specification) was reviewed from the specification alone, before the
grade's bench was locked and before its layout. The review worked the fixed
latency at both periods and both lane counts, the APB crossing and each
reset at the new clock ratio, an access in the first cycle after each
reset, the capture at one pulse every 30 cycles, the port budgets at
8.145 ns, hold with a larger SRAM lead, the clock gate enables, scan shift,
the skew and insertion limits, and the power and IR drop. Its findings are
given below, with the fix made to the plan and the check that covers it.

.. list-table:: Speed grade review findings
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - SG1
     - high
     - the plan sized the SRAM clock lead (0.35 to 0.45 ns) from the ideal-clock trial, but the 102.3 MHz grade's worst read signs off at +1.367 ns with its routed lead of up to 0.249 ns already in it, so the same tree at 8.145 ns gives -0.263 ns and the plan's lead still misses by 0.06 to 0.16 ns
     - the lead is counted at the slow corner with the setup derates from each 1024x64 clock pin to its own arrival registers, at least 0.55 ns, aimed at 0.6 ns, at most 1.0 ns (section 14.4)
     - layout run 13 (122.76 MHz speed grade, layout runs, section 3): each SRAM gets its own clock branch from the ``clk`` pin, trimmed on the extraction; 0.616 to 0.699 ns on sign-off's parasitics, 1024x64 reads +0.446 ns at sign-off; the own clock check judges every SRAM against the window
   * - SG2
     - medium
     - the rule for the fixed part F named the idle third slot but gave no figure per phase, left open which Legendre accesses move the phase and whether one can overlap an expansion, and so could not be checked from outside; a model in which each lane's second request waits whole slot periods gave six-lane figures that contradict the eight-lane one
     - section 6 gives F for each phase as measured on the RTL (44, 44, 45 at six lanes, 48 at eight), counts only accesses that the core performs, and names the one overlap, a Legendre access in the three cycles before an expansion starts
     - ``make latency-phases`` and ``make eco-c-latency-phases`` (each phase at both periods, six and eight lanes); the workload's exact check and the rule on every message with ``res_ready`` high in every bench; code expander unit bench on all three revisions at six, eight and nine lanes (``replica port phase, Legendre access and expansion alone``, ``Legendre write N cycles before an expansion starts`` for N = 1 to 4 and ``Legendre read`` for N = 1 to 3), in which the slot counter moves by exactly the cycles in which the expander's clock runs, the access is acknowledged three cycles after its request, a read returns its word and a written word is used by the expansion
   * - SG3
     - medium
     - the ordering rule refused every access started within 150 ns after ``rst_n`` rises, but the bridge sees the release through two synchronizers after the core's own, under 100 ns after it, so an access at 120 ns completes normally
     - the interface specification gives less than 60 ns refused, 100 ns or more normal, either in between with its effect matching its ``pslverr``
     - ``reset_access`` run: 29 accesses started 5 ns apart from 0 to 140 ns after the release, at both periods
   * - SG4
     - medium
     - "an access in the next pclk cycle after ``presetn`` completes normally" rests on ``pready`` resetting low and on the bridge starting a transfer from its setup phase, neither of which was stated
     - the interface specification states both, and that such an access waits two pclk edges and then completes
     - ``reset_access`` run (first access after ``presetn``, four random phases); bridge unit bench (every handshake phase under each reset)
   * - SG5
     - medium
     - "write within three cycles of the last word's handshake" also reads as a write during processing, and the cycle in which the core performs an APB write moves with the crossing
     - the rule names the core's cycle (up to two cycles after the handshake's cycle) and says that an APB write near the handshake may fall either side, with ``pslverr`` telling which
     - ``handshake6`` (``make latency-phases``, ``make eco-c-latency-phases``): 13 digest writes around the last word at both periods, each refused one leaving the message valid and each accepted one failing it; register unit bench (the lock checked in the cycle of the effect)
   * - SG6
     - medium
     - the timing plan left out the clock gate enables, which lose the gate's lead over its flops, about 1.0 ns for a lane gate, once the tree is built
     - section 14.4 adds the class and requires the first clock tree to report every gate's check, with sizing or a lower gate as the fix
     - the tree stage's gating report of every gate (``cts_gating.rpt``); worst enable +1.40 ns after the tree and +1.90 ns at sign-off in layout run 13, so no gate was moved
   * - SG7
     - low
     - section 4.1 allowed pulses of one to five cycles where the grade's are six, the ``HELD`` latency had no reference cycle, and a pulse at the reset's release was not ruled
     - section 4.1 allows any width with a low cycle between pulses, sets ``HELD`` 11 cycles after the first cycle of the last pulse, and counts no pulse that is high in the first cycle after the release (cycle 1 of section 4.1), because the capture unit's two registers of ``smp_valid`` reset to 1. This holds in the RTL of every configuration, so the finding is closed in all six
     - workload at 8.145 ns (six-cycle pulses every 30 cycles); ``capture`` run; the capture unit bench's ``release`` run at 9.775 and 8.145 ns, part of the unit bench's default run in every configuration, with the core's reset synchronizer and front-end pulses starting from eight cycles before to five cycles after ``rst_n`` rises, and ``SAMPLE_COUNT`` checked in every cycle against the rule of section 4.1 (Kirkwall-AUTH verification, section 7.7)
   * - SG8
     - low
     - the ``rst_n`` race was one pclk period short: the request can rise at the second pclk edge and fall at the third, so the bound is 60 - 2 T, not 40 - 2 T
     - 40.5 ns at 102.3 MHz and 43.7 ns at 122.76 MHz, about 50 and 52 ns with a metastable stage, inside the 100 ns minimum
     - ``resets`` run at the 100 ns minimum, at both periods
   * - SG9
     - low
     - "every figure in cycles is as in the 102.3 MHz grade" is false for the capture (1,227,600 cycles against 1,023,000) and for figures set in ns
     - section 14.2 limits the statement to figures counted from a message's last word
     - none needed
   * - SG10
     - low
     - with the die fixed at the 102.3 MHz grade's, the die area goal passes whatever the cell area, so nothing holds the utilization
     - section 14.3 caps the utilization at 46.5% (at most 759,287 um2 of cells), and the sign-off configuration holds the outline, ports and pins to ECO C's layout
     - floorplan check (45.1% in the trial on the fixed core); the final layout's figure comes with the grade's layout

For the speed grade the review found these sound: the times of the pass
(166.6 us), the verify (4.145 ms) and the workload's message (4.312 ms),
the 10 ms capture, the handshake through two flops in each direction, the
``presetn`` and ``rst_n`` minimum lengths, the internal time of every port
budget at 8.145 ns (results and ``res_ready`` keep 2.845 ns), hold of the
SRAM reads at the fast corner with the lead (about 2 ns), the L and VA/VB
reads, the multiplier and AES paths as within reach of sizing, recovery,
scan shift at 40 ns (the longest chain loads in 34.3 us), the skew and
insertion limits with the lead outside the register skew, the power of
about 28.3 mW and a drop of about 0.029%, the die of 5.526 mm2 and the
``ID`` value.

7. ECO D and the spare cells
============================

ECO D and the spare cells that it uses (specification, sections 4.1, 7.2,
7.3, 11, 14.3, 14.4, 14.6 and 14.7, and ``SAMPLE_COUNT``, ``ID``, the
resets and the ``pslverr`` rules of the interface specification) were
reviewed from the documents alone. The review worked sample pulses that
start from eight cycles before to five cycles after ``rst_n`` rises, at
9.775 and 8.145 ns, through the core reset synchronizer. It also worked a
capture and a ``SAMPLE_COUNT`` read at the release, scan shift and capture
through the changed chain positions, hold and antennas on the rewired nets,
the masks, and the spare cluster's count, mix, reach, ties and area. Its
findings are given below.

.. list-table:: ECO D review findings
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - D1
     - medium
     - cycle 1 is "the first ``clk`` cycle after the core's reset synchronizer releases the core", but the synchronizer's output rises just after the edge that begins a cycle. Taken as that cycle, in which the capture unit's two registers still hold their reset values, a pulse first high in the next cycle is counted and shows from cycle 4. Taken as the first cycle that begins after the release, the same pulse is high in cycle 1 and must not be counted, and the patched RTL shows it in what is then cycle 3, where the count must be 0. The interface specification's "first ``clk`` cycle after the core leaves its reset" has the same two readings, and neither document says which pulse, counted from the ``rst_n`` pin, is in doubt
     - section 4.1 and the interface specification define cycle 1 as the cycle that begins at the ``clk`` edge at which the core's reset ends (section 4.1), and section 4.1 gives the rule counted from the pin
     - capture unit bench ``release`` at 9.775 and 8.145 ns, whose expectations are taken from the edge at which the core's reset ends, for every start from eight cycles before to five after the rise
   * - D2
     - medium
     - ECO D replaces ``valid_in`` and ``valid_before`` with two flop_set spares, but a cluster holds one, and the cover promises one spare of each kind within 225 um of the capture unit. With a single cluster in reach, which the rule allows, the second flop comes from another cluster at a distance that neither the 225 um nor the 450 um rule bounds. The registers' one clock leaf then runs out to both clusters (about 77 fF for each 450 um of wire), the ``valid_in`` to ``valid_before`` path and both outputs into the take logic cross between them, and the 0.25 ns wire estimate against which the capture unit's slack was judged no longer applies
     - section 14.6 states that a change needing two spares of one kind takes the second from the next cluster and is timed on the changed layout
     - does not apply to ECO D, which uses no spare flop
   * - D3
     - low
     - the plan fixes the gates and the tie value before reading the grade's netlist. A high on the ``ID`` term's pin removes the term only where it enters a NAND-type input active low. If synthesis put the ``ID`` decode on the B1 input of an a21oi, one of the grade's most used functions, a high forces that gate's output low and bit 8 reads 1 at every address. The a22oi of bit 10 needs the ``ID`` select active high, while a pin that is neutral when high carries it active low, so the table may ask for both forms of one net where the netlist holds one. Bit 10's read logic need not hold a nand2 for a single term either
     - section 14.7 names each gate and pin from the grade's netlist and the tie level that removes the term at each pin, and takes the spare kind that bit 10's read logic needs. On the netlist of the clocked core reset the term is one active-high nor3 output, which enters bits 8 and 9 at an a21oi's B1 and an a221oi's C1, tied low, and a spare mux2 ORs it into bit 10's read term. The script checks each cell and net by name before it changes them
     - equivalence of the ECO D netlist with the patched RTL; register unit bench and the locked bench at 8.145 ns reading ``ID`` as 0x4B410406 and bits 8 to 10 of every other register
   * - D4
     - low
     - section 14.6 places the clusters after the clock tree, yet says that with spare flops in the placement the tree builder gave 1,873 buffers in place of 1,113, so it is not clear which tree the signed-off grade holds and section 14.7 keeps. The utilization cannot be checked from the documents either. With the SRAMs' 1,762,374 um2, the trial and the spares of sections 14.3 and 14.6 give 45.42%, and the plan's 46.43% implies about 739,100 um2 of cells before the spares, which no section states. At 46.43% the cap leaves 3,796 um2, less than 760 added buffers take even as ``sg13g2_buf_1`` (5,516 um2)
     - section 14.6 states that the grade keeps the tree built without spares (1,113 buffers on ``clk``) and that the deeper tree came from a first try with the spares placed before the tree, and gives the routed cell area without spares (739,265 um2), from which 46.13% and 46.43% follow
     - floorplan check (utilization 46.43% on the routed grade) and the tree stage's log of layout run 14
   * - D5
     - low
     - section 14.7 holds TopVia1, TopMetal1, TopVia2 and TopMetal2 "which carry only the power grid", but section 9 draws nothing on TopMetal2, where the chip's straps run. The list of held masks is right, and its reason contradicts section 9
     - section 14.7 says that TopVia1 and TopMetal1 carry only the power grid and that the block draws nothing on TopVia2 and TopMetal2
     - sign-off's frozen check with these four layers held, and the layer-by-layer comparison of ECO D's GDS with the grade's (mask list)

ECO D uses no spare flop, so D2 does not apply to it, and neither do the
review's checks of the two flops' chain positions, clock leaf, set pin in
test mode, hold paths and ties.

For the pulse rule of section 4.1, which holds in every configuration, and
for ECO D, the review found these sound, once cycle 1 is fixed as in D1. A
pulse high in cycle 1 is not counted, whether it started in reset or in
cycle 1, a pulse whose low cycle is cycle 1 is counted and shows from cycle
4, and the count is 0 in cycles 1 to 3 at both periods. No capture can
start at the release, because an access sampled less than 60 ns after
``rst_n`` rises is refused and the core takes a request only after seeing
it low, so sample 0 is always a counted pulse and ``CAPTURE_FIRST`` holds
the count before it. A ``SAMPLE_COUNT`` read in the first cycle after the
reset ends with ``pslverr`` and reads 0. A jumper to Metal5 beside the gate
mends an antenna, because the driver's diffusion joins the net on that
layer, and ECO D's nets stand away from the macros' Metal5. Tie connections
and spare pins change only in Metal1 to Metal5 and Via1 to Via4, and no
layer below Metal1 changes. A cluster holds 18 cells with 43 inputs tied
low and 3 tied high, so six ``sg13g2_tielo`` and one ``sg13g2_tiehi``, 25
cells and 341.07 um2 from the kit's cell areas, which gives 1,200 cells,
16,371 um2 against the plan's 16,373 um2, and 0.30% of the core. The wire
figures (78 fF, 0.45 ns and 0.25 ns through an ``sg13g2_inv_1`` at the slow
corner) hold, and a spare that lengthens both its input and its output net
by 225 um stays within the 1 ns of the four units. Every region has a
cluster, and the ``ID`` change from 0x4B410306 to 0x4B410406 clears bits 8
and 9 and sets bit 10, exactly the three bits of the table in section 14.7.

8. Core reset at clk edges
==========================

The change that takes the core reset into ``clk`` through ``kw_core_reset``
(specification, section 7.2, and interface specification, section 5) was
reviewed from the requirements, those sections and the reset RTL before
the layouts. The review worked a ``rst_n`` fall just before and just after
a ``clk`` edge during a product write to VA, a root key and a Legendre
write over APB, a replica write, the last word of a message and a result
handshake, as well as resets at and under the minimum length, both resets
together, ``presetn`` alone, a stopped ``clk``, scan and ``test_mode``, a
metastable first stage and the four-state start. Its findings are given
below. The first version of the change had the port flops' copy sample
``stage1`` beside ``stage2``, which sign-off's crossing check refused, so
the reviewed port reset is the synchronizer of ``kw_reset_sync`` and the
core's reset follows it by two flops.

.. list-table:: Core reset review findings
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - RR1
     - medium
     - the ordering rule "``rst_n`` low during an APB transfer: ``pslverr``, no effect" fails for a root key write whose request the core takes at the first edge after the fall, two edges before its reset: the VA write lands and the bridge still completes with ``pslverr``
     - interface specification, section 4: ``pslverr`` and no effect only for a transfer that the core has not taken by the edge at which its reset is asserted, and either outcome, with the effect kept or not, for one it takes before that edge
     - bridge unit bench (transfers judged against the core's reset as ``kw_core_reset`` gives it, which follows ``rst_n`` by at most three clk periods); reset unit bench (a key word cut by the reset reads its old or its new value)
   * - RR2
     - medium
     - "from 100 ns on the access completes normally" leaves 0.45 ns for the flop, multiplexer and wire delays between the release of the port reset and the bridge's synchronizers, which the constraints allow up to about 10 ns, so an access at 100 to 110 ns can be refused
     - interface specification, section 5 and section 4, and the integration notes: normal completion from 120 ns
     - ``reset_access`` run (100 ns without delays); the derivation in the interface specification
   * - RR3
     - low
     - section 7.2 gave the core's release at the first or second edge after ``rst_n`` rises, where the synchronizer releases at the second or third
     - section 7.2 gives the port reset at the second or third edge and the core's at the fourth or fifth
     - wrapper unit bench (port reset at the second edge after the rise, the core's two edges later); capture unit bench's ``release`` run (three to four cycles)
   * - RR4
     - medium
     - ``msg_ready`` and ``res_valid`` fall between ``clk`` edges when ``rst_n`` falls, so a message source or result sink that is not reset with the block can sample them while they change
     - the interface specification and the integration notes state that such a receiver must synchronize or tolerate the fall. The locked testbench requires both low from the second ``clk`` edge after the fall, which a clocked drop cannot give, so the ports keep the asynchronous reset
     - ``resets`` run (both low during the core reset)
   * - RR5
     - low
     - section 7.2 said that the paths from the reset flops into the SRAM logic are timed, but the timer leaves preset and clear arcs out, so the paths through the clear pins are not
     - section 7.2 names what the sign-off timing covers, and an own timing run with preset and clear arcs enabled covers the rest
     - ``reset_clear.tcl`` in the own checks of every configuration (Kirkwall-AUTH verification, section 6), with its two faults

The review found these sound: a product, key, digest, Legendre or replica
write cut by the core reset lands whole at its own address or not at all,
the access registered at the edge of the core's reset is made at the next
edge with data held by flops without reset, a message word or result taken
inside in the cycles before the core's reset is discarded with the message
or result stream, ``presetn`` alone and both resets together behave as the
table of the interface specification gives, the minimum of 100 ns covers
the bridge's race, ``test_mode`` takes both outputs of ``kw_core_reset``
from the pin, no scan chain ends on ``stage1``, and the four-state start
resolves the plain flops while ``rst_n`` is held low. The race of finding SG8 is
now 3 x 20 - 4 x 9.775 = 20.9 ns, and 27.4 ns at 122.76 MHz (about 31 and
36 ns with a metastable stage), because the core samples the request two
clk periods after its own reset ends, four after ``rst_n`` rises.
