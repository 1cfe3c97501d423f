=======================
Quetzal-DTS release 1.1
=======================

Release 1.1 is an ECO on the routed database of release 1.0. The placement,
clock trees and wiring of 1.0 stay. Only the cells and nets that two changes
need are added, removed or routed again:

- The lane reset acknowledge comes back from the lane domain only after a
  ``lane_clkN`` edge at which the write half was held in reset, for every
  source, whatever the length of the source and the ratio of the clocks
  (*Quetzal-DTS verification plan*, Lane resets).
- The AXI outputs and ``irq`` hold 60 ps past ``cfg_clk_out`` at its pin, so
  that a master whose clock arrives after the pin meets hold
  (*Quetzal-DTS integration notes*, Views).

The RTL, testbench, constraints and flow stages of 1.0 are left as they are,
and make rebuilds the 1.0 database from them. Every change of 1.1 is a patch
or an added file in ``eco/``.

Sources
=======

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Contents
   * - ``eco/rtl.patch``
     - ``reset_ctrl``: a second ``reset_sync`` in each lane domain
       (``lane_domain[N].cleared_sync``), set while the request is low and
       released by two lane edges while it is high, gives the acknowledge.
       The acknowledge synchronizer (``acknowledge_sync``, now the module
       ``sync_clear``) is cleared while the request is low, so that no
       acknowledge of an earlier reset is left when a new request rises.
       ``quetzal_dts``: ``held_lane_period`` is replaced by
       ``edge_before_release``.
   * - ``eco/constraints.patch``
     - the function constraints: a minimum output delay of -60 ps against
       ``cfg_clk_out`` on the AXI outputs and ``irq``, where 1.0 has 0
   * - ``eco/design.json``
     - the 1.1 design for sign-off, with the patched copies of the RTL
   * - ``eco/edits.tcl``
     - the edits of the round: the copied cones, the sweep of dead gates and
       the hold cells
   * - ``eco/start.sha256``
     - the SHA-256 of the routed DEF of release 1.0 (run 014), from which
       alone the round starts
   * - ``signoff/quetzal_dts_eco.toml``
     - the sign-off configuration of 1.1, with the locked limits of 1.0, a
       ``[frozen]`` table, its own goals and its own row in
       ``signoff/pending``

``make eco-src`` writes the patched copies to ``build/eco/src/``.

The lane reset of 1.1
=====================

The request of a lane is set by any source and is the read half's reset, as
in 1.0. It sets the lane domain's ``reset_sync`` at once, which holds the
write half in reset. In 1.1 it also releases a second ``reset_sync`` in the
lane domain, ``cleared_sync``. Its output, inverted, is the acknowledge. It
rises at the second lane edge after the request rose, when the write half's
reset has been set for a whole lane period, so the write half is cleared at
that edge. It falls at once when the request falls. The request is cleared
at a core edge at which no source is active and the synchronized acknowledge
is high.

A stopped ``lane_clkN`` holds the read half in reset until the clock returns.
No testbench run stops a lane clock.

The ECO round
=============

``make eco`` builds the round from committed files:

#. ``make eco-src`` and ``make eco-synth``: the patched RTL is synthesized as
   1.0 was (``build/eco/synth.v``). That netlist is the reference of
   sign-off's ``equiv`` check and ``files.synth`` of the 1.1 configuration.
#. ``scripts/eco_cones.py`` simulates the two synthesized netlists side by
   side on random values at every register, macro and input port, keyed by
   register name, and finds the register pins whose input changed. It writes
   the fan-in cones of those pins, and of the new registers, in the new
   netlist as edits of the routed database (``build/eco/cones.tcl``). No tool
   computes the patch. Buffers of the new synthesis, which only spread a net
   over its loads there, are left out, and their loads take the buffer's
   input. The script stops on a changed clock, a changed output port or a
   removed register, which it does not patch.
