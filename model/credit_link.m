-- ============================================================================
-- credit_link.m  Record links, done tokens and switch commands
-- ============================================================================

-- VARIANT selects the rule set: 0 the specification's rules, 1 no closing
-- record after an AXI error, 2 closing records to every quadrant after a
-- length error, 3 a stage dropped only while another waits, 4 swap flag timed
-- from the sampling of a stage that waited, 5 core reset at the top alone,
-- 6 core reset at the quadrants alone. STAGES, SWAPS and FAULTS let a run
-- leave out stage commands, swap commands or image errors.
const
  VARIANT      : 0;
  STAGES       : true;
  SWAPS        : true;
  FAULTS       : true;
  QUADRANTS    : 2;
  RECORDS      : 2;
  CREDITS      : 2;
  SLOTS        : 2;
  TABLE_DEPTH  : 2;
  BRANCH_TILES : 2;
  LOAD_IDS     : 2;
  DRAIN_CYCLES : 24;
  SWAP_WINDOW  : 4 + BRANCH_TILES;

type
  quadrant_t  : 0..QUADRANTS-1;
  slot_t      : 0..SLOTS-1;
  tile_t      : 0..RECORDS-1;
  load_id_t   : 0..LOAD_IDS-1;
  credit_t    : 0..CREDITS;
  fifo_t      : 0..CREDITS-1;
  entry_t     : 0..TABLE_DEPTH-1;
  position_t  : 0..QUADRANTS*RECORDS-1;
  fault_t     : enum { NO_FAULT, AXI_ERROR, LENGTH_ERROR };
  switch_op_t : enum { NO_OP, STAGE, SWAP };

  -- load is checker state: the load that the record belongs to
  link_record_t : record
    valid  : boolean;
    last   : boolean;
    close  : boolean;
    tile   : tile_t;
    target : slot_t;
    load   : load_id_t;
  end;

  token_t : record
    valid : boolean;
    load  : load_id_t;
  end;

  load_entry_t : record
    valid : boolean;
    slot  : slot_t;
    load  : load_id_t;
    done  : array [quadrant_t] of boolean;
  end;

  stage_t : record
    valid : boolean;
    slot  : slot_t;
  end;

  -- early and waited are checker state carried with a swap
  swap_t : record
    valid  : boolean;
    early  : boolean;
    waited : boolean;
  end;

  -- records sent to a word and not yet written, and the newest one's load
  word_state_t : record
    pending : 0..TABLE_DEPTH;
    latest  : load_id_t;
  end;

var
  -- load table and decoder
  loads          : array [entry_t] of load_entry_t;
  decoded        : 0..TABLE_DEPTH;
  position       : position_t;
  closing        : array [quadrant_t] of boolean;
  last_sent      : array [quadrant_t] of boolean;
  next_load      : load_id_t;

  -- link transmitters and spine
  record_register : array [quadrant_t] of link_record_t;
  credits         : array [quadrant_t] of credit_t;
  link_spine      : array [quadrant_t] of link_record_t;
  credit_spine    : array [quadrant_t] of boolean;
  done_spine      : array [quadrant_t] of token_t;

  -- link receivers and abstract expanders
  fifo           : array [quadrant_t] of array [fifo_t] of link_record_t;
  fifo_count     : array [quadrant_t] of 0..CREDITS;
  expander       : array [quadrant_t] of link_record_t;
  credit_out     : array [quadrant_t] of boolean;
  done_out       : array [quadrant_t] of token_t;

  -- switch command path
  port_op        : switch_op_t;
  port_slot      : slot_t;
  waiting        : stage_t;
  waiting_age    : 0..SWAP_WINDOW + 1;
  unit_stage     : stage_t;
  unit_swap      : swap_t;
  spine_stage    : stage_t;
  spine_swap     : swap_t;
  issue_age      : 0..BRANCH_TILES;
  stage_age      : 0..SWAP_WINDOW + 1;

  -- quadrant command state, the same in every quadrant
  stage_reads    : 0..BRANCH_TILES;
  stage_slot     : slot_t;
  writes_left    : 0..SWAP_WINDOW;
  swap_due       : swap_t;

  -- checker state
  calm_cycles    : 0..DRAIN_CYCLES;
  words          : array [quadrant_t] of array [slot_t] of array [tile_t] of word_state_t;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

