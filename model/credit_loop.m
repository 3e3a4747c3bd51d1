-- M2S credit loop

const
  LD_COUNT: 2;
  HEADER_SHARE: 3;
  LINE_SHARE: 2;
  STAGING_DEPTH: 2;
  OUTPUT_DEPTH: 2;
  CONTROLLER_DEPTH: 2;
  RESPONSE_DEPTH: 2;
  TRANSMIT_DEPTH: 2;

  -- Rule switches, all true in the design. LINK_EVENTS false keeps the
  -- link up after its first rise and holds rst_n high. Every other switch
  -- set false drops one part of the rules, and make model expects the
  -- failure that doc/models.rst lists for it.
  LINK_EVENTS: true;
  COUNT_UNTIL_STAGED: true;
  STAGING_TERM: true;
  RESET_WAITS_FOR_LINK: true;
  QUIET_WAITS_FOR_IDLE: true;

type
  ld_t: 0..LD_COUNT-1;
  count_t: 0..15;
  kind_t: enum { REQ, RWD };

var
  -- link and host
  link_up: boolean;
  host_header: count_t;
  host_data: count_t;
  credit_header_flight: count_t;
  credit_data_flight: count_t;
  inbound: array [ld_t] of array [kind_t] of count_t;
  inbound_bad: count_t;
  transmit_fresh: count_t;
  transmit_old: count_t;

  -- block
  quiet: boolean;
  link_seen_low: boolean;
  outstanding_header: count_t;
  outstanding_data: count_t;
  unpacker: array [ld_t] of array [kind_t] of count_t;
  staged: array [ld_t] of array [kind_t] of count_t;
  queued: array [ld_t] of array [kind_t] of count_t;
  output_fresh: count_t;
  output_old: count_t;
  response_fresh: count_t;
  response_old: count_t;

  -- memory controller
  controller_fresh: count_t;
  controller_old: count_t;

function headers_used(l: ld_t): count_t;
begin
  return staged[l][REQ] + staged[l][RWD] + queued[l][REQ] + queued[l][RWD];
end;

function lines_used(l: ld_t): count_t;
begin
  return staged[l][RWD] + queued[l][RWD];
end;

function staging_used(): count_t;
var total: count_t;
begin
  total := 0;
  for l: ld_t do
    total := total + staged[l][REQ] + staged[l][RWD];
  end;
  return total;
end;

function header_bound(): count_t;
var bound: count_t;
begin
  bound := HEADER_SHARE;
  for l: ld_t do
    if HEADER_SHARE - headers_used(l) < bound then
      bound := HEADER_SHARE - headers_used(l);
    end;
  end;
  if STAGING_TERM & STAGING_DEPTH - staging_used() < bound then
    bound := STAGING_DEPTH - staging_used();
  end;
  return bound;
end;

function line_bound(): count_t;
var bound: count_t;
begin
  bound := LINE_SHARE;
  for l: ld_t do
    if LINE_SHARE - lines_used(l) < bound then
      bound := LINE_SHARE - lines_used(l);
    end;
  end;
  return bound;
end;

-- Credits that the host holds or may still spend, and messages that still
-- have to claim an entry.
function host_side_headers(): count_t;
var total: count_t;
begin
  total := host_header + credit_header_flight + inbound_bad;
  for l: ld_t do
    total := total + inbound[l][REQ] + inbound[l][RWD]
                   + unpacker[l][REQ] + unpacker[l][RWD];
  end;
  return total;
end;

function host_side_lines(): count_t;
var total: count_t;
begin
  total := host_data + credit_data_flight;
  for l: ld_t do
    total := total + inbound[l][RWD] + unpacker[l][RWD];
  end;
  return total;
end;

function block_empty(): boolean;
begin
  for l: ld_t do
    for k: kind_t do
      if unpacker[l][k] + staged[l][k] + queued[l][k] > 0 then
        return false;
      end;
    end;
  end;
  return output_fresh + output_old + response_fresh + response_old = 0;
