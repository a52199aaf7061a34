-- Bank swap protocol, message level

const
  BRANCH_COUNT   : 2;
  INDEX_COUNT    : 2;
  FRAME_LIFETIME : 1;
  RING_DEPTH     : FRAME_LIFETIME + 1;
  FRAME_ACCESSES : 2;
  TRUNK_BUFFERS  : 2;

type
  Branch       : scalarset(BRANCH_COUNT);
  Half         : 0..1;
  Index        : 0..INDEX_COUNT-1;
  RingCount    : 0..RING_DEPTH;
  RingSlot     : 0..RING_DEPTH-1;
  AccessCount  : 0..FRAME_ACCESSES;
  BufferCount  : 0..TRUNK_BUFFERS;
  FrameAge     : 0..FRAME_LIFETIME;

  BranchPhase  : enum { B_IDLE, B_WAIT_SWAP, B_SEND, B_RECEIVE, B_STORE, B_CHECK };
  ReturnStatus : enum { R_GOOD, R_BAD };
  TrunkPhase   : enum { T_IDLE, T_TAKEN, T_PROCESS };
  TrunkOp      : enum { READ_INPUTS, WRITE_OUTPUTS };

  -- input area of one bank, relative to what the trunk may read
  InputImage   : enum { IN_PUBLISHED, IN_STAGED, IN_TORN, IN_SUPERSEDED };

  RingFrame : record
    index : Index;
    age   : FrameAge;
  end;

  Ring : record
    count : RingCount;
    slot  : array [RingSlot] of RingFrame;
  end;

  BranchEngine : record
    phase  : BranchPhase;
    index  : Index;
    status : ReturnStatus;
    bank   : Half;
  end;

  SwapCtrl : record
    bank_sel       : Half;
    pending        : boolean;
    shadow_written : boolean;
    outputs_reused : boolean;
  end;

  BranchImage : record
    inputs     : array [Half] of InputImage;
    out_fresh  : array [Half] of boolean;
    out_behind : array [Half] of boolean;
  end;

  TrunkEngine : record
    phase    : TrunkPhase;
    buffered : BufferCount;
    left     : AccessCount;
    bank     : array [Branch] of Half;
  end;

var
  engine : array [Branch] of BranchEngine;
  ring   : array [Branch] of Ring;
  swap   : array [Branch] of SwapCtrl;
  image  : array [Branch] of BranchImage;
  trunk  : TrunkEngine;

-- Helpers

function TrunkBusy() : boolean;
begin
  return trunk.phase = T_PROCESS;
end;

-- The swap_ctrl reacts in the cycle it sees pending and a free trunk, so no
-- trunk transition may pass it.
function SwapDue() : boolean;
begin
  return exists k : Branch do swap[k].pending & !TrunkBusy() end;
end;

procedure StartBranchCycle(k : Branch);
begin
  engine[k].phase := B_SEND;
end;

procedure EndBranchCycle(k : Branch);
begin
  engine[k].phase := B_IDLE;
  undefine engine[k].status;
  undefine engine[k].bank;
end;

procedure BranchAccess(k : Branch);
var working : Half;
begin
  working := swap[k].bank_sel;
  if isundefined(engine[k].bank) then
    engine[k].bank := working;
  else
    assert engine[k].bank = working "branch cycle sees two banks";
  end;
  assert isundefined(trunk.bank[k]) | trunk.bank[k] != working
    "branch touches the bank of a trunk frame";
end;

procedure Toggle(k : Branch);
var shadow : Half;
begin
  shadow := swap[k].bank_sel;
  assert isundefined(engine[k].bank) "swap during a branch cycle";
  assert image[k].inputs[shadow] = IN_STAGED "swap publishes an unchecked image";

  -- publish the checked image
  image[k].inputs[shadow] := IN_PUBLISHED;
  image[k].inputs[1 - shadow] := IN_SUPERSEDED;

  -- flag outputs that were not refreshed since the last swap
  if !swap[k].shadow_written then
    swap[k].outputs_reused := true;
  end;
  swap[k].shadow_written := false;

  swap[k].bank_sel := 1 - swap[k].bank_sel;
  swap[k].pending := false;
