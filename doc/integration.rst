Integration notes for host_layer
================================

The controller carries two instances of host_layer, one per DDR5
subchannel. Each is a hard macro of 257.688 x 129.060 um with its own GDS,
LEF abstract, netlist, SPEF, SDC and Liberty timing views, all built from
one layout. The two instances share the supplies and nothing else that
carries state.

Figures marked as measured come from the layout of the run "reset bypass
and chain end" (*Runs of host_layer*), and will be refreshed at release.

Release 1.4
-----------

Release 1.4 is a new layout of the 900 MHz grade on the current RTL. It
drops into the place of release 1.1, 1.2 or 1.3 without change to the
chip's floorplan: ``make check-abstract-1.2`` finds the same size, 1,615
pins and signal pin order as in release 1.2, every pin has the same
direction in the views, and sign-off's frozen check holds the ports, pins,
pin order, outline and the M8/M9 grid to release 1.1. Inside the block
everything is new, so the obstructions and the GDS below M8 differ. For the
chip:

- A host and a media controller that keep the interface's rules see no
  change. A command, SEND or media response one cycle ahead of the credit,
  read_ready or transfer that allows it is refused and logged (codes 1, 2
  and 9), and OCCUPANCY shows the state of one cycle (*Interface of
  host_layer*). A second completion for a write entry whose first
  completion has not yet freed it is logged (code 9) and leaves the free
  count in OCCUPANCY as it was; release 1.3 counted it as one more free
  entry for two cycles.
- Software sees register file version 2, as in release 1.2.
- The chains are new (see Test), so test patterns must be made again.
- The timing views, SPEF and clock arrivals are the layout's own and must
  be read for the chip's timing. ``make compare-views-1.2`` sets them
  beside release 1.2's at the least slew and load of each table (figures of
  the release 1.4 build, commit 32faa26):

.. list-table::
   :header-rows: 1

   * - change against release 1.2 (ps)
     - SS
     - TT
     - FF
   * - ``clk`` minimum period
     - +6.7 (1,058.9)
     - -3.0
     - -4.8
   * - input setup arcs, 775
     - -12.4 to +220.7, mean +90.8
     - -10.0 to +136.5, mean +57.3
     - -10.8 to +94.0, mean +40.2
   * - input hold arcs, 773
     - -187.7 to +16.5, mean -78.0
     - -117.8 to +10.5, mean -50.9
     - -77.3 to +8.6, mean -35.0
   * - clock-to-output arcs, 795
     - -104.7 to +165.5, mean +82.1
     - -72.2 to +104.8, mean +53.7
     - -57.3 to +72.7, mean +38.5
   * - clock arrival at a flop, 15,834 pins
     - at most 47.6
     - at most 41.9
     - at most 39.0
   * - clock arrival at an SRAM, 22 pins
     - at most 115.2
     - at most 84.2
     - at most 67.2
   * - reference arrival of ``clk`` (release 1.2: 216.0, 161.7, 132.3)
     - 227.3
     - 169.6
     - 138.4
   * - reference arrival of ``reg_clk`` (release 1.2: 53.4, 40.0, 32.4)
     - 52.7
     - 39.4
     - 32.0

The input arcs moved because the flow's crosstalk rounds repair hold under
the crosstalk bound with delay cells, and many of them stand on input
paths: ``phy_wrdata[11]``, the largest setup change, now passes three delay
cells (282 ps at SS without derate) on its way to its register. The input
setup arcs grew and the hold arcs shrank by that delay; every input keeps
its budget in sign-off. The write table's SRAM is clocked five buffers
late on purpose, so that it draws its current after the read tag
table's (*Signal integrity and supply noise of host_layer*). Balance the chip to
release 1.4's own reference arrivals and views. Power is 131.1 mW in
sign-off, and the static drop is 1.32% on VDD (9.22 mV) and 1.23% on VSS
(8.59 mV).

DDR5-8000 grade
---------------

