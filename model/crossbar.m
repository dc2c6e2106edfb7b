const
  -- 1 takes the walker's window while hold is set, which is expected to fail
  broken_r1: 0;

  lanes: 3;
  banks: 2;
  ports: 2;
  queue_depth: 2;
  landing_depth: 2;
  tag_limit: 9;

  -- 3 ^ lanes
  shapes: 27;

type
  lane_t: 0 .. lanes - 1;
  bank_t: 0 .. banks - 1;
  tag_t: 0 .. tag_limit;
  shape_t: 0 .. shapes;

  request_t: record
    valid: boolean;
    bank: bank_t;
    tag: tag_t;
  end;

  window_t: array [lane_t] of request_t;

  queue_t: record
    count: 0 .. queue_depth;
    entry: array [0 .. queue_depth - 1] of tag_t;
    space: 0 .. ports;
  end;

  landing_t: record
    count: 0 .. landing_depth;
    entry: array [0 .. landing_depth - 1] of tag_t;
    ready: boolean;
  end;

-- Tags are sequence numbers per bank relative to the oldest entry that has
-- not yet left the landing buffer, so that the state does not carry a
-- running count.
var
  window_valid: boolean;
  window: window_t;
  skid: window_t;
  hold: boolean;
  queue: array [bank_t] of queue_t;
  landing: array [bank_t] of landing_t;
  issued: array [bank_t] of tag_t;

-- shape s gives each lane a digit in base 3 (0 idle, 1 + bank), lane 0 in
-- the lowest digit, and s = shapes stands for no window
function shape_allowed(shape: shape_t): boolean;
var
  value: 0 .. shapes;
  requests: array [bank_t] of 0 .. lanes;
begin
  for k: bank_t do
    requests[k] := 0;
  end;
  value := shape;
  for lane: lane_t do
    if value % 3 > 0 then
      requests[value % 3 - 1] := requests[value % 3 - 1] + 1;
    end;
    value := value / 3;
  end;
  for k: bank_t do
    if requests[k] > ports then
      return false;
    end;
  end;
  return true;
end;

function bit(value: 0 .. 255; position: 0 .. 7): boolean;
begin
  return (value >> position) % 2 = 1;
end;

function space_after(count: 0 .. queue_depth): 0 .. ports;
begin
  if queue_depth - count > ports then
    return ports;
  end;
  return queue_depth - count;
end;

procedure clear_request(var request: request_t);
begin
  request.valid := false;
  undefine request.bank;
  undefine request.tag;
end;

function window_taken(): boolean;
begin
  return window_valid & (broken_r1 = 1 | !hold);
end;

function walker_loads(): boolean;
begin
  return !window_valid | window_taken();
end;

function ownership_holds(): boolean;
var
  found: array [bank_t] of array [tag_t] of 0 .. 2 * lanes + queue_depth + landing_depth;
begin
  for k: bank_t do
    for tag: tag_t do
      found[k][tag] := 0;
    end;
  end;
  for lane: lane_t do
    if window_valid & window[lane].valid then
      found[window[lane].bank][window[lane].tag] := found[window[lane].bank][window[lane].tag] + 1;
    end;
    if skid[lane].valid then
      found[skid[lane].bank][skid[lane].tag] := found[skid[lane].bank][skid[lane].tag] + 1;
    end;
  end;
  for k: bank_t do
    for i: 0 .. queue_depth - 1 do
      if i < queue[k].count then
        found[k][queue[k].entry[i]] := found[k][queue[k].entry[i]] + 1;
      end;
    end;
    for i: 0 .. landing_depth - 1 do
      if i < landing[k].count then
        found[k][landing[k].entry[i]] := found[k][landing[k].entry[i]] + 1;
      end;
    end;
    for tag: tag_t do
      if found[k][tag] != (tag < issued[k] ? 1 : 0) then
        return false;
      end;
    end;
  end;
  return true;
end;

function all_drained(): boolean;
begin
  if window_valid | hold then
    return false;
  end;
  for lane: lane_t do
    if skid[lane].valid then
      return false;
    end;
  end;
  for k: bank_t do
    if queue[k].count > 0 | landing[k].count > 0 | issued[k] > 0 then
      return false;
    end;
  end;
  return true;
end;

startstate "reset"
begin
  window_valid := false;
  for lane: lane_t do
    clear_request(window[lane]);
    clear_request(skid[lane]);
  end;
  hold := false;
  for k: bank_t do
    queue[k].count := 0;
    undefine queue[k].entry;
    queue[k].space := ports;
    landing[k].count := 0;
    undefine landing[k].entry;
    landing[k].ready := true;
    issued[k] := 0;
  end;
end;

