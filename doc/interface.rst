Interface of host_layer
=======================

host_layer is the host-side transaction layer of one DDR5 subchannel of a
persistent-memory DIMM controller. The host reads with its own read ID, the
media controller answers out of order, the block announces each finished read
in the response word, and the host pulls the burst with SEND. Writes are
credited, staged, checked by link CRC and sent to media. FLUSH completes once
every earlier write is persistent.

This note gives everything that can be seen at the ports and registers. The
testbench and its reference model are written from it.

Conventions
-----------

- Every port is synchronous to ``clk`` unless the tables say otherwise.
- Cycle ``n`` is the clock period that ends with rising edge ``n``. A signal
  "in cycle n" is the value sampled at edge ``n``.
- Every input except ``media_req_ready`` goes straight into a register.
  ``media_req_ready`` enables the clock gate of the request output register
  through one OR gate. Every output comes straight from a register.
- Five handshake outputs (``phy_ready``, ``phy_resp_valid``,
  ``phy_rddata_valid``, ``media_req_valid``, ``media_rsp_ready``) are also
  forced low while ``rst_n`` is asserted, without waiting for an edge. The
  other outputs take their reset values at the first rising edge of ``clk``
  after ``rst_n`` asserts.
- ``READ_TAGS`` is 128 in this design. The ID register reports it.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 25 8 8 59

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - main clock, 900 MHz (1.111 ns)
   * - ``rst_n``
     - in
     - 1
     - ``clk`` domain reset, active low, asserts asynchronously
   * - ``reg_clk``
     - in
     - 1
     - register port clock, 100 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - ``reg_clk`` domain reset, active low, asserts asynchronously
   * - ``phy_cmd_valid``
     - in
     - 1
     - a command is present on ``phy_cmd``
   * - ``phy_cmd``
     - in
     - 64
     - command word
   * - ``phy_ready``
     - out
     - 1
     - the ``clk`` domain is out of reset. It never throttles commands
   * - ``phy_resp_valid``
     - out
     - 1
     - ``phy_resp`` holds at least one event
   * - ``phy_resp``
     - out
     - 16
     - response word, all zero while ``phy_resp_valid`` is low
   * - ``phy_wrdata_valid``
     - in
     - 1
     - a write data beat is present
   * - ``phy_wrdata``
     - in
     - 320
     - write data beat
   * - ``phy_wrcrc``
     - in
     - 40
     - per-lane CRC-8 of the burst, sampled with beat 1
   * - ``phy_rddata_valid``
     - out
     - 1
     - a read data beat is present
   * - ``phy_rddata``
     - out
     - 320
     - read data beat, zero while ``phy_rddata_valid`` is low
   * - ``phy_rdcrc``
     - out
     - 40
     - per-lane CRC-8 of the burst, with beat 1, zero otherwise
   * - ``phy_rddata_poison``
     - out
     - 1
     - the burst is poisoned, on both beats, low while ``phy_rddata_valid``
       is low
   * - ``media_req_valid``
     - out
     - 1
     - a request transfer is offered
   * - ``media_req_ready``
     - in
     - 1
     - media takes the transfer
   * - ``media_req_write``
     - out
     - 1
     - 1 for a write request, 0 for a read request
   * - ``media_req_tag``
     - out
     - 7
     - read tag or write entry
   * - ``media_req_addr``
     - out
     - 40
     - burst address
   * - ``media_req_poison``
     - out
     - 1
     - the write data is poisoned
   * - ``media_req_last``
     - out
     - 1
     - last transfer of the request
   * - ``media_req_data``
     - out
     - 320
     - write data beat, zero for a read request
   * - ``media_rsp_valid``
     - in
     - 1
     - a response transfer is offered
   * - ``media_rsp_ready``
     - out
     - 1
     - the block takes the transfer
   * - ``media_rsp_write``
     - in
     - 1
     - 1 for a write completion, 0 for read data
   * - ``media_rsp_tag``
     - in
     - 7
     - read tag or write entry
   * - ``media_rsp_last``
     - in
     - 1
     - last transfer of the response
   * - ``media_rsp_poison``
     - in
     - 1
     - the read data beat is poisoned
   * - ``media_rsp_data``
     - in
     - 320
     - read data beat
   * - ``reg_req``
     - in
     - 1
     - register access request (``reg_clk``)
   * - ``reg_write``
     - in
     - 1
     - 1 for a write (``reg_clk``)
   * - ``reg_addr``
     - in
     - 12
     - byte address (``reg_clk``)
   * - ``reg_wdata``
     - in
     - 32
     - write data (``reg_clk``)
   * - ``reg_ack``
     - out
     - 1
     - access complete (``reg_clk``)
   * - ``reg_error``
     - out
     - 1
     - the access failed, valid with ``reg_ack`` (``reg_clk``)
   * - ``reg_rdata``
     - out
     - 32
     - read data, valid with ``reg_ack`` (``reg_clk``)
   * - ``reg_irq``
     - out
     - 1
     - interrupt, a level (``reg_clk``)
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional mode
   * - ``scan_mode``
     - in
     - 1
     - scan test mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - scan chain inputs, chains 0 to 6 on ``clk``, chain 7 on ``reg_clk``
   * - ``scan_out``
     - out
     - 8
     - scan chain outputs

