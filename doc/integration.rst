Integration notes for host_layer
================================

The controller carries two copies of host_layer, one per DDR5 subchannel.
Each copy is a hard macro with its own GDS, LEF abstract, Liberty timing
views, netlist, SPEF and SDC. The copies share nothing but the supplies.

Clocks
------

- ``clk`` is the subchannel's 900 MHz clock (DDR5-7200 at 1:4). It enters at
  the middle of the south edge. The block's own insertion delay is at most
  350 ps at every flop and SRAM clock pin, and the PHY and the media
  controller must balance their own registers to the same figure, because
  the port budgets (420 ps on ``phy_`` ports, 560 ps on ``media_`` ports)
  count from the mean clock arrival at the block's port registers.
- ``reg_clk`` is 100 MHz and asynchronous to ``clk``. It enters on the west
  edge.
- Scan shift runs both clocks at 100 MHz.

Resets
------

- ``rst_n`` is the subchannel reset. The host's PHY side and the media
  controller's request and response channels must be reset with it. Media
  must not answer, after the reset, a request that it received before it,
  because tags and write entries are reused at once. The block drops and
  logs such responses, but a response that matches a new request cannot be
  told apart.
- ``reg_rst_n`` resets the register port alone. It can be tied to the
  system's register bus reset.
- Both resets assert asynchronously and are released inside the block, so
  they need no timing at the chip level beyond the bound in the SDC.

Obligations of the neighbours
-----------------------------

Host (through the PHY):

- keeps its write, read and flush credits and sends no command without one
- pulls announced bursts without waiting for a fence or a credit first
- confirms each delivered burst once, clean or replay, and discards the
  bursts that a replay cancels
- sends write data in command order, at least 2 cycles after its WRITE, as
  two consecutive beats
- places read and write bursts on the DRAM bus using the fixed SEND latency
  of 6 cycles

Media controller:

- keeps the order of requests to one address
- treats a read tag as free once beat 0 of its response is taken, and
  accepts a new request with that tag while beat 1 is pending
- sends the two beats of a read response as consecutive transfers, with no
  other response between them
- answers a write only once the data is persistent

Physical
--------

- The outline is a 2:1 rectangle. PHY pins are on the south edge, media pins
  on the north edge, and the register port, ``reg_clk`` and scan on the west
  edge. Lane ``j`` of every data bus is over slice ``j`` of the datapath.
- Signals and clocks use M1 to M7. M8 and M9 carry the power mesh, which the
  chip feeds from bumps at a pitch of 40 um or less. The IR-drop limit of 3%
  is shared between the block and the chip grid above it, so the chip must
  keep its own drop to what is left after the block's share.
- Each SRAM draws about 2 mW in the power figures, which rest on abstract
  models and are estimates.

Test
----

Eight scan chains, ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 6 shift on
``clk`` and chain 7 on ``reg_clk``. ``scan_en`` and ``scan_mode`` must be low
in functional mode. The chains invert, because ASAP7's scan flop has only an
inverted output, and the chain lists give the polarity of each cell.

Hand-off views
--------------

``make handoff`` writes every view of the block into
``build/host_layer/handoff/`` from the final database
(``build/host_layer/final/host_layer.odb``), and ``make check-handoff``
checks them. Like the layout stages, the target runs again only when its
scripts, the mode file or the final stage change.

.. list-table::
   :header-rows: 1

   * - file
     - corner
     - made by
   * - ``host_layer.gds``
     - all
     - the finish stage's merge of the routed DEF with the cell layouts,
       copied unchanged (the SRAM and table cells are empty)
   * - ``host_layer.lef``
     - all
     - ``write_abstract_lef -bloat_occupied_layers`` (``flow/handoff.tcl``)
   * - ``host_layer.v``
     - all
     - ``write_verilog`` without taps and fillers, the same file as the
       final netlist that the equivalence check proved
   * - ``host_layer.sdc``
     - all
     - ``write_sdc`` of the functional mode as read on the final layout
   * - ``host_layer_ss.lib``
     - SS, 0.63 V, 100 C
     - ``write_timing_model`` (``flow/handoff_corner.tcl``)
   * - ``host_layer_tt.lib``
     - TT, 0.70 V, 25 C
     - as for SS
   * - ``host_layer_ff.lib``
     - FF, 0.77 V, 0 C
     - as for SS
   * - ``host_layer_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - each
     - ``extract_parasitics`` with the platform's ``rcx_patterns.rules``,
       then ``write_spef``
   * - ``clock_final_ss.rpt``, ``clock_final_ff.rpt`` and their ``.tsv``
     - SS, FF
     - ``flow/clock_report.tcl`` on the final database

Abstract
~~~~~~~~

The LEF is the size of the die (257.688 x 129.06 um) and carries every port
on the edge given under Physical. It blocks M1 to M9 over the whole die, so
the chip routes nothing across the block. The VDD and VSS pins are the full
M9 straps (25 and 26 straps, 1.6 um wide at a 10 um pitch), because the chip
lands its bumps on them. The grid itself brings the supplies out only at
the die edge, so the straps are added to the pins in the session that
writes the abstract, and the database is not changed.

Timing views
~~~~~~~~~~~~

Each corner is written in a session of its own, with only that corner's
libraries in the scene. In a session with SS and FF loaded, the FF view of
the previous layout took the SS minimum period of ``reg_clk`` (807 ps for
410 ps), although its clock-to-output was right.

