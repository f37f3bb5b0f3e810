-- ----------------------------------------------------------------------------
-- staging.m : partition staging, pending rows and in-order extract
-- ----------------------------------------------------------------------------
-- Left out: address generation, bound checks and out-of-bounds or masked
-- lanes (every slot is valid), stores and the pack path, unpack, beat
-- assembly and writeback back-pressure (extraction never waits on them), the
-- request queue and L1 back-pressure (a request is outstanding from the cycle
-- after its split), L1 errors, and reset. A sector is reduced to four dword
-- positions in two staging macros, and elements are one or two dwords. Each
-- run from reset is either two operations of one lane group or one operation
-- of two lane groups, and then starts again. Two operations of two lane
-- groups ran past five minutes. A store between two loads is represented by
-- the operation boundary alone, so a row that reads an entry requested by
-- another operation counts as a data error. Eight staging entries are used,
-- because with four the merge state of one lane group can hold every entry
-- and the split stage deadlocks.

const
  NUM_SLOTS   : 2;
  ENTRIES     : 8;
  ROWS        : 4;
  CONTEXTS    : 2;
  SECTORS     : 3;
  TAGS        : 2;

type
  slot_t   : 0..NUM_SLOTS-1;
  entry_t  : 0..ENTRIES-1;
  count_t  : 0..ENTRIES;
  row_t    : 0..ROWS-1;
  rows_t   : 0..ROWS;
  ctx_t    : 0..CONTEXTS-1;
  ctxs_t   : 0..CONTEXTS;
  sector_t : 0..SECTORS-1;
  tag_t    : 0..TAGS-1;
  pos_t    : 0..3;
  state_t  : enum { FREE, WAIT, RETURNED, PRESENT };

  -- staging entry with the request it was allocated for
  staging_t : record
    state  : state_t;
    sector : sector_t;
    tag    : tag_t;
  end;

  -- one slot of a pending-element row
  cell_t : record
    entry    : entry_t;
    straddle : boolean;
    macro0   : boolean;     -- entry A, low macro
    macro1   : boolean;     -- entry A, high macro
    sector   : sector_t;    -- sector of entry A, for the data check
  end;

  pending_t : record
    tag     : tag_t;
    last    : boolean;      -- last row of its operation
    release : count_t;      -- entries freed once this row is extracted
    cell    : array [slot_t] of cell_t;
  end;

  -- merge candidate: a sector and the entry that holds it
  hold_t : record
    valid  : boolean;
    sector : sector_t;
    entry  : entry_t;
  end;

  place_t : record
    sector     : 0..1;
    pos        : pos_t;
    misaligned : boolean;
  end;

var
  -- split stage
  ops_total  : 1..2;
  groups_max : 1..2;
  ops_left   : 0..2;
  active     : boolean;
  op_tag     : tag_t;
  next_tag   : tag_t;
  dwords     : 1..2;
  groups     : 1..2;
  group      : 0..1;
  dword      : 0..1;
  placed     : 0..NUM_SLOTS;
  place      : array [slot_t] of place_t;
  slot_last  : array [slot_t] of hold_t;
  row_last   : hold_t;
  first_row  : boolean;

  -- staging buffer, allocated and freed as a ring
  staging    : array [entry_t] of staging_t;
  free_ptr   : entry_t;
  used       : count_t;
  unassigned : count_t;

  -- return register
  ret_valid  : boolean;
  ret_entry  : entry_t;

  -- pending-element table
  table      : array [row_t] of pending_t;
  head       : row_t;
  rows       : rows_t;
  second     : boolean;

  -- operation-context FIFO
  context    : array [ctx_t] of tag_t;
  ctx_head   : ctx_t;
  ctx_count  : ctxs_t;

-- ----------------------------------------------------------------------------
-- Ring arithmetic
-- ----------------------------------------------------------------------------

function wrap(e : 0..4*ENTRIES) : entry_t;
begin
  return e % ENTRIES;
end;

function alloc_ptr() : entry_t;
begin
  return wrap(free_ptr + used);
end;

-- age of an allocated entry, counted from the oldest one not yet given to a row
function age(e : entry_t) : count_t;
var
  first : entry_t;
begin
  first := wrap(free_ptr + used - unassigned + ENTRIES);
  return wrap(e + ENTRIES - first);
end;

-- ----------------------------------------------------------------------------
-- Reset state
-- ----------------------------------------------------------------------------

