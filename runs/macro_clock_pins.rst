Macro clock pins on the tree
============================

The SRAM and table clock pins leave ``clk`` before the tree is built and
join it afterwards, so that the macros are clocked a little ahead of the
registers that drive their inputs. Both runs below start from the same
placement (RTL of commit 45a1e30, ``rtl/`` not yet tracked) and differ only
in where the pins join.

Cause
-----

The first run hung each macro clock pin on the net of the clock gate of its
own input registers. That net is a leaf of the tree, and the two tables lie
about 50 um from their gates, so the leaf grew a long wire with four 25 fF
pins on it::

   81.60  229.45 ^ clkbuf_leaf_8_clk/Y (BUFx12_ASAP7_75t_L)
  175.97  405.42 ^ u_read_tags.u_table.u_ram/rclk (fakeregfile_128x64)

The tables were then clocked last instead of first, and every leaf that
took a buffer macro slowed down with it. Hold into the tables failed by up
to 181 ps, and hold repair put 9,615 buffers on 8,384 ends::

  [INFO RSZ-0046] Found 8384 endpoints with hold violations.
      0 |       0 |       0 |            0 |    +0.0% | -181.500 | -237799.298 | u_read_tags.u_table.u_ram/ren_in
  [INFO RSZ-0032] Inserted 9615 hold buffers.

Fix
---

Each macro gets a ``BUFx12`` of its own, placed at its clock pin and fed from
the net above the one of its gate. The leaf keeps its load, and the macro
sits a gate and a buffer ahead of the registers behind the gate.

.. list-table::
   :header-rows: 1

   * - figure (SS, placement estimates)
     - pins on the gate's net
     - own buffer, net above
   * - clock latency, earliest to latest
     - 114 to 405 ps
     - 102 to 324 ps
   * - ends under the hold margin before repair
     - 8,384
     - 3,307
   * - hold buffers
     - 9,615 (7.4% of area)
     - 5,124 (3.9%)
   * - setup WNS after repair
     - +13.2 ps
     - +28.9 ps
   * - cell area
     - 11,063 um^2
     - 10,637 um^2

Not checked here: routing, and sign-off's clock checks. The 5,124 hold
buffers were still mostly on scan links and input ports (record *Scan order
and port buffers*).
