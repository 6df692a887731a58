First synthesis and the tag count
=================================

The first synthesis of the full design (all 22 macros, every unit) set the
outline and the choice of ``READ_TAGS``. Both runs below use the same RTL
(the working tree just after commit debafee), the flow's synthesis script
at SS with RVT, LVT and SLVT, and the functional constraints at 1.111 ns.

.. list-table::
   :header-rows: 1

   * - figure
     - ``READ_TAGS`` = 128
     - ``READ_TAGS`` = 64
   * - standard cells
     - 59,129
     - 56,257
   * - standard-cell area
     - 8,651 um^2
     - 8,277 um^2
   * - flops
     - 15,838
     - 15,198
   * - SLVT share of cells
     - 2.5%
     - 3.7%

Halving the tags saves only 2,900 cells (5%), because most of the logic sits
in the 320-bit datapaths, the request order queues and the SRAM input
registers, which do not scale with the tag count. At 64 tags the read path
holds full rate only to a media latency of 127 cycles, so the specification's
read rate at a latency of 255 (one burst every 2 cycles) would be lost.
``READ_TAGS`` therefore stays at 128.

The planned size of about 50,000 cells is corrected to the measured one:
59,000 cells from synthesis and about 69,000 placed after scan, the clock
tree and repair (runs of the flow, table of runs). The locked ceiling of
100,000 cells with its allowance of 1.5 is far from either figure. Nothing
was added or removed to move the count.

The 64-tag run was made in a scratch folder with the parameter set on the
synthesis command and is not part of the flow.
