Palomara-RPM interface
======================

Palomara-RPM connects the chipset's USB 3 protocol engine to eight SuperSpeed
ports. The engine sends requests on one 128-bit AXI4-Stream channel and
receives every packet from the ports on another. Each port has a 32-bit link
stream in each direction to its link layer. The block tracks every request it
has sent to a port by a transaction tag and a credit until the transaction's
completion comes back. This document gives what you see at the ports and in
the registers, and is written so that you can verify the block from it alone.

Global port ``p`` (0 to 7) is local port ``n = p mod 2`` of slice
``u_slice<k>``, ``k = p div 2``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - period
     - notes
   * - ``core_clk``
     - 1.176 ns (850 MHz)
     - all engine-side and switch logic
   * - ``axil_clk``
     - 2.352 ns
     - ``core_clk`` divided by two outside the block, rising edges aligned
       with every second rising edge of ``core_clk``
   * - ``pN_link_clk``
     - 3.2 ns (312.5 MHz)
     - port N's link-side logic only; asynchronous to the other clocks and
       to each other
   * - ``core_rst_n``, ``axil_rst_n``, ``pN_link_rst_n``
     - active low
     - asynchronous at the pins; each is synchronized by two flip-flops in
       its own domain before use

In ``shift`` mode every clock runs at 100 MHz from its own port.

A raw link reset must last at least 4 cycles of its link clock with the
clock running. The core and register resets must last at least 2 cycles of
their clocks. The block stretches the core reset to at least 8 core cycles
before it crosses to the link side.

Each reset takes effect from its pin: the synchronizers and the registered
copies of the core reset are cleared as soon as the pin is low, and release
on the clock. Count the rising edges of the reset's clock from edge 0, the
first at which the pin is low, to edge R, the first at which it is high
again. A port output is named low at an edge when it is low at that edge,
so that no transfer takes place there. The block may already react at
edges 0 and 1.

.. list-table::
   :header-rows: 1

   * - reset
     - edges of
     - low at edges
   * - core
     - ``core_clk``
     - ``s_axis_tready`` and ``m_axis_tvalid``: 2 to R + 3. The AXI4-Lite
       ``s_axil_awready``, ``s_axil_wready`` and ``s_axil_arready``: at
       every ``axil_clk`` edge from core edge 2 to core edge R + 3.
   * - register
     - ``axil_clk``
     - ``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``,
       ``s_axil_bvalid`` and ``s_axil_rvalid``: 2 to R + 1. A transfer that
       was accepted before edge 2 and has not been answered by then gets no
       response.
   * - link, port N
     - ``pN_link_clk``
     - ``pN_rx_ready``, ``pN_rx_credit`` and ``pN_tx_valid``: from 3 until
       the port's FIFOs run again, as below.

Each rate FIFO has a reset handshake between its two halves. Each half shows
its state to the other through a synchronizer.

.. list-table::
   :header-rows: 1

   * - half
     - state
     - next state
   * - link
     - ``run``
     - ``reset`` when its link is reset, or when it sees the core half in
       ``reset``
   * - link
     - ``reset``
     - ``parked`` once its own reset has ended and it has seen the core half
       in ``reset``
   * - link
     - ``parked``
     - ``run`` once it sees the core half out of ``reset``
   * - core
     - ``run``
     - ``reset`` when the core is reset, when the port's link reset is seen
       in the core domain, or when it sees the link half in ``reset``
   * - core
     - ``reset``
     - ``run`` once its own resets have ended and it has seen the link half
       in ``parked`` for 16 consecutive core cycles

A half moves data only in ``run``. While both clocks run, a reset of either
domain therefore empties both halves of every FIFO that it touches, and the
two halves meet in reset before either runs again. The link half stays in
``parked`` until the core half has left ``reset``, so neither half can follow
a stale state of the other.

