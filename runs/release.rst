.. ===========================================================================
.. release.rst  Releases 1.0 to 1.3
.. ===========================================================================

===================
Releases 1.0 to 1.3
===================

1. Build
========

Release 1.0 is commit 7699914. It was built from a fresh clone with an
empty build folder, an empty ``HOME`` and 12 threads, by ``make release``.
That target runs ``make signoff`` (both revisions' whole sign-off with
``--record``, the own checks and faults, and the ECO equivalence proof),
then ``make handoff eco-handoff``, then ``signoff run --release`` on both
configurations in runs of their own. No file of the release names a path
outside the checkout, its build folder, the installed tools and the kit.

Two things in the run differ from that plan. The first ``make release``
passed ``--record --release`` to one run, which the sign-off command
refuses (``SIGNOFF ERROR: CI and releases compare figures with the record;
write it in a run of your own``) before it checks anything. The Makefile
was corrected in commit 7699914 and the release started again from a new
clone. Second, once ``make signoff`` had passed, ``make release`` was
stopped as it entered the hand-off step, and the same two steps were run by
hand side by side, ``make handoff eco-handoff`` with 4 threads and the two
``signoff run --release`` one after the other, to save an hour.

2. Verdicts
===========

The verdict of each run is given below.

.. table:: Runs of release 1.0

   ===========================================================  ===================================
   Command                                                      Verdict
   ===========================================================  ===================================
   ``signoff run signoff/kirkwall_auth.toml --record``          SIGNOFF PASS, 29 passed
   ``make own-checks own-faults``                               7 passed, 1 not applicable, 15
                                                                faults caught
   ``make eco-equivalence``                                     equivalent
   ``signoff run signoff/kirkwall_auth_eco.toml --record``      SIGNOFF PASS, 30 passed
   ``make eco-own-checks``                                      7 passed, 1 not applicable
   ``make handoff eco-handoff``                                 16 views each, all 12 reads passed
                                                                for each revision
   ``signoff run signoff/kirkwall_auth.toml --release``         SIGNOFF PASS, 30 passed, record
                                                                compared
   ``signoff run signoff/kirkwall_auth_eco.toml --release``     SIGNOFF PASS, 31 passed, record
                                                                compared
   ===========================================================  ===================================

The recorded runs' figures stand in runs/signoff.csv and in Sign-off runs,
sections 4 and 5. The release bars compared 23 figures of the base and 24
of the ECO revision with that record, all within 2%. Their DRC ran the
kit's deck without its extra rules, which the sign-off command leaves out
of a release of over 10,000 cells (590 rules against 862 in the recorded
runs). No run checked metal or active density.

The checks that were not applicable are ``frozen`` (base only),
``rebuilt``, ``levels``, ``faults`` and, in the recorded runs, ``record``.
The base freezes nothing, no view is committed for rebuilding, the block
holds no hardened block, no fault is planted through the sign-off command,
and a recording run compares nothing. The own check ``clock_slew`` is not applicable because the SDC
sets no clock-path transition limit.

3. Own checks
=============

The project's own checks gave these results on the two layouts.

.. table:: Own checks of release 1.0

   ==================  =====================================  =====================================
   Check               Base (layout run 5)                    ECO (layout run 7)
   ==================  =====================================  =====================================
   scan_shift          8 chains, 6,073 flops, 90 to 855       8 chains, 6,083 flops, 90 to 859
   xcheck_rtl,         2,978 samples over 2,000 cycles,       the same
   xcheck_netlist,     no unknown control output, ``ID``
   random start        answered
   clock_insertion     1.810 ns, skew 0.363 ns, SRAM lead     1.810 ns, skew 0.363 ns, SRAM lead
                       0.249 ns                               0.248 ns
   clock_slew          not applicable                         not applicable
   outline             46.21%, aspect 1.4929                  46.24%, aspect 1.4929
   topmetal2           nothing on TopMetal2                   nothing on TopMetal2
   ==================  =====================================  =====================================

``make own-faults`` showed each check failing on its generated bad input
(15 faults: four scan faults, two four-state faults, two clock faults, two
outline faults and five TopMetal2 spacing cases).

4. Hand-off
===========

``make handoff eco-handoff`` wrote 16 views and ``manifest.txt`` for each
revision and read every view back in the isolated session of Hand-off
views, hand-off run 1: both modes at the three corners, the model with the
abstract and the netlist with its SPEF, each against the delivered SDC of
its mode and corner. All 12 reads of each revision passed, with 217 signal
pins in the abstract and in every model, no unread SDC line and no
unconstrained port. The worst port slack on the model was 1.868 ns of
setup on the results (base, ``func`` slow; ECO 1.861 ns) and 0.139 ns of
hold on APB at the fast corner in both revisions.

Every view equals the one of hand-off run 1 but the GDS, whose records
differ only in the dates of the library and structure headers. Both
revisions deliver the same abstract. The manifests of the release follow.