Data layout
~~~~~~~~~~~

A burst is 64 data bytes and 16 host check bytes (640 bits), carried as two
beats of 320 bits in consecutive cycles. Bit ``64*j + 8*u + d`` of a beat is
device lane ``j`` (0 to 3 data, 4 check bytes), unit interval ``u`` of that
beat, DQ ``d``. The block does not interpret the check bytes.

Each lane carries its own CRC-8 on ``phy_wrcrc`` and ``phy_rdcrc`` bits
``8*j+7 : 8*j``. The polynomial is x^8 + x^2 + x + 1 (0x07), the register
starts at zero, and there is no final inversion or reflection. The message is
the lane's 128 bits in this order: beat 0 bit 0 to bit 63 of the lane, then
beat 1 bit 0 to bit 63. For each message bit ``b`` the register ``c`` becomes
``{c[6:0], 1'b0} ^ ((c[7] ^ b) ? 8'h07 : 8'h00)``.

Command word
------------

A command is taken in each cycle in which ``phy_cmd_valid`` is high and
``phy_ready`` is high. There is no back-pressure, so every command is either
executed or logged as an error and dropped.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - values
   * - 2:0
     - opcode
     - 0 NOP, 1 READ, 2 WRITE, 3 SEND, 4 FLUSH, 5 to 7 reserved
   * - 5:4
     - confirm
     - 0 none, 1 clean, 2 replay, 3 reserved
   * - 15:8
     - read ID
     - host's tag for a READ
   * - 55:16
     - address
     - 64-byte burst address for READ and WRITE
   * - 3, 7:6, 63:56
     - reserved
     - ignored

The confirm field acts before the opcode of the same command, so a command
with replay and SEND resends the oldest unconfirmed burst. It acts whether the
opcode is then executed or refused, so a confirm on a reserved opcode, on a
command without a credit or on a refused SEND still frees or replays its
burst.

Response word
-------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 0
     - read_ready
     - a read burst is announced and can be pulled with SEND
   * - 1
     - read_poison
     - the announced burst is poisoned (with read_ready, else 0)
   * - 9:2
     - read_id
     - the read ID of the announced burst (with read_ready, else 0)
   * - 11:10
     - write_credits
     - number of write credits returned, 0 to 3
   * - 12
     - fence_done
     - the oldest outstanding FLUSH completed
   * - 13
     - fence_failed
     - the oldest outstanding FLUSH completed as failed
   * - 14
     - error
     - an entry was added to the error log, or an error was lost
   * - 15
     - reserved
     - 0

At most one read is announced, and at most one fence completes, in a cycle.
``fence_done`` and ``fence_failed`` are never both set.

Credits
-------

The command path cannot be stalled, so the host keeps three counts. Each
starts at its reset value when ``phy_ready`` rises. A credit returned in
cycle n can be used from cycle n+1.

.. list-table::
   :header-rows: 1

   * - credit
     - reset value
     - taken by
     - returned by
   * - write
     - 128
     - each WRITE
     - ``write_credits`` when the write's entry is freed
   * - read
     - 144 (``READ_TAGS`` + 16)
     - each READ
     - each ``read_ready``
   * - flush
     - 8
     - each FLUSH
     - each ``fence_done`` or ``fence_failed``

A READ, WRITE or FLUSH sent without a credit is a protocol error. It is
logged and dropped, and it takes no credit.

Normal operation
----------------

Reads
~~~~~

1. The host sends READ with a read ID and an address, and takes a read
   credit.
2. The block gives the read a tag (0 to 127). If no tag is free, the READ
   waits for one. Requests reach media in host command order, so a READ that
   waits for a tag also holds back every later request.
3. Media answers with two transfers (beat 0, then beat 1 with
   ``media_rsp_last``), in any order among reads and at any latency.
4. Once both beats are stored, ``read_ready`` goes out with the read ID. A
   burst is poisoned when either beat carried ``media_rsp_poison``.
5. The host pulls announced bursts with SEND, oldest announcement first,
   from the cycle after the announcement.
   The first beat is on ``phy_rddata`` exactly 6 cycles after the SEND was
   on ``phy_cmd`` (SEND in cycle n, beats in cycles n+6 and n+7).
   ``phy_rdcrc`` carries the CRC with beat 1, and ``phy_rddata_poison`` is
   high on both beats of a poisoned burst.
6. The host checks the burst and answers it with a confirm in a later
   command: clean frees the burst's buffer entry, replay asks for it again.

The block holds each burst in its read buffer until it is confirmed clean, so
a failed transfer can be replayed. The buffer has 128 entries, and all of
them can hold announced bursts before ``media_rsp_ready`` falls.

The block does not check read IDs. The host can reuse an ID while an earlier
READ with that ID is outstanding, and then tells the two apart by the order of
their read_ready.

Send and confirm rules
~~~~~~~~~~~~~~~~~~~~~~

- SENDs must be at least 2 cycles apart, because a burst holds the read data
  pins for 2 cycles.
- A burst is "delivered" once its beat 1 has been on the pins. Confirms
  refer to the oldest burst that was sent and is not yet confirmed.
- A clean confirm frees that burst. It is only legal once that burst has been
  delivered, so from cycle n+8 for a SEND in cycle n.
- A replay moves the send point back to that burst, which must also have been
  delivered. Every earlier SEND that is not yet confirmed is cancelled,
  whether its beat 1 has been on the pins or not. The host discards the
  bursts of those SENDs, sends no confirm for them, and pulls them again with
  new SENDs, which return them in the same order. A resent burst counts as
  delivered only after the beat 1 of its new SEND.
- The beats of a cancelled SEND still appear on the read data pins 6 and 7
  cycles after that SEND, so the host keeps the shared bus free for them.
- Each delivered burst that was not cancelled needs exactly one confirm.

Writes
~~~~~~

1. The host sends WRITE with an address and takes a write credit. The block
   gives the write an entry (0 to 127).
2. The write data follows in command order, at least 2 cycles after its
   WRITE (WRITE in cycle n, first beat in cycle n+2 or later), as two beats
   in consecutive cycles with ``phy_wrdata_valid`` high. ``phy_wrcrc`` is
   sampled with beat 1.
3. The block checks each lane's CRC. A mismatch on any lane poisons the
   write and is logged. A poisoned write is still sent to media, with
   ``media_req_poison`` set.
4. The write request goes to media after its data is stored, in host command
   order among all requests: two transfers with the same write bit, tag and
   address, carrying beat 0 and then beat 1 with ``media_req_last``.
5. Media answers with one transfer (``media_rsp_write`` high), which means the
   write is persistent. The entry is freed and a write credit goes back in
   ``write_credits``.

Write data pairing: a valid cycle is beat 0 unless the cycle before it was a
beat 0, in which case it is beat 1. A beat 0 that is not followed by a valid
cycle is discarded and logged, and consumes no WRITE. Every WRITE, refused
ones too, takes the next data burst, so data always lands on its own command.
A refused WRITE's data is discarded with no event. A burst with no WRITE
waiting for data is discarded and logged as code 5. Neither is CRC-checked, so
a bad CRC on a discarded burst adds no code 6. At most 16 refused WRITEs can
wait for their data at once, beyond the accepted ones. A host that exceeds
this has already broken the credit rule twice, and the block then no longer
keeps data aligned with its commands.

Fences
~~~~~~

The host sends FLUSH and takes a flush credit. The FLUSH covers every WRITE
that was accepted since the previous accepted FLUSH. It completes after every
write accepted before it, in this and earlier fences, has been acknowledged
persistent by media. Fences complete in order, one per cycle at most, with
``fence_done``, or with ``fence_failed`` when a write that it covers was
poisoned or dropped (see "Table errors"). A FLUSH with no writes to cover
still waits for earlier fences. A fence never waits for reads, and no request
waits for a FLUSH.

Media channels
--------------

Both media channels transfer in each cycle in which valid and ready are high.
Once ``media_req_valid`` is high it stays high, with the request fields
unchanged, until the transfer is taken. ``media_rsp_ready`` can be low at any
time, for example while the read buffer has no free entry.

- A read request is one transfer with ``media_req_write`` low,
  ``media_req_last`` high and zero data and poison.
- A write request is two transfers in a row (no other request between them),
  with beat 0 and then beat 1 with ``media_req_last`` high. The write bit,
  tag, address and poison are the same on both.
- The request fields are undefined while ``media_req_valid`` is low.
- A read response is two transfers in a row (no other read transfer between
  them, while idle cycles and write completions may come between them), beat
  0 with ``media_rsp_last`` low and beat 1 with it high, both with the read's
  tag.
- A write completion is one transfer with ``media_rsp_write`` and
  ``media_rsp_last`` high. Its data and poison are ignored.

A media transaction is named by its tag and its write bit, so read tags and
write entries can share numbers. A read tag is outstanding from the cycle
media takes its request until beat 0 of its response is taken. A READ that
holds a tag but waits behind earlier requests has not made it outstanding. A
write entry counts as sent from the cycle media takes its beat 1. A read tag
is free again as soon as beat 0 of its response is stored, which is the cycle
after it is taken unless the read buffer is full. In that case the
beat waits in the block, with ``media_rsp_ready`` low, until a clean confirm
frees an entry. Media must accept a new read request with that tag while beat
1 of the old response is still to be sent. Media must keep the order of
requests to one address. Media latency is counted from the cycle a request's
last transfer is taken to the cycle its response's last transfer is taken.

The block drops and logs a response that it does not expect: read data for a
tag that is not outstanding, a beat 1 without its beat 0, a beat 0 while
another read's beat 1 is awaited, a read beat 0 with ``media_rsp_last`` high,
and a write completion for an entry that was not sent. Each dropped transfer
is an event of its own, so a beat 0 and a beat 1 for a tag that is not
outstanding are two events. A dropped transfer changes nothing else, so its
tag stays outstanding. A write completion that comes between the two
beats of a read response is taken as usual.

Media returns data that was written with ``media_req_poison`` with
``media_rsp_poison`` set, so a read of a poisoned write is poisoned.

Throughput
----------

The block sustains one 64-byte burst every 2 cycles on each side.

- Reads: a tag is held from its request until beat 0 of its response and is
  reusable in the next cycle, so with media latency M it is reused every M+1
  cycles. 128 tags carry one read every 2 cycles for M up to 255. Beyond that
  the rate falls to 128 reads per M+1 cycles.
- Writes: the write credits cover 256 cycles at one write every 2 cycles.
  The credit loop is the host's reaction, the data delay, the burst (2), the
  block's own stages (about 12 cycles) and the media completion latency. Full write rate holds for a media completion latency of
  up to 200 cycles with a host that answers a credit within 30 cycles.
- The PHY data bus is shared by reads and writes, so mixed traffic totals one
  burst every 2 cycles on the PHY side.

Host obligations
~~~~~~~~~~~~~~~~

- The host must pull announced bursts without first waiting for a fence or a
  credit. Write completions share the media response channel with read data,
  so while the read buffer is full of unsent bursts, completions, credits and
  fences wait behind the read data.
- The host keeps its counts of credits and never sends a command without one.
- The host places write data and read bursts on the shared DRAM bus using the
  fixed SEND latency.
- ``phy_wrdata`` and ``phy_rddata`` are separate ports, so write beats may
  come in any cycle.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - READ and WRITE to one address
     - requests reach media in command order, so a READ after a WRITE
       returns the new data and a READ before it the old data
   * - READ waiting for a tag, then a WRITE to its address
     - the WRITE waits behind the READ, the READ returns the old data
   * - two WRITEs to one address
     - media receives them in command order, the later one persists last
   * - two READs of one address
     - both return the same data unless a WRITE lies between them
   * - a tag freed by beat 0 and reissued while beat 1 is pending
     - legal. Media must keep the two apart by the order of its transfers
   * - read-ready order
     - free. It follows media's response order, not command order. SEND
       returns bursts in read-ready order
   * - a confirm and a SEND in one command
     - the confirm acts first
   * - a fill and a drain of one read buffer bank
     - never in one cycle. The SEND latency is fixed either way
   * - a credit returned and a command that needs it in one cycle
     - the returned credit can only be used by a later command
   * - a FLUSH and a WRITE's completion in one cycle
     - the fence completes at the earliest in the next cycle
   * - a READ after a WRITE that was refused or dropped by a table error
     - the READ returns the data from before that WRITE
   * - a register read during traffic
     - the read returns the state of one ``clk`` cycle between the rise of
       ``reg_req`` and the rise of ``reg_ack``, which cycle is not fixed
   * - a write that clears a counter and an event counted in one cycle
     - the write wins, and the counter reads zero after it
   * - an ERROR_LOG read on a full log and a new event in one cycle
     - the read removes the oldest entry, and the new event is lost and sets
       the overflow flag
   * - events whose inputs are closer together than the ``error`` bit bound
       (Response times)
     - their log order is free, since the block logs some codes later than
       others

Response times
--------------

The tests rely on these bounds. Other delays are not fixed.

.. list-table::
   :header-rows: 1

   * - output
     - bound
   * - ``phy_ready`` after ``rst_n`` rises
     - rises with the third rising edge of ``clk``, or the first with
       ``scan_mode`` high
   * - read_ready after beat 1 of its response is taken
     - 24 cycles
   * - ``write_credits`` for a write after its completion is taken
     - 24 cycles
   * - a fence after the last completion of the writes it covers, its FLUSH
       and the previous fence
     - 24 cycles
   * - the ``error`` bit of codes 7 and 8 found at issue, the credit and
       fence result of a write dropped by a table error, and the read_ready
       of a READ that is not sent for such a word (which also waits while the
       read buffer is full), after the later of the READ (the data, for a
       WRITE) and the cycle media took the last transfer of the request
       before it
     - 96 cycles
   * - the ``error`` bit of any other event after the input that caused it
     - 8 cycles
   * - ``reg_ack`` after ``reg_req`` rises
     - 60 ``reg_clk`` cycles
   * - ``reg_irq`` after the log, the overflow flag, UNCORRECTED or either
       interrupt enable changes
     - 12 ``reg_clk`` cycles

Errors
------

Protocol errors, CRC errors, uncorrectable table errors and unexpected media
responses are logged. Single-bit table errors are corrected and counted only.

.. list-table::
   :header-rows: 1

   * - code
     - event
     - what the host sees
   * - 1
     - READ, WRITE or FLUSH without a credit
     - the command is dropped
   * - 2
     - SEND with nothing announced, or less than 2 cycles after the last
       accepted SEND
     - the SEND is dropped
   * - 3
     - confirm with no delivered, unconfirmed burst, or reserved confirm
     - the confirm is ignored, the opcode still acts
   * - 4
     - reserved opcode
     - the command is dropped
   * - 5
     - write data with no WRITE waiting, or a lone beat 0
     - the data is discarded
   * - 6
     - write CRC mismatch on one or more lanes
     - the write is poisoned, its fence fails
   * - 7
     - uncorrectable read tag table word
     - the read completes poisoned
   * - 8
     - uncorrectable write table word
     - the write is dropped, its credit returns, its fence fails
   * - 9
     - unexpected media response
     - the transfer is dropped

Each cycle at most one event enters the 16-entry error log, the lowest code
first. The others of that cycle, and any event that finds the log full, set
the overflow flag. The ``error`` bit of the response word is set once for each
cycle in which events were logged or lost, within the bound of "Response
times" after the input that caused the event was at the pins. For a lone
beat 0 that input is the cycle after the beat, in which no beat follows. For
a code 7 found when the response arrives, that input is beat 1 of the
response.

Table errors
~~~~~~~~~~~~

The read tag table and the write table each hold a (64,57) SEC-DED word per
tag or entry. A single-bit error is corrected and counted at each read of the
word.

A READ that finds a free tag and no READ waiting has its word read twice, when
its request is issued to media and when beat 0 of its response is taken. A
READ that waited for a tag can be issued without the first read, so its word
is read once or twice. A write table word is read once, when the write is
issued to media. A bit that changes in a stored word after it was written is
found by the reads that follow.

- An uncorrectable read tag word found at issue is not sent to media. The
  read completes through the normal path with an all-zero poisoned burst, and
  ``read_ready`` goes out with its read ID and ``read_poison``. This is always
  the case for a READ that found a free tag.
- An uncorrectable read tag word found when the response arrives returns the
  data poisoned.
- An uncorrectable write table word is not sent to media. The write's credit
  returns and its fence reports failed.

Error injection (the INJECT register) corrupts the next word written to the
chosen table, so both cases can be reached from the register port.

Register port
-------------

The register port runs on ``reg_clk`` with a four-phase handshake. The host
raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable,
and holds them until ``reg_ack`` rises. ``reg_rdata`` and ``reg_error`` are
valid while ``reg_ack`` is high, and ``reg_error`` is low while ``reg_ack``
is low. The host then drops ``reg_req``, the block
drops ``reg_ack``, and the host can raise ``reg_req`` again once ``reg_ack``
is low. An access takes a few ``reg_clk`` cycles because it crosses into the
``clk`` domain, where the registers live.

An access to an address that is not in the map, or not a multiple of 4,
completes with ``reg_error`` and zero data and changes nothing.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - contents
   * - 0x000
     - ID
     - read
     - [15:0] 0x4854, [23:16] ``READ_TAGS``, [31:24] version 2
   * - 0x004
     - CONTROL
     - read, write
     - [0] log interrupt enable, [1] uncorrectable-error interrupt enable,
       both reset 0
   * - 0x008
     - STATUS
     - read, write
     - [4:0] error log count, read only, [8] overflow flag (write 1 to
       clear)
   * - 0x00C
     - ERROR_LOG
     - read
     - oldest log entry, removed by the read. Zero when the log is empty
   * - 0x010
     - INJECT
     - read, write
     - [0] arm the read tag table, [1] arm the write table, [2] double-bit
       (else single-bit). An armed bit clears when its table's next word is
       written with bit 0 (and bit 1 for double) flipped
   * - 0x014
     - OCCUPANCY
     - read
     - [7:0] free write entries, [15:8] free read tags, [19:16] outstanding
       fences
   * - 0x020
     - CORRECTED
     - read, write
     - [15:0] corrected table errors, both tables. Saturates, a write clears
   * - 0x024
     - UNCORRECTED
     - read, write
     - [15:0] uncorrectable table errors. Saturates, a write clears
   * - 0x028
     - CRC_ERRORS
     - read, write
     - [15:0] write bursts with a CRC mismatch. Saturates, a write clears
   * - 0x02C
     - PROTOCOL_ERRORS
     - read, write
     - [15:0] events with codes 1 to 5 and 9. Saturates, a write clears

Bits outside the fields read as 0 and are ignored on write.

A log entry holds [3:0] the code, [15:8] what the event names and [20:16]
the lane mask of a CRC mismatch (zero for other codes). The named field is the
read ID for a READ without a credit (code 1), the write entry for codes 6 and
8, the tag for code 7, the media transfer's tag for code 9, and zero
otherwise. Which entry a WRITE gets is not fixed.

CORRECTED counts each table read that corrected a bit, so an error that stays
in a stored word counts again at each read of that word. The counters also
count events that were lost to a full log. The log and the counters hold an
event no later than the cycle of its ``error`` bit. A write to ID, ERROR_LOG
or OCCUPANCY completes without error and changes nothing.

``reg_irq`` is high while CONTROL[0] is set and the log is not empty or the
overflow flag is set, or while CONTROL[1] is set and UNCORRECTED is not
zero. Either source alone raises it. With only CONTROL[1] set, an
uncorrectable table error raises ``reg_irq``, which then stays high until
UNCORRECTED is written (cleared), whatever the log holds. A write to
UNCORRECTED in the same cycle as an uncorrectable error clears the counter
and the error is not counted, so with only CONTROL[1] set it raises no
interrupt, though the log holds it. Version 1 (release
1.1 and before) had only CONTROL[0], read CONTROL[1] as 0 and reported
version 1 in ID.

Resets
------

Each domain's reset asserts asynchronously and is released through a reset
synchronizer, two edges of its own clock after the reset input rises.

``clk`` domain (``rst_n``)
~~~~~~~~~~~~~~~~~~~~~~~~~~

- While ``rst_n`` is asserted, and until ``phy_ready`` rises, ``phy_ready``,
  ``phy_resp_valid``, ``phy_rddata_valid``, ``media_req_valid`` and
  ``media_rsp_ready`` are low, and commands and write data are ignored.
- Everything in flight is lost: announced and unsent bursts, writes not yet
  completed, fences. Credits, tags, entries, registers and counters return to
  their reset values.
- ``rst_n`` is the subchannel reset. The host's PHY side and the media
  controller's channels must be reset with it, because a response from before
  the reset would otherwise land on a reused tag or entry. Such responses are
  dropped and logged when they do arrive.
- The first command is taken in the first cycle in which ``phy_ready`` is
  high.
- A register access that starts and ends while the ``clk`` domain is in
  reset, from the assertion of ``rst_n`` until ``phy_ready`` rises,
  completes with ``reg_error`` and changes nothing. An access whose
  ``reg_req`` rises 2 or more ``reg_clk`` cycles after ``phy_ready`` rose,
  and that ends before ``rst_n`` asserts again, completes normally. Any other
  access overlaps an assertion or a release of ``rst_n`` and completes either
  normally or with ``reg_error``. A write that completes normally then may
  have been undone by the reset.

``reg_clk`` domain (``reg_rst_n``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- While ``reg_rst_n`` is asserted, ``reg_ack``, ``reg_error``, ``reg_rdata``
  and ``reg_irq`` are low and ``reg_req`` is ignored.
- An access under way is abandoned. It takes effect once or not at all, so an
  abandoned write lands at most once and an abandoned ERROR_LOG read removes
  at most one entry. Traffic in the ``clk`` domain carries on unaffected, and
  the registers, which live in the ``clk`` domain, keep their values.
- A request raised in the first cycle after the reset ends completes
  normally, although it can take a few cycles longer than usual.
- ``reg_clk`` may stop while ``reg_rst_n`` is asserted.

Scan
----

With ``scan_mode`` low the scan inputs are inert. Each ``scan_out`` follows
the last flop of its chain, so it is undefined in functional mode.
``scan_en`` high enables every clock gate and holds every SRAM chip enable
off. With ``scan_mode`` high each reset synchronizer's output follows its
reset input directly, so the tester controls the resets. There are eight
chains, ``scan_in[i]`` to ``scan_out[i]``, seven on ``clk`` and one on
``reg_clk``, stitched in the layout.
