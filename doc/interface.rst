.. ===========================================================================
.. interface.rst  Kirkwall-AUTH ports, registers and ordering rules
.. ===========================================================================

==============================
Kirkwall-AUTH interface
==============================

1. Ports
========

Every port is a scalar or a packed vector. The table gives each port's
clock and its budget at the block boundary, counted from the mean clock
arrival at the registers.

.. table:: Ports

   ==================  ====  =====  ========  =========================================
   Port                Dir   Width  Clock     Function
   ==================  ====  =====  ========  =========================================
   ``clk``             in    1      --        core clock, 102.3 MHz (122.76 MHz grade)
   ``rst_n``           in    1      async     core reset, active low
   ``smp_valid``       in    1      clk       sample pulse, input budget 3.5 ns
   ``smp_i``           in    2      clk       sample I, sign and magnitude
   ``smp_q``           in    2      clk       sample Q, sign and magnitude
   ``msg_valid``       in    1      clk       message word valid, input 4.4 ns
   ``msg_data``        in    32     clk       message word
   ``msg_last``        in    1      clk       last word of a message
   ``msg_ready``       out   1      clk       message word taken, output 4.4 ns
   ``res_valid``       out   1      clk       result valid, output 5.3 ns
   ``res_data``        out   64     clk       {Q sum, I sum}
   ``res_tag``         out   5      clk       {lane, marked}
   ``res_ready``       in    1      clk       result taken, input 5.3 ns
   ``irq``             out   1      clk       interrupt, active high, output 4.9 ns
   ``pclk``            in    1      --        APB clock, 50 MHz
   ``presetn``         in    1      async     APB reset, active low
   ``psel``            in    1      pclk      APB select, input 8 ns
   ``penable``         in    1      pclk      APB enable
   ``pwrite``          in    1      pclk      APB write
   ``paddr``           in    14     pclk      APB byte address
   ``pwdata``          in    32     pclk      APB write data
   ``prdata``          out   32     pclk      APB read data, output 9 ns
   ``pready``          out   1      pclk      APB ready
   ``pslverr``         out   1      pclk      APB error
   ``scan_en``         in    1      --        scan shift enable, clock gate test enable
   ``test_mode``       in    1      --        test mode, resets from their pins
   ``scan_in``         in    8      --        scan chain inputs
   ``scan_out``        out   8      --        scan chain outputs
   ==================  ====  =====  ========  =========================================

A transfer takes place on the message and result ports in a ``clk`` cycle
in which valid and ready are both high. A sample is taken in the first
``clk`` cycle of each ``smp_valid`` pulse.

2. Register map
===============

Registers are 32 bits wide at word addresses, and ``paddr[1:0]`` is
ignored. An access to an address not listed, to a lane window above
``LANES - 1`` or to offset 0x1C of a lane window, and a write to a
read-only register, complete with ``pslverr`` and no effect, and read
zero. A read of a write-only location returns zero without ``pslverr``.
Reserved bits read zero and ignore writes. A core reset clears every
register, the lane settings and the counters, and keeps the root key, the
digest and the Legendre sequence (section 5).

.. table:: Registers

   =========  ==================  ======  ======================================================
   Address    Name                Access  Content
   =========  ==================  ======  ======================================================
   0x000      ``ID``              RO      [31:16] 0x4B41, [15:8] revision, [7:0] LANES
   0x004      ``CTRL``            WO      [0] CAPTURE, write 1 to request a capture
   0x008      ``STATUS``          RO      see below
   0x00C      ``IRQ_STATUS``      RW1C    [0] CAPTURE_DONE, [1] MSG_DONE, [2] CAPTURE_OVERRUN
   0x010      ``IRQ_ENABLE``      RW      [0] CAPTURE_DONE, [1] MSG_DONE, [2] CAPTURE_OVERRUN
   0x014      ``SAMPLE_COUNT``    RO      sample pulses since the end of the core reset
                                          (specification, section 4.1)
   0x018      ``CAPTURE_FIRST``   RO      sample pulses before sample 0 of the latest capture
                                          that took a sample, completed or discarded
   0x01C      ``PASS_CYCLES``     RO      length of the latest pass in cycles
   0x020      ``VERIFY_CYCLES``   RO      length of the latest verify in cycles
   0x024      ``VERIFY_MODMULS``  RO      modular products in the latest verify
   0x028      ``MODMUL_CYCLES``   RO      cycles spent in those products
   0x02C      ``MSG_HEADER``      RO      word 0 of the latest message
   =========  ==================  ======  ======================================================