Base revision (``build/handoff/manifest.txt``)::

   506409a33eff5c17a0feb8e661abc1dcb60a144f9c0f1388103402c77ca90461  kirkwall_auth.gds
   bf08bd258fc3fef82ed914a94720e808f2d2363a7a7b4b2af5f1451403cb6cf3  kirkwall_auth.lef
   91278aeba56901aa56775d5330ffb50e9c1f7445da3f336116ee49be8e79fe15  kirkwall_auth.v
   fc3f56ea79a061a5aef1d2c57fc91ae9ca022052dbc58b444dfee01bc0aceb8a  kirkwall_auth.spef
   719fd072704b453923f80d8b3f5483f6e5145beba3ab1545d4bb0d11f588daba  kirkwall_auth_func_slow.lib
   a2bb4b4e700a7ac1a375862eb41110f4cc1bb289687a94923257b9ebbfda69ed  kirkwall_auth_func_typ.lib
   2d5602534f9c99107ef7c4b98c4e5a3262c68460bd1d3d85647aa140b803ed29  kirkwall_auth_func_fast.lib
   6a288a46f0a119503bb873c812961d3702abf0035757b216c946505c6b26dfc8  kirkwall_auth_shift_slow.lib
   3c7fa7c6fc925e6aedf77379e9149ed5e09b15ef486eb4fe660931b9246faa6f  kirkwall_auth_shift_typ.lib
   726ca5850da735c3aed69c5056056bd6226ee1dbdf5f7db2cfa809924d95800c  kirkwall_auth_shift_fast.lib
   9698bf33bb1cec5d1388bcefceaf6f0beb92501ebcbbe3aa3dba69e28a31a99c  kirkwall_auth_func_slow.sdc
   9ccf16256ef122d8200f6127c477ca2f0564001eb8660687f14ab02afd71268e  kirkwall_auth_func_typ.sdc
   1f5317d1df23842061427fab0e4f736d941e99830293bbdf39694ffb2a116b74  kirkwall_auth_func_fast.sdc
   339b1fe359f655066c5d31fff22bacecfca52cef1995b0ae31aefdbf1e4d042a  kirkwall_auth_shift_slow.sdc
   043639f9534ec67fb56f58dc6a00b3ea0f23075126f72f3cc83abf4a5a41a74f  kirkwall_auth_shift_typ.sdc
   05c5313fce4aaa1c0c948cd252726f601ae41553e0be084156ada7851484a616  kirkwall_auth_shift_fast.sdc

ECO revision (``build/handoff_eco/manifest.txt``)::

   b36e53ac0a1ec29461b34aea1f0b4c3480bcd16bfb92c4fbc86707d675d053e6  kirkwall_auth.gds
   bf08bd258fc3fef82ed914a94720e808f2d2363a7a7b4b2af5f1451403cb6cf3  kirkwall_auth.lef
   f21c803bae186a239f1f7389c5d92737cd703260cc016ff24cedd2687d680094  kirkwall_auth.v
   62b7ec328adb4d4ade0c07923bc73e54e76d1e968c9a40e5398f05767982e2f4  kirkwall_auth.spef
   263f4b5345ed0a63e7aef620dd04d9669bd0f9eeaa244fe8d3078764762793c3  kirkwall_auth_func_slow.lib
   b81fa26e2d735a701463616763b0c7fc8120cde50902e695da7df9cddbcbdc40  kirkwall_auth_func_typ.lib
   4172dd1261bef8ed5e964146ed7d1dbd7321e15fb34dfb3d88dbda3e228ed29f  kirkwall_auth_func_fast.lib
   bc40f32cd7165e6fd341f0edb878af26c8a5d1300a93665e07ce9204e44ec9a0  kirkwall_auth_shift_slow.lib
   74877cd50393c9616ceaa943b717157859c370c76ed8f40842a57396b6eaa557  kirkwall_auth_shift_typ.lib
   55870ed2b90098d7e27ef8ecc06808b73a2f4f7d73115bdc8247140e3997080b  kirkwall_auth_shift_fast.lib
   cb29e2c2ea13e7e86214182a3fb3790c2a8fc8bff33ab0f32dd1046350ec1d2b  kirkwall_auth_func_slow.sdc
   a7a2fa190ab0e90fed9f8f3bab3de9db3b0fa3beef794429dcd20996d5013d54  kirkwall_auth_func_typ.sdc
   18551477079693b8011f4867ef3a4fb856d4251eb050ac890a1e27e62a25741d  kirkwall_auth_func_fast.sdc
   65f6798cc8126aea20fd9fe891acfa17118c06c3add34bbbd73f2370c652a9df  kirkwall_auth_shift_slow.sdc
   e20c3ed68c659f175be3143c2e4639018fabfdca0ef3145270e400233be35555  kirkwall_auth_shift_typ.sdc
   1a0689a71309765a14773248c5f1ab0b7c56a19591637eacc1e8bf3b542ca449  kirkwall_auth_shift_fast.sdc

5. Not run or open
==================

- The unit benches (``tests/units``) and ``make survivors`` are not part of
  ``make release``. The ECO unit benches of the lane, control units, code
  expander and marker generator passed on the patched sources of commit
  7057c5f, which the release uses unchanged (Kirkwall-AUTH verification,
  section 4).
- CI (``.ci/run``) is no part of the release either. It passed on commit
  7699914 from a fresh clone with an empty ``HOME`` in 13 minutes.
- The open items of the README stand: the eight-lane exit criterion, design
  review E5, the chip's own drop, the routed ECO netlist's equivalence
  through its synthesized netlist, and the chip-level reading of the views.

6. Release 1.1
==============

6.1 Build
---------

Release 1.1 is commit 1c74d9a (tag v1.1). It adds the eight-lane
derivative beside the unchanged base and ECO revisions. It was built from a
fresh clone of that commit with an empty build folder, an empty ``HOME``
and 12 threads. Later commits add only the release's records
(``runs/signoff.csv`` as the recorded runs wrote it) and documents.

