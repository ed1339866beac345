const
  BANKS: 8;
  ROW_CYCLE: 3;
  WINDOW: 2;
  HEADS: 1;
  ROUND: 24;

  -- the refresh is forced this many read slots early
  FORCE_MARGIN: 3;

  -- while forced, the pick skips banks not yet refreshed
  FORCED_PICK_SKIPS: true;

type
  bank_t: scalarset(BANKS);
  ctx_t: 0 .. WINDOW - 1;
  head_t: 0 .. HEADS - 1;
  timer_t: 0 .. ROW_CYCLE + 1;
  cycle_t: 0 .. ROUND - 1;
  mode_t: enum { ANY_TRAFFIC, ONE_QUEUE };
  phase_t: enum { COMMAND, CLOCK };
  use_t: enum { NONE, READ, WRITE, REFRESHED, FORCED };

  context_t: record
    busy: boolean;
    bank: bank_t;
  end;

  head_reg_t: record
    valid: boolean;
    bank: bank_t;
  end;

var
  mode: mode_t;
  phase: phase_t;
  cycle: cycle_t;

  -- bank timers
  timer: array[bank_t] of timer_t;
  last_use: array[bank_t] of use_t;
  refreshed: array[bank_t] of boolean;

  -- read for the next read slot
  reserved: boolean;
  reserved_bank: bank_t;
  this_read: boolean;
  this_read_bank: bank_t;
  commanded: boolean;
  refreshing: boolean;

  -- window and head registers
  ctx: array[ctx_t] of context_t;
  older: ctx_t;
  head: array[head_t] of head_reg_t;

function read_slot(): boolean;
begin
  return cycle % 2 = 1;
end;

function slots_left(): 0 .. ROUND;
begin
  return (ROUND - cycle + 1) / 2;
end;

function unrefreshed(): 0 .. BANKS;
var n: 0 .. BANKS;
begin
  n := 0;
  for b: bank_t do
    if !refreshed[b] then
      n := n + 1;
    end;
  end;
  return n;
end;

function forced(): boolean;
begin
  return slots_left() <= unrefreshed() + FORCE_MARGIN;
end;

function is_reserved(b: bank_t): boolean;
begin
  return reserved & reserved_bank = b;
end;

function window_needs(b: bank_t): boolean;
begin
  return exists c: ctx_t do ctx[c].busy & ctx[c].bank = b end;
end;

function head_needs(b: bank_t): boolean;
begin
  return exists h: head_t do head[h].valid & head[h].bank = b end;
end;

function write_bank_ok(b: bank_t): boolean;
begin
  return timer[b] = 0 & !is_reserved(b);
end;

function refresh_bank_ok(b: bank_t): boolean;
begin
  return !refreshed[b] & timer[b] = 0
       & !(this_read & this_read_bank = b) & !is_reserved(b)
       & (forced() | (!window_needs(b) & !head_needs(b)));
end;

-- one queue keeps to a single context
function free_ctx(): boolean;
begin
  if mode = ONE_QUEUE then
    return !ctx[older].busy;
  end;
  return exists c: ctx_t do !ctx[c].busy end;
end;

procedure issue(b: bank_t; use: use_t);
begin
  assert "command to a bank in its row cycle" timer[b] = 0;
  if use = REFRESHED | use = FORCED then
    assert "refresh outside a read slot's cycle" read_slot() & !refreshing;
    refreshing := true;
    timer[b] := ROW_CYCLE + 1;
  else
    assert "two commands in one cycle" !commanded;
    assert "command in the other side's slot" (use = READ) = read_slot();
    commanded := true;
    timer[b] := ROW_CYCLE;
  end;
  last_use[b] := use;
end;

-- the pick of the read for the slot after next
procedure pick(c: ctx_t; go_on: boolean; next_bank: bank_t);
begin
  assert "pick out of step" ctx[c].busy;
  reserved := true;
  reserved_bank := ctx[c].bank;
  if go_on then
    ctx[c].bank := next_bank;
  else
    ctx[c].busy := false;
    undefine ctx[c].bank;
    older := (c + 1) % WINDOW;
    if !ctx[older].busy then
      older := 0;
    end;
  end;
end;