The DDR5-8000 grade (release 2.2, *DDR5-8000 grade of host_layer*) is a new
layout of the same RTL with ``clk`` at 1000 MHz. It drops into the place of
release 1.1, 1.2, 1.3 or 1.4 as release 1.4 does, with the same checks, and
its function at the pins is release 1.4's. Its timing views, SPEF and clock
arrivals are its own. ``make compare-views-1.2`` compares them with release
1.2's at the least slew and load of each table (figures of the release 2.2
build, commit e819d02):

.. list-table::
   :header-rows: 1

   * - change against release 1.2 (ps)
     - SS
     - TT
     - FF
   * - ``clk`` minimum period
     - -118.3 (933.8)
     - -74.0
     - -49.1
   * - input setup arcs, 775
     - -67.5 to +210.5, mean +63.7
     - -44.4 to +132.1, mean +37.9
     - -30.7 to +83.9, mean +25.1
   * - input hold arcs, 773
     - -175.2 to +67.6, mean -51.8
     - -105.0 to +41.8, mean -31.7
     - -67.9 to +28.1, mean -20.2
   * - clock-to-output arcs, 795
     - -112.7 to +149.4, mean +79.7
     - -80.3 to +95.3, mean +52.5
     - -67.2 to +69.3, mean +36.8
   * - clock arrival at a flop, 15,834 pins
     - at most 41.3
     - at most 36.4
     - at most 34.1
   * - clock arrival at an SRAM, 22 pins
     - at most 102.9
     - at most 75.0
     - at most 59.1
   * - reference arrival of ``clk`` (release 1.2: 216.0, 161.7, 132.3)
     - 229.4
     - 172.1
     - 140.6
   * - reference arrival of ``reg_clk`` (release 1.2: 53.4, 40.0, 32.4)
     - 53.0
     - 39.8
     - 32.2

The input arcs moved for the cause given under Release 1.4, and the write
table's SRAM is clocked four buffers late. Balance the chip to the grade's
own reference arrivals and views. Power is 140.5 mW in sign-off at 1.000
ns, and the static drop is 1.42% on VDD (9.93 mV) and 1.32% on VSS (9.25
mV). The pad array and its pitch are unchanged.

The specification's latency limits are in cycles, and they hold at 1000 MHz
in cycles. A media controller or host whose latency is fixed in ns has 10%
fewer ns to meet them: a media read latency of 270 ns is 270 cycles, past
the 255 that keep two cycles a burst, and a write completion latency of
210 ns is past the 200-cycle limit.

Compact derivative
------------------

The compact derivative (release 3.4, *Compact derivative of host_layer*)
is the 900 MHz block of release 1.4 on a 236.520 x 118.260 um die, 16% less
area, for a chip with less room per instance. Ports, pin directions and
the order of the pins along each edge are release 1.2's, and its function
is release 1.4's:
``make check-abstract-compact`` finds the same 1,615 pins, each on its edge
and in its order, and sign-off's frozen check finds no change of ports or
pin order against release 1.1. What differs for the chip:

- Pin places. Each pin keeps its edge, layer and shape. Along the edge its
  place is scaled with the core and put on the next free track at least
  two tracks from its neighbour (``flow/pins_compact.csv``). The PHY
  buses keep their lane slices, now 46.44 um wide.
- Pad array. The same lattice of 16 um pads (40.176 um pitch, rows
  34.80 um apart) centred on the smaller die holds three rows and 17 pads,
  and the rails alternate pad by pad along each row: 8 VDD and 9 VSS pads
  (``build/host_layer_compact/bump_pads.csv``, sources in
  ``signoff/power_sources_compact.toml``). Two instances that share one
  array must stand an even number of pitches apart. Six pitches (241.056
  um) leave a 4.5 um gap, through which the trial top routed the eastern
  instance's 101 west pins with no marker.
- Timing views and arrivals are the derivative's own. Against release
  1.2's, at the least slew and load of each table (``make
  compare-views-compact``, figures of the release 3.4 build, commit
  32faa26):