The steps of ``make release`` were run by hand in two chains, so that the
whole sign-offs ran one at a time and the lighter steps beside them. The
first chain built the three layouts (``make gds layout-picture
power-sources``, ``make eco``, ``make lanes8``) and then ran the six
sign-off runs one after the other, with the commands and flags of the
Makefile's ``signoff`` and ``release`` targets. Once the layouts were
built, the second chain ran ``make own-checks own-faults``, ``make
eco-equivalence``, ``make eco-own-checks``, ``make lanes8-own-checks`` and
``make handoff eco-handoff lanes8-handoff`` with 2 threads. The three
final DEFs equal those of layout runs 5, 7 and 8 (SHA-256 prefixes
3c40032e, b2cb177c and 880fd6ba), and the clone's checkout stayed clean
but for ``runs/signoff.csv``.

6.2 Verdicts
------------

The verdict of each step is given below.

.. table:: Runs of release 1.1

   ==================================================================  ===================================
   Command                                                             Verdict
   ==================================================================  ===================================
   ``signoff run signoff/kirkwall_auth.toml --record``                 SIGNOFF PASS, 29 passed
   ``make own-checks own-faults``                                      7 passed, 1 not applicable, 15
                                                                       faults caught
   ``make eco-equivalence``                                            equivalent
   ``signoff run signoff/kirkwall_auth_eco.toml --record``             SIGNOFF PASS, 30 passed
   ``make eco-own-checks``                                             7 passed, 1 not applicable
   ``signoff run signoff/kirkwall_auth_lanes8.toml --record``          SIGNOFF PASS, 29 passed
   ``make lanes8-own-checks``                                          7 passed, 1 not applicable
   ``make handoff eco-handoff lanes8-handoff``                         16 views each, all 6 mode and
                                                                       corner reads passed for each
   ``signoff run signoff/kirkwall_auth.toml --release``                SIGNOFF PASS, 30 passed, record
                                                                       compared
   ``signoff run signoff/kirkwall_auth_eco.toml --release``            SIGNOFF PASS, 31 passed, record
                                                                       compared
   ``signoff run signoff/kirkwall_auth_lanes8.toml --release``         SIGNOFF PASS, 30 passed, record
                                                                       compared
   ==================================================================  ===================================

The recorded runs' figures stand in runs/signoff.csv and in Sign-off runs,
sections 6 and 7.

6.3 Own checks
--------------

The base and ECO own checks gave the figures of release 1.0 (section 3).
On the derivative they gave:

.. code-block:: text

   PASS  scan_shift  8 chains, 7105 flops, lengths 90 to 1003, 65 to 978 bits out of each chain as shifted in
   PASS  xcheck_rtl  2978 samples over 2000 clk cycles after release, ID read answered
   PASS  xcheck_netlist  2978 samples over 2000 clk cycles after release, ID read answered
   PASS  xcheck_netlist_random  2978 samples over 2000 clk cycles after release, ID read answered
   PASS  clock_insertion  insertion 1.662 ns (func slow), skew 0.289 ns (func slow), SRAM lead 0.174 ns, 6 views
   N/A   clock_slew  the SDC sets no set_max_transition -clock_path in any of 6 views
   PASS  outline  utilization 46.13% (target 46), aspect 1.4916 (target 1.5), die 2931.84 x 1965.60 um
   PASS  topmetal2  0 shapes on TopMetal2 (layer 134), 0 TM2.bR pairs, in kirkwall_auth

6.4 Hand-off
------------

Every view of the base and ECO revisions equals that of release 1.0, and
every view of the derivative that of hand-off run 2, but the GDS files,
whose records differ only in the dates of the library and structure
headers. The manifests of the base and ECO revisions therefore differ from
section 4 in the GDS line alone::

   256937675d891875630486b62bb2853f05a610adb6babf06efc090ebde133e2d  kirkwall_auth.gds   (base)
   7ce7591005267a84bcf42a1c1fba82c13236a9650045505260f586fd2104ba05  kirkwall_auth.gds   (ECO)

The derivative's manifest (``build/lanes8/handoff/manifest.txt``)::

   d4045d8f105e600cb30e1200d1c06de661467d7e46bdf71f93e227ec80cdab9a  kirkwall_auth.gds
   6e1456d41c925b602c085c9f23290edfb085fa7ae63de7e39355b21d4c892194  kirkwall_auth.lef
   451e2722d90a47959ed9604bce56c0ef9dbd87ec670be5ef34fcd2f7833c6f31  kirkwall_auth.v
   2721210d638ad1c5bf5ba8786c7c7ccbe5d2178cdd069d9c3ed7490d3b729e50  kirkwall_auth.spef
   fab95ab63dfb3603940e625803050a1e8e031c79609522a86fa568587cacb3d8  kirkwall_auth_func_slow.lib
   f4eec7215557b95d4d50b3ca35246de7044f511475b6c7da606f07bdb3afa782  kirkwall_auth_func_typ.lib
   fdf981491723533533bf0045b24100624675882d4536b0f89a85ce855d0c2704  kirkwall_auth_func_fast.lib
   7b01b6ed1656868b915b83d246a43a8016b8d3a5c5997f9aea61bdf5738b6dcc  kirkwall_auth_shift_slow.lib
   5e0811567630a67ec2523dce996abfac085fb66a39bda011a548b85ade2b101c  kirkwall_auth_shift_typ.lib
   95862fec902565fe57c97e02bdc6334d7e5075b40a1467135152d54322ade020  kirkwall_auth_shift_fast.lib
   8e8ba8d78e158996a7ac7fa414eea31e34009d8f97fba5a72cc8cc89d6da93d4  kirkwall_auth_func_slow.sdc
   d539d4b9ed2e333cd1873e7a6c00c2e80171b4c87180e25f45447d82e8011921  kirkwall_auth_func_typ.sdc
   a808d4bc02a8bbc6ecc16117773f321d51e3ab5ad14568c80f6a53dd717c80da  kirkwall_auth_func_fast.sdc
   a76da7685c25e5b969364083031f2e88ceefff7748d0c9b284742776c6f65d70  kirkwall_auth_shift_slow.sdc
   7ce7c3cb7421292005a16d8c41d44dd6e42be5989356945e62dd295d0949e01f  kirkwall_auth_shift_typ.sdc
   ecef8cf864eff8cfd84336f2fb2a2be821e1708b632198578736b15cf0656eaa  kirkwall_auth_shift_fast.sdc

