First sign-off
==============

Two whole sign-off runs were made on the layout of the run "frozen outline,
15 ps hold margin" (RTL of a48ba97, scripts of edb1d10), both modes and all
corners. The first took 58 minutes at six cores.

First run
---------

The first run failed six checks. Timing, DRC, LVS, routing, equivalence and
the RTL comparison all passed::

   FAIL  structure    5 of 6 items passed
         fail unread_input: 39 unread inputs not listed under [[allow]]
   FAIL  crossings    1 of 2 items passed
         fail unlisted/func: 3853 crossings with no [[crossing]] entry
   ERROR power        the workload test=workload fails on the final netlist:
         cycle 13: scan_out not low with scan_mode low
   FAIL  gatesim      12 of 24 items passed
   ERROR record       runs/signoff.csv has no row for host_layer
   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed

- The unread inputs are the reserved command bits and the register write
  data bits that no field holds. They are listed under ``[[allow]]`` with
  that reason.
- The register port's handshake levels, the interrupt, the held request and
  result words and the two reset inputs had no ``[[crossing]]`` entry. They
  are listed by scheme.
- The bench held ``scan_out`` low in functional mode. In the laid-out
  netlist each ``scan_out`` is driven by the last flop of its chain, so every
  run failed on the final netlist (gate simulation, and with it power and
  IR). The interface note now leaves ``scan_out`` undefined while
  ``scan_mode`` is low, and the bench no longer judges it. The synthesized
  netlist passed every run.

Second run
----------

The second run, with these entries, still failed crossings on two points::

   fail unlisted/func: 2481 crossings with no [[crossing]] entry:
        rst_n (asynchronous) to u_write_table.u_decode.valid2 (clk) ...
   fail synchroniser/u_register_port.req_level: stage 1 of 2
        (u_register_port.u_irq_sync.stage1) must feed one flip-flop of its
        own clock and nothing else, and feeds scan_out[7]

- Synthesis had written the reset synchronizer's scan bypass
  (``scan_mode ? reset_in_n : stage2``) as an OA222 with a redundant
  consensus term, ``(~rst_n | stage2)``. With ``scan_mode`` low the function
  is ``stage2``, but the raw reset still reaches every register through that
  term. The bypass is now ``stage2 | (scan_mode & reset_in_n)``, which is
  the same function because the reset input clears ``stage2`` at once, and
  which leaves no such path.
The second run also failed IR on VDD, once gate simulation of the workload
passed and power could be computed::

   FAIL  ir           1 of 2 items passed
         fail drop/VDD: 3.0836 % (at most 3), 21.6 mV at u_read_tags.u_table.u_ram (8.338, 66.912)

It was stopped after 35 minutes, once its layout had been replaced, with 19
checks passed (slack, power, routing, LVS, equivalence and the RTL
comparison among them) and gate simulation, mutants, DRC, clocks and the
constraint checks not yet reported. The record of its figures was therefore
not written.

- Chain 7 ended on the interrupt synchronizer's first stage. The stitch
  tests a flop's driver for a foreign clock, and a repair buffer had hidden
  it. The stitch now also knows a synchronizer's first stage by its name.
- The read tag table sits at the west edge, about 33 um from the nearest
  VDD bump at a 40 um pitch, and draws its 2 mW on a small footprint. The
  bumps now stand at 30 um per rail, which brings the nearest VDD bump to
  about 25 um. The planned estimate at the floorplan had put the worst VDD
  point there too, at 1.35%, so its assumptions read low against sign-off's
  workload power.

Both fixes need a new layout, which is the run "reset bypass and chain end"
in the table of runs (RTL 426201e, scripts 83780cf). Its global route first
left one M6 gcell row a track short over the tables' pin channel, and M6
now keeps 90% of its tracks for the router there, against 80% on M4 to M7.

The new layout was checked with ``--only`` for the checks that the fixes
touch and those that read the layout (``-D build=build/host_layer_fix``).
Structure, placement, crossings, equivalence, LVS, slack, the RTL
comparison, routing, clocks, gate simulation and DRC passed in one run of
52 minutes at four cores, and power and IR in another. A whole run on it
has not been made yet.

.. list-table::
   :header-rows: 1

   * - figure
     - frozen outline
     - reset bypass and chain end
   * - setup WNS at SS (flow)
     - +38.1 ps
     - +15.7 ps
   * - hold WNS at FF (flow)
     - +15.1 ps
     - +15.1 ps
   * - clk insertion at SS, last flop
     - 295 ps
     - 293 ps
   * - flop skew at SS
     - 54 ps
     - 61 ps
   * - hold buffers
     - 3.0% of cell area
     - 3.8%
   * - crossings
     - fail (2 items)
     - pass (8 of 8)
   * - IR drop on VDD (sign-off)
     - 3.08%, bumps at 40 um
     - 2.36%, bumps at 30 um
   * - workload power (sign-off)
     - not kept
     - 130.3 mW, 105 mW of it in the macros

