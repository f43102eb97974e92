const
  REREAD : true;
  FULL_STALL : true;
  FORWARD_DEPTH : 3;
  BUFFER_FORWARD : true;

  CONNECTIONS : 3;
  IDS : 2;
  POSTS : 1;
  CHECK_PROGRESS : true;

type
  connection : 0..CONNECTIONS-1;
  bank_index : 0..1;
  request_id : 0..IDS-1;
  id_count : 0..IDS;
  credit_count : 0..IDS;
  post_count : 0..POSTS;
  age : 0..2;
  queue_index : 0..IDS-1;

  kind : enum { RELEASE_NEXT, HEADER, POST, SEND };

  operation : record
    kind : kind;
    conn : connection;
    id : request_id;
    link : request_id;
  end;

  entry : record
    credits : credit_count;
    posted : post_count;
    parked : boolean;
    releasing : boolean;
    head : request_id;
    tail : request_id;
  end;

  stage : record
    valid : boolean;
    op : operation;
    data : entry;
  end;

  result : record
    valid : boolean;
    conn : connection;
    data : entry;
  end;

  link_read : record
    step : 0..3;
    id : request_id;
    link : request_id;
  end;

  input : record
    valid : boolean;
    conn : connection;
    id : request_id;
  end;

  reference : record
    credits : credit_count;
    posted : post_count;
    releasing : boolean;
    released : request_id;
    queue : array [queue_index] of request_id;
    length : id_count;
  end;

  send_state : enum { UNUSED, ACCEPTED, RELEASED };

var
  bank : array [connection] of entry;
  c1 : stage;
  c2 : stage;
  c3 : stage;
  buffer : array [bank_index] of result;
  recent : array [age] of result;
  link : array [request_id] of request_id;
  path : array [connection] of link_read;

  header_in : input;
  post_in : input;
  send_in : input;
  posts_left : post_count;
  next_id : id_count;

  model : array [connection] of reference;
  sends : array [request_id] of send_state;
  position : array [request_id] of id_count;
  accepted : array [connection] of id_count;
  released : array [connection] of id_count;
  offered : array [connection] of id_count;
  granted : array [connection] of id_count;

function bank_of(c : connection) : bank_index;
begin
  return c % 2;
end;

-- reference model, one operation at a time in acceptance order

procedure model_release(c : connection);
begin
  if model[c].credits > 0 & model[c].length > 0 & !model[c].releasing then
    model[c].released := model[c].queue[0];
    for i : queue_index do
      if i + 1 < model[c].length then
        model[c].queue[i] := model[c].queue[i + 1];
      end;
    end;
    model[c].length := model[c].length - 1;
    undefine model[c].queue[model[c].length];
    model[c].credits := model[c].credits - 1;
    model[c].releasing := true;
  end;
end;

procedure model_apply(op : operation);
var c : connection;
begin
  c := op.conn;
  switch op.kind
  case RELEASE_NEXT:
    model[c].releasing := false;
    undefine model[c].released;
  case HEADER:
    model[c].credits := model[c].credits + 1;
  case POST:
    model[c].posted := model[c].posted + 1;
  case SEND:
    if model[c].length = 0 & !model[c].releasing & model[c].credits > 0 then
      model[c].credits := model[c].credits - 1;
    else
      model[c].queue[model[c].length] := op.id;
      model[c].length := model[c].length + 1;
    end;
  end;
  model_release(c);
end;

procedure compare(c : connection; e : entry);
var m : reference;
begin
  m := model[c];
  assert e.credits = m.credits "credit count differs from the reference";
  assert e.posted = m.posted "posted count differs from the reference";
  assert e.releasing = m.releasing "release flag differs from the reference";
  assert e.parked = (m.length > 0 | m.releasing) "parked flag differs from the reference";
  if e.parked then
    if m.releasing then
      assert e.head = m.released "head differs from the reference";
    else
      assert e.head = m.queue[0] "head differs from the reference";
    end;
    if m.length > 0 then
      assert e.tail = m.queue[m.length - 1] "tail differs from the reference";
    else
      assert e.tail = m.released "tail differs from the reference";
    end;
  end;
