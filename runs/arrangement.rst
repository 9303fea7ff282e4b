..
   ==========================================================================
   arrangement.rst  Staggered and aligned macro rows at the 52% outline
   ==========================================================================

===================================================
Run record: macro arrangements of a new topology
===================================================

1. Runs
=======

Every arrangement of the column topology (four full-height replay columns,
cells in strips, pin channels and margins) ended global routing 97,729 to
345,686 tracks over capacity at 52% (``runs/floorplan.rst``). This record
places and globally routes arrangements of two other topologies on the same
netlist, the closure RTL at ``PEERS`` = 2 (94,678 cells, 12,846.4 um2 after
the scan swap), in the fixed outline (die 270.270 x 207.900 um).

* Staggered rows (A). The low halves of the four replay banks form a row of
  four macros along the north edge from the west, the high halves a row
  along the south edge from the east. Each row is two face-to-face pairs
  with a pin channel of 12.1 to 12.5 um. The rows overlap over 49.7 um, and
  a gap of 34.8 um lies between them. The frame buffer is a block of two
  columns facing a 16 um channel in the north-east corner, and the trackers
  stand in a row of two facing pairs along the south edge of the
  south-west corner.
* Aligned rows (B). Both rows span 43.2 to 200.9 um, with a corridor of
  34.8 um between them, the frame buffer as one column east of them and the
  trackers as two pairs west of them. The west band takes the CXL side, the
  east band the MAC side and the corridor the replay control.

Each run was built from the floorplan with ``make route-placed cut-budget``
on its own build, global placement at 4 threads and repair at 1, so the
runs compare directly. Setup is the placed slack at SS. Overflow is the
global router's overflowed tracks at the platform's 0.25 adjustment on
every layer, before any clock tree.

2. Results
==========

The table below gives each run's placed figures and its global route.

======================  =========  ========  ========  ===========  =======  =========
Run                     WNS ps     TNS ns    Cells     Area um2     GPL %    Overflow
======================  =========  ========  ========  ===========  =======  =========
A1 staggered, free      -51.6      -0.22     109,002   16,292.9     2.61     25,063
B1 aligned, free        -138.9     -1.39     109,952   16,447.9     3.20     170,644
A2 as A1, split pins    -48.1      -0.66     109,276   16,348.5     2.07     35,629
======================  =========  ========  ========  ===========  =======  =========

GPL % is the share of placement tiles that global placement's routing
estimate found over capacity at its end.