end;

procedure take_header_credit();
begin
  if outstanding_header > 0 then
    outstanding_header := outstanding_header - 1;
  end;
end;

procedure take_data_credit();
begin
  if outstanding_data > 0 then
    outstanding_data := outstanding_data - 1;
  end;
end;

-- Clear the core after rst_n. Host, link and controller keep their state.
procedure clear_core();
begin
  outstanding_header := 0;
  outstanding_data := 0;
  for l: ld_t do
    for k: kind_t do
      unpacker[l][k] := 0;
      staged[l][k] := 0;
      queued[l][k] := 0;
    end;
  end;
  output_fresh := 0;
  output_old := 0;
  response_fresh := 0;
  response_old := 0;
end;

startstate "reset with link down"
begin
  link_up := false;
  host_header := 0;
  host_data := 0;
  credit_header_flight := 0;
  credit_data_flight := 0;
  for l: ld_t do
    for k: kind_t do
      inbound[l][k] := 0;
    end;
  end;
  inbound_bad := 0;
  transmit_fresh := 0;
  transmit_old := 0;
  quiet := true;
  link_seen_low := true;
  clear_core();
  controller_fresh := 0;
  controller_old := 0;
end;

-- Host

ruleset l: ld_t; k: kind_t do
  rule "host sends"
    link_up & host_header > 0 & (k = REQ | host_data > 0)
  ==>
  begin
    host_header := host_header - 1;
    if k = RWD then
      host_data := host_data - 1;
    end;
    inbound[l][k] := inbound[l][k] + 1;
  end;
end;

rule "host sends header with bad LD-ID"
  link_up & host_header > 0
==>
begin
  host_header := host_header - 1;
  inbound_bad := inbound_bad + 1;
end;

rule "host takes credits"
  link_up & credit_header_flight + credit_data_flight > 0
==>
begin
  host_header := host_header + credit_header_flight;
  host_data := host_data + credit_data_flight;
  credit_header_flight := 0;
  credit_data_flight := 0;
end;

rule "host takes response"
  link_up & transmit_fresh + transmit_old > 0
==>
begin
  assert transmit_old = 0 "old response reached restarted host";
  transmit_fresh := transmit_fresh - 1;
end;

-- Link events

rule "link_up rises"
  !link_up
==>
begin
  link_up := true;
end;

-- A fall kills the host's counters and everything on the wire, which the
-- link layer drops on retraining. The core flushes its responses and turns
-- every request that it has issued into an old one.
rule "link_up falls"
  LINK_EVENTS & link_up
==>
begin
  link_up := false;
  host_header := 0;
  host_data := 0;
  credit_header_flight := 0;
  credit_data_flight := 0;
  for l: ld_t do
    for k: kind_t do
      inbound[l][k] := 0;
    end;
  end;
  inbound_bad := 0;
  transmit_fresh := 0;
  transmit_old := 0;

  quiet := true;
  link_seen_low := true;
  outstanding_header := 0;
  outstanding_data := 0;
  response_fresh := 0;
  response_old := 0;
  output_old := output_old + output_fresh;
  output_fresh := 0;
  controller_old := controller_old + controller_fresh;
  controller_fresh := 0;
end;

rule "rst_n pulse alone"
  LINK_EVENTS
==>
begin
  clear_core();
  quiet := true;
  link_seen_low := !link_up | !RESET_WAITS_FOR_LINK;
end;

-- Core

rule "core leaves quiet state"
  quiet & link_seen_low & link_up & block_empty()
  & (controller_fresh + controller_old = 0 | !QUIET_WAITS_FOR_IDLE)
==>
begin
  quiet := false;
  link_seen_low := false;
end;

rule "credit pool returns credits"
  !quiet
  & (header_bound() > outstanding_header | line_bound() > outstanding_data)
