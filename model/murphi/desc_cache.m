-- ----------------------------------------------------------------------------
-- desc_cache.m : descriptor cache, fills and register handshakes
-- ----------------------------------------------------------------------------
-- Left out: MODE and its BOUND_EN and DCACHE_EN effects (the snapshot carries
-- DESC_BASE only), the ERR_* read handshake, AHB responses and wait-state
-- timing, the trst_n domain, and the partitions. One operation is in the
-- descriptor stage at a time, because a miss holds the later operations in
-- order. A descriptor is reduced to the table it was read from and whether
-- software has rewritten it since. Each reset pin is held until both domains
-- have seen it.

const
  INDEX_COUNT : 2;
  BASE_COUNT  : 2;
  EPOCH_COUNT : 2;

type
  index_t : 0..INDEX_COUNT-1;
  base_t  : 0..BASE_COUNT-1;
  epoch_t : 0..EPOCH_COUNT-1;
  inval_t : 0..INDEX_COUNT;           -- INDEX_COUNT encodes INVAL.ALL
  send_t  : enum { SEND_IDLE, SEND_REQ, SEND_DROP };
  fill_t  : enum { FILL_NONE, FILL_REQUESTED, FILL_READ };

  desc_t : record
    base  : base_t;
    stale : boolean;
  end;

  entry_t : record
    valid : boolean;
    data  : desc_t;
  end;

  op_t : record
    busy   : boolean;
    index  : index_t;
    base   : base_t;
    excuse : boolean;
  end;

  fill_rec_t : record
    state : fill_t;
    index : index_t;
    base  : base_t;
    epoch : epoch_t;
    data  : desc_t;
  end;

  -- request/acknowledge handshake, fabric end first
  link_t : record
    send     : send_t;
    ack_seen : boolean;
    ack_sync : boolean;
    req_sync : boolean;
    req_seen : boolean;
    ack      : boolean;
    open     : boolean;
  end;

var
  -- fabric registers
  fab_base      : base_t;
  snap_pending  : boolean;
  snap_held     : base_t;
  inval_pending : boolean;
  inval_held    : inval_t;

  snap  : link_t;
  inval : link_t;

  -- core domain
  core_base  : base_t;
  base_known : boolean;
  clear_next : boolean;
  epoch      : epoch_t;
  cache      : array [index_t] of entry_t;
  op         : op_t;
  fill       : fill_rec_t;

  -- reset pins and their synchronized copies
  core_pin         : boolean;
  fabric_pin       : boolean;
  core_in_core     : boolean;
  core_in_fabric   : boolean;
  fabric_in_fabric : boolean;
  fabric_in_core   : boolean;
  resets_allowed   : boolean;

  -- rewrites that no applied invalidation has covered yet
  owed : array [index_t] of boolean;

  -- core base came from a snapshot since the last core reset
  base_sent : boolean;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function core_end_reset() : boolean;
begin
  return core_in_core | fabric_in_core;
end;

function fabric_end_reset() : boolean;
begin
  return fabric_in_fabric | core_in_fabric;
end;

-- SNAPSHOT_BUSY as software sees it
function snap_busy() : boolean;
begin
  return snap_pending | snap.send != SEND_IDLE | fabric_end_reset();
end;

function snap_unacked() : boolean;
begin
  return snap_pending | snap.send = SEND_REQ | fabric_end_reset();
end;

function inval_unacked() : boolean;
begin
  return inval_pending | inval.send = SEND_REQ;
end;

-- An advance onto the epoch of the outstanding fill would let that fill
-- install, so the invalidation waits for the return.
function wrap_hazard() : boolean;
begin
  return fill.state != FILL_NONE & (epoch + 1) % EPOCH_COUNT = fill.epoch;
end;

function link_quiet(l : link_t) : boolean;
begin
  return l.send = SEND_IDLE & !l.ack_seen & !l.ack_sync &
         !l.req_sync & !l.req_seen & !l.ack;
end;

function quiet() : boolean;
begin
  return !core_pin & !fabric_pin & !core_in_core & !core_in_fabric &
         !fabric_in_fabric & !fabric_in_core & !op.busy &
         fill.state = FILL_NONE & !snap_pending & !inval_pending &
         link_quiet(snap) & link_quiet(inval);
