const
  REREAD : true;
  BANK_SPACING : true;
  WRITEBACK_STALL : true;
  FORWARD_DEPTH : 2;
  SCHEDULER_STALL : true;

  CONNECTIONS : 2;
  BANKS : 2;
  IDS : 2;
  POSTS : 1;
  CLIENT_CREDITS : 2;
  REQUESTED : 2;
  QUEUE_DEPTH : 4;
  CHECK_PROGRESS : true;

type
  connection : 0..CONNECTIONS-1;
  bank_index : 0..BANKS-1;
  request_id : 0..IDS-1;
  id_count : 0..IDS;
  count : 0..3;
  post_count : 0..POSTS;
  queue_index : 0..QUEUE_DEPTH-1;
  queue_count : 0..QUEUE_DEPTH;
  list_index : 0..IDS-1;

  kind : enum { RELEASE_NEXT, HEADER, POST, SEND };
  outcome_kind : enum { NO_OUTCOME, SEND_OUT, HEADER_OUT, REREAD_OUT };

  operation : record
    kind : kind;
    conn : connection;
    id : request_id;
    link : request_id;
  end;

  entry : record
    credits : count;
    posted : count;
    granted : count;
    parked : boolean;
    inflight : boolean;
    head : request_id;
    tail : request_id;
  end;

  stage : record
    valid : boolean;
    op : operation;
    data : entry;
  end;

  outcome : record
    kind : outcome_kind;
    chain : boolean;
    conn : connection;
    id : request_id;
    grant : count;
    link : request_id;
  end;

  result_stage : record
    valid : boolean;
    conn : connection;
    data : entry;
    link_write : boolean;
    link_owner : request_id;
    link_target : request_id;
    out : outcome;
  end;

  history_stage : record
    valid : boolean;
    conn : connection;
    data : entry;
  end;

  next_stage : record
    full : boolean;
    conn : connection;
    id : request_id;
    link : request_id;
  end;

  input : record
    valid : boolean;
    conn : connection;
    id : request_id;
  end;

  reference : record
    credits : count;
    posted : count;
    granted : count;
    releasing : boolean;
    released : request_id;
    list : array [list_index] of request_id;
    length : id_count;
  end;

  send_state : enum { UNUSED, ACCEPTED, DECIDED, LEFT };

var
  bank : array [connection] of entry;
  link : array [request_id] of request_id;
  c1 : stage;
  c2 : stage;
  c3 : stage;
  result : result_stage;
  history : history_stage;
  lookup1 : outcome;
  lookup2 : outcome;
  queue : array [queue_index] of outcome;
  queued : queue_count;
  next : next_stage;
  reserved : queue_count;

  header_in : input;
  post_in : input;
  send_in : input;
  posts_left : post_count;
  next_id : id_count;
  client : array [connection] of count;

  model : array [connection] of reference;
  sends : array [request_id] of send_state;
  position : array [request_id] of id_count;
  accepted : array [connection] of id_count;
  left : array [connection] of id_count;

function bank_of(c : connection) : bank_index;
begin
  return c % BANKS;
end;

function grant_of(posted : count; granted : count) : count;
begin
  if posted <= granted | REQUESTED <= granted then
    return 0;
  end;
  if posted < REQUESTED then
    return posted - granted;
  end;
  return REQUESTED - granted;
end;

function add(a : count; b : count) : count;
begin
  if a + b > 3 then
    return 3;
  end;
  return a + b;
end;

function take(a : count) : count;
begin
  if a = 0 then
    return 0;
  end;
  return a - 1;
end;

function active(c : connection) : boolean;
begin
  return (c1.valid & c1.op.conn = c) | (c2.valid & c2.op.conn = c)
       | (c3.valid & c3.op.conn = c) | (result.valid & result.conn = c);
end;

-- reference, one operation at a time in acceptance order

procedure model_apply(op : operation; var out : outcome);
var c : connection;
    g : count;
    retry : boolean;
