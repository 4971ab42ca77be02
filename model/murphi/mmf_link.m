-- Norrislake-MMF pipe link messages

const
  DEPTH : 2;
  POINTERS : 4;
  RECORDS : 4;
  RECORD_POINTERS : 8;
  MAX_BEATS : 3;

  -- configuration, set per run by mk/model.mk (RESET_SIDES 1 pipe, 2 fabric, 3 both; RESET_EDGE 1 lets
  -- a pipe reset reach the pipe side's flops in a later step and the fabric side see it on its own
  -- synchronizer, 0 clears the pipe side with the assertion and leaves that view out)
  LONG_PACKETS : 1;
  ORDER_MARKS : 1;
  RESETS : 2;
  RESET_SIDES : 3;
  RATE_SWITCH : 1;
  ENABLE_CHANGES : 1;
  MERGE_POSITIONS : 1;
  SOURCES : 2;
  RESET_EDGE : 1;
  CLOCK_STOP : 1;

type
  source_t : scalarset(SOURCES);
  line_t : scalarset(2);
  color_t : enum { PLAIN, EARLY, LATE };
  pointer_t : 0..POINTERS-1;
  record_pointer_t : 0..RECORD_POINTERS-1;
  slot_t : 0..DEPTH-1;
  record_slot_t : 0..RECORDS-1;
  credit_t : 0..DEPTH;
  beat_t : 0..MAX_BEATS-1;
  length_t : 1..MAX_BEATS;
  entry_index_t : 0..1;

  receive_link_t : enum { R_CLOSED, R_OPENING, R_OPEN };
  pipe_link_t : enum { P_WAIT_LOW, P_CLOSED, P_OPEN };
  receive_line_t : enum { RX_IDLE, RX_TAKE, RX_DROP };
  sequencer_t : enum { SEQ_IDLE, SEQ_STOP, SEQ_SAMPLE, SEQ_WAIT };

  -- crossbar line and the packet it carries
  line_state_t : record
    busy : boolean;
    waiting : boolean;
    source : source_t;
    color : color_t;
    length : length_t;
    beat : beat_t;
    credit : credit_t;
  end;

  source_state_t : record
    sending : boolean;
    current : line_t;
    queued : boolean;
    next : line_t;
  end;

  -- receive side of one line
  receive_state_t : record
    state : receive_line_t;
    source : source_t;
    color : color_t;
    hold : boolean;
    hold_first : boolean;
    write_pointer : pointer_t;
    returned_pointer : pointer_t;
    read_pointer_view : pointer_t;
  end;

  -- FIFO entry, valid only while the pipe side may read it
  entry_t : record
    valid : boolean;
    source : source_t;
    color : color_t;
    index : entry_index_t;
    first : boolean;
    last : boolean;
  end;

  order_record_t : record
    valid : boolean;
    line : line_t;
  end;

var
  -- fabric side
  fabric_in_reset : boolean;
  lines : array [line_t] of line_state_t;
  sources : array [source_t] of source_state_t;
  receive : array [line_t] of receive_state_t;
  receive_link : receive_link_t;
  open_request : boolean;
  ack_view : boolean;
  alive_view : boolean;
  pipe_reset_view : boolean;
  order_write_pointer : record_pointer_t;
  enable : boolean;
  sequencer : sequencer_t;
  grant_stop : boolean;
  target_rate : boolean;
  drained_view : boolean;
  rate_view : boolean;

  -- storage written by the fabric side and read by the pipe side
  storage : array [line_t] of array [slot_t] of entry_t;
  order_storage : array [record_slot_t] of order_record_t;

  -- pipe side
  pipe_in_reset : boolean;
  pipe_reset_pending : boolean;
  pipe_clock_stopped : boolean;
  pipe_link : pipe_link_t;
  pipe_alive : boolean;
  pipe_ack : boolean;
  request_view : boolean;
  read_pointer : array [line_t] of pointer_t;
  write_pointer_view : array [line_t] of pointer_t;
  order_read_pointer : record_pointer_t;
  order_write_pointer_view : record_pointer_t;
  in_packet : boolean;
  started : boolean;
  packet_line : line_t;
  packet_source : source_t;
  packet_color : color_t;
  next_index : entry_index_t;

  -- pipe clock mux
  mux_select : boolean;
  mux_switching : boolean;
  rate_now : boolean;

  -- bus receiver
  bus_open : boolean;
  bus_source : source_t;

  events_on : boolean;
  sources_on : boolean;
  resets_left : 0..RESETS;

