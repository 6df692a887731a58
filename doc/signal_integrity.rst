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
       shift modes under the judged bound below, with the late and early
       sides of each check apart
     - the uncertainties are kept for clock jitter and are not spent on
       crosstalk, and a chip team times the capture clock on the side
       opposite its launch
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
A neighbour that switches the other way doubles the coupling's effect on
the victim's delay, and one that switches the same way removes it. The
extraction uses the one rules file for every corner, so no interconnect
corner is covered beyond the cells' own.

Judged bound
~~~~~~~~~~~~

Each check is timed with its late and early sides apart. In a setup check
the launch clock and the data path take the late parasitics and the capture
clock the early ones, and in a hold check the reverse, with the common part
of the tree credited. On the late side a coupling counts twice and on the
early side not at all, unless the switching windows below argue a smaller
effect. The uncertainties (30 ps of setup, 10 ps of hold) stay as they are.

The timer credits the common part between two registers by its clock
reconvergence pessimism removal. The mode files time every port against
the clock pin of a reference register (the port budgets follow the tree),
and there the timer credits nothing, so a port path would see the whole
tree late on one side and early on the other. The stage credits these
paths itself, in the same way: the late arrival less the early one at the
last clock driver that the reference pin and the register at the other end
share, or at the clock pin itself where that register is the reference
register. The credits are written out by driver and corner, and the timer's
uncredited figures are reported beside the judged ones.

Release 3.1 was judged by a bound with one factor for the whole check:
every coupling doubled in a setup check and left out in a hold check, on
the data and the clock paths alike. That slows a setup check's capture
clock and speeds a hold check's, so it gives back the time that the
capture side takes. The stage still reports it, and the same extraction
with the sides apart and no windows.

Switching windows
~~~~~~~~~~~~~~~~~

A coupling can only change a victim's delay if its aggressor may switch
while the victim does. The windows are taken from the timer with the sides
apart and every coupling at its full factor, in the same corner and mode
as the check that uses them:

- A net's window for each direction (rise, fall) and each launching edge of
  clk runs from the earliest arrival on the early side at any of its pins
  (driver and loads) to the latest on the late side at any of them. It is
  widened on both ends by the largest late transition at any of its pins
  (the SS one, also at FF), and folded into the clk period. A window that
  is a period long or longer covers the whole cycle.
- A net of the clk network (a net that the timer propagates clk through)
  is a clock net. Its polarity against the clk port follows from its
  arrivals, since a rise launched by the rising edge of clk marks a
  non-inverting path. The stage also walks the tree from the clk port
  through the library arcs' senses, and every clock net must have the same
  known polarity both ways. A clock net must switch once each way, on the
  two edges of clk. A clock net that also carries data breaks that rule and
  stops the stage, and none does in these layouts.
- A net whose driver the mode holds at a constant never switches. These
  are the tie cells' nets and the nets that the mode file's case analysis
  fixes, except where the port held is a test signal that toggles inside
  the mode. scan_en does so in the scan shift mode (it falls for every
  capture and rises again), so there it holds no net and its tree is open.
  In the functional mode scan_en and scan_mode are tied off and their
  trees never switch. The held nets are also written to a table of their
  own.
- A net with an arrival from reg_clk, from an input timed against reg_clk,
  from more than one driver, or with no timed arrival at all gets no
  window and is open. Static configuration registers count as switching
  within their timed windows, like every other register.

A coupled pair then takes its factors from the first rule that fits:

.. list-table::
   :header-rows: 1

   * - pair
     - late factor
     - early factor
   * - either net never switches
     - 1
     - 1
   * - either net open
     - 2
     - 0
   * - no window of one net overlaps a window of the other
     - 1
     - 1
   * - two clock nets whose overlapping windows are all of the same edge
       of clk and in the same direction
     - 1
     - 0
   * - any other overlap
     - 2
     - 0

The factors hold for both nets of the pair. ``scripts/windows.py factors``
writes them for every coupled pair of the extraction, and ``scripts/
couplings.py fold`` moves each coupling to ground at its pair's late
factor in one SPEF and at its early factor in another. The timer reads the
first for the late side and the second for the early side of every
check, one corner at a time, with each corner's own windows.

The windows come from the timing with every coupling at its full factor on
each side, so the judged factors should only narrow them. That holds where
a cell's delay grows with its load and its input transition, but some
ASAP7 cells' delays fall slightly as the input transition grows. The stage
therefore takes the windows again under the judged parasitics of each
corner and requires the pair table to hold against them. If it did not,
the table would be refused and the stage would stop, and no iteration has
been needed so far.

