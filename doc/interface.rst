Interface
=========

Muslin-UASP sits between a USB 3.2 device controller and the link to a storage device that runs in a hardware emulator. The controller side carries the four UAS pipes and a prime channel, each a valid/ready stream on ``clk_usb``. The emulator side carries one 64-bit word per cycle in each direction, on the link's own clocks. Firmware reaches the block over APB3.

All numbers in this document are decimal unless written as ``0x..``. ``STREAMS`` is the number of tracked streams (16 to 32). A stream ID on the USB side is the UAS tag, and tags 1 to ``STREAMS`` are valid.

Ports
-----

Clocks and resets
~~~~~~~~~~~~~~~~~

Every reset is active low, synchronized in its own domain and applied synchronously, so it takes effect, and ends, on the second rising edge of its clock after the port changes. The first cycle after a reset ends is the cycle after that edge. The minimum lengths below are counted in cycles of the reset's own clock, with every clock running.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk_core``
     - in
     - core clock, 900 MHz (1.111 ns)
   * - ``rst_core_n``
     - in
     - core reset, at least 128 ``clk_core`` cycles
   * - ``clk_usb``
     - in
     - USB controller clock, 312.5 MHz (3.2 ns)
   * - ``rst_usb_n``
     - in
     - USB reset, at least 32 ``clk_usb`` cycles
   * - ``clk_emu_rx``
     - in
     - link receiver's divided forwarded clock, 100 MHz
   * - ``rst_emu_rx_n``
     - in
     - receive reset, at least 16 ``clk_emu_rx`` cycles
   * - ``clk_emu_tx``
     - in
     - link transmitter clock, 100 MHz
   * - ``rst_emu_tx_n``
     - in
     - transmit reset, at least 16 ``clk_emu_tx`` cycles
   * - ``clk_apb``
     - in
     - APB clock, 100 MHz
   * - ``rst_apb_n``
     - in
     - APB reset, at least 8 ``clk_apb`` cycles

USB pipes
~~~~~~~~~

Each pipe is a valid/ready stream on ``clk_usb``. A beat is transferred in a cycle in which both ``valid`` and ``ready`` are high. Once ``valid`` is high it stays high, with the other signals stable, until the beat is transferred. An IU or a data packet is a sequence of beats ending with ``last``.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Description
   * - ``valid``
     - 1
     - beat offered by the sender
   * - ``ready``
     - 1
     - beat accepted by the receiver
   * - ``data``
     - 128
     - byte ``i`` of the beat is ``data[8i+7:8i]``
   * - ``stream``
     - 16
     - stream ID (UAS tag) on the data pipes, the tag of the IU on the status pipe, 0 on the command pipe
   * - ``last``
     - 1
     - last beat of the IU or packet
   * - ``bytes``
     - 4
     - valid bytes in the beat, 0 meaning 16; only the last beat may have fewer than 16

.. list-table::
   :header-rows: 1

   * - Pipe
     - Direction of ``valid``
     - Carries
   * - ``usb_cmd_``
     - in
     - Command IUs (32 bytes, two beats) and Task Management IUs (16 bytes, one beat) from the host
   * - ``usb_dout_``
     - in
     - write data, packets of 1 to 1,024 bytes (1 to 64 beats), ``stream`` constant within a packet
   * - ``usb_sts_``
     - out
     - Read Ready, Write Ready, Sense and Response IUs to the host
   * - ``usb_din_``
     - out
     - read data, packets of 1 to 1,024 bytes, ``stream`` constant within a packet

Prime channel
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Description
   * - ``usb_prime_valid``
     - 1 (out)
     - prime offered
   * - ``usb_prime_ready``
     - 1 (in)
     - prime accepted by the controller
   * - ``usb_prime_stream``
     - 16 (out)
     - stream to prime
   * - ``usb_prime_dir``
     - 1 (out)
     - 0 for data-out (the host may send that many packets on the stream), 1 for data-in
   * - ``usb_prime_packets``
     - 5 (out)
     - packets, 1 to 16

A data-out prime allows the host to send exactly ``packets`` more packets on that stream. A data-in prime always carries 1 and is taken before the first beat of that packet is offered on ``usb_din_``. A prime is never withdrawn.

Emulator link
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Clock
     - Description
   * - ``emu_rx_data``
     - 64 (in)
     - ``clk_emu_rx``
     - received word
   * - ``emu_rx_frame``
     - 1 (in)
     - ``clk_emu_rx``
     - high on a header word
   * - ``emu_tx_data``
     - 64 (out)
     - ``clk_emu_tx``
     - transmitted word
   * - ``emu_tx_frame``
     - 1 (out)
     - ``clk_emu_tx``
     - high on a header word