-- Pointer arithmetic

function distance(head : pointer_t; tail : pointer_t) : pointer_t;
begin
  return (head + POINTERS - tail) % POINTERS;
end;

function outstanding(line : line_t) : 0..POINTERS;
begin
  return distance(receive[line].write_pointer, receive[line].returned_pointer)
         + (receive[line].hold ? 1 : 0);
end;

-- Pipe side status

function pipe_drained() : boolean;
begin
  if !pipe_alive | in_packet then
    return false;
  end;
  if order_read_pointer != order_write_pointer_view then
    return false;
  end;
  for line : line_t do
    if read_pointer[line] != write_pointer_view[line] then
      return false;
    end;
  end;
  return true;
end;

-- Fabric-side views of the pipe side

-- The receive side takes the pipe side as dead while it sees the pipe reset,
-- because the pipe side's flops keep their values until a pipe clock edge.
function alive_seen() : boolean;
begin
  return alive_view & !pipe_reset_view;
end;

function drained_seen() : boolean;
begin
  return drained_view & receive_link = R_OPEN & !pipe_reset_view;
end;

function nothing_stored() : boolean;
begin
  for line : line_t do
    for slot : slot_t do
      if storage[line][slot].valid then
        return false;
      end;
    end;
  end;
  for slot : record_slot_t do
    if order_storage[slot].valid then
      return false;
    end;
  end;
  return true;
end;

-- Order marks

-- Two packets of one source at a time carry marks, EARLY and then LATE, and
-- every other packet is PLAIN. Since the choice is free, any pair that could
-- leave out of order is tried, with far fewer states than numbered packets.
function marked(color : color_t) : boolean;
begin
  for line : line_t do
    if lines[line].busy then
      if lines[line].color = color then
        return true;
      end;
    end;
    if receive[line].state = RX_TAKE then
      if receive[line].color = color then
        return true;
      end;
    end;
    for slot : slot_t do
      if storage[line][slot].valid then
        if storage[line][slot].color = color then
          return true;
        end;
      end;
    end;
  end;
  if started then
    if packet_color = color then
      return true;
    end;
  end;
  return false;
end;

function early_source() : source_t;
begin
  for line : line_t do
    if lines[line].busy then
      if lines[line].color = EARLY then
        return lines[line].source;
      end;
    end;
    if receive[line].state = RX_TAKE then
      if receive[line].color = EARLY then
        return receive[line].source;
      end;
    end;
    for slot : slot_t do
      if storage[line][slot].valid then
        if storage[line][slot].color = EARLY then
          return storage[line][slot].source;
        end;
      end;
    end;
  end;
  return packet_source;
end;

-- Pointer positions

-- Move a line's pointers so that its oldest position is 0. While both sides
-- are open only pointer differences matter, so this merges equal states.
procedure rotate_line(line : line_t);
var amount : pointer_t;
    saved : array [slot_t] of entry_t;
begin
  amount := receive[line].returned_pointer;
  if amount != 0 then
    receive[line].write_pointer := distance(receive[line].write_pointer, amount);
    receive[line].returned_pointer := 0;
    receive[line].read_pointer_view := distance(receive[line].read_pointer_view, amount);
    read_pointer[line] := distance(read_pointer[line], amount);
    write_pointer_view[line] := distance(write_pointer_view[line], amount);
    for slot : slot_t do
      saved[slot] := storage[line][slot];
    end;
    for slot : slot_t do
      storage[line][slot] := saved[(slot + amount) % DEPTH];
    end;
  end;
end;

procedure rotate_order();
var amount : record_pointer_t;
    saved : array [record_slot_t] of order_record_t;