Modes and reports
~~~~~~~~~~~~~~~~~

The same stage times each mode (``func`` and ``shift``, the sign-off mode
files) at SS for setup and at FF and SS for hold. The mode file is read
again once the wires are extracted, so that its port budgets take their
reference register from the extracted tree, as in sign-off. For the judged
bound and for release 3.1's bound the stage writes the worst path of each
class (input to register, register to output, SRAM to register, register
to SRAM, register to register) by clock and corner, every failing
endpoint, and the full paths under 20 ps of slack with their clock paths.
It fails with ``XTALK FAILED`` if any check of the mode is negative under
the judged bound. The SPEF holds each coupling once on each of its two
nets, and the stage counts the pairs in the capacitance sections. A SPEF
without couplings stops it.

Checks of the method
~~~~~~~~~~~~~~~~~~~~

- At a factor of 1 on both sides the coupled SPEF must time within 0.5 ps
  of the lumped extraction that the flow uses (setup at SS, hold at FF and
  SS). This shows that the two extractions hold the same capacitance and
  differ only in where the couplings go.
- ``scripts/couplings.py fold`` at one factor for every pair, read at the
  setup factor, must give the same setup slack at SS as the timer's own
  coupling factor, within 0.5 ps.
- With every window made infinite the judged slacks must equal the sides
  apart within 0.5 ps. This shows that the pair factors reach the timer as
  stated.
- ``scripts/windows.py check`` derives the pair table again from the
  windows and the extraction. Every coupled pair must have its row, no
  factor may stand under the one that its windows give, every net of the
  extraction must have a window row, every data net must have both
  directions for each edge that launches it, every clock net one rise and
  one fall on the two edges with the known polarity, and the constant nets
  must be exactly the held table's. The check reads the same timer's
  tables, so it catches a table spoiled after the dump, not a wrong
  arrival. The arrivals themselves were compared with an independent run
  of the timer in the review.
- The window check runs once more in each corner on the windows taken
  under the judged parasitics, as above.
- ``scripts/couplings.py nets`` checks that every net's total is its ground
  capacitance plus its couplings. Its hand case
  (``tests/cases/couplings``) and a bad twin whose header total is wrong run
  in CI.
- ``make test-windows`` (in CI) works a pair table by hand
  (``tests/cases/xtalk_windows``): windows apart, apart across the end of
  the period, overlapping only through the part folded from past the end,
  overlapping only through a window that starts before zero, overlapping,
  on the same edge, of opposite polarity, quiet and open. The factors and
  the folded totals must match the stated ones, and a twin with the
  same-edge pair at the full factor must not. The check must then refuse
  the case's tables spoiled five ways: an overlapping pair left out of the
  pair table, that pair's first net left out of the windows, a clock net's
  directions swapped (its polarity flipped), a data net written constant,
  and a clock net's falling window left out.
- ``make test-xtalk`` runs the functional mode with a wrong setting, and
  each run must be refused for its own reason: every coupling counted
  eight times for setup, the folded SPEF written at 1.5 against the
  timer's 2, the coupled SPEF read at 1.5 where it must match the lumped
  extraction, infinite windows with the windows' late factor at 1.5, and
  the port credit taken one clock driver nearer the root. It then runs with infinite windows and the right factor, which must
  pass, and the check must refuse that layout's tables spoiled the five
  ways above. It needs a routed layout, so it runs in ``make signoff`` and
  not in CI.
- Between two registers the stage's port credit, taken at the last shared
  clock driver (at the clock pin for a path from a register to itself),
  must equal the timer's own clock reconvergence credit
  within 0.5 ps on the worst 20 paths of each group and check. It is
  refused with the common driver taken one level nearer the root.

Glitch screen
-------------

Every net's share of coupling in its total capacitance is set against its
driver's strength. The driver's output resistance R is the slope of its TT
Liberty delay table against load over ln 2 (the larger of rise and fall,
since a 50% delay grows by ln 2 times R C), and a net driven by an input
port takes the SDC's driving cell (``BUFx4``). Each aggressor a adds the
peak that its own ramp t_a would put on a quiet victim:

   V_a = V (C_a / C) (tau / t_a) (1 - exp(-t_a / tau)),  tau = R C

