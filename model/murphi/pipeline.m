const
  LANES : 3;
  BANKS : 2;
  ROWS : 2;
  QUEUE_DEPTH : 2;
  SRAM_STAGES : 0;

  -- faults, 0 in the design
  SHORT_FIFO : 0;
  LATE_POINTER : 0;
  LOWEST_LANE_WINS : 0;
  FULL_LOSES_COMPLETE : 0;
  QUEUE_NEWEST_FIRST : 0;

  FIFO_DEPTH : QUEUE_DEPTH + 2 + SRAM_STAGES - SHORT_FIFO;
  INFLIGHT : QUEUE_DEPTH + FIFO_DEPTH + 1;
  PLACES : BANKS * ROWS + 1;

  -- values of the watched word (bank 0, row 0): 1 + lane when the marked
  -- request wrote it, else 0
  WORDS : LANES + 1;
  OTHER : WORDS;
  NONE : WORDS + 1;

type
  lane_t : 0..LANES-1;
  bank_t : 0..BANKS-1;
  row_t : 0..ROWS-1;
  word_t : 0..WORDS-1;
  data_t : 0..WORDS+1;
  place_t : 0..PLACES-1;
  drawn_t : 0..LANES;
  entry_index_t : 0..FIFO_DEPTH-1;
  fifo_count_t : 0..FIFO_DEPTH;
  queue_count_t : 0..QUEUE_DEPTH;
  inflight_t : 0..INFLIGHT;
  event_t : 0..QUEUE_DEPTH;

  route_t : record
    grant : boolean;
    bank : bank_t;
    watched : boolean;
  end;

  bank_op_t : record
    enable : boolean;
    watched : boolean;
    data : word_t;
  end;

  stage_t : record
    valid : boolean;
    write : boolean;
    marked : boolean;
    entry : entry_index_t;
    last : boolean;
    lane : array [lane_t] of route_t;
    op : array [bank_t] of bank_op_t;
  end;

  service_t : record
    valid : boolean;
    drawn : drawn_t;
    write : boolean;
    marked : boolean;
    reserved : boolean;
    entry : entry_index_t;
    pending : array [lane_t] of boolean;
    bank : array [lane_t] of bank_t;
    row : array [lane_t] of row_t;
    expect : word_t;
  end;

  entry_t : record
    marked : boolean;
    missing : array [lane_t] of boolean;
    expect : word_t;
    complete : boolean;
  end;

var
  service : service_t;
  queue_count : queue_count_t;
  queue : array [0..QUEUE_DEPTH-1] of boolean;
  stall : boolean;
  sram_stage : stage_t;
  read_stage : stage_t;
  sram_out : array [bank_t] of data_t;
  fifo_count : fifo_count_t;
  fifo : array [entry_index_t] of entry_t;
  memory : word_t;

  -- one request at a time may be marked, and ownership, order and data are
  -- checked against it, so every request is checked in some run
  program : word_t;
  marked_inflight : boolean;
  ahead : inflight_t;
  replays : event_t;
  withheld : event_t;

function watched(bank : bank_t; row : row_t) : boolean;
begin
  return bank = 0 & row = 0;
end;

function word_value(marked : boolean; lane : lane_t) : word_t;
begin
  if marked then
    return 1 + lane;
  end;
  return 0;
end;

function issues() : boolean;
begin
  return service.valid & (service.reserved | fifo_count < FIFO_DEPTH);
end;

function rsp_valid() : boolean;
begin
  if fifo_count = 0 then
    return false;
  end;
  return fifo[0].complete;
end;

function inflight() : inflight_t;
var
  count : inflight_t;
begin
  count := queue_count + fifo_count;
  if service.valid & !service.reserved then
    count := count + 1;
  end;
  return count;
end;

-- a replay or a withheld pop. Once either count reaches the queue depth,
-- the stall check is off until the partition is empty again.
procedure count_event(replay : boolean);
begin
  if replays < QUEUE_DEPTH & withheld < QUEUE_DEPTH then
    if replay then
      replays := replays + 1;
    else
      withheld := withheld + 1;
    end;
    if replays = QUEUE_DEPTH | withheld = QUEUE_DEPTH then
      replays := QUEUE_DEPTH;
      withheld := QUEUE_DEPTH;
    end;
  end;
end;

-- once the marked request has left, its word values count as unmarked
-- ones, so a new request can be marked
procedure forget_mark();
begin
  memory := 0;
  program := 0;
  if service.valid & !isundefined(service.expect) then
    service.expect := 0;
  end;
  for i : entry_index_t do
    if i < fifo_count & !isundefined(fifo[i].expect) then
      fifo[i].expect := 0;
    end;
  end;
  for b : bank_t do
    if sram_out[b] < OTHER then
      sram_out[b] := 0;
    end;
    if sram_stage.valid & !isundefined(sram_stage.op[b].data) then
      sram_stage.op[b].data := 0;
    end;
  end;
end;

procedure clear_stage(var stage : stage_t);
begin
  undefine stage;
  stage.valid := false;