begin
  amount := order_read_pointer;
  if amount != 0 then
    order_write_pointer := (order_write_pointer + RECORD_POINTERS - amount) % RECORD_POINTERS;
    order_write_pointer_view := (order_write_pointer_view + RECORD_POINTERS - amount) % RECORD_POINTERS;
    order_read_pointer := 0;
    for slot : record_slot_t do
      saved[slot] := order_storage[slot];
    end;
    for slot : record_slot_t do
      order_storage[slot] := saved[(slot + amount) % RECORDS];
    end;
  end;
end;

procedure settle();
begin
  if MERGE_POSITIONS = 1 & receive_link = R_OPEN & pipe_link = P_OPEN
     & !fabric_in_reset & !pipe_in_reset then
    for line : line_t do
      rotate_line(line);
    end;
    rotate_order();
  end;
end;

-- Clearing helpers

procedure clear_entry(line : line_t; slot : slot_t);
begin
  storage[line][slot].valid := false;
  undefine storage[line][slot].source;
  undefine storage[line][slot].color;
  undefine storage[line][slot].index;
  undefine storage[line][slot].first;
  undefine storage[line][slot].last;
end;

procedure clear_storage();
begin
  for line : line_t do
    for slot : slot_t do
      clear_entry(line, slot);
    end;
  end;
  for slot : record_slot_t do
    order_storage[slot].valid := false;
    undefine order_storage[slot].line;
  end;
end;

procedure clear_receive_packet(line : line_t);
begin
  receive[line].state := RX_IDLE;
  undefine receive[line].source;
  undefine receive[line].color;
  receive[line].hold := false;
  undefine receive[line].hold_first;
end;

procedure clear_pipe_packet();
begin
  in_packet := false;
  started := false;
  undefine packet_line;
  undefine packet_source;
  undefine packet_color;
  undefine next_index;
end;

procedure free_line(line : line_t);
begin
  lines[line].busy := false;
  lines[line].waiting := false;
  undefine lines[line].source;
  undefine lines[line].color;
  undefine lines[line].length;
  undefine lines[line].beat;
end;

-- Bus receiver

procedure bus_word(start : boolean; finish : boolean; failed : boolean;
                   source : source_t; color : color_t);
begin
  if start then
    if bus_open then
      error "packet started inside a packet";
    end;
    if color = LATE & marked(EARLY) then
      error "packet delivered ahead of an earlier one of its source";
    end;
    bus_open := true;
    bus_source := source;
  else
    if !bus_open then
      error "word outside a packet";
    end;
    if !failed then
      if source != bus_source then
        error "word of another source inside a packet";
      end;
    end;
  end;
  if finish then
    bus_open := false;
    undefine bus_source;
  end;
end;

-- FIFO writes on the receive side

procedure write_entry(line : line_t; first : boolean; last : boolean; index : entry_index_t);
var slot : slot_t;
begin
  slot := receive[line].write_pointer % DEPTH;

  -- Record the entry only when the pipe side will read it. A write made while
  -- the pipe side is closed lands in storage that the link clears.
  if pipe_link = P_OPEN & !pipe_in_reset then
    if storage[line][slot].valid then
      error "entry written over an unread entry";
    end;
    storage[line][slot].valid := true;
    storage[line][slot].source := receive[line].source;
    storage[line][slot].color := receive[line].color;
    storage[line][slot].index := index;
    storage[line][slot].first := first;
    storage[line][slot].last := last;
  end;
  receive[line].write_pointer := (receive[line].write_pointer + 1) % POINTERS;
end;

procedure write_record(line : line_t);
var slot : record_slot_t;
begin
  slot := order_write_pointer % RECORDS;
  if pipe_link = P_OPEN & !pipe_in_reset then
    if order_storage[slot].valid then
      error "order record written over an unread record";
    end;
    order_storage[slot].valid := true;
    order_storage[slot].line := line;
  end;
  order_write_pointer := (order_write_pointer + 1) % RECORD_POINTERS;
end;

-- Beat arrival on the receive side

