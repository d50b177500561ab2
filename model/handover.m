-- Bank hand-over between deposits and the frame sweep, base and ECO revisions

const
  RUN_DEPTH     : 3;
  ECO_THRESHOLD : 2;
  GROUPS_MAX    : 2;
  CLEAR_WORDS   : 2;
  FRAME_BEATS   : 8;
  OUT_DEPTH     : 6;

  -- Decoder take to the bank lane's beat register in front of the R mux
  BEAT_STAGES   : 10;

  -- bank_arbiter as written
  DEP_DRAIN      : 14;
  SWEEP_DRAIN    : 5;
  TURN_START     : 12;
  TURN_SWEEP     : 11;
  TURN_DEP_END   : 9;
  TURN_SWEEP_END : 7;
  TURN_TO_DEP    : 3;
  BURST          : 4;

  -- Longest wait of a sweep that holds a credit, once it has read and before
  -- its first read, per revision
  BASE_WAIT       : 0;
  ECO_WAIT        : 9;
  BASE_START_WAIT : 15;
  ECO_START_WAIT  : 20;

type
  Policy   : enum { BASE, ECO };
  Kind     : enum { IDLE, DEP, SWP, CLR };
  Phase    : enum { SWEEP_OWNS, SWEEP_DRAINING, DEP_OWNS, DEP_DRAINING };
  Slot     : 0..RUN_DEPTH-1;
  RunCount : 0..RUN_DEPTH;
  Groups   : 1..GROUPS_MAX;
  Beat     : 0..FRAME_BEATS;
  Entries  : 0..OUT_DEPTH;
  Count    : 0..15;
  Stage    : 1..BEAT_STAGES;
  Wait     : 0..ECO_START_WAIT+1;

var
  policy       : Policy;

  -- input FIFO and decoder
  runs         : array [Slot] of Groups;
  run_count    : RunCount;
  head_issued  : 0..GROUPS_MAX-1;

  -- deposit beats on their way to the R mux, the sweep's op register, owner select, bank stages
  beat_pipe    : array [Stage] of boolean;
  op_valid     : Kind;
  owner_q      : Kind;
  r_stage      : Kind;
  a_stage      : Kind;
  w_stage      : Kind;
  p_stage      : Kind;

  -- arbiter
  phase        : Phase;
  drain        : Count;
  dep_grant    : boolean;
  sweep_grant  : boolean;
  sharing      : boolean;

  -- clear, sweep and output FIFO
  clearing     : boolean;
  sweep_request: boolean;
  clear_addr   : 0..CLEAR_WORDS-1;
  clear_done   : boolean;
  frame_req    : boolean;
  frame_active : boolean;
  sweep_addr   : Beat;
  beats_out    : 0..FRAME_BEATS-1;
  credit       : Entries;
  out_count    : Entries;

  -- ghosts
  sweep_wait   : Wait;
  ready_held   : boolean;
  frame_new    : boolean;
  burst_length : 0..BURST;

function DepositWindow(kind : Kind) : boolean;
begin
  return kind = DEP | kind = CLR;
end;

procedure Cycle(push : 0..GROUPS_MAX; map_ready : boolean; raise : boolean);
var
  runs_now   : RunCount;
  queue_long : boolean;
  take       : boolean;
  issue      : boolean;
  popped     : boolean;
  starting   : boolean;
  cleared    : boolean;
  request    : boolean;
  position   : Count;