.. list-table::
   :header-rows: 1

   * - change against release 1.2 (ps)
     - SS
     - TT
     - FF
   * - ``clk`` minimum period
     - -12.2 (1,039.9)
     - -9.1
     - -11.3
   * - input setup arcs, 775
     - -15.5 to +204.0, mean +97.7
     - -6.4 to +127.5, mean +63.0
     - -4.7 to +87.3, mean +45.0
   * - input hold arcs, 773
     - -173.7 to +5.3, mean -85.7
     - -108.7 to +1.0, mean -57.0
     - -72.9 to +1.8, mean -40.5
   * - clock-to-output arcs, 795
     - -118.8 to +168.9, mean +32.6
     - -86.6 to +106.5, mean +20.0
     - -71.5 to +71.6, mean +12.2
   * - clock arrival at a flop, 15,834 pins
     - at most 33.6
     - at most 31.1
     - at most 29.5
   * - clock arrival at an SRAM, 22 pins
     - at most 117.6
     - at most 85.2
     - at most 66.9
   * - reference arrival of ``clk`` (release 1.2: 216.0, 161.7, 132.3)
     - 216.9
     - 161.5
     - 130.9
   * - reference arrival of ``reg_clk`` (release 1.2: 53.4, 40.0, 32.4)
     - 52.9
     - 39.7
     - 32.2

The input arcs moved for the cause given under Release 1.4, and most on
``phy_wrdata`` and the media response data, whose input registers stand
farther from their pins on the smaller die; every port keeps its budget in
sign-off. The write table's SRAM and the lane 0 SRAMs of the read and
write buffers are clocked five buffers late on purpose. Balance the chip to
the derivative's own reference arrivals and views.

Power in sign-off is 131.4 mW. The static drop is 1.24% (8.66 mV) on
VDD and 1.66% (11.60 mV) on VSS, within the block's 2.5% share of the 3% limit.
The chip must keep its own drop to the M9 landing within 0.5%, as before.

Placement
---------

- Both instances are placed unmirrored and unrotated (R0). The PHY pins are
  on the south edge, the media pins on the north edge, and ``reg_clk``, the
  register port, ``reg_rst_n`` and scan on the west edge. ``clk`` and
  ``rst_n`` enter on the south edge, ``clk`` at its middle. Lane ``j`` of
  every data bus lies over slice ``j`` of the datapath.
- A mirrored instance would put its M9 straps at other positions than the
  bumps that sign-off checked, and would face its register pins east. It has
  not been checked.
- The abstract blocks M1 to M9 over the whole die, so the chip routes
  nothing across an instance. Each signal pin is cut out of the obstruction
  on its own layer (M5 on the south and north edges, M4 on the west edge),
  so that the chip's router can reach it from outside the die. A cut-out is
  open to the die edge, 0.072 um wider than the pin on each side and
  0.084 um longer than it, which is the wide-metal spacing of M4 and M5
  plus half a wire width for the wire end. The hand-off fails unless the
  obstructions of every layer cover the die less the cut-outs exactly,
  without overlap. The supply pins stay on the M9 straps.
- ``make trial-top`` checks two instances together. It places two
  instances of the hand-off abstract (``TRIAL_LEF``) in a top of their own,
  with ``TRIAL_OFFSET`` between their origins, and routes every signal pin
  to a pin of the top. The PHY pins go to the top's south edge, the media
  pins to its north edge, the west pins of the western instance to its west
  edge and those of the eastern instance through the gap to the nearer of
  the north and south edges. It fails on any router marker or open net. The
  top has no power grid and no timing.
- The instances stand side by side at the same y, 281.232 um apart from
  origin to origin, which leaves a gap of 23.544 um. The gap also carries
  the chip's routes to the west-edge pins of the eastern instance, since
  the block has no pins on its east edge.
- The offset must be a whole number of pad pitches, so that one array of
  *Power grid of host_layer* (section "Feeds") lands on both instances at
  the positions that sign-off checked. It must also be a whole number of
  M5 track pitches (0.048 um), because the router enters a block pin only
  on a track of the pin's layer. The pad pitch of 40.176 um is 93 steps of
  0.432 um, the grid that the placement sites and the M1, M3 and M5 tracks
  share, and 281.232 um is seven pitches, the least that clears the die. At
  280.000 um the eastern instance's M5 pins lay 0.016 um off the tracks
  that fit the western one, and the trial top stopped before routing on
  either abstract (record *Trial top with two instances*).

