.. ===========================================================================
.. specification.rst  Kirkwall-AUTH block specification
.. ===========================================================================

==============================
Kirkwall-AUTH specification
==============================

1. Design
=========

Kirkwall-AUTH is the spreading-code authentication engine of a grid-timing
GNSS receiver. It holds one 10 ms snapshot of the L1C signal, verifies a
signed key message by ECDSA P-256, regenerates the Chimera marker chips by
AES-128 in counter mode under the authenticated seed, and correlates the
snapshot against each satellite's replica. Each correlator lane returns
prompt I/Q sums over the marked chips and over the unmarked chips.

The block is one flat hard macro in IHP SG13G2. The core clock ``clk`` runs
at 102.3 MHz (9.775 ns). The APB clock ``pclk`` runs at 50 MHz and is
asynchronous to ``clk``. The top module is ``kirkwall_auth``. Its parameter
``LANES`` sets the number of correlator lanes (6 to 9). Eight lanes are
planned. The base and ECO revisions use ``LANES = 6``, the count nearest
the planned size of about 31,000 cells. The eight-lane derivative (section
13) is the same RTL built with ``LANES = 8`` on an outline of its own, and
its sign-off carries the sustained run with eight lanes. A speed grade
runs ECO C's function with ``clk`` at 122.76 MHz on the same outline
(section 14).

The ports, registers and the outcome of colliding requests are given in the
interface specification, and the views delivered to the chip with their use
in the integration notes. This document gives the function, the formats,
the pipelines, the cycle budget, clocking and resets, the floorplan, the
power grid and the scan plan.

2. Units
========

The RTL is one module per file. The core clock runs every unit except the
pclk half of the APB bridge.

.. table:: Units and their modules

   ===================  ===========================  ====================================================
   Unit                 Module                       Function
   ===================  ===========================  ====================================================
   Capture              ``kw_snapshot``              packs samples into S0 to S2, feeds two samples per
                                                     cycle to the lanes during a pass
   Message receiver     ``kw_msg_rx``                takes the 23-word key message, checks length and
                                                     range, writes r and s to the verifier
   Verifier             ``kw_verifier``              ECDSA P-256 verify, microcoded sequencer, operands
                                                     in VA and VB
   Multiplier           ``kw_mont_mul``              32-bit word-serial Montgomery multiplier and
                                                     modular adder
   Marker generator     ``kw_marker_gen``            AES-128 counter mode, one column step per cycle,
                                                     round keys on the fly
   S-box                ``kw_aes_sbox``              composite-field S-box
   Code expander        ``kw_code_expander``         Weil code, marker merge, replica words into R0 to
                                                     R2, replica reads for the lanes
   Correlator lane      ``kw_lane`` (LANES copies)   carrier and code NCOs, four prompt sums
   Result collector     ``kw_results``               results out as 64-bit valid/ready words
   Control              ``kw_control``               message, pass and drain sequencing, interrupt
   Registers            ``kw_regs``                  register file and APB windows
   APB bridge           ``kw_apb_bridge``            APB slave on pclk, four-phase handshake into clk
   Wrappers             ``kw_sram_1024x64``,         the only modules that name kit cells and macros
                        ``kw_sram_256x32``,
                        ``kw_sram_512x32``,
                        ``kw_clock_gate``,
                        ``kw_sync``,
                        ``kw_reset_sync``,
                        ``kw_core_reset``
   ===================  ===========================  ====================================================

3. Operation
============

3.1 Normal sequence
-------------------

Firmware loads the Legendre sequence and the root public key over APB. It
then requests a capture. The capture unit stores the next 40,920 samples,
exactly one code period, and marks the snapshot held and fresh. Sample 0 is
the first pulse whose first cycle begins at or after the ``clk`` edge at
which the core takes the capture request (interface specification, section
4). The sample counter value of the first stored sample is latched in
``CAPTURE_FIRST``, so firmware can compute each satellite's code phase at
sample 0. Firmware then writes the lane settings and the digest of the key
message.

The key message arrives on the message port. Its first word needs a fresh
held snapshot (see 3.3). When its last word is taken, the verifier starts,
and the marker generator and code expander start on the message's seed.
The digest stays in VA, where APB writes are refused until the message is
finished. They need no result of the verifier, and their
output is used only if the signature holds. The pass starts once the
signature is verified and the replica is written. After the last result
is taken, the snapshot is released and the message is finished.

3.2 Message completion
----------------------

A message is finished when one of the following happens. Each outcome is
reported in ``STATUS.OUTCOME`` and raises ``IRQ_STATUS.MSG_DONE``.

.. table:: Message outcomes

   =====  ===============  ===============================================================
   Code   Name             Cause
   =====  ===============  ===============================================================
   1      ``OK``           signature valid, pass run, last result taken
   2      ``LENGTH``       the message did not have exactly 23 words
   3      ``RANGE``        r or s outside 1 to n-1
   4      ``SIGNATURE``    the verify failed, including a sum at infinity
   5      ``NO_SNAPSHOT``  no complete fresh snapshot was held at the first word
   =====  ===============  ===============================================================

At every outcome the snapshot is released and its fresh bit is cleared,
so a pass never runs on samples taken before an earlier message. Codes 2,
3 and 5 are known at the message's last word and finish the message there.
Code 4 finishes it when the verifier ends.

``msg_ready`` is low from the handshake of a message's last word until that
message is finished, and high at every other time except in the core reset
and the first cycle after it. No second message can therefore overwrite VA,
VB or the replica under a running verify or pass.

At the finish, ``msg_ready`` rises at the time given below.
``IRQ_STATUS.MSG_DONE`` is set in the same cycle, so ``irq`` follows one
cycle after ``msg_ready`` when the bit is enabled.

.. table:: Rise of msg_ready at the finish

   ======================================  ==========================================================
   Outcome                                 ``msg_ready`` high from
   ======================================  ==========================================================
   ``LENGTH``, ``RANGE``, ``NO_SNAPSHOT``  4 cycles after the last word's handshake
   ``SIGNATURE``                           ``VERIFY_CYCLES`` + 5 cycles after the last word's
                                           handshake, or ``VERIFY_CYCLES`` + 7 when the verify ends
                                           before the replica is written
   ``OK``                                  2 cycles after the last result's handshake
   ======================================  ==========================================================

3.3 Snapshot freshness
----------------------

Chimera's protection needs samples received before the seed is disclosed.
At the handshake of a message's first word, any unfinished capture is
discarded. If no complete fresh snapshot is held at that moment, the
message is taken to its last word and finished with ``NO_SNAPSHOT``. A
first word finds the capture complete from the ninth cycle after the first
cycle of the pulse of sample 40,919, two cycles before ``STATUS.HELD``
shows it (section 4.1). A capture request is ignored while
a snapshot is held or a capture runs.

3.4 Pass
--------

A pass reads the snapshot in order and delivers two samples per cycle to
every lane, so it takes 20,460 cycles. Before the first sample, every lane
loads its first two replica words and its chip window. The pass length
counter ``PASS_CYCLES`` counts the cycles from the first sample pair
leaving the capture unit to the last, both included, so a pass without
stalls reads 20,460.

After the pass the lanes' sums are shifted out as 2 x LANES results.

4. Formats
==========

4.1 Samples and snapshot
------------------------

A sample is two 2-bit values. Bit 1 of each value is the sign (1 is
negative) and bit 0 the magnitude (1 is 3, 0 is 1), so each of I and Q
takes the values -3, -1, +1 and +3. A sample is stored as the nibble
``{smp_i[1:0], smp_q[1:0]}``.

The capture unit takes one sample per ``smp_valid`` pulse, in the first
``clk`` cycle of the pulse (``smp_valid`` high now and low in the cycle
before). A pulse may be any number of cycles wide, with at least one low
cycle between pulses, so the front end's pulses of five cycles at
102.3 MHz and six at 122.76 MHz work the same way. Sample k of the
snapshot (k = 0 to 40,919) is stored in snapshot word k div 16, bits
4 (k mod 16) + 3 down to 4 (k mod 16). Snapshot words 0 to 1,023 are in S0,
1,024 to 2,047 in S1 and 2,048 to 2,557 in S2. The upper half of word 2,557
is zero.

