017 and 018 The first 1.1 release candidate
============================================

Run 017 is ``make signoff`` on a clean checkout of commit ``7396d5a`` with
an empty build folder, at 8 threads (40 minutes). It rebuilt the 1.0 layout,
whose routed and final DEFs had the SHA-256 of run 014's
(``37910a0b...1ecd7e``), signed off 1.0, ran the round, and signed off 1.1.
Run 018 is ``signoff run signoff/quetzal_dts_eco.toml --release`` on the same
build.

::

   SIGNOFF OPEN quetzal_dts (not signed off): 27 passed; open: drc; not applicable: lock, ...
   SIGNOFF OPEN quetzal_dts_eco (not signed off): 28 passed; open: drc; not applicable: lock, ...
   SIGNOFF FAIL quetzal_dts_eco (not signed off): 29 passed; failed: drc (run 018)

The locked limits were not beside that checkout when run 017 started, so
its ``lock`` check had nothing to compare. ``signoff run ... --only lock``
on the same checkout afterwards passed for both configurations, and run 018
passed it. The round gave the DEF of run 016 byte for byte.

The fault
---------

``make margins`` on the 1.1 build showed the spectrum outputs 46 ps closer
to their limit than in 1.0. Sign-off's own worst output setup at SS fell
from +116.7 ps (``spec_data[126]``, 1.0) to +68.9 ps (``spec_valid``, from
the ``core_rst`` synchronizer). The cones hung on the synchronizer's own
output, the root of the ``core_rst`` tree, with two ``BUFx8`` and a
``BUFx12`` that the new synthesis had put there, and its clock-to-output rose
to 134 ps::

   134.4  393.7 ^ resets.core_sync.stable$_DFF_PN1_/QN (DFFASRHQNx1_ASAP7_75t_SL)
   ...
     2.4  615.7 ^ spec_valid (out)
          42.5   slack (MET)        make margins, with the 26.7 ps of uncertainty

Every check still passed, but an ECO should not spend another path's
margin. The round now leaves the new synthesis's buffers out and moves each
cone input onto the nearest net of the register's own buffer tree, of the
same polarity (commit ``fe57c1c``). A first try of that placed the cells
before moving the inputs, pulled the acknowledge gates toward ``core_rst``
and failed the 400 ps acknowledge crossing by 19.5 ps in the round's own
timing. The cells are now placed again after the move, and the inputs move
once more. That round gave the 1.0 output margin back (+116.6 ps) and
acknowledge crossings of 204.0 to 225.8 ps, and its figures were recorded
by a whole sign-off run with ``--record`` (run 019, SIGNOFF OPEN on ``drc``
alone). Runs 017 and 018 are superseded by runs 020 and 021.