The block cannot see a stopped link clock. Hold ``pN_link_rst_n`` asserted
while ``pN_link_clk`` is stopped, from power-up on, and release it only
after the clock has run for the 4 cycles that a link reset needs. A port
whose clock stops while its link reset is released can stay up, or come up
if it was in its reset handshake. Its requests then wait until you assert
its link reset, which ends them with link-reset completions.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - core
     - Every packet, descriptor, tag, credit and outstanding transaction is
       cleared, every rate FIFO is emptied through its handshake, and the
       Rx link credit counts restart. The counters and LAST_ERROR_LO and
       LAST_ERROR_HI are cleared. The configuration registers keep their
       values. The engine streams come out of reset at the edges given
       above, whether or not any port is up. A port whose FIFOs have not
       finished their handshake is treated as a port whose link is down.
       Its ``pN_rx_ready``, ``pN_rx_credit`` and ``pN_tx_valid`` stay low
       until its FIFOs run.
   * - axil
     - The configuration registers return to their reset values. Traffic
       goes on and uses the reset values from the first core cycle in which
       the synchronized register reset is asserted. The counters keep
       counting, and LAST_ERROR_LO and LAST_ERROR_HI keep their values.
   * - link, port N
     - The port's link halves are reset. An Rx packet that is not completely
       in the Rx packet buffer is discarded, and complete packets go up as
       usual. Every Tx packet that is queued or arrives for the port while its
       link is down is flushed from the Tx buffer without being sent. Every
       outstanding transaction of the port ends with one error completion,
       sent only after its Tx packet has left the Tx buffer. The Rx credit
       counts keep the space of complete packets that are still in the Rx
       buffer. The other seven ports carry on.

An access in the first cycle after a reset ends is served normally: a
transfer that the block signals ready for in that cycle is accepted.

A Tx packet that a reset cuts off is left without ``pN_tx_eop``. The link
layer must take the next ``pN_tx_sop`` as the end of the cut packet and
discard it. After any reset of its FIFO, the Rx link half drops words until
one arrives with ``pN_rx_sop``, so the rest of a packet that was cut is never
taken as a new packet.

Link ports
----------

Every link port is synchronous to ``pN_link_clk``. A word is transferred in
a cycle in which both ``_valid`` and ``_ready`` are high. Words that arrive on
``pN_rx_valid`` while ``pN_rx_ready`` is low are not taken.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - meaning
   * - ``pN_rx_data[31:0]``
     - in
     - Rx word
   * - ``pN_rx_valid``
     - in
     - word valid
   * - ``pN_rx_sop``
     - in
     - first word of a packet
   * - ``pN_rx_eop``
     - in
     - last word of a packet (a one-word packet has both)
   * - ``pN_rx_ready``
     - out
     - the block can take a word
   * - ``pN_rx_credit``
     - out
     - the link layer may start a packet
   * - ``pN_tx_data[31:0]``
     - out
     - Tx word
   * - ``pN_tx_valid``, ``pN_tx_sop``, ``pN_tx_eop``
     - out
     - as for Rx
   * - ``pN_tx_ready``
     - in
     - the link layer takes the word

The link layer may start a packet (a word with ``pN_rx_sop``) only in a
cycle in which ``pN_rx_credit`` is high. Once started, it delivers the rest
of the packet at up to one word a cycle. ``pN_rx_ready`` stays high through
a packet that was started with credit, except during a reset. A packet is 1
to 264 words long. Words beyond the 264th are dropped and the packet is
ended at the 264th. A ``pN_rx_sop`` inside a packet and a ``pN_rx_eop``
outside one are ignored, and words between packets are dropped.

On Tx, the block sends each packet as consecutive words and may hold
``pN_tx_valid`` low between any two words.

Rx link credit
~~~~~~~~~~~~~~

