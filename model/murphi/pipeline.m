const
  CLIENTS : 2;
  CONTEXTS : 2;
  BANKS : 2;
  ROWS : 2;
  CELLS : 3;                            -- cell = bank * ROWS + row, bank 1 has one row
  ADMIT_CELLS : 2;                      -- stands for the 80 free cells at admission
  QUOTA : 2;
  PATH_CELLS : 1;                       -- output FIFO and release FIFO together
  PATH_CYCLES : 8;                      -- bank read to the first cycle on rel_
  LEAD_BOUND : 5;                       -- cycles from the verdict of a passed cell to the last overtaken transfer

  -- RULE SWITCHES
  A1_RULE : true;                       -- return at the last accept, else at the last bank read
  CHECK_A1_ORDER : true;                -- no passed cell ahead of a released one
  CHECK_LEAD : false;                   -- bound the A0 lead while rel_ready stays high
  RETURN_ON_COUNT : true;               -- else A1 returns at the accept of a chain-last cell
  EVALUATE_EVERY_CYCLE : true;          -- else only after a RELEASE, a last bank read or an accept
  FORWARD_READ_CYCLE : true;            -- I4 sees the state write of the read cycle
  BLOCK_RETURN_IN_FLIGHT : true;        -- no return while the client has a cell at I4 or I5
  BYPASS_READ : true;                   -- store path into a link read of the same cycle
  BYPASS_HELD : true;                   -- store path into the entry read the cycle before
  BYPASS_STALLED : true;                -- store path into the entry held over a drain stall
  DRAIN_YIELDS : true;                  -- a store wins the bank and the drain waits
  KEEP_OPEN_TAIL : true;                -- the drain never sends the tail of an open frame

type
  client_t : scalarset (CLIENTS);
  context_t : 0..CONTEXTS-1;
  bank_t : 0..BANKS-1;
  cell_t : 0..CELLS-1;
  live_t : 0..CELLS+PATH_CELLS;
  mode_t : enum { PASS, HOLD, DRAIN };
  action_t : enum { SEND, STORE, DISCARD };
  input_t : enum { IDLE, OTHER_SLICE, ONE_CELL, FIRST_CELL, LAST_CELL };
  command_t : enum { NO_COMMAND, HOLD_COMMAND, RELEASE_COMMAND };

  table_rec : record
    mode : mode_t;
    context : context_t;
  end;

  write_rec : record
    valid : boolean;
    client : client_t;
    entry : table_rec;
  end;

  lookup_rec : record                   -- I4
    valid : boolean;
    other : boolean;
    client : client_t;
    sof : boolean;
    eof : boolean;
    entry : table_rec;                  -- state table read data, I4 only
  end;

  verdict_rec : record                  -- I5
    valid : boolean;
    local : boolean;                    -- a cell of this slice, not only a frame closure
    client : client_t;
    action : action_t;
    context : context_t;
    eof : boolean;
    close : boolean;                    -- closes the stored frame of close_context
    close_tail : boolean;               -- and that frame's last stored cell lacks its end
    close_context : context_t;
    open : boolean;                     -- first cell of a held frame
    last : boolean;                     -- the frame ends with this cell
  end;

  context_rec : record
    busy : boolean;
    client : client_t;
    head : cell_t;
    tail : cell_t;
    count : 0..CELLS;
    tail_eof : boolean;                 -- end of frame of the tail, kept until a cell is linked behind it
    open : boolean;
    outstanding : 0..PATH_CELLS+1;      -- the accept register holds one more
    returned : boolean;
    queued : boolean;
    mid_frame : boolean;
    event : boolean;                    -- completion may be evaluated in this cycle
  end;

  link_rec : record
    valid : boolean;
    next : cell_t;
    eof : boolean;                      -- end of frame of this cell
  end;

  bank_rec : record
    used : boolean;
    client : client_t;
    rank : live_t;
  end;

  path_rec : record
    age : 1..PATH_CYCLES;
    client : client_t;
    context : context_t;
    rank : live_t;
    sof : boolean;
    eof : boolean;
    last : boolean;                     -- the read left the queue empty
  end;

  link_write_rec : record
    valid : boolean;
    address : cell_t;
    entry : link_rec;
  end;

