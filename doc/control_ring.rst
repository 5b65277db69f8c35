Control ring
============

The top and the four partitions exchange control only over a pipelined ring on the core clock. A slot leaves the top eastbound, passes partitions 0 to 3, is turned by a register in the east column and comes back westbound through partitions 3 to 0 to the top. Each partition has exactly one register in each direction (``praia_ring_node``), so every signal between partitions, except ``core_clk``, ``core_rst_n``, ``scan_en`` and ``test_mode``, is a ring register output. A partition learns its index from its ``quad_id`` pins, which are tied at the top.

The top writes every eastbound slot (``praia_ring_head``). The partitions write westbound slots only. Eastbound messages carry register writes and reads, OPEN responses and the START message. Westbound messages carry read data, OPEN, BREAK and STOP requests, error-counter increments and phy status.

Slot format
-----------

A slot is 43 bits wide (``praia_ring_pkg::ring_word_t``). An empty slot has ``valid`` low and keeps its owner.

.. list-table:: Slot fields
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 42
     - ``valid``
     - the slot holds a message
   * - 41:40
     - ``owner``
     - partition that may fill the slot on its westbound pass
   * - 39:36
     - ``kind``
     - message kind (tables below)
   * - 35:32
     - ``phy``
     - phy number 0 to 15; bits 3:2 select the partition
   * - 31:0
     - ``data``
     - payload

The top gives the slots owners 0, 1, 2, 3, 0, ... in turn, empty or not, and nothing else changes the owner.

.. list-table:: Eastbound kinds
   :header-rows: 1

   * - kind
     - name
     - data
     - action in the addressed partition
   * - 1
     - START
     - bit 0 counters ready
     - every partition sets its link-start flag, allows error flushes if bit 0 is set, and passes the slot on
   * - 2
     - CONTROL
     - bit 0 run, bit 1 3 Gb/s, bits 7:4 set point
     - loads the phy's ``ctl_run``, ``ctl_rate_3g`` and ``ctl_setpoint``
   * - 3
     - RESTART
     - 0
     - one-cycle ``ctl_restart`` to the phy
   * - 4
     - READ
     - 0
     - the slot is rewritten in place as READ_DATA
   * - 5
     - RESPONSE
     - bit 0 accept, bit 1 sequence bit, bit 2 stale, bits 7:4 reason
     - one-cycle ``rsp_valid`` to the phy, none when stale

.. list-table:: Westbound kinds
   :header-rows: 1

   * - kind
     - name
     - data
   * - 8
     - READ_DATA
     - PHY_STATUS of the phy (bits 1:0 connection state, bit 2 connection at 3 Gb/s, bits 16:8 fill)
   * - 9
     - STATUS
     - bit 0 running, bit 1 lock, bits 6:4 stops since the last STATUS of the phy
   * - 10
     - ERROR
     - bits 19:16 counter index, bits 10:0 increment
   * - 11
     - ADDR_HIGH
     - destination SAS address bits 63:32
   * - 12
     - ADDR_LOW
     - destination SAS address bits 31:0
   * - 13
     - REQUEST
     - bits 29:28 request kind (0 OPEN, 1 BREAK, 2 STOP), bits 27:24 protocol, bits 23:20 rate, bit 16 sequence bit (OPEN only), bits 15:0 tag

Eastbound rules
---------------

The addressed partition removes every eastbound message except START and READ, leaving an empty slot with its owner. A READ becomes READ_DATA in the same slot and travels on east, through the east column and back west to the top, so it never waits for a free slot. START passes every partition and returns to the top, where it is dropped like every other eastbound kind.

The top fills the slot in this order of priority: an OPEN response, a message of the sequencer (START, then CONTROL, then RESTART), a status read. The sequencer sends START twice after reset, as described under Start after reset. A response is registered at the pins and sent in the next cycle, so it is never held. The sequencer sends a CONTROL message for every phy after START and again for every phy after each write to SETPOINT, RUN or RATE. A RESTART bit stays pending until its message is sent. Only one status read is in flight at a time, because it answers an AHB access.

Westbound rules
---------------

