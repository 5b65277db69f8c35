const
  DEPTH: 4;
  POINTER_RANGE: 8;
  HOLD_DEPTH: 2;
  SKEW: 1;
  STALL_MAX: 1;
  FORCE_WAIT: 3;
  LOCK_LOW_MIN: 4;

  -- true reopens the gate as soon as the synchronized lock is high again
  -- and resets the rx domain on its own, without the core side's acknowledge
  LOCK_ONLY_RESTART: false;

type
  pointer_t: 0..POINTER_RANGE-1;
  sequence_t: 0..DEPTH-1;
  dword_t: record
    epoch: boolean;
    sequence: sequence_t;
  end;
  hold_index: 0..HOLD_DEPTH;
  core_state_t: enum {RUNNING, DISCARD, STOPPED};

var
  memory: array [0..DEPTH-1] of dword_t;

  -- rx domain, raw clock
  lock: boolean;
  lock_low_edges: 0..LOCK_LOW_MIN;
  rx_clock_alive: boolean;
  lock_sync: array [1..2] of boolean;
  gate_open: boolean;
  open_request: boolean;
  acknowledge_sync: array [1..2] of boolean;

  -- rx domain, gated clock
  rx_reset: boolean;
  rx_reset_release: 0..2;
  write_pointer: pointer_t;
  write_gray: pointer_t;
  write_gray_old: pointer_t;
  write_gray_changed: boolean;
  read_sync: array [1..2] of pointer_t;
  write_sequence: sequence_t;
  overflow: boolean;

  -- core domain
  core_state: core_state_t;
  core_lock_sync: array [1..2] of boolean;
  closed_sync: array [1..2] of boolean;
  request_sync: array [1..2] of boolean;
  acknowledge: boolean;
  core_rx_reset: boolean;
  force_count: 0..FORCE_WAIT;
  write_sync: array [1..2] of pointer_t;
  read_pointer: pointer_t;
  read_gray: pointer_t;
  read_gray_old: pointer_t;
  read_gray_changed: boolean;
  read_pending: boolean;
  read_address: 0..DEPTH-1;
  capture: dword_t;
  capture_valid: boolean;
  hold: array [0..HOLD_DEPTH-1] of dword_t;
  hold_fill: hold_index;

  -- router credit and clock skew
  stalled: boolean;
  stall_cycles: 0..STALL_MAX;
  skew: -SKEW..SKEW;

  -- checker
  write_epoch: boolean;
  read_epoch: boolean;
  expected: sequence_t;

function gray(b: pointer_t): pointer_t;
begin
  return b ^ (b >> 1);
end;

function binary(g: pointer_t): pointer_t;
var b: pointer_t;
begin
  b := g ^ (g >> 1);
  b := b ^ (g >> 2);
  return b;
end;

function distance(ahead: pointer_t; behind: pointer_t): 0..POINTER_RANGE-1;
begin
  return (ahead + POINTER_RANGE - behind) % POINTER_RANGE;
end;

-- a flop that samples a bus while it changes may take any mix of the old
-- and new bits; for a Gray count that is the old or the new value
function sample(old: pointer_t; new: pointer_t; mask: pointer_t): pointer_t;
begin
  return old ^ ((old ^ new) & mask);
end;

-- true when every bit of mask is set in change; the sum form avoids a
-- bitwise and of two variables, which this Murphi front end reads as logical
function within(mask: pointer_t; change: pointer_t): boolean;
begin
  return (change ^ mask) + mask = change;
end;

procedure read_side_reset();
begin
  read_pointer := 0;
  if read_gray != 0 then
    read_gray_old := read_gray;
    read_gray_changed := true;
  endif;
  read_gray := 0;
  read_pending := false;
  undefine read_address;
  capture_valid := false;
  undefine capture;
  for i: 0..HOLD_DEPTH-1 do undefine hold[i]; endfor;
  hold_fill := 0;
  write_sync[1] := 0;
  write_sync[2] := 0;
  stalled := false;
  stall_cycles := 0;
end;

-- asynchronous reset of the rx domain; the memory keeps its contents
procedure rx_domain_reset();
begin
  rx_reset := true;
  rx_reset_release := 0;
  if write_gray != 0 then
    write_gray_old := write_gray;
    write_gray_changed := true;
  endif;
  write_pointer := 0;
  write_gray := 0;
  read_sync[1] := 0;
  read_sync[2] := 0;
  read_gray_changed := false;
  undefine read_gray_old;
  write_sequence := 0;
  overflow := false;
  write_epoch := !write_epoch;
