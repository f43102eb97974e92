const
  LATE_RULE : true;
  POST_CHECK : true;
  CLIENT_LATE_RULE : true;
  GRANT_FLOOR : true;
  CLIENT_REQUEST_MIN : 2;

  SENDS : 2;
  CLIENT_MESSAGES : 2;
  SERVER_BUFFERS : 2;
  CLIENT_BUFFERS : 2;
  CREDIT_TARGET : 2;
  CLIENT_TARGET : 2;
  CHANNEL : 2;

type
  count : 0..2;
  send_id : 0..SENDS-1;
  send_count : 0..SENDS;
  client_work : 0..CLIENT_MESSAGES;
  slot : 0..CHANNEL-1;
  depth : 0..CHANNEL;

  message : record
    data : boolean;
    id : send_id;
    grant : count;
    requested : count;
    response_requested : boolean;
  end;

  channel_state : record
    entry : array [slot] of message;
    length : depth;
  end;

  server_state : record
    credits : count;
    posted : count;
    granted : count;
    requested : count;
    spare : count;
    entered : send_count;
    sent : send_count;
    parked : array [send_id] of send_id;
    parked_count : send_count;
    check : boolean;
    owed : boolean;
  end;

  client_state : record
    credits : count;
    posted : count;
    granted : count;
    spare : count;
    buffers : count;
    work : client_work;
    received : send_count;
  end;

var
  server : server_state;
  client : client_state;
  to_client : channel_state;
  to_server : channel_state;

-- channels

procedure push(var c : channel_state; m : message);
begin
  assert c.length < CHANNEL "channel overflow";
  c.entry[c.length] := m;
  c.length := c.length + 1;
end;

procedure pop(var c : channel_state);
begin
  for i : slot do
    if i + 1 < c.length then
      c.entry[i] := c.entry[i + 1];
    end;
  end;
  c.length := c.length - 1;
  undefine c.entry[c.length];
end;

function grant_of(posted : count; granted : count; requested : count) : count;
begin
  if posted <= granted | requested <= granted then
    return 0;
  end;
  if posted - granted < requested - granted then
    return posted - granted;
  end;
  return requested - granted;
end;

-- server

-- at the last credit the grant is at least 1 while a posted buffer is not
-- yet granted, because a client that requests no more than it holds would
-- otherwise leave g at 0 and the late rule would park the send forever

function server_grant() : count;
var g : count;
begin
  g := grant_of(server.posted, server.granted, server.requested);
  if GRANT_FLOOR & LATE_RULE & g = 0 & server.credits = 1 & server.posted > server.granted then
    g := 1;
  end;
  return g;
end;

-- a send of a response needs a credit; with the late rule the last credit
-- goes only to a message that grants
function send_allowed() : boolean;
begin
  if LATE_RULE then
    return server.credits >= 2 | (server.credits = 1 & server_grant() > 0);
  end;
  return server.credits >= 1;
end;

function header_allowed() : boolean;
var g : count;
begin
  g := server_grant();
  if LATE_RULE & g = 0 then
    return server.credits >= 2 & server.owed;
  end;
  return server.credits >= 1 & (g > 0 | server.owed);
end;

procedure server_transmit(data : boolean; id : send_id);
var m : message;
    g : count;
begin
  g := server_grant();
  assert server.credits > 0 "server sends without a credit";
  assert !(LATE_RULE & server.credits = 1 & g = 0) "last credit spent without a grant";

  undefine m;
  m.data := data;
  if data then
    assert id = server.sent "sends leave out of order";
    m.id := id;
    server.sent := server.sent + 1;
  end;
  m.grant := g;
  m.requested := CREDIT_TARGET;
  m.response_requested := false;
  push(to_client, m);

  server.credits := server.credits - 1;
  server.granted := server.granted + g;
end;

procedure release_head();
begin
  server_transmit(true, server.parked[0]);
  for i : send_id do
    if i + 1 < server.parked_count then
      server.parked[i] := server.parked[i + 1];
    end;
  end;
  server.parked_count := server.parked_count - 1;
  undefine server.parked[server.parked_count];
end;

ruleset n : count do
  rule "host posts buffers"
    n > 0 & n <= server.spare
  ==>
  begin
    server.posted := server.posted + n;
    server.spare := server.spare - n;
    if POST_CHECK then
      server.check := true;
    end;
  end;
end;

rule "send enters the credit unit"
  server.entered < SENDS
==>
begin
  if server.parked_count = 0 & send_allowed() then
    server_transmit(true, server.entered);
  else
    server.parked[server.parked_count] := server.entered;
    server.parked_count := server.parked_count + 1;
  end;
  server.entered := server.entered + 1;
end;

rule "release check"
  server.check
