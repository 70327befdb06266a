const
  CLIENTS : 2;
  CONTEXTS : 2;
  CELLS : 3;
  FRAME_CELLS : 2;                      -- stands for the 80-cell cut
  ADMIT_CELLS : 2;                      -- stands for the 80 free cells at admission
  QUOTA : 2;
  PATH_CELLS : 2;                       -- output FIFO and release FIFO together
  DROP_COMMAND : true;                  -- the host issues DROP

  -- RULE SWITCHES
  A1_RULE : true;                       -- return at the last accept, else at the last bank read
  CHECK_A1_ORDER : true;                -- no passed cell ahead of a released one
  ACCEPT_CARRIES_CONTEXT : true;        -- else the accept names the client
  RETURN_ON_COUNT : true;               -- else A1 returns on a chain-last flag
  EVALUATE_EVERY_CYCLE : true;          -- else only at reads, accepts, flushes and commands
  KEEP_OPEN_TAIL : true;                -- the drain never sends the tail of an open frame
  REQUEUE_ON_CLOSE : true;              -- closing a tail puts its context back in the drain order
  FINISH_FRAME_ON_DROP : false;         -- DROP lets the drain finish a frame it has started

type
  client_t : 0..CLIENTS-1;
  context_t : 0..CONTEXTS-1;
  cell_t : 0..CELLS-1;
  live_t : 0..CELLS+PATH_CELLS;
  mode_t : enum { PASS, HOLD, DRAIN, FLUSH };
  action_t : enum { SEND, STORE, DISCARD };
  op_t : enum { OP_HOLD, OP_RELEASE, OP_DROP };
  status_t : enum { OK, REFUSED };

  cell_rec : record
    used : boolean;
    client : client_t;
    rank : live_t;                      -- older live cells of its client
    sof : boolean;
    eof : boolean;
  end;

  context_rec : record
    busy : boolean;
    client : client_t;
    queue : array [cell_t] of cell_t;
    count : 0..CELLS;
    open : boolean;
    outstanding : 0..PATH_CELLS;        -- read from the banks, not yet accepted
    returned : boolean;                 -- client back in PASS, accepts still due
    queued : boolean;                   -- in the drain order
    mid_frame : boolean;                -- a frame has started on rel_ but not ended
    dropped : boolean;                  -- a DROP has ended its release
  end;

  path_rec : record
    client : client_t;
    context : context_t;
    rank : live_t;
    sof : boolean;
    eof : boolean;
    last : boolean;                     -- the read left the queue empty
  end;

var
  mode : array [client_t] of mode_t;
  owner : array [client_t] of context_t;
  context : array [context_t] of context_rec;
  cell : array [cell_t] of cell_rec;
  live : array [client_t] of live_t;

  drain_order : array [context_t] of context_t;
  drain_count : 0..CONTEXTS;

  path : array [0..PATH_CELLS-1] of path_rec;
  path_count : 0..PATH_CELLS;

  frame_active : boolean;
  frame_client : client_t;
  frame_action : action_t;
  frame_context : context_t;
  frame_stored : 0..FRAME_CELLS;
  frame_tail_open : boolean;            -- last stored cell still lacks its end of frame

  rel_open : array [client_t] of boolean;
  rel_ready : boolean;
  result : status_t;
  quiet : boolean;

-- FUNCTIONS

function free_cells() : 0..CELLS;
var n : 0..CELLS;
begin
  n := 0;
  for i : cell_t do
    if !cell[i].used then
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
    if cell[i].used then
      if cell[i].client = c then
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

procedure retire(c : client_t; r : live_t);
begin
  assert live[c] > 0 "retired a cell that is not live";
  for i : cell_t do
    if cell[i].used then
      if cell[i].client = c & cell[i].rank > r then
        cell[i].rank := cell[i].rank - 1;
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

-- A DROP can end a release inside a frame. The client's next released frame
-- then starts afresh once the last cell read from the dropped context is
-- accepted.
procedure free_context(x : context_t);
begin
  assert context[x].count = 0 "context freed with stored cells";
  assert context[x].outstanding = 0 "context freed with cells on the release path";
  assert !context[x].queued "context freed in the drain order";
  if context[x].dropped & context[x].mid_frame then
    rel_open[context[x].client] := false;
  endif;
  undefine context[x];
  context[x].busy := false;
end;