The Rx side of a port has a packet buffer of 256 beats and ``DESC_DEPTH``
descriptors for packets from the link. Completion notices that the block
makes itself have ``DESC_DEPTH`` descriptors of their own and hold no beats,
so they never take the link's space. The link half counts the space that the
link layer has used. A packet holds ``ceil(words / 4)`` beats and one
descriptor. From its first word until its last, a packet counts as holding
66 beats. Space comes back one beat a cycle as the switch reads the packet
out of the Rx buffer, and the descriptor with its last beat. After a reset of
the port's FIFO the link half takes the space still held by complete packets
in the Rx buffer from the core half before it gives credit again.
``pN_rx_credit`` is a register in the link domain. It is high in a cycle
when, at the end of the cycle before, counting a packet started in that
cycle:

- at least 66 beats are free (the beat threshold, one maximum-size
  packet), and
- at least 2 descriptors are free.

The returned space reaches the link half through a synchronizer, so credit
rises at most 6 link cycles after the switch reads the space, and never
before. Every packet that the link layer starts with credit fits, so no word
is lost.

Packet formats
--------------

A beat is 128 bits. Word ``i`` of a packet is placed in beat ``i / 4`` at
bits ``32 * (i mod 4)`` and up. The first beat of every packet carries its
header in words 0 to 3. A packet from a port has ``ceil(words / 4)`` beats,
and ``tkeep`` of its last beat has four bits set for each word it holds.

Header, words 0 and 1:

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - field
   * - 0
     - 4:0
     - type: ``5'h04`` transaction packet (TP), ``5'h08`` data packet (DP),
       ``5'h0C`` isochronous timestamp (ITP), ``5'h1F`` completion notice
       (made by the block)
   * - 0
     - 24:5
     - route string
   * - 0
     - 31:25
     - device address
   * - 1
     - 4:0
     - sequence number
   * - 1
     - 6
     - final: the device's last response of a transaction
   * - 1
     - 7
     - direction, 1 for IN (device to host)
   * - 1
     - 11:8
     - endpoint
   * - 1
     - 15:12
     - subtype of a TP: 1 ACK, 2 NRDY, 3 ERDY, 4 STATUS, 5 STALL, 6 device
       notification
   * - 1
     - 31:16
     - length: payload bytes after the first beat

Request header
~~~~~~~~~~~~~~

A request from the engine has the same words 0 and 1, and word 2 carries
the block's own fields.

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - field
   * - 1
     - 31:16
     - length, 0 to 1024 bytes; the request has ``1 + ceil(length / 16)``
       beats, at most 65
   * - 2
     - 1:0
     - transfer class: 0 control, 1 bulk, 2 interrupt, 3 isochronous
   * - 2
     - 2
     - no response: the device does not answer this packet (an isochronous
       OUT data packet, for example)
   * - 2
     - 31:3
     - sent unchanged

Header generation in the slice builds the USB header of the Tx packet from
the request. The header beat is always sent whole, with words 0, 1 and 3 as
they are and word 2 with bits 2:0 cleared. The words of the later beats are
taken from ``tkeep``: every word of every beat but the last, and each word
of the last beat that has any of its byte enables set. A request without a
length error so has ``4 + ceil(length / 4)`` words.

A request with a length over 1024 bytes is taken as 65 beats, and its
``tlast`` is compared with the 65th. When ``tlast`` comes before the beat
that the length gives, the request ends there. When it comes later, the beat
that the length gives is sent as the last, and the extra beats up to
``tlast`` are dropped. Both cases are counted as length errors.

Completion notice
~~~~~~~~~~~~~~~~~

A completion that the block makes itself (timeout, link reset, or a packet
sent with no response expected) is one beat with ``tkeep`` all ones:

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - value
   * - 0
     - 4:0
     - ``5'h1F``
   * - 0
     - 24:5
     - 0
   * - 0
     - 31:25
     - the request's device address
   * - 1
     - 1:0
     - status
   * - 1
     - 6
     - 1
   * - 1
     - 7
     - the request's direction
   * - 1
     - 11:8
     - the request's endpoint
   * - 1, 2, 3
     - others
     - 0