``SAMPLE_COUNT`` is a free-running 32-bit count of sample pulses since the
end of the core reset. It counts while no capture runs too.

The count follows a fixed rule at the release. Cycle 1 is the ``clk`` cycle
that begins at the edge at which the core's reset ends (``stage4`` of
``kw_core_reset`` goes high), the fourth edge after ``rst_n`` rises, or the
fifth when ``stage1`` misses the first (section 7.2). The capture unit's two
registers of ``smp_valid`` (``valid_in`` and ``valid_before``) reset to 1,
so they still hold 1 at that edge and take ``smp_valid`` as high in the
cycle before cycle 1. A pulse that is high in cycle 1 is therefore not
counted, whether it started before the release or in cycle 1 itself. The
first pulse counted is the first one whose first cycle is cycle 2 or
later, which is a pulse whose low cycle is seen after the reset ends. A
pulse whose first cycle is cycle c is included in ``SAMPLE_COUNT`` from
cycle c + 2 on, so the count is 0 in cycles 1 to 3. Counted from the
pin, a pulse first high in the first to fourth cycle after ``rst_n`` rises
is never counted, one first high in the fifth is counted only when the
core's reset ends at the fourth edge, and every later one is counted. A read of
``SAMPLE_COUNT`` in the first cycle after the reset returns 0 in either
case, since the bridge refuses it with ``pslverr`` (interface
specification, section 5). The rule holds in every configuration.

After the pulse of sample 40,919 the capture unit fills the last word and
sets ``STATUS.HELD`` 11 cycles after the first cycle of that pulse.

4.2 Key message
---------------

A key message is 23 words of 32 bits, most significant word first within
each field.

.. table:: Key message words

   ========  ========  ====================================================
   Words     Field     Use
   ========  ========  ====================================================
   0         header    stored in ``MSG_HEADER``, not interpreted
   1 to 4    seed      AES-128 key; word 1 bits 31 to 24 are key byte 0
   5 to 6    epoch     64-bit epoch, word 5 is bits 63 to 32
   7 to 14   r         ECDSA r, word 7 is bits 255 to 224
   15 to 22  s         ECDSA s, word 15 is bits 255 to 224
   ========  ========  ====================================================

``msg_last`` marks the last word. A message whose ``msg_last`` comes before
word 22 is short. A message whose word 22 lacks ``msg_last`` is long, and
its further words are taken until ``msg_last``. Both finish with
``LENGTH``. The range check (1 <= r, s <= n-1) is made as the words arrive
and is reported at the last word. ``LENGTH`` wins over ``RANGE``, and
``NO_SNAPSHOT`` over both.

4.3 Signature
-------------

The verify follows ECDSA on P-256 as in FIPS 186-4, Digital Signature
Standard, section 6.4, with the curve of its appendix D.1.2.3. The digest e
is the 256-bit value written to the digest window (word 0 most
significant). The verifier computes w = s^-1 mod n, u1 = e w mod n and
u2 = r w mod n, then R = u1 G + u2 Q by Shamir's trick over 256 bits in
Jacobian coordinates. The signature is valid if R is not the point at
infinity and the affine x of R, reduced mod n, equals r. The root public
key Q is trusted and is not checked to lie on the curve.

The x comparison is made without an inversion mod p: it holds if
X = r Z^2 (mod p), or if r + n < p and X = (r + n) Z^2 (mod p).

The point addition formulas do not handle an addend equal to the running
sum. Such a step gives Z = 0, and the verify then fails. For a valid
signature this happens with a probability near 2^-256.

4.4 Marker chips
----------------

Every marker block is one AES-128 encryption (FIPS 197, Advanced Encryption
Standard, section 5.1) under the seed of the key message. Its 128-bit
counter block is

