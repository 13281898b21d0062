-- SIZES

const
  TOKENS: 2;                  -- block size
  PEERS: 2;                   -- peer flits a token
  RX_SLOTS: 2;                -- receive buffer, credits we grant
  FOLD_WRITE: 3;              -- read to write of a fold, odd, in cycles
  LSE_WRITE: 3;               -- read to write of the LSE after the last peer
  STAGES: 3;                  -- the longer of the two
  ABORTS: 1;                  -- falls of link_remote_ready in one run
  NONE: PEERS * TOKENS;       -- no flit this cycle

-- TYPES

type
  token_t: 0..TOKENS - 1;
  count_t: 0..TOKENS;
  peer_t: 1..PEERS;
  folds_t: 0..PEERS;
  stage_t: 0..STAGES;         -- 0 is no stage
  delivery_t: 0..NONE;

  flit_t: record
    peer: peer_t;             -- ghost, the flit carries no peer index
    token: token_t;
  end;

  row_t: record
    sent: boolean;            -- own partial read out
    folds: folds_t;           -- fold count kept in the LSE field
    seen: array [peer_t] of boolean;    -- ghost
  end;

  -- a fold from bank read to bank write, with the row as read
  entry_t: record
    busy: boolean;
    flit: flit_t;
    epoch: boolean;           -- ghost, exchange that issued the read
    folds: 0..PEERS - 1;
    seen: array [peer_t] of boolean;
  end;

-- STATE

var
  -- receive side
  rx_granted: 0..RX_SLOTS;
  rx_total: 0..NONE;          -- credits granted in this exchange
  rx_count: 0..RX_SLOTS;
  rx_slot: array [0..RX_SLOTS - 1] of flit_t;

  -- merge and bank
  phase: boolean;             -- fold reads on even cycles only
  exchange_active: boolean;
  exchange_epoch: boolean;
  tx_next: count_t;
  tx_credit: count_t;
  lse_count: count_t;
  row: array [token_t] of row_t;
  pipe: array [1..STAGES] of entry_t;
  fold_next: array [peer_t] of count_t;   -- ghost, token order per peer

  -- collective engine
  contract_order: boolean;    -- peer by peer, each in token order
  delivered: array [delivery_t] of boolean;
  engine_pool: count_t;       -- transmit credits still to grant this block

  -- run bookkeeping, all ghost
  aborts: 0..ABORTS;
  quiet: boolean;
  blocks_done: 0..1;
  target: 0..1;

-- HELPERS

function peer_of(index: delivery_t): peer_t;
begin
  return index / TOKENS + 1;
end;

function token_of(index: delivery_t): token_t;
begin
  return index % TOKENS;
end;

function next_in_order(): delivery_t;
begin
  for i: 0..NONE - 1 do
    if !delivered[i] then
      return i;
    end;
  end;
  return NONE;
end;

function may_arrive(index: delivery_t): boolean;
begin
  if index = NONE then
    return true;
  end;
  if rx_granted = 0 | delivered[index] then
    return false;
  end;
  return !contract_order | index = next_in_order();
end;

-- a fold of this token is between bank read and bank write
function interlocked(token: token_t): boolean;
begin
  for k: 1..STAGES do
    if pipe[k].busy then
      if pipe[k].flit.token = token then
        return true;
      end;
    end;
  end;
  return false;
end;

function writes_at(k: stage_t): boolean;
begin
  if !pipe[k].busy then
    return false;
  end;
  if pipe[k].folds + 1 = PEERS then
    return k = LSE_WRITE;
  end;
  return k = FOLD_WRITE;
end;

procedure clear_entry(var entry: entry_t);
begin
  undefine entry;
  entry.busy := false;
end;

procedure restart_delivery();
begin
  for i: 0..NONE - 1 do
    delivered[i] := false;
  end;
  undefine delivered[NONE];
  engine_pool := TOKENS;
end;

procedure close_exchange();
begin
  exchange_active := false;
  rx_granted := 0;
  rx_count := 0;
  undefine rx_slot;
  undefine rx_total;
  undefine tx_next;
  undefine lse_count;
  undefine row;
  undefine fold_next;
end;

-- CLOCK

ruleset arrival: delivery_t; credit_in: boolean; start: boolean; abort: boolean do
rule "clock"
  may_arrive(arrival)
  & (!credit_in | engine_pool > 0)
  & (!start | (!exchange_active & !abort))
  & (!abort | (!quiet & aborts < ABORTS))
==>
var
  write_stage: stage_t;
  entry: entry_t;
  issued: entry_t;
  grant: boolean;
  done: boolean;