Each instance takes the ``clk`` and ``rst_n`` of its own subchannel, and
has its own PHY side, media channels, register port and scan chains.
Neither may take a ``rst_n``, a request or a response meant for the other.
The two may share ``reg_rst_n`` and the bump array.

Power
-----

*Power grid of host_layer* states, once, the load that sign-off prices (under
Load), the pad array that the chip must give each instance and the share of
the IR-drop limit left to the chip (under Feeds). The array has 16 um pads
at least 40 um apart centre to centre, whatever their rails, so a package
can build it. Both instances need the full feed, since each draws that load
on its own. The power and IR figures rest on the SRAM and table abstract
models, so they are estimates.

Clocks
------

``clk`` is the subchannel's 900 MHz clock (DDR5-7200 at 1:4).
``reg_clk`` is 100 MHz and asynchronous to ``clk``. Scan shift runs both at
100 MHz.

The block's own insertion delay is at most 350 ps at every flop and SRAM
clock pin, with at most 80 ps of skew between flops. Those limits are
checked by the clock report of the flow, with sign-off's derates.

The chip must clock the PHY's and the media controller's registers at the
reference arrival of ``clk`` below, and the register bus at that of
``reg_clk``. The reference is the nominal arrival at the block's port
registers, timed as the views are written:

- the clock port is driven ideally, since the views are written without
  the mode's driving cell and their clock paths start at the bare pin
- each corner is timed in a session of its own on that corner's hand-off
  SPEF
- no derate is applied. Sign-off derates every cell and net delay by 0.95
  early and 1.05 late, and the SRAM and table cells by 0.90 and 1.10. The
  chip applies its own derate on top of the reference.

Port registers are the flops in the fanout of a functional input and in the
fanin of an output. Without derate the early and late arrivals still differ,
by 15.4 ps on the mean of the ``clk`` port registers at SS, so the
reference is the mean of the midway point between them.

.. list-table::
   :header-rows: 1

   * - reference arrival after the clock port, release 1.1 layout (ps)
     - SS
     - TT
     - FF
   * - ``clk`` (1,510 port registers)
     - 216.0
     - 161.7
     - 132.3
   * - ``reg_clk`` (56 port registers)
     - 53.4
     - 40.0
     - 32.4

The groups behind it, from the same run:

.. list-table::
   :header-rows: 1

   * - nominal arrival, release 1.1 layout (ps)
     - corner
     - min
     - max
     - early
     - late
     - skew
   * - ``clk`` at 15,754 flops
     - SS
     - 192.0
     - 249.7
     - 213.1
     - 228.7
     - 43.9
   * - ``clk`` at 22 SRAM and table clock pins
     - SS
     - 139.4
     - 180.9
     - 157.7
     - 165.3
     - 36.6
   * - ``clk`` at 1,510 port registers
     - SS
     - 192.0
     - 243.3
     - 208.3
     - 223.7
     - 37.5
   * - ``clk`` at 15,754 flops
     - TT
     - 139.6
     - 189.3
     - 158.9
     - 170.0
     - 40.5
   * - ``clk`` at 22 SRAM and table clock pins
     - TT
     - 101.1
     - 137.7
     - 118.2
     - 123.9
     - 33.4
   * - ``clk`` at 1,510 port registers
     - TT
     - 139.6
     - 185.8
     - 156.1
     - 167.3
     - 37.0
   * - ``clk`` at 15,754 flops
     - FF
     - 110.5
     - 155.7
     - 129.3
     - 138.0
     - 38.4
   * - ``clk`` at 22 SRAM and table clock pins
     - FF
     - 79.8
     - 113.6
     - 96.5
     - 101.2
     - 31.3
   * - ``clk`` at 1,510 port registers
     - FF
     - 110.5
     - 154.7
     - 127.8
     - 136.9
     - 37.3

Min is the earliest early arrival, max the latest late arrival, early and
late the mean early and late arrival, and skew the spread of late arrivals
in the group. ``make handoff`` writes every pin's arrival to
``clock_arrivals_ss.tsv``, ``_tt.tsv`` and ``_ff.tsv`` and the groups, the
references and the derates to ``clock_groups.rpt``. These figures come from
the release 1.1 build (record *Release 1.1*). ``reg_clk`` reaches its 82
flops within 0.9 ps at every corner, so only its reference is given.