``CB = {epoch[63:0], period[31:0], prn[7:0], 8'h00, block[15:0]}``

with bit 127 as the first bit of byte 0. The period is the code period
number and the block is the block index. Block b of period P covers chips
32 b to 32 b + 31 of that period, so one block flags 32 chips and block 319
covers only chips 10,208 to 10,229.

Chip 32 b + n takes the nibble ``O[127-4n : 124-4n]`` of the block output O.
The chip is marked if bits 2 to 0 of the nibble are zero, and its marker
value is bit 3. One chip in eight is marked on average.

4.5 Spreading code
------------------

The L1C code of a lane follows IS-GPS-800, Navstar GPS Space Segment/User
Segment L1C Interface, section 3.2.2.1. The Legendre sequence L(t),
t = 0 to 10,222, is loaded by firmware into the Legendre SRAM, bit t in word
t div 32, bit t mod 32. The Weil code is W(k) = L(k) xor L((k + w) mod 10,223)
with the lane's Weil index w, which must lie in 0 to 10,222. The
definition holds for any w, and the code expander, which reduces k + w by a
single subtraction of 10,223, follows it for w in that range. The Weil
indices of IS-GPS-800, table 3.2-2, go up to 5,111. The 10,230-chip code
c(n) is W(n) for n < p - 1, the expansion sequence 0, 1, 1, 0, 1, 0, 0 for
n = p - 1 to p + 5, and W(n - 7) for n >= p + 6, where p is the lane's
insertion index (1 to 10,223). A code bit of 0 is +1 and a bit of 1 is -1.

4.6 Replica
-----------

A snapshot starts at code phase phi (0 to 10,229) of code period m. Replica
chip j (j = 0 to 10,239) of a lane stands for chip a = phi - 1 + j counted
from the start of period m. Chips a < 0 belong to period m - 1, chips
10,230 <= a < 20,460 to period m + 1 and a >= 20,460 to period m + 2, each
taken at its chip a mod 10,230 in that period.

The replica holds the snapshot's 10,230 chips with guard chips on both
sides. The following table gives the written chips of each revision. The
ECO revision (section 11) writes a third guard chip after the snapshot's
chips, so that the neighbour rule of section 4.7 finds a written chip on
both sides of every sample.

.. table:: Replica chips by revision

   ================  ======================  ======================
   Chips j           Base revision           ECO revision, ECO C
   ================  ======================  ======================
   0                 guard chip              guard chip
   1 to 10,230       snapshot chips          snapshot chips
   10,231, 10,232    guard chips             guard chips
   10,233            zero                    guard chip
   10,234 to 10,239  zero                    zero
   ================  ======================  ======================

The value of a written chip is its marker value if it is marked and its
code bit otherwise, inverted where the overlay symbol of its period differs
from that of period m. ``PRN[8]`` gives the overlay sign change from period
m to period m + 1. In the base and ECO revisions it inverts every chip of
periods m + 1 and m + 2. ECO C (section 11) adds ``PRN[9]``, the overlay
sign change from period m + 1 to period m + 2: chips of period m + 1 are
inverted when bit 8 is set, and chips of period m + 2 when bit 8 xor bit 9
is set. Chips of periods m - 1 and m are never inverted. Guard chip 10,233
follows the rule of the period it lies in: it is chip (phi + 2) mod 10,230
of period m + 1, or of period m + 2 when phi >= 10,228.

.. table:: Inversion of a chip's value by period

   ==============  ======================  ==============================
   Period          Base and ECO revisions  ECO C
   ==============  ======================  ==============================
   m - 1, m        never                   never
   m + 1           ``PRN[8]``              ``PRN[8]``
   m + 2           ``PRN[8]``              ``PRN[8]`` xor ``PRN[9]``
   ==============  ======================  ==============================

Written chips lie in period m + 2 only when phi >= 10,228: chip 10,233 at
phi = 10,228, and chips 10,232 and 10,233 at phi = 10,229. Samples reach
period m + 2 only at phi = 10,229, in guard chip 10,232, which at most the
last four samples of a pass use (section 4.7). In the base and ECO
revisions one flip bit serves both later periods, so if the overlay sign
changes between periods m + 1 and m + 2, those samples add with the wrong
sign (design review, E5). ECO C gives them the sign of their own period.
Firmware that writes bit 9 as 0 gets from ECO C exactly the replica and
sums of the ECO revision.

The marker blocks taken are every block that holds a written chip, at most
322 per lane in either revision. Chip 10,233 needs a block that chip 10,232
does not use when phi + 2 is a multiple of 32 (phi = 30, 62, ... 10,206) or
phi = 10,228. For those 320 phases the ECO revision takes 322 blocks where
the base revision takes 321.

Replica chip j of lane l is stored in R(l mod 3), word (l div 3) x 320 +
j div 32, bits 2 (j mod 32) + 1 (marked) and 2 (j mod 32) (value).

4.7 Lane
--------

Each lane has a 32-bit carrier NCO and a code NCO with a 32-bit fraction.
For sample k of the snapshot (k = 0 to 40,919):

- The carrier phase is theta_k = (k x CARR_FREQ) mod 2^32. Its bits 31 to 29
  give the index i of the tables below, so the carrier phase starts at zero
  in every pass.
- The code position is x_k = CODE_FRAC + k x CODE_FREQ, and the sample's
  replica chip is j_k = 1 + floor(x_k / 2^32).
- The mixed values are I' = I cos_i + Q sin_i and Q' = Q cos_i - I sin_i.
- The chip sign s is +1 for a chip value of 0 and -1 for 1. The terms s I'
  and s Q' are added to the marked sums if chip j_k is marked, else to the
  unmarked sums.
- In the ECO revision (section 11), the terms are added to the unmarked
  sums only if chips j_k - 1, j_k and j_k + 1 are all unmarked. The marked
  sums are unchanged.

.. table:: Carrier tables

   =====  ===  ===  ===  ===  ===  ===  ===  ===
   i      0    1    2    3    4    5    6    7
   =====  ===  ===  ===  ===  ===  ===  ===  ===
   cos    2    1    -1   -2   -2   -1   1    2
   sin    1    2    2    1    -1   -2   -2   -1
   =====  ===  ===  ===  ===  ===  ===  ===  ===

CODE_FREQ must lie within 2^30 +- 2^30 / 10,000 (code Doppler and clock
offset of 100 ppm), so that no sample reaches past replica chip 10,232 and
the chip index advances by at most one chip a cycle. The sums are 20-bit
two's complement, since 40,920 samples of at most 9 each stay below 2^19.

The lane reads chips through a three-chip shift register holding chips k,
k + 1 and k + 2. It is filled before the pass with chips 0 to 3, so that the
guard chip 0 has passed through chip k. The two samples of a cycle use
chips k and k + 1, and chip k + 2 is the prefetch stage. The marked flags of
chips k, k + 1 and k + 2 are held in registers in the base revision. The
ECO revision adds one register per lane for the marked flag of chip k - 1,
loaded from chip k at each shift. The guard chips give the first and last
samples their neighbours. At the upper code Doppler limit the last sample
sits in guard chip 10,232 from ``CODE_FRAC`` = 0x3A1E6C9E on, and the last
four from 0xFA2356E8 on. The ECO rule then reads chip 10,233 for them, which
is a written guard chip in the ECO revision and ECO C only (section 4.6). The base
rule never reads a neighbour.

4.8 Results
-----------

A result is ``res_data = {Q sum, I sum}``, each sum sign-extended to 32
bits, with ``res_tag = {lane[3:0], marked}``. Each lane gives two results
per pass. The lanes' sums leave through a shift chain that runs from the
west end of the lane band to the east end. Lanes stand on the chain in the
order of l mod 3, then l div 3 (for six lanes 0, 3, 1, 4, 2, 5).
The results leave from the east end, so the last lane on the chain comes
first, its unmarked result before its marked one.

5. Pipelines
============

5.1 Multiplier
--------------

``kw_mont_mul`` computes a b R^-1 mod m with R = 2^256 and m = p or n, on
32-bit words, by finely integrated operand scanning. Both operands are read
one word at a time from VA or VB, operand a once in every row. A 32 x 32
multiply stage with registered operands feeds the accumulate stage, which
adds the product, the running word, the reduction term and the carry in one
cycle. That add is the loop that the multiplier's period rests on, and no
second operation is interleaved. Because -p^-1 mod 2^32 = 1 and every word
of p is 0, 1 or 2^32 - 1, the reduction term mod p needs no multiply. Mod n
each row takes a quotient step and a second pass over the words of n
through the same multiplier. The final subtraction is made word by word
during the write-back, and additions and subtractions share the adder.

.. table:: Cycles per operation, first SRAM access to last write

   ==========================================  ======
   Operation                                   Cycles
   ==========================================  ======
   Product mod p, operands apart               78
   Product mod p, one memory or square         86
   Product mod n, operands apart or square     150
   Product mod n, one memory                   151
   Addition or subtraction                     18
   ==========================================  ======

5.2 Marker generator
--------------------

The AES state is processed one column per cycle. A column step reads the
four bytes of the column after ShiftRows, passes them through four
composite-field S-boxes (GF((2^4)^2)), applies MixColumns and adds the round
key column, all in one cycle. The round key is computed column by column
beside the state, with its own S-box path for the first column of each
round, because the state's S-boxes are busy in every step. One block takes
the load with the first key addition and 10 rounds of four column steps, so
``done`` comes 41 cycles after the request. A request while busy restarts
the block. The composite-field S-box and
on-the-fly key schedule follow "High-Throughput Low-Cost AES Processor"
(section on the S-box by basis transformation) and "Design of a
High-Throughput Low-Power AES Cipher for Network Applications"
(abstract, on-the-fly round keys).

5.3 Lane
--------

Stage 1 registers the sample pair from the lane group's copy of the sample
bus. Stage 2 forms the chip selection, the carrier index and the mixed
terms. Stage 3 adds them into the four sums. The last sample pair reaches
the sums three cycles after it leaves the capture unit's bus register.

6. Cycle budget
===============

The bound from a key message's last word to the last result is 1,000,000
cycles. The verifier's program, generated with its operation counts by
``model/verify_program.py``, gives the counts below. The workload measures
the mean cycles per product and the product count from the verifier's
counters.

.. table:: Verify budget, typical and dense scalars

   ================================  ===============  ===============  ============  ===============  ===============
   Step                              Count typical    Count dense      Cycles each   Cycles typical   Cycles dense
   ================================  ===============  ===============  ============  ===============  ===============
   Products mod p                    4,334            5,614            78 to 86      about 353,000    about 457,000
   Products mod n                    426              426              150           63,900           63,900
   Additions and subtractions        4,913            5,366            18            88,434           96,588
   Verify, as measured                                                               509,353          622,628
   Pass                              1                1                20,460        20,460           20,460
   Result drain and handshakes       2 x LANES        2 x LANES        under 10      under 200        under 200
   Total                                                                             about 530,000    about 643,000
   ================================  ===============  ===============  ============  ===============  ===============

The typical figure is the mean of eight random verifies of the program
model, which equals the RTL's count cycle for cycle. The dense case sets
u1 = u2 = 2^256 - 1 - 2^224. Both stay well inside 900,000 cycles, the 10%
margin under the bound.

Outside the verify and the pass, the sequence takes a fixed part F. When
the verify outlasts the marker generator and code expander, and with
``res_ready`` held high, the last result is taken ``VERIFY_CYCLES`` +
``PASS_CYCLES`` + F cycles after the message's last word. F covers the
start of the verify, the first replica fetch in every lane, the flush of
the lane pipelines and the result drain.

F depends on the phase of the replica port alone. The code expander serves
lane l in slot l div 3 of a three-slot counter, which advances in every
cycle in which the expander's clock runs. The lanes raise their first
requests two cycles after the prepare, and each lane fetches two words
before the pass. At six lanes the third slot serves no lane. F for each
value of the counter in the cycle of the first requests is given below, as
measured on the RTL at both clock periods.

.. table:: Fixed part F by the replica port's phase (cycles)

   ================================  ==========  ===========
   Slot counter at the first         Six lanes   Eight lanes
   requests
   ================================  ==========  ===========
   0                                 44          48
   1                                 44          48
   2                                 45          48
   ================================  ==========  ===========

The counter's phase is set by what the code expander has done since the
core reset: four cycles for each Legendre access that the core performs,
and the cycles of each expansion and each pass. A refused access does not
reach the expander. The phase does not depend on the clock periods, the
APB crossing or the sample pulses, with one exception: a Legendre access
that the core performs in the three cycles before an expansion starts
overlaps it, and F may then take either value. The same sequence of
accesses after a core reset therefore gives the same F at any clock
period. The workload's sequence gives 44 at six lanes and at both grades,
and one, two or three extra Legendre reads before its message give 44, 45
and 44. Its message takes 508,926 + 20,460 + 44 = 529,430 cycles. Firmware
that times a message at six lanes must allow 45.

The marker generator and the code expander run beside the verifier and
start with it. Each marker block takes 42 cycles, 41 in the generator and
one to request the next, and a lane takes at most 322 blocks in either
revision (section 4.6). With each lane's setup and last chips, the two
units take up to about 81,250 cycles at six lanes and 108,350 at eight. The
code expander unit bench measured 108,184 cycles for eight lanes on the
base revision.

A verify outlasts these units unless its scalars u1 and u2 both have many
leading zero bits (u1 = u2 = 1 gives 67,998 cycles). After such a shorter
verify the pass starts when the replica is written, and the time of the
marker generator and code expander takes the place of ``VERIFY_CYCLES`` in
the sum above.

7. Clocks, resets and test
==========================

7.1 Clocks
----------

.. table:: Clocks

   ========  ==========  ===========  ==================================
   Clock     Frequency   Period       Mode
   ========  ==========  ===========  ==================================
   ``clk``   102.3 MHz   9.775 ns     ``func``
   ``pclk``  50 MHz      20 ns        ``func``, asynchronous to ``clk``
   both      25 MHz      40 ns        ``shift``
   ========  ==========  ===========  ==================================

The only crossings are in the APB bridge. The request and acknowledge of
the four-phase handshake pass through ``kw_sync``. Address, write data and
read data are held stable while qualified by them. The core's reset state
passes into pclk through ``kw_reset_sync`` and then ``kw_sync``, so the
bridge sees it only from pclk edges.

7.2 Resets
----------

The core reset passes into ``clk`` through ``kw_core_reset``. Its first
two flops (``stage1``, ``stage2``) form a reset synchronizer as in
``kw_reset_sync``: ``rst_n`` clears them at once, and ``stage2`` rises at
the second ``clk`` edge after ``rst_n`` rises (the third if ``stage1``
goes metastable). This is the port reset. Two plain flops (``stage3``,
``stage4``) follow it, so the core's reset is asserted at the second or
third ``clk`` edge after ``rst_n`` falls and released two edges after the
port reset, at the fourth or fifth edge after ``rst_n`` rises. Every flop of
the core takes the core's reset except the port flops ``msg_ready`` and
``res_valid``, which take the port reset and go low as soon as ``rst_n``
falls. Each is a copy of an internal ready or valid flop and loads only
while the core's reset is high, so it rises at the same edge as its copy.
No logic of the core reads the port flops. The bridge's pclk half also
takes the port reset, so it sees a core reset at once. ``clk`` must run
while ``rst_n`` is low. The APB reset is asserted asynchronously and
released through ``kw_reset_sync`` on pclk, two flops long.

While the core is in reset, the bridge completes every transfer with
``pslverr`` and no effect, ``msg_ready`` and ``res_valid`` are low and
samples are dropped. A core reset alone clears the whole core, including a
held snapshot, a message in progress and the result stream. In the two or
three ``clk`` cycles from the fall of ``rst_n`` to the core's reset, the
ports already show ``msg_ready`` and ``res_valid`` low while the core runs
on. It completes an APB transfer or SRAM access in flight, and it can take
a message word or pass a result that the port no longer offers. The reset
then discards that word or result with the message or result stream in
progress.

The SRAMs take their pins at every edge of the ungated ``clk``. Each owning
unit holds their enables, write enables and addresses in one
``kw_request_reg`` on ``clk``, as the table below gives.

.. table:: SRAM request registers

   =============  ===========  =================================================  =====  ======================
   Unit           SRAMs        Bits                                               Width  Loads with
   =============  ===========  =================================================  =====  ======================
   Verifier       VA, VB       enable, write enable and 8-bit address of each     20     the unit's clock gate
                                                                                          enable
   Code expander  L, R0 to R2  enable and write enable of each                    8      the unit's clock gate
                                                                                          enable
   Capture        S0 to S2     three enables, write enable and 10-bit address     14     every cycle
   =============  ===========  =================================================  =====  ======================

A register that loads with its unit's clock gate enable changes in the
cycles in which that unit's gated clock runs. The code expander's SRAM
addresses and write data stay on its gated clock and have no reset. Each
register clears through its data input at every ``clk`` edge at which the
core's reset is low, so the pins that it drives go to zero at the edge
after the core's reset is asserted, the third or fourth after ``rst_n``
falls, and it leaves the reset at the same edge as the rest of its unit.

Because the core's reset reaches the clear pins only just after a ``clk``
edge, every request, address, write data and clock gate enable in front of
an SRAM changes only at ``clk`` edges, also when ``rst_n`` falls. The
access registered at the edge at which the core's reset is asserted is
made whole at the next edge, and none follows it. A core reset asserted at
any moment therefore leaves the Legendre SRAM, VA, VB and the replica
holding what they held, and a key, digest or Legendre write cut by it
lands whole at its own address or not at all. The recovery and removal
checks of the clear pins and the synchronous clear of the request
registers are timed from ``stage4`` like any other path on ``clk``. The
paths through the clear pins, which the timer leaves out by default, are
checked by the project's own timing run with preset and clear arcs
enabled: no SRAM pin is driven by a flop that the core's reset clears, the
clear reaches no input in front of an SRAM before the edge that asserts it
has taken it, and the port reset reaches only the port flops, ``stage3``
and the bridge's pclk half (Kirkwall-AUTH verification, section 6).

In ``test_mode`` both outputs of ``kw_core_reset`` follow ``rst_n``
through kit multiplexers, so the rule of section 7.3 that ``test_mode``
takes each reset straight from its pin holds. ``stage1`` is a
synchronizer's first stage, on which no scan chain ends.

An APB reset alone clears the bridge's pclk half. After ``presetn`` the
bridge raises a request only once the synchronized acknowledge reads low,
and the core takes a request only after it has seen it low since its own
reset ended. A transfer cut by ``presetn`` may or may not have reached the
core.

The minimum reset lengths are derived in the interface specification.

7.3 Test
--------

Every flip-flop is a scan flop. There are eight chains. Chains 0 to 6 hold
``clk`` flops and chain 7 holds ``pclk`` flops. No chain ends on a
synchronizer's first stage. Chains are stitched by location after global
placement. In ``shift`` both clocks run at 40 ns with ``scan_en`` and
``test_mode`` high. ``test_mode`` takes each reset straight from its pin.
The clock gates are ``sg13g2_slgcp_1`` cells behind ``kw_clock_gate``, with
``scan_en`` as their test enable. They stop each lane, the verifier, the
marker generator and the code expander when idle. In the register block
each stored lane-setting word (``CODE_PHASE``, ``CODE_PERIOD``, ``WEIL`` and
``PRN``) has a gate of its own that opens only for an accepted write to
that word, so its registers load without an enable.

8. Floorplan
============

8.1 Outline
-----------

The outline is a 1.5:1 core at 46% utilization, counting macros and cells
over the core. The cell area is taken from the synthesized netlist and
grown for what the layout adds, as the floorplan script computes it from
the netlist at every run.

.. table:: Core size from the synthesized netlist (six lanes)

   ====================================  ===============
   Quantity                              Value
   ====================================  ===============
   Netlist cell area                     558,779 um2
   Scan flops over plain flops           88,151 um2
   Clock tree, one buffer per 8 sinks    20,464 um2
   Repair allowance, 10% of the logic    64,693 um2
   Cell area after repair (estimate)     732,086 um2
   Macro area, nine SRAMs                1,762,374 um2
   Core at 46%                           5,423,000 um2
   Core                                  2,852.16 x 1,901.34 um
   ====================================  ===============

The routed block holds 0.72 mm2 of cells (run 4 in Kirkwall-AUTH runs,
section 1), so the estimate stands within 2%.

8.2 Regions
-----------

The macros stand in two rows of three 1024x64 SRAMs, with the lanes between
them, so that neither the sample bus nor a replica bus crosses a macro.
The outer macros of each row are flush with the core's sides and the middle
one is centred, so the gaps between them are 249 um, above the 150 um
minimum. Every macro has a 40 um halo.

.. table:: Regions from south to north

   ==============  ==================================================================
   Region          Content
   ==============  ==================================================================
   Row A           S0, S1, S2 on the south core edge, flipped (MX), pins north
   Lane band       452.9 um high; lanes l mod 3 = 0, 1, 2 under R0, R1, R2, the
                   capture unit above S1, the result collector at the east end
   Row B           R0, R1, R2 at y = 880.7 um, pins south into the lane band
   North band      verifier with VA and VB at the west, marker generator, code
                   expander and L in the middle, bridge, registers and control at
                   the east
   ==============  ==================================================================

The lane band is the height between the halos of Row A and Row B. It
holds the lane band's cells at the mean cell density of the free core, so
that both bands are equally full. The arrival registers are placed within 60 um of their
SRAM's pin edge. The sample bus runs from the capture unit to the three
lane columns through one register stage per column. The expander's write
bus and the lanes' settings bus pass through the gaps in Row B.

8.3 Pins
--------

Samples are on the west edge, messages and APB on the north edge, results
and the interrupt on the east edge, and the test pins on the south edge.
``clk`` and ``rst_n`` enter at the middle of the north edge, and the clock
tree reaches the lane band through the two gaps of Row B. The pins of the
east and west edges are on Metal3 and those of the north and south edges on
Metal4. Signal wires are routed on Metal2 to Metal5.

9. Power
========

Metal1 followpins, 0.44 um wide, feed the rows. Vertical TopMetal1 straps,
3 um wide at a 30 um pitch, carry the block's supply pins, and nothing is
drawn on TopMetal2. Horizontal Metal5 straps, 2 um wide every 26 rows, cross
the rows in the bands between the macro rows. Over each SRAM a macro grid of
Metal5 straps at a 30 um pitch crosses the SRAM's Metal4 supply pins
(``VDD!``, ``VDDARRAY!``, ``VSS!``) and joins TopMetal1. The static drop is
at most 3% per rail.

The block assumes that the chip feeds it from horizontal TopMetal2 straps,
10 um wide, across its TopMetal1 pins. VDD and VSS alternate every 50 um,
so each net repeats every 100 um, with VDD centred at y = 50 + 100 k um and
VSS at y = 100 + 100 k um from the die origin. The 40 um between straps
keeps the kit's TopMetal2 spacing rules (TM2.b, and TM2.bR's 5 um beside
lines wider than 5 um), and the straps take 20% of TopMetal2 over the
block. A strap then carries at most about 7 mA even at a default-activity
estimate, far below what the technology LEF allows a 10 um strap (160 mA).
Sign-off feeds each rail at the crossings of these straps with its
TopMetal1 pins, 1,805 points per net, and measures the drop at the
workload's power. The chip's own drop up to the crossings adds to it.