The ramp is the aggressor's largest late transition at SS from the window
table, taken whole (a 10 to 90% slew stands for 80% of the swing, so this
overstates the edge). Aggressors switch together only where their windows
hold the same instant, so the screen sums the contributions of the
aggressors whose windows (widened and folded as for the crosstalk bound)
hold the victim's worst instant. Held nets count as ground. Open nets and
nets without a window row count at every instant with a 10 ps ramp, and
the report counts them. The SPEF leaves out the receivers' pin
capacitance, which the stage writes from the timer and the screen adds to
each victim's total. The macros' views give no drive strength, so their
outputs are taken as driven like the input ports.

The report gives the worst ten nets overall with their largest neighbours,
the ranking by share alone, the number of nets over 10%, 20% and 30% of
the supply, and the worst nets of four classes by the pins that they
reach: a clock pin, a clock gate's enable (``ICGx*:ENA``), an asynchronous
reset or set, and a macro's clock, chip enable or write enable (the
register files' read and write enables, since they have no chip enable).
A class that finds no net stops the screen. ``make test-couplings`` (in CI)
works a hand case with an aggressor's own ramp, a pair that switches
together and one that cannot, held, open and unlisted aggressors and one
victim of each class, and refuses a twin that lets every timed aggressor
switch together. Glitch is listed as not judged.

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

Results
-------

Every figure below comes from ``make analyses-1.2 analyses-2.0 analyses-3.0``
on the rebuilt release layouts at commit fa53a6b, and from ``make
VARIANT=compact signoff`` on release 3.1 at commit 9209b94 (record *Release
3.1*), with the same analysis scripts. Release 3.0's dynamic drop was solved at its own pad points
(``make analyses-3.0`` takes them from the release's commit since). Releases 1.2 and
2.0 are shown as built and were not changed.

Crosstalk delay
~~~~~~~~~~~~~~~

Worst slack in ps at SS for setup and at FF and SS for hold. Both modes
read alike for hold, and scan shift has over 5 ns of setup in every layout.

.. list-table::
   :header-rows: 1

   * - layout
     - lumped setup / hold FF / hold SS
     - bound setup / hold FF / hold SS
     - sides apart setup / hold FF / hold SS
     - verdict
   * - release 1.2
     - +58.9 / +15.1 / +29.6
     - -40.6 / -0.2 / +16.7
     - -85.4 / -25.1 / -40.7
     - fails: 8 setup ends, 1 hold end
   * - release 2.0 (1,000 MHz)
     - +85.9 / +14.1 / +33.6
     - -3.8 / +1.4 / +22.3
     - -46.7 / -40.8 / -59.9
     - fails: 1 setup end
   * - release 3.0
     - +60.6 / +15.0 / +34.2
     - -33.1 / -1.5 / +13.1
     - -91.2 / -40.6 / -70.2
     - fails: 14 setup ends, 2 hold ends
   * - release 3.1
     - +69.0 / +14.7 / +33.8
     - +10.1 / +3.2 / +14.5
     - -50.6 / -37.2 / -46.2
     - passes both modes

Under the bound every failing setup end lies on one cone, from
``u_media_request.header_read`` through 15 gates to
``u_media_request.inject_id`` (and one bit of ``u_write_table.next_entry``),
whose launch register is clocked up to 46 ps after its capture register.
The hold misses
are an input register of the media response (release 3.0) and an address
pin of the read tag table (release 1.2), by 0.2 to 1.5 ps. In the
coupled extraction, both checks of the method held on every layout: the
factor of one read 0.00 ps from the lumped extraction, and the folded SPEF
0.00 ps from the timer's factor. The worst paths are excerpted in the
record *Release 3.1*.

Judged bound
~~~~~~~~~~~~

``make analyses-1.2 analyses-2.0 analyses-3.1 ANALYSES=xtalk`` at commit
2e93be3 on the rebuilt layouts, ``make VARIANT=compact signoff`` on
release 3.2 (record *Release 3.2*), ``make xtalk`` on the release builds of
releases 1.3 and 2.1, and ``make VARIANT=compact signoff`` on release 3.3
(record *Releases 1.3, 2.1 and 3.3*). Worst slack in ps with the port
budgets credited, setup at SS and hold at FF and SS. Scan shift has over
5 ns of setup in every layout.

.. list-table::
   :header-rows: 1

   * - layout
     - sides apart, no windows
     - judged, func
     - judged, shift
     - verdict
   * - release 1.2
     - -85.4 / -25.1 / -40.7
     - -65.1 / -20.7 / -33.4
     - +5143.6 / -21.9 / -29.1
     - fails: 27 setup ends, 1,344 hold ends at FF, 96 at SS
   * - release 2.0 (1,000 MHz)
     - -46.7 / -29.5 / -34.3
     - -35.5 / -23.9 / -23.7
     - +5141.4 / -25.8 / -22.9
     - fails: 16 setup ends, 1,647 hold ends at FF, 59 at SS
   * - release 3.1
     - -50.6 / -26.4 / -28.7
     - -39.6 / -21.0 / -22.4
     - +5148.6 / -22.8 / -20.0
     - fails: 107 setup ends, 1,236 hold ends at FF, 57 at SS
   * - release 3.2
     - -8.1 / -23.1 / -17.6
     - +2.5 / -17.8 / -12.0
     - +5147.3 / -21.1 / -3.4
     - fails hold: 232 ends at FF and 22 at SS (func), 354 and 1 (shift)
   * - release 1.3
     - -104.1 / -35.4 / -29.2
     - -94.0 / -25.2 / -20.3
     - +5136.0 / -29.5 / -19.0
     - fails: 81 setup ends, 1,060 hold ends at FF, 51 at SS
   * - release 2.1 (1,000 MHz)
     - -87.0 / -25.4 / -24.7
     - -75.1 / -18.8 / -17.0
     - +5151.7 / -20.8 / -8.9
     - fails: 42 setup ends, 1,340 hold ends at FF, 41 at SS
   * - release 3.3
     - +9.2 / -28.1 / -22.9
     - +12.2 / -22.4 / -15.4
     - +5122.9 / -23.8 / -10.6
     - fails hold: 198 ends at FF and 5 at SS (func), 291 and 4 (shift)
   * - release 1.4
     - -12.6 / -9.6 / -5.1
     - -8.6 / -4.3 / +3.3
     - +5157.5 / -6.2 / +8.4
     - fails: 1 setup end, 7 hold ends at FF (func), 11 (shift)
   * - release 2.2 (1,000 MHz)
     - -38.1 / -12.6 / -10.8
     - -21.0 / -7.6 / -2.3
     - +5139.5 / -8.8 / +4.0
     - fails: 5 setup ends, 9 hold ends at FF and 1 at SS (func), 15 (shift)
   * - release 3.4
     - -8.5 / -8.2 / +1.0
     - +3.1 / -3.9 / +7.0
     - +5135.6 / -5.9 / +6.8
     - fails hold: 6 ends at FF (func), 7 (shift)

Releases 1.4, 2.2 and 3.4 run six ECO rounds with the sides apart on every
build, aiming setup at +25 ps, with the kit's delay cells allowed in the
rounds' hold repair (figures from ``make xtalk`` on their release builds,
record *Releases 1.4, 2.2 and 3.4*).