procedure return_client(x : context_t);
var c : client_t;
begin
  c := context[x].client;
  assert mode[c] = DRAIN | mode[c] = FLUSH "return from a mode that cannot return";
  assert owner[c] = x "return through a context the client does not own";
  mode[c] := PASS;
  if ACCEPT_CARRIES_CONTEXT then
    undefine owner[c];
  endif;
  if context[x].queued then
    dequeue_drain(x);
  endif;
  context[x].returned := true;
  if context[x].outstanding = 0 then
    free_context(x);
  endif;
end;

function can_return(x : context_t) : boolean;
var c : client_t;
begin
  if !context[x].busy | context[x].returned then
    return false;
  endif;
  c := context[x].client;
  if mode[c] != DRAIN & mode[c] != FLUSH then
    return false;
  endif;
  if context[x].count != 0 | context[x].open then
    return false;
  endif;
  if A1_RULE & RETURN_ON_COUNT then
    return context[x].outstanding = 0;
  endif;
  return true;
end;

-- Without the outstanding count, A1 can only return at the accept of a
-- chain-last cell or at a command that finds the queue empty.
procedure evaluate(x : context_t; event : boolean);
begin
  if A1_RULE & !RETURN_ON_COUNT & !event then
    return;
  endif;
  if can_return(x) then
    return_client(x);
  endif;
end;

procedure settle();
begin
  if EVALUATE_EVERY_CYCLE then
    for x : context_t do
      evaluate(x, false);
    endfor;
  endif;
end;

function head_ready(x : context_t) : boolean;
begin
  if context[x].count = 0 then
    return false;
  endif;
  if KEEP_OPEN_TAIL & context[x].count = 1 & !cell[context[x].queue[0]].eof then
    return false;
  endif;
  return true;
end;

function drain_wanted(x : context_t) : boolean;
var c : client_t;
begin
  c := context[x].client;
  if mode[c] = DRAIN then
    return head_ready(x);
  endif;
  if mode[c] = FLUSH & FINISH_FRAME_ON_DROP & context[x].mid_frame then
    return head_ready(x);
  endif;
  return false;
end;

procedure wake(x : context_t);
begin
  if !context[x].queued & drain_wanted(x) then
    enqueue_drain(x);
  endif;
end;

-- A stored frame that ends without an end-of-frame cell ends on its last
-- stored cell, which must still be in its bank.
procedure close_stored_frame();
var x : context_t;
begin
  if frame_tail_open then
    x := frame_context;
    assert context[x].count > 0 "end of frame lost: the open tail was already read";
    cell[context[x].queue[context[x].count - 1]].eof := true;
    frame_tail_open := false;
    if REQUEUE_ON_CLOSE then
      wake(x);
    endif;
  endif;
end;

procedure close_frame();
begin
  if frame_active then
    close_stored_frame();
    if frame_action != SEND then
      context[frame_context].open := false;
    endif;
    frame_active := false;
    undefine frame_client;
    undefine frame_action;
    undefine frame_context;
    undefine frame_stored;
  endif;
end;

procedure open_frame(c : client_t);
var x : context_t;
begin
  frame_active := true;
  frame_client := c;
  frame_stored := 0;
  switch mode[c]
  case PASS:
    frame_action := SEND;
  case HOLD, DRAIN:
    x := owner[c];
    frame_context := x;
    context[x].open := true;
    if context[x].count < QUOTA & free_cells() >= ADMIT_CELLS then
      frame_action := STORE;
    else
      frame_action := DISCARD;
    endif;
  case FLUSH:
    x := owner[c];
    frame_context := x;
    context[x].open := true;
    frame_action := DISCARD;
  else
    error "first cell in an unknown mode";
  endswitch;
end;

procedure pass_cell(c : client_t);
begin
  assert stored_cells(c) = 0 "passed cell overtakes a cell still in its bank";
  if CHECK_A1_ORDER then
    assert live[c] = 0 "passed cell overtakes a released cell";
  endif;
end;

procedure store_cell(c : client_t; eof : boolean);
var x : context_t; i : cell_t; found : boolean;
begin
  x := frame_context;
  assert context[x].busy & !context[x].returned & context[x].client = c "store into a context the client does not own";
  found := false;
  for j : cell_t do
    if !found & !cell[j].used then
      i := j;
      found := true;
    endif;
  endfor;
  assert found "no free cell for an admitted frame";
  cell[i].used := true;
  cell[i].client := c;
  cell[i].rank := live[c];
  cell[i].sof := frame_stored = 0;
  cell[i].eof := eof | frame_stored + 1 = FRAME_CELLS;
  live[c] := live[c] + 1;
  context[x].queue[context[x].count] := i;
  context[x].count := context[x].count + 1;
  frame_stored := frame_stored + 1;
  frame_tail_open := !cell[i].eof;
  if frame_stored = FRAME_CELLS then
    frame_action := DISCARD;
  endif;
  wake(x);
