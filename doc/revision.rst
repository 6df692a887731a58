Metal revision of host_layer
============================

Release 1.2 changes the register file of the release 1.1 layout in metal
alone, on the spare cells that release 1.1 placed for such a change. No cell
is added, removed or moved, fill and decap included, and the M8 and M9 grid
is not touched. The RTL change is in *Interface of host_layer*, section
"Register port":

- CONTROL[1] is the uncorrectable-error interrupt enable, read and write,
  reset 0.
- ``reg_irq`` is also high while CONTROL[1] is set and UNCORRECTED is not
  zero.
- ID[31:24] reads 2.

Release 1.3 lays the 900 MHz grade out afresh on the current RTL, so this
revision is no longer part of the build. Its rules stand in
``flow/metal_revision.mk`` beside the patch scripts, and they run at commit
9c3e24f, which ``make release-1.2`` builds again with the revision's own
``make patch``.

Logic
-----

The patch rebuilds the new next-state functions from nets of the release
1.1 netlist. The names are those of the release 1.1 netlist (build of
commit ed287c0). Flops have only QN, so ``qn[i]`` below is the QN net of
``uncorrected_count[i]``.

.. list-table::
   :header-rows: 1

   * - net in release 1.1
     - function
   * - ``_018487_``
     - the address is CONTROL (0x004), aligned
   * - ``_018488_``
     - its inverse
   * - ``_018480_``
     - a write access is under way
   * - ``_018479_``
     - its inverse
   * - ``_012566_``
     - QN of ``hold_wdata[1]``, the inverse of write data bit 1
   * - ``net1325``
     - the ``clk`` domain reset, asserted high (a copy in the reset tree)
   * - ``net1411``
     - the ``clk`` domain reset, asserted low (the copy beside the one that
       gates the CONTROL[0] and interrupt flops)
   * - ``_039845_``
     - the interrupt flop's old next state (log term, reset included)
   * - ``_045001_``
     - the inverse of read data bit 1 before the read gating
   * - ``_039728_``
     - the inverse of "a read access that hits the map"
   * - ``_039730_``
     - ID bit 24 read data, gated (the next state of ``rdata[24]``)
   * - ``net2``
     - tie-low of ``rdata[25]``
   * - ``_028337_``
     - ``uncorrected_count[15]``, true (an inverter output in release 1.1)

The new terms:

- The enable flop takes a spare scan flop. Its next state is
  ``reset & ((u & !sel) | (wd1 & sel))`` with ``sel`` the write of CONTROL,
  ``sel = NOR2(_018479_, _018488_)`` and ``!sel = NAND2(_018480_, _018487_)``.
  ``mux = AOI22(QN, !sel, !wd1, sel)`` gives the held or written value, and
  ``D = NOR2(reset asserted, INV(mux))``.
- UNCORRECTED is zero when all sixteen QN nets are high:
  ``g = NOR2(NAND2(qn, qn), NAND2(qn, qn))`` for each group of four bits,
  then ``z = NOR2(NAND2(g0, g1), NAND2(g2, g3))``. Bit 15 enters through a
  spare inverter on its true net, because its QN net runs on M5.
- The interrupt flop's next state becomes
  ``INV(AOI22(old, old, reset, X))`` with ``X = NOR2(QN of the enable, z)``,
  which is ``old | (reset & enable & UNCORRECTED != 0)``.
- Read data bit 1 becomes ``NOR2(_039728_, x1)`` on the existing NOR2, with
  ``x1 = INV(OAI22(_045001_, _045001_, _018488_, QN of the enable))``, which
  adds ``hit_control & enable`` to the old bit.
- ID version 2 swaps the D inputs of ``rdata[24]`` and ``rdata[25]``. No
  spare is needed.

AOI22 and OAI22 cells with paired inputs serve as NOR2 and NAND2 where the
clusters run short of those.

Spares used
-----------

The patch takes 27 spare cells from three clusters, one scan flop among them.
The register file cluster and grid cluster 1_0, about 15 um east of the
counter flops, take the zero detect and the enable with its next state.
Grid cluster 0_0 is the nearest to the interrupt flop and takes the
interrupt's next state, the read data term and the last counter group. The
counter bits are split into groups of four by their place. Some tapped nets
grow long branches this way (the write data bit from 2 to about 53 um), on
paths that had over 300 ps of slack in release 1.1 (see Timing).

