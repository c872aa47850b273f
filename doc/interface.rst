Lympstone-WMR interface
=======================

Every port of ``lympstone_wmr`` belongs to one interface and carries that
interface's prefix. Every data port is registered inside the block. Inputs go
straight into a register or skid buffer and outputs are driven from flops.
No combinational path runs from an input port to an output port. The clock
column names the SDC clock that times the port. Core ports are timed against
``core_a`` in 200G mode and ``core_b`` in 100G mode.

Every valid/ready interface follows the AXI4-Stream handshake. A transfer
takes place at a rising clock edge where valid and ready are both high. Valid
never waits for ready, and data and sideband are held stable while valid is
high and ready is low. The block may hold any ready low, and the other side
may hold ``mir_tready``, ``cpl_tready``, ``axi_awready``, ``axi_wready`` and
``pt_out_ready`` low for any time. ``oos_`` and ``ring_`` have no ready and
must be sampled in every cycle.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 14 54

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk_core_a``
     - in
     - 1
     - clock
     - 937.5 MHz rate clock for 200G mode.
   * - ``clk_core_b``
     - in
     - 1
     - clock
     - 468.75 MHz rate clock for 100G mode.
   * - ``clk_fabric``
     - in
     - 1
     - clock
     - 1.0 GHz fabric clock.
   * - ``clk_ring``
     - in
     - 1
     - clock
     - 100 MHz ring clock.
   * - ``scan_clk``
     - in
     - 1
     - clock
     - 100 MHz scan shift clock.
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core domain reset, active low.
   * - ``fabric_rst_n``
     - in
     - 1
     - async
     - Fabric domain reset, active low.
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - Ring domain reset, active low.
   * - ``rate_sel``
     - in
     - 1
     - async strap
     - 0 selects ``clk_core_a`` (200G), 1 selects ``clk_core_b`` (100G).
       Changes only with traffic paused.
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan test. ``scan_clk`` then clocks every flop and the reset
       synchronisers are bypassed.
   * - ``scan_en``
     - in
     - 1
     - scan
     - Scan shift enable, to the scan flops and to the clock gates below the
       core clock mux.
   * - ``scan_in``
     - in
     - 16
     - scan
     - Chain inputs.
   * - ``scan_out``
     - out
     - 16
     - scan
     - Chain outputs.

Read responses
--------------

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 10 58

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``rsp_tdata``
     - in
     - 256
     - core
     - Payload beat.
   * - ``rsp_tkeep``
     - in
     - 32
     - core
     - Byte enables. Not used by the block.
   * - ``rsp_tlast``
     - in
     - 1
     - core
     - Last beat of the response packet.
   * - ``rsp_tvalid``
     - in
     - 1
     - core
     -
   * - ``rsp_tready``
     - out
     - 1
     - core
     -
   * - ``rsp_qpn``
     - in
     - 6
     - core
     - Queue pair.
   * - ``rsp_psn``
     - in
     - 24
     - core
     - Packet PSN.
   * - ``rsp_opcode``
     - in
     - 2
     - core
     - 0 first, 1 middle, 2 last, 3 only.
   * - ``rsp_len``
     - in
     - 13
     - core
     - Payload bytes of the packet, 1 to 4096.

A response packet is the beats from its first beat up to the beat with
``rsp_tlast``. The sideband (``rsp_qpn``, ``rsp_psn``, ``rsp_opcode``,
``rsp_len``) is sampled with the first beat and must stay stable over the
packet. The packet must have exactly ceil(``rsp_len`` / 32) beats. Payload
byte k is in byte lane k mod 32 of beat k div 32, and lane 0 is bits [7:0].
The block derives byte enables from ``rsp_len``.

Read descriptors
----------------

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 10 58

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``rdd_valid``
     - in
     - 1
     - core
     -
   * - ``rdd_ready``
     - out
     - 1
     - core
     -
   * - ``rdd_qpn``
     - in
     - 6
     - core
     - Queue pair of the read.
   * - ``rdd_psn``
     - in
     - 24
     - core
     - First PSN of the read.
   * - ``rdd_tag``
     - in
     - 8
     - core
     - Command tag.
   * - ``rdd_offset``
     - in
     - 31
     - core
     - Write-buffer byte offset of the read's first byte.
   * - ``rdd_last``
     - in
     - 1
     - core
     - Last read of the command.

