Signal integrity and supply noise of host_layer
===============================================

host_layer runs clk at 900 MHz (1,111 ps) on 0.70 V at TT. Its timing is
closed at SS (0.63 V, 10% under nominal) for setup and at FF for hold, with
30 ps of setup and 10 ps of hold uncertainty, on wires whose coupling is
lumped to ground. Its static drop is held to 3% of the supply. This note
plans the analyses that neither the flow nor sign-off makes: crosstalk
delay, glitch noise, dynamic drop and current density. They run on the
routed database of any of the three layouts (release 1.2, release 2.0 at
1,000 MHz, and the compact derivative) and add targets of their own beside
sign-off, which still judges each layout in full.

Targets
-------

.. list-table::
   :header-rows: 1

   * - item
     - target
     - reason
   * - crosstalk delay
     - setup at SS, and hold at FF and SS, non-negative in the func and
       shift modes under the bound below
     - the uncertainties are kept for clock jitter and are not spent on
       crosstalk
   * - glitch noise
     - a screen only, not judged
     - no tool here judges a glitch against a receiver's noise margin
   * - dynamic drop
     - VDD drop plus VSS rise at every standard cell at most 70 mV (10% of
       0.70 V) at its worst within the cycle, static and dynamic together
     - the SS corner at 0.63 V is 10% under nominal, and that is all that
       the timing covers
   * - current density
     - reported, not judged
     - ASAP7 gives no current-density limits

Crosstalk delay
---------------

Extraction
~~~~~~~~~~

``make xtalk`` extracts the routed layout with the platform's rules file,
the one set of rules that the flow and sign-off use for every corner, and
keeps each coupling capacitance as a coupling between its two nets, with no
threshold below which it is lumped to ground. It writes the result as SPEF.
The timer reads the SPEF twice. Setup is timed with every coupling
multiplied by 2 and hold with every coupling multiplied by 0, on the data
and the clock paths of the check alike. This is the simplest accepted
bound. A neighbour that switches the other way doubles the coupling's
effect on the victim's delay, and one that switches the same way removes
it. No tighter bound is argued here, so scan nets, static configuration
and the other clock's data count as aggressors like any other net.

Late and early sides apart
~~~~~~~~~~~~~~~~~~~~~~~~~~

The accepted bound is not a bound for the capture clock. Within a setup
check a capture clock slowed by its neighbours gives the data more time,
and within a hold check a capture clock sped up does. The stage therefore
also times each check with the late side doubled and the early side at
zero (launch clock and data late and capture clock early for setup, and
the reverse for hold, with the common part of the tree credited), and
reports those slacks beside the bound. They are not judged, and where they
are negative the layout's status lists them as open.

The extraction uses the platform's one rules file for every corner, as the
flow and sign-off do, so no interconnect corner is covered beyond the
cells' own.

The same stage times each mode (``func`` and ``shift``, the sign-off mode
files) at SS for setup and at FF and SS for hold. The mode file is read
again once the wires are extracted, so that its port budgets take their
reference register from the extracted tree, as in sign-off. The bound does
not move that register. The stage writes the worst path of each class
(input to register, register to output, SRAM to register, register to
SRAM, register to register) by clock and corner, every failing endpoint, and
the full paths under 20 ps of slack, and fails with ``XTALK FAILED`` if any
check of the mode is negative under the bound. The SPEF holds each coupling
once on each of its two nets, and the stage counts the pairs in the
capacitance sections. A SPEF without couplings stops it.

Checks of the method
~~~~~~~~~~~~~~~~~~~~

- At a factor of 1 on both sides the coupled SPEF must time within 0.5 ps
  of the lumped extraction that the flow uses (setup at SS, hold at FF and
  SS). This shows that the two extractions hold the same capacitance and
  differ only in where the couplings go.
- ``scripts/couplings.py fold`` writes the coupled SPEF with every coupling
  moved to ground at a given factor, on both of its nets. Read at the
  setup factor, it must give the same setup slack at SS as the timer's own
  coupling factor, within 0.5 ps. This shows that the timer applies the
  factor as stated.
- ``scripts/couplings.py nets`` checks that every net's total is its ground
  capacitance plus its couplings. Its hand case
  (``tests/cases/couplings``) and a bad twin whose header total is wrong run
  in CI.
- ``make test-xtalk`` runs the functional mode three times with a wrong
  setting, and each run must be refused for its own reason: every coupling
  counted eight times for setup (its report must show the factor), the
  folded SPEF written at 1.5 against the timer's 2, and the coupled SPEF
  read at 1.5 where it must match the lumped extraction. It needs a routed
  layout, so it runs in ``make signoff`` and not in CI.