On release 3.1's layout the windows gain 11.0 ps of setup at SS and 5.4
and 6.3 ps of hold at FF and SS over the sides apart. Most of the coupling
that they move to a factor of one is the scan enable's tree in the
functional mode (quiet pairs, 8.5% of the coupling at SS); only 0.2% of the
coupling lies between nets whose windows cannot meet, because a data net's
window runs from its earliest launch to its latest arrival and so spans
most of the cycle. The port credit (30.5 ps at SS and 13.4 ps at FF at the
root buffer on release 3.1) takes the input and output paths out of the
worst list. The stage's credit agreed with the timer's own within 0.30 ps on
every layout.

The failures have one cause on every layout: the clock tree's couplings.
Setup fails on register to register cones (``u_media_request.inject_id``
on release 1.2, ``u_read_tags.pipe_payload`` on release 2.0,
``u_media_request.out_item`` on release 3.1) where the data path takes the
late side and the capture clock branch the early one. Hold fails at FF on
scan hops (``SI`` pins) and short paths between registers on different
branches of the tree (``u_write_buffer``, ``u_media_request``,
``u_media_response``), on the read tag table's address pins (releases 1.2
and 3.1) and on a few input registers. The fix a later revision of
releases 1.2, 2.0 and 3.1 would make is the one that release 3.2 makes:
rounds of ECO repair with the sides apart, which closes setup but leaves
hold open (below).

Loss with the sides apart
~~~~~~~~~~~~~~~~~~~~~~~~~