One descriptor is transferred for each RDMA READ, in the order in which the
reads are issued on the queue pair. All reads of one command are on one
queue pair. The first beat of the read's first
response may transfer in the cycle after the descriptor, and no earlier.
``rdd_ready`` is low while the install queue is full, while the descriptor
held in the input register belongs to a queue pair that already has four reads
counted, and from the cycle after each ``cmd_`` transfer until that command
is installed (see Command descriptors). A read is counted from the acceptance
of its descriptor until the
matcher accepts its last or only packet, or until its queue pair is flushed
(QP_FLUSH).

Command descriptors
-------------------

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 10 58

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``cmd_valid``
     - in
     - 1
     - core
     -
   * - ``cmd_ready``
     - out
     - 1
     - core
     -
   * - ``cmd_tag``
     - in
     - 8
     - core
     - Command tag.
   * - ``cmd_cid``
     - in
     - 16
     - core
     - NVMe command identifier.
   * - ``cmd_sqid``
     - in
     - 16
     - core
     - Submission queue identifier.
   * - ``cmd_sqhd``
     - in
     - 16
     - core
     - Submission queue head pointer.
   * - ``cmd_dw0``
     - in
     - 32
     - core
     - CQE dword 0.
   * - ``cmd_dw1``
     - in
     - 32
     - core
     - CQE dword 1.
   * - ``cmd_phase``
     - in
     - 1
     - core
     - CQE phase tag.
   * - ``cmd_qpn``
     - in
     - 6
     - core
     - Host queue pair that receives the CQE.

A command's descriptor must transfer before the descriptor of its first read,
and every read of a command transfers on ``rdd_`` before the next command with
the same tag transfers on ``cmd_``. ``cmd_ready`` is low in the cycle after
every transfer, and for a command whose tag is free it is high again in the
cycle after that, so commands can transfer every second cycle. A descriptor for
a tag that is still in use is held in the input register with ``cmd_ready``
low until that tag's CQE has transferred on ``cpl_``. A descriptor for a tag
whose command was ended by CMD_ABORT is held in the same way until the block
has been empty for a cycle after the abort, with no response, write burst or
unacknowledged final mirror packet left in it (*Lympstone-WMR
specification*, Tag generations). A command is installed in the cycle after
it is taken or, if held, in the cycle before ``cmd_ready`` rises again.
``rdd_ready`` is low from the cycle after every ``cmd_`` transfer until the
command is installed, so the command's reads are never taken for the command
before it. The first read of a command can therefore transfer two cycles
after the command at the earliest.

Peer ACKs
---------

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 10 58

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``ack_valid``
     - in
     - 1
     - core
     -
   * - ``ack_ready``
     - out
     - 1
     - core
     -
   * - ``ack_psn``
     - in
     - 24
     - core
     - PSN carried by the ACK or NAK.
   * - ``ack_syndrome``
     - in
     - 8
     - core
     - AETH syndrome.

``ack_ready`` may stay low while the entries covered by an earlier ACK or NAK
are being retired.

Out-of-sequence flag
--------------------

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 10 58

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``oos_valid``
     - out
     - 1
     - core
     - High for one cycle for each dropped response.
   * - ``oos_qpn``
     - out
     - 6
     - core
     - Queue pair of the dropped response.
   * - ``oos_psn``
     - out
     - 24
     - core
     - PSN of the dropped response.
   * - ``oos_expected``
     - out
     - 24
     - core
     - PSN the matcher expected (see Response matching).

Mirror writes
-------------

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 10 58

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``mir_tdata``
     - out
     - 256
     - core
     - Payload beat.
   * - ``mir_tkeep``
     - out
     - 32
     - core
     - Byte enables.
   * - ``mir_tlast``
     - out
     - 1
     - core
     - Last beat of the packet.
   * - ``mir_tvalid``
     - out
     - 1
     - core
     -
   * - ``mir_tready``
     - in
     - 1
     - core
     -
   * - ``mir_psn``
     - out
     - 24
     - core
     - Peer PSN of the RDMA WRITE.
   * - ``mir_raddr``
     - out
     - 48
     - core
     - Remote address.
   * - ``mir_len``
     - out
     - 13
     - core
     - Payload bytes.
   * - ``mir_last``
     - out
     - 1
     - core
     - The packet is the command's final mirror packet.

