-- ============================================================================
-- expander_pipeline.m  Delta expander and stage reads on one bank
-- ============================================================================

-- RETAIN false frees a write queue entry when its write is granted, which
-- loses the bypass for a write that reaches the SRAM after a younger read.
const
  RETAIN     : true;
  ADDRESSES  : 2;
  DEPTH      : 3;
  MASKS      : 2;
  WAIT_LIMIT : 4;

type
  address_t     : scalarset(ADDRESSES);
  word_t        : 0..3;
  mask_t        : 0..3;
  sequence_t    : 0..3;
  entry_t       : 0..DEPTH-1;
  count_t       : 0..DEPTH+3;
  access_t      : enum { IDLE, STAGE_READ, BASE_READ, WRITE };
  entry_state_t : enum { FREE, WAITING, GRANTED, WRITTEN };

  -- expected and sequence are checker state, not hardware
  expander_record_t : record
    valid    : boolean;
    reads    : boolean;
    base     : address_t;
    target   : address_t;
    mask     : mask_t;
    data     : word_t;
    expected : word_t;
    sequence : sequence_t;
  end;

  bank_input_t : record
    kind     : access_t;
    address  : address_t;
    data     : word_t;
    expected : word_t;
    sequence : sequence_t;
  end;

  read_word_t : record
    kind : access_t;
    data : word_t;
  end;

  queue_entry_t : record
    state    : entry_state_t;
    address  : address_t;
    data     : word_t;
    expected : word_t;
    sequence : sequence_t;
  end;

var
  -- record from the link receiver
  expander_input : expander_record_t;

  -- bank port and read path
  bank_input     : bank_input_t;
  sram_output    : read_word_t;
  read_capture   : read_word_t;
  corrected_word : boolean;

  -- record pipeline
  issue_record   : expander_record_t;
  access_record  : expander_record_t;
  capture_record : expander_record_t;
  write_queue    : array [entry_t] of queue_entry_t;

  -- bank contents and checker state
  bank           : array [address_t] of word_t;
  reference      : array [address_t] of word_t;
  next_issue     : sequence_t;
  next_write     : sequence_t;
  free_cycles    : 0..WAIT_LIMIT;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function bit_of(value : word_t; position : 0..1) : 0..1;
begin
  if position = 0 then
    return value % 2;
  else
    return value / 2;
  end;
end;

function merge(old : word_t; mask : mask_t; data : word_t) : word_t;
var result : word_t;
begin
  result := 0;
  for position : 0..1 do
    if bit_of(mask, position) = 1 then
      result := result + bit_of(data, position) * (position + 1);
    else
      result := result + bit_of(old, position) * (position + 1);
    end;
  end;
  return result;
end;

procedure clear_record(var slot : expander_record_t);
begin
  undefine slot;
  slot.valid := false;
end;

procedure clear_read_word(var slot : read_word_t);
begin
  undefine slot;
  slot.kind := IDLE;
end;

procedure clear_entry(var slot : queue_entry_t);
begin
  undefine slot;
  slot.state := FREE;
end;

-- records held, not counting an entry that leaves at this edge
function records_held() : count_t;
var held : count_t;
begin
  held := 0;
  if issue_record.valid then held := held + 1; end;
  if access_record.valid then held := held + 1; end;
  if capture_record.valid then held := held + 1; end;
  for i : entry_t do
    if write_queue[i].state = WAITING | write_queue[i].state = GRANTED then
      held := held + 1;
    end;
  end;
  return held;
end;

function pipeline_empty() : boolean;
begin
  return !expander_input.valid & !issue_record.valid & !access_record.valid
       & !capture_record.valid
       & forall i : entry_t do write_queue[i].state = FREE endforall;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  clear_record(expander_input);
  clear_record(issue_record);
  clear_record(access_record);
  clear_record(capture_record);
  for i : entry_t do
    clear_entry(write_queue[i]);
  end;

  undefine bank_input;
  bank_input.kind := IDLE;
  clear_read_word(sram_output);
  clear_read_word(read_capture);
  corrected_word := false;

  for a : address_t do
    bank[a] := 0;
    reference[a] := 0;
  end;
  next_issue := 0;
  next_write := 0;
  free_cycles := 0;
end;

-- ----------------------------------------------------------------------------
-- Clock edge
-- ----------------------------------------------------------------------------

procedure clock_edge(stage_due : boolean; offer : expander_record_t);
var
  next_bank_input   : bank_input_t;
  next_issue_record : expander_record_t;
  next_queue        : array [entry_t] of queue_entry_t;
  fill              : count_t;
  oldest_waiting    : count_t;
  base_word         : word_t;
  issue             : boolean;
