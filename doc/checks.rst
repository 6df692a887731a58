Scan and reset checks of host_layer
===================================

host_layer has eight scan chains that are stitched in the layout, seven on
``clk`` and one on ``reg_clk``, and two reset domains that start from an
unknown state. Sign-off does not trace the chains, and the functional
testbench starts every run from a reset, so two short simulations of our own
cover these points. The scan flush runs on the laid-out netlist, and the reset
check runs in four states on the RTL and on the routed netlist.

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
   * - ``make reset-x-final``
     - the reset check on ``RESET_FINAL_NETLIST`` (default
       ``build/host_layer/final/host_layer.v``), with idle data inputs at zero
       and unknown
   * - ``make test-reset-x-final-refuses``
     - the reset check on two broken copies of the routed netlist, each of
       which must fail

The targets never rebuild a layout stage. They read the netlist and the chain
list where the flow left them and write only to the folders ``scan_sim``,
``reset_sim`` and ``reset_final`` of the build folder (``build/host_layer``
for the 900 MHz grade), so the grades and the derivative can run them side by
side. Each netlist target copies the
netlist into its own folder before it starts, because the flow may rewrite
the original while the simulation runs. ``SIM_SEED`` sets the seed
(default 1). For the routed netlist the scan flush is called as
``make scan-flush SCAN_NETLIST=build/host_layer/final/host_layer.v``.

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

On the final netlist of release 1.2 (record *Release 1.2*) chain 0 holds
2,251 flops with the spare flop that the revision put to use, and inverts.
Chains 1 to 6 hold 2,250 flops each and do not invert, and chain 7 holds 80.
Every chain compared without a mismatch (51,900 ns simulated).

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
high. ``scan_en`` and ``scan_mode`` are held low and ``scan_in`` is zero
throughout. The data inputs are zero in one run and unknown in the other,
since the interface does not define them while idle. The testbench reads
nothing but the ports of ``host_layer``, so it runs unchanged on the RTL and
on the netlist.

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

``make reset-x`` passes on the current RTL:

.. list-table::
   :header-rows: 1

   * - seed
     - idle data
     - checks
     - result
   * - 1
     - zero, unknown
     - 5,069 each
     - passed
   * - 2
     - zero, unknown
     - 5,104 each
     - passed
   * - 3
     - zero, unknown
     - 5,093 each
     - passed

No data output was unknown at any sample. Each run takes about half a second,
and the target 1.0 s for both.

The first full RTL failed on ``media_req_write`` at every sample after reset
(422 of 422 at seed 1). While the output stage of ``media_request`` holds
nothing, its register ``out_item`` loads ``push_item`` at every edge, and the
write bit came from a header queue word without reset. The idle stage now
offers an all-zero item, so the bit is known from the first edge after reset.

Bad inputs
~~~~~~~~~~

Each copy is the RTL with one edit by ``sed`` under the build folder's ``reset_sim``. The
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

``make test-reset-x-refuses`` takes 1.0 s.

Routed netlist
~~~~~~~~~~~~~~

``make reset-x-final`` runs the same testbench on a copy of the routed netlist
in ``build/reset_final``. The netlist holds 15,830 scan flops, the six flops of
the three reset synchronizers, 35 clock gates and the 22 macros. As in the
scan flush, every cell is named RVT, and the cell models run without their
specify blocks, with zero delay and from an unknown state. The clock gates
run as the kit's model, whose latch is open while the clock is low, so an
unknown enable gives an unknown gated clock. The macros run as the
behavioural models in ``models/``.

The pass rule is the one of the RTL run, with one exception. In the netlist
each ``scan_out`` is driven by the last flop of its chain, and the interface
leaves it undefined in functional mode (Interface of host_layer, section
"Scan"). With ``+stitched=1`` the testbench fails only a floating
``scan_out`` bit and notes unknown ones like a data output.

At the end of each run a census module writes the value of every flop under
its instance name. Synthesis keeps the RTL register in that name (bit 5 of
``hold_data`` in ``read_buffer`` is
``u_read_buffer.hold_data[5]$_DFF_P_``), so the target runs the RTL again
with the same seed and reads the same registers there.
``tests/reset/flop_census.py`` lists, grouped by register, the flops that
are unknown in one run and known in the other. The census is printed for
reading and does not change the result.

Results on ``build/host_layer/final/host_layer.v``:

.. list-table::
   :header-rows: 1

   * - seed
     - idle data
     - checks
     - result
     - ``scan_out`` unknown
   * - 1
     - zero, unknown
     - 5,069 each
     - passed
     - 422 of 422 samples
   * - 2
     - zero, unknown
     - 5,104 each
     - passed
     - 427 of 427 samples
   * - 3
     - zero, unknown
     - 5,093 each
     - passed
     - 426 of 426 samples
   * - 4
     - zero, unknown
     - 5,104 each
     - passed
     - 427 of 427 samples
   * - 5
     - zero, unknown
     - 5,110 each
     - passed
     - 428 of 428 samples