10. Test
========

Every flop is swapped for its scan twin after the floorplan, and eight
chains are stitched by location after global placement. Chains 0 to 6
hold ``clk`` flops and chain 7 the ``pclk`` flops. ``scan_en`` is buffered
as a tree within the fanout limit of 8.

11. Revisions
=============

Three revisions of the block ship at 102.3 MHz. The base revision is the
RTL frozen at its sign-off. The ECO revision adds two functional changes
(ECO A and B) to the routed base database. ECO C, a revision of its own for
the next stepping, adds a third change to the routed database of the ECO
revision. The 122.76 MHz speed grade (section 14) takes ECO C's function,
and ECO D changes only its revision in ``ID``, in metal on the grade's
routed database. ``ID[15:8]`` gives the revision: 0x01 base, 0x02 ECO,
0x03 ECO C and the speed grade, 0x04 the speed grade with ECO D.

.. table:: Changes of the ECO revision

   =====  ==============================================  ===============================
   ECO    Change                                          Logic added
   =====  ==============================================  ===============================
   A      a sample adds to the unmarked sums only if its  one register per lane for the
          chip and both neighbouring chips are unmarked   marked flag of chip k - 1, and
          (section 4.7), and replica chip 10,233 is       the unmarked accumulate enables,
          written as a third guard chip (section 4.6)     and in the code expander the
                                                          write of chip 10,233 and the
                                                          request of its marker block
   B      ``IRQ_STATUS.CAPTURE_OVERRUN``, a sticky flag   two registers, the set, clear,
          set by a capture request that finds a           read and interrupt terms
          snapshot held, with its interrupt enable
   =====  ==============================================  ===============================