end;

procedure reset_fabric_end(var l : link_t);
begin
  l.send     := SEND_IDLE;
  l.ack_seen := false;
  l.ack_sync := false;
end;

procedure reset_core_end(var l : link_t);
begin
  l.req_sync := false;
  l.req_seen := false;
  l.ack      := false;
end;

procedure clear_cache();
begin
  for i : index_t do
    cache[i].valid := false;
    undefine cache[i].data;
    owed[i] := false;
  end;
end;

procedure advance_epoch();
begin
  epoch := (epoch + 1) % EPOCH_COUNT;
end;

procedure finish_op();
begin
  undefine op;
  op.busy := false;
end;

procedure use_desc(d : desc_t);
begin
  assert d.base = op.base "descriptor read from another table";
  assert !d.stale | op.excuse "descriptor older than its invalidation";
end;

-- ----------------------------------------------------------------------------
-- Reset state
-- ----------------------------------------------------------------------------

startstate "power on"
begin
  undefine snap;
  undefine inval;
  undefine snap_held;
  undefine inval_held;
  undefine fill;
  undefine op;

  fab_base      := 0;
  snap_pending  := true;
  inval_pending := false;
  reset_fabric_end(snap);
  reset_core_end(snap);
  reset_fabric_end(inval);
  reset_core_end(inval);
  snap.open  := false;
  inval.open := false;

  core_base  := 0;
  base_known := false;
  base_sent  := false;
  clear_next := true;
  epoch      := 0;
  clear_cache();
  op.busy    := false;
  fill.state := FILL_NONE;

  core_pin         := false;
  fabric_pin       := false;
  core_in_core     := false;
  core_in_fabric   := false;
  fabric_in_fabric := false;
  fabric_in_core   := false;
  resets_allowed   := true;
end;

-- ----------------------------------------------------------------------------
-- Software on the register port
-- ----------------------------------------------------------------------------

ruleset b : base_t do
  rule "write DESC_BASE"
    !fabric_in_fabric & !inval_unacked()
  ==>
  begin
    fab_base     := b;
    snap_pending := true;
  end;
end;

ruleset v : inval_t do
  rule "write INVAL"
    !fabric_in_fabric & !snap_unacked() & !inval_pending &
    inval.send = SEND_IDLE
  ==>
  begin
    inval_pending := true;
    inval_held    := v;
  end;
end;

-- Software rewrites a descriptor in memory and then invalidates it.
ruleset b : base_t; i : index_t do
  rule "rewrite descriptor"
    !fabric_in_fabric & !inval_pending & inval.send = SEND_IDLE
  ==>
  begin
    owed[i] := true;
    if cache[i].valid & cache[i].data.base = b then
      cache[i].data.stale := true;
    end;
    if fill.state = FILL_READ & fill.index = i & fill.base = b then
      fill.data.stale := true;
    end;
    if op.busy & op.index = i then
      op.excuse := true;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Fabric ends
-- ----------------------------------------------------------------------------

rule "snapshot request"
  !fabric_end_reset() & snap_pending & snap.send = SEND_IDLE & !snap.ack_seen
==>
begin
  snap_held    := fab_base;
  snap_pending := false;
  snap.send    := SEND_REQ;
  snap.open    := true;
end;

rule "invalidation request"
  !fabric_end_reset() & inval_pending & inval.send = SEND_IDLE & !inval.ack_seen
==>
begin
  inval_pending := false;
  inval.send    := SEND_REQ;
  inval.open    := true;
end;

rule "snapshot acknowledge rises"
  !fabric_end_reset() & snap.ack_sync & !snap.ack_seen
==>
begin
  snap.ack_seen := true;
  if snap.send != SEND_REQ then
    error "unexpected snapshot acknowledge";
  end;
  if snap.open then
    error "snapshot acknowledged but never taken";
  end;
  snap.send := SEND_DROP;
end;

rule "snapshot acknowledge falls"
  !fabric_end_reset() & !snap.ack_sync & snap.ack_seen
==>
begin
  snap.ack_seen := false;
  if snap.send != SEND_DROP then
    error "unexpected snapshot acknowledge fall";
  end;
  snap.send := SEND_IDLE;
end;