Engine streams
--------------

Both channels are AXI4-Stream on ``core_clk``. A packet's beats are sent
without interleaving.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - meaning
   * - ``s_axis_tdata[127:0]``, ``s_axis_tkeep[15:0]``, ``s_axis_tlast``
     - in
     - request beats
   * - ``s_axis_tuser[9:0]``
     - in
     - ``{tag[6:0], port[2:0]}``: the engine's request tag and the port,
       read on every beat of a request
   * - ``s_axis_tvalid``, ``s_axis_tready``
     - in, out
     - handshake
   * - ``m_axis_tdata[127:0]``, ``m_axis_tkeep[15:0]``, ``m_axis_tlast``
     - out
     - packet beats from the ports
   * - ``m_axis_tuser[13:0]``
     - out
     - ``{status[1:0], completion, matched, tag[6:0], port[2:0]}``, the
       same on every beat of a packet
   * - ``m_axis_tvalid``, ``m_axis_tready``
     - out, in
     - handshake

``m_axis_tuser`` fields:

.. list-table::
   :header-rows: 1

   * - field
     - meaning
   * - port
     - the port the packet came from
   * - tag
     - the engine's request tag of the matched transaction; 0 when
       ``matched`` is 0
   * - matched
     - the packet belongs to an outstanding transaction
   * - completion
     - the packet ends that transaction; its tag and credit are free
   * - status
     - with ``completion``: 0 good, 1 device error (a STALL TP), 2 timeout,
       3 link reset; otherwise 0

Every request ends in exactly one packet with ``completion`` set. Packets
that match no transaction (device notifications, ITPs, answers that came
after a timeout) go up with ``matched`` 0.

Matching
~~~~~~~~

A transaction counts as sent once the slice learns that the link layer has
accepted the last word of its Tx packet, which it learns at most 8 core
cycles after that word is accepted. An Rx packet of type TP or DP is looked
up once its words 0 and 1 have crossed the Rx FIFO, against the transactions
that the slice then knows as sent, and it matches the oldest of them with
the same device address and endpoint. A device notification (a TP of subtype
6), an ITP and a packet of one word never match. A matched packet is the
completion if its ``final`` bit is set or it is a STALL TP (status 1). A
transaction stays outstanding until the last beat of its completing packet
is in the Rx buffer. It is not timed out while a packet matched to it is
being written into the Rx buffer, nor once it is matched by a final answer.
A packet matched to a transaction therefore always goes up before that
transaction's completion. The block cannot tell a late or repeated answer
from the answer of a newer transaction to the same device address and
endpoint, so you must check the sequence number of every matched packet.

A transaction whose request had ``no response`` set completes with status
0 once it counts as sent. Any other transaction times out when the time
from that moment reaches the timeout register, and it then completes with
status 2. Time is counted in ticks of 256 core cycles. A transaction's age
starts at 0 when it counts as sent, and goes up by one at each tick at
which no packet matched to the transaction is being written, stopping at
255. It times out at the first such tick at which its age is at least
TIMEOUT, when TIMEOUT is not 0, so between TIMEOUT and TIMEOUT + 1 ticks
after it was sent if no matched packet held its timer. A change of TIMEOUT
takes effect from the next tick: a timer already running is compared with
the new value from then, and no timeout decided under an earlier value is
acted on. With TIMEOUT 0, a transaction whose device never answers ends
only with a link reset of its port or a core reset, so you must reset the
link to recover its tag and credit.

Engine credit rule
~~~~~~~~~~~~~~~~~~