The port budgets in the hand-off SDC count from one register named as the
reference pin of each budget, the register nearest sign-off's mean arrival
over all flops. Sign-off measures that mean with the driving cell and its
derates (258.6 ps at SS and 149.2 ps at FF on the 1.0 layout), so it is no
figure for the chip. The release 1.0 notes gave the mean late arrival at
the port registers behind the driving cell and with the late derate
(269.5 ps at SS and 155.9 ps at FF). A chip balanced to those figures
clocks its neighbours late against the port registers, by 18.5 ps at FF
against the nominal late mean of 137.4 ps.

Resets
------

Each reset asserts asynchronously and is released inside the block through
a synchronizer, two edges of its own clock after the input rises. The mode
files bound each reset input by one period of its clock and take its hold
check off, so neither needs timing at the chip level.

- ``rst_n`` is the subchannel reset. The host's PHY side and the media
  controller's channels of that subchannel must be reset with it, because
  tags and write entries are reused at once after it. The block drops and
  logs a response for a tag or entry that is not outstanding, but a response
  that matches a new request can't be told apart. Alone, ``rst_n`` forces
  the five handshake outputs low at once, loses everything in flight, and
  returns credits, tags, entries, registers and counters to their reset
  values. A register access that starts and ends during it ends with
  ``reg_error``.
- ``reg_rst_n`` resets the register port alone, and may come from the
  system's register bus reset. Alone, it abandons the access under way, with
  effect once or not at all, and the ``clk`` domain and its registers carry
  on.

At power-up both resets are asserted. We release ``reg_rst_n`` first and
``rst_n`` after it, the only order that the four-state reset simulation has
run. The first command is taken when ``phy_ready`` is high. A register
access whose ``reg_req`` rises 2 or more ``reg_clk`` cycles after
``phy_ready`` rose completes normally.

Port budgets
------------

Every input except ``media_req_ready`` goes straight into a register.
``media_req_ready`` enables the clock gate of the request output register
through one OR gate. Every output comes straight from a register. The
budgets are the external delay that the chip may use, counted from the
clock arrival above. The minimum is 0 for every port. Sign-off
drives every input with ``BUFx4_ASAP7_75t_R`` and loads every output with
5 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - functional mode
     - shift mode
   * - ``phy_``
     - ``clk``
     - 420 ps
     - 420 ps
   * - ``media_``
     - ``clk``
     - 560 ps
     - 560 ps
   * - ``reg_``
     - ``reg_clk``
     - 4.5 ns
     - 4.5 ns
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - 420 ps
     - 4.0 ns
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``reg_clk``
     - 4.5 ns
     - 4.0 ns

The board delays do not scale with the tester clock, so the functional
ports keep their budgets in shift mode.

Obligations of the neighbours
-----------------------------

The host (through the PHY):

- keeps its write, read and flush credits and sends no command without one
- sends SENDs at least 2 cycles apart
- pulls announced bursts without waiting for a fence or a credit first
- confirms each delivered burst once, clean or replay, and discards the
  bursts that a replay cancels
- sends write data in command order, at least 2 cycles after its WRITE, as
  two beats in consecutive cycles
- places read and write bursts on the DRAM bus using the fixed SEND latency
  of 6 cycles, and keeps the bus free for the beats of a cancelled SEND

The media controller:

- keeps the order of requests to one address
- treats a read tag as free once beat 0 of its response is taken, and
  accepts a new request with that tag while beat 1 is pending
- sends the two beats of a read response with no other read transfer
  between them (idle cycles and write completions may come between them)
- answers a write only once the data is persistent, and returns data
  written with ``media_req_poison`` with ``media_rsp_poison`` set

Test
----

Each instance has eight scan chains, ``scan_in[i]`` to ``scan_out[i]``.
Chains 0 to 6 shift on ``clk`` with 2,254 flops each in releases 1.4, 2.2
and 3.4, and chain 7 on ``reg_clk`` (80 flops). The chip may run the two instances' chains in
parallel or join them, as its tester needs.