end;

procedure hand_to_scheduler(c : connection; id : request_id);
begin
  assert sends[id] = ACCEPTED "send released twice or before it was accepted";
  assert position[id] = released[c] "sends of one connection released out of order";
  sends[id] := RELEASED;
  released[c] := released[c] + 1;
end;

-- environment

-- a connection's grants run at most one ahead of its sends, so credit can
-- arrive before a send and is never short at the end

ruleset c : connection do
  rule "received header offered"
    !header_in.valid & granted[c] <= offered[c] & granted[c] < IDS
  ==>
  begin
    header_in.valid := true;
    header_in.conn := c;
    granted[c] := granted[c] + 1;
  end;

  rule "post offered"
    !post_in.valid & posts_left > 0
  ==>
  begin
    post_in.valid := true;
    post_in.conn := c;
    posts_left := posts_left - 1;
  end;

  rule "send offered"
    !send_in.valid & next_id < IDS
  ==>
  begin
    send_in.valid := true;
    send_in.conn := c;
    send_in.id := next_id;
    next_id := next_id + 1;
    offered[c] := offered[c] + 1;
  end;
end;

-- one core clock cycle

rule "clock"
  true
==>
var e : entry;
    op : operation;
    selected : operation;
    found : boolean;
    read : array [bank_index] of boolean;
    produced : result;
    release : boolean;
    release_id : request_id;
    append : boolean;
    append_at : request_id;
    append_id : request_id;
    reread : boolean;
    c : connection;
