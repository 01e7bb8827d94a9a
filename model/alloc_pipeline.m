const
  NDEV        : 2;
  NBANK       : 2;
  RING        : 2;
  STRIPE      : NBANK * RING;
  -- one compare stage stands for C1 to C3, so the reserve is 3 + R and the
  -- skid 6 + R in place of 5 + R and 8 + R
  COMPARE     : 1;
  HOLD_STAGES : COMPARE + 2;
  HOLD_REACT  : 0;
  SKID_DEPTH  : HOLD_STAGES + 3 + HOLD_REACT;
  DRAIN_WAIT  : 4;
  CREDITS     : 2;
  UP_DEPTH    : 1;
  TAGS        : 32;

  -- bounds of the progress checks, in cycles
  READ_LIMIT  : DRAIN_WAIT + NDEV;
  WRITE_LIMIT : 2 * NDEV;

  -- set by the model-fault target to make the reserve one word short
  SHORT_RESERVE : false;

type
  device_t : 0..NDEV-1;
  bank_t   : 0..NBANK-1;
  entry_t  : 0..RING-1;
  tag_t    : 0..TAGS-1;
  ring_t   : 0..STRIPE;
  credit_t : 0..CREDITS;
  wait_t   : 0..DRAIN_WAIT;

  skid_t : record
    count : 0..SKID_DEPTH;
    slot  : array [0..SKID_DEPTH-1] of tag_t;
  end;

  cell_t : record
    full : boolean;
    tag  : tag_t;
  end;

  record_t : record
    valid  : boolean;
    device : device_t;
    tag    : tag_t;
  end;

var
  -- device channels
  stage        : array [device_t] of array [1..COMPARE] of boolean;
  skid         : array [device_t] of skid_t;
  produced     : array [device_t] of tag_t;
  hold         : array [device_t] of boolean;
  history      : array [device_t] of array [0..HOLD_REACT] of boolean;

  -- allocator and banks
  write_index  : array [device_t] of tag_t;
  ring_used    : array [device_t] of ring_t;
  last_grant   : array [bank_t] of device_t;
  bank         : array [bank_t] of array [device_t] of array [entry_t] of cell_t;

  -- drain
  read_index   : array [device_t] of tag_t;
  wait         : array [device_t] of wait_t;
  last_read    : device_t;
  credits      : credit_t;
  read_stage   : record_t;
  push         : record_t;

  -- top
  expected     : array [device_t] of tag_t;
  merge_count  : 0..CREDITS;
  upload_count : 0..UP_DEPTH;
  credit_pulse : boolean;

  -- progress counters, not part of the design
  read_starve  : array [device_t] of 0..READ_LIMIT;
  write_starve : array [device_t] of 0..WRITE_LIMIT;

function stripe_bank(index : tag_t; device : device_t) : bank_t;
begin
  return (index + device) % NBANK;
end;

function stripe_entry(index : tag_t) : entry_t;
begin
  return (index / NBANK) % RING;
end;

function reserve() : 0..SKID_DEPTH;
begin
  if SHORT_RESERVE then
    return HOLD_STAGES + HOLD_REACT - 1;
  end;
  return HOLD_STAGES + HOLD_REACT;
end;

procedure clear_record(var item : record_t);
begin
  item.valid := false;
  undefine item.device;
  undefine item.tag;
end;

-- tag renumbering

-- tags count from the next record due at the drain output, rounded down to
-- a whole bank stripe, and the entry tables turn with them. this keeps tags
-- bounded and every record in its bank, and divides the states by RING.
procedure shift_tag(var tag : tag_t; base : tag_t);
begin
  if !isundefined(tag) then
    tag := tag - base;
  end;
end;

procedure shift_record(var item : record_t; d : device_t; base : tag_t);
begin
  if item.valid then
    if item.device = d then
      shift_tag(item.tag, base);
    end;
  end;
end;

procedure renumber(d : device_t);
var base : tag_t; turn : entry_t; table : array [entry_t] of cell_t;
begin
  base := expected[d] - expected[d] % NBANK;
  if base > 0 then
    for i := 0 to SKID_DEPTH-1 do
      if i < skid[d].count then
        shift_tag(skid[d].slot[i], base);
      end;
    end;
    shift_tag(produced[d], base);
    shift_tag(write_index[d], base);
    shift_tag(read_index[d], base);
    shift_tag(expected[d], base);
    shift_record(read_stage, d, base);
    shift_record(push, d, base);

    turn := (base / NBANK) % RING;
    for b : bank_t do
      for e : entry_t do
        table[e] := bank[b][d][(e + turn) % RING];
      end;
      for e : entry_t do
        bank[b][d][e] := table[e];
        shift_tag(bank[b][d][e].tag, base);
      end;
    end;
  end;
end;

