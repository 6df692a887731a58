Trial top with two instances
============================

Two instances of host_layer had never been routed together, and nothing
tested the way into the abstract's pins. The abstract of release 1.0 blocks
every layer over the whole die, so every signal pin lies inside the
obstruction of its own layer. We added cut-outs at the signal pins and a
trial top (``make trial-top``), and ran the top on both abstracts. Both
abstracts come from the final database of release 1.0, and every run of
``make trial-top`` used four threads.

The top holds two R0 instances at one y, 11.52 um from the top's edges,
with 3,226 nets, one for each signal pin of each instance. The PHY and
media pins run straight to the top's south and north edges, the western
instance's west pins to the west edge, and the eastern instance's 101 west
pins through the gap to the north or south edge.

Offset of 280 um
----------------

At the offset of 280.000 um that the integration notes give, the router
stopped before routing, on either abstract::

  [ERROR DRT-0073] No access point for east/clk (host_layer). 1512 pins have none
  (host_layer/clk N: 1, ...). 1512 pins of blocks lie on no track of their layer
  (place_macro puts them on tracks), or fixed metal shuts them in.

The 1,512 pins are the eastern instance's M5 pins. The western instance and
the eastern instance's M4 pins were reached. M5 tracks run at a 0.048 um
pitch, and 280 um is 5,833.33 pitches, so the eastern pins lie 0.016 um off
the tracks that fit the western ones. This is the same fault as in *Macro
pins off the routing tracks*, one level up.

We tried three ways to give the router tracks at both instances, in
scratch copies of the script on the new abstract. A second pattern of M5
tracks at the eastern pins, laid by odb or by ``make_tracks``, and one
pattern at a 0.016 um pitch left the same 1,512 pins without access. A
single pattern at the eastern pins moved the fault to the western
instance. The router thus takes one pattern a layer at the layer's pitch,
and the two instances can share the M5 tracks only if the offset is a
multiple of 0.048 um. The nearest such offsets are 279.984 and 280.032 um.

Offset of 279.984 um
--------------------

At 279.984 um both abstracts routed without a marker or an open net, in
one pass of the detailed router. A whole run of ``make trial-top`` took
1 to 2.5 s of wall time, whether it routed or stopped::

  [INFO DRT-0199]   Number of violations = 0.
  Total wire length = 38976 um.
  TRIAL TOP: routed clean, 3226 nets, 38976.7 um of wire

The router enters a pin that lies inside its own instance's obstruction
without a marker. Its wires end 0.024 um inside each pin (the wire to
``west_phy_rddata[5]`` runs on M5 up to y = 11.544 um, where the pin starts
at 11.52 um), and the router's own check found nothing on the routed top of
the 1.0 abstract. So this router does not need the cut-outs, and the trial
top cannot tell the two abstracts apart.

As a second opinion we ran the same script in OpenROAD 26Q2, with two
threads on both abstracts at 279.984 um and with four on the new one at
280.000 um. Its router also routed both abstracts clean (0 markers, 0 open
nets, 38,951.6 um, 246 s and 289 s of wall time), and also stopped with
DRT-0073 on the eastern instance at 280.000 um. Neither router shows the
fault that the cut-outs were made for. We keep them for a chip router that
honours a block's obstruction over its own pins.

.. list-table::
   :header-rows: 1

   * - run
     - abstract
     - offset (um)
     - router markers
     - pins without access
     - open nets
     - wire (um)
   * - 1.0 abstract at 280
     - release 1.0
     - 280.000
     - stopped (DRT-0073)
     - 1,512
     - 3,226
     - 0
   * - cut-outs at 280
     - cut-outs
     - 280.000
     - stopped (DRT-0073)
     - 1,512
     - 3,226
     - 0
   * - 1.0 abstract at 279.984
     - release 1.0
     - 279.984
     - 0
     - 0
     - 0
     - 38,977.1
   * - cut-outs at 279.984
     - cut-outs
     - 279.984
     - 0
     - 0
     - 0
     - 38,976.7

The wire length in the table is the sum of the centre lines of the nets'
paths, as the trial top reports it.

Offset of 281.232 um
--------------------

The offset must also carry the pad array onto both instances, so we put
the pad pitch on the 0.432 um grid that the sites and the M1, M3 and M5
tracks share (40.176 um, *Power grid of host_layer*, section "Feeds") and
took seven pitches, 281.232 um, as the offset of the integration notes and
the default of ``make trial-top``. Both abstracts of the 1.0 database
routed clean there::

  nets            3226
  router_markers  0
  open_nets       0
  wire_length_um  38976.8   (1.0 abstract; 38976.6 with the cut-outs)

.. list-table::
   :header-rows: 1

   * - run
     - abstract
     - offset (um)
     - router markers
     - open nets
     - wire (um)
   * - 1.0 abstract at 281.232
     - release 1.0
     - 281.232
     - 0
     - 0
     - 38,976.8
   * - cut-outs at 281.232
     - cut-outs
     - 281.232
     - 0
     - 0
     - 38,976.6

The abstract of the release 1.1 layout, in its ``make signoff`` (record
*Release 1.1*), routed clean at 281.232 um as well::

  nets            3226
  router_markers  0
  open_nets       0
  wire_length_um  39113.4

Cut-outs
--------

The hand-off session writes the abstract as before and then cuts each
signal pin out of the obstruction of its layer. The technology LEF sets
``USEMINSPACING OBS OFF``, so the obstruction counts as wide metal, and
the spacing table of M4 and M5 asks 0.072 um from it. A cut-out is 0.072 um
wider than its pin on each side and reaches 0.084 um past the pin's inner
end, which leaves room for a wire end half a width past its last point. The
obstruction of each layer is then written as rectangles that cover the die
less the cut-outs. On the 1.0 database::

  ABSTRACT: 101 pins cut out of M4 (0.072 um beside, 0.084 um beyond), 38 obstructions
  ABSTRACT: 1512 pins cut out of M5 (0.072 um beside, 0.084 um beyond), 347 obstructions
  ABSTRACT CHECK: 1613 signal pins cut out, 398 obstructions

Cut-outs of neighbouring pins closer than 0.168 um merge. The step failed,
as it must, on an abstract with an obstruction over ``phy_rddata[5]`` and
on one with that pin moved 1 um into the die (``make test-abstract-check``).
The hand-off check, run on the views of release 1.0 with the new abstract
in place of the old one, passed.

Failed or not checked
---------------------

- An offset that is not a multiple of 0.048 um stops the trial top on any
  abstract, since this router reaches block pins only on its tracks.
- No failure on an abstract without cut-outs was seen, so the cut-outs are
  not shown to be needed by any router at hand.
- The marker count of the trial top was not seen to fail. Its test
  (``make test-trial-top``) puts ``phy_rddata[5]`` on ``phy_rddata[4]``,
  and the global route refuses the two overlapping top pins (GRT-0080)
  before the detailed route starts. The open count was seen at 3,226 when
  the route stopped, and at one net when a net's wire was removed in a
  scratch session.
- The top has no grid, no timing and no check of the merged GDS, and its
  pins simply face the block's pins. A chip's own pin plan and bump array
  may crowd the gap and the margins more.