procedure clear_record(var slot : link_record_t);
begin
  undefine slot;
  slot.valid := false;
end;

procedure clear_token(var slot : token_t);
begin
  undefine slot;
  slot.valid := false;
end;

procedure clear_stage(var slot : stage_t);
begin
  undefine slot;
  slot.valid := false;
end;

procedure clear_swap(var slot : swap_t);
begin
  undefine slot;
  slot.valid := false;
end;

procedure clear_entry(var slot : load_entry_t);
begin
  undefine slot;
  slot.valid := false;
end;

function slot_busy(slot : slot_t) : boolean;
begin
  return exists i : entry_t do loads[i].valid & loads[i].slot = slot endexists;
end;

-- from the issue of a stage to its last bank read
function staging(slot : slot_t) : boolean;
begin
  return (unit_stage.valid & unit_stage.slot = slot)
       | (spine_stage.valid & spine_stage.slot = slot)
       | (stage_reads > 0 & stage_slot = slot);
end;

function loads_held() : 0..TABLE_DEPTH;
var held : 0..TABLE_DEPTH;
begin
  held := 0;
  for i : entry_t do
    if loads[i].valid then held := held + 1; end;
  end;
  return held;
end;

-- ----------------------------------------------------------------------------
-- Resets
-- ----------------------------------------------------------------------------

procedure reset_top();
begin
  for i : entry_t do
    clear_entry(loads[i]);
  end;
  decoded := 0;
  position := 0;
  for q : quadrant_t do
    closing[q] := false;
    last_sent[q] := false;
    clear_record(record_register[q]);
    credits[q] := CREDITS;
    clear_record(link_spine[q]);
    credit_spine[q] := false;
    clear_token(done_spine[q]);
  end;
  port_op := NO_OP;
  undefine port_slot;
  clear_stage(waiting);
  undefine waiting_age;
  clear_stage(unit_stage);
  clear_swap(unit_swap);
  clear_stage(spine_stage);
  clear_swap(spine_swap);
  issue_age := BRANCH_TILES;
  stage_age := SWAP_WINDOW + 1;
end;

procedure reset_quadrants();
begin
  for q : quadrant_t do
    for i : fifo_t do
      clear_record(fifo[q][i]);
    end;
    fifo_count[q] := 0;
    clear_record(expander[q]);
    credit_out[q] := false;
    clear_token(done_out[q]);
  end;
  stage_reads := 0;
  undefine stage_slot;
  writes_left := 0;
  clear_swap(swap_due);
end;

-- Slots of loads cut short by a reset keep whatever was written.
procedure settle_words();
begin
  for q : quadrant_t do
    for s : slot_t do
      for t : tile_t do
        words[q][s][t].pending := 0;
        undefine words[q][s][t].latest;
      end;
    end;
  end;
end;

startstate "reset"
begin
  reset_top();
  reset_quadrants();
  settle_words();
  next_load := 0;
  calm_cycles := 0;
end;

rule "core reset"
  true
==>
begin
  if VARIANT != 6 then
    reset_top();
  end;
  if VARIANT != 5 then
    reset_quadrants();
  end;
  settle_words();
  calm_cycles := 0;
end;

-- ----------------------------------------------------------------------------
-- Clock edge
-- ----------------------------------------------------------------------------

procedure clock_edge(switch_op : switch_op_t; switch_slot : slot_t;
                     push : boolean; push_slot : slot_t;
                     fault : fault_t; written : array [quadrant_t] of boolean);