begin
  c := op.conn;
  undefine out;
  out.kind := NO_OUTCOME;
  out.conn := c;
  retry := false;

  switch op.kind
  case HEADER:
    model[c].credits := add(model[c].credits, 1);
    model[c].posted := take(model[c].posted);
    model[c].granted := take(model[c].granted);
  case POST:
    model[c].posted := add(model[c].posted, 1);
  case SEND:
    if model[c].length = 0 & !model[c].releasing & model[c].credits > 0 then
      out.kind := SEND_OUT;
      out.chain := false;
      out.id := op.id;
    else
      model[c].list[model[c].length] := op.id;
      model[c].length := model[c].length + 1;
    end;
  case RELEASE_NEXT:
    assert model[c].releasing & model[c].released = op.id "release-next without its release";
    if op.link = op.id & model[c].length > 0 then
      retry := true;
      out.kind := REREAD_OUT;
      out.chain := true;
      out.id := op.id;
      out.grant := 0;
    else
      assert op.link = op.id | op.link = model[c].list[0] "release-next carries a wrong link";
      model[c].releasing := false;
      undefine model[c].released;
    end;
  end;

  g := grant_of(model[c].posted, model[c].granted);
  if !retry & out.kind = NO_OUTCOME & model[c].credits > 0 then
    if model[c].length > 0 & !model[c].releasing then
      out.kind := SEND_OUT;
      out.chain := true;
      out.id := model[c].list[0];
      model[c].released := model[c].list[0];
      for i : list_index do
        if i + 1 < model[c].length then
          model[c].list[i] := model[c].list[i + 1];
        end;
      end;
      model[c].length := model[c].length - 1;
      undefine model[c].list[model[c].length];
      model[c].releasing := true;
    elsif model[c].length = 0 & !model[c].releasing & op.kind != SEND & g > 0 then
      out.kind := HEADER_OUT;
      out.chain := false;
      out.id := 0;
    end;
  end;
  if out.kind = SEND_OUT | out.kind = HEADER_OUT then
    out.grant := g;
    model[c].credits := model[c].credits - 1;
    model[c].granted := model[c].granted + g;
  end;
end;

procedure compare(c : connection; e : entry);
var m : reference;
begin
  m := model[c];
  assert e.credits = m.credits "credit count differs from the reference";
  assert e.posted = m.posted "posted count differs from the reference";
  assert e.granted = m.granted "granted count differs from the reference";
  assert e.inflight = m.releasing "release flag differs from the reference";
  assert e.parked = (m.length > 0 | m.releasing) "parked flag differs from the reference";
  if e.parked then
    if m.releasing then
      assert e.head = m.released "head differs from the reference";
    else
      assert e.head = m.list[0] "head differs from the reference";
    end;
    if m.length > 0 then
      assert e.tail = m.list[m.length - 1] "tail differs from the reference";
    else
      assert e.tail = m.released "tail differs from the reference";
    end;
  end;
end;

procedure compare_outcome(o : outcome; m : outcome);
begin
  assert o.kind = m.kind "outcome differs from the reference";
  if o.kind != NO_OUTCOME then
    assert o.chain = m.chain "outcome differs from the reference";
    assert o.id = m.id "released send differs from the reference";
    assert o.grant = m.grant "grant differs from the reference";
  end;
end;

-- environment

ruleset c : connection do
  rule "received header offered"
    !header_in.valid & client[c] > 0
  ==>
  begin
    header_in.valid := true;
    header_in.conn := c;
    client[c] := client[c] - 1;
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
  end;
end;

-- one core clock cycle, send_ready as given

