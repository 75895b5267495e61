-- =============================================================================
-- release_messages.m : release, snoop and ack protocol at message level
-- =============================================================================

-- -----------------------------------------------------------------------------
-- Sizes
-- -----------------------------------------------------------------------------

const
  NUM_CLIENTS : 1;
  NUM_SLICES  : 2;
  OWT_SIZE    : 2;
  WCB_SIZE    : 2;
  CHAN_DEPTH  : 2;
  FILL_DEPTH  : 2;
  MAX_VER     : 2;
  LOAD_SLICE  : 0;                       -- loads, evictions and snoops use this slice only

-- -----------------------------------------------------------------------------
-- Types
-- -----------------------------------------------------------------------------

type
  Client    : scalarset(NUM_CLIENTS);
  Slice     : 0 .. NUM_SLICES - 1;       -- one sector per slice
  OwtIndex  : scalarset(OWT_SIZE);
  WcbIndex  : 0 .. WCB_SIZE - 1;
  WriteTag  : 0 .. WCB_SIZE;             -- WCB_SIZE names a bank write
  Version   : 0 .. MAX_VER;
  ChanCount : 0 .. CHAN_DEPTH;
  FillCount : 0 .. FILL_DEPTH;

  BankState : enum { B_INV, B_CLEAN, B_DIRTY };
  WcbState  : enum { W_FREE, W_OPEN, W_CLOSED };
  MissState : enum { M_NONE, M_PARK, M_READY, M_SENT };
  MsgType   : enum { MSG_READ, MSG_WRITE, MSG_MARKER };
  FillType  : enum { F_DATA, F_INV };
  RelState  : enum { R_IDLE, R_ISSUED, R_STARTED };
  SnoopState: enum { S_NONE, S_INV_WAIT, S_INV_DROP };
  FabWrite  : enum { FW_NONE, FW_PEND };
  FabRead   : enum { FR_NONE, FR_PEND };
  Power     : enum { P_ON, P_STOP, P_OFF };

  Source : record                        -- a client's release or the forced drain
    drain  : boolean;
    client : Client;
  end;

  WcbEntry : record
    state   : WcbState;
    version : Version;
    base    : Version;                   -- ghost: sector version before the entry
    age     : WcbIndex;                  -- 0 is the oldest live entry
  end;

  MissEntry : record
    state     : MissState;
    min_ver   : Version;
    park_tag  : WcbIndex;
    no_install: boolean;
    stale_data: boolean;                 -- ghost: read may predate an invalidation
  end;

  ChanMsg : record
    kind    : MsgType;
    tag     : WriteTag;
    version : Version;
    base    : Version;
    poison  : boolean;
    source  : Source;
  end;

  FillMsg : record
    kind    : FillType;
    version : Version;
    failed  : boolean;
  end;

  SliceState : record
    bank      : BankState;
    bank_ver  : Version;
    bank_old  : boolean;                 -- ghost: clean copy older than a snoop
    wcb       : array [WcbIndex] of WcbEntry;
    miss      : MissEntry;
    chan      : array [0 .. CHAN_DEPTH - 1] of ChanMsg;
    chan_len  : ChanCount;
    drains    : array [0 .. NUM_CLIENTS] of Source;
    drain_len : 0 .. NUM_CLIENTS + 1;
    fills     : array [0 .. FILL_DEPTH - 1] of FillMsg;
    fill_len  : FillCount;
    bank_acks : 0 .. CHAN_DEPTH + OWT_SIZE;
  end;

  OwtEntry : record
    valid   : boolean;
    issued  : boolean;
    orphan  : boolean;
    slice   : Slice;
    tag     : WriteTag;
    version : Version;
    base    : Version;
    poison  : boolean;
    flag    : array [Client] of boolean;
    dflag   : boolean;
  end;

  ReadEntry : record
    valid  : boolean;
    issued : boolean;
    stale  : boolean;
    slice  : Slice;
  end;

  SnoopReg : record
    state : SnoopState;
    line  : Slice;
  end;

  FabWriteEntry : record
    state   : FabWrite;
    sector  : Slice;
    version : Version;
    base    : Version;
    poison  : boolean;
  end;

  FabReadEntry : record
    state   : FabRead;
    sector  : Slice;
  end;

  MemSector : record
    version : Version;
    poison  : boolean;
  end;

-- -----------------------------------------------------------------------------
-- State
-- -----------------------------------------------------------------------------