.. table:: Change of ECO C

   =====  ==============================================  ===============================
   ECO    Change                                          Logic added
   =====  ==============================================  ===============================
   C      ``PRN[9]`` of each lane, the overlay sign       one register per lane for bit 9
          change from period m + 1 to m + 2: chips of     with its read-back, and in the
          period m + 2 are inverted when ``PRN[8]`` xor   code expander one register for
          ``PRN[9]`` is set (section 4.6). ``PRN[9]``     the selected lane's bit 9 and
          resets to 0 and reads back; a ``PRN`` write     the inversion of period m + 2
          during processing keeps its ``pslverr`` and
          no-effect rule. ``ID`` reads revision 0x03.
   =====  ==============================================  ===============================

ECO D's change is given below.

.. table:: Change of ECO D

   =====  ==============================================  ===============================
   ECO    Change                                          Logic changed
   =====  ==============================================  ===============================
   D      ``ID`` reads revision 0x04 (0x4B410406).        three bits of the ``ID`` read
          Nothing else changes.                           value: bits 8 and 9 to 0, bit
                                                          10 to 1
   =====  ==============================================  ===============================

The ECO revision's RTL and test changes stand as one patch in ``eco/``,
applied to a copy of the frozen sources; those of ECO C stand as a second
patch, applied after the first, and those of ECO D as a third, applied
after both. Each layout change is a script on a routed database, the base's
for the ECO revision, the ECO revision's for ECO C and the speed grade's
for ECO D. The first two add new cells beside the logic they change, and
ECO D uses one of the grade's spare cells in its place (section 14.7). The
first two join their new registers to existing clock leaves of their units
and to the scan chains of their neighbours, and each change routes only
the nets it touches. SRAM placement, the power grid and the clock tree are
kept: no tree cell is added or moved. Counted from the base's final layout, the three changes
together add or move at most 400 instances. Each ECO netlist is proved
equivalent to its patched RTL.

ECO C contains every change of the ECO revision, and where this
specification names the ECO revision's behaviour, ECO C has it too.

ECO A and B added 90 cells and moved none. ECO C adds about 30 on six
lanes, so the three come to about 120 added and none moved. Each lane's
bit 9 register takes a clock leaf of that lane's ``PRN`` word gate
(section 7.3), which already loads bit 8, and joins the scan chain after
the bit 8 register. Its data is a copy of ``active_wdata[9]`` that already
feeds a bit 9 register of the lane, so it is launched and captured as
bit 8 is. The code expander's register for the selected lane's bit 9 is
loaded at the lane's ``LOAD`` step, as its bit 8 register is, and takes a
clock leaf and chain position beside it. The expander inverts a chip by
``period_step[1] and flip``, and ECO C feeds that term
``flip xor (late_flip and period_step[0])`` in place of ``flip``, so that
period m + 1 stays with bit 8 and period m + 2 takes bit 8 xor bit 9. The
read-back of bit 9 adds a term to bit 9 of the bridge's read data
register. ``ID[15:8]`` moves from 0x02 to 0x03 by giving bit 8 of an
``ID`` read back its base value.

No new cell may take a clock leaf, scan enable, reset or data net that
already has eight loads, the kit's fanout limit. The ECO script looks
for a net of the same function with room, stops if it finds none, and
reports each new load (the ECO C layout record gives the figures). A
source net whose copies are all full gets a new buffer that takes over
one of its loads.

12. Integration
===============