``VERIFY_CYCLES``, ``VERIFY_MODMULS``, ``MODMUL_CYCLES`` and
``PASS_CYCLES`` are cleared when their verify or pass starts and count
while it runs.

The revision in ``ID`` is 0x01 in the base revision, 0x02 in the ECO
revision, 0x03 in ECO C and the 122.76 MHz speed grade, and 0x04 in the
speed grade with ECO D. Bit 2 of ``IRQ_STATUS`` and of ``IRQ_ENABLE``
exists in the ECO revision and ECO C, and is reserved in the base.
``CAPTURE_OVERRUN`` is set by a
``CTRL.CAPTURE`` request that the core takes while ``STATUS.HELD`` is set,
including one taken at the ``clk`` edge before ``msg_ready`` rises at a
finish (section 4). A request refused only because a
capture runs or a message is in progress does not set it. ``irq`` is
registered and is high from the cycle after any bit of ``IRQ_STATUS`` and
the same bit of ``IRQ_ENABLE`` are both set. A status bit
that is set and cleared in the same cycle stays set. ``CAPTURE_DONE`` is set
one cycle after ``STATUS.HELD``, and is not raised for a capture that is
discarded.

``SAMPLE_COUNT`` starts from 0 at the end of the core reset. A sample pulse
that is high in the first ``clk`` cycle after the core leaves its reset is
not counted, and the first pulse counted is one whose low cycle is seen
after the reset ends, so its first cycle is the second cycle after the
release or later. The first cycle after the release begins at the edge at
which the core's reset ends, the fourth or fifth ``clk`` edge after
``rst_n`` rises (specification, section 7.2).

.. table:: STATUS fields

   =======  ==============  ===============================================
   Bits     Field           Meaning
   =======  ==============  ===============================================
   0        ``CAPTURING``   a capture runs
   1        ``HELD``        a complete snapshot is held
   2        ``FRESH``       the held snapshot was captured after the last
                            message finished (always equal to ``HELD``)
   3        ``MSG_BUSY``    a message is between its first word and finish
   4        ``VERIFYING``   the verifier runs
   5        ``EXPANDING``   the marker generator and code expander run
   6        ``PASS``        lanes are prepared or a pass runs
   7        ``DRAIN``       results are being delivered
   10:8     ``OUTCOME``     outcome of the latest finished message, 0 before
                            the first
   =======  ==============  ===============================================

3. Windows
==========

3.1 Lane settings
-----------------

Lane l has eight words at 0x200 + 0x20 l. The NCO words stand in the lane
itself and are write-only. The others are read by the code expander and
can be read back.

``PRN[9]`` exists in ECO C only and is reserved in the base and ECO
revisions, where it reads 0. It gives the overlay sign change from period
m + 1 to period m + 2, as ``PRN[8]`` gives the change from period m to
m + 1: chips of period m + 2 are inverted when bit 8 xor bit 9 is set
(specification, section 4.6). It resets to 0 and reads back. Firmware that
writes it as 0 gets the ECO revision's results exactly. Like the rest of
``PRN``, a write during processing ends with ``pslverr`` and has no effect.

.. table:: Lane window

   ======  ================  ======  ===============================================
   Offset  Name              Access  Content
   ======  ================  ======  ===============================================
   0x00    ``CARR_FREQ``     WO      carrier phase step per sample
   0x04    ``CODE_FREQ``     WO      code phase step per sample, in 2^-32 chips
   0x08    ``CODE_FRAC``     WO      code phase fraction at sample 0
   0x0C    ``CODE_PHASE``    RW      [13:0] phi, chip of sample 0 (0 to 10,229)
   0x10    ``CODE_PERIOD``   RW      m, code period number of sample 0
   0x14    ``WEIL``          RW      [13:0] Weil index w (0 to 10,222), [29:16]
                                     insertion index p
   0x18    ``PRN``           RW      [7:0] PRN, [8] overlay flip, [9] overlay
                                     change after period m + 1 (ECO C only)
   0x1C    --                --      reserved
   ======  ================  ======  ===============================================