As on the RTL, every checked output was known and at its reset value at
every sample. The handshake outputs fell within 10 ps of ``rst_n`` and the
register outputs within 10 ps of ``reg_rst_n``, and no data output was
unknown. The target takes 10 s, most of it for copying and renaming the
netlist and writing the two census modules.

The census was the same at every seed:

.. list-table::
   :header-rows: 1

   * - idle data
     - flops unknown at the end, netlist
     - RTL
     - netlist only
     - RTL only
   * - zero
     - 12,077
     - 10,121
     - 1,963
     - 7
   * - unknown
     - 12,849
     - 12,822
     - 34
     - 7

Findings
~~~~~~~~

Every unknown that the netlist run shows and the RTL run does not is listed
here. None of them is a miss.

.. list-table::
   :header-rows: 1

   * - unknown in the netlist only
     - run
     - cause
   * - ``scan_out[0]``, ``scan_out[6]`` and ``scan_out[7]``, at every
       ``clk`` sample after reset
     - both runs, seeds 1 to 5
     - scan stitching, allowed by the interface
   * - 1,963 flops at the end of the run, all of them clocked through a
       clock gate
     - idle data zero
     - clock gate behaviour, the RTL is optimistic
   * - 34 flops, bits 47 to 63 of ``data_q`` in the input registers of the
       read tag table and of the write table
     - both runs
     - clock gate behaviour, the RTL is optimistic

Chains 0, 6 and 7 end at flops without reset
(``u_media_request.g_slot[0].item[359]``,
``u_write_receive.slot_data[73][4]`` and ``u_register_port.hold_wdata[2]``),
which reach ``scan_out`` through buffers and inverters only. They are never
written during the run, so the outputs stay unknown. The other five chains
end at flops that are reset or that load known idle data, and their outputs
were 1. In the RTL ``scan_out`` is tied low.

The 1,963 flops are the data registers behind clock gates: ``hold_data`` and
``hold_bank`` in ``read_buffer``, ``skid_data``, ``skid_tag`` and
``skid_poison`` in ``media_response``, and ``data_q`` of the 20 SRAM wrappers
and of the two tables. Before the first reset the gate enables are unknown,
so each gated clock goes from 0 to X and back while ``clk`` runs. The RTL
treats the rise to X as a rising edge and loads the idle data, which is zero.
The kit's flop keeps an unknown value unless D equals the stored value. After
reset every enable is low and none of these registers is clocked again in the
run. In silicon they hold their power-up values until written, so the netlist
run is the accurate one. Each of them is read only with its own valid, and no
output showed an unknown. A probe on bit 5 of ``hold_data`` showed the RTL
register known from the gated edge at 2.2 ns on, and the netlist flop unknown
to the end.

With unknown idle data the RTL loads unknowns at those edges as well, and only
the top 17 bits of each table's ``data_q`` remain. Their D inputs are tied in
the netlist, because those bits of the written word are constant, so the RTL
loads the constant even from unknown data.

Seven flops go the other way, known in the netlist and unknown in the RTL
(``read_poison[5:1]``, ``retire_poison`` and ``retire_sent`` in
``write_table``). The RTL reads ``poison`` and ``sent`` at an entry number
that has no reset, and an unknown index gives X. The gates select among bits
that are all reset to 0 and give 0.

Bad inputs on the netlist
~~~~~~~~~~~~~~~~~~~~~~~~~

``tests/reset/break_reset.py`` writes each broken copy from the copied
netlist. The target fails unless the check fails on the named output.

.. list-table::
   :header-rows: 1

   * - copy
     - fault
     - result
   * - ``tied``
     - RESETN of ``u_reg_reset_sync.stage2`` tied high
     - ``reg_ack``, ``reg_error``, ``reg_rdata`` and ``reg_irq`` unknown
       10 ps after ``reg_rst_n`` asserts
   * - ``plain``
     - ``u_port_reset_sync.stage2`` replaced by a ``DFFHQNx1`` without reset
     - ``phy_resp_valid``, ``phy_rddata_valid``, ``media_req_valid`` and
       ``media_rsp_ready`` unknown, and ``phy_ready`` high, 10 ps after
       ``rst_n`` asserts

Each fault fails one sample per output only. The first stage of the
synchronizer still clears at once, and the broken stage follows it at the
next clock edge. ``make test-reset-x-final-refuses`` takes 9.5 s.

What the reset check leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Timing. The netlist runs with zero delay, so the recovery and removal of
  the resets and the asynchronous output gates rest on static timing.
- Unknowns that the RTL hides inside the design. An ``if`` on an unknown
  condition takes the else branch, and a rise to X counts as a clock edge,
  so a register can look known in the RTL where the gates would not be. The
  netlist run covers this at the ports, and the census covers every flop, but
  only at the end of the run.
- Traffic. No command, write or register access is made, so unknowns that only
  a used path reaches (such as unwritten SRAM words) are not seen. The
  functional testbench covers resets during traffic.
- One reset order. ``reg_rst_n`` is always released first, and neither reset
  is applied alone. ``scan_mode`` and ``scan_en`` stay low and ``scan_in``
  at zero, so neither the scan paths nor the reset bypass are exercised.