Each revision is delivered as 16 views and ``manifest.txt``, which holds
their SHA-256 sums. ``make handoff`` (base), ``make eco-handoff`` (ECO
revision) and ``make eco-c-handoff`` (ECO C) make them from the routed
layouts and read them back. The views
are given below, with ``MODE`` as ``func`` or ``shift`` and ``CORNER`` as
``slow``, ``typ`` or ``fast``.

.. table:: Hand-off views

   ===================================  ==================================================
   View                                 Content
   ===================================  ==================================================
   ``kirkwall_auth.gds``                the block's layout, cells and SRAMs merged
   ``kirkwall_auth.lef``                abstract: outline, signal pins on Metal3 (east
                                        and west edges) and Metal4 (north and south
                                        edges), supply pins on TopMetal1, antenna data
   ``kirkwall_auth.v``                  netlist with scan
   ``kirkwall_auth.spef``               parasitics from the flow's extraction of the
                                        final layout
   ``kirkwall_auth_MODE_CORNER.lib``    timing model of one mode at 1.08 V 125 C,
                                        1.20 V 25 C or 1.32 V -40 C, library
                                        ``kirkwall_auth_MODE_CORNER``
   ``kirkwall_auth_MODE_CORNER.sdc``    constraints of one mode at one corner, reading
                                        no other file
   ===================================  ==================================================

Each delivered SDC gives the port budgets of the interface specification,
section 1, as plain delays against the clock ports, resolved at the mean
clock arrival that its header states. The timing models hold the block's
clock tree in their arcs and were written with no driving cell on the
clock ports, so the chip's own clock tree delay adds to them once. The
SDC, models and SPEF rest on the flow's extraction, which puts the mean
arrival of ``clk`` at the slow corner at 1.506 ns for the base revision
(hand-off run 1). Sign-off run 3 reads 1.621 ns from its own extraction of
the same layout (Hand-off views, hand-off run 1, section 2.2).

Both modes at every corner of every revision are read back in a session
that sees only the delivery and the kit, once with the abstract and the
model and once with the netlist and SPEF (Hand-off views, hand-off run 1,
section 3).

