const
  RX_DEPTH: 2;
  EVENT_DEPTH: 2;
  ROUTER_DEPTH: 2;
  TX_DEPTH: 2;
  FAULTS: 1;

  -- false sends RRDY through the buffer with the data, the arrangement that
  -- deadlocks when both router queues are full
  EVENT_PATH: true;

  -- false leaves a BREAK received in IDLE unanswered and without a request;
  -- the called phy of a connection is in IDLE, so neither its far end nor
  -- the router hears of the BREAK
  IDLE_BREAK_REQUEST: true;

type
  phy_t: scalarset(2);

  word_t: enum {
    W_SOAF, W_ADDR_PEER, W_ADDR_NONE, W_EOAF,
    W_SOF, W_DATA, W_EOF, W_DONE, W_CLOSE,
    W_ACCEPT, W_REJECT, W_OPEN, W_BREAK, W_RRDY, W_MARK
  };

  event_t: enum {E_RRDY, E_BREAK};
  state_t: enum {IDLE, REQUEST, CONNECTED, DONE};
  parse_t: enum {P_IDLE, P_SOAF, P_ADDR};
  request_t: enum {Q_NONE, Q_OPEN, Q_BREAK, Q_STOP};
  primitive_t: enum {T_NONE, T_ACCEPT, T_REJECT, T_CLOSE, T_BREAK};
  side_t: enum {R_FREE, R_CALLER, R_CALLED, R_CONNECTED, R_CLOSED};
  device_t: enum {D_IDLE, D_OPENING, D_ANSWER, D_CONNECTED, D_CLOSING, D_BROKEN};

  rx_index: 0..RX_DEPTH;
  event_index: 0..EVENT_DEPTH;
  router_index: 0..ROUTER_DEPTH;
  tx_index: 0..TX_DEPTH;

  link_t: record
    running: boolean;
    buffer: array [0..RX_DEPTH-1] of word_t;
    fill: rx_index;
    events: array [0..EVENT_DEPTH-1] of event_t;
    event_fill: event_index;
    break_balance: -EVENT_DEPTH..EVENT_DEPTH;
    credit: router_index;
    state: state_t;
    parse: parse_t;
    parsed_peer: boolean;
    request: request_t;
    request_peer: boolean;
    primitive: primitive_t;
    tx_queue: array [0..TX_DEPTH-1] of word_t;
    tx_fill: tx_index;
    tx_rrdy: 0..1;
  end;

  router_t: record
    side: side_t;
    peer: phy_t;
    caller: boolean;
    queue: array [0..ROUTER_DEPTH-1] of word_t;
    fill: router_index;
    outstanding: router_index;
    paused: boolean;
    pause_used: boolean;
    frame_credit: 0..1;
    granted: boolean;
    close_owed: boolean;
    break_owed: boolean;
    quiet: boolean;
  end;

  device_rec: record
    state: device_t;
    sent: 0..3;
    to_peer: boolean;
    reject_owed: boolean;
    break_owed: boolean;
    credit: 0..1;
    frame: 0..3;
    gave_rrdy: boolean;
    done_sent: boolean;
    done_seen: boolean;
    received: 0..3;
  end;

var
  link: array [phy_t] of link_t;
  router: array [phy_t] of router_t;
  device: array [phy_t] of device_rec;
  faults_left: 0..FAULTS;

function other(p: phy_t): phy_t;
begin
  for q: phy_t do
    if q != p then return q; endif;
  endfor;
  error "two phys expected";
end;

function is_frame(w: word_t): boolean;
begin
  return w = W_SOF | w = W_DATA | w = W_EOF | w = W_DONE;
end;

-- queues

procedure rx_push(p: phy_t; w: word_t);
begin
  assert link[p].fill < RX_DEPTH "receive buffer overflow";
  link[p].buffer[link[p].fill] := w;
  link[p].fill := link[p].fill + 1;
end;

function rx_pop(p: phy_t): word_t;
var w: word_t;
begin
  w := link[p].buffer[0];
  for i := 1 to RX_DEPTH - 1 do
    if i < link[p].fill then link[p].buffer[i-1] := link[p].buffer[i]; endif;
  endfor;
  link[p].fill := link[p].fill - 1;
  undefine link[p].buffer[link[p].fill];
  return w;
end;

procedure event_push(p: phy_t; e: event_t);
begin
  assert link[p].event_fill < EVENT_DEPTH "event queue full";
  link[p].events[link[p].event_fill] := e;
  link[p].event_fill := link[p].event_fill + 1;