var
  slices       : array [Slice] of SliceState;

  owt          : array [OwtIndex] of OwtEntry;
  read_table   : ReadEntry;
  markers      : array [Client] of array [Slice] of boolean;
  started      : array [Client] of boolean;
  dmarkers     : array [Slice] of boolean;
  dstarted     : boolean;
  error_now    : array [Client] of boolean;
  error_next   : array [Client] of boolean;
  config_wt    : boolean;
  force_wt     : boolean;
  drain_again  : boolean;
  drain_done   : boolean;
  snoop        : SnoopReg;
  power        : Power;

  fab_write    : array [OwtIndex] of FabWriteEntry;
  fab_read     : FabReadEntry;
  fab_snoop    : boolean;
  memory       : array [Slice] of MemSector;

  release      : array [Client] of RelState;
  required     : array [Client] of array [Slice] of Version;
  drequired    : array [Slice] of Version;
  must_error   : array [Client] of boolean;
  last_ver     : array [Slice] of Version;
  lost_ver     : array [Slice] of Version;
  top_writes   : array [Slice] of 0 .. OWT_SIZE;
  env_stopped  : boolean;               -- clients and fabric start nothing new
  events_left  : 0 .. 1;                -- one reset, parity error or mode switch per trace

-- -----------------------------------------------------------------------------
-- Helpers
-- -----------------------------------------------------------------------------

function mode_wt() : boolean;
begin
  return config_wt | force_wt;
end;

function slices_on() : boolean;
begin
  return power != P_OFF;
end;

function traffic_open() : boolean;
begin
  return power = P_ON;
end;

-- the other slice takes one full write-back store, so it only drains its bank
function store_limit(s : Slice) : Version;
begin
  if s = LOAD_SLICE then return MAX_VER; else return 1; endif;
end;

function max_ver(a : Version; b : Version) : Version;
begin
  if a > b then return a; else return b; endif;
end;

-- data of version have covers version need unless a reset lost the latter
function satisfied_by(have : Version; s : Slice; need : Version) : boolean;
begin
  return have >= need | need <= lost_ver[s];
end;

function satisfied(s : Slice; v : Version) : boolean;
begin
  return satisfied_by(memory[s].version, s, v);
end;

function live_entries(s : Slice) : 0 .. WCB_SIZE;
var n : 0 .. WCB_SIZE;
begin
  n := 0;
  for i : WcbIndex do
    if slices[s].wcb[i].state != W_FREE then n := n + 1; endif;
  endfor;
  return n;
end;

function open_entry(s : Slice) : boolean;
begin
  return exists i : WcbIndex do slices[s].wcb[i].state = W_OPEN endexists;
end;

function free_entry(s : Slice) : boolean;
begin
  return exists i : WcbIndex do slices[s].wcb[i].state = W_FREE endexists;
end;

function owt_match(s : Slice) : boolean;
begin
  return exists i : OwtIndex do owt[i].valid & owt[i].slice = s endexists;
end;

function owt_free() : boolean;
begin
  return exists i : OwtIndex do !owt[i].valid endexists;
end;

function owt_empty() : boolean;
begin
  return forall i : OwtIndex do !owt[i].valid endforall;
end;

function flagged(c : Client) : boolean;
begin
  return exists i : OwtIndex do owt[i].valid & owt[i].flag[c] endexists;
end;

function dflagged() : boolean;
begin
  return exists i : OwtIndex do owt[i].valid & owt[i].dflag endexists;
end;

function quiescent() : boolean;
begin
  return owt_empty() & !read_table.valid & snoop.state = S_NONE & !dstarted
       & (forall c : Client do release[c] = R_IDLE endforall)
       & (forall s : Slice do
            slices[s].chan_len = 0 & slices[s].drain_len = 0
            & slices[s].fill_len = 0 & slices[s].miss.state = M_NONE
          endforall);
end;

function slice_idle(s : Slice) : boolean;
begin
  return slices[s].chan_len = 0 & slices[s].drain_len = 0
       & slices[s].fill_len = 0 & live_entries(s) = 0
       & slices[s].miss.state = M_NONE & slices[s].bank_acks = 0;
end;

-- a store needs a new buffer entry unless it merges or stays in the bank
function store_allocates(s : Slice; wt : boolean; full : boolean) : boolean;
begin
  if open_entry(s) then return false; endif;
  if slices[s].bank = B_DIRTY then return false; endif;
  return wt | !full;
