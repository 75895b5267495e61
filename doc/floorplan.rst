=========================
Siargao-L2 Top Floorplan
=========================

1 Outline
=========

The top level ``siargao_l2`` holds the eight hardened slices in two rows of
four. The spine runs east to west between the rows and holds the crossbar, the
isolation clamps and the slice clock gates. The east column holds the release
engine, the fabric link and power control. A 40 x 40 um keep-out for the SoC's
droop monitor takes the northeast corner of the die.

The outline is computed by the floorplan scripts from the slice outline, which
they read from the slice abstract, and from three settings: the spine height,
the largest plain channel and the margin between die and core. The regions
for the first slice abstract (163.242 x 198.990 um) are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 34 22 22

   * - Region
     - Contents
     - Size (um)
     - Lower left (um)
   * - Die
     -
     - 746.010 x 497.340
     - 0, 0
   * - Core
     -
     - 741.690 x 493.020
     - 2.160, 2.160
   * - North slice row
     - slices 0 to 3, R0
     - 688.122 x 198.990
     - 2.160, 296.190
   * - South slice row
     - slices 4 to 7, MX
     - 688.122 x 198.990
     - 2.160, 2.160
   * - Plain channels
     - none
     - 11.718 wide
     - 165.402 and every 174.960
   * - Spine
     - crossbar, clamps, slice clock gates
     - 688.122 x 95.040
     - 2.160, 201.150
   * - East column
     - release engine, fabric link, power control
     - 53.568 x 493.020
     - 690.282, 2.160
   * - Keep-out
     - none, and no signal wire on M1 to M7
     - 40.000 x 40.000
     - 706.010, 457.340

The die height is two slice heights, the spine and two margins. The width is
then 1.5 times the height, rounded to the 0.054 um site, which keeps the
outline at 3:2 with its long side east to west. The slice rows take four slice
widths and three channels, and the east column takes what is left of the core
width. The floorplan stops with an error when the keep-out would reach the
slice rows.

The outline is fixed at RTL freeze. A new slice abstract changes every figure
above without a change to the scripts.

2 Slice Rows
============

Slices 0 to 3 stand in the north row in R0, with their port edge facing south.
Slices 4 to 7 stand in the south row mirrored about the x axis (MX), so that
their port edge faces north. Both rows keep the slices in index order from
west to east, so slices i and i + 4 share a column. Every slice lies flush with
the core edge, because short rows beside a macro get no well taps.

The slices are found by the instance name ``g_slice[*].u_slice`` and placed at
fixed locations. Slice origins step by a multiple of 0.432 um, which is the
least common multiple of the 0.054 um site and the 0.048 um M5 track, so every
slice pin lands on a routing track of the top. The column pitch is the largest
such multiple within one slice width and 12 um. That gives a column pitch of
174.960 um and plain channels of 11.718 um, within the specification's limit
of 12 um.

The channels carry no cells. Each one holds a placement blockage over both
slice rows, and the scripts remove every row in the slice bands except the part
in the east column. Rows also stop 2 um short of each slice, so that no cell
blocks access to a slice pin.

3 Spine
=======

The spine carries the buses between the client ports and the slices and
between the slices and the east column. Its height is set by the wires that
cross its middle from east to west, because the slices leave no room for them
elsewhere. Only M2, M4 and M6 run east to west in the top, since M8 and M9 are
kept for the grid. The tracks of those layers per micron of spine height are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 30 25 25

   * - Layer
     - Track pitch
     - Tracks per um
     - Tracks in 95.04 um
   * - M2
     - 7 tracks per 0.27 um row
     - 25.9
     - 2,464
   * - M4
     - 0.048 um
     - 20.8
     - 1,980
   * - M6
     - 0.064 um
     - 15.6
     - 1,485
   * - Total
     -
     - 62.3
     - 5,929

With the buses merged along the spine, the middle of the spine is crossed by
the bus widths listed below.

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - Bus
     - Wires
     - Count at the middle
   * - Request broadcast, one per client
     - 340
     - 4 x 340 = 1,360
   * - Return path, one per client
     - 270
     - 4 x 270 = 1,080
   * - Memory channel, merged toward the east column
     - 340
     - 340
   * - Fill and acknowledge
     - 270
     - 270
   * - Total
     -
     - 3,050

At 55% track use, 3,050 wires need 89 um. The M2 rails and the M6 straps of
the grid take about 6 um more, so the spine is 95 um, rounded up to 352 rows
(95.04 um).

The count holds only where each return path and each memory channel is merged
as it passes the slices. A return path that is one 8-to-1 selection at each
client register puts every slice's 267-bit return bus across the spine, and
memory channels that reach the east column apart put up to eight 332-bit
channels across it. The first top netlists have that structure, and their
trial placements gave the figures below. The 190 um trial used a stand-in for
the release engine.

.. list-table::
   :header-rows: 1
   :widths: 22 26 22 30

   * - Spine height
     - Netlist
     - Nets across the spine at its busiest point
     - Global routing after placement
   * - 95.04 um (352 rows)
     - top, 93,664 cells
     - about 6,200 (x = 300 to 400 um)
     - 24% of the die over capacity, up to 30 times at the north slices'
       port edge
   * - 190.08 um (704 rows)
     - top with a stand-in release engine
     - about 7,100
     - spine clear, overflow only along the south die margin

About 6,200 wires at the 55% track use above need 181 um of spine. The spine
therefore stays at 95 um only with the buses merged as planned. With the buses
as in the first netlists it must grow to about 190 um, and the 3:2 die to
about 889 x 592 um, with an east column of about 196 um.