A word is taken on every rising edge of its clock. Neither direction has backpressure.

APB and scan
~~~~~~~~~~~~

``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``, ``apb_pwdata[31:0]``, ``apb_prdata[31:0]``, ``apb_pready`` and ``apb_pslverr`` follow APB3 on ``clk_apb``. ``apb_prdata`` is 0 in every cycle in which ``apb_pready`` is low or ``apb_pslverr`` is high, and when a write completes. ``apb_irq`` is a level interrupt on ``clk_apb``. ``scan_enable``, ``scan_in[15:0]`` and ``scan_out[15:0]`` serve scan shift only. In functional mode ``scan_enable`` is held low and ``scan_out`` carries no meaning.

Information units
-----------------

Multi-byte UAS fields are big-endian, so the tag is ``{byte 2, byte 3}``. Bytes that this section does not name are sent as 0 and ignored on receipt.

.. list-table::
   :header-rows: 1

   * - IU
     - ID (byte 0)
     - Length
     - Fields
   * - Command
     - 0x01
     - 32 (2 beats)
     - tag; bytes 8 to 15 LUN; bytes 16 to 31 CDB
   * - Sense
     - 0x03
     - 32 (2 beats)
     - tag; byte 6 status; bytes 14 and 15 sense length; bytes 16 to 31 sense data
   * - Response
     - 0x04
     - 8 (1 beat)
     - tag; byte 7 response code
   * - Task Management
     - 0x05
     - 16 (1 beat)
     - tag; byte 4 function; bytes 6 and 7 tag of the task managed
   * - Read Ready
     - 0x06
     - 4 (1 beat)
     - tag
   * - Write Ready
     - 0x07
     - 4 (1 beat)
     - tag

A command is a write when CDB byte 0 (byte 16 of the IU) is 0x0A, 0x2A, 0xAA or 0x8A, and a read otherwise. A command with no data is a read that the device never asks data for.

Response codes: 0x00 TMF COMPLETE, 0x02 INVALID INFORMATION UNIT, 0x04 TMF NOT SUPPORTED, 0x0A OVERLAPPED TAG ATTEMPTED. Only ABORT TASK (function 0x01) is supported.

Link frames
-----------

A frame is a header word, sent with the frame flag high, followed by ``ceil(length / 8)`` payload words with the flag low. Payload byte ``i`` is bits ``[8(i mod 8)+7 : 8(i mod 8)]`` of payload word ``i / 8``. Words outside a frame are idle words (flag low, data 0) and are ignored.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:60
     - type
   * - 55:48
     - stream (tag), 0 for TRAIN
   * - 47:40
     - command sequence number (CMD), else 0
   * - 39:32
     - packet number (WDATA, RDATA) or packet count (RCREDIT, WREQ, RREQ)
   * - 18
     - locked (TRAIN)
   * - 17
     - answers an ABORT (STATUS)
   * - 16
     - last (WREQ: the device will ask for no more data on this stream)
   * - 15:0
     - payload length in bytes

Bits that the table does not name, and fields outside their frame types, are sent as 0 and ignored on receipt.

.. list-table::
   :header-rows: 1

   * - Type
     - Code
     - Direction
     - Payload
   * - CMD
     - 0x1
     - to device
     - the 32 bytes of the Command IU
   * - WDATA
     - 0x2
     - to device
     - one data-out packet, 1 to 1,024 bytes
   * - RCREDIT
     - 0x3
     - to device
     - none; the device may send ``count`` more RDATA frames on the stream
   * - ABORT
     - 0x4
     - to device
     - none
   * - RDATA
     - 0x8
     - from device
     - one data-in packet, 1 to 1,024 bytes
   * - WREQ
     - 0x9
     - from device
     - none; asks for ``count`` more write packets
   * - RREQ
     - 0xA
     - from device
     - none; offers ``count`` more read packets
   * - STATUS
     - 0xB
     - from device
     - 32 bytes laid out as a Sense IU (bytes 0 to 3 are replaced by the block)
   * - TRAIN
     - 0xF
     - both
     - none

