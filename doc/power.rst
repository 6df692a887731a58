Power grid of host_layer
========================

host_layer is one flat ASAP7 block with 22 macros (20 ``fakeram7_128x64``
and 2 ``fakeregfile_128x64``) and about 58,000 standard cells at 900 MHz.
Its static drop must stay within 3% of the supply on each rail. The drops of
the levels above add to the block's own, so we plan the block for 2.5% and
leave the rest to them.

Grid
----

The grid is built by ``flow/pdn.tcl``. Every strap pair is VSS first, then
VDD.

.. list-table::
   :header-rows: 1

   * - layer
     - shape
     - width
     - pitch per net
     - connects to
   * - M1, M2
     - rails along the rows
     - 0.018 um
     - 0.54 um
     - each other along the whole rail
   * - M5
     - straps
     - 0.12 um
     - 1.35 um
     - M2 by stacked vias, M6
   * - M6
     - straps
     - 0.288 um
     - 5.4 um
     - M7 (cut pitch 0.078 um)
   * - M7
     - straps
     - 0.544 um
     - 10.8 um
     - M8
   * - M8, M9
     - mesh to the die edge
     - 1.6 um
     - 10 um
     - each other (cut pitch 0.114 um)

A macro grid puts M5 straps at 2.4 um over every SRAM and table to take
their M4 supply pins. Signals and clocks keep M2 to M7.

The only change from the first grid is the M5 pitch, which was 2.7 um.

Cause of the first estimate
---------------------------

The first estimate read 7.68% on VDD and 6.31% on VSS, at 65 mW of logic
power (SS, default activity) and 44 mW for the macros. We solved the grid's
own network (written by ``write_pg_spice``) and read the voltage of every
layer at the worst cell (x = 238.8 um, y = 64.0 um, in the middle band).

.. list-table::
   :header-rows: 1

   * - layer at the worst cell
     - drop
   * - M9 and M8 (feed from the bumps)
     - 11.6 mV
   * - M7
     - 15.6 mV
   * - M6
     - 19.5 mV
   * - M5
     - 28.6 mV
   * - M3 and M4 (via stack)
     - 31.8 to 37.4 mV
   * - M2 rail
     - 46.5 mV
   * - M1 pin
     - 48.4 mV

Two things made this figure.

- The power was not the planned power. The default activity of 0.1 is
  propagated through the logic, and every XOR of the CRC and SECDED trees
  adds the activities of its inputs. The 2,977 XOR and XNOR cells thus drew
  50.5 mW of the 65 mW, up to 116 uW per cell, which is far beyond one toggle
  per cycle. Clusters of these cells made the worst spots.
- The way down from M5 to a rail is weak. A rail reaches M5 only through a
  stack of three V2 cuts, two V3 cuts and two V4 cuts (about 22 ohm), and the
  0.018 um rails (about 28 ohm/um for M1 and M2 together) ran up to 1.35 um
  to the next stack. Half of the drop at the worst cell was between M5 and
  the pin.

Every M2 to M5 connection was made (pdngen wrote no failed-via report), and
the M5 straps cross every rail, so no via was missing. A tighter bump pitch
did not help, because the bumps fed less than a quarter of the drop.

Planned power
-------------

Sign-off prices power at TT (0.7 V) with the activity of the workload run,
counted without glitches. The workload is not run on a netlist yet, so the
estimate states its activity instead.

- Every data net toggles 0.25 times per ``clk`` cycle, set on each cell
  output and data input, so nothing is propagated. This is a busy data path
  (one burst every 2 cycles on each side, random data) applied to all logic,
  control included.
- Clock nets keep the clocks' own rate. The tree is not built yet, so each
  register is given 2 fF switched every cycle for its clock pin (0.47 fF),
  its leaf wire and its share of the tree's buffers.
- Each macro draws 2 mW, as the specification assumes.

.. list-table::
   :header-rows: 1

   * - part
     - TT, planned
     - SS, default activity
   * - standard cells
     - 29.7 mW
     - 76.8 mW
   * - clock tree allowance
     - 13.7 mW
     - none
   * - macros
     - 44.0 mW
     - 44.0 mW
   * - total
     - 87.4 mW
     - 120.8 mW

Figures are from the first full RTL netlist, with the placement's wire
estimate. At TT the registers' clock pins take most of the cell power
(19 mW in the register group).

Drop estimate
-------------

