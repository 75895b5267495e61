-- =============================================================================
-- release_pipeline.m : release engine write pipeline, one rule per cycle
-- =============================================================================

-- -----------------------------------------------------------------------------
-- Sizes
-- -----------------------------------------------------------------------------

const
  NUM_SLICES   : 2;
  NUM_SECTORS  : 2;                      -- sectors of the one line that each slice holds
  OWT_SIZE     : 2;                      -- txnid equals the entry index
  SOURCES      : 2;                      -- client 0 and the forced drain
  CLIENT       : 0;
  DRAIN        : 1;

  -- slice channel choice per cycle
  MSG_NONE     : 0;
  MSG_READ     : 1;                      -- 1 and 2: read of sector 0 or 1
  MSG_WRITE    : 3;                      -- 3 and 4: write of sector 0 or 1
  MSG_MARKER   : 5;
  MSG_LAST     : 5;

  -- other inputs, at most one per cycle
  EV_NONE      : 0;
  EV_SNOOP     : 1;                      -- invalidating snoop of line 0
  EV_DRAIN     : 2;
  EV_RELEASE   : 3;                      -- 3 and 4: release taken by slice 0 or 1
  EV_INV_DONE  : 5;
  EV_RESET     : 6;
  EV_LAST      : 6;

  -- traffic of one trace
  WRITES_0     : 2;
  WRITES_1     : 1;
  READS_0      : 1;
  READS_1      : 0;
  RELEASES     : 1;
  DRAINS       : 1;
  SNOOPS       : 1;
  RESETS       : 0;                      -- 1 adds one GPU reset per trace

-- -----------------------------------------------------------------------------
-- Types
-- -----------------------------------------------------------------------------

type
  Slice      : 0 .. NUM_SLICES - 1;
  SliceOrNone: 0 .. NUM_SLICES;          -- NUM_SLICES is no grant
  Sector     : 0 .. NUM_SECTORS - 1;
  OwtIndex   : 0 .. OWT_SIZE - 1;
  CompInput  : 0 .. OWT_SIZE;            -- OWT_SIZE is no Comp
  Source     : 0 .. SOURCES - 1;

  Kind       : enum { K_READ, K_WRITE, K_MARKER };
  SnoopState : enum { SN_IDLE, SN_MATCH, SN_INV_SEND, SN_INV_WAIT, SN_RESPOND };

  HoldEntry : record
    valid    : boolean;
    checked  : boolean;
    blocked  : boolean;
    kind     : Kind;
    sector   : Sector;
    source   : Source;
    block_at : OwtIndex;
  end;

  TxRegister : record
    pending  : boolean;
    write    : boolean;
    index    : OwtIndex;                 -- read txnid is always entry 0
    slice    : Slice;
    sector   : Sector;
  end;

  OwtEntry : record
    valid    : boolean;
    orphan   : boolean;
    slice    : Slice;
    sector   : Sector;
    flag     : array [Source] of boolean;
  end;

  ReadEntry : record
    valid    : boolean;
    stale    : boolean;
    slice    : Slice;
  end;

  -- ghost: one write as the fabric and the slices see it, by txnid
  WriteRecord : record
    live     : boolean;                  -- taken from its slice and not yet completed
    fabric   : boolean;                  -- request passed to the link
    slice    : Slice;
    sector   : Sector;
    covered  : array [Source] of boolean;  -- queued before a marker of that source
  end;

-- -----------------------------------------------------------------------------
-- State
-- -----------------------------------------------------------------------------