ruleset ready : boolean do
  rule "clock"
    ready | SCHEDULER_STALL
  ==>
  var e : entry;
      op : operation;
      c : connection;
      g : count;
      present : boolean;
      direct : boolean;
      reread : boolean;
      start_release : boolean;
      header_only : boolean;
      out : outcome;
      expected : outcome;
      link_write : boolean;
      link_owner : request_id;
      c2_entry : entry;
      busy : array [bank_index] of boolean;
      room : boolean;
      found : boolean;
      picked : operation;
      row : entry;
      head : outcome;
      pop : boolean;
      arriving : outcome;
      read_link : request_id;
  begin
    undefine out;
    out.kind := NO_OUTCOME;
    link_write := false;
    undefine link_owner;
    undefine e;
    undefine op;

    -- c3: update, decide grant, park and release
    if c3.valid then
      op := c3.op;
      c := op.conn;
      e := c3.data;
      direct := false;
      reread := false;

      switch op.kind
      case HEADER:
        e.credits := add(e.credits, 1);
        e.posted := take(e.posted);
        e.granted := take(e.granted);
      case POST:
        e.posted := add(e.posted, 1);
      case SEND:
        if e.parked then
          link_write := true;
          link_owner := e.tail;
          e.tail := op.id;
        elsif e.credits = 0 then
          link_write := true;
          link_owner := op.id;
          e.parked := true;
          e.head := op.id;
          e.tail := op.id;
        else
          direct := true;
        end;
      case RELEASE_NEXT:
        assert e.inflight & e.parked & e.head = op.id "release-next finds no release in flight";
        if op.link != op.id then
          e.head := op.link;
          e.inflight := false;
        elsif e.tail = op.id | !REREAD then
          e.parked := false;
          e.inflight := false;
          undefine e.head;
          undefine e.tail;
        else
          reread := true;
        end;
      end;

      g := grant_of(e.posted, e.granted);
      present := e.credits > 0;
      start_release := e.parked & !e.inflight & present;
      header_only := !e.parked & op.kind != SEND & present & g > 0;

      out.conn := c;
      if start_release then
        out.kind := SEND_OUT;
        out.chain := true;
        out.id := e.head;
        e.inflight := true;
      elsif header_only then
        out.kind := HEADER_OUT;
        out.chain := false;
        out.id := 0;
      elsif direct then
        out.kind := SEND_OUT;
        out.chain := false;
        out.id := op.id;
      elsif reread then
        out.kind := REREAD_OUT;
        out.chain := true;
        out.id := op.id;
      end;
      if start_release | header_only | direct then
        out.grant := g;
        e.credits := e.credits - 1;
        e.granted := e.granted + g;
      elsif reread then
        out.grant := 0;
      end;

      model_apply(op, expected);
      compare(c, e);
      compare_outcome(out, expected);
      if out.kind = SEND_OUT then
        assert sends[out.id] = ACCEPTED "send released twice or before it was accepted";
        sends[out.id] := DECIDED;
      end;
    end;

    -- c2: forward the two results produced since the row was read, newest first
    c2_entry := c2.data;
    if c2.valid then
      if FORWARD_DEPTH >= 2 & history.valid then
        if history.conn = c2.op.conn then
          c2_entry := history.data;
        end;
      end;
      if FORWARD_DEPTH >= 1 & result.valid then
        if result.conn = c2.op.conn then
          c2_entry := result.data;
        end;
      end;
    end;

    -- release queue head
    pop := false;
    if queued > 0 then
      head := queue[0];
      if !(head.chain & next.full) then
        if head.kind = REREAD_OUT then
          pop := true;
        elsif ready then
          pop := true;
          if head.kind = SEND_OUT then
            assert sends[head.id] = DECIDED "send leaves twice or before its release";
            assert position[head.id] = left[head.conn] "sends of one connection leave out of order";
            sends[head.id] := LEFT;
            left[head.conn] := left[head.conn] + 1;
          end;
          client[head.conn] := add(client[head.conn], head.grant);
        end;
      end;
    end;

    -- c0: fixed priority among operations whose bank is free
    for b : bank_index do
      busy[b] := false;
    end;
    if WRITEBACK_STALL & result.valid then
      busy[bank_of(result.conn)] := true;
    end;
    if BANK_SPACING & c1.valid then
      busy[bank_of(c1.op.conn)] := true;
    end;
    room := reserved < QUEUE_DEPTH;

    found := false;
    undefine picked;
    if next.full & !busy[bank_of(next.conn)] then
      picked.kind := RELEASE_NEXT;
      picked.conn := next.conn;
      picked.id := next.id;
      picked.link := next.link;
      found := true;
    end;
    if !found & header_in.valid & room & !busy[bank_of(header_in.conn)] then
      picked.kind := HEADER;
      picked.conn := header_in.conn;
      found := true;
      undefine header_in;
      header_in.valid := false;
    end;
    if !found & post_in.valid & room & !busy[bank_of(post_in.conn)] then
      picked.kind := POST;
      picked.conn := post_in.conn;
      found := true;
      undefine post_in;
      post_in.valid := false;
    end;
    if !found & send_in.valid & room & !busy[bank_of(send_in.conn)] then
      picked.kind := SEND;
      picked.conn := send_in.conn;
      picked.id := send_in.id;
      found := true;
      position[send_in.id] := accepted[send_in.conn];
      accepted[send_in.conn] := accepted[send_in.conn] + 1;
      sends[send_in.id] := ACCEPTED;
      undefine send_in;
      send_in.valid := false;
    end;

    -- the bank is read before this cycle's write-back lands
    undefine row;
    if found then
      row := bank[picked.conn];
    end;

    -- queue places
    if result.valid & result.out.kind = NO_OUTCOME then
      reserved := reserved - 1;
    end;
    if pop & !queue[0].chain then
      reserved := reserved - 1;
    end;
    if found & picked.kind != RELEASE_NEXT then
      reserved := reserved + 1;
    end;

    -- release-next register
    if pop & queue[0].chain then
      next.full := true;
      next.conn := queue[0].conn;
      next.id := queue[0].id;
      next.link := queue[0].link;
    elsif found & picked.kind = RELEASE_NEXT then
      undefine next;
      next.full := false;
    end;

    -- queue shift and push
    arriving := lookup2;
    if pop then
      for i : queue_index do
        if i + 1 < queued then
          queue[i] := queue[i + 1];
        end;
      end;
      queued := queued - 1;
      undefine queue[queued];
    end;
    if arriving.kind != NO_OUTCOME then
      assert queued < QUEUE_DEPTH "release queue overflow";
      queue[queued] := arriving;
      queued := queued + 1;
    end;
    lookup2 := lookup1;

    -- request table: the link read sees only writes of earlier cycles
    lookup1 := result.out;
    if result.valid & result.out.kind != NO_OUTCOME & result.out.kind != HEADER_OUT then
      read_link := link[result.out.id];
      lookup1.link := read_link;
    end;
    if result.valid & result.link_write then
      link[result.link_owner] := result.link_target;
    end;

    -- bank write-back
    if result.valid then
      bank[result.conn] := result.data;
    end;

    undefine history;
    history.valid := result.valid;
    if result.valid then
      history.conn := result.conn;
      history.data := result.data;
    end;

    undefine result;
    result.valid := c3.valid;
    result.link_write := false;
    result.out.kind := NO_OUTCOME;
    if c3.valid then
      result.conn := op.conn;
      result.data := e;
      result.link_write := link_write;
      if link_write then
        result.link_owner := link_owner;
        result.link_target := op.id;
      end;
      result.out := out;
    end;

    c3.valid := c2.valid;
    c3.op := c2.op;
    c3.data := c2_entry;
    c2 := c1;
    undefine c1;
    c1.valid := found;
    if found then
      c1.op := picked;
      c1.data := row;
    end;
  end;