end;

procedure clear_miss(var m : MissEntry);
begin
  m.state := M_NONE;
  undefine m.min_ver;
  undefine m.park_tag;
  undefine m.no_install;
  undefine m.stale_data;
end;

procedure clear_wcb(var w : WcbEntry);
begin
  w.state := W_FREE;
  undefine w.version;
  undefine w.base;
  undefine w.age;
end;

procedure reset_slice(s : Slice);
begin
  slices[s].bank := B_INV;
  undefine slices[s].bank_ver;
  slices[s].bank_old := false;
  for i : WcbIndex do clear_wcb(slices[s].wcb[i]); endfor;
  clear_miss(slices[s].miss);
  undefine slices[s].chan;
  slices[s].chan_len := 0;
  undefine slices[s].drains;
  slices[s].drain_len := 0;
  undefine slices[s].fills;
  slices[s].fill_len := 0;
  slices[s].bank_acks := 0;
end;

procedure clear_owt(i : OwtIndex);
begin
  owt[i].valid := false;
  owt[i].issued := false;
  owt[i].orphan := false;
  undefine owt[i].slice;
  undefine owt[i].tag;
  undefine owt[i].version;
  undefine owt[i].base;
  undefine owt[i].poison;
  for c : Client do owt[i].flag[c] := false; endfor;
  owt[i].dflag := false;
end;

procedure clear_read();
begin
  read_table.valid := false;
  read_table.issued := false;
  read_table.stale := false;
  undefine read_table.slice;
end;

procedure clear_snoop();
begin
  snoop.state := S_NONE;
  undefine snoop.line;
end;

procedure chan_push(s : Slice; kind : MsgType; tag : WriteTag; v : Version; b : Version; p : boolean);
begin
  assert slices[s].chan_len < CHAN_DEPTH "memory channel overflow";
  slices[s].chan[slices[s].chan_len].kind := kind;
  if kind = MSG_MARKER then
    slices[s].chan[slices[s].chan_len].source := slices[s].drains[0];
  elsif kind = MSG_WRITE then
    slices[s].chan[slices[s].chan_len].tag := tag;
    slices[s].chan[slices[s].chan_len].version := v;
    slices[s].chan[slices[s].chan_len].base := b;
    slices[s].chan[slices[s].chan_len].poison := p;
  endif;
  slices[s].chan_len := slices[s].chan_len + 1;
end;

procedure chan_pop(s : Slice);
begin
  for k := 0 to CHAN_DEPTH - 2 do
    slices[s].chan[k] := slices[s].chan[k + 1];
  endfor;
  undefine slices[s].chan[CHAN_DEPTH - 1];
  slices[s].chan_len := slices[s].chan_len - 1;
end;

procedure fill_push(s : Slice; kind : FillType; v : Version; e : boolean);
begin
  assert slices_on() "fill sent to a slice that is off";
  assert slices[s].fill_len < FILL_DEPTH "fill queue overflow";
  slices[s].fills[slices[s].fill_len].kind := kind;
  if kind = F_DATA then
    slices[s].fills[slices[s].fill_len].failed := e;
    if !e then
      slices[s].fills[slices[s].fill_len].version := v;
    endif;
  endif;
  slices[s].fill_len := slices[s].fill_len + 1;
end;

procedure fill_pop(s : Slice);
begin
  for k := 0 to FILL_DEPTH - 2 do
    slices[s].fills[k] := slices[s].fills[k + 1];
  endfor;
  undefine slices[s].fills[FILL_DEPTH - 1];
  slices[s].fill_len := slices[s].fill_len - 1;
end;

-- slices that are off hold no data and would lose the drain pulse
procedure request_drain();
begin
  if !slices_on() then
    return;
  elsif dstarted then
    drain_again := true;
  else
    dstarted := true;
    drain_done := false;
    for s : Slice do
      slices[s].drains[slices[s].drain_len].drain := true;
      slices[s].drain_len := slices[s].drain_len + 1;
      drequired[s] := last_ver[s];
    endfor;
  endif;
end;

