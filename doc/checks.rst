Scan and reset checks of host_layer
===================================

host_layer has eight scan chains that are stitched in the layout, seven on
``clk`` and one on ``reg_clk``, and two reset domains that start from an
unknown state. Sign-off does not trace the chains, and the functional
testbench starts every run from a reset, so two short simulations of our own
cover these points. The scan flush runs on the laid-out netlist, and the reset
check runs on the RTL in four states.

.. list-table::
   :header-rows: 1

   * - target
     - runs
   * - ``make scan-flush``
     - flush of every chain of ``SCAN_NETLIST`` (default
       ``build/host_layer/place.v``) against ``SCAN_CHAINS`` (default
       ``build/host_layer/scan_chains.txt``)
   * - ``make test-scan-flush-refuses``
     - the flush on three broken copies of the netlist, each of which must fail
   * - ``make reset-x``
     - the reset check on the RTL, with idle data inputs at zero and unknown
   * - ``make test-reset-x-refuses``
     - the reset check on two broken copies of the RTL, each of which must fail

The targets never rebuild a layout stage. They read the netlist and the chain
list where the flow left them and write only to ``build/scan_sim`` and
``build/reset_sim``. ``SIM_SEED`` sets the seed (default 1). For the routed
netlist the call is ``make scan-flush SCAN_NETLIST=build/host_layer/final/host_layer.v``.

Scan flush
----------

The testbench (``tests/scan/scan_flush_tb.sv``) holds ``scan_mode`` and
``scan_en`` high and every functional input idle, with both resets released.
It pulses ``clk`` at 10 ns for chains 0 to 6, and afterwards ``reg_clk`` for
chain 7. Only one clock runs at a time, so a flop of the other domain inside a
chain would stall it and show up as a mismatch.

Every chain gets a pattern of its own, 256 bits longer than the longest chain
of its clock:

- runs of 1 to 21 equal bits, so that any offset in the length shows
- 64 bits with a single one, at a different place in each chain
- a pseudo-random tail from a 16-bit LFSR, seeded from the chain number and
  the simulation seed

The bit driven into ``scan_in[i]`` before edge n must appear on
``scan_out[i]`` after edge n + L - 1, where L is the chain length from the
chain list. Every bit is compared with ``!==``, so an unknown or floating
output fails. Zeros follow the pattern until the last bit is out.

The expected polarity is worked out before the run by
``tests/scan/chain_table.py``. A stage inverts when its flop drives only QN,
which holds for every ``SDFH`` in this kit. Inverters that repair may have put
on a scan path also count. They are found by walking back from every SI pin
and every ``scan_out`` through buffers and inverters. The script also stops the
run if a scan flop of the netlist is missing from the list, or listed twice.

The SRAMs and tables run as the behavioural models in ``models/``. Their
contents do not matter here, but a monitor is bound to every macro and counts
each clock edge at which a chip, read or write enable is high during shift.

The kit ships Verilog models of the RVT cells only. The L and SL flavours have
the same function, so the copy that is simulated names every cell RVT. The
cell models run without their specify blocks, with zero delay and from an
unknown state.

Results
~~~~~~~

Placed netlist of the first full RTL (``build/host_layer/place.v``,
15,501 scan flops), ``make scan-flush`` with seed 1:

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops
     - polarity
     - bits compared
     - mismatches
   * - 0 to 6 (each)
     - ``clk``
     - 2,203
     - inverting
     - 2,468
     - 0
   * - 7
     - ``reg_clk``
     - 80
     - non-inverting
     - 345
     - 0

None of the 24 enables of the 22 macros was high at a shift edge. The run
covers 50,940 ns of simulated time and takes 3.3 s of wall time, including the
netlist copy, the chain table and compilation, or 6 s while a layout stage runs
beside it. Seeds 2 and 3, which change the tail, passed as well.

The flow was then run again, and its chain list was rewritten before its
``place.v``. The target refuses such a pair, because a chain list newer than
the netlist may not match it. We wrote a netlist from the new ``place.odb``
into ``build/scan_sim`` and ran both scan targets on it with the new chain
list. The chains were stitched in a different order, and the results were the
same as in the tables here.

We also ran it on a netlist written from the clock tree checkpoint
(``build/host_layer/cts.odb``) while the tree stage was still being worked on.
That netlist holds the clock buffers and 6,181 tap cells, and it passed in
4.1 s. The routed netlist did not exist yet and has not been flushed.

Bad inputs
~~~~~~~~~~

``tests/scan/break_scan.py`` writes each broken copy from the netlist under
test. The target fails unless the flush fails on exactly the broken item.

.. list-table::
   :header-rows: 1

   * - copy
     - fault
     - result
   * - ``disconnected``
     - SI of the first flop of chain 3 tied low
     - chain 3 fails, 1,168 of 2,468 bits wrong
   * - ``bypassed``
     - flop 1,000 of chain 5 fed from the SI net of flop 999, so the chain is
       one flop short
     - chain 5 fails, 1,419 of 2,468 bits wrong
   * - ``enabled``
     - chip enable of ``u_read_buffer.u_bank0_lane0.u_ram`` tied high
     - enable high at 4,670 shift edges, every chain passes

``make test-scan-flush-refuses`` takes 11.5 s, or 27 s beside a layout stage.

What the flush leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

- Timing. The run has zero delay, so shift hold and setup rest on the shift
  mode in static timing.
- The order of flops inside a chain. Two flops of one chain that trade places
  still shift the same stream, so only the layout checks see the order.
- Capture. ``scan_en`` never falls, so the functional paths in test mode, the
  reset bypass of the synchronizers and the six unscanned synchronizer flops
  are not exercised.
