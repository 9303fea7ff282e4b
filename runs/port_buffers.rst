..
   ==========================================================================
   port_buffers.rst  Trial AE1, port buffers past the macros
   ==========================================================================

===============================================================
Run record: trial AE1, the port buffers of pins over the macros
===============================================================

1. Purpose
==========

Run AC1 of the present RTL lays out worse than run L1 of the RTL before review items DR-37 to
DR-49 (``runs/signoff_gate.rst``). Its global route after the tree ends 7,519 tracks over
capacity against 6,674, setup at SS reads -189.9 ps against -134.2 ps, and utilization after
the scan swap is 58.1% against 56.8%. This record reads run AC1's databases for the causes and
tries one mend of the overflow through global route. The flow and RTL of the tree are not
changed by it.

2. What the two runs can show
=============================

Runs AC1 and L1 differ in the flow as well as in the RTL. Since run L1 the repair stage clones
the clock gates and the M3 pairs stand further apart (``runs/gate_clones.rst``), the unpacker's
capture stages are held during global placement (``runs/capture_placement.rst``), and the
sign-off figures of AC1 come from one router pass where L1 had six. Trial N3, the RTL of run L1
on the gate clone flow, already read -313.6 ps of setup at global route against L1's -137.5 ps.
So most of the setup difference is the flow's, and the sign-off figures of the two runs do not
compare pass for pass. The databases of L1 and N3 are gone, so no figure here is measured
against them directly.

3. Causes found
===============

The overflow of each tile in run AC1's congestion report after the tree was shared among the
nets that the tile lists, and each net was traced back through buffers to its source. A working
script outside the tree did this, and it is not kept. Of 7,444 tracks so shared, the ports
``pt_in`` own 1,631, of which 786 are horizontal over replay bank 0's low macro, 487 over bank
1's low macro and 175 in channel 1. The next owners are much smaller (the framer's logic into
``s3_entry`` 551, ``slot_data`` 416).

The 288 pins ``pt_in[0]`` to ``pt_in[287]`` stand over bank 0's low macro at the north edge,
122 of the upper segment over bank 1's, and 339 of the 576 ``pt_out`` pins over the trackers
at the south edge. The repair stage's ``buffer_ports`` puts each port buffer at its pin, and
legalization then moves it to the nearest free site, which for a pin over a macro is the
macro's side. In run AC1 all 576 ``pt_in`` buffers stand in channel 1, those of the lower
segment a mean 20.7 um east of their pins, so 288 nets run east along bank 0's top on M6, the
only horizontal layer over the macros. The crossing plan has the bus cross a macro row on M5 or
M7 from its pin (specification, Floorplan). The same buffer, swapped for a delay cell for hold,
drives about 150 um to the first stage, which is run AC1's worst path at global route.

::

   pt_in[157] (in) -> input3137/Y (HB1xp67)  56.0 fF  slew 1087.1 ps  376.0 ps
   -> u_passthrough.stage_first[157]_reg/D  slack -225.9 ps

Of the 304 setup endpoints that run AC1's sign-off lists below zero at SS, 189 are enable pins
of cloned clock gates. The worst group, 25 endpoints at -189.9 ps, is the scheduler's
``peer_active`` through eight levels and a buffer of 25 loads into clones of the replay unit's
write skid gate, a clone clocked 130 ps before the launching register's next edge. The remap's
skid and main gate groups (-96.3 ps and -77.4 ps) start at ``main_peer`` through the hold term
that DR-49 added to the take.

The floorplan stage on a synthesis of run L1's commit ``8bcb4e7`` gives 13,889.5 um2 after the
scan swap, and the present RTL 14,216.7 um2. The table gives the units that changed.

