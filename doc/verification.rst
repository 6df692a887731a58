Verification of host_layer
==========================

host_layer is checked at its pins by one self-checking testbench,
``host_layer_tb``, written from the interface specification (Interface of
host_layer) without reference to the RTL. A host model drives the PHY side, a
media model answers both media channels, a driver works the register port,
and a scoreboard predicts every output from the traffic it sees at the pins.
Every deviation is reported with ``$error`` and the run ends with
``BENCH FAIL``. A run that finds nothing ends with ``BENCH PASS``.

Testbench
---------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - contents
   * - ``tb/host_layer_tb_pkg.sv``
     - sizes, command and register codes, the lane CRC-8, data patterns,
       error reporting
   * - ``tb/host_layer_ref.sv``
     - the reference model (class ``host_layer_ref``), which takes the pins
       of one ``clk`` cycle and checks them against its prediction
   * - ``tb/host_layer_host.sv``
     - host model: credit counts, read IDs, SEND and confirm timing, write
       data placement on the DRAM bus that reads and writes share (up to 900
       cycles after the WRITE, with idle cycles between bursts), directed
       and random commands
   * - ``tb/host_layer_media.sv``
     - media model: back-pressure, latency, in-order or random answers, gaps
       between response beats, poisoned beats, injected stray responses
   * - ``tb/host_layer_regport.sv``
     - four-phase register driver
   * - ``tb/host_layer_scoreboard.sv``
     - pin monitor for both clock domains, register access checks,
       interrupt checks
   * - ``tb/host_layer_tb.sv``
     - clocks, resets, the design as ``dut`` and the twelve runs

