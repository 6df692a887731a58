Final pass
==========

The last full pass ran ``make finish`` from synthesis on commit 6a5816e,
which brings the power grid with M5 straps at half the pitch, with edits to
``host_layer``, ``media_request``, ``media_response`` and ``read_tags`` in
the working tree. Synthesis gave 58,027 cells and 15,836 flops, and
placement +79.6 ps of setup at SS.

Changes
-------

Three changes since the pass with scan order and port buffers, each from a
run that showed its cause:

- The global route gets 100 rounds against overflow (record *Global route
  ending early*).
- Hold repair on extracted wires mends only the ends under the 10 ps
  margin. In the pass before, it found 22 such ends and added 828 buffers,
  most of them at ends that met the margin::

    [INFO RSZ-0046] Found 22 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 828 hold buffers.

- The repair ends on an extraction, which drops the router's patches, so a
  last pass of the router always follows, with new seeds while markers
  stay. One trial left three markers at an M4 pin of the write table,
  0.024 um from the table's own VSS strap::

    violation type: Short
        srcs: net:_023045_ net:VSS
        bbox = (20.5680, 62.5920) - (20.6040, 62.6160) on Layer M4

  In this pass the first seed left markers and the second cleared them.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure (routed, extracted)
     - scan order, port buffers (debafee)
     - final pass
   * - setup WNS at SS
     - +43.2 ps
     - +56.3 ps
   * - hold WNS at FF
     - +12.7 ps
     - +10.1 ps
   * - hold buffers
     - 4,496 (3.56% of area)
     - 3,824 (2.96%)
   * - of them added on extracted wires
     - 828
     - 6
   * - standard cells, cell area
     - 71,739, 10,649 um^2
     - 71,110, 10,761 um^2
   * - router markers
     - 0
     - 0

The netlists differ between the two columns, since the RTL moved. On the
same RTL, ``make equivalence-final`` proved the final netlist equivalent to
the RTL, and the scan flush passed on it with the chain list of the new
order (``final/scan_chains.txt``).

Sign-off's quick run on the final DEF::

  PASS  electrical   13 of 13 items passed, 638 s
  PASS  slack        42 of 42 items passed, 644 s
  PASS  clocks       16 of 16 items passed, 2864 s
  figures: period_ns=1.111 setup_slack_ns=0.063726 hold_slack_ns=0.004437

Its clock figures were a mean latency of 241 ps at SS, 51 ps of skew, the
port registers within 21 ps of the mean (limit 30) and 51 ps of clock pin
slew at TT (limit 60). On the first pass it had failed the electrical
group on 44 bare ports and passed the others with 7.0 ps of hold.

Hold at FF is 4.4 ps at sign-off against 10.1 ps in the flow. Mending only
the ends under the margin gave up some of the padding that sign-off had
read as the 7.0 ps of the first pass. The margin has not been raised since,
and the rest of sign-off (placement, routing, decks, equivalence, power)
was not run here.