The views are written from a copy of ``constraints/func.sdc`` without the
``set_driving_cell`` line, made at build time as
``build/host_layer/handoff_views.sdc``, because a model writer can count the
driver of the clock port into every arc. On this layout the writer gave
the same clock-to-output within 0.4 ps either way. ``host_layer.sdc`` keeps
the driving cell, since it is the mode as signed off. The port budgets in it
are resolved to the register at the mean clock arrival
(``-reference_pin``), so the file is only valid with this netlist.

Each session extracts the routed wires, writes the SPEF and times the model
on the file as written. The rules hold one RC model, so the three SPEF files
are the same extraction and differ only in rounding. M8 and M9 carry no
signal, and get the rules' resistance (8.4e-3 and 8.9e-3) only to keep the
extraction from guessing it. The model writer heads every view with the
0.7 V and 25 C of the macro views, so the script replaces them with the
operating point of the corner's standard-cell library.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - clock-to-output, ``clk`` to ``phy_rddata[0]``
     - 336.2 ps
     - 241.8 ps
     - 189.2 ps
   * - clock-to-output, ``clk`` to ``media_req_addr[0]``
     - 355.5 ps
     - 253.8 ps
     - 197.2 ps
   * - clock-to-output, ``clk`` to ``phy_resp_valid`` (longest)
     - 526.1 ps
     - 379.7 ps
     - 298.2 ps
   * - clock-to-output, ``reg_clk`` to ``reg_rdata[0]``
     - 344.0 ps
     - 234.3 ps
     - 174.8 ps
   * - minimum period of ``clk``
     - 1,073.0 ps
     - 753.3 ps
     - 581.6 ps

The clock-to-output figures are the first entry of each table (least clock
slew and load) of the late arc. ``phy_resp_valid`` and the other handshake
outputs are gated by ``rst_n`` behind its synchronizer, so they are the
slowest.

Some ports have no arcs in the views:

- 39 input bits have no load in the netlist (``phy_cmd[63:56]``,
  ``phy_cmd[7:6]``, ``phy_cmd[3]`` and 28 bits of ``reg_wdata``).
- ``scan_en`` and ``scan_mode`` are held low by the mode file.
- ``rst_n`` and ``reg_rst_n`` carry only a setup (recovery) arc, since the
  mode file bounds them by a maximum delay and takes their hold check off.

Clock arrivals
~~~~~~~~~~~~~~

The clock report lists the early and late arrival and the slew at every
flop and macro clock pin (``.tsv``), with the summary in the ``.rpt``.
These are the arrivals that the chip's tree must allow for.

.. list-table::
   :header-rows: 1

   * - pins
     - SS, mean and last
     - FF, mean and last
   * - ``clk`` at 15,754 flops
     - 272.2, 294.6 ps
     - 155.2, 171.8 ps
   * - ``clk`` at 22 macros
     - 208.4, 235.5 ps
     - 117.9, 136.6 ps
   * - ``reg_clk`` at 82 flops
     - 67.5, 68.1 ps
     - 39.1, 39.9 ps
   * - mean at the port registers (``clk``)
     - 252.1 ps
     - 144.2 ps

Check
~~~~~

``make check-handoff`` runs ``scripts/check_handoff.py`` and fails unless
all of the following hold:

- every file above is there and not empty, the GDS and the netlist equal the
  final ones, and the GDS has a GDSII header
- the LEF has every port of the netlist, each on its edge (``phy_``,
  ``clk`` and ``rst_n`` south, ``media_`` north, ``reg_`` and ``scan_``
  west), supply pins with M9 straps across the die, an obstruction on every
  metal that the final DEF uses, and the size of the die
- each Liberty file reads in OpenSTA as one cell ``host_layer`` with every
  port, each timed input that has a load has setup and hold arcs, and each
  timed output has a clock-to-output arc
- every clock-to-output arc is faster at FF than at TT, and at TT than at
  SS, and the minimum period of each clock is smaller at FF than at SS
- each SPEF holds every net with two pins or more
- each clock listing has exactly one row for every flop and macro of the
  netlist, and neither report shows a failure

``make test-check-handoff`` runs the check on a LEF without
``phy_rddata[5]`` and on an FF view replaced by the SS view, and fails
unless both are refused. Both were (``pin phy_rddata[5] is missing from the
LEF`` and ``clock-to-output clk to media_req_addr[0] is 355.5 ps at FF,
253.8 at TT and 355.5 at SS``).

Open points:

- The views are written under the whole mode file apart from the driving
  cell. We have not measured how much of its derates and clock uncertainty
  the arcs carry, so the chip may count them twice.
- In the view sessions the worst hold slack at FF is 7.8 ps, against
  15.1 ps in the flow's final report, which times the inputs behind the
  driving cell and ``scan_en`` as a live input. We have not traced which
  paths differ.
- The model writer leaves out path exceptions that end on a clock
  (``-to``), so the crossings between ``clk`` and ``reg_clk`` are timed in
  the views as ordinary paths. The views can only be tighter for it.
- At FF the timer drops one A to Y arc group of the RVT ``XOR2`` and
  ``XNOR2`` cells when it links them, in the flow as in these views.
- The GDS has empty SRAM and table cells, so the macro layouts must be
  merged at the chip.