Messages on the ring have priority over a local insert. A partition holds one local message in its offer register and places it in the first slot that is empty and whose owner is its own index or higher (a partition east of it, which the slot has already passed). Every partition thus owns one westbound slot in four, which only START and READ_DATA can take from it, and partition 0 also gets every slot left empty further east. A local message therefore waits for an empty slot and is never dropped. Its sources keep their state until it is loaded, so nothing is lost while the ring is busy.

The offer register is loaded one cycle after it empties, from three sources:

- An error flush, first whenever it is ready. The partition sweeps its 64 pre-counters (16 per phy, one per ``err_event`` bit), moving one counter a cycle past zero counters. A non-zero counter is flushed as one ERROR message carrying its count, and the counter restarts from the event of that cycle. After an ERROR message is placed, the next one waits 8 cycles, so a partition sends at most one ERROR in 9 cycles. Each counter is as wide as its kind needs (see Error bound) and is clocked through its own clock gate, only in a cycle with its event or its flush.
- A STATUS message for a phy whose running or lock level differs from the last one sent, or that has stops not yet reported. Stops are counted in the partition (3 bits a phy) and reported as a number.
- The words of a request, taken from the phys in turn. An OPEN is sent as ADDR_HIGH, ADDR_LOW and REQUEST. BREAK and STOP are a single REQUEST. The phy's ``req_ready`` is raised when the REQUEST word is loaded, so a BREAK or STOP that replaces an untaken OPEN while its address is being sent simply becomes the REQUEST word.

Status and requests take turns when both are waiting.

The top registers each westbound slot on arrival and passes it to its consumer: STATUS to ``praia_restart_seq``, ERROR to ``praia_err_counters``, the request kinds to ``praia_open_arbiter`` and READ_DATA to the status read in ``praia_ring_head``.

OPEN requests at the top
~~~~~~~~~~~~~~~~~~~~~~~~

ADDR_HIGH and ADDR_LOW write the address of the phy's table entry. Only REQUEST commits a request. An OPEN entry and a BREAK or STOP entry are kept per phy. A BREAK or STOP clears an OPEN of the same phy that has not been given, and is given before any later OPEN of that phy. If a second BREAK or STOP of a phy arrives before the first has been given, the two are given as one request of the later kind. A request waits at most 15 cycles on the bus, against at least one stop sequence between two stops, so this does not happen in operation.

A phy toggles its sequence bit for each OPEN that it passes to the ring, and the REQUEST word carries the new bit. The top marks a phy from the cycle that puts its OPEN on the bus until its next REQUEST word arrives. If a BREAK or STOP of the phy arrives after its OPEN is granted but before the OPEN reaches the bus, the phy stays unmarked. A response at the pins for an unmarked phy is sent as stale, and every response carries the sequence bit of the last OPEN of the phy that reached the top. The partition drops a stale response. The phy takes a response only in REQUEST once its OPEN has left it, and only with its own sequence bit. The bit rejects an answer that left the top just before the phy's BREAK or STOP request arrived and reaches the phy after its next OPEN has left it, as when read data delays that request in the ring.

Start after reset
-----------------

Each partition and the east column release ``core_rst_n`` through their own synchronizers, so neighbours can leave reset a cycle apart. The top sends the first START 8 cycles after its own reset release, when every partition is out of reset. A partition sends no westbound message before it has seen START, and it drives ``ctl_link_start`` of its four phys from it. The phys give their initial transmit credits after that, 15 cycles after ``core_rst_n`` rises in simulation.

The top clears its error counters in the 256 cycles after reset. It then sends a second START with bit 0 set, and only from then on do the partitions flush their pre-counters. An OPEN response goes ahead of the sequencer, so every response that arrives in consecutive cycles from the end of the clear holds the second START back by one cycle. Events until then wait in the pre-counters, which are sized for it (see Error bound).

Error counters
--------------

The 256 counters sit in one single-port SRAM at address 16n + i (phy n, counter i). After reset the top writes zeros to all of them, one a cycle. An AHB access to a counter during this clear is held with wait states until it ends. An increment is a read, a capture register at the SRAM output and a write two cycles after the read. Two increments can overlap, and the second one takes the first one's result when both address the same counter. An AHB access waits until no increment is in flight and holds increments off while it runs. An AHB write therefore comes before every increment still queued, and both take effect.