var
  table : array [client_t] of table_rec;
  compare : lookup_rec;                 -- I4
  verdict : verdict_rec;                -- I5

  frame_active : boolean;
  frame_client : client_t;
  frame_action : action_t;
  frame_context : context_t;
  frame_tail_open : boolean;

  context : array [context_t] of context_rec;
  link : array [cell_t] of link_rec;
  bank : array [cell_t] of bank_rec;
  live : array [client_t] of live_t;

  drain_order : array [context_t] of context_t;
  drain_count : 0..CONTEXTS;
  drain_valid : boolean;                -- a link read of drain_cell returned this cycle
  drain_context : context_t;
  drain_cell : cell_t;
  drain_link : link_rec;

  path : array [0..PATH_CELLS-1] of path_rec;
  path_count : 0..PATH_CELLS;
  accept_valid : boolean;
  accept_context : context_t;
  accept_last : boolean;

  rel_open : array [client_t] of boolean;
  overtaken : array [client_t] of live_t;  -- released cells that a passed cell has overtaken
  lead : array [client_t] of 0..LEAD_BOUND+1;
  quiet : boolean;

-- HELPERS

function bank_of(i : cell_t) : bank_t;
begin
  return i / ROWS;
end;

function free_in_bank(b : bank_t) : 0..ROWS;
var n : 0..ROWS;
begin
  n := 0;
  for i : cell_t do
    if bank_of(i) = b & !bank[i].used then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function free_cells() : 0..CELLS;
var n : 0..CELLS;
begin
  n := 0;
  for i : cell_t do
    if !bank[i].used then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function stored_cells(c : client_t) : 0..CELLS;
var n : 0..CELLS;
begin
  n := 0;
  for i : cell_t do
    if bank[i].used then
      if bank[i].client = c then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

function path_cells_of_client(c : client_t) : 0..PATH_CELLS;
var n : 0..PATH_CELLS;
begin
  n := 0;
  for k : 0..PATH_CELLS-1 do
    if k < path_count then
      if path[k].client = c then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

function path_cells_of_context(x : context_t) : 0..PATH_CELLS;
var n : 0..PATH_CELLS;
begin
  n := 0;
  for k : 0..PATH_CELLS-1 do
    if k < path_count then
      if path[k].context = x then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

procedure retire(c : client_t; r : live_t);
begin
  assert live[c] > 0 "retired a cell that is not live";
  for i : cell_t do
    if bank[i].used then
      if bank[i].client = c & bank[i].rank > r then
        bank[i].rank := bank[i].rank - 1;
      endif;
    endif;
  endfor;
  for k : 0..PATH_CELLS-1 do
    if k < path_count then
      if path[k].client = c & path[k].rank > r then
        path[k].rank := path[k].rank - 1;
      endif;
    endif;
  endfor;
  live[c] := live[c] - 1;
end;

procedure enqueue_drain(x : context_t);
begin
  assert !context[x].queued "context queued twice for the drain";
  drain_order[drain_count] := x;
  drain_count := drain_count + 1;
  context[x].queued := true;
end;

procedure dequeue_drain(x : context_t);
var k : 0..CONTEXTS;
begin
  assert context[x].queued "context left the drain order twice";
  k := 0;
  while drain_order[k] != x do
    k := k + 1;
  endwhile;
  while k + 1 < drain_count do
    drain_order[k] := drain_order[k + 1];
    k := k + 1;
  endwhile;
  drain_count := drain_count - 1;
  undefine drain_order[drain_count];
  context[x].queued := false;
end;

procedure free_context(x : context_t);
begin
  assert context[x].count = 0 "context freed with stored cells";
  assert context[x].outstanding = 0 "context freed with cells on the release path";
  assert !context[x].queued "context freed in the drain order";
  undefine context[x];
  context[x].busy := false;
end;

function head_ready(x : context_t) : boolean;
begin
  if context[x].count = 0 then
    return false;
  endif;
  if KEEP_OPEN_TAIL & context[x].count = 1 & !context[x].tail_eof then
    return false;
  endif;
  return true;
end;

function in_flight(c : client_t) : boolean;
begin
  if compare.valid & !compare.other then
    if compare.client = c then
      return true;
    endif;
  endif;
  if verdict.valid & verdict.local then
    if verdict.client = c then
      return true;
    endif;
  endif;
  return false;
