Flow of host_layer
==================

host_layer is laid out flat in ASAP7 by the team's own Tcl flow. Each stage
is one script under ``flow/`` that reads the database of the stage before it
and writes its own checkpoint (``build/host_layer/STAGE.odb`` and a DEF).
Make drives the stages and reruns one only when the content of its inputs
changes. The tools behind each step, and their versions, are listed in
*Tools of the host_layer flow* under ``tools/``.

Stages
------

.. list-table::
   :header-rows: 1

   * - target
     - script
     - result
   * - ``synth``
     - ``tools/synth.tcl``
     - flat netlist at SS, ``synth/summary.rpt``
   * - ``floorplan``
     - ``flow/floorplan.tcl``
     - outline, macros, rows, taps, channel blockages, pins
   * - ``pdn``
     - ``flow/pdn.tcl``
     - power grid
   * - ``ir-estimate``
     - ``flow/ir_estimate.tcl``, ``flow/bumps.tcl``
     - planned static drop, bump source points
   * - ``place``
     - ``flow/place.tcl``, ``flow/scan.tcl``
     - scan swap and stitch, placement, repair, ``place.rpt``
   * - ``equivalence``
     - ``flow/netlist.tcl`` and the equivalence job
     - placed netlist proved against the RTL
   * - ``equivalence-final``
     - the equivalence job
     - final netlist proved against the RTL
   * - ``ci-flow``
     - ``flow/ci_check.tcl``, ``scripts/check_floorplan.tcl``
     - constraint, macro, supply, floorplan and scan checks
   * - ``cts``
     - ``flow/cts.tcl``, ``flow/scan_order.tcl``
     - port buffers, clock trees, scan order by clock leaf, setup and hold
       repair, ``cts.rpt``
   * - ``global-route``
     - ``flow/global_route.tcl``
     - global routes, repair on them, ``global_route.rpt``
   * - ``route``
     - ``flow/route.tcl``
     - via obstructions at the macro pin columns, one detailed route,
       ``route.rpt``
   * - ``eco``
     - ``flow/eco.tcl``
     - repair on extracted wires, a last pass of the router,
       ``eco_changes.rpt``
   * - ``finish``
     - ``flow/finish.tcl``, ``flow/merge_gds.py``
     - fillers, ``final/host_layer.{odb,def,v,gds}``,
       ``final/scan_chains.txt``, ``final.rpt``
   * - ``clock-report``
     - ``flow/clock_report.tcl``
     - clock arrival at every flop and macro pin, by corner
   * - ``path-classes``
     - ``flow/path_classes.tcl``
     - worst path of each class by clock, ``path_classes_host_layer.rpt``
   * - ``pictures``
     - ``flow/image.tcl``
     - pictures of the placed and the routed block in ``runs/``

The stages from ``cts`` on time SS and FF together (``flow/corners.tcl``)
and write the same report (``flow/metrics.tcl``): setup and hold WNS and TNS
at each corner, cell area, utilization, hold-buffer area, SLVT share and the
clock arrivals, and at the routing stages the overflow and the router's
markers. After the tree the mode file is read again with
``::clock_tree_built`` set, since the port budgets then count from the mean
clock arrival at the port registers.

Settings are in ``flow/settings.tcl``, grouped by stage, and the values
that only one later stage uses stand in its script. The macro instance
patterns follow the RTL names (``u_read_buffer.u_bank0_lane3.u_ram``).
Every layout run uses four threads.

Constraints
-----------

The modes are ``constraints/func.sdc`` and ``constraints/shift.sdc``, in ps
and fF. Functional mode times ``clk`` at 1,111 ps and ``reg_clk`` at
10,000 ps. Shift mode runs both at 10,000 ps with ``scan_en`` and
``scan_mode`` held high. The functional ports keep their absolute budgets in
shift mode, because the board delays do not scale with the tester clock.

The flow itself times ``scan_en`` as a live input on ``clk`` instead of the
case analysis of the modes, so that shift paths are seen by repair.

The DDR5-8000 grade (``GRADE=8000``) reads ``constraints/func_8000.sdc``,
which sets ``clk_period_ps`` to 1000 ahead of the functional constraints and
is generated from them by ``make grade-sdc``. Every bound that follows the
period (the ``rst_n`` bound and the crossing bounds) takes it from there.

Floorplan
---------

The core is sized from the first synthesis of the full RTL. The outline is
2:1 on the die, and the core keeps a margin of 2.16 um (eight rows) on every
side.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - synthesized standard-cell area at RTL freeze
     - 8,651 um^2
   * - macro area (20 x 361.2 + 2 x 280.9)
     - 7,785 um^2
   * - core at 52% utilization
     - 31,605 um^2
   * - core (frozen)
     - 253.368 x 124.740 um
   * - die (frozen)
     - 257.688 x 129.060 um
   * - slice pitch
     - 50.7 um
   * - south, middle and north bands
     - 24.0, 37.8 and 19.7 um
   * - read and write buffer rows
     - from y = 26.208 and y = 85.632 um

