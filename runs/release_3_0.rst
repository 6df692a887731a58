Release 3.0
===========

Release 3.0 of host_layer is the compact derivative: the 900 MHz block of
release 1.2 (RTL with register file version 2, the same 22 macros, ports
and pin order on each edge) on a 2:1 die of 27,970.9 um^2, 16% smaller,
for a chip with less room per instance (*Compact derivative of
host_layer*). Releases 1.2 and 2.0 stay as released. Release 3.0 was built
from commit 779e325 in a fresh clone with an empty build folder.
``runs/signoff.csv`` holds the figures that sign-off recorded under the name
``host_layer_compact``, and ``runs/release_figures_compact.csv``, generated
by ``make VARIANT=compact release-figures`` from the build and the release
run, holds 269 figures with their sources.

.. list-table::
   :header-rows: 1

   * - item
     - release 3.0
   * - version
     - 3.0, compact derivative of the 900 MHz grade (ID[31:24] reads 2, as
       in release 1.2)
   * - commit
     - 779e325
   * - die
     - 236.520 x 118.260 um (release 1.2: 257.688 x 129.060 um)
   * - clock
     - ``clk`` 1.111 ns, ``reg_clk`` and scan shift 10 ns
   * - verdict
     - PASS

Runs
----

``make VARIANT=compact signoff`` ran with four threads: the whole flow on
the current RTL, the own checks, the hand-off views and their check, the
checks of the pin table and the supply sources with their refusal tests,
the abstract and views against release 1.2's, releases 1.2 and 2.0 rebuilt
from their commits with their figures, the trial top, a whole sign-off run
with ``--record`` at eight jobs and the IR comparison. It took 68.4
minutes, every own check passed, and it ended in::

    SIGNOFF PASS host_layer_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check passed both items against the release 1.1 DEF: ports and
pin order, with no change. Releases 1.2 and 2.0, rebuilt from their
commits in the same run, matched 99 and 95 of their recorded figures, the
trial top routed 3,226 nets with 0 markers and 0 open nets, and the IR
comparison read +1.2% on VDD and +3.6% on VSS. The equivalence of the final
netlist to the RTL was proved (EQUIVALENT, exit 0).

The first release build, on commit f58a801, had ended in "SIGNOFF FAIL
host_layer_compact (not signed off): 28 passed; failed: frozen". The frozen
check could not start, because nothing in the derivative's ``make signoff``
had built release 1.1, whose final DEF is its start; the trial run before
had found it in a build folder that other builds had filled. Commit 779e325
runs ``check-pin-table`` first, which builds release 1.1 and holds the pin
table's source to it. Its layout and every other figure matched the first
build's.

The release run, ``signoff run signoff/host_layer_compact.toml --release``
on the same build (``--out build/signoff/host_layer_compact_release``),
ended in::

    SIGNOFF PASS host_layer_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its record check compared 23 figures with ``runs/signoff.csv``, and every
one agreed. It took 37.4 minutes at eight jobs.

Area recovered
--------------

The die lost 5,286 um^2 (15.9%): 21.2 um of width and 10.8 um of height.
The macros are the same 7,784.8 um^2, and the standard cells after layout
fell by 116 um^2, so the core went from 59.3% to 70.4% full. What made room:

.. list-table::
   :header-rows: 1

   * - change
     - gain
   * - bands re-derived for the smaller core (south 24.05 to 19.44 um,
       middle 37.82 to 35.64 um, north 19.67 to 15.64 um, gaps between
       buffer pairs 9.23 to 5.00 um)
     - the height and width lost; the rows left were filled to 64% by
       cells, against 55% in release 1.2
   * - macro halo of 1.0 um instead of 2.0 um, core straps 1.0 um from
       the macros
     - 1,986 um^2 of rows on the new die, 1,372 um^2 of them outside the
       pin channels; with the old halo the cells would fill 78.6% of the
       open rows
   * - port budgets timed on each stage's wires, not on ideal clock wires
     - hold buffers from 4,787 (409.0 um^2) to 3,964 (339.2 um^2); on
       input paths from 3,079 to 2,193
   * - decap by the same share of free rows, 60.5 pF instead of 100.4 pF
     - 2,245 um^2 of rows (3,476.8 against 5,721.5 um^2); the droop
       estimate rises from 18% to 22% (Open)
   * - pads alternating rails along each row (8 VDD, 9 VSS)
     - the drop of the smaller array within budget: 1.95% and 1.43% in
       sign-off, where rows of VDD, VSS, VDD left VSS 5 pads (2.31% in the
       estimate)

Cells by kind after layout (``make cell-kinds``, area in um^2):