The device must answer every CMD with one STATUS (bit 17 low) and every ABORT with one STATUS (bit 17 high), and must drop every command that it holds when the link goes down. For a CMD that it is told to abort, the device may leave out the STATUS with bit 17 low, and sends it, if at all, before the ABORT's answer. It sends RDATA only within the credit that it was given, and no RDATA on a stream after that stream's STATUS. It drops WDATA and RCREDIT frames that reach it for a stream after it sent that stream's STATUS. Packet numbers count from 0 for each command.

Link training
~~~~~~~~~~~~~

After any reset of the link, and whenever the link goes down, each transmitter sends repeating groups of 16 words: one TRAIN header, whose bit 18 gives the state of its own receiver, then 15 words of PRBS-31 with the flag low. PRBS-31 uses the polynomial x^31 + x^28 + 1, 64 bits a word with bit 0 first, and its generator is seeded with all ones, so the 31 bits before the first word are ones and that word's bits 27:0 are zero. The sequence continues across TRAIN words as if they were absent. A group opens with its TRAIN word so that a frame cut by the link going down is ended by a flagged word at the far end. While its own reset is asserted a transmitter sends unlocked TRAIN words (flag high, data ``0xF000_0000_0000_0000``).

A receiver predicts each unflagged word from the previous unflagged word, and is locked after 128 consecutive correct predictions. A word of all zeros never counts towards lock, because zero predicts zero and an up far end sends idle zeros. The receiver records the far end as locked when a TRAIN word arrives with bit 18 high.

The link is up once the receiver is locked and the far end is recorded as locked. A transmitter leaves training only after it has sent at least one TRAIN word with bit 18 high, and then sends frames and idle words, and the block starts to send queued CMD frames. It may leave training after any word of a group. Only types 0x8 to 0xB are accepted by the block's receiver. The link goes down on any of these:

- a TRAIN word with bit 18 low received while the link is up (the far end has lost lock);
- a TRAIN word with bit 18 high received while the link is up, after the far end's first idle word or header or after 64 words, whichever comes first (before that it is the far end's last training group and is ignored);
- a framing error: a type other than 0x8 to 0xB and TRAIN, a header inside a frame, or a payload length above 1,024;
- ``rst_core_n``, ``rst_emu_rx_n`` or ``rst_emu_tx_n``.

A frame that was open when the link went down is discarded at both ends. When the link goes down, the receiver's lock and the far end's recorded lock are cleared, and both ends train again.

Behaviour
---------

Commands
~~~~~~~~

A Command IU with a valid tag for an idle stream is stored and given the next command sequence number (8 bits, counting from 0 after a core reset). CMD frames are sent in the order in which their commands were stored, while the link is up, and the 8-bit number's wrap does not change that order. A command counts as sent from the cycle in which the last word of its CMD frame is handed on to the transmitter. The stream is then active until its command ends.

.. list-table::
   :header-rows: 1

   * - Case on the command pipe
     - Outcome
   * - tag 0 or above ``STREAMS``
     - Response IU 0x02 on that tag; ERR.TAG set
   * - tag of a stream that is not idle (including one whose STATUS is still on the link, or whose Sense IU has not yet been sent)
     - Response IU 0x0A on that tag; the earlier command is not affected; ERR.OVERLAP set
   * - IU ID other than 0x01 and 0x05, or a Command or Task Management IU of the wrong length
     - Response IU 0x02 on the IU's tag (0 if it has none); ERR.IU set
   * - Task Management IU with a function other than 0x01
     - Response IU 0x04 on the IU's tag
   * - ABORT TASK for an idle stream, or for a task tag of 0 or above ``STREAMS``
     - Response IU 0x00 at once

A Task Management IU's own tag gets the range check of the first row and no overlap check.

Write data
~~~~~~~~~~

The device asks for write data by WREQ frames. The stream's need grows by the count. The scheduler grants the stream 1 to 16 packets of credit at a time from the 32 staging slots. The first grant of a write sends a Write Ready IU, and every grant sends a data-out prime with the granted count. The Write Ready IU is offered on ``usb_sts_`` before the prime is offered on ``usb_prime_``. A grant whose prime has not been offered when the write ends is dropped with its slots, so a Write Ready IU can be followed by the Sense IU with no prime. Each data-out packet is staged in one slot, and a packet on a stream that has no primed packet outstanding is dropped and sets ERR.DATA.

Writes are ordered as their commands were stored, at any distance in sequence numbers. Only the head write (the oldest write still in the order) has its packets sent to the device as WDATA frames, in the order in which they arrived, numbered from 0. A write leaves the order when its STATUS arrives, when it is aborted, or when the device has marked its last WREQ and every packet requested has been sent. Later writes' packets wait in staging.

