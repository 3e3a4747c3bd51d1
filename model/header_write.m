-- Two-bank header write

const
  LD_COUNT: 2;
  BANK_SHARE: 2;
  LINE_SHARE: 2;
  STAGING_DEPTH: 4;
  PUSH_WIDTH: 4;

  -- Bank rule. false is the strict per-LD alternation of the design. true
  -- sends a header to its LD's emptier bank, either bank when the two are
  -- equal, and keeps a bank bit per header in an order FIFO.
  EMPTIER_BANK: false;

  HEADER_SHARE: 2 * BANK_SHARE;

type
  ld_t: 0..LD_COUNT-1;
  bank_t: 0..1;
  entry_t: 0..BANK_SHARE-1;
  index_t: 0..HEADER_SHARE-1;
  line_t: 0..LINE_SHARE-1;
  slot_t: 0..STAGING_DEPTH-1;
  staging_count_t: 0..STAGING_DEPTH;
  header_count_t: 0..HEADER_SHARE;
  line_count_t: 0..LINE_SHARE;
  arrival_t: 0..PUSH_WIDTH-1;
  arrival_count_t: 0..PUSH_WIDTH;

  -- index is the header's number within its LD, modulo the share
  header_t: record
    ld: ld_t;
    write: boolean;
    index: index_t;
  end;

  entry_state_t: record
    valid: boolean;
    visible: boolean;
    write: boolean;
    index: index_t;
  end;

var
  -- headers that reach the staging FIFO at the next edge, in slot order
  arrival: array [arrival_t] of header_t;
  arrival_count: arrival_count_t;
  arrival_writes: arrival_count_t;

  -- staging FIFO, slot 0 oldest
  staging: array [slot_t] of header_t;
  staging_count: staging_count_t;

  -- header banks
  bank: array [ld_t] of array [bank_t] of array [entry_t] of entry_state_t;
  write_index: array [ld_t] of index_t;
  read_index: array [ld_t] of index_t;

  -- per-LD write-bit FIFO, entry 0 oldest
  write_bits: array [ld_t] of array [index_t] of boolean;
  write_bit_count: array [ld_t] of header_count_t;

  -- order FIFO and bank pointers of the emptier-bank rule
  order: array [ld_t] of array [index_t] of bank_t;
  order_count: array [ld_t] of header_count_t;
  bank_write_pointer: array [ld_t] of array [bank_t] of entry_t;
  bank_read_pointer: array [ld_t] of array [bank_t] of entry_t;

  -- line buffer, each line tagged with the index of its header
  line_tag: array [ld_t] of array [line_t] of index_t;
  line_write_pointer: array [ld_t] of line_t;
  line_read_pointer: array [ld_t] of line_t;
  lines_used: array [ld_t] of line_count_t;

  -- pick register
  pick_valid: boolean;
  pick_ld: ld_t;
  pick_bank: bank_t;
  pick_entry: entry_t;
  pick_write: boolean;

function next_index(index: index_t): index_t;
begin
  return (index + 1) % HEADER_SHARE;
end;

function bank_occupancy(l: ld_t; b: bank_t): header_count_t;
var total: header_count_t;
begin
  total := 0;
  for e: entry_t do
    if bank[l][b][e].valid then
      total := total + 1;
    end;
  end;
  return total;
end;

function headers_used(l: ld_t): 0..HEADER_SHARE + STAGING_DEPTH;
var total: 0..HEADER_SHARE + STAGING_DEPTH;
begin
  total := bank_occupancy(l, 0) + bank_occupancy(l, 1);
  for s: slot_t do
    if s < staging_count & staging[s].ld = l then
      total := total + 1;
    end;
  end;
  return total;
end;

function header_bound(): staging_count_t;
var bound: staging_count_t;
begin
  bound := STAGING_DEPTH - staging_count;
  for l: ld_t do
    if HEADER_SHARE - headers_used(l) < bound then
      bound := HEADER_SHARE - headers_used(l);
    end;
  end;
  return bound;