3.2 Root key and digest
-----------------------

The key and digest window is write-only, with word 0 of each value its most
significant word. Reads return zero.

.. table:: Key and digest window

   ===============  ======================
   Address          Content
   ===============  ======================
   0x400 to 0x41C   Qx, affine x of Q
   0x420 to 0x43C   Qy, affine y of Q
   0x440 to 0x45C   digest e
   ===============  ======================

3.3 Legendre sequence
---------------------

The Legendre SRAM is mapped at 0x2000 to 0x27FC. Word t div 32 holds
L(t) at bit t mod 32. Words 320 to 511 are not used by the code expander.

4. Requests that meet
=====================

The table gives the outcome wherever two requests meet on one address or
resource. "Processing" is the time from the handshake of a message's last
word until the message is finished.

The core takes an APB access at a ``clk`` edge, which orders it against the
other ports. The bridge raises its request at the later of two ``pclk``
edges: the one that samples the access's setup phase, and the second or
third after the one at which the previous access's ``pready`` was sampled
high (the fourth if a synchronizer stage goes metastable), by which the
previous acknowledge is seen low. The core takes the access, and checks it
against processing, at the fourth ``clk`` edge after the request rises, or
the fifth when the request's synchronizer misses the first. An access falls
in processing if the core takes it from the third ``clk`` edge after the
edge that takes the message's last word up to the edge before ``msg_ready``
rises at the finish.

.. table:: Ordering rules

   ==================================================  ===============================================
   Case                                                Outcome
   ==================================================  ===============================================
   Capture request while a snapshot is held, a         ignored; in the ECO revision and ECO C a
   capture runs or a message is in progress            request that finds a snapshot held sets
                                                       ``IRQ_STATUS.CAPTURE_OVERRUN``
   Capture request at a message's finish               one that the core takes at the ``clk`` edge at
                                                       which ``msg_ready`` rises, or later, starts a
                                                       capture, and one taken at the edge before is
                                                       ignored and sees the snapshot held, if the
                                                       message had one
   First message word up to eight cycles after the     the capture counts as unfinished, it is
   first cycle of the last sample's pulse              discarded and the message ends ``NO_SNAPSHOT``
   Second message during a verify or a pass            ``msg_ready`` is low, the message waits
   Lane, key, digest or Legendre write that the core   used by that message, and a later one up to
   takes at or before the second ``clk`` edge after    the finish falls in processing, with
   the edge that takes the last word                   ``pslverr`` and no effect
   Key or digest write during processing               ``pslverr``, no effect
   Legendre access during processing                   ``pslverr``, no effect, a read returns zero
   Lane settings write during processing               ``pslverr``, no effect
   Lane settings or digest written after capture,      used by that message
   before the message's last word
   Lanes' first replica requests meet the replica      the pass starts a cycle later, and the fixed
   port's third slot, which serves no lane at six      part of the latency is 45 cycles instead of 44
   lanes                                               (specification, section 6)
   ``res_ready`` low at the end of a pass              results wait, the message stays in processing
   ``IRQ_STATUS`` bit set and cleared in one cycle     stays set
   ``rst_n`` low during an APB transfer that the core  completes with ``pslverr`` once the bridge sees
   has not taken by the edge at which its reset is     the core reset, no effect
   asserted
   ``rst_n`` low after the core took the request, or   if the acknowledge reaches the bridge first,
   before it takes it in the two or three clk cycles   the transfer completes normally, else with
   until its reset is asserted                         ``pslverr``, and the effect may or may not
                                                       be kept
   Access whose setup phase the bridge samples less    ``pslverr``, no effect, because the bridge
   than 60 ns after ``rst_n`` rises                    sees the core's release late; from 120 ns on it
                                                       completes normally, and in between either, with
                                                       its effect matching its ``pslverr``
   Access right after ``rst_n`` and ``presetn`` rise    ``pslverr`` and no effect, or it waits and
   together                                            completes normally with its effect
   ``presetn`` low during an APB transfer              the transfer is abandoned, the core may or may
                                                       not have performed it
   ==================================================  ===============================================

