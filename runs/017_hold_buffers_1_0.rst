017 Hold buffers of release 1.0 and the clock arrival error of the early stages
===============================================================================

The final netlist of release 1.0 (``0bd53f5``, the clean build of run 016)
holds 10,292 hold buffers, 7.8% of its 132,700 placed cells. We sorted every
one of them by the endpoint it protects, by the stage that inserted it and
by the clock skew on its path, and we measured how far the clock arrivals
that the clock tree stage and global routing work with lie from those of the
routed database. The tree is not changed after the clock tree stage, so that
difference is estimation error, and it sets the hold margins of those two
stages. Figures rest on the abstract SRAM models and are estimates.

Two make includes do the work: ``scripts/hold_buffers/hold_buffers.mk``
(target ``hold-buffers``) and ``scripts/clock_arrival/clock_arrival.mk``
(target ``clock-arrival``). Both read a build folder (``HOLD_BUILD``) and
write to an output folder (``HOLD_OUT``) that must lie outside it.

How the buffers are sorted
--------------------------

- Endpoint. The output of each buffer is followed through further hold
  buffers to the pins it drives, and the endpoint is the one on the worst FF
  hold path through the buffer, in the mode of its repair. For 9,483
  buffers that is one of those pins. For the other 809 the path runs on
  through logic that the buffers drive (697 of them drive nothing else). A
  scan input is a chain link when the path starts at the QN of the flop
  before it in the chain map, and every such path did.
- Stage. The hold buffers of each stage database are those new against the
  database before it. Their count equals the sum of the stage log's
  inserted counts (the RSZ-0032 lines) at every stage, and none went away
  later. Within a stage, the new names are sorted by number and handed to
  the repairs in the order of the log, each repair taking its mode from the
  constraint file named last before it. This rests on the repair numbering
  its cells in order within a session. The names of each stage lie above
  the highest name of the stage before, which agrees with it.
- Skew. Capture clock arrival (late) less launch arrival (early) plus the
  reconvergence credit, at FF on the final database with the fast SPEF of
  the views, on the worst hold path through the buffer in the mode of its
  repair. It equals the timer's own skew less the 8 ps hold uncertainty
  within 0.5 ps on all 8,984 register launches. For a port launch the
  launch arrival is that of the port.

Results by stage
----------------

==============  =====  =======  ============================
stage           mode   buffers  final FF slack p10 / p50 ps
==============  =====  =======  ============================
clock tree      func   5,852    21.2 / 34.9
global route    func   2,428    24.0 / 37.2
ECO round 1     func   1,739    24.5 / 32.8
ECO round 1     shift  273      26.9 / 32.4
total                  10,292   22.4 / 34.6
==============  =====  =======  ============================

43 of the clock tree stage's buffers came from within its setup repair, 63
of global routing's as well. The shift repair of the clock tree stage found
no violation, because the func constraints time the scan inputs too. The
273 of the ECO's shift repair pad endpoints that met hold narrowly, and ECO
round 2 inserted none. Global routing repairs in func mode only.

The slack left on the buffered paths is far above the 10 ps margin of the
two early stages and the 5 ps of the ECO, with a median of 34.6 ps and a
minimum of 5.5 ps. The worst endpoint of ECO round 1 (``gen_core[0]``,
``rotated[43]``, scan input, -6.8 ps at that round) took four BUFx2 there
and ends at +39.8 ps. The buffer count therefore follows the size of the
repair's steps as much as the margins.

Results by endpoint
-------------------

==============================================  =======  =========
endpoint                                        buffers  endpoints
==============================================  =======  =========
chain link, across root branches                3,850    1,459
chain link, one branch, different leaves        2,569    2,337
chain link, from a scan input port              9        5
data input, port ``llr_data`` to deinterleaver  1,247    240
data input, crossbar to crossbar                407      194
data input, deinterleaver to crossbar           273      240
data input, within a core                       370      334
data input, core to crossbar                    355      151
data input, other units (21 pairs)              717      271
macro input, tile banks                         422      371
macro input, deinterleaver banks                73       56
output port                                     0        0
total                                           10,292   5,652
==============================================  =======  =========

The total counts distinct endpoints, and an endpoint reached from two units
counts in both rows. The full table, with every pair of source and
destination unit, is in the report of ``make hold-buffers``.

==============  ===  =====  =====  =====  =====  ====  ======
skew (ps)       <0   0-10   10-20  20-30  30-50  >=50  all
==============  ===  =====  =====  =====  =====  ====  ======
chain link      2    1,385  1,385  1,399  1,592  665   6,428
data input      0    299    425    956    1,680  9     3,369
macro input     429  12     0      29     25     0     495
all             431  1,696  1,810  2,384  3,297  674   10,292
==============  ===  =====  =====  =====  =====  ====  ======