end;

procedure flush_head(x : context_t);
var i : cell_t; k : cell_t;
begin
  i := context[x].queue[0];
  retire(cell[i].client, cell[i].rank);
  for j : cell_t do
    if j + 1 < context[x].count then
      k := j + 1;
      context[x].queue[j] := context[x].queue[k];
    endif;
  endfor;
  context[x].count := context[x].count - 1;
  undefine context[x].queue[context[x].count];
  undefine cell[i];
  cell[i].used := false;
end;

function context_settled(x : context_t) : boolean;
begin
  if !context[x].busy then
    return true;
  endif;
  if context[x].returned then
    return false;
  endif;
  return mode[context[x].client] = HOLD | context[x].open;
end;

startstate "reset"
begin
  for c : client_t do
    mode[c] := PASS;
    undefine owner[c];
    live[c] := 0;
    rel_open[c] := false;
  endfor;
  for x : context_t do
    undefine context[x];
    context[x].busy := false;
    undefine drain_order[x];
  endfor;
  for i : cell_t do
    undefine cell[i];
    cell[i].used := false;
  endfor;
  drain_count := 0;
  undefine path;
  path_count := 0;
  frame_active := false;
  undefine frame_client;
  undefine frame_action;
  undefine frame_context;
  undefine frame_stored;
  frame_tail_open := false;
  rel_ready := false;
  undefine result;
  quiet := false;
end;

-- INGRESS

ruleset c : client_t; sof : boolean; eof : boolean do
  rule "cell"
    !quiet
  ==>
  begin
    if sof | !frame_active | frame_client != c then
      close_frame();
      open_frame(c);
    endif;

    switch frame_action
    case SEND:
      pass_cell(c);
    case STORE:
      store_cell(c, eof);
    case DISCARD:
    endswitch;

    if eof then
      close_frame();
    endif;

    settle();
  end;
end;

rule "cell of another slice"
  !quiet
==>
begin
  close_frame();
  settle();
end;

-- COMMANDS

ruleset c : client_t; op : op_t do
  rule "command"
    !quiet & (DROP_COMMAND | op != OP_DROP)
  ==>
  var x : context_t; found : boolean;
  begin
    result := REFUSED;
    switch op
    case OP_HOLD:
      switch mode[c]
      case PASS:
        found := false;
        for y : context_t do
          if !found & !context[y].busy then
            x := y;
            found := true;
          endif;
        endfor;
        if found then
          context[x].busy := true;
          context[x].client := c;
          context[x].count := 0;
          context[x].open := false;
          context[x].outstanding := 0;
          context[x].returned := false;
          context[x].queued := false;
          context[x].mid_frame := false;
          context[x].dropped := false;
          owner[c] := x;
          mode[c] := HOLD;
          result := OK;
        endif;
      case HOLD, DRAIN, FLUSH:
      endswitch;

    case OP_RELEASE:
      switch mode[c]
      case HOLD:
        x := owner[c];
        mode[c] := DRAIN;
        wake(x);
        result := OK;
        evaluate(x, true);
      case PASS, DRAIN, FLUSH:
      endswitch;

    case OP_DROP:
      switch mode[c]
      case HOLD, DRAIN:
        x := owner[c];
        mode[c] := FLUSH;
        context[x].dropped := true;
        if frame_active & frame_client = c & frame_action != SEND then
          close_stored_frame();
          frame_action := DISCARD;
        endif;
        if context[x].queued & !drain_wanted(x) then
          dequeue_drain(x);
        endif;
        wake(x);
        result := OK;
        evaluate(x, true);
      case PASS, FLUSH:
      endswitch;
    endswitch;

    settle();
  end;
end;

-- DRAIN AND FLUSH

rule "drain read"
  drain_count > 0 & path_count < PATH_CELLS
