RTL notes for host_layer
========================

host_layer is written as one module per file in ``rtl/``. Every unit runs on
``clk`` except ``register_port``, which also holds the ``reg_clk`` side of the
register handshake. The parameter ``READ_TAGS`` is 128.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - unit
     - contents
   * - ``command_decode``
     - command input register, credit checks (read, write, flush), response word
   * - ``send_control``
     - SEND and confirm decode, read ring pointers, send pipeline control
   * - ``read_buffer``
     - 10 single-port SRAMs in two beat banks, bank phase, fill alignment,
       poison and zero flag per entry
   * - ``read_return``
     - bank capture registers, beat select, CRC-8 generation, PHY read outputs
   * - ``media_response``
     - response input stage, one-beat skid, read burst checks, ring
       allocation, completion and read-ready announcement, write completion
       hand-off
   * - ``read_tags``
     - tag allocator, 16-entry wait queue, read IDs, outstanding flags, read
       tag table with SEC-DED and its read pipeline
   * - ``media_request``
     - order queues, table reads at dispatch, write data drain, output slots and
       the output stage
   * - ``write_receive``
     - PHY write data input, burst pairing, data slots in command order, CRC
       check
   * - ``write_buffer``
     - 10 single-port SRAMs in two beat banks, bank phase, fill alignment
   * - ``write_table``
     - entry allocator, write table with SEC-DED, per-entry epoch, poison and
       sent flags, completion queue
   * - ``fence_tracker``
     - write epochs and in-order fence completion
   * - ``register_file``
     - registers, 16-entry error log, counters, error injection
   * - ``register_port``
     - four-phase handshake across ``reg_clk`` and ``clk``
   * - ``link_crc``, ``secded_encode``, ``secded_decode``
     - CRC-8 over one lane of one beat, (64,57) SEC-DED
   * - ``sram_sp_128x64``, ``sram_2p_128x64``
     - macro wrappers with one input register per macro pin
   * - ``clock_gate``, ``sync_cell``, ``reset_sync``
     - ICG (``ICGx2_ASAP7_75t_R``), two-flop synchronizer, reset synchronizer

Memories
--------