Each port's credit is ``DESC_DEPTH`` requests and 256 beats, where
``DESC_DEPTH`` is 8. A request takes one request and its beat count from its
port's credit when the engine starts it, and its completion on ``m_axis``
gives both back. The beat count is the one that the length field gives
(section Request header), also for a request with a length error. The engine
must not start a request beyond its port's credit, and must keep at most 128
requests outstanding in all. Such a request is held in its port's partition,
and while the partition that the next beat addresses is full,
``s_axis_tready`` is low for every port. A request that is granted drains its
partition as it streams, so the stall ends. Clearing a port's enable in
PORT_CONTROL holds its requests in the same way: stop sending requests to a
port before you disable it.

Downstream staging holds 16 beats and 4 requests for each port. A request is
granted once its header beat is in, its port has credit and a tag is free,
and its beats are then sent to the port as they arrive, so a request longer
than its partition passes.

Requests to one port are sent in the order in which they arrived. Between
ports the order is free. Packets from one port go up in the order in which
they arrived on its link. A completion notice takes its place in that order
when the block makes it, after every packet of the port that went into the
Rx buffer before it.

Slice ports
-----------

``rpm_slice`` has ``pN_link_clk``, ``pN_link_rst_n`` and the link ports for
N = 0 and 1 on its south edge. On its north edge it has ``core_clk``,
``core_rst_n`` (the top's synchronized core reset, registered once more,
which the slice registers again at its boundary before it fans out), the
switch ports below for N = 0 and 1, every one registered inside the slice,
the shared configuration and the scan ports.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - meaning
   * - ``sw_pN_dn_valid``
     - in
     - a request beat for local port N
   * - ``sw_pN_dn_data[127:0]``, ``sw_pN_dn_keep[15:0]``, ``sw_pN_dn_last``
     - in
     - the beat; the four keep bits of a word are all set when any byte of
       the word was kept on ``s_axis``
   * - ``sw_pN_dn_tag[6:0]``
     - in
     - the block's transaction tag, on every beat
   * - ``sw_pN_up_req``
     - out
     - the port has a packet for the switch
   * - ``sw_pN_up_beats[6:0]``
     - out
     - the beat count of that head packet, 1 to 66
   * - ``sw_pN_up_grant``
     - in
     - one-cycle strobe: send the head packet
   * - ``sw_pN_up_valid``
     - out
     - an upstream beat
   * - ``sw_pN_up_data[127:0]``, ``sw_pN_up_keep[15:0]``, ``sw_pN_up_last``
     - out
     - the beat
   * - ``sw_pN_up_tag[6:0]``, ``sw_pN_up_matched``, ``sw_pN_up_cpl``,
       ``sw_pN_up_status[1:0]``
     - out
     - the block's tag and the match, completion and status of the packet,
       on every beat
   * - ``sw_pN_up_link_up``
     - out
     - the port's link is out of reset
   * - ``cfg_timeout[7:0]``
     - in
     - the timeout register
   * - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, in, in, out
     - scan

Upstream outputs that are not valid are driven to 0, so the switch can merge
the two ports of a slice with an AND-OR. Count cycles at the slice's pins. If
``sw_pN_up_grant`` is high in cycle t, the packet's first beat is on the
``sw_pN_up_*`` outputs in cycle t + 5 and the rest follow on consecutive
cycles. ``sw_pN_up_req`` and ``sw_pN_up_beats`` describe the next head packet
from cycle t + 3 on. A slice takes a grant while it is still sending the
previous packet. The switch must not raise ``sw_pN_up_grant`` again before
cycle t + 3 has shown it the new request, and a grant while
``sw_pN_up_req`` is low is ignored.

Registers
---------