end;

procedure SwapRequest(k : Branch);
begin
  if swap[k].pending then
    error "swap request while a swap is pending";
  elsif TrunkBusy() then
    swap[k].pending := true;
  else
    Toggle(k);
  end;
end;

procedure PopRing(k : Branch);
begin
  for i : RingSlot do
    if i + 1 < ring[k].count then
      ring[k].slot[i] := ring[k].slot[i + 1];
    end;
  end;
  ring[k].count := ring[k].count - 1;
  undefine ring[k].slot[ring[k].count];
end;

-- Start state

startstate "reset"
begin
  for k : Branch do
    engine[k].phase := B_IDLE;
    engine[k].index := 0;
    undefine engine[k].status;
    undefine engine[k].bank;

    ring[k].count := 0;
    undefine ring[k].slot;

    swap[k].bank_sel := 0;
    swap[k].pending := false;
    swap[k].shadow_written := false;
    swap[k].outputs_reused := false;

    image[k].inputs[0] := IN_SUPERSEDED;
    image[k].inputs[1] := IN_PUBLISHED;
    for h : Half do
      image[k].out_fresh[h] := true;
      image[k].out_behind[h] := false;
    end;
  end;

  trunk.phase := T_IDLE;
  trunk.buffered := 0;
  undefine trunk.left;
  undefine trunk.bank;
end;

-- Branch side

ruleset k : Branch do

  rule "cycle event"
    true
  ==>
  begin
    switch engine[k].phase
    case B_IDLE:
      if swap[k].pending then
        engine[k].phase := B_WAIT_SWAP;
      else
        StartBranchCycle(k);
      end;
    case B_WAIT_SWAP, B_SEND, B_RECEIVE, B_STORE, B_CHECK:
      -- overrun, event dropped
    else
      error "cycle event in unknown phase";
    end;
  end;

  rule "start after swap"
    engine[k].phase = B_WAIT_SWAP & !swap[k].pending
  ==>
  begin
    StartBranchCycle(k);
  end;

  rule "send frame"
    engine[k].phase = B_SEND
  ==>
  var working : Half;
  begin
    BranchAccess(k);
    working := engine[k].bank;

    -- check the outputs never step back
    if image[k].out_behind[working] then
      assert swap[k].outputs_reused "outputs step back without a flag";
    end;
    image[k].out_behind[1 - working] := image[k].out_behind[1 - working]
      | (image[k].out_fresh[working] & !image[k].out_fresh[1 - working]);

    -- age the frames in the ring, the oldest one is gone
    if ring[k].count > 0 & ring[k].slot[0].age = FRAME_LIFETIME then
      PopRing(k);
    end;
    for i : RingSlot do
      if i < ring[k].count then
        ring[k].slot[i].age := ring[k].slot[i].age + 1;
      end;
    end;

    engine[k].index := (engine[k].index + 1) % INDEX_COUNT;
    ring[k].slot[ring[k].count].index := engine[k].index;
    ring[k].slot[ring[k].count].age := 0;
    ring[k].count := ring[k].count + 1;

    engine[k].phase := B_RECEIVE;
  end;

  ruleset status : ReturnStatus do
    rule "frame returns"
      ring[k].count > 0 & engine[k].phase != B_STORE & engine[k].phase != B_CHECK
    ==>
    var returned : RingFrame;
    begin
      returned := ring[k].slot[0];
      PopRing(k);

      switch engine[k].phase
      case B_IDLE, B_WAIT_SWAP, B_SEND:
        -- late frame, discarded
      case B_RECEIVE:
        if returned.index = engine[k].index then
          assert returned.age = 0 "stale frame accepted";
          engine[k].status := status;
          engine[k].phase := B_STORE;
        end;
      else
        error "frame returns in unexpected phase";
      end;
    end;
  end;

  rule "frame lost"
    ring[k].count > 0
  ==>
  begin
    PopRing(k);
  end;

  rule "timeout"
    engine[k].phase = B_RECEIVE
  ==>
  begin
    EndBranchCycle(k);
  end;

  rule "store inputs"
    engine[k].phase = B_STORE
  ==>
  begin
    BranchAccess(k);
    image[k].inputs[engine[k].bank] := IN_TORN;
    engine[k].phase := B_CHECK;
  end;

  rule "cycle end check"
    engine[k].phase = B_CHECK
  ==>
  var clean : boolean;
  begin
    clean := engine[k].status = R_GOOD;
    if clean then
      assert image[k].inputs[engine[k].bank] = IN_TORN "clean cycle stored nothing";
      image[k].inputs[engine[k].bank] := IN_STAGED;
    end;

    -- writes are drained here, so the bank is released before the request
    EndBranchCycle(k);
    if clean then
      SwapRequest(k);
    end;
  end;

  rule "software reset"
    true
  ==>
  begin
    EndBranchCycle(k);
  end;

  rule "swap after trunk frame"
    swap[k].pending & !TrunkBusy()
  ==>
  begin
    Toggle(k);
  end;

