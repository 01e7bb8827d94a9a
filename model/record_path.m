const
  NDEV       : 2;
  NBANK      : 2;
  RING       : 2;
  STRIPE     : NBANK * RING;
  SKID_DEPTH : 2;
  CREDITS    : 2;
  READ_DEPTH : 2;
  UP_DEPTH   : 1;
  LINK_DEPTH : 2;
  TAGS       : 16;

  -- set by the model-fault target to tell the drain of a record when its
  -- bank write is granted, before the bank has written it
  EARLY_NOTICE : false;

type
  device_t : 0..NDEV-1;
  bank_t   : 0..NBANK-1;
  entry_t  : 0..RING-1;
  tag_t    : 0..TAGS-1;
  ring_t   : 0..STRIPE;
  credit_t : 0..CREDITS;

  kind_t : enum { BANK_WRITE, BANK_READ, WRITE_DONE, READ_DATA, PUSH };

  message_t : record
    kind   : kind_t;
    device : device_t;
    entry  : entry_t;
    tag    : tag_t;
  end;

  link_t : record
    count : 0..LINK_DEPTH;
    slot  : array [0..LINK_DEPTH-1] of message_t;
  end;

  skid_t : record
    count : 0..SKID_DEPTH;
    slot  : array [0..SKID_DEPTH-1] of tag_t;
  end;

  cell_t : record
    full : boolean;
    tag  : tag_t;
  end;

  read_t : record
    device : device_t;
    bank   : bank_t;
    expect : tag_t;
    loaded : boolean;
    tag    : tag_t;
  end;

  upload_t : record
    device : device_t;
    tag    : tag_t;
  end;

var
  skid          : array [device_t] of skid_t;
  produced      : array [device_t] of tag_t;

  write_busy    : array [device_t] of boolean;
  write_index   : array [device_t] of tag_t;
  ring_used     : array [device_t] of ring_t;

  bank_write    : array [bank_t] of link_t;
  bank_read     : array [bank_t] of link_t;
  write_done    : array [bank_t] of link_t;
  read_data     : array [bank_t] of link_t;
  bank          : array [bank_t] of array [device_t] of array [entry_t] of cell_t;

  ring_ready    : array [device_t] of ring_t;
  read_index    : array [device_t] of tag_t;
  credits       : credit_t;
  reads         : array [0..READ_DEPTH-1] of read_t;
  read_count    : 0..READ_DEPTH;

  push          : link_t;
  credit_return : credit_t;

  upload        : array [0..UP_DEPTH-1] of upload_t;
  upload_count  : 0..UP_DEPTH;
  expected      : array [device_t] of tag_t;

-- links

procedure send(var link : link_t; kind : kind_t; device : device_t);
begin
  if link.count = LINK_DEPTH then
    error "link overflow";
  end;
  link.slot[link.count].kind := kind;
  link.slot[link.count].device := device;
  link.count := link.count + 1;
end;

procedure drop_head(var link : link_t);
begin
  for i := 1 to LINK_DEPTH-1 do
    if i < link.count then
      link.slot[i-1] := link.slot[i];
    end;
  end;
  link.count := link.count - 1;
  undefine link.slot[link.count];
end;

procedure clear_link(var link : link_t);
begin
  link.count := 0;
  undefine link.slot;
end;

function stripe_bank(index : tag_t; device : device_t) : bank_t;
begin
  return (index + device) % NBANK;
end;

function stripe_entry(index : tag_t) : entry_t;
begin
  return (index / NBANK) % RING;
end;

-- tag renumbering

-- tags count from the oldest record not yet uploaded, rounded down to a
-- whole bank stripe, and entry tables and entry numbers turn with them. this
-- keeps the order check exact without counting modulo a wrap.
procedure shift_tag(var tag : tag_t; base : tag_t);
begin
  if !isundefined(tag) then
    tag := tag - base;
  end;
end;

procedure shift_link(var link : link_t; d : device_t; base : tag_t;
                     turn : entry_t);
begin
  for i := 0 to LINK_DEPTH-1 do
    if i < link.count then
      if link.slot[i].device = d then
        shift_tag(link.slot[i].tag, base);
        if !isundefined(link.slot[i].entry) then
          link.slot[i].entry := (link.slot[i].entry + RING - turn) % RING;
        end;
      end;
    end;
  end;
end;

