-- Trunk pipeline and bank swap, cycle level

const
  FRAME_WORDS   : 2;
  FRAME_GAPS    : 1;
  BANK_WORDS    : 1;
  LOGICAL_WORDS : BANK_WORDS + 1;
  TRUNK_BUFFERS : 2;
  VISIBLE_BOUND : 6;
  FRAME_CYCLES  : FRAME_WORDS + FRAME_GAPS + 3;
  WAIT_LIMIT    : VISIBLE_BOUND + FRAME_CYCLES;
  BRANCH_DATA   : 1;

  STEP_NONE     : 0;
  STEP_EVENT    : 1;
  STEP_RESET    : 2;
  STEP_CLEAN    : 3;
  STEP_DIRTY    : 4;
  STEP_READ     : 5;
  STEP_WRITE    : STEP_READ + BANK_WORDS;

type
  Half         : 0..1;
  Bit          : 0..1;
  Word         : 0..BANK_WORDS-1;
  Logical      : 0..LOGICAL_WORDS-1;
  WordCount    : 0..FRAME_WORDS;
  FrameLength  : 1..FRAME_WORDS;
  GapCount     : 0..FRAME_GAPS;
  BufferCount  : 0..TRUNK_BUFFERS;
  WaitCount    : 0..WAIT_LIMIT;
  TrunkStep    : 0..LOGICAL_WORDS * 3;
  BranchStep   : 0..STEP_WRITE + BANK_WORDS - 1;
  PendingCount : 0..FRAME_CYCLES;

  Op           : enum { OP_READ, OP_WRITE };
  BranchState  : enum { B_IDLE, B_WAIT_SWAP, B_ACTIVE, B_DRAIN };
  BranchAction : enum { A_NONE, A_EVENT, A_READ, A_WRITE, A_CLEAN, A_DIRTY };

  Translation : record
    hit  : boolean;
    word : Word;
  end;

  AddressStage : record
    valid   : boolean;
    logical : Logical;
    op      : Op;
    data    : Bit;
  end;

  TranslateStage : record
    valid : boolean;
    hit   : boolean;
    word  : Word;
    op    : Op;
    data  : Bit;
  end;

  ReadStage : record
    valid   : boolean;
    bank    : Half;
    expect  : Bit;
    written : Bit;
  end;

  BranchWrite : record
    valid : boolean;
    word  : Word;
    bank  : Half;
  end;

var
  -- swap_ctrl
  bank_sel      : Half;
  pending       : boolean;

  -- branch engine
  branch        : BranchState;
  swap_request  : boolean;
  write_entry   : BranchWrite;
  write_port    : BranchWrite;
  branch_bank   : Half;

  -- trunk receive buffers and engine
  buffered      : BufferCount;
  in_process    : boolean;
  issue_left    : WordCount;
  gaps_left     : GapCount;
  address_stage : AddressStage;
  xlat_stage    : TranslateStage;
  capture_stage : ReadStage;
  mux_stage     : ReadStage;
  table         : array [Logical] of Translation;

  -- banks of the branch
  memory        : array [Half] of array [Word] of Bit;
  sram_out      : array [Half] of Bit;
  capture       : array [Half] of Bit;

  -- checker state
  frame_bank    : Half;
  frame_written : array [Word] of Bit;
  swap_wait     : WaitCount;
  swap_blocked  : boolean;
  pending_age   : PendingCount;

-- Helpers

procedure ClearWrite(var entry : BranchWrite);
begin
  entry.valid := false;
  undefine entry.word;
  undefine entry.bank;
end;

procedure ClearRead(var entry : ReadStage);
begin
  entry.valid := false;
  undefine entry.bank;
  undefine entry.expect;
  undefine entry.written;
end;

function TakeNow() : boolean;
begin
  return !in_process & buffered > 0;
end;

function BranchSeesPending() : boolean;
begin
  return pending | swap_request;
end;

function TrunkStepFits(step : TrunkStep) : boolean;
begin
  if TakeNow() then
    return step < FRAME_WORDS;
  elsif issue_left > 0 then
    return step > 0 | gaps_left > 0;
  else
    return step = 0;
  end;
end;

