010 Both modes in repair, and the SRAM abstract in DRC
=====================================================

Run 009 missed hold in scan shift by up to 21 ps, on the AXI inputs into the
``cfg_clk`` registers, and the flow had never seen those paths. From the clock
tree on, the flow now times function and scan shift together at the slow and
fast corners (four scenes) and repairs them in one pass. ``func`` keeps its
scan inputs free, so the chains are timed at the functional clocks as before.

With both modes in view, the repair left one shift endpoint, ``cfg_clk_out``
itself. In shift the forwarded clock is an output timed as data against the
mean ``core_clk`` arrival, with no buffer that repair may add on a clock net::

   Startpoint: core_clk (clock source 'core_clk')
   Endpoint: cfg_clk_out (output port clocked by core_clk)
   Mode: shift   Corner: shift_slow     -5.4   slack (VIOLATED)

The port buffer and the buffer that feeds it beside a ``cfg_clk`` leaf are
now ``BUFx2`` in RVT, which puts the port about 45 ps after the ``cfg_clk``
registers at the slow corner. That costs nothing in function, where the AXI
outputs keep over 300 ps of setup slack and the AXI inputs gain hold. The
``test_mode`` net is buffered by the electrical repair (``-case_ports``),
and the unread AXI inputs are listed with their reason. The ``core_clk``
root is set on the line of its pin, 4 um inside the east edge in the channel
between the macro rows, where the builder had put it 11 um in.

DRC
---

The 130 to 132 markers of ``M4.S.2`` stand at eight x positions, at the pin
edge of every SRAM column, and nowhere else::

   M4.S.2 59.108 146.448 59.108 146.472
   M4.S.2 59.132 146.448 59.132 146.472
   132 markers; 0 elsewhere [59.108, 59.132, 73.194, 73.218, 115.916, 115.94, 130.002, 130.026]

The kit's ``fakeram7_2048x39`` LEF has each signal pin as a 24 nm square at
the edge (``rd_out[35]``: ``RECT 0.000 62.208 0.024 62.232``) and an M4
supply stripe in line with some of them from 0.048 um on, so pin and stripe
stand 24 nm apart against 40 nm. A trial that cut the stripes back in the
GDS changed nothing: the flattened windows of the deck hold the macro's LEF
shapes a second time, drawn by sign-off itself, so the markers do not depend
on the GDS. They are listed in ``signoff/pending`` as a fault of the check,
and the GDS keeps the abstract as the LEF gives it.

=============================  ==============  ==============  ==============
Sign-off                       Run 009         Run 010         Run 011
=============================  ==============  ==============  ==============
setup WNS, function SS (ps)    +42.6           +32.4           +45.1
hold WNS, all modes (ps)       -20.8           +9.2            +7.5
shift hold, failing ends (FF)  118             0               0
slew over the limit            4 pins          0               0
DRC markers (M4.S.2)           130             132             130 (pending)
failed checks                  5               drc, record     none; verdict OPEN
=============================  ==============  ==============  ==============

Run 011 (root on the pin's line, both forwarded-clock buffers small) ran
with ``--record`` and wrote ``runs/signoff.csv``. Its verdict is SIGNOFF OPEN
with ``drc`` the only open check. IR drop is 1.62% over 105 feed points a
net, power 81.1 mW on the workload.

Not checked here: the 576 DRC windows of 720 that the sampled runs left out,
and a failing case of the route stage's setup gate.
