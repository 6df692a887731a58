DDR5-8000 grade of host_layer
=============================

The DDR5-8000 grade is host_layer with ``clk`` at 1000 MHz (1.000 ns,
DDR5-8000 at 1:4). Function, RTL, macros and the abstract are those of
release 1.2, so a chip takes either grade without change. The die, the pins
(shape, edge and order), the ports, the pad array and the M8/M9 grid are
release 1.1's. ``reg_clk`` and scan shift stay at 100 MHz, and every other
limit is the 900 MHz grade's.

The grade is built with ``make GRADE=8000`` in ``build/host_layer_8000``.
It runs every stage of the flow on the current RTL, with three inputs of its
own:

.. list-table::
   :header-rows: 1

   * - input
     - content
   * - ``constraints/func_8000.sdc``
     - the functional constraints with ``clk_period_ps`` set to 1000 ahead
       of them, generated from ``constraints/func.sdc`` (``make grade-sdc``)
   * - ``flow/pins_release_1_1.csv``
     - the 1,613 signal pin shapes of the release 1.1 final DEF, generated
       by ``make pin-table`` from the rebuilt release 1.1
   * - ``flow/settings_8000.tcl``
     - settings that differ from the 900 MHz grade (the pin table)

The floorplan places each pin from the table and reads it back, and stops if
any pin stands elsewhere. ``make check-grade-sdc check-pin-table`` holds both
generated files to their sources.

Plan
----

Starting point
~~~~~~~~~~~~~~

Release 1.2 signs off at 900 MHz with +66.6 ps of setup at SS. The worst
setup path of each class in its layout (path classes of the revision build
of commit 62ad694, SS) and what is left of it once the period loses 111 ps:

.. list-table::
   :header-rows: 1

   * - class
     - worst endpoint at 900 MHz
     - slack at 1.111 ns (ps)
     - same path at 1.000 ns (ps)
   * - register to register
     - ``u_write_receive.partial_crc[27]``
     - 58.9
     - -52.1
   * - input to register
     - ``u_media_request.read_tag[89][5]/SE`` from ``scan_en``
     - 109.0
     - -2.0
   * - register to output
     - ``media_rsp_ready``
     - 161.4
     - 50.4
   * - SRAM to register
     - ``u_media_request.out_item[3]``
     - 649.8
     - 538.8
   * - register to SRAM
     - ``u_write_buffer.u_bank1_lane3.u_ram/wd_in[47]``
     - 691.7
     - 580.7

The causes, read from the path reports:

- Register to register: the link CRC. A CRC-32 over a 64-bit lane is a tree
  of about 20 XOR levels between two flops, and the path runs from a flop
  clocked late in the tree to one clocked early. At 900 MHz it is mapped
  mostly in RVT and LVT, since it met the clock there.
- Input to register: ``scan_en`` as the flow times it, a live input on
  ``clk`` with the PHY budget, so that shift paths get hold repair. Its
  buffer tree reaches all 15,755 flops. Sign-off holds ``scan_en`` low in
  functional mode, so this path is the flow's alone.
- Register to output: ``media_rsp_ready`` is gated by the port reset
  synchronizer, whose output crosses from the middle band to the north pins.
  It loses only the period.
- The SRAM classes keep over 500 ps. The macro views give 218 ps of access
  (239.8 ps under the 1.10 late derate) and 50 ps of setup, 289.8 ps in
  all, and the wire to the ten buffer macros fits easily.

Order of work
~~~~~~~~~~~~~

We take the cheapest means first and go on only if a class still misses:

1. Vt mix. Synthesis and repair may use SLVT anywhere (32% of cells allowed,
   2.6% used at 900 MHz). Synthesis at 1.000 ns maps the CRC trees in faster
   cells by itself, and repair then swaps what is left.
2. Sizing and buffering. Repair keeps its 40 ps setup margin past the
   sign-off uncertainty, as at 900 MHz.
3. Placement. The die and pins are fixed, so only regions or macro moves
   inside the die are open. None is planned.
4. Useful skew within the 80 ps flop skew and 350 ps insertion limits, on
   a path that is set by clock arrival rather than by hold buffers.
5. RTL, only where a report shows a path that the steps above cannot close,
   keeping the 6-cycle SEND latency and passing the locked testbench
   unchanged. None is planned.

Hold at FF rises with more SLVT, so the hold buffer share (under 10% of cell
area) is watched on each attempt. Power rises with the clock by about 11%
in the logic and about 6% in the macros. The IR estimate scales the
workload's cell power with the clock since this grade (it had kept the
900 MHz figure), and sign-off prices both at 1.000 ns.

Attempts
--------

Each attempt runs the whole flow (under three minutes at four threads). The
figures are the flow's own reports at SS and FF after the routed ECO.

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - setup SS (ps)
     - hold FF (ps)
     - SLVT (%)
     - result
   * - 1
     - period 1.000 ns, nothing else
     - 44.6
     - 15.1
     - 5.01
     - pins moved: the flow's pin placer follows the netlist, and sign-off's
       frozen check found 1,548 pins and 1,520 places in the order changed
   * - 2
     - release 1.1 pin shapes from the pin table
     - 84.1
     - 15.1
     - 4.49
     - frozen, slack, clocks, electrical, sdc, constrained and exceptions
       pass in sign-off (run ``g8000_try2``): setup +86.7 ps, hold +13.3 ps

