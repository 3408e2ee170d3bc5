-- Context manager model

const
  SLOTS: 4;
  UNITS: 4;
  THRESHOLD: 2;
  MCU_UNITS: 2;
  LINE_GAP: 3;
  SWITCH_LIMIT: 9;

type
  Slot: 0..SLOTS-1;
  Units: 0..UNITS;
  Wait: 0..SWITCH_LIMIT-1;
  ShadowState: enum {SHADOW_EMPTY, SHADOW_READING, SHADOW_VALID};
  Event: enum {EVENT_NONE, EVENT_LINE, EVENT_CLOSE, EVENT_DESCRIPTOR};

var
  -- Slot table registers, whose unread count is stale only for the active slot
  busy: array [Slot] of boolean;
  closed: array [Slot] of boolean;
  unread: array [Slot] of Units;

  -- Context memory holding each saved read position, single port
  memory: array [Slot] of Units;
  init_pending: boolean;
  init_slot: Slot;

  -- Active register
  active_valid: boolean;
  active_slot: Slot;
  active_read: Units;
  active_unread: Units;
  active_closed: boolean;
  active_fresh: boolean;

  -- Shadow register
  shadow: ShadowState;
  shadow_slot: Slot;
  shadow_read: Units;
  shadow_unread: Units;
  shadow_closed: boolean;

  -- Cycles before the link can complete another line or descriptor
  gap: 0..LINE_GAP;

  -- What really happened to each segment, and the cycles spent waiting for a switch
  true_delivered: array [Slot] of Units;
  true_read: array [Slot] of Units;
  true_closed: array [Slot] of boolean;
  waited: Wait;


function Ready(s: Slot): boolean;
begin
  return busy[s]
    & !(active_valid & active_slot = s)
    & (closed[s] | unread[s] >= THRESHOLD);
end;

function OtherReady(): boolean;
begin
  return exists s: Slot do Ready(s) end;
end;

-- Next ready slot after the active one, round robin
function Candidate(): Slot;
var chosen: Slot;
var found: boolean;
var s: Slot;
begin
  found := false;
  chosen := 0;
  s := active_valid ? active_slot : SLOTS - 1;
  for step: 1..SLOTS do
    s := (s + 1) % SLOTS;
    if !found & Ready(s) & !(shadow != SHADOW_EMPTY & shadow_slot = s) then
      chosen := s;
      found := true;
    end;
  end;
  return chosen;
end;

function AnyCandidate(): boolean;
begin
  return exists s: Slot do
    Ready(s) & !(shadow != SHADOW_EMPTY & shadow_slot = s)
  end;
end;


