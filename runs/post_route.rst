..
   ==========================================================================
   post_route.rst  Post-route repair stage and the routing gates
   ==========================================================================

=======================================================
Run record: post-route repair stage and routing gates
=======================================================

1. Change
=========

The flow had no repair after routing, the global route ended with
overflow allowed, and the detailed route stopped after a set number of
passes whatever it left. Three changes close that gap.

* Stage ``10_post_route`` runs between the detailed route and fill. It
  extracts the routed wires with OpenRCX, reads the SPEF at SS and FF,
  repairs slew and capacitance, then setup, then hold, legalizes the new
  and resized cells with every other cell locked, removes the wires of
  every net whose pins changed or moved, and routes those nets again
  globally and in detail. It then extracts again and reports timing.
  Fill (``11_final``) reads its database.
* The global route stage is followed by ``scripts/check_route_overflow.tcl``,
  which reads the router's last final congestion table in the stage's log
  and fails on any overflowed track, on the router's congestion warning or
  error, or on a missing table. The stage then fails, and no detailed route
  starts.
* The detailed route stage and the post-route stage take the router's own
  violation count (``detailed_route_num_drvs``) and write it to
  ``10_drt_drc.txt`` and ``10_post_route_drc.txt``. A stage whose count is
  above zero fails and leaves its database as ``*_routed.odb``. The router
  keeps its own limit of 64 passes.

2. Causes found
===============

The draft of this stage had not ended its locked legalization after 20
minutes. ``detailed_placement -max_displacement`` takes microns, not sites
and rows, because the command divides the values by the site width and the
row height. The flow's ``{2000 400}`` is therefore the whole die, which the
legalizer reported as 37,037 sites and 1,481 rows. A cell with no free site
nearby then searches ever larger rings out to the die's edge. On the second
pass's routed database, with 245 buffers and inverters upsized and the
other 122,307 cells locked, a limit of 2,000 by 400 um legalized all 245 in
3.1 s (farthest 36 um), and 20 by 5 um left 10 of them unplaced. Locking is
therefore cheap, and the time grows with the cells to place times the area
searched for each. The stage's limit is 100 by 25 um, and a cell that
cannot be placed within it fails the stage.

Every call of ``global_route`` sets its options again. Without
``-congestion_iterations`` the count returns to 50, and without
``-allow_congestion`` the call fails on overflow. The stage gives the
incremental route's last call the global route stage's five iterations,
and no ``-allow_congestion``, so a post-route change that overflows fails
the stage.

A Vt swap changes only the implant layers of a cell (the LVT and SLVT LEF
views differ in their LVTN, LVTP, SLVTN and SLVTP obstructions alone), so
such a cell stays locked and keeps its wires.

The repair commands print ``EST-0027`` (no estimated parasitics, wire load
models used). A net that the repair creates or changes has no parasitics
until the stage extracts again, so the repair judges such nets too
optimistically. The timing after the second extraction is the stage's
figure.

3. Trial on the second pass
===========================

The stage ran on the routed database of the second full pass
(``runs/final.rst``, frozen RTL ``1a8f19e``, 178,954 router violations and
31,890 overflowed tracks) with OpenROAD at 3 threads, on a machine shared
with other jobs (load about 12). Because that layout overflows, the trial
ran a copy of the stage with ``-allow_congestion`` added to the incremental
route's last call and the router stopped after its pass 0
(``CTB_ROUTE_END_ITERATION=0``), so that the later steps could be timed.
The committed stage fails at that call on this layout. The log's step
times are below.

=====================================================  ==========  ===========================================
Step                                                   Minutes     Result
=====================================================  ==========  ===========================================
Load, extraction, SPEF written and read at SS and FF   2.6         126,236 nets, 1,552,402 resistor segments
Start of the incremental route, start reports          0.8         guides read from the database
Slew and capacitance repair                            0.4         1,800 slew and 127 capacitance misses,
                                                                   1,861 buffers, 154 cells resized
Setup repair (20% of 2,536 endpoints, 5 passes)        1.3         WNS -648.4 to -597.1 ps by the timer,
                                                                   2,008 resizes (1,651 Vt), 7 clones
Hold repair (at most 2% of instances as buffers)       0.7         WNS -126.1 to -69.0 ps by the timer,
                                                                   2,266 endpoints at the start
Locked legalization                                    2.0         5,102 cells placed, 122,152 locked, none
                                                                   of them moved