-- slice receives a write acknowledge
procedure slice_ack(s : Slice; tag : WriteTag);
begin
  assert slices_on() "ack sent to a slice that is off";
  if tag = WCB_SIZE then
    assert slices[s].bank_acks > 0 "bank write ack not expected";
    slices[s].bank_acks := slices[s].bank_acks - 1;
  else
    assert slices[s].wcb[tag].state = W_CLOSED "buffer ack not expected";
    for j : WcbIndex do
      if slices[s].wcb[j].state != W_FREE & slices[s].wcb[j].age > slices[s].wcb[tag].age then
        slices[s].wcb[j].age := slices[s].wcb[j].age - 1;
      endif;
    endfor;
    clear_wcb(slices[s].wcb[tag]);
    if slices[s].miss.state = M_PARK & slices[s].miss.park_tag = tag then
      slices[s].miss.state := M_READY;
      undefine slices[s].miss.park_tag;
    endif;
  endif;
end;

-- A failed write of a slice whose marker is already in, and that the marker
-- did not flag, holds only stores made after that release, so it goes to the
-- client's next release. Every other failed write goes to the current one.
procedure record_error(i : OwtIndex);
begin
  for c : Client do
    if markers[c][owt[i].slice] & !owt[i].flag[c] then
      error_next[c] := true;
    else
      error_now[c] := true;
    endif;
  endfor;
end;

-- top answers a snoop with no copy
procedure answer_no_copy(s : Slice; inval : boolean);
begin
  if inval & slices_on() then
    assert !(slices[s].bank = B_CLEAN & slices[s].bank_old) "clean copy survives an invalidating snoop";
    assert !(slices[s].miss.state = M_SENT & slices[s].miss.stale_data & !slices[s].miss.no_install)
           "pending fill would install data older than an invalidating snoop";
  endif;
  slices[s].bank_old := false;
  if slices[s].miss.state = M_SENT then
    slices[s].miss.stale_data := false;
  endif;
  fab_snoop := false;
  clear_snoop();
end;

-- -----------------------------------------------------------------------------
-- Start
-- -----------------------------------------------------------------------------

startstate
begin
  for s : Slice do
    reset_slice(s);
    memory[s].version := 0;
    memory[s].poison := false;
    last_ver[s] := 0;
    lost_ver[s] := 0;
    top_writes[s] := 0;
  endfor;
  for i : OwtIndex do
    clear_owt(i);
    fab_write[i].state := FW_NONE;
    undefine fab_write[i].sector;
    undefine fab_write[i].version;
    undefine fab_write[i].base;
    undefine fab_write[i].poison;
  endfor;
  clear_read();
  for c : Client do
    started[c] := false;
    for s : Slice do
      markers[c][s] := false;
      required[c][s] := 0;
    endfor;
  endfor;
  dstarted := false;
  for s : Slice do
    dmarkers[s] := false;
    drequired[s] := 0;
  endfor;
  for c : Client do
    error_now[c] := false;
    error_next[c] := false;
    release[c] := R_IDLE;
    must_error[c] := false;
  endfor;
  config_wt := false;
  force_wt := false;
  drain_again := false;
  drain_done := true;
  clear_snoop();
  power := P_ON;
  fab_read.state := FR_NONE;
  undefine fab_read.sector;
  fab_snoop := false;
  events_left := 1;
  env_stopped := false;
end;

-- -----------------------------------------------------------------------------
-- Clients
-- -----------------------------------------------------------------------------

ruleset s : Slice; page_wt : boolean; full : boolean do
  rule "store"
    !env_stopped & traffic_open() & last_ver[s] < store_limit(s)
    & (s = LOAD_SLICE | (!page_wt & full & !mode_wt()))
    & slices[s].miss.state = M_NONE
    & (!store_allocates(s, page_wt | mode_wt(), full) | free_entry(s))
  ==>
  var v : Version;
      wt : boolean;
  begin
    v := last_ver[s] + 1;
    last_ver[s] := v;
    wt := page_wt | mode_wt();

    if open_entry(s) then
      for i : WcbIndex do
        if slices[s].wcb[i].state = W_OPEN then slices[s].wcb[i].version := v; endif;
      endfor;
      if slices[s].bank != B_INV then slices[s].bank_ver := v; endif;
    elsif slices[s].bank = B_DIRTY then
      slices[s].bank_ver := v;
    elsif !wt & full then
      slices[s].bank := B_DIRTY;
      slices[s].bank_ver := v;
      slices[s].bank_old := false;
    else
      if slices[s].bank = B_CLEAN then slices[s].bank_ver := v; endif;
      for i : WcbIndex do
        if slices[s].wcb[i].state = W_FREE & !open_entry(s) then
          slices[s].wcb[i].state := W_OPEN;
          slices[s].wcb[i].version := v;
          slices[s].wcb[i].base := v - 1;
          slices[s].wcb[i].age := live_entries(s) - 1;
        endif;
      endfor;
    endif;
  end;
