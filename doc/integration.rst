.. =============================================================================
.. integration.rst : notes for the SoC integration team
.. =============================================================================

==================================
Siargao-L2 Integration Notes
==================================

1 Design
========

Siargao-L2 is delivered as one hard block, ``siargao_l2``, that contains
eight placements of the hardened slice ``l2_slice`` (``g_slice[0].u_slice``
to ``g_slice[7].u_slice``). The top is always on, on ``VDD_SOC``. The
slices are on ``VDD_GFX``, which the SoC's regulator switches, and both
share ``VSS``. The die is 888.570 x 592.380 um and the slice 163.242 x
198.990 um (run 016). Ports, encodings and the behaviour at the ports are
given in the Siargao-L2 Interface Specification. This note covers what
the SoC needs to place, connect, time and power the block.

The design is not signed off. Section 11 lists what is open.

2 Views
=======

``make handoff`` writes the views below into ``build/handoff``, with
``MANIFEST.txt`` naming each file, what it is and its SHA-256 sum, and the
commit it was built from. Nothing in that folder is kept in the
repository. The views are listed below.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Content
   * - ``siargao_l2.upf``
     - power intent, section 6
   * - ``LEVEL/LEVEL.gds``
     - layout; the top's holds the eight slices. The SRAM macros have no
       layout of their own in the kit and stay empty cells
   * - ``LEVEL/LEVEL.lef``
     - abstract, with every routing layer blocked over the block
   * - ``LEVEL/LEVEL_CORNER.lib``
     - timing model at the slow, typical and fast corner, each written in a
       session of its own from the routed block with propagated clocks
   * - ``LEVEL/LEVEL_CORNER.spef``
     - routed parasitics from which that corner's model was written
   * - ``LEVEL/LEVEL.v``, ``LEVEL/LEVEL.pg.v``
     - final netlist without supply pins (no fill, decap or tap cells), and
       with supply pins (every cell)
   * - ``LEVEL/LEVEL.MODE.sdc``
     - constraints of each mode as applied to the routed block
   * - ``LEVEL/signoff_report.json``, ``LEVEL/ir/NET.voltage.csv``
     - the level's last whole sign-off report and its static voltage at
       every supply pin
   * - ``ir/drop.rst``, ``ir/LEVEL_NET.png``
     - worst drop of each level and net with its place, the summed drop
       against the specification's 3%, and a drop map of each net

The constraints in the ``.sdc`` views state the port budgets against a
register clock pin inside the block (``-reference_pin``), which is how the
block's own constraints take the mean clock arrival. A tool that does not
take that option needs the budgets of section 9 and the insertion of
section 4 instead.

3 Pins
======

The top's ports are grouped by interface, and each group sits on one edge.
The groups, their edges and layers, as the pin script places them, are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - Ports
     - Edge
     - Layer
     - Place
   * - ``client0_*`` to ``client3_*``
     - south
     - M7
     - under the two middle slice columns, client 0 furthest west, requests
       before responses within each client
   * - ``clk_gpu``, ``rst_gpu_n``
     - south
     - M7
     - in the middle channel of the south row
   * - ``fabric_*``, ``pm_*``, ``clk_fabric``, ``rst_fabric_n``
     - east
     - M4, M6
     - from south to north: outgoing channels, incoming channels, power
       manager, fabric clock and reset, all south of the keep-out
   * - ``scan_*``
     - west
     - M4, M6
     - along the spine, the only stretch of the west edge with cells

The slice's ports all sit on its port edge, south in its own frame, on M5.
In the top the north row is placed R0 and the south row MX, so the port
edge of every slice faces the spine. The slice's supply pins are its M6
straps.

4 Clocks
========

The clocks are listed below. Both are asynchronous to each other, and
every crossing between them is synchronized inside the block.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 18 38

   * - Clock
     - Function
     - Scan shift
     - Uncertainty (setup, hold)
     - Drives
   * - ``clk_gpu``
     - 740.7 ps
     - 10 ns
     - 22 ps, 8 ps
     - crossbar, release engine, power control, slices through one clock
       gate each
   * - ``clk_fabric``
     - 1000 ps
     - 10 ns
     - 30 ps, 8 ps
     - fabric link and power-manager port

