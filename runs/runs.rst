Runs of host_layer
==================

Each row is a run that decided something, from ``build/host_layer`` with
four threads. Setup is the WNS at SS and hold the WNS at FF, both in ps and
from the stage reached (estimates before routing, extracted wires after).
Area is the standard-cell area without fillers. RTL is the commit that the
run synthesized; at 45a1e30 ``rtl/`` was not yet tracked, and "and edits"
marks changes in the working tree. The records hold cause, fix and report
lines.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - setup WNS
     - TNS
     - hold WNS
     - overflow
     - router markers
     - area um^2
     - record
   * - macro pins on the gate's net
     - 45a1e30
     - cts
     - +13.2
     - 0
     - +10.0
     - 
     - 
     - 11,063
     - *Macro clock pins on the tree*
   * - macro pins on own buffers
     - 45a1e30
     - cts
     - +28.9
     - 0
     - +9.7
     - 
     - 
     - 10,637
     - *Macro clock pins on the tree*
   * - first detailed route
     - 45a1e30
     - global route (detailed route stopped)
     - +32.7
     - 0
     - +10.0
     - 0
     - 
     - 10,799
     - *Macro pins off the routing tracks*
   * - first pass
     - debafee
     - finish
     - +35.0
     - 0
     - +11.2
     - 0
     - 0
     - 10,948
     - *Scan order and port buffers*
   * - scan order, port buffers
     - debafee
     - finish
     - +43.2
     - 0
     - +12.7
     - 0
     - 0
     - 10,649
     - *Scan order and port buffers*
   * - global route ending early
     - 091aff0 and edits
     - global route (detailed route refused)
     - +29.3
     - 0
     - +10.0
     - 2
     - 
     - 10,846
     - *Global route ending early*
   * - final pass
     - 6a5816e and edits
     - finish
     - +56.3
     - 0
     - +10.1
     - 0
     - 0
     - 10,761
     - *Final pass*
   * - frozen outline, 15 ps hold margin
     - a48ba97 (scripts edb1d10)
     - finish
     - +38.1
     - 0
     - +15.1
     - 0
     - 0
     - 10,716
     - *First sign-off*
   * - reset bypass and chain end
     - 426201e (scripts 83780cf)
     - finish
     - +15.7
     - 0
     - +15.1
     - 0
     - 0
     - 10,850
     - *First sign-off*
   * - cut-back straps only
     - 426201e (scripts before 9cb64f3)
     - finish
     - +59.2
     - 0
     - +15.1
     - 0
     - 26 first pass, 0 at the end
     - 10,829
     - *Pin columns, ECO stage and setup margin*
   * - pin columns, ECO stage and setup margin
     - 426201e (scripts b1467bf)
     - finish
     - +59.4
     - 0
     - +15.1
     - 0
     - 0
     - 10,828
     - *Pin columns, ECO stage and setup margin*
   * - all port cells held
     - 426201e (scripts fb46a53)
     - finish
     - +60.7
     - 0
     - +15.0
     - 0
     - 0
     - 10,825
     - *Pin columns, ECO stage and setup margin*
   * - release 1.0 (clean build)
     - 426201e (scripts fb46a53)
     - finish
     - +60.7
     - 0
     - +15.0
     - 0
     - 0
     - 10,825
     - *Release 1.0*
   * - pad array, grid, decap and spare cells
     - 426201e (scripts 1a5a218)
     - finish
     - +58.3
     - 0
     - +15.1
     - 0
     - 0
     - 11,031
     - *Release 1.1*
   * - inputs buffered beside far pins
     - 426201e (scripts 270b8d3)
     - finish
     - +58.9
     - 0
     - +15.1
     - 0
     - 0
     - 10,948
     - *Release 1.1*
   * - release 1.1 (clean build)
     - 426201e (scripts a4b6d63)
     - finish
     - +58.9
     - 0
     - +15.1
     - 0
     - 0
     - 10,948
     - *Release 1.1*
   * - release 1.1 under the corrected limits (clean build)
     - 426201e (scripts ed287c0)
     - finish
     - +58.9
     - 0
     - +15.1
     - 0
     - 0
     - 10,948
     - *Release 1.1*
   * - release 1.2, metal revision (clean build)
     - 3423f11 on the layout of 426201e (scripts 9c3e24f)
     - patch
     - +58.9
     - 0
     - +15.1
     - 0
     - 0
     - 10,948
     - *Release 1.2*
   * - compact derivative, attempt 1 (``build/host_layer_compact``)
     - aa4b9f1, RTL of release 1.2
     - finish
     - +60.6
     - 0
     - +15.0
     - 0
     - 0
     - 10,832
     - *Release 3.0*
   * - release 3.1, compact derivative (clean build)
     - 9209b94, RTL of release 1.2
     - finish
     - +69.0
     - 0
     - +14.7
     - 0
     - 0
     - 11,013
     - *Release 3.1*
   * - compact derivative on the port-check RTL, ECO in six rounds
     - 4617914
     - eco (failed: 13 pins over the slew limit)
     - 
     - 
     - 
     - 0
     - 0
     - 
     - *Releases 1.3, 2.1 and 3.3*
   * - the same with the design rules repaired after the rounds
     - 4617914
     - finish (hold buffers 10.32% of cell area, over the target)
     - +64.8
     - 0
     - +13.6
     - 0
     - 0
     - 11,681
     - *Releases 1.3, 2.1 and 3.3*
   * - release 1.3, 900 MHz grade (clean build)
     - 6d0909e
     - finish
     - +54.5
     - 0
     - +15.1
     - 0
     - 0
     - 10,979
     - *Releases 1.3, 2.1 and 3.3*
   * - release 2.1, DDR5-8000 grade (clean build)
     - 6d0909e
     - finish
     - +65.0
     - 0
     - +15.1
     - 0
     - 0
     - 10,905
     - *Releases 1.3, 2.1 and 3.3*
   * - release 3.3, compact derivative (clean build)
     - 5e6038a
     - finish
     - +80.3
     - 0
     - +13.2
     - 0
     - 0
     - 11,503
     - *Releases 1.3, 2.1 and 3.3*