4 East Column and Keep-out
==========================

The east column spans the full core height beside the north and south rows.
Its rows start 2 um east of the slice rows. The fabric and power-manager ports
enter it from the east edge, and the memory channels of all eight slices enter
it from the spine.

The keep-out is the 40 x 40 um square at the northeast corner of the die. It
holds a placement blockage, routing obstructions on M1 to M7 and no rows, so
that it receives neither cells, taps nor signal wires. The M8 and M9 straps of
the grid pass over it.

5 Pins
======

The pins are placed by edge and grouped by interface. Each group keeps the
order given below, with buses in bit order. The groups and their places are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 26 12 38 12 12

   * - Group
     - Edge
     - Span
     - Layer
     - Order
   * - ``client0_`` to ``client3_``
     - south
     - under the two middle columns of the south row, clients 0 and 1 west
       of the middle channel and 2 and 3 east of it, each in an equal share
       2 um inside the slice edges
     - M7
     - client by client, requests, then responses
   * - ``clk_gpu``, ``rst_gpu_n``
     - south
     - the middle channel of the south row
     - M7
     -
   * - ``fabric_``, ``pm_``, ``clk_fabric``, ``rst_fabric_n``
     - east
     - from 2 um above the core to 2 um below the keep-out
     - M4, M6
     - south to north: ``txreq``, ``txdat``, ``txrsp``, ``rxreq``,
       ``rxrsp``, ``rxdat``, ``rxsnp``, ``pm_``, clock, reset
   * - ``scan_``
     - west
     - the spine, 2 um inside its edges
     - M4, M6
     - enables, inputs, outputs

The crossbar keeps its client registers in the middle of the spine and adds a
register stage for the outer columns (slices 0, 3, 4 and 7), so the clients
enter under the middle columns. Client wires climb from the south edge over
the south row to the spine on M7, which the slices leave free. No repeater can stand over a slice, so every
client port has about 200 um of unbuffered M7 between its pin and the spine.

6 Power Grid
============

6.1 Rails and Straps
--------------------

The slices are on VDD_GFX, the spine and the east column on VDD_SOC, and VSS
is shared. The slices bring VDD and VSS straps on M6 as their supply pins,
which the top connects to VDD_GFX and VSS. The straps of the top are listed
below. Pitches are for one net, and the two nets of a layer alternate.

.. list-table::
   :header-rows: 1
   :widths: 10 36 18 12 24

   * - Layer
     - Region
     - Nets
     - Width (um)
     - Pitch (um)
   * - M1, M2
     - spine and east column rows
     - VDD_SOC, VSS
     - 0.018
     - row rails
   * - M5
     - spine, east column, channels
     - VDD_SOC, VSS
     - 0.120
     - 5.4
   * - M6
     - spine, east column, channels
     - VDD_SOC, VSS
     - 0.288
     - 10.8
   * - M7
     - spine, east column, channels
     - VDD_SOC, VSS
     - 0.544
     - 10.8
   * - M7
     - over each slice
     - VDD_GFX, VSS
     - 0.544
     - 10.8
   * - M8
     - as M7, by region
     - as M7
     - 1.6
     - 10.8
   * - M9
     - every bump column
     - by region
     - 1.6
     - three straps 5 um apart, every 50 um

Via arrays from M6 to M7 use a cut pitch of 0.078 um, and those from M8 to M9
a cut pitch of 0.114 um, because the default arrays break the V6 and V8
spacing rules.

6.2 Bumps
---------

Each rail is fed from bumps at a 50 um pitch, and supply and ground bumps are
staggered by half a pitch in both directions. A supply column stands 15 um
east of the slice rows, so that one supply bump fits in the east column, and a
supply row stands 25 um from the middle of the spine, so that two supply rows
fit in the spine. Over the slices the supply bumps are VDD_GFX, and over the
spine and the east column they are VDD_SOC. Each bump column has three M9
straps under its 16 um pad.

A bump belongs to the rail of which at least two straps run the full height of
its pad. Where a column crosses from a slice to the spine, the rail with more
straps under the pad takes it.

6.3 Joins
---------

Each slice has a grid of its own, so that its straps keep the die's bump
phase. The grids stop short of each other, so the scripts join them after the
grid is built. M9 straps of VSS and VDD_GFX that line up across a gap with no
other M9 in it are bridged. That joins the ground of every slice to the
spine's. The middle strap of each supply column is left out of the spine's
grid, so VDD_GFX passes through the spine on it from the north row to the
south row without touching the spine below M9. One M8 strap along the middle
of the spine, in a gap of the spine's M8 pattern, ties those VDD_GFX columns
together. Each of the three supply nets is then one connected grid.

6.4 Sources for the Drop Analysis
---------------------------------

The drop analysis takes each bump as a pad-sized source on the M9 straps
(Siargao-L2 Design Review, DR-14). The grid script writes the points to
``power_sources.toml`` in the flow's results folder. Each point lies on the
centre line of an M9 strap under a bump, at the bump's centre and 6 um to
either side, and the points are named by rail as ``power.sources.VDD_GFX``,
``power.sources.VDD_SOC`` and ``power.sources.VSS``, each a list of
``["M9", x, y]`` in um. The first floorplan gives 960 points for VDD_GFX, 216
for VDD_SOC and 1,215 for VSS.

The drop of this grid has not been analysed yet. The specification's share
for the top grid is 2.0% at peak power.