The core height follows from ``W = 2H + 2m`` on the die and
``W H = (A_cells + A_macros) / 0.52``, rounded to the row (0.27 um) and site
(0.054 um) grid. The standard-cell area came out at 1.4 times the plan's
estimate of 5,900 um^2, so the core is about 10% wider and taller than the
230 x 115 um of the plan.

- Each of the five slices holds a read buffer pair in the lower row and a
  write buffer pair in the upper row. The bank 0 macro is mirrored (MY) so
  its pins face right, the bank 1 macro is unmirrored, and the two face each
  other across an 8 um pin channel centred in the slice.
- The middle band is set by the tables: 33.6 um plus a 2 um halo each side,
  rounded to rows. The height left over goes 55:45 to the south and north
  bands, because the south band carries both PHY register stages and the CRC
  logic.
- The two tables stand upright in the west of the middle band and face
  each other across their own 8 um channel (read tags west, write table
  east). The pair is centred at x = 28.404 um, under the first VSS column
  of the pad array, about 12 um in from the die edge where release 1.0 had
  it.
- Rows are cut 2 um around every macro. A soft blockage covers each pin
  channel and 2 um past its ends, so placement leaves the mouths to routing,
  while repair buffers may still go there.
- Every macro stands on the M4 track grid (0.048 um pitch from 0.012 um),
  so that its M4 pins lie on tracks. ``place_macro`` moves each macro by
  less than a track to get there. Off the grid, the router found no access
  to any of the 3,180 macro pins.
- Taps (``TAPCELL_ASAP7_75t_R``) stand every 25 um and at the ends of every
  row piece, inside the 30 um rule. The gaps between slices are narrower
  than two halos and carry no rows.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layer
     - mean pitch
   * - south
     - ``phy_*``, ``rst_n``, ``clk`` (at the middle)
     - M5
     - 0.32 um (810 pins)
   * - north
     - ``media_*``
     - M5
     - 0.36 um (705 pins)
   * - west
     - ``reg_*``, ``reg_clk``, ``reg_rst_n``, ``scan_*``
     - M4
     - 1.2 um (100 pins)

Lane ``j`` of ``phy_wrdata``, ``phy_rddata``, ``phy_wrcrc``, ``phy_rdcrc``,
``media_req_data`` and ``media_rsp_data`` is held to the span of slice ``j``,
0.5 um in from each slice edge.

The ``clk`` pin is put on the nearest M5 track and inside the die. At the
exact middle of the edge it lay between tracks and reached 0.042 um below
the die, and the router found no access to it.

Power grid
----------

``flow/pdn.tcl`` builds the grid given in *Power grid of host_layer*
(section *Grid*). It has rails on M1 and M2, straps on M5, M6 and M7, and a
mesh of 1.9 um straps on M8 and M9. A macro grid puts M5 straps at 1.2 um
over every SRAM and table to take their M4 supply pins.

The core M5 straps stop ``macro_grid_halo`` (1.5 um) short of every macro.
Where a core strap pair ran 0.26 um from a pin column, some pins lay inside
the span of a supply strip with no M5 track left to reach them. The
cut-back alone left more markers at the pin columns, so the route stage
also keeps vias off them (see Routing).

Signals and clocks route on M2 to M7. Clocks are held to M4 and above.

IR estimate
~~~~~~~~~~~

``make ir-estimate`` places the logic once on ``pdn.odb`` (the placement is
not kept), prices every instance as sign-off does, solves each rail from the
bumps and fails when either rail is over the block's budget. The method and
the report are described in *Power grid of host_layer* (section *Drop
estimate*), the load in *Load*, the bumps in *Feeds*, and the comparison
with sign-off and its tolerance in *Calibration*. ``flow/bumps.tcl`` writes
the bump points for sign-off as ``build/host_layer/power_sources.toml``
whenever the estimate runs.

The estimate takes the macro power from the locked sign-off limits, so a
change there runs it again. ``make test-ir-estimate`` runs it with bumps
too far apart and fails unless the estimate refuses them.

``make ir-compare`` needs a sign-off run (``SIGNOFF_OUT``). It holds the
estimate to 10% of sign-off's worst drop on each rail, and solves the final
layout with the estimate's solver at sign-off's instance powers, so that a
difference of the solvers shows apart from one of load and placement
(``flow/ir_compare.tcl``, ``scripts/ir_compare.py``). ``make
test-ir-compare`` fails unless it refuses an estimate 14.7% under
sign-off.