end;

function event_pop(p: phy_t): event_t;
var e: event_t;
begin
  e := link[p].events[0];
  for i := 1 to EVENT_DEPTH - 1 do
    if i < link[p].event_fill then link[p].events[i-1] := link[p].events[i]; endif;
  endfor;
  link[p].event_fill := link[p].event_fill - 1;
  undefine link[p].events[link[p].event_fill];
  return e;
end;

procedure tx_push(p: phy_t; w: word_t);
begin
  assert link[p].tx_fill < TX_DEPTH "transmit queue overflow";
  link[p].tx_queue[link[p].tx_fill] := w;
  link[p].tx_fill := link[p].tx_fill + 1;
end;

function tx_pop(p: phy_t): word_t;
var w: word_t;
begin
  w := link[p].tx_queue[0];
  for i := 1 to TX_DEPTH - 1 do
    if i < link[p].tx_fill then link[p].tx_queue[i-1] := link[p].tx_queue[i]; endif;
  endfor;
  link[p].tx_fill := link[p].tx_fill - 1;
  undefine link[p].tx_queue[link[p].tx_fill];
  return w;
end;

procedure router_push(p: phy_t; w: word_t);
begin
  assert router[p].fill < ROUTER_DEPTH "router queue overflow";
  router[p].queue[router[p].fill] := w;
  router[p].fill := router[p].fill + 1;
end;

function router_pop(p: phy_t): word_t;
var w: word_t;
begin
  w := router[p].queue[0];
  for i := 1 to ROUTER_DEPTH - 1 do
    if i < router[p].fill then router[p].queue[i-1] := router[p].queue[i]; endif;
  endfor;
  router[p].fill := router[p].fill - 1;
  undefine router[p].queue[router[p].fill];
  return w;
end;

-- the response is taken in the cycle it is given; a phy no longer in
-- REQUEST ignores it, and in REQUEST the primitive slot is free

procedure respond(p: phy_t; accept: boolean);
begin
  if link[p].state = REQUEST & link[p].running then
    assert link[p].primitive = T_NONE "primitive slot busy in REQUEST";
    link[p].tx_rrdy := 0;
    if accept then
      link[p].state := CONNECTED;
      link[p].primitive := T_ACCEPT;
    else
      link[p].state := IDLE;
      link[p].primitive := T_REJECT;
    endif;
  endif;
end;

-- device state resets

procedure device_idle(p: phy_t);
begin
  device[p].state := D_IDLE;
  undefine device[p].sent;
  undefine device[p].to_peer;
  undefine device[p].credit;
  undefine device[p].frame;
  undefine device[p].gave_rrdy;
  undefine device[p].done_sent;
  undefine device[p].done_seen;
  undefine device[p].received;
end;

procedure device_connected(p: phy_t);
begin
  device[p].state := D_CONNECTED;
  undefine device[p].sent;
  undefine device[p].to_peer;
  device[p].credit := 0;
  device[p].frame := 0;
  device[p].gave_rrdy := false;
  device[p].done_sent := false;
  device[p].done_seen := false;
  device[p].received := 0;
end;

-- router side of a connection

procedure router_free(p: phy_t);
begin
  router[p].side := R_FREE;
  undefine router[p].peer;
  undefine router[p].caller;
  for i: 0..ROUTER_DEPTH-1 do undefine router[p].queue[i]; endfor;
  router[p].fill := 0;
  router[p].frame_credit := 0;
  router[p].granted := false;
  router[p].pause_used := false;
end;

-- the router ends a connection on a BREAK or STOP request and breaks the
-- other side through its transmit queue; that side stays quiet until the
-- answer to the BREAK comes back as a request, because until then its
-- receive path may still hold an answer to the old OPEN. A called phy that
-- asked for the end is broken too, since its OPEN may still be on the way.
procedure router_end(p: phy_t);
var q: phy_t;
begin
  if router[p].side = R_FREE then return; endif;
  q := router[p].peer;
  if router[q].side = R_CALLER then
    respond(q, false);
  elsif router[q].side = R_CALLED | router[q].side = R_CONNECTED then
    router[q].break_owed := true;
    router[q].quiet := true;
  endif;
  if router[p].side = R_CALLED then
    router[p].break_owed := true;
    router[p].quiet := true;
  endif;
  router_free(q);
  router_free(p);
end;