Latency
-------

Figures are core cycles, from the register that sends a message to the register that acts on it, for partition q.

.. list-table:: Ring latency
   :header-rows: 1

   * - path
     - cycles
   * - top slot register to the controls of a phy in partition q
     - q + 1
   * - OPEN response at the pins to ``rsp_valid`` of a phy in partition q
     - q + 3
   * - westbound insert in partition q to the top's arrival register
     - q + 1
   * - status read, top slot register to arrival register, every partition
     - 10
   * - local insert, wait for an owned slot
     - at most 4
   * - error event to its counter in the SRAM, worst case
     - 930, and in the first sweep until cycle 1,290 after reset
   * - write to SETPOINT, RUN or RATE to the controls of every phy, worst case
     - 75
   * - lock at the pin to PHY_STATE, worst case
     - 56 + q, and 79 with status reads

Error bound
~~~~~~~~~~~

An event waits in its pre-counter until the sweep loads that counter, so both the error latency and the size of each counter follow from the longest time between two loads of one counter. The bound holds with every counter of every phy counting at once. Partition 3 is the worst case, because it may fill only slots of owner 3. Cycles are counted from the release of its reset, which can come one cycle before the top's.

One sweep of 64 non-zero counters takes at most 64 x 12 = 768 cycles, since an ERROR is placed in every third owned slot. A READ_DATA slot is valid on its whole westbound pass, so a PHY_STATUS read can take the owned slot of an ERROR, or of the word loaded ahead of it, and cost 4 cycles. Only a read whose slot has owner 3 can do this. A PHY_STATUS access takes 16 hclk wait states at 100 MHz, so reads are at least 25 core cycles apart. The top gives owners in turn, so reads whose slots have owner 3 are a multiple of 4 cycles apart, and at least 28. With r such reads in a span of S cycles, r is at most S / 28 + 1 and S = 768 + 4r, which gives S at most 772 x 28 / 24 = 901 cycles. Transit, the top's increment queue (8 entries, of which a full load used 2) and the write add about 30 cycles, so an event reaches its counter in the SRAM within about 930 cycles.

The first sweep after reset is longer:

- The second START leaves the top 257 cycles after the top's reset release, plus D cycles when D OPEN responses arrive in consecutive cycles from the end of the clear. Partition 3 may flush from cycle 262 + D at the latest.
- The first load waits up to 4 cycles for a message already in the offer register, and 4 more when the westbound pass of the second START takes the owned slot.
- The other 63 counters follow at most 12 cycles apart. A counter that was zero when the pointer passed it and counts from then on is loaded last, with the events of the whole window.

Without reads the last load of the first sweep comes at 262 + D + 8 + 63 x 12 = 1,026 + D. With the read term the 764 cycles after the start of flushing become at most 768 x 28 / 24 = 896, so the first window W ends by cycle 262 + D + 896 = 1,158 + D.

D is bounded by the router's rules in *PRAIA-LL interface*: each OPEN is answered once, with at most one response a cycle, and an OPEN is left unanswered only after a BREAK or STOP request of its phy. Each response of the burst answers an OPEN that was unanswered at the end of the clear or was given during the burst. Westbound words reach the top at most one a cycle, and none carries a request before the phys give their initial transmit credits (cycle 15). An OPEN takes 3 words, and a phy can have a second OPEN unanswered only after a BREAK or STOP request of one more word. Of the 241 words that can arrive by cycle 256, at most 16 OPENs of 3 words and 48 of 4 words give 64 unanswered OPENs, and at most D / 3 more can be given during the burst. D is therefore at most 64 + D / 3, that is 96, and W at most 1,254 cycles. An event of the first sweep reaches the SRAM by about cycle 1,290.

A counter of w bits holds 2\ :sup:`w` - 1 events. The amount sent at a load holds the events of the cycles before it, and the event of the load cycle starts the next window, so a kind whose events on one phy are at least R cycles apart has at most ceil(W / R) events in a window of W cycles. The table gives R for each kind and checks each width at W = 1,254. Later windows are at most 901 cycles.