Each wrapper holds the registers for the macro's address, data and enables,
so every macro input comes straight from a flop placed beside its pins. The
address and data registers are clock gated by the access enable. The chip
enables (and the register file's read and write enables) are ANDed with
``~scan_en`` after the register. Read data goes straight into a capture
register in the unit that reads it. The register file's write mask is tied
high because whole words are always written.

The floorplan finds the macros by these paths:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - instance
     - macro
   * - ``u_read_buffer/u_bank{0,1}_lane{0..4}/u_ram``
     - ``fakeram7_128x64`` (10)
   * - ``u_write_buffer/u_bank{0,1}_lane{0..4}/u_ram``
     - ``fakeram7_128x64`` (10)
   * - ``u_read_tags/u_table/u_ram``
     - ``fakeregfile_128x64``
   * - ``u_write_table/u_table/u_ram``
     - ``fakeregfile_128x64``

Lane ``k`` of a bank holds bits ``64k+63:64k`` of its beat. Bank 0 holds beat
0 and bank 1 beat 1. The five lane macros of one bank see the same address,
so synthesis must keep their input registers apart (register policy ``keep``)
for the one-flop-per-pin placement to hold.

The behavioural models in ``models/`` read on the rising edge when the chip
enable is high and the write enable low, and hold ``rd_out`` otherwise. The
register file writes under its bit mask on ``wclk`` and reads on ``rclk``.

Bank phases
~~~~~~~~~~~

Each buffer has a free-running phase bit. In a cycle with phase high, bank 0
input registers are loaded for the drain side and bank 1 for the fill side.
With phase low it is the other way round. A fill beat that arrives in the
wrong phase waits one cycle in a hold register. Fill and drain therefore never
meet on a macro, and neither side yields in steady state.

Read path
---------

Cycle numbers below count from the cycle in which a signal is at the pins.

Send path
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - cycle
     - step
   * - n
     - SEND on ``phy_cmd``, taken into the input register
   * - n+1
     - decode, confirm, entry select (send pointer or, on replay, head). If
       the phase allows it, bank 0 input registers are loaded now (early)
   * - n+2
     - bank 0 read (early) or bank 0 registers loaded (late). Flag lookup
   * - n+3
     - beat 0 captured (early) or bank 0 read (late)
   * - n+4
     - beat 0 captured (late), beat 1 captured (early)
   * - n+5
     - beat 0 into the output register, beat 1 captured (late), beat 0 CRC
       partial
   * - n+6
     - beat 0 on ``phy_rddata``. Beat 1 and ``phy_rdcrc`` into the output
       register
   * - n+7
     - beat 1 on the pins
   * - n+8
     - the burst counts as delivered from here on

An early burst waits in its capture registers for the extra cycle. A capture
register is only written by the next read of its bank, which comes 2 cycles
later at the earliest, so the latency is exactly 6 in both cases. The CRC is
computed as ``crc(crc(0, beat 0), beat 1)`` per lane, the first half at n+5.

The read buffer is a ring in arrival order rather than an entry allocator
with a ring of entry numbers. Both beats of a response arrive with no other
read beat between them and entries are freed in confirm order, so the entry
number is the ring position itself. This removes a 128-entry free list, a find-first and a 128 x 7 ring
memory, and SEND needs no lookup before the bank read. The ring has four
pointers of 8 bits: tail (next to allocate, in ``media_response``), ready
(next burst whose read_ready the host has not seen), send and head (oldest
unconfirmed) and a delivered pointer (in ``send_control``). A replay sets send
and delivered back to head and clears the delivered count of every send still
in the pipeline.

The ready pointer and the credit counts of ``command_decode`` take a
read_ready or credit from the response word in the cycle after it is on
``phy_resp``. A SEND or command decoded in that cycle was sent in the cycle of
the response, so it finds the burst or credit missing, as the host's own count
does.

Responses
~~~~~~~~~

A response beat is taken into the input register in cycle e and classified
in e+1. A beat 0 is accepted when its tag is outstanding and no beat 1 is
awaited. It takes the ring tail, frees its tag and starts a read of the tag's
table word. Beats are written to the bank before the checks end. A beat that
is then dropped lands in a free entry, or in bank 1 of the pending entry,
which the real beat 1 overwrites. While the ring is full no beat is written
except the awaited beat 1, because the tail entry is then the head entry.

The table word arrives decoded in e+5 and carries the burst's read ID and
beat 0 poison with it. The burst completes when both the check and beat 1 are
in, and read-ready goes out on ``phy_resp`` 3 cycles later. Completions are in
ring order because only one burst can wait for its beat 1 at a time.

All 128 entries can hold bursts. ``media_rsp_ready`` is registered, so one
more transfer can arrive after it falls, and we size the rule for that
transfer rather than keep entries in reserve:

- Ready stays high while an entry is left after the allocation of the
  current cycle. Two transfers in a row never hold two accepted beats 0,
  because a second beat 0 while a beat 1 is awaited is dropped.
- Ready also stays high while a beat 1 is awaited, since it needs no entry.
  The last burst therefore always completes.
- A beat 0 that arrives after ready has fallen finds the ring full and waits
  in a one-beat skid register. Ready stays low while the skid is full, so
  nothing can arrive behind it. The skid beat is written as soon as a clean
  confirm frees the head entry.

The skid holds only an expected beat 0, so it keeps the tag, poison bit and
data and not the classification. The checks read the input register
directly, and the skid's select only reaches the data, tag and poison
muxes. Injected completions take an entry only when the ring is not full
and no beat 0 is waiting.

Tags
~~~~

A READ takes the precomputed next free tag at decode when no other READ is
waiting. Otherwise it joins the 16-entry wait queue with its address and read
ID. A tag freed by a response goes straight to the oldest waiting READ. A
waiting READ is never overtaken by a later READ for a tag, so every tag held
by an undispatched READ belongs to a READ ahead of the waiting ones. This avoids
a deadlock in the wait queue and bounds it by the 16 extra read credits.

When the waiting READ is also the oldest request and nothing ahead of it is
in flight, it goes from the response's input register straight into the
media output register in cycle e+1. The tag is then reused every M+1 cycles
(media latency M). Our own testbench run at M = 255 gave 2.000 cycles per
burst.

The allocator keeps the next free tag and its one-hot form in registers. The
find-first over the free vector with that tag masked out runs in the cycle of
the decode, in parallel with it, and is loaded only when the tag is taken.
The write entry allocator works the same way.

Table writes go through a staging register, so a released tag's old word is
read one cycle before the new owner's word is written. Read IDs are written
from the same register, and the response's read ID is looked up one stage
after the release for the same reason.

Write path
----------

A WRITE takes the next free entry at decode (n+1), stages its table word and
joins the order queue and the data slot queue. Data beats are taken in cycle
d and paired in d+1. Beat 0 is written to its entry before its pairing is
known, since a lone beat 0 leaves the entry waiting for data anyway. The CRC
partial of beat 0 is registered in d+1, the burst CRC of each lane in d+2 and
the compare in d+3, when the write counts as landed. Writes land in command
order, so the landed writes are the oldest writes in the order queue and a
count is enough.

The data slot queue has 144 slots (128 writes and 16 refused WRITEs). A
refused WRITE that finds it full gets no slot.

Request order
-------------

``media_request`` holds three shift queues with their heads at position 0,
so no wide read mux is needed.

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - queue
     - depth
     - contents
   * - type
     - 272
     - one bit per READ or WRITE in command order
       (``READ_TAGS`` + 16 + 128, all that the credits allow)
   * - read tag
     - 128
     - tags in the order READs got them
   * - write entry
     - 128
     - write entries in command order

A request starts when the type queue's head has its tag or entry (and, for a
write, landed data). The start (t) is followed by the table read (t+1), the
decoded word (t+5) and a 4-entry header queue. The emit stage then starts the
write buffer read of a write in the bank 0 drain phase and pushes beat 0 and
beat 1 into a 4-entry slot queue 2 and 3 cycles later. A read is pushed in
the same stage as beat 0. Uncorrectable words leave the header queue without a
media request. A read becomes a poisoned all-zero completion through
``media_response`` (zero flag in the read buffer), and a write is dropped
through the completion queue of ``write_table``.