procedure receive_beat(line : line_t; source : source_t; color : color_t; beat : beat_t; last : boolean);
begin
  -- Check the line protocol
  if beat = 0 & receive[line].state != RX_IDLE then
    error "first beat inside a packet";
  end;
  if beat != 0 & receive[line].state = RX_IDLE then
    error "beat outside a packet";
  end;

  -- Start or drop the packet
  if beat = 0 then
    if receive_link = R_OPEN & enable then
      receive[line].state := RX_TAKE;
      receive[line].source := source;
      receive[line].color := color;
      write_record(line);
    else
      receive[line].state := RX_DROP;
    end;
  end;

  -- Pair beats into entries
  switch receive[line].state
  case RX_TAKE:
    if beat % 2 = 0 then
      if last then
        write_entry(line, beat = 0, true, beat / 2);
      else
        receive[line].hold := true;
        receive[line].hold_first := beat = 0;
      end;
    else
      if !receive[line].hold then
        error "odd beat without its pair";
      end;
      receive[line].hold := false;
      write_entry(line, receive[line].hold_first, last, beat / 2);
      undefine receive[line].hold_first;
    end;
  case RX_DROP:
    -- Return the credit of a dropped entry at once
    if beat % 2 = 0 then
      if lines[line].credit = DEPTH then
        error "credit returned above the depth";
      end;
      lines[line].credit := lines[line].credit + 1;
    end;
  endswitch;

  if last then
    clear_receive_packet(line);
  end;
end;

-- Fabric reset

-- The write pointers keep their values, because the pipe side may still be
-- reading. They clear once the pipe side shows that it has stopped.
procedure reset_fabric();
begin
  fabric_in_reset := true;
  for line : line_t do
    free_line(line);
    lines[line].credit := DEPTH;
    clear_receive_packet(line);
    receive[line].read_pointer_view := 0;
  end;
  for source : source_t do
    sources[source].sending := false;
    undefine sources[source].current;
    sources[source].queued := false;
    undefine sources[source].next;
  end;
  receive_link := R_CLOSED;
  open_request := false;
  ack_view := true;
  alive_view := false;
  sequencer := SEQ_IDLE;
  grant_stop := false;
  undefine target_rate;
  drained_view := false;
  rate_view := rate_now;
end;

-- Pipe reset

-- The reset asserts at once, and the bus valid drops with it. The pipe side's
-- flops keep their values until a pipe clock edge reaches them.
procedure reset_pipe();
begin
  pipe_in_reset := true;
  pipe_reset_pending := true;
  bus_open := false;
  undefine bus_source;
end;

-- The read pointers keep their values, because the receive side may still be
-- following them. They clear once the pipe side sees the request low.
procedure clear_pipe();
begin
  pipe_reset_pending := false;
  pipe_link := P_WAIT_LOW;
  pipe_alive := false;
  pipe_ack := false;
  request_view := true;
  for line : line_t do
    write_pointer_view[line] := 0;
  end;
  order_write_pointer_view := 0;
  clear_pipe_packet();
end;

startstate
begin
  events_on := true;
  sources_on := true;
  resets_left := RESETS;
  enable := true;
  mux_switching := false;
  mux_select := false;
  rate_now := false;
  order_write_pointer := 0;
  order_read_pointer := 0;
  for line : line_t do
    receive[line].write_pointer := 0;
    receive[line].returned_pointer := 0;
    read_pointer[line] := 0;
  end;
  clear_storage();
  reset_fabric();
  reset_pipe();
  clear_pipe();
  fabric_in_reset := false;
  pipe_in_reset := false;
  pipe_reset_view := RESET_EDGE = 1;
  pipe_clock_stopped := false;
end;

-- Allocator grants a line

ruleset source : source_t; line : line_t; long : boolean; color : color_t do
  rule "grant"
    sources_on & !fabric_in_reset & !grant_stop & !lines[line].busy & !sources[source].queued
    & (!long | LONG_PACKETS = 1)
    & (color = PLAIN | ORDER_MARKS = 1)
    & (!sources[source].sending
       | lines[sources[source].current].beat + 1 = lines[sources[source].current].length)
    & (color != EARLY | (!marked(EARLY) & !marked(LATE)))
    & (color != LATE | (marked(EARLY) & !marked(LATE) & early_source() = source))
  ==>
  begin
    lines[line].busy := true;
    lines[line].source := source;
    lines[line].color := color;
    lines[line].length := long ? 3 : 1;
    lines[line].beat := 0;

    -- Queue the packet behind the last beats of the source's current one
    if sources[source].sending then
      lines[line].waiting := true;
      sources[source].queued := true;
      sources[source].next := line;
    else
      sources[source].sending := true;
      sources[source].current := line;
    end;
  end;
