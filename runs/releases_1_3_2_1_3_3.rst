Releases 1.3, 2.1 and 3.3
=========================

Releases 1.3, 2.1 and 3.3 carry one RTL change into the 900 MHz grade, the
DDR5-8000 grade and the compact derivative. Four checks at the ports were
made against state that the block updated before the port event that
defines it, and OCCUPANCY did not show the state of any one cycle. No spare
cell could carry the change, so each build is a new layout of the current
RTL. Release 1.3 takes the place of release 1.2 as the 900 MHz grade and
keeps release 1.1's die, pins, ports and M8/M9 grid, as the DDR5-8000 grade
does. The metal revision that made release 1.2 is no longer part of the
build; its rules stand in ``flow/metal_revision.mk`` and run at commit
9c3e24f, which ``make release-1.2`` builds again.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.3
     - release 2.1
     - release 3.3
   * - build
     - 900 MHz grade
     - DDR5-8000 grade
     - compact derivative
   * - commit
     - 6d0909e
     - 6d0909e
     - 5e6038a
   * - ``make ... signoff``
     - exit 0, SIGNOFF PASS
     - every part passed, SIGNOFF PASS
     - SIGNOFF PASS host_layer_compact: 29 passed; not applicable:
       antenna, rebuilt, levels, faults, record (every part but the
       crosstalk stage passed)
   * - release run
     - SIGNOFF PASS host_layer: 30 passed; not applicable: antenna,
       rebuilt, levels, faults (record 23 of 23)
     - SIGNOFF PASS host_layer_8000: 30 passed; not applicable: antenna,
       rebuilt, levels, faults (record 23 of 23)
     - SIGNOFF PASS host_layer_compact: 30 passed; not applicable:
       antenna, rebuilt, levels, faults (record 23 of 23)

What changed
------------

- **Credits and the SEND ring** take a returned credit or read_ready from
  the cycle after ``phy_resp`` shows it, so a command or SEND in the cycle
  before or in the cycle of the return is refused (codes 1 and 2).
- **Read tags and write entries** become outstanding and sent from the
  transfer that media takes at the pins. A toggle on the request output
  register's gated clock marks each transfer taken, so ``media_req_ready``
  still reaches no logic but that clock gate. A response in the cycle of
  the transfer is judged as taken, and a write completion is judged by the
  entry's sent flag as it arrives.
- **OCCUPANCY** adds the completions on their way to retire to the free
  write entries, and drops a fence from its count once its result has been
  on ``phy_resp``, so both counts lag the pins alike.
- **Testbench.** The protocol run ends with twelve directed cases, each an
  input at -1 and 0 cycles from the return that allows it. Four bad copies
  of the RTL are added to the bench-case refusal test.
- **Flow.** The 900 MHz grade runs every stage on the current RTL with the
  pin table of release 1.1. The ECO's rounds under the crosstalk bound keep
  hold buffers under 9.5% of cell area and end with a design-rule repair on
  extracted wires. The compact derivative's clock leaves hold at most 48
  sinks.

How the builds went
-------------------

The first release build, on commit ad8b259 for all three in one fresh
clone, failed sign-off's gate simulation on the final netlists of the
900 MHz grade (``make signoff`` exit 2, every check but gatesim passed) and
of the compact derivative (28 passed, failed gatesim), the random run from
random start 3::

    fail final/test=random: fails from seed3: ... cycle 4420: register 014 bits [7:0] read 0, expected 1 to 9

The same run passed on the synthesized netlist, whose random start gives
other traffic. Sign-off's RTL bench from 300 random starts failed 15 times
in the same way, and the RTL and testbench of release 3.2 failed at the
same starts, so the fault was older than the change and the new cases had
only moved the random traffic. A WRITE took its entry at decode, two cycles
after the pins, while a completion freed its entry at retire, four cycles
after them, so under steady writes the free count sat one entry below every
state that the pins passed through. The register count now adds the
completions on their way to retire. The fence count had the opposite
fault (1 of 600 starts). After the fix 800 random starts of the random run
and 40 of each other run passed. The DDR5-8000 grade's sign-off of that
build, which had started, was stopped. In the release build that followed,
a release run of the 900 MHz grade was started by mistake beside the
DDR5-8000 grade's whole run and stopped within a minute; it was run again
later on its own.

On the changed RTL the compact derivative's ECO first ended with 13, and
then with 31, pins over the slew limit: hold buffers that the rounds had
placed far from weak scan-path drivers, priced on global routes. A
design-rule repair on extracted wires after the rounds cleared them, but
the rounds' hold buffers then took 10.32% of cell area against the 10%
target, so each round's hold repair now takes only what is left under
9.5%. The derivative's own clock report then found 62.7 ps of slew at TT
on 31 flop clock pins (limit 60 ps), on leaves of 64 sinks that spanned up
to 22 x 40 um; with at most 48 sinks a leaf it reads 45.1 ps.

The release builds were made in two fresh clones with empty build folders.
Releases 1.3 and 2.1 came from commit 6d0909e, which also rebuilt releases
1.1 and 1.2 from their commits (41 and 99 figures agreed). Release 3.3 came
from commit 5e6038a, which differs from 6d0909e in the derivative's leaf
size, the documents and these records. The grades' trees take no leaf
size, and ``make finish`` for the 900 MHz grade at 5e6038a gave the same
final DEF and final report as the release build. Releases 1.2, 2.0, 3.0 and
3.1 were rebuilt in the derivative's clone before its checks and matched
99, 95, 95 and 95 recorded figures. For the 900 MHz grade ``make
signoff`` ran as it stands. For the DDR5-8000 grade and the derivative its
parts ran one after another, as its recipe runs them, so that their checks
could run beside other work while only one whole sign-off ran at a time.