end;

function can_return(x : context_t) : boolean;
var c : client_t;
begin
  if !context[x].busy | context[x].returned then
    return false;
  endif;
  c := context[x].client;
  if table[c].mode != DRAIN then
    return false;
  endif;
  if context[x].count != 0 | context[x].open then
    return false;
  endif;
  if BLOCK_RETURN_IN_FLIGHT & in_flight(c) then
    return false;
  endif;
  if (!EVALUATE_EVERY_CYCLE | (A1_RULE & !RETURN_ON_COUNT)) & !context[x].event then
    return false;
  endif;
  if A1_RULE & RETURN_ON_COUNT then
    return context[x].outstanding = 0;
  endif;
  return true;
end;

function context_settled(x : context_t) : boolean;
begin
  if !context[x].busy then
    return true;
  endif;
  if context[x].returned then
    return false;
  endif;
  return table[context[x].client].mode = HOLD | context[x].open;
end;

-- Walk every chain once, so that each stored cell is reached from exactly one head.
function cells_owned_once() : boolean;
var seen : array [cell_t] of boolean; i : cell_t;
begin
  for j : cell_t do
    seen[j] := false;
  endfor;
  for x : context_t do
    if context[x].busy & context[x].count > 0 then
      if isundefined(context[x].head) then
        return false;
      endif;
      i := context[x].head;
      for k : 1..CELLS do
        if k <= context[x].count then
          if seen[i] | !bank[i].used then
            return false;
          endif;
          if bank[i].client != context[x].client then
            return false;
          endif;
          seen[i] := true;
          if k < context[x].count then
            if !link[i].valid then
              return false;
            endif;
            i := link[i].next;
          elsif i != context[x].tail | link[i].valid then
            return false;
          endif;
        endif;
      endfor;
    endif;
  endfor;
  for j : cell_t do
    if bank[j].used & !seen[j] then
      return false;
    endif;
  endfor;
  return true;
end;

function pass_ok(c : client_t) : boolean;
begin
  if stored_cells(c) != 0 then
    return false;
  endif;
  if CHECK_A1_ORDER & live[c] != 0 then
    return false;
  endif;
  return true;
end;

procedure end_frame();
begin
  frame_active := false;
  undefine frame_client;
  undefine frame_action;
  undefine frame_context;
  frame_tail_open := false;
end;

-- ONE CORE CLOCK CYCLE

procedure cycle(input : input_t; cell_client : client_t;
                command : command_t; command_client : client_t; ready : boolean);
var
  before : array [context_t] of context_rec;
  write_now : write_rec;
  link_write : link_write_rec;
  accept_next_valid : boolean;
  accept_next_context : context_t;
  accept_next_last : boolean;
  event_next : array [context_t] of boolean;
  touched : array [context_t] of boolean;
  e : path_rec;
  x : context_t;
  y : context_t;
  c : client_t;
  q : cell_t;
  n : cell_t;
  entry : table_rec;
  found : boolean;
  drain_wants : boolean;
  drain_tail : boolean;
  store_bank_valid : boolean;
  store_bank : bank_t;
  store_behind : boolean;               -- this cycle's store links its cell behind drain_cell
  drain_sent : boolean;
  next_valid : boolean;
  next_cell : cell_t;
  opens : boolean;
  free_start : 0..CELLS;
  admit_free : 0..CELLS;
  admit_count : 0..CELLS;
  stored_valid : boolean;
  stored_context : context_t;