==================  ====================  ====================  ==========
Unit                ``8bcb4e7``, um2      present, um2          Change
==================  ====================  ====================  ==========
``u_tx_framer``     1,314.9               1,496.5               +181.6
``u_rx_restore``    1,111.6               1,181.2               +69.6
``u_tx_remap``      1,897.2               1,939.9               +42.7
``u_scheduler``     470.1                 508.9                 +38.8
Whole block         13,889.5              14,216.7              +327.2
==================  ====================  ====================  ==========

The framer's 435 field and address registers of DR-43, DR-46 and DR-47 are about 159 um2 of
it as scan flops. The utilization of the fixed outline follows the netlist's area, so no
placement or flow change moves it. Returning to 56.8% needs about 318 um2 less in the RTL.

4. Trial AE1
============

Trial AE1 places each port buffer whose pin stands over a macro just past the macro's inner
edge, in line with its pin, right after ``buffer_ports`` in the repair stage. It moved 749
buffers. The trial ran the change in a clone of commit ``397fc8b``. The repair stage has
carried the same change since, under the label "Port buffers past the macros". The trial took run AC1's stages up
to the scan stitch unchanged, their stamps matching, and ran the command below with an empty
HOME. Its global route ran on four threads against run AC1's eight.

.. code-block:: text

   make build/ctb/9_grt.odb THREADS=4 ROUTE_GATE=0

The table gives the trial against run AC1 at the same stages.

==========================================  ====================  ====================
Figure                                      AC1                   AE1
==========================================  ====================  ====================
Placed setup WNS and TNS at SS              -123.5, -5,182 ps     -128.3, -1,605 ps
Placed cells                                118,529               118,193
Utilization after the scan swap             58.1%                 58.1%
Hold buffers of the clock stage             2,574                 1,052
Cells after the clock stage                 125,524               125,787
Setup and hold WNS after the clock stage    -128.5, -18.6 ps      -129.3, -47.2 ps
Route overflow after the tree               7,519 tracks          4,955 tracks
Overflow on M6, M4 and M2                   3,008, 2,115, 831     1,989, 1,066, 836
Over banks 0 and 1, low halves              1,024, 1,482          85, 261
Over the frame buffer                       1,735                 1,662
South-west corner                           776                   995
Channel 2 and banks 2 and 3, low halves     1, 42                 237, 493
Setup WNS and TNS at global route           -225.9, -30,503 ps    -268.2, -36,192 ps
Hold WNS at global route                    -77.6 ps              -55.8 ps
==========================================  ====================  ====================

The route after the tree falls below run L1's 6,674 tracks. The share of ``pt_in`` falls from
1,631 to 121 tracks, and part of the demand moves to channel 2 and the low halves of banks 2 and
3. Setup at global route is worse. Its worst path is now on the east edge, away from the change,
where a delay cell on ``mac_rx_data[162]`` drives a long net (53.2 fF, 1,002.3 ps slew). The
remap's gate enables also read worse though their registers did not move.

5. Proposals not laid out
=========================

The replay write skid, remap skid and restore skid gates could load on every beat taken in
place of the take decision, which would take 76 of run AC1's 304 failing endpoints off the
deep enables. About 1,580 flops would then clock on every beat. That RTL passed the sign-off's
bench group (16 of 16 items) but was not synthesized or laid out, and its power was not
measured. The clock stage's swap of input buffers for delay cells could be limited to short
nets, or the delay cell put at the register. Utilization needs a smaller form of the framer's
field and address copies.

6. Not done and unchecked
=========================

Trial AE1 was not routed in detail, signed off or carried through the ECO, so its routed setup
and router violations are unknown. One global-route thread count was run, so the change is not
separated from the thread count's noise, which was about 430 tracks between builds AA5 and AB2
of one flow. Whether run L1 had the same jog of the ``pt_in`` nets was not measured. Why the
trial's clock stage adds 599 cells more than run AC1's with 1,522 fewer hold buffers, and why its
hold after the tree reads -47.2 ps at a ``pt_in`` first stage clocked 83 ps late, was not traced.
The use of M5 and M7 over bank 0 after the change was not read.
