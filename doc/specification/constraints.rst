Constraints
-----------

Each mode has one SDC file, in ps and fF, arranged by clock and interface. Both files set the
clocks, the uncertainty, the derates and the port environment of `Port budgets`_, and both can
be read again after the clock tree is built, when they propagate the clocks and refer every
port delay to the mean clock arrival at the registers. The modes differ as given below.

========== ================================== ========== ============ ============
Mode       File                               ``clk``    ``ring_clk`` ``scan_en``
========== ================================== ========== ============ ============
``func``   ``flow/constraints/ctb_func.sdc``  1,000 ps   10,000 ps    0
``shift``  ``flow/constraints/ctb_shift.sdc`` 10,000 ps  10,000 ps    1
========== ================================== ========== ============ ============

Scan port budgets
~~~~~~~~~~~~~~~~~

In shift mode every scan port has a budget of 4 ns, in and out, on the clock of its chain
(``clk`` for chains 0 to 14, ``ring_clk`` for chain 15). This is the share that the ring ports
take of the same 10 ns period on the same south edge, so the chip meets one budget for every
100 MHz port of the block. It leaves 10 - 4 - 0.03 = 5.97 ns inside the block for a path that
holds only a wire and its buffers, between the pin and the first register of a chain or between
the last register and the pin. Because the chains are stitched by location, the first and last
registers of a chain can lie anywhere in the core, so the budget allows for a path across the
whole core.

In functional mode ``scan_en`` is low, so ``scan_in`` reaches only scan inputs that are not
selected, and each ``scan_out`` follows the last register of its chain. These ports still get a
budget, so that no path is left untimed. Chains 0 to 14 take the west edge's 400 ps on ``clk``
and chain 15 takes 4 ns on ``ring_clk``.

The functional ports keep their functional budgets in shift mode, measured on the 10 ns shift
clocks, because the logic outside that drives and samples them does not change.

Resets and crossings
~~~~~~~~~~~~~~~~~~~~

``rst_n`` and ``ring_rst_n`` have no phase relation to either clock, and each reaches only the
first stage of its own ``ctb_reset_sync``. Each is bounded by a maximum delay of 1,000 ps from
its pin, without clock latency and without a hold check, so that its synchronizer stays near
the pin. Each also has an input delay of 0 on its own domain's clock, only so that the timer
counts that first stage as a constrained endpoint. The bound, not the period, limits the path.

Every path between ``clk`` and ``ring_clk`` is one of the crossings of `Clock domain
crossings`_. Each is bounded by a maximum delay of 1,000 ps without clock latency and has no
hold check, in both modes. A word is loaded only on the clock edge after the second stage of its
level's synchronizer has seen the level, at least two periods of the receiving clock (2 ns) after
the launch, so a word that settles within 1 ns is stable when it is loaded.

The constraints set no limit of their own on slew, capacitance or fanout. The Liberty limits
apply, and the clock tree is held to the sign-off limit on clock pin slew.