``make xtalk-causes`` on the release 3.1 layout (commit 9209b94, functional
mode) takes the ten worst endpoints of each check with the sides apart and
times each path again through the same pins on the lumped extraction. The
loss is the lumped slack less the sides-apart slack, split into the launch
clock, the capture clock, the change in the tree's common credit and the
data. Each clock stage's change is then shared among aggressor kinds and
layer relations by its net's coupling capacitance, which is an
apportionment rather than a measurement. Means of the ten paths in ps:

.. list-table::
   :header-rows: 1

   * - check
     - loss
     - data
     - clock
     - root, branch, leaf (before the credit)
     - common credit
   * - setup SS
     - 181.4
     - 120.8
     - 56.2
     - 33.9, 36.0, 13.4
     - -27.1
   * - hold FF
     - 56.2
     - 14.1
     - 41.8
     - 20.0, 18.1, 3.7
     - 0.0
   * - hold SS
     - 98.4
     - 24.0
     - 72.7
     - 31.2, 32.6, 8.9
     - 0.0

.. list-table:: Clock change by aggressor and by layer relation, mean ps before the credit
   :header-rows: 1

   * - check
     - clock nets
     - data of clk
     - scan nets
     - reg_clk
     - same layer
     - layers above and below
     - no wire in reach
   * - setup SS
     - 11.5
     - 56.8
     - 14.8
     - 0.0
     - 42.4
     - 35.1
     - 5.7
   * - hold FF
     - 5.7
     - 29.4
     - 6.5
     - 0.1
     - 21.2
     - 17.7
     - 2.9
   * - hold SS
     - 8.9
     - 52.7
     - 11.0
     - 0.0
     - 36.8
     - 30.5
     - 5.3

The ten worst hold paths all start at input ports, so no common credit
applies to them in the timer, and the whole capture clock counts (the
stage now credits the common part itself). Setup loses most on the data
side, in the long buffered fanout of the media request's output stage. The
clock loss sits in the root and the branches, and most of it comes from
data nets of clk. The extraction couples wires that run side by side on a
layer up to several tracks apart, and also wires that only cross one or
two layers away (``clknet_0_clk`` has 389 such partners, 4.64 of its
14.92 fF).

That is why double spacing on every clock net gained only about 6 ps. The
nets that carry most of the change (the root and the first branches, 59
nets) already had the double-spacing rule and carried 51 of the 83 ps of
gross clock change in setup. About 40 to 50% of a trunk or branch net's
coupling, and 25 to 40% of a leaf net's, is to other layers, which
spacing does not reach. On the nets without the rule, coupling on the same
layer within twice the spacing carries at most 2.2 ps of setup, 1.8 ps of
hold at FF and 4.3 ps at SS. Pairs with both relations (68% of the clock
nets' coupling) were split by coefficients fitted on the pairs that have
one relation only, and via and pin shapes were not counted as geometry.

Glitch screen
~~~~~~~~~~~~~

Couplings are 72% of all capacitance in this extraction, and a victim's x1
driver does not hold a 10 ps edge, so the screen flags many nets. It
ranks them and judges nothing.

.. list-table::
   :header-rows: 1

   * - layout
     - nets over 10%, 20%, 30% of the supply
     - worst net
   * - release 1.2
     - 32,257, 15,179, 7,385
     - 572.7 mV
   * - release 2.0
     - 31,039, 14,566, 6,778
     - 545.8 mV
   * - release 3.1
     - 32,718, 15,219, 6,978
     - 534.7 mV

With each aggressor's own ramp and its windows (``make xtalk`` at commit
875c104, functional mode), the nets over 10%, 20% and 30% of the supply
and the worst net of each class of receiver, in mV:

.. list-table::
   :header-rows: 1

   * - layout
     - nets over 10%, 20%, 30%
     - worst net
     - clock pin
     - clock gate enable
     - asynchronous reset
     - macro clock or enable
   * - release 3.1
     - 10,901, 1,782, 258
     - 378.2
     - 97.8
     - 240.7
     - 128.0
     - 161.4
   * - release 3.2
     - 14,684, 3,354, 589
     - 387.3
     - 114.3
     - 260.9
     - 156.9
     - 164.1

The worst net of both is ``_022669_``, an ``INVx1`` output beside two SRAM
outputs whose 16 ps edges put 143 and 57 mV on it. Release 3.2's hold
buffers add aggressors, which raises the counts. The release 3.1 figures
come from the same script on that layout's coupled SPEF and window tables
of a development run of the stage (the windows as in commit 2e93be3).