Scan
----

Synthesis bars the flops that have no scan twin (``DFFHQx4``, ``DFFLQx4``),
so every flop with a synchronous or no reset can be swapped. After the power
grid, ``flow/scan.tcl`` rebuilds each ``DFFHQN`` as the ``SDFH`` of the same
size and Vt under the same instance name, and ties its SE pin to
``scan_en``. The flops of the reset synchronizers use ``DFFASRHQNx1``
(asynchronous reset), which has no scan twin. They stay unscanned and are
listed in ``build/host_layer/scan_excluded.txt`` (six flops in three
synchronizers on the first full RTL).

After a first placement by wire length, the flops are split by clock and by
location.

- Chains 0 to 6 hold the ``clk`` flops, cut into vertical strips of equal
  count from west to east. Chain 7 holds the ``reg_clk`` flops.
- Each chain snakes through its strip in 10 um bands, starting at the
  bottom.
- A flop whose data comes straight from a flop of the other clock is a
  synchronizer first stage, and the stitch moves it off the end of a chain.
- ``scan_out[i]`` was tied low in the RTL. The tie cell is removed and a
  buffer drives the port from the last flop.

``SDFH`` has only QN, so every stage inverts. ``build/host_layer/scan_chains.txt``
lists each chain from ``scan_in`` to ``scan_out``, with its clock and
length, in shift order. A flush test can take the expected polarity of each
cell from its position. Placement then runs again, timing driven, with
repair building the buffer tree of ``scan_en``.

Spare cells
-----------

We keep spare cells in the block so that a later fix can be made in the
metal layers alone. ``flow/spares.tcl`` adds them after the timing-driven
placement, when the chains are already stitched, and before repair and
detailed placement, which then make them legal. Each cluster holds the
cells below and one ``TIELOx1``, all RVT:

.. list-table::
   :header-rows: 1

   * - cell
     - per cluster
     - typical use
   * - ``INVx2``
     - 4
     - polarity, a short delay
   * - ``BUFx2``
     - 2
     - a hold delay, a split load
   * - ``NAND2x1``
     - 3
     - enable and decode terms
   * - ``NOR2x1``
     - 2
     - enable and decode terms
   * - ``AOI22x1``
     - 2
     - a 2:1 select (with an inverter), and-or terms
   * - ``OAI22x1``
     - 2
     - or-and terms
   * - ``XOR2x1``
     - 1
     - a parity, CRC or compare bit
   * - ``SDFHx1``
     - 2
     - a state bit, a pipeline stage or a two-flop synchronizer

The mix follows the netlist, which is mostly flops, inverters, and-or
gates and the XOR trees of the CRC and SECDED logic. A typical fix needs a
gate or two and an inverter, and two flops make one synchronizer. The
sizes are x1 and x2 because the flow bars the ``xp`` cells from every
repair, and a spare should be a cell that the repairs may also use.

There are 37 clusters:

- one at the centroid of each unit's cells (the top-level instances
  ``u_*``), 13 in all. The three reset synchronizers have fewer than 50
  cells and rely on the grid.
- 24 on a grid of 8 columns by 3 rows over the core, about 32 um by 42 um
  apart.

A centre inside a macro or its keep-out moves to the nearer side of it,
which moves six grid points of the top row off the write buffers. The
clusters hold 703 cells (666 spares and 37 ties) of 86.9 um^2. In the
first run with spares that was 0.95% of the cells and 0.79% of the cell
area of the final layout, and each cluster spanned at most 4.5 um by
5.4 um after detailed placement.

Every instance is named ``spare_SITE_CELL_N``, where ``SITE`` is the unit
without ``u_`` or ``grid_COLUMN_ROW``. The tie is ``spare_SITE_tie`` on the
net ``spare_SITE_tie_lo``. The tie drives every spare input, the flops'
``CLK``, ``D``, ``SE`` and ``SI`` included. The outputs are left open.
Repair reports the 37 tie nets as too large to split and leaves them.

The gates and ties are held with ``set_dont_touch``. The flops are not,
because a held flop stops the tree builder. With the clock pin tied low
they belong to no clock, so the tree builder and timing never see them and
the repairs leave them. In the first run all 74 reached the final
netlist, and sign-off's structure, equivalence and crossing checks on that
netlist passed with no allowance for the spares. The flow check of CI
(``make ci-flow``) makes the one allowance: its ``check_setup`` lists the 74
spare clock pins as unclocked, and it passes over a pin of the ``spare_``
prefix only where a tie-low cell drives its net. ``make test-ci-flow``
moves one spare clock pin to a net of its own and requires the failure.