var
  record_out     : link_record_t;
  head           : link_record_t;
  wrote_now      : boolean;
  sent           : boolean;
  returned       : 0..1;
  closed         : boolean;
  quadrant       : quadrant_t;
  tile           : tile_t;
  entry          : 0..TABLE_DEPTH;
  credit_leaving : array [quadrant_t] of boolean;
begin
  -- ==========================================================================
  -- Quadrant command path
  -- ==========================================================================

  -- tile_swap, after the edge that follows command_swap
  if swap_due.valid then
    if writes_left > 0 then
      assert swap_due.early "swap before the last tile_write without the flag";
    else
      assert !swap_due.early | swap_due.waited "flag set for a swap that follows staging";
    end;
  end;
  swap_due := spine_swap;
  if writes_left > 0 then
    writes_left := writes_left - 1;
  end;

  -- stage reads at the banks, one tile a cycle
  if stage_reads > 0 then
    tile := BRANCH_TILES - stage_reads;
    for q : quadrant_t do
      assert words[q][stage_slot][tile].pending = 0 "stage word is not the last load's word";
    end;
    assert !slot_busy(stage_slot) "slot staged while a load names it";
    stage_reads := stage_reads - 1;
  end;
  if spine_stage.valid then
    assert stage_reads = 0 "stage command while a stage reads";
    stage_reads := BRANCH_TILES;
    stage_slot := spine_stage.slot;
    if SWAPS then
      writes_left := SWAP_WINDOW;
    end;
  end;

  -- ==========================================================================
  -- Command unit and spine
  -- ==========================================================================

  spine_stage := unit_stage;
  spine_swap := unit_swap;
  clear_stage(unit_stage);
  clear_swap(unit_swap);

  if issue_age < BRANCH_TILES then issue_age := issue_age + 1; end;
  if SWAPS & stage_age <= SWAP_WINDOW then stage_age := stage_age + 1; end;
  if VARIANT = 4 & waiting.valid & waiting_age <= SWAP_WINDOW then
    waiting_age := waiting_age + 1;
  end;

  -- swap, never delayed
  if port_op = SWAP then
    unit_swap.valid  := true;
    unit_swap.waited := waiting.valid;
    unit_swap.early  := waiting.valid | stage_age <= SWAP_WINDOW;
  end;

  -- waiting stage leaves once its slot is free
  if waiting.valid & !slot_busy(waiting.slot) then
    unit_stage := waiting;
    issue_age := 0;
    if !SWAPS then
    elsif VARIANT = 4 then
      stage_age := waiting_age;
    else
      stage_age := 1;
    end;
    clear_stage(waiting);
    undefine waiting_age;
  elsif port_op = STAGE then
    if waiting.valid | (VARIANT != 3 & issue_age < BRANCH_TILES) then
      -- dropped and counted
    elsif slot_busy(port_slot) then
      waiting.valid := true;
      waiting.slot := port_slot;
      if VARIANT = 4 then
        waiting_age := 1;
      end;
    else
      unit_stage.valid := true;
      unit_stage.slot := port_slot;
      issue_age := 0;
      if SWAPS then
        stage_age := 1;
      end;
    end;
  end;

  -- switch port register
  port_op := switch_op;
  if switch_op = STAGE then
    port_slot := switch_slot;
  else
    undefine port_slot;
  end;

  -- ==========================================================================
  -- Done tokens and the load table
  -- ==========================================================================

  for q : quadrant_t do
    if done_spine[q].valid then
      closed := false;
      for i : entry_t do
        if !closed & loads[i].valid & !loads[i].done[q] then
          assert loads[i].load = done_spine[q].load "done token matched to the wrong load";
          loads[i].done[q] := true;
          closed := true;
        end;
      end;
      assert closed "done token with no load waiting for it";
    end;
    done_spine[q] := done_out[q];
  end;

  -- completed loads leave in order
  if loads[0].valid & forall q : quadrant_t do loads[0].done[q] endforall then
    assert decoded > 0 "load completed before its image was decoded";
    for i : entry_t do
      if i < TABLE_DEPTH - 1 then
        loads[i] := loads[i + 1];
      else
        clear_entry(loads[i]);
      end;
    end;
    decoded := decoded - 1;
  end;

  -- ==========================================================================
  -- Link receivers and expanders
  -- ==========================================================================

  for q : quadrant_t do
    credit_leaving[q] := credit_out[q];
    clear_token(done_out[q]);

    -- expander writes its record
    wrote_now := false;
    if expander[q].valid & written[q] then
      assert !(stage_reads > 0 & stage_slot = expander[q].target)
        "bank written while its slot is staged";
      alias word : words[q][expander[q].target][expander[q].tile] do
        assert word.pending > 0 "bank write with no record sent";
        word.pending := word.pending - 1;
        if word.pending = 0 then
          assert word.latest = expander[q].load "bank writes out of load order";
          undefine word.latest;
        end;
      end;
      if expander[q].last then
        done_out[q].valid := true;
        done_out[q].load := expander[q].load;
      end;
      clear_record(expander[q]);
      wrote_now := true;
    end;

    -- FIFO head; a record with last waits until the expander has drained
    credit_out[q] := false;
    if fifo_count[q] > 0 then
      head := fifo[q][0];
      if head.close then
        if !expander[q].valid & !wrote_now then
          done_out[q].valid := true;
          done_out[q].load := head.load;
          credit_out[q] := true;
        end;
      elsif head.last then
        if !expander[q].valid & !wrote_now then
          expander[q] := head;
          credit_out[q] := true;
        end;
      elsif !expander[q].valid then
        expander[q] := head;
        credit_out[q] := true;
      end;
      if credit_out[q] then
        for i : fifo_t do
          if i < CREDITS - 1 then
            fifo[q][i] := fifo[q][i + 1];
          else
            clear_record(fifo[q][i]);
          end;
        end;
        fifo_count[q] := fifo_count[q] - 1;
      end;
    end;

    -- record from the spine
    if link_spine[q].valid then
      assert fifo_count[q] < CREDITS "record arrives with the FIFO full";
      fifo[q][fifo_count[q]] := link_spine[q];
      fifo_count[q] := fifo_count[q] + 1;
    end;
  end;

  -- ==========================================================================
  -- Link transmitters
  -- ==========================================================================

  for q : quadrant_t do
    sent := record_register[q].valid & credits[q] > 0;
    returned := 0;
    if credit_spine[q] then returned := 1; end;
    assert credits[q] + returned - (sent ? 1 : 0) <= CREDITS "credit above the FIFO depth";
    credits[q] := credits[q] + returned - (sent ? 1 : 0);
    credit_spine[q] := credit_leaving[q];
    if sent then
      link_spine[q] := record_register[q];
      clear_record(record_register[q]);
    else
      clear_record(link_spine[q]);
    end;
  end;

  -- ==========================================================================
  -- Decoder, one record a cycle in image order
  -- ==========================================================================

  if exists q : quadrant_t do closing[q] endexists then
    for q : quadrant_t do
      if closing[QUADRANTS - 1 - q] then
        quadrant := QUADRANTS - 1 - q;
      end;
    end;
    if !record_register[quadrant].valid then
      clear_record(record_out);
      record_out.valid := true;
      record_out.last := true;
      record_out.close := true;
      record_out.load := loads[decoded].load;
      record_register[quadrant] := record_out;
      closing[quadrant] := false;
      if forall q : quadrant_t do !closing[q] endforall then
        decoded := decoded + 1;
        position := 0;
        for q : quadrant_t do last_sent[q] := false; end;
      end;
    end;
  elsif decoded < loads_held() then
    quadrant := position % QUADRANTS;
    if fault = AXI_ERROR then
      assert position = 0 "AXI error after decoding started";
      if VARIANT = 1 then
        decoded := decoded + 1;
      else
        for q : quadrant_t do closing[q] := true; end;
      end;
    elsif fault = LENGTH_ERROR then
      for q : quadrant_t do
        closing[q] := VARIANT = 2 | !last_sent[q];
      end;
    elsif !record_register[quadrant].valid then
      clear_record(record_out);
      record_out.valid := true;
      record_out.close := false;
      record_out.tile := position / QUADRANTS;
      record_out.last := record_out.tile = RECORDS - 1;
      record_out.target := loads[decoded].slot;
      record_out.load := loads[decoded].load;
      record_register[quadrant] := record_out;
      alias word : words[quadrant][record_out.target][record_out.tile] do
        assert word.pending < TABLE_DEPTH "more records to a word than loads";
        word.pending := word.pending + 1;
        word.latest := record_out.load;
      end;
      if record_out.last then
        last_sent[quadrant] := true;
      end;
      if position = QUADRANTS * RECORDS - 1 then
        decoded := decoded + 1;
        position := 0;
        for q : quadrant_t do last_sent[q] := false; end;
      else
        position := position + 1;
      end;
    end;
  end;

  -- ==========================================================================
  -- Descriptor push
  -- ==========================================================================

  if push & !staging(push_slot) then
    entry := loads_held();
    loads[entry].valid := true;
    loads[entry].slot := push_slot;
    loads[entry].load := next_load;
    for q : quadrant_t do loads[entry].done[q] := false; end;
    next_load := (next_load + 1) % LOAD_IDS;
  end;