end;

-- Crossbar sends a beat

ruleset line : line_t do
  rule "send beat"
    !fabric_in_reset & lines[line].busy & !lines[line].waiting
    & (lines[line].beat % 2 = 1 | lines[line].credit > 0)
  ==>
  var source : source_t;
      last : boolean;
  begin
    source := lines[line].source;
    last := lines[line].beat + 1 = lines[line].length;

    -- Spend a credit on a beat that opens an entry
    if lines[line].beat % 2 = 0 then
      lines[line].credit := lines[line].credit - 1;
    end;
    receive_beat(line, source, lines[line].color, lines[line].beat, last);

    -- Free the line after the last beat
    if last then
      free_line(line);
      if sources[source].queued then
        sources[source].current := sources[source].next;
        lines[sources[source].next].waiting := false;
        sources[source].queued := false;
        undefine sources[source].next;
      else
        sources[source].sending := false;
        undefine sources[source].current;
      end;
    else
      lines[line].beat := lines[line].beat + 1;
    end;
    settle();
  end;
end;

-- Receive side samples a read pointer and returns the credits of entries read

ruleset line : line_t do
  rule "sync read pointer"
    !fabric_in_reset & receive[line].read_pointer_view != read_pointer[line]
  ==>
  var freed : pointer_t;
  begin
    receive[line].read_pointer_view := read_pointer[line];
    if receive_link = R_OPEN then
      freed := distance(receive[line].read_pointer_view, receive[line].returned_pointer);
      if freed > outstanding(line) then
        error "more entries read than written";
      end;
      lines[line].credit := lines[line].credit + freed;
      receive[line].returned_pointer := receive[line].read_pointer_view;
    end;
    settle();
  end;
end;

-- Receive side link control

rule "receive closes the link"
  !fabric_in_reset & (receive_link = R_OPEN | receive_link = R_OPENING)
  & (!alive_seen() | (receive_link = R_OPEN & !ack_view))
==>
begin
  -- Return the credits of every entry written and not yet returned
  if receive_link = R_OPEN then
    for line : line_t do
      if lines[line].credit + outstanding(line) > DEPTH then
        error "credit returned above the depth";
      end;
      lines[line].credit := lines[line].credit + outstanding(line);
      receive[line].returned_pointer := receive[line].write_pointer;
      receive[line].hold := false;
      undefine receive[line].hold_first;

      -- Discard the rest of a cut packet
      if receive[line].state = RX_TAKE then
        receive[line].state := RX_DROP;
        undefine receive[line].source;
        undefine receive[line].color;
      end;
    end;
  end;
  receive_link := R_CLOSED;
  open_request := false;
end;

rule "receive requests the link"
  !fabric_in_reset & receive_link = R_CLOSED & !ack_view & alive_seen()
==>
begin
  -- Clear the write pointers now that the pipe side reads no more
  for line : line_t do
    receive[line].write_pointer := 0;
    receive[line].returned_pointer := 0;
  end;
  order_write_pointer := 0;
  open_request := true;
  receive_link := R_OPENING;
end;

rule "receive opens the link"
  !fabric_in_reset & receive_link = R_OPENING & ack_view & alive_seen()
  & forall line : line_t do receive[line].read_pointer_view = 0 end
==>
begin
  receive_link := R_OPEN;
end;

-- Pipe enable

rule "change enable"
  ENABLE_CHANGES = 1 & events_on
==>
begin
  enable := !enable;
end;

-- Rate switch sequencer

rule "write rate"
  RATE_SWITCH = 1 & events_on & !fabric_in_reset & sequencer = SEQ_IDLE
==>
begin
  target_rate := !rate_view;
  grant_stop := true;
  sequencer := SEQ_STOP;
end;

rule "lines free and credits back"
  !fabric_in_reset & sequencer = SEQ_STOP
  & forall line : line_t do !lines[line].busy & lines[line].credit = DEPTH end