- A scan path through any cell other than a buffer or an inverter is not
  counted for polarity. Such a path makes the flush fail, never pass.
- Both clocks running together, as a tester may pulse them.

Reset from an unknown state
---------------------------

The testbench (``tests/reset/reset_x_tb.sv``) runs the RTL from the Makefile's
list with the macro models, in four states, from an unknown state. Both clocks
run at their functional periods (1.111 ns and 10 ns, ``reg_clk`` offset by
3.217 ns). Every valid and request input is low and ``media_req_ready`` is
high. The data inputs are zero in one run and unknown in the other, since the
interface does not define them while idle.

The sequence is:

#. four ``clk`` cycles with both resets released, so that the design has never
   been reset
#. ``rst_n`` asserts between two ``clk`` edges, and ``reg_rst_n`` between two
   ``reg_clk`` edges, at a phase drawn from the seed
#. ``reg_rst_n`` is held for four ``reg_clk`` cycles and released, and
   ``rst_n`` is released at the next ``clk`` edge after it, so ``rst_n`` is
   held for 40 to 60 ns depending on the phases
#. 400 ``clk`` cycles follow with the inputs still idle

.. list-table::
   :header-rows: 1

   * - outputs
     - rule
     - when
   * - ``phy_ready``, ``phy_resp_valid``, ``phy_rddata_valid``,
       ``media_req_valid``, ``media_rsp_ready``
     - low
     - 10 ps after ``rst_n`` asserts, and at every ``clk`` sample until
       ``phy_ready`` rises
   * - ``reg_ack``, ``reg_error``, ``reg_rdata``, ``reg_irq``
     - low
     - 10 ps after ``reg_rst_n`` asserts, and at every ``reg_clk`` sample while
       it is asserted
   * - ``phy_ready``, ``phy_resp_valid``, ``phy_resp``, ``phy_rddata_valid``,
       ``phy_rddata_poison``, ``media_req_valid``, ``media_req_last``,
       ``media_req_write``, ``media_rsp_ready``, ``scan_out``
     - neither X nor Z, and ``phy_ready`` high
     - every ``clk`` sample from 6 edges after the release of ``rst_n``
   * - ``reg_ack``, ``reg_error``, ``reg_irq``
     - neither X nor Z
     - every ``reg_clk`` sample from 4 edges after the release of ``reg_rst_n``

Samples are taken on the falling edge of each clock. The data outputs
(``phy_rddata``, ``phy_rdcrc``, ``media_req_tag``, ``media_req_addr``,
``media_req_poison``, ``media_req_data``, ``reg_rdata``) are only reported
when unknown, because they are defined with their valid.

Results
~~~~~~~

``make reset-x`` fails on the current RTL, on one output:

.. list-table::
   :header-rows: 1

   * - run
     - failing output
     - bad samples
   * - seed 1, data zero
     - ``media_req_write``
     - 422 of 422
   * - seed 1, data unknown
     - ``media_req_write``
     - 422 of 422
   * - seed 2, data zero
     - ``media_req_write``
     - 427 of 427
   * - seed 3, data zero
     - ``media_req_write``
     - 426 of 426

Every other control output was known at every sample, the handshake outputs
fell within 10 ps of ``rst_n``, and the register outputs within 10 ps of
``reg_rst_n``. Of the data outputs, ``media_req_tag``, ``media_req_addr`` and
``media_req_poison`` were unknown at every sample. Each run takes about half a
second, and the target 1.0 s for both.

The cause lies in the output stage of ``media_request``. While it holds
nothing, its register ``out_item`` loads ``push_item`` at every edge. The write
bit of ``push_item`` comes from the header queue word at ``header_read``
(through ``emit_header``), and the four queue words have no reset. They stay
unknown until a request has passed through each of them, so
``media_req_write`` stays unknown while ``media_req_valid`` is low. A probe at
150 ns read ``header_count`` 0, ``out_valid`` 0 and ``head_header[49]``,
``emit_header[2][49]`` and ``out_item[369]`` unknown. In silicon the bit is
only undefined while no request is offered, but the rule above is not met,
and the target stays failing until the RTL is changed.

As a trial, a copy of the RTL under ``build/reset_sim/fix_trial`` with the
write bit of ``push_item`` qualified by ``push`` passed with seeds 1 to 5 and
with unknown idle data (5,069 checks at seed 1). ``rtl/`` was not changed.

Bad inputs
~~~~~~~~~~

Each copy is the RTL with one edit by ``sed`` under ``build/reset_sim``. The
target fails unless the check fails on the edited output.

.. list-table::
   :header-rows: 1

   * - copy
     - edit
     - result
   * - ``no_reset``
     - ``ack_out`` in ``register_port`` loses its reset
     - ``reg_ack`` unknown at all 44 ``reg_clk`` samples after reset
   * - ``no_gate``
     - ``phy_resp_valid`` loses its gate by ``port_reset_n``
     - ``phy_resp_valid`` unknown 10 ps after ``rst_n`` asserts

``make test-reset-x-refuses`` takes 1.0 s. Both copies also carry the
``media_req_write`` fault of the current RTL, which the target ignores.

What the reset check leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The netlist. Only the RTL runs, and the unknown values of RTL and gates
  differ.
- Unknowns that the RTL hides. An ``if`` on an unknown condition takes the
  else branch in simulation, so a register can look known where the gates
  would not be.
- Traffic. No command, write or register access is made, so unknowns that only
  a used path reaches (such as unwritten SRAM words) are not seen. The
  functional testbench covers resets during traffic.
- One reset order. ``reg_rst_n`` is always released first, and neither reset
  is applied alone. ``scan_mode`` stays low.