The bench needs the two SRAM models in ``models/`` and the ASAP7 clock gate
cell model (``asap7sc7p5t_SEQ_RVT_TT_220101.v`` from the platform's
``verilog/stdcell``), which is given to the simulator as a library file and
never copied. It builds with Verilator, where ``-Wno-fatal`` is needed
because the cell model's specify blocks and the bench's width extensions
give warnings::

   verilator --binary --timing -Wno-fatal --top-module host_layer_tb \
     tb/host_layer_tb_pkg.sv tb/host_layer_ref.sv tb/host_layer_host.sv \
     tb/host_layer_media.sv tb/host_layer_regport.sv \
     tb/host_layer_scoreboard.sv tb/host_layer_tb.sv rtl/*.v models/*.v \
     -v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - plusarg
     - meaning
   * - ``+test=NAME``
     - selects the run (default ``workload``)
   * - ``+period_ns=T``
     - ``clk`` period in ns (default 1.111). ``reg_clk`` is fixed at 10 ns
   * - ``+watchdog=N``
     - ends the run as failed after N ``clk`` cycles (default 40,000)
   * - ``+trace``
     - prints every pin event the scoreboard sees

The register file model in ``models/`` carries a backdoor, the package
``fakeregfile_128x64_backdoor``. A run sets its instance path part and bit
index and raises its request count, and the instance whose path holds that
part flips the bit in the word it wrote last, at its next write clock edge.
The bench names the tables ``u_read_tags`` and ``u_write_table``, which the
RTL and both netlists keep in the macro instance names, and checks that
exactly one instance made the flip. The model is the macro's simulation view
everywhere, so the backdoor reaches the table in sign-off's gate and mutant
runs as well.

Verilator stops at the first ``$error`` unless the run is given
``+verilator+error+limit+N``, so the closing ``BENCH FAIL`` line is printed
only when the run is allowed to go on. The bench also runs unchanged in the
project's four-state simulator (see ``tools/``), where the unknown-value
checks below have effect.

Timing of the bench
~~~~~~~~~~~~~~~~~~~

Inputs are driven at the falling edge of their clock. The scoreboard samples
all pins a quarter period before the rising edge, which gives the values of
that cycle in the sense of the specification. Resets change an eighth of a
period after the falling edge, so a reset assertion is seen before the next
edge. ``reg_clk`` starts 3.217 ns after ``clk`` to keep the domains apart.
No output is judged before each reset has been held for two samples, so the
bench can run from a random start. The bench writes no files and uses no DPI.

Reference model
---------------

The model keeps the state that the host and media can infer from the pins
and predicts:

- which READ, WRITE and FLUSH commands are taken, from the host's own credit
  counts (a credit returned in cycle n serves a command in cycle n+1 or
  later),
- every media request transfer in host command order: the write bit, the
  address, ``media_req_last``, both data beats and the poison of each write,
  and zero data and poison on each read,
- read data by host command order (the last earlier write to the address
  that reached media), compared with what media returned and with what
  SEND delivers,
- read_ready IDs, their poison and their order (media response order),
- SEND acceptance, the beats 6 and 7 cycles after each accepted SEND, the
  lane CRC-8 with beat 1 and poison on both beats,
- confirms, replays and the bursts that a replay sends again,
- write credits, read credits and flush credits returned,
- fence completion in order, done or failed,
- every logged event, the error log, the overflow flag and the counters,
- register read data and ``reg_irq``, from the log term and the
  uncorrectable term (see "Interrupt and register map, version 2").

Checks made in every cycle:

- ``phy_resp`` is zero while ``phy_resp_valid`` is low, bit 15 is zero, a
  valid word carries an event, fence_done and fence_failed never together,
  read_poison and read_id are zero without read_ready,
- ``phy_rddata`` is zero and ``phy_rddata_poison`` low while
  ``phy_rddata_valid`` is low, ``phy_rdcrc`` is zero outside beat 1, and the
  read data pins show a burst exactly when one is due, cancelled SENDs
  included,
- a media request offered and not taken stays offered with the same fields,
  read tags and write entries are not reused while outstanding, and a write
  request is two transfers with one tag and address,
- the five handshake outputs are low while ``rst_n`` is asserted and until
  ``phy_ready`` rises, checked before the next edge after the assertion,
- no control output is unknown after reset (``scan_out`` is not judged,
  because it follows the last flop of its chain in the laid-out netlist),
- the register port follows the four-phase handshake, and its outputs are
  low during ``reg_rst_n``.

The time bounds are those of the specification (Response times). The bench
judges ``reg_irq`` once its expected level has held for the bound, and an
error bit from the cycle after its input. The input is the command, beat 1 of
a data burst, the media transfer, or the cycle after a lone beat 0.

A register read is compared with the range of values the model held while
the access was under way and in the 16 cycles before it (back to the
previous access at most), field by field, because the access reaches the
``clk`` domain at a time the pins do not show and the block may count an
event some cycles after the pins show it. Events seen at the pins whose
error bit is still to come are allowed in the counters. An error bit is
matched to the waiting event with the earliest deadline. A late error bit is
reported once and still matched, so that the log model stays in step.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 66 10 10

   * - run
     - what it covers
     - cycles
     - seconds
   * - workload
     - 700 reads at media latency 255 with every tag busy, 600 writes at
       completion latency 200 with a host that uses a credit 30 cycles after
       it returns, then 900 mixed reads and writes with fences on the PHY
       data bus that reads and writes share. Gives the throughput figures
       and the activity for power
     - 5,515
     - 0.21
   * - reads
     - full rate at latency 200 with host reaction times of 5 and of 6
       cycles, latency 320 against the predicted 128 reads per 321 cycles,
       random out-of-order answers with gaps, back-pressure and poisoned
       beats, all 144 credits spent with gaps of 10 to 20 cycles between
       beats, so that a tag freed by beat 0 is reissued before beat 1, then
       the directed cases of "Model counterexamples" on tags and on the
       send pipeline, and 32 READs that share one read ID
     - 15,473
     - 0.40
   * - replay
     - 500 reads with confirms up to 6 cycles late, random replays with later
       SENDs in flight, replay with SEND in one command, two consecutive
       replays of one burst, then scripted replays against bursts in flight
       and early clean confirms, then clean confirms carried by a reserved
       opcode and by a refused SEND
     - 7,201
     - 0.17
   * - writes
     - CRC errors on random lanes, data 2 to 9 cycles after its WRITE with 0
       to 3 idle cycles between bursts, back-pressure, out-of-order
       completions, reads of poisoned data, fences, the log contents and
       CRC_ERRORS, FLUSHes that come before their poisoned write data, and
       write completions between the two beats of read responses
     - 8,061
     - 0.17
   * - table_errors
     - single-bit and double-bit INJECT on each table, both armed at once,
       a bit flipped through the macro backdoor in the last written word of
       each table, a double-bit error on a READ that waited for a tag, a
       dropped write with its fence failing and its credit back, the same
       with the log full, then 128 double-bit INJECTs on both tables with
       only CONTROL[1] set, which take UNCORRECTED to 256
     - 28,542
     - 0.60
   * - fences
     - FLUSH with no writes, FLUSHes while READs are held at media, fences
       among poisoned and clean writes, nine FLUSHes against eight credits,
       and SENDs held with two FLUSHes pending while the read buffer fills,
       then released, with the drain as the progress watchdog
     - 2,076
     - 0.05
   * - ordering
     - 500 reads and writes over four addresses, a READ that waits for a tag
       followed by a WRITE to its address (old data), two WRITEs to one
       address, two READs around a WRITE, then every credit spent with
       ``media_req_ready`` held low (see below)
     - 6,724
     - 0.12
   * - protocol
     - SENDs in consecutive cycles, SEND with nothing announced, confirm with
       nothing delivered, reserved confirm and opcodes, two events in one
       command, data with no WRITE and a bad CRC, a lone beat 0 while a WRITE
       waits, READ and WRITE without a credit (its data with a bad CRC)
       followed by legal commands and a read back of every address, stray
       media responses (completion for an entry not sent, beat 1 alone, two
       beats for a free tag, beat 0 with ``media_rsp_last``, read beats for
       the tag of a READ that has not yet gone to media), the full log and
       PROTOCOL_ERRORS
     - 5,383
     - 0.11
   * - reset_clk
     - ``rst_n`` asserted with a read response beat 1 and with a write
       request beat 1 offered and ready, a WRITE in the cycle before
       ``rst_n``, a WRITE in the first cycle of ``phy_ready``, commands and
       data ignored during reset, register accesses inside and across the
       reset, CONTROL writes raised with ``phy_ready`` and 2 ``reg_clk``
       cycles after it, stray media responses after the reset, a read back
       of the addresses written around the resets, a release with
       ``scan_mode`` high, and CONTROL written 3 before a reset and read
       as 0 after it
     - 3,847
     - 0.10
   * - reset_reg
     - ``reg_rst_n`` asserted in the middle of a CONTROL write, an ID read
       and four ERROR_LOG reads with traffic running, a request in the first
       ``reg_clk`` cycle after the reset, ``reg_irq``, CONTROL and the
       counters before, during and after
     - 4,510
     - 0.08
   * - registers
     - every register, write masks, unmapped and misaligned addresses, writes
       to read-only registers, OCCUPANCY with held traffic, counters cleared
       by writes, ``reg_irq`` with enable, log, overflow and its clearing,
       then the uncorrectable-error interrupt alone, with the log interrupt
       and with each enable alone
     - 21,459
     - 0.30
   * - random
     - 900 reads, 800 writes and 50 fences with random latencies, order,
       gaps, poison, back-pressure, CRC errors, replays and host timing,
       with register reads under traffic
     - 7,165
     - 0.19

Model counterexamples
~~~~~~~~~~~~~~~~~~~~~

Each counterexample of the protocol models (Protocol models of host_layer,
section "Counterexamples") has a directed case in one of the twelve runs. The
reference model's own checks judge the pins in every case. The directed
cases add the stimulus and a check that the case was reached, so that a run
that misses it fails.

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - counterexample
     - run
     - case and check
   * - ``TAG_HANDOFF_AT_BEAT0``
     - reads
     - ``tag_handoff_before_credit``. All 144 credits are spent with media
       holding its answers, so 16 READs wait. Media then answers one read
       every 30 cycles with the beats back to back or 1 to 2 cycles apart,
       and the host sends a new READ in the cycle after each read_ready.
       Every request must reach media in command order and every READ must
       complete. At least 100 READs must arrive with all 144 credits in use
       and none of them past beat 0 (120 on the current RTL)
   * - ``READ_ID_IN_ENTRY``
     - reads
     - ``tag_reuse_read_id``, the phase with every tag busy and 10 to 20
       cycles between the beats. Each read_ready ID must belong to the
       oldest read whose beat 1 was taken. At least one read_ready must
       follow a reissue of its tag to a waiting READ (11 on the current RTL)
   * - ``REPLAY_RESETS_DELIVERED``
     - replay
     - ``confirm_before_resend``. SEND of burst A in cycle s, SEND of B in
       s+6, replay with SEND in s+8, and a clean confirm 1 to 7 cycles
       later, one case for each. The confirm must be logged as code 3 and
       free nothing. Both bursts must come again in order and later confirms
       must act
   * - ``REPLAY_CANCELS_IN_FLIGHT``
     - replay
     - ``replay_with_beat1_on_pins``. SEND of A in cycle s, SEND of B in
       t = s+7, replay in t+1 to t+8 (beat 1 of B is on the pins in t+7), on
       a NOP and, from t+2, with a SEND. A clean confirm in t+9 must be
       logged as code 3, because B was cancelled. The resent bursts must
       come in order. The run requires exactly 22 refused confirms over both
       cases
   * - ``HOLD_AFTER_READ``, ``RIGHT_PHASE_HELD``
     - reads
     - ``send_and_fill_each_phase``. 300 reads with media answering out of
       order and back to back, and a host reaction of 1 to 6 cycles. The
       host sends on even cycles for the first 150 and on odd ones for the
       rest. Every
       beat must be on the pins exactly 6 and 7 cycles after its SEND with
       its own data. At least 40 SENDs of each cycle parity must meet a read
       beat taken from media in the 5 cycles after the SEND (143 even and
       144 odd on the current RTL). The bank phase alternates every cycle,
       so the two parities take both drain paths
   * - ``TAG_FREE_ON_ACCEPT``
     - reads
     - ``beat0_held_tag_busy``. 128 announced bursts are left unpulled, then
       all 144 credits go into new READs. The first beat 0 finds the buffer
       full and 16 READs wait. A read request must not reuse a tag whose
       beat 0 was offered and not taken, or taken while all 128 entries
       were in use, before the next accepted clean confirm. The run requires
       100 cycles of a beat 0 held in this state (165 on the current RTL)
   * - ``REPLAY_REWINDS_SEND``
     - replay
     - ``replay_resends_head``, the random replays. Each resent burst is
       compared with the oldest unconfirmed announcement, and the run
       requires 20 replays
   * - ``SINGLE_REQUEST_QUEUE``
     - ordering
     - ``read_waits_write_same_address``, the READ that waits for a tag and
       the WRITE to its address behind it. Requests are checked in command
       order and the READ must return the old data
   * - ``FENCE_AT_COMPLETION``
     - fences
     - ``fence_waits_for_completion``, the WRITE and nine FLUSHes with media
       holding the write completion while the request has gone out. No
       fence may complete before the completion
   * - ``POISON_TO_OWN_EPOCH``
     - writes
     - ``flush_before_poisoned_data``. A WRITE with a bad CRC on one lane,
       its FLUSH in the next cycle, then a clean WRITE and its FLUSH, with
       the bad data 10 to 22 cycles after its WRITE. Four times, and exactly
       four fences must fail and four complete done
   * - ``DISCARD_SLOT``
     - protocol
     - ``refused_write_data``, the WRITE without a credit followed by legal
       WRITEs. Media must receive each legal WRITE with its own data, and
       every address is read back
   * - ``STRAY_BY_ISSUE``
     - protocol
     - ``stray_beat0_queued_tag``. 127 tags are held at media, so the next
       READ takes the one that media does not hold. That READ waits behind
       a WRITE whose data comes 150 cycles later, and media offers beat 0,
       beat 1 and beat 0 again for its tag. Each must be dropped and logged
       as code 9, and the READ must not have reached media by then
   * - ``HOST_PULLS_FREELY``
     - fences
     - ``sends_held_behind_fence``, the SENDs held while the read buffer
       fills. The run requires 128 announced bursts and two open fences
       whose write completions wait behind the held beat 0, and the drain
       after the host pulls is the progress check

We ran the new cases against a copy of the RTL in the build folder with four
faults that a plusarg switches on. Each fault made its run fail.

.. list-table::
   :header-rows: 1
   :widths: 45 15 40

   * - fault
     - run
     - first report
   * - a replay leaves the delivered point where it was
     - replay
     - no error bit for the code 3 confirm 1 cycle after the replay with
       SEND (``confirm_before_resend``)
   * - a replay does not cancel the SENDs in the pipeline
     - replay
     - no error bit for the code 3 confirm in t+9
       (``replay_with_beat1_on_pins``)
   * - a beat 0 frees its tag while it is offered and not taken
     - reads
     - tag 40 reissued while still held by a read of
       ``beat0_held_tag_busy``
   * - a tag counts as outstanding at media when a READ takes it
     - protocol
     - read_ready for the queued READ's ID with no completed read of that
       ID (``stray_beat0_queued_tag``)

A first form of the third fault, which freed the tag when a beat 0 went into
the block's holding register on a full buffer, passed, so in this case the
current RTL leaves the beat offered rather than taking it. The check on a
beat 0 taken with the buffer full was therefore not seen to fail. ``TAG_HANDOFF_AT_BEAT0``,
``READ_ID_IN_ENTRY`` and ``HOLD_AFTER_READ`` were not forced into the RTL. Their cases rest on the reference model's order,
read ID and data checks, which were seen to fail on the forced pin faults
listed under "Results on the current RTL".

Held media requests
~~~~~~~~~~~~~~~~~~~

The end of the ordering run fills the request order of the block to its
depth. Media holds ``media_req_ready`` low while the host sends 16 READs, 128
WRITEs (every 32nd poisoned by a bad CRC), a FLUSH, 16 WRITEs without a
credit and 128 more READs, half of them to addresses written in the same
phase. All 144 read credits and 128 write credits are then spent, which the
run checks, so 272 requests wait in command order and 16 READs wait for a
tag.

The write data is placed 200 to 900 cycles after its WRITE, so the first burst
arrives after the last WRITE and 144 WRITEs wait for data at once. The bursts
follow with 0 to 3 idle cycles between them, so they start in odd and even
cycles alike. Four bursts with no WRITE waiting follow, about 10 cycles
apart, while the stored write data is still held. Media then releases
``media_req_ready``, and every request must come out in command order with
its own address, write bit, data, last and poison, as the reference model
checks for every transfer in every run.

Release in scan mode
~~~~~~~~~~~~~~~~~~~~

With ``scan_mode`` high each reset synchronizer passes its reset input
straight through, so ``phy_ready`` must rise exactly two cycles earlier than
after the same release with ``scan_mode`` low. The reset_clk run makes both
releases in turn and compares them (4 and 2 samples on the current RTL). It
changes ``scan_mode`` only while ``rst_n`` is asserted, keeps ``scan_en``
low, and ends with a third reset with ``scan_mode`` low and a write and read
back.

Run time
~~~~~~~~

The twelve runs took 2.5 seconds together in Verilator 5.046 at
``+period_ns=1.111`` in the sign-off bench step (the build not counted), with
the version 2 cases. The count to 256 in table_errors takes 15,000 cycles of
its 28,542, which is still within the watchdog of 40,000. The runs changed
for the meeting points (reads, replay, writes, table_errors, fences,
protocol, reset_clk, reset_reg) also pass in the four-state simulator with
its seeds 1 to 3. With version 2 all twelve pass there with seeds 1 to 5,
and all twelve pass in Verilator with seeds 2 to 6 from random starts.

Figures
-------

Measured on the current RTL. The steady-state windows are 400 bursts of the
read phase, 400 write requests of the write phase, and two whole tag periods
(256 bursts) in the latency 320 phase, since beyond latency 255 bursts come in
waves of 128.

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - figure
     - value
     - limit
   * - ``read_cycles_per_burst`` (workload, latency 255)
     - 2.000
     - at most 2.0
   * - ``write_cycles_per_burst`` (workload, latency 200)
     - 2.000
     - at most 2.0
   * - ``send_latency_cycles`` (worst over all runs)
     - 6
     - exactly 6
   * - ``read_cycles_per_burst_host5`` (reads)
     - 2.000
     - at most 2.0
   * - ``read_cycles_per_burst_host6`` (reads)
     - 2.000
     - at most 2.0
   * - ``read_cycles_per_burst_latency320`` (reads)
     - 2.508
     - 321/128 = 2.508, within 0.02

Results on the current RTL
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - run
     - result
     - cause
   * - workload
     - pass
     -
   * - reads
     - pass
     -
   * - replay
     - pass
     -
   * - writes
     - pass
     -
   * - table_errors
     - pass
     -
   * - fences
     - pass
     - failed before the read buffer fix (see below)
   * - ordering
     - pass
     -
   * - protocol
     - pass
     -
   * - reset_clk
     - pass
     -
   * - reset_reg
     - pass
     -
   * - registers
     - pass
     -
   * - random
     - pass
     -

The fences run failed on the read buffer capacity before the read buffer
fix. With 144 READs taken and SENDs held, the block announced 125 bursts,
took beat 0 of the next response and then held ``media_rsp_ready`` low
(fences, cycle 1641), where the specification (Reads) gives the buffer 128
entries. With the media response changes in the RTL it announces all 128,
and the run passes unchanged.

The error bit of a write CRC mismatch (code 6) and of an unexpected media
response (code 9) comes 6 cycles after its input, and that of codes 1 to 4
within 4. This meets the bound of 8 cycles that the specification (Errors)
now gives. The first runs were made against an earlier bound of 4 cycles,
which these two codes missed.

Every run also passes with seeds 2 to 6 from random starts of the bench's
variables.

The checks were seen to fail on bad input. Twelve faults were forced onto
the pins in a copy of the bench kept in the build folder: the read data, the
read CRC, the poison bit, a read ID, returned credits, a fence result, a
spurious error bit, a media request address, ``media_rsp_ready`` during
reset, register read data, ``reg_irq`` and a missing read beat. Each was
reported by a run that otherwise passes. The held media requests and the
release in scan mode were seen to fail on the mutants of the next section,
and the check that the held phase spends every credit on a copy of the bench
that sends one READ fewer.

Mutant check
------------

Sign-off draws 30 mutants over all modules and 20 in control logic, and
requires 26 and 14 of them to be caught. The first draw was made on the
previous bench without the fences run, which failed then. The second is the
full configuration with all twelve runs on the RTL with the read buffer fix.
The RTL changes moved a few mutants of the draw, so the two sets are not
identical.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - draw
     - previous bench
     - twelve runs
     - with the counterexample cases
     - with the table word flips
   * - all modules
     - 22 of 30
     - 29 of 30
     - 29 of 30
     - 30 of 30
   * - control logic
     - 15 of 20
     - 19 of 20
     - 20 of 20
     - 20 of 20

The survivors of the first draw sat in the request order queues of the
media request unit (272 request types, 128 write entries), in the write data
slots beyond 136, in the write buffer fill path, in the scan bypass of the
port reset synchronizer, in the read tag table and in the register port.
All but the last two are now caught.

.. list-table::
   :header-rows: 1
   :widths: 50 14 36

   * - mutant
     - run
     - how it shows
   * - request type bit stuck at write (positions 168, 223), a type slot
       that never fills (185), type valid bits held in reset or stuck low,
       write entry slots overwritten (87, 120), entry number bit 6 inverted
       (124)
     - ordering
     - a request out of command order or a hang after media releases
       ``media_req_ready``
   * - write data slot 136 stuck empty
     - ordering
     - the last held burst finds no WRITE and sets an error bit that no
       event explains
   * - write buffer fill stuck direct
     - ordering
     - beat 1 of a refused WRITE's burst overwrites a held write, and media
       receives the wrong beat 1
   * - scan bypass of the port reset synchronizer stuck off
     - reset_clk
     - ``phy_ready`` rises 2 cycles after ``rst_n`` in scan mode instead of
       1, only one cycle earlier than without scan mode

The type bit at position 168 is not in the second draw. It was checked
against the first draw's mutant netlist, where the ordering run fails on it.

Two mutants survived the twelve runs before the counterexample cases.

- The read tag table's write enable stuck on (``sram_2p_128x64``). The
  table's address and data registers load only with a real write, so the
  stuck enable writes the last word again, unchanged, in every cycle. INJECT
  corrupts the word before those registers, so it does not show it. A bit
  that changes in the stored word after the write does (see below).
- ``reg_error`` not cleared when ``reg_ack`` falls (``register_port``). It
  then stays high after a failed access until the next acknowledge, which
  loads the right value. The specification makes ``reg_error`` valid only
  with ``reg_ack``, so the bench does not judge it in between. Catching it
  needs the specification to say that ``reg_error`` is low while ``reg_ack``
  is low.

With the counterexample cases, the ``register_port`` mutant that leaves
``reg_error`` high after ``reg_ack`` falls was caught by the reset_clk run,
and the read tag table's write enable was the only survivor.

Coverage over the twelve runs was 99.8% of lines (828 of 830) and 98.5% of
branches (402 of 408) before the counterexample cases. With them, and with
the cases of the table word flips and the meeting points, coverage passes
and the uncovered list holds only six branches. The misses are the
saturation of the four error counters, more than three write credits due in
one cycle, and a dropped write that meets a write completion in the same
cycle.

Table word flips
~~~~~~~~~~~~~~~~

A stored table word can change after it was written, and the block must then
correct the bit at the next read of the word and count it in CORRECTED. The
stuck write enable rewrites the last word in every cycle and so clears such a
bit before it is read. The table_errors run therefore flips a bit through the
macro backdoor in each table.

- Read tag table. Media holds the response of one READ. Once media has taken
  the request, the bench flips a random bit of the word the table wrote last,
  checks that it is the word of the READ's tag, and releases the response.
  The word is read once more, at beat 0, so CORRECTED must rise by exactly 1.
- Write table. A WRITE is sent with its data 80 cycles late, and the bench
  flips a bit of the last written word 20 cycles after the WRITE. The word is
  read once, when the write is issued, so CORRECTED must rise by exactly 1.

The reference model adds the count at beat 0 and at the write's first
request transfer, and CORRECTED is read after each case.

The check was seen to fail on the mutant. ``make test-table-flip-refuses``
copies the RTL to ``build/bench_sim``, turns the read tag table's
write enable on for good, runs table_errors in the project's four-state
simulator, and requires that run to fail with the corrected count as its
first error::

   ERROR: tb/host_layer_tb_pkg.sv:79: cycle 2575: register 020 bits [15:0] read 6, expected 7

On the RTL the same run passes. In the sign-off mutant check the survivor
(number 14, ``u_read_tags.u_table.write_q stuck at 1``) is now caught by the
table_errors run.

Meeting points of the specification
-----------------------------------

We read the interface specification for every place where requests meet on
one address or resource, and for every number a test needs. The points below
had no stated outcome or no figure. Each is now settled in the
specification (section in the second column), in the protocol models where
it concerns the message protocol, and in the bench.

.. list-table::
   :header-rows: 1
   :widths: 34 18 20 28

   * - point
     - specification
     - model
     - run and case
   * - a confirm on a command whose opcode is refused
     - Command word
     - pipeline, covers on a refused command
     - replay, ``confirm_on_refused_opcode``
   * - beats of a cancelled SEND on the shared bus, and when a resent burst
       counts as delivered
     - Send and confirm rules
     - pipeline, cover of a cancelled beat 0 on the pins
     - replay, scripted replays (at least 20 cancelled beats)
   * - a FLUSH with READs in flight
     - Fences
     - messages, cover of a fence with a read at media
     - fences, ``flush_beside_held_reads``
   * - when a table word is read, so the count of a single-bit error and
       the outcome of a double-bit one, and a bit that changes after the write
     - Table errors
     - none
     - table_errors, INJECT cases and ``table_word_flips``
   * - when a read tag becomes outstanding
     - Media channels
     - messages, ``STRAY_BY_ISSUE``
     - protocol, ``stray_beat0_queued_tag``
   * - a beat 0 and a beat 1 offered for a tag that is not outstanding
     - Media channels
     - none
     - protocol, two error bits required
   * - a write completion between the beats of a read response
     - Media channels
     - none
     - writes, ``completions_between_beats``
   * - a READ of an address whose last write was poisoned
     - Media channels
     - none
     - writes, reads of poisoned data
   * - the data of a refused WRITE and a burst with no WRITE, with a bad CRC
     - Writes
     - none
     - protocol, both bursts with a bad CRC
   * - a READ after a refused WRITE or a WRITE dropped by a table error
     - Where requests meet
     - none
     - protocol and table_errors, read backs
   * - two outstanding READs with one read ID
     - Reads
     - none, IDs stay distinct there
     - reads, ``shared_read_id``
   * - read_poison, read_id and ``phy_rddata_poison`` without their flag
     - Ports, Response word
     - none
     - every run, every cycle
   * - a register access across a release of ``rst_n``
     - Resets
     - none
     - reset_clk, ``accesses_at_release``
   * - an ERROR_LOG read cut by ``reg_rst_n``, and the registers across it
     - Resets
     - none
     - reset_reg, four cut ERROR_LOG reads and the counters after them
   * - the cycle a register read samples during traffic
     - Where requests meet, Register port
     - none
     - random, register reads under traffic
   * - a counter clear against a count, an ERROR_LOG read against an event
       on a full log, and the log order of close events
     - Where requests meet
     - none
     - not checked (see "Limitations")
   * - the delays of phy_ready, read_ready, credits, fences, dropped writes,
       ``reg_ack`` and ``reg_irq``, and the input of a lone beat 0 event
     - Response times, Errors
     - none
     - every run, ``phy_ready`` exact in reset_clk

The SEND latency was also given three times and is now given once (Reads).

The new checks were seen to fail. ``make test-bench-cases-refuse`` patches a
copy of the RTL in ``build/bench_sim`` with each file of
``tests/cases/bench_*.patch``, runs the case's run in the project's
four-state simulator, and requires the run to fail with that check as its
first error.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - fault
     - run
     - first report
   * - a clean confirm on a reserved opcode is ignored
     - replay
     - no error bit for the code 3 confirm that follows
   * - a replay drops the beats of the SENDs it cancels
     - replay
     - a beat 1 not on ``phy_rddata`` 7 cycles after its SEND
   * - a refused WRITE's data is CRC-checked
     - protocol
     - an error bit with no event pending
   * - read_id is driven without read_ready
     - writes
     - read_id set without read_ready

The other new cases were not faulted in the RTL. They rest on the reference
model's data, order, count and error bit checks, which were seen to fail on
the faults of "Results on the current RTL".

Inputs one cycle ahead of the state they need
---------------------------------------------

A command, SEND or media response that comes one cycle before the event
that allows it must be refused, although a host and media that keep their
rules never send one. The protocol run ends with twelve cases, each after a
``clk`` reset of its own so that a failing case leaves nothing behind.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - expected
   * - WRITE, READ and FLUSH with every credit of their kind spent, each in
       the cycle before and in the cycle of the ``phy_resp`` that returns one
     - code 1 and the command dropped. A refused WRITE's address is read
       back, so a burst that was stored shows
   * - SEND with one burst stored, in the cycle before and in the cycle of
       its read_ready
     - code 2 and no beats, the burst pulled by a later SEND
   * - a write completion in the cycle media takes beat 0 of its entry, and
       one a cycle earlier with ``media_req_ready`` low
     - code 9 naming the entry, nothing freed and no credit, the real
       completion taken later
   * - read beats for the tag of a READ that waits behind another request,
       and for a READ whose request is on ``media_req`` but not taken
     - two code 9 events, the READ answered from its own response

The bench measures each latency first (a completion to its credit, a read
response to its read_ready, a completion to its fence) from one return, and
then places the command at -1 and 0 from the next. It also checks that the
return came in the predicted cycle, so a case that misses its cycle fails
instead of passing untested. Each case ends with an ERROR_LOG read.

``make test-bench-cases-refuse`` runs the protocol run on four more copies
of the RTL, each with one of the faults that these cases target. Each failed
with its case's check as the first error.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - fault
     - first report
   * - credits counted in the edge that loads them into ``phy_resp``
     - no error bit within 8 cycles for the code 1 of the WRITE
   * - the SEND ring advanced in the edge that loads the read_ready
     - ``phy_rddata_valid`` high with no burst due
   * - a write entry sent once beat 1 is pushed toward the output stage
     - a write credit with no entry freed
   * - a read tag outstanding once its request is pushed or bypassed to the
       output stage
     - read_ready for ID 10 with no completed read of that ID

Gate simulation from random starts found a fault that the bench's own
runs had not. The random run's reads of OCCUPANCY are held to the range
that the model passes through from 16 cycles before the request to the
acknowledge. The block freed a write entry four cycles after the pins showed
its completion but took one two cycles after the WRITE, so under steady
writes it read one entry below that range (15 of 300 random starts of the
RTL in sign-off's bench, seeds 1 to 300, and the same with the RTL and bench
of release 3.2), and the fence count dropped a fence before its result was
on the pins (1 of 600). After the fix 800 random starts of the random run
and 40 of each other run passed. The project's simulator does not show the
fault at seeds 1 to 14, so no bad copy of it is in the refusal test.

Two weaknesses remain. A design that judged a write completion by the sent
flag when it leaves the completion queue, rather than when it arrives, passes
every run, because the queue holds a completion only one cycle unless a
dropped write enters it in the same cycle, and no case makes that meeting.
No case sends a read beat 0 in the very cycle media takes its request, which
the reference model accepts.

Repeated write completion
-------------------------

OCCUPANCY[7:0] counts a write entry's completion once, until the entry is
freed, and a second completion for the same entry is logged (code 9) and
frees nothing. The block counts a completion only if no counted completion
for its entry waits in one of the four slots of the completion queue or at
the retire stage. The protocol run ends with two more cases, for a repeat one
and two cycles after the first completion. Each holds 100 WRITEs at media,
so 28 entries are free, and then reads OCCUPANCY 23 times in a sweep. In each
read the bench media sends the oldest held completion 2 to 24 cycles after
``reg_req`` rises and the repeat one or two cycles later. The register's
sample falls about 15 cycles after ``reg_req``, so some reads sample before
the first completion and some between the repeat and its retire.

A repeat two cycles later finds the first completion at the retire stage,
but a repeat one cycle later finds it still in the queue, where its slot
matters. Every read of the sweep sends two completions, so there the first
completion only lands in slots of one parity, with another counted completion
two slots away. The case with the one-cycle repeat therefore makes eight more
reads, at the two offsets below the last one that sampled after the first
completion, with the first completion in each of the four slots. Before each
of these reads the bench drops a WRITE into the slot two away, by arming a
double-bit write table error (INJECT = 0x6) ahead of it, so that slot differs
from the first completion in every field. The queue's write pointer starts at
slot 0 after the case's reset and moves once for every completion and drop.
The bench counts the write completions at the pins and its own drops, and
sends plain held completions until the next one lands in the wanted slot.

A repeat that is wrongly counted raises the count until it retires, which
with this queue depth is in the second and third cycles after the first
completion. The sample falls one of two neighbouring numbers of cycles after
``reg_req`` as the clocks drift, and the last offset that sampled after the
first completion is one less than one of them. At least one of the two reads
of each slot therefore samples in those two cycles.

- The value read must lie between the lowest and highest free entry count
  of the reference model from the rise of ``reg_req`` to the rise of
  ``reg_ack``. The check is made at the next falling edge of ``reg_clk``, so
  it reports ahead of the scoreboard's own range check of the same read. Its
  message names the slot of the first completion.
- Every read is followed by an ERROR_LOG read, which must give code 9 for
  the repeated entry. Every drop must be logged with code 8.
- Each read must see exactly two write completions, the repeat in its
  planned cycle.
- The sweep must sample after the first completion up to one offset and
  before it above that offset, each slot read must sample after it, and the
  plain completions must bring the queue to the wanted slot. Otherwise the
  case fails, so a change of the register latency cannot leave it untested.

The slot reads add about 3,400 cycles. The protocol run now takes 25,914
cycles in the simulator, against the bench's watchdog of 40,000, and 28,050
with ``clk`` at 1.0 ns.

``make test-bench-cases-refuse`` has a ninth copy, in which a repeated
completion is counted on its way to retire like the first. Its first error
in the protocol run is::

    OCCUPANCY free write entries read 40 with entry 10 completed in cycles 12855 and 12856, expected 38 to 39 from reg_req in cycle 12843 to reg_ack in cycle 12883, first completion in queue slot 0

We also faulted the match of one slot by hand, in copies of
``rtl/write_table.v`` where slot s compares against the word of slot s XOR 2
and keeps its own valid check. Each of the four copies fails the protocol run
with the range check as its first error. The sweep alone passed the copies
for slots 1 and 3.

.. list-table::
   :header-rows: 1

   * - faulted slot
     - first error, cycle
     - read, expected
     - read by
   * - 0
     - 12887
     - 40, 38 to 39
     - sweep, offset 12
   * - 1
     - 16884
     - 59, 57 to 58
     - slot reads, offset 12
   * - 2
     - 13112
     - 41, 39 to 40
     - sweep, offset 13
   * - 3
     - 18612
     - 69, 67 to 68
     - slot reads, offset 12

The copy for slot 1 reads slot 3 before anything has been written there and
stops on unknown outputs at cycle 1225, long before these cases, so the four
copies were run with the queue words set to zero at time 0. Twelve more
copies read only one field of the slot two away (the drop bit, the counted
bit or the entry). Each fails with the same check first. The sweep alone
passed all eight drop-bit and counted-bit copies, because without a drop the
slot two away holds a counted completion. The protocol run passed, and all
sixteen copies failed on the range check first, with ``clk`` at 0.95, 1.0,
1.05, 1.111, 1.2, 1.25 and 1.3 ns, each at seeds 1 and 2.

The cases have these weaknesses:

- The queue holds only the first completion when the repeat arrives. It
  grows past one entry only when a drop enters it in the same cycle as a
  completion, and the bench cannot time a drop that closely, so a repeat
  behind other queued entries is not sent. Nor is a repeat sent after the
  entry went to a new WRITE, nor a WRITE that takes an entry inside the
  window.
- The slot reads rest on the sample falling one of two neighbouring numbers
  of cycles after ``reg_req``. The bench cannot see the sample, so a register
  port that spread it wider could leave a slot unread in the window without a
  failure.
- The sweep's range rests on the present register latency. A larger change
  fails the bracket check and needs a new range.
- The window is taken from the same reference model as the scoreboard's, so
  a fault shared by the model and the RTL would not be seen.
- Only ``reg_clk`` at 10 ns with the bench's one start phase was run.

Interrupt and register map, version 2
-------------------------------------

Version 2 of the register file adds CONTROL[1], the uncorrectable-error
interrupt enable, and reads version 2 in ID[31:24]. ``reg_irq`` is the OR of
two terms, CONTROL[0] with a log that is not empty or the overflow flag set,
and CONTROL[1] with UNCORRECTED not zero.

The reference model keeps both enables and predicts the OR. It judges ID as
three fields, so a wrong version is reported on bits [31:24]. A write to
UNCORRECTED now joins the accesses during which the level of ``reg_irq`` is
not judged, because the block acts on it before the acknowledge. Every
report on ``reg_irq`` gives CONTROL, the log count, the overflow flag and
UNCORRECTED as the model holds them, for example::

   reg_irq 0, expected 1 with CONTROL 10, 1 log entries, overflow 0, UNCORRECTED 1

Every uncorrectable table word is also logged (code 7 or 8), so CONTROL[0]
is kept low wherever the uncorrectable term is judged alone. In the
registers run the errors come from a double-bit INJECT followed by a READ
that takes a free tag, which is dropped at issue. The held checks sample ``reg_irq`` in every ``reg_clk``
cycle, starting 12 cycles after the change (the bound of "Response times").

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - check
     - run
     - case
   * - ID reads 0x4854, ``READ_TAGS`` and version 2
     - registers, reset_reg
     - every ID read
   * - CONTROL[1] reads back what was written, alone and beside CONTROL[0],
       and reads 0 after the first reset. CONTROL[31:2] reads 0
     - registers
     - writes of 0xFFFFFFFF, 0xFFFFFFFE, 0x2, 0x1 and 0x0, each read back
   * - CONTROL[1] returns to 0 with ``rst_n``
     - reset_clk
     - CONTROL written 3 and read back, then read as 0 after the first
       reset
   * - CONTROL[1] keeps its value across ``reg_rst_n``
     - reset_reg
     - CONTROL 3 across the cut ID read, read back after it
   * - an uncorrectable word with CONTROL at 00 leaves ``reg_irq`` low
     - registers
     - low in each of 40 cycles with UNCORRECTED at 1. Setting CONTROL[1]
       over a count of 1 then raises it, and clearing it drops it
   * - with CONTROL at 10, ``reg_irq`` rises with the error, stays high
       until UNCORRECTED is written and then falls
     - registers
     - high in each of 80 cycles after the log was read empty, low after
       the write
   * - with CONTROL at 11, each term keeps ``reg_irq`` high while the other
       is cleared
     - registers
     - the log emptied first, then UNCORRECTED written first, each held for
       40 cycles, then CONTROL 01 and 10 with both sources up
   * - UNCORRECTED beyond its low byte keeps ``reg_irq`` high
     - table_errors
     - 128 double-bit INJECTs on both tables with a READ and a WRITE each,
       UNCORRECTED read as 256 and ``reg_irq`` high for 40 cycles

The version 1 bench fails on the version 2 RTL at its first ID read, in the
registers and reset_reg runs::

   register 000 bits [31:0] read 41961556, expected 25184340

The new checks were seen to fail. ``make test-irq-mutants-refuse`` first
runs registers, table_errors and reset_clk on the RTL, which must pass. It
then patches a copy of the RTL in ``$(BUILD_DIR)/irq_mutants`` with each file
of ``tests/cases/irq_*.patch``, runs the run of the table below in the
project's four-state simulator, and requires that run to fail with the
report below as its first error.

.. list-table::
   :header-rows: 1
   :widths: 32 14 54

   * - fault
     - run
     - first report
   * - CONTROL[1] stuck at 0 (``enable_stuck_low``)
     - registers
     - ``register 004 bits [1:1] read 0, expected 1``
   * - CONTROL[1] stuck at 1 (``enable_stuck_high``)
     - registers
     - ``register 004 bits [1:1] read 1, expected 0``, at the first read
   * - CONTROL[1] without reset (``enable_not_reset``)
     - reset_clk
     - ``register 004 bits [1:1] read 1, expected 0``, after the first
       reset
   * - the two terms ANDed (``terms_anded``)
     - table_errors
     - ``reg_irq 0, expected 1 with CONTROL 10, 2 log entries, overflow 0,
       UNCORRECTED 2``
   * - UNCORRECTED compared with 0xFFFF (``count_all_ones``)
     - registers
     - ``reg_irq 1, expected 0 with CONTROL 11, 0 log entries, overflow 0,
       UNCORRECTED 0``
   * - only UNCORRECTED[7:0] compared (``count_low_byte``)
     - table_errors
     - ``reg_irq 0, expected 1 with CONTROL 10, 16 log entries, overflow 1,
       UNCORRECTED 256``
   * - ID version left at 1 (``version_one``)
     - registers
     - ``register 000 bits [31:24] read 1, expected 2``
   * - CONTROL[1] read back as 0 (``enable_read_zero``)
     - registers
     - ``register 004 bits [1:1] read 0, expected 1``
   * - the uncorrectable term left out (``term_missing``)
     - registers
     - ``reg_irq 0, expected 1 with CONTROL 10, 1 log entries, overflow 0,
       UNCORRECTED 1``
   * - the uncorrectable term enabled by CONTROL[0]
       (``term_on_log_enable``)
     - registers
     - the same as for the term left out
   * - CONTROL[2] read as 1 (``upper_bits_read``)
     - registers
     - ``register 004 bits [31:2] read 1, expected 0``
   * - CORRECTED[16] read as 1 (``corrected_upper_read``)
     - registers
     - ``register 020 bits outside the fields read 00010000, expected 0``

The check of the bits outside the fields also failed the registers run in
Verilator on scratch copies with STATUS[5], bit 4 of the ERROR_LOG word or
OCCUPANCY[20] read as 1, as its first error, for example::

   register 008 bits outside the fields read 00000020, expected 0

The ANDed terms also fail the registers run, first in its version 1 case of
the log interrupt (CONTROL at 01). On that copy, with the error print limit
of the package raised in a scratch copy of the bench, each held check of the
new cases reported the fault. The check that the table_errors run counts 256
uncorrectable words was seen to fail on a scratch copy that made one INJECT
fewer (254 counted).

Sign-off's own draw on the version 2 RTL caught 30 of 30 mutants over all
modules and 20 of 20 in control logic. None of them lies in the changed
lines, which is why the refusal target carries its own faults. Coverage is
830 of 832 lines and 400 of 406 branches, with the same six misses as
before.

Readings of the specification
-----------------------------

These points are not settled by the interface specification. The bench takes
the reading given here, and where the text allows more than one, it accepts
each of them.

- Error bit timing. Events inside the block (table words) are only bounded
  loosely, because the specification names no input for them. Commands with
  two errors (a reserved confirm on an illegal SEND) are taken as one cycle
  of events, so one error bit, one log entry with the lowest code and the
  overflow flag. PROTOCOL_ERRORS counts both.
- Log entry tag field. Exact for codes 6 (the write entry), 9 (the
  response's tag), 2 and 1 on WRITE or FLUSH (zero). A READ without credit
  may give zero or the read ID, a reserved opcode zero or the command's read
  ID field, and codes 3, 5, 7 and 8 any value. The lane mask must be zero
  outside code 6.
- Uncorrectable read tag word on a READ that waited for a tag. Both
  outcomes are accepted: not sent to media with an all-zero poisoned burst,
  or sent and returned poisoned with media's data. A READ that took a free
  tag at once must be dropped at issue. The bench counts a tag as free at
  once while at most 126 READs hold tags, which leaves a margin for the
  cycle that a freed tag takes to return to the pool.
- Single-bit errors. A read tag word injected on a READ that waited for a
  tag counts 1 or 2. On a READ that took a free tag it counts exactly 2, and
  a write table word exactly 1.
- INJECT bit 2 may read back as written or as zero after an armed bit
  clears. Bits outside the fields of the register table must read 0 in
  every register, as the specification requires, and so must bits [7:4]
  and [31:21] of an ERROR_LOG entry. The runs' register read task judges
  them on every read it makes. The accesses of the reset cases, which drive
  the port directly, are not judged there.
- UNCORRECTED may count a table event before its error bit, since the
  counters need only hold an event by the cycle of that bit. With CONTROL[1]
  set and the count at zero, the uncorrectable term is left open from the
  command that meets an armed INJECT until the error bit, and ``reg_irq`` is
  not judged in that time. The log term is judged from the error bit, as in
  version 1.
- A write to ID or OCCUPANCY may complete with or without ``reg_error``,
  and must change nothing. ERROR_LOG is never written.
- ``media_req_poison`` is judged as the OR over the two transfers of a
  write.
- A burst announced in cycle n can be pulled by a SEND in cycle n+1 or
  later. The host model never sends a SEND in the announcing cycle, so a
  block that accepts one there is not tested.
- A confirm is legal from the cycle after beat 1. The host never confirms in
  the cycle of beat 1 itself.
- The data pins (``phy_resp``, ``phy_rddata``, ``phy_rdcrc``) are judged
  from the second sample of a reset, since the flops behind them may clear
  at the first edge.
- A register access is taken to overlap a release of ``rst_n`` when its
  ``reg_req`` rises before ``phy_ready`` or less than 20 ns (2 ``reg_clk``
  cycles of the bench) after it.
- The media request fields are not judged while ``media_req_valid`` is low.
- The model frees a read tag when beat 0 of its response is taken, except
  for a beat 0 taken while all 128 buffer entries hold bursts that are not
  confirmed clean. Such a beat is stored only after a clean confirm, so its
  tag must not be reused before the next accepted clean confirm. OCCUPANCY
  is never read while a beat 0 waits in the block.
- At most 16 WRITEs without a credit wait for data at once, the limit of
  the specification (Writes). With 20 (148 WRITEs waiting) the last four
  bursts were discarded and logged as data with no WRITE waiting, which the
  specification allows for a host beyond the limit.
- With ``scan_mode`` high only the release of the ``clk`` reset is judged.
  The ``reg_clk`` synchronizer has no output whose delay the text fixes.
- Figures are printed to three decimals. The throughput checks fail above
  2.0, and the latency 320 phase fails more than 0.02 away from 321/128.

Limitations
-----------

- Counter saturation at 65,535 is not reached.
- Scan is checked only by the release in scan mode. Shift and capture are
  left to the scan simulation, and ``scan_out`` is never judged.
- The ``clk`` period is fixed per run. Nothing checks behaviour at other
  phase relations of the two clocks than the one offset used.
- Events of different codes are never made within 8 cycles of each other.
  Their log order is free, and the model would need to accept both orders.
- Media never sends a read beat of another tag between the two beats of a
  read response, and never a beat 1 for another tag while a beat 1 is
  awaited.
- The host never places write data less than 2 cycles after its WRITE.
- Saturating counters and STATUS writes are never cut by ``reg_rst_n``.
  CONTROL writes, ID reads and ERROR_LOG reads are.
- A counter clear in the cycle of a count, and an ERROR_LOG read in the
  cycle a new event meets a full log, cannot be placed from the pins, since
  a register access reaches the ``clk`` domain at a time the pins do not
  show. These two rules of the specification are not checked, nor is the
  consequence that a write to UNCORRECTED in the cycle of an uncorrectable
  error leaves ``reg_irq`` low with only CONTROL[1] set.
- That bits outside the fields are ignored on write is exercised only on
  CONTROL, which is written with 0xFFFFFFFF and 0xFFFFFFFE. STATUS, INJECT,
  ID and OCCUPANCY are written only with values inside their fields or zero,
  so a written bit outside the fields that changed something would not be
  seen there. ``reg_rdata`` after a write is not judged.
- The register map and interrupt are checked after settling. A register
  read under traffic is only held to the range the model passed through
  during the access.
- The held beat 0 check covers only the beat 0 that finds all 128 entries in
  use by reads the model knows of. With a read dropped at issue by a table
  error outstanding, tag reuse is again judged from the transfer of beat 0.
- The tag reissue case depends on the block allocating the freed tag to a
  waiting READ within the 10 to 20 cycle gap. The run fails if no reissue is
  seen, which would need a fresh look at the gap.
- Throughput below 2.0 cycles per burst is only measured under the bench's
  host, which keeps the command bus at one READ and one SEND every 2 cycles.