The spare flops are scan cells, but no chain takes them. The chains are
stitched before the spares exist, and ``is_scan_flop`` in
``flow/scan.tcl`` leaves out the ``spare_`` prefix, so that the chain
order behind the tree does not count them. For the same reason
check-floorplan, the chain table of the scan flush and the flop census of
the final reset simulation skip that prefix. A spare flop that a chain
reaches is still refused by check-floorplan and by the chain table.
``make test-check-floorplan`` links one into chain 0 and requires the
failure, and ``make test-scan-flush-refuses`` lists one in chain 0.

To use a spare, its ``dont_touch`` is removed and its inputs leave the
tie net. A spare flop then needs a clock leaf close by.

Clock tree
----------

``flow/cts.tcl`` builds one tree for ``clk`` with the SRAM and table clock
pins on it, and one for ``reg_clk``.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - routed, SS
     - routed, FF
   * - insertion at flops (macro clock pins)
     - 350 ps
     - 288 ps (230 ps)
     - 175 ps (139 ps)
   * - spread of late arrival between flops
     - 80 ps
     - 53 ps
     - 39 ps
   * - clock pin slew
     - 60 ps at TT
     - 68 ps
     - 45 ps

Clock pin slew at TT is 52 ps. The figures are from ``make clock-report``
on the final layout. Arrivals carry the derates of the mode file, so the
late arrival of a register is 10% of its insertion above its early one.
Sign-off also holds the registers on port paths to 30 ps of the mean
arrival. Our report lists them against the mean that the port budgets use,
from the earliest early to the latest late arrival, which reads wider than
sign-off's own figure (see Results).

Build
~~~~~

- The tree uses ``BUFx12_ASAP7_75t_L`` alone, root included. LVT keeps
  the insertion under the limit with room for routing. The ``clk`` tree is
  438 buffers, under 1% of the cells.
- The platform estimates clock wires at 51 ohm/um. The tree routes on M4
  to M7, so it is estimated as M5 (19 ohm/um) while it is built.
- ``-max_skew 50`` bounds what the builder may spend, so that 30 ps of the
  80 ps stay for routing and the derates. ``-max_slew 70`` at SS gives
  about 50 ps at TT.
- The 34 clock gates of the RTL (``ICGx2`` through ``clock_gate``) are
  balanced by the builder against the free branches. Setup repair may
  resize them.
- ``reg_clk`` drives 82 registers and gets a tree of two levels. A port
  net that still drives more than four loads after the build gets a root
  buffer, since a clock without a tree fails sign-off.

Macro clock pins
~~~~~~~~~~~~~~~~

The macro clock pins leave ``clk`` before the build, because the builder
would put them on a tree of their own. After it, each macro gets a buffer
of its own at its clock pin, fed from the net above the one of its clock
gate. The registers that drive its inputs sit behind that gate, so they are
a gate and a buffer later than the macro.

- Measured on the routed block, the macros are clocked 53 ps ahead of the
  mean flop arrival at SS and 30 ps at FF.
- Hold into a macro pin at FF needs the 50 ps of the library plus 10 ps of
  uncertainty, less the clock-to-output of the register (about 25 ps), so
  about 35 ps. The offset at FF covers most of it, and hold repair pads
  the rest.
- Setup into a macro pin at SS keeps 1,111 - 30 - 50 - 53 = 978 ps for the
  register and the wire beside the pins, and the 218 ps read (240 ps with
  the macro derate) gains the 53 ps.
- The first try hung the macro pins on the gate's net itself. Its long wire
  to the tables put them 405 ps late, and hold repair needed 9,615 buffers
  (record *Macro clock pins on the tree*).

Ports and scan
~~~~~~~~~~~~~~

- A port that meets logic without a buffer or inverter between fails
  sign-off's electrical check. Before the tree, every such port gets a
  ``BUFx4_ASAP7_75t_R`` (801 on the final RTL, most of them inputs that
  went straight to a register). The port buffers are then held with
  ``set_dont_touch``, because the later repairs had removed three of them
  (two reset inputs and ``media_req_ready``).
- An input whose first cells stand more than 20 um from its pin
  (``port_cell_reach``) also gets a port buffer, at the core point nearest
  to the pin. The views give an input only its pin capacitance, so a long
  wire at the pin makes the model's slack differ from flat timing. With
  the spare cells, ``scan_in[6]`` ran 112 um to a repair buffer, and the
  hand-off check read its model 5.3 ps off flat timing at TT, over its
  5 ps. With the rule, seven inputs got such a buffer, and the largest
  difference fell to 1.2 ps.