procedure give_request(p: phy_t; r: request_t);
begin
  if r = Q_STOP then
    link[p].request := Q_STOP;
    undefine link[p].request_peer;
  elsif r = Q_BREAK then
    if link[p].request != Q_STOP then
      link[p].request := Q_BREAK;
      undefine link[p].request_peer;
    endif;
  endif;
end;

-- device receives a dword from its phy

procedure device_receive(p: phy_t; w: word_t);
begin
  -- a BREAK ends whatever the device was doing, its own OPEN included;
  -- it answers and then ignores everything until the phy answers back
  if w = W_BREAK & device[p].state != D_IDLE & device[p].state != D_BROKEN then
    device_idle(p);
    device[p].state := D_BROKEN;
    device[p].break_owed := true;
    device[p].reject_owed := false;
    return;
  endif;

  switch device[p].state
  case D_IDLE:
    if w = W_OPEN then
      device[p].state := D_ANSWER;
    elsif w = W_BREAK then
      device[p].reject_owed := false;
    elsif w = W_ACCEPT | w = W_REJECT then
      error "answer to an idle device";
    endif;

  case D_BROKEN:
    if w = W_BREAK & !device[p].break_owed then
      device_idle(p);
    endif;

  case D_OPENING:
    if w = W_ACCEPT then
      assert device[p].sent = 3 "accept before the address frame was sent";
      device_connected(p);
    elsif w = W_REJECT then
      device_idle(p);
    elsif w = W_OPEN then
      device[p].reject_owed := true;
    endif;

  case D_ANSWER:
    if w = W_ACCEPT | w = W_REJECT | w = W_OPEN | w = W_RRDY then
      error "unexpected dword while answering an OPEN";
    endif;

  case D_CONNECTED:
    switch w
    case W_SOF:
      assert device[p].received = 0 "SOF out of order";
      assert device[p].gave_rrdy "frame without RRDY";
      device[p].received := 1;
    case W_DATA:
      assert device[p].received = 1 "data out of order";
      device[p].received := 2;
    case W_EOF:
      assert device[p].received = 2 "EOF out of order";
      device[p].received := 3;
    case W_DONE:
      assert device[p].received = 0 | device[p].received = 3 "DONE inside a frame";
      assert !device[p].done_seen "second DONE";
      device[p].done_seen := true;
    case W_RRDY:
      assert device[p].credit = 0 & device[p].frame = 0 "credit beyond the router's grant";
      device[p].credit := 1;
    else
      error "unexpected dword in a connection";
    endswitch;

  case D_CLOSING:
    if w = W_CLOSE then
      device_idle(p);
    elsif w != W_RRDY then
      error "unexpected dword while closing";
    endif;
  endswitch;
end;

-- router takes a delivered dword

procedure router_receive(p: phy_t; w: word_t);
begin
  switch router[p].side
  case R_CALLED:
    if w = W_ACCEPT then
      router[p].side := R_CONNECTED;
      router[router[p].peer].side := R_CONNECTED;
      respond(router[p].peer, true);
    elsif w = W_REJECT then
      respond(router[p].peer, false);
      router_free(router[p].peer);
      router_free(p);
    endif;

  case R_CONNECTED:
    if is_frame(w) then
      router_push(p, w);
    elsif w = W_RRDY then
      router[p].frame_credit := 1;
    elsif w = W_CLOSE then
      router[p].side := R_CLOSED;
      router[p].close_owed := !router[p].caller;
      if router[router[p].peer].side = R_CLOSED then
        assert router[p].fill = 0 & router[router[p].peer].fill = 0 "queue not empty at close";
        router_free(router[p].peer);
        router_free(p);
      endif;
    endif;

  case R_CLOSED:
    if w != W_SOAF & w != W_ADDR_PEER & w != W_ADDR_NONE & w != W_EOAF then
      error "dword after CLOSE";
    endif;
  else
  endswitch;
end;

-- connection state machine and parser on a delivered dword