The register file is an AXI4-Lite slave on ``axil_clk`` with 12-bit byte
addresses and 32-bit data. It accepts one write and one read at a time.
Reads of unmapped addresses return 0 with SLVERR, and writes to them are
ignored with SLVERR. Writes to read-only registers are ignored with OKAY.
``wstrb`` selects the bytes written. Bits that the table does not list read
as 0, and writes to them are ignored.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - ``0x000``
     - ID
     - RO
     - ``0x52504D01``
     - block identifier
   * - ``0x004``
     - TIMEOUT
     - RW
     - ``0x000000C8``
     - [7:0] transaction timeout in ticks of 256 core cycles; 0 turns
       timeouts off
   * - ``0x008``
     - TAGS
     - RO
     - ``0x00000080``
     - [7:0] tags not held by an outstanding transaction; it changes in the
       cycle after a grant or a completion
   * - ``0x010``
     - LAST_ERROR_LO
     - RO
     - 0
     - word 0 of the request header of the last transaction that completed
       with a nonzero status, taken as the completion passes the upstream
       switch, before it leaves on ``m_axis``
   * - ``0x014``
     - LAST_ERROR_HI
     - RO
     - 0
     - word 1 of that header
   * - ``0x100 + 0x40 * p``
     - PORT_CONTROL
     - RW
     - ``0x00000001``
     - [0] enable: requests to the port are granted only while it is set
   * - ``0x104 + 0x40 * p``
     - PORT_STATUS
     - RO
     - ``0x00008011`` with the link up
     - [0] link up: both rate FIFOs of the port have left their reset
       handshake on the core side. [6:1] free request credit and [15:7]
       free beat credit, which follow a grant one core cycle late.
   * - ``0x108 + 0x40 * p``
     - DN_REQUESTS
     - RW
     - 0
     - requests granted to the port
   * - ``0x10C + 0x40 * p``
     - UP_PACKETS
     - RW
     - 0
     - packets sent on ``m_axis`` from the port, completion notices
       included
   * - ``0x110 + 0x40 * p``
     - COMPLETIONS
     - RW
     - 0
     - completions from the port, the block's own completion notices
       included
   * - ``0x114 + 0x40 * p``
     - ERROR_COMPLETIONS
     - RW
     - 0
     - completions from the port with a nonzero status, the block's own
       completion notices included
   * - ``0x118 + 0x40 * p``
     - PERIODIC_REQUESTS
     - RW
     - 0
     - granted requests of class interrupt or isochronous
   * - ``0x11C + 0x40 * p``
     - LENGTH_ERRORS
     - RW
     - 0
     - requests whose ``tlast`` disagreed with their length

Counters are 32 bits and wrap. A write stores the written value, so you
clear a counter by writing 0. Whether an event within one ``axil_clk`` cycle
of the write is counted is free.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two grants in successive cycles
     - each takes a different tag; the grant only ever selects one of two
       held candidate tags, which a search for the lowest other free tag
       refills, and a freed tag goes straight into an empty candidate
   * - a grant and a completion on one port's credit in one cycle
     - both apply: the grant is judged against the credit before the
       completion, and the credit afterwards is the old value minus the
       grant plus the completion
   * - a completion and its tag's reuse
     - a completion whose header beat leaves the slice in cycle 0 frees its
       tag and credit in cycle 4, and a grant in cycle 5 can use them
   * - a completion racing a link reset
     - a completion whose last beat is in the Rx buffer goes up; one that is
       not is discarded, and its transaction ends with a link-reset error
       completion instead; exactly one completion is sent either way
   * - a no-response packet accepted as its link resets
     - it completes with status 0 or 3, exactly once; which one is free
   * - a timeout racing a late device answer
     - whichever reaches the outstanding table first ends the transaction;
       a final answer that comes after the timeout goes up with ``matched``
       0 unless a newer transaction of the same port, device address and
       endpoint counts as sent when it is looked up, which it then matches; a
       timer is held while a matched packet is being written, so a timeout
       never overtakes a packet of its own transaction
   * - an AXI4-Lite write and read of one register accepted together
     - the read returns the value before the write
   * - a register write while traffic uses its value
     - PORT_CONTROL and TIMEOUT reach the core logic within 4 core cycles
       of ``bvalid``, and TIMEOUT acts from the next tick after that
       (section Matching); a request already granted is sent
   * - a request to a port whose link is in reset
     - it is granted as usual, flushed in the slice, and ends with one
       link-reset error completion carrying the engine's tag
   * - two ports' packets ready for the switch at once
     - the switch grants ports round-robin, one whole packet at a time
   * - several eligible requests
     - the arbiter grants one a cycle, round-robin over ports