rule "invalidation acknowledge rises"
  !fabric_end_reset() & inval.ack_sync & !inval.ack_seen
==>
begin
  inval.ack_seen := true;
  if inval.send != SEND_REQ then
    error "unexpected invalidation acknowledge";
  end;
  if inval.open then
    error "invalidation acknowledged but never taken";
  end;
  inval.send := SEND_DROP;
end;

rule "invalidation acknowledge falls"
  !fabric_end_reset() & !inval.ack_sync & inval.ack_seen
==>
begin
  inval.ack_seen := false;
  if inval.send != SEND_DROP then
    error "unexpected invalidation acknowledge fall";
  end;
  inval.send := SEND_IDLE;
end;

-- ----------------------------------------------------------------------------
-- Synchronizers
-- ----------------------------------------------------------------------------

rule "snapshot request synchronized"
  !core_end_reset() & snap.req_sync != (snap.send = SEND_REQ)
==>
begin
  snap.req_sync := !snap.req_sync;
end;

rule "snapshot acknowledge synchronized"
  !fabric_end_reset() & snap.ack_sync != snap.ack
==>
begin
  snap.ack_sync := !snap.ack_sync;
end;

rule "invalidation request synchronized"
  !core_end_reset() & inval.req_sync != (inval.send = SEND_REQ)
==>
begin
  inval.req_sync := !inval.req_sync;
end;

rule "invalidation acknowledge synchronized"
  !fabric_end_reset() & inval.ack_sync != inval.ack
==>
begin
  inval.ack_sync := !inval.ack_sync;
end;

-- ----------------------------------------------------------------------------
-- Core ends
-- ----------------------------------------------------------------------------

-- The snapshot is applied when it is taken, between lookups, and the
-- acknowledge means applied. A waiting miss does not hold it back.
rule "snapshot taken"
  !core_end_reset() & snap.req_sync & !snap.req_seen &
  !((clear_next | snap_held != core_base) & wrap_hazard())
==>
begin
  snap.req_seen := true;
  if snap.ack then
    error "unexpected snapshot request";
  end;
  if !snap.open then
    error "snapshot taken twice";
  end;
  snap.open := false;

  if clear_next | snap_held != core_base then
    clear_cache();
    advance_epoch();
    clear_next := false;
  end;
  core_base  := snap_held;
  base_known := true;
  base_sent  := true;
  snap.ack   := true;
end;

rule "snapshot request falls"
  !core_end_reset() & !snap.req_sync & snap.req_seen
==>
begin
  snap.req_seen := false;
  if !snap.ack then
    error "unexpected snapshot request fall";
  end;
  snap.ack := false;
end;

rule "invalidation taken"
  !core_end_reset() & inval.req_sync & !inval.req_seen & !wrap_hazard()
==>
begin
  inval.req_seen := true;
  if inval.ack then
    error "unexpected invalidation request";
  end;
  if !inval.open then
    error "invalidation taken twice";
  end;
  inval.open := false;

  if inval_held = INDEX_COUNT then
    clear_cache();
  else
    cache[inval_held].valid := false;
    undefine cache[inval_held].data;
    owed[inval_held] := false;
  end;
  advance_epoch();
  inval.ack := true;
end;

rule "invalidation request falls"
  !core_end_reset() & !inval.req_sync & inval.req_seen
==>
begin
  inval.req_seen := false;
  if !inval.ack then
    error "unexpected invalidation request fall";
  end;
  inval.ack := false;
end;

-- ----------------------------------------------------------------------------
-- Operations and the L1 port
-- ----------------------------------------------------------------------------

ruleset i : index_t do
  rule "operation issued"
    !core_in_core & base_known & !op.busy
  ==>
  begin
    assert base_sent "operation started before any snapshot arrived";
    if !snap_busy() then
      assert core_base = fab_base "operation started with an old DESC_BASE";
    end;

    op.busy   := true;
    op.index  := i;
    op.base   := core_base;
    op.excuse := owed[i];

    if cache[i].valid then
      use_desc(cache[i].data);
      finish_op();
    else
      fill.state := FILL_REQUESTED;
      fill.index := i;
      fill.base  := core_base;
      fill.epoch := epoch;
    end;
  end;
end;