Dynamic drop
~~~~~~~~~~~~

Worst VDD drop plus VSS rise at any standard cell within the cycle, against
70 mV, with the macros' assumed decoupling and without it. The worst drop
and rise alone are given at their own cells.

.. list-table::
   :header-rows: 1

   * - layout
     - d + r, judged
     - without macro decoupling
     - worst d / worst r
     - static d + r
     - verdict
   * - release 1.2
     - 74.9 mV at 265 ps, between the tables; 144 cells over
     - 75.5 mV, 152 cells over
     - 40.2 / 44.6 mV
     - 12.4 mV
     - fails
   * - release 2.0
     - 68.8 mV at 280 ps, between the tables
     - 69.3 mV
     - 33.4 / 41.9 mV
     - 13.2 mV
     - passes
   * - release 3.0
     - 89.8 mV at 267 ps, beside the write table; 4,572 cells over
     - 90.6 mV, 6,280 cells over
     - 65.9 / 52.6 mV
     - 16.6 mV
     - fails
   * - release 3.1
     - 65.1 mV at 197 ps, beside the write table; 0 cells over
     - 65.8 mV
     - 39.3 / 47.6 mV
     - 14.2 mV
     - passes
   * - release 1.3
     - 74.4 mV at 270 ps, between the tables; 106 cells over
     - 74.8 mV, 118 cells over
     - 41.1 / 44.0 mV
     - 12.3 mV
     - fails
   * - release 2.1
     - 71.3 mV at 280 ps, between the tables; 34 cells over
     - 71.8 mV, 57 cells over
     - 38.7 / 42.4 mV
     - 13.3 mV
     - fails
   * - release 3.3
     - 61.5 mV at 347 ps; 0 cells over
     - 61.5 mV
     - 40.3 / 49.7 mV
     - 14.2 mV
     - passes
   * - release 1.4
     - 63.6 mV at 252 ps, at the write table's clock buffers; 0 cells over
     - 65.1 mV
     - 33.9 / 38.4 mV
     - 12.8 mV
     - passes
   * - release 2.2
     - 56.1 mV at 208 ps; 0 cells over
     - 57.3 mV
     - 36.3 / 34.0 mV
     - 13.7 mV
     - passes
   * - release 3.4
     - 61.9 mV at 342 ps; 0 cells over
     - 62.7 mV
     - 39.3 / 50.2 mV
     - 13.7 mV
     - passes

Releases 1.2, 1.3, 2.0 and 2.1 keep the 1.1 die, its four rows of pads and
100 pF of decap. Their worst point is the channel between the two tables,
where both draw on the same edge. Release 2.0 stays under the budget by 1.2
mV, and its new layout, release 2.1, misses it by 1.3 mV. Releases 1.4
and 2.2 lag the write table's clock behind the read tag table's, as release
3.1 does, by five and four clock buffers, and meet the budget. The figures of
releases 1.3, 2.1 and 3.3 come from ``make dynamic-ir`` on their release
builds (record *Releases 1.3, 2.1 and 3.3*).

The macros' assumed decoupling (36 pF in all) moves the worst figure by
under 1 mV, as the plan expected. The lumped charge estimate gives 85 mV
(releases 1.2 and 2.0) and 105 mV (release 3.1) for the cells' 18 pC on
the edge alone, and 595 to 775 mV with the macros' 109 to 116 pC. The solve
reads far less because the pads hold their level and the grid delivers the
charge within the edge; the estimate counts only the capacitance.

Static solve against the drop estimate's solver, at the same currents:

