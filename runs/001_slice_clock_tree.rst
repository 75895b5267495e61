.. =============================================================================
.. 001_slice_clock_tree.rst : slice clock tree with the SRAMs ahead
.. =============================================================================

=========================================
Run 001: Slice Clock Tree and SRAM Clocks
=========================================

1 Question
==========

The SRAM inputs need 50 ps of hold, 55 ps with the 10% derate of their
typical-only views, and 8 ps of uncertainty come on top. The slice clock
tree was to clock the 17 SRAMs ahead of the registers that feed them, so
that this hold is met by skew rather than by buffer chains, while the
register tree keeps its balance: registers on port paths must stay within
37 ps (5% of the period) of the mean arrival.

The stock tree builder puts macros on a tree of their own whose arrival is
not tied to the registers. Every trial below therefore takes the SRAM clock
pins off the net before the tree is built (``macro_clocks_detach.tcl``) and
hangs them on it afterwards (``cts.tcl``). Clock wires are estimated as M5
(19 ohm/um) instead of the platform's 51 ohm/um.

2 Trials
========

All trials start from the same placement (the first, one-row floorplan of
run 002) and are timed after the tree and its repair, on placement
estimates, at the slow corner for setup and the fast corner for hold. Lead
is the mean slow-corner arrival of the registers that feed an SRAM minus
the SRAM's own arrival.

=====  ====  ================================================  ==========  =====  ======  ====  =======
Trial  Tree  SRAM clock pins                                   Lead (ps)   WNS    TNS     Hold  Hold
                                                                                                buffers
=====  ====  ================================================  ==========  =====  ======  ====  =======
a      RVT   one buffer each, on third-level tree nets         35 to 81    -43.3  -1456   +5.6  --
b      RVT   one branch buffer at each third-level driver      40 to 57    -53.9  -2202   +7.8  987
c      LVT   as b                                              -56 to -13  -45.9  --      --    821
d      SLVT  as b, level chosen for a 30 ps lead               2 to 41     -42.2  --      --    959
e      SLVT  own tree of the 17 pins, from the clock port      51 to 66    -47.0  -1912   +8.6  785
f      SLVT  own tree of the 17 pins, behind the root buffer   22 to 36    -40.1  -2733   +5.9  751
=====  ====  ================================================  ==========  =====  ======  ====  =======

Slack figures are in ps. A dash marks a figure that was not taken.

Trial a loaded the third-level nets of the register tree with the long
wires to the SRAMs. Those branches arrived 10 to 20 ps later than the
rest, so the mean moved and registers on the request port paths sat 47 ps
ahead of it, beyond the 37 ps that sign-off allows. Trial b isolates the
register tree with one branch buffer, and c shows that faster tree cells
take 100 ps out of the insertion delay (350 ps with RVT, 250 with LVT and
214 with SLVT). Every port path pays 5% OCV on the whole insertion delay,
with no common path to credit against the input's reference pin, so the
SLVT tree gained 12 ps on the worst port path. With the fast tree, the
branch buffers of b and d came too late, and the SRAMs spread over 48 ps
among themselves, which the tag-to-bank read path pays for.

Trials e and f give the SRAMs a tree of their own, balanced among them
(16 ps), and load the register tree with one input at its root. From the
clock port the lead reached 66 ps and the tag address paths, which come
from the request port through S0, missed by 26 to 30 ps. Behind the root
buffer the lead is one buffer shorter.

3 Decision
==========

Trial f is kept: SLVT tree cells, the SRAMs on their own tree behind the
root buffer, clock wires estimated on M5. On the final placement (run 005)
the register tree has 242 leaf buffers in five levels, 215 to 223 ps of
insertion and 7.7 ps of skew of its own, and the SRAM tree has three levels
and 117 to 133 ps. The clock report gives these slow-corner arrivals (ps)
for the SRAMs and for the registers that feed them.

==========================  =======  ============  ========
SRAM group                  Feeding  SRAM          Lead
==========================  =======  ============  ========
Banks, outer columns        229.5    193 to 197    33 to 37
Banks, inner columns        229.5    180           49 to 50
Tags                        230.2    186 to 188    43 to 44
Buffer register files       229.1    181 to 185    46 to 48
==========================  =======  ============  ========

The tag and bank inputs need no hold buffer at all. The buffer register
files take single hold buffers on their write data (147 in trial f, 169 in
run 005), whose registers sit beside them. What sign-off found on this
tree is in runs 004 and 005.