end;

procedure run_sram(stage : stage_t);
begin
  for b : bank_t do
    sram_out[b] := NONE;
    if stage.valid & stage.op[b].enable then
      if stage.write then
        if stage.op[b].watched then
          memory := stage.op[b].data;
        end;
      elsif stage.op[b].watched then
        sram_out[b] := memory;
      else
        sram_out[b] := OTHER;
      end;
    end;
  end;
end;

procedure write_fifo();
var
  e : entry_index_t;
  data : data_t;
begin
  if LATE_POINTER = 1 then
    assert fifo_count > 0 "FIFO write with an empty FIFO";
    e := fifo_count - 1;
  else
    e := read_stage.entry;
  end;
  assert e < fifo_count "FIFO write to a free entry";
  assert fifo[e].marked = read_stage.marked "FIFO entry written by another request";
  assert !fifo[e].complete "FIFO write to a complete entry";

  for l : lane_t do
    if read_stage.lane[l].grant then
      assert fifo[e].missing[l] "lane served twice or never read";
      data := sram_out[read_stage.lane[l].bank];
      if read_stage.lane[l].watched then
        assert data = fifo[e].expect "lane reads a stale or foreign word";
      else
        assert data = OTHER "lane reads the wrong word";
      end;
      fifo[e].missing[l] := false;
    end;
  end;

  if read_stage.last & !(FULL_LOSES_COMPLETE = 1 & fifo_count = FIFO_DEPTH) then
    for l : lane_t do
      assert !fifo[e].missing[l] "read lane never served";
    end;
    fifo[e].complete := true;
    undefine fifo[e].missing;
    undefine fifo[e].expect;
  end;
end;

-- arbiter: per bank the lowest pending lane leads and every pending lane
-- on its row is granted
procedure grant(var stage : stage_t; var done : boolean);
var
  leader : lane_t;
  row : row_t;
  found : boolean;
  chosen : lane_t;
begin
  clear_stage(stage);
  stage.valid := true;
  stage.write := service.write;
  stage.marked := service.marked;
  stage.entry := service.entry;
  for l : lane_t do
    stage.lane[l].grant := false;
  end;

  for b : bank_t do
    stage.op[b].enable := false;
    found := false;
    for l : lane_t do
      if service.pending[l] & !found then
        if service.bank[l] = b then
          found := true;
          leader := l;
        end;
      end;
    end;
    if found then
      row := service.row[leader];
      stage.op[b].enable := true;
      stage.op[b].watched := watched(b, row);
      for l : lane_t do
        if service.pending[l] then
          if service.bank[l] = b & service.row[l] = row then
            service.pending[l] := false;
            if LOWEST_LANE_WINS = 0 | l = leader then
              chosen := l;
            end;
            if !service.write then
              stage.lane[l].grant := true;
              stage.lane[l].bank := b;
              stage.lane[l].watched := watched(b, row);
            end;
            undefine service.bank[l];
            undefine service.row[l];
          end;
        end;
      end;
      if service.write & stage.op[b].watched then
        stage.op[b].data := word_value(service.marked, chosen);
      end;
    end;
  end;

  done := forall l : lane_t do !service.pending[l] end;
  stage.last := done;
end;

startstate "reset"
begin
  undefine service;
  service.valid := false;
  queue_count := 0;
  undefine queue;
  stall := false;
  clear_stage(sram_stage);
  clear_stage(read_stage);
  for b : bank_t do
    sram_out[b] := NONE;
  end;
  fifo_count := 0;
  undefine fifo;
  memory := 0;
  program := 0;
  marked_inflight := false;
  undefine ahead;
  replays := 0;
  withheld := 0;
end;

