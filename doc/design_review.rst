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
cases was read against the plan later. Each finding below changed the plan.
The last column names the bench run (``+test=NAME``), unit bench or sign-off
item that covers it.

.. table:: Review findings

   ====  ========  ==============================================  ================================================  ==============================
   ID    Severity  Failing case                                    Fix                                               Covered by
   ====  ========  ==============================================  ================================================  ==============================
   R1    high      ``smp_valid`` is high for five cycles, so a      one sample per pulse, taken in its first cycle    ``workload`` (five-cycle
                   sample taken per high cycle is stored five                                                         pulses), ``errors`` and
                   times                                                                                              ``fail_then_pass`` (one-cycle)
   R2    high      a failed message never releases the snapshot,    every outcome finishes the message and releases   ``fail_then_pass``
                   so the next pass runs on old samples             the snapshot, a pass needs a fresh snapshot
   R3    high      r = 0 or s = 0 verifies against any key          range check 1 <= r, s <= n-1, accumulator         ``errors``
                                                                    cleared at start, infinity rejected
   R4    high      APB hangs during a core reset and writes after   core reset state crosses into pclk, transfers     ``resets``
                   it                                               complete with ``pslverr``, stated restart rules
   R5    high      markers of one code period used for a snapshot   blocks of periods m and m+1 in snapshot order     ``workload`` lanes at phi = 0,
                   spanning two                                                                                       5, 5,000, 10,229, unit bench
                                                                                                                      of the code expander
   R6    high      ECO A needs chips k-1 to k+2                     live window k, k+1, k+2 started on a guard chip,  lane unit bench, ECO A bench
                                                                    guard chips at both ends of the replica
   R7    medium    second message or digest write corrupts a       ``msg_ready`` low until finish, digest latched,   ``fail_then_pass``
                   running verify or pass                           key and digest writes refused while processing
   R8    medium    six lanes leave R2 empty                         lane l in R(l mod 3) at word (l div 3) x 320      LANES = 6 and 9 bench runs
   R9    medium    SRAM input hold read from the address pin        SRAM clock lead at most 0.4 ns, delay cells at    sign-off hold, slow and fast
                                                                    the wrappers' inputs, ``A_BM`` tied high
   R10   medium    verify budget counted too few additions          products at most 150 cycles, counts from the      ``workload`` figures, locked
                                                                    program, 10% margin                               goals
   C1    high      the firmware's code phase is not tied to the     free-running ``SAMPLE_COUNT``, latched in         ``capture``
                   snapshot's first sample                          ``CAPTURE_FIRST``, lane settings written after
                                                                    the capture
   C2    high      an overlay sign change at the period boundary    lane setting ``PRN[8]`` inverts periods m+1 and    ``workload`` lanes with the
                   cancels the sums                                 m+2                                               flip set
   C3    high      a pass can use samples captured after the seed   unfinished capture discarded at the first word,   ``errors`` (``NO_SNAPSHOT``),
                   became public                                    ``NO_SNAPSHOT`` if no fresh snapshot is held      ``capture``
   C4    medium    core reset assertion reaches bridge logic        core reset state through ``kw_reset_sync`` and    ``resets``, bridge unit bench
                   between pclk edges                               ``kw_sync`` on pclk
   C5    high      guard chips need blocks that the expander        every block holding a written chip, alignment     code expander unit bench,
                   never takes, and alignment after the boundary    restarted at each period boundary                 ``workload``
                   is ten chips late
   ====  ========  ==============================================  ================================================  ==============================