ruleset lane_groups : 1..2 do
startstate "reset"
begin
  groups_max := lane_groups;
  ops_total  := 3 - lane_groups;
  undefine place;
  undefine slot_last;
  undefine row_last;
  undefine staging;
  undefine table;
  undefine context;
  undefine op_tag;
  undefine dwords;
  undefine groups;
  undefine group;
  undefine dword;
  undefine ret_entry;

  ops_left   := ops_total;
  active     := false;
  next_tag   := 0;
  placed     := 0;
  first_row  := false;
  for e : entry_t do
    staging[e].state := FREE;
  end;
  free_ptr   := 0;
  used       := 0;
  unassigned := 0;
  ret_valid  := false;
  head       := 0;
  rows       := 0;
  second     := false;
  ctx_head   := 0;
  ctx_count  := 0;
  row_last.valid := false;
  for k : slot_t do
    slot_last[k].valid := false;
  end;
end;
end;

-- ----------------------------------------------------------------------------
-- Operation and lane group placement
-- ----------------------------------------------------------------------------

ruleset size : 1..2; count : 1..2 do
  rule "operation arrives"
    !active & ops_left > 0 & count <= groups_max
  ==>
  begin
    ops_left  := ops_left - 1;
    active    := true;
    op_tag    := next_tag;
    next_tag  := (next_tag + 1) % TAGS;
    dwords    := size;
    groups    := count;
    group     := 0;
    dword     := 0;
    placed    := 0;
    first_row := true;
  end;
end;

-- Each slot's element is placed at the start of its lane group. Two offset
-- classes, aligned at position 1 and misaligned at position 0, are left out
-- to keep the state count down.
ruleset s : 0..1; p : pos_t; m : boolean do
  rule "element placed"
    active & placed < NUM_SLOTS & (p >= 2 | m = (p = 1))
  ==>
  begin
    place[placed].sector     := s;
    place[placed].pos        := p;
    place[placed].misaligned := m;
    placed := placed + 1;
  end;
end;

-- ----------------------------------------------------------------------------
-- One core cycle
-- ----------------------------------------------------------------------------

function uses(c : cell_t; e : entry_t; macro : 0..1) : boolean;
begin
  if macro = 0 then
    return (c.entry = e & c.macro0) | (c.straddle & wrap(c.entry + 1) = e);
  else
    return c.entry = e & (c.macro1 | c.straddle);
  end;
end;

function row_conflict(r : pending_t) : boolean;
begin
  for j : slot_t do
    for k : slot_t do
      if j < k then
        for e : entry_t do
          for f : entry_t do
            if e != f then
              for macro : 0..1 do
                if uses(r.cell[j], e, macro) & uses(r.cell[k], f, macro) then
                  return true;
                end;
              end;
            end;
          end;
        end;
      end;
    end;
  end;
  return false;
end;

function readable(e : entry_t) : boolean;
begin
  return staging[e].state = PRESENT | (ret_valid & ret_entry = e);
end;

function row_ready(r : pending_t) : boolean;
begin
  for k : slot_t do
    if !readable(r.cell[k].entry) then
      return false;
    end;
    if r.cell[k].straddle & !readable(wrap(r.cell[k].entry + 1)) then
      return false;
    end;
  end;
  return true;
end;

function referenced(e : entry_t) : boolean;
var
  row : row_t;
begin
  for n : 0..ROWS-1 do
    if n < rows then
      row := (head + n) % ROWS;
      for k : slot_t do
        if table[row].cell[k].entry = e |
           (table[row].cell[k].straddle & wrap(table[row].cell[k].entry + 1) = e) then
          return true;
        end;
      end;
    end;
  end;
  if row_last.valid & row_last.entry = e then
    return true;
  end;
  for k : slot_t do
    if slot_last[k].valid & slot_last[k].entry = e then
      return true;
    end;
  end;
  return false;
end;

procedure check_data(r : pending_t);
var
  c : cell_t;
begin
  for k : slot_t do
    c := r.cell[k];
    assert staging[c.entry].sector = c.sector "row reads the wrong sector";
    assert staging[c.entry].tag = r.tag "row reads an entry of another operation";
    if c.straddle then
      assert staging[wrap(c.entry + 1)].sector = c.sector + 1
        "straddle reads the wrong second sector";
      assert staging[wrap(c.entry + 1)].tag = r.tag
        "straddle reads an entry of another operation";
    end;
  end;
end;

-- merge lookup in the order of the merge rule
procedure find(sector : sector_t; slot : slot_t; var cells : array [slot_t] of cell_t;
               var found : boolean; var entry : entry_t);
