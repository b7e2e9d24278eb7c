const
  PARTITIONS : 2;
  QUEUE_DEPTH : 2;
  SRAM_STAGES : 0;
  SERVICE_CYCLES : 2;
  TAG_DEPTH : 8;
  IDS : 4;

  -- faults, 0 in the design
  HOLD_NOT_ON_VALID : 0;
  STALL_FROM_OLD_COUNT : 0;
  ISSUE_HELD_BY_HOLD : 0;
  SHORT_FIFO : 0;

  FIFO_DEPTH : QUEUE_DEPTH + 2 + SRAM_STAGES - SHORT_FIFO;

type
  partition_t : 0..PARTITIONS-1;
  id_t : 0..IDS-1;
  queue_count_t : 0..QUEUE_DEPTH;
  fifo_count_t : 0..FIFO_DEPTH;
  tag_count_t : 0..TAG_DEPTH;
  wait_t : 0..SRAM_STAGES+1;
  choice_t : 0..(1 << PARTITIONS) - 1;
  cycles_t : 0..SERVICE_CYCLES-1;

  entry_t : record
    id : id_t;
    serving : boolean;
    wait : wait_t;
  end;

  partition_state_t : record
    service_valid : boolean;
    service_id : id_t;
    reserved : boolean;
    cycles : cycles_t;
    queue_count : queue_count_t;
    queue : array [0..QUEUE_DEPTH-1] of id_t;
    stall : boolean;
    fifo_count : fifo_count_t;
    fifo : array [0..FIFO_DEPTH-1] of entry_t;
    expected_id : id_t;
  end;

var
  dispatch_valid : boolean;
  dispatch_id : id_t;
  next_id : id_t;
  tag_count : tag_count_t;
  tags : array [0..TAG_DEPTH-1] of id_t;
  response_id : id_t;
  part : array [partition_t] of partition_state_t;
  replays : 0..QUEUE_DEPTH;

function next(id : id_t) : id_t;
begin
  return (id + 1) % IDS;
end;

function hold() : boolean;
begin
  return exists p : partition_t do part[p].stall end;
end;

function head_complete(p : partition_t) : boolean;
begin
  return part[p].fifo_count > 0
       & !part[p].fifo[0].serving
       & part[p].fifo[0].wait = 0;
end;

function issues(p : partition_t; held : boolean) : boolean;
begin
  return part[p].service_valid
       & (part[p].reserved | part[p].fifo_count < FIFO_DEPTH)
       & !(ISSUE_HELD_BY_HOLD = 1 & held);
end;

function empty() : boolean;
begin
  return !dispatch_valid
       & tag_count = 0
       & forall p : partition_t do
           !part[p].service_valid
           & part[p].queue_count = 0
           & part[p].fifo_count = 0
         end;
end;

procedure step_partition(p : partition_t; held : boolean; send : boolean;
                         id : id_t; pop : boolean; replay : boolean);
var
  issue : boolean;
  done : boolean;
  free : boolean;
  tail : fifo_count_t;
  old_queue_count : queue_count_t;
begin
  alias s : part[p] do
    issue := issues(p, held);
    done := issue & !replay;
    if issue & replay & replays < QUEUE_DEPTH then
      replays := replays + 1;
    end;
    old_queue_count := s.queue_count;

    -- entries on their way to the FIFO
    for i : 0..FIFO_DEPTH-1 do
      if i < s.fifo_count then
        if !s.fifo[i].serving & s.fifo[i].wait > 0 then
          s.fifo[i].wait := s.fifo[i].wait - 1;
        end;
      end;
    end;

    -- reservation at the first issue
    if issue & !s.reserved then
      assert s.fifo_count < FIFO_DEPTH "output FIFO overflow";
      tail := s.fifo_count;
      s.fifo[tail].id := s.service_id;
      s.fifo[tail].serving := true;
      undefine s.fifo[tail].wait;
      s.fifo_count := s.fifo_count + 1;
      s.reserved := true;
    end;

    if done then
      tail := s.fifo_count - 1;
      assert s.fifo[tail].id = s.service_id "service register lost its FIFO entry";
      s.fifo[tail].serving := false;
      s.fifo[tail].wait := SRAM_STAGES + 1;
    elsif issue then
      s.cycles := s.cycles + 1;
    end;

    -- pop by the merge
    if pop then
      assert s.fifo_count > 0 "pop with an empty FIFO";
      assert !s.fifo[0].serving & s.fifo[0].wait = 0 "pop of an entry not complete";
      for i : 0..FIFO_DEPTH-1 do
        if i + 1 < s.fifo_count then
          s.fifo[i] := s.fifo[i + 1];
        end;
      end;
      s.fifo_count := s.fifo_count - 1;
      undefine s.fifo[s.fifo_count];
    end;

    -- incoming request
    if send then
      assert id = s.expected_id "request duplicated or lost";
      s.expected_id := next(s.expected_id);
    end;

    -- service register and queue
    free := !s.service_valid | done;
    if free then
      s.reserved := false;
      s.cycles := 0;
      if s.queue_count > 0 then
        s.service_valid := true;
        s.service_id := s.queue[0];
        for i : 0..QUEUE_DEPTH-1 do
          if i + 1 < s.queue_count then
            s.queue[i] := s.queue[i + 1];
          end;
        end;
        s.queue_count := s.queue_count - 1;
        undefine s.queue[s.queue_count];
        if send then
          s.queue[s.queue_count] := id;
          s.queue_count := s.queue_count + 1;
        end;
      elsif send then
        s.service_valid := true;
        s.service_id := id;
      else
        s.service_valid := false;
        undefine s.service_id;
        undefine s.cycles;
      end;
    elsif send then
      assert s.queue_count < QUEUE_DEPTH "request while the queue is full";
      s.queue[s.queue_count] := id;
      s.queue_count := s.queue_count + 1;
    end;

    if STALL_FROM_OLD_COUNT = 1 then
      s.stall := old_queue_count = QUEUE_DEPTH;
    else
      s.stall := s.queue_count = QUEUE_DEPTH;
    end;
  end;