Wires removed                                          0.1         9,596 nets changed, 4,892 wires removed
Incremental global route, last call                    over 34     stopped in its maze routing, not ended
Detailed route                                         not run
=====================================================  ==========  ===========================================

The legalization kept every locked cell in place, and its time stays small
at this count. It had to take many of the new cells far, though: 2,579 of
the 5,102 moved more than 10 um and the farthest 89.3 um, and the placed
wire length grew by 6%. A separate session that ran only the slew and
capacitance repair on the same database found 439 of its 1,861 buffers
placed on a macro, where no site exists, since the repair puts buffers
along long nets over the replay columns. The rest were inserted in packed
rows, with no free site near them. Each such repair was judged at its
first place, so a far move can undo it, and the stage counts these cells
in its report.

The hold repair printed ``Inserted 22 hold buffers``, but the same
repair in a session with ``-verbose`` added 2,834 ``HB4xp67`` cells named
``hold*``. The buffer column of its progress table starts again from zero
several times (364, then 13), and the final message gives only the last
count. The bound of 2% of the instances (about 2,490 cells) was passed as
well. The stage's report counts the added cells in the database instead.

The incremental route's last call rerouted the 9,596 changed nets and
then went on removing the layout's own overflow, single-threaded. It had
not ended after 34 minutes and was stopped, since the router could not have
finished before this record was due. The committed stage would have failed
at that call, because the layout overflows. The same happened in a first
trial without ``-congestion_iterations`` on that call, which was stopped in
the same place after 5 minutes.

The stage's figures on this layout are below. The start column is the
stage's report on the extracted wiring, and its setup figure equals the
sign-off's on this layout. The setup repair started from -648.4 ps because
the slew repair before it had already buffered long nets. After the repairs
the changed nets have no parasitics, so the second column is the repair's
own view and not a measurement of the layout.

============================  ===================  ===================
Figure                        Start (SPEF)         After repair (timer)
============================  ===================  ===================
Setup WNS at SS               -706.1 ps            -597.1 ps
Setup TNS at SS               -384.0 ns            n/a
Hold WNS, SS and FF           -101.6 ps            -69.0 ps
Cells                         122,552              127,254
Cell area                     18,174.8 um2         n/a
SLVT share                    2.70%                n/a
============================  ===================  ===================

The overflow check failed, as it must, on the tail of the first full pass's
global route log (``tests/cases/route_overflow_bad.log``, 169,342 tracks
over capacity), through ``make route-overflow-check-bad``, which CI runs.
It passed on a copy of that tail with every overflow set to zero and the
router's warning taken out, and failed on a missing log.

4. Not done or not checked
==========================

* No detailed route of the stage ran, so its run time, the DRT-1231
  handling and the final extraction were not seen on a routed layout. A
  stage that ends with violations keeps ``10_post_route_routed.odb`` and
  fails, and the same holds for ``10_drt``. These paths ran only in
  sessions on the second pass's database where the router, the repairs,
  the extraction and the global route were replaced by stand-ins: a
  count of 3 (2 for ``10_drt``) failed the stage and kept the working
  database, a count of 0 kept the final one, a stand-in DRT-1231 that named
  a cell and a net had their wires removed before the second call, and five
  buffers put on a macro were counted as moved from it. A second extraction
  in one session was tried apart on the same database: after one net's wire
  was removed it took 62 s and wrote one net fewer (126,127) than the first.
* The router's fixed cost was measured apart. A session that ran only
  ``detailed_route`` on the second pass's routed database, with no change
  and at 3 threads, spent 31 minutes in pin access (1,166 unique cells, then
  over 50,000 cell groups) and was stopped before routing began. The second
  pass's own route took 6.1 minutes for the same step at 14 threads. Every
  incremental route of this design pays that cost first, however small the
  change.
* No clean layout exists yet to show that the incremental global route
  ends without overflow after the repairs. On a layout that overflows the
  stage fails by design.
* The flow's own legalization limit ``legalize_displacement`` (section 7
  Electrical of the configuration) is commented as sites and rows but is
  taken in microns, so it spans the whole die. It was left as it is here.
* The repairs time new and changed nets without parasitics until the second
  extraction. No repair loop follows that extraction.
* The draft's 20-minute legalization was explained by measurement on 245
  cells and reasoning, not by running the draft again.