procedure renumber(d : device_t);
var base : tag_t; turn : entry_t; table : array [entry_t] of cell_t;
begin
  base := expected[d] - expected[d] % NBANK;
  if base > 0 then
    turn := (base / NBANK) % RING;
    for i := 0 to SKID_DEPTH-1 do
      if i < skid[d].count then
        shift_tag(skid[d].slot[i], base);
      end;
    end;
    shift_tag(produced[d], base);
    shift_tag(write_index[d], base);
    shift_tag(read_index[d], base);
    shift_tag(expected[d], base);
    for b : bank_t do
      for e : entry_t do
        table[e] := bank[b][d][(e + turn) % RING];
      end;
      for e : entry_t do
        bank[b][d][e] := table[e];
        shift_tag(bank[b][d][e].tag, base);
      end;
      shift_link(bank_write[b], d, base, turn);
      shift_link(bank_read[b], d, base, turn);
      shift_link(read_data[b], d, base, turn);
    end;
    for i := 0 to READ_DEPTH-1 do
      if i < read_count then
        if reads[i].device = d then
          shift_tag(reads[i].expect, base);
          shift_tag(reads[i].tag, base);
        end;
      end;
    end;
    shift_link(push, d, base, 0);
    for i := 0 to UP_DEPTH-1 do
      if i < upload_count then
        if upload[i].device = d then
          shift_tag(upload[i].tag, base);
        end;
      end;
    end;
  end;
end;

-- device channel

ruleset d : device_t do

  rule "channel pushes a record into its skid"
    skid[d].count < SKID_DEPTH
  ==>
  begin
    skid[d].slot[skid[d].count] := produced[d];
    skid[d].count := skid[d].count + 1;
    produced[d] := produced[d] + 1;
  end;

endruleset;

-- allocator

ruleset d : device_t do

  rule "allocator grants a bank write"
    skid[d].count > 0 & !write_busy[d] & ring_used[d] < STRIPE
  ==>
  var index : tag_t; b : bank_t;
  begin
    index := write_index[d];
    if skid[d].slot[0] != index then
      error "record reaches the allocator out of order";
    end;

    b := stripe_bank(index, d);
    send(bank_write[b], BANK_WRITE, d);
    bank_write[b].slot[bank_write[b].count - 1].entry := stripe_entry(index);
    bank_write[b].slot[bank_write[b].count - 1].tag := index;

    for i := 0 to SKID_DEPTH-1 do
      if i + 1 < skid[d].count then
        skid[d].slot[i] := skid[d].slot[i+1];
      end;
    end;
    skid[d].count := skid[d].count - 1;
    undefine skid[d].slot[skid[d].count];

    write_busy[d] := true;
    write_index[d] := index + 1;
    ring_used[d] := ring_used[d] + 1;
    if EARLY_NOTICE then
      ring_ready[d] := ring_ready[d] + 1;
    end;
  end;

endruleset;

ruleset b : bank_t do

  rule "allocator receives a write completion"
    write_done[b].count > 0
  ==>
  var d : device_t;
  begin
    d := write_done[b].slot[0].device;
    if write_done[b].slot[0].kind != WRITE_DONE | !write_busy[d] then
      error "allocator: unexpected message";
    end;
    drop_head(write_done[b]);
    write_busy[d] := false;
    if !EARLY_NOTICE then
      ring_ready[d] := ring_ready[d] + 1;
    end;
  end;

endruleset;

-- fail banks

ruleset b : bank_t do

  rule "bank takes a write"
    bank_write[b].count > 0
  ==>
  var d : device_t; e : entry_t;
  begin
    if bank_write[b].slot[0].kind != BANK_WRITE then
      error "bank: unexpected message";
    end;
    d := bank_write[b].slot[0].device;
    e := bank_write[b].slot[0].entry;
    if bank[b][d][e].full then
      error "ring entry overwritten before it was read";
    end;
    bank[b][d][e].full := true;
    bank[b][d][e].tag := bank_write[b].slot[0].tag;
    drop_head(bank_write[b]);
    send(write_done[b], WRITE_DONE, d);
  end;

  rule "bank takes a read"
    bank_read[b].count > 0
  ==>
  var d : device_t; e : entry_t;
  begin
    if bank_read[b].slot[0].kind != BANK_READ then
      error "bank: unexpected message";
    end;
    d := bank_read[b].slot[0].device;
    e := bank_read[b].slot[0].entry;
    if !bank[b][d][e].full then
      error "ring entry read before it was written";
    end;
    drop_head(bank_read[b]);
    send(read_data[b], READ_DATA, d);
    read_data[b].slot[read_data[b].count - 1].tag := bank[b][d][e].tag;
    bank[b][d][e].full := false;
    undefine bank[b][d][e].tag;
  end;

endruleset;

-- drain

ruleset d : device_t do

  rule "drain issues a read"
    ring_ready[d] > 0 & credits > 0 & read_count < READ_DEPTH
  ==>
  var index : tag_t; b : bank_t;
  begin
    index := read_index[d];
    b := stripe_bank(index, d);
    send(bank_read[b], BANK_READ, d);
    bank_read[b].slot[bank_read[b].count - 1].entry := stripe_entry(index);
    reads[read_count].device := d;
    reads[read_count].bank := b;
    reads[read_count].expect := index;
    reads[read_count].loaded := false;
    read_count := read_count + 1;
    read_index[d] := index + 1;
    ring_ready[d] := ring_ready[d] - 1;
    credits := credits - 1;
  end;