Glitch screen
-------------

Every net's share of coupling in its total capacitance is set against its
driver's strength. The driver's output resistance R is the slope of its TT
Liberty delay table against load over ln 2 (the larger of rise and fall,
since a 50% delay grows by ln 2 times R C), and a net
driven by an input port takes the SDC's driving cell (``BUFx4``). The screen
estimates the peak on a quiet victim whose neighbours all switch together
with a 10 ps ramp t_r:

   V_g = V (C_c / C) (tau / t_r) (1 - exp(-t_r / tau)),  tau = R C

This overstates a glitch where neighbours do not switch together and
understates one driven by a sharper edge. The SPEF leaves out the receivers' pin
capacitance, which the stage writes from the timer and the screen adds to
each victim's total. Tie cells hold constant nets and are not screened.
The macros' views give no drive strength, so their outputs are taken as
driven like the input ports. The report gives the worst ten
nets with their largest neighbours, the ranking by share alone, and the
number of nets over 10%, 20% and 30% of the supply. Glitch is listed as not
judged.

Dynamic drop
------------

Grid
~~~~

``make dynamic-ir`` writes the grid as built from the routed database: every
VDD and VSS shape (M1 and M2 rails, M5 to M7 straps, the M8 and M9 mesh and
the macro grids) and every via. Layers take the platform's resistance per
square, with M8 and M9 at 0.40 ohm a square as in the drop estimate. A cut
layer's resistance is that of one cut of its default via, so each via is
counted in default cuts by its cut area (the M5 to M6 vias are two bars of
nine default cuts each). The solver keeps each strap as a line along its
middle, with a node at every via and pad point on it.

- A via array that runs along the rails it joins (the M1 to M2 arrays span
  whole rail pieces) is shared among the nodes inside its outline by
  length.
- A via array where two straps cross (M6 to M9) joins the layers over the
  whole overlap. It is split into five places along each strap, every place
  of one strap joined to every place of the other with an equal share of
  the cuts.
- A macro draws through the M4 to M5 vias inside its outline, shared
  equally. The M4 pins themselves are not modelled.
- A standard cell hangs on the M1 rails along its two edges, between the
  two nodes either side of its centre.

The pads are the chip's array as sign-off takes it, points on the M9
straps under each pad held at the ideal supply. The package is left out,
so no inductance and no package drop count, and the pads hold their level
through the edge. Any node of a net without a path to a pad stops the
solve.

Load
~~~~

Each instance's power is taken at TT on the extracted layout as the drop
estimate takes it: every data net toggles 0.25 times a cycle, the clock
nets at their clocks' rate. The clocked cells (registers, clock gates and
every cell that drives a clock net) are scaled together to the workload's
20.02 mW of sequential and clock-tree power, the other cells to its
5.11 mW of combinational power. Each macro takes its kit view's power at TT
plus the locked 2.0 mW. On the compact derivative this gives 130.4 mW, the
load that sign-off prices.

Leakage is a steady current. Each instance's dynamic charge a cycle,
P / (V f), is drawn as triangles from VDD to VSS. Times are the nominal TT
arrivals and transitions with propagated clocks, with the timing derates
taken off, so the tree's spread of arrivals spreads the charge.