endruleset;

ruleset s : Slice do
  rule "load"
    !env_stopped & s = LOAD_SLICE & traffic_open() & slices[s].miss.state = M_NONE
    & (slices[s].bank != B_INV | live_entries(s) > 0 | slices[s].chan_len < CHAN_DEPTH)
  ==>
  var youngest : WcbIndex;
  begin
    if slices[s].bank != B_INV then
      assert satisfied_by(slices[s].bank_ver, s, last_ver[s]) "load hit returns stale data";
    elsif live_entries(s) > 0 then
      for i : WcbIndex do
        if slices[s].wcb[i].state != W_FREE & slices[s].wcb[i].age = live_entries(s) - 1 then
          youngest := i;
        endif;
      endfor;
      slices[s].miss.state := M_PARK;
      slices[s].miss.min_ver := last_ver[s];
      slices[s].miss.park_tag := youngest;
      slices[s].miss.no_install := false;
      slices[s].miss.stale_data := false;
    else
      chan_push(s, MSG_READ, 0, 0, 0, false);
      slices[s].miss.state := M_SENT;
      slices[s].miss.min_ver := last_ver[s];
      slices[s].miss.no_install := false;
      slices[s].miss.stale_data := false;
    endif;
  end;
endruleset;

ruleset c : Client do
  rule "release issue"
    !env_stopped & traffic_open() & release[c] = R_IDLE
  ==>
  begin
    release[c] := R_ISSUED;
    for s : Slice do
      slices[s].drains[slices[s].drain_len].drain := false;
      slices[s].drains[slices[s].drain_len].client := c;
      slices[s].drain_len := slices[s].drain_len + 1;
      required[c][s] := last_ver[s];
    endfor;
  end;

  rule "release start"
    release[c] = R_ISSUED
  ==>
  begin
    release[c] := R_STARTED;
    started[c] := true;
  end;
endruleset;

-- -----------------------------------------------------------------------------
-- Slices
-- -----------------------------------------------------------------------------

ruleset s : Slice do
  rule "miss read to channel"
    slices_on() & slices[s].miss.state = M_READY & slices[s].chan_len < CHAN_DEPTH
  ==>
  begin
    chan_push(s, MSG_READ, 0, 0, 0, false);
    slices[s].miss.state := M_SENT;
  end;

  -- clean sectors leave through snoop invalidations, so only dirty victims are modelled
  rule "evict"
    !env_stopped & s = LOAD_SLICE & slices_on() & slices[s].bank = B_DIRTY
    & slices[s].miss.state = M_NONE & slices[s].chan_len < CHAN_DEPTH
  ==>
  begin
    chan_push(s, MSG_WRITE, WCB_SIZE, slices[s].bank_ver, 0, false);
    slices[s].bank_acks := slices[s].bank_acks + 1;
    slices[s].bank := B_INV;
    undefine slices[s].bank_ver;
    slices[s].bank_old := false;
  end;

  rule "drain step"
    slices_on() & slices[s].drain_len > 0 & slices[s].chan_len < CHAN_DEPTH
  ==>
  begin
    if open_entry(s) then
      for i : WcbIndex do
        if slices[s].wcb[i].state = W_OPEN then
          slices[s].wcb[i].state := W_CLOSED;
          chan_push(s, MSG_WRITE, i, slices[s].wcb[i].version, slices[s].wcb[i].base, false);
        endif;
      endfor;
    elsif slices[s].bank = B_DIRTY then
      chan_push(s, MSG_WRITE, WCB_SIZE, slices[s].bank_ver, 0, false);
      slices[s].bank_acks := slices[s].bank_acks + 1;
      slices[s].bank := B_CLEAN;
    else
      chan_push(s, MSG_MARKER, 0, 0, 0, false);
      for k := 0 to NUM_CLIENTS - 1 do
        if isundefined(slices[s].drains[k + 1].drain) then
          undefine slices[s].drains[k];
        else
          slices[s].drains[k] := slices[s].drains[k + 1];
        endif;
      endfor;
      undefine slices[s].drains[NUM_CLIENTS];
      slices[s].drain_len := slices[s].drain_len - 1;
    endif;
  end;

  -- threshold drain, a parked load's forced drain, or a parity error
  ruleset poison : boolean do
    rule "buffer drain"
      slices_on() & open_entry(s) & slices[s].chan_len < CHAN_DEPTH
      & (!env_stopped | slices[s].miss.state = M_PARK)
      & (!poison | events_left > 0)
    ==>
    begin
      if poison then events_left := 0; endif;
      for i : WcbIndex do
        if slices[s].wcb[i].state = W_OPEN then
          slices[s].wcb[i].state := W_CLOSED;
          chan_push(s, MSG_WRITE, i, slices[s].wcb[i].version, slices[s].wcb[i].base, poison);
        endif;
      endfor;
    end;
  endruleset;

  rule "fill queue"
    slices_on() & slices[s].fill_len > 0
  ==>
  begin
    if slices[s].fills[0].kind = F_INV then
      if slices[s].bank = B_CLEAN then
        slices[s].bank := B_INV;
        undefine slices[s].bank_ver;
      endif;
      if slices[s].miss.state = M_SENT then
        slices[s].miss.no_install := true;
      endif;
      -- inv_done reaches the top
      if snoop.state = S_INV_DROP & snoop.line = s then
        clear_snoop();
      else
        assert snoop.state = S_INV_WAIT & snoop.line = s "inv_done not expected";
        answer_no_copy(s, true);
      endif;
      slices[s].bank_old := false;
    else
      assert slices[s].miss.state = M_SENT "fill data not expected";
      if !slices[s].fills[0].failed then
        assert satisfied_by(slices[s].fills[0].version, s, slices[s].miss.min_ver)
               "load miss returns stale data";
        if !slices[s].miss.no_install then
          assert slices[s].bank = B_INV "fill finds the sector valid";
          slices[s].bank := B_CLEAN;
          slices[s].bank_ver := slices[s].fills[0].version;
          slices[s].bank_old := slices[s].miss.stale_data;
        endif;
      endif;
      clear_miss(slices[s].miss);
    endif;
    fill_pop(s);
  end;
