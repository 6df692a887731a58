Macro pins off the routing tracks
=================================

The first detailed route stopped before it began. The global route had no
overflow and setup at SS was +32.7 ps, on the RTL of commit 45a1e30.

Cause
-----

The router found no way into any macro pin::

  [ERROR DRT-0073] No access point for u_write_buffer.u_bank1_lane0.u_ram/rd_out[0] (fakeram7_128x64).
  3180 pins have none (...). 3180 pins of blocks lie on no track of their layer
  (place_macro puts them on tracks), or fixed metal shuts them in.

The macro pins are 0.024 um squares on M4 at the left edge, 0.048 um apart
from 0.012 um above the macro origin, and M4 tracks run at a 0.048 um pitch
from 0.012 um. A pin is thus on a track only if the macro's y is a multiple
of 0.048 um. The floorplan placed the macros exactly on the row grid
(``place_macro -exact``), at y = 25.65 and 85.05 um for the buffer rows,
which are 0.375 and 0.875 of a track off.

A pin access check of the corrected floorplan then found the ``clk`` port
between two M5 tracks. The global router had also reported it outside the
die (``GRT-0036``). It was placed at the middle of the south edge with its
centre on the die edge, so 0.042 um of it lay below the die.

Fix
---

- ``place_macro`` without ``-exact`` moves each macro by less than a track
  onto the grid: y = 25.68, 85.056 and 49.44 um (tables).
- ``place_pin -force_to_die_boundary`` moves ``clk`` onto the nearest M5
  track and inside the die.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - macros with their pins on M4 tracks
     - 0 of 22
     - 22 of 22
   * - pins without an access point
     - 3,180 macro pins, then ``clk``
     - 0
   * - detailed route
     - stopped (DRT-0073)
     - 0 markers

The channel checks of ``make check-floorplan`` allow 0.5 um, and the moves
are under 0.05 um. The power grid and placement were run again from the new
floorplan.