.. list-table:: Pre-counter widths
   :header-rows: 1

   * - kind (index)
     - shortest repeat R (cycles)
     - why
     - events in 1,254 cycles
     - bits
     - longest window held, (2\ :sup:`w` - 1) x R
   * - invalid dword, overflow, event overflow, address frame, BREAK received, BREAK sent, NAK received, CLOSE, DONE, delimiter (1 to 4, 7 to 9, 13 to 15)
     - 1
     - can occur in every cycle, and BREAK sent is counted for every BREAK received in every state
     - 1,254
     - 11
     - 2,047
   * - CRC, frame (0, 10)
     - 2
     - each needs its own SOF and EOF
     - 627
     - 10
     - 2,046
   * - OPEN request, OPEN reject (5, 6)
     - 8
     - each request needs its own good address frame of 8 dwords, and each reject its own request
     - 157
     - 8
     - 2,040
   * - lock loss (11)
     - 10
     - each leaves RUNNING once, and the quickest loop back through DISCARD, RESET and STOPPED takes 10 cycles with a raw clock of any speed
     - 126
     - 7
     - 1,270
   * - forced stop (12)
     - 44
     - 32 cycles of a wanted stop in RUNNING, 4 in FORCE and 8 for the raw reset, handshake and settle
     - 29
     - 5
     - 1,364

No counter can wrap, and a narrow counter is zero-extended into the 11 bits of the ERROR amount. Lock loss has the least room: its 7 bits hold while W stays within 1,270 cycles, that is D within 112. The repeats of lock loss and forced stop rest on ``SETTLE_CYCLES`` (3), ``FORCE_STOP_CYCLES`` (32), ``FORCE_HOLD_CYCLES`` (4) and the two-stage synchronizers, and those of the OPEN kinds on ``OPEN_FRAME_DWORDS`` (6). A change to any of them, or to the slot rules, must revisit the table.

OPEN request delay
~~~~~~~~~~~~~~~~~~

The connection state machine makes a request when the EOAF of a good OPEN address frame is delivered, so the delay of an OPEN is counted from the clock edge that puts the EOAF on the router pins (``rtr_rx_data``) to the edge that puts the request on the OPEN bus. The worst case has all four phys of a partition requesting OPENs in the same cycle, a STATUS ready at every choice and an ERROR ready whenever its gap has run out. The partition then sends the three words of each of the four OPENs, so the last phy taken waits for twelve request words. Status and requests take turns, so a STATUS goes ahead of each request word, and an ERROR takes every third owned slot, because the next one is loaded 8 cycles after an ERROR is placed and the owned slots come every 4 cycles. Those 36 words fill 36 owned slots.

.. list-table:: OPEN request delay, phy in partition q
   :header-rows: 1

   * - stage
     - cycles
   * - EOAF on the router pins to the phy's request at the ring node (OPEN parser and state machine registers)
     - 2
   * - request sequencer takes the phy
     - 1
   * - first load into the offer register
     - 1
   * - first owned slot whose word is loaded after that, since a word is loaded one cycle after the previous owned slot
     - at most 6
   * - the 36 owned slots, 4 cycles apart
     - 140
   * - westbound insert in partition q to the top's arrival register
     - q + 1
   * - request table, one-hot grant and OPEN bus register
     - 3
   * - total, when the arbiter gives the request at once
     - 154 + q
   * - round robin behind the other 15 phys
     - at most 15
   * - total
     - 169 + q

The bound is 172 cycles for partition 3, and 187 cycles from the EOAF at the PHY pins while the router gives credit, since the receive latency is at most 15 cycles. It holds without status reads. Each PHY_STATUS read whose READ_DATA passes the partition during the wait may take one owned slot, and r such reads cost at most 4 x ceil(3r/2) cycles more, because a lost slot can let the next ERROR in one slot earlier. Four phys cannot keep a STATUS ready at every choice for long, so the bound is safe rather than tight. The ring run of the testbench, which gives every phy an OPEN in one cycle with error events, stops, status changes and status reads, measures 90 to 98 cycles over seeds 1 to 5.