Output stage
~~~~~~~~~~~~

The output register must hold its request until it is taken and move on in
the same edge, which needs ``media_req_ready`` at that edge. To keep the
input from driving logic, the output register and the slot read pointer are
clocked by a clock gate whose enable is
``media_req_ready | ~media_req_valid | ~reset``. The register therefore loads
exactly when a transfer is taken or when it holds nothing. An empty output
stage with an empty slot queue takes a pushed transfer in the same cycle.

A cycle without a push offers an all-zero item, so every request field
(``media_req_write``, ``media_req_last``, tag, address, poison and data) is
zero while the stage is empty. The header queue and the slots have no reset,
and the stage reloads on every edge while empty, so the fields are known
from the second edge of reset on.

A tag becomes outstanding, and a write entry sent, only when media takes the
transfer. A flop on the output clock toggles with each valid item that the
clock moves on, which is a transfer taken, and a copy of the item's tag and
type is loaded on the same edge. In the next cycle the toggle sets the read
tag's outstanding flag or, for beat 1 of a write, the entry's sent flag. A
response taken in the cycle of the transfer is checked in that next cycle, so
the checks also compare its tag with the taken transfer.

Write completions and fences
----------------------------

Media completions and dropped writes share a 4-entry completion queue in
``write_table``. A drop waits while the queue is more than half full, so a
completion always finds room. Each entry retires in two cycles: lookup of its
sent flag, epoch and poison, then free, credit and epoch count-down. The
sent flag is read as the completion arrives and kept with it in the queue, and
a completion for an entry that was not sent then is logged (code 9). The
entry stays sent until its completion retires, so a completion also counts
as sent only if no counted completion for the same entry waits in the queue
or at the retire stage. A repeated completion is logged like any other for
an entry that was not sent, and frees nothing.

OCCUPANCY must show the state of one cycle. A WRITE takes its entry at
decode, two cycles after the pins, and a completion frees its entry at
retire, four cycles after them, so the free count read by the registers adds
the counted completions between arrival and retire. Each entry is in that
sum once at most. The fence count there takes a
FLUSH at decode and drops a fence once its result has been on ``phy_resp``,
while the tracker's own count drops it two cycles before the result.

``fence_tracker`` gives every accepted WRITE the open epoch (4 bits, so nine
live epochs never alias). A FLUSH closes the epoch. The oldest fence completes
when its epoch count is zero, as failed when a write of that epoch was
poisoned or dropped.

Errors
------

``register_file`` registers the event lines of every unit, picks the lowest
code one cycle later, and sets the overflow flag for the others and for a full
log. The error bit reaches ``phy_resp`` 3 cycles after the event line. Two
units can report code 9 in one cycle (read response and write completion).

CORRECTED adds one for every decoded table read that corrected a bit, from
both tables in the same cycle if need be. The read tag table is read at
dispatch (not for a READ that takes the dispatch bypass) and again for the
response check, and the write table once at dispatch. A single-bit error in a
read tag word therefore counts once or twice. Reads whose result is thrown
away (a response check for a tag that is not outstanding) are not counted.

Clocks, resets and synchronizers
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - clock gate
     - registers
   * - each SRAM wrapper (22)
     - address, write enable and write data
   * - ``read_buffer``, ``write_buffer``
     - fill hold register
   * - ``read_return``
     - two bank capture registers, read data output register
   * - ``read_tags``, ``write_table``
     - table write staging
   * - ``media_response``
     - response skid register
   * - ``media_request``
     - four output slots, output register (enabled by ``media_req_ready``)

Every gate takes ``scan_en`` on its test enable.

There are three reset synchronizers. ``u_reset_sync`` gives the ``clk``
domain reset. ``u_port_reset_sync`` is a second copy that only gates the five
handshake outputs, so that their AND sits on a short net. ``u_reg_reset_sync``
gives the ``reg_clk`` reset. In scan mode each output follows its reset input.
All other flops have a synchronous reset or none.