end;

procedure discard();
begin
  core_state := DISCARD;
  read_side_reset();
  read_epoch := !read_epoch;
  expected := 0;
end;

procedure deliver(d: dword_t);
begin
  assert d.epoch = read_epoch "dword delivered across a stop";
  assert d.sequence = expected "dword duplicated, lost or out of order";
  expected := (expected + 1) % DEPTH;
end;

-- raw rx clock edge, gated write side included

ruleset write_data: boolean; mask: pointer_t do
  rule "rx edge"
    rx_clock_alive
    & (!gate_open | rx_reset | skew < SKEW)
    & (mask = 0 | (read_gray_changed & within(mask, read_gray_old ^ read_gray)))
    & (write_data | mask = 0)
  ==>
  var fill: 0..POINTER_RANGE-1;
  begin
    -- lock, gate and restart handshake on the raw clock
    if !lock & lock_low_edges < LOCK_LOW_MIN then
      lock_low_edges := lock_low_edges + 1;
    endif;

    if gate_open & !rx_reset then
      -- a full buffer drops the dword and breaks the connection, so nothing
      -- more is written until the next stop
      fill := distance(write_pointer, binary(read_sync[2]));
      assert fill <= DEPTH "false fill on the write side";
      if write_data & fill = DEPTH then
        overflow := true;
      elsif write_data & !overflow then
        memory[write_pointer % DEPTH].epoch := write_epoch;
        memory[write_pointer % DEPTH].sequence := write_sequence;
        write_sequence := (write_sequence + 1) % DEPTH;
        write_pointer := (write_pointer + 1) % POINTER_RANGE;
        write_gray_old := write_gray;
        write_gray := gray(write_pointer);
        write_gray_changed := true;
      endif;

      read_sync[2] := read_sync[1];
      read_sync[1] := read_gray_changed ? sample(read_gray_old, read_gray, mask) : read_gray;
      read_gray_changed := false;
      undefine read_gray_old;
      skew := skew + 1;
    elsif gate_open & rx_reset then
      if rx_reset_release = 1 then
        rx_reset := false;
        rx_reset_release := 0;
      else
        rx_reset_release := rx_reset_release + 1;
      endif;
    endif;

    if gate_open & !lock_sync[2] then
      gate_open := false;
      skew := 0;
      if LOCK_ONLY_RESTART then
        rx_domain_reset();
      endif;
    endif;

    if LOCK_ONLY_RESTART then
      if !gate_open & lock_sync[2] & lock_low_edges = LOCK_LOW_MIN then
        gate_open := true;
      endif;
    else
      if !gate_open & lock_sync[2] & !open_request & !acknowledge_sync[2] then
        open_request := true;
      elsif !gate_open & open_request & acknowledge_sync[2] then
        gate_open := true;
        open_request := false;
      endif;
    endif;

    acknowledge_sync[2] := acknowledge_sync[1];
    acknowledge_sync[1] := acknowledge;
    lock_sync[2] := lock_sync[1];
    lock_sync[1] := lock;
  end;
end;

-- core clock edge