6.5 Not run or open
-------------------

- ``make release`` itself was not run as one command. Its steps were run by
  hand in the order above, with the same commands and flags.
- ``make survivors`` is not part of the release. The unit benches are not
  part of it either; CI runs them (``make units``, ``make eco-units``).
- CI (``.ci/run``) is no part of the release. With the derivative's bench
  and the unit benches of both revisions added, it passed on commit
  efd47cd, which holds the release's code unchanged, from a fresh clone
  with an empty ``HOME`` in 22 minutes, against about 13 before.
- The release bars' DRC left the kit's extra rules out, as in release 1.0;
  the recorded runs ran them with no marker. No run checked metal or active
  density.
- The open items of the README stand: design review E5, the chip's own
  drop, the routed ECO netlist's equivalence through its synthesized
  netlist, and the chip-level reading of the views.

7. Release 1.2
==============

7.1 Build
---------

Release 1.2 is commit fff6d3a (tag v1.2). It adds ECO C beside the
unchanged base and ECO revisions and the eight-lane derivative. It was made
by ``make release`` alone, from a fresh clone of that commit with an empty
build folder and an empty ``HOME``. That command now runs its steps as
make jobs, three at a time: the whole sign-off runs one after another with
12 threads each (ECO C, base, ECO, derivative with ``--record``, then the
release bars in the same order), and beside them the builds (8 threads),
and the own checks, unit benches, equivalence proofs and hand-off views of
each configuration (2 threads). Whole sign-offs stay one at a time, the
machine's rule, because each takes most of its 15 cores. A finished step
leaves a marker under ``build/release/fff6d3a7b139``, so the same command
on the same clean commit resumes where it stopped. The log lines of
``make release`` itself are given below.

The session's time ended before the last step, the derivative's release
bar, so ``make release`` was stopped as that step began, after the seven
other whole runs had passed. Started again in the next session on the
same commit and build folder, it found every other step's marker and ran
that bar alone (the second block of log lines below).

A first ``make release`` on commit f82e4f3 was stopped ten minutes in,
before any whole run had started: the builds of the
ECO revision and ECO C waited for free jobs behind the base's checks,
which held the first whole run back. Commit fff6d3a makes every check and
hand-off step wait until all four configurations are built, and the
release started again from a new clone.

The four final DEFs equal those of layout runs 5, 7, 8 and 9 (SHA-256
prefixes 3c40032e, b2cb177c, 880fd6ba and 56b33616), both patches of
``eco/`` applied unchanged, and the clone's checkout stayed clean but for
``runs/signoff.csv``.

.. code-block:: text

   16:49:04 make release on fff6d3a7b1392acd90af89798840dcc8eaa59bd6
   16:49:04 start views.base
   16:49:04 start views.lanes8
   16:51:41 done  views.base, 2 min
   16:51:41 start views.eco
   16:51:59 done  views.lanes8, 2 min
   16:52:20 done  views.eco, 0 min
   16:52:20 start views.eco_c
   16:53:01 done  views.eco_c, 0 min
   16:53:01 start record.eco_c
   16:53:01 start own.eco_c
   16:53:01 start handoff.eco_c
   16:59:40 done  own.eco_c, 6 min
   16:59:40 start own.base
   17:02:51 done  handoff.eco_c, 9 min
   17:03:18 start handoff.base
   17:08:30 done  own.base, 8 min
   17:08:30 start own.eco
   17:13:29 done  handoff.base, 10 min
   17:13:29 start handoff.eco
   17:15:18 done  own.eco, 6 min
   17:15:18 start own.lanes8
   17:19:20 done  own.lanes8, 4 min
   17:19:20 start handoff.lanes8
   17:23:01 done  handoff.eco, 9 min
   17:30:07 done  handoff.lanes8, 10 min
   17:41:36 done  record.eco_c, 48 min
   SIGNOFF PASS kirkwall_auth_eco_c: 30 passed; not applicable: rebuilt, levels, faults, record
   17:41:36 start record.base
   18:27:14 done  record.base, 45 min
   SIGNOFF PASS kirkwall_auth: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   18:27:14 start record.eco
   19:15:50 done  record.eco, 48 min
   SIGNOFF PASS kirkwall_auth_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   19:15:50 start record.lanes8
   20:11:19 done  record.lanes8, 55 min
   SIGNOFF PASS kirkwall_auth_lanes8: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   20:11:19 start release.eco_c
   20:38:11 done  release.eco_c, 26 min
   SIGNOFF PASS kirkwall_auth_eco_c: 31 passed; not applicable: rebuilt, levels, faults
   20:38:11 start release.base
   21:01:53 done  release.base, 23 min
   SIGNOFF PASS kirkwall_auth: 30 passed; not applicable: frozen, rebuilt, levels, faults
   21:01:53 start release.eco
   21:29:58 done  release.eco, 28 min
   SIGNOFF PASS kirkwall_auth_eco: 31 passed; not applicable: rebuilt, levels, faults
   21:29:58 start release.lanes8