end;

function line_bound(): line_count_t;
var bound: line_count_t;
begin
  bound := LINE_SHARE;
  for l: ld_t do
    if LINE_SHARE - lines_used[l] < bound then
      bound := LINE_SHARE - lines_used[l];
    end;
  end;
  return bound;
end;

function emptier_bank(l: ld_t; tie: bank_t): bank_t;
begin
  if bank_occupancy(l, 0) < bank_occupancy(l, 1) then
    return 0;
  elsif bank_occupancy(l, 1) < bank_occupancy(l, 0) then
    return 1;
  else
    return tie;
  end;
end;

-- Bank that the LD's next pick reads
function read_bank(l: ld_t): bank_t;
begin
  if EMPTIER_BANK then
    return order[l][0];
  else
    return read_index[l] % 2;
  end;
end;

function read_entry(l: ld_t): entry_t;
begin
  if EMPTIER_BANK then
    return bank_read_pointer[l][read_bank(l)];
  else
    return read_index[l] / 2;
  end;
end;

function eligible(l: ld_t): boolean;
var b: bank_t; e: entry_t;
begin
  if EMPTIER_BANK & order_count[l] = 0 then
    return false;
  end;
  b := read_bank(l);
  e := read_entry(l);
  return bank[l][b][e].valid & bank[l][b][e].visible;
end;

function drained(): boolean;
begin
  for l: ld_t do
    if headers_used(l) > 0 | lines_used[l] > 0 then
      return false;
    end;
  end;
  return arrival_count = 0 & staging_count = 0 & !pick_valid;
end;

-- Lines not yet picked, which still carry a tag
function tagged_lines(l: ld_t): line_count_t;
begin
  if pick_valid & pick_ld = l & pick_write then
    return lines_used[l] - 1;
  else
    return lines_used[l];
  end;
end;

-- Rotate an LD's lines so that its oldest tagged line is line 0
procedure rotate_lines(l: ld_t);
var moved: array [line_t] of index_t;
begin
  undefine moved;
  for k: line_t do
    if k < tagged_lines(l) then
      moved[k] := line_tag[l][(k + line_read_pointer[l]) % LINE_SHARE];
    end;
  end;
  line_tag[l] := moved;
  line_read_pointer[l] := 0;
  line_write_pointer[l] := tagged_lines(l) % LINE_SHARE;
end;

-- Renumber an LD's headers so that its read index is 0 or 1. Two states
-- that differ only by a whole turn of the LD's entries then become one.
-- Indices move down by two and entries by one, which keeps the alternation.
procedure renumber(l: ld_t);
var first: entry_state_t;
begin
  while read_index[l] >= 2 do
    for b: bank_t do
      first := bank[l][b][0];
      for e: entry_t do
        if e + 1 < BANK_SHARE then
          bank[l][b][e] := bank[l][b][e + 1];
        end;
      end;
      bank[l][b][BANK_SHARE - 1] := first;
      for e: entry_t do
        if bank[l][b][e].valid then
          bank[l][b][e].index := (bank[l][b][e].index + HEADER_SHARE - 2) % HEADER_SHARE;
        end;
      end;
    end;
    if pick_valid & pick_ld = l then
      pick_entry := (pick_entry + BANK_SHARE - 1) % BANK_SHARE;
    end;
    for s: slot_t do
      if s < staging_count & staging[s].ld = l then
        staging[s].index := (staging[s].index + HEADER_SHARE - 2) % HEADER_SHARE;
      end;
    end;
    for k: line_t do
      if k < tagged_lines(l) then
        line_tag[l][k] := (line_tag[l][k] + HEADER_SHARE - 2) % HEADER_SHARE;
      end;
    end;
    write_index[l] := (write_index[l] + HEADER_SHARE - 2) % HEADER_SHARE;
    read_index[l] := read_index[l] - 2;
  end;
end;