endruleset;

-- -----------------------------------------------------------------------------
-- Top: memory channel intake
-- -----------------------------------------------------------------------------

ruleset s : Slice do
  rule "intake read"
    slices_on() & slices[s].chan_len > 0 & slices[s].chan[0].kind = MSG_READ
    & !owt_match(s) & !read_table.valid
  ==>
  begin
    read_table.valid := true;
    read_table.issued := true;
    read_table.stale := false;
    read_table.slice := s;
    assert fab_read.state = FR_NONE "read txnid reused while outstanding";
    fab_read.state := FR_PEND;
    fab_read.sector := s;
    chan_pop(s);
  end;

  rule "intake write"
    slices_on() & slices[s].chan_len > 0 & slices[s].chan[0].kind = MSG_WRITE
    & !owt_match(s) & owt_free()
  ==>
  var done : boolean;
  begin
    done := false;
    for i : OwtIndex do
      if !owt[i].valid & !done then
        done := true;
        owt[i].valid := true;
        owt[i].issued := false;
        owt[i].orphan := false;
        owt[i].slice := s;
        owt[i].tag := slices[s].chan[0].tag;
        owt[i].version := slices[s].chan[0].version;
        owt[i].base := slices[s].chan[0].base;
        owt[i].poison := slices[s].chan[0].poison;
        for c : Client do owt[i].flag[c] := false; endfor;
        owt[i].dflag := false;
      endif;
    endfor;
    top_writes[s] := top_writes[s] + 1;
    chan_pop(s);
  end;

  rule "intake marker"
    slices_on() & slices[s].chan_len > 0 & slices[s].chan[0].kind = MSG_MARKER
  ==>
  var src : Source;
  begin
    src := slices[s].chan[0].source;
    if src.drain then
      assert !dmarkers[s] "second drain marker before the drain completed";
      dmarkers[s] := true;
    else
      assert !markers[src.client][s] "second marker before the release completed";
      markers[src.client][s] := true;
    endif;
    for i : OwtIndex do
      if owt[i].valid & owt[i].slice = s then
        if src.drain then
          owt[i].dflag := true;
        else
          owt[i].flag[src.client] := true;
        endif;
      endif;
    endfor;
    chan_pop(s);
  end;
endruleset;

-- -----------------------------------------------------------------------------
-- Top: fabric requests and responses
-- -----------------------------------------------------------------------------