-- one clk_core cycle

-- bit d of pattern is a failing word of device d at the pins. the upload
-- side takes at most one record a cycle, and the top only counts records.
ruleset pattern : 0..(1 << NDEV)-1; ready : boolean do
  rule "cycle"
    true
  ==>
  var
    request     : array [device_t] of boolean;
    write_bank  : array [device_t] of bank_t;
    read_bank   : array [device_t] of bank_t;
    eligible    : array [device_t] of boolean;
    urgent      : array [device_t] of boolean;
    granted     : array [device_t] of boolean;
    reader      : 0..NDEV;
    plain_read  : boolean;
    read_taken  : boolean;
    occupancy   : array [device_t] of 0..SKID_DEPTH;
    arrive      : array [device_t] of boolean;
    candidate   : device_t;
    found       : boolean;
    blocked     : boolean;
    upload_start : 0..UP_DEPTH;
    shift       : 0..COMPARE + HOLD_REACT;
    item        : record_t;
    head        : tag_t;
    e           : entry_t;
    b           : bank_t;
    d           : device_t;
  begin
    -- write requests
    for i : device_t do
      occupancy[i] := skid[i].count;
      request[i] := skid[i].count > 0 & ring_used[i] < STRIPE;
      write_bank[i] := stripe_bank(write_index[i], i);
      read_bank[i] := stripe_bank(read_index[i], i);
      granted[i] := false;
    end;

    -- drain choice
    for i : device_t do
      urgent[i] := ring_used[i] > 0 & wait[i] = DRAIN_WAIT;
      eligible[i] := ring_used[i] > 0;
      for j : device_t do
        if request[j] & write_bank[j] = read_bank[i] & !urgent[i] then
          eligible[i] := false;
        end;
      end;
    end;

    reader := NDEV;
    if credits > 0 then
      for step := 1 to NDEV do
        candidate := (last_read + step) % NDEV;
        if urgent[candidate] & reader = NDEV then
          reader := candidate;
        end;
      end;
      for step := 1 to NDEV do
        candidate := (last_read + step) % NDEV;
        if eligible[candidate] & reader = NDEV then
          reader := candidate;
        end;
      end;
    end;

    -- a plain read of another device leaves the wait as it is
    plain_read := false;
    if reader != NDEV then
      plain_read := !urgent[reader];
    end;
    for i : device_t do
      if ring_used[i] = 0 | credits = 0 | reader = i then
        wait[i] := 0;
        read_starve[i] := 0;
      elsif !plain_read then
        if wait[i] < DRAIN_WAIT then
          wait[i] := wait[i] + 1;
        end;
        if read_starve[i] = READ_LIMIT then
          error "drain passes over a device without bound";
        end;
        read_starve[i] := read_starve[i] + 1;
      end;
    end;

    -- bank grants
    for k : bank_t do
      blocked := false;
      if reader != NDEV then
        blocked := read_bank[reader] = k;
      end;
      found := false;
      for step := 1 to NDEV do
        candidate := (last_grant[k] + step) % NDEV;
        if !blocked & !found & request[candidate] & write_bank[candidate] = k then
          found := true;
          granted[candidate] := true;
          last_grant[k] := candidate;
        end;
      end;
    end;

    for i : device_t do
      if request[i] & !granted[i] then
        if write_starve[i] = WRITE_LIMIT then
          error "allocator passes over a writer without bound";
        end;
        write_starve[i] := write_starve[i] + 1;
      else
        write_starve[i] := 0;
      end;
    end;

    -- bank writes
    for i : device_t do
      if granted[i] then
        head := skid[i].slot[0];
        if head != write_index[i] then
          error "record reaches the allocator out of order";
        end;
        b := write_bank[i];
        e := stripe_entry(write_index[i]);
        if reader != NDEV then
          if read_bank[reader] = b then
            error "bank written and read in one cycle";
          end;
        end;
        if bank[b][i][e].full then
          error "ring entry overwritten before it was read";
        end;
        bank[b][i][e].full := true;
        bank[b][i][e].tag := head;
        for s := 0 to SKID_DEPTH-1 do
          if s + 1 < skid[i].count then
            skid[i].slot[s] := skid[i].slot[s+1];
          end;
        end;
        skid[i].count := skid[i].count - 1;
        undefine skid[i].slot[skid[i].count];
        write_index[i] := write_index[i] + 1;
        ring_used[i] := ring_used[i] + 1;
      end;
    end;

    -- bank read
    item.valid := false;
    undefine item.device;
    undefine item.tag;
    read_taken := reader != NDEV;
    if read_taken then
      d := reader;
      b := read_bank[d];
      e := stripe_entry(read_index[d]);
      if !bank[b][d][e].full then
        error "ring entry read before it was written";
      end;
      if bank[b][d][e].tag != read_index[d] then
        error "ring entry holds the wrong record";
      end;
      item.valid := true;
      item.device := d;
      item.tag := bank[b][d][e].tag;
      bank[b][d][e].full := false;
      undefine bank[b][d][e].tag;
      read_index[d] := read_index[d] + 1;
      ring_used[d] := ring_used[d] - 1;
      last_read := d;
    end;

    -- top merge and upload FIFO
    upload_start := upload_count;
    if ready & upload_count > 0 then
      upload_count := upload_count - 1;
    end;

    if credit_pulse then
      credits := credits + 1;
    end;
    credit_pulse := false;
    if merge_count > 0 & upload_start < UP_DEPTH then
      merge_count := merge_count - 1;
      upload_count := upload_count + 1;
      credit_pulse := true;
    end;

    if push.valid then
      d := push.device;
      if push.tag != expected[d] then
        error "record lost, repeated or out of order";
      end;
      expected[d] := expected[d] + 1;
      if merge_count = CREDITS then
        error "top merge buffer overflow";
      end;
      merge_count := merge_count + 1;
    end;

    -- drain pipeline and credits
    push := read_stage;
    read_stage := item;
    if read_taken then
      credits := credits - 1;
    end;

    -- skid writes and compare pipeline
    for i : device_t do
      arrive[i] := stage[i][COMPARE];
      shift := COMPARE;
      while shift > 1 do
        stage[i][shift] := stage[i][shift-1];
        shift := shift - 1;
      end;
      stage[i][1] := !history[i][HOLD_REACT] & (pattern / (1 << i)) % 2 = 1;
      if arrive[i] then
        if occupancy[i] = SKID_DEPTH then
          error "record dropped: skid buffer full under the hold protocol";
        end;
        skid[i].slot[skid[i].count] := produced[i];
        skid[i].count := skid[i].count + 1;
        produced[i] := produced[i] + 1;
      end;
    end;

    -- hold flags
    for i : device_t do
      shift := HOLD_REACT;
      while shift > 0 do
        history[i][shift] := history[i][shift-1];
        shift := shift - 1;
      end;
      history[i][0] := hold[i];
      hold[i] := SKID_DEPTH - occupancy[i] <= reserve();
    end;

    for i : device_t do
      renumber(i);
    end;
  end;