var
  -- release engine registers
  intake_open       : boolean;
  hold              : array [Slice] of HoldEntry;
  candidate_valid   : boolean;
  candidate_slice   : Slice;
  candidate_sector  : Sector;
  check_high_first  : boolean;           -- round-robin pointer: slice 1 goes first
  issue_high_first  : boolean;
  tx                : TxRegister;
  owt               : array [OwtIndex] of OwtEntry;
  reads             : ReadEntry;
  snoop_state       : SnoopState;
  snoop_line        : Slice;
  snoop_equal       : array [OwtIndex] of boolean;  -- line compare made as the snoop is registered
  allocated         : boolean;           -- an OWT entry was allocated in the cycle before
  allocated_line    : Slice;             -- its line
  snoop_inval       : boolean;
  snoop_in_flight   : boolean;
  release_started   : boolean;
  release_markers   : array [Slice] of boolean;
  rel_done_valid    : boolean;
  drain_active      : boolean;
  drain_again       : boolean;
  drain_markers     : array [Slice] of boolean;
  ctl_drain         : boolean;

  -- crossbar release registers
  release_taken     : array [Slice] of boolean;
  release_busy      : boolean;
  rel_start_valid   : boolean;

  -- slices and fabric
  inputs_chosen     : boolean;           -- first step of a cycle done
  channel_in        : array [Slice] of 0 .. MSG_LAST;
  owed              : array [Slice] of array [0 .. 1] of Source;
  owed_count        : array [Slice] of 0 .. 2;
  writes_left       : array [Slice] of 0 .. WRITES_0;
  reads_left        : array [Slice] of 0 .. READS_0;
  inv_pending       : array [Slice] of boolean;
  read_fabric       : boolean;
  writes            : array [OwtIndex] of WriteRecord;
  releases_left     : 0 .. RELEASES;
  drains_left       : 0 .. DRAINS;
  snoops_left       : 0 .. SNOOPS;
  resets_left       : 0 .. RESETS;
  inputs_stopped    : boolean;           -- no new traffic, the fabric answers at once

-- -----------------------------------------------------------------------------
-- Helpers
-- -----------------------------------------------------------------------------

function message_allowed(s : Slice; m : 0 .. MSG_LAST) : boolean;
begin
  if m = MSG_NONE then return true; endif;
  if !intake_open | hold[s].valid then return false; endif;
  if m = MSG_MARKER then return owed_count[s] > 0; endif;
  if m < MSG_WRITE then return reads_left[s] > 0; endif;
  return writes_left[s] > 0;
end;

-- once inputs stop, a slice sends the markers it owes and nothing else
function eager_message(s : Slice; m : 0 .. MSG_LAST) : boolean;
begin
  if message_allowed(s, MSG_MARKER) then
    return m = MSG_MARKER;
  else
    return m = MSG_NONE;
  endif;
end;

-- once inputs stop, the fabric answers at once and the crossbar finishes a release
function eager_inputs(comp : CompInput; rdat_valid : boolean; ev : 0 .. EV_LAST) : boolean;
var first : CompInput;
begin
  first := OWT_SIZE;
  for i : OwtIndex do
    if writes[i].fabric & first = OWT_SIZE then first := i; endif;
  endfor;
  if comp != first | rdat_valid != read_fabric then return false; endif;
  if exists s : Slice do inv_pending[s] endexists then return ev = EV_INV_DONE; endif;
  if release_taken[0] != release_taken[1] then
    return (release_taken[0] & ev = EV_RELEASE + 1) | (release_taken[1] & ev = EV_RELEASE);
  endif;
  return ev = EV_NONE;
end;

function event_allowed(ev : 0 .. EV_LAST) : boolean;
begin
  if ev = EV_NONE then
    return true;
  elsif ev < EV_DRAIN then
    return snoops_left > 0 & snoop_state = SN_IDLE;
  elsif ev = EV_DRAIN then
    return drains_left > 0;
  elsif ev < EV_INV_DONE then
    return releases_left > 0 & !release_busy & !release_taken[ev - EV_RELEASE];
  elsif ev = EV_INV_DONE then
    return exists s : Slice do inv_pending[s] endexists;
  else
    return resets_left > 0;
  endif;
end;

-- l2_rr_arbiter at two requesters
function arbitrate(request0 : boolean; request1 : boolean; high_first : boolean) : SliceOrNone;
begin
  if high_first & request1 then return 1; endif;
  if request0 then return 0; endif;
  if request1 then return 1; endif;
  return NUM_SLICES;
end;

function quiescent() : boolean;
begin
  return (forall s : Slice do
            !hold[s].valid & owed_count[s] = 0 & !inv_pending[s]
            & !release_markers[s] & !release_taken[s]
          endforall)
       & (forall i : OwtIndex do !owt[i].valid & !writes[i].live endforall)
       & !candidate_valid & !tx.pending & !reads.valid & !read_fabric
       & snoop_state = SN_IDLE & !release_started & !rel_done_valid
       & !release_busy & !rel_start_valid
       & !drain_active & !drain_again & !ctl_drain;