The chip must feed the TopMetal1 supply pins from its TopMetal2 grid of
section 9. Fed at the 1,805 crossings per net, the base revision's static
drop is 0.0238% on ``VDD`` and 0.0215% on ``VSS`` (Static IR drop at the
chip's feed points, section 3). The chip's own drop up to the crossings
adds to it.

The clock arrivals, the delivered constraints, the chip grid and what the
chip's flow must still check are given in the Kirkwall-AUTH integration
notes, sections 3.2, 4.2, 7.3 and 10.

Firmware tells the revisions apart by ``ID[15:8]``.

13. Eight-lane derivative
=========================

The derivative is the frozen RTL with ``LANES = 8``. No unit changes. The
build copies the top module with 8 as the default of ``LANES`` and reads
the other modules as they stand, and ``ID`` reads 0x4B410108. It is built
by the same stages and scripts as the base revision, in a build folder of
its own, and signed off against limits of its own. They equal the base's
and add two goals: the workload runs with eight lanes, and the die area
lies between 5.64 and 5.88 mm2. The derivative is delivered with the same
views as the base (section 12). The base and ECO revisions keep six lanes,
and their power and drop are measured with six.

13.1 Lanes and buses
--------------------

Lane l reads replica SRAM R(l mod 3). Each replica SRAM's arrival
registers feed the lanes of its column, and the snapshot word is
broadcast to all eight lanes through one register stage per column, as in
the base.

.. table:: Lanes by column

   ======  ============  ========  ==============================
   Column  Replica SRAM  Lanes     Result chain positions
   ======  ============  ========  ==============================
   West    R0            0, 3, 6   0, 1, 2
   Middle  R1            1, 4, 7   3, 4, 5
   East    R2            2, 5      6, 7
   ======  ============  ========  ==============================

A column register of the sample bus and of a replica bus drives three
lanes in the west and middle columns and two in the east, against two
everywhere in the base. The columns are 2% wider than the base's, so the
buses grow mainly with the height of the lane band. The west and middle
columns hold half as many lane cells again as in the base, and the east
column as many, while the band's height grows by 16%. The lanes of a full
column therefore fill more of its fence, which reaches to the middles of
the macro gaps. The pass takes 20,460 cycles at any
lane count. The result drain takes 16 results, so the fixed part of the
latency of section 6 grows from 44 to 48 cycles, one for each added
result, and every slot of the replica port serves lanes, so it does not
vary. The workload's message then takes 508,926 + 20,460 + 48 = 529,434
cycles against the bound of 1,000,000. The marker generator and code
expander finish well inside the workload's verify at eight lanes too, and
after a shorter verify the pass waits for the replica (section 6).

13.2 Outline and regions
------------------------

The floorplan script sizes the core from the synthesized netlist by the
rule of section 8.1 and places the regions of section 8.2. The figures
below come from the derivative's synthesis.

.. table:: Core size from the synthesized netlist (eight lanes)

   ====================================  ===============  ===============
   Quantity                              Eight lanes      Six lanes
   ====================================  ===============  ===============
   Cells, of them registers              36,918, 7,105    34,092, 6,073
   Netlist cell area                     636,511 um2      558,779 um2
   Lane band cells                       317,050 um2      250,765 um2
   Scan flops over plain flops           103,130 um2      88,151 um2
   Clock tree, one buffer per 8 sinks    23,941 um2       20,464 um2
   Cell area after repair (estimate)     837,547 um2      732,086 um2
   Core at 46%                           2,911.68 x       2,852.16 x
                                         1,942.92 um      1,901.34 um
   Die with the pin margin               5.763 mm2        5.526 mm2
   Gaps between macros                   278.7 um         249.0 um
   Lane band height                      524.8 um         452.9 um
   Row B at                              952.6 um         880.7 um
   ====================================  ===============  ===============

The pins keep their sides and layers. The east edge carries 71 result pins
along the 525 um of the lane band and the west edge the five sample pins,
so pin pitch binds nowhere.

13.3 Clock, hold and power
--------------------------

The clock tree drives 7,105 flops and nine SRAMs, about 890 leaf buffers at
the fanout limit of 8, against the base's 760. Both need four levels above
the leaves, so the tree keeps the base's depth, and the insertion
delay is expected near the base's 1.62 ns at the slow corner, under the
limit of 2.7 ns. The SRAM inputs fed from the lane band and the north band
get hold repair with 0.1 ns in hand after global routing and again on
extracted wires, as in the base. The chip grid of section 9 feeds the
derivative at the crossings of its straps with the TopMetal1 pins over the
derivative's own outline, and the drop is measured at the workload's power
with eight lanes.

14. 122.76 MHz speed grade
==========================

14.1 Function and clocks
------------------------

The speed grade runs ECO C's function with ``clk`` at 122.76 MHz, six times
the front end's 20.46 MHz sample clock. Its RTL is ECO C's, both patches
applied, with six lanes and no change of its own. It is implemented from
synthesis on the outline and pins of the 102.3 MHz grade, so that the chip
can take its views in place of ECO C's without a new floorplan.

``ID`` reads 0x4B410306, as in ECO C. The register identifies the function
and the lane count, and both grades have the same function, registers and
cycle counts. A different value would need an RTL change, which would end
the grade's equivalence with ECO C and its reuse of ECO C's tests and
proofs. Firmware learns the clock rate from the chip's clock set-up, as it
does for the front end. ECO D makes that change alone, and with it ``ID``
reads 0x4B410406 (section 11).

The clocks are given below.

.. table:: Clocks of the speed grade

   ========  ===========  ===========  =================================================
   Clock     Frequency    Period       Mode and relation
   ========  ===========  ===========  =================================================
   ``clk``   122.76 MHz   8.145 ns     ``func``, six cycles per front-end cycle
   ``pclk``  50 MHz       20 ns        ``func``, asynchronous to ``clk``
   both      25 MHz       40 ns        ``shift``
   ========  ===========  ===========  =================================================

Everything else is as in the 102.3 MHz grade: the ports and their budgets
in ns (interface specification, section 1), the register map, the reset
rules and minimum lengths, the corners, the 5% OCV, the clock uncertainty,
the 0.6 ns skew and 2.7 ns insertion limits, the 3% IR drop limit, the
power grid and the scan plan. Its functional constraints differ from the
102.3 MHz grade's only in the ``clk`` period and in the settling bound of
the APB request's held address and data, which is one ``clk`` period.

The port budgets are the chip's share of the period, so the block keeps
1.63 ns less of each ``clk`` path at 122.76 MHz. The time left inside the
block is given below.

.. table:: Time inside the block on the clk ports (ns)

   ==============================  ======  ===========  ============
   Ports                           Budget  102.3 MHz    122.76 MHz
   ==============================  ======  ===========  ============
   ``smp_*``                       3.5     6.275        4.645
   ``msg_*``, in and out           4.4     5.375        3.745
   ``res_*`` and ``res_ready``     5.3     4.475        2.845
   ``irq``                         4.9     4.875        3.245
   ==============================  ======  ===========  ============

The outputs come straight from registers, and each input passes only the
few gates of its handshake or its own register on the way to flops placed
near its pins. The trial placement met every one of these budgets
(section 14.4), and the APB ports run on ``pclk`` and keep their time.

14.2 Cycle figures and times
----------------------------

Every figure counted in cycles from a message's last word is as in the
102.3 MHz grade, and its time falls by the ratio of the periods. Figures
set by the front end, by ``pclk`` or in ns keep their times and change in
cycles. The figures are given below, with the workload's message of
section 6.

.. table:: Cycle figures and their times at both grades

   ===========================================  ===========  ============  =============
   Figure                                       Cycles       102.3 MHz     122.76 MHz
   ===========================================  ===========  ============  =============
   Pass                                         20,460       200.0 us      166.6 us
   Verify, workload                             508,926      4.975 ms      4.145 ms
   Verify, dense scalars                        622,628      6.086 ms      5.071 ms
   Last message word to last result, workload   529,430      5.175 ms      4.312 ms
   Bound, last word to last result              1,000,000    9.775 ms      8.145 ms
   ===========================================  ===========  ============  =============

The fixed part F of section 6 is 44 or 45 cycles at six lanes at either
grade, and the workload's sequence gives 44 at both.

The front end delivers a sample every fifth front-end cycle (4.092 MHz),
as a pulse one front-end cycle wide. At 122.76 MHz a pulse is six ``clk``
cycles wide and one starts every 30 cycles, against five and 25 at
102.3 MHz. The capture unit takes a sample in the first cycle of each
pulse, so a snapshot of 40,920 samples spans 1,227,600 cycles, still one
code period of 10 ms.

14.3 Outline and pins
---------------------

The die is that of the 102.3 MHz grade, 2,872.32 x 1,924.02 um
(5.526 mm2), with the same macro positions, regions and pins. The
floorplan of section 8.1 sizes the core from the synthesized netlist, which
for the speed grade's netlist gives a core six sites narrower. The grade
therefore takes its die, macro placement and pins from ECO C's final layout
instead of from the netlist, and the sign-off configuration holds its
outline, ports and pins to that layout.

With the die fixed, the die area goal no longer follows the cell area, so
the utilization is held instead. Counting the SRAMs and cells over the core
of 5,422,926 um2, it must not exceed 46.5%, the top of the 102.3 MHz
grade's band, which leaves at most 759,287 um2 for the cells after repair.
The trial's 684,341 um2 would give 45.1%. The floorplan check reports the
figure at every run.

14.4 Timing plan
----------------

Three classes of path bind at 8.145 ns: the SRAM reads, the multiplier
and the AES column step. Each stays within one cycle, as sections 5.1 and
5.2 require, and no cycle or second block is added. The figures come from
a trial synthesis and placement at 8.145 ns with ideal clocks at the slow
corner (122.76 MHz speed grade, trial placement, sections 2 and 3). The
clock gate enables of section 7.3 are a fourth class, which only a built
clock tree times.

.. table:: Binding paths at placement, ideal clocks, slow corner (ns)

   ===================================  ==========  ===========  =============================
   Class                                Slack       Slack        Plan
                                        8.145 ns    9.775 ns
   ===================================  ==========  ===========  =============================
   Read of a 1024x64 SRAM (S0 to S2,    -0.164      +1.467       SRAM clock lead of 0.55 to
   R0 to R2) into its arrival register                            1.0 ns
   Read of L (512x32)                   +0.767      +2.399       none
   Read of VA and VB (256x32)           +2.094      +3.722       none
   Multiplier accumulate add            +0.570      +1.784       timing repair
   Multiplier 32 x 32 multiply stage    -0.002      +1.426       timing repair
   AES column step                      +0.285      +1.463       timing repair
   ===================================  ==========  ===========  =============================

The 1024x64 macro's clock to output is 7.35 ns at the slow corner in its
Liberty, 7.71 ns with the late derate. With the capture flop's setup of
0.338 ns and the 0.3 ns uncertainty, the read needs 8.35 ns, so no
placement meets it with the SRAM clocked with its arrival registers. The
lead is therefore sized from the signed-off path rather than from the
trial. In the 102.3 MHz grade the worst read (R2) signs off at +1.383 ns
(layout run 22, commit 3c5ef09) with the routed tree's lead of up to
0.146 ns already in it. The same tree at 8.145 ns would leave
1.383 - 1.630 = -0.247 ns, so the lead must grow by at least 0.247 ns, and
by some 0.04 ns more for the clock slew at the SRAM pin and the 5% OCV on
its own clock branch.

The lead is counted at the slow corner, with the derates of the setup
check, from the clock pin of each 1024x64 SRAM to the clock pins of its own
arrival registers. It must be at least 0.55 ns, and the clock tree aims at
0.6 ns. It is taken from the paths into the SRAMs, which keep at least
4.45 ns of slack at placement, so up to 1.0 ns is allowed, against the
0.4 ns bound of the 102.3 MHz grade's own clock check. The arrival registers
stay within 60 um of their SRAM's pin edge, with no logic before them. The
0.6 ns skew limit applies to the registers, which the lead does not move,
and their insertion delay stays near the 102.3 MHz grade's 1.6 ns, under
2.7 ns.

At the fast corner the 1024x64 macro's clock to output is 2.64 ns, 2.51 ns
with the early derate, and a lead of 1.0 ns at the slow corner shrinks to
about half there, so the read paths keep about 2 ns over their hold
requirement. The lead adds to the hold slack of the paths into the SRAMs,
which the 102.3 MHz grade repairs with buffers.

The tree builder would balance an SRAM's clock pin with the registers, so
the six 1024x64 clock pins are taken off the clock before the tree is
built. The register tree then reaches its sinks through eight to eleven
levels of buffers and clock gates, about 1.6 ns at the slow corner with
the early derate. Each 1024x64 SRAM instead gets a branch of its own, no
tree level of the register tree: a root buffer beside the ``clk`` pin
drives, for each SRAM, a chain of ``sg13g2_buf_16`` cells, the first a
twentieth of the way out and the rest evenly spaced, at most 1,200 um
apart, up to the SRAM's pin.
A chain passes two to four buffers where the registers pass eight or
more, so its SRAM's clock arrives about 0.5 ns earlier. Buffers in front
of the register tree's root then delay every register, the small SRAMs
and the clock gates alike until the least lead reaches the aim, and each
SRAM's lead is trimmed with small buffers in series at its pin, first on
placement estimates, then on the global routes and last on the routed
extraction. Skew and port timing count from the registers' own arrivals
and do not move. The speed grade's tree takes two root buffers, and its
mean register clock arrival is 1.62 ns at the slow corner in the delivered
views of layout run 26.

After the clock tree is built, each clock gate's clock pin leads its flops
by the gate's own delay and the leaf levels below it, about 1.0 ns for a
lane gate at the slow corner, so its enable must arrive about 1.0 ns
before the period's end less the uncertainty and the gate's setup. The
102.3 MHz grade's worst path has +1.383 ns, so the enables keep at least
that much, and at 8.145 ns they may keep none. The first clock tree of the
grade must report the gating check of every ``kw_clock_gate``, and an
enable that misses is met by sizing its logic or by moving the gate down to
the leaf level of its flops. The grade's tree leaves every enable at least
1.49 ns in hand at the slow corner (layout run 26), so no gate is moved.

The multiplier's accumulate add keeps 0.57 ns at placement because
synthesis built a prefix carry chain at the shorter period. The multiply
stage misses by 0.002 ns through one ``nand2b`` of high fanout and its
buffer, and the AES column step keeps 0.285 ns. The placement and
post-clock-tree repair stages size and buffer these paths, with the
multiplier and marker generator placed as compactly as in the 102.3 MHz
grade.

14.5 Power and IR drop
----------------------

At the same activity per cycle, the dynamic power grows with the clock
rate. ECO C's workload takes 23.1 mW at 102.3 MHz (layout run 24), so the
grade is expected near 27.7 mW, and the leakage does not grow. The static
drop grows with the current, from 0.042% to about 0.051% at the chip's feed
points (section 12), against the limit of 3%. At the flow's default
activity the block would draw about 8.3 mA in each TopMetal2 strap of the
chip grid, far below the 160 mA that a 10 um strap can carry.

The grade's sign-off of layout run 26 (commit d64bc5b) measured 28.2 mW on
the workload, and a static drop of 0.052% on VDD and 0.048% on VSS at the
chip's feed points, worst at the first buffers of two SRAM chains beside
the ``clk`` pin, far below the 3% limit. The drop on VDD is higher than the
current alone explains (about 0.040% from ECO C's 0.034%) because the root
of the SRAM branches and the first buffer of each chain stand near one
another, which is why the first buffers are a twentieth of the way out
(section 14.4).

14.6 Spare cells
----------------

The grade carries spare cells, so that a fix found after tape-out can be
made in metal alone. They stand in 45 clusters, each of the 18 cells in
the table below and of the tie cells that hold their inputs. The mix
follows the functions that the grade's netlist uses most (a22oi, o21ai,
inverters, nand2, nor2, a21oi and xor2 make up 17,500 of its 32,700
cells) and the cells that ECO A, B and C needed (26 mux2, 20 nor2b, 17 scan
flops with reset, 17 or2 and 11 and2 among their 120). The and2 and or2 of
those changes are a nand2 or nor2 with an inverter, buffers and delay
cells mend hold on a rewired net, and a flop with set takes the place of a
register whose reset value changes.

.. table:: Spare cluster

   ==========  ========================  =====  =====================================
   Kind        Cell                      Count  Use
   ==========  ========================  =====  =====================================
   inv         ``sg13g2_inv_1``          2      inversion, and with nand2 or nor2 an
                                                and2 or or2
   nand2       ``sg13g2_nand2_1``        2      gating and decode terms
   nor2        ``sg13g2_nor2_1``         2      gating and decode terms
   nand3       ``sg13g2_nand3_1``        1      three-input terms
   nor2b       ``sg13g2_nor2b_1``        1      a term with one input inverted
   a21oi       ``sg13g2_a21oi_1``        1      and-or terms of read and next-state
                                                logic
   o21ai       ``sg13g2_o21ai_1``        1      or-and terms
   a22oi       ``sg13g2_a22oi_1``        1      two-way selects and read terms
   mux2        ``sg13g2_mux2_1``         2      load and select paths
   xor2        ``sg13g2_xor2_1``         1      inversions by a control bit
   buf         ``sg13g2_buf_2``          1      a long rewired net
   delay       ``sg13g2_dlygate4sd3_1``  1      hold on a rewired net
   flop_reset  ``sg13g2_sdfrbpq_1``      1      a new register that resets to 0
   flop_set    ``sg13g2_sdfbbp_1``       1      a register that sets to 1
   ==========  ========================  =====  =====================================

Every input of a spare is held by a tie cell of its cluster, the reset and
set pins high and every other pin low, so that a spare has a fixed output
and a spare flop neither toggles nor loads the clock. A tie cell holds at
most eight inputs, the fanout limit, which takes six ``sg13g2_tielo`` and
one ``sg13g2_tiehi`` a cluster. Spare flops are on no scan chain. When a
spare flop is used, its clock pin joins an existing leaf net of the clock
tree, that of the register it replaces or of a neighbouring register of
the same unit, so that no tree cell is added, and it takes the chain
position of the register it replaces or joins a chain after a neighbour,
as the new registers of ECO C did. The leaf then keeps at most eight loads,
and the chain lengths stay within one of each other.

The clusters are placed after the clock tree, in free space only, so that
no cell of the grade moves, and the grade keeps the tree built without
them (2,117 buffers on ``clk`` in 12 levels in layout run 26). Spares
placed before the tree would put their tied flops into the placement,
and the tree builder then gives the clock a deeper tree.
Each cluster's cells stand within 40 um of its centre, in the region of
that centre. The centres are
chosen by a greedy cover: every standard cell has a spare of each kind
within 450 um, measured as the Manhattan distance between cell centres,
and every cell of the control unit, the register block, the capture unit
and the results unit within 225 um, since late changes are likeliest
there. A wire of 450 um carries about 78 fF at the platform's 0.17 fF/um,
which a spare of unit drive (``sg13g2_inv_1``) charges in about 0.45 ns at
the slow corner, and 225 um in about 0.25 ns. The paths into those units
keep at least 0.75 ns of slack at 8.145 ns (worst paths between registers
or macros at the slow corner in the whole sign-off of layout run 26:
0.78 ns into the capture unit and 1.43 to 4.99 ns into the other three), and a longer
or critical wire takes the cluster's ``sg13g2_buf_2``. Each standard-cell region (the north
band, the lane band and the two channels between the SRAMs of each row)
has one cluster at least. The cover promises one spare of each kind in
reach, so a change that needs two of a kind takes the second from the next
cluster, and its wires are timed on the changed layout.