- Behind the tree, each scan chain keeps its flops and its last flop and is
  ordered again by clock leaf (``flow/scan_order.tcl``). Neighbours then
  share a leaf buffer, and the changes of leaf along the eight chains fall
  from 6,578 to 562 on the final RTL. The new order is listed in
  ``scan_chains_cts.txt`` and goes with the final netlist as
  ``final/scan_chains.txt``, while ``scan_chains.txt`` keeps the order of
  the placed netlist. The hold buffers on scan links fell from 4,824 to
  about 360 (record *Scan order and port buffers*).

Repair
~~~~~~

After the tree the mode file is read again, setup is repaired at SS and
hold at SS and FF together. Setup repair from placement on and hold repair
from the tree on, up to the ECO stage, aim at two margins from the
settings.

- Setup 40 ps (``setup_margin``), and hold repair may not take a path below
  it. With repairs aimed at 0 ps, the setup WNS at SS fell from +38.1 to
  +15.7 ps when the reset bypass change moved the placement (record *First
  sign-off*). The margin covers such moves and the losses of the tree and
  of routing.
- Hold 15 ps (``hold_margin``). Sign-off read hold at FF 5.7 ps worse than
  the flow on the final pass (see Results), and flat timing at a top can
  read 4 to 6 ps worse again.

Hold buffers must stay under 10% of the standard-cell area and SLVT under
32% of the cells.

Most hold buffers sit on input port paths. An input is due 0 ps after the
mean clock arrival, while the register that takes it sees the clock up to
30 ps later, plus 10 ps of uncertainty, its hold time and the derates.
About two buffers an input follow (1,630 on 751 inputs in the final
layout). The next largest group, about 1,100, pads short paths through a
gate between registers on different leaves, and about 360 sit on scan
links.

Behind the tree the port budgets count from the register nearest the mean
clock arrival (``at_mean_arrival``). Each stage used to read the mode file
right after loading its database, before any wire was estimated, so that
register was taken from ideal clock wires: on the release 1.1 layout it
stood 19.5 ps ahead of the mean at FF, and every input was padded against
that early edge. Each stage behind the tree now reads the mode file again
once its parasitics are set, and sets them once more
(``stage_parasitics``), so the reference is at the mean at SS and at FF on
the stage's wires. Releases 1.1 to 2.0 were laid out before this change.
``make hold-causes`` sorts the hold buffers of a layout by the path they
pad.

Routing
-------

The route stage first places decap in the free rows
(``flow/decap.tcl``), before the detailed router runs, because decap added
after routing may come too near the routed wires. Its amount and places are
given in *Power grid of host_layer* (section *Decap*). ``decap.rpt`` lists
each group and its capacitance, and ``make test-decap`` shows the stage
refusing a target that the rows cannot hold and a design without its
tables.

``flow/global_route.tcl`` routes on M2 to M7 for signals and M4 to M7 for
clocks, with these cuts of capacity:

.. list-table::
   :header-rows: 1

   * - layer
     - cut
     - use after global route
   * - M2
     - 0.50
     - 21%
   * - M3
     - 0.30
     - 35%
   * - M4
     - 0.20
     - 27%
   * - M5
     - 0.20
     - 15%
   * - M6
     - 0.10
     - 19%
   * - M7
     - 0.20
     - 22%

M2 carries the rails and most pin access, so it keeps half its tracks. M6
gives up only a tenth, because one gcell row over the tables' pin channel
was a track short after the reset bypass change moved the placement.
Routing is light everywhere else (24% of all tracks). The tightest gcells
lie at the pin edges of the two tables, at 105% of what detailed routing
can fill, and 0.4% of the die is above 100%. The router is given 100
rounds against overflow, since it otherwise ends early (record *Global
route ending early*). Repair on the global routes (``repair_design``,
setup, hold) runs inside an incremental route.

``flow/route.tcl`` starts only from a global route without overflow and
with setup at SS no worse than -20 ps, and makes one detailed route. The
markers it leaves are counted in ``route.rpt``, and the router pass of the
ECO stage must clear them.

The signal pins of the SRAMs and tables lie on M4 in one column at the
edge of each macro, 0.024 um from the macro's own M4 supply strips. A via
dropped onto such a pin widens its M4 into the strip. Before routing, the
stage therefore puts V3 and V4 obstructions 0.2 um deep along the pin
column of every macro (44 in all), so that every pin is entered on M4. This
replaced a loop that routed again with up to four router seeds while
markers stayed.

ECO
---

``flow/eco.tcl`` reads the routed database and extracts it. It lists the
ends under 0 ps and under the margins at SS and FF, and the pins over a
slew, capacitance or fanout limit. The repair then mends setup, hold, slew,
capacitance and fanout on extracted wires. It routes the nets it changed
and extracts again after each round, and takes back a round that loses.
Only the ends under the hold margin get hold buffers, since padding the
ends that already met it cost over 800 buffers for 22 ends. The repairs do
not buffer against crosstalk, which no limit of this block asks for.