procedure link_receive(p: phy_t; w: word_t);
begin
  switch w
  case W_SOAF:
    link[p].parse := P_SOAF;
  case W_ADDR_PEER, W_ADDR_NONE:
    if link[p].parse = P_SOAF then
      link[p].parse := P_ADDR;
      link[p].parsed_peer := (w = W_ADDR_PEER);
    else
      link[p].parse := P_IDLE;
    endif;
  case W_EOAF:
    if link[p].parse = P_ADDR & link[p].state = IDLE then
      link[p].state := REQUEST;
      link[p].request := Q_OPEN;
      link[p].request_peer := link[p].parsed_peer;
    endif;
    link[p].parse := P_IDLE;
    undefine link[p].parsed_peer;
  case W_DONE:
    if link[p].state = CONNECTED then link[p].state := DONE; endif;
  case W_CLOSE:
    if link[p].state = CONNECTED | link[p].state = DONE then
      link[p].primitive := T_CLOSE;
      link[p].state := IDLE;
    endif;
  else
    link[p].parse := P_IDLE;
    undefine link[p].parsed_peer;
  endswitch;
end;

-- receive path, buffer to router

ruleset p: phy_t do

  -- a BREAK overtakes the dwords received before it, and those dwords belong
  -- to the connection that it ends; the decoder writes a mark in the buffer
  -- at the BREAK, and the read side drops everything up to the mark
  rule "drop dword before BREAK"
    link[p].running & link[p].fill > 0
    & (link[p].break_balance > 0 | link[p].buffer[0] = W_MARK)
  ==>
  begin
    if rx_pop(p) = W_MARK then
      link[p].break_balance := link[p].break_balance - 1;
    endif;
  end;

  rule "deliver dword"
    link[p].running & link[p].fill > 0 & link[p].credit > 0
    & link[p].break_balance <= 0 & link[p].buffer[0] != W_MARK
    & link[p].event_fill = 0
    & (link[p].request = Q_NONE | link[p].request = Q_OPEN)
    & !(link[p].buffer[0] = W_EOAF & (link[p].request != Q_NONE | link[p].primitive != T_NONE))
    & !(link[p].buffer[0] = W_CLOSE & link[p].primitive != T_NONE)
  ==>
  var w: word_t;
  begin
    w := rx_pop(p);
    link[p].credit := link[p].credit - 1;
    router[p].outstanding := router[p].outstanding - 1;
    link_receive(p, w);
    router_receive(p, w);
  end;

  rule "deliver event"
    link[p].running & link[p].event_fill > 0
    & link[p].primitive = T_NONE
  ==>
  var e: event_t;
  begin
    e := event_pop(p);
    -- an RRDY given right after OPEN_ACCEPT overtakes it, so a called phy's
    -- RRDY already counts
    if e = E_RRDY then
      if router[p].side = R_CONNECTED | router[p].side = R_CALLED then
        router[p].frame_credit := 1;
      endif;
    else
      link[p].break_balance := link[p].break_balance + 1;
      link[p].parse := P_IDLE;
      undefine link[p].parsed_peer;
      if link[p].state != IDLE | IDLE_BREAK_REQUEST then
        link[p].state := IDLE;
        link[p].primitive := T_BREAK;
        give_request(p, Q_BREAK);
      endif;
    endif;
  end;

  -- a BREAK or STOP request reaches the router within 16 cycles, before
  -- anything else can cross the link, so the phy waits for it here
  rule "transmit"
    (link[p].primitive != T_NONE | link[p].tx_rrdy > 0 | link[p].tx_fill > 0)
    & (link[p].request = Q_NONE | link[p].request = Q_OPEN)
  ==>
  var w: word_t;
  begin
    if link[p].primitive != T_NONE then
      switch link[p].primitive
      case T_ACCEPT: w := W_ACCEPT;
      case T_REJECT: w := W_REJECT;
      case T_CLOSE: w := W_CLOSE;
      case T_BREAK: w := W_BREAK;
      endswitch;
      link[p].primitive := T_NONE;
    elsif link[p].tx_rrdy > 0 then
      w := W_RRDY;
      link[p].tx_rrdy := 0;
    else
      w := tx_pop(p);
    endif;
    if link[p].running then
      device_receive(p, w);
    endif;
  end;

  -- OPEN bus and router

  rule "give request"
    link[p].request != Q_NONE
  ==>
  var q: phy_t;
  begin
    q := other(p);
    if link[p].request = Q_OPEN then
      if !link[p].request_peer | router[p].side != R_FREE | router[q].side != R_FREE
         | link[p].tx_fill > 0 | link[q].tx_fill > 0
         | router[p].break_owed | router[q].break_owed
         | router[p].close_owed | router[q].close_owed
         | router[q].quiet | link[q].request != Q_NONE then
        respond(p, false);
      else
        router[p].side := R_CALLER;
        router[p].peer := q;
        router[p].caller := true;
        router[q].side := R_CALLED;
        router[q].peer := p;
        router[q].caller := false;
        tx_push(q, W_OPEN);
      endif;
    else
      router[p].quiet := false;
      router_end(p);
    endif;
    link[p].request := Q_NONE;
    undefine link[p].request_peer;
  end;

  rule "return credit"
    !router[p].paused & router[p].outstanding + router[p].fill < ROUTER_DEPTH
  ==>
  begin
    router[p].outstanding := router[p].outstanding + 1;
    link[p].credit := link[p].credit + 1;
  end;

  rule "pause credit"
    !router[p].paused & !router[p].pause_used & router[p].side = R_CONNECTED
  ==>
  begin
    router[p].paused := true;
    router[p].pause_used := true;
  end;

  rule "end pause"
    router[p].paused
  ==>
  begin
    router[p].paused := false;
  end;

  rule "grant frame"
    router[p].side = R_CONNECTED & !router[p].granted & router[p].fill = 0
  ==>
  begin
    router[p].granted := true;
    link[p].tx_rrdy := 1;
  end;

  rule "forward dword"
    (router[p].side = R_CONNECTED | router[p].side = R_CLOSED) & router[p].fill > 0
    & link[router[p].peer].tx_fill < TX_DEPTH
    & (router[p].queue[0] != W_SOF | router[router[p].peer].frame_credit > 0)
  ==>
  var w: word_t;
  begin
    w := router_pop(p);
    if w = W_SOF then
      router[router[p].peer].frame_credit := 0;
    endif;
    tx_push(router[p].peer, w);
  end;

  rule "answer close"
    router[p].close_owed & link[p].tx_fill < TX_DEPTH
  ==>
  begin
    router[p].close_owed := false;
    tx_push(p, W_CLOSE);
  end;

  rule "send break"
    router[p].break_owed & link[p].tx_fill < TX_DEPTH
  ==>
  begin
    router[p].break_owed := false;
    tx_push(p, W_BREAK);
  end;

  -- phy stop and restart

  rule "phy stop"
    link[p].running & faults_left > 0
  ==>
  begin
    faults_left := faults_left - 1;
    link[p].running := false;
    for i: 0..RX_DEPTH-1 do undefine link[p].buffer[i]; endfor;
    link[p].fill := 0;
    for i: 0..EVENT_DEPTH-1 do undefine link[p].events[i]; endfor;
    link[p].event_fill := 0;
    link[p].break_balance := 0;
    link[p].parse := P_IDLE;
    undefine link[p].parsed_peer;
    link[p].state := IDLE;
    link[p].primitive := T_NONE;
    link[p].tx_rrdy := 0;
    give_request(p, Q_STOP);
    device_idle(p);
    device[p].reject_owed := false;
    device[p].break_owed := false;
  end;

  rule "phy restart"
    !link[p].running & link[p].request = Q_NONE
  ==>
  begin
    link[p].running := true;
  end;

  -- far device

  rule "device opens"
    link[p].running & device[p].state = D_IDLE
  ==>
  begin
    device[p].state := D_OPENING;
    device[p].sent := 0;
  end;

  rule "device sends address frame"
    link[p].running & device[p].state = D_OPENING & device[p].sent < 3
    & link[p].fill < RX_DEPTH
  ==>
  begin
    switch device[p].sent
    case 0:
      rx_push(p, W_SOAF);
    case 1:
      if isundefined(device[p].to_peer) then
        device[p].to_peer := true;
      endif;
      if device[p].to_peer then
        rx_push(p, W_ADDR_PEER);
      else
        rx_push(p, W_ADDR_NONE);
      endif;
    case 2:
      rx_push(p, W_EOAF);
    endswitch;
    device[p].sent := device[p].sent + 1;
  end;

  rule "device addresses an unknown device"
    link[p].running & device[p].state = D_OPENING & device[p].sent = 1
    & isundefined(device[p].to_peer)
  ==>
  begin
    device[p].to_peer := false;
  end;

  rule "device rejects colliding OPEN"
    link[p].running & device[p].reject_owed
    & (device[p].state != D_OPENING | device[p].sent = 3)
    & link[p].fill < RX_DEPTH
  ==>
  begin
    device[p].reject_owed := false;
    rx_push(p, W_REJECT);
  end;

  rule "device accepts"
    link[p].running & device[p].state = D_ANSWER & link[p].fill < RX_DEPTH
  ==>
  begin
    rx_push(p, W_ACCEPT);
    device_connected(p);
  end;

  rule "device gives RRDY"
    link[p].running & device[p].state = D_CONNECTED & !device[p].gave_rrdy
    & (EVENT_PATH -> link[p].event_fill < EVENT_DEPTH)
    & (!EVENT_PATH -> link[p].fill < RX_DEPTH)
  ==>
  begin
    device[p].gave_rrdy := true;
    if EVENT_PATH then
      event_push(p, E_RRDY);
    else
      rx_push(p, W_RRDY);
    endif;
  end;

  rule "device sends frame"
    link[p].running & device[p].state = D_CONNECTED & !device[p].done_sent
    & link[p].fill < RX_DEPTH
    & (device[p].frame > 0 | device[p].credit > 0)
    & device[p].frame < 3
  ==>
  begin
    switch device[p].frame
    case 0:
      rx_push(p, W_SOF);
      device[p].credit := 0;
    case 1:
      rx_push(p, W_DATA);
    case 2:
      rx_push(p, W_EOF);
    endswitch;
    device[p].frame := device[p].frame + 1;
  end;

  rule "device sends DONE"
    link[p].running & device[p].state = D_CONNECTED & !device[p].done_sent
    & (device[p].frame = 0 | device[p].frame = 3)
    & link[p].fill < RX_DEPTH
  ==>
  begin
    device[p].done_sent := true;
    rx_push(p, W_DONE);
  end;

  rule "device sends CLOSE"
    link[p].running & device[p].state = D_CONNECTED
    & device[p].done_sent & device[p].done_seen
    & link[p].fill < RX_DEPTH
  ==>
  begin
    rx_push(p, W_CLOSE);
    device[p].state := D_CLOSING;
  end;

  rule "device answers BREAK"
    link[p].running & device[p].break_owed & link[p].event_fill < EVENT_DEPTH
    & link[p].fill < RX_DEPTH
  ==>
  begin
    device[p].break_owed := false;
    event_push(p, E_BREAK);
    rx_push(p, W_MARK);
  end;

  rule "device sends BREAK"
    link[p].running & device[p].state != D_IDLE & device[p].state != D_BROKEN
    & faults_left > 0
    & link[p].event_fill < EVENT_DEPTH & link[p].fill < RX_DEPTH
  ==>
  begin
    faults_left := faults_left - 1;
    event_push(p, E_BREAK);
    rx_push(p, W_MARK);
    device_idle(p);
    device[p].state := D_BROKEN;
    device[p].reject_owed := false;
  end;