ruleset mask: pointer_t do
  rule "core edge"
    (mask = 0 | (write_gray_changed & within(mask, write_gray_old ^ write_gray)))
    & (!gate_open | rx_reset | skew > -SKEW)
  ==>
  var fill: 0..POINTER_RANGE-1;
  var read: boolean;
  begin
    if gate_open & !rx_reset then
      skew := skew - 1;
    endif;

    switch core_state
    case RUNNING:
      -- output and holding FIFO, with the bypass when the FIFO is empty
      if !stalled then
        if hold_fill > 0 then
          deliver(hold[0]);
          for i := 1 to HOLD_DEPTH - 1 do
            if i < hold_fill then hold[i-1] := hold[i]; endif;
          endfor;
          hold_fill := hold_fill - 1;
          undefine hold[hold_fill];
        elsif capture_valid then
          deliver(capture);
          capture_valid := false;
          undefine capture;
        endif;
      endif;
      if capture_valid then
        hold[hold_fill] := capture;
        hold_fill := hold_fill + 1;
        capture_valid := false;
        undefine capture;
      endif;

      -- capture register at the memory pins
      if read_pending then
        assert !isundefined(memory[read_address].sequence) "read of an unwritten entry";
        capture := memory[read_address];
        capture_valid := true;
        undefine memory[read_address];
        read_pending := false;
        undefine read_address;
      endif;

      -- fill, read or insert, next read pointer
      fill := distance(binary(write_sync[2]), read_pointer);
      assert fill <= DEPTH "false fill on the read side";
      read := fill > 0 & hold_fill + (capture_valid ? 1 : 0) < HOLD_DEPTH;
      if read then
        read_pending := true;
        read_address := read_pointer % DEPTH;
        read_pointer := (read_pointer + 1) % POINTER_RANGE;
        read_gray_old := read_gray;
        read_gray := gray(read_pointer);
        read_gray_changed := true;
      endif;

      write_sync[2] := write_sync[1];
      write_sync[1] := write_gray_changed ? sample(write_gray_old, write_gray, mask) : write_gray;
      write_gray_changed := false;
      undefine write_gray_old;

      -- credit stall, bounded
      if stalled then
        if stall_cycles = STALL_MAX then
          stalled := false;
        else
          stall_cycles := stall_cycles + 1;
        endif;
      endif;

      -- stop: closed gate seen, or lock low too long with the gate open
      if closed_sync[2] then
        discard();
      elsif !core_lock_sync[2] & !LOCK_ONLY_RESTART then
        if force_count = FORCE_WAIT then
          gate_open := false;
          skew := 0;
          discard();
        else
          force_count := force_count + 1;
        endif;
      else
        force_count := 0;
      endif;

    case DISCARD:
      if !LOCK_ONLY_RESTART then
        core_rx_reset := true;
        rx_domain_reset();
      endif;
      force_count := 0;
      core_state := STOPPED;

    -- the read side's synchronizers are held in reset, so a pointer change
    -- has settled by the time they sample again
    case STOPPED:
      write_gray_changed := false;
      undefine write_gray_old;
      if LOCK_ONLY_RESTART then
        if !closed_sync[2] then
          core_state := RUNNING;
        endif;
      elsif !acknowledge & request_sync[2] then
        acknowledge := true;
        core_rx_reset := false;
      elsif acknowledge & !request_sync[2] then
        acknowledge := false;
        core_state := RUNNING;
      endif;
    endswitch;

    if core_rx_reset then
      rx_reset := true;
      rx_reset_release := 0;
    endif;

    closed_sync[2] := closed_sync[1];
    closed_sync[1] := !gate_open;
    request_sync[2] := request_sync[1];
    request_sync[1] := open_request;
    core_lock_sync[2] := core_lock_sync[1];
    core_lock_sync[1] := lock;
  end;
end;

-- router credit

rule "credit stall"
  core_state = RUNNING & !stalled & stall_cycles = 0
==>
begin
  stalled := true;
end;

rule "stall budget back"
  core_state = RUNNING & !stalled & stall_cycles > 0 & hold_fill = 0
==>
begin
  stall_cycles := 0;
end;

-- PHY lock and clock

rule "lock falls"
  lock & gate_open & !rx_reset & core_state = RUNNING
==>
begin
  lock := false;
  lock_low_edges := 0;
end;

rule "rx clock dies"
  !lock & rx_clock_alive
==>
begin
  rx_clock_alive := false;
end;

rule "lock rises"
  !lock & (lock_low_edges = LOCK_LOW_MIN | !rx_clock_alive)
==>
begin
  lock := true;
  lock_low_edges := 0;
  rx_clock_alive := true;
end;

startstate
begin
  for i: 0..DEPTH-1 do undefine memory[i]; endfor;
  lock := true;
  lock_low_edges := 0;
  rx_clock_alive := true;
  lock_sync[1] := true;
  lock_sync[2] := true;
  gate_open := true;
  open_request := false;
  acknowledge_sync[1] := false;
  acknowledge_sync[2] := false;
  rx_reset := false;
  rx_reset_release := 0;
  write_pointer := 0;
  write_gray := 0;
  write_gray_changed := false;
  undefine write_gray_old;
  read_sync[1] := 0;
  read_sync[2] := 0;
  write_sequence := 0;
  overflow := false;
  core_state := RUNNING;
  core_lock_sync[1] := true;
  core_lock_sync[2] := true;
  closed_sync[1] := false;
  closed_sync[2] := false;
  request_sync[1] := false;
  request_sync[2] := false;
  acknowledge := false;
  core_rx_reset := false;
  force_count := 0;
  read_gray := 0;
  read_gray_changed := false;
  read_side_reset();
  skew := 0;
  write_epoch := false;
  read_epoch := false;
  expected := 0;
end;

invariant "gate never open while the core side is stopping"
  LOCK_ONLY_RESTART | !(gate_open & core_state = DISCARD);