begin
  -- bank write, fixed latency, never stalls
  write_stage := 0;
  for k: 1..STAGES do
    if writes_at(k) then
      assert write_stage = 0 "two bank writes in one cycle";
      write_stage := k;
    end;
  end;

  if write_stage != 0 then
    entry := pipe[write_stage];
    assert exchange_active "bank write outside an exchange";
    assert entry.epoch = exchange_epoch "bank write from an earlier exchange";
    assert !entry.seen[entry.flit.peer] "peer folded twice";
    alias r: row[entry.flit.token] do
      r.folds := entry.folds + 1;
      r.seen := entry.seen;
      r.seen[entry.flit.peer] := true;
      if r.folds = PEERS then
        for p: peer_t do
          assert r.seen[p] "LSE written without every peer";
        end;
        if contract_order then
          assert entry.flit.token = lse_count "LSE out of token order";
        end;
        lse_count := lse_count + 1;
      end;
    end;
  end;

  -- bank read, folds first, on even cycles, never in a write cycle
  clear_entry(issued);
  if write_stage = 0 & exchange_active then
    if !phase & rx_count > 0 & row[rx_slot[0].token].sent & !interlocked(rx_slot[0].token) then
      alias head: rx_slot[0] do
        if contract_order then
          assert head.token = fold_next[head.peer] "peer flits out of token order";
          fold_next[head.peer] := fold_next[head.peer] + 1;
        end;
        issued.busy := true;
        issued.flit := head;
        issued.epoch := exchange_epoch;
        issued.folds := row[head.token].folds;
        issued.seen := row[head.token].seen;
      end;
      for i: 0..RX_SLOTS - 2 do
        if i + 1 < rx_count then
          rx_slot[i] := rx_slot[i + 1];
        end;
      end;
      rx_count := rx_count - 1;
      undefine rx_slot[rx_count];
    elsif tx_next < TOKENS & tx_credit > 0 then
      assert row[tx_next].folds = 0 "own partial overwritten before it was sent";
      row[tx_next].sent := true;
      tx_next := tx_next + 1;
      tx_credit := tx_credit - 1;
    end;
  end;
  if write_stage != 0 then
    assert phase "bank write in a read cycle";
  end;
  phase := !phase;

  -- fold pipeline
  for k := STAGES to 2 by -1 do
    if pipe[k - 1].busy & !writes_at(k - 1) then
      pipe[k] := pipe[k - 1];
    else
      clear_entry(pipe[k]);
    end;
  end;
  pipe[1] := issued;

  -- credit grant counts the flit that left in this cycle
  grant := false;
  if exchange_active then
    grant := rx_granted + rx_count < RX_SLOTS & rx_total < NONE;
  end;
  if arrival != NONE then
    assert rx_count < RX_SLOTS "receive buffer overflow";
    rx_slot[rx_count].peer := peer_of(arrival);
    rx_slot[rx_count].token := token_of(arrival);
    rx_count := rx_count + 1;
    rx_granted := rx_granted - 1;
    delivered[arrival] := true;
  end;
  if grant then
    rx_granted := rx_granted + 1;
    rx_total := rx_total + 1;
  end;

  if credit_in then
    engine_pool := engine_pool - 1;
    tx_credit := tx_credit + 1;
  end;

  -- exchange done, the engine moves to the next block
  done := false;
  if exchange_active then
    done := lse_count = TOKENS & tx_next = TOKENS;
  end;
  if done then
    for k: 1..STAGES do
      assert !pipe[k].busy "fold still in flight at the end of the exchange";
    end;
    assert tx_credit = 0 "transmit credit left over";
    assert rx_granted = 0 & rx_count = 0 "receive credit left over";
    close_exchange();
    blocks_done := 1 - blocks_done;
    restart_delivery();
  end;

  -- link_remote_ready fell, the block is dropped and sent again, unless the last LSE
  -- was written in this cycle and completed the exchange
  if abort & !done then
    aborts := aborts + 1;
    close_exchange();
    for k: 1..STAGES do
      clear_entry(pipe[k]);
    end;
    tx_credit := 0;
    restart_delivery();
  end;

  if start then
    exchange_active := true;
    exchange_epoch := !exchange_epoch;
    rx_total := 0;
    tx_next := 0;
    lse_count := 0;
    for t: token_t do
      row[t].sent := false;
      row[t].folds := 0;
      for p: peer_t do
        row[t].seen[p] := false;
      end;
    end;
    for p: peer_t do
      fold_next[p] := 0;
    end;
  end;
end;
end;

rule "no more aborts"
  !quiet
==>
begin
  quiet := true;
  target := 1 - blocks_done;
end;

-- START

ruleset order: boolean do
startstate
begin
  phase := false;
  exchange_epoch := false;
  tx_credit := 0;
  close_exchange();
  for k: 1..STAGES do
    clear_entry(pipe[k]);
  end;
  contract_order := order;
  restart_delivery();
  aborts := 0;
  quiet := false;
  blocks_done := 0;
  undefine target;
end;
end;

-- PROPERTIES

invariant "receive buffer holds its credits"
  rx_granted + rx_count <= RX_SLOTS;

-- Once aborts stop, exchanges keep completing.
liveness "exchange completes"
  !quiet | blocks_done = target;