5. Resets
=========

The minimum lengths below cover every flop, pipeline and handshake that each
reset must clear. ``presetn`` is asserted asynchronously and released
through two synchronizer flops on pclk. ``rst_n`` is asserted
asynchronously at the port flops ``msg_ready`` and ``res_valid`` and at the
bridge's pclk half, and reaches the rest of the core through two more flops
on ``clk``, so the core's reset is asserted at the second or third ``clk``
edge after ``rst_n`` falls (specification, section 7.2). ``clk`` must run
while ``rst_n`` is low. ``msg_ready`` and ``res_valid`` fall between
``clk`` edges, so a message source or result sink that is not reset with
the block must take that fall through a synchronizer or tolerate it.

The limit on ``rst_n`` is a race in the bridge. The pclk half keeps its view
of the core as running for up to two pclk periods after ``rst_n`` falls and
can raise a request at the second edge, which it drops at the next one, up
to 60 ns after the fall. The core samples the request two clk periods after
its own reset ends, which is four clk periods after ``rst_n`` rises. A
request raised before the reset must be seen low by the core, so ``rst_n``
must be low longer than 3 x 20 - 4 x 9.775 = 20.9 ns, about 31 ns with one
clk period for a metastable first stage. In the 122.76 MHz grade the same
sum is 3 x 20 - 4 x 8.145 = 27.4 ns, about 36 ns. The SRAM request
registers clear by the fourth clk edge after ``rst_n`` falls, which takes
``rst_n`` low for up to 4 x 9.775 = 39.1 ns, or 32.6 ns at 122.76 MHz.
``presetn`` needs no more than the flops' reset pulse width. The lengths
in the table hold for both grades.

.. table:: Minimum reset lengths

   ===========  =========
   Reset        Minimum
   ===========  =========
   ``rst_n``    100 ns
   ``presetn``  40 ns
   ===========  =========

``pready`` and ``pslverr`` are low while ``presetn`` is asserted, and the
bridge starts a transfer on ``psel`` in its setup phase, whatever
``penable``. After ``presetn`` alone, an access may start in the next pclk
cycle. It waits two pclk edges, while the bridge's synchronizers settle, and
then completes normally. After ``rst_n`` the port reset ends one to two
clk periods after the rise, three with a metastable first stage, and the
bridge sees that release three to four pclk periods later, through its own
reset synchronizer and a second synchronizer. With the flop, multiplexer
and wire delays that the constraints allow on the way (up to about 10 ns),
the bridge therefore refuses with ``pslverr`` and no effect every access
that it samples less than 60 ns after ``rst_n`` rises, and completes
normally every one sampled 120 ns or more after it, at both grades. The
core's logic leaves its reset two clk periods after the port reset, well
before the bridge passes it a request. A read refused for either reason
returns zero. ``msg_ready`` rises in the clk cycle after the core leaves
its reset, and the message port takes words from then on.

``rst_n`` may fall at any moment. The SRAMs' pins and every input of
their request registers change only at ``clk`` edges (specification,
section 7.2), so a core reset leaves the root key, the digest and the
Legendre sequence as they were, and firmware need not load the key or the
Legendre sequence again after it. A key, digest or Legendre write cut by
the reset takes effect on its whole word at its own address or not at all,
as the ordering rules of section 4 give. An APB transfer that the core
takes in the cycles between the fall of ``rst_n`` and the core's reset can
still complete with ``pslverr``, so a transfer cut by a core reset may or
may not have taken effect. A message word offered while ``msg_ready`` is
low in those cycles may be taken into the message in progress, which the
reset then discards.