.. list-table::
   :header-rows: 1

   * - kind
     - release 1.2
     - release 3.0
   * - logic
     - 4,003.7 (41,964)
     - 4,009.3 (41,650)
   * - flops
     - 5,775.7 (15,836)
     - 5,780.4 (15,837)
   * - clock tree and gates
     - 133.1 (508)
     - 130.4 (491)
   * - hold buffers
     - 409.0 (4,787)
     - 339.2 (3,964)
   * - port buffers
     - 116.9 (1,571)
     - 116.2 (1,567)
   * - other repair buffers
     - 233.0 (1,959)
     - 199.3 (1,371)
   * - spare cells
     - 86.9 (703)
     - 86.9 (703)
   * - taps
     - 189.9 (6,514)
     - 170.6 (5,850)
   * - all cells
     - 10,948.4 (73,842)
     - 10,832.3 (71,433)
   * - decap
     - 5,721.5 (100.4 pF)
     - 3,476.8 (60.5 pF)

Release 1.2's column is the release 1.1 build's final database, which the
metal revision changed by 27 spare cells put to use.

Attempts
--------

One attempt, on the plan's settings after its review. Judged at placement
and global route it met every criterion, so it was routed and released.

.. list-table::
   :header-rows: 1

   * - attempt
     - die, utilization
     - overflow
     - worst setup by class at SS (ps)
     - hold buffers
     - next
   * - 1
     - 236.520 x 118.260 um; 62.0% from synthesis, 68.3% placed, 70.4%
       routed
     - none at global route; 0 router markers
     - registers +60.6 (read CRC), inputs +161.1, outputs +211.7, SRAM
       reads +619.3, SRAM writes +676.6
     - 3,903 at global route, 3,964 final
     - none needed

The worst paths are in the record *Worst paths of the compact derivative*.
The first sign-off run on this layout (not recording) ended in "SIGNOFF
FAIL host_layer_compact (not signed off): 29 passed; failed: record", as it
must before the first recording run, with the frozen check passing. Its IR
comparison failed: with the solver factors of release 1.1 the estimate read
VSS 7.35 mV against sign-off's 9.99 mV (-26.4%) and VDD 13.76 against
13.60 mV (+1.2%). The VSS factor had been fitted at the tables, and the
worst VSS point had moved to a buffer SRAM, where the two solves agree
(median ratio 1.001). The factor now applies at the tables alone, and the
same run then read VSS +3.6%. The same run's trial top failed: six pad
pitches leave a 4.5 um gap, too narrow for the eastern instance's 101 west
pins at two tracks each on the nearer edge; the trial top now splits them
by count and takes every track there.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 3.0
   * - die, core utilization after layout
     - 33,257 um^2, 59.3%
     - 27,970.9 um^2, 70.4%
   * - setup WNS at SS, flow / sign-off
     - +58.9 / +66.6 ps
     - +60.6 / +69.2 ps
   * - hold WNS at FF, flow / sign-off
     - +15.1 / +14.4 ps
     - +15.0 / +13.5 ps
   * - SLVT share, hold buffer area
     - 2.62%, 3.74%
     - 3.08%, 3.13%
   * - clock insertion at SS (flops, SRAMs), flop skew at SS
     - 283.1 and 210.8 ps, 46.1 ps
     - 282.1 and 223.6 ps, 48.2 ps
   * - port register skew at SS, clock pin slew at TT (sign-off)
     - 23.0 ps, 48.5 ps
     - 25.8 ps, 46.4 ps
   * - cells placed, synthesized
     - 73,842, 58,092
     - 71,433, 58,092
   * - wire (sign-off)
     - 480,021 um
     - 427,925 um
   * - power (sign-off)
     - 130.4 mW
     - 130.2 mW
   * - static drop VDD, VSS (sign-off)
     - 1.32%, 1.23%
     - 1.95% (13.63 mV), 1.43% (9.99 mV)
   * - IR estimate against sign-off
     - +0.43%, +0.12%
     - +1.2%, +3.6%

The own checks of the release build are listed in *Compact derivative of
host_layer*, section "Release build", and the worst paths in the record
*Worst paths of the compact derivative*. ``runs/host_layer_compact_placed.png``,
``runs/host_layer_compact_routed.png`` and
``runs/host_layer_compact_congestion.png`` were drawn from the attempt's
build, whose layout the release build repeated. Release 3.1 has since
replaced them with pictures of its own layout.

Test command
------------

``bash .ci/run`` on a clean clone of commit 779e325, with an empty HOME,
passed all 12 steps in 18.6 minutes, the derivative's flow through
placement with its pin table and supply source checks and its early run
among them. It ran beside the release build. On a clean clone of 56c75e5,
which adds the records and changes no build input, it passed all 12 steps
again in 23.8 minutes on its own, past the 20 minutes that CI aims at; the
derivative's flow and early run added about 6 minutes.

Open
----

- decap is 60.5 pF instead of 100 pF, and the droop estimate on the clk
  edge rises from 18% to 22% of the supply; no limit covers it
- the VSS factor rule of the IR estimate was changed after the first
  compact sign-off, so the release comparison is no independent test of it
- instances that share one pad array must stand an even number of pitches
  apart
- the test command takes 23.8 minutes, over its aim of 20
- sign-off's own equivalence check rests 14 of 50,070 compare points (the
  read tag table's decoder) on 20,000 random cycles; the project's own
  check proved the final netlist equal to the RTL
- the open points of release 1.2 that do not concern the revision, and the
  typical-only SRAM views