==>
begin
  -- Take only a drained sample made after this point
  drained_view := false;
  sequencer := SEQ_SAMPLE;
end;

rule "load rate"
  !fabric_in_reset & sequencer = SEQ_SAMPLE & drained_seen()
==>
begin
  if in_packet | !nothing_stored() then
    error "pipe clock select changed with a packet in the pipe";
  end;
  mux_select := target_rate;
  mux_switching := mux_select != rate_now;
  sequencer := SEQ_WAIT;
end;

rule "mux switches"
  mux_switching & !pipe_clock_stopped
==>
begin
  if in_packet | !nothing_stored() then
    error "pipe clock switched with a packet in the pipe";
  end;
  rate_now := mux_select;
  mux_switching := false;
end;

rule "resume grants"
  !fabric_in_reset & sequencer = SEQ_WAIT & rate_view = target_rate
==>
begin
  grant_stop := false;
  undefine target_rate;
  sequencer := SEQ_IDLE;
end;

-- Synchronizers into the fabric clock

rule "sync acknowledge"
  !fabric_in_reset & ack_view != pipe_ack
==>
begin
  ack_view := pipe_ack;
end;

rule "sync alive"
  !fabric_in_reset & alive_view != pipe_alive
==>
begin
  alive_view := pipe_alive;
end;

rule "sync drained"
  !fabric_in_reset & sequencer = SEQ_SAMPLE & drained_view != pipe_drained()
==>
begin
  drained_view := pipe_drained();
end;

rule "sync rate"
  !fabric_in_reset & rate_view != rate_now
==>
begin
  rate_view := rate_now;
end;

-- The pipe reset view has no reset of its own
rule "sync pipe reset"
  RESET_EDGE = 1 & pipe_reset_view != pipe_in_reset
==>
begin
  pipe_reset_view := pipe_in_reset;
end;

-- Synchronizers into the pipe clock

ruleset line : line_t do
  rule "sync write pointer"
    !pipe_in_reset & !mux_switching & write_pointer_view[line] != receive[line].write_pointer
  ==>
  begin
    write_pointer_view[line] := receive[line].write_pointer;
    settle();
  end;
end;

rule "sync order pointer"
  !pipe_in_reset & !mux_switching & order_write_pointer_view != order_write_pointer
==>
begin
  order_write_pointer_view := order_write_pointer;
  settle();
end;

-- Pipe side link control

rule "pipe samples the request"
  !pipe_in_reset & !mux_switching & request_view != open_request
==>
begin
  request_view := open_request;

  -- Close at once on a low request, so that no sampled value goes unseen
  if !request_view & pipe_link != P_CLOSED then

    -- End a packet that has started on the bus
    if started then
      bus_word(false, true, true, packet_source, PLAIN);
    end;
    clear_pipe_packet();

    -- Clear the read pointers, which the receive side no longer follows
    for line : line_t do
      read_pointer[line] := 0;
    end;
    order_read_pointer := 0;
    clear_storage();
    pipe_link := P_CLOSED;
    pipe_alive := true;
    pipe_ack := false;
  end;
end;

rule "pipe acknowledges the request"
  !pipe_in_reset & !mux_switching & pipe_link = P_CLOSED & request_view
  & order_write_pointer_view = 0
  & forall line : line_t do write_pointer_view[line] = 0 end
==>
begin
  if !nothing_stored() then
    error "link opened with entries left";
  end;
  pipe_link := P_OPEN;
  pipe_ack := true;
end;

-- Order unit reads a record

rule "read order record"
  !pipe_in_reset & !mux_switching & pipe_link = P_OPEN & !in_packet
  & order_read_pointer != order_write_pointer_view
==>
var slot : record_slot_t;
begin
  slot := order_read_pointer % RECORDS;
  if !order_storage[slot].valid then
    error "order record read before it was written";
  end;
  in_packet := true;
  started := false;
  packet_line := order_storage[slot].line;
  next_index := 0;
  order_storage[slot].valid := false;
  undefine order_storage[slot].line;
  order_read_pointer := (order_read_pointer + 1) % RECORD_POINTERS;
  settle();
end;