function BranchStepFits(step : BranchStep) : boolean;
begin
  switch branch
  case B_IDLE:
    return step <= STEP_RESET;
  case B_ACTIVE:
    if step >= STEP_READ & step < STEP_WRITE then
      return !write_port.valid;
    else
      return step != STEP_EVENT;
    end;
  else
    return step = STEP_NONE | step = STEP_RESET;
  end;
end;

-- Start state

startstate "reset"
begin
  bank_sel := 0;
  pending := false;

  branch := B_IDLE;
  swap_request := false;
  ClearWrite(write_entry);
  ClearWrite(write_port);
  undefine branch_bank;

  buffered := 0;
  in_process := false;
  issue_left := 0;
  undefine gaps_left;
  address_stage.valid := false;
  undefine address_stage.logical;
  undefine address_stage.op;
  undefine address_stage.data;
  xlat_stage.valid := false;
  undefine xlat_stage.hit;
  undefine xlat_stage.word;
  undefine xlat_stage.op;
  undefine xlat_stage.data;
  ClearRead(capture_stage);
  ClearRead(mux_stage);

  -- the last logical word misses the image
  for l : Logical do
    if l < BANK_WORDS then
      table[l].hit := true;
      table[l].word := l;
    else
      table[l].hit := false;
      undefine table[l].word;
    end;
  end;

  for h : Half do
    for w : Word do
      memory[h][w] := 0;
    end;
  end;
  undefine sram_out;
  undefine capture;

  undefine frame_bank;
  undefine frame_written;
  undefine swap_wait;
  undefine swap_blocked;
  undefine pending_age;
end;

-- One core clock cycle

ruleset arrive : boolean; trunk_step : TrunkStep; branch_step : BranchStep do
rule "clock"
  (!arrive | buffered + (in_process ? 1 : 0) < TRUNK_BUFFERS)
  & TrunkStepFits(trunk_step)
  & BranchStepFits(branch_step)
==>
var
  next_bank_sel    : Half;
  next_pending     : boolean;
  next_branch      : BranchState;
  next_request     : boolean;
  next_entry       : BranchWrite;
  next_port        : BranchWrite;
  next_branch_bank : Half;
  next_buffered    : BufferCount;
  next_issue_left  : WordCount;
  next_gaps_left   : GapCount;
  next_address     : AddressStage;
  next_xlat        : TranslateStage;
  next_capture_stage : ReadStage;
  next_mux_stage   : ReadStage;
  next_memory      : array [Half] of array [Word] of Bit;
  next_sram_out    : array [Half] of Bit;
  next_capture     : array [Half] of Bit;
  next_frame_bank  : Half;
  next_written     : array [Word] of Bit;
  shadow           : Half;
  branch_access    : boolean;
  result           : Bit;
  toggle           : boolean;
  length           : FrameLength;
  bubble           : boolean;
  logical          : Logical;
  op               : Op;
  data             : Bit;
  action           : BranchAction;
  word             : Word;
  reset            : boolean;