=========================  ======  =================  ============  ===========
chain link                 links   with hold buffers  hold buffers  median skew
=========================  ======  =================  ============  ===========
same leaf net              10,622  0                  0             --
same branch, other leaf    10,220  2,337              2,569         10.5 ps
across root branches       1,522   1,459              3,850         31.6 ps
from a scan input port     16      5                  9             34.1 ps
all                        22,380  3,801              6,428
=========================  ======  =================  ============  ===========

Scan chains carry 62% of the hold buffers. The 1,522 links between root
branches are 7% of the 22,380 links and hold 3,850 buffers, and 96% of
those links carry buffers. No link within one leaf net has a buffer. A chain order that
keeps links inside a branch (the restitch after the clock tree planned for
1.1) removes most of the largest group. Of the macro inputs, 429 buffers
sit where the bank is clocked earlier than its launching register, so they
pay for the banks' hold time and not for skew.

Clock arrival error
-------------------

Each stage was timed as its repair sees it, one corner a session, with the
wire values of ``flow/open_corners.tcl``: ``7_cts.odb`` on the placement
estimate, ``8_global_route.odb`` on its global routes, and the final
database with the views' SPEF as the reference. The clock network of all
three holds the same 3,046 cells of the same sizes. 22 of them stand one
site (0.054 um) apart between the clock tree stage and the routed
database. The table gives the error of the late arrival at all 24,107
register, macro and clock gate clock pins, stage less routed, in ps.

============  ======  ===================  =====  =====  =====  =====  =====  ====
stage         corner  error                p50    p90    p95    p99    p99.9  max
============  ======  ===================  =====  =====  =====  =====  =====  ====
clock tree    FF      signed               7.7    13.0   13.8   15.5   21.6   24.7
clock tree    FF      absolute less p50    2.3    5.3    6.2    7.8    13.8   16.9
clock tree    SS      signed               14.5   20.4   21.5   23.2   31.5   34.5
clock tree    SS      absolute less p50    3.3    6.4    7.4    8.9    17.0   20.0
global route  FF      signed               1.9    6.6    14.7   22.1   23.1   24.8
global route  FF      absolute less p50    3.0    8.7    12.8   20.2   21.3   22.9
global route  SS      signed               18.2   23.2   28.0   39.4   40.6   43.5
global route  SS      absolute less p50    3.4    9.0    10.5   21.2   22.5   25.3
============  ======  ===================  =====  =====  =====  =====  =====  ====

The placement estimate puts every clock pin later than the routed tree by a
common 7.7 ps at FF, and the spread about that offset is small. The global
route estimate is close on average but uneven between root branches.

=================================  =====  ===================  ===================
root branch (FF, median and 5 to   pins   clock tree           global route
95th percentile, ps)
=================================  =====  ===================  ===================
core_clk trunk                     1,406  12.0 (8.1 to 16.7)   17.9 (14.3 to 22.7)
cfg_clk trunk                      375    6.7 (6.3 to 7.2)     3.6 (3.0 to 4.3)
core 0                             4,426  5.5 (2.9 to 7.0)     -2.6 (-7.3 to 1.8)
core 1                             4,426  12.4 (10.4 to 15.2)  4.5 (-1.3 to 7.4)
core 2                             4,426  6.8 (4.8 to 8.5)     -3.8 (-6.1 to 4.1)
crossbar                           971    12.1 (9.6 to 15.0)   2.1 (-0.7 to 5.8)
deinterleaver                      326    6.5 (5.4 to 7.6)     -8.7 (-9.7 to -6.8)
marker                             209    10.9 (10.5 to 11.3)  12.2 (11.4 to 12.5)
RS decoder                         7,542  7.8 (5.9 to 12.7)    3.2 (-1.2 to 6.3)
=================================  =====  ===================  ===================

Hold is decided by the difference of capture and launch arrival, not by the
arrival itself. The hold paths are the worst path through each hold buffer
in the mode of its repair, 5,797 paths of which 5,479 start at a register
(the other 318 at a port). "Short" is routed less stage, the skew that the
stage does not see, which costs hold where it is positive.

