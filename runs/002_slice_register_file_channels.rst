.. =============================================================================
.. 002_slice_register_file_channels.rst : slice congestion at the buffer files
.. =============================================================================

=============================================
Run 002: Slice Congestion at the Buffer Files
=============================================

1 Failure
=========

A trial global route of the first slice floorplan left 41 gcell edges over
their capacity beside the write-combining register files. With the clock
tree of run 001 the first global route of that floorplan left 107 edges
over by 110 tracks. The congestion map put them in two places:

- vertical, on the line y = 28.5 to 30.2 um from x = 47 to 60 um, that is
  at the mouth of the channel on the pin side of the westmost register file
  and over the file itself, where only M5 crosses;
- horizontal, at x = 82 to 101 um and y = 151 to 192 um, in the block of
  sector valid and dirty flops with their 64-way multiplexers.

2 Diagnosis
===========

The five register files stood in one row on the port strip, each with a
5.7 um channel on its pin side. Each file has 208 pins (151 nets) and all
of them lead south to the port strip, through the mouth of that channel:
about 200 vertical tracks for 150 nets of the file and the wires of the
inner bank column beside it, whose pins face the same gap. Widening the
channels alone was not enough. A second trial stacked two files on the
outer ones, which stood them in front of the inner bank columns' pin faces
over twice the height, and the bank wires then crossed the files on M6 and
overflowed there (105 edges).

3 Fix
=====

Three files stand on the port strip with 15 um channels: one at each end
facing the middle, and the mask file in the middle. The other two stand
above the middle file and above the middle channel, clear of the bank
columns, and face each other across a 15 um channel that leads straight
down. An 8 um corridor between the two rows lets traffic between the slice
halves pass the middle file.

4 Figures
=========

The table gives each floorplan at placement and after the global route
with its repairs. Edges are those over the derated capacity (the platform
keeps a quarter of each layer for pin access), first route and final.

===========================  ======  =====  ===========  ===================
Floorplan                    Placed  Route  Edges over   Crowded place
                             WNS     WNS
===========================  ======  =====  ===========  ===================
One row of five              -20.6   -39.4  107 / 102    file channel mouths,
                                                         sector flops
Two rows, outer columns      -17.2   -31.8  108 / 104    east file column
Two rows, middle column      -16.5   -31.3  48 / 29      macro edges
Two rows, west column        -10.4   -26.6  63 / 53      west file column
Two rows, middle, corridor   -31.7   -48.0  22 / 20      macro edges, port
                                                         strip edge
===========================  ======  =====  ===========  ===================

Slack figures are in ps. The timing differences between floorplans are
mostly the placement's spread on the request port paths, which run 003
fixed. Every edge left over the derated capacity had free tracks
in the router's count, and none was short of tracks.

5 Left open
===========

With the request pins moved (run 003), the sector flop block is the most
crowded place again, at x = 50 to 70 um and y = 150 to 160 um, with 46
edges one track over the derated capacity after the repairs, all with free
tracks. Padding the sector flops by four sites did not lower that count
(58 edges) and cost 10 ps, and was dropped. The detailed route of that
placement finished with no violation (run 004).
