Design review of host_layer
===========================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each worked concrete cases through it and reported
faults with a failing case. A second round of cases against the plan came
later. The plan carries every fix below. The last column names the bench run
(``+test=NAME``), protocol model or flow run that covers the case.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 36 10 30 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - 128 tags, every read at media latency 255. Allocating at decode,
       reading the table back at issue and freeing after the last beat holds
       a tag about 7 cycles beyond M, so 2.05 cycles per burst.
     - serious
     - issue bypass when the order queue is empty, tag freed at beat 0 and
       reusable in the next cycle, read credits of ``READ_TAGS`` + 16 with a
       wait queue, latency counted at the pins
     - ``workload`` (read phase at M = 255, ``read_cycles_per_burst``),
       ``reads`` (fall-off beyond 255)
   * - 2
     - the host issues 256 READs and holds its SENDs. The buffer fills, tags
       are never freed, and refusing commands through ``phy_ready`` would
       also refuse the SENDs that free them.
     - serious
     - read credits, a READ without one is a logged protocol error,
       ``phy_ready`` only means out of reset
     - message model (deadlock and progress, variant
       ``HOST_PULLS_FREELY``), ``fences`` (SENDs held with a FLUSH pending,
       drain as the progress watchdog)
   * - 3
     - full-rate reads with a host reaction of 5 cycles. A shared bank
       priority pushes every fill back one cycle, 2.2 cycles per burst.
     - serious
     - free-running bank phase, a burst out of phase waits one cycle
     - ``reads`` (host reaction 5 and 6 cycles, both 2.0)
   * - 4
     - a READ's tag is reused after a clk reset and media answers the old
       request under the new read ID with good CRC
     - serious
     - ``rst_n`` is the subchannel reset and the integration notes require
       the PHY side and media channels to be reset with it. Responses for
       tags or entries not outstanding, and a beat 1 without its beat 0, are
       dropped and logged.
     - ``reset_clk`` (reset in mid-traffic, access in the first cycle after,
       response for a free tag)
   * - 5
     - a double-bit error in write entry 5 drops WRITE X, and the FLUSH after
       it reports done although media never received X
     - serious
     - a fence reports failed when a write that it covers was dropped or
       poisoned, and the error bit also signals log overflow
     - ``table_errors`` (double-bit injection, then FLUSH, also with the log
       full)
   * - 6
     - WRITE A refused for lack of credit, WRITE B accepted. A's data lands on
       B's entry and every later write's data shifts by one.
     - serious
     - every WRITE, refused or not, leaves a slot in the data queue
     - ``protocol`` (zero-credit WRITE, then legal writes read back),
       ``reset_clk`` (WRITE in the cycle before a reset and in the first
       cycle after)
   * - 7
     - 1.7 W/mm^2 from the macros alone, with one source point a bump at 50
       um, gives an estimated 3.7 to 4.4% drop
     - serious (estimate)
     - bumps at 40 um or less, each modelled as the M9 strap segments under
       its pad, drop estimated at the floorplan
     - floorplan IR estimate, then the sign-off ``ir`` check
   * - 8
     - SENDs in cycles 0, 1 and 2 push each later burst one cycle further,
       past the 6-cycle limit
     - moderate
     - SENDs at least 2 cycles apart, an earlier one is a logged protocol
       error
     - ``protocol`` (SENDs in consecutive cycles), worst latency over all
       runs
   * - 9
     - the host holds 128 announced bursts and waits for a FLUSH. The next
       read beat has no entry, and the write completions behind it never
       arrive.
     - moderate
     - the host obligation to pull announced bursts without waiting for a
       fence or credit is specified
     - ``fences``, message model under the host rule
   * - 10
     - ``rst_n`` falls while media's valid and the block's ready are high,
       and a beat is taken one edge later by a block in reset
     - moderate
     - the five handshake outputs are gated by the asynchronously asserting
       reset
     - ``reset_clk`` (reset asserted mid-burst with media valid and ready
       high)
   * - 11
     - the cell ceiling of 100,000 with the 1.5 allowance admits a netlist
       three times the planned size
     - moderate
     - no change. The ceiling is twice the estimate on purpose. The planned
       50,000 is tracked as placed cells, and ``READ_TAGS`` is set to come
       nearest to it.
     - first synthesis record in runs/

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 10 30 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 12
     - nothing bounds outstanding FLUSHes. 130 FLUSHes behind one slow write
       wrap the epoch numbers onto an open epoch, so a fence is lost or
       completes early.
     - serious
     - 8 flush credits, one taken by each FLUSH and returned with its
       completion. A FLUSH without one is a logged protocol error.
     - ``fences`` (nine FLUSHes against eight credits), message model
   * - 13
     - the SEND latency was 5 or 6 cycles by a hidden phase bit, so a host
       placing write data behind a read burst on the shared bus collides in
       one phase
     - serious
     - the latency is fixed at exactly 6. A burst that meets the drain phase
       is held one cycle.
     - every run that sends checks the latency of each burst, pipeline model
       (variants ``RIGHT_PHASE_HELD`` and ``HOLD_AFTER_READ``)
   * - 14
     - every tag busy, READ A waits for a tag, WRITE A gets an entry and
       reaches media first, so READ A returns the new data
     - serious
     - every READ takes its place in the request order at decode, and later
       requests wait behind a READ that waits for a tag
     - ``ordering`` (READ waiting for a tag, then a WRITE to its address,
       and every credit spent with media requests held), message model
       (variant ``SINGLE_REQUEST_QUEUE``)
   * - 15
     - tag 5 is freed at beat 0 and reissued while beat 1 of the old response
       is held back. A media controller that retires tags on the last beat
       sees a duplicate.
     - moderate
     - media must treat a read tag as free once beat 0 is taken and accept a
       new request with it while beat 1 is pending (interface note, media
       channels). Freeing at the last beat instead would cost one cycle of
       reuse and full rate at M = 255.
     - ``reads`` (all 144 credits spent with gaps between the beats, so a
       tag freed by beat 0 is reissued before beat 1), message model
   * - 16
     - SENDs for A and B both corrupted. The host replays A, then replays for
       B, which moves the send point back to A again, and A is taken as B
       with good CRC.
     - serious
     - a replay cancels every earlier unconfirmed SEND. The host discards
       those bursts, sends no confirm for them and pulls them again.
     - ``replay`` (replays with later SENDs in flight, two replays in a
       row), both models (variant ``REPLAY_CANCELS_IN_FLIGHT``)