end;

startstate
begin
  for p: phy_t do
    link[p].running := true;
    for i: 0..RX_DEPTH-1 do undefine link[p].buffer[i]; endfor;
    link[p].fill := 0;
    for i: 0..EVENT_DEPTH-1 do undefine link[p].events[i]; endfor;
    link[p].event_fill := 0;
    link[p].break_balance := 0;
    link[p].credit := 0;
    link[p].state := IDLE;
    link[p].parse := P_IDLE;
    undefine link[p].parsed_peer;
    link[p].request := Q_NONE;
    undefine link[p].request_peer;
    link[p].primitive := T_NONE;
    for i: 0..TX_DEPTH-1 do undefine link[p].tx_queue[i]; endfor;
    link[p].tx_fill := 0;
    link[p].tx_rrdy := 0;

    router_free(p);
    router[p].outstanding := 0;
    router[p].paused := false;
    router[p].close_owed := false;
    router[p].break_owed := false;
    router[p].quiet := false;

    device_idle(p);
    device[p].reject_owed := false;
    device[p].break_owed := false;
  endfor;
  faults_left := FAULTS;
end;

-- ownership

invariant "a phy is in at most one connection"
  forall p: phy_t do
    router[p].side != R_FREE ->
      (router[router[p].peer].peer = p | router[router[p].peer].side = R_FREE)
  end;

invariant "the router connects only a caller that requested"
  forall p: phy_t do
    router[p].side = R_CALLER & link[p].running & link[p].request = Q_NONE ->
      link[p].state = REQUEST
  end;

invariant "connected sides agree"
  forall p: phy_t do
    router[p].side = R_CONNECTED & router[p].caller ->
      router[router[p].peer].side = R_CONNECTED | router[router[p].peer].side = R_CLOSED
  end;

-- credit

invariant "credit is neither lost nor invented"
  forall p: phy_t do
    router[p].outstanding = link[p].credit
    & link[p].credit + router[p].fill <= ROUTER_DEPTH
  end;