procedure clear_pick();
begin
  pick_valid := false;
  undefine pick_ld;
  undefine pick_bank;
  undefine pick_entry;
  undefine pick_write;
end;

procedure write_bank(header: header_t; b: bank_t);
var l: ld_t; e: entry_t;
begin
  l := header.ld;
  if EMPTIER_BANK then
    e := bank_write_pointer[l][b];
    bank_write_pointer[l][b] := (e + 1) % BANK_SHARE;
    assert order_count[l] < HEADER_SHARE "order FIFO overflow";
    order[l][order_count[l]] := b;
    order_count[l] := order_count[l] + 1;
  else
    e := header.index / 2;
  end;
  assert !bank[l][b][e].valid "bank share overflow";
  bank[l][b][e].valid := true;
  bank[l][b][e].visible := false;
  bank[l][b][e].write := header.write;
  bank[l][b][e].index := header.index;
end;

startstate "after reset"
begin
  undefine arrival;
  arrival_count := 0;
  arrival_writes := 0;
  for s: slot_t do
    undefine staging[s];
  end;
  staging_count := 0;
  for l: ld_t do
    for b: bank_t do
      for e: entry_t do
        bank[l][b][e].valid := false;
        bank[l][b][e].visible := false;
        undefine bank[l][b][e].write;
        undefine bank[l][b][e].index;
      end;
    end;
    write_index[l] := 0;
    read_index[l] := 0;
    undefine write_bits[l];
    write_bit_count[l] := 0;
    undefine order[l];
    order_count[l] := 0;
    for b: bank_t do
      if EMPTIER_BANK then
        bank_write_pointer[l][b] := 0;
        bank_read_pointer[l][b] := 0;
      else
        undefine bank_write_pointer[l][b];
        undefine bank_read_pointer[l][b];
      end;
    end;
    undefine line_tag[l];
    line_write_pointer[l] := 0;
    line_read_pointer[l] := 0;
    lines_used[l] := 0;
  end;
  clear_pick();
end;

-- Add a header to the next edge. The credit rule runs with the host at zero
-- loop delay, which allows every arrival pattern that a slower host can
-- produce.
ruleset l: ld_t; write: boolean do
  rule "header arrives"
    arrival_count < PUSH_WIDTH
    & arrival_count < header_bound()
    & (write -> arrival_writes < line_bound())
  ==>
  begin
    arrival[arrival_count].ld := l;
    arrival[arrival_count].write := write;
    arrival_count := arrival_count + 1;
    if write then
      arrival_writes := arrival_writes + 1;
    end;
  end;
end;