-- one core_clk edge: send is req_valid, pop is rsp_pop, and mark marks the
-- incoming request. Marking comes first in the search, so that the shortest
-- trace to an error shows the marked request where it can.
ruleset send : boolean; unmarked : boolean; pop : boolean do
  alias mark : !unmarked do
  rule "edge"
    (!service.valid | service.drawn = LANES)
    & (send -> !stall)
    & (mark -> send & !marked_inflight)
    & (pop -> rsp_valid())
  ==>
  var
    issue : boolean;
    done : boolean;
    free : boolean;
    old_inflight : inflight_t;
    old_valid : boolean;
    stage : stage_t;
  begin
    issue := issues();
    done := false;
    old_inflight := inflight();
    old_valid := rsp_valid();

    -- read stage into the output FIFO
    if read_stage.valid then
      write_fifo();
    end;

    -- SRAMs and the read crossbar
    if SRAM_STAGES = 1 then
      run_sram(sram_stage);
      read_stage := sram_stage;
      for b : bank_t do
        undefine read_stage.op[b];
      end;
      clear_stage(sram_stage);
    else
      clear_stage(read_stage);
      for b : bank_t do
        sram_out[b] := NONE;
      end;
    end;

    -- arbiter and FIFO reservation
    if issue then
      if !service.reserved then
        assert fifo_count < FIFO_DEPTH "output FIFO overflow";
        fifo[fifo_count].marked := service.marked;
        fifo[fifo_count].complete := false;
        undefine fifo[fifo_count].expect;
        for l : lane_t do
          fifo[fifo_count].missing[l] := service.pending[l] & !service.write;
          if fifo[fifo_count].missing[l] then
            if watched(service.bank[l], service.row[l]) then
              fifo[fifo_count].expect := service.expect;
            end;
          end;
        end;
        service.reserved := true;
        service.entry := fifo_count;
        undefine service.expect;
        fifo_count := fifo_count + 1;
      end;
      grant(stage, done);
      if !done then
        count_event(true);
      end;
      if SRAM_STAGES = 1 then
        sram_stage := stage;
      else
        run_sram(stage);
        read_stage := stage;
        for b : bank_t do
          undefine read_stage.op[b];
        end;
      end;
    end;

    -- response pop
    if old_valid & !pop then
      count_event(false);
    end;
    if pop then
      if fifo[0].marked then
        assert marked_inflight & ahead = 0 "marked response out of order";
        marked_inflight := false;
        undefine ahead;
        forget_mark();
      elsif marked_inflight then
        assert ahead > 0 "response overtakes the marked request";
        ahead := ahead - 1;
      end;
      for i : entry_index_t do
        if i + 1 < fifo_count then
          fifo[i] := fifo[i + 1];
        end;
      end;
      fifo_count := fifo_count - 1;
      undefine fifo[fifo_count];
      if service.valid & service.reserved & !done then
        assert service.entry > 0 "service register owns the popped entry";
        service.entry := service.entry - 1;
      end;
      if sram_stage.valid then
        assert sram_stage.entry > 0 "SRAM stage owns the popped entry";
        sram_stage.entry := sram_stage.entry - 1;
      end;
      if read_stage.valid then
        assert read_stage.entry > 0 "read stage owns the popped entry";
        read_stage.entry := read_stage.entry - 1;
      end;
    end;

    -- incoming request
    if mark then
      marked_inflight := true;
      ahead := old_inflight;
      if pop then
        ahead := ahead - 1;
      end;
    end;

    -- service register and queue
    free := !service.valid | done;
    if free then
      undefine service;
      service.valid := false;
      if queue_count > 0 then
        service.valid := true;
        service.drawn := 0;
        service.reserved := false;
        if QUEUE_NEWEST_FIRST = 1 then
          service.marked := queue[queue_count - 1];
        else
          service.marked := queue[0];
          for i : 0..QUEUE_DEPTH-1 do
            if i + 1 < queue_count then
              queue[i] := queue[i + 1];
            end;
          end;
        end;
        queue_count := queue_count - 1;
        undefine queue[queue_count];
        if send then
          queue[queue_count] := mark;
          queue_count := queue_count + 1;
        end;
      elsif send then
        service.valid := true;
        service.drawn := 0;
        service.reserved := false;
        service.marked := mark;
      end;
    elsif send then
      assert queue_count < QUEUE_DEPTH "request while the queue is full";
      queue[queue_count] := mark;
      queue_count := queue_count + 1;
    end;
    stall := queue_count = QUEUE_DEPTH;

    if !service.valid & queue_count = 0 & fifo_count = 0 then
      replays := 0;
      withheld := 0;
    end;
  end;
  end;
end;

-- the request that has just entered the service register gets its write
-- flag and lanes here, one lane a step, because nothing reads them while
-- it waits in the queue
ruleset write : boolean; place : place_t do
  rule "draw"
    service.valid & service.drawn < LANES
    & (write -> service.drawn = 0)
  ==>
  var
    l : lane_t;
    hit : boolean;
    top : lane_t;
  begin
    l := service.drawn;
    if l = 0 then
      service.write := write;
    end;
    if place = 0 then
      service.pending[l] := false;
    else
      service.pending[l] := true;
      service.bank[l] := (place - 1) / ROWS;
      service.row[l] := (place - 1) % ROWS;
    end;
    service.drawn := service.drawn + 1;

    if service.drawn = LANES then
      hit := false;
      for k : lane_t do
        if service.pending[k] then
          if watched(service.bank[k], service.row[k]) then
            hit := true;
            top := k;
          end;
        end;
      end;
      if hit then
        if service.write then
          program := word_value(service.marked, top);
        else
          service.expect := program;
        end;
      end;
    end;
  end;
end;

invariant "no stall while the queue absorbs the replays"
  replays < QUEUE_DEPTH & withheld < QUEUE_DEPTH -> !stall;

liveness "responds" rsp_valid() | !service.valid & queue_count = 0 & fifo_count = 0;

cover "stall" stall;
cover "FIFO full" fifo_count = FIFO_DEPTH;
cover "read waits for the marked write" exists i : entry_index_t do
  i < fifo_count & !fifo[i].complete & !isundefined(fifo[i].expect)
  & fifo[i].expect > 0
end;