-- Order unit reads an entry and sends it on the bus

rule "read entry"
  !pipe_in_reset & !mux_switching & pipe_link = P_OPEN & in_packet
  & read_pointer[packet_line] != write_pointer_view[packet_line]
==>
var slot : slot_t;
    entry : entry_t;
begin
  slot := read_pointer[packet_line] % DEPTH;
  entry := storage[packet_line][slot];
  if !entry.valid then
    error "entry read before it was written";
  end;

  -- Check that the entry continues the recorded packet
  if !started then
    if !entry.first | entry.index != 0 then
      error "recorded packet does not start with its first entry";
    end;
    started := true;
    packet_source := entry.source;
    packet_color := entry.color;
  else
    if entry.first | entry.source != packet_source | entry.color != packet_color
       | entry.index != next_index then
      error "entry does not continue the packet";
    end;
  end;

  -- Free the entry before the bus check, so a packet is not its own rival
  clear_entry(packet_line, slot);
  read_pointer[packet_line] := (read_pointer[packet_line] + 1) % POINTERS;
  bus_word(entry.first, entry.last, false, entry.source, entry.color);

  if entry.last then
    clear_pipe_packet();
  else
    next_index := 1;
  end;
  settle();
end;

-- Resets of one side

rule "fabric reset"
  RESET_SIDES != 1 & resets_left > 0 & !fabric_in_reset
==>
begin
  resets_left := resets_left - 1;
  reset_fabric();
end;

rule "fabric reset ends"
  fabric_in_reset
==>
begin
  fabric_in_reset := false;
end;

rule "pipe reset"
  RESET_SIDES != 2 & resets_left > 0 & !pipe_in_reset
==>
begin
  resets_left := resets_left - 1;
  reset_pipe();
  if RESET_EDGE = 0 then
    clear_pipe();
  end;
end;

rule "pipe clock edge in reset"
  pipe_in_reset & pipe_reset_pending & !mux_switching & !pipe_clock_stopped
==>
begin
  clear_pipe();
end;

rule "pipe reset ends"
  pipe_in_reset & !pipe_reset_pending & !mux_switching & !pipe_clock_stopped
==>
begin
  pipe_in_reset := false;
end;

-- Stop the pipe clocks for good during a pipe reset, which then never ends
rule "pipe clocks stop"
  CLOCK_STOP = 1 & pipe_in_reset & !pipe_clock_stopped
==>
begin
  pipe_clock_stopped := true;
end;

-- Stop enable changes and rate writes for good
rule "events stop"
  events_on & (RATE_SWITCH = 1 | ENABLE_CHANGES = 1)
==>
begin
  events_on := false;
end;

-- Stop new packets for good. The verifier runs with stuck-state detection, so
-- a state from which the link cannot drain and open again is an error.
rule "sources stop"
  sources_on
==>
begin
  sources_on := false;
end;

rule "link idle and open"
  !fabric_in_reset & !pipe_in_reset & !mux_switching
  & receive_link = R_OPEN & pipe_link = P_OPEN & sequencer = SEQ_IDLE
  & !in_packet & nothing_stored()
  & forall line : line_t do !lines[line].busy & lines[line].credit = DEPTH end
==>
begin
end;

rule "link closed with the pipe held in reset"
  !fabric_in_reset & pipe_clock_stopped & receive_link = R_CLOSED
  & forall line : line_t do !lines[line].busy & lines[line].credit = DEPTH end
==>
begin
end;

-- Properties

invariant "credits never exceed the depth"
  forall line : line_t do lines[line].credit <= DEPTH end;

invariant "credits and outstanding entries add up to the depth"
  fabric_in_reset
  | forall line : line_t do
      receive_link = R_OPEN
        ? lines[line].credit + outstanding(line) = DEPTH
        : lines[line].credit = DEPTH
    end;

invariant "a source sends one packet at a time"
  forall line : line_t do
    lines[line].busy & !lines[line].waiting
      -> sources[lines[line].source].sending & sources[lines[line].source].current = line
  end;

invariant "no grant while stopped"
  grant_stop & sequencer != SEQ_STOP
    -> forall line : line_t do !lines[line].busy end;