endruleset;

startstate
begin
  for i : device_t do
    for s := 1 to COMPARE do
      stage[i][s] := false;
    end;
    skid[i].count := 0;
    undefine skid[i].slot;
    produced[i] := 0;
    hold[i] := false;
    for s := 0 to HOLD_REACT do
      history[i][s] := false;
    end;
    write_index[i] := 0;
    ring_used[i] := 0;
    read_index[i] := 0;
    wait[i] := 0;
    expected[i] := 0;
    read_starve[i] := 0;
    write_starve[i] := 0;
  end;
  for k : bank_t do
    last_grant[k] := NDEV - 1;
    for i : device_t do
      for e : entry_t do
        bank[k][i][e].full := false;
        undefine bank[k][i][e].tag;
      end;
    end;
  end;
  last_read := NDEV - 1;
  credits := CREDITS;
  clear_record(read_stage);
  clear_record(push);
  merge_count := 0;
  credit_pulse := false;
  upload_count := 0;
end;

-- properties

function in_device(d : device_t) : 0..TAGS;
var count : 0..TAGS;
begin
  count := skid[d].count + ring_used[d];
  if read_stage.valid then
    if read_stage.device = d then
      count := count + 1;
    end;
  end;
  if push.valid then
    if push.device = d then
      count := count + 1;
    end;
  end;
  return count;
end;

function quiet() : boolean;
begin
  for i : device_t do
    if in_device(i) != 0 | hold[i] then
      return false;
    end;
    for s := 1 to COMPARE do
      if stage[i][s] then
        return false;
      end;
    end;
  end;
  return merge_count = 0 & upload_count = 0 & !credit_pulse;
end;

invariant "every record produced is held once"
  forall i : device_t do produced[i] - expected[i] = in_device(i) end;

invariant "credits are conserved"
  credits + (read_stage.valid ? 1 : 0) + (push.valid ? 1 : 0) + merge_count
    + (credit_pulse ? 1 : 0) = CREDITS;

invariant "idle partition holds every credit"
  quiet() -> credits = CREDITS;

cover "skid fills to its last entry"
  exists i : device_t do skid[i].count = SKID_DEPTH end;

cover "device held while its ring has room"
  exists i : device_t do hold[i] & ring_used[i] < STRIPE end;

cover "both rings full"
  forall i : device_t do ring_used[i] = STRIPE end;

cover "drain waits out DRAIN_WAIT"
  exists i : device_t do wait[i] = DRAIN_WAIT end;