begin
  undefine produced;
  produced.valid := false;
  release := false;
  append := false;
  reread := false;
  undefine release_id;
  undefine append_at;
  undefine append_id;

  -- c3: forward newest first, update, release
  if c3.valid then
    op := c3.op;
    c := op.conn;
    e := c3.data;
    found := false;
    for a : age do
      if !found & a < FORWARD_DEPTH & recent[a].valid then
        if recent[a].conn = c then
          e := recent[a].data;
          found := true;
        end;
      end;
    end;
    if !found & BUFFER_FORWARD & buffer[bank_of(c)].valid then
      if buffer[bank_of(c)].conn = c then
        e := buffer[bank_of(c)].data;
      end;
    end;

    switch op.kind
    case RELEASE_NEXT:
      assert e.releasing & e.parked & e.head = op.id "release-next without its release";
      if op.link = op.id & e.tail != op.id & REREAD then
        reread := true;
      else
        if op.link = op.id then
          e.parked := false;
          undefine e.head;
          undefine e.tail;
        else
          e.head := op.link;
        end;
        e.releasing := false;
        model_apply(op);
      end;
    case HEADER:
      e.credits := e.credits + 1;
      model_apply(op);
    case POST:
      e.posted := e.posted + 1;
      model_apply(op);
    case SEND:
      if !e.parked & e.credits > 0 then
        e.credits := e.credits - 1;
        hand_to_scheduler(c, op.id);
      elsif e.parked then
        append := true;
        append_at := e.tail;
        append_id := op.id;
        e.tail := op.id;
      else
        e.parked := true;
        e.head := op.id;
        e.tail := op.id;
      end;
      model_apply(op);
    end;

    if !reread & e.parked & !e.releasing & e.credits > 0 then
      e.credits := e.credits - 1;
      e.releasing := true;
      release := true;
      release_id := e.head;
      hand_to_scheduler(c, e.head);
    end;

    if !reread then
      compare(c, e);
    end;

    produced.valid := true;
    produced.conn := c;
    produced.data := e;
  end;

  -- c0: fixed priority, no read of a bank whose write-back buffer is full
  found := false;
  undefine selected;
  for k : connection do
    if !found & path[k].step = 3 & !(FULL_STALL & buffer[bank_of(k)].valid) then
      selected.kind := RELEASE_NEXT;
      selected.conn := k;
      selected.id := path[k].id;
      selected.link := path[k].link;
      found := true;
      path[k].step := 0;
      undefine path[k].id;
      undefine path[k].link;
    end;
  end;
  if !found & header_in.valid & !(FULL_STALL & buffer[bank_of(header_in.conn)].valid) then
    selected.kind := HEADER;
    selected.conn := header_in.conn;
    found := true;
    undefine header_in;
    header_in.valid := false;
  end;
  if !found & post_in.valid & !(FULL_STALL & buffer[bank_of(post_in.conn)].valid) then
    selected.kind := POST;
    selected.conn := post_in.conn;
    found := true;
    undefine post_in;
    post_in.valid := false;
  end;
  if !found & send_in.valid & !(FULL_STALL & buffer[bank_of(send_in.conn)].valid) then
    selected.kind := SEND;
    selected.conn := send_in.conn;
    selected.id := send_in.id;
    found := true;
    position[send_in.id] := accepted[send_in.conn];
    accepted[send_in.conn] := accepted[send_in.conn] + 1;
    sends[send_in.id] := ACCEPTED;
    undefine send_in;
    send_in.valid := false;
  end;

  for b : bank_index do
    read[b] := false;
  end;
  if found then
    read[bank_of(selected.conn)] := true;
  end;

  -- request table: reads see the value before this edge's write
  for k : connection do
    if path[k].step = 2 then
      path[k].step := 3;
    elsif path[k].step = 1 then
      path[k].link := link[path[k].id];
      path[k].step := 2;
    end;
  end;
  if append then
    link[append_at] := append_id;
  end;
  if release | reread then
    assert path[c].step = 0 "second release in flight on one connection";
    path[c].step := 1;
    if release then
      path[c].id := release_id;
    else
      path[c].id := op.id;
    end;
  end;

  -- write-back buffers retire when their bank is not read
  for b : bank_index do
    if buffer[b].valid & !read[b] then
      bank[buffer[b].conn] := buffer[b].data;
      undefine buffer[b];
      buffer[b].valid := false;
    end;
  end;

  -- a result that meets a full buffer overwrites it, as the hardware would
  if produced.valid then
    buffer[bank_of(produced.conn)] := produced;
  end;

  recent[2] := recent[1];
  recent[1] := recent[0];
  recent[0] := produced;

  c3 := c2;
  c2 := c1;
  if found then
    c1.valid := true;
    c1.op := selected;
    c1.data := bank[selected.conn];
  else
    undefine c1;
    c1.valid := false;
  end;
end;

startstate
begin
  for c : connection do
    undefine bank[c];
    bank[c].credits := 0;
    bank[c].posted := 0;
    bank[c].parked := false;
    bank[c].releasing := false;

    undefine model[c];
    model[c].credits := 0;
    model[c].posted := 0;
    model[c].releasing := false;
    model[c].length := 0;

    undefine path[c];
    path[c].step := 0;
    accepted[c] := 0;
    released[c] := 0;
    offered[c] := 0;
    granted[c] := 0;
  end;

  -- a send's link points at itself, meaning none, from allocation on
  for r : request_id do
    link[r] := r;
    sends[r] := UNUSED;
    undefine position[r];
  end;

  undefine c1;
  c1.valid := false;
  undefine c2;
  c2.valid := false;
  undefine c3;
  c3.valid := false;
  for b : bank_index do
    undefine buffer[b];
    buffer[b].valid := false;
  end;
  for a : age do
    undefine recent[a];
    recent[a].valid := false;
  end;

  undefine header_in;
  header_in.valid := false;
  undefine post_in;
  post_in.valid := false;
  undefine send_in;
  send_in.valid := false;
  posts_left := POSTS;
  next_id := 0;
end;

liveness "every send is released and the pipeline drains"
  !CHECK_PROGRESS
  | next_id = IDS
  & forall r : request_id do sends[r] = RELEASED end
  & !c1.valid & !c2.valid & !c3.valid
  & forall c : connection do path[c].step = 0 end;