.. list-table::
   :header-rows: 1

   * - cluster
     - cells
     - use
   * - ``spare_register_file``
     - SDFHx1 0, NAND2 0 to 2, NOR2 0 and 1, AOI22 0 and 1, INVx2 0,
       OAI22 0
     - the enable flop and its next state, counter group 2 (bits 9, 1, 7,
       10), the NAND of groups 2 and 3
   * - ``spare_grid_1_0``
     - NAND2 0 to 2, OAI22 0 and 1, NOR2 0 and 1, AOI22 0 and 1, INVx2 0
     - counter groups 0 (bits 0, 13, 15, 14) and 1 (bits 11, 8, 6, 12), the
       NAND of groups 0 and 1, ``z`` and ``X``
   * - ``spare_grid_0_0``
     - NAND2 0 and 1, NOR2 0, AOI22 0, OAI22 0, INVx2 0 and 1
     - counter group 3 (bits 3, 4, 2, 5), the interrupt next state, read
       data bit 1

Every input of an unused spare stays on its cluster's tie-low cell.

Scan and clock
--------------

The enable flop joins chain 0 between ``log_entry[3][18]`` and
``log_entry[4][13]``, 0.9 um from it, with the scan enable of its successor
(``net889``). Its clock comes from ``clknet_leaf_50_clk``, whose nearest
sink is 1.7 um away and whose wiring runs on M4 and below. Both chain
neighbours are on ``clknet_leaf_51_clk``, so the two new shift links cross
leaves, as other links do. The flow times them with scan enable live, and
they keep the hold margin (see Timing). Chain 0 now inverts once more, so
tester patterns made for release 1.1 must be made again for chain 0.

Routing
-------

Only the nets that the patch changes are routed. A new net, or one that
loses a pin, is routed again in full (35 nets). A net that only gains pins
keeps its wiring, and a branch is routed from its driver to the new pins
(25 nets: fifteen counter bits and the true net of bit 15, the decode,
write data, reset, scan enable and clock nets). Every other net is held.

In a scratch session read from the patched DEF, each held net's wiring is
made special, so that the router can neither move nor rip it up. The old
wiring of each branched net becomes routing obstructions, which the other
nets keep clear of, except on its driver's pin, and the net keeps only its
driver and its new pins. The changed nets and branches are routed on M2 to
M4 alone, in two router calls, and their wiring is spliced into the patched
DEF, a branch beside its net's old wiring. The session's own markers are
not judged: the held metal against the obstructions gives spacing markers
that the merged layout does not have. ``flow/patch_merge.tcl`` checks the
rules on the merged layout over the area of the changed nets and fails on
any marker.

The nets that are routed again were chosen so that none of them runs above
M4 in release 1.1. The clock leaf, the scan enable and the reset copy were
taken where their nets run on M4 and below, and counter bit 15, whose QN net
runs on M5, enters through an inverter on its true net. The patch therefore
changes M1 (only where old wiring of a rerouted net is removed), M2 to M4 and
the vias V1 to V3, and leaves M5 to M9 and V4 to V9 as they were.

Timing
------

``make patch`` times every path through a patched cell, with extracted
wires, and fails unless each keeps the flow's margins: 40 ps of setup at SS
and 15 ps of hold at FF. The worst of them in the release 1.2 build:

.. list-table::
   :header-rows: 1

   * - check
     - path
     - slack
   * - setup at SS
     - ``log_read[2]`` to ``rdata[1]`` through the read data term
     - +259.0 ps
   * - hold at FF
     - ``rdata[26]`` to ``rdata[25]`` on the scan link (``rdata[25]`` takes
       the ID bit)
     - +21.1 ps

The block's worst paths are those of release 1.1 (setup +58.9 ps at SS,
hold +15.1 ps at FF in the flow), on paths that the patch does not touch.

Checks
------

Sign-off's frozen check compares the revised layout with the release 1.1
database: the same cells in the same places, fill included (base_layers),
pins, pin order, outline, ports, and the wires, vias and fill of M5 to M9.
Equivalence compares the final netlist with the new RTL synthesized. The
project's own checks run on the revised layout as on any other.