The arbiter gives only what has reached its table. A request that is on the bus 154 + q cycles or more after the EOAF of another phy's OPEN (plus the term for status reads) was chosen with that OPEN in the table, so the round robin must not have passed over it.

Control message delay
~~~~~~~~~~~~~~~~~~~~~

A write to SETPOINT, RUN or RATE is counted from the core edge at which the sequencer's register takes it, which comes before the transfer ends on the AHB-Lite bus. At that edge every phy is marked for a CONTROL message. From the next cycle the sequencer sends one message a cycle in order of phy number, each with the values that the registers hold when it is sent, and a later write starts again from phy 0. Every cycle with an OPEN response holds the next message back by one, and the second START after a reset does so once.

.. list-table:: Control message delay, phy 15
   :header-rows: 1

   * - stage
     - cycles
   * - write edge to the CONTROL of phy 15 in the top's slot register
     - 16
   * - top slot register to the controls of a phy in partition 3
     - 4
   * - second START after a reset
     - at most 1
   * - OPEN responses meanwhile
     - R
   * - total
     - 21 + R

Without responses phy n has its new controls n + q + 2 cycles after the write edge, phy 15 after 20, and ``phy_enable`` follows ``ctl_run`` one cycle later.

R is bounded by the router's rules in *PRAIA-LL interface*, OPEN bus. Each response answers a different OPEN. The bound takes the router to answer an OPEN, if at all, before the next OPEN of its phy is given, so each phy has at most one given OPEN that can still be answered. The top holds at most one more OPEN of the phy in its request table or partly received, because the REQUEST of the BREAK or STOP that must come between the two clears an OPEN that has not been given. At most 32 OPENs that can be answered therefore have a word at the top before the write. Any other OPEN needs three westbound words after the write, which reach the top at most one a cycle, and its response holds the sequencer back 4 cycles after its REQUEST word at the earliest (request table, grant, OPEN bus register and response register). The responses that delay phy 15 thus answer OPENs whose REQUEST reached the top within 12 + R cycles of the write edge, so R is at most 32 + (12 + R) / 3, that is 54, and every phy has its new controls within 75 cycles.

Status delay
~~~~~~~~~~~~

PHY_STATE takes the running and lock bits of each phy from its STATUS messages. The worst case for a lock change is the traffic of the OPEN request delay: the other phys of the partition have status changes ready, a request word is ready at every choice and an ERROR whenever its gap has run out. The new level is seen in the cycle after the offer register was loaded with the phy's STATUS of the old level. The round robin then sends the other three phys' STATUS first, each behind a request word, so the phy's own STATUS is the eighth word loaded after that. With an ERROR in every third owned slot the eight words take 12 owned slots.

.. list-table:: Status delay, phy in partition q
   :header-rows: 1

   * - stage
     - cycles
   * - lock at the pin to the core-side synchronizer output, one cycle more for a metastable first stage
     - 3
   * - first load that sees the new level
     - 1
   * - first owned slot whose word is loaded after that
     - at most 6
   * - the 12 owned slots, 4 cycles apart
     - 44
   * - westbound insert in partition q to the top's arrival register
     - q + 1
   * - PHY_STATE register
     - 1
   * - total
     - 56 + q

The bound is 59 cycles for partition 3 without status reads. Each PHY_STATUS read whose READ_DATA passes the partition during the wait can take one owned slot, and r such reads cost at most 4 x ceil(3r/2) cycles more, as for the OPEN request delay. Reads whose slots have owner q are at least 28 cycles apart (see Error bound), so at most three fall in the wait, and a lock change reaches PHY_STATE within 79 cycles. The running bit takes the same path without the synchronizer.

After a core reset a partition sends no STATUS before START, so the lock bits read 0 until each phy's first STATUS arrives. The first START leaves the top 10 cycles after ``core_rst_n`` rises and reaches partition 3 four cycles later. Its westbound pass takes the partition's first owned slot after that, and the four STATUS messages of the partition take the next four, so phy 15's lock bit is set 37 cycles after the rise. Phy 0's is set after 15 cycles.