.. code-block:: text

   release: commit fff6d3a7b139, markers in build/release/fff6d3a7b139
   21:42:05 start release.lanes8
   22:09:26 done  release.lanes8, 27 min
   SIGNOFF PASS kirkwall_auth_lanes8: 30 passed; not applicable: frozen, rebuilt, levels, faults
   release: every configuration signed off, checked, delivered and through the release bars

7.2 Verdicts
------------

.. table:: Steps of release 1.2

   ===========================================================  ============================================================
   Command                                                      Verdict
   ===========================================================  ============================================================
   ``make gds layout-picture power-sources``                    built
   ``make lanes8``                                              built
   ``make eco``                                                 built
   ``make eco-c``                                               built
   ``signoff run signoff/kirkwall_auth_eco_c.toml --record``    SIGNOFF PASS, 30 passed
   ``signoff run signoff/kirkwall_auth.toml --record``          SIGNOFF PASS, 29 passed
   ``signoff run signoff/kirkwall_auth_eco.toml --record``      SIGNOFF PASS, 30 passed
   ``signoff run signoff/kirkwall_auth_lanes8.toml --record``   SIGNOFF PASS, 29 passed
   ``make eco-c-equivalence eco-c-own-checks eco-c-units``      equivalent, 7 passed, 1 not applicable, units 8 passed
   ``make own-checks own-faults units``                         7 passed, 1 not applicable, 15 faults caught, units 8 passed
   ``make eco-equivalence eco-own-checks eco-units``            equivalent, 7 passed, 1 not applicable, units 8 passed
   ``make lanes8-own-checks``                                   7 passed, 1 not applicable
   ``make eco-c-handoff``                                       16 views, 6 of 6 reads passed
   ``make handoff``                                             16 views, 6 of 6 reads passed
   ``make eco-handoff``                                         16 views, 6 of 6 reads passed
   ``make lanes8-handoff``                                      16 views, 6 of 6 reads passed
   ``signoff run signoff/kirkwall_auth_eco_c.toml --release``   SIGNOFF PASS, 31 passed, record compared
   ``signoff run signoff/kirkwall_auth.toml --release``         SIGNOFF PASS, 30 passed, record compared
   ``signoff run signoff/kirkwall_auth_eco.toml --release``     SIGNOFF PASS, 31 passed, record compared
   ``signoff run signoff/kirkwall_auth_lanes8.toml --release``  SIGNOFF PASS, 30 passed, record compared
   ===========================================================  ============================================================

The recorded runs' figures stand in runs/signoff.csv and in Sign-off runs,
sections 8 and 9. ECO C's recorded run is its sign-off (ECO C, section 3).

7.3 Own checks and hand-off
---------------------------

The own checks, unit benches and equivalence proofs of every configuration
passed. The base, ECO and derivative own checks gave the figures of
release 1.1. On ECO C they gave:

.. code-block:: text

   PASS  scan_shift  8 chains, 6090 flops, lengths 90 to 863, 65 to 838 bits out of each chain as shifted in
   PASS  xcheck_rtl  2978 samples over 2000 clk cycles after release, ID read answered
   PASS  xcheck_netlist  2978 samples over 2000 clk cycles after release, ID read answered
   PASS  xcheck_netlist_random  2978 samples over 2000 clk cycles after release, ID read answered
   PASS  clock_insertion  insertion 1.810 ns (func slow), skew 0.363 ns (func slow), SRAM lead 0.248 ns, 6 views
   N/A   clock_slew  the SDC sets no set_max_transition -clock_path in any of 6 views
   PASS  outline  utilization 46.26% (target 46), aspect 1.4929 (target 1.5), die 2872.32 x 1924.02 um
   PASS  topmetal2  0 shapes on TopMetal2 (layer 134), 0 TM2.bR pairs, in kirkwall_auth
   eco-c-units: 8 passed, 0 failed

Every view of the base and ECO revisions and the derivative equals that of
release 1.1, and every view of ECO C that of hand-off run 3, but the GDS
files, whose records differ only in the dates of the library and structure
headers. All six reads of each of the four deliveries passed. ECO C's
manifest (``build/handoff_eco_c/manifest.txt``)::

   6db3c051ebea9030db607873355baa4c8494d6d76ea3091672c2cb520adacaad  kirkwall_auth.gds
   bf08bd258fc3fef82ed914a94720e808f2d2363a7a7b4b2af5f1451403cb6cf3  kirkwall_auth.lef
   c0f966f6c29a116496bacd16e172cd7ada098f80125c4f00b3d50fcd9a13de53  kirkwall_auth.v
   29790af0fcda84f87a1321c0cedf19b48ddce5f07cb2e014b49d3b33da3eb253  kirkwall_auth.spef
   8cc8afb5b124e066bbd7bd0dbf949e7a422e47ff4621dce264956d53d0cb41e3  kirkwall_auth_func_slow.lib
   51710ec3317cefc04a3ee61e0188f4525d14b5fe95822cc3f4ad5a89d0657c0c  kirkwall_auth_func_typ.lib
   47ce94cbcb22f79c63e9fec84949e619c32d64d02b88339a047835d77e133b80  kirkwall_auth_func_fast.lib
   8dcec114181fb807dbb7d2527681e8cd89a9d7222f4b3744d86086b0616a5afc  kirkwall_auth_shift_slow.lib
   25d213d8c4c6a2cc6edaaaecd0d59f91ac6b5b7871ad87b23040d6f6a284cfb1  kirkwall_auth_shift_typ.lib
   e054fd452a4fb3c961ec2c08b2fcb4987864b47ae77f36ca3316cd21cca4c404  kirkwall_auth_shift_fast.lib
   ac58d709889d038cbf7876c419bcc0884b86b0e3d596466ad8d3b12a6f0eb310  kirkwall_auth_func_slow.sdc
   88e85f0732a7a4ab6a4f1b42ace8f66a36f530744ea46265280635a5106bba71  kirkwall_auth_func_typ.sdc
   bdf84341aec9617e79b0f3ca4d6feac1fde7187ad69d8d822c11ef263719343a  kirkwall_auth_func_fast.sdc
   bb5fc6e631039754dc1488f7a9a04b8a216cddac7dde60d3c79fd87b51bb5426  kirkwall_auth_shift_slow.sdc
   0ecab51eff22ede77d1e393cc38bf0b797ebdc70d92686839b54bdf08018553c  kirkwall_auth_shift_typ.sdc
   3ae6913c025c0a2f11ef316f6ef4c77442ec5b9e4859f07b637301b8f8290c03  kirkwall_auth_shift_fast.sdc