begin
  -- decode the inputs of this cycle
  length := 1;
  bubble := false;
  logical := 0;
  op := OP_READ;
  data := 0;
  if TakeNow() then
    length := trunk_step + 1;
  elsif issue_left > 0 then
    if trunk_step = 0 then
      bubble := true;
    else
      logical := (trunk_step - 1) / 3;
      if (trunk_step - 1) % 3 != 0 then
        op := OP_WRITE;
        data := (trunk_step - 1) % 3 - 1;
      end;
    end;
  end;

  action := A_NONE;
  word := 0;
  reset := branch_step = STEP_RESET;
  if branch_step = STEP_EVENT then
    action := A_EVENT;
  elsif branch_step = STEP_CLEAN then
    action := A_CLEAN;
  elsif branch_step = STEP_DIRTY then
    action := A_DIRTY;
  elsif branch_step >= STEP_WRITE then
    action := A_WRITE;
    word := branch_step - STEP_WRITE;
  elsif branch_step >= STEP_READ then
    action := A_READ;
    word := branch_step - STEP_READ;
  end;

  next_memory := memory;
  next_sram_out := sram_out;
  next_capture := capture;
  if isundefined(frame_bank) then
    undefine next_frame_bank;
  else
    next_frame_bank := frame_bank;
  end;
  next_written := frame_written;
  shadow := 1 - bank_sel;
  branch_access := false;

  -- branch port access
  if write_port.valid then
    assert write_port.bank = bank_sel "branch write lands in the other bank";
    next_memory[bank_sel][write_port.word] := BRANCH_DATA;
    undefine next_sram_out[bank_sel];
    branch_access := true;
  elsif action = A_READ then
    assert branch_bank = bank_sel "branch read from the other bank";
    next_sram_out[bank_sel] := memory[bank_sel][word];
    branch_access := true;
  end;
  if branch_access & !isundefined(frame_bank) then
    assert frame_bank != bank_sel "branch touches the bank of a trunk frame";
  end;

  -- stage 3, shadow bank_port takes the trunk access
  ClearRead(next_capture_stage);
  if xlat_stage.valid & xlat_stage.hit then
    if branch_access then
      assert (write_port.valid & write_port.bank != shadow)
        | (!write_port.valid & branch_bank != shadow)
        "branch and trunk access one bank in one cycle";
    end;
    if isundefined(frame_bank) then
      next_frame_bank := shadow;
    else
      assert frame_bank = shadow "trunk frame sees two banks";
    end;
    if xlat_stage.op = OP_READ then
      next_sram_out[shadow] := memory[shadow][xlat_stage.word];
      next_capture_stage.valid := true;
      next_capture_stage.bank := shadow;
      next_capture_stage.expect := memory[shadow][xlat_stage.word];
      if !isundefined(frame_written[xlat_stage.word]) then
        next_capture_stage.written := frame_written[xlat_stage.word];
      end;
    else
      next_memory[shadow][xlat_stage.word] := xlat_stage.data;
      undefine next_sram_out[shadow];
      next_written[xlat_stage.word] := xlat_stage.data;
    end;
  end;

  -- stage 4, capture beside the macro
  next_mux_stage := capture_stage;
  if capture_stage.valid then
    if isundefined(sram_out[capture_stage.bank]) then
      undefine next_capture[capture_stage.bank];
    else
      next_capture[capture_stage.bank] := sram_out[capture_stage.bank];
    end;
  end;

  -- stage 5, engine mux
  if mux_stage.valid then
    assert !isundefined(capture[mux_stage.bank]) "trunk read returns no data";
    result := capture[mux_stage.bank];
    assert result = mux_stage.expect "trunk read returns another word";
    if !isundefined(mux_stage.written) then
      assert result = mux_stage.written "read after write returns old data";
    end;
  end;

  -- stage 2, translation
  if address_stage.valid then
    next_xlat.valid := true;
    next_xlat.hit := table[address_stage.logical].hit;
    if next_xlat.hit then
      next_xlat.word := table[address_stage.logical].word;
    else
      undefine next_xlat.word;
    end;
    next_xlat.op := address_stage.op;
    if address_stage.op = OP_WRITE then
      next_xlat.data := address_stage.data;
    else
      undefine next_xlat.data;
    end;
  else
    next_xlat.valid := false;
    undefine next_xlat.hit;
    undefine next_xlat.word;
    undefine next_xlat.op;
    undefine next_xlat.data;
  end;

  -- stage 1, next logical word address
  next_issue_left := issue_left;
  if isundefined(gaps_left) then
    undefine next_gaps_left;
  else
    next_gaps_left := gaps_left;
  end;
  next_address.valid := false;
  undefine next_address.logical;
  undefine next_address.op;
  undefine next_address.data;
  if issue_left > 0 then
    if bubble then
      next_gaps_left := gaps_left - 1;
    else
      next_address.valid := true;
      next_address.logical := logical;
      next_address.op := op;
      if op = OP_WRITE then
        next_address.data := data;
      end;
      next_issue_left := issue_left - 1;
    end;
  end;

  -- take a frame at its FCS check, no bank access in this cycle
  next_buffered := buffered;
  if TakeNow() then
    next_buffered := buffered - 1;
    next_issue_left := length;
    next_gaps_left := FRAME_GAPS;
    undefine next_frame_bank;
    undefine next_written;
  end;
  if next_issue_left = 0 then
    undefine next_gaps_left;
  end;
  if arrive then
    next_buffered := next_buffered + 1;
  end;

  -- swap_ctrl
  assert !(swap_request & pending) "swap request while a swap is pending";
  next_bank_sel := bank_sel;
  next_pending := pending;
  toggle := (swap_request | pending) & !in_process;
  if toggle then
    assert branch = B_IDLE | branch = B_WAIT_SWAP "swap during a branch cycle";
    assert !write_entry.valid & !write_port.valid "swap with branch writes in flight";
    next_bank_sel := 1 - bank_sel;
    next_pending := false;
  elsif swap_request then
    next_pending := true;
  end;

  -- branch engine
  next_branch := branch;
  next_request := false;
  if isundefined(branch_bank) then
    undefine next_branch_bank;
  else
    next_branch_bank := branch_bank;
  end;
  next_port := write_entry;
  ClearWrite(next_entry);
  switch branch
  case B_IDLE:
    if action = A_EVENT then
      if BranchSeesPending() then
        next_branch := B_WAIT_SWAP;
      else
        next_branch := B_ACTIVE;
        next_branch_bank := bank_sel;
      end;
    end;
  case B_WAIT_SWAP:
    if !BranchSeesPending() then
      next_branch := B_ACTIVE;
      next_branch_bank := bank_sel;
    end;
  case B_ACTIVE:
    switch action
    case A_WRITE:
      next_entry.valid := true;
      next_entry.word := word;
      next_entry.bank := branch_bank;
    case A_CLEAN:
      swap_wait := 0;
      swap_blocked := false;
      if write_entry.valid then
        next_branch := B_DRAIN;
      else
        next_request := true;
        next_branch := B_IDLE;
        undefine next_branch_bank;
      end;
    case A_DIRTY:
      next_branch := B_IDLE;
      undefine next_branch_bank;
    end;
  case B_DRAIN:
    if !write_entry.valid then
      next_request := true;
      next_branch := B_IDLE;
      undefine next_branch_bank;
    end;
  end;

  -- software reset of the engine and port, swap_ctrl keeps its state
  if reset then
    if branch = B_DRAIN then
      undefine swap_wait;
      undefine swap_blocked;
    end;
    next_branch := B_IDLE;
    next_request := false;
    ClearWrite(next_entry);
    ClearWrite(next_port);
    undefine next_branch_bank;
  end;

  -- visibility bound, counted from the cycle-end check
  if !isundefined(swap_wait) then
    if in_process then
      swap_blocked := true;
    end;
    assert swap_blocked | swap_wait < VISIBLE_BOUND "swap not visible within the bound";
    assert swap_wait < WAIT_LIMIT "swap waits longer than one frame";
    if next_bank_sel != bank_sel then
      undefine swap_wait;
      undefine swap_blocked;
    else
      swap_wait := swap_wait + 1;
    end;
  end;
  if next_pending then
    if isundefined(pending_age) then
      pending_age := 0;
    else
      assert pending_age < FRAME_CYCLES "pending longer than one frame";
      pending_age := pending_age + 1;
    end;
  else
    undefine pending_age;
  end;

  -- frame_in_process falls after the last bank access
  in_process := next_issue_left > 0 | next_address.valid | next_xlat.valid;

  -- close the checked frame once no word is ahead of stage 3
  if next_issue_left = 0 & !next_address.valid & !next_xlat.valid then
    undefine next_frame_bank;
  end;

  bank_sel := next_bank_sel;
  pending := next_pending;
  branch := next_branch;
  swap_request := next_request;
  write_entry := next_entry;
  write_port := next_port;
  if isundefined(next_branch_bank) then
    undefine branch_bank;
  else
    branch_bank := next_branch_bank;
  end;
  buffered := next_buffered;
  issue_left := next_issue_left;
  if isundefined(next_gaps_left) then
    undefine gaps_left;
  else
    gaps_left := next_gaps_left;
  end;
  address_stage := next_address;
  xlat_stage := next_xlat;
  capture_stage := next_capture_stage;
  mux_stage := next_mux_stage;
  memory := next_memory;
  sram_out := next_sram_out;
  capture := next_capture;
  if isundefined(next_frame_bank) then
    undefine frame_bank;
  else
    frame_bank := next_frame_bank;
  end;
  frame_written := next_written;
end;
end;

-- Properties

liveness "pending swap completes" !pending;
liveness "branch keeps cycling" branch = B_ACTIVE;

cover "swap waits for a trunk frame" pending;
cover "read after write in flight"
  mux_stage.valid & !isundefined(mux_stage.written);
cover "swap while a read is in stage 5"
  mux_stage.valid & bank_sel = mux_stage.bank;