-- One clock cycle, with at most one event from the link receiver
ruleset event: Event; target: Slot do
  rule "cycle"
    (event = EVENT_NONE & target = 0)
    | (event = EVENT_LINE & gap = 0 & busy[target] & !closed[target]
       & true_delivered[target] < UNITS)
    | (event = EVENT_CLOSE & busy[target] & !closed[target])
    | (event = EVENT_DESCRIPTOR & gap = 0 & !busy[target])
  ==>
  var line: boolean;
  var close: boolean;
  var at_boundary: boolean;
  var finish: boolean;
  var short_read: boolean;
  var want_switch: boolean;
  var switching: boolean;
  var activate: boolean;
  var decode: boolean;
  var write_init: boolean;
  var prefetch: boolean;
  var next: Slot;
  var next_valid: boolean;
  var out_slot: Slot;
  begin
    line := event = EVENT_LINE;
    close := event = EVENT_CLOSE;

    -- Engine decision for this cycle
    decode := false;
    switching := false;
    finish := false;
    short_read := false;
    want_switch := false;
    if active_valid then
      at_boundary := active_read % MCU_UNITS = 0;
      if active_closed & active_unread = 0 then
        -- A segment that ends inside an MCU, or as soon as it is restored,
        -- ends with a table read that finds no data
        finish := true;
        short_read := !at_boundary | active_fresh;
        want_switch := OtherReady() | shadow != SHADOW_EMPTY;
      elsif at_boundary & !active_closed & active_unread < THRESHOLD & OtherReady() then
        want_switch := true;
        switching := shadow = SHADOW_VALID;
      elsif active_unread > 0 then
        decode := true;
      end;
    else
      want_switch := OtherReady() | shadow != SHADOW_EMPTY;
    end;
    activate := !active_valid & shadow = SHADOW_VALID;

    -- Give the memory port to the save, then a waiting descriptor, then a prefetch
    write_init := init_pending & !switching;
    prefetch := shadow = SHADOW_EMPTY & !switching & !write_init & AnyCandidate();

    -- Checks on this cycle's transfers
    if activate then
      if shadow_read != true_read[shadow_slot] then
        error "restored context is not the latest one";
      end;
      if shadow_unread != true_delivered[shadow_slot] - true_read[shadow_slot] then
        error "restored unread count misses data";
      end;
      if shadow_closed != true_closed[shadow_slot] then
        error "restored slot misses its close";
      end;
    end;
    if event = EVENT_DESCRIPTOR & init_pending & !write_init then
      error "descriptor arrives while the last one still waits for the port";
    end;
    if (switching & write_init) | (switching & prefetch) | (write_init & prefetch) then
      error "two accesses to the context memory in one cycle";
    end;
    if prefetch & init_pending & init_slot = Candidate() then
      error "prefetch of a context that is not yet written";
    end;

    -- Count cycles without a symbol while a switch is due
    -- The switch time is one more than this count.
    if decode | short_read | !(want_switch | switching | activate) then
      waited := 0;
    elsif waited = SWITCH_LIMIT - 1 then
      error "switch takes more than the limit";
    else
      waited := waited + 1;
    end;

    -- Slot table and the copies in the active and shadow registers
    if line then
      true_delivered[target] := true_delivered[target] + 1;
      if active_valid & active_slot = target & !switching then
        active_unread := active_unread + 1;
      else
        unread[target] := unread[target] + 1;
      end;
      if shadow != SHADOW_EMPTY & shadow_slot = target then
        shadow_unread := shadow_unread + 1;
      end;
    end;
    if close then
      true_closed[target] := true;
      if active_valid & active_slot = target & !switching then
        active_closed := true;
      else
        closed[target] := true;
      end;
      if shadow != SHADOW_EMPTY & shadow_slot = target then
        shadow_closed := true;
      end;
    end;

    -- Decode one unit
    if decode then
      active_fresh := false;
      active_read := active_read + 1;
      active_unread := active_unread - 1;
      true_read[active_slot] := true_read[active_slot] + 1;
    end;

    -- Save the outgoing context, with any line or close of this cycle
    if switching then
      out_slot := active_slot;
      memory[out_slot] := active_read;
      unread[out_slot] := active_unread + (line & target = out_slot ? 1 : 0);
      closed[out_slot] := active_closed | (close & target = out_slot);
      active_valid := false;
      undefine active_slot;
      undefine active_read;
      undefine active_unread;
      undefine active_closed;
      undefine active_fresh;
    end;

    -- End a segment whose data is all read
    if finish then
      busy[active_slot] := false;
      closed[active_slot] := false;
      unread[active_slot] := 0;
      undefine memory[active_slot];
      true_delivered[active_slot] := 0;
      true_read[active_slot] := 0;
      true_closed[active_slot] := false;
      active_valid := false;
      undefine active_slot;
      undefine active_read;
      undefine active_unread;
      undefine active_closed;
      undefine active_fresh;
    end;

    -- Shadow becomes active, taking this cycle's line or close
    if activate then
      active_valid := true;
      active_slot := shadow_slot;
      active_read := shadow_read;
      active_unread := shadow_unread;
      active_closed := shadow_closed;
      active_fresh := true;
      shadow := SHADOW_EMPTY;
      undefine shadow_slot;
      undefine shadow_read;
      undefine shadow_unread;
      undefine shadow_closed;
    end;

    -- Prefetch, with the read data one cycle after the address
    if shadow = SHADOW_READING then
      shadow := SHADOW_VALID;
    end;
    if prefetch then
      next := Candidate();
      shadow := SHADOW_READING;
      shadow_slot := next;
      shadow_read := memory[next];
      shadow_unread := unread[next];
      shadow_closed := closed[next];
    end;

    -- Descriptor into the slot table, and its context into the memory
    if write_init then
      memory[init_slot] := 0;
      init_pending := false;
      undefine init_slot;
    end;
    if event = EVENT_DESCRIPTOR then
      busy[target] := true;
      closed[target] := false;
      unread[target] := 0;
      init_pending := true;
      init_slot := target;
      true_delivered[target] := 0;
      true_read[target] := 0;
      true_closed[target] := false;
    end;

    -- Link pacing
    if line | event = EVENT_DESCRIPTOR then
      gap := LINE_GAP;
    elsif gap > 0 then
      gap := gap - 1;
    end;
  end;
end;


startstate
begin
  for s: Slot do
    busy[s] := false;
    closed[s] := false;
    unread[s] := 0;
    true_delivered[s] := 0;
    true_read[s] := 0;
    true_closed[s] := false;
  end;
  undefine memory;
  init_pending := false;
  undefine init_slot;
  active_valid := false;
  undefine active_slot;
  undefine active_read;
  undefine active_unread;
  undefine active_closed;
  undefine active_fresh;
  shadow := SHADOW_EMPTY;
  undefine shadow_slot;
  undefine shadow_read;
  undefine shadow_unread;
  undefine shadow_closed;
  gap := 0;
  waited := 0;
end;


-- Properties

invariant "no segment is in the active and the shadow register at once"
  !(active_valid & shadow != SHADOW_EMPTY & active_slot = shadow_slot);

invariant "the active register holds the latest context and every unit of data"
  !active_valid
  | (active_read = true_read[active_slot]
     & active_unread = true_delivered[active_slot] - true_read[active_slot]
     & active_closed = true_closed[active_slot]);

invariant "the slot table counts every unit of data once"
  forall s: Slot do
    !busy[s] | (active_valid & active_slot = s)
    | (unread[s] = true_delivered[s] - true_read[s] & closed[s] = true_closed[s])
  end;

invariant "the memory holds the latest context of every inactive segment"
  forall s: Slot do
    !busy[s] | (active_valid & active_slot = s) | (init_pending & init_slot = s)
    | memory[s] = true_read[s]
  end;

invariant "the shadow copy follows its slot"
  shadow = SHADOW_EMPTY
  | (shadow_read = true_read[shadow_slot]
     & shadow_unread = true_delivered[shadow_slot] - true_read[shadow_slot]
     & shadow_closed = true_closed[shadow_slot]);