Completions
-----------

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 10 58

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``cpl_tdata``
     - out
     - 128
     - core
     - The CQE.
   * - ``cpl_tvalid``
     - out
     - 1
     - core
     -
   * - ``cpl_tready``
     - in
     - 1
     - core
     -
   * - ``cpl_tag``
     - out
     - 8
     - core
     - Tag released with this CQE.
   * - ``cpl_qpn``
     - out
     - 6
     - core
     - Host queue pair of the CQE.

AXI write master
----------------

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 10 58

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``axi_awvalid``
     - out
     - 1
     - fabric
     -
   * - ``axi_awready``
     - in
     - 1
     - fabric
     -
   * - ``axi_awaddr``
     - out
     - 31
     - fabric
     - Byte address in the write buffer.
   * - ``axi_awlen``
     - out
     - 8
     - fabric
     - Beats of the burst minus one.
   * - ``axi_wvalid``
     - out
     - 1
     - fabric
     -
   * - ``axi_wready``
     - in
     - 1
     - fabric
     -
   * - ``axi_wdata``
     - out
     - 256
     - fabric
     - Write data.
   * - ``axi_wstrb``
     - out
     - 32
     - fabric
     - Write strobes.
   * - ``axi_wlast``
     - out
     - 1
     - fabric
     - Last beat of the burst.
   * - ``axi_bvalid``
     - in
     - 1
     - fabric
     -
   * - ``axi_bready``
     - out
     - 1
     - fabric
     -
   * - ``axi_bresp``
     - in
     - 2
     - fabric
     - Write response.

The master is an AXI4 write master with one ID, INCR bursts and 32-byte beats.
AWID, AWSIZE and AWBURST are not ports and take their AXI4 defaults (ID 0,
the full bus width, INCR). The other optional AW signals are not driven either.
The read channels are absent.

Pass-through
------------

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 10 58

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``pt_in_data``
     - in
     - 512
     - fabric
     - Back-end data, north edge.
   * - ``pt_in_ctrl``
     - in
     - 78
     - fabric
     - Back-end control bits, carried unchanged.
   * - ``pt_in_valid``
     - in
     - 1
     - fabric
     -
   * - ``pt_in_ready``
     - out
     - 1
     - fabric
     -
   * - ``pt_out_data``
     - out
     - 512
     - fabric
     - Back-end data, south edge.
   * - ``pt_out_ctrl``
     - out
     - 78
     - fabric
     - Back-end control bits.
   * - ``pt_out_valid``
     - out
     - 1
     - fabric
     -
   * - ``pt_out_ready``
     - in
     - 1
     - fabric
     -

The bus passes exactly two register stages. A beat taken on ``pt_in_`` at
edge k is driven on ``pt_out_`` from edge k+1 and transfers at edge k+2 at the
earliest. Ready
passes the same two stages from south to north, and each stage is a skid
register, so no transfer is lost or repeated under back-pressure. Data and
control leave in the order and with the values with which they entered.

Register ring
-------------

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 10 58

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``ring_in_valid``
     - in
     - 1
     - ring
     - A flit arrives.
   * - ``ring_in_flit``
     - in
     - 48
     - ring
     - Arriving flit.
   * - ``ring_out_valid``
     - out
     - 1
     - ring
     - A flit leaves.
   * - ``ring_out_flit``
     - out
     - 48
     - ring
     - Leaving flit.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - [47:46]
     - op
     - 0 read request, 1 write request, 2 read response, 3 write
       acknowledge.
   * - [45:42]
     - hop
     - Hop count of a request. 0 means this node.
   * - [41:32]
     - address
     - 32-bit word address.
   * - [31:0]
     - data
     - Write data of a write request, read data of a read response.

The ring has no back-pressure. A flit that is not a request for this node
(every response, and every request whose hop count is not 0) leaves on
``ring_out`` one ring cycle after it arrived, with a request's hop count
decremented by one and a response unchanged. A request with hop count 0 is not
forwarded. The node answers it with exactly one response flit (op 2 or 3)
that carries the request's address, and read data for a read. The hop field of
a response and the data field of a write acknowledge have no meaning. A flit
that arrives while a response waits is forwarded first, and the response
leaves in the first cycle with nothing to forward. A write takes effect before
its acknowledge leaves the node. The ring master keeps at most one access
outstanding on the ring.