procedure lost_slot();
var b: bank_t;
begin
  if mode = ONE_QUEUE & ctx[older].busy then
    b := ctx[older].bank;
    cover "one queue loses a read slot while the refresh is forced" true;
    assert "one queue lost a read slot to an unforced refresh" last_use[b] != REFRESHED;
    assert "one queue lost a read slot"
      last_use[b] = FORCED | (FORCED_PICK_SKIPS & forced() & !refreshed[b]);
  end;
end;

procedure start(m: mode_t);
begin
  mode := m;
  phase := COMMAND;
  cycle := 0;
  for b: bank_t do
    timer[b] := 0;
    last_use[b] := NONE;
    refreshed[b] := false;
  end;
  reserved := false;
  undefine reserved_bank;
  this_read := false;
  undefine this_read_bank;
  commanded := false;
  refreshing := false;
  for c: ctx_t do
    ctx[c].busy := false;
    undefine ctx[c].bank;
  end;
  older := 0;
  for h: head_t do
    head[h].valid := false;
    undefine head[h].bank;
  end;
end;

startstate "any traffic"
begin
  start(ANY_TRAFFIC);
end;

ruleset b: bank_t do
  startstate "one queue"
  begin
    start(ONE_QUEUE);
    head[0].valid := true;
    head[0].bank := b;
  end;
end;

-- write slot

ruleset b: bank_t do
  rule "write"
    phase = COMMAND & !read_slot() & write_bank_ok(b)
  ==>
  begin
    issue(b, WRITE);
    phase := CLOCK;
  end;
end;

rule "no write"
  phase = COMMAND & !read_slot()
==>
var excluded: 0 .. BANKS;
begin
  excluded := 0;
  for b: bank_t do
    if !write_bank_ok(b) then
      excluded := excluded + 1;
    end;
  end;
  cover "write slot with five banks excluded" excluded = 5;
  assert "write finds no bank" exists b: bank_t do write_bank_ok(b) end;
  phase := CLOCK;
end;

-- read slot with its read, the pick for the slot after next and the refresh

-- until the read is issued, the reserved bank is this cycle's read, and the
-- pick counts it as busy
function can_pick(c: ctx_t): boolean;
var b: bank_t;
begin
  if !ctx[c].busy then
    return false;
  end;
  b := ctx[c].bank;
  return timer[b] <= 2 & !is_reserved(b)
       & !(FORCED_PICK_SKIPS & forced() & !refreshed[b]);
end;

function any_pick(): boolean;
begin
  return exists c: ctx_t do can_pick(c) end;
end;

-- oldest context whose bank is free at the slot after next
function pick_ctx(): ctx_t;
begin
  if can_pick(older) then
    return older;
  end;
  return (older + 1) % WINDOW;
end;

-- refresh rules as they stand once the read is issued and the pick made
function can_refresh(b: bank_t; picking: boolean; go_on: boolean; next_bank: bank_t): boolean;
var needed: boolean;
begin
  if !refreshed[b] & timer[b] = 0 & !is_reserved(b) then
    needed := head_needs(b);
    for k: ctx_t do
      if ctx[k].busy then
        if picking & k = pick_ctx() then
          if ctx[k].bank = b then
            return false;
          end;
          if go_on & next_bank = b then
            needed := true;
          end;
        elsif ctx[k].bank = b then
          needed := true;
        end;
      end;
    end;
    return forced() | !needed;
  end;
  return false;
end;

function no_refresh(picking: boolean; go_on: boolean; next_bank: bank_t): boolean;
begin
  return !exists b: bank_t do can_refresh(b, picking, go_on, next_bank) end;
end;

procedure read_command();
begin
  this_read := reserved;
  if reserved then
    this_read_bank := reserved_bank;
    issue(reserved_bank, READ);
  end;
  reserved := false;
  undefine reserved_bank;
end;

procedure refresh(b: bank_t);
begin
  assert "refresh rules out of step" refresh_bank_ok(b);
  cover "forced refresh" forced();
  cover "refresh while a packet waits in the window"
    !forced() & exists c: ctx_t do ctx[c].busy end;
  if forced() then
    issue(b, FORCED);
  else
    issue(b, REFRESHED);
  end;
  refreshed[b] := true;
end;