end;

-- Trunk side

rule "master sends frame"
  trunk.buffered + (trunk.phase = T_IDLE ? 0 : 1) < TRUNK_BUFFERS
==>
begin
  trunk.buffered := trunk.buffered + 1;
end;

rule "take frame"
  trunk.phase = T_IDLE & trunk.buffered > 0 & !SwapDue()
==>
begin
  trunk.buffered := trunk.buffered - 1;
  trunk.phase := T_TAKEN;
end;

rule "frame in process"
  trunk.phase = T_TAKEN & !SwapDue()
==>
begin
  trunk.phase := T_PROCESS;
  trunk.left := FRAME_ACCESSES;
end;

ruleset k : Branch; op : TrunkOp do
  rule "trunk access"
    trunk.phase = T_PROCESS & trunk.left > 0
  ==>
  var shadow : Half;
  begin
    shadow := 1 - swap[k].bank_sel;
    if isundefined(trunk.bank[k]) then
      trunk.bank[k] := shadow;
    else
      assert trunk.bank[k] = shadow "trunk frame sees two banks";
    end;
    assert isundefined(engine[k].bank) | engine[k].bank != shadow
      "trunk touches the working bank";

    if op = READ_INPUTS then
      assert image[k].inputs[shadow] = IN_PUBLISHED "trunk reads an unpublished image";
    else
      image[k].out_fresh[shadow] := true;
      image[k].out_fresh[1 - shadow] := false;
      image[k].out_behind[shadow] := false;
      swap[k].shadow_written := true;
    end;

    trunk.left := trunk.left - 1;
  end;
end;

rule "frame end"
  trunk.phase = T_PROCESS
==>
begin
  trunk.phase := T_IDLE;
  undefine trunk.left;
  undefine trunk.bank;
end;

-- Properties

invariant "one bank, one owner"
  forall k : Branch do
    isundefined(engine[k].bank) | isundefined(trunk.bank[k])
      | engine[k].bank != trunk.bank[k]
  end;

ruleset k : Branch do
  liveness "pending swap completes" !swap[k].pending;
  liveness "branch keeps cycling" engine[k].phase = B_RECEIVE;

  cover "swap waits for a trunk frame" swap[k].pending & engine[k].phase = B_WAIT_SWAP;
  cover "stale frame in receive" engine[k].phase = B_RECEIVE & ring[k].count = 2;
  cover "outputs reused" swap[k].outputs_reused;
  cover "clean check while a frame is taken"
    engine[k].phase = B_CHECK & engine[k].status = R_GOOD & trunk.phase = T_TAKEN;
end;
