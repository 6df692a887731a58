Scan order and port buffers
===========================

The first pass to a routed block (RTL of commit debafee, unmodified) met
setup and hold with no router markers, but it carried 9,023 hold buffers,
6.8% of the cell area, and sign-off's quick run failed one electrical item.

Cause
-----

Hold buffers were counted by what they sit between on the routed block:

.. list-table::
   :header-rows: 1

   * - from
     - to
     - buffers
   * - scan flop QN
     - next flop SI
     - 4,824
   * - input port
     - register D
     - 2,633
   * - flop or gate
     - logic, macro pins
     - about 1,560

The chains were cut and ordered by location before the tree, so
neighbours in a chain mostly hung on different clock leaves (about 6,000
changes of leaf along the chains). Each such link is a shift path with the
skew of two leaves and almost no delay, and the flow times shift hold at FF
like any other path.

Sign-off's quick run (slack, electrical, clocks) read::

  FAIL  electrical   12 of 13 items passed, 700 s
          fail port_buffers: 44 ports meet logic with no buffer or pad between: media_req_ready,
          media_req_valid, media_rsp_ready, phy_rddata_valid, phy_ready and 39 more
  PASS  slack        42 of 42 items passed, 704 s

The 44 are the handshake outputs gated by ``rst_n``, driven by AND and NOR
gates, and inputs that go straight into gates.

Fix
---

- Behind the tree, each chain keeps its flops and its last flop and is
  ordered again by clock leaf, the leaves along the snake of the first
  stitch (``flow/scan_order.tcl``). Changes of leaf fell from 5,963 to 540.
- Before the tree, every port whose net meets anything other than a buffer
  or an inverter gets a ``BUFx4_ASAP7_75t_R``: 791 ports, most of them
  inputs that go straight to a register, and which had met the rule only
  through their hold buffers.
- A second pass of the detailed router follows the repair on extracted
  wires when that leaves markers (3 in a trial run).

.. list-table::
   :header-rows: 1

   * - figure (routed, extracted)
     - first pass
     - scan order, port buffers
   * - setup WNS at SS
     - +35.0 ps
     - +43.2 ps
   * - hold WNS at FF
     - +11.2 ps
     - +12.7 ps
   * - hold buffers
     - 9,023 (6.81% of area)
     - 4,496 (3.56%)
   * - of them on scan links
     - 4,824
     - 515
   * - standard cells
     - 75,488
     - 71,739
   * - cell area
     - 10,948 um^2
     - 10,649 um^2
   * - router markers
     - 0
     - 0

Sign-off's quick run was made on the first pass only. Its clock checks, and
the whole quick run on the second layout, are in record *Final pass*.
Input ports still take about three hold buffers each: an input is due at
the mean clock arrival, and its register sees the clock up to 30 ps later
plus 10 ps of uncertainty and its hold time.