The timing views are written with the built clock trees propagated, so
their arcs carry the insertion delay from the clock pin. The clock report
on the final top of run 016 gives the figures below at the slow corner.
They have not been measured on a later top.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Point
     - Mean insertion
     - Skew
   * - ``clk_gpu`` at the top's registers
     - 566.6 ps
     - 54.1 ps
   * - ``clk_gpu`` at the slice clock pins
     - 394.6 ps
     -
   * - ``clk_fabric`` at the top's registers
     - 280.2 ps
     - 10.1 ps
   * - ``clk_gpu`` inside the slice, from its pin (run 010)
     - 230.5 ps
     - 11.9 ps

The slice clock gates are clocked from an early branch of the top's tree,
so that the slice registers, about 230 ps behind the slice pin, come near
the top's registers.

5 Resets
========

Each clock has its own active-low reset pin, asserted asynchronously and
released through a synchronizer in its own domain. The handshake outputs of
each interface, except ``pm_off_ack``, are forced inactive by the raw pin at
once. A port stays not ready until both domains have seen their resets end.

Because a port waits for both domains, the two resets may end in either
order. After a reset of
``clk_gpu``, with ``pm_off_req`` low, the slices are brought up by the
power-up sequence of section 6, so client traffic opens at least 112
``clk_gpu`` cycles after the reset ends. The effect of a reset of one
domain alone at each port is given in the Siargao-L2 Interface
Specification, section 9.

6 Power
=======

6.1 Domains
-----------

The power intent is ``power/siargao_l2.upf`` (UPF 2.1). Its domains and
supply sets are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 38 20 20

   * - Domain
     - Elements
     - Supply set
     - Rails
   * - ``PD_SOC``
     - the top
     - ``SS_SOC``
     - ``VDD_SOC``, ``VSS``
   * - ``PD_SLICE0`` to ``PD_SLICE7``
     - ``g_slice[i].u_slice``
     - ``SS_GFX``
     - ``VDD_GFX``, ``VSS``

Each slice is a domain of its own because each has its own isolation
enable, ``u_power_ctl/iso_enable[i]``. All eight share ``SS_GFX`` and are
switched together. The system has two states, ``RUN`` (both supply sets
on) and ``SLICES_OFF`` (``SS_SOC`` on, ``SS_GFX`` off). The block holds no
power switch, no retention and no level shifter. Both rails run at the
same voltage, and the slices keep no state through the off state, because
power-down drains them and power-up invalidates every tag before
isolation falls.

Every slice output passes a clamp in the top, instantiated in the RTL
(``l2_iso.v``) and powered from ``VDD_SOC``. While isolation is on,
``ctl_idle`` reads 1 through an OR clamp and every other slice output reads
0 through an AND clamp. Isolation is held off while ``scan_mode`` is 1.
``make upf-check`` holds the UPF to the top's final layout: every slice
output feeds only clamps of its strategy's kind, enabled from its own
slice's isolation register, and every cell is on its domain's supply.

The layout tool reads the UPF whole. OpenROAD's ``read_upf`` stops at its
first line, because it lacks ``upf_version``, the supply port, net and set
commands, ``add_power_state``, and the ``-elements`` and
``-isolation_supply`` options of ``set_isolation``.

6.2 Power-Down and Power-Up
---------------------------

The power manager and the block use a four-phase handshake on
``clk_fabric``. ``pm_off_req`` must stay at its level until ``pm_off_ack``
has followed it. The sequence seen by the SoC is listed below.

.. list-table::
   :header-rows: 1
   :widths: 8 48 44

   * - Step
     - Block
     - SoC
   * - 1
     -
     - raises ``pm_off_req``
   * - 2
     - stops client traffic, forces write-through, drains every slice to
       the fabric and waits for every write acknowledge and load response
     - keeps the fabric link and ``clk_gpu`` running, and accepts client
       responses
   * - 3
     - stops the slice clocks, raises isolation, then raises
       ``pm_off_ack``
     -
   * - 4
     - answers snoops with no copy, holds every ``req_ready`` at 0
     - may switch ``VDD_GFX`` off once ``pm_off_ack`` is 1
   * - 5
     -
     - brings ``VDD_GFX`` up and lets it settle, then lowers
       ``pm_off_req``
   * - 6
     - starts the slice clocks with the slices in reset for 16 cycles,
       releases the resets, waits 96 cycles for the tag invalidation,
       lowers isolation, waits for every slice's ready bit, removes the
       write-through force and opens client traffic
     - keeps ``clk_gpu`` running
   * - 7
     - lowers ``pm_off_ack``
     - may ask for the next power-down