Figures
-------

Sign-off slacks are in ps, from the whole runs with ``--record``. The
previous release of each build is given in parentheses.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (1.2)
     - release 2.1 (2.0)
     - release 3.3 (3.2)
   * - setup at SS, func
     - +62.1 (+66.6)
     - +69.8 (+86.7)
     - +88.8 (+80.6)
   * - hold at FF and SS, func
     - +14.4 and +34.9 (+14.4, +30.3)
     - +13.3 and +33.6 (+13.3, +32.6)
     - +12.9 and +32.2 (+14.2, +34.1)
   * - setup in scan shift at SS
     - +5.16 ns
     - +5.17 ns
     - +5.16 ns
   * - clock slew at TT, port register skew
     - 44.7 ps, 26.9 ps
     - 46.7 ps, 15.4 ps
     - 43.7 ps, 21.9 ps
   * - last clock sink at SS and FF
     - 296.6 and 180.0 ps
     - 293.4 and 173.3 ps
     - 338.5 and 196.7 ps (flops 290.7 and 167.5 ps)
   * - flop skew at SS and FF
     - 57.0 and 44.4 ps
     - 38.9 and 29.4 ps
     - 51.3 and 35.0 ps
   * - power, static drop VDD and VSS
     - 130.6 mW, 1.32% and 1.23% (130.4, 1.32, 1.23)
     - 139.6 mW, 1.42% and 1.32% (139.7, 1.42, 1.32)
     - 131.9 mW, 1.24% and 1.67% (131.8, 1.25, 1.66)
   * - IR estimate against sign-off, VDD and VSS
     - -8.0% and +2.0%
     - -8.2% and +2.1%
     - -4.2% and -4.5%
   * - cells placed, cell area
     - 73,991, 10,979 um^2
     - 73,023, 10,905 um^2
     - 79,881, 11,502.5 um^2
   * - hold buffers
     - 4,443, 3.47% (4,787, 3.74%)
     - 3,362, 2.65% (5,140, 4.02%)
     - 11,647, 8.48% (12,971, 9.22%)
   * - SLVT share
     - 2.91%
     - 3.03%
     - 2.41%
   * - trial top
     - 0 markers, 0 open nets
     - 0 markers, 0 open nets
     - 0 markers, 0 open nets

Analyses
--------

``make xtalk`` and ``make dynamic-ir`` ran on each layout, in its own
build (the derivative's as part of ``make VARIANT=compact signoff``).
Slacks in ps, setup at SS and hold at FF and SS.

.. list-table::
   :header-rows: 1

   * - analysis
     - release 1.3
     - release 2.1
     - release 3.3
   * - crosstalk, sides apart, func
     - -104.1 / -35.4 / -29.2
     - -87.0 / -25.4 / -24.7
     - +9.2 / -28.1 / -22.9
   * - crosstalk, judged, func
     - -94.0 / -25.2 / -20.3 (81 setup ends, 1,060 and 51 hold ends)
     - -75.1 / -18.8 / -17.0 (42 setup ends, 1,340 and 41 hold ends)
     - +12.2 / -22.4 / -15.4 (198 and 5 hold ends)
   * - crosstalk, judged, shift
     - +5136.0 / -29.5 / -19.0
     - +5151.7 / -20.8 / -8.9
     - +5122.9 / -23.8 / -10.6
   * - dynamic drop, VDD drop plus VSS rise (budget 70 mV)
     - 74.4 mV at the write table, 106 cells over
     - 71.3 mV at the write table, 34 cells over
     - 61.5 mV at 347 ps, 0 cells over
   * - dynamic solver's steady state against the estimate's solver
     - +20.4% on VDD (limit 20%)
     - +20.7% on VDD
     - +11.0% on VDD, +10.5% on VSS

Release 1.2 missed the dynamic budget at 74.9 mV and release 2.0 met it at
68.8 mV. Release 2.1 now misses it by 1.3 mV at the same place, where the
two tables draw on the same edge; lagging the write table's clock, as the
compact derivative does, is the fix, and it was not made in these
releases. The derivative's judged hold is 4.6 and 3.4 ps worse than release
3.2's, since the hold buffer budget leaves the ends nearest their margin
unrepaired.

The verdict lines of the whole runs::

    SIGNOFF PASS host_layer: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS host_layer_8000: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS host_layer_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS host_layer: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS host_layer_8000: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS host_layer_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults

The last three are the release runs, each on its build, with the record
comparing 23 of 23 figures with ``runs/signoff.csv``. CI (``bash .ci/run``
with an empty ``HOME``) passed 13 of 13 steps in about 18 minutes in a
fresh clone of commit 61a0abf; later commits change documents, records and
figure tables only.

Not run or not met
------------------

- The crosstalk judged bound fails hold on every layout, and setup on the
  two grades, as for the releases before (*Signal integrity and supply
  noise of host_layer*, section *Judged bound*).
- The dynamic drop misses its budget on releases 1.3 and 2.1.
- ``make VARIANT=compact signoff`` ends with the crosstalk stage failed, as
  for release 3.2.
- The project's simulator does not show the OCCUPANCY fault at seeds 1 to
  14, so the refusal test holds no bad copy of it.