#. ``flow/quetzal_dts/eco.tcl`` loads the routed database of 1.0, checked by
   ``eco/start.sha256``, with the parasitics that sign-off extracted from it
   and the 1.1 constraints, and sources ``eco/edits.tcl``. The edits add the
   cones, move the changed pins to them, and put each new register on the
   clock net of a 1.0 register of its domain. A tie cell gets one copy for
   each load. Gates whose outputs then drive nothing are removed, back
   through their inputs. New cells start at the mean place of the cells that
   they connect to. A cone input on the output of a 1.0 register moves to the
   net of that register's buffer and inverter tree, of the same polarity,
   whose driver lies nearest, and the cells are placed again. Hung on the
   register's own net, the cones loaded the root of the ``core_rst`` tree and
   took 48 ps from the ``spec_valid`` output path (run 017).
#. The same round puts ``BUFx2_ASAP7_75t_R`` cells in front of each AXI
   output that misses hold at either function corner, one at a time between
   the port's net and its driver, until the output holds with 5 ps to spare.
   Nothing else is sized.
#. Cells that the edits left alone are locked, and the new ones are
   legalized into the gaps. Only nets whose pins changed lose their wires,
   and the router routes them again. Should it stop on a pin without an
   access point (DRT-1231), that pin's net loses its wires too and the
   router runs again, up to three times. The round has not met DRT-1231, so
   this branch is not exercised.
#. Fill is placed again, and the result is written to ``build/eco/``, with
   the GDS.

``make signoff`` runs the whole sign-off of 1.0 (``build/signoff/full``),
the round, and the whole sign-off of 1.1 (``build/signoff/eco``).

Result
======

The figures are from the round of run 020 (``make signoff`` on a clean
checkout of the 1.1 release commit, on the routed database of 1.0 that it
rebuilt).

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Change
     - Cells
     - Notes
   * - changed register pins
     - 8
     - D of ``resets.acknowledge_sync.meta[0..3]`` and ``stable[0..3]``
   * - new registers
     - 8
     - ``resets.lane_domain[0..3].cleared_sync.meta`` and ``stable``,
       ``DFFASRHQNx1``, without scan like the other reset synchronizers
   * - gates of the cones
     - 23
     - 13 inverters, 7 ``AND3x1``, one ``OR3x1``, one ``TIEHIx1`` and one
       ``TIELOx1``; three buffers of the new synthesis left out
   * - copies of the tie cells
     - 10
     - one tie cell for each of the 12 tie loads
   * - hold cells on the AXI outputs
     - 109
     - one on 3 outputs, two on 13, three on 24, four on 2 (``axi_bresp``)
   * - gates removed
     - 8
     - ``_078684_`` to ``_078687_`` (``NOR2x1``) and ``_078688_`` to
       ``_078691_`` (``AND2x2``), the old next-state gates of the
       acknowledge synchronizer

Eighteen cone inputs moved onto the buffer trees of ``core_rst`` and of the
requests. Before the hold cells, the 1.0 layout with the 1.1 constraints missed hold
on all 42 outputs at FF, by up to 31.4 ps (``axi_bresp[0]``), and on one at
SS, by 0.7 ps.

Frozen figures and bounds
=========================

Sign-off's ``frozen`` check compares the final layout with the routed DEF of
1.0 and keeps ``placement``, ``pins``, ``pin_order``, ``outline`` and
``ports``. The eight removed gates are its only exceptions. The goals bound
the figures from the patch:

.. list-table::
   :header-rows: 1
   :widths: 18 12 12 58

   * - Figure
     - Bound
     - Run 020
     - Derivation
   * - ``cells_moved``
     - 0
     - 0
     - every 1.0 cell is locked while the new ones are legalized
   * - ``cells_removed``
     - 8
     - 8
     - the old next-state gates of the eight changed pins
   * - ``cells_added``
     - 209
     - 150
     - 41 from the cones (23 gates, 8 registers, 10 tie copies), and at most
       four hold cells on each of the 42 outputs: the worst output is 31.4 ps
       short at FF, 36.4 ps with the margin, and each ``BUFx2_ASAP7_75t_R``
       added 11.3 ps or more there
   * - ``nets_rerouted``
     - 300
     - 223
     - one new net for each added cell (150) and the 64 1.0 nets whose pins
       changed give 214; the rest is room for the nets beside them that the
       router moves (9 in run 020)