- ``scan_en`` and ``scan_mode`` must be low in functional mode. Both are
  high in shift mode.
- ``scan_en`` high enables every clock gate and holds every SRAM chip enable
  off.
- With ``scan_mode`` high each reset synchronizer passes its reset input
  through, so the tester drives ``rst_n`` and ``reg_rst_n`` directly.
- Each ``scan_out`` is undefined in functional mode.
- The chains invert, because ASAP7's scan flop has only an inverted output.
  The chain list (``final/scan_chains.txt`` in the build folder) gives the
  order and the polarity of each cell.
- The 74 spare scan flops (``spare_*``) are on no chain and have every
  input, the clock included, tied low. The chip's test patterns must not
  count them as flops to be loaded. Patterns made for releases 1.1 and 1.2
  must be made again for the new layouts.

Hand-off views
--------------

``make handoff`` writes every view into ``build/host_layer/handoff/`` from
the final database, and ``make check-handoff`` checks them.

.. list-table::
   :header-rows: 1

   * - file
     - corner or mode
     - contents
   * - ``host_layer.gds``
     - all
     - the finish stage's merge of the routed DEF with the cell layouts. The
       SRAM and table cells are empty and must be merged at the chip.
   * - ``host_layer.lef``
     - all
     - abstract of the die size, every port on its edge, M1 to M9 blocked
       but for a cut-out at each signal pin, VDD and VSS pins on the full M9
       straps
   * - ``host_layer.v``
     - all
     - the final netlist without taps and fillers, the netlist that the
       equivalence check proved
   * - ``host_layer_func.sdc``, ``host_layer_shift.sdc``
     - each mode
     - the mode as signed off, with each budget resolved to its reference
       register on this layout, so valid only with this netlist
   * - ``host_layer_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - SS 0.63 V 100 C, TT 0.70 V 25 C, FF 0.77 V 0 C
     - port timing model of the functional mode
   * - ``host_layer_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - SS maximum RC, TT, FF minimum RC
     - the routed wires. The platform has one RC model, which sign-off
       takes unscaled for both the SS maximum and the FF minimum, so the
       three files are one extraction.
   * - ``clock_arrivals_ss.tsv``, ``_tt.tsv``, ``_ff.tsv``,
       ``clock_groups.rpt``
     - SS, TT, FF
     - nominal early and late arrival and slew at every flop and macro clock
       pin, timed as the views are written, and a summary of each group with
       the reference arrival and sign-off's derates (section "Clocks")

The timing views are written from the functional mode without its driving
cell, because a model writer can count the driver of the clock port into
every arc. Each corner is written in a session of its own, since a session
with SS and FF loaded gave the FF view the SS minimum period. The minimum
period of ``clk`` in the views of the release run is 1,050.3 ps at SS,
744.8 ps at TT and 584.5 ps at FF.

Some ports have no arcs in the views:

- 39 input bits have no load in the netlist (``phy_cmd[63:56]``,
  ``phy_cmd[7:6]``, ``phy_cmd[3]`` and 28 bits of ``reg_wdata``).
- ``scan_en`` and ``scan_mode`` are held low by the functional mode.
- ``rst_n`` and ``reg_rst_n`` carry only a setup (recovery) arc, since the
  mode bounds them by a maximum delay and takes their hold check off.

``make check-handoff`` fails unless all of the following hold:

- every file is there and not empty, and the GDS and the netlist equal the
  final ones
- the LEF has every port of the netlist on its edge, supply pins on the M9
  straps, an obstruction on every metal in use, and the size of the die
- each SDC holds its own mode's ``scan_en`` value
- each Liberty file is one cell ``host_layer`` with every port, with setup
  and hold arcs on each timed input that has a load and a clock-to-output
  arc on each timed output
- every clock-to-output arc is faster at FF than at TT and at TT than at
  SS, and each clock's minimum period is smaller at FF than at SS
- each SPEF holds every net with two pins or more
- each clock listing has exactly one row for every flop and macro of the
  netlist, and ``clock_groups.rpt`` gives the groups and references of its
  listings within rounding