============  ======  ======  =====  =====  =====  =====  =====  ====
stage         corner  error   p50    p90    p95    p99    p99.9  max
============  ======  ======  =====  =====  =====  =====  =====  ====
clock tree    FF      short   -0.6   3.0    4.5    7.3    12.5   13.0
clock tree    SS      short   -1.4   3.0    4.8    9.0    14.6   15.4
global route  FF      short   1.3    11.5   15.5   23.7   28.6   29.5
global route  SS      short   -0.1   9.6    14.3   24.5   26.5   27.3
============  ======  ======  =====  =====  =====  =====  =====  ====

======================================  =====  =================  =================
hold paths at FF, short p50 / p99 /     paths  clock tree         global route
max (ps)
======================================  =====  =================  =================
chain link, across root branches        1,497  -0.6 / 9.9 / 13.0  1.6 / 23.7 / 26.3
chain link, one branch                  2,348  -0.6 / 3.5 / 5.6   1.0 / 9.3 / 11.7
data input                              1,198  -0.0 / 5.4 / 7.7   0.6 / 17.1 / 23.7
macro input                             436    -2.5 / 2.3 / 3.2   5.7 / 28.6 / 29.5
======================================  =====  =================  =================

The data path was timed on the same paths of the routed netlist, once on
each estimate and once on the SPEF, so that netlist and tree are the same in
all three. The clock arrivals of the routed netlist on the placement
estimate equal those of ``7_cts.odb`` within 0.7 ps (0.03 ps at p99), and
on its global routes those of ``8_global_route.odb`` within 1.2 ps (0.6 ps
at p99). The hold slack error is estimate less SPEF, positive where the
estimate is optimistic, and holds the clock and data parts together.

==========================  ======================  =====  ====  ====  ====  =====  ====
estimate (routed netlist,   quantity                min    p50   p95   p99   p99.9  max
FF, 5,479 paths)
==========================  ======================  =====  ====  ====  ====  =====  ====
placement                   data path min delay     -21.7  -0.1  1.5   6.0   17.7   23.6
placement                   hold slack, optimistic  -22.7  -0.2  5.0   9.8   21.1   27.7
global routes               data path min delay     -8.9   0.3   2.6   5.7   14.0   45.0
global routes               hold slack, optimistic  -26.9  0.7   16.2  24.5   40.6  71.9
==========================  ======================  =====  ====  ====  ====  =====  ====

Suggested margins
-----------------

We take the 99th percentile at FF of the hold slack that each estimate
gives away on the hold paths of 1.0, rounded up to a whole picosecond, on
top of the specification's 8 ps hold uncertainty. The margins are the
``hold_margin`` of ``flow/cts.tcl`` and ``flow/global_route.tcl``.

- Clock tree stage: 10 ps, as now (9.8 ps; the clock part alone is 7.3 ps).
- Global routing: 25 ps, up from 10 (24.5 ps; the clock part alone is
  23.7 ps).

The 99th percentile leaves about 55 of the 5,479 paths to the ECO, which
repairs them on extracted parasitics with its own 5 ps. The 99.9th (21 and
41 ps) would double the margin on every hold path for the last five or so. The
global route error is mostly an offset per root branch (the core_clk trunk
registers 18 ps late, the deinterleaver 9 ps early), so a flat 25 ps also
pads paths inside one branch, whose own 99th percentile is 9.3 ps. An
estimate that gets the branches right would allow a smaller margin there.

Commands
--------

The two includes are not yet in the Makefile, so the run used a make file
that includes the Makefile and then both of them. About 70 s in all. Each
session of the layout program took 0.3 to 9.5 s and at most 1.3 GB.

.. code-block:: none

   make hold-buffers clock-arrival hold-buffers-bad clock-arrival-bad \
       HOLD_BUILD=/var/cache/seedsnipe-release HOLD_OUT=/var/cache/seedsnipe-work/accounting

``hold-buffers-bad`` was seen to fail as it should, on an ECO log with one
inserted buffer more (``the log reports 2013 hold buffers inserted, the
database holds 2012 new ones``) and on a chain map without chain 0 (838
buffers not classified, each named). ``clock-arrival-bad`` failed on a view
with ten clock pins missing.

Not measured
------------

- No flow run with the suggested margins, so the buffer count and the ECO
  work under them are unknown.
- Global routing's repair saw the routes of its first global route. The
  database holds those of the second, made after repair, so its clock nets
  may differ a little from what the repair saw.
- The data path error is measured on the routed netlist only, because the
  stage netlists lack the later buffers.
- Hold at SS is not binned. Arrivals at SS are given for the clock alone.
- The 318 hold paths launched from a port have no clock error, since their
  launch is the port's input delay.
- The split of a stage into its repairs rests on the order of the numbering
  within a session, which no log states.
- The chain map lines of lockup latches (five fields) are read and linked,
  but no map with them has been through the scripts yet.
