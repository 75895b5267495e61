.. =============================================================================
.. 007_top_client_bands.rst : client port registers above their pins
.. =============================================================================

===============================================
Run 007: Client Port Registers Above Their Pins
===============================================

1 Failure
=========

With the 190 um spine (run 006b) the middle of the spine routed, but global
routing still left 65,384 tracks over the derated capacity on 56,661 gcell
edges, all within 60 um of the spine's south edge between x = 160 and
440 um. The client outputs missed setup by up to 233.8 ps once the output
registers drove the ports directly (run 007a), for example:

::

  u_xbar_rsp.g_client[3].u_output.head_data[118] (342, 271)    77.7
  rebuffer35766 (404, 271)  ...  load_slew61060 (645, 270)    304.2
  rebuffer35764 (684, 258)  ...  rebuffer64360 (692, 3)       516.4
  client3_rsp_rdata[118] (493, 0)                             652.5   slack -233.8

2 Diagnosis
===========

The placer gathered all four clients' port registers near the middle
channel, where the south slices' port pins, the client buses coming up on M7
and the crossbar's hub meet. At a target density of 0.60 this corner of the
spine overflowed while the spine as a whole used about 15% of its rows.

The estimates priced every signal wire at the platform's 32 ohm/um, so the
200 um of M7 between a client pin and the spine looked slow enough to need
repeaters. Repair can place none over a slice. Its buffers landed in the
nearest rows at the same height, in the east column, and the wires were led
round the south row and back along the die's south margin.

3 Fix
=====

- The target density is 0.35, which spreads the crossbar over the height of
  the spine.
- Each client's port registers (1,220 cells) stand in a band at the spine's
  south edge right above that client's share of pins.
- Signal wires are estimated as M4 along x and M7 along y, the layers that
  the top's long wires take.

4 Figures
=========

The table gives each placement (slow corner, ideal clocks, 5% OCV) and its
global route. Overflow is counted in tracks against the derated capacity,
and the last column is the worst slack on the global routes' parasitics.
Runs 006b and 006c use the netlist before the far-slice stages. The top's
RTL changed between 007a, 007b and 007c, so those rows move with it too.
007d and 007e use the same, last netlist, which differs from that of 007c
in the release engine.

======  ==========================  ========  ==========  ================
Run     Settings                    WNS (ps)  TNS (ps)    Overflow, WNS
======  ==========================  ========  ==========  ================
006b    density 0.60                -212.3    -281,343    65,384, -1178.8
006c    density 0.35                -267.2                14,801, -626.7
007a    density 0.60                -233.8
007b    0.35, bands of 30 um        -223.9                15,123, -267.8
007c    as 007b, wires by layer     -132.4    -12,028     26,877, -386.6
007d    as 007c, bands of 60 um     -154.5    -35,217     116,081, -403.9
007e    as 007c                     -130.8    -52,681     24,063, -264.9
======  ==========================  ========  ==========  ================

Bands of 60 um (007d) spread the port registers over twice the height.
The return paths into them then missed by up to 111.3 ps at 619 ends, and
global routing overflowed almost five times as much as with bands of
30 um (007e). The bands stay at 30 um.

On the placement of 007b alone, the new wire estimate moved the worst slack
from -223.9 to -167.9 ps. The client outputs fell from 211 failing
endpoints at -233.8 ps to 25 at -74.1 ps, and those 25 are still led round
through the east column. In 007c no gcell edge is short of tracks before
derating, but 26,877 tracks of overflow remain: 11,198 in the client bands,
13,975 around the middle channel up to 100 um into the spine, and 1,039
along the die's south margin, where pins near the band ends jog sideways.
In 007e, the last placement, 24,063 tracks remain over on 20,755 gcell
edges, again none short of tracks, with 1.5% of the die above what detailed
routing can fill and the tightest spot at the top of client 2's band. Its
worst hold slack at placement is 21.8 ps.

5 Open
======

The worst paths of 007e are logic of the return path and of the release
engine, which the settings of section 4 do not change:

- ``u_xbar_rsp.g_client[*].u_output.head_data``, 507 ends, from a return
  stage's read pointer through the client's arbitration and 8-to-1 return
  selection, about 20 cells (-130.8 ps);
- ``u_release.ack_tag`` and ``ack_valid`` from ``u_owt.failed``, 17 gate
  levels inside the release engine (-126.6 ps);
- ``u_release.tx_data`` from the eight slices' ``hold_data`` through one
  256-bit 8-to-1 selection spread along the spine (-120.4 ps);
- ``fill_valid`` of the near slices from ``u_release.u_fill_stage``, 240 um
  away, against the slice's 260 ps input budget (-105.1 ps);
- ``client3_rsp_rdata``, 29 ends still led round through the east column
  (-72.9 ps).

No clock tree, detailed route or extraction was run for these figures.