Read data
~~~~~~~~~

The device offers read data by RREQ frames. Each grant sends an RCREDIT frame with the granted count. RDATA frames are staged in slots as they arrive. The first read packet of a command sends a Read Ready IU, which is offered before that packet's prime. Each staged packet then leaves on ``usb_din_`` behind a data-in prime with a count of 1. Packets of one stream leave in the order in which they arrived. The order between streams is free.

Slots and credit
~~~~~~~~~~~~~~~~

Each core cycle the scheduler picks one eligible stream, round robin, and grants ``min(16 - held, free, need)`` where ``held`` is the stream's slots held (granted or staged), ``free`` counts the slots that nobody holds, and ``need`` is the stream's requested packets not yet granted. For a read, ``free`` counts only what lies above the head write's reserve of ``16 - held(head)``. For a later write (a write in the order other than the head write) it counts only what lies above that reserve and one more slot, the read reserve, because a later write's staged packets wait for the head write while the device may serve a read first. The head write counts every free slot. With no write in the order there is no reserve. In a cycle in which a write enters an empty order or the head write leaves it, no head write is named, and the reserve is 16 (17 for a later write). A grant of 0 is never sent. A stream is not picked in the cycle after it was granted. Slots released in a cycle become free in the next cycle.

A slot is released when its packet has left staging, when its stream's command ends while the slot is still empty, or when its stream ends and the packet can no longer be sent.

Status
~~~~~~

A STATUS frame with bit 17 low ends the stream's command. The block stores its payload, returns the stream's empty granted slots, and sends a Sense IU with the tag in bytes 2 and 3 and bytes 4 to 31 from the payload. For a read, the Sense IU is offered only after the final beat of the stream's last data-in packet has been accepted on ``usb_din_``. For a write, staged packets that were not sent are dropped, and the Sense IU is offered only after every primed packet of the stream has arrived on ``usb_dout_`` and been dropped. The stream is idle once its Sense IU has been accepted by the status pipe's crossing FIFO. IUs of different tags leave on ``usb_sts_`` in any order.

Aborts
~~~~~~

An ABORT TASK for an active stream sends an ABORT frame, and for a stream whose CMD has not been sent yet, ends the stream at once with Response IU 0x00. Until the ABORT's answer (STATUS, bit 17 high) arrives, the stream's RDATA and a STATUS with bit 17 low are dropped, its staged packets are released and it leaves the write order. Its outstanding data-out primes are drained as for a write that ended early. Data-in packets that have already left staging are still sent, each behind its prime, and the Response IU follows the last of them. When the answer arrives and the drains are done, Response IU 0x00 is sent on the Task Management IU's tag, and no Sense IU is sent for the aborted command. An aborted stream takes no new command until its Response IU 0x00 has been accepted by the status pipe's crossing FIFO.

An ABORT TASK for a stream whose STATUS has arrived, or whose command the link ended, but whose Sense IU has not been handed on to the status pipe sends no ABORT frame. The stream's staged packets are released, its Sense IU is not sent, and Response IU 0x00 follows the same drains. An ABORT TASK for a stream that is already being aborted, or whose Sense IU has been handed on, sends nothing to the device. It waits in the command pipe, with every IU behind it, until that stream is idle, and is then answered with Response IU 0x00.

Link down
~~~~~~~~~

When the link goes down, every command whose CMD frame was sent ends with a Sense IU of status 0x02 (CHECK CONDITION), sense length 16, and sense data 0x70, 0, 0x0B (ABORTED COMMAND), 0, 0, 0, 0, 0x08 followed by zeros, after the same drains as for status. Streams being aborted end with their Response IU 0x00. Commands not yet sent stay queued and are sent once the link is up again. A frame from the device for an idle stream, or RDATA beyond the stream's credit, is dropped and sets ERR.FRAME. ERR.FRAME has no other cause, and a framing error sets ERR.LINK.

Resets
~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_core_n``
     - every stream and slot is dropped, counters return to 0, the link goes down and retrains; both USB crossings close a packet in progress (an outbound one with ``last`` on its next beat, an inbound one accepted and dropped up to its ``last``) and then hold their USB side idle until the core side is out of reset
   * - ``rst_usb_n``
     - every active stream is aborted by ABORT frames with no Response IU, the device's later data for them is dropped, and their slots return when each answer arrives; a stream whose STATUS has arrived ends without a Sense IU and without an ABORT frame; a data-in packet on its way from staging to the USB crossing is dropped with its slot; queued commands are dropped
   * - ``rst_emu_rx_n``, ``rst_emu_tx_n``
     - the link goes down, with the outcome above
   * - ``rst_apb_n``
     - the APB registers return to their defaults; nothing else changes