In layout run 26 the 45 clusters hold 1,125 cells and 15,350 um2, 0.28%
of the core. The grade's routed cells take 742,596 um2 without them, so
with the SRAMs' 1,762,374 um2 the utilization of the 5,422,926 um2 core
rises from 46.19% to 46.48%, against the cap of 46.5% (section 14.3),
which leaves 1,341 um2.
The spare check counts the spares by kind and region on the routed layout
and measures the two distances, which are at most 400 and 201 um.

14.7 ECO D in metal
-------------------

ECO D (section 11) is made on the grade's routed database with one spare
mux2 and three tie connections, and no cell is added, removed, moved or
resized. The table below gives the cells of the change.

.. table:: Cells of ECO D

   ==========================  ======================================  ====================================
   Change                      Spare used                              Cell left without loads
   ==========================  ======================================  ====================================
   ``ID[8]``, ``ID[9]`` to 0   none: the ``ID`` term's pin of each     none
                               bit's read logic is tied low by a
                               spare cluster's tie cell
   ``ID[10]`` to 1             a mux2 that passes bit 10's read term   none
                               or, with the ``ID`` term high, the
                               high of a tie cell
   ==========================  ======================================  ====================================

The grade's netlist holds the ``ID`` term of bits 1, 2, 8 and 9 as one
active-high net, the output of the nor3 ``u_apb_bridge._1219_``. It enters
bit 8 at the B1 pin of the a21oi ``u_apb_bridge._1458_`` and bit 9 at the
C1 pin of the a221oi ``u_apb_bridge._1487_``, where a low removes it. Bit
10's read terms meet in the nand4 ``u_apb_bridge._1525_``, which enters the
B_N pin of the nor2b ``u_apb_bridge._1527_`` that loads the bit. The mux2
takes the nand4's output on A0, a tie high on A1 and the ``ID`` term on S,
and drives the B_N pin, so that bit 10 gains the term. The script checks
each of these cells and nets by name before it changes them.

ECO D adds no register, so the clock tree and the scan chains are the
grade's. Only the touched nets are routed again. The masks that may change
are Metal1 to Metal5 and the vias between them. TopVia1 and TopMetal1,
which carry only the power grid, and TopVia2 and TopMetal2, on which the
block draws nothing, are held, and no layer below Metal1 changes.
The grade's timing, hold at the fast corner and antenna rules must hold
with the spare's longer wires, and antennas are mended by routing alone,
since a diode cell would be a new cell.