begin
  before := context;
  free_start := free_cells();
  stored_valid := false;
  undefine stored_context;
  undefine write_now;
  write_now.valid := false;
  undefine link_write;
  link_write.valid := false;
  accept_next_valid := false;
  undefine accept_next_context;
  undefine accept_next_last;
  for k : context_t do
    touched[k] := false;
    event_next[k] := false;
  endfor;

  -- COMMAND UNIT
  if command != NO_COMMAND then
    c := command_client;
    if command = HOLD_COMMAND then
      if table[c].mode = PASS then
        found := false;
        for k : context_t do
          if !found & !context[k].busy then
            x := k;
            found := true;
          endif;
        endfor;
        if found then
          context[x].busy := true;
          context[x].client := c;
          context[x].count := 0;
          context[x].tail_eof := false;
          context[x].open := false;
          context[x].outstanding := 0;
          context[x].returned := false;
          context[x].queued := false;
          context[x].mid_frame := false;
          context[x].event := false;
          write_now.valid := true;
          write_now.client := c;
          write_now.entry.mode := HOLD;
          write_now.entry.context := x;
        endif;
      endif;
    else
      if table[c].mode = HOLD then
        write_now.valid := true;
        write_now.client := c;
        write_now.entry.mode := DRAIN;
        write_now.entry.context := table[c].context;
        touched[table[c].context] := true;
        if !EVALUATE_EVERY_CYCLE | (A1_RULE & !RETURN_ON_COUNT) then
          event_next[table[c].context] := true;
        endif;
      endif;
    endif;
  endif;

  -- RETURN TO PASS
  -- The state table has one write port, so a return waits a cycle behind a command.
  if !write_now.valid then
    found := false;
    for k : context_t do
      if !found & can_return(k) then
        x := k;
        found := true;
      endif;
    endfor;
    if found then
      c := context[x].client;
      write_now.valid := true;
      write_now.client := c;
      write_now.entry.mode := PASS;
      undefine write_now.entry.context;
      if context[x].queued then
        dequeue_drain(x);
      endif;
      context[x].returned := true;
      if context[x].outstanding = 0 then
        free_context(x);
      endif;
    endif;
  endif;

  -- ACCEPT FROM THE RELEASE OUTPUT
  if accept_valid then
    x := accept_context;
    if !context[x].busy then
      error "accept for a free context";
    endif;
    if context[x].outstanding = 0 then
      error "accept for a context with no cell outstanding";
    endif;
    context[x].outstanding := context[x].outstanding - 1;
    if context[x].returned & context[x].outstanding = 0 then
      free_context(x);
    elsif !EVALUATE_EVERY_CYCLE | (A1_RULE & !RETURN_ON_COUNT & accept_last) then
      event_next[x] := true;
    endif;
  endif;

  -- RELEASE OUTPUT
  if ready & path_count > 0 & path[0].age = PATH_CYCLES then
    e := path[0];
    for k : 0..PATH_CELLS-1 do
      if k + 1 < PATH_CELLS then
        path[k] := path[k + 1];
      endif;
    endfor;
    path_count := path_count - 1;
    undefine path[path_count];
    assert e.rank = 0 "released cell leaves ahead of an older cell of its client";
    if e.sof then
      assert !rel_open[e.client] "released frame has no end of frame";
    else
      assert rel_open[e.client] "released cell outside a frame";
    endif;
    rel_open[e.client] := !e.eof;
    retire(e.client, e.rank);
    if overtaken[e.client] > 0 then
      overtaken[e.client] := overtaken[e.client] - 1;
      if overtaken[e.client] = 0 then
        lead[e.client] := 0;
      endif;
    endif;
    accept_next_valid := true;
    accept_next_context := e.context;
    if A1_RULE & !RETURN_ON_COUNT then
      accept_next_last := e.last;
    endif;
  endif;

  -- DRAIN REQUEST
  drain_wants := false;
  drain_tail := false;
  if drain_valid then
    x := drain_context;
    q := drain_cell;
    drain_tail := q = before[x].tail;
    if drain_tail & !before[x].tail_eof & KEEP_OPEN_TAIL then
      drain_valid := false;
      undefine drain_cell;
      undefine drain_link;
      dequeue_drain(x);
      undefine drain_context;
    elsif path_count < PATH_CELLS then
      drain_wants := true;
    endif;
  endif;

  -- STORE STAGE (I5)
  store_bank_valid := false;
  store_behind := false;
  undefine n;
  if verdict.valid then
    if verdict.close then
      y := verdict.close_context;
      if verdict.close_tail then
        if !context[y].busy | context[y].count = 0 then
          error "end of frame lost: the open tail was already read";
        endif;
        context[y].tail_eof := true;
        touched[y] := true;
      endif;
      context[y].open := false;
    endif;
  endif;

  if verdict.valid & verdict.local then
    c := verdict.client;

    if verdict.open then
      x := verdict.context;
      if !context[x].busy | context[x].returned | context[x].client != c then
        error "cell follows a context the client does not own";
      endif;
      context[x].open := true;
    endif;

    switch verdict.action
    case SEND:
      if !pass_ok(c) then
        error "passed cell overtakes a released cell";
      endif;
      if CHECK_LEAD & overtaken[c] = 0 then
        overtaken[c] := live[c];
        lead[c] := 0;
      endif;
    case STORE:
      x := verdict.context;
      if !context[x].busy | context[x].returned | context[x].client != c then
        error "cell follows a context the client does not own";
      endif;
      if drain_wants & free_in_bank(1 - bank_of(drain_cell)) > 0 then
        store_bank := 1 - bank_of(drain_cell);
      elsif drain_wants then
        store_bank := bank_of(drain_cell);
      elsif free_in_bank(1) >= free_in_bank(0) then
        store_bank := 1;
      else
        store_bank := 0;
      endif;
      store_bank_valid := true;
      found := false;
      for i : cell_t do
        if !found & bank_of(i) = store_bank & !bank[i].used then
          n := i;
          found := true;
        endif;
      endfor;
      if !found then
        error "no free cell for an admitted frame";
      endif;
      bank[n].used := true;
      bank[n].client := c;
      bank[n].rank := live[c];
      live[c] := live[c] + 1;
      undefine link[n];
      link[n].valid := false;
      if before[x].count = 0 then
        context[x].head := n;
      else
        link_write.valid := true;
        link_write.address := context[x].tail;
        link_write.entry.valid := true;
        link_write.entry.next := n;
        link_write.entry.eof := context[x].tail_eof;
        if drain_valid & drain_context = x & drain_cell = context[x].tail then
          store_behind := true;
        endif;
      endif;
      context[x].tail := n;
      context[x].tail_eof := verdict.eof;
      context[x].count := context[x].count + 1;
      touched[x] := true;
      stored_valid := true;
      stored_context := x;
    case DISCARD:
    endswitch;

    if verdict.last & verdict.action != SEND then
      context[verdict.context].open := false;
    endif;
  endif;

  -- DRAIN READ
  drain_sent := false;
  if drain_wants then
    x := drain_context;
    q := drain_cell;
    if store_bank_valid & store_bank = bank_of(q) & DRAIN_YIELDS then
      -- the store takes the bank and the drain holds its place
    else
      if store_bank_valid & store_bank = bank_of(q) then
        error "store and drain read in one bank";
      endif;
      if !bank[q].used | bank[q].client != context[x].client then
        error "drain read a cell its context does not own";
      endif;

      path[path_count].age := 1;
      path[path_count].client := bank[q].client;
      path[path_count].context := x;
      path[path_count].rank := bank[q].rank;
      path[path_count].sof := !context[x].mid_frame;
      if drain_tail then
        path[path_count].eof := before[x].tail_eof;
      elsif drain_link.valid then
        path[path_count].eof := drain_link.eof;
      else
        error "drain followed a link entry that was never written";
      endif;
      context[x].mid_frame := !path[path_count].eof;
      path_count := path_count + 1;
      context[x].outstanding := context[x].outstanding + 1;
      context[x].count := context[x].count - 1;
      if A1_RULE & !RETURN_ON_COUNT then
        path[path_count - 1].last := context[x].count = 0 & !context[x].open;
      endif;
      if !EVALUATE_EVERY_CYCLE & context[x].count = 0 then
        event_next[x] := true;
      endif;
      undefine bank[q];
      bank[q].used := false;
      drain_sent := true;

      next_valid := false;
      if store_behind & BYPASS_HELD then
        next_valid := true;
        next_cell := n;
      elsif drain_link.valid then
        next_valid := true;
        next_cell := drain_link.next;
      endif;

      if context[x].count = 0 then
        undefine context[x].head;
        undefine context[x].tail;
      elsif next_valid then
        context[x].head := next_cell;
      else
        error "drain lost the head of its queue";
      endif;

      if head_ready(x) then
        drain_cell := next_cell;
        drain_link := link[next_cell];
        if link_write.valid & link_write.address = next_cell & BYPASS_READ then
          drain_link := link_write.entry;
        endif;
      else
        drain_valid := false;
        undefine drain_cell;
        undefine drain_link;
        dequeue_drain(x);
        undefine drain_context;
      endif;
    endif;
  elsif !drain_valid & drain_count > 0 then
    x := drain_order[0];
    if head_ready(x) & before[x].count > 0 then
      drain_valid := true;
      drain_context := x;
      drain_cell := before[x].head;
      drain_link := link[drain_cell];
      if link_write.valid & link_write.address = drain_cell & BYPASS_READ then
        drain_link := link_write.entry;
      endif;
    elsif !head_ready(x) then
      dequeue_drain(x);
    endif;
  endif;

  -- A drain stalled on a full output FIFO or a taken bank holds its link
  -- entry for more than one cycle, so the store path must reach the held copy.
  if drain_valid & !drain_sent & store_behind & BYPASS_STALLED then
    drain_link := link_write.entry;
  endif;

  if link_write.valid then
    link[link_write.address] := link_write.entry;
  endif;
  if drain_sent then
    undefine link[q];
    link[q].valid := false;
  endif;

  -- VERDICT STAGE (I4)
  undefine verdict;
  verdict.valid := false;
  if compare.valid then
    verdict.local := !compare.other;
    verdict.close := false;
    verdict.close_tail := false;

    opens := true;
    if !compare.other & !compare.sof & frame_active then
      opens := frame_client != compare.client;
    endif;

    if opens & frame_active then
      if frame_action != SEND then
        verdict.close := true;
        verdict.close_tail := frame_tail_open;
        verdict.close_context := frame_context;
      endif;
      end_frame();
    endif;

    if compare.other then
      verdict.valid := verdict.close;
    else
      verdict.valid := true;
      c := compare.client;
      verdict.client := c;
      verdict.open := false;
      verdict.last := compare.eof;

      if opens then
        entry := compare.entry;
        frame_active := true;
        frame_client := c;
        frame_tail_open := false;
        if entry.mode = PASS then
          frame_action := SEND;
        else
          x := entry.context;
          if !context[x].busy | context[x].returned | context[x].client != c then
            error "cell follows a context the client does not own";
          endif;
          frame_context := x;
          verdict.open := true;
          admit_count := before[x].count;
          admit_free := free_start;
          if stored_valid then
            admit_free := admit_free - 1;
            if stored_context = x then
              admit_count := admit_count + 1;
            endif;
          endif;
          if admit_count < QUOTA & admit_free >= ADMIT_CELLS then
            frame_action := STORE;
          else
            frame_action := DISCARD;
          endif;
        endif;
      endif;

      verdict.action := frame_action;
      verdict.eof := compare.eof;
      if frame_action != SEND then
        verdict.context := frame_context;
      endif;
      if frame_action = STORE then
        frame_tail_open := !compare.eof;
      endif;

      if compare.eof then
        end_frame();
      endif;
    endif;
  endif;

  -- SLICE INPUT REGISTER (I3)
  -- The cell on the input register is the cycle's input, and its state table
  -- read is captured here with the write of the same cycle forwarded.
  undefine compare;
  compare.valid := input != IDLE;
  if input = OTHER_SLICE then
    compare.other := true;
  elsif input != IDLE then
    compare.other := false;
    c := cell_client;
    compare.client := c;
    compare.sof := input != LAST_CELL;
    compare.eof := input != FIRST_CELL;
    compare.entry := table[c];
    if FORWARD_READ_CYCLE & write_now.valid & write_now.client = c then
      compare.entry := write_now.entry;
    endif;
  endif;
  if write_now.valid then
    table[write_now.client] := write_now.entry;
  endif;

  -- DRAIN ORDER
  -- A context goes back into the order after the drain's own update in this cycle.
  for k : context_t do
    if touched[k] & context[k].busy then
      if !context[k].returned & !context[k].queued & head_ready(k) then
        if table[context[k].client].mode = DRAIN then
          enqueue_drain(k);
        endif;
      endif;
    endif;
  endfor;

  for k : 0..PATH_CELLS-1 do
    if k < path_count & !(drain_sent & k + 1 = path_count) then
      if path[k].age < PATH_CYCLES then
        path[k].age := path[k].age + 1;
      endif;
    endif;
  endfor;

  for k : context_t do
    if context[k].busy then
      context[k].event := event_next[k];
    endif;
  endfor;

  accept_valid := accept_next_valid;
  if accept_next_valid then
    accept_context := accept_next_context;
  else
    undefine accept_context;
  endif;
  if accept_next_valid & A1_RULE & !RETURN_ON_COUNT then
    accept_last := accept_next_last;
  else
    undefine accept_last;
  endif;

  -- OVERTAKING WINDOW
  for k : client_t do
    if overtaken[k] > 0 then
      if !ready then
        overtaken[k] := 0;
        lead[k] := 0;
      elsif lead[k] <= LEAD_BOUND then
        lead[k] := lead[k] + 1;
      endif;
    endif;
  endfor;