No port accepts a transfer while the logic behind it is in reset. ``usb_cmd_ready``, ``usb_dout_ready``, ``usb_sts_valid``, ``usb_din_valid`` and ``usb_prime_valid`` are low while ``rst_usb_n`` or the core reset is in effect, except that at the core reset an IU beat or prime already offered stays offered until it is taken, and a packet in progress is closed as described above. ``apb_pready`` completes an access at once while ``rst_core_n`` is in effect, and for up to two ``clk_apb`` cycles after it ends, if it addresses a core register, with ``apb_pslverr`` high and ``apb_prdata`` 0. An access that ``rst_apb_n`` meets before it has completed, in its setup or its access phase, completes with ``apb_pslverr`` high and ``apb_prdata`` 0 at the second ``clk_apb`` edge after the reset takes effect, and has no effect on any register. A write to a core register reaches the core only in the cycle in which its access completes.

Registers
---------

Registers are 32 bits wide at word addresses. An access to any other address completes with ``apb_pslverr`` high and read data 0. Accesses to core registers take several ``clk_apb`` cycles, because they cross to the core by handshake.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Side
     - Access
     - Reset
     - Description
   * - 0x000
     - ID
     - APB
     - RO
     - 0x55415350
     - identification
   * - 0x004
     - IRQ_EN
     - APB
     - RW
     - 0
     - bits 5:0; bit ``n`` enables ERR bit ``n`` onto ``apb_irq``; bits 31:6 read 0
   * - 0x008
     - STREAMS
     - APB
     - RO
     - ``STREAMS``
     - streams tracked
   * - 0x010
     - LINK
     - core
     - RO
     - 0
     - bit 0 link up, bit 1 receiver locked, bit 2 far end locked
   * - 0x014
     - SLOTS
     - core
     - RO
     - 32
     - bits 5:0 free slots
   * - 0x018
     - ERR
     - core
     - RW1C
     - 0
     - bit 0 TAG, 1 OVERLAP, 2 IU, 3 DATA, 4 FRAME, 5 LINK (the link went down after being up)
   * - 0x01C
     - COMMANDS
     - core
     - RO
     - 0
     - Command IUs stored and given a sequence number
   * - 0x020
     - PACKETS_OUT
     - core
     - RO
     - 0
     - data-out packets written into a slot (packets drained after their write ended are not counted)
   * - 0x024
     - PACKETS_IN
     - core
     - RO
     - 0
     - data-in packets sent from staging
   * - 0x028
     - PACKET_CYCLES
     - core
     - RW
     - 0
     - most core cycles that a USB staging port spent on one packet, counted from its first word to its last word inclusive; any write clears it

A write to a read-only register completes without error and changes nothing. ``apb_irq`` is high while any ERR bit that IRQ_EN enables is set. An ERR bit that the core sets in the same cycle as a write clears it stays set. A packet's cycle count that arrives in the same cycle as a write to PACKET_CYCLES replaces the cleared value.

Resource conflicts
------------------

.. list-table::
   :header-rows: 1

   * - Meeting
     - Outcome
   * - two USB staging ports and one bank pair
     - cannot happen: each claims a rotation phase, and the later one waits a cycle and claims another
   * - an emulator port and a USB staging port on one bank pair
     - the emulator port waits a cycle
   * - both emulator ports on one bank pair
     - the receive port goes first, the transmit port waits a cycle
   * - a grant and a release of slots in one cycle
     - both apply; the grant sees the free count from the start of the cycle
   * - an APB write to ERR or PACKET_CYCLES in the cycle that the core updates it
     - the core's update is kept (an ERR bit stays set; PACKET_CYCLES takes the new count)
   * - ABORT crossing the device's STATUS for the same command
     - the STATUS with bit 17 low is dropped; the stream ends on the ABORT's answer
   * - a Command IU for a tag whose STATUS is on the link or whose Sense IU is not yet sent
     - overlapped tag, as in Commands
   * - Write Ready or Read Ready and the first prime of a stream
     - the prime is offered only once the IU stands offered on ``usb_sts_``, however long the status pipe stalls; the controller may take them in either order