The repair ends on an extraction, which drops the router's patches, so one
more pass of the router follows and the stage is written after it.
``eco_changes.rpt`` lists the violations and the ends under the margins
before the repair, every cell added, resized or removed, the violations
left and the router's markers. The stage fails if any marker or violation
remains, and ``finish`` reads its database.

Finish
------

``flow/finish.tcl`` fills every gap in the rows with ``FILLER`` and
``FILLERxp5`` cells of each threshold voltage and keeps the taps. It stops
unless the cells cover the rows exactly. Decap cells are left out, since
their metal may come too near the routed wires. It then writes the final
database, the DEF for sign-off and the netlist for hand-off (without taps
and fillers) to ``build/host_layer/final/``.

``flow/merge_gds.py`` adds the cell layouts to the DEF in KLayout, with the
layer map of the platform's ``asap7.lyt`` and the LEF files given by full
path. The fakeram and fakeregfile macros have no layout and stay empty
cells. Any other cell without a layout stops the merge.

Clock report
------------

``make clock-report`` (``CLOCK_STAGE``, default ``eco``) times one corner
a session, as sign-off does, and writes ``clock_STAGE_CORNER.tsv`` with the
early and late arrival and slew at every flop and macro clock pin, and
``clock_STAGE_CORNER.rpt`` with the summary, each macro pin against the
mean flop arrival, and the port registers against the mean arrival of the
port budgets. It fails on insertion over 350 ps, a flop spread over 80 ps,
or a clock pin slew over 60 ps at TT. ``CLOCK_INSERTION_LIMIT`` and
``CLOCK_SKEW_LIMIT`` tighten the first two. ``make test-clock-report`` runs
it with a limit of 5 ps of skew and fails unless the report refuses it. On
the final tree it did (``CLOCK REPORT FAILED: clk flop skew 60.4 ps over
5.0 ps``, at SS on placement estimates).

Path classes
------------

``make path-classes`` times the final layout on extracted wires and writes
the worst path of each class for each clock, setup at SS and hold at FF, to
``path_classes_host_layer.rpt``. The classes are:

- input to register
- register to output
- SRAM to register
- register to SRAM
- register to register

Registers here are the flops alone, and the clock ports are not counted as
inputs. A class without a path at a corner is listed as such, and
``path_classes_host_layer_paths.rpt`` holds the full path of every row.

Crosstalk
---------

The flow's own extraction lumps every wire's coupling into capacitance to
ground (the log reads ``0 ccs``), and sign-off extracts afresh and times the
same way. ``make xtalk`` extracts the routed layout again with each coupling
kept between its two nets and times both modes under the bound of *Signal
integrity and supply noise of host_layer*: every coupling doubled for setup
and left out for hold. ``make dynamic-ir`` solves both rails in time on the
grid as built. That document gives the method, the checks and the figures
of each layout.

- The repairs are told not to buffer against crosstalk, since no limit of
  this block asks for it and the buffers cost area and hold.
- The clock tree's root nets carry a non-default rule with double spacing.
  Leaf nets and data nets use the default rule. Double spacing on every
  clock net was tried on the compact derivative and did not move the
  slacks with the late and early sides apart.
- Setup repair aims at +40 ps against sign-off's 30 ps of uncertainty at
  SS, and hold repair at +15 ps at FF. On every build the ECO then runs six
  rounds (``xtalk_repair``), each on a new coupled extraction: setup is
  repaired with every coupling doubled and hold with none of it, and the
  changed nets are routed. Setup aims at +25 ps, because each round's next
  extraction read the repaired ends 20 to 50 ps lower than the repair had
  left them, and hold aims at +3 ps. Each round's hold repair may add hold
  buffers only up to 9.5% of cell area, worst ends first, so that the 10%
  target holds. It may also use the kit's delay cells (``HB*xp67``), which
  give about twice a buffer's delay for the same area and are barred
  elsewhere. After the rounds the design rules are repaired once more on
  extracted wires, because a hold buffer far from a weak scan-path driver
  left slews over the limit once routed.
- Every build clocks the write table five clock buffers after the read tag
  table beside it (``macro_clock_lag``), so that the two tables do not draw
  their rising-edge charge at once. The compact derivative lags the lane 0
  SRAMs the same way.
- Signals route on M2 to M7 only, and the M8 and M9 supply mesh covers the
  block, so no chip wire runs over the block's signals.

Not analysed
~~~~~~~~~~~~

- glitch noise against a receiver's margin (only a screen is made)
- crosstalk delay with timing windows, and the capture clock's share under
  the bound (reported, not judged)
- dynamic drop with a package, and with the macros' own current profile
- electromigration, for which ASAP7 gives no limits (current density is
  reported)