==>
begin
  if server.parked_count > 0 then
    if send_allowed() then
      release_head();
    else
      server.check := false;
    end;
    server.owed := false;
  elsif header_allowed() then
    server_transmit(false, 0);
    server.owed := false;
  else
    server.check := false;
    server.owed := false;
  end;
end;

rule "server receives a header"
  to_server.length > 0
==>
var m : message;
begin
  m := to_server.entry[0];
  pop(to_server);
  assert server.posted > 0 "message arrives with no buffer posted";
  assert server.granted > 0 "message arrives without a granted credit";
  assert server.credits + m.grant <= CLIENT_BUFFERS "server holds more credits than the client posted";

  server.credits := server.credits + m.grant;
  server.posted := server.posted - 1;
  server.granted := server.granted - 1;
  server.requested := m.requested;
  server.spare := server.spare + 1;
  server.owed := m.response_requested;
  server.check := true;
end;

-- client

function client_grant() : count;
begin
  return grant_of(client.posted, client.granted, CREDIT_TARGET);
end;

procedure client_transmit(data : boolean; requested : count; flag : boolean);
var m : message;
    g : count;
begin
  g := client_grant();
  undefine m;
  m.data := data;
  m.grant := g;
  m.requested := requested;
  m.response_requested := flag;
  push(to_server, m);
  client.credits := client.credits - 1;
  client.granted := client.granted + g;
end;

-- a conforming client keeps its last credit for a message that grants, as
-- the server does under the late rule

function client_allowed(g : count) : boolean;
begin
  if CLIENT_LATE_RULE then
    return client.credits >= 2 | (client.credits = 1 & g > 0);
  end;
  return client.credits >= 1;
end;

rule "client reposts a buffer"
  client.spare > 0
==>
begin
  client.posted := client.posted + 1;
  client.spare := client.spare - 1;
end;

ruleset requested : CLIENT_REQUEST_MIN..CLIENT_TARGET; flag : boolean do
  rule "client sends a request"
    client.work > 0 & client_allowed(client_grant())
  ==>
  begin
    client_transmit(true, requested, flag);
    client.work := client.work - 1;
  end;

  rule "client grants credits"
    client.credits > 0 & client_grant() > 0
  ==>
  begin
    client_transmit(false, requested, flag);
  end;
end;

rule "client receives a header"
  to_client.length > 0
==>
var m : message;
begin
  m := to_client.entry[0];
  pop(to_client);
  assert client.posted > 0 "message arrives with no buffer posted at the client";
  assert client.granted > 0 "message arrives at the client without a granted credit";
  if m.data then
    assert m.id = client.received "sends arrive out of order";
    client.received := client.received + 1;
  end;

  client.credits := client.credits + m.grant;
  client.posted := client.posted - 1;
  client.granted := client.granted - 1;
  client.spare := client.spare + 1;
end;

-- start with both sides at one credit and g = 0 at the server; the client
-- offers one or two receive buffers

ruleset buffers : 1..CLIENT_BUFFERS do
  startstate
  begin
    undefine server;
    undefine client;
    undefine to_client;
    undefine to_server;

    server.credits := 1;
    server.posted := 1;
    server.granted := 1;
    server.requested := CLIENT_TARGET;
    server.spare := SERVER_BUFFERS - 1;
    server.entered := 0;
    server.sent := 0;
    server.parked_count := 0;
    server.check := false;
    server.owed := false;

    client.credits := 1;
    client.posted := buffers;
    client.granted := 1;
    client.spare := 0;
    client.buffers := buffers;
    client.work := CLIENT_MESSAGES;
    client.received := 0;

    to_client.length := 0;
    to_server.length := 0;
  end;
end;

-- ownership and counts

function in_flight_grants(c : channel_state) : 0..4;
var sum : 0..4;
begin
  sum := 0;
  for i : slot do
    if i < c.length then
      sum := sum + c.entry[i].grant;
    end;
  end;
  return sum;
end;

invariant "server grants are held exactly once"
  server.granted = client.credits + to_server.length + in_flight_grants(to_client);

invariant "client grants are held exactly once"
  client.granted = server.credits + to_client.length + in_flight_grants(to_server);

invariant "server never grants beyond its posted buffers"
  server.granted <= server.posted;

invariant "client never grants beyond its posted buffers"
  client.granted <= client.posted;

invariant "server buffers conserved"
  server.posted + server.spare = SERVER_BUFFERS;

invariant "client buffers conserved"
  client.posted + client.spare = client.buffers;

invariant "parked sends are the ones not yet sent"
  server.sent + server.parked_count = server.entered;

-- deadlock

-- both sides out of credit with no grant on the way: nothing can ever be sent
invariant "credit deadlock"
  server.credits + client.credits + in_flight_grants(to_client) + in_flight_grants(to_server) > 0
  | server.sent = SENDS & client.work = 0;

liveness "all work completes"
  server.sent = SENDS & client.work = 0 & to_server.length = 0 & to_client.length = 0;
