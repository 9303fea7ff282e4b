..
   ==========================================================================
   timer.rst  Flow timer against the sign-off's on the closure layout
   ==========================================================================

==========================================================
Run record: flow timer against the sign-off's
==========================================================

1. Question
===========

On the closure layout (``runs/final.rst``, sections 11 to 15) the flow's
final report read +149.7 ps of worst setup, while the sign-off read
-460.1 ps on the same database. The repair stages act on the flow's
timer, so the gap had to be found before the next repair.

The settings were compared first. The flow's final stage loads SS and FF
in one session, reads the functional constraints with the scan enable
free and the clocks propagated, extracts the routed wires with OpenRCX
and writes the SPEF. The sign-off extracts with the same rules (its SPEF
equals the flow's but for the date line), and times one corner a session
with the scan enable held by the mode. It loads RVT views besides LVT and
SLVT and a copy of the sequential Liberty without the ``when`` condition
on the clock gate arcs, and it enables recovery, removal and gated clock
checks. It reads the SPEF before and after the constraints, so that
``at_mean_arrival`` picks the port reference register on routed wiring.
Derates, uncertainty, clock propagation, macro views and their derates
are the constraints' own and the same on both sides.

2. Cause
========

``11_final`` extracted the parasitics and wrote the SPEF but never read it.
``extract_parasitics`` fills only the database, so the final report timed
the layout with pin loads alone. Its worst path was a clock gate enable
from a port, and the path that the sign-off finds worst read +363.5 ps in
it.

The global route, post-route, final and ECO stages also read the
constraints before their parasitics were in place, and the tree stage
before its last estimate. The port budgets count
from the register nearest the mean clock arrival, and without wire
parasitics the timer picked ``u_replay.g_descriptor[1].entry[0]_reg``,
which the routed wiring clocks at 639.2 ps late at SS. The sign-off picked
``u_tx_framer.o_data[253]_reg`` at 591.4 ps. Every port check at SS moved
by 42 to 48 ps, and the post-route stage's start report read hold
-33.8 ps where the sign-off reads -61.5 ps.

3. Steps from the flow to the sign-off
======================================

Each row below adds one sign-off setting to the row above it, in a
session of its own on the closure database. Setup and hold are the worst
of all paths, and the input column is the worst setup path from a port.

===  ==================================================  ========  ========  ========  ========  ========
No.  Setting added                                       Setup SS  Hold SS   Setup FF  Hold FF   Input SS
===  ==================================================  ========  ========  ========  ========  ========
0    Flow's final report (no parasitics read)            +149.7    -66.0     +287.3    -44.7     +149.7
1    SPEF read at SS and FF                              -460.1    -19.1     +26.9     -33.8     -290.7
2    Constraints read again after the SPEF               -460.1    -60.3     +71.3     -53.4     -244.5
3    One corner a session                                -460.1    -61.5     +70.2     -52.0     -242.9
4    Scan enable held at 0                               -460.1    -61.5     n/a       n/a       -242.9
5    Sign-off's Liberty (RVT, clock gate arcs)           -460.1    -61.5     n/a       n/a       -242.9
6    Sign-off's SPEF, read first, added checks           -460.1    -61.5     n/a       n/a       -242.9
\-   Sign-off, func mode                                 -460.1    -61.5     +70.2     -52.0     -242.9
===  ==================================================  ========  ========  ========  ========  ========

All values are in ps. Rows 4 to 6 were timed at SS only. Step 1 makes
the whole setup gap. It moves hold the other way, because the port
reference picked without parasitics is late on the routed wiring, and
step 2 takes that back. With two corners in one session ``at_mean_arrival`` picks the
register nearest the mean at both, which leaves 1.1 to 1.6 ps against the
sign-off's one-corner pick. The remaining settings change no figure on
this layout.

The worst paths on each side are listed below.

==============================  ========  ============================================================
Report                          Slack ps  Path
==============================  ========  ============================================================
Flow before, setup              +149.7    ``mac_tx_ready`` to ``u_tx_framer.u_skid1_gate.u_gate/ENA``
Flow before, hold SS            -66.0     ``mac_rx_data[87]`` to ``u_rx_writer.in_data[87]_reg/D``
Sign-off and flow after, setup  -460.1    ``u_replay.g_descriptor[44].entry[3]_reg`` to
                                          ``u_replay.send_left[4]_reg/D``
Sign-off, hold SS               -61.5     ``cxl_m2s_data[208]`` to ``u_tx_remap.skid_data[208]_reg/D``
Flow after, hold SS             -60.3     the same path
==============================  ========  ============================================================

4. Fix
======

``flow/load_corners.tcl`` gains ``read_routed_parasitics``, which reads a
SPEF at every repair corner and then the constraints again, and
``refer_ports_to_tree``, which reads the constraints again alone. The
post-route stage, the final stage and both ECO stages read their
extraction through the first. The tree stage now estimates parasitics
before it reads the constraints with the tree built, and the global route
stage reads them again after its estimate. A second read of the SPEF
after the constraints, as the sign-off does, changed no figure.

``11_final.tcl`` with the fix ran on the closure run's post-route database
at 3 threads. Its summary is below.

::

   Setup WNS (ps)          -460.1
   Setup TNS (ps)        -69864.4
   Hold WNS (ps)            -60.3

The table compares the final report before and after the fix with the
sign-off's figures.

====================  ==============  ==============  ==============
Figure                Flow before     Flow after      Sign-off
====================  ==============  ==============  ==============
Setup WNS, SS         +149.7 ps       -460.1 ps       -460.1 ps
Setup TNS             0.0 ns          -69.86 ns       -69.57 ns
Hold WNS, SS          -66.0 ps        -60.3 ps        -61.5 ps
Setup WNS, FF         +287.3 ps       +71.3 ps        +70.2 ps
Hold WNS, FF          -44.7 ps        -53.4 ps        -52.0 ps
====================  ==============  ==============  ==============

The FF figures come from the step sessions of section 3 (rows 0 and 2),
since the stage reports the worst of both corners. The flow's TNS differs
from the sign-off's by 0.29 ns. A one-corner session reads -69.58 ns with
the scan enable free and -69.57 ns with it held, so the two-corner port
reference accounts for 0.28 ns of it.

The tree stage and the global route stage also ran with the fix, the tree
stage on the closure run's placed database at 1 thread and the global
route stage on its tree database at 3 threads with the route gate off.
The table gives their start reports against the closure run's.

=============================  ==============  ==============
Figure                         Closure run     With the fix
=============================  ==============  ==============
Tree stage start, setup        -378.6 ps       -378.6 ps
Tree stage start, hold         -92.0 ps        -92.0 ps
Global route start, setup      -277.3 ps       -277.3 ps
Global route start, TNS        -16.53 ns       -12.38 ns
Global route start, hold       -27.9 ps        -46.1 ps
=============================  ==============  ==============

The tree stage's start report did not change, since an estimate of the
tree's wires was already in place when it read the constraints before the
fix. Its setup and hold repairs then made the same changes as in the
closure run and in a second run of the unchanged stage. The three runs
first differ in the legalization after hold repair, where the legalizer's
moves differ between runs of one script on one database at 1 thread
(265, 273 and 342 cells failed their first move). The stage's end setup
therefore spreads over -241.7 ps (closure run), -231.2 ps (unchanged
stage again) and -215.4 ps (with the fix), with hold -51.8 ps in all.

At the global route the worst hold is now a port path at SS
(``mac_rx_data[72]`` to ``u_rx_writer.in_data[72]_reg``) instead of
``u_replay.wskid_peer[0]_reg`` at FF.

5. Share of the open wiring
===========================

The shorts explain no part of the gap, since both timers read one and the
same extraction. They also leave little mark on the extraction itself.
The routed wires total 2,147,940 um, under the global route's
2,396,099 um, so the open wiring carries no detours beyond the plan. Over all 121,946 nets the extraction gives a median 1.29 times
the capacitance of the flow's placement estimate (10% of nets at 1.58 and
over, 1,613 nets over twice and 13 over five times), 469.1 pF against
337.9 pF in all. Along the worst path every stage's load is 1.0 to 1.45
times its estimate, with no outlier.

