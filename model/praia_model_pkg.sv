`timescale 1ns / 1ps

package praia_model_pkg;

  import praia_pkg::*;

  typedef enum int {
    ACTION_NONE,
    ACTION_OPEN,
    ACTION_ADDRESS_ERROR,
    ACTION_CLOSE,
    ACTION_DONE
  } action_t;

  // one dword the router should see, in received order
  typedef struct {
    logic [31:0] data;
    bit k;
    bit droppable;
    int epoch;
    longint seq;
    real sent_ns;
    bit content;
    action_t action;
    logic [63:0] addr;
    logic [3:0] rate;
    logic [3:0] proto;
    logic [15:0] tag;
    int break_serial;
    logic [15:0] counted;
  } delivery_t;

  typedef struct {
    logic [1:0] kind;
    logic [63:0] addr;
    logic [3:0] rate;
    logic [3:0] proto;
    logic [15:0] tag;
    bit optional;
    real made_ns;
    real due_ns;
  } request_t;

  typedef struct {
    logic [31:0] data;
    bit optional;
    real due_ns;
  } tx_primitive_t;

  // scrambler and crc

  // Key and next state are separate pure functions: an inout argument was
  // miscompiled by the simulator with some options, giving wrong keys.
  function automatic logic [31:0] scramble_key(logic [15:0] lfsr);
    logic [31:0] key;
    for (int i = 31; i >= 0; i--) begin
      key[i] = lfsr[15];
      lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[14] ^ lfsr[12] ^ lfsr[3]};
    end
    return key;
  endfunction

  function automatic logic [15:0] scramble_advance(logic [15:0] lfsr);
    for (int i = 0; i < 32; i++)
      lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[14] ^ lfsr[12] ^ lfsr[3]};
    return lfsr;
  endfunction

  function automatic logic [31:0] crc_next(logic [31:0] crc, logic [31:0] data);
    logic feedback;
    for (int i = 31; i >= 0; i--) begin
      feedback = crc[31] ^ data[i];
      crc = {crc[30:0], 1'b0};
      if (feedback)
        crc = crc ^ CRC_POLY;
    end
    return crc;
  endfunction

  function automatic logic [31:0] make_primitive(logic [7:0] kind, logic [7:0] parameter_byte = 8'h00);
    return {8'h00, parameter_byte, kind, K28_5};
  endfunction

  // -1 data dword, -2 invalid dword, else the primitive type
  function automatic int classify(logic [31:0] data, logic [3:0] k);
    if (k == 4'b0000)
      return -1;
    if (k != K_PRIMITIVE || data[7:0] != K28_5)
      return -2;
    case (data[15:8])
      PRIM_ALIGN, PRIM_NOTIFY, PRIM_RRDY, PRIM_ACK, PRIM_NAK, PRIM_BREAK,
      PRIM_SOF, PRIM_EOF, PRIM_SOAF, PRIM_EOAF,
      PRIM_OPEN_ACCEPT, PRIM_OPEN_REJECT, PRIM_CLOSE, PRIM_DONE:
        return int'(data[15:8]);
      default:
        return -2;
    endcase
  endfunction

  // receive side, connection and counters of one phy
  class praia_phy_model;

    int phy = 0;
    int unsigned errors[16];

    bit in_frame = 0;
    bit address_frame = 0;
    logic [15:0] lfsr = SCRAMBLER_SEED;
    logic [31:0] crc_before_last = CRC_INIT;
    logic [31:0] crc_running = CRC_INIT;
    logic [31:0] last_content = 0;
    int content_count = 0;
    logic [31:0] address_words[6];

    int epoch = 0;
    longint seq = 0;
    delivery_t expected[$];
    int current_count = 0;
    int breaks_answered = 0;
    int events[$];
    int breaks_pending = 0;

    logic [1:0] state = CONN_IDLE;
    bit connection_3g = 0;
    request_t requests[$];
    tx_primitive_t tx_primitives[$];

    function new(int index);
      phy = index;
      foreach (errors[i])
        errors[i] = 0;
      foreach (address_words[i])
        address_words[i] = 0;
    endfunction

    function void reset_decoder();
      in_frame = 0;
      address_frame = 0;
      lfsr = SCRAMBLER_SEED;
      crc_before_last = CRC_INIT;
      crc_running = CRC_INIT;
      content_count = 0;
    endfunction

    function void core_reset();
      reset_decoder();
      foreach (errors[i])
        errors[i] = 0;
      expected.delete();
      events.delete();
      requests.delete();
      tx_primitives.delete();
      breaks_pending = 0;
      breaks_answered = 0;
      state = CONN_IDLE;
      connection_3g = 0;
      new_epoch();
    endfunction

    function void new_epoch();
      epoch++;
      current_count = 0;
    endfunction

    function delivery_t pop_expected();
      delivery_t item;
      item = expected.pop_front();
      if (item.epoch == epoch)
        current_count--;
      return item;
    endfunction

    // dwords before a BREAK may be delivered until the BREAK is taken, and are
    // discarded after; the serial names the BREAK request that shows it taken
    function void mark_before_break();
      int serial;
      serial = breaks_answered + 1;
      foreach (requests[i])
        if (requests[i].kind == REQ_BREAK)
          serial++;
      foreach (expected[i])
        if (expected[i].epoch == epoch && expected[i].break_serial == 0)
          expected[i].break_serial = serial;
    endfunction

    // counted names the counters that this dword's receipt advanced
    function void push(logic [31:0] data, bit k, bit droppable, real now_ns, bit content,
                       action_t action = ACTION_NONE, logic [15:0] counted = 16'h0);
      delivery_t item;
      item.data = data;
      item.k = k;
      item.droppable = droppable;
      item.epoch = epoch;
      item.seq = seq++;
      item.sent_ns = now_ns;
      item.content = content;
      item.action = action;
      item.addr = {address_words[1], address_words[2]};
      item.rate = address_words[0][23:20];
      item.proto = address_words[0][27:24];
      item.tag = address_words[0][15:0];
      item.break_serial = 0;
      item.counted = counted;
      expected.push_back(item);
      current_count++;
    endfunction

    // a dword sampled at the phy pins while the phy runs
    function void receive(logic [31:0] data, logic [3:0] k, real now_ns);
      int kind;
      logic [31:0] plain;
      bit crc_good;
      bit open_good;
      logic [15:0] counted;
      kind = classify(data, k);
      if (kind == -1) begin
        if (in_frame) begin
          plain = data ^ scramble_key(lfsr);
          lfsr = scramble_advance(lfsr);
          crc_before_last = crc_running;
          crc_running = crc_next(crc_running, plain);
          last_content = plain;
          if (content_count < 6)
            address_words[content_count] = plain;
          content_count++;
          push(plain, 0, 0, now_ns, 1);
        end else begin
          push(data, 0, 1, now_ns, 0);
        end
        return;
      end
      if (kind == -2) begin
        errors[ERR_INVALID_DWORD]++;
        return;
      end
      case (kind)
        int'(PRIM_ALIGN), int'(PRIM_NOTIFY): ;
        int'(PRIM_RRDY): events.push_back(int'(EVENT_RRDY));
        int'(PRIM_ACK): events.push_back(int'(EVENT_ACK));
        int'(PRIM_NAK): begin
          events.push_back(int'(EVENT_NAK));
          errors[ERR_NAK_RECEIVED]++;
        end
        int'(PRIM_BREAK): begin
          errors[ERR_BREAK_RECEIVED]++;
          breaks_pending++;
          mark_before_break();
        end
        int'(PRIM_SOF), int'(PRIM_SOAF): begin
          counted = 16'h0;
          if (in_frame) begin
            errors[ERR_DELIMITER]++;
            counted[ERR_DELIMITER] = 1;
          end
          reset_decoder();
          in_frame = 1;
          address_frame = (kind == int'(PRIM_SOAF));
          foreach (address_words[i])
            address_words[i] = 0;
          push(data, 1, 0, now_ns, 0, ACTION_NONE, counted);
        end
        int'(PRIM_EOF), int'(PRIM_EOAF): begin
          if (!in_frame) begin
            errors[ERR_DELIMITER]++;
            push(data, 1, 0, now_ns, 0, ACTION_NONE, 16'(1) << ERR_DELIMITER);
          end else begin
            counted = 16'h0;
            crc_good = (content_count >= 1) && (last_content == ~crc_before_last);
            if (!crc_good) begin
              errors[ERR_CRC]++;
              counted[ERR_CRC] = 1;
            end
            if (address_frame) begin
              open_good = crc_good && content_count == OPEN_FRAME_DWORDS
                          && address_words[0][31:28] == FRAME_TYPE_OPEN
                          && (address_words[0][23:20] == RATE_3G || address_words[0][23:20] == RATE_6G);
              push(data, 1, 0, now_ns, 0, open_good ? ACTION_OPEN : ACTION_ADDRESS_ERROR, counted);
            end else begin
              errors[ERR_FRAME]++;
              counted[ERR_FRAME] = 1;
              push(data, 1, 0, now_ns, 0, ACTION_NONE, counted);
            end
            in_frame = 0;
            address_frame = 0;
          end
        end
        int'(PRIM_CLOSE): push(data, 1, 0, now_ns, 0, ACTION_CLOSE);
        int'(PRIM_DONE): push(data, 1, 0, now_ns, 0, ACTION_DONE);
        default: push(data, 1, 0, now_ns, 0);
      endcase
    endfunction

    // connection side

    function void expect_request(logic [1:0] kind, bit optional, real due_ns,
                                 logic [63:0] addr = 0, logic [3:0] rate = 0,
                                 logic [3:0] proto = 0, logic [15:0] tag = 0);
      request_t request;
      request.kind = kind;
      request.addr = addr;
      request.rate = rate;
      request.proto = proto;
      request.tag = tag;
      request.optional = optional;
      request.made_ns = $realtime;
      request.due_ns = due_ns;
      // a BREAK or STOP may replace an OPEN not yet given
      if (kind != REQ_OPEN)
        foreach (requests[i])
          if (requests[i].kind == REQ_OPEN)
            requests[i].optional = 1;
      requests.push_back(request);
    endfunction

    function bit same_request(request_t expected_request, logic [1:0] kind, logic [63:0] addr,
                              logic [3:0] rate, logic [3:0] proto, logic [15:0] tag);
      if (expected_request.kind != kind)
        return 0;
      return kind != REQ_OPEN || (expected_request.addr == addr && expected_request.rate == rate
                                  && expected_request.proto == proto && expected_request.tag == tag);
    endfunction

    // A request given on the bus is matched to the first required entry if it
    // fits, and only otherwise to an optional entry ahead of it. An optional
    // entry of the same kind (a second lock fall that joined a stop already in
    // progress) must not take the request that a later required entry needs.
    function bit take_request(logic [1:0] kind, logic [63:0] addr, logic [3:0] rate,
                              logic [3:0] proto, logic [15:0] tag);
      int required;
      int pick;
      required = requests.size();
      foreach (requests[i])
        if (!requests[i].optional) begin
          required = i;
          break;
        end
      pick = -1;
      if (required < requests.size() && same_request(requests[required], kind, addr, rate, proto, tag))
        pick = required;
      else
        for (int i = 0; i < required; i++)
          if (same_request(requests[i], kind, addr, rate, proto, tag)) begin
            pick = i;
            break;
          end
      if (pick < 0) begin
        while (requests.size() > 0 && requests[0].optional)
          void'(requests.pop_front());
        return 0;
      end
      repeat (pick + 1)
        void'(requests.pop_front());
      return 1;
    endfunction

    // the same rule for primitives on transmit
    function bit take_tx_primitive(logic [31:0] data);
      int required;
      int pick;
      required = tx_primitives.size();
      foreach (tx_primitives[i])
        if (!tx_primitives[i].optional) begin
          required = i;
          break;
        end
      pick = -1;
      if (required < tx_primitives.size() && tx_primitives[required].data == data)
        pick = required;
      else
        for (int i = 0; i < required; i++)
          if (tx_primitives[i].data == data) begin
            pick = i;
            break;
          end
      if (pick < 0) begin
        while (tx_primitives.size() > 0 && tx_primitives[0].optional)
          void'(tx_primitives.pop_front());
        return 0;
      end
      repeat (pick + 1)
        void'(tx_primitives.pop_front());
      return 1;
    endfunction

    function void expect_tx(logic [31:0] data, bit optional, real due_ns);
      tx_primitive_t item;
      item.data = data;
      item.optional = optional;
      item.due_ns = due_ns;
      tx_primitives.push_back(item);
    endfunction

    // what a dword delivered ahead of a BREAK may still cause comes before the BREAK's answer
    function void expect_before_break(delivery_t item, real due_ns);
      request_t request;
      tx_primitive_t item_tx;
      int place;
      if (item.action == ACTION_OPEN) begin
        request.kind = REQ_OPEN;
        request.addr = item.addr;
        request.rate = item.rate;
        request.proto = item.proto;
        request.tag = item.tag;
        request.optional = 1;
        request.made_ns = $realtime;
        request.due_ns = due_ns;
        place = requests.size();
        foreach (requests[i])
          if (requests[i].kind == REQ_BREAK)
            place = i;
        requests.insert(place, request);
      end else if (item.action == ACTION_CLOSE) begin
        item_tx.data = make_primitive(PRIM_CLOSE);
        item_tx.optional = 1;
        item_tx.due_ns = due_ns;
        place = tx_primitives.size();
        foreach (tx_primitives[i])
          if (tx_primitives[i].data == make_primitive(PRIM_BREAK))
            place = i;
        tx_primitives.insert(place, item_tx);
      end
    endfunction

    function void deliver(delivery_t item, real due_ns, bit optional);
      case (item.action)
        ACTION_OPEN: begin
          if (state == CONN_IDLE) begin
            state = CONN_REQUEST;
            connection_3g = (item.rate == RATE_3G);
            errors[ERR_OPEN_REQUEST]++;
            expect_request(REQ_OPEN, optional, due_ns, item.addr, item.rate, item.proto, item.tag);
          end else begin
            errors[ERR_ADDRESS_FRAME]++;
          end
        end
        ACTION_ADDRESS_ERROR: errors[ERR_ADDRESS_FRAME]++;
        ACTION_CLOSE: begin
          errors[ERR_CLOSE]++;
          if (state == CONN_CONNECTED || state == CONN_DONE) begin
            expect_tx(make_primitive(PRIM_CLOSE), optional, due_ns);
            state = CONN_IDLE;
          end
        end
        ACTION_DONE: begin
          errors[ERR_DONE]++;
          if (state == CONN_CONNECTED)
            state = CONN_DONE;
        end
        default: ;
      endcase
    endfunction

    function void respond(bit accept, logic [3:0] reason, real due_ns);
      if (state != CONN_REQUEST)
        return;
      if (accept) begin
        expect_tx(make_primitive(PRIM_OPEN_ACCEPT), 0, due_ns);
        state = CONN_CONNECTED;
      end else begin
        expect_tx(make_primitive(PRIM_OPEN_REJECT, {4'h0, reason}), 0, due_ns);
        errors[ERR_OPEN_REJECT]++;
        state = CONN_IDLE;
      end
    endfunction

    // BREAK received or buffer overflow, in every state
    // a BREAK or STOP request not yet given may take this one in, a phy holding one request at most
    function void break_connection(real due_ns);
      bit waiting;
      expect_tx(make_primitive(PRIM_BREAK), 0, due_ns);
      errors[ERR_BREAK_SENT]++;
      waiting = 0;
      foreach (requests[i])
        if (requests[i].kind != REQ_OPEN)
          waiting = 1;
      expect_request(REQ_BREAK, waiting, due_ns);
      state = CONN_IDLE;
    endfunction

    function void stop(real due_ns, bit optional = 0);
      foreach (tx_primitives[i])
        tx_primitives[i].optional = 1;
      state = CONN_IDLE;
      expect_request(REQ_STOP, optional, due_ns);
    endfunction

  endclass

endpackage