end;

-- ----------------------------------------------------------------------------
-- Inputs of a cycle
-- ----------------------------------------------------------------------------

-- No descriptor is taken for a slot from the issue of its stage to the last
-- stage read. A load's first bank write comes long after its acceptance, so
-- only the model's short latencies could let it overtake the stage.
-- Inputs: a switch command (none, stage of slot 0 or 1, swap), a descriptor
-- push (none, slot 0 or 1), an image fault, and which expanders write.
ruleset command : 0..SLOTS + 1; push : 0..SLOTS; fault : fault_t;
        written_0 : boolean; written_1 : boolean do
  rule "clock"
    (command = 0
     | (command <= SLOTS & STAGES)
     | (command = SLOTS + 1 & SWAPS & port_op != SWAP & !unit_swap.valid
        & !spine_swap.valid & !swap_due.valid))
    & (push = 0 | (loads_held() < TABLE_DEPTH & !staging(push - 1)))
    & (fault = NO_FAULT
       | (FAULTS & decoded < loads_held() & !exists q : quadrant_t do closing[q] endexists
          & (fault = LENGTH_ERROR | position = 0)))
    & (!written_0 | expander[0].valid)
    & (!written_1 | expander[1].valid)
  ==>
  var
    written   : array [quadrant_t] of boolean;
    switch_op : switch_op_t;
  begin
    written[0] := written_0;
    written[1] := written_1;
    if command = 0 then
      switch_op := NO_OP;
    elsif command <= SLOTS then
      switch_op := STAGE;
    else
      switch_op := SWAP;
    end;
    clock_edge(switch_op, (command + SLOTS - 1) % SLOTS, push > 0, (push + SLOTS - 1) % SLOTS,
               fault, written);

    -- With no new work and every expander writing, all loads must complete.
    if command = 0 & push = 0 & fault = NO_FAULT
       & (written_0 | !expander[0].valid) & (written_1 | !expander[1].valid) then
      if calm_cycles < DRAIN_CYCLES then
        calm_cycles := calm_cycles + 1;
      end;
    else
      calm_cycles := 0;
    end;
    if calm_cycles = DRAIN_CYCLES then
      assert loads_held() = 0 & !waiting.valid "loads do not drain";
    end;
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "credits conserved on every link"
  forall q : quadrant_t do
    credits[q] + (link_spine[q].valid ? 1 : 0) + fifo_count[q]
      + (credit_out[q] ? 1 : 0) + (credit_spine[q] ? 1 : 0) = CREDITS
  endforall;