The register port crosses with four ``sync_cell`` instances: request level
into ``clk``, acknowledge level, ``clk`` reset state and interrupt into
``reg_clk``. The address, write data and write bit are held while the request
level is high, and the read data and error bit while the acknowledge level is
high.

- ``rst_n`` alone: the five handshake outputs fall at once. Everything in the
  ``clk`` domain returns to reset. An access under way is either completed by
  the ``clk`` side after the reset, or completed by the ``reg_clk`` side with
  ``reg_error`` once it sees the reset. An access that starts while the
  ``clk`` domain is in reset completes with ``reg_error`` and is not sent.
- ``reg_rst_n`` alone: the ``reg_clk`` side drops its request and outputs. The
  ``clk`` side finishes an access it has already started and drops its
  acknowledge when it sees the request low. A new access starts only after
  the acknowledge has been low for 4 ``reg_clk`` cycles, so a late acknowledge
  is never taken for a new one.

Decisions where the interface description is silent
---------------------------------------------------

- A write completion is taken whatever its ``media_rsp_last``.
- A beat 0 that waits in the response skid releases its tag when it is
  written, because the response check reads the tag's table word then and a
  new owner must not overwrite it first. Until then OCCUPANCY counts the tag
  as held.
- An event in the same cycle as a write of 1 to STATUS bit 8 leaves the
  overflow flag set.
- ``reg_ack``, ``reg_error``, ``reg_rdata`` and ``reg_irq`` are ANDed with the
  ``reg_clk`` reset so that they are low while ``reg_rst_n`` is asserted.

Where the interface description and the design rules do not meet
----------------------------------------------------------------

- Bits 3, 7:6 and 63:56 of ``phy_cmd`` and all of ``scan_in`` are unread in
  the RTL. The structure check needs them listed.

Status
------

What was run:

- Verilator lint (``-Wall``) of the whole top with a behavioural ICG model: no
  errors, only warnings for unused bits (listed above, plus spare bits of
  internal buses).
- A quick synthesis of the top at SS (RVT and LVT cells) with a simple clock
  of 1.111 ns and the port budgets: about 52,000 cells, 15,300 of them
  registers. Kept hierarchy met the clock on the synthesis estimate with 5 ps
  to spare. Flattened, synthesis joined ``u_port_reset_sync`` with
  ``u_reset_sync`` (equal registers) and missed by 8 ps on the handshake
  outputs, so both synchronizers must be kept apart in the flow. The worst
  internal paths are the CRC-8 trees in ``write_receive`` and ``read_return``
  (about 1,050 ps).
- Two small directed testbenches of our own (not in the repository): writes
  read back after a FLUSH, 200 READs through the wait queue with every burst
  checked for data, CRC and a latency of 6, one replay, credits and fence; and
  full-rate reads at M = 255 (2.000 cycles per burst).
- The project testbench in the simulator as sign-off runs it: all twelve runs
  pass, including 128 announced bursts with SENDs held in the fences run.
- The four-state reset check: every output known after reset, with idle data
  inputs at zero and unknown.
- A random test of ``media_response`` alone (not in the repository), 200,000
  cycles per setting with confirms held back for up to 400 cycles, gaps of up
  to 8 cycles between beat 0 and beat 1, stray beats and injected
  completions. It checked that the ring never exceeds 128 entries and reaches
  128, that no beat arrives while the skid is full, that no write lands in a
  completed or unallocated entry, that every beat 0 is written with its own
  data and that every burst completes within 10 cycles of its beat 1.
- A flat synthesis of this revision (SS, RVT, LVT and SLVT cells): 58,027
  cells, 15,836 of them registers, and a worst slack of -56 ps on the
  synthesis estimate, in the write CRC of ``write_receive`` and in
  ``fence_tracker``. None of the twenty worst endpoints is in a unit changed
  for the skid. The revision before it gave 57,745 cells and -37 ps (write
  entry allocator, write CRC, ``fence_tracker``).

Rough cell counts from the kept hierarchy, without submodules:
``media_request`` 13,600, ``read_tags`` 9,400, ``write_receive`` 5,600,
``write_table`` 5,400, ``read_return`` 2,500 (and 1,600 in its CRC lanes),
``read_buffer`` 2,400, ``register_file`` 1,500, ``write_buffer`` 1,400,
``media_response`` 1,000, ``fence_tracker`` 800, each SRAM wrapper 150.

The testbench runs now cover error injection, write CRC errors, unexpected
responses, resets in traffic and the register port. Not yet run on this
revision: gate-level simulation, equivalence checking and the layout.