end;

function command_carried_out(command : command_t; c : client_t) : boolean;
begin
  switch command
  case NO_COMMAND:
    return true;
  case HOLD_COMMAND:
    return table[c].mode = PASS & exists x : context_t do !context[x].busy end;
  case RELEASE_COMMAND:
    return table[c].mode = HOLD;
  endswitch;
end;

startstate "reset"
begin
  for c : client_t do
    table[c].mode := PASS;
    undefine table[c].context;
    live[c] := 0;
    rel_open[c] := false;
    overtaken[c] := 0;
    lead[c] := 0;
  endfor;
  undefine compare;
  compare.valid := false;
  undefine verdict;
  verdict.valid := false;
  frame_active := false;
  undefine frame_client;
  undefine frame_action;
  undefine frame_context;
  frame_tail_open := false;
  for x : context_t do
    undefine context[x];
    context[x].busy := false;
    undefine drain_order[x];
  endfor;
  for i : cell_t do
    undefine link[i];
    link[i].valid := false;
    undefine bank[i];
    bank[i].used := false;
  endfor;
  drain_count := 0;
  drain_valid := false;
  undefine drain_context;
  undefine drain_cell;
  undefine drain_link;
  undefine path;
  path_count := 0;
  accept_valid := false;
  undefine accept_context;
  undefine accept_last;
  quiet := false;