.. list-table::
   :header-rows: 1

   * - layout
     - VDD worst, this solve / estimate's
     - VSS worst
     - median instance VDD, VSS
     - within 20%
   * - release 1.2
     - 10.55 / 8.75 mV (+20.6%)
     - 13.78 / 12.18 mV (+13.1%)
     - 1.096, 1.094
     - no, VDD +20.6%
   * - release 2.0
     - 11.35 / 9.40 mV (+20.7%)
     - 14.80 / 13.08 mV (+13.1%)
     - 1.094, 1.094
     - no, VDD +20.7%
   * - release 3.1
     - 8.90 / 8.02 mV (+11.0%)
     - 12.31 / 11.14 mV (+10.5%)
     - 1.111, 1.097
     - yes
   * - release 1.3
     - 10.54 / 8.75 mV (+20.4%)
     - 13.73 / 12.14 mV (+13.2%)
     - 1.094, 1.095
     - no, VDD +20.4%
   * - release 2.1
     - 11.34 / 9.40 mV (+20.7%)
     - 14.79 / 13.07 mV (+13.1%)
     - 1.094, 1.094
     - no, VDD +20.7%
   * - release 3.3
     - 8.88 / 8.00 mV (+11.0%)
     - 12.32 / 11.15 mV (+10.5%)
     - 1.112, 1.098
     - yes
   * - release 1.4
     - 10.55 / 8.74 mV (+20.7%)
     - 13.75 / 12.15 mV (+13.1%)
     - 1.095, 1.096
     - no, VDD +20.7%
   * - release 2.2
     - 11.35 / 9.41 mV (+20.6%)
     - 14.79 / 13.07 mV (+13.2%)
     - 1.094, 1.094
     - no, VDD +20.6%
   * - release 3.4
     - 8.91 / 8.03 mV (+11.0%)
     - 12.33 / 11.16 mV (+10.5%)
     - 1.112, 1.098
     - yes

The hand case (one VDD and one VSS strap, one load with 150 fF) reads the
static drop and rise exactly, and the transient 2.34% off the closed form
at the 2.5 ps step (0.24% at 0.25 ps), within its 4%.

Current density
~~~~~~~~~~~~~~~

Largest current density of each grid layer from the static solve at the
load above (130.4 mW at 900 MHz, 139.7 mW at 1,000 MHz), in mA per um of
strap width, and largest current per default cut in mA.

.. list-table::
   :header-rows: 1

   * - layer
     - release 1.2
     - release 2.0
     - release 3.1
   * - M1
     - 1.03
     - 0.90
     - 1.02
   * - M2
     - 0.61
     - 0.66
     - 0.74
   * - M5
     - 1.89
     - 2.04
     - 1.62
   * - M6
     - 4.95
     - 5.33
     - 3.33
   * - M7
     - 1.65
     - 1.77
     - 2.33
   * - M8
     - 1.63
     - 1.75
     - 1.89
   * - M9
     - 2.34
     - 2.47
     - 2.43
   * - V1 to V4
     - 0.001 to 0.016
     - 0.001 to 0.018
     - 0.001 to 0.016
   * - V5 to V8
     - 0.019 to 0.060
     - 0.021 to 0.064
     - 0.020 to 0.053

The clock nets draw 10.4, 11.5 and 10.3 mA on average in all. The worst
single clock net averages 0.096 mA (release 1.2, ``clknet_leaf_2_clk``),
with 0.32 mA rms and 1.6 mA peak at TT. ``clock_nets.csv`` of each
analysis lists every clock net. Electromigration is not judged.

Closing the compact derivative
------------------------------

The fixes went into the flow's stages, each at its cause, and the die stays
at 236.520 x 118.260 um with the same ports and pin order.

Crosstalk
~~~~~~~~~

On the release 3.0 layout the bound cost the worst setup path 93.7 ps
(+60.6 lumped, -33.1 ps under the bound). Fourteen endpoints missed, all
register to register on long logic cones (``u_media_request.inject_id``,
``u_write_table.next_entry``, ``u_read_tags.pipe_payload``), and two input
registers of the media response missed hold at FF by 1.5 ps. The ECO now
extracts once more with couplings kept, repairs setup with every coupling
doubled (aiming at +10 ps) and hold with none of it (+3 ps), and routes the
changed nets. On the release 3.0 placement the setup repair resized 30
cells (22 of them to a faster threshold) and the hold repair added 106
buffers. The lumped timing did not move (+60.6 ps setup at SS).

Release 3.1's layout reads -39.6 ps of setup at SS and -21.0 and -22.4 ps
of hold at FF and SS under the judged bound. Three attempts followed, each
timed by the crosstalk stage on a layout of its own:

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - judged setup / hold FF / hold SS
     - hold buffers
   * - before
     - release 3.1
     - -39.6 / -21.0 / -22.4
     - 6,221 (4.75%)
   * - 1
     - the ECO repairs once with the sides apart (couplings doubled on the
       late side, none on the early side)
     - -42.1 / -19.1 / -10.4 (driver-only windows, no port credit)
     - 11,665 (8.43%)
   * - 2
     - the same repair in six rounds, each from a detailed route and a new
       extraction
     - +2.5 / -17.8 / -12.0
     - 12,971 (9.22%)
   * - 3
     - as 2, with the extraction read again before the hold repair and the
       layers' capacitance scaled to the bound for the nets that the repair
       prices by estimate
     - not judged: the ECO added 10,037 hold buffers, its sixth round
       began with 808 setup ends, and it stopped on one router marker
     - not reached
   * - (3b)
     - clock routes kept to M6 and M7
     - not judged: the clock nets' coupling at global route was unchanged
       (2,745.5 against 2,742.8 fF)
     - not reached