ruleset i : OwtIndex do
  rule "issue write"
    owt[i].valid & !owt[i].issued
  ==>
  begin
    assert fab_write[i].state = FW_NONE "write txnid reused while outstanding";
    fab_write[i].state := FW_PEND;
    fab_write[i].sector := owt[i].slice;
    fab_write[i].version := owt[i].version;
    fab_write[i].base := owt[i].base;
    fab_write[i].poison := owt[i].poison;
    owt[i].issued := true;
  end;

  -- the fabric writes memory and returns Comp in one step
  rule "write ack"
    fab_write[i].state = FW_PEND
  ==>
  var s : Slice;
  begin
    assert owt[i].valid & owt[i].issued "Comp for a txnid not outstanding";
    s := fab_write[i].sector;
    assert fab_write[i].version >= memory[s].version "older write lands after a newer one";
    assert satisfied(s, fab_write[i].base) "partial write lands on memory that lacks older stores";
    memory[s].version := fab_write[i].version;
    memory[s].poison := fab_write[i].poison;
    if fab_write[i].poison then
      for c : Client do
        if release[c] = R_IDLE | fab_write[i].version <= required[c][s] then
          must_error[c] := true;
        endif;
      endfor;
    endif;
    top_writes[s] := top_writes[s] - 1;

    if !owt[i].orphan then
      if owt[i].poison then
        record_error(i);
      endif;
      slice_ack(owt[i].slice, owt[i].tag);
    endif;
    clear_owt(i);
    fab_write[i].state := FW_NONE;
    undefine fab_write[i].sector;
    undefine fab_write[i].version;
    undefine fab_write[i].base;
    undefine fab_write[i].poison;
  end;
endruleset;

-- the fabric reads memory and returns the data flit in one step
rule "read data"
  fab_read.state = FR_PEND
==>
var v : Version;
begin
  assert read_table.stale
         | forall i : OwtIndex do
             !(fab_write[i].state = FW_PEND & fab_write[i].sector = fab_read.sector)
           endforall "read overtakes a write of the same sector";
  v := memory[fab_read.sector].version;
  assert read_table.valid & read_table.issued "read data for a txnid not outstanding";
  if !read_table.stale then
    fill_push(read_table.slice, F_DATA, v, false);
  endif;
  clear_read();
  fab_read.state := FR_NONE;
  undefine fab_read.sector;
end;

-- -----------------------------------------------------------------------------
-- Top: release completion
-- -----------------------------------------------------------------------------

ruleset c : Client do
  rule "release done"
    started[c] & (forall s : Slice do markers[c][s] endforall) & !flagged(c)
  ==>
  begin
    assert release[c] = R_STARTED "release done not expected";
    if !error_now[c] then
      assert !must_error[c] "poisoned write returned without error";
      for s : Slice do
        assert satisfied(s, required[c][s]) "release returns before its data reached memory";
      endfor;
    endif;
    release[c] := R_IDLE;
    started[c] := false;
    error_now[c] := error_next[c];
    error_next[c] := false;
    must_error[c] := false;
    for s : Slice do
      markers[c][s] := false;
      required[c][s] := 0;
    endfor;
  end;
endruleset;

rule "forced drain done"
  dstarted & (forall s : Slice do dmarkers[s] endforall) & !dflagged()
==>
begin
  for s : Slice do
    assert satisfied(s, drequired[s]) "forced drain done before its data reached memory";
    dmarkers[s] := false;
    drequired[s] := 0;
  endfor;
  dstarted := false;
  drain_done := true;
  if drain_again then
    drain_again := false;
    request_drain();
  endif;
end;

-- -----------------------------------------------------------------------------
-- Snoops
-- -----------------------------------------------------------------------------

ruleset s : Slice; inval : boolean do
  -- the register stage and the match are one step at this level
  rule "fabric snoop"
    !env_stopped & s = LOAD_SLICE & !fab_snoop & snoop.state = S_NONE
  ==>
  begin
    if inval & slices_on() then
      slices[s].bank_old := slices[s].bank = B_CLEAN;
      if slices[s].miss.state = M_SENT then slices[s].miss.stale_data := true; endif;
    endif;
    if owt_match(s) then
      -- write in flight
    else
      assert top_writes[s] = 0 "snoop misses a write in flight";
      if inval & slices_on() then
        fab_snoop := true;
        fill_push(s, F_INV, 0, false);
        snoop.state := S_INV_WAIT;
        snoop.line := s;
      else
        answer_no_copy(s, inval);
      endif;
    endif;
  end;