- metal fill and density, beyond the rules of the kit's deck that sign-off
  runs
- variation beyond the flat derates (no location or depth based derates)
- timing into and out of the SRAMs and tables at SS and FF, whose views are
  typical only, so those paths are estimates
- two instances together for timing, IR and the chip's grid, and a mirrored
  instance (the trial top routes two instances' signal pins only)
- stuck-at fault coverage of the scan chains

Checks
------

``make ci-flow`` fails on any of these:

- a query in a mode file that matches nothing
- an unconstrained endpoint, an unclocked register or a port without an
  output delay, in the flow view and in each mode (``check_setup``)
- a macro that is not fixed, off the manufacturing grid, outside the core or
  overlapping another, or an illegal placement
- a supply pin without a net, or a grid that ``check_power_grid`` refuses

The resets ``rst_n`` and ``reg_rst_n`` carry only a max-delay bound and no
input delay, so the missing-input-delay check of ``check_setup`` is not part
of the list.

``make check-floorplan`` holds the placed DEF and the settings to the plan:
52% utilization from the synthesized area within a point, the 2:1 outline,
the macro keep-outs, pin edges by prefix and lanes over their slices, the
orientation and channel of every pair, signal and clock layers up to M7, and
eight chains walked from ``scan_out`` back to ``scan_in`` that hold every
scan flop but the spares. ``make test-check-floorplan test-ci-flow`` runs
both checkers on known bad inputs (a PHY pin moved to the west edge, signal
layers up to M9, a spare flop linked into chain 0, a constraint on a
missing port) and fails unless each is refused.

Both grades and the compact derivative run every stage on the current RTL.
The grades take release 1.1's pins from ``flow/pins_release_1_1.csv``, so
each is a drop-in for releases 1.1 and 1.2. The metal revision that made
release 1.2 on the release 1.1 layout (*Metal revision of host_layer*) is not
part of the build. Its rules stand in ``flow/metal_revision.mk`` with the
patch scripts, and they run at commit 9c3e24f, which ``make release-1.2``
builds again.

``make signoff`` runs the flow to GDS and then five parts, each of which
runs even when one before it has failed:

- the project's own checks, which are the targets in ``OWN_CHECKS`` in the
  Makefile (equivalence of the final netlist, the clock report, the
  floorplan and target checks, the reset simulation on the RTL and on the
  final netlist, the IR estimate and the path classes) and the scan flush
  of the final netlist with its chains
- the check of the hand-off views, and the checks against earlier releases
  in ``GRADE_CHECKS`` (for the 900 MHz grade the pin table, the rebuilt
  release 1.1 against its recorded figures, release 1.2 rebuilt with its
  figures, and the abstract, arcs and clock arrivals against release 1.2's),
  each with its refusal test
- the trial top, two instances of the new abstract routed together
- the sign-off command, with ``--record``
- the comparison of the IR estimate with sign-off's drop (``make
  ir-compare``), which fails when they stand more than 10% apart on a rail

``make release-figures`` then gathers the figures of that build and its
sign-off run into one generated table under ``runs/``.

Every own check that fails prints ``OWN CHECK FAILED`` with its name, and the
target fails if any part fails.

Results
-------

Figures of the first full RTL, from ``make place`` in ``build/host_layer``.
Placement timing is at SS with scan flops, clock gates, 5% OCV (10% on the
macros), 30 ps uncertainty and ideal clocks.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - standard cells after synthesis
     - 57,745
   * - standard-cell area after synthesis
     - 8,500.6 um^2
   * - flops
     - 15,507
   * - SLVT share
     - 2.1% of cells (1.3% of area)
   * - synthesis estimate of the clock
     - missed by 31 ps
   * - cell area after placement and repair
     - 10,094 um^2
   * - utilization after placement
     - 57.1%
   * - setup WNS and TNS after placement
     - +45.1 ps, 0 ps
   * - hold WNS (ideal clocks, not yet repaired)
     - -8.7 ps
   * - scan chains
     - 7 x 2,203 flops on ``clk``, 80 on ``reg_clk``
   * - equivalence of the placed netlist to the RTL
     - equivalent, registers free, ``scan_en`` held at 0

The floorplan was derived from the first synthesis (8,493 um^2), and the
RTL changed a little before the run above. The core is not resized for such
changes, so check-floorplan allows a point of drift.

Clock tree to GDS
~~~~~~~~~~~~~~~~~

Figures of the last full pass, from ``make finish``, on commit 6a5816e with
edits to ``host_layer``, ``media_request``, ``media_response`` and
``read_tags`` in the working tree (58,027 cells and 15,836 flops from
synthesis, setup +79.6 ps after placement). Timing before routing is on
estimated wires, and on extracted wires after it. In this run the route
stage still made the repair on extracted wires, which the ECO stage makes
now.

.. list-table::
   :header-rows: 1

   * - figure
     - ``cts``
     - ``global-route``
     - ``route``, ``finish``
   * - setup WNS, TNS at SS
     - +50.0, 0 ps
     - +56.8, 0 ps
     - +56.3, 0 ps
   * - setup WNS at FF
     - +281.2 ps
     - +319.8 ps
     - +325.9 ps
   * - hold WNS at SS, FF (TNS 0)
     - +18.3, +10.0 ps
     - +25.8, +10.0 ps
     - +22.1, +10.1 ps
   * - standard cells
     - 69,644
     - 71,104
     - 71,110
   * - cell area, utilization
     - 10,631 um^2, 58.4%
     - 10,760 um^2, 58.8%
     - 10,761 um^2, 58.8%
   * - hold buffers
     - 2,362 (1.8% of area)
     - 3,818 (3.0%)
     - 3,824 (3.0%)
   * - SLVT share of cells
     - 3.9%
     - 3.8%
     - 3.8%
   * - ``clk`` insertion, flop spread (both corners)
     - 306, 60 ps
     - 297, 54 ps
     - 288, 53 ps
   * - overflowing gcell edges
     - 
     - 0
     - 
   * - router markers
     - 
     - 
     - 0

The fill places 323,930 filler cells. The final GDS holds every cell
layout except the two macro masters. ``make equivalence-final`` proved the
final netlist equivalent to the RTL, with the same job as for the placed
one (registers free, ``scan_en`` held at 0, the 22 macros compared at their
pins). Repair after the tree rebuilds cones of logic, so the proof of the
placed netlist alone would not carry over. The scan flush of *Scan and
reset checks of host_layer* passed on the final netlist with
``SCAN_CHAINS=build/host_layer/final/scan_chains.txt``: eight chains, no
mismatch, no macro enabled during shift.

Sign-off's quick run (``--only slack,electrical,clocks``) on the final DEF
passed all three groups (electrical 13 of 13, slack 42 of 42, clocks 16 of
16), in 48 minutes, most of it in the clock checks.

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off
     - flow
   * - setup slack at SS
     - +63.7 ps
     - +56.3 ps
   * - hold slack at FF (SS)
     - +4.4 ps (+11.7 ps)
     - +10.1 ps (+22.1 ps)
   * - clock latency (mean at SS)
     - 241 ps
     - 261 ps, late arrivals
   * - clock skew
     - 51 ps
     - 53 ps flop spread
   * - port registers against the mean
     - 21 ps
     -
   * - clock pin slew at TT
     - 51 ps
     - 52 ps

Open items of this run:

- The chains are unbalanced, because only 80 flops run on ``reg_clk``.
- Sign-off's early run has not been made against these files.
- Hold at FF left 4.4 ps at sign-off, so the hold margin has since grown
  to 15 ps (see Repair).
- About 1,630 hold buffers sit on input port paths. Registers on input
  paths clocked a little ahead of the mean would need fewer, within
  sign-off's 30 ps.

Pin columns, ECO stage and setup margin
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The run "pin columns, ECO stage and setup margin" took the via
obstructions at the pin columns, the cut-back M5 straps, the ECO stage and
the 40 ps setup margin through the flow, on the same RTL as the run "reset
bypass and chain end". Its figures come from the flow's reports, not from
sign-off.

.. list-table::
   :header-rows: 1

   * - figure
     - reset bypass and chain end
     - pin columns, ECO stage and setup margin
   * - router markers after the first detailed route
     - 3
     - 0
   * - cells changed on extracted wires
     - not listed
     - 22 (ECO stage)
   * - router markers at the end
     - 0
     - 0
   * - setup WNS at SS
     - +15.7 ps
     - +60.0 ps
   * - hold WNS at FF
     - +15.1 ps
     - +15.0 ps
   * - hold buffers
     - 3.8% of cell area
     - 3.53%
   * - SLVT share of cells
     - 2.6%
     - 3.32%

The three markers of the earlier run's first detailed route lay at one write
table pin inside the span of the table's own supply strip. A trial with the
cut-back straps alone left 26 markers at the write table pin column, because
the M5 tracks freed over the pins drew vias onto them. With the V3 and V4
obstructions as well, the first detailed route ended without a marker. The
ECO stage added or sized hold buffers at the ends under the 15 ps hold
margin at FF, and its router pass left no marker and no violation.

Open items:

- The IR estimate of the cut-back grid rests on a calibration made on the
  earlier grid, because sign-off has not yet measured a layout with the core
  M5 straps cut back (*Power grid of host_layer*, section *Open points*).