- at each corner, the earliest and latest arrival of each clock in the
  listing equal the view's ``min_clock_tree_path`` and
  ``max_clock_tree_path`` at zero clock slew within 5 ps
- at each corner, every port register that sets an arc of a compared port
  is a port register of the listing, and its arrival there equals the
  clock that the view carries for it within 5 ps, and within 2 ps on the
  mean of each clock's registers

- at SS, TT and FF, the timing model agrees with flat timing of the final
  netlist and that corner's SPEF within 5 ps or 2% of the arc, whichever is
  larger, in every input's worst setup and hold slack and every output's
  slack, with the port budgets counted from the clock port in both

The comparison leaves out ``clk``, ``reg_clk``, ``rst_n`` and
``reg_rst_n``, whose maximum delays count from the register clock pin while
the model's arcs count from the clock port. The largest difference in the
release 1.1 run was 1.2 ps at SS, on the setup of ``phy_resp[3]``. On the
first layout with spare cells it had been 5.3 ps at TT on the setup of
``scan_in[6]``, whose 112 um input net the model takes as a lumped pin
load; the flow now puts a buffer beside every input pin whose first cells
stand more than 20 um away (*Flow of host_layer*, section "Ports and
scan").

Whether the views carry the mode's clock uncertainty and derates is
settled by the check. It times the bare arcs of each view, with neither
uncertainty nor derate, against flat timing of the same ports four times:
nominal, with the derates, with the uncertainty (30 ps setup, 10 ps hold),
and with both. The column near zero names what the arcs hold. The median
differences on the release 1.1 layout (model less flat, ps, 775 inputs and
795 outputs) were:

.. list-table::
   :header-rows: 1

   * - arcs, corner
     - nominal
     - derates
     - uncertainty
     - both
   * - setup, SS / FF
     - -20.1 / -10.7
     - +0.0 / +0.1
     - +9.9 / +19.3
     - +30.0 / +30.1
   * - hold, SS / FF
     - -20.3 / -11.4
     - -0.0 / -0.1
     - -10.3 / -1.4
     - +10.0 / +9.9
   * - clock-to-output late, SS / FF
     - +0.1 / +0.1
     - -19.5 / -10.6
     - +0.1 / +0.1
     - -19.5 / -10.6
   * - clock-to-output early, SS / FF
     - -0.2 / -0.0
     - +17.8 / +10.0
     - -0.2 / -0.0
     - +17.8 / +10.0

TT lies between them, and no single port was more than 0.6 ps off in the
matching column. So:

- no arc carries clock uncertainty. The chip applies its own once.
- the setup and hold arcs carry the block's derates. They are timing
  checks, which the chip's ``-cell_delay`` and ``-net_delay`` derates leave
  alone, so the chip must put no ``-cell_check`` derate on the block.
- the clock-to-output arcs are nominal. The chip's own cell derate applies
  to them, as sign-off's does in flat timing.

The check prints this table at every corner. The comparison under the
sign-off mode above would also fail by 30 ps on setup and 10 ps on hold
if the arcs took the uncertainty in.

Checked and not checked
-----------------------

The release 1.1 build of commit ed287c0 (record *Release 1.1*) passed
every check of the sign-off command, in both modes at SS, TT and FF, power
and static IR at 130.4 mW among them (VDD 1.32%, VSS 1.23%, with 2 mW on top
of each macro's view; *Power grid of host_layer*), in a recorded run and in
the release run. It passed the project's own checks on the final layout:
equivalence of the final netlist to the RTL, the scan flush of all eight
chains, the four-state reset simulation on the RTL and on the final
netlist, the clock report, the targets, the floorplan rules, the IR
estimate and its comparison with sign-off, the hand-off check above and the
trial top.

Not checked:

- crossings between ``clk`` and ``reg_clk`` in the views. The model writer
  leaves out exceptions that end on a clock, so the views time them as
  ordinary paths and can only be tighter for it.
- both resets alone, and any release order other than ``reg_rst_n`` first,
  in the reset simulation of the netlist (the bench covers resets during
  traffic on the RTL)
- two instances together beyond the trial top's signal routing, a mirrored
  instance, and the chip's own grid
