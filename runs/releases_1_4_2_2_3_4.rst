Releases 1.4, 2.2 and 3.4
=========================

Releases 1.4 (900 MHz grade), 2.2 (DDR5-8000 grade) and 3.4 (compact
derivative) carry one RTL change and new layouts.

What changed
------------

- **OCCUPANCY.** A write completion counted as sent while an earlier
  completion of the same entry was still queued or at the retire stage, so
  a repeat one or two cycles after the first counted the entry twice for two
  cycles (read 30 where 28 or 29 were legal). A completion now counts only
  if no counted completion for its entry waits in the completion queue or at
  retire (commit 7b79a83). The other counts of items on their way (fences
  listed, credits and read_ready shown, write credits pending, headers
  reserved, landed writes, the SEND ring's delivered count) were read, and
  each item that they count reaches its state once.
- **Testbench.** The protocol run ends with a sweep of OCCUPANCY reads
  under a completion repeated one and two cycles later, and reads with the
  first completion in each of the four queue slots (commits 7b79a83 and
  071b833). A bad copy with the old count fails on the new check first. The
  mutation check first kept one survivor in the new logic (slot 2's drop
  bit read from slot 0), which the slot reads now catch (30 of 30 and 20 of
  20).
- **Flow.** Both grades lag the write table's clock behind the read tag
  table's (five buffers on the 900 MHz grade, four on the DDR5-8000 grade)
  and run the six ECO rounds under the crosstalk bound that the derivative
  runs. The rounds' hold repair may use the kit's delay cells, and their
  setup repair aims at +25 ps (was +10). The crosstalk stage credits a path
  from a register to itself at its clock pin, where the stage's credit had
  parted from the timer's by 0.52 ps on the derivative.

How the builds went
-------------------

The first layouts on 7b79a83 (grades without lag buffers cut, margin 10 ps)
gave these judged figures. The derivative's setup under the bound fell to
-2.6 ps, so the margin was raised. A trial of the derivative without the
delay cells read -83.3 / -17.7 / -12.4 ps.

.. list-table:: Judged bound, func, setup SS / hold FF / hold SS in ps
   :header-rows: 1

   * - layout
     - margin 10 ps
     - margin 25 ps (release build)
   * - 900 MHz grade
     - -0.7 / -3.9 / +6.2
     - -8.6 / -4.3 / +3.3
   * - DDR5-8000 grade, five lag buffers
     - -22.5 / -2.9 / +3.8
     - -11.8 / +3.1 / +11.6
   * - compact derivative
     - -2.6 / -8.0 / +11.5
     - +3.1 / -3.9 / +7.0

The release builds ran in a fresh clone with an empty build folder for the
three current builds; the rebuilt earlier releases (1.1, 1.2, 2.0, 3.0,
3.1) were moved in from the previous release build. On commit 32faa26 the
DDR5-8000 grade's own clock report failed: the lagged write table's clock
pin came 357.5 ps after the clk port at SS, over the 350 ps limit, although
its sign-off passed (29 passed). With four lag buffers (commit e819d02) its
last clock sink is at 330.5 ps and its own checks pass.

The four-buffer layout was signed off later on the same build folder, from
a fresh clone of commit ffc261e, whose inputs for the grade are those of
e819d02 (``make GRADE=8000 finish`` found every stage done). A first run
with ``--record`` was cut off after its mutants check when the machine
stopped, and was run again from the start. ``make GRADE=8000 ir-compare``
and ``make GRADE=8000 release-figures`` followed on that build, then the
release run.

Figures
-------

Sign-off slacks in ps, from the whole runs with ``--record``; the release
before each in parentheses.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (1.3)
     - release 2.2 (2.1)
     - release 3.4 (3.3)
   * - setup at SS, func
     - +57.3 (+62.1)
     - +62.3 (+69.8)
     - +78.1 (+88.8)
   * - hold at FF and SS
     - +12.2 and +29.9 (+14.4, +34.9)
     - +9.7 and +25.9 (+13.3, +33.6)
     - +9.1 and +24.1 (+12.9, +32.2)
   * - clock pin slew at TT, port register skew
     - 56.4 ps, 28.6 ps (44.7, 26.9)
     - 52.6 ps, 15.9 ps (46.7, 15.4)
     - 46.1 ps, 25.9 ps (43.7, 21.9)
   * - last clock sink at SS, and at flops
     - 329.1 ps, 297.0 ps
     - 330.5 ps, 302.5 ps
     - 341.3 ps, 296.0 ps
   * - power, static drop VDD and VSS
     - 131.1 mW, 1.32% and 1.23%
     - 140.5 mW, 1.42% and 1.32%
     - 131.4 mW, 1.24% and 1.66%
   * - cells placed, cell area
     - 75,190, 11,310.7 um^2
     - 74,076, 11,202.7 um^2
     - 73,163, 11,184 um^2
   * - hold buffers
     - 12,381, 7.88% (4,443, 3.47%)
     - 10,310, 6.41% (3,362, 2.65%)
     - 10,740, 7.08% (11,647, 8.48%)
   * - trial top
     - 0 markers, 0 open nets
     - 0 markers, 0 open nets
     - 0 markers, 0 open nets

Analyses
--------

``make xtalk`` and ``make dynamic-ir`` on each build. Setup at SS and hold
at FF and SS in ps.

.. list-table::
   :header-rows: 1

   * - analysis
     - release 1.4 (1.3)
     - release 2.2 (2.1)
     - release 3.4 (3.3)
   * - crosstalk, judged, func
     - -8.6 / -4.3 / +3.3 (-94.0 / -25.2 / -20.3)
     - -21.0 / -7.6 / -2.3 (-75.1 / -18.8 / -17.0)
     - +3.1 / -3.9 / +7.0 (+12.2 / -22.4 / -15.4)
   * - crosstalk, judged, shift
     - hold -6.2 / +8.4 (-29.5 / -19.0)
     - hold -8.8 / +4.0 (-20.8 / -8.9)
     - hold -5.9 / +6.8 (-23.8 / -10.6)
   * - ends under the judged bound, func and shift
     - 1 setup, 7 hold; 11 hold
     - 5 setup, 10 hold; 15 hold
     - 6 hold; 7 hold
   * - dynamic drop, d + r (budget 70 mV)
     - 63.6 mV, 0 cells over (74.4)
     - 56.1 mV, 0 cells over (71.3)
     - 61.9 mV, 0 cells over (61.5)

Every figure of the issue's list is back to or past the release that 1.3,
2.1 and 3.3 replaced (1.2, 2.0 and 3.2). The derivative's setup under the
bound (+3.1 ps) is below release 3.3's +12.2 ps and above release 3.2's
+2.5 ps, and its dynamic drop is 0.4 mV above release 3.3's: the delay
cells pad far more hold ends within the 9.5% budget, and the setup repair
then leaves less in hand on the media request's output cones.

The verdict lines::

    SIGNOFF PASS host_layer: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS host_layer_8000: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS host_layer_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS host_layer: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS host_layer_8000: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS host_layer_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults

The last three are release runs with the record at 23 of 23. The
DDR5-8000 grade's run with ``--record`` took 34 min and its release run
33 min at ``-j 8``. ``make signoff`` exited 0 on the 900 MHz grade. On the derivative the parts of
``make signoff`` ran one after another; all passed but the crosstalk stage,
which fails hold under the bound. CI (``bash .ci/run`` with an empty
``HOME``) passed 13 of 13 steps in 15.0 min in a fresh clone of commit
e819d02, and in 15.8 min in a fresh clone of commit 2b127b0, which holds
release 2.2's sign-off figures.

Not run or not met
------------------

- Release 2.2 was not run through one ``make GRADE=8000 signoff``: its
  layout, its own checks, the checks against release 1.2, the trial top
  and the sign-off runs were run as parts on one build. A release run that
  also wrote the record had been refused by sign-off ("write it in a run
  of your own"), so the two ran apart.
- The judged crosstalk bound still fails by a few ps on every build.
- The dynamic solver's steady state reads +20.7% (1.4) and +20.6% (2.2)
  above the estimate's solver on VDD, past the comparison's 20%.
- The hold delay cells of the crosstalk rounds stand on many input paths,
  so the views' input setup arcs grew by up to 221 ps at SS against release
  1.2 (1.3: up to +40 ps). Every port keeps its budget in sign-off.