end;

procedure clear_hold(s : Slice);
begin
  hold[s].valid := false;
  hold[s].checked := false;
  hold[s].blocked := false;
  undefine hold[s].kind;
  undefine hold[s].sector;
  undefine hold[s].source;
  undefine hold[s].block_at;
end;

procedure clear_owt(i : OwtIndex);
begin
  owt[i].valid := false;
  owt[i].orphan := false;
  undefine owt[i].slice;
  undefine owt[i].sector;
  for x : Source do owt[i].flag[x] := false; endfor;
end;

procedure clear_write(i : OwtIndex);
begin
  writes[i].live := false;
  writes[i].fabric := false;
  undefine writes[i].slice;
  undefine writes[i].sector;
  for x : Source do writes[i].covered[x] := false; endfor;
end;

procedure clear_tx();
begin
  tx.pending := false;
  undefine tx.write;
  undefine tx.index;
  undefine tx.slice;
  undefine tx.sector;
end;

procedure clear_reads();
begin
  reads.valid := false;
  reads.stale := false;
  undefine reads.slice;
end;

procedure owe_marker(s : Slice; x : Source);
begin
  assert owed_count[s] < 2 "slice owes more than two markers";
  owed[s][owed_count[s]] := x;
  owed_count[s] := owed_count[s] + 1;
end;

procedure pop_marker(s : Slice);
begin
  if owed_count[s] = 2 then
    owed[s][0] := owed[s][1];
  else
    undefine owed[s][0];
  endif;
  undefine owed[s][1];
  owed_count[s] := owed_count[s] - 1;
end;

-- -----------------------------------------------------------------------------
-- Start
-- -----------------------------------------------------------------------------

startstate
begin
  intake_open := true;
  inputs_chosen := false;
  for s : Slice do channel_in[s] := MSG_NONE; endfor;
  for s : Slice do
    clear_hold(s);
    release_markers[s] := false;
    drain_markers[s] := false;
    release_taken[s] := false;
    undefine owed[s];
    owed_count[s] := 0;
    inv_pending[s] := false;
  endfor;
  writes_left[0] := WRITES_0;
  writes_left[1] := WRITES_1;
  reads_left[0] := READS_0;
  reads_left[1] := READS_1;
  candidate_valid := false;
  undefine candidate_slice;
  undefine candidate_sector;
  check_high_first := false;
  issue_high_first := false;
  clear_tx();
  for i : OwtIndex do
    clear_owt(i);
    clear_write(i);
  endfor;
  clear_reads();
  read_fabric := false;
  snoop_state := SN_IDLE;
  undefine snoop_line;
  undefine snoop_equal;
  allocated := false;
  undefine allocated_line;
  undefine snoop_inval;
  undefine snoop_in_flight;
  release_started := false;
  rel_done_valid := false;
  drain_active := false;
  drain_again := false;
  ctl_drain := false;
  release_busy := false;
  rel_start_valid := false;
  releases_left := RELEASES;
  drains_left := DRAINS;
  snoops_left := SNOOPS;
  resets_left := RESETS;
  inputs_stopped := false;
end;

-- -----------------------------------------------------------------------------
-- One GPU clock cycle
-- -----------------------------------------------------------------------------

-- The slice channel inputs are chosen in a first step and held until the
-- cycle fires. This keeps the clock rule small, so the checker runs faster.
ruleset m0 : 0 .. MSG_LAST; m1 : 0 .. MSG_LAST do
  rule "slice channels"
    !inputs_chosen & message_allowed(0, m0) & message_allowed(1, m1)
    & (!inputs_stopped | (eager_message(0, m0) & eager_message(1, m1)))
    & !(inputs_stopped & quiescent())
  ==>
  begin
    inputs_chosen := true;
    channel_in[0] := m0;
    channel_in[1] := m1;
  end;
endruleset;