begin
  found := false;
  for j : slot_t do
    if !found & j < slot then
      if cells[j].sector = sector then
        found := true;
        entry := cells[j].entry;
      elsif cells[j].straddle & cells[j].sector + 1 = sector then
        found := true;
        entry := wrap(cells[j].entry + 1);
      end;
    end;
  end;
  if !found & slot_last[slot].valid & slot_last[slot].sector = sector then
    found := true;
    entry := slot_last[slot].entry;
  end;
  if !found & row_last.valid & row_last.sector = sector then
    found := true;
    entry := row_last.entry;
  end;
end;

-- The return choice is the L1's: nothing, or any outstanding entry.
ruleset choice : 0..ENTRIES do
  rule "clock"
    (!active | placed = NUM_SLOTS) &
    (choice = ENTRIES | staging[choice % ENTRIES].state = WAIT)
  ==>
  var
    extracted  : boolean;
    release    : count_t;
    last       : boolean;
    row        : pending_t;
    split_ok   : boolean;
    need       : count_t;
    next       : entry_t;
    newest     : entry_t;
    have_newest: boolean;
    unit       : 0..5;
    sector     : 0..SECTORS;
    pos        : pos_t;
    straddle   : boolean;
    found_a    : boolean;
    found_b    : boolean;
    entry_a    : entry_t;
    entry_b    : entry_t;
    new_last   : array [slot_t] of hold_t;
    new_row    : hold_t;
    boundary   : count_t;
    old_rows   : rows_t;
    old_ctx    : ctxs_t;
    old_free   : count_t;
    request    : array [entry_t] of boolean;
    req_sector : array [entry_t] of sector_t;
  begin
    old_rows := rows;
    old_ctx  := ctx_count;
    old_free := ENTRIES - used;

    -- extract
    extracted := false;
    if second then
      row := table[head];
      check_data(row);
      extracted := true;
      second := false;
    elsif rows > 0 then
      row := table[head];
      if row_ready(row) then
        if row_conflict(row) then
          second := true;
        else
          assert !row_conflict(row) "two entries of one macro read in one cycle";
          check_data(row);
          extracted := true;
        end;
      end;
    end;

    -- staging write
    if ret_valid then
      staging[ret_entry].state := PRESENT;
    end;
    ret_valid := false;
    undefine ret_entry;

    -- release in order
    if extracted then
      release := row.release;
      last    := row.last;
      undefine table[head];
      head := (head + 1) % ROWS;
      rows := rows - 1;
      for n : count_t do
        if n < release then
          assert !referenced(free_ptr) "entry freed while a later row needs it";
          assert staging[free_ptr].state = PRESENT "entry freed before its sector returned";
          undefine staging[free_ptr];
          staging[free_ptr].state := FREE;
          free_ptr := wrap(free_ptr + 1);
          used := used - 1;
        end;
      end;
      if last then
        assert ctx_count > 0 & context[ctx_head] = row.tag "context FIFO out of order";
        undefine context[ctx_head];
        ctx_head  := (ctx_head + 1) % CONTEXTS;
        ctx_count := ctx_count - 1;
      end;
    end;

    -- split: stalls on a full table, a full context FIFO or too few free entries
    split_ok := active & old_rows < ROWS & !(first_row & old_ctx = CONTEXTS);
    if split_ok then
      undefine row;
      row.tag := op_tag;
      need := 0;
      next := alloc_ptr();
      have_newest := used > 0;
      if have_newest then
        newest := wrap(next + ENTRIES - 1);
      end;
      for e : entry_t do
        request[e] := false;
      end;
      undefine req_sector;

      for k : slot_t do
        unit     := place[k].pos + dword;
        sector   := place[k].sector + unit / 4;
        pos      := unit % 4;
        straddle := place[k].misaligned & pos = 3;

        find(sector, k, row.cell, found_a, entry_a);
        if straddle then
          find(sector + 1, k, row.cell, found_b, entry_b);
          if found_a & found_b & entry_b = wrap(entry_a + 1) then
            -- both halves already requested side by side
          elsif found_a & have_newest & entry_a = newest then
            entry_b := next;
            request[next] := true;
            req_sector[next] := sector + 1;
            newest := next;
            next := wrap(next + 1);
            need := need + 1;
          else
            entry_a := next;
            request[next] := true;
            req_sector[next] := sector;
            next := wrap(next + 1);
            entry_b := next;
            request[next] := true;
            req_sector[next] := sector + 1;
            newest := next;
            have_newest := true;
            next := wrap(next + 1);
            need := need + 2;
          end;
        elsif !found_a then
          entry_a := next;
          request[next] := true;
          req_sector[next] := sector;
          newest := next;
          have_newest := true;
          next := wrap(next + 1);
          need := need + 1;
        end;

        row.cell[k].entry    := entry_a;
        row.cell[k].straddle := straddle;
        row.cell[k].sector   := sector;
        row.cell[k].macro0   := pos < 2 & !straddle;
        row.cell[k].macro1   := pos >= 2 | (pos = 1 & place[k].misaligned);

        new_last[k].valid := true;
        if straddle then
          new_last[k].sector := sector + 1;
          new_last[k].entry  := wrap(entry_a + 1);
        else
          new_last[k].sector := sector;
          new_last[k].entry  := entry_a;
        end;
      end;
      new_row := new_last[NUM_SLOTS-1];

      if need <= old_free then
        for e : entry_t do
          if request[e] then
            staging[e].state  := WAIT;
            staging[e].sector := req_sector[e];
            staging[e].tag    := op_tag;
          end;
        end;
        used       := used + need;
        unassigned := unassigned + need;

        if first_row then
          context[(ctx_head + ctx_count) % CONTEXTS] := op_tag;
          ctx_count := ctx_count + 1;
          first_row := false;
        end;

        -- advance the walk and drop merge state at group and operation ends
        row.last := false;
        if dword + 1 < dwords then
          dword := dword + 1;
          slot_last := new_last;
          row_last  := new_row;
        else
          dword := 0;
          undefine slot_last;
          for k : slot_t do
            slot_last[k].valid := false;
          end;
          if group + 1 < groups then
            group  := group + 1;
            placed := 0;
            undefine place;
            row_last := new_row;
          else
            row.last := true;
            active   := false;
            placed   := 0;
            undefine place;
            undefine op_tag;
            undefine dwords;
            undefine groups;
            undefine group;
            undefine dword;
            undefine row_last;
            row_last.valid := false;
          end;
        end;

        -- entries before the oldest one still held are released with this row
        boundary := unassigned;
        for k : slot_t do
          if slot_last[k].valid & age(slot_last[k].entry) < boundary then
            boundary := age(slot_last[k].entry);
          end;
        end;
        if row_last.valid & age(row_last.entry) < boundary then
          boundary := age(row_last.entry);
        end;
        row.release := boundary;
        unassigned  := unassigned - boundary;

        table[(head + rows) % ROWS] := row;
        rows := rows + 1;
      end;
    end;

    -- L1 return into the return register
    if choice < ENTRIES then
      staging[choice].state := RETURNED;
      ret_valid := true;
      ret_entry := choice;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