``make ir-estimate`` places the logic once (not kept), gives every cell its
power, and solves each rail with ``analyze_power_grid``. M8 and M9 have no
resistance in the platform, so they get sign-off's value (1.0e-2, above the
extraction rules'). Other layers and vias take the platform's values. The
run fails when the planned drop of either rail is over 2.5%. The SS case is
reported as a bound and is not held to the budget.

Bumps stand on a grid of 30 um for each rail, with VSS half a pitch off VDD
in both directions, and both grids centred on the die. A bump is modelled as
source points every 4 um along the M9 straps of its net under its 16 um pad
(32 bumps a rail on the frozen floorplan). The first grid had 40 um, 18
bumps a rail, and the estimates below were made with it. Sign-off's IR check
then read 3.08% on VDD at the read tag table on the west edge, about 33 um
from the nearest VDD bump, against the 1.35% that this estimate gives, so
the pitch was brought down to 30 um (*First sign-off* in ``runs/``).

.. list-table::
   :header-rows: 1

   * - grid and power
     - VDD
     - VSS
   * - M5 at 2.7 um, SS default activity (first estimate, bumps from the
       die's corner)
     - 7.68%
     - 6.31%
   * - M5 at 2.7 um, SS default activity, centred bumps
     - 8.64%
     - 9.02%
   * - M5 at 2.7 um, planned
     - 1.67%
     - 1.14%
   * - M5 at 1.35 um, planned
     - 1.33% (9.3 mV)
     - 0.77% (5.4 mV)
   * - M5 at 1.35 um, planned with 0.5 toggles a cycle
     - 1.72%
     - 0.93%
   * - M5 at 1.35 um, SS default activity
     - 5.50%
     - 6.14%
   * - M5 of 0.216 um at 2.7 um, planned (not taken)
     - 1.55%
     - 0.90%

These rows come from the first full RTL netlist. On the current RTL (65,331
cells, die 257.7 x 129.1 um), ``make ir-estimate`` with the new grid reads
1.35% on VDD and 0.89% on VSS planned (88.3 mW), and 5.59% and 5.85% for the
SS case (118.9 mW).

The second row includes placement wire loads, which the first did not have.
With the new grid the worst VDD point sits at the west edge (x = 4.5 um,
y = 85 um), about 34 um from the nearest VDD bump, and about 7 mV of its
9.3 mV is already on M7 and above. The lower grid now adds about 2 mV.
Halving the M5 pitch beat widening the straps (which gives six V2 cuts and
four V3 cuts a stack) because it also halves the length of the rails.

Routing room
------------

The grid's share of the routing tracks, counted from the DEF as the tracks
that its straps and via pads cover (grown by the minimum spacing), averaged
over the die:

.. list-table::
   :header-rows: 1

   * - layer
     - M5 at 2.7 um
     - M5 at 1.35 um
   * - M2
     - 16.3%
     - 16.6%
   * - M3
     - 0.9%
     - 1.7%
   * - M4
     - 0.9%
     - 1.7%
   * - M5
     - 11.3%
     - 19.4%
   * - M6
     - 12.1%
     - 12.4%
   * - M7
     - 12.4%
     - 12.4%

The via pads on M3 and M4 are short, but they cut the M3 tracks under every
M5 strap and the M4 tracks on every rail at each strap. Global routing of
the throwaway placement (adjustment 0.2 on M2 to M7) lost 15% of the M5
resources, 6% of M3 and 5% of M4 to the denser grid. Usage stayed under 23%
on every layer, the final overflow was zero in both runs, and the wire length
grew by 0.2%.

Sign-off sources
----------------

``flow/bumps.tcl`` writes the source points as
``build/host_layer/power_sources.toml``, a ``[power]`` table with
``sources.VDD`` and ``sources.VSS`` (layer, x, y in um). A copy is kept as
``signoff/power_sources.toml`` and is included by the sign-off configuration.
It must be copied again whenever the die or the M9 straps change.

Open points
-----------

- The activity is stated, not simulated. The estimate must be repeated with
  the workload's activity once the netlist runs it.
- The clock tree allowance (2 fF a register) is an assumption until the tree
  is built.
- Sign-off uses the kit's resistances for every layer and via. The estimate
  uses the platform's, and counts a large V4 or V5 cut as a single cut.
- Current density is not checked. ASAP7 gives no limits.
- ``signoff validate`` checks only the keys of the sources file. Whether
  each point lies on an M9 wire is seen only in the sign-off run.
