=====================================================
Runs 034 to 036: release 1.4 on a clean checkout
=====================================================

The release commit of 1.4 is ``4cb0735``. It was cloned into a folder of
its own with an empty build folder, and ``make signoff`` started there
(run 034, 8 threads). The serial run takes about half an hour a sign-off on
this machine when other runs share it, too long for the seven
configurations in this session. The 1.3 and 1.4 layouts were therefore
built by ``make r13`` and ``make r14`` in the same checkout beside it, and
the 1.4 sign-offs run by hand, side by side, with the commands that
``make signoff`` gives them.

Rebuilds
========

Every layout came out with the SHA-256 of its release:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Release
     - Routed DEF
     - Same as
   * - 1.0
     - ``37910a0b…592b1ecd7e``
     - run 014 (``eco/start.sha256``)
   * - 1.1
     - ``c34232fd…4eb6bea93d``
     - run 020 (``grade1200/start.sha256``)
   * - 1.2
     - ``1299afe2…4cddff5c``
     - run 025
   * - 1.3
     - ``23cf835a…8029a1472``
     - run 029 (``eco/r14/start.sha256``)
   * - 1.4
     - ``cbda3b0b…58f3b0e``
     - the development build of runs 032 and 033

Sign-off
========

``make signoff`` signed off 1.0 and 1.1 as before::

   SIGNOFF OPEN quetzal_dts (not signed off): 28 passed; open: drc
   SIGNOFF OPEN quetzal_dts_eco (not signed off): 29 passed; open: drc

Run 035 is the two 1.4 sign-offs by hand on the same build, and run 036 the
release run of ``quetzal_dts_14`` (``--release``, 4 threads)::

   SIGNOFF FAIL quetzal_dts_14 (not signed off): 28 passed; failed: routing; open: drc
   SIGNOFF OPEN quetzal_dts_14_1200 (not signed off): 29 passed; open: drc
   SIGNOFF FAIL quetzal_dts_14 (not signed off): 29 passed; failed: drc

The first line is run 035 at 1.125 GHz, whose ``routing`` check lost a
tile to the kernel (below); the second is run 035 at 1.2 GHz, run again
alone; the third is the release run 036, at which nothing may be open, so
the ``drc`` row fails it as it failed the release runs of 1.1 to 1.3.

Every check of both 1.4 configurations that ran to its end passed but
``drc``, whose 142 ``M4.S.2`` markers are those of runs 032 and 033, and
the figures equal those of 032 and 033 (``record`` compares them within 2%
and passed).

What failed or did not run
==========================

- The machine ran out of memory at about 01:47 with four sign-offs and CI
  running side by side. The kernel stopped a routing tile of the
  ``quetzal_dts_14`` run of 035, whose ``routing`` check then ended in
  ERROR, and the first ``quetzal_dts_14_1200`` run of 035, which was run
  again alone. The ``routing`` check of ``quetzal_dts_14`` passed in the
  release run 036 on the same build.
- ``make signoff`` was stopped during the sign-off of speed grade 1200, to
  free the machine for the 1.4 runs, so the sign-offs of 1.2 and of 1.3 at
  both clocks did not run again on this checkout. Their DEFs are byte for
  byte those of runs 025 and 029, whose verdicts (OPEN on ``drc`` alone)
  stand.
- A ``--release`` run of ``quetzal_dts_14`` on the development build, started
  before the clean checkout's runs, was stopped after 30 minutes without a
  verdict to free the machine.
- ``make r14-checks`` ran on the development build (runs 032 and 033), whose
  DEF is that of this build, and not on this checkout.