endruleset;

-- -----------------------------------------------------------------------------
-- Configuration and power
-- -----------------------------------------------------------------------------

-- a switch back to write-back needs no action, so only the switch to write-through is modelled
rule "configuration write"
  !env_stopped & !config_wt & events_left > 0
==>
begin
  events_left := 0;
  request_drain();
  config_wt := true;
end;

rule "power-down request"
  !env_stopped & power = P_ON
==>
begin
  power := P_STOP;
  force_wt := true;
  request_drain();
end;

rule "slices off"
  power = P_STOP & drain_done & !dstarted & !drain_again
  & owt_empty() & !read_table.valid & snoop.state != S_INV_WAIT
  & (forall s : Slice do slice_idle(s) endforall)
  & (forall c : Client do release[c] = R_IDLE endforall)
==>
begin
  for s : Slice do
    assert slices[s].bank != B_DIRTY "dirty sector at power-down";
    assert satisfied(s, last_ver[s]) "store lost at power-down";
    reset_slice(s);
  endfor;
  power := P_OFF;
end;

-- -----------------------------------------------------------------------------
-- Resets
-- -----------------------------------------------------------------------------

rule "gpu reset"
  !env_stopped & power = P_ON & events_left > 0
==>
begin
  events_left := 0;
  for s : Slice do
    reset_slice(s);
    lost_ver[s] := last_ver[s];
  endfor;
  -- every table entry outlives the reset, issued or still waiting for the link
  for i : OwtIndex do
    if owt[i].valid then
      owt[i].orphan := true;
      for c : Client do owt[i].flag[c] := false; endfor;
      owt[i].dflag := false;
    endif;
  endfor;
  if read_table.valid then
    read_table.stale := true;
  endif;
  for c : Client do
    started[c] := false;
    for s : Slice do
      markers[c][s] := false;
      required[c][s] := 0;
    endfor;
  endfor;
  dstarted := false;
  for s : Slice do
    dmarkers[s] := false;
    drequired[s] := 0;
  endfor;
  for c : Client do
    release[c] := R_IDLE;
    error_now[c] := false;
    error_next[c] := false;
    must_error[c] := false;
  endfor;
  drain_again := false;
  drain_done := true;
  if snoop.state = S_INV_WAIT then
    answer_no_copy(snoop.line, false);
  elsif snoop.state = S_INV_DROP then
    clear_snoop();
  endif;
end;

rule "fabric reset"
  !env_stopped & events_left > 0
==>
begin
  events_left := 0;
  for i : OwtIndex do
    if owt[i].valid then
      lost_ver[owt[i].slice] := max_ver(lost_ver[owt[i].slice], owt[i].version);
      for c : Client do
        if release[c] = R_IDLE | owt[i].version <= required[c][owt[i].slice] then
          must_error[c] := true;
        endif;
      endfor;
      if !owt[i].orphan then
        record_error(i);
        slice_ack(owt[i].slice, owt[i].tag);
      endif;
      clear_owt(i);
    endif;
    fab_write[i].state := FW_NONE;
    undefine fab_write[i].sector;
    undefine fab_write[i].version;
    undefine fab_write[i].base;
    undefine fab_write[i].poison;
  endfor;
  for s : Slice do top_writes[s] := 0; endfor;
  if read_table.valid & !read_table.stale then
    fill_push(read_table.slice, F_DATA, 0, true);
  endif;
  clear_read();
  fab_read.state := FR_NONE;
  undefine fab_read.sector;
  fab_snoop := false;
  if snoop.state = S_INV_WAIT then
    snoop.state := S_INV_DROP;
  endif;
  config_wt := false;
end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

invariant "one outstanding write per sector"
  forall i : OwtIndex do forall j : OwtIndex do
    (i != j & owt[i].valid & owt[j].valid) -> owt[i].slice != owt[j].slice
  endforall endforall;

-- a read issued before a gpu reset is discarded, so later writes may pass it
invariant "no read of a sector with an outstanding write"
  (read_table.valid & !read_table.stale) -> !owt_match(read_table.slice);

-- With the environment stopped, every state must move on until it is quiescent.
-- The checker runs with deadlock detection on stuck states, so a state where
-- nothing but this rule can fire is accepted and any other dead end is an error.
rule "environment stops"
  !env_stopped
==>
begin
  env_stopped := true;
end;

rule "quiescent"
  env_stopped & quiescent()
==>
begin
end;