Test ports
----------

.. list-table::
   :header-rows: 1

   * - port
     - meaning
   * - ``scan_en``
     - shift enable; also the test enable of every clock gate
   * - ``test_mode``
     - held at 1 in test modes
   * - ``scan_in[39:0]``, ``scan_out[39:0]``
     - chains: 8 for each slice (chains ``8k`` to ``8k + 7`` of ``u_slice<k>``,
       six on ``core_clk`` and one on each link clock), then 7 of the top on
       ``core_clk`` and one on ``axil_clk``

Stepping B0
-----------

Stepping B0 behaves as A0 in every respect described above, except for the
two rules in this section. They replace the arbiter's round-robin rule under
Requests that meet and the beat threshold under Rx link credit.

Transaction arbiter
~~~~~~~~~~~~~~~~~~~

A request is eligible in a cycle when its header beat is in its partition,
its port is enabled, its port's credit covers it and a tag is free. A request
of class interrupt or isochronous (transfer class 2 or 3) is periodic, and
one of class control or bulk is not. In each cycle the arbiter grants one
request as follows:

- If any periodic request is eligible, it grants the eligible periodic
  request of the first port after the last port granted, in round-robin
  order.
- Otherwise it grants the eligible request of the first port after the last
  port granted, in round-robin order, as A0 does.

The last port granted is the same for both kinds, whatever the class of its
request. A periodic request that is not eligible, because its port lacks
credit or is disabled, holds no other request back, and it competes as
periodic from the first cycle in which it is eligible.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - periodic and other requests eligible in the same cycle
     - every eligible periodic request is granted before any other, one a
       cycle; the others follow in round-robin order from the port after
       the last periodic grant
   * - several periodic requests eligible together
     - round-robin order among them, from the port after the last grant
   * - a periodic request without credit and other requests eligible
     - the other requests are granted as if it were absent
   * - a periodic request that becomes eligible while others wait
     - it is granted ahead of every waiting request that is not periodic,
       in round-robin order among the periodic requests
   * - requests that become eligible in different cycles
     - each cycle's grant follows the rules above among the requests
       eligible in that cycle, so a request granted before another became
       eligible stays ahead of it

For example, after a grant to port 4, eligible requests of class bulk on
ports 1, 5 and 7, control on port 3, interrupt on port 2 and isochronous on
port 6 are granted in the order 6, 2, 3, 5, 7, 1 in successive cycles. A
continuous supply of eligible periodic requests can hold back control and
bulk requests without limit, so the engine must keep periodic traffic
within its share of the schedule.

Granted requests leave the downstream switch in grant order, one beat a
cycle. The grant order therefore shows on the Tx links: when requests of 12
beats each are granted together, each packet starts on its link about 12
core cycles after the one granted before it.

Rx link credit
~~~~~~~~~~~~~~

The beat threshold is 132 beats, two maximum-size packets, in place of 66.
``pN_rx_credit`` is high in a cycle when, at the end of the cycle before,
counting a packet started in that cycle, at least 132 beats and at least 2
descriptors are free. A packet in progress still counts as 66 beats, the
words of a packet count as used from the cycle in which they are taken at
the pins, and space comes back as under Rx link credit.

For example, with ``m_axis`` stalled, the upstream staging full and the
port's Rx buffer empty, packets of 264 and 232 words leave 132 beats free,
and ``pN_rx_credit`` is high in the link cycle after the last word of the
second. A further packet of 4 words leaves 131 beats free, and
``pN_rx_credit`` is low from the link cycle after its last word, while that
packet is still in the Rx FIFO, until the switch reads packets out of the Rx
buffer.