==>
var x : context_t; i : cell_t; k : cell_t;
begin
  x := drain_order[0];
  assert context[x].busy & !context[x].returned "drain order holds a context that is not in use";

  if !drain_wanted(x) then
    dequeue_drain(x);
  else
    i := context[x].queue[0];
    assert mode[cell[i].client] = DRAIN "cell read for rel_ after its client was dropped";
    path[path_count].client := cell[i].client;
    path[path_count].context := x;
    path[path_count].rank := cell[i].rank;
    path[path_count].sof := cell[i].sof;
    path[path_count].eof := cell[i].eof;
    path[path_count].last := context[x].count = 1 & !context[x].open;
    path_count := path_count + 1;
    context[x].outstanding := context[x].outstanding + 1;
    context[x].mid_frame := !cell[i].eof;
    for j : cell_t do
      if j + 1 < context[x].count then
        k := j + 1;
        context[x].queue[j] := context[x].queue[k];
      endif;
    endfor;
    context[x].count := context[x].count - 1;
    undefine context[x].queue[context[x].count];
    undefine cell[i];
    cell[i].used := false;

    if !drain_wanted(x) then
      dequeue_drain(x);
    endif;
    if !A1_RULE then
      evaluate(x, true);
    endif;
  endif;

  settle();
end;

ruleset x : context_t do
  rule "flush free"
    context[x].busy & !context[x].returned & context[x].count > 0
    & mode[context[x].client] = FLUSH
    & !(FINISH_FRAME_ON_DROP & context[x].mid_frame)
  ==>
  begin
    flush_head(x);
    evaluate(x, true);
    settle();
  end;
end;

-- RELEASE OUTPUT

rule "release transfer"
  rel_ready & path_count > 0
==>
var e : path_rec; x : context_t;
begin
  e := path[0];
  for k : 0..PATH_CELLS-2 do
    path[k] := path[k + 1];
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

  if ACCEPT_CARRIES_CONTEXT then
    x := e.context;
  else
    x := owner[e.client];
  endif;
  if !context[x].busy | context[x].outstanding = 0 then
    error "accept for a context with no cell outstanding";
  endif;
  context[x].outstanding := context[x].outstanding - 1;

  if context[x].returned then
    if context[x].outstanding = 0 then
      free_context(x);
    endif;
  elsif A1_RULE & (RETURN_ON_COUNT | e.last) then
    evaluate(x, true);
  endif;

  settle();
end;

rule "ready toggle"
  !quiet
==>
begin
  rel_ready := !rel_ready;
end;

-- The sender stops and the receiver stays ready, so every release must end.
rule "go quiet"
  !quiet
==>
begin
  quiet := true;
  rel_ready := true;
end;

rule "quiet idle"
  quiet & path_count = 0 & forall x : context_t do context_settled(x) end
==>
begin
end;

-- PROPERTIES

invariant "cell owned once"
  forall i : cell_t do
    cell[i].used ->
      (exists x : context_t do
         context[x].busy & exists k : cell_t do k < context[x].count & context[x].queue[k] = i end
       end)
  end
  &
  forall x : context_t do
    context[x].busy ->
      forall k : cell_t do
        forall m : cell_t do
          (k < context[x].count & m < context[x].count & k != m) -> context[x].queue[k] != context[x].queue[m]
        end
      end
  end
  &
  forall x : context_t do
    forall y : context_t do
      (x != y & context[x].busy & context[y].busy) ->
        forall k : cell_t do
          forall m : cell_t do
            (k < context[x].count & m < context[y].count) -> context[x].queue[k] != context[y].queue[m]
          end
        end
    end
  end;

invariant "cell stored by its client"
  forall x : context_t do
    context[x].busy ->
      forall k : cell_t do
        k < context[x].count -> cell[context[x].queue[k]].client = context[x].client
      end
  end;

invariant "context owned once"
  forall c : client_t do
    mode[c] != PASS ->
      (context[owner[c]].busy & !context[owner[c]].returned & context[owner[c]].client = c)
  end
  &
  forall x : context_t do
    (context[x].busy & !context[x].returned) ->
      (mode[context[x].client] != PASS & owner[context[x].client] = x)
  end;

invariant "context not leaked"
  forall x : context_t do
    (context[x].busy & context[x].returned) -> context[x].outstanding > 0
  end;

invariant "outstanding matches the release path"
  forall x : context_t do
    context[x].busy -> context[x].outstanding = path_cells_of_context(x)
  end;

invariant "live cells counted"
  forall c : client_t do
    live[c] = stored_cells(c) + path_cells_of_client(c)
  end;

liveness "every release completes"
  quiet -> (path_count = 0 & forall x : context_t do context_settled(x) end);