end;

-- A refused command changes nothing and rel_ready matters only with a cell
-- offered, so those inputs are left out to save rule firings. A client
-- parameter that an input does not use is tied to the other one.
ruleset input : input_t; cell_client : client_t;
        command : command_t; command_client : client_t; ready : boolean do
  rule "cycle"
    (!quiet | (input = IDLE & command = NO_COMMAND & ready))
    & (ready | (path_count > 0 & path[0].age = PATH_CYCLES))
    & command_carried_out(command, command_client)
    & ((input != IDLE & input != OTHER_SLICE) | cell_client = command_client)
    & (command != NO_COMMAND | cell_client = command_client)
  ==>
  begin
    cycle(input, cell_client, command, command_client, ready);
  end;
end;

-- The sender and the command port go idle and rel_ready stays high. Idle
-- cycles empty I4 and I5 in any case, so quiet starts only from there.
rule "go quiet"
  !quiet & !compare.valid & !verdict.valid
==>
begin
  quiet := true;
end;

-- PROPERTIES

invariant "cell owned once"
  cells_owned_once();

invariant "context owned once"
  (forall c : client_t do
     table[c].mode != PASS ->
       (context[table[c].context].busy & !context[table[c].context].returned
        & context[table[c].context].client = c)
   end)
  &
  (forall x : context_t do
     (context[x].busy & !context[x].returned) ->
       (table[context[x].client].mode != PASS & table[context[x].client].context = x)
   end);

invariant "context not leaked"
  forall x : context_t do
    (context[x].busy & context[x].returned) -> context[x].outstanding > 0
  end;

invariant "outstanding matches the release path"
  forall x : context_t do
    context[x].busy ->
      context[x].outstanding = path_cells_of_context(x) + (accept_valid & accept_context = x ? 1 : 0)
  end;

invariant "live cells counted"
  forall c : client_t do
    live[c] = stored_cells(c) + path_cells_of_client(c)
  end;

invariant "overtaking bounded"
  CHECK_LEAD -> forall c : client_t do lead[c] <= LEAD_BOUND end;

liveness "every release completes"
  quiet ->
    (path_count = 0 & !accept_valid & !compare.valid & !verdict.valid
     & forall x : context_t do context_settled(x) end);