Response matching
-----------------

A response is checked against the state of its queue pair. The head read is
the oldest counted read of the queue pair, and its first PSN comes from its
descriptor.

.. list-table::
   :header-rows: 1
   :widths: 24 20 30 26

   * - Queue pair state
     - Opcode
     - Accepted when
     - ``oos_expected`` on a drop
   * - no read counted
     - any
     - never
     - expected PSN
   * - reads counted, not in a read
     - first or only
     - PSN is the head read's first PSN
     - head read's first PSN
   * - reads counted, not in a read
     - middle or last
     - PSN is the expected PSN
     - head read's first PSN
   * - in a read
     - middle or last
     - PSN is the expected PSN
     - expected PSN
   * - in a read
     - first or only
     - PSN is the expected PSN (the transport's retry resuming the read)
     - expected PSN

A dropped response is taken whole from ``rsp_``, is neither written nor
mirrored, and gives exactly one ``oos_`` pulse. It increments OOS_COUNT and
the queue pair's drop counter (QP context word 1). When a response is
accepted:

- the expected PSN becomes PSN + 1 modulo 2^24,
- the packet index is (PSN - head read's first PSN) modulo 2^24,
- the destination offset is the head read's offset + index x PMTU, modulo
  2^31, with the PMTU from QP context word 0,
- a last or only packet retires the head read (the count falls by one and the
  queue pair leaves the read), and any other packet puts the queue pair in
  the read,
- the response is the command's last when it is a last or only packet of a
  read whose descriptor had ``rdd_last`` set.

Mirror packets
--------------

Each accepted response is sent as one packet on ``mir_``, in the order of
acceptance. The packet has ceil(len / 32) beats, and beat j carries response
beat j in the same byte lanes. ``mir_tkeep`` is all ones except on a short
last beat, where its low (len mod 32) bits are set. The sideband is stable
over the packet:

- ``mir_psn`` is the peer PSN counter, which then increments by one modulo
  2^24 for each packet,
- ``mir_raddr`` is MIRROR_BASE + destination offset modulo 2^48, the offset
  zero-extended,
- ``mir_len`` is the response's length,
- ``mir_last`` is set when the response is the command's last.

Local writes
------------

Each accepted response is written at its destination offset. Its bytes go out
in one burst, or in two when they cross a 4 KB boundary, split at that
boundary. ``axi_awaddr`` is the address of the burst's first byte rounded down
to 32 bytes, and ``axi_awlen`` is the number of beats minus one (at most 127).
Byte a of the buffer goes in lane a mod 32. A strobe is set exactly for the
lanes that carry the burst's bytes. The order of an AW and the first W beat of
its burst is free, as AXI4 allows.

A burst holds bytes of one response, except for a carried window. A response
at offset o of len bytes that is not its command's last response, and that
needs one AXI beat more than it has beats ((o mod 32) + ((len - 1) mod 32) >=
32), shares its last window with the next accepted response when that
response:

- has the same command tag,
- starts at the first response's end,
- reaches past the window ((o mod 32) + len > 32 for its own o and len),
- is taken by the write path with no more than 16 core cycles after the
  first response's last beat in which the write path takes no beat. Idle
  cycles on ``rsp_``, the beats of a dropped response, and cycles in which
  back-pressure from ``axi_`` or ``mir_`` holds the response back all count.

The shared window is then the last beat of the first response's last burst,
with the strobes of both responses, and the second response's bursts start
at the next window, one beat shorter. When the shared window is the last of
its 4 KB page, the second response's first burst starts at the next page and
is not split there. In every other case the window is written by the first
response's burst alone. A core or fabric reset between the two responses
voids the window with the other writes in flight, and the second response
then starts its own burst at its first window (*Lympstone-WMR
specification*, carried windows).

Write results return in order. The result of the final burst of a command's
last response makes the command local-done. A result other than OKAY on
any burst of a command marks the command failed.

Acknowledgements
----------------

The block keeps one pending-ack entry per command, pushed when the first beat
of the command's final mirror packet transfers on ``mir_``. Entries are kept in
push order, which is PSN order. PSNs are compared in serial order modulo 2^24,
where a is at or before b when (b - a) mod 2^24 < 2^23. Entries retire from the
head only, and retiring stops at the first entry that is not covered.

.. list-table::
   :header-rows: 1
   :widths: 14 14 18 54

   * - Syndrome [7:5]
     - Code [4:0]
     - Kind
     - Effect
   * - 000
     - any
     - ACK
     - Retires every entry at or before ``ack_psn``.
   * - 001
     - any
     - RNR NAK
     - Retires nothing.
   * - 011
     - 0
     - PSN sequence NAK
     - Retires every entry strictly before ``ack_psn``.
   * - 011
     - not 0
     - fatal NAK
     - Retires every entry at or before ``ack_psn``, marking each command
       failed.
   * - other
     - any
     - none
     - Ignored.

A retire makes the command peer-acked. The block keeps no copy of a mirror
packet once it has been sent. After a sequence NAK the transport replays the
unacknowledged packets itself, and their entries retire with the ACK that
follows.

Completion entries
------------------

A command's CQE is posted once its descriptor has been taken, it is
local-done, and it is peer-acked. The CQE transfers on ``cpl_`` with
``cpl_tag`` and ``cpl_qpn`` from the command, and the tag is free from the
cycle after that transfer. The status is ERR_STATUS[14:0] when the command
failed and 0 otherwise. A CQE posted before a write to ERR_STATUS may carry
the old or the new value. A command fails when a write result is not OKAY, when
a fabric reset finds it not local-done, when a fatal NAK retires it, or when
its tag is written to CMD_ABORT before its final burst has been issued.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Dword
     - Bits of ``cpl_tdata``
     - Contents
   * - DW0
     - [31:0]
     - ``cmd_dw0``
   * - DW1
     - [63:32]
     - ``cmd_dw1``
   * - DW2
     - [95:64]
     - ``cmd_sqhd`` in [15:0], ``cmd_sqid`` in [31:16]
   * - DW3
     - [127:96]
     - ``cmd_cid`` in [15:0], ``cmd_phase`` in [16], status in [31:17]

Registers
---------

Registers are 32-bit words at 10-bit word addresses, reached over the ring.
Addresses not listed read 0 and ignore writes. Bits not listed in a register
read 0. Counters wrap modulo 2^32. Reset values apply after a core reset.

.. list-table::
   :header-rows: 1
   :widths: 14 20 10 14 42

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ID
     - RO
     - 0x574D5201
     - Block identifier.
   * - 0x001
     - MIRROR_BASE_LO
     - RW
     - 0
     - Remote mirror base [31:0].
   * - 0x002
     - MIRROR_BASE_HI
     - RW
     - 0
     - Remote mirror base [47:32] in [15:0].
   * - 0x003
     - PEER_PSN
     - RW
     - 0
     - [23:0] next peer PSN. A write loads the counter, a read returns the
       PSN of the next packet.
   * - 0x004
     - ERR_STATUS
     - RW
     - 0x0004
     - [14:0] status put in a failed command's CQE (generic status, data
       transfer error).
   * - 0x005
     - OOS_COUNT
     - RO
     - 0
     - Dropped responses, all queue pairs.
   * - 0x006
     - CQE_COUNT
     - RO
     - 0
     - CQEs transferred on ``cpl_``.
   * - 0x007
     - ERR_COUNT
     - RO
     - 0
     - CQEs of failed commands transferred on ``cpl_``.
   * - 0x008
     - CMD_SELECT
     - RW
     - 0
     - [9:2] tag, [1:0] word of the command table entry read at CMD_DATA.
   * - 0x009
     - CMD_DATA
     - RO
     - none
     - The selected 32-bit word of the command table entry.
   * - 0x00A
     - QP_FLUSH
     - WO
     - none
     - [5:0] queue pair. A write clears the queue pair's reads in the matcher
       and discards its descriptor waiting in the input register.
   * - 0x00B
     - CMD_ABORT
     - WO
     - none
     - [7:0] tag. A write completes the command with an error CQE, unless the
       tag is free, already queued for its CQE, or its final burst has been
       issued.
   * - 0x100 + qpn
     - EPSN
     - RW
     - none
     - [23:0] expected PSN of the queue pair.
   * - 0x200 + 8 qpn + word
     - QPCTX
     - RW
     - none
     - Word 0 to 7 of the queue pair's context.

EPSN and QPCTX have no reset value and are written when the queue pair is set
up, while it has no read counted and no response in flight. The command table
is not cleared by reset, and CMD_DATA of a free tag returns its last
contents. QP_FLUSH and CMD_ABORT read 0. Each write takes effect in the core
domain before its write acknowledge leaves the node.

QP_FLUSH is written only after the transport has stopped the queue pair's
reads, and no response of the queue pair is sent until it has been set up again
through EPSN and QPCTX. CMD_ABORT is then written for every command with a read
on that queue pair whose mirror packet with ``mir_last`` has not been sent.
Every response delivered on ``rsp_`` ends as a mirror packet or as an ``oos_``
flag, and the transport waits for that end for each final packet that it has
sent before it decides.

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - QP context word
     - Bits
     - Contents
   * - 0
     - [2:0]
     - PMTU code: 0 256 B, 1 512 B, 2 1024 B, 3 2048 B, 4 4096 B, 5 to 7
       used as 4096 B. The other bits are stored with no function.
   * - 1
     - [31:0]
     - Drop counter, incremented for each dropped response of the queue pair.
   * - 2 to 7
     - [31:0]
     - Stored with no function in the block (kept for the transport's
       queue-pair state).

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - CMD_SELECT word
     - Entry bits
     - Contents
   * - 0
     - [31:0]
     - ``cmd_dw0``
   * - 1
     - [63:32]
     - ``cmd_dw1``
   * - 2
     - [95:64]
     - ``cmd_sqhd`` in [15:0], ``cmd_sqid`` in [31:16]
   * - 3
     - [127:96]
     - ``cmd_cid`` in [15:0], ``cmd_phase`` in [16], ``cmd_qpn`` in [22:17],
       [31:23] zero

Resets at the ports
-------------------

Each domain's ports are held idle from the assertion of its port reset until
its synchronised reset is released, two or three cycles of the domain's clock
after the port reset rises. A transfer offered in the first cycle after the
port reset rises is taken once ready rises and completes normally.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - At the ports
   * - core
     - ``rsp_tready``, ``rdd_ready``, ``cmd_ready``, ``ack_ready`` low.
       ``oos_valid``, ``mir_tvalid``, ``cpl_tvalid`` low. A mirror packet in
       progress ends without ``mir_tlast``. On ``axi_`` a burst already
       addressed is completed with strobes low and later results are taken
       and dropped. A ring request for this node is answered after the core
       reset ends. The core half starts no register access for 64 core cycles
       after its synchronised reset is released, so that the ring half can
       first settle an acknowledge raised before the reset. A write that meets
       a core reset can therefore be executed twice.
   * - fabric
     - ``axi_awvalid``, ``axi_wvalid``, ``axi_bready``, ``pt_in_ready`` and
       ``pt_out_valid`` low. The remaining beats of a response in progress on
       ``rsp_`` are still taken and mirrored. The first beats of a new
       response can be taken on ``rsp_`` and wait inside the block until the
       fabric side is out of reset.
   * - ring
     - The reset acts at the third edge at which ``ring_rst_n`` is low
       (*Lympstone-WMR specification*, Resets). A response flit driven on
       ``ring_out`` before that edge still leaves. The response to any other
       access in progress is lost, that of a request that arrived at the first
       or second low edge included, and none is sent after the reset. A
       request for this node that arrives at a later edge while ``ring_rst_n``
       is low is ignored. A request that arrives in any cycle after
       ``ring_rst_n`` rises, the first included, is answered, provided that
       ``ring_rst_n`` rises in step with ``clk_ring`` (with an asynchronous
       release the answer is guaranteed from the second cycle). Flits for
       other nodes are forwarded one cycle later in every cycle, reset or not,
       so from the third low edge until ``ring_rst_n`` rises
       ``ring_out_valid`` is high only in the cycle after a flit arrives.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - A response's first beat in the cycle after its read's descriptor.
     - Accepted. The lookup takes the read from the install queue.
   * - Back-to-back responses on one queue pair.
     - The second is checked against the expected PSN that the first set.
   * - A one-beat response followed at once by another response on the same
       queue pair.
     - ``rsp_tready`` is low for one cycle, then the second is checked
       against the updated state. No drop.
   * - A fifth descriptor on a queue pair with four reads counted, in any
       cycle up to the head read's last packet.
     - Held in the input register with ``rdd_ready`` low. It is installed once
       the head read retires and never overwrites the head slot.
   * - QP_FLUSH of a queue pair whose fifth descriptor waits with
       ``rdd_ready`` low.
     - The descriptor is discarded and ``rdd_ready`` rises within two cycles
       of the clear. A descriptor of the queue pair in the install queue is
       written to read tracking but never matched.
   * - QP_FLUSH applied while a response of the same queue pair is in the
       matcher.
     - A response looked up before the flush is accepted or dropped against
       the state before it, and leaves the queue pair cleared. One looked up
       later is dropped and flagged.
   * - CMD_ABORT of a command whose final burst enters the AW FIFO in the same
       cycle, or has entered it before.
     - The abort has no effect and the command completes normally.
   * - A response of an aborted command accepted after the abort.
     - Written on ``axi_`` and mirrored on ``mir_`` like any other. Its write
       results and the retire of its mirror packet change no command, the
       tag's next commands included (*Lympstone-WMR specification*, Tag
       generations).
   * - A write result of an aborted command after its CQE.
     - Taken. It changes no command.
   * - A read descriptor of an aborted command after its CQE.
     - Taken. Its response changes no command.
   * - A command descriptor for a tag still in use.
     - Held with ``cmd_ready`` low until the tag's CQE has transferred, and
       ``rdd_ready`` low from the cycle after its transfer until it is
       installed.
   * - A command descriptor for a tag whose command was ended by CMD_ABORT.
     - Held like one for a busy tag until the block has been empty for a
       cycle after the abort. Every later command waits behind it.
   * - The final write result and the retire of a command in one cycle.
     - Exactly one CQE.
   * - A peer-ack retire, a final write result and a CQE transfer in one
       cycle, on different tags.
     - All three take effect.
   * - Two tags ready for their CQE in one cycle, or many after a fabric
       reset.
     - Each gets exactly one CQE. The order among them is free, but at most
       274 CQEs of other tags transfer on ``cpl_`` between the cycle in which
       a tag is both local-done and peer-acked and its own CQE.
   * - An ACK or NAK in the cycle of a pending-ack push.
     - Order free. The result is the same, because the peer cannot
       acknowledge a packet before it has been sent.
   * - A ring write to EPSN or to a QP context word of a queue pair with
       traffic.
     - Not allowed. The value and the checks of that queue pair are
       undefined until it is idle. Other queue pairs are not affected.
   * - A ring read of EPSN, a drop counter or a counter register during
       traffic.
     - Returns the value of some cycle between request and response. Every
       drop, CQE and error is counted exactly once.
   * - A ring write to PEER_PSN or MIRROR_BASE during traffic.
     - Not allowed.
   * - A CMD_DATA read of a tag being installed.
     - Returns the old or the new entry.
   * - A CMD_DATA read while installs and CQE reads fill the command table.
     - Answered. The CQE read that it displaces is made in a later free
       cycle (*Lympstone-WMR specification*, Memories).
   * - A ring access for this node during a core reset.
     - Answered after the reset ends. A read returns the value after reset,
       and a write takes effect then.
   * - A fabric reset during a burst.
     - Bursts in flight are void. The interrupted response's remaining beats
       are mirrored but not written. Writing restarts at the next response's
       first beat with its AW, and no W beat is issued without its AW. Every
       command not local-done gets an error CQE, except that one taken on
       ``cmd_`` less than three core cycles before ``fabric_rst_n`` falls, or
       held for a busy tag whose CQE transferred on ``cpl_`` less than five
       core cycles before it falls, or held for an aborted tag with
       ``cmd_ready`` rising again less than three core cycles before it falls,
       may complete normally instead. One whose last-of-command burst has
       entered the AW FIFO, or whose final response had started, is
       local-done at once. Any other waits for the result of its final burst.
   * - A core reset during a burst.
     - The burst is completed on ``axi_`` with strobes low, and the results
       of bursts in flight are dropped. No CQE is posted for commands in
       flight.
   * - Core and fabric reset together.
     - Both domains restart empty. Neither waits for the other beyond the
       FIFO clear.
   * - ``rate_sel`` changed with traffic.
     - Not allowed. Beats at the core ports can be lost or repeated.