-- One core clock edge. choice is the LD that the scheduler picks, or
-- LD_COUNT for none. tie settles equal banks under EMPTIER_BANK.
--
-- The mc_req_ output queue is left out. The scheduler may skip any edge,
-- which covers every stall that a full output queue can cause.
ruleset choice: 0..LD_COUNT; tie: 0..3 do
  rule "clock edge"
    (choice < LD_COUNT -> eligible(choice))
    & (EMPTIER_BANK | tie = 0)
  ==>
  var
    pops: 0..2;
    first_bank: bank_t;
    second_bank: bank_t;
    header: header_t;
    b: bank_t;
    e: entry_t;
    l: ld_t;
  begin
    -- Make last edge's bank writes visible
    for l2: ld_t do
      for b2: bank_t do
        for e2: entry_t do
          if bank[l2][b2][e2].valid then
            bank[l2][b2][e2].visible := true;
          end;
        end;
      end;
    end;

    -- Choose the banks of the two oldest headers
    pops := 0;
    if staging_count > 0 then
      pops := 1;
      if EMPTIER_BANK then
        first_bank := emptier_bank(staging[0].ld, tie % 2);
      else
        first_bank := staging[0].index % 2;
      end;
      if staging_count > 1 then
        if EMPTIER_BANK then
          if staging[1].ld = staging[0].ld then
            second_bank := 1 - first_bank;
          else
            second_bank := emptier_bank(staging[1].ld, tie / 2);
          end;
        else
          second_bank := staging[1].index % 2;
        end;
        if second_bank != first_bank then
          pops := 2;
        end;
      end;
    end;

    -- Write them, before this edge's macro read frees its entry
    assert pops < 2 | second_bank != first_bank "two writes to one bank";
    if pops >= 1 then
      write_bank(staging[0], first_bank);
    end;
    if pops = 2 then
      write_bank(staging[1], second_bank);
    end;

    -- Free the entry and line of the macro read
    if pick_valid then
      bank[pick_ld][pick_bank][pick_entry].valid := false;
      bank[pick_ld][pick_bank][pick_entry].visible := false;
      undefine bank[pick_ld][pick_bank][pick_entry].write;
      undefine bank[pick_ld][pick_bank][pick_entry].index;
      if pick_write then
        lines_used[pick_ld] := lines_used[pick_ld] - 1;
      end;
      clear_pick();
    end;

    -- Pick and check order, write bit and line
    if choice < LD_COUNT then
      l := choice;
      b := read_bank(l);
      e := read_entry(l);
      assert bank[l][b][e].index = read_index[l] "LD order broken";
      assert write_bit_count[l] > 0 "write-bit FIFO empty at pick";
      assert bank[l][b][e].write = write_bits[l][0] "write bit out of step";
      if write_bits[l][0] then
        assert line_tag[l][line_read_pointer[l]] = read_index[l] "line out of step";
        undefine line_tag[l][line_read_pointer[l]];
        line_read_pointer[l] := (line_read_pointer[l] + 1) % LINE_SHARE;
      end;
      pick_valid := true;
      pick_ld := l;
      pick_bank := b;
      pick_entry := e;
      pick_write := write_bits[l][0];

      for i: index_t do
        if i + 1 < write_bit_count[l] then
          write_bits[l][i] := write_bits[l][i + 1];
        end;
      end;
      write_bit_count[l] := write_bit_count[l] - 1;
      undefine write_bits[l][write_bit_count[l]];

      if EMPTIER_BANK then
        bank_read_pointer[l][b] := (e + 1) % BANK_SHARE;
        for i: index_t do
          if i + 1 < order_count[l] then
            order[l][i] := order[l][i + 1];
          end;
        end;
        order_count[l] := order_count[l] - 1;
        undefine order[l][order_count[l]];
      end;
      read_index[l] := next_index(read_index[l]);
    end;

    -- Shift the written headers out of the staging FIFO
    for s: slot_t do
      if s + pops < staging_count then
        staging[s] := staging[s + pops];
      end;
    end;
    for s: slot_t do
      if s >= staging_count - pops then
        undefine staging[s];
      end;
    end;
    staging_count := staging_count - pops;

    -- Push this edge's headers in slot order
    for s: arrival_t do
      if s < arrival_count then
        assert staging_count < STAGING_DEPTH "staging FIFO overflow";
        header := arrival[s];
        header.index := write_index[header.ld];
        write_index[header.ld] := next_index(write_index[header.ld]);
        staging[staging_count] := header;
        staging_count := staging_count + 1;

        l := header.ld;
        assert write_bit_count[l] < HEADER_SHARE "write-bit FIFO overflow";
        write_bits[l][write_bit_count[l]] := header.write;
        write_bit_count[l] := write_bit_count[l] + 1;
        if header.write then
          assert lines_used[l] < LINE_SHARE "line share overflow";
          line_tag[l][line_write_pointer[l]] := header.index;
          line_write_pointer[l] := (line_write_pointer[l] + 1) % LINE_SHARE;
          lines_used[l] := lines_used[l] + 1;
        end;
      end;
    end;
    undefine arrival;
    arrival_count := 0;
    arrival_writes := 0;

    -- Renumber each LD
    if !EMPTIER_BANK then
      for l2: ld_t do
        rotate_lines(l2);
        renumber(l2);
      end;
    end;
  end;
end;

-- Properties

liveness "every queue drains"
  drained();