==>
var header_return: count_t; data_return: count_t;
begin
  header_return := 0;
  data_return := 0;
  if header_bound() > outstanding_header then
    header_return := header_bound() - outstanding_header;
  end;
  if line_bound() > outstanding_data then
    data_return := line_bound() - outstanding_data;
  end;
  outstanding_header := outstanding_header + header_return;
  outstanding_data := outstanding_data + data_return;
  credit_header_flight := credit_header_flight + header_return;
  credit_data_flight := credit_data_flight + data_return;
end;

ruleset l: ld_t; k: kind_t do
  rule "unpacker decodes message"
    inbound[l][k] > 0
  ==>
  begin
    inbound[l][k] := inbound[l][k] - 1;
    if !quiet then
      unpacker[l][k] := unpacker[l][k] + 1;
      if !COUNT_UNTIL_STAGED then
        take_header_credit();
        if k = RWD then
          take_data_credit();
        end;
      end;
    end;
  end;
end;

rule "unpacker drops header with bad LD-ID"
  inbound_bad > 0
==>
begin
  inbound_bad := inbound_bad - 1;
  if !quiet then
    take_header_credit();
  end;
end;

ruleset l: ld_t; k: kind_t do
  rule "header enters staging FIFO"
    unpacker[l][k] > 0
  ==>
  begin
    assert staging_used() < STAGING_DEPTH "staging FIFO overflow";
    assert headers_used(l) < HEADER_SHARE "header share overflow";
    assert k = REQ | lines_used(l) < LINE_SHARE "line share overflow";
    unpacker[l][k] := unpacker[l][k] - 1;
    staged[l][k] := staged[l][k] + 1;
    if COUNT_UNTIL_STAGED then
      take_header_credit();
      if k = RWD then
        take_data_credit();
      end;
    end;
  end;

  rule "header bank write"
    staged[l][k] > 0
  ==>
  begin
    staged[l][k] := staged[l][k] - 1;
    queued[l][k] := queued[l][k] + 1;
  end;

  -- A request picked while quiet was taken before the core became quiet.
  rule "pick and macro read"
    queued[l][k] > 0 & output_fresh + output_old < OUTPUT_DEPTH
  ==>
  begin
    queued[l][k] := queued[l][k] - 1;
    if quiet then
      output_old := output_old + 1;
    else
      output_fresh := output_fresh + 1;
    end;
  end;
end;

ruleset old: boolean do
  rule "mc_req_ handshake"
    (old -> output_old > 0) & (!old -> output_fresh > 0)
    & controller_fresh + controller_old < CONTROLLER_DEPTH
  ==>
  begin
    if old then
      output_old := output_old - 1;
      controller_old := controller_old + 1;
    else
      output_fresh := output_fresh - 1;
      controller_fresh := controller_fresh + 1;
    end;
  end;

  rule "controller responds"
    (old -> controller_old > 0) & (!old -> controller_fresh > 0)
    & (quiet | response_fresh + response_old < RESPONSE_DEPTH)
  ==>
  begin
    if old then
      controller_old := controller_old - 1;
    else
      controller_fresh := controller_fresh - 1;
    end;
    if !quiet then
      if old then
        response_old := response_old + 1;
      else
        response_fresh := response_fresh + 1;
      end;
    end;
  end;

  rule "response merger sends"
    !quiet & (old -> response_old > 0) & (!old -> response_fresh > 0)
    & transmit_fresh + transmit_old < TRANSMIT_DEPTH
  ==>
  begin
    if old then
      response_old := response_old - 1;
      transmit_old := transmit_old + 1;
    else
      response_fresh := response_fresh - 1;
      transmit_fresh := transmit_fresh + 1;
    end;
  end;
end;

-- Properties

invariant "header credits granted twice"
  host_side_headers() <= header_bound();

invariant "data credits granted twice"
  host_side_lines() <= line_bound();

liveness "host can send a write"
  link_up & !quiet & host_header > 0 & host_data > 0;