Attempt 1 was timed before the window fixes of the review and the port
credit, so its figures are not comparable with the others. The repair
itself was the limit of attempts 1 to 3. After its first change it prices
every net from the global route, not from the extraction that it read, so
it saw hold at FF -6.0 ps where the extraction read -23.1 ps, and each
round's repair left most of the true misses. Reading the extraction again
before the hold repair made it see them (908 ends in one test), but it then
padded hold on estimated wires whose late side it could not see, and setup
ends grew from round to round (219, 512, 659 and 808). Hold needs thousands
of buffers at all because the clock tree's late and early sides part by 20
to 40 ps at FF beyond the common root, on 3,000 to 3,700 ends.

Release 3.2 is attempt 2. The best figure is its judged hold at FF, and the
limit is the clock tree's own coupling (51 of 83 ps of setup's gross clock
change on nets that already have the double-spacing rule, and 40 to 50% of
the trunk's coupling to other layers, see *Loss with the sides apart*).
Grounded shields along the trunk and branches, which the router does not
draw, are the fix that remains; hold stays open.

Dynamic drop
~~~~~~~~~~~~

The layout with the crosstalk repair read 89.8 mV at its worst cell, beside
the write table at 267 ps, with 4,559 cells over the budget. The worst
points had three causes, each seen in the solve:

- The peak is the macros' rising-edge draw: at 267 ps they drew 0.90 A of
  the block's 0.96 A. The two tables side by side draw 7.0 pC each on that
  edge, at the west end of the die beside the lane 0 SRAMs.
- The pad rows alternated pad by pad from VDD in every row, so the east end
  had only VSS pads and the west end's nearest VSS pad stood 35 um in.
  The worst VDD drop (65.9 mV) sat at the east end and the worst VSS rise
  (52.6 mV) at the west end.
- Solved at its peak currents, the table region lost 9 to 12 mV in the step
  from M6 to M7, whose straps stood 10.8 um apart for each net.

Decap does not help with this peak. The grid reaches a macro through well
under an ohm, and the few picofarads of decap near it are spent within a
few picoseconds of pulses that last 218 ps.

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - worst d + r
     - cells over
   * - before
     - release 3.0 with the crosstalk repair
     - 89.8 mV at 267 ps, beside the write table
     - 4,559
   * - 1
     - rows of pads start on VDD, VDD, VSS, so each die end has both rails
     - 91.3 mV, same place
     - 4,095
   * - 2
     - and the write table clocked 82 ps after the read tag table (five
       more clock buffers at its pins)
     - 77.4 mV at 197 ps, south-east corner of the write table
     - 847
   * - 3
     - and the four lane 0 SRAMs clocked 80 ps later the same way, and the
       M7 straps 5.4 um apart
     - 65.1 mV at 197 ps, same place (65.8 mV without macro decoupling)
     - 0

Attempt 1 changes no layout, so it was solved on the layout before it with
the new pad points. Attempts 2 and 3 are layouts of their own. The figures
of attempts 1 to 3 come from working builds of the flow at commit fa53a6b
with the settings of each row. Attempt 3 is release 3.1.

The lags cost hold: the macros' inputs are launched by registers clocked
just before them, which now need 80 ps more. Hold buffers rose from 3,964
to 6,221 (3.13% to 4.75% of cell area) and the last clock sink from 282.1
to 339.5 ps at SS, under the 350 ps limit. The lags are not applied to the
other lanes, whose draw the pads in the middle of the die carry.

The worst cell of attempts 2 and 3 sits at the end of an M1 rail beside the
write table's halo, 1.26 um from the first M5 strap, where the rails alone
carry its neighbours' current. Solved at the currents of 197 ps on
attempt 3's layout, the M1 rail end there stood 18.4 mV above the M2 node
of the first stacked via on VDD and 12.6 mV on VSS. An M5 strap nearer the
halo would take most of that, and is left for a later revision.