7.4 Not run or open
-------------------

- ``make survivors`` is not part of the release. The unit benches of the
  base, ECO revision and ECO C are, in their configurations' own-check
  steps (``make units``, ``eco-units``, ``eco-c-units``); the derivative's
  unit benches are the base's, since its modules are the base's.
- CI (``.ci/run``) is no part of the release. It runs its steps side by
  side and passed on commit 3339301, which holds the release's code but for
  the job order of ``make release``, from a fresh clone with an empty
  ``HOME`` in 681 s (11.4 minutes), while the release's builds ran on the
  same machine. Its longest step was the base's benches with mutants and
  coverage (677 s); the other benches took 283 to 361 s, the unit benches
  264 to 278 s and the flow with equivalence and early sign-off 238 s.
- The equivalence tool was not run on ECO C's routed netlist in the
  release. On the ECO revision's it gave no answer (ECO revision, section
  2), and both proofs run through the synthesized netlist. Tried after the
  release, it gave no answer on ECO C's either (ECO C, section 3).
- The release bars' DRC left the kit's extra rules out, as in releases 1.0
  and 1.1; the recorded runs ran them with no marker. No run of the
  release checked metal or active density; the kit's density deck ran on
  the released layouts afterwards (Density and antennas).
- The open items of the README stand: design review E5 in the base and ECO
  revisions and the derivative, the chip's own drop, the routed ECO
  netlists' equivalence through their synthesized netlists, and the
  chip-level reading of the views.

8. Release 1.3
==============

8.1 Build
---------

Release 1.3 is commit 109ec84 (tag v1.3). It adds the 122.76 MHz speed
grade, ``kirkwall_auth_fast``, beside the unchanged base and ECO
revisions, ECO C and the eight-lane derivative, so ``make release`` now
covers five configurations: the five whole sign-offs with ``--record``
(ECO C, base, ECO, derivative, speed grade), then the five release bars in
the same order, one at a time with 12 threads each, and beside them the
builds (8 threads) and the own checks, unit benches, equivalence proofs and
hand-off views of each configuration (2 threads). The speed grade's build
waits on ECO C's, whose final DEF gives its die, macro places and pins.

The release was made by ``make release`` in the project's working
checkout, clean at that commit, with its build folder from the speed
grade's layout work. Every stage there redoes itself when the content of
its inputs changes, so the builds found their results current and took
under three minutes. A fresh clone of the same commit with an empty build
folder (``make gds eco eco-c lanes8 fast THREADS=4``, about 15 minutes)
gave the same five final DEFs, beginning with these SHA-256 prefixes, and
left every committed picture unchanged:

.. table:: Final DEFs of release 1.3

   ==================  ===========  ========  ==================================
   Configuration       Layout run   DEF       File
   ==================  ===========  ========  ==================================
   Base                5            3c40032e  ``build/flow/6_final.def``
   ECO                 7            b2cb177c  ``build/eco/flow/7_eco.def``
   ECO C               9            56b33616  ``build/eco_c/flow/8_eco_c.def``
   Eight lanes         8            880fd6ba  ``build/lanes8/flow/6_final.def``
   Speed grade         13           087b147f  ``build/fast/flow/6_final.def``
   ==================  ===========  ========  ==================================

The release ran over two sessions. The first ran the builds, own checks,
hand-off views and the recorded runs of ECO C and the base, and ended
between runs; the same command, started again on the same clean commit,
found their markers under ``build/release/109ec842baf3`` and ran the rest.
The log lines of ``make release`` follow.