The worst path of each class in attempt 1 and attempt 2, at SS:

.. list-table::
   :header-rows: 1

   * - class
     - attempt 1 (ps)
     - attempt 2 (ps)
     - attempt 2 endpoint
   * - register to register
     - 59.6
     - 91.9
     - ``u_read_return.rdcrc[5]``
   * - input to register
     - 130.7
     - 84.1
     - ``u_media_response.rsp_data[28]``
   * - register to output
     - 44.6
     - 112.5
     - ``media_req_valid``
   * - SRAM to register
     - 500.1
     - 509.1
     - ``u_media_request.out_item[64]``
   * - register to SRAM
     - 572.4
     - 574.4
     - ``u_read_buffer.u_bank1_lane1.u_ram/wd_in[45]``

Attempt 1 shows that the first step of the plan is enough. Synthesis at
1.000 ns used 2.1% SLVT against 1.0% at 1.111 ns, and the flow ended at 5.0%.
The link CRC paths moved from -52 ps (the release 1.2 netlist at 1.000 ns)
to +59.6 ps. In attempt 1 the worst path was ``media_rsp_ready`` at +44.6 ps,
since the pin placer had put that pin far from the port reset synchronizer.

With the pins of release 1.1, attempt 2 meets every class, and no step past
the first was needed. Its worst path is the media response input
(``media_rsp_data`` into ``u_media_response.rsp_data``, +84.1 ps in the
flow, +86.7 ps in sign-off), which carries a port buffer and up to six hold
buffers. The same bus holds the worst hold at FF (+13.3 ps in sign-off), so
its window of setup and hold is about 100 ps. The two 320-bit input buses
carry 2,357 of the 5,140 hold buffers. The register class is the read CRC
(``rdcrc[5]``, 20 XOR levels, +91.9 ps), which loses 14.7 ps to clock skew
once the reconvergence credit is counted. The worst paths of the release
build are in ``runs/grade_8000_paths.rst``.

Release build
-------------

Release 2.0 was built from commit ebb18ef in a fresh clone with an empty
build folder, by ``make GRADE=8000 signoff`` at four threads (41.6 minutes).
Every own check passed, and sign-off ended in::

    SIGNOFF PASS host_layer_8000: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The layout is that of attempt 2, built again: the flow's figures agree to
the last digit.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - equivalence of the final netlist to the RTL
     - equivalent, with the grade's synthesis stages as hints
   * - clock report at SS, FF and TT
     - insertion at most 301.2 ps at SS (SRAMs 237.1 ps), flop skew 54.2 ps
       at SS, clock pin slew 46.2 ps at TT
   * - floorplan and scan rules
     - pass
   * - targets
     - hold buffers 4.02%, SLVT 4.49%, die 257.688 x 129.06 um
   * - four-state reset simulation, RTL and final netlist
     - pass in both data cases (5,069 checks each)
   * - scan flush of all eight chains
     - pass (51,900 ns simulated)
   * - IR estimate
     - VDD 1.42% (9.95 mV), VSS 1.32% (9.25 mV) at 139.5 mW
   * - IR estimate against sign-off, with release 1.1's factors
     - VDD +0.30%, VSS 0.00% against 9.92 and 9.25 mV; tolerance 10%, no
       refit
   * - worst paths by class
     - every class met (table of attempts)
   * - hand-off check
     - pass; model within 1.7 ps of flat timing, port-register arrivals
       within 0.70 ps of the views
   * - generated constraints and pin table, with their refusal tests
     - match their sources; a period of 1010 ps and clk moved one track
       refused
   * - release 1.2 rebuilt from 9c3e24f, and its refusal test
     - 99 figures as recorded; patched hold and TT spread moved by 1 ps
       refused
   * - abstract against release 1.2's, and its refusal test
     - the same size, 1,615 pins and signal pin order; clk moved last
       refused
   * - views against release 1.2's, and its refusal test
     - every pin in the same direction, arcs and arrivals listed in
       *Integration notes for host_layer*, section "DDR5-8000 grade"; an
       output turned into an input refused
   * - trial top on the grade's abstract
     - 0 markers, 0 open nets, 3,226 nets

Sign-off's own figures for the grade: setup +86.7 ps at SS, hold +13.3 ps at
FF (+32.6 ps at SS), clock slew 45.5 ps at TT, flop skew 46.9 ps, port
register skew 23.9 ps, power 139.7 mW, drop 1.42% on VDD (9.92 mV) and 1.32%
on VSS (9.25 mV), both at the read tag table. The frozen check passed all
8 items (ports, pins, pin order, outline, and the M8, M9, V8 and V9 shapes
of release 1.1).

Open
----

- The SRAM and table views are typical only, so the SRAM classes, power and
  IR are estimates, as at 900 MHz.
- The specification's latency limits are in cycles. A media controller or
  host whose latency is fixed in ns has 10% fewer ns at 1000 MHz (a 270 ns
  media read latency is 270 cycles, past the 255 that keep two cycles a
  burst).
- The one-cycle tag and entry allocators keep +151.9 ps and +120.4 ps at
  SS (timed on attempt 2 by the review); neither can take a pipeline stage
  without changing the allocation.
- The media response input bus is set by hold repair (about four hold
  buffers a bit), and about half of its input registers lie south of the
  write buffer row.
- Synchronizer MTBF at 1 GHz is not given.