end;

startstate "reset"
begin
  dispatch_valid := false;
  undefine dispatch_id;
  next_id := 0;
  tag_count := 0;
  undefine tags;
  response_id := 0;
  replays := 0;
  for p : partition_t do
    part[p].service_valid := false;
    undefine part[p].service_id;
    part[p].reserved := false;
    undefine part[p].cycles;
    part[p].queue_count := 0;
    undefine part[p].queue;
    part[p].stall := false;
    part[p].fifo_count := 0;
    undefine part[p].fifo;
    part[p].expected_id := 0;
  end;
end;

-- one core_clk edge: offer is a new request from the address stage, and
-- bit p of replay keeps partition p's request for another cycle
ruleset offer : boolean; replay : choice_t do
  rule "edge"
    (offer -> !hold())
    & forall p : partition_t do
        ((replay >> p) & 1) = 1
        -> issues(p, hold()) & part[p].cycles < SERVICE_CYCLES - 1
      end
  ==>
  var
    held : boolean;
    id : id_t;
    send : boolean;
    pop : boolean;
  begin
    held := hold();
    id := 0;
    if dispatch_valid then
      id := dispatch_id;
    end;
    send := dispatch_valid & (!held | HOLD_NOT_ON_VALID = 1);
    pop := forall p : partition_t do head_complete(p) end;

    -- merge and tag FIFO
    if pop then
      assert tag_count > 0 "response without a tag";
      for p : partition_t do
        assert part[p].fifo[0].id = tags[0] "response pairs entries of different requests";
      end;
      assert tags[0] = response_id "response out of order";
      response_id := next(response_id);
      for i : 0..TAG_DEPTH-1 do
        if i + 1 < tag_count then
          tags[i] := tags[i + 1];
        end;
      end;
      tag_count := tag_count - 1;
      undefine tags[tag_count];
    end;
    if send then
      assert tag_count < TAG_DEPTH "tag FIFO overflow";
      tags[tag_count] := dispatch_id;
      tag_count := tag_count + 1;
    end;

    for p : partition_t do
      step_partition(p, held, send, id, pop, ((replay >> p) & 1) = 1);
    end;

    -- dispatch register
    if !held then
      if offer then
        dispatch_valid := true;
        dispatch_id := next_id;
        next_id := next(next_id);
      else
        dispatch_valid := false;
        undefine dispatch_id;
      end;
    end;

    if empty() then
      replays := 0;
    end;
  end;
end;

invariant "no stall while the queues absorb the replays"
  replays < QUEUE_DEPTH -> !hold();

-- both bounds are one entry or more below the sizes, so the FIFO never
-- refuses an issue and its full paths are not reached from here
invariant "output FIFO never full"
  forall p : partition_t do part[p].fifo_count < FIFO_DEPTH end;

invariant "tag FIFO within QUEUE_DEPTH + 2 + SRAM_STAGES"
  tag_count <= QUEUE_DEPTH + 2 + SRAM_STAGES;

liveness "drains" empty();

cover "one partition stalls" exists p : partition_t do
  part[p].stall & exists q : partition_t do !part[q].stall end
end;
cover "FIFO one entry short of full" exists p : partition_t do
  part[p].fifo_count = FIFO_DEPTH - 1
end;