.. code-block:: text

   release: commit 109ec842baf3, markers in build/release/109ec842baf3
   07:55:14 start views.base
   07:55:14 start views.lanes8
   07:55:25 done  views.base, 0 min
   07:55:25 start views.eco
   07:56:14 done  views.eco, 0 min
   07:56:14 start views.eco_c
   07:57:02 done  views.eco_c, 0 min
   07:57:02 start views.fast
   07:57:02 start record.eco_c
   07:57:31 done  views.lanes8, 2 min
   07:57:46 done  views.fast, 0 min
   07:57:46 start handoff.eco_c
   07:57:46 start own.eco_c
   08:03:08 done  handoff.eco_c, 5 min
   08:03:41 start own.base
   08:04:06 done  own.eco_c, 6 min
   08:04:06 start handoff.base
   08:09:06 done  handoff.base, 5 min
   08:10:19 start own.eco
   08:14:00 done  own.base, 10 min
   08:14:08 start handoff.eco
   08:19:57 done  handoff.eco, 5 min
   08:19:57 start own.lanes8
   08:20:00 done  own.eco, 9 min
   08:20:00 start handoff.lanes8
   08:26:57 done  own.lanes8, 7 min
   08:26:57 start own.fast
   08:27:17 done  handoff.lanes8, 7 min
   08:27:17 start handoff.fast
   08:27:20 done  handoff.fast, 0 min
   08:28:42 done  own.fast, 1 min
   08:55:17 done  record.eco_c, 58 min
   SIGNOFF PASS kirkwall_auth_eco_c: 30 passed; not applicable: rebuilt, levels, faults, record
   08:55:17 start record.base
   09:54:09 done  record.base, 58 min
   SIGNOFF PASS kirkwall_auth: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. code-block:: text

   release: commit 109ec842baf3, markers in build/release/109ec842baf3
   10:06:36 start record.eco
   11:02:44 done  record.eco, 56 min
   SIGNOFF PASS kirkwall_auth_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   11:02:44 start record.lanes8
   12:00:14 done  record.lanes8, 57 min
   SIGNOFF PASS kirkwall_auth_lanes8: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   12:00:14 start record.fast
   12:51:46 done  record.fast, 51 min
   SIGNOFF PASS kirkwall_auth_fast: 30 passed; not applicable: rebuilt, levels, faults, record
   12:51:46 start release.eco_c
   13:21:06 done  release.eco_c, 29 min
   SIGNOFF PASS kirkwall_auth_eco_c: 31 passed; not applicable: rebuilt, levels, faults
   13:21:06 start release.base
   13:46:58 done  release.base, 25 min
   SIGNOFF PASS kirkwall_auth: 30 passed; not applicable: frozen, rebuilt, levels, faults
   13:46:58 start release.eco
   14:13:27 done  release.eco, 26 min
   SIGNOFF PASS kirkwall_auth_eco: 31 passed; not applicable: rebuilt, levels, faults
   14:13:27 start release.lanes8
   14:38:09 done  release.lanes8, 24 min
   SIGNOFF PASS kirkwall_auth_lanes8: 30 passed; not applicable: frozen, rebuilt, levels, faults
   14:38:09 start release.fast
   15:05:30 done  release.fast, 27 min
   SIGNOFF PASS kirkwall_auth_fast: 31 passed; not applicable: rebuilt, levels, faults
   release: every configuration signed off, checked, delivered and through the release bars

8.2 Verdicts
------------

.. table:: Steps of release 1.3

   ===========================================================  ============================================================
   Command                                                      Verdict
   ===========================================================  ============================================================
   ``make gds layout-picture power-sources``                    built
   ``make lanes8``                                              built
   ``make eco``                                                 built
   ``make eco-c``                                               built
   ``make fast``                                                built
   ``signoff run signoff/kirkwall_auth_eco_c.toml --record``    SIGNOFF PASS, 30 passed
   ``signoff run signoff/kirkwall_auth.toml --record``          SIGNOFF PASS, 29 passed
   ``signoff run signoff/kirkwall_auth_eco.toml --record``      SIGNOFF PASS, 30 passed
   ``signoff run signoff/kirkwall_auth_lanes8.toml --record``   SIGNOFF PASS, 29 passed
   ``signoff run signoff/kirkwall_auth_fast.toml --record``     SIGNOFF PASS, 30 passed
   ``make eco-c-equivalence eco-c-own-checks eco-c-units``      equivalent, 7 passed, 1 not applicable, units 8 passed
   ``make own-checks own-faults units``                         7 passed, 1 not applicable, 15 faults caught, units 8 passed
   ``make eco-equivalence eco-own-checks eco-units``            equivalent, 7 passed, 1 not applicable, units 8 passed
   ``make lanes8-own-checks``                                   7 passed, 1 not applicable
   ``make fast-equivalence fast-own-checks``                    equivalent, 7 passed, 1 not applicable
   ``make eco-c-handoff``                                       16 views, 6 of 6 reads passed
   ``make handoff``                                             16 views, 6 of 6 reads passed
   ``make eco-handoff``                                         16 views, 6 of 6 reads passed
   ``make lanes8-handoff``                                      16 views, 6 of 6 reads passed
   ``make fast-handoff``                                        16 views, 6 of 6 reads passed
   ``signoff run signoff/kirkwall_auth_eco_c.toml --release``   SIGNOFF PASS, 31 passed, record compared
   ``signoff run signoff/kirkwall_auth.toml --release``         SIGNOFF PASS, 30 passed, record compared
   ``signoff run signoff/kirkwall_auth_eco.toml --release``     SIGNOFF PASS, 31 passed, record compared
   ``signoff run signoff/kirkwall_auth_lanes8.toml --release``  SIGNOFF PASS, 30 passed, record compared
   ``signoff run signoff/kirkwall_auth_fast.toml --release``    SIGNOFF PASS, 31 passed, record compared
   ===========================================================  ============================================================

The recorded runs' figures stand in runs/signoff.csv, which the five
recorded runs left unchanged: each wrote the figures it had recorded before
(Sign-off runs, sections 8 and 9; ECO C, section 3; 122.76 MHz speed
grade, layout runs, section 6).

8.3 Own checks and hand-off
---------------------------

The own checks, unit benches and equivalence proofs of every
configuration passed. The base, ECO revision, ECO C and the derivative
gave the figures of release 1.2. On the speed grade they gave:

