Flow of host_layer
==================

host_layer is laid out flat in ASAP7 by the team's own Tcl flow. Each stage
is one script under ``flow/`` that reads the database of the stage before it
and writes its own checkpoint (``build/host_layer/STAGE.odb`` and a DEF).
Make drives the stages and reruns one only when the content of its inputs
changes. The tools behind each step, and their versions, are listed in
``tools/README.rst``.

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
   * - ``ci-flow``
     - ``flow/ci_check.tcl``, ``scripts/check_floorplan.tcl``
     - constraint, macro, supply, floorplan and scan checks

Clock tree, routing and the final stages will follow as further scripts in
the same form. After the tree they must set ``::clock_tree_built`` and read
the mode file again, since the port budgets then count from the mean clock
arrival at the port registers.

Settings are in ``flow/settings.tcl``, grouped by stage. The macro instance
patterns there follow the RTL names (``u_read_buffer.u_bank0_lane3.u_ram``).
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

Floorplan
---------

The core is sized from the first synthesis of the full RTL. The outline is
2:1 on the die, and the core keeps a margin of 2.16 um (eight rows) on every
side.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - synthesized standard-cell area
     - 8,493 um^2
   * - macro area (20 x 361.2 + 2 x 280.9)
     - 7,785 um^2
   * - core at 52% utilization
     - 31,304 um^2
   * - core
     - 252.6 x 123.9 um
   * - die
     - 256.9 x 128.3 um
   * - slice pitch
     - 50.5 um
   * - south, middle and north bands
     - 23.5, 37.8 and 19.4 um
   * - read and write buffer rows
     - from y = 25.65 and y = 85.05 um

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
- The two tables stand upright at the west end of the middle band and face
  each other across their own 8 um channel (read tags west, write table
  east).
- Rows are cut 2 um around every macro. A soft blockage covers each pin
  channel and 2 um past its ends, so placement leaves the mouths to routing,
  while repair buffers may still go there.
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

Power grid
----------

- M1 and M2 rails along the rows.
- M5 straps, 0.12 um at a 2.7 um pitch, M6 straps, 0.288 um at 5.4 um, and
  M7 straps, 0.544 um at 10.8 um.
- M8 and M9 mesh, 1.6 um straps at a 10 um pitch for each net.
- A macro grid puts M5 straps at a 2.4 um pitch over every SRAM and table to
  take their M4 supply pins.
- M6 to M7 vias use a cut pitch of 0.078 um, and M8 to M9 vias one of
  0.114 um, to keep the via spacing that the deck wants.

Signals and clocks route on M2 to M7. Clocks are held to M4 and above.

IR estimate
~~~~~~~~~~~

The drop is estimated at the floorplan with a throwaway placement of the
logic. Each SRAM and table is given 2 mW. Every standard cell gets the power
that static analysis gives it at SS with default activity. Bumps stand at a
pitch of 40 um for each rail, VSS offset by half a pitch in both directions.
Each bump is modelled as points every 4 um along the M9 straps of its net
under a 16 um pad. ``flow/bumps.tcl`` writes these points for sign-off as
``build/host_layer/power_sources.toml`` (layer, x, y in um).

M8 and M9 have no resistance in the platform, so the estimate sets them to
the extraction rules' values (8.4e-3 and 8.9e-3).

.. list-table::
   :header-rows: 1

   * - run
     - logic power
     - macro power
     - VDD drop
     - VSS drop
   * - first full RTL, ``make ir-estimate``
     - 65.1 mW
     - 44.0 mW
     - 7.68%
     - 6.31%

The limit is 3% for each rail, and the estimate is over it, so the grid is
not frozen yet. The average drop is 4.6 mV (0.7%). The worst drop sits in dense clusters of
logic in the middle band, where the M1 and M2 rails carry the current to
the next M5 strap. The bump pitch hardly matters there (40, 30 and 20 um
gave the same worst drop on the development netlist).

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
scan flop. ``make test-check-floorplan test-ci-flow`` runs both checkers on
known bad inputs (a PHY pin moved to the west edge, signal layers up to M9,
a constraint on a missing port) and fails unless each is refused.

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

Open items:

- The IR estimate is over the 3% limit on both rails (see above).
- Hold is repaired only after the clock tree, which is not written yet.
- The chains are unbalanced, because only 80 flops run on ``reg_clk``.
- Sign-off's early run has not been made against these files.
