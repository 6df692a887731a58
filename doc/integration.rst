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