begin
  -- bank arbitration: stage read, expander write, base read
  undefine next_bank_input;
  next_bank_input.kind := IDLE;
  issue := false;
  oldest_waiting := DEPTH;
  for i : entry_t do
    if write_queue[i].state = WAITING & oldest_waiting = DEPTH then
      oldest_waiting := i;
    end;
  end;

  if stage_due then
    next_bank_input.kind := STAGE_READ;
  elsif oldest_waiting < DEPTH then
    next_bank_input.kind     := WRITE;
    next_bank_input.address  := write_queue[oldest_waiting].address;
    next_bank_input.data     := write_queue[oldest_waiting].data;
    next_bank_input.expected := write_queue[oldest_waiting].expected;
    next_bank_input.sequence := write_queue[oldest_waiting].sequence;
  elsif expander_input.valid & expander_input.reads & records_held() < DEPTH then
    next_bank_input.kind    := BASE_READ;
    next_bank_input.address := expander_input.base;
    issue := true;
  end;

  -- a full record needs no bank cycle
  if expander_input.valid & !expander_input.reads & records_held() < DEPTH then
    issue := true;
  end;

  -- bank cycles without a stage read that the input record has waited
  if issue | !expander_input.valid then
    free_cycles := 0;
  elsif !stage_due then
    assert free_cycles < WAIT_LIMIT "record not issued";
    free_cycles := free_cycles + 1;
  end;

  -- issue stage, in record order
  clear_record(next_issue_record);
  if issue then
    next_issue_record := expander_input;
    next_issue_record.data     := (next_issue + 1) % 4;
    next_issue_record.sequence := next_issue;
    if expander_input.reads then
      next_issue_record.expected := merge(reference[expander_input.base],
                                          expander_input.mask,
                                          next_issue_record.data);
    else
      next_issue_record.expected := next_issue_record.data;
    end;
    reference[expander_input.target] := next_issue_record.expected;
    next_issue := (next_issue + 1) % 4;
    clear_record(expander_input);
  end;

  -- correct and merge, newest queue entry first
  if capture_record.valid & capture_record.reads then
    assert read_capture.kind = BASE_READ "base word missing at the merge";
    base_word := read_capture.data;
    for i : entry_t do
      if write_queue[i].state != FREE & write_queue[i].address = capture_record.base then
        base_word := write_queue[i].data;
      end;
    end;
  else
    assert read_capture.kind != BASE_READ "base word without a record";
    base_word := 0;
  end;

  -- write queue: free written entries, advance granted ones, append
  fill := 0;
  for i : entry_t do
    clear_entry(next_queue[i]);
  end;
  for i : entry_t do
    if write_queue[i].state = WAITING | (write_queue[i].state = GRANTED & RETAIN) then
      next_queue[fill] := write_queue[i];
      if write_queue[i].state = GRANTED then
        next_queue[fill].state := WRITTEN;
      elsif next_bank_input.kind = WRITE & i = oldest_waiting then
        next_queue[fill].state := GRANTED;
      end;
      fill := fill + 1;
    end;
  end;
  if capture_record.valid then
    assert fill < DEPTH "write queue full at the merge";
    next_queue[fill].state    := WAITING;
    next_queue[fill].address  := capture_record.target;
    if capture_record.reads then
      next_queue[fill].data := merge(base_word, capture_record.mask, capture_record.data);
    else
      next_queue[fill].data := capture_record.data;
    end;
    next_queue[fill].expected := capture_record.expected;
    next_queue[fill].sequence := capture_record.sequence;
  end;

  -- SRAM access of the current bank input
  if bank_input.kind = WRITE then
    assert bank_input.data = bank_input.expected "write differs from the records applied in order";
    assert bank_input.sequence = next_write "write out of order or lost";
    next_write := (next_write + 1) % 4;
    bank[bank_input.address] := bank_input.data;
  end;

  -- read path registers
  corrected_word := read_capture.kind = STAGE_READ;
  read_capture := sram_output;
  clear_read_word(sram_output);
  if bank_input.kind = BASE_READ then
    sram_output.kind := BASE_READ;
    sram_output.data := bank[bank_input.address];
  elsif bank_input.kind = STAGE_READ then
    sram_output.kind := STAGE_READ;
  end;

  -- record registers follow the read path
  capture_record := access_record;
  access_record  := issue_record;
  issue_record   := next_issue_record;
  write_queue    := next_queue;
  bank_input     := next_bank_input;

  -- link receiver refills the input register
  if offer.valid & !expander_input.valid then
    expander_input := offer;
  end;
end;

-- The inputs of a cycle are a stage read due at the bank and a record offered
-- by the link receiver. Record data rotates with the sequence, so records in
-- flight together always carry different words.
ruleset stage_due : boolean do
  rule "clock"
    true
  ==>
  var offer : expander_record_t;
  begin
    clear_record(offer);
    clock_edge(stage_due, offer);
  end;
endruleset;

ruleset stage_due : boolean; base : address_t; target : address_t; mask : 0..MASKS-1 do
  rule "clock, delta record offered"
    !expander_input.valid | records_held() < DEPTH
  ==>
  var offer : expander_record_t;
  begin
    clear_record(offer);
    offer.valid  := true;
    offer.reads  := true;
    offer.base   := base;
    offer.target := target;
    offer.mask   := mask;
    clock_edge(stage_due, offer);
  end;
endruleset;

-- a full record has no base
ruleset stage_due : boolean; target : address_t do
  rule "clock, full record offered"
    !expander_input.valid | records_held() < DEPTH
  ==>
  var offer : expander_record_t;
  begin
    clear_record(offer);
    offer.valid  := true;
    offer.reads  := false;
    offer.target := target;
    offer.mask   := 3;
    clock_edge(stage_due, offer);
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "records held within the depth"
  records_held() <= DEPTH;

invariant "idle bank holds the records applied in order"
  pipeline_empty() & bank_input.kind != WRITE
  -> forall a : address_t do bank[a] = reference[a] endforall;