.. list-table::
   :header-rows: 1

   * - instance
     - charge
     - triangle
   * - register
     - its power at no data activity (its clock pin's share), half on each
       clock edge; the rest once a cycle at its output
     - one clock transition either side of the clock pin's arrival; one
       output transition either side of the output's latest arrival
   * - cell that drives a clock net
     - half on each edge
     - one output transition either side of the output's arrival
   * - other cell
     - all of it once a cycle
     - one output transition either side of the output's latest arrival
   * - cell with no timed output (ties, spares)
     - all of it once a cycle
     - over the whole cycle, peak at the middle
   * - macro
     - half of the view's clock energy on each clock edge, and the locked
       2.0 mW adder on the rising edge
     - over the access time (218 ps at TT) from the clock pin's arrival,
       peak in the middle

A pulse that starts outside the 1,111 ps cycle is folded into it by whole
cycles. The reg_clk logic of the register port runs at 100 MHz and draws
about 0.4% of the cell charge, so its charge is left where its arrival
falls modulo the clk cycle.
Taking the latest arrival puts each cell's charge at one time, where a
vectored run would spread it over the cell's window. The fakeram views give
no current profile. The triangle draws a macro's charge at twice its average
over the access time at the peak. Drawing the adder on the rising edge
alone puts 3.5 pC of an SRAM's 5.1 pC a cycle on that edge.

Capacitance
~~~~~~~~~~~

- Each decap cell holds 0.62 fF a DECAPx1 unit (*Power grid of host_layer*,
  section *Decap*).
- A data net that holds its level decouples the rails through its driver
  with the part of its capacitance that goes to the rail that it does not
  sit at. We count half of each data net's TT capacitance, pins and wire,
  times three quarters (1 - 0.25) at its driver. Clock nets count none.
  The cells' own internal and junction capacitance is left out.
- The fakeram views give no decoupling. We assume 0.2 fF for each of a
  macro's 8,192 bits. A bit cell's latch holds two of its four transistors
  on, and the gate of each sits at the rail opposite its source, as in a
  decap cell. A DECAPx1 unit holds 0.62 fF in three fins of NMOS and three
  of PMOS, about 0.1 fF a fin, and a bit cell's two on transistors are one
  fin each. This gives 1.64 pF a macro, 4.5 fF/um2 over an SRAM's 361 um2
  and 5.8 fF/um2 over a table's 281 um2, a quarter of the decap cells'
  density. No decap in the periphery is assumed. The budget is judged on
  this case, and the case with no macro decoupling is reported beside it.
  At 70 mV the assumed decoupling holds 0.11 pC, 3% of an SRAM's rising
  edge, so the two cases must read nearly alike: the draw, not the
  decoupling, sets the macros' share. This replaces the assumption of
  *Power grid of host_layer* (section *Decap*) that each macro's own
  decoupling meets its charge.

The lumped charge estimate of *Power grid of host_layer* is kept as a
cross-check: the charge drawn on the rising edge over all the capacitance
between the rails, with nothing from the grid or the pads. ``make
dynamic-ir`` gives it for the cells alone and with the macros.

Solve
~~~~~

``scripts/dynamic_ir.py`` solves both rails together for the drop d on
every VDD node and the rise r on every VSS node, since a capacitor between
the rails sees d + r. It takes backward Euler steps of 2.5 ps with the
matrix factored once, and integrates each triangle exactly over a step, so
that the charge is kept at any step. It starts from the static solution at
the average current, runs one cycle to settle, and records the next. A cell
reads its rail nodes at its own position along the rail. The budget is the
worst d + r at any standard cell within the recorded cycle. The macros'
d + r is reported and not judged.

The stage writes the worst cell of each rail and of the sum, with place
and time, every cell's worst, and a picture of the worst d + r over the die
with its scale.

Checks of the solver
~~~~~~~~~~~~~~~~~~~~

- Hand case (``tests/cases/dynamic_ir_hand``): one M1 strap fed at one end
  with one load and a capacitance at the other. The static drop must equal
  I R, and the drop under a step of current must follow
  I R (1 - exp(-t / R C)). The relative errors are reported.
- Static solve against the drop estimate's solver: at steady state with the
  same instance currents on the same layout, the worst drop of each rail
  and the median instance must agree within 20%. Both differences are
  reported. The estimate's solver joins a crossing via's places pairwise
  as above, and takes a source as every node within 0.8 um of the point,
  where this solver holds the point alone. ``make test-static-compare``
  solves the same layout with M8 and M9 at twice their resistance, which
  the comparison must refuse.
- ``make test-dynamic-ir`` runs a small mesh that meets the budget, the
  same mesh with one strap cut and with one pad removed, each of which the
  solver must refuse, and the hand case with a wrong expected value. These
  run in CI.

Current density
~~~~~~~~~~~~~~~

The static solve at the same load gives the largest current density of
each routing layer of the grid in mA per um of width, and the largest
current per cut of each via layer, with their places. For each clock net
the average current is 2 C V f, with C its TT capacitance, since the net
charges and discharges once a cycle. ASAP7 gives no limits, so
electromigration is not judged.

Closing the compact derivative
------------------------------

The fixes go into the flow's stages, each at its cause, and the die stays
at 236.520 x 118.260 um with the same ports and pin order. For crosstalk
the candidates are spacing or shielding by non-default rule for the victims
that the bound names, a stronger driver, hold repair timed with coupling at
zero and setup repair with coupling doubled, and a launch clock brought
earlier where a path's launch register is clocked after its capture
register. For the dynamic drop they are decap moved to where the solve
puts the drop, less charge on the edge (the tree's spread of arrivals
within the 80 ps skew and 350 ps insertion), and the grid. Three different
attempts that each rest on a cause found in the solve are allowed for the
dynamic budget. If all three miss it, the best figure and what limits it go
into the open list and the release goes on.