endruleset;

ruleset b : bank_t do

  rule "drain receives read data"
    read_data[b].count > 0
  ==>
  var slot : 0..READ_DEPTH; d : device_t;
  begin
    slot := READ_DEPTH;
    for i := READ_DEPTH-1 to 0 by -1 do
      if i < read_count then
        if reads[i].bank = b & !reads[i].loaded then
          slot := i;
        end;
      end;
    end;
    if read_data[b].slot[0].kind != READ_DATA | slot = READ_DEPTH then
      error "drain: unexpected message";
    end;
    d := read_data[b].slot[0].device;
    if reads[slot].device != d | read_data[b].slot[0].tag != reads[slot].expect then
      error "ring entry holds the wrong record";
    end;
    reads[slot].loaded := true;
    reads[slot].tag := read_data[b].slot[0].tag;
    drop_head(read_data[b]);
  end;

endruleset;

-- return ring space only when the oldest read leaves. reads on two banks
-- finish out of order here, and space returned for a younger read lets the
-- allocator overwrite an older record that is still unread.
rule "drain pushes a record to the top"
  read_count > 0 & reads[0].loaded
==>
var d : device_t;
begin
  d := reads[0].device;
  send(push, PUSH, d);
  push.slot[push.count - 1].tag := reads[0].tag;
  ring_used[d] := ring_used[d] - 1;
  for i := 1 to READ_DEPTH-1 do
    if i < read_count then
      reads[i-1] := reads[i];
    end;
  end;
  read_count := read_count - 1;
  undefine reads[read_count];
end;

rule "drain receives a credit"
  credit_return > 0
==>
begin
  if credits = CREDITS then
    error "drain: credit beyond its reset count";
  end;
  credit_return := credit_return - 1;
  credits := credits + 1;
end;

-- top merge and upload

rule "top writes the upload FIFO"
  push.count > 0 & upload_count < UP_DEPTH
==>
begin
  if push.slot[0].kind != PUSH then
    error "top: unexpected message";
  end;
  upload[upload_count].device := push.slot[0].device;
  upload[upload_count].tag := push.slot[0].tag;
  upload_count := upload_count + 1;
  drop_head(push);
  credit_return := credit_return + 1;
end;

rule "upload port transfers a record"
  upload_count > 0
==>
var d : device_t;
begin
  d := upload[0].device;
  if upload[0].tag != expected[d] then
    error "record lost, repeated or out of order";
  end;
  expected[d] := expected[d] + 1;
  for i := 0 to UP_DEPTH-1 do
    if i + 1 < upload_count then
      upload[i] := upload[i+1];
    end;
  end;
  upload_count := upload_count - 1;
  undefine upload[upload_count];
  renumber(d);
end;

startstate
begin
  for d : device_t do
    skid[d].count := 0;
    undefine skid[d].slot;
    produced[d] := 0;
    write_busy[d] := false;
    write_index[d] := 0;
    ring_used[d] := 0;
    ring_ready[d] := 0;
    read_index[d] := 0;
    expected[d] := 0;
  end;
  for b : bank_t do
    clear_link(bank_write[b]);
    clear_link(bank_read[b]);
    clear_link(write_done[b]);
    clear_link(read_data[b]);
    for d : device_t do
      for e : entry_t do
        bank[b][d][e].full := false;
        undefine bank[b][d][e].tag;
      end;
    end;
  end;
  credits := CREDITS;
  undefine reads;
  read_count := 0;
  clear_link(push);
  credit_return := 0;
  undefine upload;
  upload_count := 0;
end;

-- properties

function empty() : boolean;
begin
  for d : device_t do
    if skid[d].count != 0 | ring_used[d] != 0 | write_busy[d] then
      return false;
    end;
  end;
  return read_count = 0 & push.count = 0 & upload_count = 0
         & credit_return = 0;
end;

invariant "credits are conserved"
  credits + credit_return + read_count + push.count = CREDITS;

invariant "idle partition holds every credit"
  empty() -> credits = CREDITS;

function held(d : device_t) : tag_t;
var count : tag_t;
begin
  count := skid[d].count + ring_used[d];
  for i := 0 to LINK_DEPTH-1 do
    if i < push.count then
      if push.slot[i].device = d then
        count := count + 1;
      end;
    end;
  end;
  for i := 0 to UP_DEPTH-1 do
    if i < upload_count then
      if upload[i].device = d then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

invariant "every record produced is held once"
  forall d : device_t do produced[d] - expected[d] = held(d) end;

liveness "every record can be uploaded"
  empty();

cover "both rings full"
  forall d : device_t do ring_used[d] = STRIPE end;

cover "drain and writers meet on one bank"
  exists b : bank_t do bank_write[b].count > 0 & bank_read[b].count > 0 end;