The loss from the placed timing to the routed timing therefore comes
mostly from the wire capacitance per micron, about 0.218 fF/um extracted
(469.1 pF over the routed length) against the platform's 0.173 fF/um, and
the rest from routed length over the estimate's Steiner trees. The table
below gives the placement estimate of
the same database with its capacitance scaled, at SS in the functional
mode.

==================================  ==========  ==========
Parasitics                          Setup ps    TNS ns
==================================  ==========  ==========
Placement estimate, platform RC     -241.7      -2.88
Placement estimate, C x 1.29        -421.8      -77.24
Placement estimate, C x 1.39        -492.6      -140.20
OpenRCX extraction (sign-off)       -460.1      -69.57
==================================  ==========  ==========

The worst path reads -209.9 ps on the platform's RC, as in the tree
stage's report, and -460.1 ps extracted. A scale of about 1.34 gives the
extraction's worst slack and about 1.28 its TNS. The placement, tree and
global route stages repair on the platform's estimate, so they see about
250 ps less than the routed layout on the replay descriptor paths. The
flow keeps the platform's RC here, and the scale is left to the next
placement trials, since it moves every placed figure that the candidates
are judged by.

6. Not checked
==============

* No clean routed layout exists, so the agreement within about 10 ps at SS
  and FF on such a layout is not yet shown. On the closure layout it is
  within 1.6 ps at both corners.
* The post-route and ECO stages were not run with the fix. They make the
  same calls as the final stage, which ran.
* The legalization after the tree stage's hold repair did not repeat at 1
  thread (section 4), so that stage's end figures carry a spread of at
  least 26 ps that no setting here explains.
* TT is timed by the sign-off but not by the flow. On this layout it is
  worst at neither setup (-44.6 ps) nor hold (-54.3 ps).
* The capacitance scale of section 5 was measured on wiring with 718,412
  router violations. A clean route may couple differently.
