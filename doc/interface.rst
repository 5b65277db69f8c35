PRAIA-LL interface
==================

PRAIA-LL is the link layer of a 16-phy, 6 Gb/s SAS drive-shelf expander. Every phy receives a dword stream from its PHY on a recovered clock, removes deletable primitives in an elastic buffer, and passes one dword per 150 MHz core clock to the expander's connection router. It answers OPEN address frames through a request bus to the router, and transmits the router's dwords to the PHY. This document states what is seen at the ports and registers of the top ``praia_ll`` and of the partition ``praia_quad``, fully enough to verify the tile from them.

All port names are those of ``praia_ll``. Phy ``n`` (0 to 15) owns bits ``[32n+31:32n]`` of a 32-bit-per-phy bus, bits ``[4n+3:4n]`` of a 4-bit-per-phy bus, bits ``[2n+1:2n]`` of a 2-bit-per-phy bus and bit ``n`` of a 1-bit-per-phy bus. Partition ``q`` holds phys ``4q`` to ``4q+3`` and has the same ports for its four phys, indexed locally from 0.

Dwords and primitives
---------------------

A dword on a PHY link is 32 data bits with 4 K flags, one a byte. Byte 0 is bits 7:0.

- A *data dword* has all K flags 0.
- A *primitive* has K flags ``0001`` and byte 0 equal to K28.5 (``8'hBC``). Byte 1 is its type. Bytes 2 and 3 are its parameter, zero unless the type says otherwise. Parameter bytes that the type does not use are not checked, and a delivered primitive carries them as received.
- Every other combination is an *invalid dword*. It is counted, is not written to the buffer and has no other effect.

.. list-table:: Primitive types
   :header-rows: 1

   * - type (byte 1)
     - name
     - class
     - parameter
   * - ``8'h01``
     - ALIGN
     - deletable
     -
   * - ``8'h02``
     - NOTIFY
     - deletable
     -
   * - ``8'h10``
     - RRDY
     - event
     -
   * - ``8'h11``
     - ACK
     - event
     -
   * - ``8'h12``
     - NAK
     - event
     -
   * - ``8'h13``
     - BREAK
     - event
     -
   * - ``8'h20``
     - SOF
     - in order
     -
   * - ``8'h21``
     - EOF
     - in order
     -
   * - ``8'h22``
     - SOAF
     - in order
     -
   * - ``8'h23``
     - EOAF
     - in order
     -
   * - ``8'h30``
     - OPEN_ACCEPT
     - in order
     -
   * - ``8'h31``
     - OPEN_REJECT
     - in order
     - byte 2: reason
   * - ``8'h32``
     - CLOSE
     - in order
     -
   * - ``8'h33``
     - DONE
     - in order
     -

A primitive of any other type is an invalid dword.

Frames
~~~~~~

A *frame* runs from SOF to EOF, an *address frame* from SOAF to EOAF. The data dwords between the delimiters are the frame's content. Its last content dword is the CRC. Primitives may stand inside a frame. They are not content, and they neither advance the scrambler nor enter the CRC.

Content dwords are scrambled on the link. The scrambler is a 16-bit LFSR ``s`` with feedback polynomial x^16 + x^15 + x^13 + x^4 + 1. It is set to ``16'hFFFF`` by every SOF and SOAF. For each content dword it is stepped 32 times, and the 32 output bits, first bit as bit 31, form the key that is XORed with the dword. One step outputs ``s[15]`` and then sets ``s = {s[14:0], s[15]^s[14]^s[12]^s[3]}``.

The CRC is CRC-32 with polynomial ``32'h04C11DB7``, set to ``32'hFFFFFFFF`` at the start delimiter, fed one descrambled content dword at a time, bit 31 first, without reflection. The CRC dword of a good frame equals the bitwise complement of the CRC over the content before it. A frame with another CRC dword has a CRC error. It is still delivered, and the error is counted.

A data dword outside any frame is an *idle dword*. It is not scrambled. An EOF or EOAF outside a frame, or an SOF or SOAF inside one, is a delimiter error. It is counted, and the delimiter is delivered as received. An SOF or SOAF inside a frame ends the open frame without a CRC check and starts a new one. The CRC is checked at whichever of EOF and EOAF ends a frame. A frame without content dwords has no CRC check. Error counter 10 counts SOF to EOF only, and an address frame that a BREAK or any delimiter but its own EOAF ends is an address frame error.

Address frames
~~~~~~~~~~~~~~

An OPEN address frame has exactly six content dwords, the last one the CRC.

.. list-table:: OPEN address frame content
   :header-rows: 1

   * - dword
     - bits
     - field
   * - 0
     - 31:28
     - frame type, 1 for OPEN
   * - 0
     - 27:24
     - protocol
   * - 0
     - 23:20
     - connection rate, 9 for 3 Gb/s and 10 for 6 Gb/s
   * - 0
     - 15:0
     - initiator connection tag
   * - 1, 2
     - 31:0
     - destination SAS address, bits 63:32 then 31:0
   * - 3, 4
     - 31:0
     - source SAS address, bits 63:32 then 31:0
   * - 5
     - 31:0
     - CRC

Any other address frame (another type, another length, a CRC error, or a connection rate other than 9 and 10) is counted as an address frame error and has no other effect than its delivery to the router.

Receive path
------------

Each phy's receive path delivers its stream to the router on ``rtr_rx``. The delivered stream is the received stream with these changes, and nothing else:

- ALIGN, NOTIFY and invalid dwords are removed.
- RRDY, ACK, NAK and BREAK are removed from the stream and given as events (see below), so they may overtake the dwords around them.
- Content dwords are descrambled.
- Idle dwords may be removed while the phy's buffer is above its set point.
- ALIGNs are inserted wherever the buffer has no dword ready.

Delimiters, content, OPEN_ACCEPT, OPEN_REJECT, CLOSE and DONE are delivered in the order received. The receiver's own actions on an address frame, CLOSE or DONE happen when that dword is delivered, not when it arrives.

The block delivers one dword in every cycle in which the phy is running and the router has given it credit. Its latency, from the PHY pins to the router pins at 6 Gb/s with the set point at 4 and credit available, is at most 15 core cycles.

.. list-table:: Router receive link, per phy
   :header-rows: 1

   * - port
     - bits a phy
     - direction
     - meaning
   * - ``rtr_rx_data``
     - 32
     - out
     - delivered dword
   * - ``rtr_rx_k``
     - 1
     - out
     - 1 for a primitive (byte 0 is K28.5)
   * - ``rtr_rx_valid``
     - 1
     - out
     - a dword is delivered this cycle
   * - ``rtr_rx_event``
     - 2
     - out
     - 0 none, 1 RRDY, 2 ACK, 3 NAK received
   * - ``rtr_rx_backlog``
     - 1
     - out
     - the buffer is more than 8 dwords above its set point
   * - ``rtr_rx_credit``
     - 1
     - in
     - one credit returned this cycle

Credit
~~~~~~

The block counts the credit that the router has given each phy, up by one in each cycle with ``rtr_rx_credit`` high and down by one in each cycle with ``rtr_rx_valid`` high. It drives ``rtr_rx_valid`` only while the count is above zero. The router must never have more than 16 credits outstanding. A credit pulse counts from the cycle after it is seen at the pin. The count is cleared only by the core reset. A phy stop leaves it as it is, and credit returned during a stop is kept.

The router returns each credit within two cycles of the dword at its pins unless it withholds credit. Outside a pause the router keeps at least four credits outstanding. It may withhold credit from a phy (return none) for at most 200 core cycles at a time. While ``rtr_rx_backlog`` is high it may withhold credit for at most 200 cycles in total, counted from the start of the pause that raised the backlog, until ``rtr_rx_backlog`` falls. Within these rules the buffer never overflows. Past them, the buffer can fill. It then drops dwords, counts them as overflow and breaks the connection. A BREAK received while it is full still takes effect, unless seven earlier BREAKs still wait for room in it, and is then dropped and counted as an event that finds the event queue full.

Events
~~~~~~

RRDY, ACK and NAK are given on ``rtr_rx_event`` in the order received, one a cycle, without waiting for credit. BREAK goes to the connection state machine. Events of one phy are held in an event queue of 8. An event that finds it full is dropped and counted.

Transmit path
-------------

.. list-table:: Router transmit link, per phy
   :header-rows: 1

   * - port
     - bits a phy
     - direction
     - meaning
   * - ``rtr_tx_data``
     - 32
     - in
     - dword to transmit
   * - ``rtr_tx_k``
     - 1
     - in
     - 1 for a primitive
   * - ``rtr_tx_valid``
     - 1
     - in
     - a dword is given this cycle
   * - ``rtr_tx_event``
     - 2
     - in
     - 0 none, 1 RRDY, 2 ACK, 3 NAK to transmit
   * - ``rtr_tx_credit``
     - 1
     - out
     - one place in the transmit queue freed this cycle

The transmit queue holds 8 dwords. After the core reset ends, the block gives its 8 initial credits on ``rtr_tx_credit``, one a cycle, and then one for each dword that it takes from the queue. The router sends a dword only against a credit. Events need no credit, and the block takes one every cycle. Pending events are counted per type up to 255.

.. list-table:: PHY transmit port, per phy
   :header-rows: 1

   * - port
     - bits a phy
     - direction
     - meaning
   * - ``phy_tx_data``
     - 32
     - out
     - dword
   * - ``phy_tx_k``
     - 4
     - out
     - K flags
   * - ``phy_tx_valid``
     - 1
     - out
     - the PHY takes this dword
   * - ``phy_enable``
     - 1
     - out
     - the PHY is enabled

At a phy rate of 6 Gb/s ``phy_tx_valid`` is high in every cycle while ``phy_enable`` is high. At 3 Gb/s it is high in every other cycle. Each dword slot is filled by the first of these that applies:

1. BREAK, OPEN_ACCEPT, OPEN_REJECT or CLOSE from the connection state machine.
2. An ALIGN, when 2,047 dwords have been sent since the last ALIGN.
3. An ALIGN in every other slot during a 3 Gb/s connection on a 6 Gb/s phy.
4. A pending RRDY, then ACK, then NAK event from the router.
5. The oldest dword of the transmit queue. Content dwords (data dwords between SOF or SOAF and EOF or EOAF of the router's stream) are scrambled as on receive.
6. An idle dword, ``32'h00000000``.

Connections
-----------

Each phy has a connection state machine that answers OPEN address frames received on its own phy.

.. list-table:: Connection states
   :header-rows: 1

   * - state
     - code
     - left on
   * - IDLE
     - 0
     - a good OPEN address frame is delivered: request the connection, go to REQUEST
   * - REQUEST
     - 1
     - accept: send OPEN_ACCEPT, go to CONNECTED; reject: send OPEN_REJECT with the router's reason, go to IDLE
   * - CONNECTED
     - 2
     - DONE delivered: go to DONE; CLOSE delivered: send CLOSE, go to IDLE
   * - DONE
     - 3
     - CLOSE delivered: send CLOSE, go to IDLE

In every state, a BREAK received or a phy stop, and in every state other than IDLE a buffer overflow, ends the connection: the phy sends BREAK on transmit (not after a stop, where the link is down), gives a BREAK or STOP request to the router, and goes to IDLE. This holds in IDLE too, because the called phy of a connection stays in IDLE while the router carries the connection. Dwords received before a BREAK that are still in the buffer when the BREAK is taken are discarded, so an address frame that the BREAK overtook never becomes a request. No address frame continues past a BREAK, so the tail of an address frame whose start was dropped as overflow is delivered and has no other effect. A buffer overflow in IDLE is counted and has no other effect. A good OPEN address frame delivered while the phy's own BREAK or STOP request is still in the phy, not yet passed to the control ring, is not acted on, and is counted as an address frame error. One delivered after that request has left the phy is requested as usual, even while the BREAK or STOP request still waits for the OPEN bus, and the phy acts only on the router's answer to this new OPEN. An OPEN address frame delivered in a state other than IDLE is counted as an address frame error and ignored. A response for a phy that is not in REQUEST is ignored.

During a connection whose rate is 3 Gb/s on a phy at 6 Gb/s, the transmit path inserts rate-matching ALIGNs.

OPEN bus
~~~~~~~~

Requests of all phys go to the router over one bus at the west end. The arbiter at the top keeps at most one OPEN and one BREAK or STOP request a phy, and gives one request a cycle at most, taking the phys with a request in round-robin order after the last one given. Two phys whose requests reach the arbiter in the same cycle are therefore both given, in that order. A BREAK or STOP request replaces an OPEN request of the same phy that has not yet been given, and is given before any later OPEN of that phy. An OPEN of a phy in partition q is given at most 169 + q core cycles after its EOAF is on the router pins, with every phy requesting and status and error traffic at their worst, and up to 4 x ceil(3r/2) cycles later for r PHY_STATUS reads in flight meanwhile. The bound is derived in *Control ring*, section OPEN request delay.

.. list-table:: OPEN bus
   :header-rows: 1

   * - port
     - width
     - direction
     - meaning
   * - ``opn_req_valid``
     - 1
     - out
     - a request is given this cycle
   * - ``opn_req_phy``
     - 4
     - out
     - requesting phy
   * - ``opn_req_kind``
     - 2
     - out
     - 0 OPEN, 1 BREAK, 2 STOP
   * - ``opn_req_addr``
     - 64
     - out
     - destination SAS address (OPEN only)
   * - ``opn_req_rate``
     - 4
     - out
     - connection rate field (OPEN only)
   * - ``opn_req_proto``
     - 4
     - out
     - protocol field (OPEN only)
   * - ``opn_req_tag``
     - 16
     - out
     - initiator connection tag (OPEN only)
   * - ``opn_rsp_valid``
     - 1
     - in
     - a response is given this cycle
   * - ``opn_rsp_phy``
     - 4
     - in
     - phy answered
   * - ``opn_rsp_accept``
     - 1
     - in
     - 1 accept, 0 reject
   * - ``opn_rsp_reason``
     - 4
     - in
     - reject reason, sent as byte 2 of OPEN_REJECT

The router answers each OPEN request once, in any order, at most one response a cycle. After a BREAK or STOP request of that phy it may leave an earlier OPEN unanswered, and it answers that OPEN, if at all, before the cycle in which the phy's next OPEN request is given. BREAK and STOP requests get no response. An answer to an OPEN that the phy has already left through a BREAK or a stop has no effect, whether the router gives it before, with or after the BREAK or STOP request. Any other response takes effect in the cycle it reaches the phy, and it clears the phy's pending transmit RRDY events, as a stop of the phy does, so that no RRDY of an ended connection follows an OPEN_ACCEPT.

The router keeps these rules, which the link model checks the protocol against:

- It sends nothing on a calling phy's transmit link (dwords, events or BREAK) before the cycle after its accept response.
- It counts an RRDY from a phy that it has called even before that phy's OPEN_ACCEPT is delivered, because the RRDY may overtake it on the event path.
- For a called phy it forwards DONE, and answers CLOSE through the transmit queue. The called phy's state machine stays in IDLE.
- It ends a connection by sending BREAK to the other side through its transmit queue, and rejects a caller that still waits. It calls that phy again only after the phy's answering BREAK request.
- It starts no connection on a phy whose transmit queue still holds dwords of an ended connection (not all 8 credits returned).

Clocks, resets and stop
-----------------------

.. list-table:: Clocks
   :header-rows: 1

   * - port
     - frequency
     - drives
   * - ``core_clk``
     - 150 MHz
     - every core register, the router, OPEN and PHY transmit ports
   * - ``phy_rx_clk_0`` to ``phy_rx_clk_15``
     - 150 MHz +/- 100 ppm at 6 Gb/s, 75 MHz at 3 Gb/s
     - the phy's receive port and the write side of its buffer
   * - ``hclk``
     - 100 MHz
     - the AHB-Lite port and ``irq``
   * - ``scan_clk``
     - 25 MHz
     - every register in scan shift

All clocks are mutually asynchronous. In functional operation ``test_mode`` and ``scan_en`` are 0. ``scan_in`` and ``scan_out`` (36 each, bits 3:0 the top's chains and bit ``4+8q+c`` chain ``c`` of partition ``q``) serve scan only.

PHY receive contract
~~~~~~~~~~~~~~~~~~~~

``phy_rx_data`` and ``phy_rx_k`` are sampled on the rising edge of the phy's recovered clock. ``phy_rx_lock`` is asynchronous. The PHY keeps this contract:

- ``phy_rx_lock`` falls while the recovered clock still runs cleanly for at least four cycles, and then stays low for at least four cycles.
- While lock is low the clock may stop at any phase and may glitch.
- Lock rises only on a clean clock, which then runs cleanly until lock falls again.
- The stream holds an ALIGN or NOTIFY in every 2,048 dwords.
- A clean cycle of the recovered clock is high for at least 48.5% and low for at least 48.5% of its period at the pin (3.233 ns at 6 Gb/s). The gate, the tree and the derates take up to 3.1 points from a phase at the slow corner, and the remainder keeps the 45% below.

.. list-table:: Resets
   :header-rows: 1

   * - reset
     - minimum length
     - clears
   * - ``core_rst_n``
     - 3 core_clk cycles
     - every core register, the error counters, every phy's receive domain and its stop and restart state
   * - ``hresetn``
     - 3 hclk cycles
     - the AHB-Lite port, its handshake toward the core and ``irq``
   * - receive domain of a phy (internal)
     - held for the whole stop
     - that phy's write pointer, pin registers and decoder

Both external resets assert asynchronously and release synchronously in their own domains. ``core_rst_n`` is released through the block's own reset synchronizers. ``hresetn`` must be released on an hclk edge by the bus, as AHB-Lite's HRESETn is, and a transfer may start in the first cycle after it rises.

- A ``core_rst_n`` alone ends every connection without requests, stops every phy, clears the credit counts on both router links, and returns every register to its reset value. The router must reset its state of these links with it. While the core domain is in reset, and for up to 8 hclk cycles after ``core_rst_n`` rises, an AHB access to a register other than ID and VERSION gets an ERROR response. An access in progress when ``core_rst_n`` falls ends with ERROR, or with OKAY and the register's data if the core side has already answered it. The error counters are cleared by a sweep of 256 core cycles after the core reset ends, and an access to a counter during the sweep is held with wait states until it is done. The receive and transmit links start again when the block gives its initial transmit credits. The router gives no receive credit before it has seen the first of them.
- A ``hresetn`` alone abandons the AHB transfer in progress. A register write already handed to the core side may or may not take effect. The core side is not disturbed, and the next transfer is served correctly, with wait states if the core side is still finishing the abandoned one.
- A phy's receive domain is reset only by a stop. It never disturbs the other phys or the core.

Stop and restart
~~~~~~~~~~~~~~~~

Each phy gates its own recovered clock and holds its receive domain in reset while the gate is closed. A phy stops when its lock falls, when its RUN bit is cleared, or on a software restart. The stop runs in this order:

1. The gate closes within three recovered-clock edges of the synchronized lock (or command) falling, and stays closed until step 4 is complete.
2. The core side sees the closed gate, stops delivering that phy, discards what its buffer holds and holds its read side in reset.
3. Only then is the receive domain reset, asynchronously, and both buffer pointers start again from zero.
4. The core side reports the phy stopped (PHY_STATE, STOP_COUNT, IRQ_STATUS), ends its connection (see Connections) and allows the gate to open again.

If the recovered clock stops without the contract's clean cycles, the gate may never see lock fall. The core side therefore also watches lock through its own synchronizer. If lock is low, or a stop is commanded, and the gate has not reported closed within 32 core cycles, the core side closes the gate and resets the receive domain asynchronously itself, and counts a forced stop.

The restart needs lock high and the RUN bit set. The gate opens on a low phase of the recovered clock, the receive domain leaves reset two gated edges later, and the core side leaves reset. The first dword received after lock rose reaches the router within 60 core cycles of lock rising.

Delivery across a stop: dwords still in the buffer or the receive pipeline when the stop is seen are lost. The dword delivered in the first cycle in which the core side holds its read side (step 2), the last before its deliveries end while credit is given in every cycle, reaches the router, but the phy takes no action on it and counts nothing for it (a CLOSE there is neither answered nor counted). No dword received before a stop is delivered after it. Every dword that a phy receives while running, from its first after the restart, is delivered exactly once (idle dwords aside). A stop never disturbs another phy, its deliveries or its connection.

``phy_enable`` rises when a set RUN bit reaches the phy, and falls only after a cleared RUN bit has stopped the phy (step 4 done). A write to SETPOINT, RUN or RATE reaches every phy within 75 core cycles of its end (*Control ring*, Control message delay). Until then the phy acts on the old value, so a disable whose stop has completed may still drop ``phy_enable`` once before the new RUN raises it. The gated clock never has a high or low pulse shorter than 45% of the recovered clock's period, as long as the PHY keeps its contract. A PHY that breaks the contract gets no guarantee for its own phy's data and pulse widths, but the other phys and the core are undisturbed, and the phy recovers at its next restart.

AHB-Lite registers
------------------

``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]`` and ``ahb_hready`` are inputs, ``ahb_hrdata[31:0]``, ``ahb_hreadyout`` and ``ahb_hresp`` outputs, all on ``hclk``, following AHB-Lite. An IDLE or BUSY transfer gets a zero-wait OKAY. A read or write of a core-domain register is served through a handshake to the core clock and takes wait states. Only word transfers (``ahb_hsize`` 2) at word-aligned addresses are supported. Another size gets an ERROR response. ``ahb_hrdata`` changes only at the end of a read that gets an OKAY response, and keeps its value through writes, IDLE transfers and ERROR responses. An unmapped address reads 0 and ignores writes. ``irq`` is high while any bit of IRQ_STATUS and IRQ_ENABLE is set in both.

.. list-table:: Registers
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - ``12'h000``
     - ID
     - RO
     - ``32'h50524C4C``
     -
   * - ``12'h004``
     - VERSION
     - RO
     - ``32'h00010000``
     -
   * - ``12'h00C``
     - SETPOINT
     - RW
     - 4
     - bits 3:0, the buffer set point in dwords, 2 to 12; a written word outside 2 to 12 stores the nearest of them
   * - ``12'h010``
     - RUN
     - RW
     - 0
     - bit n runs phy n; bits 31:16 read 0
   * - ``12'h014``
     - RATE
     - RW
     - 0
     - bit n set for a phy at 3 Gb/s; change only while the phy's RUN bit is 0; bits 31:16 read 0
   * - ``12'h018``
     - RESTART
     - W1
     - 0
     - a 1 in bit n stops phy n and restarts it as a lock loss would, with ``phy_enable`` kept high; reads 0
   * - ``12'h01C``
     - PHY_STATE
     - RO
     - 0
     - bit n: phy n running; bit 16+n: phy n's lock, as synchronized, at most 79 core cycles late (*Control ring*, Status delay)
   * - ``12'h020``
     - IRQ_STATUS
     - W1C
     - 0
     - bit n set when phy n stops; bits 31:16 read 0
   * - ``12'h024``
     - IRQ_ENABLE
     - RW
     - 0
     - bits 31:16 read 0
   * - ``12'h040`` + 4n
     - STOP_COUNT n
     - RW
     - 0
     - stops of phy n; a write sets the count
   * - ``12'h080`` + 4n
     - PHY_STATUS n
     - RO
     - 0
     - bits 1:0 connection state, bit 2 connection at 3 Gb/s, bits 16:8 buffer fill
   * - ``12'h400`` + 64n + 4i
     - ERR_COUNT n, i
     - RW
     - 0
     - counter i of phy n (table below); a write sets the count

.. list-table:: Error counters of a phy
   :header-rows: 1

   * - i
     - counts
   * - 0
     - frames and address frames with a CRC error
   * - 1
     - invalid dwords
   * - 2
     - dwords that the write side dropped because the buffer was full; the rest of a frame whose start delimiter was dropped may then be removed as idle dwords, uncounted
   * - 3
     - events dropped because the event queue was full
   * - 4
     - address frame errors
   * - 5
     - OPEN requests sent from the phy to the arbiter; one that a BREAK or STOP replaces in the phy is not counted
   * - 6
     - OPEN_REJECTs sent
   * - 7
     - BREAKs received
   * - 8
     - BREAKs sent
   * - 9
     - NAKs received
   * - 10
     - frames (SOF to EOF) received
   * - 11
     - stops on lock loss
   * - 12
     - forced stops; one on lock loss is counted in 11 as well
   * - 13
     - CLOSEs delivered
   * - 14
     - DONEs delivered
   * - 15
     - delimiter errors

Counters are 32 bits and wrap. An event appears in its counter within 950 core cycles, or by core cycle 1,300 after the core reset ends if that is later. An AHB write and an increment of the same counter both take effect, the write first. A read returns the count at some time during the access.