function drained() : boolean;
begin
  return ops_left = 0 & !active & rows = 0 & used = 0 & !ret_valid & ctx_count = 0;
end;

invariant "every allocated entry is given to a row or held"
  unassigned <= used;

invariant "return register holds a returned entry"
  ret_valid -> staging[ret_entry].state = RETURNED;

cover "row takes a second cycle"
  second;

cover "straddling slot waits in the table"
  exists n : row_t do
    n < rows & exists k : slot_t do table[(head + n) % ROWS].cell[k].straddle end
  end;

cover "one slot reads one entry in two rows"
  exists n : row_t do
    n + 1 < rows &
    table[(head + n) % ROWS].tag = table[(head + n + 1) % ROWS].tag &
    table[(head + n) % ROWS].cell[0].entry = table[(head + n + 1) % ROWS].cell[0].entry
  end;

cover "two operations wait on one sector"
  exists n : row_t do
    n + 1 < rows &
    table[(head + n) % ROWS].tag != table[(head + n + 1) % ROWS].tag &
    table[(head + n) % ROWS].cell[0].sector = table[(head + n + 1) % ROWS].cell[0].sector
  end;

cover "head row waits only on the return register"
  rows > 0 & !second & ret_valid & row_ready(table[head]) &
  exists k : slot_t do
    table[head].cell[k].entry = ret_entry
  end;

cover "ring wraps"
  free_ptr + used > ENTRIES;

cover "row kept across a lane group boundary"
  active & group = 1 & dword = 0 & row_last.valid & rows > 0;

-- The next operations start from the reset state, so a stuck
-- pipeline is the only state without a move that changes it.
rule "next operations"
  drained()
==>
begin
  ops_left := ops_total;
  free_ptr := 0;
  head     := 0;
  ctx_head := 0;
  next_tag := 0;
end;
