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
for the current slice abstract (163.242 x 198.990 um) and a 190 um spine are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 34 22 22

   * - Region
     - Contents
     - Size (um)
     - Lower left (um)
   * - Die
     -
     - 888.570 x 592.380
     - 0, 0
   * - Core
     -
     - 884.250 x 588.060
     - 2.160, 2.160
   * - North slice row
     - slices 0 to 3, R0
     - 688.122 x 198.990
     - 2.160, 391.230
   * - South slice row
     - slices 4 to 7, MX
     - 688.122 x 198.990
     - 2.160, 2.160
   * - Plain channels
     - none
     - 11.718 wide
     - 165.402 and every 174.960
   * - Spine
     - crossbar, clamps, slice clock gates, release engine, power control
     - 688.122 x 190.080
     - 2.160, 201.150
   * - East column
     - fabric link, pin side
     - 196.128 x 588.060
     - 690.282, 2.160
   * - Keep-out
     - none, and no signal wire on M1 to M7
     - 40.000 x 40.000
     - 848.570, 552.380

The die height is two slice heights, the spine and two margins. The width is
then 1.5 times the height, rounded to the 0.054 um site, which keeps the
outline at 3:2 with its long side east to west. The slice rows take four slice
widths and three channels, and the east column takes what is left of the core
width. The floorplan stops with an error when the keep-out would reach the
slice rows.

The outline is frozen at RTL freeze with the figures above, and so is the
slice outline (163.242 x 198.990 um), from which the scripts would compute
every figure anew.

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
between the slices and the release engine. Its height is set by the wires
that cross its middle from east to west, because the slices leave no room
for them elsewhere. Only M2, M4 and M6 run east to west in the top, since M8
and M9 are kept for the grid. The tracks of those layers per micron of spine
height are listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 30 25 25

   * - Layer
     - Track pitch
     - Tracks per um
     - Tracks in 190.08 um
   * - M2
     - 7 tracks per 0.27 um row
     - 25.9
     - 4,928
   * - M4
     - 0.048 um
     - 20.8
     - 3,960
   * - M6
     - 0.064 um
     - 15.6
     - 2,970
   * - Total
     -
     - 62.3
     - 11,858

The wires are counted in a placed netlist. A net crosses a line drawn across
the spine when it has pins on both sides of the line, and the busiest line
lies at the middle channel (x = 300 to 400 um). A spine of 95 um was first
planned for about 3,050 wires there, with each return path and each memory
channel merged as it passes the slices. The netlist keeps them apart
instead. Each client's return path is one 8-to-1 selection at its output
register, so every slice's 267-bit return bus runs to the middle, and each
slice's memory channel runs to the release engine on its own. The first
placement put about 6,200 nets across the middle.

At 55% track use, 6,200 wires need 6,200 / (0.55 x 62.3) = 181 um. The M2
rails and the M6 straps of the grid take about 6 um more, so the spine is
190 um, rounded up to 704 rows (190.08 um). The 3:2 die then grows from
746 x 497 um to 889 x 592 um, and the east column from 54 to 196 um wide.

The placements at each spine height gave the figures below, with placed
cell counts. Overflow is counted against the derated capacity of global
routing (25% of each layer held back).

.. list-table::
   :header-rows: 1
   :widths: 22 26 22 30

   * - Spine height
     - Placement
     - Nets across the middle channel
     - Global routing after placement
   * - 95.04 um (352 rows)
     - 123,041 cells, density 0.60
     - about 6,200
     - 24% of the die over capacity, up to 30 times at the north slices'
       port edge
   * - 190.08 um (704 rows)
     - 125,982 cells, density 0.60
     - 6,446 (54% of the tracks)
     - 65,384 tracks over on 56,661 gcell edges, all within 60 um of the
       spine's south edge between x = 160 and 440 um
   * - 190.08 um (704 rows)
     - 145,654 cells, density 0.35, client port registers in bands
     - 6,771 (57% of the tracks)
     - 24,063 tracks over on 20,755 gcell edges, none short of tracks
       before derating, in the client bands and around the middle channel

At 190 um the middle of the spine routes within its tracks. The overflow
left lies where the client buses turn from M7 into the spine and around the
crossbar's hub at the middle channel (section 5). The netlist with register
stages for the far slices put 6,771 nets across the middle channel, 57% of
its tracks.

The returns and the memory channels were then merged per half of the spine
as the plan first intended (run 011). Each client merges the returns of
the west slices (0, 1, 4 and 5) in one register and those of the east
slices in another, and the four memory channels of each half share one
bus. That netlist puts 5,738 nets across the middle channel, 48% of its
tracks (run 011e). The spine stays at 190 um. At 95 um those 5,738 nets
would still need 167 um at 55% track use.

4 East Column and Keep-out
==========================

The east column is what the 3:2 outline leaves beside the slice rows, and it
spans the full core height. Its rows start 2 um east of the slice rows. The
fabric and power-manager ports enter it from the east edge. No fence holds a
unit there. The placer keeps the fabric link's pin-side registers in the
column and draws the release engine, power control and the link's GPU side
into the spine beside the slices, so only 2.4% of the column's rows are
used. The spine's rows are 16.9% used.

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
the south row to the spine on M7, which the slices leave free. No repeater
can stand over a slice, so every client port has about 200 um of unbuffered
M7 between its pin and the spine.

Each client's port registers (the request input stage and the response
output stage, 1,220 cells) stand in a band 30 um high at the spine's south
edge, right above that client's share of pins. Their wires then climb
straight up and turn into the spine over the client's own 80 um of the edge.
Placed freely, the four clients' registers gathered near the middle channel,
where global routing overflowed, and timing repair led client wires round
the south row through the east column, because it can place no buffer over a
slice.

Each client input, the response readies included, climbs on one wire to one
buffer, which takes the free site nearest its pin's column in the rows next
to the south row and keeps it while the other cells are legalized. Left to
legalization, most of them stood at the top of the port bands and their
climbs ran sideways on M6 to reach them. The plain channels between slices
are closed below M7 to the global router, which otherwise sent climbs down
them on M3 and M5.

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
     - over each slice, in pairs 0.156 um apart, one pair astride the
       slice's centre line
     - VDD_GFX, VSS
     - 0.544
     - 10.8 over the south row's middle columns, 5.4 elsewhere
   * - M8
     - spine, east column, channels
     - VDD_SOC, VSS
     - 1.6
     - 10.8
   * - M8
     - over each slice
     - VDD_GFX, VSS
     - 1.7
     - 5.4
   * - M9
     - every bump column
     - by region
     - 3.4
     - three straps 6.2 um apart, every 50 um

The drop analysis draws each slice M6 pin's current at the pin's middle,
on the slice's centre line, so a pair of M7 straps stands there.

Via arrays from M6 to M7 use a cut pitch of 0.078 um, and those from M8 to M9
a cut pitch of 0.114 um, because the default arrays break the V6 and V8
spacing rules.

6.2 Bumps
---------

Each rail is fed from bumps at a 50 um pitch, and supply and ground bumps are
staggered by half a pitch in both directions. A supply column stands 15 um
east of the slice rows and a supply row 25 um from the middle of the spine,
so that the supply pads over the east column and the spine clear the slices.
With the 190 um spine, four supply rows fit in the spine and four supply
columns in the east column. Over the slices the supply bumps are VDD_GFX, and over the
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
``["M9", x, y]`` in um. The floorplan with the 190 um spine gives 960
points for VDD_GFX, 600 for VDD_SOC and 1,782 for VSS.

The drop of this grid has not been analysed yet. The specification's share
for the top grid is 2.0% at peak power.