-- One rule firing is one clock cycle. The walker chooses its next window and
-- each bank chooses whether it pops its landing buffer. The rule updates the
-- state in place, in an order in which every step reads the registers of the
-- cycle before it writes them.
ruleset shape: shape_t; consume: 0 .. (1 << banks) - 1 do
  rule "cycle"
    shape = shapes | (walker_loads() & shape_allowed(shape))
  ==>
  var
    take: boolean;
    loads: boolean;
    refused: boolean;
    request_valid: boolean;
    request_bank: bank_t;
    request_tag: tag_t;
    refused_valid: array [lane_t] of boolean;
    refused_bank: array [lane_t] of bank_t;
    refused_tag: array [lane_t] of tag_t;
    granted: array [bank_t] of 0 .. ports;
    pop: array [bank_t] of boolean;
    forward: array [bank_t] of boolean;
    forward_tag: array [bank_t] of tag_t;
    value: 0 .. shapes;
    k: bank_t;
  begin
    take := window_taken();
    loads := walker_loads();
    cover "window waits while hold is set" window_valid & hold & !take;

    -- queue heads onto the link
    for i: bank_t do
      forward[i] := queue[i].count > 0 & landing[i].ready;
      if forward[i] then
        forward_tag[i] := queue[i].entry[0];
        for j: 0 .. queue_depth - 2 do
          if j + 1 < queue[i].count then
            queue[i].entry[j] := queue[i].entry[j + 1];
          end;
        end;
        queue[i].count := queue[i].count - 1;
        undefine queue[i].entry[queue[i].count];
      else
        undefine forward_tag[i];
      end;
    end;

    -- concentrators, skid lanes first and then the window, each in lane order
    for i: bank_t do
      granted[i] := 0;
    end;
    for lane: lane_t do
      refused_valid[lane] := false;
      undefine refused_bank[lane];
      undefine refused_tag[lane];
    end;
    refused := false;
    for pass: 0 .. 1 do
      for lane: lane_t do
        if pass = 0 then
          request_valid := hold & skid[lane].valid;
          if request_valid then
            request_bank := skid[lane].bank;
            request_tag := skid[lane].tag;
          end;
        else
          request_valid := take & window[lane].valid;
          if request_valid then
            request_bank := window[lane].bank;
            request_tag := window[lane].tag;
          end;
        end;
        if request_valid then
          k := request_bank;
          if granted[k] < queue[k].space then
            assert "queue written while full" queue[k].count < queue_depth;
            queue[k].entry[queue[k].count] := request_tag;
            queue[k].count := queue[k].count + 1;
            granted[k] := granted[k] + 1;
          else
            assert "skid lane written twice" !refused_valid[lane];
            refused_valid[lane] := true;
            refused_bank[lane] := request_bank;
            refused_tag[lane] := request_tag;
            refused := true;
            cover "skid lane refused again" pass = 0;
          end;
        end;
      end;
    end;
    for i: bank_t do
      cover "two queue writes in one cycle" granted[i] = ports;
    end;
    for lane: lane_t do
      if refused_valid[lane] then
        skid[lane].valid := true;
        skid[lane].bank := refused_bank[lane];
        skid[lane].tag := refused_tag[lane];
      else
        clear_request(skid[lane]);
      end;
    end;
    hold := refused;

    -- landing buffers, popped by the banks and pushed from the link
    for i: bank_t do
      pop[i] := landing[i].count > 0 & bit(consume, i);
      if pop[i] then
        assert "landing buffer leaves out of order" landing[i].entry[0] = 0;
        for j: 0 .. landing_depth - 2 do
          if j + 1 < landing[i].count then
            landing[i].entry[j] := landing[i].entry[j + 1];
          end;
        end;
        landing[i].count := landing[i].count - 1;
        undefine landing[i].entry[landing[i].count];
      end;
      if forward[i] then
        assert "landing buffer pushed while full" landing[i].count < landing_depth;
        landing[i].entry[landing[i].count] := forward_tag[i];
        landing[i].count := landing[i].count + 1;
      end;
      cover "landing buffer full" landing[i].count = landing_depth;
      landing[i].ready := landing[i].count < landing_depth;
      queue[i].space := space_after(queue[i].count);
    end;

    -- walker keeps its window until it is taken
    if loads then
      for lane: lane_t do
        clear_request(window[lane]);
      end;
      window_valid := shape < shapes;
      if shape < shapes then
        value := shape;
        for lane: lane_t do
          if value % 3 > 0 then
            k := value % 3 - 1;
            window[lane].valid := true;
            window[lane].bank := k;
            assert "tag range" issued[k] < tag_limit;
            window[lane].tag := issued[k];
            issued[k] := issued[k] + 1;
          end;
          value := value / 3;
        end;
      end;
    end;

    -- renumber each bank that popped, so its oldest entry has tag 0
    for i: bank_t do
      if pop[i] then
        issued[i] := issued[i] - 1;
        for lane: lane_t do
          if window[lane].valid & window[lane].bank = i then
            window[lane].tag := window[lane].tag - 1;
          end;
          if skid[lane].valid & skid[lane].bank = i then
            skid[lane].tag := skid[lane].tag - 1;
          end;
        end;
        for j: 0 .. queue_depth - 1 do
          if j < queue[i].count then
            queue[i].entry[j] := queue[i].entry[j] - 1;
          end;
        end;
        for j: 0 .. landing_depth - 1 do
          if j < landing[i].count then
            landing[i].entry[j] := landing[i].entry[j] - 1;
          end;
        end;
      end;
    end;
  end;
end;

-- each entry that was issued and has not left is in exactly one place
invariant "ownership" ownership_holds();

invariant "hold means a waiting skid"
  hold = (exists lane: lane_t do skid[lane].valid end);

liveness "everything drains" all_drained();