Counts are ``clk_gpu`` cycles. A client that holds ``rsp_ready`` at 0
delays step 2. A reset of either domain while the slices are off keeps
``pm_off_ack`` at 1, isolation on and the slice clocks off.

7 Grid and Bumps
================

Each rail has its own bumps at a 50 um pitch, as 16 um pads over the M9
straps of that rail. The supply bumps (``VDD_GFX`` and ``VDD_SOC``) stand
on one lattice, and the ground bumps on a second one offset by half a
pitch in both directions. A supply pad goes to ``VDD_GFX`` over a slice and
to ``VDD_SOC`` over the spine and the east column. The pattern, in die
coordinates as the grid script derives it from the frozen outline, is
listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Rail
     - Bump columns x (um)
     - Bump rows y (um)
     - Pads in ``signoff/siargao_l2.sources.toml``
   * - ``VDD_GFX``
     - 5.282 + 50 i
     - 21.190 + 50 j
     - 98
   * - ``VDD_SOC``
     - 5.282 + 50 i
     - 21.190 + 50 j
     - 96
   * - ``VSS``
     - 30.282 + 50 i
     - 46.190 + 50 j
     - 198

The supply column phase is 15 um east of the slice rows (690.282 um), and
the supply row phase 25 um below the middle of the spine (296.190 um). The
top grid is the interface to the package. Its straps are listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Layer
     - Width, pitch
     - Placement
   * - M9
     - 2.8 um, 50 um
     - three straps for each bump column, 6.2 um apart, centred on the
       column; in a supply column the middle strap carries ``VDD_GFX``
       across the spine from one slice row to the other
   * - M8
     - 1.6 um, 10.8 um a net over the spine and east column; 5.4 um a net
       over the slices
     - ``VDD_SOC`` and ``VSS`` over the spine and east column, ``VDD_GFX``
       and ``VSS`` over the slices, one ``VDD_GFX`` strap along the middle
       of the spine tying all slice columns
   * - M7
     - 0.544 um, 10.8 um a net; 5.4 um a net over the north slice row and
       the outer columns of the south row
     - as M8, and down to the slices' M6 supply pins; the south row's two
       middle columns keep 10.8 um for the client wires that cross them on
       M7

The grid figures are those of the grid script at the commit of this note.
A change of the grid changes the strap rows above but not the bump
lattice, which follows the outline.

8 Keep-Out
==========

The northeast corner of the die, 40 x 40 um, holds the SoC's droop monitor
and its sense lines. The block places no cell there and keeps M1 to M7
free of its own wires, with obstructions on those layers. M8 and M9
carry the grid over it. No port lies in it.

9 Port Budgets
==============

Every budget is counted from the mean clock arrival at the block's own
registers, not from the clock pin. The outside share of the period at each
port group is listed below.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 32

   * - Ports
     - Input delay
     - Output delay
     - Clock
   * - ``client*``
     - 300 ps
     - 300 ps
     - ``clk_gpu``
   * - ``fabric_*``, ``pm_*``
     - 500 ps
     - 500 ps
     - ``clk_fabric``
   * - ``scan_*``
     - 300 ps
     - 300 ps
     - both
   * - slice ports, inside the top
     - 240 ps
     - 440 ps
     - ``clk_gpu``

The top's run 019b met every output budget and hold at the ports.

10 Estimates on Typical SRAM Views
==================================

The kit's SRAM views (``fakeram_256x128``, ``fakeregfile_64x64``,
``fakeram7_64x28``) are characterized at the typical corner alone. The
slice is timed with them at every corner, with 10% on their delays either
way and 10% more on their checks. Every figure below rests on them and is
an estimate.

- The slice's slow and fast timing models, wherever an arc passes a macro,
  and every slack of the slice and of the top across a slice boundary.
- The hold at the SRAM inputs, met by clocking the macros about 33 ps
  ahead of the registers that feed them (run 010).
- The static drop and power, in which each macro draws the
  specification's estimate at full rate (4 mW, 1.5 mW and 0.6 mW).

11 Known Misses and Weaknesses
==============================

