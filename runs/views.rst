..
   ==========================================================================
   views.rst  Hand-off views of the second pass and their checks
   ==========================================================================

=======================================
Run record: hand-off views, second pass
=======================================

1. Run
======

``make -j 2 views VIEW_DB=<folder>`` built the hand-off views of the second
full pass's routed database (frozen RTL ``1a8f19e``, ``runs/final.rst``),
with OpenROAD in one thread a session. From an empty view folder its twelve
layout and timing sessions took 13 minutes, two at a time. The LEF,
Liberty and SDC checks then passed, and ``make views-check-bad`` saw each
fail on its spoiled case. A second build from an empty folder gave the
same netlists, SPEF, Liberty and SDC files byte for byte. The LEF's two
supply pins had come out in either order, and are now sorted by name. That layout
is not signed off, so the figures below show the views and their checks,
not the final block.

2. Nominal timing models
========================

The first abstracts, as ``write_timing_model`` gave them, were timed in a
top that holds only the block, with the stand-alone functional constraints,
and compared port by port with the block's own slack in the flow's
constraints. Every port was better through the abstract, by 35 ps at the
median for input setup and hold at SS and by up to 79 ps for output hold.
A model written from the same constraints without their
``set_timing_derate`` lines was equal to the first byte for byte, so the
command leaves the derates out and the arcs are nominal. The 5% variation
on the block's clock and data paths is then missing from every arc, and a
chip cannot add it back by derating the instance, since a derate does not
reach the constraint arcs of the inputs.

The fix keeps the model's arcs and tables and moves each port's values by
the difference between its slack through the model and its slack in the
block, both with ideal edges at the pins: the input constraints by the
setup and hold differences, and the output delays by the setup difference
in the abstract for maximum delays and by the hold difference in a second
abstract for minimum delays. A single clock-to-output arc cannot serve
both, because the fastest path to an output is not its slowest path.

3. Clock pin environment
========================

Fitted with the constraints' driving cell on the clock port, the abstract
would carry that cell's delay into every arc, and the chip, which drives
the pin itself, would count it twice. The fit therefore runs on the
functional constraints without ``set_driving_cell``, and the check runs on
the stand-alone constraints with it, against the block as the sign-off
times it. The driving cell gives the block's clock port a slower edge than
the abstract's arcs assume, which left up to 7.8 ps between the two. The
check allows 10 ps.

4. Results
==========

The table gives the difference of port slack, abstract less block, that is
largest in size over the ports of each row. The two clocks, the two raw
resets and the two supplies are not compared, and a few scan ports that
are constant in the functional mode have no slack.

=======================  =============  =============  =============  =============
Item                     Nominal, SS    Fitted, SS     Fitted, TT     Fitted, FF
=======================  =============  =============  =============  =============
Setup, 1,684 inputs      +56.2 ps       +4.9 ps        +5.3 ps        +4.7 ps
Hold, 1,684 inputs       +48.2 ps       +5.9 ps        -4.0 ps        -4.3 ps
Setup, 1,659 outputs     +45.0 ps       +7.8 ps        +1.1 ps        -1.7 ps
Hold, 1,659 outputs      +78.5 ps       -5.7 ps        -0.4 ps        +1.9 ps
=======================  =============  =============  =============  =============

The fit moved the arcs by up to 53.7 ps for setup and 82.5 ps for hold at
SS (41.2 and 63.9 ps at TT, 34.1 and 52.8 ps at FF). With the abstract for
maximum delays read alone, hold at the outputs is up to 118.1 ps better than
the block's at SS. The LEF check passed with 3,362 signal pins and two
supply pins against the GDS's 3,388 pin shapes. The extracted SPEF equals
the sign-off's own extraction of the same database, its header aside.

5. Not checked
==============

The stand-alone constraints were timed again at SS only, where every
port's slack in both modes equalled that in the flow's constraints within
0.005 ps, and a copy with the late ``clk`` arrival 10 ps too large moved
3,323 ports. TT and FF were not timed with them. The ECO
views were not built in this run, since no ECO database existed yet (the
integration datasheet, section 9.3, gives those of the later ECO run). A trial of the
layout step on the frozen database with the updated kit's layer RC and
extraction rules raised the total capacitance of the first 2,001 nets of
the SPEF by 10.3% to 16.0% (median 15.0%), so those files reach the
extraction, but no timing or Liberty step ran on them.