begin
  runs_now := run_count;
  queue_long := run_count >= ECO_THRESHOLD;
  take := dep_grant & run_count > 0;
  issue := sweep_request & sweep_grant & (clearing | credit > 0);
  popped := out_count > 0 & map_ready;
  starting := frame_req & clear_done & !frame_active;
  cleared := !clearing & dep_grant;
  request := sweep_request;

  -- ghosts of the decisions in this cycle
  if frame_active then
    if sweep_request & credit > 0 & !issue then
      sweep_wait := sweep_wait + 1;
      if sweep_addr > 0 then
        assert sweep_wait <= (policy = BASE ? BASE_WAIT : ECO_WAIT) "sweep holding a credit waits too long";
      else
        assert sweep_wait <= (policy = BASE ? BASE_START_WAIT : ECO_START_WAIT) "first read of a frame waits too long";
      end;
    else
      sweep_wait := 0;
    end;
  end;
  if policy = BASE & frame_active & !frame_new & sweep_request then
    assert !dep_grant "base frame grants the decoder after its start cycle";
  end;
  frame_new := false;

  -- map stream
  if out_count > 0 & !map_ready then
    ready_held := false;
  end;
  if popped then
    out_count := out_count - 1;
    if beats_out = 0 then
      frame_req := false;
    end;
    if beats_out = FRAME_BEATS-1 then
      undefine beats_out;
    else
      beats_out := beats_out + 1;
    end;
  end;

  -- credits
  if issue & !clearing & !popped then
    credit := credit - 1;
  elsif popped & !(issue & !clearing) then
    credit := credit + 1;
  end;

  -- bank stages; RAW enters the output FIFO from W
  if w_stage = SWP then
    assert out_count < OUT_DEPTH "output FIFO written while full";
    out_count := out_count + 1;
  end;
  p_stage := (w_stage = SWP) ? SWP : IDLE;
  w_stage := a_stage;
  a_stage := r_stage;

  -- R mux on owner_q
  if beat_pipe[BEAT_STAGES] then
    assert owner_q = DEP "deposit beat reaches a bank that deposits do not own";
  end;
  if op_valid != IDLE then
    assert owner_q = op_valid "sweep or clear op reaches a bank it does not own";
  end;
  if owner_q = DEP & beat_pipe[BEAT_STAGES] then
    r_stage := DEP;
  elsif owner_q != DEP & op_valid = owner_q then
    r_stage := op_valid;
  else
    r_stage := IDLE;
  end;

  -- deposit beats move one stage a cycle
  for s := BEAT_STAGES to 2 by -1 do
    beat_pipe[s] := beat_pipe[s-1];
  end;
  beat_pipe[1] := take;

  -- decoder, pops a run with its last group
  if take then
    if head_issued = runs[0] - 1 then
      for i : Slot do
        if i = RUN_DEPTH-1 | isundefined(runs[i+1]) then
          undefine runs[i];
        else
          runs[i] := runs[i+1];
        end;
      end;
      run_count := run_count - 1;
      head_issued := 0;
    else
      head_issued := head_issued + 1;
    end;
  end;

  -- clear and sweep issue
  op_valid := IDLE;
  if issue then
    if clearing then
      op_valid := CLR;
      if clear_addr = CLEAR_WORDS-1 then
        undefine clear_addr;
        clearing := false;
        sweep_request := false;
      else
        clear_addr := clear_addr + 1;
      end;
    else
      op_valid := SWP;
      sweep_addr := sweep_addr + 1;
      if sweep_addr = FRAME_BEATS then
        sweep_request := false;
      end;
    end;
  end;
  if cleared then
    clear_done := true;
  end;

  -- frame start and end
  if starting then
    sweep_request := true;
    frame_active := true;
    frame_new := true;
    sweep_addr := 0;
    beats_out := 0;
    sweep_wait := 0;
    ready_held := true;
  elsif popped & isundefined(beats_out) then
    frame_active := false;
    undefine sweep_addr;
  end;

  -- run stream and frame request
  if push > 0 then
    runs[run_count] := push;
    run_count := run_count + 1;
  end;
  if raise then
    frame_req := true;
  end;

  -- bursts are four decoder grants
  if sharing & dep_grant then
    burst_length := burst_length + 1;
  end;

  -- arbiter
  if sharing then
    position := drain;
    drain := (position = 0) ? TURN_START : position - 1;
    switch position
    case TURN_START:
      owner_q := SWP;
    case TURN_SWEEP:
      sweep_grant := true;
      sharing := dep_grant;
    case TURN_DEP_END:
      dep_grant := false;
      assert burst_length = BURST "burst of other than four decoder grants";
      burst_length := 0;
    case TURN_SWEEP_END:
      sweep_grant := false;
    case TURN_TO_DEP:
      owner_q := DEP;
    case 0:
      dep_grant := queue_long & request;
    else
    end;
  else
    switch phase
    case SWEEP_OWNS:
      if !request then
        phase := SWEEP_DRAINING;
        sweep_grant := false;
        drain := SWEEP_DRAIN - 1;
      elsif policy = ECO & queue_long & owner_q = SWP then
        sharing := true;
        dep_grant := true;
        drain := TURN_START;
      end;
    case SWEEP_DRAINING:
      if drain = 0 then
        phase := DEP_OWNS;
        owner_q := DEP;
        dep_grant := true;
      else
        drain := drain - 1;
      end;
    case DEP_OWNS:
      if request then
        phase := DEP_DRAINING;
        dep_grant := false;
        drain := DEP_DRAIN - 1;
      end;
    case DEP_DRAINING:
      if drain = 0 then
        phase := SWEEP_OWNS;
        owner_q := SWP;
        sweep_grant := true;
      else
        drain := drain - 1;
      end;
    end;
  end;
  if !sharing & (phase = SWEEP_OWNS | phase = DEP_OWNS) then
    undefine drain;
  end;

  if !frame_active then
    undefine sweep_wait;
    undefine ready_held;
  end;
end;

ruleset p : Policy do
  startstate "reset"
    policy := p;
    undefine runs;
    run_count := 0;
    head_issued := 0;
    for s : Stage do
      beat_pipe[s] := false;
    end;
    op_valid := IDLE;
    owner_q := CLR;
    r_stage := IDLE;
    a_stage := IDLE;
    w_stage := IDLE;
    p_stage := IDLE;
    phase := SWEEP_OWNS;
    undefine drain;
    dep_grant := false;
    sweep_grant := true;
    sharing := false;
    clearing := true;
    sweep_request := true;
    clear_addr := 0;
    clear_done := false;
    frame_req := false;
    frame_active := false;
    undefine sweep_addr;
    undefine beats_out;
    credit := OUT_DEPTH;
    out_count := 0;
    undefine sweep_wait;
    undefine ready_held;
    frame_new := false;
    burst_length := 0;
  end;
end;

-- One rule is one clk_rast cycle; the run stream, map_ready and frame_req are free

ruleset push : 0..GROUPS_MAX; map_ready : boolean; raise : boolean do
  rule "cycle"
    (push = 0 | (clear_done & run_count < RUN_DEPTH))
    & (!raise | !frame_req)
  ==>
    Cycle(push, map_ready, raise);
  end;
end;

-- Properties

invariant "deposit and sweep never in flight together"
  !((DepositWindow(r_stage) | DepositWindow(a_stage) | DepositWindow(w_stage))
    & (r_stage = SWP | a_stage = SWP | w_stage = SWP | p_stage = SWP));

invariant "output FIFO credits add up"
  credit + out_count
    + (r_stage = SWP ? 1 : 0) + (a_stage = SWP ? 1 : 0) + (w_stage = SWP ? 1 : 0)
    + (op_valid = SWP ? 1 : 0) = OUT_DEPTH;

invariant "sweep never starves for credit with map_ready held high"
  !frame_active | !sweep_request | !ready_held | credit > 0;

invariant "the base revision never shares the banks during a frame"
  !sharing | policy = ECO;

liveness "frame completes"
  !frame_active;

liveness "runs drain"
  run_count = 0;