The slice of run 028e and the top of run 028g are the layouts of this
version. Their whole sign-off runs are 028p and 028n, and the items below
stand in ``signoff/pending``, each with the figure of the latest run that
judged it. Run 028n ends SIGNOFF OPEN, and its levels check is open
because the slice's run is.

.. list-table::
   :header-rows: 1
   :widths: 26 54 20

   * - Item
     - Figure
     - Run
   * - Top setup, slow corner
     - -37.1 ps in ``func`` and ``slices_off`` (20 endpoints, 0.26 ns in
       all), on client request inputs into the ports' release registers;
       ``client3_req_ready`` 1.2 ps over its output budget
     - 028n
   * - Slew of the top
     - 223 pins at the slow corner (91 typical, 78 fast), up to 0.555 ns
       against 0.32 ns at the inputs of client request port buffers
     - 028n
   * - Static drop of the top
     - 2.49% on ``VDD_GFX`` and 2.57% on ``VSS`` against 2.0%, each
       slice at 166.6 mW; ``VDD_SOC`` meets it at 1.50%
     - 028n
   * - Slew of the slice
     - one pin 1.6 ps over 0.32 ns at the slow corner (a clock inverter
       used as a data buffer, on a net of about 155 um)
     - 028j, 028p
   * - Slice utilization
     - 69.5% at placement against 63%, in the frozen outline
     - 028e
   * - Flat timing across the hierarchy
     - setup -139.3 ps in ``func`` and -90.9 ps in ``slices_off``, hold met
     - 016
   * - Size
     - 53,305 synthesized cells a slice and 97,806 in the top, against the
       estimate of about 320,000 for the whole design, and 18 SRAM macros a
       slice, 144 in all, against 136
     - 028e, 028g

The weaknesses below are known from reading and probing and are not yet
closed.

- The clamps beside the slices hang off a thin always-on grid, because the
  ``VDD_SOC`` bumps cover only the spine and the east column. Its drop at
  the clamps has not been reported apart from the rail's worst figure.
- One slice draining alone sends one sector every five GPU cycles, below
  one sector per fabric cycle. Four or more slices draining together reach
  the rate.
- No port can plant a parity error, so the poison bit of a data flit is
  never exercised.
- A store behind a load of its own client to the same sector waits at the
  slice's first stage in two cases, and holds the slice's later requests,
  other clients' releases included. While the load's fill is on its way,
  the store waits for the fabric to send it (``make held-fill-store``
  fails on another client's release bound of 600 cycles). While the load
  waits in the defer queue for a client that holds ``rsp_ready`` at 0,
  because no miss entry is free or another client's store has marked its
  sector to drop, the store waits for that client, against the Interface
  Specification, section 4.5 (``make pinned-open`` fails). Both targets
  stay out of continuous integration.
- One client holds at most five of a slice's eight miss entries while the
  other clients hold none, and leaves a set's last way to the others, so a
  single client's misses to one slice overlap less than before.
- A short lack of response room lets a load take a filled entry, and a
  store of its client to the sector then drops the sector after the load,
  which costs a fabric write and read for the next load of it.
- The early write of a dirty sector before a diverted store is charged to
  its owners if it fails, but a later load that parks on the store's buffer
  entry reads memory without the failed bytes and without ``rsp_error``, as
  after a victim's failed write.
- While a slice defers loads, the crossbar grants it one more load of each
  client. A client that sends a second load to that slice stops at the head
  of its port, and its later requests, its release included, wait for the
  client that holds its responses (``make held-load`` covers one load).
- The isolation enable of the UPF, ``u_power_ctl/iso_enable[i]``, is an
  RTL name. The netlists are flat and keep no net of that name, so a
  netlist-level reading of the UPF has to map it to the register
  ``u_power_ctl.iso_on[i]`` and ``scan_mode``, as ``make upf-check``
  does.
- The clamps are plain AND and OR cells, since the kit has no isolation
  cell. Their inputs from a slice float while it is off.
- The hand-off views have not yet been written for a final top. On the
  final layouts of run 024, the SLVT share was 22.0% in the slice, 19.9%
  in the top and 21.5% in the whole design (``make slvt-check``).
- Each slice's memory channel carries ``mem_clients``, the clients with a
  store in the write, through its own clamps to the half merges. The slice
  holds an owner register file beside its 17 SRAM macros of the
  specification.