rule "L1 reads the descriptor"
  !core_in_core & fill.state = FILL_REQUESTED
==>
begin
  fill.state      := FILL_READ;
  fill.data.base  := fill.base;
  fill.data.stale := false;
end;

-- An errored fill gives the operation an invalid descriptor and installs
-- nothing.
ruleset l1_error : boolean do
  rule "L1 returns the fill"
    !core_in_core & fill.state = FILL_READ
  ==>
  begin
    if !op.busy | op.index != fill.index then
      error "fill return with no waiting operation";
    end;
    if !l1_error then
      use_desc(fill.data);
      if fill.epoch = epoch then
        cache[fill.index].valid := true;
        cache[fill.index].data  := fill.data;
      end;
    end;
    undefine fill;
    fill.state := FILL_NONE;
    finish_op();
  end;
end;

-- ----------------------------------------------------------------------------
-- Resets
-- ----------------------------------------------------------------------------

rule "rst_core_n asserted"
  resets_allowed & !core_pin & !core_in_core & !core_in_fabric
==>
begin
  core_pin := true;
end;

rule "rst_core_n released"
  core_pin & core_in_core & core_in_fabric
==>
begin
  core_pin := false;
end;

-- The L1 shares the core reset, so an outstanding fill is dropped with it.
rule "core reset reaches the core"
  core_pin & !core_in_core
==>
begin
  core_in_core := true;
  finish_op();
  undefine fill;
  fill.state := FILL_NONE;
  clear_cache();
  epoch      := 0;
  core_base  := 0;
  base_known := false;
  base_sent  := false;
  clear_next := true;
  reset_core_end(snap);
  reset_core_end(inval);
end;

rule "core reset reaches the fabric"
  core_pin & !core_in_fabric
==>
begin
  core_in_fabric := true;
  reset_fabric_end(snap);
  reset_fabric_end(inval);
  snap_pending  := true;
  inval_pending := false;
end;

rule "core reset leaves the core"
  !core_pin & core_in_core
==>
begin
  core_in_core := false;
end;

rule "core reset leaves the fabric"
  !core_pin & core_in_fabric
==>
begin
  core_in_fabric := false;
end;

rule "rst_fabric_n asserted"
  resets_allowed & !fabric_pin & !fabric_in_fabric & !fabric_in_core
==>
begin
  fabric_pin := true;
end;

rule "rst_fabric_n released"
  fabric_pin & fabric_in_fabric & fabric_in_core
==>
begin
  fabric_pin := false;
end;

rule "fabric reset reaches the fabric"
  fabric_pin & !fabric_in_fabric
==>
begin
  fabric_in_fabric := true;
  fab_base := 0;
  reset_fabric_end(snap);
  reset_fabric_end(inval);
  snap_pending  := true;
  inval_pending := false;
end;

rule "fabric reset reaches the core"
  fabric_pin & !fabric_in_core
==>
begin
  fabric_in_core := true;
  reset_core_end(snap);
  reset_core_end(inval);
  clear_next := true;
end;

rule "fabric reset leaves the fabric"
  !fabric_pin & fabric_in_fabric
==>
begin
  fabric_in_fabric := false;
end;

rule "fabric reset leaves the core"
  !fabric_pin & fabric_in_core
==>
begin
  fabric_in_core := false;
end;

-- Stopping resets for good lets the liveness check below ask for progress
-- without a reset to clear the way.
rule "no further resets"
  resets_allowed
==>
begin
  resets_allowed := false;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "snapshot converges"
  quiet() -> (base_known & core_base = fab_base);

invariant "invalid entries hold no data"
  forall i : index_t do
    !cache[i].valid -> isundefined(cache[i].data.base)
  end;

cover "fill outlives its epoch"
  fill.state = FILL_READ & fill.epoch != epoch;

cover "invalidation held for the wrap"
  wrap_hazard() & inval.req_sync & !inval.req_seen & !core_end_reset();

cover "miss waits through a fabric reset"
  op.busy & fabric_in_fabric;

cover "stale entry still valid"
  exists i : index_t do cache[i].valid & cache[i].data.stale end;

cover "request seen after its fabric end was reset"
  snap.req_sync & fabric_end_reset() & !core_end_reset();

liveness "every state can drain"
  quiet();