end;

startstate
begin
  for c : connection do
    undefine bank[c];
    bank[c].credits := 0;
    bank[c].posted := CLIENT_CREDITS;
    bank[c].granted := CLIENT_CREDITS;
    bank[c].parked := false;
    bank[c].inflight := false;

    undefine model[c];
    model[c].credits := 0;
    model[c].posted := CLIENT_CREDITS;
    model[c].granted := CLIENT_CREDITS;
    model[c].releasing := false;
    model[c].length := 0;

    client[c] := CLIENT_CREDITS;
    accepted[c] := 0;
    left[c] := 0;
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
  undefine result;
  result.valid := false;
  result.link_write := false;
  result.out.kind := NO_OUTCOME;
  undefine history;
  history.valid := false;
  undefine lookup1;
  lookup1.kind := NO_OUTCOME;
  undefine lookup2;
  lookup2.kind := NO_OUTCOME;
  undefine queue;
  queued := 0;
  undefine next;
  next.full := false;
  reserved := 0;

  undefine header_in;
  header_in.valid := false;
  undefine post_in;
  post_in.valid := false;
  undefine send_in;
  send_in.valid := false;
  posts_left := POSTS;
  next_id := 0;
end;

invariant "idle bank row equals the reference"
  forall c : connection do
    active(c)
    | (bank[c].credits = model[c].credits
       & bank[c].posted = model[c].posted
       & bank[c].granted = model[c].granted
       & bank[c].inflight = model[c].releasing
       & bank[c].parked = (model[c].length > 0 | model[c].releasing))
  end;

invariant "queue places cover the queue"
  queued <= reserved;

liveness "every send leaves and the pipeline drains"
  !CHECK_PROGRESS
  | next_id = IDS
  & forall r : request_id do sends[r] = LEFT end
  & !c1.valid & !c2.valid & !c3.valid & !result.valid
  & lookup1.kind = NO_OUTCOME & lookup2.kind = NO_OUTCOME
  & queued = 0 & !next.full;