-- Every combinational signal is computed from the registers before any of
-- them is written, so each register takes its next value exactly once.
ruleset comp : CompInput; rdat_valid : boolean; ev : 0 .. EV_LAST do
  rule "cycle"
    inputs_chosen
    & (comp = OWT_SIZE | writes[comp].fabric)
    & (!rdat_valid | read_fabric)
    & event_allowed(ev)
    & (ev != EV_RESET | (channel_in[0] = MSG_NONE & channel_in[1] = MSG_NONE))
    & (!inputs_stopped | eager_inputs(comp, rdat_valid, ev))
  ==>
  var
    rst_n            : boolean;
    tx_ready         : boolean;
    m                : 0 .. MSG_LAST;

    -- intake and markers
    hold_load        : array [Slice] of boolean;
    hold_marker      : array [Slice] of boolean;
    hold_leave       : array [Slice] of boolean;
    hold_unblock     : array [Slice] of boolean;
    marker_source    : array [Slice] of array [Source] of boolean;

    -- sector check
    snoop_matching   : boolean;
    candidate_check  : boolean;
    candidate_free   : boolean;
    check_request    : array [Slice] of boolean;
    check_grant      : SliceOrNone;
    check_pass       : array [Slice] of boolean;
    check_fail       : array [Slice] of boolean;
    compare_line     : Slice;
    sector_match     : array [OwtIndex] of boolean;
    line_live        : array [OwtIndex] of boolean;
    capture_equal    : array [OwtIndex] of boolean;
    sector_hit       : boolean;
    sector_index     : OwtIndex;
    line_hit         : boolean;

    -- issue
    issue_request    : array [Slice] of boolean;
    issue_enable     : boolean;
    issue_grant      : SliceOrNone;
    issue_write      : boolean;
    issue_write_go   : boolean;
    issue_read_go    : boolean;
    issue_take       : array [Slice] of boolean;
    owt_free_any     : boolean;
    owt_free_index   : OwtIndex;
    tx_taken         : boolean;

    -- tables
    comp_valid       : boolean;
    comp_select      : array [OwtIndex] of boolean;
    retire_select    : array [OwtIndex] of boolean;
    allocate_select  : array [OwtIndex] of boolean;
    flag_pending     : array [Source] of boolean;
    rdat_deliver     : boolean;
    rdat_discard     : boolean;
    rdat_retire      : boolean;
    fill_from_snoop  : boolean;
    fill_from_rdat   : boolean;

    -- snoop, release, drain
    snoop_accept     : boolean;
    snoop_next       : SnoopState;
    inv_done         : boolean;
    release_complete : boolean;
    marker_here      : array [Slice] of boolean;
    drain_request    : boolean;
    drain_complete   : boolean;
    drain_want       : boolean;
    drain_begin      : boolean;
    release_sent     : boolean;
    live_on_line     : boolean;
    live_on_sector   : boolean;
    progress         : boolean;
    g                : Slice;
    n                : OwtIndex;
  begin
    rst_n := ev != EV_RESET;
    tx_ready := true;

    -- ---- intake ----------------------------------------------------------
    for s : Slice do
      m := channel_in[s];
      hold_load[s] := rst_n & m != MSG_NONE;
      hold_marker[s] := hold[s].valid & hold[s].kind = K_MARKER;
      for x : Source do
        marker_source[s][x] := hold_marker[s] & rst_n & hold[s].source = x;
      endfor;
    endfor;

    -- ---- Comp ------------------------------------------------------------
    comp_valid := comp != OWT_SIZE;
    for i : OwtIndex do
      comp_select[i] := comp_valid & comp = i;
      retire_select[i] := comp_select[i] & owt[i].valid;
    endfor;
    if comp_valid then
      assert owt[comp].valid "Comp finds no outstanding write";
    endif;

    -- ---- sector and line match -------------------------------------------
    snoop_matching := snoop_state = SN_MATCH;
    candidate_check := candidate_valid & !snoop_matching;
    candidate_free := !candidate_valid | candidate_check;

    sector_hit := false;
    line_hit := false;
    sector_index := 0;
    for i : OwtIndex do
      sector_match[i] := false;
      line_live[i] := false;
    endfor;
    -- The snoop's line was compared as it entered the snoop register. The
    -- entry allocated in that cycle is compared through a copy of its line.
    if snoop_matching | candidate_check then
      for i : OwtIndex do
        if snoop_matching then
          line_live[i] := owt[i].valid & !comp_select[i] & snoop_equal[i];
        else
          compare_line := candidate_slice;
          line_live[i] := owt[i].valid & !comp_select[i] & owt[i].slice = compare_line;
        endif;
        sector_match[i] := line_live[i] & candidate_check & owt[i].sector = candidate_sector;
        if sector_match[i] then sector_index := i; endif;
      endfor;
      sector_hit := exists i : OwtIndex do sector_match[i] endexists;
      line_hit := (exists i : OwtIndex do line_live[i] endexists)
                | (snoop_matching & allocated & allocated_line = snoop_line);
      assert !(sector_match[0] & sector_match[1]) "two entries match one sector";
    endif;

    for s : Slice do
      check_pass[s] := candidate_check & candidate_slice = s & !sector_hit;
      check_fail[s] := candidate_check & candidate_slice = s & sector_hit;
      check_request[s] := hold[s].valid & !hold_marker[s] & !hold[s].checked & !hold[s].blocked
                          & !(candidate_valid & candidate_slice = s);
      hold_unblock[s] := false;
      if hold[s].blocked then
        hold_unblock[s] := !owt[hold[s].block_at].valid;
      endif;
    endfor;
    if candidate_free then
      check_grant := arbitrate(check_request[0], check_request[1], check_high_first);
    else
      check_grant := NUM_SLICES;
    endif;

    if candidate_valid then
      assert hold[candidate_slice].valid & hold[candidate_slice].sector = candidate_sector
             "candidate no longer matches its held entry";
    endif;

    -- ---- issue to the link -----------------------------------------------
    issue_enable := (!tx.pending | tx_ready) & rst_n;
    for s : Slice do
      issue_request[s] := hold[s].valid & hold[s].checked;
      issue_take[s] := false;
    endfor;
    if issue_enable then
      issue_grant := arbitrate(issue_request[0], issue_request[1], issue_high_first);
    else
      issue_grant := NUM_SLICES;
    endif;

    owt_free_any := exists i : OwtIndex do !owt[i].valid endexists;
    if !owt[0].valid then owt_free_index := 0; else owt_free_index := 1; endif;

    issue_write := false;
    issue_write_go := false;
    issue_read_go := false;
    if issue_grant != NUM_SLICES then
      g := issue_grant;
      issue_write := hold[g].kind = K_WRITE;
      assert hold[g].kind != K_MARKER "marker granted to the link";
      issue_write_go := issue_write & owt_free_any;
      issue_read_go := !issue_write & !reads.valid;
      issue_take[g] := issue_write_go | issue_read_go;
    endif;

    tx_taken := tx.pending & tx_ready;

    for s : Slice do
      hold_leave[s] := issue_take[s] | (hold_marker[s] & rst_n);
      assert !(hold_leave[s] & hold[s].blocked) "blocked entry leaves the channel";
    endfor;

    for i : OwtIndex do
      allocate_select[i] := issue_write_go & owt_free_index = i;
    endfor;

    for x : Source do
      flag_pending[x] := exists i : OwtIndex do owt[i].valid & owt[i].flag[x] endexists;
    endfor;

    -- ---- read data and fills -----------------------------------------------
    fill_from_snoop := rst_n & snoop_state = SN_INV_SEND;
    rdat_deliver := rdat_valid & reads.valid & !reads.stale;
    rdat_discard := rdat_valid & !rdat_deliver;
    fill_from_rdat := rst_n & !fill_from_snoop & rdat_deliver;
    rdat_retire := rdat_discard | fill_from_rdat;
    if rdat_valid then
      assert reads.valid "read data finds no outstanding read";
    endif;

    -- ---- snoop -------------------------------------------------------------
    snoop_accept := ev >= EV_SNOOP & ev < EV_DRAIN;
    for i : OwtIndex do
      capture_equal[i] := snoop_accept & owt[i].valid & owt[i].slice = ev - EV_SNOOP;
    endfor;
    inv_done := ev = EV_INV_DONE & snoop_state != SN_IDLE & inv_pending[snoop_line];
    snoop_next := snoop_state;
    switch snoop_state
    case SN_IDLE:
      if snoop_accept then snoop_next := SN_MATCH; endif;
    case SN_MATCH:
      if !line_hit & snoop_inval & rst_n then
        snoop_next := SN_INV_SEND;
      else
        snoop_next := SN_RESPOND;
      endif;
    case SN_INV_SEND:
      if !rst_n then
        snoop_next := SN_RESPOND;
      elsif fill_from_snoop then
        snoop_next := SN_INV_WAIT;
      endif;
    case SN_INV_WAIT:
      if !rst_n | inv_done then snoop_next := SN_RESPOND; endif;
    case SN_RESPOND:
      snoop_next := SN_IDLE;
    endswitch;

    -- ---- releases and drains -------------------------------------------------
    for s : Slice do
      marker_here[s] := marker_source[s][CLIENT];
    endfor;
    release_complete := release_started & release_markers[0] & release_markers[1]
                        & !flag_pending[CLIENT] & !rel_done_valid;

    drain_request := ev = EV_DRAIN & rst_n;
    drain_complete := drain_active & drain_markers[0] & drain_markers[1] & !flag_pending[DRAIN];
    drain_want := drain_request | drain_again;
    drain_begin := drain_want & (!drain_active | drain_complete);

    release_sent := false;
    if ev >= EV_RELEASE & ev < EV_INV_DONE & rst_n then
      release_sent := (ev = EV_RELEASE & release_taken[1])
                    | (ev = EV_RELEASE + 1 & release_taken[0]);
    endif;

    -- =========================================================================
    -- Properties at this cycle
    -- =========================================================================

    -- snoop answer against the writes outstanding in this cycle
    if snoop_matching then
      live_on_line := exists i : OwtIndex do
                        writes[i].live & comp != i & writes[i].slice = snoop_line
                      endexists;
      assert line_hit = live_on_line "snoop answer disagrees with the writes in flight";
    endif;

    -- one write per sector, and no read past a write of its sector
    if issue_grant != NUM_SLICES & (issue_write_go | issue_read_go) then
      g := issue_grant;
      live_on_sector := exists i : OwtIndex do
                          writes[i].live & comp != i & writes[i].slice = g
                          & writes[i].sector = hold[g].sector
                        endexists;
      if issue_write_go then
        assert !live_on_sector "second write of a sector issued";
        assert !writes[owt_free_index].live & !writes[owt_free_index].fabric
               "txnid reused while held";
      else
        assert !live_on_sector "read issued while a write of its sector is outstanding";
        assert !read_fabric "read txnid reused while held";
      endif;
    endif;

    -- markers arrive only where they are awaited
    for s : Slice do
      if marker_source[s][CLIENT] then
        assert !release_markers[s] "second client marker from one slice";
      endif;
      if marker_source[s][DRAIN] then
        assert drain_active & !drain_markers[s] "drain marker not expected";
      endif;
    endfor;

    -- release and drain completion
    if release_complete & rst_n then
      assert release_busy & !rel_start_valid "release completes before it started";
      assert !(exists i : OwtIndex do writes[i].live & writes[i].covered[CLIENT] endexists)
             "release completes before a covered write is acknowledged";
    endif;
    if drain_complete & rst_n then
      assert !(exists i : OwtIndex do writes[i].live & writes[i].covered[DRAIN] endexists)
             "forced drain completes before a covered write is acknowledged";
    endif;

    -- once inputs stop, every cycle must move something until the tables drain
    if inputs_stopped then
      progress := comp_valid | (rdat_valid & rdat_retire) | tx_taken | ctl_drain
                  | rel_start_valid | rel_done_valid | release_complete
                  | drain_begin | drain_complete
                  | snoop_next != snoop_state | ev != EV_NONE
                  | candidate_valid | check_grant != NUM_SLICES
                  | issue_write_go | issue_read_go
                  | (exists s : Slice do hold_load[s] | hold_leave[s] | hold_unblock[s] endexists);
      assert progress "no progress after inputs stop (deadlock)";
    endif;

    -- =========================================================================
    -- Register updates
    -- =========================================================================

    -- ---- fabric side of this cycle ------------------------------------------
    if comp_valid then
      clear_write(comp);
    endif;
    if tx_taken then
      if tx.write then
        writes[tx.index].fabric := true;
      else
        read_fabric := true;
      endif;
    endif;
    if rdat_valid & rdat_retire then
      read_fabric := false;
    endif;

    -- ---- OWT entries -------------------------------------------------------
    for i : OwtIndex do
      if !rst_n then
        if retire_select[i] then
          clear_owt(i);
        elsif owt[i].valid then
          owt[i].orphan := true;
          for x : Source do owt[i].flag[x] := false; endfor;
        endif;
      elsif allocate_select[i] then
        g := issue_grant;
        owt[i].valid := true;
        owt[i].orphan := false;
        owt[i].slice := g;
        owt[i].sector := hold[g].sector;
        for x : Source do owt[i].flag[x] := false; endfor;
        writes[i].live := true;
        writes[i].slice := g;
        writes[i].sector := hold[g].sector;
      elsif retire_select[i] then
        clear_owt(i);
      elsif owt[i].valid then
        for x : Source do
          owt[i].flag[x] := owt[i].flag[x] | marker_source[owt[i].slice][x];
        endfor;
      endif;
    endfor;
    if !rst_n then
      for i : OwtIndex do
        for x : Source do writes[i].covered[x] := false; endfor;
      endfor;
    endif;

    -- ---- read table --------------------------------------------------------
    if !rst_n then
      if rdat_valid & rdat_retire then
        clear_reads();
      elsif reads.valid then
        reads.stale := true;
      endif;
    elsif issue_read_go then
      reads.valid := true;
      reads.stale := false;
      reads.slice := issue_grant;
    elsif rdat_valid & rdat_retire then
      clear_reads();
    endif;

    -- ---- copy of the allocated line ---------------------------------------
    if rst_n & issue_write_go then
      allocated := true;
      allocated_line := issue_grant;
    else
      allocated := false;
      undefine allocated_line;
    endif;

    -- ---- link register -----------------------------------------------------
    if !rst_n then
      if tx_ready then clear_tx(); endif;
    elsif issue_write_go | issue_read_go then
      g := issue_grant;
      tx.pending := true;
      tx.write := issue_write;
      if issue_write then tx.index := owt_free_index; else tx.index := 0; endif;
      tx.slice := g;
      tx.sector := hold[g].sector;
    elsif tx_ready then
      clear_tx();
    endif;

    -- ---- arbiters ----------------------------------------------------------
    if !rst_n then
      check_high_first := false;
      issue_high_first := false;
    else
      if candidate_free & (check_request[0] | check_request[1]) then
        check_high_first := check_grant = 0;
      endif;
      if issue_enable & (issue_request[0] | issue_request[1]) then
        issue_high_first := issue_grant = 0;
      endif;
    endif;

    -- ---- candidate register ----------------------------------------------
    if !rst_n then
      candidate_valid := false;
      undefine candidate_slice;
      undefine candidate_sector;
    elsif candidate_free then
      if check_grant = NUM_SLICES then
        candidate_valid := false;
        undefine candidate_slice;
        undefine candidate_sector;
      else
        candidate_valid := true;
        candidate_slice := check_grant;
        candidate_sector := hold[check_grant].sector;
      endif;
    endif;

    -- ---- held entries and the slices behind them ---------------------------
    for s : Slice do
      if !rst_n then
        clear_hold(s);
      else
        if hold_leave[s] then
          clear_hold(s);
        else
          if check_pass[s] then hold[s].checked := true; endif;
          if check_fail[s] then
            hold[s].blocked := true;
            hold[s].block_at := sector_index;
          elsif hold_unblock[s] then
            hold[s].blocked := false;
            undefine hold[s].block_at;
          endif;
        endif;

        if hold_load[s] then
          m := channel_in[s];
          hold[s].valid := true;
          hold[s].checked := false;
          hold[s].blocked := false;
          if m = MSG_MARKER then
            hold[s].kind := K_MARKER;
            hold[s].source := owed[s][0];
            for i : OwtIndex do
              if writes[i].live & writes[i].slice = s then
                writes[i].covered[owed[s][0]] := true;
              endif;
            endfor;
            pop_marker(s);
          elsif m >= MSG_WRITE then
            hold[s].kind := K_WRITE;
            hold[s].sector := m - MSG_WRITE;
            writes_left[s] := writes_left[s] - 1;
          else
            hold[s].kind := K_READ;
            hold[s].sector := m - MSG_READ;
            reads_left[s] := reads_left[s] - 1;
          endif;
        endif;
      endif;
    endfor;

    intake_open := rst_n;

    -- ---- snoop registers ---------------------------------------------------
    if snoop_accept then
      snoop_line := ev - EV_SNOOP;
      for i : OwtIndex do
        snoop_equal[i] := capture_equal[i];
      endfor;
      snoop_inval := true;
      snoops_left := snoops_left - 1;
    endif;
    if snoop_matching then
      snoop_in_flight := line_hit;
    endif;
    if fill_from_snoop then
      inv_pending[snoop_line] := true;
    endif;
    if inv_done then
      inv_pending[snoop_line] := false;
    endif;
    snoop_state := snoop_next;
    if snoop_next != SN_MATCH then
      undefine snoop_equal;
    endif;
    if snoop_next = SN_IDLE then
      undefine snoop_line;
      undefine snoop_inval;
      undefine snoop_in_flight;
    endif;

    -- ---- releases ----------------------------------------------------------
    if !rst_n then
      release_started := false;
      for s : Slice do release_markers[s] := false; endfor;
      rel_done_valid := false;
    elsif release_complete then
      release_started := false;
      for s : Slice do release_markers[s] := false; endfor;
      rel_done_valid := true;
    else
      if rel_start_valid then release_started := true; endif;
      for s : Slice do
        release_markers[s] := release_markers[s] | marker_here[s];
      endfor;
      rel_done_valid := false;
    endif;

    -- crossbar: a release goes to each slice once, and rel_done frees it
    if !rst_n then
      release_busy := false;
      rel_start_valid := false;
      for s : Slice do release_taken[s] := false; endfor;
    else
      if ev = EV_RELEASE then
        release_taken[0] := true;
        owe_marker(0, CLIENT);
      endif;
      if ev = EV_RELEASE + 1 then
        release_taken[1] := true;
        owe_marker(1, CLIENT);
      endif;
      rel_start_valid := release_sent;
      if release_sent then
        release_busy := true;
        releases_left := releases_left - 1;
        for s : Slice do release_taken[s] := false; endfor;
      elsif rel_done_valid then
        release_busy := false;
      endif;
    endif;

    -- ---- forced drain ------------------------------------------------------
    if ev = EV_DRAIN then
      drains_left := drains_left - 1;
    endif;
    if !rst_n then
      drain_active := false;
      drain_again := false;
      for s : Slice do drain_markers[s] := false; endfor;
      ctl_drain := false;
    else
      -- the slices see the pulse in the cycle after it is registered
      if ctl_drain then
        for s : Slice do owe_marker(s, DRAIN); endfor;
      endif;
      drain_active := drain_begin | (drain_active & !drain_complete);
      drain_again := drain_want & !drain_begin;
      ctl_drain := drain_begin;
      for s : Slice do
        if drain_begin then
          drain_markers[s] := false;
        elsif marker_source[s][DRAIN] then
          drain_markers[s] := true;
        endif;
      endfor;
    endif;
    if drain_complete & rst_n then
      for i : OwtIndex do writes[i].covered[DRAIN] := false; endfor;
    endif;
    if release_complete & rst_n then
      for i : OwtIndex do writes[i].covered[CLIENT] := false; endfor;
    endif;

    inputs_chosen := false;
    for s : Slice do channel_in[s] := MSG_NONE; endfor;

    -- ---- a GPU reset empties the slices ------------------------------------
    if !rst_n then
      resets_left := resets_left - 1;
      for s : Slice do
        undefine owed[s];
        owed_count[s] := 0;
        inv_pending[s] := false;
      endfor;
    endif;
  end;
endruleset;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

invariant "one outstanding write per sector"
  forall i : OwtIndex do forall j : OwtIndex do
    (i != j & owt[i].valid & owt[j].valid)
      -> !(owt[i].slice = owt[j].slice & owt[i].sector = owt[j].sector)
  endforall endforall;

invariant "table entry for every write in flight"
  forall i : OwtIndex do
    (writes[i].live -> owt[i].valid) & (owt[i].valid -> writes[i].live)
  endforall;

invariant "link register holds an allocated entry"
  tx.pending -> (tx.write -> owt[tx.index].valid & !writes[tx.index].fabric)
              & (!tx.write -> reads.valid & !read_fabric);

rule "inputs stop"
  !inputs_stopped & !inputs_chosen
==>
begin
  inputs_stopped := true;
end;

-- The checker runs with deadlock detection on stuck states. A drained state
-- keeps only this rule, and a state that cannot move on is an error.
rule "drained"
  inputs_stopped & !inputs_chosen & quiescent()
==>
begin
end;