function read_phase(): boolean;
begin
  return phase = COMMAND & read_slot();
end;

-- the next packet's first cell never shares the bank of this one's last
function may_end(): boolean;
begin
  return mode = ONE_QUEUE -> head[0].bank != ctx[pick_ctx()].bank;
end;

ruleset nb: bank_t; rb: bank_t do
  rule "read, pick goes on, refresh"
    read_phase() & any_pick() & nb != ctx[pick_ctx()].bank
    & can_refresh(rb, true, true, nb)
  ==>
  var c: ctx_t;
  begin
    c := pick_ctx();
    read_command();
    pick(c, true, nb);
    refresh(rb);
    phase := CLOCK;
  end;
end;

ruleset nb: bank_t do
  rule "read, pick goes on"
    read_phase() & any_pick() & nb != ctx[pick_ctx()].bank
    & no_refresh(true, true, nb)
  ==>
  var c: ctx_t;
  begin
    c := pick_ctx();
    read_command();
    pick(c, true, nb);
    phase := CLOCK;
  end;
end;

ruleset rb: bank_t do
  rule "read, pick ends its packet, refresh"
    read_phase() & any_pick() & may_end() & can_refresh(rb, true, false, rb)
  ==>
  var c: ctx_t;
  begin
    c := pick_ctx();
    read_command();
    pick(c, false, rb);
    refresh(rb);
    phase := CLOCK;
  end;

  rule "read, no pick, refresh"
    read_phase() & !any_pick() & can_refresh(rb, false, false, rb)
  ==>
  begin
    read_command();
    lost_slot();
    refresh(rb);
    phase := CLOCK;
  end;
end;

rule "read, pick ends its packet"
  read_phase() & any_pick() & may_end()
  & no_refresh(true, false, ctx[pick_ctx()].bank)
==>
var c: ctx_t;
begin
  c := pick_ctx();
  read_command();
  pick(c, false, ctx[c].bank);
  phase := CLOCK;
end;

rule "read, no pick"
  read_phase() & !any_pick()
  & !exists b: bank_t do can_refresh(b, false, false, b) end
==>
begin
  read_command();
  lost_slot();
  phase := CLOCK;
end;

-- end of cycle with admission, a new head packet and the clock

procedure admit(h: head_t);
var c: ctx_t;
begin
  if ctx[older].busy then
    c := (older + 1) % WINDOW;
  else
    c := older;
  end;
  ctx[c].busy := true;
  ctx[c].bank := head[h].bank;
  head[h].valid := false;
  undefine head[h].bank;
end;

procedure clock();
begin
  for b: bank_t do
    if timer[b] > 0 then
      timer[b] := timer[b] - 1;
    end;
    if timer[b] = 0 then
      last_use[b] := NONE;
    end;
  end;
  this_read := false;
  undefine this_read_bank;
  commanded := false;
  refreshing := false;
  if cycle = ROUND - 1 then
    assert "bank not refreshed in its round" unrefreshed() = 0;
    for b: bank_t do
      refreshed[b] := false;
    end;
    cycle := 0;
  else
    cycle := cycle + 1;
  end;
  phase := COMMAND;
end;

function must_admit(): boolean;
begin
  return mode = ONE_QUEUE & head[0].valid & free_ctx();
end;

ruleset h: head_t do
  rule "admit"
    phase = CLOCK & mode = ANY_TRAFFIC & head[h].valid & free_ctx()
  ==>
  begin
    admit(h);
    clock();
  end;
end;

ruleset h: head_t; a: head_t; b: bank_t do
  rule "admit, head packet arrives"
    phase = CLOCK & head[h].valid & free_ctx() & (a = h | !head[a].valid)
    & (mode = ONE_QUEUE -> a = 0 & h = 0)
  ==>
  begin
    admit(h);
    head[a].valid := true;
    head[a].bank := b;
    clock();
  end;
end;

rule "clock"
  phase = CLOCK & !must_admit()
==>
begin
  clock();
end;

ruleset a: head_t; b: bank_t do
  rule "clock, head packet arrives"
    phase = CLOCK & mode = ANY_TRAFFIC & !head[a].valid
  ==>
  begin
    head[a].valid := true;
    head[a].bank := b;
    clock();
  end;
end;