Pictures of the release layout, without the supply grid and fillers:
``host_layer_placed.png`` (placement) and ``host_layer_routed.png`` (routed
block), from ``make pictures`` on the build of the release run.

Sign-off runs
-------------

Whole runs of the sign-off command. The verdict line and the failed checks
are in each record.

.. list-table::
   :header-rows: 1

   * - run
     - layout
     - commit
     - verdict
     - failed checks
     - record
   * - first
     - frozen outline, 15 ps hold margin
     - RTL a48ba97, scripts edb1d10
     - FAIL
     - structure, crossings, power, gate simulation, record
     - *First sign-off*
   * - second (stopped)
     - frozen outline, 15 ps hold margin
     - with the config and bench fixes of the first
     - stopped after 19 passes
     - crossings, IR
     - *First sign-off*
   * - third
     - reset bypass and chain end
     - a83da65
     - FAIL
     - electrical (three ports without a buffer), record (pending row)
     - *Whole sign-off on the reset bypass layout*
   * - fourth, release build
     - release 1.0 (clean build)
     - fb46a53
     - PASS
     - none
     - *Release 1.0*
   * - fifth, without recording
     - pad array, grid, decap and spare cells
     - 1a5a218
     - FAIL
     - power and IR (stopped on the locked macro power of 0.0), record
       (``power_mw`` not measured)
     - *Release 1.1*
   * - sixth, release build
     - release 1.1 (clean build)
     - a4b6d63
     - OPEN; release run FAIL
     - power and IR (stopped on the locked macro power of 0.0, which the
       limits should not have held)
     - *Release 1.1*
   * - seventh, release build
     - release 1.1 under the corrected limits (clean build)
     - ed287c0
     - PASS; release run PASS
     - none
     - *Release 1.1*
   * - eighth, release build
     - release 1.2, metal revision (clean build)
     - 9c3e24f
     - PASS; release run PASS
     - none
     - *Release 1.2*
   * - ninth, release build
     - release 1.2 rebuilt with the revision's equivalence job mended (clean
       build)
     - dc60430
     - PASS; release run PASS
     - none
     - *Release 1.2*, section "Clean rebuild"
   * - timing subset, ``--only``
     - DDR5-8000 grade, attempt 2 (``build/host_layer_8000``)
     - 6f9bbbb
     - PARTIAL, 8 passed
     - none
     - *DDR5-8000 grade of host_layer*
   * - tenth, release build
     - release 2.0, DDR5-8000 grade (clean build)
     - ebb18ef
     - PASS; release run PASS
     - none
     - *Release 2.0*
   * - compact derivative, trial (not recording)
     - attempt 1 (``build/host_layer_compact``)
     - aa4b9f1
     - FAIL, 29 passed
     - record (no row yet, as expected without ``--record``)
     - *Release 3.0*
   * - eleventh, release build
     - release 3.0, compact derivative (clean build)
     - f58a801
     - FAIL, 28 passed
     - frozen (release 1.1's DEF not built)
     - *Release 3.0*
   * - twelfth, release build
     - release 3.0, compact derivative (clean build)
     - 779e325
     - PASS; release run PASS
     - none
     - *Release 3.0*
   * - thirteenth, release build (discarded)
     - release 3.1, compact derivative (clean build in a clone outside the
       project's folder)
     - fa53a6b
     - PASS, 28 passed; lock not applicable
     - none failed; the lock was not found from the clone's place, and a
       picture step started from the working checkout on the same build
       folder rewrote its stages during the run
     - *Release 3.1*
   * - fourteenth, release build
     - release 3.1, compact derivative (clean build)
     - 9209b94
     - PASS; release run PASS
     - ir-compare (own check: the IR estimate 11.6% under sign-off on VSS)
     - *Release 3.1*
   * - fifteenth, release build (stopped)
     - releases 1.3, 2.1 and 3.3 (clean build)
     - ad8b259
     - FAIL on the 900 MHz grade and the compact derivative, 28 passed;
       DDR5-8000 grade stopped
     - gatesim (OCCUPANCY read one free write entry under the model's
       range, random start 3)
     - *Releases 1.3, 2.1 and 3.3*
   * - sixteenth, release builds
     - releases 1.3 and 2.1 (clean build)
     - 6d0909e
     - PASS and PASS; release runs PASS and PASS
     - none
     - *Releases 1.3, 2.1 and 3.3*
   * - seventeenth, release build
     - release 3.3, compact derivative (clean build)
     - 5e6038a
     - PASS; release run PASS
     - none (own checks: the crosstalk stage)
     - *Releases 1.3, 2.1 and 3.3*
   * - eighteenth, release builds
     - releases 1.4 and 3.4 (clean builds); the DDR5-8000 grade's layout with five lag buffers
     - 32faa26
     - PASS, PASS and PASS; release runs PASS and PASS (1.4, 3.4)
     - none (own checks: the crosstalk stage on all three, the DDR5-8000 grade's clock insertion at 357.5 ps)
     - *Releases 1.4, 2.2 and 3.4*
   * - nineteenth, release build
     - release 2.2, DDR5-8000 grade, four lag buffers (the eighteenth's build folder)
     - e819d02
     - PASS; release run PASS
     - none (own checks: the crosstalk stage)
     - *Releases 1.4, 2.2 and 3.4*