.. code-block:: text

   PASS  scan_shift  8 chains, 6090 flops, lengths 90 to 858, 65 to 833 bits out of each chain as shifted in
   PASS  xcheck_rtl  2978 samples over 2000 clk cycles after release, ID read answered
   PASS  xcheck_netlist  2978 samples over 2000 clk cycles after release, ID read answered
   PASS  xcheck_netlist_random  2978 samples over 2000 clk cycles after release, ID read answered
   PASS  clock_insertion  register insertion 1.889 ns (func slow), register skew 0.198 ns (func slow), other SRAMs lead 0.105 ns, window SRAMs lead 0.564 to 0.652 ns (window 0.55 to 1.0 ns), 6 views
   N/A   clock_slew  the SDC sets no set_max_transition -clock_path in any of 6 views
   PASS  outline  utilization 46.15% (target 46, at most 46.5), aspect 1.4929 (target 1.5), die 2872.32 x 1924.02 um, macros 1762374 um2, cells 740382 um2, core 5422926 um2
   PASS  topmetal2  0 shapes on TopMetal2 (layer 134), 0 TM2.bR pairs, in kirkwall_auth

and ``make fast-equivalence`` proved the grade's placed netlist equal to
ECO C's RTL (scan enable held at 0, the nine SRAMs compared at their
pins). The grade has no unit benches of its own: its RTL is ECO C's, whose
unit benches ran in ECO C's step.

Every view of the base, ECO revision, ECO C and the derivative equals
that of release 1.2, but the GDS files of the ECO revision, ECO C and the
derivative, whose records differ only in the dates of the library and
structure headers. All six reads of each of the five deliveries passed.
The speed grade's delivery has ECO C's 217 signal pins in its abstract and
in every model, no unread SDC line and no unconstrained port; its worst
model port slack is 0.661 ns of setup on the results (``func`` slow) and
0.136 ns of hold on the messages at the fast corner, in both modes. Its manifest
(``build/fast/handoff/manifest.txt``)::

   62b92a915b343d0e64e3845c251ceaaa8d9c6eec2d1df895a4e2552c1ecb1b0e  kirkwall_auth.gds
   6ad88ab47824242e6818ba5a464d7532672c264dddd1dfa5543126be6119066c  kirkwall_auth.lef
   223c33e18ef3a7fcfffd5e67537a6201cf946f8992aa1836c2bcaefc26aa3706  kirkwall_auth.v
   a3415a0624f12199cd6aa3eb03ed1c72a26953f3de8c0b3b2b9c688ed80f7162  kirkwall_auth.spef
   86692ad5f2b4f0f2b2f609a47165957c8755aad5e2d9ea9f3f5227f8b5341743  kirkwall_auth_func_slow.lib
   0449705b9cd4a6389e5b00b6884b7153488ebf41451d508dbc51375feb5cf67f  kirkwall_auth_func_typ.lib
   68fd1331dc6eb28d51291347595318eee41d9a79b66890da1d0ddabf6d392ccd  kirkwall_auth_func_fast.lib
   462edc932ad4ff8960a5a3a0e3515f62e52f95029ca4d2a1f34c234c6f707033  kirkwall_auth_shift_slow.lib
   8eb21997b3be9e143cc0dfbdbfd562a0dbe2760900bfb2fc14532824024bd3cd  kirkwall_auth_shift_typ.lib
   f8b1856aec17250432df099634aa0402029b8ff1a36f2488d1d1bcb7437e6e0f  kirkwall_auth_shift_fast.lib
   be56da639ee7a9d616fb26420830f605a6eae9f9d0e32c03e37b1c3888b0b4c3  kirkwall_auth_func_slow.sdc
   4e7ba7009183e6b47fbcc694e955f71f3515755c6144e690d6f395f81cb9a276  kirkwall_auth_func_typ.sdc
   717802fa0dcaf939b2d66822edad0c43d906ce2bc849a893fab7038ec79e5ad0  kirkwall_auth_func_fast.sdc
   e5798fc7462fa72aeb705aeecc1dafa999cda54bab83b4dd9e8d5456610d1d68  kirkwall_auth_shift_slow.sdc
   df792df12a31333a21346e0ee8359cd1bcf90729f517b20e5271f44640366ab2  kirkwall_auth_shift_typ.sdc
   86b24d361ee63d5054a33dbef841cd49efdc69e7e70352b775ce4430b3869d43  kirkwall_auth_shift_fast.sdc

8.4 Not run or open
-------------------

- ``make survivors`` is not part of the release, as in release 1.2.
- CI (``.ci/run``) is no part of the release. It passed on commit 68feb5a,
  which holds the release's code and differs from it in the README only,
  from a fresh clone with an empty ``HOME`` in 12.4 minutes.
- The equivalence tool was not run on the routed netlists of the ECO
  revision, ECO C or the speed grade in the release; the proofs run
  through the synthesized (speed grade: placed) netlists, as before.
- The release bars' DRC left the kit's extra rules out, as in the earlier
  releases; the recorded runs ran them with no marker. No run of the
  release checked density; the kit's density deck ran on the layouts
  outside it (Density and antennas; 122.76 MHz speed grade, layout runs,
  section 6).
- The open items of the README stand: design review SG7 (a listed miss of
  the capture unit bench), design review E5 in the base and ECO revisions
  and the derivative, the speed grade's drop beside the ``clk`` pin, the
  chip's own drop, density, the routed ECO netlists' equivalence through
  their synthesized netlists, and the chip-level reading of the views.
